// Two-flop synchronizer, one independent synchronizer per bit
module pss_sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // The first stage is left out of the scan chains because its input is asynchronous.
  (* keep = "true", dont_touch = "true" *)
  logic [WIDTH-1:0] metastable_q;
  logic [WIDTH-1:0] synced_q;

  always_ff @(posedge clk) begin
    metastable_q <= async_in;
    synced_q <= metastable_q;
  end

  assign sync_out = synced_q;

endmodule
