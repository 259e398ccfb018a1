// Shift-mode delay line shared by the group roots
//
// One serial line of HB4xp67 cells delays scan_clk for the shift-group roots.
// Tap 0 is scan_clk itself and tap k the output of cell k * STEP_STAGES, so
// the clock paths of adjacent groups share the line up to the earlier tap and
// only one step lies between them.
module pss_shift_line #(
  parameter int STEP_STAGES = 9,
  parameter int STEPS = 3
) (
  input  logic             scan_clk,
  output logic [STEPS:0]   tap
);

  localparam int STAGES = STEPS * STEP_STAGES;

  logic [STAGES:0] delay_tap;

  assign delay_tap[0] = scan_clk;

  for (genvar stage = 0; stage < STAGES; stage++) begin : delay_line
    (* keep = "true", dont_touch = "true" *)
    HB4xp67_ASAP7_75t_R u_delay_cell (
      .A(delay_tap[stage]),
      .Y(delay_tap[stage+1])
    );
  end

  for (genvar step = 0; step <= STEPS; step++) begin : taps
    assign tap[step] = delay_tap[step * STEP_STAGES];
  end

endmodule
