// Tile stager: ping-pong staging of tile slots between the tile buffer and the stream engine
//
// Slot s lives in buffer s%2 (A even, B odd), each buffer being four 128-bit slices of one
// 512-bit line. On a save, slots are read from the tile buffer into the buffers and a buffer is
// pushed to the stream engine against credits once its whole slot has landed. On a restore, every
// incoming line is written at once and slot d is read back to the tile-buffer write port in line
// order once all of its lines have landed. Writes always win a macro port over drain reads.
module pss_tile_stager
  import pss_pkg::*;
#(
  parameter int TILE_CREDITS = 10
) (
  input  logic         clk_ctrl,
  input  logic [3:0]   clk_slice,
  input  logic         rst,
  input  logic         scan_en,

  // save control
  input  logic         capture_start,
  input  logic [4:0]   slot_count,

  // tile-buffer read port
  output logic         tbuf_rd_req,
  output logic [11:0]  tbuf_rd_addr,
  input  logic         tbuf_rd_valid,
  input  logic [511:0] tbuf_rd_data,

  // tile-buffer write port
  output logic         tbuf_wr_valid,
  input  logic         tbuf_wr_ready,
  output logic [11:0]  tbuf_wr_addr,
  output logic [511:0] tbuf_wr_data,

  // save lines to the stream engine
  output logic         sv_tile_valid,
  output logic [511:0] sv_tile_data,
  input  logic         sv_tile_credit,

  // restore control
  input  logic         rs_start,
  input  logic [4:0]   rs_slot_count,

  // restore lines from the stream engine
  input  logic         rs_tile_valid,
  input  logic [3:0]   rs_tile_slot,
  input  logic [7:0]   rs_tile_line,
  input  logic [511:0] rs_tile_data,
  output logic [4:0]   rs_drained_slots,
  output logic [8:0]   rs_drain_line,
  output logic         rs_tiles_done,
  output logic         rs_tile_pause
);

  // A tile-buffer read decided in cycle t is written into a staging wrapper in cycle t+5 (port
  // register, two cycles of read latency, input register, wrapper register). Drain reads decided
  // in cycles t to t+3 still reach the macro first, so a refill may start with four reads left.
  localparam int REFILL_LEAD = 4;

  // A drain read decided in cycle t is at the write port in cycle t+5 and can be accepted at the
  // end of that cycle. The drain decision sees acceptances up to the previous cycle, so six lines
  // keep the port busy every cycle. A seventh lets the R pause end at full rate with the last
  // three reads of a slot sure to issue whatever tbuf_wr_ready does. The port register, the skid
  // FIFO and, when the FIFO is full, the transport register hold the lines in flight.
  localparam int DRAIN_LIMIT = 7;
  localparam int SKID_DEPTH = DRAIN_LIMIT - 2;

  localparam int CREDIT_WIDTH = $clog2(TILE_CREDITS + 1);

  // operation
  logic       save_mode;
  logic       restore_mode;
  logic [4:0] slots;
  logic       op_start;

  assign op_start = capture_start | rs_start;

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      save_mode <= 1'b0;
      restore_mode <= 1'b0;
      slots <= '0;
    end else if (capture_start) begin
      save_mode <= 1'b1;
      restore_mode <= 1'b0;
      slots <= slot_count;
    end else if (rs_start) begin
      save_mode <= 1'b0;
      restore_mode <= 1'b1;
      slots <= rs_slot_count;
    end
  end

  // drain and fill pointers, {slot, line}
  // The fill and drain counts, the save credits and the slot gap follow the registered read
  // decisions. Each live value is its count corrected by the decision of the previous cycle, so
  // a read decision never sits in front of a counter.
  logic [3:0]  read_stage;
  logic        fill_step;
  logic        drain_step;
  logic [12:0] drain_ptr;
  logic [12:0] drain_count;
  logic [12:0] fill_ptr;
  logic [12:0] fill_count;
  logic [12:0] landing_ptr;
  logic [4:0]  drain_slot;
  logic [7:0]  drain_line;
  logic [4:0]  fill_slot;
  logic        drain_bank;

  assign fill_step = tbuf_rd_req;
  assign drain_step = read_stage[0];
  assign drain_ptr = drain_count + 13'(drain_step);
  assign drain_slot = drain_ptr[12:8];
  assign drain_line = drain_ptr[7:0];
  assign fill_ptr = fill_count + 13'(fill_step);
  assign fill_slot = fill_ptr[12:8];
  assign drain_bank = drain_slot[0];

  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic [1:0][8:0]         lines_landed;
  logic [1:0]              bank_full;
  logic [2:0]              in_flight;
  logic                    accept_q;
  logic [2:0]              drain_queued;
  logic                    port_accept;

  assign drain_queued = in_flight - 3'(accept_q);

  // staging write, one source per mode
  logic         fill_valid;
  logic [511:0] fill_data;
  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_line;
  logic [511:0] write_data;

  assign write_valid = fill_valid | (rs_tile_valid & restore_mode);
  assign write_bank = restore_mode ? rs_tile_slot[0] : landing_ptr[8];
  assign write_line = restore_mode ? rs_tile_line : landing_ptr[7:0];
  assign write_data = restore_mode ? rs_tile_data : fill_data;

  // drain read, once the whole slot has landed
  logic drain_room;
  logic drain_go;

  assign bank_full = {lines_landed[1][8], lines_landed[0][8]};
  assign drain_room = save_mode ? (credits != '0) : (drain_queued < 3'(DRAIN_LIMIT));
  assign drain_go = (save_mode | restore_mode)
                  & (drain_slot < slots)
                  & bank_full[drain_bank]
                  & drain_room
                  & ~(write_valid & (write_bank == drain_bank));

  // Buffer s%2 may take slot s once the drain reads of slot s-2 left in it are sure to be issued
  // before the first refill write lands, which needs credits in hand for all of them. A credit
  // returned in this cycle counts, because it can serve a drain read from the next cycle. Both
  // credit cases are compared ahead, so the returned credit only selects between them.
  logic [2:0]              slot_gap;
  logic [2:0]              slot_gap_count;
  logic                    fill_roll;
  logic                    drain_roll;
  logic                    fill_rolled;
  logic                    drain_rolled;
  logic                    drain_near_end;
  logic [2:0]              drain_left;
  logic                    credits_cover;
  logic                    credits_cover_next;
  logic                    refill_free;
  logic                    fill_go;

  assign drain_near_end = (drain_line >= 8'(LINES_PER_SLOT - REFILL_LEAD));
  assign drain_left = 3'(LINES_PER_SLOT - drain_line);
  assign credits_cover = ({6'd0, drain_left} <= 9'(credits));
  assign credits_cover_next = ({6'd0, drain_left} <= 9'(credits) + 9'd1);
  assign refill_free = (fill_slot < 5'd2)
                     | (slot_gap < 3'd2)
                     | ((slot_gap == 3'd2)
                        & drain_near_end
                        & (sv_tile_credit ? credits_cover_next : credits_cover));
  assign fill_go = save_mode & (fill_slot < slots) & refill_free;

  // slots filled ahead of the drain, at most three
  assign fill_roll = fill_go & (fill_ptr[7:0] == 8'd255);
  assign drain_roll = drain_go & (drain_line == 8'd255);
  assign fill_rolled = fill_step & (fill_count[7:0] == 8'd255);
  assign drain_rolled = drain_step & (drain_count[7:0] == 8'd255);
  assign slot_gap = slot_gap_count + 3'(fill_rolled) - 3'(drain_rolled);

  always_ff @(posedge clk_ctrl) begin
    if (rst || op_start) begin
      slot_gap_count <= '0;
    end else begin
      slot_gap_count <= slot_gap;
    end
  end

  // tile-buffer read requests
  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      tbuf_rd_req <= 1'b0;
      tbuf_rd_addr <= '0;
    end else begin
      tbuf_rd_req <= fill_go;
      if (fill_go) begin
        tbuf_rd_addr <= fill_ptr[11:0];
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst || op_start) begin
      fill_count <= '0;
      landing_ptr <= '0;
    end else begin
      fill_count <= fill_ptr;
      if (fill_valid) begin
        landing_ptr <= landing_ptr + 13'd1;
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= tbuf_rd_valid & save_mode;
    end
  end

  // R pause
  // Once slot d+1 has landed, every further tile beat is for slot d+2 and would take the port of
  // the buffer still being drained, so R is held off until the last three reads of slot d are
  // sure to issue in consecutive cycles. A beat let through by the decision in cycle c is written
  // in c+3, just behind the last of those reads. A read issued now always has room in the next
  // cycle if this cycle's acceptance is counted, and with the seventh drain entry also in the
  // cycle after, so a tbuf_wr_ready stall only moves the release and never lets a beat take the
  // drain's port. A stall of k cycles therefore costs the slot k cycles.
  localparam int PAUSE_LEAD = 3;

  // A slot counts as landed three lines early, because three beats behind the one that brings
  // the count there are accepted before the pause reaches the pins. In order, those are the
  // last lines of slot d+1 and no slot d+2 beat slips in.
  localparam int BEATS_BEHIND_PAUSE = 3;

  // 16 cycles with the drain's seven lines in flight all held by tbuf_wr_ready drop the pause, so
  // R and the tile AR stream run up to the gate during a long stall. Those beats only refill lines
  // already read.
  logic       drain_pending;
  logic [3:0] drain_after;
  logic       drain_sure;
  logic [4:0] drain_held;

  assign drain_pending = restore_mode
                       & (drain_slot < slots)
                       & bank_full[drain_bank]
                       & (lines_landed[~drain_bank] >= 9'(LINES_PER_SLOT - BEATS_BEHIND_PAUSE));
  assign drain_after = {1'b0, drain_queued} + {1'b0, ~drain_line[2:0]} - {3'd0, port_accept};
  assign drain_sure = drain_go
                    & (drain_line >= 8'(LINES_PER_SLOT - PAUSE_LEAD))
                    & (drain_after < 4'(DRAIN_LIMIT));

  always_ff @(posedge clk_ctrl) begin
    if (rst || op_start || drain_room) begin
      drain_held <= '0;
    end else if (~drain_held[4]) begin
      drain_held <= drain_held + 5'd1;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst || op_start) begin
      rs_tile_pause <= 1'b0;
    end else begin
      rs_tile_pause <= drain_pending & ~drain_held[4] & ~drain_sure;
    end
  end

  // landed lines per buffer
  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic       drain_slot_end;

  assign drain_slot_end = drain_roll;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = write_valid & (write_bank == 1'(bank));
      bank_read[bank] = drain_go & (drain_bank == 1'(bank));
    end
  end

  // The count of a buffer goes past 256 on a restore while the next slot of that buffer lands
  // behind the drain, so 256 is taken off when the last line of the old slot is read.
  always_ff @(posedge clk_ctrl) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst || op_start) begin
        lines_landed[bank] <= '0;
      end else begin
        lines_landed[bank] <= lines_landed[bank]
                            + {8'd0, bank_write[bank]}
                            - {drain_slot_end & bank_read[bank], 8'd0};
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst || op_start) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_ptr;
    end
  end

  // save credits
  assign credits = credit_count - CREDIT_WIDTH'(drain_step & save_mode);

  always_ff @(posedge clk_ctrl) begin
    if (rst || capture_start) begin
      credit_count <= CREDIT_WIDTH'(TILE_CREDITS);
    end else begin
      credit_count <= credits + CREDIT_WIDTH'(sv_tile_credit);
    end
  end

  // staging slices
  logic         slice_a_ce;
  logic         slice_a_we;
  logic [7:0]   slice_a_addr;
  logic         slice_b_ce;
  logic         slice_b_we;
  logic [7:0]   slice_b_addr;
  logic [511:0] slice_rd_data;

  assign slice_a_we = bank_write[0];
  assign slice_a_ce = bank_write[0] | bank_read[0];
  assign slice_a_addr = bank_write[0] ? write_line : drain_line;
  assign slice_b_we = bank_write[1];
  assign slice_b_ce = bank_write[1] | bank_read[1];
  assign slice_b_addr = bank_write[1] ? write_line : drain_line;

  // read pipeline: wrapper, macro, bank mux register, transport register
  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[2:0], drain_go};
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      sv_tile_valid <= 1'b0;
    end else begin
      sv_tile_valid <= read_stage[2] & save_mode;
    end
  end

  // west port with skid FIFO
  // Every transport line is written into the FIFO and the port takes the head, or the transport
  // line itself when the FIFO is empty, so tbuf_wr_ready only enables the port register and pops
  // the FIFO. The port address is the line count at the transport register less the lines waiting
  // in the FIFO, which keeps the ready pin out of any counter.
  // A line that reaches a full FIFO stays in the transport register and is written in the cycle
  // after the FIFO has room. No drain read can bring another line there first, since the seven
  // places are taken until an acceptance is counted.
  localparam int SKID_COUNT_WIDTH = $clog2(SKID_DEPTH + 1);
  localparam int SKID_INDEX_WIDTH = $clog2(SKID_DEPTH);

  logic                        transport_valid;
  logic                        transport_held;
  logic                        transport_pending;
  logic                        skid_push;
  logic                        port_free;
  logic                        port_load;
  logic                        skid_filled;
  logic [SKID_COUNT_WIDTH-1:0] skid_count;
  logic [SKID_INDEX_WIDTH-1:0] skid_tail;
  logic [SKID_DEPTH-1:0]       skid_write;
  logic [11:0]                 transport_line;
  logic [11:0]                 port_line;

  assign transport_valid = read_stage[3] & restore_mode;
  assign transport_pending = transport_valid | transport_held;
  assign skid_push = transport_pending & (skid_count != SKID_COUNT_WIDTH'(SKID_DEPTH));
  assign skid_filled = (skid_count != '0);
  assign port_accept = tbuf_wr_valid & tbuf_wr_ready;
  assign port_free = ~tbuf_wr_valid | tbuf_wr_ready;
  assign port_load = port_free & (skid_filled | transport_valid);
  assign port_line = transport_line - 12'(skid_count) - 12'(transport_held);

  always_comb begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      skid_write[entry] = skid_push & (skid_tail == SKID_INDEX_WIDTH'(entry));
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst || op_start) begin
      skid_count <= '0;
      skid_tail <= '0;
      transport_held <= 1'b0;
      transport_line <= '0;
    end else begin
      skid_count <= skid_count + SKID_COUNT_WIDTH'(skid_push) - SKID_COUNT_WIDTH'(port_load);
      transport_held <= transport_pending & ~skid_push;
      if (skid_push) begin
        skid_tail <= (skid_tail == SKID_INDEX_WIDTH'(SKID_DEPTH - 1)) ? '0 : skid_tail + 1'b1;
      end
      if (transport_valid) begin
        transport_line <= transport_line + 12'd1;
      end
    end
  end

  transport_kept: assert property (@(posedge clk_ctrl) rst | ~(transport_held & read_stage[3]));

  always_ff @(posedge clk_ctrl) begin
    if (rst || op_start) begin
      tbuf_wr_valid <= 1'b0;
      tbuf_wr_addr <= '0;
    end else if (port_free) begin
      tbuf_wr_valid <= port_load;
      if (port_load) begin
        tbuf_wr_addr <= port_line;
      end
    end
  end

  // Acceptances reach the counters one cycle late. The drain decision takes the registered
  // acceptance off the count, so it still sees every line accepted up to the previous cycle.
  always_ff @(posedge clk_ctrl) begin
    if (rst || op_start) begin
      accept_q <= 1'b0;
      in_flight <= '0;
    end else begin
      accept_q <= port_accept;
      in_flight <= in_flight + 3'(drain_go & restore_mode) - 3'(accept_q);
    end
  end

  // restore progress
  // The drained slot count and the line count of that slot are taken from the same registered
  // state, and the drain pointer is one cycle old, so the engine never sees more lines read out
  // of a buffer than have been.
  logic [12:0] lines_accepted;
  logic [12:0] lines_accepted_next;

  assign lines_accepted_next = lines_accepted + 13'(accept_q);

  always_ff @(posedge clk_ctrl) begin
    if (rst || op_start) begin
      lines_accepted <= '0;
      rs_drain_line <= '0;
      rs_tiles_done <= 1'b0;
    end else begin
      lines_accepted <= lines_accepted_next;
      if (drain_slot > lines_accepted_next[12:8]) begin
        rs_drain_line <= 9'd256;
      end else begin
        rs_drain_line <= {1'b0, drain_line};
      end
      rs_tiles_done <= restore_mode & (lines_accepted_next == {slots, 8'd0});
    end
  end

  assign rs_drained_slots = lines_accepted[12:8];

  // per-slice data path
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [127:0] fill_word;
    logic [127:0] transport_word;
    logic [127:0] port_word;
    wire  [SKID_DEPTH-1:0][127:0] skid_word;
    logic         fill_clk;
    logic         transport_clk;
    logic         port_clk;

    // tile-buffer read data register
    pss_clock_gate u_fill_gate (
      .clk(clk_slice[slice]),
      .enable(tbuf_rd_valid),
      .scan_en(scan_en),
      .gated_clk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_word <= tbuf_rd_data[128*slice +: 128];
    end

    assign fill_data[128*slice +: 128] = fill_word;

    pss_stage_slice u_slice (
      .clk(clk_slice[slice]),
      .rst(rst),
      .scan_en(scan_en),
      .a_ce(slice_a_ce),
      .a_we(slice_a_we),
      .a_addr(slice_a_addr),
      .b_ce(slice_b_ce),
      .b_we(slice_b_we),
      .b_addr(slice_b_addr),
      .wr_data(write_data[128*slice +: 128]),
      .rd_data(slice_rd_data[128*slice +: 128])
    );

    // transport register
    pss_clock_gate u_transport_gate (
      .clk(clk_slice[slice]),
      .enable(read_stage[2]),
      .scan_en(scan_en),
      .gated_clk(transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      transport_word <= slice_rd_data[128*slice +: 128];
    end

    assign sv_tile_data[128*slice +: 128] = transport_word;

    // skid FIFO entries
    for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
      logic [127:0] entry_word;
      logic         skid_clk;

      pss_clock_gate u_skid_gate (
        .clk(clk_slice[slice]),
        .enable(skid_write[entry]),
        .scan_en(scan_en),
        .gated_clk(skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        entry_word <= transport_word;
      end

      assign skid_word[entry] = entry_word;
    end

    // FIFO read state
    // Each slice keeps its own copy of the head pointer and fill count, so the
    // select of its 128 mux bits stays local rather than spanning all four
    // slices from one register.
    logic [SKID_COUNT_WIDTH-1:0] head_count;
    logic [SKID_INDEX_WIDTH-1:0] skid_head;

    always_ff @(posedge clk_slice[slice]) begin
      if (rst || op_start) begin
        head_count <= '0;
        skid_head <= '0;
      end else begin
        head_count <= head_count + SKID_COUNT_WIDTH'(skid_push) - SKID_COUNT_WIDTH'(port_load);
        if (port_load) begin
          skid_head <= (skid_head == SKID_INDEX_WIDTH'(SKID_DEPTH - 1)) ? '0 : skid_head + 1'b1;
        end
      end
    end

    // write port data register
    pss_clock_gate u_port_gate (
      .clk(clk_slice[slice]),
      .enable(port_load),
      .scan_en(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (head_count != '0) begin
        port_word <= skid_word[skid_head];
      end else begin
        port_word <= transport_word;
      end
    end

    assign tbuf_wr_data[128*slice +: 128] = port_word;
  end

endmodule
