// Functional models of the kit cells and SRAM macro in the RTL, for bench builds outside signoff
module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module HB4xp67_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = A;
endmodule

module INVx1_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

// The kit's own fakeram_256x128.v ORs the write data into the old word, so a slot written into a
// buffer for the second time reads back wrong. This model replaces the word, as the macro does.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer j;

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (j = 0; j < 256; j = j + 1)
          mem[j] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
