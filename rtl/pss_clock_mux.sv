// Two-input clock mux from kit cells, clk_out = select ? clk1 : clk0
module pss_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Not glitch-free, so select may change only while both clocks are low.

  (* keep = "true", dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  (* keep = "true", dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk1),
    .A2(select),
    .B1(clk0),
    .B2(select_n),
    .Y(clk_out)
  );

endmodule
