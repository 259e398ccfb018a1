// APB register file on pclk, with the register-file side of the configuration, command and
// status handshakes to the core. Reads are decoded combinationally in the access phase so an
// access in the first cycle after reset returns current data. Status registers are copies of
// the snapshot the core sends, and the interrupt bits follow its event and reject numbers.
module pss_apb_regs
  import pss_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // APB slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // configuration handshake
  input  logic         cfg_req_sync,
  output logic         cfg_ack,
  output logic [57:0]  cfg_snapshot,

  // command handshake
  output logic         cmd_req,
  output logic         cmd_release,
  input  logic         cmd_ack_sync,

  // status handshake
  input  logic         st_req_sync,
  output logic         st_ack,
  input  logic [96:0]  st_snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h5A50_0100;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_IMAGE_BASE_LO = 10'h002;
  localparam logic [9:0] ADDR_IMAGE_BASE_HI = 10'h003;
  localparam logic [9:0] ADDR_SLOT_COUNT = 10'h004;
  localparam logic [9:0] ADDR_DRAIN_TIMEOUT = 10'h005;
  localparam logic [9:0] ADDR_COMMAND = 10'h006;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_ERROR_ADDR_LO = 10'h009;
  localparam logic [9:0] ADDR_ERROR_ADDR_HI = 10'h00A;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h00B;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00C;
  localparam logic [9:0] ADDR_SAVE_COUNT = 10'h00D;
  localparam logic [9:0] ADDR_RESTORE_COUNT = 10'h00E;

  // access decode
  logic [9:0] word_addr;
  logic access;
  logic write_access;
  logic mapped;

  assign word_addr = apb_paddr[11:2];
  assign access = apb_psel & apb_penable;
  assign write_access = access & apb_pwrite;

  always_comb begin
    unique case (word_addr)
      ADDR_ID,
      ADDR_CONTROL,
      ADDR_IMAGE_BASE_LO,
      ADDR_IMAGE_BASE_HI,
      ADDR_SLOT_COUNT,
      ADDR_DRAIN_TIMEOUT,
      ADDR_COMMAND,
      ADDR_STATUS,
      ADDR_ERROR_ADDR_LO,
      ADDR_ERROR_ADDR_HI,
      ADDR_IRQ_STATUS,
      ADDR_IRQ_ENABLE,
      ADDR_SAVE_COUNT,
      ADDR_RESTORE_COUNT: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // configuration registers
  logic enable_q;
  logic [39:12] image_base_q;
  logic [4:0] slot_count_q;
  logic [23:0] drain_timeout_q;
  logic [2:0] irq_enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      image_base_q <= '0;
      slot_count_q <= 5'd1;
      drain_timeout_q <= 24'h01_0000;
      irq_enable_q <= '0;
    end else if (write_access) begin
      if (word_addr == ADDR_CONTROL) begin
        enable_q <= apb_pwdata[0];
      end
      if (word_addr == ADDR_IMAGE_BASE_LO) begin
        image_base_q[31:12] <= apb_pwdata[31:12];
      end
      if (word_addr == ADDR_IMAGE_BASE_HI) begin
        image_base_q[39:32] <= apb_pwdata[7:0];
      end
      if (word_addr == ADDR_SLOT_COUNT) begin
        slot_count_q <= apb_pwdata[4:0];
      end
      if (word_addr == ADDR_DRAIN_TIMEOUT) begin
        drain_timeout_q <= apb_pwdata[23:0];
      end
      if (word_addr == ADDR_IRQ_ENABLE) begin
        irq_enable_q <= apb_pwdata[2:0];
      end
    end
  end

  // configuration handshake, register side
  logic cfg_ack_q;
  logic [57:0] cfg_snapshot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack_q <= 1'b0;
    end else if (cfg_req_sync && !cfg_ack_q) begin
      cfg_ack_q <= 1'b1;
    end else if (!cfg_req_sync) begin
      cfg_ack_q <= 1'b0;
    end
  end

  // The core samples the snapshot without a synchronizer while the acknowledge is high, so the
  // snapshot has no reset: an APB reset in that window must not change it under the core.
  always_ff @(posedge clk) begin
    if (!rst && cfg_req_sync && !cfg_ack_q) begin
      cfg_snapshot_q <= {enable_q, image_base_q, slot_count_q, drain_timeout_q};
    end
  end

  // command handshake, register side
  logic cmd_req_q;
  logic cmd_release_q;
  logic command_pending;

  assign command_pending = cmd_req_q | cmd_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_req_q <= 1'b0;
      cmd_release_q <= 1'b0;
    end else if (write_access && (word_addr == ADDR_COMMAND) && apb_pwdata[0] && !command_pending) begin
      cmd_req_q <= 1'b1;
      cmd_release_q <= 1'b1;
    end else if (cmd_req_q && cmd_ack_sync) begin
      cmd_req_q <= 1'b0;
    end
  end

  // status handshake, register side
  logic st_ack_q;
  logic st_capture;
  logic [96:0] status_q;
  logic status_valid_q;

  assign st_capture = st_req_sync & ~st_ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_ack_q <= 1'b0;
      status_q <= '0;
      status_valid_q <= 1'b0;
    end else if (st_capture) begin
      st_ack_q <= 1'b1;
      status_q <= st_snapshot;
      status_valid_q <= 1'b1;
    end else if (!st_req_sync) begin
      st_ack_q <= 1'b0;
    end
  end

  // status snapshot fields
  logic status_busy;
  logic status_frozen;
  logic status_error;
  logic [1:0] status_last_op;
  logic [3:0] status_result;
  logic [39:0] status_error_addr;
  logic [15:0] status_save_count;
  logic [15:0] status_restore_count;
  logic [7:0] status_event_seq;
  logic [7:0] status_reject_seq;
  logic [3:0] snapshot_result;
  logic [7:0] snapshot_event_seq;
  logic [7:0] snapshot_reject_seq;

  assign status_busy = status_q[0];
  assign status_frozen = status_q[1];
  assign status_error = status_q[2];
  assign status_last_op = status_q[4:3];
  assign status_result = status_q[8:5];
  assign status_error_addr = status_q[48:9];
  assign status_save_count = status_q[64:49];
  assign status_restore_count = status_q[80:65];
  assign status_event_seq = status_q[88:81];
  assign status_reject_seq = status_q[96:89];
  assign snapshot_result = st_snapshot[8:5];
  assign snapshot_event_seq = st_snapshot[88:81];
  assign snapshot_reject_seq = st_snapshot[96:89];

  // interrupt status
  logic [2:0] irq_status_q;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;
  logic new_event;
  logic new_reject;

  // After a reset of this side alone the first snapshot only primes the sequence numbers,
  // because the core keeps counting through it and would otherwise raise a stale interrupt.
  assign new_event = st_capture & status_valid_q & (snapshot_event_seq != status_event_seq);
  assign new_reject = st_capture & status_valid_q & (snapshot_reject_seq != status_reject_seq);

  assign irq_set[0] = new_event;
  assign irq_set[1] = new_event & (snapshot_result != RESULT_OK);
  assign irq_set[2] = new_reject;
  assign irq_clear = (write_access && (word_addr == ADDR_IRQ_STATUS)) ? apb_pwdata[2:0] : 3'd0;

  // set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    unique case (word_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CONTROL: read_data = {31'd0, enable_q};
      ADDR_IMAGE_BASE_LO: read_data = {image_base_q[31:12], 12'd0};
      ADDR_IMAGE_BASE_HI: read_data = {24'd0, image_base_q[39:32]};
      ADDR_SLOT_COUNT: read_data = {27'd0, slot_count_q};
      ADDR_DRAIN_TIMEOUT: read_data = {8'd0, drain_timeout_q};
      ADDR_STATUS: read_data = {20'd0, status_result, 2'd0, status_last_op, command_pending, status_error, status_frozen, status_busy};
      ADDR_ERROR_ADDR_LO: read_data = status_error_addr[31:0];
      ADDR_ERROR_ADDR_HI: read_data = {24'd0, status_error_addr[39:32]};
      ADDR_IRQ_STATUS: read_data = {29'd0, irq_status_q};
      ADDR_IRQ_ENABLE: read_data = {29'd0, irq_enable_q};
      ADDR_SAVE_COUNT: read_data = {16'd0, status_save_count};
      ADDR_RESTORE_COUNT: read_data = {16'd0, status_restore_count};
      default: read_data = '0;
    endcase
  end

  // outputs
  assign apb_prdata = (apb_psel & ~apb_pwrite) ? read_data : 32'd0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = access & ~mapped;
  assign apb_irq = |(irq_status_q & irq_enable_q);
  assign cfg_ack = cfg_ack_q;
  assign cfg_snapshot = cfg_snapshot_q;
  assign cmd_req = cmd_req_q;
  assign cmd_release = cmd_release_q;
  assign st_ack = st_ack_q;

endmodule
