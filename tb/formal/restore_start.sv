// Whole top on one clock with the tile buffer, reset and AXI response rules
module restore_start (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         presetn,
  input  logic         tbuf_wr_ready,
  input  logic [511:0] tbuf_rd_data,
  input  logic         axi_awready,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_arready,
  input  logic         axi_rvalid,
  input  logic [3:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [15:0]  stage_idle,
  input  logic [15:0]  stage_token,
  input  logic         stage_save_req,
  input  logic         stage_restore_req,
  input  logic         state_in_valid,
  input  logic [63:0]  state_in_data,
  input  logic         state_in_last,
  input  logic         state_out_ready,
  input  logic         bin_in_valid,
  input  logic [127:0] bin_in_data,
  input  logic         bin_in_last,
  input  logic         bin_out_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata
);

`ifdef CAPTURE_MODE
  localparam logic TEST_MODE = 1'b1;
`else
  localparam logic TEST_MODE = 1'b0;
`endif

  logic         tbuf_rd_req;
  logic [11:0]  tbuf_rd_addr;
  logic         tbuf_rd_valid;
  logic         tbuf_wr_valid;
  logic [11:0]  tbuf_wr_addr;
  logic [511:0] tbuf_wr_data;
  logic         axi_awvalid;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic         axi_wvalid;
  logic [511:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_rready;
  logic [15:0]  scan_out;
  logic [15:0]  stage_freeze;
  logic         stage_done;
  logic         stage_error;
  logic         state_in_ready;
  logic         state_out_valid;
  logic [63:0]  state_out_data;
  logic         state_out_last;
  logic         bin_in_ready;
  logic         bin_out_valid;
  logic [127:0] bin_out_data;
  logic         bin_out_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  zouerat_pss u_top (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .pclk(clk),
    .presetn(presetn),
    .scan_clk(clk),
    .test_mode(TEST_MODE),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .tbuf_rd_req(tbuf_rd_req),
    .tbuf_rd_addr(tbuf_rd_addr),
    .tbuf_rd_valid(tbuf_rd_valid),
    .tbuf_rd_data(tbuf_rd_data),
    .tbuf_wr_valid(tbuf_wr_valid),
    .tbuf_wr_ready(tbuf_wr_ready),
    .tbuf_wr_addr(tbuf_wr_addr),
    .tbuf_wr_data(tbuf_wr_data),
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
    .axi_rlast(axi_rlast),
    .stage_idle(stage_idle),
    .stage_token(stage_token),
    .stage_freeze(stage_freeze),
    .stage_save_req(stage_save_req),
    .stage_restore_req(stage_restore_req),
    .stage_done(stage_done),
    .stage_error(stage_error),
    .state_in_valid(state_in_valid),
    .state_in_ready(state_in_ready),
    .state_in_data(state_in_data),
    .state_in_last(state_in_last),
    .state_out_valid(state_out_valid),
    .state_out_ready(state_out_ready),
    .state_out_data(state_out_data),
    .state_out_last(state_out_last),
    .bin_in_valid(bin_in_valid),
    .bin_in_ready(bin_in_ready),
    .bin_in_data(bin_in_data),
    .bin_in_last(bin_in_last),
    .bin_out_valid(bin_out_valid),
    .bin_out_ready(bin_out_ready),
    .bin_out_data(bin_out_data),
    .bin_out_last(bin_out_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  // tile buffer, data exactly two cycles after a request at the pins (four with LATE_TILE_BUFFER)
  logic request_1 = 1'b0;
  logic response = 1'b0;

  always_ff @(posedge clk) begin
    request_1 <= tbuf_rd_req;
    response <= request_1;
  end

`ifdef LATE_TILE_BUFFER
  logic request_3 = 1'b0;
  logic late_response = 1'b0;

  always_ff @(posedge clk) begin
    request_3 <= response;
    late_response <= request_3;
  end

  assign tbuf_rd_valid = late_response;
`else
  assign tbuf_rd_valid = response;
`endif

  // power-on, both resets low together for four cycles at least
  logic       power_on;
  logic [2:0] power_on_age = 3'd0;
  logic [2:0] cycle_count = 3'd0;

  assign power_on = !core_rst_n && !presetn;

  always_ff @(posedge clk) begin
    if (!power_on) begin
      power_on_age <= 3'd0;
    end else if (power_on_age != 3'd4) begin
      power_on_age <= power_on_age + 3'd1;
    end
    if (cycle_count != 3'd4) cycle_count <= cycle_count + 3'd1;
  end

  // AXI write responses
  // The interconnect is reset with the block at power-on. A B is given only for a burst whose
  // address and last W beat were both accepted in an earlier cycle, which the two counts of
  // unanswered handshakes bound from above.
  logic       aw_handshake;
  logic       wlast_handshake;
  logic       b_handshake;
  logic [6:0] aw_unanswered = 7'd0;
  logic [6:0] w_unanswered = 7'd0;

  assign aw_handshake = axi_awvalid && axi_awready;
  assign wlast_handshake = axi_wvalid && axi_wready && axi_wlast;
  assign b_handshake = axi_bvalid && axi_bready;

  always_ff @(posedge clk) begin
    if (power_on) begin
      aw_unanswered <= 7'd0;
      w_unanswered <= 7'd0;
    end else begin
      aw_unanswered <= aw_unanswered + 7'(aw_handshake) - 7'(b_handshake);
      w_unanswered <= w_unanswered + 7'(wlast_handshake) - 7'(b_handshake);
    end
  end

  // stager state, and a save read seen since power-on
  logic rst;
  logic save_mode;
  logic read_seen = 1'b0;

  assign rst = u_top.rst;
  assign save_mode = u_top.u_tile_stager.save_mode;

  always_ff @(posedge clk) begin
    if (tbuf_rd_valid) read_seen <= 1'b1;
  end

  always_comb begin
    if (cycle_count < 3'd4) assume (power_on);
`ifndef SHORT_POWER_ON
    if (power_on_age != 3'd0 && power_on_age != 3'd4) assume (power_on);
`endif

    if (power_on) assume (!axi_awready && !axi_wready && !axi_bvalid && !axi_arready && !axi_rvalid);
    if (axi_bvalid) assume (aw_unanswered != 7'd0 && w_unanswered != 7'd0);

`ifdef REACH
    // fails once a restore can start after a save has read the tile buffer
    assert (!(u_top.rs_start && read_seen));
`else
    assert (rst || !tbuf_rd_valid || save_mode);
`endif
  end

endmodule
