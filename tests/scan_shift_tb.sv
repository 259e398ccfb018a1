// Scan shift and capture through the stitched netlist in test mode
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam real PERIOD = 4.0;
  localparam real MIN_GROUP_STEP = 0.2;
  localparam int REPORT_LIMIT = 8;
  localparam int CHECKED_BITS = 256;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  `include "scan_chains.svh"

  // pseudo-random bit per chain, phase and index
  function automatic logic pattern_bit(input int chain, input int phase, input int index);
    logic [31:0] x;
    x = (chain + 1) * 32'h9E3779B9 ^ (phase + 1) * 32'h85EBCA6B ^ index * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  int shift_checked [2];
  int shift_errors [2];
  int unload_checked = 0;
  int unload_errors = 0;
  int unload_unknown = 0;
  bit misplaced_scan_en;
  string label = "";

  // edges and stagger of the four roots
  int scan_edges = 0;
  int root_edges [4];
  real last_scan_edge = 0.0;
  real root_delay_min [4];
  real root_delay_max [4];
  bit shifting = 1'b0;

  real last_scan_fall = 0.0;
  real last_root_fall [4];

  always @(posedge scan_clk) begin
    scan_edges++;
    last_scan_edge = $realtime;
  end

  always @(negedge scan_clk) last_scan_fall = $realtime;

  for (genvar root = 0; root < 4; root++) begin : g_root
    always @(posedge root_clk[root]) begin
      real delay;
      root_edges[root]++;
      delay = $realtime - last_scan_edge;
      if (shifting && scan_en === 1'b1) begin
        if (delay < root_delay_min[root]) root_delay_min[root] = delay;
        if (delay > root_delay_max[root]) root_delay_max[root] = delay;
      end
    end
    always @(negedge root_clk[root]) last_root_fall[root] = $realtime;
  end

  // Time from each root's last falling edge to a scan_en change
  always @(scan_en) begin
    $display("%s scan_en %s %.3f ns after the last fall of scan_clk, %.3f, %.3f, %.3f and %.3f ns after roots 0 to 3",
             label, scan_en ? "rises" : "falls", $realtime - last_scan_fall, $realtime - last_root_fall[0],
             $realtime - last_root_fall[1], $realtime - last_root_fall[2], $realtime - last_root_fall[3]);
  end

  // macros disabled and clock gates open while shifting
  int macro_errors = 0;
  int gate_errors = 0;
  int samples = 0;

  initial begin
    #0.037;
    forever begin
      #0.1;
      if (shifting) begin
        samples++;
        if (macro_enable !== '0) begin
          macro_errors++;
          if (macro_errors <= REPORT_LIMIT) $display("FAIL %0t ps: macro ce_in %b while shifting", $time, macro_enable);
        end
        if (gate_out !== gate_clk) begin
          gate_errors++;
          if (gate_errors <= REPORT_LIMIT) $display("FAIL %0t ps: clock gates closed %b", $time, gate_out ^ gate_clk);
        end
      end
    end
  end

  // Strobe before each edge, then drive the next bit. Phase 0 loads the chains,
  // phase 1 unloads the capture and checks the bits that follow it.
  logic [FLOPS-1:0] captured;

  task automatic check_strobe(input int phase, input int index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic expected;
      length = chain_length(chain);
      if (index >= length) begin
        expected = pattern_bit(chain, phase, index - length) ^ CHAIN_INVERT[chain];
        shift_checked[phase]++;
        if (scan_out[chain] !== expected) begin
          shift_errors[phase]++;
          if (shift_errors[phase] <= REPORT_LIMIT)
            $display("FAIL shift %0d chain %0d bit %0d: scan_out %b, expected %b", phase, chain, index - length,
                     scan_out[chain], expected);
        end
      end else if (phase == 1) begin
        int flop;
        flop = chain_first(chain) + length - 1 - index;
        expected = captured[flop] ^ OUT_INVERT[flop];
        unload_checked++;
        if (expected === 1'bx) unload_unknown++;
        if (scan_out[chain] !== expected) begin
          unload_errors++;
          if (unload_errors <= REPORT_LIMIT)
            $display("FAIL unload chain %0d position %0d: scan_out %b, captured %b", chain, length - 1 - index,
                     scan_out[chain], expected);
        end
      end
    end
  endtask

  task automatic shift(input int phase, input int cycles);
    shifting = 1'b1;
    for (int index = 0; index <= cycles; index++) begin
      check_strobe(phase, index);
      if (index % 500 == 0) begin
        $display("%s shift %0d: cycle %0d of %0d at %0t ps", label, phase, index, cycles, $time);
        $fflush();
      end
      if (index == cycles) break;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, phase, index);
      #(PERIOD / 8);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      #(PERIOD * 3 / 8);
    end
    shifting = 1'b0;
  endtask

  // scan_en changes exactly one period after the last fall of scan_clk, in
  // both directions. The shift loop already waits 3/8 of a period after it.
  task automatic capture();
    #(PERIOD * 5 / 8);
    scan_en = 1'b0;
    #(PERIOD);
    scan_clk = 1'b1;
    #(PERIOD / 2);
    scan_clk = 1'b0;
    #(PERIOD / 16);
    read_flops(captured);
    if (misplaced_scan_en) begin
      // With +misplaced_scan_en the rule is broken on purpose. scan_en rises 2.5 ns after the
      // capture edge, while the delayed copies of the capture pulse are still high.
      #(PERIOD / 16);
      scan_en = 1'b1;
      #(PERIOD * 7 / 8);
    end else begin
      #(PERIOD * 15 / 16);
      scan_en = 1'b1;
    end
    #(PERIOD);
  endtask

  initial begin
    int cycles;
    bit failed;
    void'($value$plusargs("label=%s", label));
    misplaced_scan_en = $test$plusargs("misplaced_scan_en");
    for (int root = 0; root < 4; root++) begin
      root_delay_min[root] = 1.0e9;
      root_delay_max[root] = -1.0;
    end
    cycles = MAX_LENGTH + CHECKED_BITS;

    #(2 * PERIOD);
    shift(0, cycles);
    capture();
    shift(1, cycles);
    #(PERIOD);

    // results
    failed = 1'b0;
    if (shift_errors[0] == 0 && shift_checked[0] >= CHAINS * CHECKED_BITS)
      $display("PASS %s shift: %0d bits at scan_out exact", label, shift_checked[0]);
    else begin
      $display("FAIL %s shift: %0d of %0d bits wrong", label, shift_errors[0], shift_checked[0]);
      failed = 1'b1;
    end
    if (shift_errors[1] == 0 && shift_checked[1] >= CHAINS * CHECKED_BITS)
      $display("PASS %s shift after capture: %0d bits at scan_out exact", label, shift_checked[1]);
    else begin
      $display("FAIL %s shift after capture: %0d of %0d bits wrong", label, shift_errors[1], shift_checked[1]);
      failed = 1'b1;
    end
    if (unload_errors == 0 && unload_checked == FLOPS)
      $display("PASS %s capture unload: %0d flops as captured (%0d unknown in both)", label, unload_checked, unload_unknown);
    else begin
      $display("FAIL %s capture unload: %0d of %0d flops differ from the captured state", label, unload_errors, unload_checked);
      failed = 1'b1;
    end
    begin
      bit extra_edges;
      extra_edges = 1'b0;
      for (int root = 0; root < 4; root++) begin
        if (root_edges[root] != scan_edges) begin
          $display("FAIL %s root %0d: %0d rising edges for %0d on scan_clk", label, root, root_edges[root], scan_edges);
          extra_edges = 1'b1;
        end
      end
      if (extra_edges)
        failed = 1'b1;
      else
        $display("PASS %s root edges: %0d on every root, as on scan_clk", label, scan_edges);
    end
    $display("%s shift delay of roots 0 to 3: %.3f to %.3f, %.3f to %.3f, %.3f to %.3f, %.3f to %.3f ns", label,
             root_delay_min[0], root_delay_max[0], root_delay_min[1], root_delay_max[1],
             root_delay_min[2], root_delay_max[2], root_delay_min[3], root_delay_max[3]);
    begin
      bit staggered;
      staggered = 1'b1;
      for (int root = 1; root < 4; root++)
        if (root_delay_min[root] - root_delay_max[root - 1] < MIN_GROUP_STEP - 1.0e-6) staggered = 1'b0;
      if (staggered)
        $display("PASS %s stagger: groups at least %.0f ps apart", label, MIN_GROUP_STEP * 1000);
      else begin
        $display("FAIL %s stagger: groups less than %.0f ps apart in shift", label, MIN_GROUP_STEP * 1000);
        failed = 1'b1;
      end
    end
    if (macro_errors == 0 && samples > 0)
      $display("PASS %s macros: ce_in low on all %0d macros in %0d samples", label, MACROS, samples);
    else begin
      $display("FAIL %s macros: ce_in high or unknown in %0d of %0d samples", label, macro_errors, samples);
      failed = 1'b1;
    end
    if (gate_errors == 0 && samples > 0)
      $display("PASS %s clock gates: all %0d pass the clock in %0d samples", label, GATES, samples);
    else begin
      $display("FAIL %s clock gates: a gate blocked the clock in %0d of %0d samples", label, gate_errors, samples);
      failed = 1'b1;
    end
    $display("%s done: %s", label, failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
