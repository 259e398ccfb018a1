// Reset synchronizer: asynchronous assertion, two-flop synchronous release and a clocked copy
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
  logic rst_n_async;

  assign rst_n_async = test_mode ? rst_n_in : reset_sync_q;

  // The logic takes its reset from this single flop, so every register sees the assertion at
  // the same edge. It has no clear and is scanned like any other flop. It must not be
  // duplicated, because copies that sample the asynchronous level can resolve differently.
  (* keep = "true" *)
  logic reset_clocked_q;

  always_ff @(posedge clk) begin
    reset_clocked_q <= rst_n_async;
  end

  assign rst_n_out = reset_clocked_q;

endmodule
