// Drain monitor and operation sequencer. A stage request first loads the configuration from the
// register file, then a save waits until the boundary token has passed all sixteen stages in order
// and every stage is idle, freezes them and hands the operation to the stream engine. A restore
// freezes at once and releases only when the engine reports success. The freeze, stage_error, the
// running flag and the status record are cleared only at power-on, so they survive a core reset.
module pss_drain_monitor
  import pss_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         power_on_rst,

  // stage side
  input  logic [15:0]  stage_idle,
  input  logic [15:0]  stage_token,
  input  logic         stage_save_req,
  input  logic         stage_restore_req,
  output logic [15:0]  stage_freeze,
  output logic         stage_done,
  output logic         stage_error,

  // configuration handshake
  output logic         cfg_req,
  input  logic         cfg_ack_sync,
  input  logic [57:0]  cfg_snapshot,

  // command handshake
  input  logic         cmd_req_sync,
  output logic         cmd_ack,
  input  logic         cmd_release,

  // status handshake
  output logic         st_req,
  input  logic         st_ack_sync,
  output logic [96:0]  st_snapshot,

  // stream engine
  output logic         op_start,
  output logic         op_restore,
  output logic [39:12] op_image_base,
  output logic [4:0]   op_slot_count,
  input  logic         op_end,
  input  logic [3:0]   op_result,
  input  logic [39:0]  op_error_addr,
  input  logic         axi_quiet,

  // capture units
  output logic         capture_start
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CONFIG,
    PHASE_CHECK,
    PHASE_DRAIN,
    PHASE_STREAM
  } phase_t;

  phase_t phase_q;
  phase_t phase_d;

  // stage input registers
  logic [15:0] idle_q;
  logic [15:0] token_q;
  logic save_req_q;
  logic restore_req_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= '0;
      token_q <= '0;
    end else begin
      idle_q <= stage_idle;
      token_q <= stage_token;
    end
  end

  // The request flops are cleared only at power-on, so a request that arrives during a core
  // reset is still seen and counted as rejected.
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      save_req_q <= 1'b0;
      restore_req_q <= 1'b0;
    end else begin
      save_req_q <= stage_save_req;
      restore_req_q <= stage_restore_req;
    end
  end

  // request acceptance
  logic ready_for_request;
  logic accept;
  logic collision;
  logic reject;

  assign ready_for_request = (phase_q == PHASE_IDLE) & axi_quiet & ~rst;
  assign accept = ready_for_request & (save_req_q ^ restore_req_q);
  assign collision = ready_for_request & save_req_q & restore_req_q;
  assign reject = (save_req_q | restore_req_q) & ~ready_for_request;

  // configuration handshake, core side
  logic cfg_req_q;
  logic [8:0] cfg_wait_q;
  logic cfg_capture;
  logic cfg_timeout;

  assign cfg_capture = (phase_q == PHASE_CONFIG) & cfg_req_q & cfg_ack_sync;
  assign cfg_timeout = (phase_q == PHASE_CONFIG) & cfg_wait_q[8] & ~cfg_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req_q <= 1'b0;
      cfg_wait_q <= '0;
    end else begin
      if (accept) begin
        cfg_wait_q <= '0;
      end else if (phase_q == PHASE_CONFIG) begin
        cfg_wait_q <= cfg_wait_q + 9'd1;
      end

      if (cfg_capture | cfg_timeout) begin
        cfg_req_q <= 1'b0;
      end else if ((phase_q == PHASE_CONFIG) & ~cfg_ack_sync) begin
        cfg_req_q <= 1'b1;
      end
    end
  end

  // configuration copy
  logic cfg_enable_q;
  logic [39:12] image_base_q;
  logic [4:0] slot_count_q;
  logic [23:0] drain_timeout_q;
  logic restore_op_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable_q <= 1'b0;
      image_base_q <= '0;
      slot_count_q <= '0;
      drain_timeout_q <= '0;
      restore_op_q <= 1'b0;
    end else begin
      if (cfg_capture) begin
        cfg_enable_q <= cfg_snapshot[57];
        image_base_q <= cfg_snapshot[56:29];
        slot_count_q <= cfg_snapshot[28:24];
        drain_timeout_q <= cfg_snapshot[23:0];
      end

      if (accept) begin
        restore_op_q <= restore_req_q;
      end
    end
  end

  // token order
  logic tracking;
  logic [15:0] seen_q;
  logic order_error_q;
  logic [15:0] predecessor_seen;
  logic order_violation;
  logic finish;

  // Same-cycle rises of k-1 and k are in order, so the predecessor counts as seen when its
  // token is high in this cycle.
  assign predecessor_seen = {seen_q[14:0] | token_q[14:0], 1'b1};
  assign order_violation = |(token_q & ~seen_q & ~predecessor_seen);

  assign tracking = accept | (((phase_q == PHASE_CONFIG) | (phase_q == PHASE_CHECK) | (phase_q == PHASE_DRAIN)) & ~finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_q <= '0;
      order_error_q <= 1'b0;
    end else if (tracking) begin
      seen_q <= seen_q | token_q;
      order_error_q <= order_error_q | order_violation;
    end else begin
      seen_q <= '0;
      order_error_q <= 1'b0;
    end
  end

  // drain timeout
  logic [24:0] elapsed_q;
  logic expired_q;

  // elapsed_q starts at 2 so that expired_q, which is registered, is already set in the
  // decision cycle that lies DRAIN_TIMEOUT cycles after acceptance. It is preset in every idle
  // cycle rather than on acceptance, which keeps the request logic out of the counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed_q <= '0;
      expired_q <= 1'b0;
    end else begin
      if (phase_q == PHASE_IDLE) begin
        elapsed_q <= 25'd2;
      end else if ((phase_q == PHASE_CONFIG) | (phase_q == PHASE_CHECK) | (phase_q == PHASE_DRAIN)) begin
        elapsed_q <= elapsed_q + 25'd1;
      end

      expired_q <= (elapsed_q >= {1'b0, drain_timeout_q});
    end
  end

  // drain point
  logic drained;

  assign drained = (&idle_q) & (&token_q);

  // sequencing
  logic [3:0] finish_result;
  logic freeze_set;
  logic start_stream;
  logic restore_pass;

  always_comb begin
    phase_d = phase_q;
    finish = 1'b0;
    finish_result = RESULT_OK;
    freeze_set = 1'b0;
    start_stream = 1'b0;
    restore_pass = 1'b0;

    unique case (phase_q)
      PHASE_IDLE: begin
        if (accept) begin
          phase_d = PHASE_CONFIG;
        end
        if (collision) begin
          finish = 1'b1;
          finish_result = RESULT_REJECTED;
        end
      end

      PHASE_CONFIG: begin
        if (cfg_capture) begin
          phase_d = PHASE_CHECK;
        end else if (cfg_timeout) begin
          phase_d = PHASE_IDLE;
          finish = 1'b1;
          finish_result = RESULT_NO_CONFIG;
        end
      end

      PHASE_CHECK: begin
        if (!cfg_enable_q) begin
          phase_d = PHASE_IDLE;
          finish = 1'b1;
          finish_result = RESULT_NO_CONFIG;
        end else if (restore_op_q) begin
          phase_d = PHASE_STREAM;
          freeze_set = 1'b1;
          start_stream = 1'b1;
        end else if ((slot_count_q == 5'd0) | (slot_count_q > 5'd16)) begin
          phase_d = PHASE_IDLE;
          finish = 1'b1;
          finish_result = RESULT_BAD_SLOT_COUNT;
        end else begin
          phase_d = PHASE_DRAIN;
        end
      end

      PHASE_DRAIN: begin
        if (order_error_q) begin
          phase_d = PHASE_IDLE;
          finish = 1'b1;
          finish_result = RESULT_TOKEN_ORDER;
        end else if (expired_q) begin
          phase_d = PHASE_IDLE;
          finish = 1'b1;
          finish_result = RESULT_DRAIN_TIMEOUT;
        end else if (drained) begin
          phase_d = PHASE_STREAM;
          freeze_set = 1'b1;
          start_stream = 1'b1;
        end
      end

      PHASE_STREAM: begin
        if (op_end) begin
          phase_d = PHASE_IDLE;
          finish = 1'b1;
          finish_result = op_result;
          restore_pass = restore_op_q & (op_result == RESULT_OK);
        end
      end

      default: begin
        phase_d = PHASE_IDLE;
      end
    endcase

    if (rst) begin
      phase_d = PHASE_IDLE;
      finish = 1'b0;
      freeze_set = 1'b0;
      start_stream = 1'b0;
      restore_pass = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    phase_q <= phase_d;
  end

  // engine and capture start
  logic stage_done_q;
  logic op_start_q;
  logic capture_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_done_q <= 1'b0;
      op_start_q <= 1'b0;
      capture_start_q <= 1'b0;
    end else begin
      stage_done_q <= finish;
      op_start_q <= start_stream;
      capture_start_q <= start_stream & ~restore_op_q;
    end
  end

  // command handshake, core side
  logic cmd_ack_q;
  logic cmd_execute;
  logic release_now;

  assign cmd_execute = cmd_req_sync & ~cmd_ack_q;
  assign release_now = cmd_execute & cmd_release & (phase_q == PHASE_IDLE);

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      cmd_ack_q <= 1'b0;
    end else if (cmd_execute) begin
      cmd_ack_q <= 1'b1;
    end else if (!cmd_req_sync) begin
      cmd_ack_q <= 1'b0;
    end
  end

  // freeze, error and operation record
  logic [15:0] freeze_q;
  logic freeze_clear;
  logic error_q;
  logic running_q;
  logic abort;
  logic [3:0] result_q;
  logic [1:0] last_op_q;
  logic [39:0] error_addr_q;
  logic [15:0] save_count_q;
  logic [15:0] restore_count_q;
  logic [7:0] event_seq_q;
  logic [7:0] reject_seq_q;
  logic count_save_q;
  logic count_restore_q;
  logic count_event_q;

  assign freeze_clear = release_now | restore_pass;
  assign abort = rst & running_q;

  // Sixteen separate freeze flops, one per stage pin, so the decision fans out before the
  // register and each output leaves from its own flop.
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      freeze_q <= '0;
    end else begin
      freeze_q <= (freeze_q | {16{freeze_set}}) & ~{16{freeze_clear}};
    end
  end

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      error_q <= 1'b0;
      running_q <= 1'b0;
      result_q <= RESULT_OK;
      last_op_q <= 2'd0;
      error_addr_q <= '0;
      save_count_q <= '0;
      restore_count_q <= '0;
      event_seq_q <= '0;
      reject_seq_q <= '0;
      count_save_q <= 1'b0;
      count_restore_q <= 1'b0;
      count_event_q <= 1'b0;
    end else begin
      if (abort) begin
        error_q <= 1'b1;
      end else if (finish) begin
        error_q <= (finish_result != RESULT_OK);
      end else if (release_now) begin
        error_q <= 1'b0;
      end

      if (abort) begin
        running_q <= 1'b0;
      end else if (accept) begin
        running_q <= 1'b1;
      end else if (finish) begin
        running_q <= 1'b0;
      end

      if (abort) begin
        result_q <= RESULT_RESET_ABORT;
      end else if (finish) begin
        result_q <= finish_result;
      end

      // LAST_OP is 3 after a save and a restore request in the same cycle
      if (accept) begin
        last_op_q <= restore_req_q ? OP_RESTORE : OP_SAVE;
      end else if (collision) begin
        last_op_q <= OP_SAVE | OP_RESTORE;
      end

      if (finish & (finish_result == RESULT_AXI_ERROR)) begin
        error_addr_q <= op_error_addr;
      end

      // The counters step one cycle after the result is recorded, all three together, so a
      // status snapshot never shows a new event number with an old count.
      count_save_q <= finish & (finish_result == RESULT_OK) & ~restore_op_q;
      count_restore_q <= finish & (finish_result == RESULT_OK) & restore_op_q;
      count_event_q <= abort | finish;

      if (count_save_q) begin
        save_count_q <= save_count_q + 16'd1;
      end

      if (count_restore_q) begin
        restore_count_q <= restore_count_q + 16'd1;
      end

      if (count_event_q) begin
        event_seq_q <= event_seq_q + 8'd1;
      end

      if (reject) begin
        reject_seq_q <= reject_seq_q + 8'd1;
      end
    end
  end

  // status handshake, core side
  logic st_req_q;
  logic [96:0] st_snapshot_q;
  logic [96:0] status_live;

  // status snapshot layout
  assign status_live = {
    reject_seq_q,
    event_seq_q,
    restore_count_q,
    save_count_q,
    error_addr_q,
    result_q,
    last_op_q,
    error_q,
    freeze_q[0],
    phase_q != PHASE_IDLE
  };

  // The snapshot is reloaded only while both st_req and the synchronized ack are low, so it
  // is stable for the whole time the register file may sample it.
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      st_req_q <= 1'b0;
      st_snapshot_q <= '0;
    end else if (!st_req_q && !st_ack_sync) begin
      st_req_q <= 1'b1;
      st_snapshot_q <= status_live;
    end else if (st_req_q && st_ack_sync) begin
      st_req_q <= 1'b0;
    end
  end

  // outputs
  assign stage_freeze = freeze_q;
  assign stage_done = stage_done_q;
  assign stage_error = error_q;
  assign cfg_req = cfg_req_q;
  assign cmd_ack = cmd_ack_q;
  assign st_req = st_req_q;
  assign st_snapshot = st_snapshot_q;
  assign op_start = op_start_q;
  assign op_restore = restore_op_q;
  assign op_image_base = image_base_q;
  assign op_slot_count = slot_count_q;
  assign capture_start = capture_start_q;

endmodule
