// Zouerat-PSS preemption state streamer, top level
module zouerat_pss #(
  parameter int WRITE_TRACKER_ENTRIES = 16
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // tile buffer
  output logic         tbuf_rd_req,
  output logic [11:0]  tbuf_rd_addr,
  input  logic         tbuf_rd_valid,
  input  logic [511:0] tbuf_rd_data,
  output logic         tbuf_wr_valid,
  input  logic         tbuf_wr_ready,
  output logic [11:0]  tbuf_wr_addr,
  output logic [511:0] tbuf_wr_data,

  // AXI write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [$clog2(WRITE_TRACKER_ENTRIES)-1:0] axi_awid,
  output logic [39:0]  axi_awaddr,

  // AXI write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic         axi_wlast,

  // AXI write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [$clog2(WRITE_TRACKER_ENTRIES)-1:0] axi_bid,
  input  logic [1:0]   axi_bresp,

  // AXI read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [$clog2(WRITE_TRACKER_ENTRIES)-1:0] axi_arid,
  output logic [39:0]  axi_araddr,

  // AXI read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [$clog2(WRITE_TRACKER_ENTRIES)-1:0] axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // stage status and control
  input  logic [15:0]  stage_idle,
  input  logic [15:0]  stage_token,
  output logic [15:0]  stage_freeze,
  input  logic         stage_save_req,
  input  logic         stage_restore_req,
  output logic         stage_done,
  output logic         stage_error,

  // state bus
  input  logic         state_in_valid,
  output logic         state_in_ready,
  input  logic [63:0]  state_in_data,
  input  logic         state_in_last,
  output logic         state_out_valid,
  input  logic         state_out_ready,
  output logic [63:0]  state_out_data,
  output logic         state_out_last,

  // binning bus
  input  logic         bin_in_valid,
  output logic         bin_in_ready,
  input  logic [127:0] bin_in_data,
  input  logic         bin_in_last,
  output logic         bin_out_valid,
  input  logic         bin_out_ready,
  output logic [127:0] bin_out_data,
  output logic         bin_out_last,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // Shift-mode delay line of HB4xp67 (RVT), one step of cells between adjacent group taps.
  // A step in line takes 394 ps at FF early and 819 ps at SS early for a rising edge. With
  // CRPR at the shared tap, the crossing from group 0 to 1 needs 311 ps of step at FF for
  // 200 ps of spacing; nine cells leave 79 ps for the spread of the trees. The binding limit
  // is the scan_en rule at SS: tap 3 falls about 3.5 ns after scan_clk with the late derate,
  // and eleven cells a step would pass the 4.0 ns period.
  localparam int GROUP_STEP_STAGES = 9;

  logic [3:0] shift_tap;

  pss_shift_line #(
    .STEP_STAGES(GROUP_STEP_STAGES),
    .STEPS(3)
  ) u_shift_line (
    .scan_clk(scan_clk),
    .tap(shift_tap)
  );

  // shift-group clock roots
  logic [3:0] group_clk;

  pss_clock_root u_clk_group0 (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .shift_clk(shift_tap[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(group_clk[0])
  );

  pss_clock_root u_clk_group1 (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .shift_clk(shift_tap[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(group_clk[1])
  );

  pss_clock_root u_clk_group2 (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .shift_clk(shift_tap[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(group_clk[2])
  );

  pss_clock_root u_clk_group3 (
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .shift_clk(shift_tap[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(group_clk[3])
  );

  // APB clock, on the group 0 phase in the test modes
  logic apb_clk;

  pss_clock_mux u_apb_clock_mux (
    .clk0(pclk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(apb_clk)
  );

  // reset synchronizers
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic apb_rst_n_core;

  pss_reset_sync u_core_reset_sync (
    .clk(group_clk[0]),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  pss_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n_sync)
  );

  pss_reset_sync u_apb_reset_core_sync (
    .clk(group_clk[0]),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n_core)
  );

  // internal resets
  // Each one comes from a clocked copy, so the logic never sees a reset change between edges.
  logic core_rst;
  logic power_on_rst;
  logic rst;
  logic apb_rst;
  logic axi_drain_busy;

  // The core stays in reset after core_rst_n is released until the AXI port has finished
  // the bursts it still owes, so a new operation never shares an ID or a W burst with an old one.
  assign core_rst = ~core_rst_n_sync;
  assign power_on_rst = ~core_rst_n_sync & ~apb_rst_n_core;
  assign rst = core_rst | axi_drain_busy;
  assign apb_rst = ~apb_rst_n_sync;

  // handshake crossings
  logic cfg_req;
  logic cfg_req_sync;
  logic cfg_ack;
  logic cfg_ack_sync;
  logic [57:0] cfg_snapshot;
  logic cmd_req;
  logic cmd_req_sync;
  logic cmd_ack;
  logic cmd_ack_sync;
  logic cmd_release;
  logic st_req;
  logic st_req_sync;
  logic st_ack;
  logic st_ack_sync;
  logic [96:0] st_snapshot;

  pss_sync_bit #(
    .WIDTH(3)
  ) u_sync_to_apb (
    .clk(apb_clk),
    .async_in({cfg_req, cmd_ack, st_req}),
    .sync_out({cfg_req_sync, cmd_ack_sync, st_req_sync})
  );

  pss_sync_bit #(
    .WIDTH(3)
  ) u_sync_to_core (
    .clk(group_clk[0]),
    .async_in({cfg_ack, cmd_req, st_ack}),
    .sync_out({cfg_ack_sync, cmd_req_sync, st_ack_sync})
  );

  // register file
  logic apb_pready_raw;

  pss_apb_regs u_apb_regs (
    .clk(apb_clk),
    .rst(apb_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready_raw),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .cfg_req_sync(cfg_req_sync),
    .cfg_ack(cfg_ack),
    .cfg_snapshot(cfg_snapshot),
    .cmd_req(cmd_req),
    .cmd_release(cmd_release),
    .cmd_ack_sync(cmd_ack_sync),
    .st_req_sync(st_req_sync),
    .st_ack(st_ack),
    .st_snapshot(st_snapshot)
  );

  // drain monitor
  logic op_start;
  logic op_restore;
  logic [39:12] op_image_base;
  logic [4:0] op_slot_count;
  logic op_end;
  logic [3:0] op_result;
  logic [39:0] op_error_addr;
  logic axi_quiet;
  logic capture_start;

  pss_drain_monitor u_drain_monitor (
    .clk(group_clk[0]),
    .rst(rst),
    .power_on_rst(power_on_rst),
    .stage_idle(stage_idle),
    .stage_token(stage_token),
    .stage_save_req(stage_save_req),
    .stage_restore_req(stage_restore_req),
    .stage_freeze(stage_freeze),
    .stage_done(stage_done),
    .stage_error(stage_error),
    .cfg_req(cfg_req),
    .cfg_ack_sync(cfg_ack_sync),
    .cfg_snapshot(cfg_snapshot),
    .cmd_req_sync(cmd_req_sync),
    .cmd_ack(cmd_ack),
    .cmd_release(cmd_release),
    .st_req(st_req),
    .st_ack_sync(st_ack_sync),
    .st_snapshot(st_snapshot),
    .op_start(op_start),
    .op_restore(op_restore),
    .op_image_base(op_image_base),
    .op_slot_count(op_slot_count),
    .op_end(op_end),
    .op_result(op_result),
    .op_error_addr(op_error_addr),
    .axi_quiet(axi_quiet),
    .capture_start(capture_start)
  );

  // save sources and restore sinks between the engine and the units
  logic sv_state_valid;
  logic sv_state_ready;
  logic [511:0] sv_state_data;
  logic [7:0] sv_state_count;
  logic sv_state_received;
  logic sv_state_overflow;
  logic sv_bin_valid;
  logic sv_bin_ready;
  logic [511:0] sv_bin_data;
  logic [8:0] sv_bin_count;
  logic sv_bin_received;
  logic sv_bin_overflow;
  logic sv_tile_start;
  logic [4:0] sv_tile_slot_count;
  logic sv_tile_valid;
  logic [511:0] sv_tile_data;
  logic sv_tile_credit;
  logic rs_start;
  logic [7:0] rs_state_count;
  logic [8:0] rs_bin_count;
  logic [4:0] rs_slot_count;
  logic rs_state_done;
  logic rs_bin_done;
  logic rs_tiles_done;
  logic rs_state_valid;
  logic rs_state_ready;
  logic [3:0] rs_state_index;
  logic [511:0] rs_state_data;
  logic [1:0] rs_bin_valid;
  logic [5:0] rs_bin_line;
  logic [511:0] rs_bin_data;
  logic rs_tile_valid;
  logic [3:0] rs_tile_slot;
  logic [7:0] rs_tile_line;
  logic [511:0] rs_tile_data;
  logic [4:0] rs_drained_slots;
  logic [8:0] rs_drain_line;
  logic rs_tile_pause;

  // stream engine, control and W lane 0 on group 1, lane 1 on group 2, lanes 2 and 3 on group 3
  pss_stream_engine #(
    .WRITE_TRACKER_ENTRIES(WRITE_TRACKER_ENTRIES)
  ) u_stream_engine (
    .clk(group_clk[1]),
    .clk_data({group_clk[3], group_clk[3], group_clk[2], group_clk[1]}),
    .rst(rst),
    .core_rst(core_rst),
    .por_rst(power_on_rst),
    .scan_en(scan_en),
    .op_start(op_start),
    .op_restore(op_restore),
    .op_image_base(op_image_base),
    .op_slot_count(op_slot_count),
    .op_end(op_end),
    .op_result(op_result),
    .op_error_addr(op_error_addr),
    .axi_quiet(axi_quiet),
    .axi_drain_busy(axi_drain_busy),
    .sv_state_valid(sv_state_valid),
    .sv_state_ready(sv_state_ready),
    .sv_state_data(sv_state_data),
    .sv_state_count(sv_state_count),
    .sv_state_received(sv_state_received),
    .sv_state_overflow(sv_state_overflow),
    .sv_bin_valid(sv_bin_valid),
    .sv_bin_ready(sv_bin_ready),
    .sv_bin_data(sv_bin_data),
    .sv_bin_count(sv_bin_count),
    .sv_bin_received(sv_bin_received),
    .sv_bin_overflow(sv_bin_overflow),
    .sv_tile_start(sv_tile_start),
    .sv_tile_slot_count(sv_tile_slot_count),
    .sv_tile_valid(sv_tile_valid),
    .sv_tile_data(sv_tile_data),
    .sv_tile_credit(sv_tile_credit),
    .rs_start(rs_start),
    .rs_state_count(rs_state_count),
    .rs_bin_count(rs_bin_count),
    .rs_slot_count(rs_slot_count),
    .rs_state_done(rs_state_done),
    .rs_bin_done(rs_bin_done),
    .rs_tiles_done(rs_tiles_done),
    .rs_state_valid(rs_state_valid),
    .rs_state_ready(rs_state_ready),
    .rs_state_index(rs_state_index),
    .rs_state_data(rs_state_data),
    .rs_bin_valid(rs_bin_valid),
    .rs_bin_line(rs_bin_line),
    .rs_bin_data(rs_bin_data),
    .rs_tile_valid(rs_tile_valid),
    .rs_tile_slot(rs_tile_slot),
    .rs_tile_line(rs_tile_line),
    .rs_tile_data(rs_tile_data),
    .rs_drained_slots(rs_drained_slots),
    .rs_drain_line(rs_drain_line),
    .rs_tile_pause(rs_tile_pause),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  // state capture
  logic state_in_ready_raw;
  logic state_out_valid_raw;

  pss_state_capture u_state_capture (
    .clk(group_clk[0]),
    .rst(rst),
    .scan_en(scan_en),
    .capture_start(capture_start),
    .state_in_valid(state_in_valid),
    .state_in_ready(state_in_ready_raw),
    .state_in_data(state_in_data),
    .state_in_last(state_in_last),
    .sv_state_valid(sv_state_valid),
    .sv_state_ready(sv_state_ready),
    .sv_state_data(sv_state_data),
    .sv_state_count(sv_state_count),
    .sv_state_received(sv_state_received),
    .sv_state_overflow(sv_state_overflow),
    .rs_start(rs_start),
    .rs_state_count(rs_state_count),
    .rs_state_valid(rs_state_valid),
    .rs_state_ready(rs_state_ready),
    .rs_state_index(rs_state_index),
    .rs_state_data(rs_state_data),
    .state_out_valid(state_out_valid_raw),
    .state_out_ready(state_out_ready),
    .state_out_data(state_out_data),
    .state_out_last(state_out_last),
    .rs_state_done(rs_state_done)
  );

  // binning-list packer
  logic bin_in_ready_raw;
  logic bin_out_valid_raw;

  pss_bin_packer u_bin_packer (
    .clk(group_clk[0]),
    .rst(rst),
    .scan_en(scan_en),
    .capture_start(capture_start),
    .bin_in_valid(bin_in_valid),
    .bin_in_ready(bin_in_ready_raw),
    .bin_in_data(bin_in_data),
    .bin_in_last(bin_in_last),
    .sv_bin_valid(sv_bin_valid),
    .sv_bin_ready(sv_bin_ready),
    .sv_bin_data(sv_bin_data),
    .sv_bin_count(sv_bin_count),
    .sv_bin_received(sv_bin_received),
    .sv_bin_overflow(sv_bin_overflow),
    .rs_start(rs_start),
    .rs_bin_count(rs_bin_count),
    .rs_bin_valid(rs_bin_valid),
    .rs_bin_line(rs_bin_line),
    .rs_bin_data(rs_bin_data),
    .bin_out_valid(bin_out_valid_raw),
    .bin_out_ready(bin_out_ready),
    .bin_out_data(bin_out_data),
    .bin_out_last(bin_out_last),
    .rs_bin_done(rs_bin_done)
  );

  // tile stager, control and slice 0 on group 0, slices 1 and 2 on group 2, slice 3 on group 3
  logic tbuf_rd_req_raw;
  logic tbuf_wr_valid_raw;

  pss_tile_stager u_tile_stager (
    .clk_ctrl(group_clk[0]),
    .clk_slice({group_clk[3], group_clk[2], group_clk[2], group_clk[0]}),
    .rst(rst),
    .scan_en(scan_en),
    .capture_start(sv_tile_start),
    .slot_count(sv_tile_slot_count),
    .tbuf_rd_req(tbuf_rd_req_raw),
    .tbuf_rd_addr(tbuf_rd_addr),
    .tbuf_rd_valid(tbuf_rd_valid),
    .tbuf_rd_data(tbuf_rd_data),
    .tbuf_wr_valid(tbuf_wr_valid_raw),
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
    .rs_tile_pause(rs_tile_pause),
    .rs_tiles_done(rs_tiles_done)
  );

  // Ready and valid outputs drop with the clocked reset copy, in the cycle the logic behind
  // them sees the reset, so a transfer that completes at a port is the one the logic takes.
  // Gating them with the asynchronous level would refuse a transfer at the first edge that
  // the logic still carries out. stage_done is not gated. It comes from a flop that the
  // clocked reset clears, and a gate would hide the stage_done of an operation that ends on
  // the edge that takes the reset.
  assign state_in_ready = state_in_ready_raw & core_rst_n_sync;
  assign state_out_valid = state_out_valid_raw & core_rst_n_sync;
  assign bin_in_ready = bin_in_ready_raw & core_rst_n_sync;
  assign bin_out_valid = bin_out_valid_raw & core_rst_n_sync;
  assign tbuf_rd_req = tbuf_rd_req_raw & core_rst_n_sync;
  assign tbuf_wr_valid = tbuf_wr_valid_raw & core_rst_n_sync;
  assign apb_pready = apb_pready_raw & apb_rst_n_sync;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
