// Shift-group clock root: core_clk in func, scan_clk in capture, delayed scan_clk in shift
module pss_clock_root #(
  parameter int DELAY_STAGES = 0
) (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic [DELAY_STAGES:0] delay_tap;
  logic test_clk;

  // shift delay line
  assign delay_tap[0] = scan_clk;

  for (genvar stage = 0; stage < DELAY_STAGES; stage++) begin : delay_line
    (* keep = "true", dont_touch = "true" *)
    HB4xp67_ASAP7_75t_R u_delay_cell (
      .A(delay_tap[stage]),
      .Y(delay_tap[stage+1])
    );
  end

  // shift or capture
  pss_clock_mux u_shift_mux (
    .clk0(scan_clk),
    .clk1(delay_tap[DELAY_STAGES]),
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
