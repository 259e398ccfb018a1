// Test patterns, image layout and CRC for the testbench
`timescale 1ns/1ps
package pss_tb_pkg;

  localparam logic [31:0] MAGIC = 32'h5353_505A;
  localparam logic [31:0] VERSION = 32'h0000_0001;
  localparam logic [31:0] VALID_WORD = 32'h5641_4C44;
  localparam logic [31:0] ID_VALUE = 32'h5A50_0100;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_BASE_LO = 12'h008;
  localparam logic [11:0] REG_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_SLOT_COUNT = 12'h010;
  localparam logic [11:0] REG_DRAIN_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_COMMAND = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_ERROR_ADDR_LO = 12'h024;
  localparam logic [11:0] REG_ERROR_ADDR_HI = 12'h028;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h02C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h030;
  localparam logic [11:0] REG_SAVE_COUNT = 12'h034;
  localparam logic [11:0] REG_RESTORE_COUNT = 12'h038;

  // result codes
  localparam int RESULT_OK = 0;
  localparam int RESULT_REJECTED = 1;
  localparam int RESULT_NO_CONFIG = 2;
  localparam int RESULT_BAD_SLOT_COUNT = 3;
  localparam int RESULT_TOKEN_ORDER = 4;
  localparam int RESULT_DRAIN_TIMEOUT = 5;
  localparam int RESULT_OVERFLOW = 6;
  localparam int RESULT_AXI_ERROR = 7;
  localparam int RESULT_BAD_HEADER = 8;
  localparam int RESULT_CRC_MISMATCH = 9;
  localparam int RESULT_RESET_ABORT = 10;

  localparam int OP_SAVE = 1;
  localparam int OP_RESTORE = 2;

  // cases
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_SINGLE = 1;
  localparam int CASE_SMALL = 2;
  localparam int CASE_BINS_FULL = 3;
  localparam int CASE_BINS_ONE = 4;
  localparam int CASE_BINS_SIXTEEN = 5;

  function automatic string case_name(int index);
    /*verilator no_inline_task*/
    case (index)
      CASE_WORKLOAD: return "workload";
      CASE_SINGLE: return "single";
      CASE_SMALL: return "small";
      CASE_BINS_FULL: return "bins_full";
      CASE_BINS_ONE: return "bins_one";
      default: return "bins_sixteen";
    endcase
  endfunction

  function automatic int case_context(int index);
    return index + 1;
  endfunction

  function automatic int case_slots(int index);
    case (index)
      CASE_WORKLOAD: return 16;
      CASE_SINGLE: return 1;
      CASE_SMALL: return 2;
      CASE_BINS_FULL: return 3;
      CASE_BINS_ONE: return 2;
      default: return 4;
    endcase
  endfunction

  function automatic int case_words(int index);
    case (index)
      CASE_WORKLOAD: return 128;
      CASE_SINGLE: return 0;
      CASE_SMALL: return 100;
      CASE_BINS_FULL: return 1;
      CASE_BINS_ONE: return 128;
      default: return 64;
    endcase
  endfunction

  function automatic int case_entries(int index);
    case (index)
      CASE_WORKLOAD: return 200;
      CASE_SINGLE: return 0;
      CASE_SMALL: return 17;
      CASE_BINS_FULL: return 256;
      CASE_BINS_ONE: return 1;
      default: return 16;
    endcase
  endfunction

  // patterns
  // The functions below are compiled out of line because the testbench calls them from many places.
  function automatic logic [63:0] splitmix64(logic [63:0] x);
    /*verilator no_inline_task*/
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] tile_line(int context_id, int slot, int line);
    /*verilator no_inline_task*/
    logic [511:0] data;
    for (int w = 0; w < 8; w++) begin
      data[64*w +: 64] = splitmix64((64'd1 << 56) | (64'(context_id) << 48) | (64'(slot) << 32) | (64'(line) << 16) | 64'(w));
    end
    return data;
  endfunction

  function automatic logic [63:0] state_word(int context_id, int index);
    /*verilator no_inline_task*/
    return splitmix64((64'd2 << 56) | (64'(context_id) << 48) | 64'(index));
  endfunction

  function automatic logic [127:0] bin_entry(int context_id, int index);
    /*verilator no_inline_task*/
    logic [127:0] entry;
    entry[63:0] = splitmix64((64'd3 << 56) | (64'(context_id) << 48) | 64'(2 * index));
    entry[127:64] = splitmix64((64'd3 << 56) | (64'(context_id) << 48) | 64'(2 * index + 1));
    return entry;
  endfunction

  // image layout
  function automatic int bin_bursts(int entries);
    return (entries + 15) / 16;
  endfunction

  function automatic logic [511:0] state_beat(int context_id, int words, int beat);
    /*verilator no_inline_task*/
    logic [511:0] data;
    data = '0;
    for (int k = 0; k < 8; k++) begin
      if (8 * beat + k < words) begin
        data[64*k +: 64] = state_word(context_id, 8 * beat + k);
      end
    end
    return data;
  endfunction

  function automatic logic [511:0] bin_line(int context_id, int entries, int line);
    /*verilator no_inline_task*/
    logic [511:0] data;
    data = '0;
    for (int k = 0; k < 4; k++) begin
      if (4 * line + k < entries) begin
        data[128*k +: 128] = bin_entry(context_id, 4 * line + k);
      end
    end
    return data;
  endfunction

  function automatic logic [39:0] slot_offset(int entries, int slot);
    /*verilator no_inline_task*/
    return 40'h500 + 40'(256 * bin_bursts(entries)) + 40'(16384 * slot);
  endfunction

  // CRC-32 (IEEE 802.3, reflected), register form without the final inversion
  function automatic logic [31:0] crc_line(logic [31:0] crc, logic [511:0] data);
    /*verilator no_inline_task*/
    logic [31:0] c;
    c = crc;
    for (int b = 0; b < 64; b++) begin
      c = c ^ {24'd0, data[8*b +: 8]};
      for (int k = 0; k < 8; k++) begin
        c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
      end
    end
    return c;
  endfunction

  function automatic logic [31:0] crc_state(int context_id, int words);
    /*verilator no_inline_task*/
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int b = 0; b < 16; b++) c = crc_line(c, state_beat(context_id, words, b));
    return ~c;
  endfunction

  function automatic logic [31:0] crc_bin(int context_id, int entries);
    /*verilator no_inline_task*/
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int l = 0; l < 4 * bin_bursts(entries); l++) c = crc_line(c, bin_line(context_id, entries, l));
    return ~c;
  endfunction

  function automatic logic [31:0] crc_slot(int context_id, int slot);
    /*verilator no_inline_task*/
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int l = 0; l < 256; l++) c = crc_line(c, tile_line(context_id, slot, l));
    return ~c;
  endfunction

endpackage
