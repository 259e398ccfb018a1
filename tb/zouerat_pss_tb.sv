// Top-level testbench of zouerat_pss
`timescale 1ns/1ps
module zouerat_pss_tb #(
  // The design's WRITE_TRACKER_ENTRIES. The bench never overrides it, so ENTRIES must match the
  // design's default (scripts/restore_rate.sh builds a copy of the top with another default).
  parameter int ENTRIES = 16
);

  import pss_tb_pkg::*;

  localparam int IDW = $clog2(ENTRIES);
  localparam int ROUND_TRIP = 4 * ENTRIES - 1;

  // Restore reads at full rate are answered within the smaller of 4N - 1 and 249 cycles, because the
  // two staging buffers limit a restore to 249 cycles whatever the tracker size.
  localparam int RESTORE_ROUND_TRIP_MAX = 249;
  localparam int RESTORE_ROUND_TRIP = (ROUND_TRIP < RESTORE_ROUND_TRIP_MAX) ? ROUND_TRIP : RESTORE_ROUND_TRIP_MAX;

  // clocks and resets
  real period_ns = 0.943;
  real core_high_ns = 0.471;
  logic core_clk = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic presetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire power_on = !core_rst_n && !presetn;

  // In the shift check of the capture run only scan_clk toggles, so the models and their
  // outputs stand still, as the tester holds the functional ports in the test modes.
  bit models_stopped = 0;
  bit scan_clk_stopped = 0;

  // in the capture run scan_clk clocks everything, so all three clocks share one waveform
  function automatic bit capture_run();
    string name;
    if (!$value$plusargs("test=%s", name)) return 0;
    return name == "capture";
  endfunction

  initial begin
    test_mode = capture_run();
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_high_ns = period_ns / 2.0;
    end
    if (capture_run()) begin
      period_ns = 4.0;
      core_high_ns = 2.0;
    end
    core_high_ns = $floor(core_high_ns * 1000.0) / 1000.0;
    forever begin
      #(core_high_ns);
      if (!models_stopped) core_clk = 1;
      if (test_mode) begin
        if (!models_stopped) pclk = 1;
        if (!scan_clk_stopped) scan_clk = 1;
      end
      #(period_ns - core_high_ns);
      core_clk = 0;
      if (test_mode) begin
        pclk = 0;
        scan_clk = 0;
      end
    end
  end

  initial begin
    if (!capture_run()) forever #2.5 pclk = ~pclk;
  end

  // stage side
  logic [15:0] stage_idle = '0;
  logic [15:0] stage_token = '0;
  logic stage_save_req = 0;
  logic stage_restore_req = 0;
  wire [15:0] stage_freeze;
  wire stage_done;
  wire stage_error;

  wire state_in_valid;
  wire state_in_ready;
  wire [63:0] state_in_data;
  wire state_in_last;
  wire state_out_valid;
  wire state_out_ready;
  wire [63:0] state_out_data;
  wire state_out_last;
  wire bin_in_valid;
  wire bin_in_ready;
  wire [127:0] bin_in_data;
  wire bin_in_last;
  wire bin_out_valid;
  wire bin_out_ready;
  wire [127:0] bin_out_data;
  wire bin_out_last;

  // tile buffer
  wire tbuf_rd_req;
  wire [11:0] tbuf_rd_addr;
  wire tbuf_rd_valid;
  wire [511:0] tbuf_rd_data;
  wire tbuf_wr_valid;
  wire tbuf_wr_ready;
  wire [11:0] tbuf_wr_addr;
  wire [511:0] tbuf_wr_data;

  // AXI
  wire axi_awvalid;
  wire axi_awready;
  wire [IDW-1:0] axi_awid;
  wire [39:0] axi_awaddr;
  wire axi_wvalid;
  wire axi_wready;
  wire [511:0] axi_wdata;
  wire axi_wlast;
  wire axi_bvalid;
  wire axi_bready;
  wire [IDW-1:0] axi_bid;
  wire [1:0] axi_bresp;
  wire axi_arvalid;
  wire axi_arready;
  wire [IDW-1:0] axi_arid;
  wire [39:0] axi_araddr;
  wire axi_rvalid;
  wire axi_rready;
  wire [IDW-1:0] axi_rid;
  wire [511:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rlast;

  // APB
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire [15:0] scan_out;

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

  // models
  pss_tb_axi_memory #(.IDW(IDW), .TRACKER_ENTRIES(ENTRIES)) u_memory (
    .clk(core_clk),
    .power_on(power_on),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wlast(axi_wlast),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  pss_tb_tile_buffer u_tile_buffer (
    .clk(core_clk),
    .power_on(power_on),
    .core_reset(!core_rst_n),
    .rd_req(tbuf_rd_req),
    .rd_addr(tbuf_rd_addr),
    .rd_valid(tbuf_rd_valid),
    .rd_data(tbuf_rd_data),
    .wr_valid(tbuf_wr_valid),
    .wr_ready(tbuf_wr_ready),
    .wr_addr(tbuf_wr_addr),
    .wr_data(tbuf_wr_data)
  );

  pss_tb_stream_source #(.WIDTH(64), .KIND(0)) u_state_source (
    .clk(core_clk),
    .power_on(power_on),
    .valid(state_in_valid),
    .ready(state_in_ready),
    .data(state_in_data),
    .last(state_in_last)
  );

  pss_tb_stream_source #(.WIDTH(128), .KIND(1)) u_bin_source (
    .clk(core_clk),
    .power_on(power_on),
    .valid(bin_in_valid),
    .ready(bin_in_ready),
    .data(bin_in_data),
    .last(bin_in_last)
  );

  pss_tb_stream_sink #(.WIDTH(64), .KIND(0)) u_state_sink (
    .clk(core_clk),
    .power_on(power_on),
    .core_reset(!core_rst_n),
    .valid(state_out_valid),
    .ready(state_out_ready),
    .data(state_out_data),
    .last(state_out_last)
  );

  pss_tb_stream_sink #(.WIDTH(128), .KIND(1)) u_bin_sink (
    .clk(core_clk),
    .power_on(power_on),
    .core_reset(!core_rst_n),
    .valid(bin_out_valid),
    .ready(bin_out_ready),
    .data(bin_out_data),
    .last(bin_out_last)
  );

  pss_tb_apb_master u_apb (
    .pclk(pclk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // bookkeeping
  string test_name = "workload";
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  bit started = 0;
  int done_count = 0;
  longint done_cycle = -1;
  bit previous_done = 0;
  logic previous_freeze = 0;
  bit allow_freeze_rise = 0;
  bit allow_release = 0;
  bit restore_active = 0;
  bit restore_expect_ok = 0;
  int expected_saves = 0;
  int expected_restores = 0;
  bit stop_requests = 0;
  bit skip_irq_error = 0;
  bit reset_at_previous_edge = 0;

  logic [31:0] expected_header [64];
  logic [31:0] case_header [64];
  logic [39:0] expected_writes[$];
  logic [39:0] expected_reads[$];

  task automatic fail(string text);
    errors++;
    if (errors <= 30) $display("BENCH FAIL: %0t cycle %0d %s: %s", $time, cycle, test_name, text);
  endtask

  task automatic check(bit condition, string text);
    checks++;
    if (!condition) fail(text);
  endtask

  task automatic finish_run();
    int total;
    repeat (20) @(negedge core_clk);
    total = errors + u_memory.errors + u_tile_buffer.errors + u_state_sink.errors + u_bin_sink.errors;
    checks = checks + u_memory.checks + u_tile_buffer.checks + u_state_sink.checks + u_bin_sink.checks;
    $display("%s: axi_rready checked in %0d cycles after %0d state beats", test_name, state_gap_checks, state_windows_total);
    $display("%s: %0d checks, %0d errors, %0d cycles", test_name, checks, total, cycle);
    if (total == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d errors and %0d checks", test_name, total, checks);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #400000;
    fail("watchdog expired");
    finish_run();
  end

  // Reset gating of the ready and valid outputs. A port may still complete a transfer at the first
  // edge after its reset input falls, and must be low at every later edge up to the third after
  // the input rises. An edge counts a reset seen when the input was low at any time since the
  // previous edge, so a pulse between two edges is covered too. In the test modes the
  // synchronizer is bypassed, and only the level at the previous edge counts.
  bit core_reset_low = 0;
  bit [1:0] core_reset_seen = '0;
  bit core_reset_level = 0;
  bit apb_reset_low = 0;
  bit [1:0] apb_reset_seen = '0;
  bit apb_reset_level = 0;
  wire core_gate_low = test_mode ? core_reset_level : |core_reset_seen;
  wire apb_gate_low = test_mode ? apb_reset_level : |apb_reset_seen;

  always @(negedge core_rst_n) core_reset_low = 1;
  always @(negedge presetn) apb_reset_low = 1;

  always @(posedge core_clk) begin
    core_reset_seen <= {core_reset_seen[0], core_reset_low || !core_rst_n};
    core_reset_level <= !core_rst_n;
    core_reset_low = !core_rst_n;
  end

  always @(posedge pclk) begin
    apb_reset_seen <= {apb_reset_seen[0], apb_reset_low || !presetn};
    apb_reset_level <= !presetn;
    apb_reset_low = !presetn;
  end

  // port monitors
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    previous_done <= stage_done;
    previous_freeze <= stage_freeze[0];
    reset_at_previous_edge <= !core_rst_n;
    if (started && !power_on) begin
      if (stage_freeze != {16{stage_freeze[0]}}) fail($sformatf("stage_freeze bits differ (%h)", stage_freeze));
      if (stage_done) begin
        done_count <= done_count + 1;
        done_cycle <= cycle;
        if (previous_done) fail("stage_done high for more than one cycle");
      end

      // outputs gated by the clocked core reset
      if (core_gate_low) begin
        checks++;
        if (state_in_ready || bin_in_ready || state_out_valid || bin_out_valid || tbuf_wr_valid || tbuf_rd_req) begin
          fail("a stage or tile-buffer valid or ready output is high from the second core_clk edge of a core reset to the third after its release");
        end
      end

      // the AXI port may take the reset at the first edge after core_rst_n falls
      if (!core_rst_n && reset_at_previous_edge && (!axi_bready || !axi_rready)) fail("bready or rready low during core reset");

      // stage and tile-buffer traffic only while frozen
      if (!stage_freeze[0]) begin
        if (state_in_ready || bin_in_ready) fail("state_in_ready or bin_in_ready high while not frozen");
        if (state_out_valid || bin_out_valid) fail("state_out_valid or bin_out_valid high while not frozen");
        if (tbuf_rd_req || tbuf_wr_valid) fail("tile-buffer traffic while not frozen");
        if (axi_awvalid || axi_wvalid || axi_arvalid) fail("AXI request while not frozen");
      end

      if (stage_freeze[0] && !previous_freeze && !allow_freeze_rise) fail("stage_freeze rose without an operation that may freeze");

      // the freeze falls only after the last tile line, state and binning transfers of a passing restore
      if (!stage_freeze[0] && previous_freeze) begin
        if (!allow_release) begin
          checks++;
          assert (restore_active && restore_expect_ok && u_tile_buffer.writes == 256 * u_tile_buffer.write_slots
                  && u_state_sink.closed && u_bin_sink.closed)
          else fail($sformatf("stage_freeze fell early: restore %0d, tbuf lines %0d of %0d, state closed %0d, binning closed %0d",
                              restore_active, u_tile_buffer.writes, 256 * u_tile_buffer.write_slots,
                              u_state_sink.closed, u_bin_sink.closed));
        end
      end
    end
  end

  // axi_rready after the state beats of a passing restore
  // After each of the first 15 state beats axi_rready must be low for 9 cycles and high in the 10th.
  // The 16th beat opens no window, because axi_rready may rise earlier after it. A core reset drops
  // the window and forgets the state bursts, since the AXI port then holds axi_rready high and
  // drops the late beats of the cut-off restore.
  localparam int STATE_BEATS = 16;
  localparam int STATE_BEAT_GAP = 10;
  bit state_burst [1 << IDW];
  int state_beats = 0;
  int state_gap = 0;
  int state_windows = 0;
  int state_windows_total = 0;
  int state_gap_checks = 0;
  wire [39:0] read_offset = axi_araddr - op_base;
  wire state_armed = started && !scan_en && restore_active && restore_expect_ok;

  always @(posedge core_clk) begin
    if (power_on || !core_rst_n || core_gate_low) begin
      foreach (state_burst[i]) state_burst[i] = 0;
      state_beats = 0;
      state_gap = 0;
    end else begin
      // window in progress
      if (state_gap > 0 && !state_armed) begin
        state_gap = 0;
      end else if (state_gap > 0) begin
        state_gap_checks++;
        if (state_gap < STATE_BEAT_GAP) begin
          check(!axi_rready, $sformatf("axi_rready high in cycle %0d after state beat %0d of the restore", state_gap, state_beats));
          state_gap++;
        end else begin
          check(axi_rready, $sformatf("axi_rready low in cycle %0d after state beat %0d of the restore", state_gap, state_beats));
          state_gap = 0;
          state_windows++;
          state_windows_total++;
        end
      end

      // state bursts of this restore, counted from its header read
      if (axi_arvalid && axi_arready) begin
        if (state_armed && read_offset == '0) begin
          state_beats = 0;
          state_windows = 0;
        end
        state_burst[axi_arid] = state_armed && read_offset >= 40'h100 && read_offset < 40'h500;
      end

      if (axi_rvalid && axi_rready && state_burst[axi_rid]) begin
        if (state_armed) begin
          state_beats++;
          if (state_beats < STATE_BEATS) state_gap = 1;
        end
        if (axi_rlast) state_burst[axi_rid] = 0;
      end
    end
  end

  // AXI outputs change only at core_clk rising edges, through a core reset too
  realtime last_core_edge = 0;
  always @(posedge core_clk) last_core_edge = $realtime;

  always @(axi_awvalid or axi_awid or axi_awaddr or axi_wvalid or axi_wdata or axi_wlast or axi_bready
           or axi_arvalid or axi_arid or axi_araddr or axi_rready) begin
    if (started && !power_on && !test_mode) begin
      checks++;
      if ($realtime != last_core_edge) begin
        fail($sformatf("AXI output changed %0.3f ns after the core_clk edge (awvalid %0d wvalid %0d wlast %0d arvalid %0d bready %0d rready %0d)",
                       $realtime - last_core_edge, axi_awvalid, axi_wvalid, axi_wlast, axi_arvalid, axi_bready, axi_rready));
      end
    end
  end

  // apb_pready under the APB reset
  always @(posedge pclk) begin
    if (started && apb_gate_low) begin
      checks++;
      if (apb_pready) fail("apb_pready high from the second pclk edge of an APB reset to the third after its release");
    end
  end

  // basic steps
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // one process runs every APB access and one runs the long steps, so each body is compiled once
  int apb_request = 0;
  int apb_ack = 0;
  bit apb_arg_write = 0;
  logic [11:0] apb_arg_addr = '0;
  logic [31:0] apb_arg_data = '0;
  logic [31:0] apb_result_data = '0;
  logic apb_result_error = 0;

  initial forever begin
    wait (apb_request != apb_ack);
    u_apb.access(apb_arg_write, apb_arg_addr, apb_arg_data, apb_result_data, apb_result_error);
    apb_ack = apb_request;
  end

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    apb_arg_write = write;
    apb_arg_addr = addr;
    apb_arg_data = wdata;
    apb_request++;
    wait (apb_ack == apb_request);
    rdata = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused_data;
    logic unused_error;
    apb_access(1, addr, data, unused_data, unused_error);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    logic unused_error;
    apb_access(0, addr, 32'd0, data, unused_error);
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    logic error;
    apb_access(0, addr, 32'd0, data, error);
    check(data == expected && !error, $sformatf("%s read %h (pslverr %0d), expected %h", what, data, error, expected));
  endtask

  task automatic configure_body(logic [39:0] base, int slots, int timeout = 32'h10000, bit enable = 1);
    apb_write(REG_BASE_LO, base[31:0]);
    apb_write(REG_BASE_HI, {24'd0, base[39:32]});
    apb_write(REG_SLOT_COUNT, 32'(slots));
    apb_write(REG_DRAIN_TIMEOUT, 32'(timeout));
    apb_write(REG_CONTROL, {31'd0, enable});
  endtask

  task automatic power_on_reset();
    core_rst_n = 0;
    presetn = 0;
    allow_release = 1;
    #40;
    started = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge pclk);
    presetn = 1;

    // first access right after the APB reset ends
    apb_expect(REG_ID, ID_VALUE, "ID right after the APB reset");
    cycles(8);
    allow_release = 0;
    expected_saves = 0;
    expected_restores = 0;
    check(stage_freeze == '0 && !stage_error, "freeze or stage_error set after power-on reset");
  endtask

  task automatic pulse(bit save, bit restore);
    @(negedge core_clk);
    stage_save_req = save;
    stage_restore_req = restore;
    @(negedge core_clk);
    stage_save_req = 0;
    stage_restore_req = 0;
  endtask

  task automatic stages_running();
    @(negedge core_clk);
    stage_token = '0;
    stage_idle = 16'h00F0;
  endtask

  // the boundary token passes the stages in order, then every stage goes idle
  task automatic drain(int delay, bit out_of_order);
    cycles(delay);
    for (int k = 0; k < 16; k++) begin
      if (out_of_order && k == 6) begin
        stage_token[7] = 1;
        cycles(3);
      end
      stage_token[k] = 1;
      cycles($urandom_range(2, 0));
    end
    for (int k = 15; k >= 0; k--) begin
      stage_idle[k] = 1;
      if ($urandom_range(3, 0) == 0) cycles(1);
    end
  endtask

  task automatic wait_done(int count_before, int limit, string what);
    longint start;
    start = cycle;
    while (done_count == count_before && cycle - start < limit) @(negedge core_clk);
    if (done_count == count_before) begin
      fail($sformatf("%s: no stage_done within %0d cycles", what, limit));
      finish_run();
    end
    cycles(4);
    check(done_count == count_before + 1, $sformatf("%s: %0d stage_done pulses", what, done_count - count_before));
  endtask

  task automatic wait_quiet(string what);
    longint start;
    start = cycle;
    while (!(u_memory.quiet() && !axi_awvalid && !axi_arvalid) && cycle - start < 2000) @(negedge core_clk);
    check(u_memory.quiet(), $sformatf("%s: responses still outstanding", what));
  endtask

  // status through the register file
  task automatic expect_status_body(int result, int operation, string what);
    logic [31:0] data;
    int polls;
    logic [31:0] irq;
    polls = 0;
    irq = 0;
    data = 0;
    while (!(irq[0] && !data[0] && data[11:8] == 4'(result) && data[5:4] == 2'(operation)) && polls < 40) begin
      apb_read(REG_IRQ_STATUS, irq);
      apb_read(REG_STATUS, data);
      polls++;
    end
    check(irq[0] == 1, $sformatf("%s: IRQ_STATUS.DONE not set", what));
    if (!skip_irq_error) begin
      check(irq[1] == (result != RESULT_OK), $sformatf("%s: IRQ_STATUS.ERROR is %0d for result %0d", what, irq[1], result));
    end
    skip_irq_error = 0;
    check(data[11:8] == 4'(result), $sformatf("%s: STATUS.RESULT %0d, expected %0d", what, data[11:8], result));
    check(data[5:4] == 2'(operation), $sformatf("%s: STATUS.LAST_OP %0d, expected %0d", what, data[5:4], operation));
    check(data[0] == 0, $sformatf("%s: STATUS.BUSY set after the end", what));
    check(data[1] == stage_freeze[0], $sformatf("%s: STATUS.FROZEN %0d, stage_freeze %0d", what, data[1], stage_freeze[0]));
    check(data[2] == stage_error, $sformatf("%s: STATUS.ERROR %0d, stage_error %0d", what, data[2], stage_error));
    apb_read(REG_IRQ_ENABLE, data);
    check(apb_irq == |(irq[2:0] & data[2:0]), $sformatf("%s: apb_irq %0d with IRQ_STATUS %h and IRQ_ENABLE %h", what, apb_irq, irq, data));
    apb_expect(REG_SAVE_COUNT, 32'(expected_saves), {what, ": SAVE_COUNT"});
    apb_expect(REG_RESTORE_COUNT, 32'(expected_restores), {what, ": RESTORE_COUNT"});
    apb_write(REG_IRQ_STATUS, 32'h3);
  endtask

  task automatic expect_error_address(logic [39:0] addr, string what);
    apb_expect(REG_ERROR_ADDR_LO, addr[31:0], {what, ": ERROR_ADDR_LO"});
    apb_expect(REG_ERROR_ADDR_HI, {24'd0, addr[39:32]}, {what, ": ERROR_ADDR_HI"});
  endtask

  // stage_done of a save comes 4 cycles after the full header's B handshake, and 7 or 8 cycles after
  // the last B handshake when no full header is written
  task automatic check_done_after_last_response(string what, bit full_header = 1);
    longint last_response;
    longint earliest;
    longint latest;
    last_response = -1;
    foreach (u_memory.b_cycle_log[i]) begin
      if (u_memory.b_cycle_log[i] > last_response) last_response = u_memory.b_cycle_log[i];
    end
    earliest = 7;
    latest = full_header ? 7 : 8;
    check(last_response >= 0 && done_cycle >= last_response + earliest && done_cycle <= last_response + latest,
          $sformatf("%s: stage_done in cycle %0d, last B handshake in cycle %0d, expected %0d to %0d cycles later",
                    what, done_cycle, last_response, earliest, latest));
  endtask

  task automatic release_freeze_body();
    longint start;
    allow_release = 1;
    apb_write(REG_COMMAND, 32'h1);
    start = cycle;
    while ((stage_freeze[0] || stage_error) && cycle - start < 400) @(negedge core_clk);
    check(!stage_freeze[0] && !stage_error, "RELEASE while idle left the freeze or stage_error set");
    cycles(2);
    allow_release = 0;
    stages_running();
  endtask

  // expected image
  task automatic build_header(int case_index, int context_id, int slots, int words, int entries);
    string path;
    for (int w = 0; w < 64; w++) expected_header[w] = '0;
    expected_header[0] = MAGIC;
    expected_header[1] = VERSION;
    expected_header[2] = 32'(slots);
    expected_header[3] = 32'(words);
    expected_header[4] = 32'(entries);
    expected_header[5] = 32'(bin_bursts(entries));
    expected_header[6] = crc_state(context_id, words);
    expected_header[7] = (entries == 0) ? 32'd0 : crc_bin(context_id, entries);
    for (int s = 0; s < slots; s++) expected_header[8 + s] = crc_slot(context_id, s);
    expected_header[63] = VALID_WORD;
    if (case_index < 0) return;

    // the reference model's header must agree with our own
    for (int w = 0; w < 64; w++) case_header[w] = 32'hDEAD_BEEF;
    path = {"tests/cases/", case_name(case_index), ".hex"};
    $readmemh(path, case_header);
    checks++;
    if (case_header[0] == 32'hDEAD_BEEF) begin
      fail({"case file ", path, " missing"});
    end else begin
      for (int w = 0; w < 64; w++) begin
        if (case_header[w] != expected_header[w]) begin
          fail($sformatf("%s word %0d is %h, the testbench computes %h", path, w, case_header[w], expected_header[w]));
        end
      end
    end
  endtask

  function automatic logic [511:0] header_line(int line);
    logic [511:0] data;
    for (int k = 0; k < 16; k++) data[32*k +: 32] = expected_header[16 * line + k];
    return data;
  endfunction

  function automatic void expected_traffic(logic [39:0] base, int slots, int entries);
    expected_writes.delete();
    expected_reads.delete();
    expected_writes.push_back(base);
    expected_reads.push_back(base);
    for (int b = 0; b < 4; b++) begin
      expected_writes.push_back(base + 40'h100 + 40'(256 * b));
      expected_reads.push_back(base + 40'h100 + 40'(256 * b));
    end
    for (int b = 0; b < bin_bursts(entries); b++) begin
      expected_writes.push_back(base + 40'h500 + 40'(256 * b));
      expected_reads.push_back(base + 40'h500 + 40'(256 * b));
    end
    for (int s = 0; s < slots; s++) begin
      for (int b = 0; b < 64; b++) begin
        expected_writes.push_back(base + slot_offset(entries, s) + 40'(256 * b));
        expected_reads.push_back(base + slot_offset(entries, s) + 40'(256 * b));
      end
    end
    expected_writes.push_back(base);
  endfunction

  task automatic preload_image(logic [39:0] base, int context_id, int slots, int words, int entries);
    for (int l = 0; l < 4; l++) u_memory.write_line(base + 40'(64 * l), header_line(l));
    for (int b = 0; b < 16; b++) u_memory.write_line(base + 40'h100 + 40'(64 * b), state_beat(context_id, words, b));
    for (int l = 0; l < 4 * bin_bursts(entries); l++) u_memory.write_line(base + 40'h500 + 40'(64 * l), bin_line(context_id, entries, l));
    for (int s = 0; s < slots; s++) begin
      for (int l = 0; l < 256; l++) begin
        u_memory.write_line(base + slot_offset(entries, s) + 40'(64 * l), tile_line(context_id, s, l));
      end
    end
  endtask

  // every byte of a saved image, and its CRCs recomputed from memory
  task automatic check_image(logic [39:0] base, int context_id, int slots, int words, int entries, string what);
    int bad;
    logic [31:0] crc;
    logic [31:0] stored [64];
    logic [511:0] data;
    bad = 0;
    for (int l = 0; l < 4; l++) begin
      data = u_memory.read_line(base + 40'(64 * l));
      for (int k = 0; k < 16; k++) stored[16 * l + k] = data[32*k +: 32];
    end
    for (int w = 0; w < 64; w++) begin
      checks++;
      if (stored[w] != expected_header[w]) begin
        bad++;
        if (bad <= 4) fail($sformatf("%s: header word %0d is %h, expected %h", what, w, stored[w], expected_header[w]));
      end
    end
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 16; b++) begin
      data = u_memory.read_line(base + 40'h100 + 40'(64 * b));
      crc = crc_line(crc, data);
      checks++;
      if (data != state_beat(context_id, words, b)) begin
        bad++;
        if (bad <= 8) fail($sformatf("%s: state section beat %0d differs", what, b));
      end
    end
    check(~crc == stored[6], $sformatf("%s: state CRC from memory %h, header %h", what, ~crc, stored[6]));
    crc = 32'hFFFF_FFFF;
    for (int l = 0; l < 4 * bin_bursts(entries); l++) begin
      data = u_memory.read_line(base + 40'h500 + 40'(64 * l));
      crc = crc_line(crc, data);
      checks++;
      if (data != bin_line(context_id, entries, l)) begin
        bad++;
        if (bad <= 8) fail($sformatf("%s: binning section line %0d differs", what, l));
      end
    end
    check(((entries == 0) ? 32'd0 : ~crc) == stored[7], $sformatf("%s: binning CRC from memory %h, header %h", what, ~crc, stored[7]));
    for (int s = 0; s < slots; s++) begin
      crc = 32'hFFFF_FFFF;
      for (int l = 0; l < 256; l++) begin
        data = u_memory.read_line(base + slot_offset(entries, s) + 40'(64 * l));
        crc = crc_line(crc, data);
        checks++;
        if (data != tile_line(context_id, s, l)) begin
          bad++;
          if (bad <= 8) fail($sformatf("%s: slot %0d line %0d differs", what, s, l));
        end
      end
      check(~crc == stored[8 + s], $sformatf("%s: slot %0d CRC from memory %h, header %h", what, s, ~crc, stored[8 + s]));
    end
  endtask

  // header left cleared by a save that did not pass
  task automatic check_no_valid_header(logic [39:0] base, string what);
    logic [511:0] first;
    logic [511:0] last;
    first = u_memory.read_line(base);
    last = u_memory.read_line(base + 40'hC0);
    check(first[31:0] == 32'd0 && last[511:480] == 32'd0,
          $sformatf("%s: header at %h holds magic %h and valid word %h, expected the cleared header", what, base, first[31:0], last[511:480]));
  endtask

  // save
  int op_case = 0;
  int op_context = 0;
  int op_slots = 0;
  int op_words = 0;
  int op_entries = 0;
  logic [39:0] op_base = '0;
  int op_done_before = 0;
  bit op_error_before = 0;

  task automatic save_prepare_body(int case_index, logic [39:0] base, int words_sent = -1, int entries_sent = -1, bit clear = 1);
    op_case = case_index;
    op_context = case_context(case_index);
    op_slots = case_slots(case_index);
    op_words = case_words(case_index);
    op_entries = case_entries(case_index);
    op_base = base;
    if (words_sent < 0) words_sent = op_words;
    if (entries_sent < 0) entries_sent = op_entries;
    op_words = (words_sent > 128) ? 128 : words_sent;
    op_entries = (entries_sent > 256) ? 256 : entries_sent;
    build_header((words_sent == case_words(case_index) && entries_sent == case_entries(case_index)) ? case_index : -1,
                 op_context, op_slots, op_words, op_entries);
    expected_traffic(base, op_slots, op_entries);
    if (clear) begin
      u_memory.clear_logs();
      u_tile_buffer.clear();
    end
    u_memory.tile_base = base + slot_offset(op_entries, 0);
    u_memory.tile_slots = op_slots;
    u_tile_buffer.read_context = op_context;
    u_tile_buffer.read_slots = op_slots;
    u_tile_buffer.write_slots = 0;
    u_state_sink.disarm();
    u_bin_sink.disarm();
    u_state_source.start(op_context, words_sent);
    u_bin_source.start(op_context, entries_sent);
    op_done_before = done_count;
    op_error_before = stage_error;
    allow_freeze_rise = 1;
  endtask

  task automatic save_request(int drain_delay = 4);
    pulse(1, 0);
    fork
      drain(drain_delay, 0);
    join_none
  endtask

  task automatic save_finish_body(int expected, string what, bit status = 1);
    int n;
    wait_done(op_done_before, 20000, what);
    wait_quiet(what);
    allow_freeze_rise = 0;
    check(stage_freeze[0], $sformatf("%s: freeze low after the save", what));
    if (expected == RESULT_OK) begin
      check(u_tile_buffer.read_coverage_errors(op_slots) == 0,
            $sformatf("%s: %0d tile lines not read exactly once", what, u_tile_buffer.read_coverage_errors(op_slots)));
    end
    n = u_memory.aw_log.size();
    if (expected == RESULT_OK) begin
      expected_saves++;
      check(u_state_source.done && u_bin_source.done, $sformatf("%s: state or binning section not fully accepted", what));
      check(n == expected_writes.size(), $sformatf("%s: %0d write bursts, expected %0d", what, n, expected_writes.size()));
      for (int i = 0; i < n && i < expected_writes.size(); i++) begin
        if (u_memory.aw_log[i] != expected_writes[i]) begin
          fail($sformatf("%s: write burst %0d at %h, expected %h", what, i, u_memory.aw_log[i], expected_writes[i]));
          break;
        end
      end
      if (n >= 2) begin
        check(u_memory.aw_zero_log[0], $sformatf("%s: first header write is not all zero", what));
        check(u_memory.aw_cycle_log[1] > u_memory.b_cycle_log[0], $sformatf("%s: data burst issued before the cleared header's response", what));
        for (int i = 0; i < n - 1; i++) begin
          if (u_memory.b_cycle_log[i] >= u_memory.aw_cycle_log[n - 1]) begin
            fail($sformatf("%s: final header issued in cycle %0d before the response of burst %0d in cycle %0d",
                           what, u_memory.aw_cycle_log[n - 1], i, u_memory.b_cycle_log[i]));
            break;
          end
        end
        check(done_cycle >= u_memory.b_cycle_log[n - 1], $sformatf("%s: stage_done before the final header's response", what));
      end
      check_image(op_base, op_context, op_slots, op_words, op_entries, what);
      if (!op_error_before) check(!stage_error, $sformatf("%s: stage_error set by a passing save", what));
    end else begin
      check(stage_error, $sformatf("%s: stage_error low after result %0d", what, expected));
      check(n < expected_writes.size(), $sformatf("%s: final header written after a failure", what));
      for (int i = 0; i < n && i < expected_writes.size(); i++) begin
        if (u_memory.aw_log[i] != expected_writes[i]) begin
          fail($sformatf("%s: write burst %0d at %h, expected %h", what, i, u_memory.aw_log[i], expected_writes[i]));
          break;
        end
      end
      check_no_valid_header(op_base, what);
    end
    if (status) expect_status_body(expected, OP_SAVE, what);
  endtask

  task automatic do_save(int case_index, logic [39:0] base, int expected = RESULT_OK, string what = "save");
    save_prepare(case_index, base);
    save_request();
    save_finish(expected, what);
  endtask

  // restore
  task automatic restore_prepare_body(int case_index, logic [39:0] base, bit preload, int expected, bit clear = 1);
    op_case = case_index;
    op_context = case_context(case_index);
    op_slots = case_slots(case_index);
    op_words = case_words(case_index);
    op_entries = case_entries(case_index);
    op_base = base;
    build_header(case_index, op_context, op_slots, op_words, op_entries);
    expected_traffic(base, op_slots, op_entries);
    if (preload) preload_image(base, op_context, op_slots, op_words, op_entries);
    if (clear) begin
      u_memory.clear_logs();
      u_tile_buffer.clear();
    end
    u_memory.tile_base = base + slot_offset(op_entries, 0);
    u_memory.tile_slots = op_slots;
    u_tile_buffer.read_slots = 0;
    u_tile_buffer.write_context = op_context;
    if (expected == RESULT_BAD_HEADER) begin
      u_tile_buffer.write_slots = 0;
      u_state_sink.expect_section(op_context, 0, 1);
      u_bin_sink.expect_section(op_context, 0, 1);
    end else begin
      u_tile_buffer.write_slots = op_slots;
      u_state_sink.expect_section(op_context, op_words, expected == RESULT_OK);
      u_bin_sink.expect_section(op_context, op_entries, expected == RESULT_OK);
    end
    op_done_before = done_count;
    restore_active = 1;
    restore_expect_ok = (expected == RESULT_OK);
    allow_freeze_rise = 1;
  endtask

  task automatic restore_finish_body(int expected, string what);
    int n;
    wait_done(op_done_before, 20000, what);
    wait_quiet(what);
    cycles(4);
    allow_freeze_rise = 0;
    n = u_memory.ar_log.size();
    if (expected == RESULT_OK) begin
      expected_restores++;
      check(!stage_freeze[0] && !stage_error, $sformatf("%s: freeze %0d, stage_error %0d after a passing restore", what, stage_freeze[0], stage_error));
      check(u_tile_buffer.writes == 256 * op_slots, $sformatf("%s: %0d tile lines written, expected %0d", what, u_tile_buffer.writes, 256 * op_slots));
      check(u_state_sink.closed && u_bin_sink.closed, $sformatf("%s: state or binning section not closed", what));
      check(n == expected_reads.size(), $sformatf("%s: %0d read bursts, expected %0d", what, n, expected_reads.size()));
      check(state_windows == STATE_BEATS - 1, $sformatf("%s: axi_rready checked after %0d state beats, expected %0d",
                                                        what, state_windows, STATE_BEATS - 1));
    end else begin
      check(stage_freeze[0] && stage_error, $sformatf("%s: freeze %0d, stage_error %0d after a failed restore", what, stage_freeze[0], stage_error));
    end
    for (int i = 0; i < n && i < expected_reads.size(); i++) begin
      if (u_memory.ar_log[i] != expected_reads[i]) begin
        fail($sformatf("%s: read burst %0d at %h, expected %h", what, i, u_memory.ar_log[i], expected_reads[i]));
        break;
      end
    end
    restore_active = 0;
    u_state_sink.disarm();
    u_bin_sink.disarm();
    u_tile_buffer.write_slots = 0;
    expect_status_body(expected, OP_RESTORE, what);
    if (expected == RESULT_OK) stages_running();
  endtask

  task automatic do_restore(int case_index, logic [39:0] base, bit preload, int expected = RESULT_OK, string what = "restore");
    restore_prepare(case_index, base, preload, expected);
    pulse(0, 1);
    restore_finish(expected, what);
  endtask

  // a request that ends before any freeze
  task automatic expect_refused_body(int expected, int operation, string what, int limit = 2000);
    bit freeze_before;
    freeze_before = stage_freeze[0];
    wait_done(op_done_before, limit, what);
    check(stage_freeze[0] == freeze_before, $sformatf("%s: freeze changed", what));
    check(stage_error, $sformatf("%s: stage_error low", what));
    check(u_memory.aw_log.size() == 0 && u_memory.ar_log.size() == 0, $sformatf("%s: AXI traffic", what));
    expect_status_body(expected, operation, what);
  endtask

  // core reset alone, then a new operation requested from the first cycle after it
  task automatic core_reset_and_restart_body(int hold, bit restart, bit restore_next, int case_index, logic [39:0] base,
                                        int expected_next = RESULT_OK);
    bit saw_traffic;
    core_rst_n = 0;
    skip_irq_error = 1;
    cut_off_streams();
    cycles(hold - 1);
    check(stage_freeze[0], "freeze fell during a core reset");
    if (restart) begin
      if (restore_next) restore_prepare_body(case_index, base, 0, expected_next, 0);
      else save_prepare_body(case_index, base, -1, -1, 0);
    end
    core_rst_n = 1;
    stop_requests = 0;
    if (restart) begin
      fork
        begin
          while (!stop_requests) begin
            if (restore_next) stage_restore_req = 1;
            else stage_save_req = 1;
            @(negedge core_clk);
          end
          stage_restore_req = 0;
          stage_save_req = 0;
        end
      join_none
    end
    wait_quiet("core reset");
    u_memory.clear_logs();
    u_tile_buffer.clear();
    cycles(8);
    check(stage_freeze[0] && stage_error, $sformatf("after a core reset: freeze %0d, stage_error %0d", stage_freeze[0], stage_error));
    if (restart) begin
      saw_traffic = 0;
      for (int i = 0; i < 3000 && !saw_traffic; i++) begin
        @(negedge core_clk);
        saw_traffic = u_memory.aw_log.size() > 0 || u_memory.ar_log.size() > 0;
      end
      stop_requests = 1;
      check(saw_traffic, "no operation started after the core reset");
      op_done_before = done_count;
    end
  endtask

  int service_request = 0;
  int service_ack = 0;
  int service_code = 0;
  int arg_case = 0;
  int arg_expected = 0;
  int arg_words = 0;
  int arg_entries = 0;
  int arg_count = 0;
  bit arg_flag = 0;
  bit arg_other_flag = 0;
  bit arg_status = 1;
  logic [39:0] arg_base = '0;
  string arg_what = "";

  localparam int SERVICE_CONFIGURE = 1;
  localparam int SERVICE_RELEASE = 2;
  localparam int SERVICE_STATUS = 3;
  localparam int SERVICE_SAVE_PREPARE = 4;
  localparam int SERVICE_SAVE_FINISH = 5;
  localparam int SERVICE_RESTORE_PREPARE = 6;
  localparam int SERVICE_RESTORE_FINISH = 7;
  localparam int SERVICE_REFUSED = 8;
  localparam int SERVICE_CORE_RESET = 9;

  initial forever begin
    wait (service_request != service_ack);
    case (service_code)
      SERVICE_CONFIGURE: configure_body(arg_base, arg_count, arg_words, arg_flag);
      SERVICE_RELEASE: release_freeze_body();
      SERVICE_STATUS: expect_status_body(arg_expected, arg_count, arg_what);
      SERVICE_SAVE_PREPARE: save_prepare_body(arg_case, arg_base, arg_words, arg_entries, arg_flag);
      SERVICE_SAVE_FINISH: save_finish_body(arg_expected, arg_what, arg_status);
      SERVICE_RESTORE_PREPARE: restore_prepare_body(arg_case, arg_base, arg_flag, arg_expected, arg_other_flag);
      SERVICE_RESTORE_FINISH: restore_finish_body(arg_expected, arg_what);
      SERVICE_REFUSED: expect_refused_body(arg_expected, arg_count, arg_what, arg_words);
      SERVICE_CORE_RESET: core_reset_and_restart_body(arg_count, arg_flag, arg_other_flag, arg_case, arg_base, arg_expected);
      default: fail("unknown service");
    endcase
    service_ack = service_request;
  end

  task automatic service(int code);
    service_code = code;
    service_request++;
    wait (service_ack == service_request);
  endtask

  task automatic configure(logic [39:0] base, int slots, int timeout = 32'h10000, bit enable = 1);
    arg_base = base;
    arg_count = slots;
    arg_words = timeout;
    arg_flag = enable;
    service(SERVICE_CONFIGURE);
  endtask

  task automatic release_freeze();
    service(SERVICE_RELEASE);
  endtask

  task automatic expect_status(int result, int operation, string what);
    arg_expected = result;
    arg_count = operation;
    arg_what = what;
    service(SERVICE_STATUS);
  endtask

  task automatic save_prepare(int case_index, logic [39:0] base, int words_sent = -1, int entries_sent = -1, bit clear = 1);
    arg_case = case_index;
    arg_base = base;
    arg_words = words_sent;
    arg_entries = entries_sent;
    arg_flag = clear;
    service(SERVICE_SAVE_PREPARE);
  endtask

  task automatic save_finish(int expected, string what, bit status = 1);
    arg_expected = expected;
    arg_what = what;
    arg_status = status;
    service(SERVICE_SAVE_FINISH);
    arg_status = 1;
  endtask

  task automatic restore_prepare(int case_index, logic [39:0] base, bit preload, int expected, bit clear = 1);
    arg_case = case_index;
    arg_base = base;
    arg_flag = preload;
    arg_expected = expected;
    arg_other_flag = clear;
    service(SERVICE_RESTORE_PREPARE);
  endtask

  task automatic restore_finish(int expected, string what);
    arg_expected = expected;
    arg_what = what;
    service(SERVICE_RESTORE_FINISH);
  endtask

  task automatic expect_refused(int expected, int operation, string what, int limit = 2000);
    arg_expected = expected;
    arg_count = operation;
    arg_what = what;
    arg_words = limit;
    service(SERVICE_REFUSED);
  endtask

  task automatic core_reset_and_restart(int hold, bit restart, bit restore_next, int case_index, logic [39:0] base,
                                        int expected_next = RESULT_OK);
    arg_count = hold;
    arg_flag = restart;
    arg_other_flag = restore_next;
    arg_case = case_index;
    arg_base = base;
    arg_expected = expected_next;
    service(SERVICE_CORE_RESET);
  endtask

  // runs
  localparam logic [39:0] BASE_A = 40'h12_3450_0000;
  localparam logic [39:0] BASE_B = 40'h00_8000_0000;
  localparam logic [39:0] BASE_C = 40'hFF_FFF0_0000;
  localparam logic [39:0] BASE_D = 40'h01_0000_1000;
  localparam logic [39:0] BASE_E = 40'h00_0004_0000;
  localparam logic [39:0] BASE_F = 40'h7A_BCDE_F000;
  localparam logic [39:0] BASE_G = 40'h03_2100_0000;

  task automatic run_workload();
    real tile_cycles;
    power_on_reset();
    configure(BASE_A, 16);
    stages_running();
    do_save(CASE_WORKLOAD, BASE_A, RESULT_OK, "workload save");
    for (int s = 1; s < 16; s++) $display("save slot %0d starts %0d cycles after slot %0d", s, u_memory.slot_first_w[s] - u_memory.slot_first_w[s - 1], s - 1);
    tile_cycles = real'(u_memory.slot_first_w[15] - u_memory.slot_first_w[2]) / 13.0;
    check(u_memory.slot_first_w[2] > 0 && u_memory.slot_first_w[15] > 0, "slot start cycles not seen");
    $display("FIGURE save_tile_cycles %0.2f", tile_cycles);
    $display("FIGURE save_steady_start_ns %0.1f", u_memory.slot_first_w_ns[2]);
    $display("FIGURE save_steady_end_ns %0.1f", u_memory.slot_first_w_ns[15]);
    check(tile_cycles <= 256.0, $sformatf("save takes %0.2f cycles a tile slot, more than 256", tile_cycles));
  endtask

  task automatic run_restore();
    real tile_cycles;
    power_on_reset();
    configure(BASE_B, 1);
    stages_running();
    do_restore(CASE_WORKLOAD, BASE_B, 1, RESULT_OK, "workload restore");
    for (int s = 1; s < 16; s++) $display("restore slot %0d starts %0d cycles after slot %0d", s, u_tile_buffer.slot_first_write[s] - u_tile_buffer.slot_first_write[s - 1], s - 1);
    tile_cycles = real'(u_tile_buffer.slot_first_write[15] - u_tile_buffer.slot_first_write[2]) / 13.0;
    check(u_tile_buffer.slot_first_write[2] > 0 && u_tile_buffer.slot_first_write[15] > 0, "slot write cycles not seen");
    $display("FIGURE restore_tile_cycles %0.2f", tile_cycles);
    check(tile_cycles <= 256.0, $sformatf("restore takes %0.2f cycles a tile slot, more than 256", tile_cycles));
  endtask

  task automatic run_save_stress();
    power_on_reset();
    stages_running();

    // random W and AW throttling, responses out of order
    u_memory.random_order = 1;
    u_memory.jitter = 40;
    u_memory.write_round_trip = 60;
    u_memory.awready_low_pct = 30;
    u_memory.wready_low_pct = 30;
    u_state_source.gap_pct = 30;
    u_bin_source.gap_pct = 30;
    apb_write(REG_IRQ_ENABLE, 32'h7);
    configure(BASE_A, 2);
    do_save(CASE_SMALL, BASE_A, RESULT_OK, "save with wready throttling");
    check(u_memory.reordered_responses > 0, "no write response was reordered");

    u_memory.wready_low_pct = 60;
    u_memory.jitter = 100;
    u_memory.write_round_trip = ROUND_TRIP;
    configure(BASE_B, 3);
    do_save(CASE_BINS_FULL, BASE_B, RESULT_OK, "save of 256 binning entries under back-pressure");

    // W stall in the last cycles of every slot's drain
    release_freeze();
    u_memory.random_order = 0;
    u_memory.jitter = 0;
    u_memory.awready_low_pct = 0;
    u_memory.wready_low_pct = 0;
    u_memory.turnaround_stall = 1;
    u_state_source.gap_pct = 0;
    u_bin_source.gap_pct = 0;
    configure(BASE_C, 4);
    do_save(CASE_BINS_SIXTEEN, BASE_C, RESULT_OK, "save with a W stall at each buffer turnaround");
    check(u_memory.stall_cycles >= 12, $sformatf("only %0d turnaround stall cycles", u_memory.stall_cycles));
    u_memory.turnaround_stall = 0;

    u_memory.random_order = 1;
    u_memory.jitter = 30;
    u_memory.write_round_trip = 20;
    u_memory.awready_low_pct = 50;
    u_memory.wready_low_pct = 20;
    u_state_source.gap_pct = 60;
    configure(BASE_D, 1);
    do_save(CASE_SINGLE, BASE_D, RESULT_OK, "save of one slot and empty sections");
  endtask

  task automatic run_restore_stress();
    power_on_reset();
    stages_running();
    configure(BASE_A, 7);

    // tbuf_wr_ready held low for 150 cycles in the middle of slot 1
    u_tile_buffer.hold_at_line = 256 + 100;
    u_tile_buffer.hold_cycles = 150;
    do_restore(CASE_BINS_ONE, BASE_A, 1, RESULT_OK, "restore with tbuf_wr_ready low for 150 cycles");
    check(u_tile_buffer.hold_done_cycles >= 150, "tbuf_wr_ready hold did not happen");
    u_tile_buffer.hold_at_line = -1;

    // reordered and interleaved read data, back-pressure on every output
    u_memory.random_order = 1;
    u_memory.jitter = 60;
    u_memory.read_round_trip = 80;
    u_memory.arready_low_pct = 30;
    u_tile_buffer.ready_low_pct = 30;
    u_state_sink.ready_low_pct = 40;
    u_bin_sink.ready_low_pct = 40;
    configure(BASE_B, 0);
    do_restore(CASE_SMALL, BASE_B, 1, RESULT_OK, "restore with interleaved read data");
    check(u_memory.interleaved_beats > 0, "no interleaved read beats");

    // ID 0 completes last with every tracker entry outstanding
    u_memory.random_order = 0;
    u_memory.jitter = 0;
    u_memory.read_round_trip = RESTORE_ROUND_TRIP;
    u_memory.arready_low_pct = 0;
    u_tile_buffer.ready_low_pct = 0;
    u_state_sink.ready_low_pct = 0;
    u_bin_sink.ready_low_pct = 0;
    u_memory.hold_tile_id0 = 1;
    u_tile_buffer.hold_at_line = 2 * 256;
    u_tile_buffer.hold_cycles = 300;
    configure(BASE_C, 16);
    do_restore(CASE_BINS_SIXTEEN, BASE_C, 1, RESULT_OK, "restore with ID 0 completing last and a 300-cycle tbuf_wr stall");
    u_tile_buffer.hold_at_line = -1;
    check(u_memory.held_id0_count == 1 && u_memory.held_id0_max_outstanding == ENTRIES && u_memory.held_id0_others >= ENTRIES - 1,
          $sformatf("ID 0 hold: %0d holds, %0d outstanding, %0d others completed first",
                    u_memory.held_id0_count, u_memory.held_id0_max_outstanding, u_memory.held_id0_others));

    u_memory.random_order = 1;
    u_memory.jitter = 150;
    u_memory.read_round_trip = 30;
    u_memory.arready_low_pct = 50;
    u_tile_buffer.ready_low_pct = 50;
    u_state_sink.ready_low_pct = 70;
    u_bin_sink.ready_low_pct = 70;
    configure(BASE_D, 1);
    do_restore(CASE_BINS_FULL, BASE_D, 1, RESULT_OK, "restore of 256 binning entries under back-pressure");
    restore_rate_after_stalls();
  endtask

  // restore rate
  localparam logic [39:0] BASE_H = 40'h05_6780_0000;
  localparam int RATE_CONTEXT = 7;

  // no case file holds this size, so the header comes from the testbench alone
  task automatic restore_full_prepare(logic [39:0] base);
    op_case = -1;
    op_context = RATE_CONTEXT;
    op_slots = 16;
    op_words = 128;
    op_entries = 256;
    op_base = base;
    build_header(-1, op_context, op_slots, op_words, op_entries);
    expected_traffic(base, op_slots, op_entries);
    preload_image(base, op_context, op_slots, op_words, op_entries);
    u_memory.clear_logs();
    u_tile_buffer.clear();
    u_memory.tile_base = base + slot_offset(op_entries, 0);
    u_memory.tile_slots = op_slots;
    u_tile_buffer.read_slots = 0;
    u_tile_buffer.write_context = op_context;
    u_tile_buffer.write_slots = op_slots;
    u_state_sink.expect_section(op_context, op_words, 1);
    u_bin_sink.expect_section(op_context, op_entries, 1);
    op_done_before = done_count;
    restore_active = 1;
    restore_expect_ok = 1;
    allow_freeze_rise = 1;
  endtask

  // Slot 0 counts from its first line offered, so that a stall before the first handshake is included.
  function automatic longint slot_cycles(int slot);
    if (slot == 0) return u_tile_buffer.slot_first_write[1] - u_tile_buffer.first_offer_cycle;
    if (slot == op_slots - 1) return u_tile_buffer.last_write_cycle + 1 - u_tile_buffer.slot_first_write[slot];
    return u_tile_buffer.slot_first_write[slot + 1] - u_tile_buffer.slot_first_write[slot];
  endfunction

  // tbuf_wr_ready low with a line offered, up to the end of a slot
  function automatic int stalls_through(int slot);
    if (slot == op_slots - 1) return u_tile_buffer.stalled_cycles;
    return u_tile_buffer.slot_first_stalls[slot + 1];
  endfunction

  // A stall cycle at the port may cost one cycle, and the restart after the stalls one more. From slot 2
  // on, a slot takes 256 cycles plus its own stall cycles, and one more after a slot with stalls.
  task automatic check_restore_rate(string what);
    string text;
    longint elapsed;
    int stalls;
    int earlier_stalls;
    text = "";
    for (int s = 0; s < op_slots; s++) text = {text, $sformatf(" %0d", slot_cycles(s))};
    $display("%s: slot cycles%s", what, text);
    $display("%s: %0d stall cycles, slots 2 to 14 average %0.2f cycles, tile lines end %0d cycles after the first offer",
             what, u_tile_buffer.stalled_cycles, real'(u_tile_buffer.slot_first_write[15] - u_tile_buffer.slot_first_write[2]) / 13.0,
             u_tile_buffer.last_write_cycle + 1 - u_tile_buffer.first_offer_cycle);
    check(u_tile_buffer.first_offer_cycle >= 0 && u_tile_buffer.slot_first_write[op_slots - 1] > 0, {what, ": slot write cycles not seen"});

    elapsed = 0;
    for (int s = 0; s < op_slots; s++) begin
      elapsed += slot_cycles(s);
      check(elapsed <= 256 * (s + 1) + stalls_through(s) + 1,
            $sformatf("%s: the tile lines up to the end of slot %0d take %0d cycles with %0d stall cycles, more than %0d", what, s, elapsed,
                      stalls_through(s), 256 * (s + 1) + stalls_through(s) + 1));
    end

    for (int s = 2; s < op_slots; s++) begin
      stalls = stalls_through(s) - stalls_through(s - 1);
      earlier_stalls = stalls_through(s - 1) - stalls_through(s - 2);
      check(slot_cycles(s) <= 256 + stalls + ((earlier_stalls > 0) ? 1 : 0),
            $sformatf("%s: slot %0d takes %0d cycles with %0d stall cycles", what, s, slot_cycles(s), stalls));
    end
  endtask

  // AR handshake to last R beat of every tile burst
  task automatic check_read_round_trips(int bound, bit exact, string what);
    longint trip;
    longint held;
    longint held_from;
    longint shortest;
    longint longest;
    int bursts;
    int late;
    int limit;
    shortest = -1;
    longest = -1;
    bursts = 0;
    late = 0;
    // The block may hold axi_rready low in the tile section, and every such cycle can delay the
    // last beat by one, so a trip may exceed its limit by the held cycles but never fall short.
    // A memory that is not exact leaves older bursts until their deadlines, so a hold delays every
    // burst queued behind them too. Its trips are credited with the held cycles from the AR of the
    // oldest burst still outstanding at their own AR.
    foreach (u_memory.ar_log[i]) begin
      if (u_memory.tile_slot_index(u_memory.ar_log[i]) >= 0) begin
        trip = u_memory.r_last_cycle_log[i] - u_memory.ar_cycle_log[i];
        held_from = u_memory.ar_held_log[i];
        for (int j = 0; j < i && !exact; j++) begin
          if (u_memory.r_last_cycle_log[j] >= u_memory.ar_cycle_log[i]) begin
            held_from = u_memory.ar_held_log[j];
            break;
          end
        end
        held = u_memory.r_last_held_log[i] - held_from;
        limit = (i == u_memory.slow_read_index) ? u_memory.slow_read_round_trip : bound;
        if (trip < 1 || trip - held > limit || ((exact || i == u_memory.slow_read_index) && trip < limit)) late++;
        if (shortest < 0 || trip < shortest) shortest = trip;
        if (trip > longest) longest = trip;
        bursts++;
      end
    end
    $display("%s: %0d tile bursts, round trips %0d to %0d cycles", what, bursts, shortest, longest);
    check(bursts == 64 * op_slots && late == 0,
          $sformatf("%s: %0d of %0d tile bursts missed a round trip of %s%0d cycles", what, late, bursts, exact ? "exactly " : "at most ", bound));
  endtask

  // The count of each case is printed because only the first 30 failures of a run are.
  task automatic restore_rate_body(int bound, bit exact, string what);
    int errors_before;
    int checks_before;
    errors_before = errors;
    checks_before = checks;
    restore_full_prepare(BASE_H);
    pulse(0, 1);
    restore_finish(RESULT_OK, what);
    check_read_round_trips(bound, exact, what);
    check_restore_rate(what);
    $display("%s: %0d of %0d checks failed", what, errors - errors_before, checks - checks_before);
  endtask

  // tile-buffer stalls at the full-rate round trip, each costing about its own length
  task automatic restore_rate_after_stalls();
    u_memory.random_order = 0;
    u_memory.jitter = 0;
    u_memory.read_round_trip = RESTORE_ROUND_TRIP;
    u_memory.arready_low_pct = 0;
    u_memory.exact_read_round_trip = 1;
    u_tile_buffer.ready_low_pct = 0;
    u_state_sink.ready_low_pct = 0;
    u_bin_sink.ready_low_pct = 0;
    configure(BASE_H, 16);

    u_tile_buffer.offer_stall_delay = 100;
    u_tile_buffer.offer_stall_cycles = 1;
    restore_rate_case(RESTORE_ROUND_TRIP, 1, "restore with tbuf_wr_ready low for one cycle in slot 0");
    check(u_tile_buffer.stalled_cycles == 1, $sformatf("%0d stall cycles, expected 1", u_tile_buffer.stalled_cycles));

    u_tile_buffer.offer_stall_delay = 0;
    u_tile_buffer.offer_stall_cycles = 300;
    restore_rate_case(RESTORE_ROUND_TRIP, 1, "restore with tbuf_wr_ready low for the first 300 cycles");
    check(u_tile_buffer.stalled_cycles == 300, $sformatf("%0d stall cycles, expected 300", u_tile_buffer.stalled_cycles));
    u_tile_buffer.offer_stall_delay = -1;

    u_tile_buffer.ready_low_pct = 2;
    restore_rate_case(RESTORE_ROUND_TRIP, 1, "restore with tbuf_wr_ready low in 2% of cycles");
    check(u_tile_buffer.stalled_cycles > 0, "no tbuf_wr stall cycles at 2%");
    u_tile_buffer.ready_low_pct = 0;
    u_memory.exact_read_round_trip = 0;
  endtask

  // later slots answered ahead of slot 0, every round trip within the full-rate bound
  task automatic run_restore_order();
    int bound;
    power_on_reset();
    stages_running();
    configure(BASE_H, 16);
    u_memory.newest_first = 1;
    u_memory.read_round_trip = ROUND_TRIP - 8;
    restore_rate_case(ROUND_TRIP - 8, 0, $sformatf("restore answered newest first within %0d cycles", ROUND_TRIP - 8));
    check_slot_order("restore answered newest first");

    // the first tile burst of slot 0 at the bound itself
    u_memory.slow_read_index = 1 + 4 + bin_bursts(256);
    u_memory.slow_read_round_trip = RESTORE_ROUND_TRIP;
    restore_rate_case(ROUND_TRIP - 8, 0, $sformatf("restore answered newest first, the first tile burst in %0d cycles", RESTORE_ROUND_TRIP));
    check_slot_order("restore with the first tile burst late");
    u_memory.slow_read_index = -1;

    // every burst within 4N - 3 cycles
    // At N = 64 that is 253, past the 249 cycles that the staging buffers allow any restore, so the
    // bound is held at 249 there.
    bound = (ROUND_TRIP - 2 < RESTORE_ROUND_TRIP_MAX) ? ROUND_TRIP - 2 : RESTORE_ROUND_TRIP_MAX;
    u_memory.read_round_trip = bound;
    restore_rate_case(bound, 0, $sformatf("restore answered newest first within %0d cycles", bound));
    check_slot_order($sformatf("restore answered newest first within %0d cycles", bound));
    u_memory.newest_first = 0;
  endtask

  // some burst of a later slot completes before the last one of slot 0
  task automatic check_slot_order(string what);
    longint slot0_last;
    longint later_first;
    slot0_last = -1;
    later_first = -1;
    foreach (u_memory.ar_log[i]) begin
      if (u_memory.tile_slot_index(u_memory.ar_log[i]) == 0 && u_memory.r_last_cycle_log[i] > slot0_last) slot0_last = u_memory.r_last_cycle_log[i];
      if (u_memory.tile_slot_index(u_memory.ar_log[i]) > 0 && (later_first < 0 || u_memory.r_last_cycle_log[i] < later_first)) later_first = u_memory.r_last_cycle_log[i];
    end
    $display("%s: last slot 0 burst answered in cycle %0d, first later burst in cycle %0d", what, slot0_last, later_first);
    check(later_first >= 0 && later_first < slot0_last, $sformatf("%s: no later slot answered ahead of slot 0", what));
  endtask

  // points inside a cycle, as offsets in ns from a rising clock edge
  localparam int RESET_POINTS = 6;
  real reset_offsets [RESET_POINTS] = '{-0.020, -0.002, 0.002, 0.020, 0.250, 0.600};

  function automatic string point_name(real offset);
    if (offset < 0.0) return $sformatf("%0.3f ns before", -offset);
    return $sformatf("%0.3f ns after", offset);
  endfunction

  // the next point at this offset from a core_clk rising edge
  task automatic cycle_point(real offset);
    @(posedge core_clk);
    #((offset < 0.0) ? period_ns + offset : offset);
  endtask

  // A stage output or tile-buffer write can still complete at the first core_clk edge of a core
  // reset, so the sinks expect it until that edge has passed. This returns after the falling edge
  // that follows it.
  task automatic cut_off_streams();
    restore_active = 0;
    u_state_source.stop();
    u_bin_source.stop();
    @(posedge core_clk);
    @(negedge core_clk);
    u_state_sink.disarm();
    u_bin_sink.disarm();
    u_tile_buffer.write_slots = 0;
  endtask

  localparam int POINT_SAVE_W = 0;
  localparam int POINT_RESTORE_STATE = 1;

  // a save owing W beats with this many beats of the oldest burst sent, or a restore whose slave
  // holds the last beat of a state burst while axi_rready is low
  function automatic bit reset_point_reached(int kind, int beat);
    if (kind == POINT_SAVE_W) begin
      return u_memory.aw_log.size() > 1 && u_memory.w_queue.size() > 0 && u_memory.w_queue[0].beats == beat
             && u_memory.write_outstanding >= 2;
    end
    return axi_rvalid && axi_rlast && !axi_rready && u_memory.ar_log.size() >= 2 && u_memory.ar_log.size() <= 5;
  endfunction

  // core_rst_n falls and rises at points inside a cycle, and the operation it cuts off is checked
  task automatic core_reset_inside_cycle(int kind, int beat, real offset, real release_offset, int operation,
                                         string what);
    int tries;
    int done_before;
    tries = 0;
    forever begin
      cycle_point(offset);
      if (reset_point_reached(kind, beat) || tries >= 5000) break;
      tries++;
    end
    check(tries < 5000, {what, ": reset point not reached"});
    check(stage_freeze[0] && !stage_error, $sformatf("%s: freeze %0d, stage_error %0d before the reset",
                                                     what, stage_freeze[0], stage_error));
    done_before = done_count;
    core_rst_n = 0;
    cut_off_streams();

    // the reset may reach stage_error one edge late when it is registered once more
    @(posedge core_clk);
    @(negedge core_clk);
    check(stage_error, {what, ": stage_error low after the second edge of the reset"});
    cycle_point(release_offset);
    core_rst_n = 1;

    wait_quiet(what);
    cycles(8);
    check(done_count == done_before, {what, ": stage_done for an operation cut off by a core reset"});
    check(stage_freeze[0] && stage_error, $sformatf("%s: freeze %0d, stage_error %0d after the reset",
                                                    what, stage_freeze[0], stage_error));
    expect_status(RESULT_RESET_ABORT, operation, what);
  endtask

  // Core resets during the W bursts of a save (with wready low at times) or during the state
  // section of a restore, each checked and followed by a passing operation.
  task automatic resets_inside_cycle_body(bit restore, logic [39:0] base);
    int beats_before;
    string what;
    configure(base, restore ? 1 : 2);
    u_memory.wready_low_pct = restore ? 0 : 20;
    for (int k = 0; k < RESET_POINTS; k++) begin
      if (restore) begin
        what = $sformatf("restore cut off by a core reset %s an edge, rready low on a last state beat", point_name(reset_offsets[k]));
        restore_prepare(CASE_SMALL, base, k == 0, RESULT_OK);
        pulse(0, 1);
      end else begin
        what = $sformatf("save cut off by a core reset %s an edge, %0d beats into a burst", point_name(reset_offsets[k]), k % 4);
        release_freeze();
        save_prepare(CASE_SMALL, base);
        beats_before = u_memory.w_beats_total;
        save_request();
      end
      core_reset_inside_cycle(restore ? POINT_RESTORE_STATE : POINT_SAVE_W, k % 4, reset_offsets[k],
                              reset_offsets[RESET_POINTS - 1 - k], restore ? OP_RESTORE : OP_SAVE, what);
      if (restore) begin
        do_restore(CASE_SMALL, base, 0, RESULT_OK, {what, ", next restore"});
        check(u_memory.ar_id_log.size() > 0 && u_memory.ar_id_log[0] == 0, {what, ": next restore does not start from ID 0"});
      end else begin
        check(u_memory.w_beats_total - beats_before == 4 * u_memory.aw_log.size(),
              $sformatf("%s: %0d W beats for %0d bursts", what, u_memory.w_beats_total - beats_before, u_memory.aw_log.size()));
        check_no_valid_header(base, what);
        do_save(CASE_SMALL, base, RESULT_OK, {what, ", next save"});
        check(u_memory.aw_id_log.size() > 0 && u_memory.aw_id_log[0] == 0, {what, ": next save does not start from ID 0"});
      end
    end
    u_memory.wready_low_pct = 0;
  endtask

  // A stray response (rlast for ID 0, or a B for ID 0) comes while the port waits for the slow
  // burst of ID 3 after a core reset. The core must stay in reset until ID 3 has been answered.
  // The burst of ID slow is answered 700 cycles after its address, across a core reset, and a
  // stray response for another ID comes during the reset.
  task automatic stray_response_in_reset_body(bit restore, logic [39:0] base, int slow);
    int tries;
    string what;
    what = $sformatf("%s, ID %0d late", restore ? "restore after a stray R beat during a core reset"
                                                 : "save after a stray B during a core reset", slow);

    // a core reset while idle, so the operation numbers its bursts from ID 0
    core_rst_n = 0;
    cycles(2);
    core_rst_n = 1;
    cycles(8);

    u_memory.read_round_trip = 20;
    u_memory.write_round_trip = 20;
    u_memory.slow_round_trip = 700;
    configure(base, 2);
    if (restore) begin
      restore_prepare(CASE_SMALL, base, 1, RESULT_OK);
      u_memory.late_read_index = slow;
      pulse(0, 1);
    end else begin
      release_freeze();
      save_prepare(CASE_SMALL, base);
      u_memory.slow_write_index = slow;
      save_request();
    end
    tries = 0;
    while ((restore ? u_memory.ar_log.size() : u_memory.aw_log.size()) <= slow && tries < 5000) begin
      @(negedge core_clk);
      tries++;
    end
    check(tries < 5000, {what, ": the slow burst's address not sent"});
    cycles(40);
    check((restore ? u_memory.ar_id_log[slow] : u_memory.aw_id_log[slow]) == slow && u_memory.id_busy[slow],
          {what, ": the slow burst has another ID or was answered before the reset"});

    core_rst_n = 0;
    cut_off_streams();
    cycles(1);
    core_rst_n = 1;
    u_memory.clear_logs();
    u_tile_buffer.clear();
    cycles(10);
    if (restore) begin
      u_memory.spurious_r_id = IDW'(slow == 0);
      u_memory.spurious_r_request = 1;
      restore_prepare(CASE_SMALL, base, 0, RESULT_OK, 0);
    end else begin
      u_memory.spurious_b_id = IDW'(slow == 0);
      u_memory.spurious_b_request = 1;
      save_prepare(CASE_SMALL, base, -1, -1, 0);
    end
    skip_irq_error = 1;
    cycles(20);

    // requests in every cycle until the new operation presents its first address
    tries = 0;
    while (!axi_awvalid && !axi_arvalid && tries < 3000) begin
      stage_restore_req = restore;
      stage_save_req = !restore;
      @(negedge core_clk);
      tries++;
    end
    stage_restore_req = 0;
    stage_save_req = 0;
    check(tries < 3000, {what, ": no operation started after the core reset"});
    check(restore ? u_memory.spurious_r_sent : u_memory.spurious_b_sent, {what, ": stray response not taken"});
    check(u_memory.read_outstanding == 0 && u_memory.write_outstanding == 0,
          $sformatf("%s: first address of the new operation with %0d reads and %0d writes of the old one outstanding",
                    what, u_memory.read_outstanding, u_memory.write_outstanding));
    if (restore) restore_finish(RESULT_OK, what);
    else save_finish(RESULT_OK, what);
    u_memory.read_round_trip = RESTORE_ROUND_TRIP;
    u_memory.write_round_trip = ROUND_TRIP;
  endtask

  // These tests run in a second process, so each body is compiled once and can still call the
  // steps of the service process.
  localparam int STEP_RESETS_INSIDE_CYCLE = 1;
  localparam int STEP_STRAY_RESPONSE = 2;
  localparam int STEP_FULL_HEADER_ERROR = 3;
  localparam int STEP_LAST_BEAT_ERROR = 4;
  localparam int STEP_RESTORE_RATE = 5;
  int step_request = 0;
  int step_ack = 0;
  int step_code = 0;
  bit step_flag = 0;
  logic [39:0] step_base = '0;
  int step_bound = 0;
  string step_what = "";

  initial forever begin
    wait (step_request != step_ack);
    case (step_code)
      STEP_RESETS_INSIDE_CYCLE: resets_inside_cycle_body(step_flag, step_base);
      STEP_STRAY_RESPONSE: for (int slow = 0; slow < ENTRIES; slow++) stray_response_in_reset_body(step_flag, step_base, slow);
      STEP_FULL_HEADER_ERROR: save_with_full_header_error(step_base, step_flag);
      STEP_LAST_BEAT_ERROR: restore_with_last_beat_error(step_base, step_flag);
      STEP_RESTORE_RATE: restore_rate_body(step_bound, step_flag, step_what);
      default: fail("unknown step");
    endcase
    step_ack = step_request;
  end

  task automatic run_step(int code, bit flag, logic [39:0] base);
    step_code = code;
    step_flag = flag;
    step_base = base;
    step_request++;
    wait (step_ack == step_request);
  endtask

  task automatic restore_rate_case(int bound, bit exact, string what);
    step_bound = bound;
    step_what = what;
    run_step(STEP_RESTORE_RATE, exact, '0);
  endtask

  task automatic run_core_reset_save();
    int i;
    power_on_reset();
    stages_running();
    configure(BASE_A, 4);
    do_save(CASE_BINS_SIXTEEN, BASE_A, RESULT_OK, "save before the aborted save");

    // reset half-way through a W burst with many bursts outstanding, then a restore of the cut-off image
    release_freeze();
    save_prepare(CASE_BINS_SIXTEEN, BASE_A);
    save_request();
    i = 0;
    while (!(u_memory.write_outstanding >= ENTRIES / 2 && u_memory.w_queue.size() > 0 && u_memory.w_queue[0].beats == 2
             && !axi_wvalid) && i < 5000) begin
      @(negedge core_clk);
      i++;
    end
    check(i < 5000, "no point with half the entries outstanding and a half-sent burst");
    core_reset_and_restart(3, 1, 1, CASE_BINS_SIXTEEN, BASE_A, RESULT_BAD_HEADER);
    restore_finish(RESULT_BAD_HEADER, "restore of the image cut off by a core reset");
    check(u_tile_buffer.writes == 0, "tile lines written from an image with a cleared header");

    // reset in the cycle of an accepted state word, then a save requested at once
    configure(BASE_F, 4);
    save_prepare(CASE_BINS_SIXTEEN, BASE_F);
    save_request();
    i = 0;
    while (!(state_in_valid && state_in_ready && u_state_source.accepted >= 10) && i < 5000) begin
      @(negedge core_clk);
      i++;
    end
    check(i < 5000, "no accepted state word to reset on");
    core_reset_and_restart(2, 1, 0, CASE_BINS_SIXTEEN, BASE_F);
    save_finish(RESULT_OK, "save right after a core reset during state capture");

    // reset with tile bursts outstanding, then a save right after
    save_prepare(CASE_BINS_SIXTEEN, BASE_F);
    save_request();
    i = 0;
    while (!(u_memory.write_outstanding >= 3 * ENTRIES / 4 && axi_wvalid && axi_wready && !axi_wlast) && i < 5000) begin
      @(negedge core_clk);
      i++;
    end
    check(i < 5000, "no point with three quarters of the entries outstanding");
    core_reset_and_restart(5, 1, 0, CASE_BINS_SIXTEEN, BASE_F);
    save_finish(RESULT_OK, "save right after a core reset during tile streaming");

    do_restore(CASE_BINS_SIXTEEN, BASE_F, 0, RESULT_OK, "restore of the image saved after the core reset");

    run_step(STEP_RESETS_INSIDE_CYCLE, 0, BASE_E);
    run_step(STEP_STRAY_RESPONSE, 0, BASE_B);
  endtask

  task automatic run_core_reset_restore();
    int i;
    logic [31:0] data;
    power_on_reset();
    stages_running();
    configure(BASE_A, 1);

    // reset while a tile line is accepted and reads are outstanding, no new request
    restore_prepare(CASE_BINS_SIXTEEN, BASE_A, 1, RESULT_OK);
    pulse(0, 1);
    i = 0;
    while (!(tbuf_wr_valid && tbuf_wr_ready && u_memory.read_outstanding >= ENTRIES / 2) && i < 5000) begin
      @(negedge core_clk);
      i++;
    end
    check(i < 5000, "no accepted tile line with half the entries outstanding");
    core_reset_and_restart(3, 0, 1, CASE_BINS_SIXTEEN, BASE_A);
    cycles(50);
    check(stage_freeze[0] && stage_error, "freeze or stage_error low after a core reset cut off a restore");
    data = 0;
    for (int p = 0; p < 50 && data[11:8] != 4'(RESULT_RESET_ABORT); p++) apb_read(REG_STATUS, data);
    check(data[11:8] == 4'(RESULT_RESET_ABORT) && data[2] && data[1], $sformatf("STATUS %h after a core reset cut off a restore", data));
    apb_write(REG_IRQ_STATUS, 32'h7);

    // reset while a state word is accepted, then a restore requested at once
    restore_prepare(CASE_BINS_SIXTEEN, BASE_A, 0, RESULT_OK);
    pulse(0, 1);
    i = 0;
    while (!(state_out_valid && state_out_ready && u_state_sink.received >= 5) && i < 5000) begin
      @(negedge core_clk);
      i++;
    end
    check(i < 5000, "no accepted state word to reset on");
    core_reset_and_restart(2, 1, 1, CASE_BINS_SIXTEEN, BASE_A);
    restore_finish(RESULT_OK, "restore right after a core reset during the state section");

    // reset in the middle of a read burst with most entries outstanding, then a restore at once
    restore_prepare(CASE_BINS_SIXTEEN, BASE_A, 0, RESULT_OK);
    pulse(0, 1);
    i = 0;
    while (!(axi_rvalid && axi_rready && !axi_rlast && u_memory.read_outstanding >= 3 * ENTRIES / 4) && i < 5000) begin
      @(negedge core_clk);
      i++;
    end
    check(i < 5000, "no read burst in progress with three quarters of the entries outstanding");
    core_reset_and_restart(4, 1, 1, CASE_BINS_SIXTEEN, BASE_A);
    restore_finish(RESULT_OK, "restore right after a core reset during tile streaming");

    run_step(STEP_RESETS_INSIDE_CYCLE, 1, BASE_E);
    run_step(STEP_STRAY_RESPONSE, 1, BASE_B);
  endtask

  // RELEASE written across an APB reset
  bit log_core_edges = 0;
  realtime core_edge_log[$];
  realtime freeze_fell_at = -1.0;
  realtime error_fell_at = -1.0;

  always @(posedge core_clk) if (log_core_edges) core_edge_log.push_back($realtime);
  always @(negedge stage_freeze[0]) freeze_fell_at = $realtime;
  always @(negedge stage_error) error_fell_at = $realtime;

  function automatic int core_edges_between(realtime from, realtime to);
    int count;
    count = 0;
    foreach (core_edge_log[i]) if (core_edge_log[i] > from && core_edge_log[i] <= to) count++;
    return count;
  endfunction

  function automatic string fall_name(realtime fell_at, realtime edge_time);
    if (fell_at < 0.0) return "stayed high";
    if (fell_at <= edge_time) return $sformatf("fell %0.3f ns before it", edge_time - fell_at);
    return $sformatf("fell at the core_clk edge %0d after it", core_edges_between(edge_time, fell_at));
  endfunction

  int release_trials = 0;
  int release_completed = 0;

  // COMMAND.RELEASE while idle, frozen and with stage_error set, and presetn falling start_offset ns
  // from the pclk edge that starts the access phase. A write that no pclk edge completes must leave
  // the freeze and stage_error high, and a completed one drops both at the third core_clk edge after
  // its completing edge.
  task automatic release_across_apb_reset(real start_offset, int length, bit keep);
    string what;
    bit completed;
    logic [31:0] unused_data;
    logic unused_error;
    realtime access_start;
    realtime complete_time;
    what = $sformatf("RELEASE with presetn low for %0d pclk cycles from %s the edge that starts the access phase",
                     length, point_name(start_offset));
    if (keep) what = {what, ", transfer kept"};

    // frozen by a passing save, then stage_error from a save refused for its configuration
    if (!(stage_freeze[0] && stage_error)) begin
      if (!stage_freeze[0]) begin
        stages_running();
        configure(BASE_F, 1);
        save_prepare(CASE_SINGLE, BASE_F);
        save_request();
        save_finish(RESULT_OK, {what, ": save before the write"});
      end
      apb_write(REG_CONTROL, 32'd0);
      op_done_before = done_count;
      u_memory.clear_logs();
      pulse(1, 0);
      expect_refused(RESULT_NO_CONFIG, OP_SAVE, {what, ": save with ENABLE at 0"});
    end

    // write and reset
    allow_release = 1;
    freeze_fell_at = -1.0;
    error_fell_at = -1.0;
    core_edge_log.delete();
    log_core_edges = 1;
    fork
      begin
        if (keep) begin
          u_apb.access(1, REG_COMMAND, 32'h1, unused_data, unused_error);
          completed = 1;
        end else begin
          u_apb.access_once(1, REG_COMMAND, 32'h1, completed);
        end
      end
      begin
        // psel rises at a falling pclk edge, half a period before the starting edge
        @(posedge apb_psel);
        access_start = $realtime + 2.5;
        #(2.5 + start_offset);
        presetn = 0;
        #(5.0 * length);
        presetn = 1;
      end
    join
    complete_time = u_apb.completed_at;

    // well past the reset
    cycles(40);
    log_core_edges = 0;
    release_trials++;
    if (completed) begin
      release_completed++;
      check(!stage_freeze[0] && !stage_error && core_edges_between(complete_time, freeze_fell_at) == 3
            && core_edges_between(complete_time, error_fell_at) == 3,
            $sformatf("%s: completed at the pclk edge %0.3f ns after the starting edge, the freeze %s and stage_error %s, expected both at the third",
                      what, complete_time - access_start, fall_name(freeze_fell_at, complete_time), fall_name(error_fell_at, complete_time)));
    end else begin
      check(stage_freeze[0] && stage_error && freeze_fell_at < 0.0 && error_fell_at < 0.0,
            $sformatf("%s: apb_pready low at the edge that would complete it, yet the freeze %s and stage_error %s",
                      what, fall_name(freeze_fell_at, access_start + 5.0), fall_name(error_fell_at, access_start + 5.0)));
    end
    allow_release = 0;
  endtask

  // Six points of the access phase with resets of 2 to 6 cycles, where the requester drops what
  // the port refused, then a requester that keeps the transfer through a short reset.
  real release_reset_points [6] = '{0.005, 0.050, 2.000, 3.000, 4.950, 4.995};
  real release_keep_points [5] = '{-2.000, -0.005, 0.005, 3.000, 4.995};

  task automatic release_across_apb_resets();
    release_trials = 0;
    release_completed = 0;
    for (int trial = 0; trial < 35; trial++) begin
      if (trial < 30) release_across_apb_reset(release_reset_points[trial % 6], 2 + trial / 6, 0);
      else release_across_apb_reset(release_keep_points[trial - 30], 2, 1);
    end
    $display("RELEASE across an APB reset: %0d writes, %0d completed at the port, %0d refused",
             release_trials, release_completed, release_trials - release_completed);
    if (stage_freeze[0]) release_freeze();
  endtask

  real apb_reset_offsets [5] = '{-0.050, -0.005, 0.005, 0.050, 2.000};

  task automatic run_apb_reset();
    logic [31:0] data;
    logic error;
    longint start;
    realtime first_reset_edge;
    realtime reset_rose;
    power_on_reset();
    stages_running();
    configure(BASE_A, 2);

    // APB reset during an access, in the middle of a save
    save_prepare(CASE_SMALL, BASE_A);
    save_request();
    while (u_memory.aw_log.size() < 12) @(negedge core_clk);
    fork
      u_apb.access(0, REG_CONTROL, 32'd0, data, error);
      begin
        @(negedge pclk);
        @(negedge pclk);
        presetn = 0;
        @(posedge pclk);
        first_reset_edge = $realtime;
        repeat (4) @(negedge pclk);
        presetn = 1;
        reset_rose = $realtime;
      end
    join

    // The read returns ENABLE from the configuration when it completes at the first pclk edge of
    // the reset, and the default once the register file is out of reset.
    if (u_apb.completed_at == first_reset_edge) begin
      $display("CONTROL read across the APB reset completed at the first pclk edge of the reset");
      check(data == 32'd1 && !error, $sformatf("CONTROL read %h (pslverr %0d) at the first pclk edge of the APB reset, expected 1 from before it",
                                                data, error));
    end else begin
      $display("CONTROL read across the APB reset completed %0.3f ns after its release", u_apb.completed_at - reset_rose);
      check(u_apb.completed_at > reset_rose, $sformatf("CONTROL read across the APB reset completed %0.3f ns after the first pclk edge of the reset, before its release",
                                                       u_apb.completed_at - first_reset_edge));
      check(data == 32'd0 && !error, $sformatf("CONTROL read %h (pslverr %0d) after the APB reset, expected the default 0", data, error));
    end
    apb_expect(REG_SLOT_COUNT, 32'd1, "SLOT_COUNT after APB reset");
    apb_expect(REG_DRAIN_TIMEOUT, 32'h10000, "DRAIN_TIMEOUT after APB reset");
    apb_expect(REG_BASE_LO, 32'd0, "IMAGE_BASE_LO after APB reset");
    apb_expect(REG_BASE_HI, 32'd0, "IMAGE_BASE_HI after APB reset");
    apb_expect(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after APB reset");
    save_finish(RESULT_OK, "save across an APB reset");

    // the register defaults leave the block disabled
    op_done_before = done_count;
    u_memory.clear_logs();
    pulse(1, 0);
    expect_refused(RESULT_NO_CONFIG, OP_SAVE, "save after APB reset with ENABLE at its default");
    release_freeze();

    // a request while the APB domain is held in reset times out
    configure(BASE_B, 2);
    u_memory.clear_logs();
    op_done_before = done_count;
    @(negedge pclk);
    presetn = 0;
    pulse(1, 0);
    start = cycle;
    wait_done(op_done_before, 2000, "save with the APB domain in reset");
    check(done_cycle - start >= 250 && done_cycle - start <= 450, $sformatf("configuration time-out after %0d cycles", done_cycle - start));
    check(!stage_freeze[0] && stage_error, "freeze or stage_error wrong after the configuration time-out");
    @(negedge pclk);
    presetn = 1;
    apb_expect(REG_ID, ID_VALUE, "ID right after the second APB reset");
    expect_status(RESULT_NO_CONFIG, OP_SAVE, "save with the APB domain in reset");
    release_freeze();

    // APB reset in the middle of a restore
    configure(BASE_A, 1);
    restore_prepare(CASE_SMALL, BASE_A, 0, RESULT_OK);
    pulse(0, 1);
    while (u_tile_buffer.writes < 100) @(negedge core_clk);
    @(negedge pclk);
    presetn = 0;
    repeat (3) @(negedge pclk);
    presetn = 1;
    restore_finish(RESULT_OK, "restore across an APB reset");

    // power-on reset in the middle of a save
    configure(BASE_C, 2);
    save_prepare(CASE_SMALL, BASE_C);
    save_request();
    while (u_memory.aw_log.size() < 20) @(negedge core_clk);
    allow_release = 1;
    core_rst_n = 0;
    presetn = 0;
    u_state_source.stop();
    u_bin_source.stop();
    cycles(10);
    check(!stage_freeze[0] && !stage_error, "freeze or stage_error set during power-on reset");
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge pclk);
    presetn = 1;
    cycles(4);
    allow_release = 0;
    expected_saves = 0;
    expected_restores = 0;
    configure(BASE_C, 2);
    do_save(CASE_SMALL, BASE_C, RESULT_OK, "save after a power-on reset mid-save");

    // APB reset while a save loads its configuration: the configuration from before the reset or NO_CONFIG
    release_freeze();
    // The third pass asserts presetn at five points around each of six pclk edges.
    for (int pass = 0; pass < 3; pass++) begin
      int outcomes [11];
      int result;
      for (int k = 0; k < 11; k++) outcomes[k] = 0;
      for (int offset = 0; offset < 30; offset++) begin
        apb_reset_during_load((pass == 2) ? 1 + offset / 5 : offset, pass == 1, result, pass == 2, apb_reset_offsets[offset % 5]);
        if (result >= 0 && result < 11) outcomes[result]++;
      end
      $display("APB reset during the load, %0s: %0d saves with the old configuration, %0d drain time-outs, %0d NO_CONFIG",
               (pass == 0) ? "prompt drain point" : (pass == 1) ? "late drain point" : "prompt drain point and pclk edge points",
               outcomes[RESULT_OK], outcomes[RESULT_DRAIN_TIMEOUT], outcomes[RESULT_NO_CONFIG]);
      check(outcomes[RESULT_NO_CONFIG] > 0 && outcomes[(pass == 1) ? RESULT_DRAIN_TIMEOUT : RESULT_OK] > 0,
            "APB reset offsets did not span the configuration load");
    end
    configure(BASE_F, 2);
    do_save(CASE_SMALL, BASE_F, RESULT_OK, "save after the APB resets during configuration loads");

    release_across_apb_resets();
  endtask

  // A stalled drain leaves the port register and the five skid entries full, so six lines of slot D
  // are read beyond those accepted. Once the stall has settled, the AR stream has sent every tile
  // burst up to the gate and none past it: 64 (D + 2) bursts plus one for every four lines read.
  localparam int GATE_HOLD = 400;

  task automatic check_tile_gate(logic [11:0] line);
    int held;
    int lines_read;
    int expected;
    int sent;
    held = 0;
    for (int i = 0; i < 20000 && held < GATE_HOLD - 10; i++) begin
      @(negedge core_clk);
      if (tbuf_wr_valid && !tbuf_wr_ready && tbuf_wr_addr == line) held++;
    end
    check(held == GATE_HOLD - 10, $sformatf("tbuf_wr line %h was not held", line));
    check(u_tile_buffer.writes == int'(line), $sformatf("%0d tile lines accepted before the hold of line %h", u_tile_buffer.writes, line));
    lines_read = int'(line[7:0]) + 6;
    expected = 64 * (int'(line[11:8]) + 2) + lines_read / 4;
    sent = u_memory.ar_log.size() - 1 - 4 - bin_bursts(op_entries);
    $display("drain held at slot %0d line %0d: %0d tile bursts read, gate %0d", line[11:8], line[7:0], sent, expected);
    check(sent == expected, $sformatf("drain held at slot %0d line %0d: %0d tile bursts read, the gate allows %0d",
                                      line[11:8], line[7:0], sent, expected));
  endtask

  // full rate and tile-buffer stalls at round trips well below 4N - 1
  task automatic run_short_round_trip();
    real save_cycles;
    real restore_cycles;
    longint longest;
    int round_trip;
    power_on_reset();
    stages_running();

    for (int k = 0; k < 2; k++) begin
      round_trip = (k == 0) ? 8 : 40;
      u_memory.write_round_trip = round_trip;
      u_memory.read_round_trip = round_trip;
      configure((k == 0) ? BASE_A : BASE_C, 16);
      do_save(CASE_WORKLOAD, (k == 0) ? BASE_A : BASE_C, RESULT_OK, $sformatf("save at a %0d-cycle round trip", round_trip));
      check(u_memory.slot_first_w[2] > 0 && u_memory.slot_first_w[15] > 0, "save slot start cycles not seen");
      save_cycles = real'(u_memory.slot_first_w[15] - u_memory.slot_first_w[2]) / 13.0;

      // the tile bursts measured must have met the full-rate round trip
      longest = 0;
      foreach (u_memory.b_cycle_log[i]) begin
        if (u_memory.tile_slot_index(u_memory.aw_log[i]) >= 2 && u_memory.b_cycle_log[i] - u_memory.aw_cycle_log[i] > longest) begin
          longest = u_memory.b_cycle_log[i] - u_memory.aw_cycle_log[i];
        end
      end
      $display("save at a %0d-cycle round trip: longest AW to B %0d cycles from slot 2 on", round_trip, longest);
      check(longest < 4 * ENTRIES, $sformatf("AW to B round trip reached %0d cycles from slot 2 on", longest));

      configure((k == 0) ? BASE_B : BASE_D, 1);
      do_restore(CASE_WORKLOAD, (k == 0) ? BASE_B : BASE_D, 1, RESULT_OK, $sformatf("restore at a %0d-cycle round trip", round_trip));
      check(u_tile_buffer.slot_first_write[2] > 0 && u_tile_buffer.slot_first_write[15] > 0, "restore slot write cycles not seen");
      restore_cycles = real'(u_tile_buffer.slot_first_write[15] - u_tile_buffer.slot_first_write[2]) / 13.0;

      $display("FIGURE save_tile_cycles_rt%0d %0.2f", round_trip, save_cycles);
      $display("FIGURE restore_tile_cycles_rt%0d %0.2f", round_trip, restore_cycles);
      check(save_cycles <= 256.0, $sformatf("save takes %0.2f cycles a tile slot at a %0d-cycle round trip", save_cycles, round_trip));
      check(restore_cycles <= 256.0, $sformatf("restore takes %0.2f cycles a tile slot at a %0d-cycle round trip", restore_cycles, round_trip));
    end

    // tbuf_wr_ready low over the last line of slot s and the first lines of slot s+1
    u_memory.write_round_trip = 8;
    u_memory.read_round_trip = 8;
    configure(BASE_E, 1);
    restore_prepare(CASE_WORKLOAD, BASE_E, 1, RESULT_OK);
    u_tile_buffer.record_stalls = 1;
    u_tile_buffer.hold_line = '{{4'd1, 8'd255}, {4'd2, 8'd0}, {4'd4, 8'd255}, {4'd5, 8'd0}, {4'd7, 8'd255}, {4'd8, 8'd0},
                                {4'd10, 8'd254}, {4'd10, 8'd255}, {4'd11, 8'd0}, {4'd11, 8'd1},
                                {4'd13, 8'd255}, {4'd14, 8'd0}, {4'd14, 8'd1}};
    u_tile_buffer.hold_offers = '{3, 3, 1, 1, 12, 12, 1, 1, 1, 1, 2, 1, 5};
    pulse(0, 1);
    restore_finish(RESULT_OK, "restore with tbuf_wr_ready low around slot boundaries");
    u_tile_buffer.record_stalls = 0;
    foreach (u_tile_buffer.stalled_offers[i]) $display("tbuf_wr held: slot %0d line %0d", u_tile_buffer.stalled_offers[i][11:8], u_tile_buffer.stalled_offers[i][7:0]);
    check(u_tile_buffer.line_holds_done == 13 && u_tile_buffer.line_hold_cycles == 44 && u_tile_buffer.stalled_offers.size() == 13,
          $sformatf("tbuf_wr_ready holds: %0d of 13 lines, %0d of 44 cycles, %0d lines seen held",
                    u_tile_buffer.line_holds_done, u_tile_buffer.line_hold_cycles, u_tile_buffer.stalled_offers.size()));

    // tile AR gate while tbuf_wr_ready holds the drain in slot 0 and in slot 1
    configure(BASE_F, 1);
    restore_prepare(CASE_BINS_SIXTEEN, BASE_F, 1, RESULT_OK);
    u_tile_buffer.hold_line = '{{4'd0, 8'd40}, {4'd1, 8'd100}};
    u_tile_buffer.hold_offers = '{GATE_HOLD, GATE_HOLD};
    pulse(0, 1);
    check_tile_gate({4'd0, 8'd40});
    check_tile_gate({4'd1, 8'd100});
    restore_finish(RESULT_OK, "restore with the drain held in slots 0 and 1");
  endtask

  // STATUS after an operation that an APB reset may have hidden from IRQ_STATUS
  task automatic status_after_apb_reset(output logic [31:0] data, input string what);
    repeat (20) @(negedge pclk);
    apb_read(REG_STATUS, data);
    check(data[5:4] == 2'(OP_SAVE) && !data[0] && data[1] == stage_freeze[0] && data[2] == stage_error,
          $sformatf("%s: STATUS %h with stage_freeze %0d and stage_error %0d", what, data, stage_freeze[0], stage_error));
    apb_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // APB reset at each cycle of the configuration load of a save. With pclk_edges set, offset counts
  // pclk rising edges after the first one that follows the request, and the reset comes
  // edge_offset ns from that edge.
  task automatic apb_reset_during_load(int offset, bit short_timeout, output int result, input bit pclk_edges = 0,
                                       input real edge_offset = 0.0);
    logic [31:0] data;
    longint request;
    string what;
    what = $sformatf("save with %0s and an APB reset %0d cycles after the request",
                     short_timeout ? "a late drain point" : "a prompt drain point", offset);
    if (pclk_edges) what = $sformatf("save with an APB reset %s pclk edge %0d of the configuration load", point_name(edge_offset), offset);
    configure(BASE_F, 2, short_timeout ? 100 : 32'h10000);
    save_prepare(CASE_SMALL, BASE_F);
    if (short_timeout) allow_freeze_rise = 0;
    pulse(1, 0);
    request = cycle - 1;
    fork
      drain(short_timeout ? 150 : 4, 0);
    join_none
    if (pclk_edges) begin
      @(posedge pclk);
      repeat (offset - ((edge_offset < 0.0) ? 1 : 0)) @(posedge pclk);
      #((edge_offset < 0.0) ? 5.0 + edge_offset : edge_offset);
    end else begin
      cycles(offset);
    end
    presetn = 0;
    repeat (3) @(negedge pclk);
    presetn = 1;
    wait_done(op_done_before, 2000, what);
    if (u_memory.aw_log.size() == 0 && u_tile_buffer.reads == 0 && !stage_freeze[0]) begin
      u_state_source.stop();
      u_bin_source.stop();
      allow_freeze_rise = 0;
      check(stage_error, {what, ": stage_error low after a save that ended before the freeze"});
      status_after_apb_reset(data, what);
      result = int'(data[11:8]);
      if (result == RESULT_DRAIN_TIMEOUT) begin
        check(short_timeout && done_cycle - request == 102,
              $sformatf("%s: DRAIN_TIMEOUT with stage_done %0d cycles after the request", what, done_cycle - request));
      end else begin
        check(result == RESULT_NO_CONFIG, $sformatf("%s: result %0d without traffic, expected NO_CONFIG%0s",
                                                      what, result, short_timeout ? " or DRAIN_TIMEOUT" : ""));
      end
      while (cycle < request + 260) @(negedge core_clk);
    end else begin
      // traffic means the configuration arrived, so it must be the whole one written before the reset
      check(!short_timeout, {what, ": the save ran although its configured drain timeout had passed"});
      save_finish(RESULT_OK, what, 0);
      status_after_apb_reset(data, what);
      result = int'(data[11:8]);
      check(result == RESULT_OK, $sformatf("%s: result %0d after a complete save", what, result));
    end
    release_freeze();
  endtask

  // an error response on the B of the full header, the last AW of a one-slot save
  task automatic save_with_full_header_error(logic [39:0] base, bit decode_error);
    int last;
    longint header_response;
    string what;
    what = $sformatf("save with %0s on the full header", decode_error ? "DECERR" : "SLVERR");
    configure(base, 1);
    save_prepare(CASE_SINGLE, base);
    u_memory.error_write_index = expected_writes.size() - 1;
    u_memory.error_resp = decode_error ? 2'd3 : 2'd2;
    save_request();
    wait_done(op_done_before, 20000, what);
    wait_quiet(what);
    allow_freeze_rise = 0;
    last = u_memory.aw_log.size() - 1;
    check(last == expected_writes.size() - 1 && u_memory.aw_log[last] == base,
          $sformatf("%s: %0d write bursts, expected %0d ending with the full header", what, last + 1, expected_writes.size()));
    if (last >= 0) begin
      header_response = u_memory.b_cycle_log[last];
      check(header_response >= 0 && done_cycle > header_response && done_cycle <= header_response + 8,
            $sformatf("%s: stage_done in cycle %0d, full header B in cycle %0d", what, done_cycle, header_response));
    end
    check(stage_error && stage_freeze[0], $sformatf("%s: stage_error %0d, freeze %0d", what, stage_error, stage_freeze[0]));
    expect_status(RESULT_AXI_ERROR, OP_SAVE, what);
    expect_error_address(base, what);
    u_memory.error_write_index = -1;
    release_freeze();
  endtask

  // an error response on the last R beat alone, of the header or of the last tile burst
  task automatic restore_with_last_beat_error(logic [39:0] base, bit header);
    int index;
    string what;
    what = header ? "restore with SLVERR on the last beat of the header" : "restore with SLVERR on the last beat of the last tile burst";
    configure(base, 1);
    restore_prepare(CASE_SMALL, base, 1, header ? RESULT_BAD_HEADER : RESULT_AXI_ERROR);
    index = header ? 0 : expected_reads.size() - 1;
    u_memory.error_read_index = index;
    u_memory.error_resp = 2'd2;
    u_memory.error_last_beat_only = 1;
    pulse(0, 1);
    restore_finish(RESULT_AXI_ERROR, what);
    expect_error_address(expected_reads[index], what);
    if (header) check(u_tile_buffer.writes == 0, {what, ": tile lines written"});
    u_memory.error_read_index = -1;
    u_memory.error_last_beat_only = 0;
  endtask

  task automatic run_errors();
    int index;
    power_on_reset();
    stages_running();
    apb_write(REG_IRQ_ENABLE, 32'h2);

    // write error on a tile burst
    configure(BASE_A, 2);
    save_prepare(CASE_SMALL, BASE_A);
    index = 1 + 4 + bin_bursts(op_entries) + 5;
    u_memory.error_write_index = index;
    u_memory.error_resp = 2'd2;
    save_request();
    save_finish(RESULT_AXI_ERROR, "save with SLVERR on a tile burst");
    expect_error_address(expected_writes[index], "save with SLVERR");
    u_memory.error_write_index = -1;
    release_freeze();

    // errors on the last responses of a save, each save over a valid image so the cleared header must replace it
    configure(BASE_G, 2);
    for (int variant = 0; variant < 4; variant++) begin
      string what;
      if (variant < 3) begin
        do_save(CASE_SMALL, BASE_G, RESULT_OK, "save of a valid image before a failing save");
        check_done_after_last_response("save of a valid image before a failing save");
      end
      save_prepare(CASE_SMALL, BASE_G);
      case (variant)
        0: begin
          index = expected_writes.size() - 2;
          u_memory.error_resp = 2'd2;
          what = "save with SLVERR on the last data burst";
        end
        1: begin
          index = expected_writes.size() - 3;
          u_memory.error_resp = 2'd3;
          what = "save with DECERR on the second-to-last data burst";
        end
        2: begin
          // the failing response comes one cycle after the last data burst's OKAY
          index = expected_writes.size() - 3;
          u_memory.error_resp = 2'd2;
          u_memory.error_delay = 5;
          what = "save with SLVERR on the second-to-last data burst, answered last";
        end
        default: begin
          index = 0;
          u_memory.error_resp = 2'd2;
          what = "save with SLVERR on the cleared header";
        end
      endcase
      u_memory.error_write_index = index;
      save_request();
      save_finish(RESULT_AXI_ERROR, what);
      expect_error_address(expected_writes[index], what);
      check(u_memory.aw_log.size() == expected_writes.size() - 1,
            $sformatf("%s: %0d write bursts, expected every data burst and no full header (%0d)",
                      what, u_memory.aw_log.size(), expected_writes.size() - 1));
      check_done_after_last_response(what, 0);
      if (variant == 2) begin
        check(u_memory.b_cycle_log[index] > u_memory.b_cycle_log[index + 1], {what, ": the failing response did not come last"});
      end
      u_memory.error_write_index = -1;
      u_memory.error_delay = 0;
      release_freeze();
    end
    do_restore(CASE_SMALL, BASE_G, 0, RESULT_BAD_HEADER, "restore of the image left by saves with error responses");
    release_freeze();

    // a write response for an ID with nothing outstanding
    configure(BASE_B, 2);
    save_prepare(CASE_SMALL, BASE_B);
    save_request();
    while (u_memory.aw_log.size() < 1) @(negedge core_clk);
    u_memory.spurious_b_id = IDW'((u_memory.aw_id_log[0] + ENTRIES / 2) % ENTRIES);
    u_memory.spurious_b_request = 1;
    save_finish(RESULT_AXI_ERROR, "save with a stray write response");
    check(u_memory.spurious_b_sent, "stray write response not taken");
    release_freeze();

    // too many state words, too many binning entries
    configure(BASE_C, 2);
    save_prepare(CASE_SMALL, BASE_C, 129, -1);
    save_request();
    save_finish(RESULT_OVERFLOW, "save of 129 state words");
    release_freeze();
    configure(BASE_E, 2);
    save_prepare(CASE_SMALL, BASE_E, -1, 257);
    save_request();
    save_finish(RESULT_OVERFLOW, "save of 257 binning entries");
    release_freeze();

    // read error on a state burst, then a decode error on a tile burst
    configure(BASE_D, 1);
    restore_prepare(CASE_SMALL, BASE_D, 1, RESULT_AXI_ERROR);
    u_memory.error_read_index = 2;
    u_memory.error_resp = 2'd2;
    pulse(0, 1);
    restore_finish(RESULT_AXI_ERROR, "restore with SLVERR on a state burst");
    expect_error_address(BASE_D + 40'h200, "restore with SLVERR");
    restore_prepare(CASE_SMALL, BASE_D, 0, RESULT_AXI_ERROR);
    index = 1 + 4 + bin_bursts(op_entries) + 70;
    u_memory.error_read_index = index;
    u_memory.error_resp = 2'd3;
    pulse(0, 1);
    restore_finish(RESULT_AXI_ERROR, "restore with DECERR on a tile burst");
    expect_error_address(expected_reads[index], "restore with DECERR");
    u_memory.error_read_index = -1;

    // one flipped bit in a tile line
    configure(BASE_E, 1);
    restore_prepare(CASE_SMALL, BASE_E, 1, RESULT_CRC_MISMATCH);
    u_memory.write_line(BASE_E + slot_offset(op_entries, 1) + 40'(64 * 77), tile_line(op_context, 1, 77) ^ (512'd1 << 300));
    u_tile_buffer.corrupt_slot = 1;
    u_tile_buffer.corrupt_line = 77;
    u_tile_buffer.corrupt_mask = 512'd1 << 300;
    pulse(0, 1);
    restore_finish(RESULT_CRC_MISMATCH, "restore of an image with a flipped tile bit");
    u_tile_buffer.corrupt_slot = -1;

    // a read beat for an ID with nothing outstanding
    configure(BASE_D, 1);
    restore_prepare(CASE_SMALL, BASE_D, 0, RESULT_AXI_ERROR);
    pulse(0, 1);
    while (u_memory.ar_log.size() < 1) @(negedge core_clk);
    u_memory.spurious_r_id = IDW'((u_memory.ar_id_log[0] + ENTRIES / 2) % ENTRIES);
    u_memory.spurious_r_request = 1;
    restore_finish(RESULT_AXI_ERROR, "restore with a stray read beat");
    check(u_memory.spurious_r_sent, "stray read beat not taken");

    // headers that fail each field check
    configure(BASE_F, 1);
    for (int variant = 0; variant < 8; variant++) begin
      restore_prepare(CASE_SMALL, BASE_F, 1, RESULT_BAD_HEADER);
      case (variant)
        0: expected_header[2] = 32'd17;
        1: expected_header[2] = 32'd0;
        2: expected_header[0] = MAGIC ^ 32'h100;
        3: expected_header[1] = 32'd2;
        4: expected_header[63] = 32'd0;
        5: expected_header[3] = 32'd129;
        6: expected_header[4] = 32'd257;
        default: expected_header[5] = 32'd1;
      endcase
      for (int l = 0; l < 4; l++) u_memory.write_line(BASE_F + 40'(64 * l), header_line(l));
      pulse(0, 1);
      restore_finish(RESULT_BAD_HEADER, $sformatf("restore of a header with bad field %0d", variant));
    end

    // EXOKAY counts as OKAY, and a good image restores after the failures
    configure(BASE_D, 1);
    restore_prepare(CASE_SMALL, BASE_D, 0, RESULT_OK);
    u_memory.error_read_index = 3;
    u_memory.error_resp = 2'd1;
    pulse(0, 1);
    restore_finish(RESULT_OK, "restore with EXOKAY on a state burst");
    configure(BASE_D, 2);
    save_prepare(CASE_SMALL, BASE_D);
    u_memory.error_write_index = 9;
    u_memory.error_resp = 2'd1;
    save_request();
    save_finish(RESULT_OK, "save with EXOKAY on a tile burst");
    u_memory.error_write_index = -1;
    u_memory.error_read_index = -1;
    do_restore(CASE_SMALL, BASE_D, 0, RESULT_OK, "restore after failed restores");

    // errors that arrive with the last response a decision waits for
    run_step(STEP_LAST_BEAT_ERROR, 1, BASE_F);
    run_step(STEP_LAST_BEAT_ERROR, 0, BASE_G);
    run_step(STEP_FULL_HEADER_ERROR, 0, BASE_E);
    run_step(STEP_FULL_HEADER_ERROR, 1, BASE_C);
  endtask

  task automatic run_control();
    logic [31:0] data;
    logic error;
    longint start;
    power_on_reset();

    // registers
    apb_expect(REG_CONTROL, 32'd0, "CONTROL default");
    apb_expect(REG_BASE_LO, 32'd0, "IMAGE_BASE_LO default");
    apb_expect(REG_BASE_HI, 32'd0, "IMAGE_BASE_HI default");
    apb_expect(REG_SLOT_COUNT, 32'd1, "SLOT_COUNT default");
    apb_expect(REG_DRAIN_TIMEOUT, 32'h10000, "DRAIN_TIMEOUT default");
    apb_expect(REG_COMMAND, 32'd0, "COMMAND read");
    apb_expect(REG_STATUS, 32'd0, "STATUS default");
    apb_expect(REG_ERROR_ADDR_LO, 32'd0, "ERROR_ADDR_LO default");
    apb_expect(REG_ERROR_ADDR_HI, 32'd0, "ERROR_ADDR_HI default");
    apb_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS default");
    apb_expect(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE default");
    apb_expect(REG_SAVE_COUNT, 32'd0, "SAVE_COUNT default");
    apb_expect(REG_RESTORE_COUNT, 32'd0, "RESTORE_COUNT default");
    apb_write(REG_BASE_LO, 32'hFFFF_FFFF);
    apb_write(REG_BASE_HI, 32'hFFFF_FFFF);
    apb_write(REG_SLOT_COUNT, 32'hFFFF_FFFF);
    apb_write(REG_DRAIN_TIMEOUT, 32'hFFFF_FFFF);
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_BASE_LO, 32'hFFFF_F000, "IMAGE_BASE_LO write");
    apb_expect(REG_BASE_HI, 32'h0000_00FF, "IMAGE_BASE_HI write");
    apb_expect(REG_SLOT_COUNT, 32'h0000_001F, "SLOT_COUNT write");
    apb_expect(REG_DRAIN_TIMEOUT, 32'h00FF_FFFF, "DRAIN_TIMEOUT write");
    apb_expect(REG_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE write");
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    for (int k = 0; k < 4; k++) begin
      logic [11:0] addr;
      addr = (k == 0) ? 12'h01C : (k == 1) ? 12'h03C : (k == 2) ? 12'h040 : 12'hFFC;
      apb_access(1, addr, 32'hFFFF_FFFF, data, error);
      check(error, $sformatf("write to unmapped %h without pslverr", addr));
      apb_access(0, addr, 32'd0, data, error);
      check(error && data == 32'd0, $sformatf("read of unmapped %h gave %h, pslverr %0d", addr, data, error));
    end
    apb_write(REG_IRQ_ENABLE, 32'h1);
    stages_running();

    // disabled block
    configure(BASE_A, 1, 32'h10000, 0);
    op_done_before = done_count;
    u_memory.clear_logs();
    pulse(1, 0);
    wait_done(op_done_before, 2000, "save while disabled");
    repeat (40) @(negedge pclk);
    check(apb_irq, "apb_irq low with DONE enabled and set");
    check(!stage_freeze[0] && stage_error, "save while disabled changed the freeze or left stage_error low");
    apb_expect(REG_STATUS, {20'd0, 4'(RESULT_NO_CONFIG), 2'b00, 2'(OP_SAVE), 4'b0100}, "STATUS after a save while disabled");
    apb_write(REG_IRQ_STATUS, 32'h7);
    repeat (2) @(negedge pclk);
    check(!apb_irq, "apb_irq high after IRQ_STATUS was cleared");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    release_freeze();

    // slot counts out of range
    configure(BASE_A, 0);
    op_done_before = done_count;
    pulse(1, 0);
    expect_refused(RESULT_BAD_SLOT_COUNT, OP_SAVE, "save of 0 slots");
    configure(BASE_A, 17);
    op_done_before = done_count;
    pulse(1, 0);
    expect_refused(RESULT_BAD_SLOT_COUNT, OP_SAVE, "save of 17 slots");
    release_freeze();

    // save and restore requested in the same cycle
    configure(BASE_A, 1);
    op_done_before = done_count;
    pulse(1, 1);
    wait_done(op_done_before, 500, "save and restore in one cycle");
    check(!stage_freeze[0] && stage_error, "collision changed the freeze or left stage_error low");
    check(u_memory.aw_log.size() == 0 && u_memory.ar_log.size() == 0, "collision started AXI traffic");
    begin
      logic [31:0] status;
      int polls;
      polls = 0;
      status = 0;
      while (status[0] == 0 && polls < 60) begin
        apb_read(REG_IRQ_STATUS, status);
        polls++;
      end
      apb_read(REG_STATUS, status);
      check(status[11:8] == 4'(RESULT_REJECTED) && status[2], $sformatf("STATUS %h after a collision", status));
      apb_write(REG_IRQ_STATUS, 32'h7);
    end
    release_freeze();

    // token out of order
    save_prepare(CASE_SINGLE, BASE_A);
    allow_freeze_rise = 0;
    pulse(1, 0);
    fork
      drain(40, 1);
    join_none
    expect_refused(RESULT_TOKEN_ORDER, OP_SAVE, "token out of order");
    u_state_source.stop();
    u_bin_source.stop();
    cycles(40);
    release_freeze();

    // drain time-out
    configure(BASE_A, 1, 300);
    save_prepare(CASE_SINGLE, BASE_A);
    allow_freeze_rise = 0;
    pulse(1, 0);
    start = cycle;
    stage_token = 16'h00FF;
    expect_refused(RESULT_DRAIN_TIMEOUT, OP_SAVE, "drain time-out");
    check(done_cycle - start >= 299 && done_cycle - start <= 400, $sformatf("drain time-out after %0d cycles, limit 300", done_cycle - start));
    u_state_source.stop();
    u_bin_source.stop();
    release_freeze();

    // freeze exactly one cycle after the registered drain point, then requests that meet a running save
    configure(BASE_A, 1);
    save_prepare(CASE_SINGLE, BASE_A);
    pulse(1, 0);
    cycles(200);
    for (int k = 0; k < 16; k++) begin
      stage_token[k] = 1;
      cycles(1);
    end
    stage_idle = 16'hFDFF;
    cycles(20);
    check(!stage_freeze[0], "freeze before the last stage went idle");
    stage_idle = 16'hFFFF;
    cycles(1);
    check(!stage_freeze[0], "freeze in the cycle the drain point is registered");
    cycles(1);
    check(stage_freeze[0], "freeze not set one cycle after the registered drain point");
    pulse(0, 1);
    pulse(1, 0);
    repeat (20) @(negedge pclk);
    apb_read(REG_STATUS, data);
    check(data[0] && data[1] && data[5:4] == 2'(OP_SAVE), $sformatf("STATUS %h during a save", data));
    apb_write(REG_BASE_LO, BASE_B[31:0]);
    apb_write(REG_BASE_HI, {24'd0, BASE_B[39:32]});
    apb_write(REG_SLOT_COUNT, 32'd2);
    apb_write(REG_COMMAND, 32'h1);
    save_finish(RESULT_OK, "save with requests, a RELEASE and a new configuration while busy");
    cycles(300);
    check(stage_freeze[0], "RELEASE written during a save took effect later");
    apb_read(REG_IRQ_STATUS, data);
    check(data[2], "IRQ_STATUS.REJECTED not set by requests while busy");
    apb_read(REG_STATUS, data);
    check(!data[3], "STATUS.COMMAND_PENDING still set");
    apb_write(REG_IRQ_STATUS, 32'h7);

    // the next save takes the configuration written while busy
    do_save(CASE_SMALL, BASE_B, RESULT_OK, "save with the configuration written while busy");
    do_restore(CASE_SMALL, BASE_B, 0, RESULT_OK, "restore of the saved image");

    check_back_to_back_loads();
  endtask

  // core cycle of the last completed APB transfer
  longint apb_done_cycle = -1;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready) apb_done_cycle <= cycle;
  end

  // A request in the cycle before stage_done starts its configuration load while the acknowledge
  // of the previous load is still high. It must still get the ENABLE written before it. With
  // DRAIN_TIMEOUT at 40 and no drain point, a save with ENABLE set ends 42 cycles after its
  // request and one without it about 20.
  task automatic check_back_to_back_loads();
    int raced;
    int checked;
    raced = 0;
    checked = 0;
    for (int offset = 0; offset < 24; offset++) begin
      longint first_request;
      longint second_request;
      longint enable_written;
      bit first_missed;
      logic [31:0] status;

      configure(BASE_A, 1, 40, 0);
      op_done_before = done_count;
      enable_written = -1;
      @(negedge core_clk);
      stage_save_req = 1;
      first_request = cycle;
      fork
        begin
          cycles(offset);
          apb_write(REG_CONTROL, 32'h1);
          enable_written = apb_done_cycle;
        end
      join_none

      // the held request is taken again in the cycle before stage_done
      while (done_count == op_done_before && cycle - first_request < 200) @(negedge core_clk);
      stage_save_req = 0;
      check(done_count == op_done_before + 1, $sformatf("back-to-back loads, offset %0d: first request not done", offset));
      first_missed = (done_cycle - first_request < 32);
      second_request = done_cycle - 1;
      wait_done(op_done_before + 1, 200, $sformatf("back-to-back loads, offset %0d: second request", offset));
      while (enable_written < 0) @(negedge core_clk);
      repeat (20) @(negedge pclk);
      apb_read(REG_STATUS, status);

      // a write that completes before the request cycle must be used, and one after it may be
      if (enable_written < second_request) begin
        checked++;
        if (first_missed) raced++;
        check(status[11:8] == 4'(RESULT_DRAIN_TIMEOUT) && done_cycle - second_request == 42,
              $sformatf("back-to-back loads, offset %0d: ENABLE written in cycle %0d, request in cycle %0d, result %0d after %0d cycles",
                        offset, enable_written, second_request, status[11:8], done_cycle - second_request));
      end
      apb_write(REG_IRQ_STATUS, 32'h7);
    end
    $display("back-to-back loads: %0d second requests after the ENABLE write, %0d of them behind a first load without it", checked, raced);
    check(raced > 0, "back-to-back loads: no second request followed a first load that missed the ENABLE write");
  endtask

  // functional outputs by interface
  typedef struct packed {
    logic [537:0] tile_buffer;
    logic [605:0] axi;
    logic [17:0]  stage;
    logic [66:0]  state_bus;
    logic [130:0] binning_bus;
    logic [34:0]  apb;
  } port_snapshot_t;

  function automatic port_snapshot_t snapshot();
    port_snapshot_t ports;
    ports.tile_buffer = {tbuf_rd_req, tbuf_rd_addr, tbuf_wr_valid, tbuf_wr_addr, tbuf_wr_data};
    ports.axi = {axi_awvalid, axi_awid, axi_awaddr, axi_wvalid, axi_wdata, axi_wlast, axi_bready,
                 axi_arvalid, axi_arid, axi_araddr, axi_rready};
    ports.stage = {stage_freeze, stage_done, stage_error};
    ports.state_bus = {state_in_ready, state_out_valid, state_out_data, state_out_last};
    ports.binning_bus = {bin_in_ready, bin_out_valid, bin_out_data, bin_out_last};
    ports.apb = {apb_prdata, apb_pready, apb_pslverr, apb_irq};
    return ports;
  endfunction

  function automatic string changed_ports(port_snapshot_t old_ports, port_snapshot_t new_ports);
    string names;
    names = "";
    if (old_ports.tile_buffer != new_ports.tile_buffer) names = {names, " tile buffer"};
    if (old_ports.axi != new_ports.axi) names = {names, " AXI"};
    if (old_ports.stage != new_ports.stage) names = {names, " stage"};
    if (old_ports.state_bus != new_ports.state_bus) names = {names, " state bus"};
    if (old_ports.binning_bus != new_ports.binning_bus) names = {names, " binning bus"};
    if (old_ports.apb != new_ports.apb) names = {names, " APB"};
    return names;
  endfunction

  // scan_en changes with scan_clk held low for two periods on each side
  task automatic change_scan_en(bit level);
    port_snapshot_t old_ports;
    scan_clk_stopped = 1;
    #(2.0 * period_ns);
    old_ports = snapshot();
    scan_en = level;
    #(2.0 * period_ns);
    check(snapshot() == old_ports, $sformatf("outputs changed when scan_en went to %0d:%s", level, changed_ports(old_ports, snapshot())));
    scan_clk_stopped = 0;
  endtask

  // Every group root must hand its flops a rising scan_clk edge in shift. The RTL has no chains,
  // so the functional flops keep running there, and group 3 is seen through slice 3 of the
  // stager's write port register (tbuf_wr_data[511:384]) while it drains the skid FIFO.
  localparam int SHIFT_CYCLES = 32;

  task automatic check_shift();
    port_snapshot_t after_rise;
    port_snapshot_t after_fall;
    logic [127:0] slice_before;
    int slice_changes;

    // park the drain with the skid FIFO full
    restore_prepare(CASE_SMALL, BASE_E, 0, RESULT_OK);
    u_tile_buffer.hold_line = '{{4'd0, 8'd100}};
    u_tile_buffer.hold_offers = '{1000000};
    pulse(0, 1);
    for (int i = 0; i < 5000 && u_tile_buffer.line_hold_cycles < 16; i++) @(negedge core_clk);
    check(u_tile_buffer.line_hold_cycles >= 16, "restore before the shift check: line 100 of slot 0 was not held");

    // only scan_clk runs from here, and tbuf_wr_ready stays high
    @(negedge core_clk);
    models_stopped = 1;
    u_tile_buffer.fixed_ready = 1;
    change_scan_en(1);

    slice_before = tbuf_wr_data[511:384];
    slice_changes = 0;
    repeat (SHIFT_CYCLES) begin
      @(posedge scan_clk);
      #1;
      after_rise = snapshot();
      if (tbuf_wr_data[511:384] != slice_before) slice_changes++;
      @(negedge scan_clk);
      #1;
      after_fall = snapshot();
      slice_before = tbuf_wr_data[511:384];
      check(after_fall == after_rise, $sformatf("outputs changed on a falling scan_clk edge in shift:%s",
                                                changed_ports(after_rise, after_fall)));
    end
    $display("shift: tbuf_wr_data[511:384] changed on %0d of %0d rising scan_clk edges", slice_changes, SHIFT_CYCLES);
    check(slice_changes > 0, "tbuf_wr_data[511:384] never changed in shift");
    change_scan_en(0);

    // both resets before the models see a clock again, since the restore was cut off
    core_rst_n = 0;
    presetn = 0;
    restore_active = 0;
    allow_freeze_rise = 0;
    u_state_sink.disarm();
    u_bin_sink.disarm();
    u_tile_buffer.write_slots = 0;
    u_tile_buffer.fixed_ready = -1;
    @(negedge scan_clk);
    models_stopped = 0;
    power_on_reset();
  endtask

  // capture mode, where the reset synchronizers are bypassed and scan_clk runs both domains
  task automatic run_capture();
    power_on_reset();
    stages_running();
    configure(BASE_E, 2);
    do_save(CASE_SMALL, BASE_E, RESULT_OK, "save in capture mode");
    do_restore(CASE_SMALL, BASE_E, 0, RESULT_OK, "restore in capture mode");
    check_shift();
  endtask

  task automatic run_sizes();
    power_on_reset();
    stages_running();
    configure(BASE_A, 1);
    do_save(CASE_SINGLE, BASE_A, RESULT_OK, "save of one slot and no words or entries");
    do_restore(CASE_SINGLE, BASE_A, 0, RESULT_OK, "restore of one slot and no words or entries");
    configure(BASE_B, 2);
    do_save(CASE_BINS_ONE, BASE_B, RESULT_OK, "save of 128 words and one entry");
    do_restore(CASE_BINS_ONE, BASE_B, 0, RESULT_OK, "restore of 128 words and one entry");
    configure(BASE_C, 3);
    do_save(CASE_BINS_FULL, BASE_C, RESULT_OK, "save of one word and 256 entries");
    do_restore(CASE_BINS_FULL, BASE_C, 0, RESULT_OK, "restore of one word and 256 entries");
    configure(BASE_D, 2);
    do_save(CASE_SMALL, BASE_D, RESULT_OK, "save of 100 words and 17 entries");
    do_restore(CASE_SMALL, BASE_D, 0, RESULT_OK, "restore of 100 words and 17 entries");
  endtask

  initial begin
    int seed;
    u_memory.write_round_trip = ROUND_TRIP;
    u_memory.read_round_trip = RESTORE_ROUND_TRIP;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": run_workload();
      "restore": run_restore();
      "save_stress": run_save_stress();
      "restore_stress": run_restore_stress();
      "core_reset_save": run_core_reset_save();
      "core_reset_restore": run_core_reset_restore();
      "apb_reset": run_apb_reset();
      "errors": run_errors();
      "control": run_control();
      "sizes": run_sizes();
      "capture": run_capture();
      "short_round_trip": run_short_round_trip();
      "restore_order": run_restore_order();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
