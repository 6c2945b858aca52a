// ============================================================================
// rsqrt_unit.sv : table and Newton reciprocal square root
// ============================================================================

module rsqrt_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [14:0] pivot,
  output logic        valid,
  output logic [15:0] root,
  output logic [2:0]  exponent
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

  // ==========================================================================
  // Tables
  // ==========================================================================

  // The squares of the seeds are constants of the seed table, so each t1 is
  // looked up with its seed instead of taking a multiplier stage.
  logic [95:0][15:0] seed_table;
  logic [95:0][16:0] square_table;

  for (genvar j = 0; j < 96; j++) begin : g_table
    rsqrt_seed u_entry (
      .index (7'(j)),
      .seed  (seed_table[j])
    );

    assign square_table[j] = 17'((32'(seed_table[j]) * 32'(seed_table[j])) >> 13);
  end

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic [5:1] stage_valid;
  logic       gclk;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], start};
    end
  end

  assign valid = stage_valid[5];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | (|stage_valid[4:1])),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Stage 1: normalize, seed and square
  // ==========================================================================

  logic [2:0]  shift_1;
  logic [14:0] x_1;
  logic [6:0]  index_1;
  logic [15:0] y0_s1;
  logic [2:0]  e_s1;

  always_comb begin
    if (pivot >= 15'd8192) begin
      shift_1 = 3'd0;
    end else if (pivot >= 15'd2048) begin
      shift_1 = 3'd1;
    end else if (pivot >= 15'd512) begin
      shift_1 = 3'd2;
    end else if (pivot >= 15'd128) begin
      shift_1 = 3'd3;
    end else begin
      shift_1 = 3'd4;
    end
    x_1     = pivot << (2 * shift_1);
    index_1 = x_1[14:8] - 7'd32;
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      y0_s1 <= seed_table[index_1];
      e_s1  <= shift_1;
    end
  end

  // ==========================================================================
  // Stages 2 to 5: t2 = (x t1) >> 15, y1 = (y0 (98304 - t2)) >> 16
  // ==========================================================================

  // One pivot is in flight at a time, so stages 2 and 4 share the
  // multiplier. Its operands are loaded for each use, x and t1 in stage 1
  // and y0 and t2 in stage 3, so no select sits in front of it.
  logic [15:0] factor;
  logic [16:0] multiplier;
  logic [23:0] low;
  logic [24:0] high;
  logic [31:0] product_3;

  always_ff @(posedge gclk) begin
    if (start) begin
      factor     <= {1'b0, x_1};
      multiplier <= square_table[index_1];
    end else if (stage_valid[2]) begin
      factor     <= y0_s1;
      multiplier <= product_3[31:15];
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[1] || stage_valid[3]) begin
      low  <= factor * multiplier[7:0];
      high <= factor * multiplier[16:8];
    end
  end

  assign product_3 = 32'({high, 8'd0}) + 32'(low);

  // y0 x 98304 = (y0 << 16) + (y0 << 15)
  logic signed [35:0] scaled_5;
  logic signed [19:0] y1_5;

  assign scaled_5 = signed'({4'd0, y0_s1, 16'd0}) + signed'({5'd0, y0_s1, 15'd0})
                  - signed'({3'd0, high, 8'd0}) - signed'({12'd0, low});
  assign y1_5     = 20'(scaled_5 >>> 16);

  always_ff @(posedge gclk) begin
    if (stage_valid[4]) begin
      if (y1_5 < 20'sd16384) begin
        root <= 16'd16384;
      end else if (y1_5 > 20'sd32767) begin
        root <= 16'd32767;
      end else begin
        root <= 16'(y1_5);
      end
      exponent <= e_s1;
    end
  end

endmodule
