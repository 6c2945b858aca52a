// ============================================================================
// solver_broadcast.sv : common operand of the lanes
// ============================================================================

module solver_broadcast (
  input  logic             clk,
  input  logic             load,
  input  logic [1:0]       kind,
  input  logic [1:0]       bank,
  input  logic [3:0][63:0] fg_rdata,
  input  logic [1:0][63:0] sv_rdata,
  input  logic [1:0][63:0] sb_rdata,
  input  logic [3:0][63:0] lane_result,
  input  logic [1:0]       chain_lane,
  input  logic             chain_half,
  output logic [63:0]      central_word,
  output logic [31:0]      chain_value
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

  localparam logic [1:0] KIND_FG = 2'd0;
  localparam logic [1:0] KIND_SV = 2'd1;

  // chips {q, i} of 12 bits become complex values of 16 bits
  function automatic logic [31:0] widen_chip(input logic [23:0] chip);
    return {{4{chip[23]}}, chip[23:12], {4{chip[11]}}, chip[11:0]};
  endfunction

  logic [63:0] chips;
  logic [63:0] selected;

  assign chips = {widen_chip(sb_rdata[bank[0]][47:24]), widen_chip(sb_rdata[bank[0]][23:0])};

  always_comb begin
    case (kind)
      KIND_FG : selected = fg_rdata[bank];
      KIND_SV : selected = sv_rdata[bank[0]];
      default : selected = chips;
    endcase
  end

  always_ff @(posedge free_clk) begin
    if (load) begin
      central_word <= selected;
    end
  end

  // chain select arrives a cycle early and is held here as one-hot
  logic [3:0][1:0] chain_pick;

  always_ff @(posedge free_clk) begin
    for (int m = 0; m < 4; m++) begin
      chain_pick[m] <= {(chain_lane == 2'(m)) && chain_half, (chain_lane == 2'(m)) && !chain_half};
    end
  end

  always_comb begin
    chain_value = '0;
    for (int m = 0; m < 4; m++) begin
      chain_value = chain_value
                  | ({32{chain_pick[m][1]}} & lane_result[m][63:32])
                  | ({32{chain_pick[m][0]}} & lane_result[m][31:0]);
    end
  end

endmodule
