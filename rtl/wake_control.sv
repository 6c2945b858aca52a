// ============================================================================
// wake_control.sv : core clock stop after idle cycles
// ============================================================================

module wake_control (
  input  logic clk,
  input  logic rst_n,
  input  logic slot_start,
  input  logic slot_open,
  input  logic write_pending,
  input  logic busy,
  input  logic queued,
  input  logic sym_valid,
  output logic run
);

  // free-running branch
  // The gate never closes and is only there to give this register the same
  // gate depth as the other branches.
  logic free_clk;

  clock_gate u_free_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gclk        (free_clk)
  );

  localparam logic [4:0] QUIET_LAST = 5'd16;

  // ==========================================================================
  // Activity
  // ==========================================================================

  logic activity;

  assign activity = slot_start | slot_open | write_pending | busy | queued | sym_valid;

  // ==========================================================================
  // Run flag
  // ==========================================================================

  logic [4:0] quiet;

  // The root gate takes run without further logic. It resets to 1, so the
  // core clock runs through a core reset whether it was stopped or not.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      run   <= 1'b1;
      quiet <= '0;
    end else if (activity) begin
      run   <= 1'b1;
      quiet <= '0;
    end else if (quiet == QUIET_LAST) begin
      run <= 1'b0;
    end else begin
      quiet <= quiet + 5'd1;
    end
  end

endmodule
