// Stage-side receiver of a restored state or binning section
`timescale 1ns/1ps
module pss_tb_stream_sink #(
  parameter int WIDTH = 64,
  parameter int KIND = 0
) (
  input  logic clk,
  input  logic power_on,
  input  logic core_reset,
  input  logic valid,
  output logic ready,
  input  logic [WIDTH-1:0] data,
  input  logic last
);

  import pss_tb_pkg::*;

  // knobs, set by the test
  int ready_low_pct = 0;

  // results
  int errors = 0;
  int checks = 0;
  int received = 0;
  bit closed = 0;
  longint closed_cycle = -1;
  longint cycle = 0;

  int context_id = 0;
  int count = 0;
  bit armed = 0;
  bit exact_count = 1;
  logic prev_valid = 0;
  logic prev_ready = 0;
  logic [WIDTH-1:0] prev_data = '0;
  logic prev_last = 0;

  initial ready = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: %0t %s output: %s", $time, (KIND == 0) ? "state" : "binning", text);
  endtask

  function automatic logic [WIDTH-1:0] word(int position);
    if (KIND == 0) return WIDTH'(state_word(context_id, position));
    return WIDTH'(bin_entry(context_id, position));
  endfunction

  function automatic void expect_section(int context_value, int words, bit exact);
    context_id = context_value;
    exact_count = exact;
    count = words;
    received = 0;
    closed = 0;
    closed_cycle = -1;
    armed = 1;
  endfunction

  function automatic void disarm();
    armed = 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (power_on) begin
      ready <= 0;
      prev_valid <= 0;
    end else begin
      if (prev_valid && !prev_ready && !core_reset) begin
        checks++;
        if (!(valid && data == prev_data && last == prev_last)) fail("valid dropped or payload changed before ready");
      end
      prev_valid <= valid;
      prev_ready <= ready;
      prev_data <= data;
      prev_last <= last;
      if (valid && ready) begin
        checks++;
        if (!armed) begin
          fail("transfer while no restore expects one");
        end else if (closed) begin
          fail("transfer after the closing transfer");
        end else if (last) begin
          if (data != '0) fail("closing transfer carries nonzero data");
          if (exact_count && received != count) fail($sformatf("closing transfer after %0d words, expected %0d", received, count));
          closed = 1;
          closed_cycle = cycle;
        end else begin
          if (received >= count) begin
            fail($sformatf("word %0d beyond the count %0d", received, count));
          end else if (data != word(received)) begin
            fail($sformatf("word %0d is %h, expected %h", received, data, word(received)));
          end
          received++;
        end
      end
      ready <= ($urandom_range(99, 0) >= ready_low_pct);
    end
  end

endmodule
