// Root delay cell for the shift simulation, in place of the kit's zero-delay HB4xp67 model
`timescale 1ns / 1ps
module HB4xp67_ASAP7_75t_R (
  output Y,
  input  A
);

  integer delay_ps = 88;
  logic delayed = 1'b0;

  initial void'($value$plusargs("delay_cell_ps=%d", delay_ps));

  always @(A) delayed <= #(delay_ps / 1000.0) A;

  assign Y = delayed;

endmodule
