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
  input  logic         sv_tile_credit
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

  always_ff @(posedge clk) drain_q <= core_rst | (drain_q & ~quiet);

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

  always_comb begin
    if (cycle_count < 2'd2) assume (!sync_rst_n);

`ifdef RESET_RULE
    // pss_reset_sync holds its output low for a second edge
    assume (!(reset_history[1] && !reset_history[0] && sync_rst_n));
`endif

`ifndef NO_START_RULE
    // a restore starts only after the save before it has issued and received every read
    if (rs_start) assume (!fill_go && !tbuf_rd_req && !request_1);
`endif

    // fill_valid takes tbuf_rd_valid only in save mode, so the mutant with save_mode stuck at 1
    // differs only where this fails
    assert (rst || !tbuf_rd_valid || save_mode);

    cover (!rst && tbuf_rd_valid && save_mode);
    cover (!rst && rs_start && save_mode && read_seen);
  end

endmodule
