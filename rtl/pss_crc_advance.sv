// CRC-32 state advanced over a run of zero bits (reflected, polynomial 0xEDB88320)
module pss_crc_advance #(
  parameter int SHIFT_BITS = 512
) (
  input  logic [31:0] state,
  output logic [31:0] advanced
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  function automatic logic [31:0] zero_step(input logic [31:0] value);
    zero_step = value[0] ? ((value >> 1) ^ POLY) : (value >> 1);
  endfunction

  // column j is where a single 1 in state bit j ends up
  function automatic logic [1023:0] advance_columns();
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = 32'h1 << j;
      for (int k = 0; k < SHIFT_BITS; k++) begin
        column = zero_step(column);
      end
      advance_columns[32*j+:32] = column;
    end
  endfunction

  function automatic logic [31:0] row_mask(input logic [1023:0] columns, input int bit_index);
    for (int j = 0; j < 32; j++) begin
      row_mask[j] = columns[32*j+bit_index];
    end
  endfunction

  localparam logic [1023:0] COLUMNS = advance_columns();

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    localparam logic [31:0] MASK = row_mask(COLUMNS, bit_index);
    assign advanced[bit_index] = ^(state & MASK);
  end

endmodule
