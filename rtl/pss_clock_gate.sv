// Integrated clock gate, test enable on scan_en
module pss_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  (* keep = "true", dont_touch = "true" *)
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
