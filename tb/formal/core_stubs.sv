// Clock roots, APB register file and capture units replaced for the whole-top harness
module pss_shift_line #(
  parameter int STEP_STAGES = 9,
  parameter int STEPS = 3
) (
  input  logic           scan_clk,
  output logic [STEPS:0] tap
);
  assign tap = {(STEPS + 1){scan_clk}};
endmodule

module pss_clock_root (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic shift_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);
  assign clk_out = core_clk;
endmodule

module pss_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);
  assign clk_out = select ? clk1 : clk0;
endmodule

(* blackbox *)
module pss_apb_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  input  logic         cfg_req_sync,
  output logic         cfg_ack,
  output logic [57:0]  cfg_snapshot,
  output logic         cmd_req,
  output logic         cmd_release,
  input  logic         cmd_ack_sync,
  input  logic         st_req_sync,
  output logic         st_ack,
  input  logic [96:0]  st_snapshot
);
endmodule

(* blackbox *)
module pss_state_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         capture_start,
  input  logic         state_in_valid,
  output logic         state_in_ready,
  input  logic [63:0]  state_in_data,
  input  logic         state_in_last,
  output logic         sv_state_valid,
  input  logic         sv_state_ready,
  output logic [511:0] sv_state_data,
  output logic [7:0]   sv_state_count,
  output logic         sv_state_received,
  output logic         sv_state_overflow,
  input  logic         rs_start,
  input  logic [7:0]   rs_state_count,
  input  logic         rs_state_valid,
  output logic         rs_state_ready,
  input  logic [3:0]   rs_state_index,
  input  logic [511:0] rs_state_data,
  output logic         state_out_valid,
  input  logic         state_out_ready,
  output logic [63:0]  state_out_data,
  output logic         state_out_last,
  output logic         rs_state_done
);
endmodule

(* blackbox *)
module pss_bin_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         capture_start,
  input  logic         bin_in_valid,
  output logic         bin_in_ready,
  input  logic [127:0] bin_in_data,
  input  logic         bin_in_last,
  output logic         sv_bin_valid,
  input  logic         sv_bin_ready,
  output logic [511:0] sv_bin_data,
  output logic [8:0]   sv_bin_count,
  output logic         sv_bin_received,
  output logic         sv_bin_overflow,
  input  logic         rs_start,
  input  logic [8:0]   rs_bin_count,
  input  logic [1:0]   rs_bin_valid,
  input  logic [5:0]   rs_bin_line,
  input  logic [511:0] rs_bin_data,
  output logic         bin_out_valid,
  input  logic         bin_out_ready,
  output logic [127:0] bin_out_data,
  output logic         bin_out_last,
  output logic         rs_bin_done
);
endmodule
