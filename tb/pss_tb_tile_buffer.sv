// Tile buffer with a two-cycle read port and a write port under back-pressure
`timescale 1ns/1ps
module pss_tb_tile_buffer (
  input  logic clk,
  input  logic power_on,
  input  logic core_reset,

  input  logic rd_req,
  input  logic [11:0] rd_addr,
  output logic rd_valid,
  output logic [511:0] rd_data,

  input  logic wr_valid,
  output logic wr_ready,
  input  logic [11:0] wr_addr,
  input  logic [511:0] wr_data
);

  import pss_tb_pkg::*;

  // knobs, set by the test
  int read_context = 0;
  int read_slots = 0;
  int write_context = 0;
  int write_slots = 0;
  int ready_low_pct = 0;
  int hold_at_line = -1;
  int hold_cycles = 0;
  int corrupt_slot = -1;
  int corrupt_line = -1;
  logic [511:0] corrupt_mask = '0;
  bit record_stalls = 0;

  // tbuf_wr_ready held at 0 or 1 whatever the block offers, or -1 for the model's own
  int fixed_ready = -1;

  // lines to hold: tbuf_wr_ready is low in the first hold_offers cycles in which line hold_line is offered
  logic [11:0] hold_line[$];
  int hold_offers[$];

  // tbuf_wr_ready low for offer_stall_cycles cycles from offer_stall_delay cycles after the first line offered
  int offer_stall_delay = -1;
  int offer_stall_cycles = 0;

  // results
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  int reads = 0;
  int read_count [16][256];
  int writes = 0;
  longint slot_first_write[16];
  longint last_write_cycle = -1;
  int hold_done_cycles = 0;
  int ready_low_with_valid = 0;
  int line_holds_done = 0;
  int line_hold_cycles = 0;
  logic [11:0] stalled_offers[$];
  longint first_offer_cycle = -1;
  int stalled_cycles = 0;
  int slot_first_stalls[16];

  logic stage1_valid = 0;
  logic [11:0] stage1_addr = '0;
  logic prev_valid = 0;
  logic prev_ready = 0;
  logic [11:0] prev_addr = '0;
  logic [511:0] prev_data = '0;
  int hold_left = 0;
  logic ready_q = 0;
  logic [11:0] held_line = '0;
  int held_left = 0;
  logic offer_stalled;

  always_comb begin
    longint since;
    since = (first_offer_cycle >= 0) ? cycle - first_offer_cycle : 0;
    offer_stalled = offer_stall_delay >= 0 && (first_offer_cycle >= 0 || wr_valid)
                    && since >= longint'(offer_stall_delay) && since < longint'(offer_stall_delay + offer_stall_cycles);
  end

  // the only ready that follows the offer, so a hold meets exactly the chosen lines
  always_comb begin
    if (fixed_ready >= 0) wr_ready = (fixed_ready != 0);
    else wr_ready = ready_q && !(held_left > 0 && wr_valid && wr_addr == held_line) && !offer_stalled;
  end

  initial begin
    rd_valid = 0;
    rd_data = '0;
    clear();
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: %0t tile buffer: %s", $time, text);
  endtask

  function automatic void clear();
    reads = 0;
    writes = 0;
    last_write_cycle = -1;
    line_holds_done = 0;
    line_hold_cycles = 0;
    stalled_offers.delete();
    first_offer_cycle = -1;
    stalled_cycles = 0;
    for (int s = 0; s < 16; s++) begin
      slot_first_write[s] = -1;
      slot_first_stalls[s] = -1;
      for (int l = 0; l < 256; l++) read_count[s][l] = 0;
    end
  endfunction

  function automatic logic [511:0] expected_write(int slot, int line);
    logic [511:0] data;
    data = tile_line(write_context, slot, line);
    if (slot == corrupt_slot && line == corrupt_line) data = data ^ corrupt_mask;
    return data;
  endfunction

  // every line of every slot read exactly once
  function automatic int read_coverage_errors(int slots);
    int bad;
    bad = 0;
    for (int s = 0; s < 16; s++) begin
      for (int l = 0; l < 256; l++) begin
        if (read_count[s][l] != ((s < slots) ? 1 : 0)) bad++;
      end
    end
    return bad;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (power_on) begin
      stage1_valid <= 0;
      rd_valid <= 0;
      ready_q <= 0;
      prev_valid <= 0;
      hold_left = 0;
      held_left <= 0;
    end else begin
      // reads, data exactly two cycles after the request
      stage1_valid <= rd_req;
      stage1_addr <= rd_addr;
      rd_valid <= stage1_valid;
      rd_data <= stage1_valid ? tile_line(read_context, int'(stage1_addr[11:8]), int'(stage1_addr[7:0])) : {16{32'hDEAD_BEEF}};
      if (rd_req) begin
        reads++;
        checks++;
        if (int'(rd_addr[11:8]) >= read_slots) fail($sformatf("read of slot %0d line %0d beyond the slot count %0d", rd_addr[11:8], rd_addr[7:0], read_slots));
        read_count[rd_addr[11:8]][rd_addr[7:0]]++;
      end

      // writes in slot and line order
      if (prev_valid && !prev_ready && !core_reset) begin
        checks++;
        if (!(wr_valid && wr_addr == prev_addr && wr_data == prev_data)) fail("tbuf_wr valid dropped or payload changed before ready");
      end
      prev_valid <= wr_valid;
      prev_ready <= wr_ready;
      prev_addr <= wr_addr;
      prev_data <= wr_data;
      if (wr_valid && first_offer_cycle < 0) first_offer_cycle <= cycle;
      if (wr_valid && !wr_ready) begin
        ready_low_with_valid++;
        stalled_cycles++;
        if (record_stalls && (stalled_offers.size() == 0 || stalled_offers[$] != wr_addr)) stalled_offers.push_back(wr_addr);
      end

      // next line hold
      if (held_left > 0 && wr_valid && wr_addr == held_line) begin
        line_hold_cycles++;
        held_left <= held_left - 1;
        if (held_left == 1) line_holds_done++;
      end else if (held_left == 0 && hold_line.size() > 0) begin
        held_line <= hold_line.pop_front();
        held_left <= hold_offers.pop_front();
      end
      if (wr_valid && wr_ready) begin
        automatic int slot = writes / 256;
        automatic int line = writes % 256;
        checks++;
        if (writes >= 256 * write_slots) begin
          fail($sformatf("tbuf_wr of address %h after the last expected line", wr_addr));
        end else if (wr_addr != {4'(slot), 8'(line)}) begin
          fail($sformatf("tbuf_wr address %h, expected slot %0d line %0d", wr_addr, slot, line));
        end else if (wr_data != expected_write(slot, line)) begin
          fail($sformatf("tbuf_wr data of slot %0d line %0d differs from the image", slot, line));
        end
        if (line == 0 && slot < 16) slot_first_write[slot] = cycle;
        if (line == 0 && slot < 16) slot_first_stalls[slot] = stalled_cycles;
        last_write_cycle = cycle;
        if (writes == hold_at_line) hold_left = hold_cycles;
        writes++;
      end

      // write back-pressure
      if (hold_left > 0) begin
        hold_left = hold_left - 1;
        hold_done_cycles++;
        ready_q <= 0;
      end else begin
        ready_q <= ($urandom_range(99, 0) >= ready_low_pct);
      end
    end
  end

endmodule
