// AXI4 slave memory with programmable round trip, reordering and error injection
`timescale 1ns/1ps
module pss_tb_axi_memory #(
  parameter int IDW = 5,
  // The design's tracker is a circular buffer of this many entries, entry i being ID i, so ID 0
  // follows ID TRACKER_ENTRIES - 1 even where that is not a power of two.
  parameter int TRACKER_ENTRIES = 1 << IDW
) (
  input  logic clk,
  input  logic power_on,

  input  logic awvalid,
  output logic awready,
  input  logic [IDW-1:0] awid,
  input  logic [39:0] awaddr,
  input  logic wvalid,
  output logic wready,
  input  logic [511:0] wdata,
  input  logic wlast,
  output logic bvalid,
  input  logic bready,
  output logic [IDW-1:0] bid,
  output logic [1:0] bresp,

  input  logic arvalid,
  output logic arready,
  input  logic [IDW-1:0] arid,
  input  logic [39:0] araddr,
  output logic rvalid,
  input  logic rready,
  output logic [IDW-1:0] rid,
  output logic [511:0] rdata,
  output logic [1:0] rresp,
  output logic rlast
);

  localparam int ENTRIES = 1 << IDW;

  typedef struct {
    logic [39:0] addr;
    int id;
    longint start_cycle;
    longint due;
    int beats;
    bit err;
    int log_index;
    bit held;
  } burst_t;

  // knobs, set by the test
  int write_round_trip = 63;
  int read_round_trip = 63;
  int jitter = 0;
  bit random_order = 0;
  int awready_low_pct = 0;
  int wready_low_pct = 0;
  int arready_low_pct = 0;
  bit turnaround_stall = 0;
  logic [39:0] tile_base = '0;
  int tile_slots = 0;
  bit hold_tile_id0 = 0;
  int error_write_index = -1;
  int error_read_index = -1;
  logic [1:0] error_resp = 2'd2;
  int error_delay = 0;
  bit spurious_b_request = 0;
  logic [IDW-1:0] spurious_b_id = '0;
  bit spurious_r_request = 0;
  logic [IDW-1:0] spurious_r_id = '0;
  bit check_id_order = 1;
  int slow_write_index = -1;
  int late_read_index = -1;
  int slow_round_trip = 700;
  bit error_last_beat_only = 0;

  // A read burst's last beat is due read_round_trip cycles after its AR (slow_read_round_trip for the
  // burst logged at slow_read_index). With exact_read_round_trip the first three beats go as early as
  // they can and the last one exactly when due. With newest_first every beat goes as early as it can,
  // the newest burst first, unless a deadline forces an older one.
  bit exact_read_round_trip = 0;
  bit newest_first = 0;
  int slow_read_index = -1;
  int slow_read_round_trip = 0;

  // results
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  logic [39:0] aw_log[$];
  int aw_id_log[$];
  longint aw_cycle_log[$];
  longint b_cycle_log[$];
  bit aw_zero_log[$];
  logic [39:0] ar_log[$];
  int ar_id_log[$];
  longint ar_cycle_log[$];
  longint r_last_cycle_log[$];

  // Cycles with an R beat offered and axi_rready low, so that a round-trip check can tell a
  // late memory from a block that held R back.
  longint r_held_cycles = 0;
  longint ar_held_log[$];
  longint r_last_held_log[$];
  int write_outstanding = 0;
  int read_outstanding = 0;
  int max_read_outstanding = 0;
  int max_write_outstanding = 0;
  int w_beats_total = 0;
  int r_beats_total = 0;
  int interleaved_beats = 0;
  int reordered_responses = 0;
  int stall_cycles = 0;
  longint slot_first_w[16];
  realtime slot_first_w_ns[16];
  int held_id0_count = 0;
  int held_id0_others = 0;
  int held_id0_max_outstanding = 0;
  bit spurious_b_sent = 0;
  bit spurious_r_sent = 0;

  // state
  logic [511:0] memory [logic [33:0]];
  burst_t w_queue[$];
  burst_t b_queue[$];
  burst_t r_list[$];
  logic [511:0] early_data[$];
  bit early_last[$];
  longint early_cycle[$];
  bit id_busy[ENTRIES];
  int read_log_index[ENTRIES];
  int last_id = -1;
  int stall_left = 0;
  longint last_ar_cycle = 0;
  bit b_is_spurious = 0;
  bit r_is_spurious = 0;
  int r_current = -1;
  int r_previous_id = -1;
  int r_previous_beat = 0;
  int completed_while_held = 0;

  logic prev_awvalid = 0;
  logic prev_awready = 0;
  logic [IDW-1:0] prev_awid = '0;
  logic [39:0] prev_awaddr = '0;
  logic prev_wvalid = 0;
  logic prev_wready = 0;
  logic [511:0] prev_wdata = '0;
  logic prev_wlast = 0;
  logic prev_arvalid = 0;
  logic prev_arready = 0;
  logic [IDW-1:0] prev_arid = '0;
  logic [39:0] prev_araddr = '0;

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    for (int i = 0; i < ENTRIES; i++) id_busy[i] = 0;
    for (int s = 0; s < 16; s++) begin
      slot_first_w[s] = -1;
      slot_first_w_ns[s] = 0.0;
    end
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: %0t axi memory: %s", $time, text);
  endtask

  task automatic check(bit condition, string text);
    checks++;
    if (!condition) fail(text);
  endtask

  // memory access for the test
  function automatic logic [511:0] read_line(logic [39:0] addr);
    if (memory.exists(addr[39:6])) return memory[addr[39:6]];
    return '0;
  endfunction

  function automatic void write_line(logic [39:0] addr, logic [511:0] data);
    memory[addr[39:6]] = data;
  endfunction

  function automatic bit quiet();
    return w_queue.size() == 0 && b_queue.size() == 0 && r_list.size() == 0 && early_data.size() == 0
        && !bvalid && !rvalid && write_outstanding == 0 && read_outstanding == 0;
  endfunction

  function automatic void clear_logs();
    aw_log.delete();
    aw_id_log.delete();
    aw_cycle_log.delete();
    b_cycle_log.delete();
    aw_zero_log.delete();
    ar_log.delete();
    ar_id_log.delete();
    ar_cycle_log.delete();
    r_last_cycle_log.delete();
    ar_held_log.delete();
    r_last_held_log.delete();
    last_id = -1;
    max_read_outstanding = 0;
    max_write_outstanding = 0;
    for (int s = 0; s < 16; s++) slot_first_w[s] = -1;
    spurious_b_sent = 0;
    spurious_r_sent = 0;
  endfunction

  function automatic int tile_beat_index(logic [39:0] addr);
    logic [39:0] offset;
    if (tile_slots == 0 || addr < tile_base) return -1;
    offset = addr - tile_base;
    if (offset >= 40'(16384 * tile_slots)) return -1;
    return int'(offset[13:6]);
  endfunction

  function automatic int tile_slot_index(logic [39:0] addr);
    logic [39:0] offset;
    if (tile_slots == 0 || addr < tile_base) return -1;
    offset = addr - tile_base;
    if (offset >= 40'(16384 * tile_slots)) return -1;
    return int'(offset[17:14]);
  endfunction

  // attach W beats to bursts in AW order
  function automatic void attach_beats();
    burst_t burst;
    logic [39:0] beat_addr;
    int slot;
    while (early_data.size() > 0 && w_queue.size() > 0) begin
      burst = w_queue[0];
      beat_addr = burst.addr + 40'(64 * burst.beats);
      checks++;
      if (early_last[0] != (burst.beats == 3)) begin
        errors++;
        if (errors <= 20) $display("BENCH FAIL: %0t axi memory: wlast %0d on beat %0d of burst %h id %0d",
                                   $time, early_last[0], burst.beats, burst.addr, burst.id);
      end
      if (!(burst.err && error_resp[1])) memory[beat_addr[39:6]] = early_data[0];
      if (early_data[0] != '0 && burst.log_index < aw_zero_log.size()) aw_zero_log[burst.log_index] = 0;
      slot = tile_slot_index(beat_addr);
      if (slot >= 0 && tile_beat_index(beat_addr) == 0 && slot_first_w[slot] < 0) begin
        slot_first_w[slot] = early_cycle[0];
        slot_first_w_ns[slot] = $realtime;
      end
      burst.beats++;
      void'(early_data.pop_front());
      void'(early_last.pop_front());
      void'(early_cycle.pop_front());
      if (burst.beats == 4) begin
        // the jitter counts from the later of the round trip and the last beat, so late W data still reorders
        burst.due = burst.start_cycle + longint'(write_round_trip);
        if (burst.due < cycle + 1) burst.due = cycle + 1;
        burst.due = burst.due + longint'($urandom_range(jitter, 0));
        if (burst.err) burst.due = burst.due + longint'(error_delay);

        // one-shot, so the next operation's burst with this index keeps the normal round trip
        if (burst.log_index == slow_write_index) begin
          burst.due = burst.start_cycle + longint'(slow_round_trip);
          slow_write_index = -1;
        end
        b_queue.push_back(burst);
        void'(w_queue.pop_front());
      end else begin
        w_queue[0] = burst;
      end
    end
  endfunction

  function automatic void accept_address(bit is_read, int id, logic [39:0] addr);
    burst_t burst;
    checks++;
    if (addr[7:0] != 8'd0) begin
      errors++;
      if (errors <= 20) $display("BENCH FAIL: %0t axi memory: address %h not 256-byte aligned", $time, addr);
    end
    checks++;
    if (id_busy[id]) begin
      errors++;
      if (errors <= 20) $display("BENCH FAIL: %0t axi memory: ID %0d reused while outstanding (address %h)", $time, id, addr);
    end
    if (check_id_order && last_id >= 0) begin
      checks++;
      if (id != (last_id + 1) % TRACKER_ENTRIES) begin
        errors++;
        if (errors <= 20) $display("BENCH FAIL: %0t axi memory: ID %0d after %0d, entries not allocated in order", $time, id, last_id);
      end
    end
    last_id = id;
    id_busy[id] = 1;
    burst.addr = addr;
    burst.id = id;
    burst.start_cycle = cycle;
    burst.beats = 0;
    burst.held = 0;
    if (is_read) begin
      burst.log_index = ar_log.size();
      burst.err = (burst.log_index == error_read_index);
      burst.due = cycle + longint'(read_round_trip) + longint'($urandom_range(jitter, 0));
      if (burst.log_index == late_read_index) begin
        burst.due = cycle + longint'(slow_round_trip);
        late_read_index = -1;
      end
      if (burst.log_index == slow_read_index) burst.due = cycle + longint'(slow_read_round_trip);
      if (hold_tile_id0 && id == 0 && tile_slot_index(addr) >= 0) begin
        burst.held = 1;
        hold_tile_id0 = 0;
        held_id0_count++;
        completed_while_held = 0;
      end
      ar_log.push_back(addr);
      ar_id_log.push_back(id);
      ar_cycle_log.push_back(cycle);
      ar_held_log.push_back(r_held_cycles);
      r_last_held_log.push_back(r_held_cycles);
      r_last_cycle_log.push_back(-1);
      read_log_index[id] = burst.log_index;
      r_list.push_back(burst);
      read_outstanding++;
      last_ar_cycle = cycle;
      if (read_outstanding > max_read_outstanding) max_read_outstanding = read_outstanding;
    end else begin
      burst.log_index = aw_log.size();
      burst.err = (burst.log_index == error_write_index);
      aw_log.push_back(addr);
      aw_id_log.push_back(id);
      aw_cycle_log.push_back(cycle);
      b_cycle_log.push_back(-1);
      aw_zero_log.push_back(1);
      w_queue.push_back(burst);
      write_outstanding++;
      if (write_outstanding > max_write_outstanding) max_write_outstanding = write_outstanding;
    end
  endfunction

  // burst whose beat goes in handshake cycle now, or -1
  function automatic int scheduled_read(longint now);
    int order[$];
    int newest;
    int pending;
    longint slack;
    newest = -1;

    // earliest deadline first, and the least slack over every prefix of that order
    for (int i = 0; i < r_list.size(); i++) begin
      if (!r_list[i].held) order.push_back(i);
    end
    order.sort(i) with (r_list[i].due);
    pending = 0;
    slack = 1;
    foreach (order[k]) begin
      pending += 4 - r_list[order[k]].beats;
      if (r_list[order[k]].due - now - longint'(pending) + 1 < slack) slack = r_list[order[k]].due - now - longint'(pending) + 1;
    end

    if (exact_read_round_trip) begin
      foreach (order[k]) begin
        if (r_list[order[k]].beats == 3 && r_list[order[k]].due <= now) return order[k];
      end
      foreach (order[k]) begin
        if (r_list[order[k]].beats < 3) return order[k];
      end
      return -1;
    end

    // the slow burst exactly on time
    foreach (order[k]) begin
      if (r_list[order[k]].log_index == slow_read_index && r_list[order[k]].due - 3 + longint'(r_list[order[k]].beats) <= now) return order[k];
    end
    if (order.size() > 0 && slack <= 0) return order[0];
    foreach (order[k]) begin
      if (r_list[order[k]].log_index != slow_read_index
          && (newest < 0 || r_list[order[k]].start_cycle > r_list[newest].start_cycle)) newest = order[k];
    end
    return newest;
  endfunction

  // channel checks, bookkeeping and the next outputs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (power_on) begin
      w_queue.delete();
      b_queue.delete();
      r_list.delete();
      early_data.delete();
      early_last.delete();
      early_cycle.delete();
      for (int i = 0; i < ENTRIES; i++) id_busy[i] = 0;
      write_outstanding = 0;
      read_outstanding = 0;
      last_id = -1;
      r_current = -1;
      stall_left = 0;
      b_is_spurious = 0;
      r_is_spurious = 0;
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      prev_awvalid <= 0;
      prev_wvalid <= 0;
      prev_arvalid <= 0;
    end else begin
      automatic bit b_free;
      automatic bit r_free;
      automatic int pick;
      automatic int eligible[$];
      automatic longint best;

      // valid held and payload stable until ready
      if (prev_awvalid && !prev_awready) begin
        check(awvalid && awid == prev_awid && awaddr == prev_awaddr, "AW valid dropped or payload changed before awready");
      end
      if (prev_wvalid && !prev_wready) begin
        check(wvalid && wdata == prev_wdata && wlast == prev_wlast, "W valid dropped or payload changed before wready");
      end
      if (prev_arvalid && !prev_arready) begin
        check(arvalid && arid == prev_arid && araddr == prev_araddr, "AR valid dropped or payload changed before arready");
      end
      prev_awvalid <= awvalid;
      prev_awready <= awready;
      prev_awid <= awid;
      prev_awaddr <= awaddr;
      prev_wvalid <= wvalid;
      prev_wready <= wready;
      prev_wdata <= wdata;
      prev_wlast <= wlast;
      prev_arvalid <= arvalid;
      prev_arready <= arready;
      prev_arid <= arid;
      prev_araddr <= araddr;

      // address and data handshakes
      if (awvalid && awready) accept_address(0, int'(awid), awaddr);
      if (wvalid && wready) begin
        early_data.push_back(wdata);
        early_last.push_back(wlast);
        early_cycle.push_back(cycle);
        w_beats_total++;
        if (turnaround_stall && w_queue.size() > 0) begin
          if (tile_beat_index(w_queue[0].addr + 40'(64 * w_queue[0].beats)) == 249) stall_left = 4;
        end
      end
      attach_beats();
      if (arvalid && arready) accept_address(1, int'(arid), araddr);

      // write responses
      b_free = !bvalid;
      if (bvalid && bready) begin
        b_free = 1;
        if (b_is_spurious) begin
          b_is_spurious = 0;
          spurious_b_sent = 1;
        end else begin
          write_outstanding--;
          id_busy[bid] = 0;
          for (int i = b_cycle_log.size() - 1; i >= 0; i--) begin
            if (aw_id_log[i] == int'(bid) && b_cycle_log[i] < 0) begin
              b_cycle_log[i] = cycle;
              break;
            end
          end
        end
      end
      if (b_free) begin
        bvalid <= 0;
        eligible.delete();
        for (int i = 0; i < b_queue.size(); i++) begin
          if (b_queue[i].due <= cycle + 1) eligible.push_back(i);
        end
        if (spurious_b_request) begin
          spurious_b_request = 0;
          b_is_spurious = 1;
          bvalid <= 1;
          bid <= spurious_b_id;
          bresp <= 2'd0;
        end else if (eligible.size() > 0) begin
          if (random_order) begin
            pick = eligible[$urandom_range(eligible.size() - 1, 0)];
          end else begin
            pick = eligible[0];
            best = b_queue[pick].due;
            foreach (eligible[k]) begin
              if (b_queue[eligible[k]].due < best) begin
                best = b_queue[eligible[k]].due;
                pick = eligible[k];
              end
            end
          end
          if (pick != 0) reordered_responses++;
          bvalid <= 1;
          bid <= IDW'(b_queue[pick].id);
          bresp <= b_queue[pick].err ? error_resp : 2'd0;
          b_queue.delete(pick);
        end
      end

      // read data
      if (rvalid && !rready) r_held_cycles++;
      r_free = !rvalid;
      if (rvalid && rready && r_is_spurious) begin
        r_free = 1;
        r_is_spurious = 0;
        spurious_r_sent = 1;
      end else if (rvalid && rready) begin
        r_free = 1;
        r_beats_total++;
        if (rlast) begin
          read_outstanding--;
          id_busy[rid] = 0;
          if (read_log_index[rid] < r_last_cycle_log.size()) begin
            r_last_cycle_log[read_log_index[rid]] = cycle;
            r_last_held_log[read_log_index[rid]] = r_held_cycles;
          end
          foreach (r_list[k]) begin
            if (r_list[k].held) completed_while_held++;
          end
        end
      end
      if (r_free) begin
        rvalid <= 0;
        eligible.delete();
        for (int i = 0; i < r_list.size(); i++) begin
          if (r_list[i].held) begin
            if (read_outstanding > held_id0_max_outstanding) held_id0_max_outstanding = read_outstanding;
            if (read_outstanding == 1 && cycle > last_ar_cycle + 40) begin
              r_list[i].held = 0;
              held_id0_others = completed_while_held;
            end
          end else if (r_list[i].due - 3 + longint'(r_list[i].beats) <= cycle + 1) begin
            eligible.push_back(i);
          end
        end
        if (exact_read_round_trip || newest_first) begin
          eligible.delete();
          pick = scheduled_read(cycle + 1);
          if (pick >= 0) eligible.push_back(pick);
        end
        if (spurious_r_request) begin
          spurious_r_request = 0;
          r_is_spurious = 1;
          rvalid <= 1;
          rid <= spurious_r_id;
          rdata <= '0;
          rresp <= 2'd0;
          rlast <= 1;
        end else if (eligible.size() > 0) begin
          if (random_order) begin
            pick = eligible[$urandom_range(eligible.size() - 1, 0)];
          end else begin
            pick = eligible[0];
          end
          if (r_previous_id >= 0 && r_previous_id != r_list[pick].id && r_previous_beat != 0) interleaved_beats++;
          if (pick != 0) reordered_responses++;
          rvalid <= 1;
          rid <= IDW'(r_list[pick].id);
          rdata <= read_line(r_list[pick].addr + 40'(64 * r_list[pick].beats));
          rresp <= r_list[pick].err ? error_resp : 2'd0;
          if (error_last_beat_only && r_list[pick].beats != 3) rresp <= 2'd0;
          rlast <= (r_list[pick].beats == 3);
          r_previous_id = r_list[pick].id;
          r_previous_beat = (r_list[pick].beats + 1) % 4;
          if (r_list[pick].beats == 3) begin
            r_list.delete(pick);
          end else begin
            r_list[pick].beats++;
          end
        end
      end

      // ready back-pressure
      awready <= ($urandom_range(99, 0) >= awready_low_pct);
      arready <= ($urandom_range(99, 0) >= arready_low_pct);
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        stall_cycles++;
        wready <= 0;
      end else begin
        wready <= ($urandom_range(99, 0) >= wready_low_pct);
      end
    end
  end

endmodule
