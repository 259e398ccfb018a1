// Four-state reset check of zouerat_pss: no unknown control output after reset and in idle
`timescale 1ns/1ps
module four_state_tb;

  localparam int IDW = 4;

  // clocks and resets
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  always begin
    #0.471 core_clk = 1'b1;
    #0.472 core_clk = 1'b0;
  end

  always begin
    #0.3 pclk = 1'b1;
    #2.5 pclk = 1'b0;
    #2.2;
  end

  always begin
    #0.7 scan_clk = 1'b1;
    #2.0 scan_clk = 1'b0;
    #1.3;
  end

  // inputs, every one at a known value
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         tbuf_rd_valid = 1'b0;
  logic [511:0] tbuf_rd_data = '0;
  logic         tbuf_wr_ready = 1'b1;
  logic         axi_awready = 1'b1;
  logic         axi_wready = 1'b1;
  logic         axi_bvalid = 1'b0;
  logic [IDW-1:0] axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_arready = 1'b1;
  logic         axi_rvalid = 1'b0;
  logic [IDW-1:0] axi_rid = '0;
  logic [511:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic [15:0]  stage_idle = '1;
  logic [15:0]  stage_token = '0;
  logic         stage_save_req = 1'b0;
  logic         stage_restore_req = 1'b0;
  logic         state_in_valid = 1'b0;
  logic [63:0]  state_in_data = '0;
  logic         state_in_last = 1'b0;
  logic         state_out_ready = 1'b1;
  logic         bin_in_valid = 1'b0;
  logic [127:0] bin_in_data = '0;
  logic         bin_in_last = 1'b0;
  logic         bin_out_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  // outputs
  wire [15:0]  scan_out;
  wire         tbuf_rd_req;
  wire [11:0]  tbuf_rd_addr;
  wire         tbuf_wr_valid;
  wire [11:0]  tbuf_wr_addr;
  wire [511:0] tbuf_wr_data;
  wire         axi_awvalid;
  wire [IDW-1:0] axi_awid;
  wire [39:0]  axi_awaddr;
  wire         axi_wvalid;
  wire [511:0] axi_wdata;
  wire         axi_wlast;
  wire         axi_bready;
  wire         axi_arvalid;
  wire [IDW-1:0] axi_arid;
  wire [39:0]  axi_araddr;
  wire         axi_rready;
  wire [15:0]  stage_freeze;
  wire         stage_done;
  wire         stage_error;
  wire         state_in_ready;
  wire         state_out_valid;
  wire [63:0]  state_out_data;
  wire         state_out_last;
  wire         bin_in_ready;
  wire         bin_out_valid;
  wire [127:0] bin_out_data;
  wire         bin_out_last;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  zouerat_pss dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  // bookkeeping
  string phase = "power-on reset";
  bit checking = 1'b0;
  int core_cycle = 0;
  int apb_cycle = 0;
  int checks = 0;
  int failures = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge pclk) apb_cycle <= apb_cycle + 1;

  // first failure of each port in full, the rest counted
  string failed_ports[$];
  int failed_counts[$];

  task automatic check(input string port, input bit unknown, input string value);
    int index;

    checks++;
    if (!unknown)
      return;
    failures++;
    index = -1;
    foreach (failed_ports[i])
      if (failed_ports[i] == port)
        index = i;
    if (index < 0) begin
      failed_ports.push_back(port);
      failed_counts.push_back(1);
      $display("FAIL %s unknown at core cycle %0d, pclk cycle %0d (%s, %0.3f ns): %s", port, core_cycle,
               apb_cycle, phase, $realtime, value);
    end else begin
      failed_counts[index]++;
    end
  endtask

  // payload checks, made only while the valid is not 0
  int payload_checks = 0;

  task automatic check_payload(input string port, input logic valid, input bit unknown, input string value);
    if (valid !== 1'b0) begin
      payload_checks++;
      check(port, unknown, value);
    end
  endtask

  // core-domain outputs, sampled mid-cycle
  // Valid, ready, last and ID ports must always be known. Addresses and data buses must be known
  // whenever their valid is not 0.
  always @(negedge core_clk) begin
    if (checking) begin
      check("scan_out", $isunknown(scan_out), $sformatf("%h", scan_out));
      check("tbuf_rd_req", $isunknown(tbuf_rd_req), $sformatf("%b", tbuf_rd_req));
      check("tbuf_wr_valid", $isunknown(tbuf_wr_valid), $sformatf("%b", tbuf_wr_valid));
      check("axi_awvalid", $isunknown(axi_awvalid), $sformatf("%b", axi_awvalid));
      check("axi_awid", $isunknown(axi_awid), $sformatf("%h", axi_awid));
      check("axi_wvalid", $isunknown(axi_wvalid), $sformatf("%b", axi_wvalid));
      check("axi_wlast", $isunknown(axi_wlast), $sformatf("%b", axi_wlast));
      check("axi_bready", $isunknown(axi_bready), $sformatf("%b", axi_bready));
      check("axi_arvalid", $isunknown(axi_arvalid), $sformatf("%b", axi_arvalid));
      check("axi_arid", $isunknown(axi_arid), $sformatf("%h", axi_arid));
      check("axi_rready", $isunknown(axi_rready), $sformatf("%b", axi_rready));
      check("stage_freeze", $isunknown(stage_freeze), $sformatf("%h", stage_freeze));
      check("stage_done", $isunknown(stage_done), $sformatf("%b", stage_done));
      check("stage_error", $isunknown(stage_error), $sformatf("%b", stage_error));
      check("state_in_ready", $isunknown(state_in_ready), $sformatf("%b", state_in_ready));
      check("state_out_valid", $isunknown(state_out_valid), $sformatf("%b", state_out_valid));
      check("state_out_last", $isunknown(state_out_last), $sformatf("%b", state_out_last));
      check("bin_in_ready", $isunknown(bin_in_ready), $sformatf("%b", bin_in_ready));
      check("bin_out_valid", $isunknown(bin_out_valid), $sformatf("%b", bin_out_valid));
      check("bin_out_last", $isunknown(bin_out_last), $sformatf("%b", bin_out_last));

      check_payload("tbuf_rd_addr", tbuf_rd_req, $isunknown(tbuf_rd_addr), $sformatf("%h", tbuf_rd_addr));
      check_payload("tbuf_wr_addr", tbuf_wr_valid, $isunknown(tbuf_wr_addr), $sformatf("%h", tbuf_wr_addr));
      check_payload("tbuf_wr_data", tbuf_wr_valid, $isunknown(tbuf_wr_data), $sformatf("%h", tbuf_wr_data));
      check_payload("axi_awaddr", axi_awvalid, $isunknown(axi_awaddr), $sformatf("%h", axi_awaddr));
      check_payload("axi_wdata", axi_wvalid, $isunknown(axi_wdata), $sformatf("%h", axi_wdata));
      check_payload("axi_araddr", axi_arvalid, $isunknown(axi_araddr), $sformatf("%h", axi_araddr));
      check_payload("state_out_data", state_out_valid, $isunknown(state_out_data), $sformatf("%h", state_out_data));
      check_payload("bin_out_data", bin_out_valid, $isunknown(bin_out_data), $sformatf("%h", bin_out_data));
    end
  end

  // APB outputs
  always @(negedge pclk) begin
    if (checking) begin
      check("apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
      check("apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
      check("apb_irq", $isunknown(apb_irq), $sformatf("%b", apb_irq));

      check_payload("apb_prdata", apb_psel & apb_penable & ~apb_pwrite & apb_pready, $isunknown(apb_prdata),
                    $sformatf("%h", apb_prdata));
    end
  end

  // APB reads
  // Reads have no side effect in the register file, so they leave the block idle and give the
  // read data a qualified sample.
  task automatic apb_read(input logic [11:0] address);
    int wait_cycles;

    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;

    @(posedge pclk);
    apb_penable <= 1'b1;

    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < 16);

    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("FAIL apb_pready stuck at %b on a read of 0x%h at pclk cycle %0d", apb_pready,
               address, apb_cycle);
    end
  endtask

  task automatic read_all_registers();
    for (int offset = 'h000; offset <= 'h03C; offset += 4)
      apb_read(12'(offset));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Sequence
  // Resets change between clock edges, as an asynchronous input would.
  initial begin
    // power-on reset, longer than four cycles of each clock
    repeat (4) @(posedge pclk);
    checking = 1'b1;
    repeat (6) @(posedge pclk);
    #1.1;
    core_rst_n = 1'b1;
    presetn = 1'b1;

    phase = "idle after power-on";
    idle(150);
    read_all_registers();
    idle(250);

    phase = "core reset";
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    idle(16);
    #0.3;
    core_rst_n = 1'b1;

    phase = "idle after core reset";
    idle(150);
    read_all_registers();
    idle(150);

    phase = "APB reset";
    @(posedge pclk);
    #1.7;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #0.9;
    presetn = 1'b1;

    phase = "idle after APB reset";
    idle(150);
    read_all_registers();
    idle(150);

    checking = 1'b0;
    if (payload_checks == 0) begin
      failures++;
      $display("FAIL no data bus or address was sampled with its valid high");
    end
    $display("four_state_tb: %0d checks (%0d of them on data or addresses) over %0d core cycles, %0d unknown",
             checks, payload_checks, core_cycle, failures);
    foreach (failed_ports[i])
      $display("FAIL %s unknown in %0d samples", failed_ports[i], failed_counts[i]);
    if (failures == 0)
      $display("PASS %0d checks", checks);
    else
      $display("FAIL %0d of %0d checks saw an unknown value", failures, checks);
    $finish;
  end

endmodule
