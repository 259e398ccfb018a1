// APB requester on pclk
`timescale 1ns/1ps
module pss_tb_apb_master (
  input  logic pclk,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic pready,
  input  logic pslverr
);

  int transfers = 0;
  logic [31:0] sampled_data = '0;
  logic sampled_error = 0;
  int wait_states = 0;
  realtime completed_at = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // completion is taken from the values seen at the clock edge
  always @(posedge pclk) begin
    if (psel && penable && pready) begin
      sampled_data <= prdata;
      sampled_error <= pslverr;
      transfers <= transfers + 1;
      completed_at = $realtime;
    end else if (psel && penable) begin
      wait_states <= wait_states + 1;
    end
  end

  // setup phase, then the access phase
  task automatic begin_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output int count_before);
    @(negedge pclk);
    count_before = transfers;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1;
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    int count_before;
    begin_access(write, addr, wdata, count_before);
    while (transfers == count_before) @(negedge pclk);
    psel = 0;
    penable = 0;
    rdata = sampled_data;
    error = sampled_error;
  endtask

  // A requester that is reset with the completer gives up a transfer that pready did not end at
  // its first access edge. The completer has no wait states, so that only happens in reset.
  task automatic access_once(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output bit completed);
    int count_before;
    begin_access(write, addr, wdata, count_before);
    @(negedge pclk);
    psel = 0;
    penable = 0;
    completed = transfers != count_before;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused_data;
    logic unused_error;
    access(1, addr, wdata, unused_data, unused_error);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    logic unused_error;
    access(0, addr, 32'd0, rdata, unused_error);
  endtask

endmodule
