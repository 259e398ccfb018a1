// Reset synchronizer: asynchronous assertion, two-flop synchronous release
module pss_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // These flops are not scanned and are the only ones with an asynchronous clear.
  (* keep = "true", dont_touch = "true" *)
  logic reset_meta_q;
  (* keep = "true", dont_touch = "true" *)
  logic reset_sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_meta_q <= 1'b0;
      reset_sync_q <= 1'b0;
    end else begin
      reset_meta_q <= 1'b1;
      reset_sync_q <= reset_meta_q;
    end
  end

  // test bypass
  assign rst_n_out = test_mode ? rst_n_in : reset_sync_q;

endmodule
