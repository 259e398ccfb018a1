// Shared constants of the preemption state streamer
package pss_pkg;

  // image layout
  localparam logic [31:0] HEADER_MAGIC = 32'h5353_505A;
  localparam logic [31:0] HEADER_VERSION = 32'h0000_0001;
  localparam logic [31:0] HEADER_VALID = 32'h5641_4C44;
  localparam int STATE_WORDS_MAX = 128;
  localparam int BIN_ENTRIES_MAX = 256;
  localparam int SLOTS_MAX = 16;
  localparam int LINES_PER_SLOT = 256;
  localparam int BEATS_PER_BURST = 4;
  localparam logic [39:0] STATE_OFFSET = 40'h100;
  localparam logic [39:0] BIN_OFFSET = 40'h500;

  // sections, as kept in the write tracker
  typedef enum logic [1:0] {
    SECTION_HEADER = 2'd0,
    SECTION_STATE = 2'd1,
    SECTION_BIN = 2'd2,
    SECTION_TILE = 2'd3
  } section_t;

  // operation results, as seen in STATUS.RESULT
  typedef enum logic [3:0] {
    RESULT_OK = 4'd0,
    RESULT_REJECTED = 4'd1,
    RESULT_NO_CONFIG = 4'd2,
    RESULT_BAD_SLOT_COUNT = 4'd3,
    RESULT_TOKEN_ORDER = 4'd4,
    RESULT_DRAIN_TIMEOUT = 4'd5,
    RESULT_OVERFLOW = 4'd6,
    RESULT_AXI_ERROR = 4'd7,
    RESULT_BAD_HEADER = 4'd8,
    RESULT_CRC_MISMATCH = 4'd9,
    RESULT_RESET_ABORT = 4'd10
  } result_t;

  localparam logic [1:0] OP_SAVE = 2'd1;
  localparam logic [1:0] OP_RESTORE = 2'd2;

endpackage
