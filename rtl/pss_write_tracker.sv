// Outstanding burst tracker. Entries are allocated and retired in order and the entry index is the
// AXI ID, while B responses and R beats may arrive in any order across IDs. A response for the
// oldest entry retires it in the same cycle, so its next burst can be at the port a cycle later.
// On a restore each entry also keeps the partial CRC of its burst until it retires.
module pss_write_tracker
  import pss_pkg::*;
#(
  parameter int WRITE_TRACKER_ENTRIES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic crc_mode,

  // allocation
  input  logic alloc_request,
  input  logic port_free,
  output logic alloc,
  output logic [$clog2(WRITE_TRACKER_ENTRIES)-1:0] alloc_id,
  output logic empty,

  // entry fields, one cycle after allocation
  input  logic [39:8] fill_addr,
  input  logic [1:0] fill_section,
  input  logic [3:0] fill_slot,
  input  logic [5:0] fill_burst,
  input  logic fill_last,

  // address accepted at the port
  input  logic accept_valid,
  input  logic [$clog2(WRITE_TRACKER_ENTRIES)-1:0] accept_id,

  // responses at the port
  input  logic resp_fire,
  input  logic [$clog2(WRITE_TRACKER_ENTRIES)-1:0] resp_id,
  input  logic resp_last,
  input  logic resp_err,

  // routed read beats
  output logic route_header_valid,
  output logic route_state_valid,
  output logic [1:0] route_bin_valid,
  output logic route_tile_valid,
  output logic [3:0] route_slot,
  output logic [7:0] route_line,

  // partial CRC update
  input  logic [31:0] crc_term,

  // fold queue
  output logic fold_valid,
  output logic [31:0] fold_crc,
  output logic fold_first,
  output logic fold_last,
  output logic [1:0] fold_section,
  output logic [3:0] fold_slot,
  output logic crc_idle,

  // response errors
  output logic error_event,
  output logic [39:8] error_addr,
  output logic protocol_error
);

  localparam int ENTRIES = WRITE_TRACKER_ENTRIES;
  localparam int IDW = $clog2(WRITE_TRACKER_ENTRIES);
  localparam int FOLD_DEPTH = 4;

  // queue pointers
  logic [IDW-1:0] head_q;
  logic [IDW-1:0] tail_q;
  logic [IDW:0] count_q;

  // entry flags
  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_sent_q;
  logic [ENTRIES-1:0] entry_done_q;
  logic [ENTRIES-1:0] entry_crc_final_q;

  // entry fields
  logic [39:8] entry_addr_q [ENTRIES];
  logic [1:0] entry_section_q [ENTRIES];
  logic [3:0] entry_slot_q [ENTRIES];
  logic [5:0] entry_burst_q [ENTRIES];
  logic entry_last_q [ENTRIES];
  logic [1:0] entry_beat_q [ENTRIES];
  logic [31:0] entry_crc_q [ENTRIES];

  // registered response
  logic resp_valid_q;
  logic [IDW-1:0] resp_id_q;
  logic resp_last_q;
  logic resp_err_q;
  logic resp_head_q;

  // entry written one cycle after allocation
  logic fill_valid_q;
  logic [IDW-1:0] fill_id_q;
  logic [IDW-1:0] retire_id_q;

  function automatic logic [IDW-1:0] next_id(input logic [IDW-1:0] id);
    next_id = (id == IDW'(ENTRIES - 1)) ? '0 : id + 1'b1;
  endfunction

  function automatic logic in_range(input logic [IDW-1:0] id);
    in_range = ({1'b0, id} < (IDW + 1)'(ENTRIES));
  endfunction

  // lookup of the registered response
  logic lookup_open;
  logic resp_accept;
  logic resp_close;

  assign lookup_open = in_range(resp_id_q) & entry_valid_q[resp_id_q] & entry_sent_q[resp_id_q] & ~entry_done_q[resp_id_q];
  assign resp_accept = resp_valid_q & (resp_head_q | lookup_open);
  assign resp_close = resp_valid_q & ~resp_head_q & resp_last_q & lookup_open;

  // Queue pointers are updated a cycle late, from registered copies of the grant and the
  // retirement, and every use takes the corrected value below. So the response pins only reach
  // the retire and grant decisions and a few registers.
  logic retire;
  logic retire_q;
  logic [IDW-1:0] head;
  logic [IDW-1:0] tail;
  logic [IDW:0] count;

  assign head = retire_q ? next_id(head_q) : head_q;
  assign tail = fill_valid_q ? next_id(tail_q) : tail_q;
  assign count = count_q + {{IDW{1'b0}}, fill_valid_q} - {{IDW{1'b0}}, retire_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head;
      tail_q <= tail;
      count_q <= count;
    end
  end

  // head state, all from registers
  logic head_closing;
  logic head_open;
  logic not_full;

  assign head_closing = entry_valid_q[head] & (entry_done_q[head] | (resp_close & (resp_id_q == head)));
  assign head_open = entry_valid_q[head] & entry_sent_q[head] & ~entry_done_q[head] & ~(resp_close & (resp_id_q == head));
  assign not_full = (count != (IDW + 1)'(ENTRIES));

  // Retire and allocate in the cycle of the response at the pins, so the freed entry's next burst
  // is at the port one cycle later. The pins reach only this decision, the retire and grant
  // registers and the port valid.
  logic pin_head_hit;

  assign pin_head_hit = resp_fire & resp_last & (resp_id == head) & head_open;
  assign retire = head_closing | pin_head_hit;
  assign alloc = alloc_request & port_free & (not_full | retire);
  assign alloc_id = tail;
  assign empty = (count == '0);

  // Entry flags follow the pointers a cycle late as well. An entry retired in cycle t still
  // reads as valid, sent and done in t+1, which no lookup can tell apart, and when it was
  // granted again in t its new address may already be accepted in t+1, so setting wins there.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
      entry_sent_q <= '0;
      entry_done_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (fill_valid_q & (fill_id_q == IDW'(i))) begin
          entry_valid_q[i] <= 1'b1;
        end else if (retire_q & (retire_id_q == IDW'(i))) begin
          entry_valid_q[i] <= 1'b0;
        end

        if (accept_valid & (accept_id == IDW'(i))) begin
          entry_sent_q[i] <= 1'b1;
        end else if (retire_q & (retire_id_q == IDW'(i))) begin
          entry_sent_q[i] <= 1'b0;
        end

        if (retire_q & (retire_id_q == IDW'(i))) begin
          entry_done_q[i] <= 1'b0;
        end else if (resp_close & (resp_id_q == IDW'(i))) begin
          entry_done_q[i] <= 1'b1;
        end
      end
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid_q <= 1'b0;
      resp_head_q <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      resp_valid_q <= resp_fire;
      resp_head_q <= pin_head_hit;
      retire_q <= retire;
    end
  end

  // A grant is never requested in reset, so its copy needs no reset.
  always_ff @(posedge clk) begin
    fill_valid_q <= alloc;
  end

  always_ff @(posedge clk) begin
    resp_id_q <= resp_id;
    resp_last_q <= resp_last;
    resp_err_q <= resp_err;
    fill_id_q <= tail;
    retire_id_q <= head;
  end

  // Entry fields are written one cycle after allocation. The last beat of the entry's previous
  // burst is looked up in that same cycle and still sees the old fields, and the first beat of
  // the new burst cannot be looked up before the next cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (fill_valid_q & (fill_id_q == IDW'(i))) begin
        entry_addr_q[i] <= fill_addr;
        entry_section_q[i] <= fill_section;
        entry_slot_q[i] <= fill_slot;
        entry_burst_q[i] <= fill_burst;
        entry_last_q[i] <= fill_last;
      end
    end
  end

  // beat counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (fill_valid_q & (fill_id_q == IDW'(i))) begin
        entry_beat_q[i] <= '0;
      end else if (resp_accept & (resp_id_q == IDW'(i))) begin
        entry_beat_q[i] <= entry_beat_q[i] + 1'b1;
      end
    end
  end

  // beat routing
  logic [1:0] lookup_section;
  logic route_valid;

  assign lookup_section = entry_section_q[resp_id_q];
  assign route_valid = resp_accept & crc_mode;

  logic rmw_valid_q;
  logic [IDW-1:0] rmw_id_q;
  logic rmw_last_q;
  logic [31:0] rmw_base_q;
  logic [31:0] rmw_crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      route_header_valid <= 1'b0;
      route_state_valid <= 1'b0;
      route_tile_valid <= 1'b0;
      rmw_valid_q <= 1'b0;
    end else begin
      route_header_valid <= route_valid & (lookup_section == SECTION_HEADER);
      route_state_valid <= route_valid & (lookup_section == SECTION_STATE);
      route_tile_valid <= route_valid & (lookup_section == SECTION_TILE);
      rmw_valid_q <= route_valid;
    end
  end

  // The binning strobe selects the write data of both binning SRAMs, 256 bits each, so each
  // SRAM has its own copy of the register, kept apart through synthesis so that it can sit beside
  // its SRAM: with one register, the eighth routing attempt missed setup at SS on the fanout tree
  // into both SRAMs' write-data registers.
  for (genvar line = 0; line < 2; line++) begin : g_bin_valid
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        route_bin_valid[line] <= 1'b0;
      end else begin
        route_bin_valid[line] <= route_valid & (lookup_section == SECTION_BIN);
      end
    end
  end

  always_ff @(posedge clk) begin
    route_slot <= entry_slot_q[resp_id_q];
    route_line <= {entry_burst_q[resp_id_q], entry_beat_q[resp_id_q]};
    rmw_id_q <= resp_id_q;
    rmw_last_q <= resp_last_q;
  end

  // Partial CRC update of one entry per cycle. The entry is read in the lookup stage, one cycle
  // before the update, so a beat right behind one of the same ID takes the value being written
  // instead of the stale entry.
  logic rmw_bypass;
  logic [31:0] rmw_advanced;

  assign rmw_bypass = rmw_valid_q & (rmw_id_q == resp_id_q);

  always_ff @(posedge clk) begin
    if (entry_beat_q[resp_id_q] == 2'd0) begin
      rmw_base_q <= '0;
    end else if (rmw_bypass) begin
      rmw_base_q <= rmw_crc;
    end else begin
      rmw_base_q <= entry_crc_q[resp_id_q];
    end
  end

  pss_crc_advance #(
    .SHIFT_BITS(512)
  ) u_beat_advance (
    .state(rmw_base_q),
    .advanced(rmw_advanced)
  );

  assign rmw_crc = rmw_advanced ^ crc_term;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rmw_valid_q & (rmw_id_q == IDW'(i))) begin
        entry_crc_q[i] <= rmw_crc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_crc_final_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (rmw_valid_q & (rmw_id_q == IDW'(i))) begin
          entry_crc_final_q[i] <= rmw_last_q;
        end
      end
    end
  end

  logic rmw_done_q;
  logic [IDW-1:0] rmw_done_id_q;
  logic [31:0] rmw_done_crc_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_done_q <= 1'b0;
    end else begin
      rmw_done_q <= rmw_valid_q & rmw_last_q;
    end
  end

  always_ff @(posedge clk) begin
    rmw_done_id_q <= rmw_id_q;
    rmw_done_crc_q <= rmw_crc;
  end

  // Fold queue, in retirement order. The push takes a registered copy of the retirement, so
  // it is in cycle t+1 for a retirement in cycle t, and reads the entry before the fill of its
  // next burst lands at the end of t+1. A burst retiring before its final partial CRC is
  // written waits here for it. The last beat was accepted at the pins no later than t, so its
  // update is done by t+2 and the slot is marked ready by t+3. The slot is then at the front
  // and popped by t+4 at the latest, because every earlier slot was popped by its own t+4 and
  // one slot is popped per cycle. So at most three slots are live when the next one is pushed.
  logic [FOLD_DEPTH-1:0] fold_used_q;
  logic [FOLD_DEPTH-1:0] fold_ready_q;
  logic [IDW-1:0] fold_id_q [FOLD_DEPTH];
  logic [31:0] fold_crc_q [FOLD_DEPTH];
  logic fold_first_q [FOLD_DEPTH];
  logic fold_last_q [FOLD_DEPTH];
  logic [1:0] fold_section_q [FOLD_DEPTH];
  logic [3:0] fold_slot_q [FOLD_DEPTH];
  logic [1:0] fold_read_q;
  logic [1:0] fold_write_q;

  logic fold_push;
  logic fold_pop;

  assign fold_push = retire_q & crc_mode;
  assign fold_pop = fold_used_q[fold_read_q] & fold_ready_q[fold_read_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_used_q <= '0;
      fold_ready_q <= '0;
      fold_read_q <= '0;
      fold_write_q <= '0;
    end else begin
      for (int j = 0; j < FOLD_DEPTH; j++) begin
        if (fold_push & (fold_write_q == 2'(j))) begin
          fold_used_q[j] <= 1'b1;
          fold_ready_q[j] <= entry_crc_final_q[retire_id_q];
        end else begin
          if (fold_pop & (fold_read_q == 2'(j))) begin
            fold_used_q[j] <= 1'b0;
          end
          if (rmw_done_q & fold_used_q[j] & ~fold_ready_q[j] & (fold_id_q[j] == rmw_done_id_q)) begin
            fold_ready_q[j] <= 1'b1;
          end
        end
      end
      if (fold_push) begin
        fold_write_q <= fold_write_q + 1'b1;
      end
      if (fold_pop) begin
        fold_read_q <= fold_read_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < FOLD_DEPTH; j++) begin
      if (fold_push & (fold_write_q == 2'(j))) begin
        fold_id_q[j] <= retire_id_q;
        fold_crc_q[j] <= entry_crc_q[retire_id_q];
        fold_first_q[j] <= (entry_burst_q[retire_id_q] == '0);
        fold_last_q[j] <= entry_last_q[retire_id_q];
        fold_section_q[j] <= entry_section_q[retire_id_q];
        fold_slot_q[j] <= entry_slot_q[retire_id_q];
      end else if (rmw_done_q & fold_used_q[j] & ~fold_ready_q[j] & (fold_id_q[j] == rmw_done_id_q)) begin
        fold_crc_q[j] <= rmw_done_crc_q;
      end
    end
  end

  assign fold_valid = fold_pop;
  assign fold_crc = fold_crc_q[fold_read_q];
  assign fold_first = fold_first_q[fold_read_q];
  assign fold_last = fold_last_q[fold_read_q];
  assign fold_section = fold_section_q[fold_read_q];
  assign fold_slot = fold_slot_q[fold_read_q];
  assign crc_idle = ~resp_valid_q & ~rmw_valid_q & ~rmw_done_q & ~fold_push & (fold_used_q == '0);

  // response errors, reported with the burst address while the entry still holds it
  always_ff @(posedge clk) begin
    if (rst) begin
      error_event <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      error_event <= resp_accept & resp_err_q;
      protocol_error <= resp_valid_q & ~resp_head_q & ~lookup_open;
    end
  end

  always_ff @(posedge clk) begin
    error_addr <= entry_addr_q[resp_id_q];
  end

  // checks
  fold_no_overflow: assert property (@(posedge clk)
    rst | ~fold_push | ~fold_used_q[fold_write_q] | fold_pop & (fold_read_q == fold_write_q));
  bin_valid_copies: assert property (@(posedge clk) route_bin_valid[0] == route_bin_valid[1]);
  retire_valid_head: assert property (@(posedge clk)
    rst | ~retire | entry_valid_q[head]);

endmodule
