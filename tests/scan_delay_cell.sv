// Shift line delay cell for the shift simulation, in place of the kit's zero-delay HB4xp67 model
`timescale 1ns / 1ps
module HB4xp67_ASAP7_75t_R (
  output Y,
  input  A
);

  integer rise_ps = 97;
  integer fall_ps = 137;
  logic delayed = 1'b0;

  initial begin
    void'($value$plusargs("delay_rise_ps=%d", rise_ps));
    void'($value$plusargs("delay_fall_ps=%d", fall_ps));
  end

  always @(A) begin
    if (A === 1'b1) delayed <= #(rise_ps / 1000.0) A;
    else delayed <= #(fall_ps / 1000.0) A;
  end

  assign Y = delayed;

endmodule
