// Staging slices and clock gates cut out, since they hold only data
(* blackbox *)
module pss_stage_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         a_ce,
  input  logic         a_we,
  input  logic [7:0]   a_addr,
  input  logic         b_ce,
  input  logic         b_we,
  input  logic [7:0]   b_addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);
endmodule

(* blackbox *)
module pss_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
endmodule
