// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  // free-running branch
  // The gate is always enabled. It gives these registers one gate on the way
  // from the root, as on every gated branch, so that the branches match.
  logic free_clk;

  clock_gate u_free_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gclk        (free_clk)
  );

  logic [1:0] stage;

  always_ff @(posedge free_clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan drives the reset pin directly
  assign rst_n = test_mode ? rst_n_async : stage[1];

endmodule
