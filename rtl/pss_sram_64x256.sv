// Binning SRAM wrapper, 64 words of 256 bits
module pss_sram_64x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd_data,
  output logic         rd_valid
);

  logic         ce_q;
  logic         we_q;
  logic [5:0]   addr_q;
  logic [255:0] wd_q;
  logic         input_clk;

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
      rd_valid <= ce_q & ~we_q;
    end
  end

  pss_clock_gate u_input_gate (
    .clk(clk),
    .enable(ce),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    addr_q <= addr;
    wd_q <= wd;
  end

  // The macro is disabled while scan chains shift, because ce_q then carries shift data.
  fakeram7_64x256 u_macro (
    .rd_out(rd_data),
    .addr_in(addr_q),
    .we_in(we_q),
    .wd_in(wd_q),
    .clk(clk),
    .ce_in(ce_q & ~scan_en)
  );

endmodule
