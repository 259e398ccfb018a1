// Tile stager in one clock domain with the top's reset gating, AXI drain reset and tile buffer
module stager_fill_valid (
  input  logic         clk,
  input  logic         sync_rst_n,
  input  logic         quiet,
  input  logic         capture_start,
  input  logic [4:0]   slot_count,
  input  logic         rs_start,
  input  logic [4:0]   rs_slot_count,
  input  logic         rs_tile_valid,
  input  logic [3:0]   rs_tile_slot,
  input  logic [7:0]   rs_tile_line,
  input  logic [511:0] rs_tile_data,
  input  logic [511:0] tbuf_rd_data,
  input  logic         tbuf_wr_ready,
  input  logic         sv_tile_credit,
  input  logic         power_on
);

  // core reset and AXI drain, as in zouerat_pss and pss_stream_engine
  logic drain_q = 1'b0;
  logic core_rst;
  logic rst;

  assign core_rst = ~sync_rst_n;
`ifdef NO_DRAIN
  assign rst = core_rst;
`else
  assign rst = core_rst | drain_q;
`endif

`ifdef POWER_ON_CLEAR
  // the AXI port flag is cleared at power-on, whatever the core reset does
  always_ff @(posedge clk) drain_q <= ~power_on & (core_rst | (drain_q & ~quiet));
`else
  always_ff @(posedge clk) drain_q <= core_rst | (drain_q & ~quiet);
`endif

  // tile buffer, data exactly two cycles after a request at the pins
  logic tbuf_rd_req_raw;
  logic tbuf_rd_req;
  logic request_1 = 1'b0;
  logic tbuf_rd_valid = 1'b0;

  assign tbuf_rd_req = tbuf_rd_req_raw & sync_rst_n;

  always_ff @(posedge clk) begin
    request_1 <= tbuf_rd_req;
    tbuf_rd_valid <= request_1;
  end

  logic [11:0]  tbuf_rd_addr;
  logic         tbuf_wr_valid;
  logic [11:0]  tbuf_wr_addr;
  logic [511:0] tbuf_wr_data;
  logic         sv_tile_valid;
  logic [511:0] sv_tile_data;
  logic [4:0]   rs_drained_slots;
  logic [8:0]   rs_drain_line;
  logic         rs_tiles_done;

  pss_tile_stager u_stager (
    .clk_ctrl(clk),
    .clk_slice({4{clk}}),
    .rst(rst),
    .scan_en(1'b0),
    .capture_start(capture_start),
    .slot_count(slot_count),
    .tbuf_rd_req(tbuf_rd_req_raw),
    .tbuf_rd_addr(tbuf_rd_addr),
    .tbuf_rd_valid(tbuf_rd_valid),
    .tbuf_rd_data(tbuf_rd_data),
    .tbuf_wr_valid(tbuf_wr_valid),
    .tbuf_wr_ready(tbuf_wr_ready),
    .tbuf_wr_addr(tbuf_wr_addr),
    .tbuf_wr_data(tbuf_wr_data),
    .sv_tile_valid(sv_tile_valid),
    .sv_tile_data(sv_tile_data),
    .sv_tile_credit(sv_tile_credit),
    .rs_start(rs_start),
    .rs_slot_count(rs_slot_count),
    .rs_tile_valid(rs_tile_valid),
    .rs_tile_slot(rs_tile_slot),
    .rs_tile_line(rs_tile_line),
    .rs_tile_data(rs_tile_data),
    .rs_drained_slots(rs_drained_slots),
    .rs_drain_line(rs_drain_line),
    .rs_tiles_done(rs_tiles_done)
  );

  logic save_mode;
  logic fill_go;

  assign save_mode = u_stager.save_mode;
  assign fill_go = u_stager.fill_go;

  // history
  logic [1:0] reset_history = 2'b00;
  logic [1:0] cycle_count = 2'd0;
  logic       read_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], sync_rst_n};
    if (cycle_count != 2'd3) cycle_count <= cycle_count + 2'd1;
    if (tbuf_rd_valid) read_seen <= 1'b1;
  end

  // save lines delivered to the stream engine and lines not yet credited since the last
  // capture_start, and a restore not yet reported done
  logic        save_open = 1'b0;
  logic [4:0]  save_slots = 5'd0;
  logic [12:0] lines_out = 13'd0;
  logic [12:0] lines_due;
  logic [3:0]  lines_held = 4'd0;
  logic        restore_open = 1'b0;

`ifdef ONE_SLOT_SHORT
  assign lines_due = {save_slots, 8'd0} - 13'd256;
`else
  assign lines_due = {save_slots, 8'd0};
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      save_open <= 1'b0;
      lines_out <= '0;
      lines_held <= '0;
      restore_open <= 1'b0;
    end else if (capture_start) begin
      save_open <= 1'b1;
      restore_open <= 1'b0;
      save_slots <= slot_count;
      lines_out <= '0;
      lines_held <= '0;
    end else begin
      if (rs_start) save_open <= 1'b0;
      if (rs_start) begin
        restore_open <= 1'b1;
      end else if (rs_tiles_done) begin
        restore_open <= 1'b0;
      end
      if (sv_tile_valid) lines_out <= lines_out + 13'd1;
      lines_held <= lines_held + 4'(sv_tile_valid) - 4'(sv_tile_credit);
    end
  end

`ifdef DELIVERY_INVARIANTS
  // stager counts
  logic        restore_mode;
  logic [4:0]  stager_slots;
  logic [12:0] fill_ptr;
  logic [12:0] fill_count;
  logic [12:0] landing_ptr;
  logic [12:0] drain_ptr;
  logic [12:0] drain_count;
  logic [3:0]  read_stage;
  logic [1:0][8:0] lines_landed;
  logic [3:0]  credit_count;
  logic [2:0]  slot_gap_count;
  logic [2:0]  in_flight;
  logic [2:0]  skid_count;
  logic        accept_q;
  logic [12:0] lines_accepted;
  logic        fill_valid;

  assign restore_mode = u_stager.restore_mode;
  assign stager_slots = u_stager.slots;
  assign fill_ptr = u_stager.fill_ptr;
  assign fill_count = u_stager.fill_count;
  assign landing_ptr = u_stager.landing_ptr;
  assign drain_ptr = u_stager.drain_ptr;
  assign drain_count = u_stager.drain_count;
  assign read_stage = u_stager.read_stage;
  assign lines_landed = u_stager.lines_landed;
  assign credit_count = u_stager.credit_count;
  assign slot_gap_count = u_stager.slot_gap_count;
  assign in_flight = u_stager.in_flight;
  assign skid_count = u_stager.skid_count;
  assign accept_q = u_stager.accept_q;
  assign lines_accepted = u_stager.lines_accepted;
  assign fill_valid = u_stager.fill_valid;

  // Lines of a buffer that have landed and are not yet drained, for the slots from the drain
  // slot up to the landing slot. No more than four slots are open at once.
  function automatic logic [8:0] landed_lines(input logic bank, input logic [12:0] landing,
                                              input logic [12:0] drain);
    logic [9:0] total;
    logic [5:0] slot;
    total = '0;
    for (int step = 0; step < 4; step++) begin
      slot = {1'b0, drain[12:8]} + 6'(step);
      if (slot <= {1'b0, landing[12:8]} && slot[0] == bank) begin
        total = total + ((slot < {1'b0, landing[12:8]}) ? 10'd256 : {2'd0, landing[7:0]});
      end
    end
    landed_lines = total[8:0];
  endfunction
`endif

  always_comb begin
    if (cycle_count < 2'd2) assume (!sync_rst_n);

`ifdef RESET_RULE
    // pss_reset_sync holds its output low for a second edge
    assume (!(reset_history[1] && !reset_history[0] && sync_rst_n));
`endif

`ifdef DELIVERY_RULE
    // an operation starts only after the save before it has delivered its lines and the restore
    // before it has reported rs_tiles_done, and the engine returns a credit only for a line it holds
    if (!rst && (capture_start || rs_start)) assume ((!save_open || lines_out >= lines_due) && !restore_open);
    if (sv_tile_credit) assume (rst || lines_held != 4'd0);
`elsif NO_START_RULE
`else
    // a restore starts only after the save before it has issued and received every read
    if (rs_start) assume (!fill_go && !tbuf_rd_req && !request_1);
`endif

    // fill_valid takes tbuf_rd_valid only in save mode, so the mutant with save_mode stuck at 1
    // differs only where this fails
    assert (rst || !tbuf_rd_valid || save_mode);

`ifdef DELIVERY_RULE
    // nothing past the line count of the save or past the ten credits
    assert (rst || !sv_tile_valid || (save_open && lines_out < lines_due && lines_held < 4'd10));
`endif

`ifdef DELIVERY_INVARIANTS
    // counts that make the delivery rule inductive
    if (!rst) begin
      assert (!(save_mode && restore_mode));
      assert (save_open == save_mode);
      assert (!restore_open || restore_mode);
      assert (!save_mode || save_slots == stager_slots);
      assert (fill_ptr <= {stager_slots, 8'd0});
      assert (drain_ptr <= {stager_slots, 8'd0});
      assert (slot_gap_count == 3'(fill_count[12:8] - drain_count[12:8]));
    end
    if (!rst && !save_mode) begin
      assert (!tbuf_rd_req_raw && !request_1 && !tbuf_rd_valid && !fill_valid);
      assert (!sv_tile_valid);
    end
    if (!rst && !save_mode && !restore_mode) assert (read_stage == 4'd0);
    if (!rst && save_mode) begin
      assert (fill_count == landing_ptr + 13'(request_1) + 13'(tbuf_rd_valid) + 13'(fill_valid));
      assert (drain_count == lines_out + 13'(read_stage[1]) + 13'(read_stage[2]) + 13'(sv_tile_valid));
      assert (!read_stage[0] || credit_count != 4'd0);
      assert (5'(credit_count) + 5'(lines_held) + 5'(read_stage[1]) + 5'(read_stage[2]) + 5'(sv_tile_valid) == 5'd10);
      assert ({1'b0, landing_ptr} >= {1'b0, drain_ptr[12:8] + 5'(drain_ptr[7:0] != 8'd0), 8'd0});
      assert ({1'b0, fill_ptr} <= {1'b0, drain_ptr[12:8], 8'd0} + 14'd768);
      assert (lines_landed[0] == landed_lines(1'b0, landing_ptr, drain_ptr));
      assert (lines_landed[1] == landed_lines(1'b1, landing_ptr, drain_ptr));
    end
    if (!rst && restore_mode) begin
      assert (in_flight <= 3'd6);
      assert (4'(in_flight) == 4'(read_stage[0]) + 4'(read_stage[1]) + 4'(read_stage[2]) + 4'(read_stage[3])
                              + 4'(skid_count) + 4'(tbuf_wr_valid) + 4'(accept_q));
      assert (drain_ptr == lines_accepted + 13'(in_flight));
    end
    if (!rst && restore_mode && !restore_open) assert (lines_accepted == {stager_slots, 8'd0} && in_flight == 3'd0);
`endif

    cover (!rst && tbuf_rd_valid && save_mode);
    cover (!rst && rs_start && save_mode && read_seen);
  end

endmodule
