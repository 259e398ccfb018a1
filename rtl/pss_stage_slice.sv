// One 128-bit slice of the staging buffers: macros A and B and their bank mux register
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

  logic [127:0] a_rd_data;
  logic [127:0] b_rd_data;
  logic         a_rd_valid;
  logic         b_rd_valid;
  logic         mux_clk;

  // buffer A, even slots
  pss_sram_256x128 u_buffer_a (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(a_ce),
    .we(a_we),
    .addr(a_addr),
    .wd(wr_data),
    .rd_data(a_rd_data),
    .rd_valid(a_rd_valid)
  );

  // buffer B, odd slots
  pss_sram_256x128 u_buffer_b (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(b_ce),
    .we(b_we),
    .addr(b_addr),
    .wd(wr_data),
    .rd_data(b_rd_data),
    .rd_valid(b_rd_valid)
  );

  // bank mux register
  pss_clock_gate u_mux_gate (
    .clk(clk),
    .enable(a_rd_valid | b_rd_valid),
    .scan_en(scan_en),
    .gated_clk(mux_clk)
  );

  // Only one bank is read in any cycle, so the select is the read flag of bank A.
  always_ff @(posedge mux_clk) begin
    if (a_rd_valid) begin
      rd_data <= a_rd_data;
    end else begin
      rd_data <= b_rd_data;
    end
  end

endmodule
