// Two-tap CRPR check: one shared delay line, two roots on taps after cells 9 and 18
module tap_crpr (
  input  scan_clk,
  input  select,
  input  scan_in,
  input  scan_en,
  output scan_out
);

  wire root_clk;
  wire [18:0] line;
  wire [1:0] group_clk;
  wire launch_qn, latch_q;

  BUFx16f_ASAP7_75t_R u_root_buffer (.A(scan_clk), .Y(root_clk));
  assign line[0] = root_clk;

  HB4xp67_ASAP7_75t_R u_line_1 (.A(line[0]), .Y(line[1]));
  HB4xp67_ASAP7_75t_R u_line_2 (.A(line[1]), .Y(line[2]));
  HB4xp67_ASAP7_75t_R u_line_3 (.A(line[2]), .Y(line[3]));
  HB4xp67_ASAP7_75t_R u_line_4 (.A(line[3]), .Y(line[4]));
  HB4xp67_ASAP7_75t_R u_line_5 (.A(line[4]), .Y(line[5]));
  HB4xp67_ASAP7_75t_R u_line_6 (.A(line[5]), .Y(line[6]));
  HB4xp67_ASAP7_75t_R u_line_7 (.A(line[6]), .Y(line[7]));
  HB4xp67_ASAP7_75t_R u_line_8 (.A(line[7]), .Y(line[8]));
  HB4xp67_ASAP7_75t_R u_line_9 (.A(line[8]), .Y(line[9]));
  HB4xp67_ASAP7_75t_R u_line_10 (.A(line[9]), .Y(line[10]));
  HB4xp67_ASAP7_75t_R u_line_11 (.A(line[10]), .Y(line[11]));
  HB4xp67_ASAP7_75t_R u_line_12 (.A(line[11]), .Y(line[12]));
  HB4xp67_ASAP7_75t_R u_line_13 (.A(line[12]), .Y(line[13]));
  HB4xp67_ASAP7_75t_R u_line_14 (.A(line[13]), .Y(line[14]));
  HB4xp67_ASAP7_75t_R u_line_15 (.A(line[14]), .Y(line[15]));
  HB4xp67_ASAP7_75t_R u_line_16 (.A(line[15]), .Y(line[16]));
  HB4xp67_ASAP7_75t_R u_line_17 (.A(line[16]), .Y(line[17]));
  HB4xp67_ASAP7_75t_R u_line_18 (.A(line[17]), .Y(line[18]));

  AO22x2_ASAP7_75t_R u_root_0 (.A1(line[9]), .A2(select), .B1(root_clk), .B2(1'b0), .Y(group_clk[0]));
  AO22x2_ASAP7_75t_R u_root_1 (.A1(line[18]), .A2(select), .B1(root_clk), .B2(1'b0), .Y(group_clk[1]));

  SDFHx1_ASAP7_75t_R u_launch (.CLK(group_clk[0]), .D(1'b0), .SE(scan_en), .SI(scan_in), .QN(launch_qn));
  DLLx1_ASAP7_75t_R u_latch (.CLK(group_clk[0]), .D(launch_qn), .Q(latch_q));
  SDFHx1_ASAP7_75t_R u_capture (.CLK(group_clk[1]), .D(launch_qn), .SE(scan_en), .SI(latch_q), .QN(scan_out));

endmodule
