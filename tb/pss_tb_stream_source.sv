// Stage-side sender of the state words or binning entries of one section
`timescale 1ns/1ps
module pss_tb_stream_source #(
  parameter int WIDTH = 64,
  parameter int KIND = 0
) (
  input  logic clk,
  input  logic power_on,
  output logic valid,
  input  logic ready,
  output logic [WIDTH-1:0] data,
  output logic last
);

  import pss_tb_pkg::*;

  // knobs, set by the test
  int gap_pct = 0;

  // results
  int accepted = 0;
  bit done = 0;
  longint done_cycle = -1;
  longint cycle = 0;

  int context_id = 0;
  int count = 0;
  int index = 0;
  bit active = 0;
  bit start_request = 0;
  bit stop_request = 0;

  initial begin
    valid = 0;
    data = '0;
    last = 0;
  end

  function automatic logic [WIDTH-1:0] word(int position);
    if (KIND == 0) return WIDTH'(state_word(context_id, position));
    return WIDTH'(bin_entry(context_id, position));
  endfunction

  function automatic void start(int context_value, int words);
    context_id = context_value;
    count = words;
    start_request = 1;
  endfunction

  function automatic void stop();
    stop_request = 1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (power_on || stop_request) begin
      stop_request = 0;
      active = 0;
      valid <= 0;
      last <= 0;
    end else begin
      automatic bit taken = valid && ready;
      if (taken) begin
        accepted++;
        if (last) begin
          done = 1;
          done_cycle = cycle;
          active = 0;
        end else begin
          index++;
        end
      end
      if (start_request) begin
        start_request = 0;
        active = 1;
        done = 0;
        done_cycle = -1;
        index = 0;
        accepted = 0;
        taken = 1;
        valid <= 0;
      end
      if (!valid || taken) begin
        if (active && $urandom_range(99, 0) >= gap_pct) begin
          valid <= 1;
          if (index < count) begin
            data <= word(index);
            last <= 0;
          end else begin
            // the closing transfer carries no word, so send noise
            data <= {(WIDTH / 32){$urandom()}};
            last <= 1;
          end
        end else begin
          valid <= 0;
          last <= 0;
        end
      end
    end
  end

endmodule
