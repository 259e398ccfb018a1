// Shift-group clock root: core_clk in func, scan_clk in capture, the group's shift line tap in shift
module pss_clock_root (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic shift_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic test_clk;

  // shift or capture
  pss_clock_mux u_shift_mux (
    .clk0(scan_clk),
    .clk1(shift_clk),
    .select(scan_en),
    .clk_out(test_clk)
  );

  // test or functional
  pss_clock_mux u_mode_mux (
    .clk0(core_clk),
    .clk1(test_clk),
    .select(test_mode),
    .clk_out(clk_out)
  );

endmodule
