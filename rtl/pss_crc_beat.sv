// CRC-32 contribution of one 512-bit beat, split by 128-bit chunk
//
// Each chunk term is the chunk's share of the zero-initialised reflected CRC-32 of the whole beat
// (byte 0 in bits 7:0, least significant bit first), so the beat term is the XOR of all chunk terms.
// The XOR masks are built by constant functions, so every output bit is one balanced XOR reduction.
module pss_crc_beat #(
  parameter int BEAT_BITS = 512,
  parameter int CHUNK_BITS = 128
) (
  input  logic [BEAT_BITS-1:0] beat,
  output logic [32*(BEAT_BITS/CHUNK_BITS)-1:0] term
);

  localparam int CHUNKS = BEAT_BITS / CHUNK_BITS;
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  function automatic logic [31:0] zero_step(input logic [31:0] state);
    zero_step = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
  endfunction

  // column i is the state left by a single 1 in data bit i
  function automatic logic [32*BEAT_BITS-1:0] beat_columns();
    logic [31:0] column;
    column = POLY;
    for (int i = BEAT_BITS - 1; i >= 0; i--) begin
      beat_columns[32*i+:32] = column;
      column = zero_step(column);
    end
  endfunction

  function automatic logic [CHUNK_BITS-1:0] row_mask(input logic [32*BEAT_BITS-1:0] columns,
                                                     input int chunk, input int bit_index);
    for (int i = 0; i < CHUNK_BITS; i++) begin
      row_mask[i] = columns[32*(chunk*CHUNK_BITS+i)+bit_index];
    end
  endfunction

  localparam logic [32*BEAT_BITS-1:0] COLUMNS = beat_columns();

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      localparam logic [CHUNK_BITS-1:0] MASK = row_mask(COLUMNS, chunk, bit_index);
      assign term[32*chunk+bit_index] = ^(beat[chunk*CHUNK_BITS+:CHUNK_BITS] & MASK);
    end
  end

endmodule
