// ============================================================================
// solver_write_path.sv : write data of the solver requests
// ============================================================================

module solver_write_path (
  input  logic                 clk,
  input  logic [3:0][1:0]      fg_source,
  input  logic [3:0]           fg_root,
  input  logic                 root_half,
  input  logic [1:0][1:0]      sv_source,
  input  logic [1:0]           tap_lane,
  input  logic                 z_load,
  input  logic                 z_field,
  input  logic [1:0]           z_lane,
  input  logic [3:0][31:0]     lane_value,
  input  logic [3:0][63:0]     lane_result,
  input  logic [3:0][31:0]     lane_tap,
  input  logic [15:0]          root,
  input  logic [2:0]           exponent,
  output logic [3:0][63:0]     fg_wdata,
  output logic [31:0]          cr_wdata,
  output logic [1:0][63:0]     sv_wdata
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

  localparam logic [1:0] FG_VALUE  = 2'd0;
  localparam logic [1:0] FG_RESULT = 2'd1;

  localparam logic [1:0] SV_PAIR_LOW  = 2'd0;
  localparam logic [1:0] SV_PAIR_HIGH = 2'd1;

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  logic [31:0]      tap_data;
  logic [1:0][31:0] solution;

  always_ff @(posedge free_clk) begin
    tap_data <= lane_tap[tap_lane];
    if (z_load) begin
      solution[z_field] <= z_field ? lane_result[z_lane][63:32] : lane_result[z_lane][31:0];
    end
  end

  assign cr_wdata = tap_data;

  // ==========================================================================
  // Data per bank
  // ==========================================================================

  logic [31:0] root_word;

  assign root_word = {13'd0, exponent, root};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      case (fg_source[m])
        FG_VALUE  : fg_wdata[m] = {lane_value[m], lane_value[m]};
        FG_RESULT : begin
          fg_wdata[m] = lane_result[m];
          if (fg_root[m] && root_half) begin
            fg_wdata[m][63:32] = root_word;
          end else if (fg_root[m]) begin
            fg_wdata[m][31:0] = root_word;
          end
        end
        default   : fg_wdata[m] = {tap_data, tap_data};
      endcase
    end

    for (int f = 0; f < 2; f++) begin
      case (sv_source[f])
        SV_PAIR_LOW  : sv_wdata[f] = {lane_value[1], lane_value[0]};
        SV_PAIR_HIGH : sv_wdata[f] = {lane_value[3], lane_value[2]};
        default      : sv_wdata[f] = {solution[f], solution[f]};
      endcase
    end
  end

endmodule
