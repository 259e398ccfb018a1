// Stream engine: moves the save image between the capture units and memory over AXI.
// A save writes a cleared header, then the state, binning and tile sections from the W stage, and
// the full header with the section CRCs once every data burst has its B. A restore reads the
// header, checks it, then routes the R beats of every section to its unit and compares each
// section CRC, folded from per-burst partial CRCs in burst order, with the header.
module pss_stream_engine
  import pss_pkg::*;
#(
  parameter int WRITE_TRACKER_ENTRIES = 16,
  parameter int W_FIFO_DEPTH = 10
) (
  input  logic clk,
  input  logic [3:0] clk_data,
  input  logic rst,
  input  logic core_rst,
  input  logic por_rst,
  input  logic scan_en,

  // operation
  input  logic op_start,
  input  logic op_restore,
  input  logic [39:12] op_image_base,
  input  logic [4:0] op_slot_count,
  output logic op_end,
  output logic [3:0] op_result,
  output logic [39:0] op_error_addr,
  output logic axi_quiet,
  output logic axi_drain_busy,

  // save state source
  input  logic sv_state_valid,
  output logic sv_state_ready,
  input  logic [511:0] sv_state_data,
  input  logic [7:0] sv_state_count,
  input  logic sv_state_received,
  input  logic sv_state_overflow,

  // save binning source
  input  logic sv_bin_valid,
  output logic sv_bin_ready,
  input  logic [511:0] sv_bin_data,
  input  logic [8:0] sv_bin_count,
  input  logic sv_bin_received,
  input  logic sv_bin_overflow,

  // save tile source
  output logic sv_tile_start,
  output logic [4:0] sv_tile_slot_count,
  input  logic sv_tile_valid,
  input  logic [511:0] sv_tile_data,
  output logic sv_tile_credit,

  // restore control
  output logic rs_start,
  output logic [7:0] rs_state_count,
  output logic [8:0] rs_bin_count,
  output logic [4:0] rs_slot_count,
  input  logic rs_state_done,
  input  logic rs_bin_done,
  input  logic rs_tiles_done,

  // restore state sink
  output logic rs_state_valid,
  input  logic rs_state_ready,
  output logic [3:0] rs_state_index,
  output logic [511:0] rs_state_data,

  // restore binning sink
  output logic [1:0] rs_bin_valid,
  output logic [5:0] rs_bin_line,
  output logic [511:0] rs_bin_data,

  // restore tile sink
  output logic rs_tile_valid,
  output logic [3:0] rs_tile_slot,
  output logic [7:0] rs_tile_line,
  output logic [511:0] rs_tile_data,
  input  logic [4:0] rs_drained_slots,
  input  logic [8:0] rs_drain_line,
  input  logic rs_tile_pause,

  // AXI write address
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [$clog2(WRITE_TRACKER_ENTRIES)-1:0] axi_awid,
  output logic [39:0] axi_awaddr,

  // AXI write data
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [511:0] axi_wdata,
  output logic axi_wlast,

  // AXI write response
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [$clog2(WRITE_TRACKER_ENTRIES)-1:0] axi_bid,
  input  logic [1:0] axi_bresp,

  // AXI read address
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [$clog2(WRITE_TRACKER_ENTRIES)-1:0] axi_arid,
  output logic [39:0] axi_araddr,

  // AXI read data
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [$clog2(WRITE_TRACKER_ENTRIES)-1:0] axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast
);
  localparam int IDW = $clog2(WRITE_TRACKER_ENTRIES);
  localparam int FIFO_PW = $clog2(W_FIFO_DEPTH);

  // operation registers

  typedef enum logic [3:0] {
    ADDR_IDLE,
    ADDR_HEADER_CLEAR,
    ADDR_HEADER_CLEAR_WAIT,
    ADDR_HEADER_READ,
    ADDR_HEADER_READ_WAIT,
    ADDR_HEADER_CHECK,
    ADDR_STATE,
    ADDR_STATE_WAIT,
    ADDR_BIN,
    ADDR_TILE,
    ADDR_DATA_WAIT,
    ADDR_HEADER_FULL,
    ADDR_HEADER_FULL_WAIT,
    ADDR_UNITS_WAIT,
    ADDR_END
  } addr_phase_t;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_HEADER_CLEAR,
    WRITE_STATE,
    WRITE_BIN,
    WRITE_TILE,
    WRITE_HEADER_FULL
  } write_phase_t;

  addr_phase_t addr_phase_q;
  write_phase_t write_phase_q;
  logic restore_q;
  logic [39:12] base_q;
  logic [4:0] slot_count_q;
  logic [7:0] state_count_q;
  logic [8:0] bin_count_q;
  logic [4:0] bin_bursts_q;
  logic bin_known_q;
  logic op_active;

  assign op_active = (addr_phase_q != ADDR_IDLE);

  // failure flags
  logic axi_error_q;
  logic [39:0] axi_error_addr_q;
  logic crc_error_q;
  logic [39:0] crc_error_addr_q;
  logic overflow_q;
  logic header_bad_q;

  // tracker and port wiring

  logic tracker_alloc;
  logic [IDW-1:0] tracker_alloc_id;
  logic tracker_empty;

  // The last write response is registered twice before it can set axi_error_q, so a save decides
  // on the full header, and on its result after the full header, only once the tracker has been
  // empty for three cycles. Otherwise an error on the last data burst would still let the valid
  // header go, and an error on the full header would still end the save with OK.
  logic [1:0] empty_age_q;
  logic empty_settled;

  always_ff @(posedge clk) begin
    if (rst | ~tracker_empty) begin
      empty_age_q <= '0;
    end else if (~empty_settled) begin
      empty_age_q <= empty_age_q + 1'b1;
    end
  end

  assign empty_settled = (empty_age_q == 2'd3);
  logic alloc_request;
  logic port_free;

  logic route_header_valid;
  logic route_state_valid;
  logic [1:0] route_bin_valid;
  logic route_tile_valid;
  logic [3:0] route_slot;
  logic [7:0] route_line;
  logic [31:0] crc_term;

  logic fold_valid;
  logic [31:0] fold_crc;
  logic fold_first;
  logic fold_last;
  logic [1:0] fold_section;
  logic [3:0] fold_slot;
  logic crc_idle;

  logic error_event;
  logic [39:8] error_addr;
  logic protocol_error;

  logic drain_q;
  logic drain_mode;
  logic aw_free;
  logic ar_free;
  logic aw_handshake;
  logic ar_handshake;
  logic b_handshake;
  logic r_handshake;

  assign drain_mode = core_rst | drain_q;
  assign aw_free = ~axi_awvalid | axi_awready;
  assign ar_free = ~axi_arvalid | axi_arready;
  assign aw_handshake = axi_awvalid & axi_awready;
  assign ar_handshake = axi_arvalid & axi_arready;
  assign b_handshake = axi_bvalid & axi_bready;
  assign r_handshake = axi_rvalid & axi_rready;
  assign port_free = restore_q ? ar_free : aw_free;

  // burst descriptors

  // The descriptor registers take a grant a cycle late, from a registered copy, and the
  // descriptor of the next burst is read through the corrected values below. So a grant that
  // follows a response at the pins only has to reach the port valid and the grant register.
  logic grant_q;
  logic [5:0] burst_q;
  logic [3:0] slot_q;
  logic [39:8] data_addr_q;
  logic [39:8] data_addr_next_q;
  logic [10:0] tile_limit_q;
  logic granted_header;
  logic granted_last;
  addr_phase_t granted_phase;
  addr_phase_t phase;
  logic [5:0] burst;
  logic [3:0] slot;
  logic [39:8] data_addr;
  logic header_phase;
  logic [1:0] desc_section;
  logic desc_last;
  logic [39:8] desc_addr;
  logic tile_allowed;

  function automatic logic is_header(input addr_phase_t value);
    is_header = (value == ADDR_HEADER_CLEAR) | (value == ADDR_HEADER_FULL) | (value == ADDR_HEADER_READ);
  endfunction

  function automatic logic is_last(input addr_phase_t value, input logic [5:0] count, input logic [4:0] bin_bursts);
    case (value)
      ADDR_STATE: is_last = (count[1:0] == 2'd3);
      ADDR_BIN: is_last = ({1'b0, count[3:0]} == bin_bursts - 1'b1);
      ADDR_TILE: is_last = (count == 6'd63);
      default: is_last = 1'b1;
    endcase
  endfunction

  // The grant is never set in reset, so its copies need no reset of their own, which keeps the
  // path from the response pins short.
  always_ff @(posedge clk) begin
    grant_q <= tracker_alloc;
  end

  // values after the burst granted in the previous cycle
  assign granted_header = is_header(addr_phase_q);
  assign granted_last = is_last(addr_phase_q, burst_q, bin_bursts_q);

  always_comb begin
    case (addr_phase_q)
      ADDR_HEADER_CLEAR: granted_phase = ADDR_HEADER_CLEAR_WAIT;
      ADDR_HEADER_READ: granted_phase = ADDR_HEADER_READ_WAIT;
      ADDR_HEADER_FULL: granted_phase = ADDR_HEADER_FULL_WAIT;
      ADDR_STATE: granted_phase = addr_phase_t'(~granted_last ? ADDR_STATE : restore_q ? ADDR_STATE_WAIT : ADDR_BIN);
      ADDR_BIN: granted_phase = addr_phase_t'(granted_last ? ADDR_TILE : ADDR_BIN);
      ADDR_TILE: granted_phase = addr_phase_t'((granted_last & ({1'b0, slot_q} == slot_count_q - 1'b1)) ? ADDR_DATA_WAIT : ADDR_TILE);
      default: granted_phase = addr_phase_q;
    endcase
  end

  always_comb begin
    phase = addr_phase_q;
    burst = burst_q;
    slot = slot_q;
    data_addr = data_addr_q;
    if (grant_q) begin
      phase = granted_phase;
      if (~granted_header) begin
        burst = granted_last ? '0 : burst_q + 1'b1;
        slot = ((addr_phase_q == ADDR_TILE) & granted_last) ? slot_q + 1'b1 : slot_q;
        data_addr = data_addr_next_q;
      end
    end
  end

  // descriptor of the next burst, no header phase follows a grant
  assign header_phase = ~grant_q & granted_header;
  assign desc_last = is_last(phase, burst, bin_bursts_q);

  always_comb begin
    case (phase)
      ADDR_STATE: desc_section = SECTION_STATE;
      ADDR_BIN: desc_section = SECTION_BIN;
      ADDR_TILE: desc_section = SECTION_TILE;
      default: desc_section = SECTION_HEADER;
    endcase
  end

  assign desc_addr = header_phase ? {base_q, 4'h0} : data_addr;

  // A memory that answers the newest burst first can send slot s+2 while the last bursts of slot
  // s+1 are still out, and with round trips of 160 cycles and more (40 entries up) those beats take
  // the buffer port from the drain of slot s. The slot rule below is built from 32 entries, where
  // the round trip can reach half a slot. Smaller trackers keep up without it, and there it would
  // only lengthen slot 0.
  localparam bit LONG_ROUND_TRIP = (8 * WRITE_TRACKER_ENTRIES >= LINES_PER_SLOT);

  logic slot_rule_on;

  // Tile bursts may refill a staging buffer only over lines the stager has already drained:
  // slot s burst b is allowed below 64 * (drained + 2) + drain_line / 4 bursts. Registering the
  // bound delays a request by a cycle at most.
  // Under the slot rule the bound is kept one burst further back, so the last bursts of slot s+2
  // go after the R pause has ended. The memory can then answer them within its round trip behind
  // the bursts it was held on.
  always_ff @(posedge clk) begin
    tile_limit_q <= {rs_drained_slots + 5'd2, 6'd0} + {4'd0, rs_drain_line[8:2]} - 11'(slot_rule_on);
  end

  // slot rule
  // A memory that answers the newest burst first sends beats of slot s+2 ahead of the last ones of
  // slot s+1, and each of them takes the buffer port from the drain of slot s. Once a burst has
  // completed ahead of the end of the slot before it, slots from 2 on are requested only when the
  // slot before has all but one burst in. Only a burst's last beat counts, since a memory that
  // interleaves the beats of bursts it completes in order also sends beats of a slot early, and
  // there holding the requests back would cost a round trip every slot.
  // Beats are counted per slot parity at the routed beat. A count is cleared at the grant of the
  // first burst of its next slot, before any beat of that slot can come back.
  logic tile_slot_open;

  if (LONG_ROUND_TRIP) begin : g_slot_rule
    logic [1:0][8:0] slot_beats_q;
    logic [1:0][3:0] beats_slot_q;
    logic            route_parity;
    logic            overtaken;
    logic            rule_q;

    assign route_parity = route_slot[0];
    assign overtaken = route_tile_valid
                     & (route_line[1:0] == 2'd3)
                     & (route_slot != '0)
                     & (beats_slot_q[~route_parity] == route_slot - 4'd1)
                     & (slot_beats_q[~route_parity] < 9'(LINES_PER_SLOT));

    always_ff @(posedge clk) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (rst) begin
          slot_beats_q[parity] <= '0;
          beats_slot_q[parity] <= '0;
        end else if (grant_q & (addr_phase_q == ADDR_TILE) & (burst_q == '0) & (slot_q[0] == 1'(parity))) begin
          slot_beats_q[parity] <= '0;
          beats_slot_q[parity] <= slot_q;
        end else if (route_tile_valid & (route_parity == 1'(parity))) begin
          slot_beats_q[parity] <= slot_beats_q[parity] + 9'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst | (op_start & ~op_active)) begin
        rule_q <= 1'b0;
      end else if (overtaken) begin
        rule_q <= 1'b1;
      end
    end

    assign slot_rule_on = rule_q;
    assign tile_slot_open = ~rule_q | (slot < 4'd2) | (slot_beats_q[~slot[0]] >= 9'(LINES_PER_SLOT - 4));
  end else begin : g_no_slot_rule
    assign slot_rule_on = 1'b0;
    assign tile_slot_open = 1'b1;
  end

  assign tile_allowed = ({1'b0, slot, burst} < tile_limit_q) & tile_slot_open;

  always_comb begin
    alloc_request = 1'b0;
    case (phase)
      ADDR_HEADER_CLEAR,
      ADDR_HEADER_FULL,
      ADDR_HEADER_READ: alloc_request = 1'b1;
      ADDR_STATE: alloc_request = restore_q | sv_state_received;
      ADDR_BIN: alloc_request = bin_known_q & (bin_bursts_q != '0);
      ADDR_TILE: alloc_request = ~restore_q | tile_allowed;
      default: alloc_request = 1'b0;
    endcase
    alloc_request = alloc_request & ~rst;
  end

  // save write sequence

  logic [7:0] write_beat_q;
  logic [3:0] write_slot_q;
  logic write_ready;
  logic write_source_valid;
  logic write_take;
  logic [511:0] write_source_data;
  logic write_crc_tap;
  logic write_crc_last;
  logic write_last_beat;
  logic [9:0] w_unloaded_q;
  logic [9:0] w_owed;
  logic w_grant_q;
  logic skid_valid_q;

  logic fifo_valid;
  logic [511:0] fifo_head;
  logic [511:0] header_beat;

  // The beats of a write burst are owed from the cycle after its grant, from a registered copy.
  assign w_owed = w_unloaded_q + (w_grant_q ? 10'd4 : 10'd0);
  assign write_ready = ~rst & ~skid_valid_q & (w_owed != '0);

  always_comb begin
    write_source_valid = 1'b0;
    write_crc_tap = 1'b0;
    write_crc_last = 1'b0;
    write_last_beat = 1'b0;
    case (write_phase_q)
      WRITE_HEADER_CLEAR: begin
        write_source_valid = 1'b1;
        write_last_beat = (write_beat_q[1:0] == 2'd3);
      end
      WRITE_STATE: begin
        write_source_valid = sv_state_valid;
        write_crc_tap = 1'b1;
        write_crc_last = (write_beat_q[3:0] == 4'd15);
        write_last_beat = write_crc_last;
      end
      WRITE_BIN: begin
        write_source_valid = sv_bin_valid & bin_known_q & (bin_bursts_q != '0);
        write_crc_tap = 1'b1;
        write_crc_last = (write_beat_q[5:0] == {bin_bursts_q[3:0] - 1'b1, 2'd3});
        write_last_beat = write_crc_last;
      end
      WRITE_TILE: begin
        write_source_valid = fifo_valid;
        write_crc_tap = 1'b1;
        write_crc_last = (write_beat_q == 8'd255);
        write_last_beat = write_crc_last & ({1'b0, write_slot_q} == slot_count_q - 1'b1);
      end
      WRITE_HEADER_FULL: begin
        write_source_valid = 1'b1;
        write_last_beat = (write_beat_q[1:0] == 2'd3);
      end
      default: begin
      end
    endcase
  end

  assign write_take = write_ready & write_source_valid;
  assign sv_state_ready = write_ready & (write_phase_q == WRITE_STATE);
  assign sv_bin_ready = write_ready & (write_phase_q == WRITE_BIN) & bin_known_q & (bin_bursts_q != '0);

  // Source select. The tile FIFO has its own head register, so this is a flat AND-OR of four
  // sources with selects decoded from registers. Every select is off in reset, which covers
  // the zero beats of a draining port (rst is asserted whenever the port drains) and keeps
  // the core reset input off the select trees.
  logic select_state;
  logic select_bin;
  logic select_tile;
  logic select_header;

  assign select_state = (write_phase_q == WRITE_STATE) & ~rst;
  assign select_bin = (write_phase_q == WRITE_BIN) & ~rst;
  assign select_tile = (write_phase_q == WRITE_TILE) & ~rst;
  assign select_header = (write_phase_q == WRITE_HEADER_FULL) & ~rst;

  assign write_source_data = ({512{select_state}} & sv_state_data)
                           | ({512{select_bin}} & sv_bin_data)
                           | ({512{select_tile}} & fifo_head)
                           | ({512{select_header}} & header_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase_q <= WRITE_IDLE;
      write_beat_q <= '0;
      write_slot_q <= '0;
    end else begin
      if (op_start & ~op_restore & ~op_active) begin
        write_phase_q <= WRITE_HEADER_CLEAR;
        write_beat_q <= '0;
        write_slot_q <= '0;
      end else if ((write_phase_q == WRITE_BIN) & bin_known_q & (bin_bursts_q == '0)) begin
        write_phase_q <= WRITE_TILE;
      end else if (write_take) begin
        write_beat_q <= write_beat_q + 1'b1;
        if (write_last_beat) begin
          write_beat_q <= '0;
          case (write_phase_q)
            WRITE_HEADER_CLEAR: write_phase_q <= WRITE_STATE;
            WRITE_STATE: write_phase_q <= WRITE_BIN;
            WRITE_BIN: write_phase_q <= WRITE_TILE;
            WRITE_TILE: write_phase_q <= WRITE_HEADER_FULL;
            default: write_phase_q <= WRITE_IDLE;
          endcase
        end
        if ((write_phase_q == WRITE_TILE) & write_crc_last) begin
          write_slot_q <= write_slot_q + 1'b1;
        end
      end
    end
  end

  // tile W FIFO

  // The oldest line is moved from the entries into a head register ahead of its use, so the
  // 10:1 entry select and the section select are in different cycles. A credit goes back to
  // the stager when a line leaves the entries, as the head register is not counted in them.
  logic [FIFO_PW-1:0] fifo_write_q;
  logic [FIFO_PW-1:0] fifo_read_q;
  logic [FIFO_PW:0] fifo_count_q;
  logic fifo_pop;
  logic head_valid_q;
  logic head_load;

  assign fifo_valid = head_valid_q;
  assign fifo_pop = write_take & (write_phase_q == WRITE_TILE);
  assign head_load = (fifo_count_q != '0) & (~head_valid_q | fifo_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
      head_valid_q <= 1'b0;
      sv_tile_credit <= 1'b0;
    end else begin
      if (sv_tile_valid) begin
        fifo_write_q <= (fifo_write_q == FIFO_PW'(W_FIFO_DEPTH - 1)) ? '0 : fifo_write_q + 1'b1;
      end
      if (head_load) begin
        fifo_read_q <= (fifo_read_q == FIFO_PW'(W_FIFO_DEPTH - 1)) ? '0 : fifo_read_q + 1'b1;
      end
      if (sv_tile_valid & ~head_load) begin
        fifo_count_q <= fifo_count_q + 1'b1;
      end else if (head_load & ~sv_tile_valid) begin
        fifo_count_q <= fifo_count_q - 1'b1;
      end
      head_valid_q <= head_load | (head_valid_q & ~fifo_pop);
      sv_tile_credit <= head_load;
    end
  end

  // One clock gate per entry and lane, as an entry is written only once per line.
  for (genvar lane = 0; lane < 4; lane++) begin : g_fifo_lane
    logic [127:0] fifo_data [W_FIFO_DEPTH];

    for (genvar entry = 0; entry < W_FIFO_DEPTH; entry++) begin : g_entry
      logic entry_clk;
      logic [127:0] data_q;

      pss_clock_gate u_entry_gate (
        .clk(clk_data[lane]),
        .enable(sv_tile_valid & (fifo_write_q == FIFO_PW'(entry))),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= sv_tile_data[128*lane+:128];
      end

      assign fifo_data[entry] = data_q;
    end

    logic head_clk;
    logic [127:0] head_q;

    pss_clock_gate u_head_gate (
      .clk(clk_data[lane]),
      .enable(head_load),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= fifo_data[fifo_read_q];
    end

    assign fifo_head[128*lane+:128] = head_q;
  end

  // full header

  logic [31:0] crc_state_q;
  logic [31:0] crc_bin_q;
  logic [31:0] crc_slot_q [16];

  always_comb begin
    header_beat = '0;
    case (write_beat_q[1:0])
      2'd0: begin
        header_beat[31:0] = HEADER_MAGIC;
        header_beat[63:32] = HEADER_VERSION;
        header_beat[95:64] = {27'd0, slot_count_q};
        header_beat[127:96] = {24'd0, state_count_q};
        header_beat[159:128] = {23'd0, bin_count_q};
        header_beat[191:160] = {27'd0, bin_bursts_q};
        header_beat[223:192] = crc_state_q;
        header_beat[255:224] = crc_bin_q;
        for (int s = 0; s < 8; s++) begin
          header_beat[256+32*s+:32] = crc_slot_q[s];
        end
      end
      2'd1: begin
        for (int s = 8; s < 16; s++) begin
          header_beat[32*(s-8)+:32] = crc_slot_q[s];
        end
      end
      2'd3: header_beat[511:480] = HEADER_VALID;
      default: begin
      end
    endcase
  end

  // AXI port: address channels, W stage and outstanding flags. These registers are reset only
  // at power-on, so a burst presented before a core reset is still accepted and completed.

  logic [WRITE_TRACKER_ENTRIES-1:0] b_outstanding_q;
  logic [WRITE_TRACKER_ENTRIES-1:0] r_outstanding_q;
  logic [1:0] w_in_beat_q;
  logic w_zero;
  logic w_in_valid;
  logic w_in_last;
  logic [511:0] w_in_data;
  logic main_free;
  logic skid_last_q;
  logic quiet;
  logic aw_handshake_q;
  logic ar_handshake_q;
  logic b_handshake_q;
  logic r_close_q;
  logic [IDW-1:0] aw_id_q;
  logic [IDW-1:0] ar_id_q;
  logic [IDW-1:0] b_id_q;
  logic [IDW-1:0] r_id_q;
  logic [9:0] w_owed_less;

  // After a core reset the beats still owed for accepted or pending AW are sent as zero beats.
  assign w_zero = drain_mode & ~skid_valid_q & (w_owed != '0);
  assign w_in_valid = write_take | w_zero;
  assign w_in_last = (w_in_beat_q == 2'd3);
  assign w_in_data = write_source_data;
  assign main_free = ~axi_wvalid | axi_wready;

  assign quiet = ~axi_awvalid & ~axi_arvalid & ~axi_wvalid & ~skid_valid_q & (w_owed == '0)
               & ~aw_handshake_q & ~ar_handshake_q & (b_outstanding_q == '0) & (r_outstanding_q == '0);

  assign w_owed_less = w_owed - 10'd1;

  always_ff @(posedge clk) begin
    if (por_rst) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q <= 1'b0;
      w_in_beat_q <= '0;
      w_unloaded_q <= '0;
      aw_handshake_q <= 1'b0;
      ar_handshake_q <= 1'b0;
      b_handshake_q <= 1'b0;
      r_close_q <= 1'b0;
      b_outstanding_q <= '0;
      r_outstanding_q <= '0;
      drain_q <= 1'b0;
    end else begin
      // W stage
      if (main_free) begin
        axi_wvalid <= skid_valid_q | w_in_valid;
        axi_wlast <= skid_valid_q ? skid_last_q : w_in_last;
        skid_valid_q <= 1'b0;
      end else if (w_in_valid) begin
        skid_valid_q <= 1'b1;
        skid_last_q <= w_in_last;
      end
      if (w_in_valid) begin
        w_in_beat_q <= w_in_beat_q + 1'b1;
      end

      // owed beats
      w_unloaded_q <= w_in_valid ? w_owed_less : w_owed;

      // Every ID has its own outstanding flag, set a cycle after its address handshake and cleared
      // a cycle after its B or last R beat, from registered copies, so the address handshakes still
      // in flight keep the port from reading as quiet. The tracker's ID check is held in reset while
      // the port drains, so a stray response must not clear the flag of another burst. Setting wins,
      // as a response in the cycle of its own address handshake is a stray one.
      aw_handshake_q <= aw_handshake;
      ar_handshake_q <= ar_handshake;
      b_handshake_q <= b_handshake;
      r_close_q <= r_handshake & axi_rlast;
      for (int id = 0; id < WRITE_TRACKER_ENTRIES; id++) begin
        if (aw_handshake_q & (aw_id_q == IDW'(id))) begin
          b_outstanding_q[id] <= 1'b1;
        end else if (b_handshake_q & (b_id_q == IDW'(id))) begin
          b_outstanding_q[id] <= 1'b0;
        end
        if (ar_handshake_q & (ar_id_q == IDW'(id))) begin
          r_outstanding_q[id] <= 1'b1;
        end else if (r_close_q & (r_id_q == IDW'(id))) begin
          r_outstanding_q[id] <= 1'b0;
        end
      end

      drain_q <= core_rst | (drain_q & ~quiet);
    end
  end

  // handshake IDs, used only with their registered strobes
  always_ff @(posedge clk) begin
    aw_id_q <= axi_awid;
    ar_id_q <= axi_arid;
    b_id_q <= axi_bid;
    r_id_q <= axi_rid;
  end

  // A grant is never made in reset, so the power-on reset only has to clear the held valid.
  always_ff @(posedge clk) begin
    axi_awvalid <= (axi_awvalid & ~axi_awready & ~por_rst) | (tracker_alloc & ~restore_q);
    axi_arvalid <= (axi_arvalid & ~axi_arready & ~por_rst) | (tracker_alloc & restore_q);
    w_grant_q <= tracker_alloc & ~restore_q;
  end

  always_ff @(posedge clk) begin
    if (aw_free & ~restore_q) begin
      axi_awid <= tracker_alloc_id;
      axi_awaddr <= {desc_addr, 8'h00};
    end
    // The read ID and address also load while idle, as the write ones do, so neither is unknown
    // after power-on.
    if (ar_free) begin
      axi_arid <= tracker_alloc_id;
      axi_araddr <= {desc_addr, 8'h00};
    end
  end

  assign axi_drain_busy = drain_q;
  assign axi_quiet = quiet;
  assign axi_bready = 1'b1;

  // Only state bursts are outstanding while the state section is read, and the state capture takes
  // one beat at a time, so R is accepted only with the scatter register free and no beat on the way.
  logic state_read;
  logic r_beat_q;

  assign state_read = restore_q & ((addr_phase_q == ADDR_STATE) | (addr_phase_q == ADDR_STATE_WAIT));
  logic tile_read;

  assign tile_read = restore_q & ((addr_phase_q == ADDR_TILE) | (addr_phase_q == ADDR_DATA_WAIT));
  assign axi_rready = drain_mode | ((~state_read | (rs_state_ready & ~r_beat_q & ~route_state_valid)) & ~(tile_read & rs_tile_pause));

  // W data registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_w_lane
    logic main_clk;
    logic skid_clk;
    logic [127:0] main_data_q;
    logic [127:0] skid_data_q;

    pss_clock_gate u_main_gate (
      .clk(clk_data[lane]),
      .enable(main_free & (skid_valid_q | w_in_valid)),
      .scan_en(scan_en),
      .gated_clk(main_clk)
    );

    pss_clock_gate u_skid_gate (
      .clk(clk_data[lane]),
      .enable(~main_free & w_in_valid),
      .scan_en(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_data_q <= skid_valid_q ? skid_data_q : w_in_data[128*lane+:128];
    end

    assign axi_wdata[128*lane+:128] = main_data_q;

    always_ff @(posedge skid_clk) begin
      skid_data_q <= w_in_data[128*lane+:128];
    end
  end

  // write tracker

  logic [39:8] fill_addr_q;
  logic [1:0] fill_section_q;
  logic [3:0] fill_slot_q;
  logic [5:0] fill_burst_q;
  logic fill_last_q;

  // The tracker fills an entry the cycle after its grant, when the granted
  // port's address register holds the same descriptor address. It takes its own
  // copy, so the AXI address registers drive only their ports.
  always_ff @(posedge clk) begin
    fill_addr_q <= desc_addr;
    fill_section_q <= desc_section;
    fill_slot_q <= slot;
    fill_burst_q <= burst;
    fill_last_q <= desc_last;
  end

  pss_write_tracker #(
    .WRITE_TRACKER_ENTRIES(WRITE_TRACKER_ENTRIES)
  ) u_tracker (
    .clk(clk),
    .rst(rst),
    .crc_mode(restore_q),
    .alloc_request(alloc_request),
    .port_free(port_free),
    .alloc(tracker_alloc),
    .alloc_id(tracker_alloc_id),
    .empty(tracker_empty),
    .fill_addr(fill_addr_q),
    .fill_section(fill_section_q),
    .fill_slot(fill_slot_q),
    .fill_burst(fill_burst_q),
    .fill_last(fill_last_q),
    .accept_valid(restore_q ? ar_handshake : aw_handshake),
    .accept_id(restore_q ? axi_arid : axi_awid),
    .resp_fire(restore_q ? r_handshake : b_handshake),
    .resp_id(restore_q ? axi_rid : axi_bid),
    .resp_last(~restore_q | axi_rlast),
    .resp_err(restore_q ? axi_rresp[1] : axi_bresp[1]),
    .route_header_valid(route_header_valid),
    .route_state_valid(route_state_valid),
    .route_bin_valid(route_bin_valid),
    .route_tile_valid(route_tile_valid),
    .route_slot(route_slot),
    .route_line(route_line),
    .crc_term(crc_term),
    .fold_valid(fold_valid),
    .fold_crc(fold_crc),
    .fold_first(fold_first),
    .fold_last(fold_last),
    .fold_section(fold_section),
    .fold_slot(fold_slot),
    .crc_idle(crc_idle),
    .error_event(error_event),
    .error_addr(error_addr),
    .protocol_error(protocol_error)
  );

  // The R port beat register doubles as the CRC input register of a save, since an operation
  // only uses one direction. The routed beat register behind it feeds the restore units.

  logic [511:0] beat_q;
  logic [511:0] routed_q;
  logic beat_load;
  logic tap_valid_q;
  logic tap_first_q;
  logic tap_last_q;
  logic [1:0] tap_section_q;
  logic [3:0] tap_slot_q;

  assign beat_load = (restore_q & r_handshake) | write_take;

  for (genvar lane = 0; lane < 4; lane++) begin : g_beat_lane
    logic beat_clk;
    logic routed_clk;
    logic [127:0] beat_lane_q;
    logic [127:0] routed_lane_q;

    pss_clock_gate u_beat_gate (
      .clk(clk_data[lane]),
      .enable(beat_load),
      .scan_en(scan_en),
      .gated_clk(beat_clk)
    );

    pss_clock_gate u_routed_gate (
      .clk(clk_data[lane]),
      .enable(r_beat_q),
      .scan_en(scan_en),
      .gated_clk(routed_clk)
    );

    // Each lane has its own copy of the restore flag for its 128 beat-register selects, kept
    // apart through synthesis: with one flag, the eighth routing attempt missed setup at SS on
    // its fanout into the beat registers. It loads exactly where restore_q does.
    logic lane_restore_q;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        lane_restore_q <= 1'b0;
      end else if ((phase == ADDR_IDLE) & op_start) begin
        lane_restore_q <= op_restore;
      end
    end

    lane_restore_copy: assert property (@(posedge clk) lane_restore_q == restore_q);

    always_ff @(posedge beat_clk) begin
      beat_lane_q <= lane_restore_q ? axi_rdata[128*lane+:128] : write_source_data[128*lane+:128];
    end

    always_ff @(posedge routed_clk) begin
      routed_lane_q <= beat_lane_q;
    end

    assign beat_q[128*lane+:128] = beat_lane_q;
    assign routed_q[128*lane+:128] = routed_lane_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_beat_q <= 1'b0;
      tap_valid_q <= 1'b0;
    end else begin
      r_beat_q <= restore_q & r_handshake;
      tap_valid_q <= write_take & write_crc_tap;
    end
  end

  always_ff @(posedge clk) begin
    tap_first_q <= (write_beat_q == '0);
    tap_last_q <= write_crc_last;
    tap_section_q <= (write_phase_q == WRITE_STATE) ? SECTION_STATE : (write_phase_q == WRITE_BIN) ? SECTION_BIN : SECTION_TILE;
    tap_slot_q <= write_slot_q;
  end

  assign rs_state_valid = route_state_valid;
  assign rs_state_index = route_line[3:0];
  assign rs_state_data = routed_q;
  assign rs_bin_valid = route_bin_valid;
  assign rs_bin_line = route_line[5:0];
  assign rs_bin_data = routed_q;
  assign rs_tile_valid = route_tile_valid;
  assign rs_tile_slot = route_slot;
  assign rs_tile_line = route_line;
  assign rs_tile_data = routed_q;

  // beat CRC terms and save accumulator

  logic [127:0] chunk_terms;
  logic [127:0] chunk_terms_q;

  pss_crc_beat u_crc_beat (
    .beat(beat_q),
    .term(chunk_terms)
  );

  always_ff @(posedge clk) begin
    chunk_terms_q <= chunk_terms;
  end

  assign crc_term = chunk_terms_q[31:0] ^ chunk_terms_q[63:32] ^ chunk_terms_q[95:64] ^ chunk_terms_q[127:96];

  logic save_crc_valid_q;
  logic save_crc_first_q;
  logic save_crc_last_q;
  logic [1:0] save_crc_section_q;
  logic [3:0] save_crc_slot_q;
  logic [31:0] save_crc_q;
  logic [31:0] save_crc_advanced;
  logic [31:0] save_crc_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      save_crc_valid_q <= 1'b0;
    end else begin
      save_crc_valid_q <= tap_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    save_crc_first_q <= tap_first_q;
    save_crc_last_q <= tap_last_q;
    save_crc_section_q <= tap_section_q;
    save_crc_slot_q <= tap_slot_q;
  end

  pss_crc_advance #(
    .SHIFT_BITS(512)
  ) u_save_advance (
    .state(save_crc_first_q ? 32'hFFFF_FFFF : save_crc_q),
    .advanced(save_crc_advanced)
  );

  assign save_crc_next = save_crc_advanced ^ crc_term;

  always_ff @(posedge clk) begin
    if (save_crc_valid_q) begin
      save_crc_q <= save_crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (op_start & ~op_active) begin
      crc_state_q <= '0;
      crc_bin_q <= '0;
      for (int s = 0; s < 16; s++) begin
        crc_slot_q[s] <= '0;
      end
    end else if (save_crc_valid_q & save_crc_last_q) begin
      case (save_crc_section_q)
        SECTION_STATE: crc_state_q <= ~save_crc_next;
        SECTION_BIN: crc_bin_q <= ~save_crc_next;
        default: crc_slot_q[save_crc_slot_q] <= ~save_crc_next;
      endcase
    end
  end

  // restore header capture and checks

  logic [1:0] header_beats_q;
  logic header_seen_q;
  logic magic_ok_q;
  logic version_ok_q;
  logic slot_ok_q;
  logic state_ok_q;
  logic bin_ok_q;
  logic bursts_small_q;
  logic valid_ok_q;
  logic header_ok;
  logic [31:0] expect_state_q;
  logic [31:0] expect_bin_q;
  logic [31:0] expect_slot_q [16];
  logic [4:0] header_bursts_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_beats_q <= '0;
      header_seen_q <= 1'b0;
    end else if (op_start & ~op_active) begin
      header_beats_q <= '0;
      header_seen_q <= 1'b0;
    end else if (route_header_valid) begin
      header_beats_q <= header_beats_q + 1'b1;
      header_seen_q <= header_seen_q | (header_beats_q == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (route_header_valid) begin
      case (route_line[1:0])
        2'd0: begin
          magic_ok_q <= (routed_q[31:0] == HEADER_MAGIC);
          version_ok_q <= (routed_q[63:32] == HEADER_VERSION);
          slot_ok_q <= (routed_q[95:64] != '0) & (routed_q[95:64] <= 32'd16);
          state_ok_q <= (routed_q[127:96] <= 32'd128);
          bin_ok_q <= (routed_q[159:128] <= 32'd256);
          bursts_small_q <= (routed_q[191:165] == '0);
          header_bursts_q <= routed_q[164:160];
          expect_state_q <= routed_q[223:192];
          expect_bin_q <= routed_q[255:224];
          for (int s = 0; s < 8; s++) begin
            expect_slot_q[s] <= routed_q[256+32*s+:32];
          end
        end
        2'd1: begin
          for (int s = 8; s < 16; s++) begin
            expect_slot_q[s] <= routed_q[32*(s-8)+:32];
          end
        end
        2'd3: valid_ok_q <= (routed_q[511:480] == HEADER_VALID);
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (route_header_valid & (route_line[1:0] == 2'd0)) begin
      rs_slot_count <= routed_q[68:64];
      rs_state_count <= routed_q[103:96];
      rs_bin_count <= routed_q[136:128];
    end
  end

  assign header_ok = header_seen_q & magic_ok_q & version_ok_q & valid_ok_q & slot_ok_q & state_ok_q & bin_ok_q
                   & bursts_small_q & (header_bursts_q == 5'((10'(rs_bin_count) + 10'd15) >> 4));

  // restore CRC fold and comparison

  logic [31:0] fold_state_q;
  logic [31:0] fold_advanced;
  logic check_valid_q;
  logic [1:0] check_section_q;
  logic [3:0] check_slot_q;
  logic [31:0] check_expect;
  logic [31:0] check_expect_q;
  logic [39:8] check_addr;
  logic mismatch_valid_q;
  logic mismatch_q;
  logic [4:0] tile_offset_q;
  logic [39:8] tile_base_q;
  logic [39:8] mismatch_addr_q;

  pss_crc_advance #(
    .SHIFT_BITS(2048)
  ) u_fold_advance (
    .state(fold_first ? 32'hFFFF_FFFF : fold_state_q),
    .advanced(fold_advanced)
  );

  always_ff @(posedge clk) begin
    if (fold_valid & (fold_section != SECTION_HEADER)) begin
      fold_state_q <= fold_advanced ^ fold_crc;
    end
    check_section_q <= fold_section;
    check_slot_q <= fold_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid_q <= 1'b0;
      mismatch_valid_q <= 1'b0;
      mismatch_q <= 1'b0;
    end else begin
      check_valid_q <= fold_valid & fold_last & (fold_section != SECTION_HEADER);
      mismatch_valid_q <= check_valid_q;
      mismatch_q <= check_valid_q & (check_expect_q != ~fold_state_q);
    end
  end

  // The expected CRC is selected while the last burst of the section is folded, compared in
  // the next cycle and recorded in the cycle after, with the section address.
  always_comb begin
    case (fold_section)
      SECTION_STATE: check_expect = expect_state_q;
      SECTION_BIN: check_expect = expect_bin_q;
      default: check_expect = expect_slot_q[fold_slot];
    endcase
  end

  always_ff @(posedge clk) begin
    tile_offset_q <= 5'd5 + bin_bursts_q;
    tile_base_q <= {base_q + {27'd0, tile_offset_q[4]}, tile_offset_q[3:0]};
    check_expect_q <= check_expect;
    mismatch_addr_q <= check_addr;
  end

  // section base address of a mismatch, in 256-byte units
  always_comb begin
    case (check_section_q)
      SECTION_STATE: check_addr = {base_q, 4'h1};
      SECTION_BIN: check_addr = {base_q, 4'h5};
      default: check_addr = tile_base_q + {22'd0, check_slot_q, 6'd0};
    endcase
  end

  // operation sequence

  logic [1:0] units_armed_q;
  logic state_done_q;
  logic bin_done_q;
  logic tiles_done_q;
  logic stray_response_q;
  logic [3:0] final_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      stray_response_q <= 1'b0;
    end else begin
      stray_response_q <= op_active & (restore_q ? b_handshake : r_handshake);
    end
  end

  always_comb begin
    if (axi_error_q) begin
      final_result = RESULT_AXI_ERROR;
    end else if (header_bad_q) begin
      final_result = RESULT_BAD_HEADER;
    end else if (crc_error_q) begin
      final_result = RESULT_CRC_MISMATCH;
    end else if (overflow_q) begin
      final_result = RESULT_OVERFLOW;
    end else begin
      final_result = RESULT_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      addr_phase_q <= ADDR_IDLE;
      restore_q <= 1'b0;
      burst_q <= '0;
      slot_q <= '0;
      bin_known_q <= 1'b0;
      axi_error_q <= 1'b0;
      crc_error_q <= 1'b0;
      overflow_q <= 1'b0;
      header_bad_q <= 1'b0;
      rs_start <= 1'b0;
      sv_tile_start <= 1'b0;
      units_armed_q <= '0;
      state_done_q <= 1'b0;
      bin_done_q <= 1'b0;
      tiles_done_q <= 1'b0;
      op_end <= 1'b0;
      op_result <= RESULT_OK;
      op_error_addr <= '0;
    end else begin
      rs_start <= 1'b0;
      sv_tile_start <= 1'b0;
      op_end <= 1'b0;

      // failures
      if (op_active & ~axi_error_q & (error_event | protocol_error | stray_response_q)) begin
        axi_error_q <= 1'b1;
        axi_error_addr_q <= error_event ? {error_addr, 8'h00} : '0;
      end
      if (op_active & ~crc_error_q & mismatch_q) begin
        crc_error_q <= 1'b1;
        crc_error_addr_q <= {mismatch_addr_q, 8'h00};
      end

      // units of a restore
      units_armed_q <= {units_armed_q[0], rs_start | (units_armed_q != '0)};
      if (units_armed_q[1]) begin
        state_done_q <= state_done_q | rs_state_done;
        bin_done_q <= bin_done_q | rs_bin_done;
        tiles_done_q <= tiles_done_q | rs_tiles_done;
      end

      // burst descriptors
      addr_phase_q <= phase;
      burst_q <= burst;
      slot_q <= slot;
      data_addr_q <= data_addr;
      if (grant_q & ~granted_header) begin
        data_addr_next_q <= data_addr_next_q + 1'b1;
      end

      case (phase)
        ADDR_IDLE: begin
          if (op_start) begin
            restore_q <= op_restore;
            base_q <= op_image_base;
            slot_count_q <= op_slot_count;
            sv_tile_slot_count <= op_slot_count;
            sv_tile_start <= ~op_restore;
            data_addr_q <= {op_image_base, 4'h1};
            data_addr_next_q <= {op_image_base, 4'h2};
            burst_q <= '0;
            slot_q <= '0;
            bin_known_q <= 1'b0;
            axi_error_q <= 1'b0;
            crc_error_q <= 1'b0;
            overflow_q <= 1'b0;
            header_bad_q <= 1'b0;
            units_armed_q <= '0;
            state_done_q <= 1'b0;
            bin_done_q <= 1'b0;
            tiles_done_q <= 1'b0;
            addr_phase_q <= addr_phase_t'(op_restore ? ADDR_HEADER_READ : ADDR_HEADER_CLEAR);
          end
        end

        // save
        ADDR_HEADER_CLEAR_WAIT: begin
          if (tracker_empty) begin
            addr_phase_q <= ADDR_STATE;
          end
        end
        ADDR_STATE: begin
          if (~restore_q & sv_state_received) begin
            state_count_q <= sv_state_count;
            overflow_q <= overflow_q | sv_state_overflow;
          end
        end
        ADDR_STATE_WAIT: begin
          if (tracker_empty) begin
            addr_phase_q <= ADDR_BIN;
          end
        end
        ADDR_BIN: begin
          if (~restore_q & ~bin_known_q & sv_bin_received) begin
            bin_known_q <= 1'b1;
            bin_count_q <= sv_bin_count;
            bin_bursts_q <= 5'((10'(sv_bin_count) + 10'd15) >> 4);
            overflow_q <= overflow_q | sv_bin_overflow;
          end
          if (bin_known_q & (bin_bursts_q == '0)) begin
            addr_phase_q <= ADDR_TILE;
          end
        end
        ADDR_DATA_WAIT: begin
          if (restore_q) begin
            if (tracker_empty & crc_idle & ~check_valid_q & ~mismatch_valid_q) begin
              addr_phase_q <= ADDR_UNITS_WAIT;
            end
          end else if (tracker_empty & empty_settled & ~tap_valid_q & ~save_crc_valid_q) begin
            addr_phase_q <= addr_phase_t'((axi_error_q | overflow_q) ? ADDR_END : ADDR_HEADER_FULL);
          end
        end
        ADDR_HEADER_FULL_WAIT: begin
          if (tracker_empty & empty_settled) begin
            addr_phase_q <= ADDR_END;
          end
        end

        // restore
        ADDR_HEADER_READ_WAIT: begin
          if (tracker_empty & crc_idle) begin
            addr_phase_q <= ADDR_HEADER_CHECK;
          end
        end
        ADDR_HEADER_CHECK: begin
          slot_count_q <= rs_slot_count;
          bin_count_q <= rs_bin_count;
          bin_bursts_q <= header_bursts_q;
          bin_known_q <= 1'b1;
          if (axi_error_q | ~header_ok) begin
            header_bad_q <= ~header_ok;
            addr_phase_q <= ADDR_END;
          end else begin
            rs_start <= 1'b1;
            addr_phase_q <= ADDR_STATE;
            // an empty binning section has the CRC of the empty string
            if ((header_bursts_q == '0) & (expect_bin_q != '0)) begin
              crc_error_q <= 1'b1;
              crc_error_addr_q <= {base_q, 12'h500};
            end
          end
        end
        ADDR_UNITS_WAIT: begin
          if (state_done_q & bin_done_q & tiles_done_q) begin
            addr_phase_q <= ADDR_END;
          end
        end

        ADDR_END: begin
          op_end <= 1'b1;
          op_result <= final_result;
          op_error_addr <= axi_error_q ? axi_error_addr_q : crc_error_q ? crc_error_addr_q : '0;
          addr_phase_q <= ADDR_IDLE;
        end

        ADDR_HEADER_CLEAR,
        ADDR_HEADER_READ,
        ADDR_HEADER_FULL,
        ADDR_TILE: begin
        end

        default: addr_phase_q <= ADDR_IDLE;
      endcase
    end
  end

  // checks
  fifo_no_overflow: assert property (@(posedge clk)
    rst | ~sv_tile_valid | (fifo_count_q != (FIFO_PW + 1)'(W_FIFO_DEPTH)) | head_load);

endmodule
