// ============================================================================
// cmac_lane.sv : complex multiply-accumulate lane with scaling
// ============================================================================

module cmac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [63:0] fresh_word,
  input  logic [31:0] fresh_narrow,
  input  logic [63:0] central_word,
  input  logic [31:0] chain_value,
  input  logic        op_valid,
  input  logic        op_acc,
  input  logic [1:0]  op_mode,
  input  logic [2:0]  a_source,
  input  logic [1:0]  b_source,
  input  logic        conj_a,
  input  logic        conj_b,
  input  logic        diag,
  input  logic        emit,
  input  logic [1:0]  emit_slot,
  input  logic        scale,
  input  logic [1:0]  scale_slot,
  input  logic        scale_root,
  input  logic        scale_writeback,
  input  logic        root_load,
  input  logic        root_index,
  input  logic [1:0]  root_source,
  input  logic        rsqrt_load,
  input  logic [18:0] rsqrt_root,
  input  logic [4:0]  shift,
  input  logic [15:0] loading,
  input  logic [2:0]  tap_index,
  output logic [31:0] emitted,
  output logic [17:0] pivot,
  output logic [63:0] result,
  output logic [31:0] tap_value
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [1:0] MODE_SET_ADD = 2'd0;
  localparam logic [1:0] MODE_SET_SUB = 2'd1;
  localparam logic [1:0] MODE_ADD     = 2'd2;
  localparam logic [1:0] MODE_SUB     = 2'd3;

  localparam logic [2:0] A_FG_LO = 3'd0;
  localparam logic [2:0] A_FG_HI = 3'd1;
  localparam logic [2:0] A_HELD  = 3'd2;
  localparam logic [2:0] A_CR    = 3'd3;
  localparam logic [2:0] A_NEG   = 3'd4;

  localparam logic [1:0] B_LO    = 2'd0;
  localparam logic [1:0] B_HI    = 2'd1;
  localparam logic [1:0] B_CHAIN = 2'd2;
  localparam logic [1:0] B_NEG   = 2'd3;

  // -32768 + 0j, so a product is the other operand shifted up by 15, negated
  localparam logic [31:0] NEGATIVE_UNIT = 32'h0000_8000;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The registers are spread over four gates of the same enable. The tree
  // builder puts at most 8 loads on a buffer (the Liberty fanout limit), so
  // a gate of at most about 300 registers stays three buffer levels deep.
  logic [3:0] gclk;

  for (genvar index = 0; index < 4; index++) begin : g_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk[index])
    );
  end

  // ==========================================================================
  // Quasi-static settings
  // ==========================================================================

  // Copies of the phase settings, one per lane, because they reach every
  // bit of the accumulator and the round stages.
  logic [4:0]  shift_local;
  logic [15:0] loading_local;
  logic [39:0] round_local;

  // rnd(a, s) adds 2^(s-1) through the first operation of a sum
  always_ff @(posedge gclk[0]) begin
    shift_local   <= shift;
    loading_local <= loading;
    for (int i = 0; i < 40; i++) begin
      round_local[i] <= (shift != 5'd0) && (6'(i) == 6'(shift) - 6'd1);
    end
  end

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic [2:0][63:0]     slot;
  logic [31:0]          held;
  logic [1:0][18:0]     root;
  logic [31:0]          root_word;
  logic [31:0]          a_word;
  logic [31:0]          b_word;
  logic [18:0]          root_pick;
  logic [63:0]          scale_word;
  logic                 subtract;
  logic [3:0][15:0]     factor_x;
  logic [1:0][15:0]     weight_word;
  logic [1:0][16:0]     weight_window;
  logic [1:0][7:0][2:0] digit;
  logic [3:0]           negate;
  logic [2:0]           exponent_1;

  always_comb begin
    case (root_source)
      2'd0    : root_word = central_word[31:0];
      2'd1    : root_word = central_word[63:32];
      2'd2    : root_word = fresh_word[31:0];
      default : root_word = fresh_word[63:32];
    endcase

    case (a_source)
      A_FG_LO : a_word = fresh_word[31:0];
      A_FG_HI : a_word = fresh_word[63:32];
      A_HELD  : a_word = held;
      A_CR    : a_word = fresh_narrow;
      default : a_word = NEGATIVE_UNIT;
    endcase

    case (b_source)
      B_LO    : b_word = central_word[31:0];
      B_HI    : b_word = central_word[63:32];
      B_CHAIN : b_word = chain_value;
      default : b_word = NEGATIVE_UNIT;
    endcase
  end

  // The root of a new pivot is taken straight from the reciprocal square
  // root in the cycle it is stored.
  assign root_pick  = (rsqrt_load && !scale_root) ? rsqrt_root : root[scale_root];
  assign scale_word = slot[scale_slot];
  assign subtract   = (op_mode == MODE_SET_SUB) || (op_mode == MODE_SUB);

  // radix-4 Booth digit {sign, two, one} of a window
  function automatic logic [2:0] booth_digit(input logic [2:0] code);
    return {code[2], (code == 3'b011) || (code == 3'b100), code[1] ^ code[0]};
  endfunction

  assign weight_word      = scale ? {2{root_pick[15:0]}} : b_word;
  assign weight_window[0] = {weight_word[0], 1'b0};
  assign weight_window[1] = {weight_word[1], 1'b0};

  // conj(a) b gives re = P0 + P1 and im = P2 - P3
  // a conj(b) gives re = P0 + P1 and im = P3 - P2
  always_ff @(posedge gclk[1]) begin
    for (int part = 0; part < 2; part++) begin
      for (int d = 0; d < 8; d++) begin
        digit[part][d] <= booth_digit(weight_window[part][2*d +: 3]);
      end
    end

    if (scale) begin
      factor_x   <= scale_word;
      negate     <= 4'b0000;
      exponent_1 <= root_pick[18:16];
    end else begin
      factor_x <= {2{a_word}};
      negate   <= {subtract ^ conj_a,
                   subtract ^ conj_b,
                   subtract ^ (conj_a == conj_b),
                   subtract};
    end

    if (a_source == A_FG_LO) begin
      held <= fresh_word[63:32];
    end

    if (rsqrt_load) begin
      root[0] <= rsqrt_root;
    end else if (root_load) begin
      root[root_index] <= root_word[18:0];
    end
  end

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  logic       valid_1;
  logic       scale_1;
  logic       acc_1;
  logic [1:0] mode_1;
  logic       diag_1;
  logic       emit_1;
  logic [1:0] emit_slot_1;
  logic [1:0] scale_slot_1;
  logic       writeback_1;

  logic       valid_2;
  logic       scale_2;
  logic       acc_2;
  logic [1:0] mode_2;
  logic       diag_2;
  logic       emit_2;
  logic [1:0] emit_slot_2;
  logic [1:0] scale_slot_2;
  logic       writeback_2;
  logic [2:0] exponent_2;
  logic       base_round_3;
  logic       base_first_3;
  logic       base_second_3;
  logic       write_first_3;
  logic       write_second_3;

  logic        scale_3;
  logic        diag_3;
  logic        emit_3;
  logic [1:0]  emit_slot_3;
  logic [1:0]  scale_slot_3;
  logic        writeback_3;
  logic [2:0]  exponent_3;
  logic [6:0]  scale_mask_3;
  logic        acc_3;

  logic       emit_4;
  logic       acc_4;
  logic       diag_4;
  logic [1:0] emit_slot_4;

  logic       base_round_4;
  logic       base_first_4;
  logic       base_second_4;
  logic       write_first_4;
  logic       write_second_4;

  logic       emit_5;
  logic       acc_5;
  logic       diag_5;
  logic [1:0] emit_slot_5;

  logic       emit_6;
  logic       acc_6;
  logic       diag_6;
  logic [1:0] emit_slot_6;

  always_ff @(posedge gclk[2] or negedge rst_n) begin
    if (!rst_n) begin
      valid_1        <= 1'b0;
      scale_1        <= 1'b0;
      emit_1         <= 1'b0;
      valid_2        <= 1'b0;
      scale_2        <= 1'b0;
      emit_2         <= 1'b0;
      write_first_3  <= 1'b0;
      write_second_3 <= 1'b0;
      scale_3        <= 1'b0;
      emit_3         <= 1'b0;
      emit_4         <= 1'b0;
      write_first_4  <= 1'b0;
      write_second_4 <= 1'b0;
      emit_5         <= 1'b0;
      emit_6         <= 1'b0;
    end else begin
      valid_1        <= op_valid;
      scale_1        <= scale;
      emit_1         <= emit;
      valid_2        <= valid_1;
      scale_2        <= scale_1;
      emit_2         <= emit_1;
      write_first_3  <= valid_2 && !scale_2 && !acc_2;
      write_second_3 <= valid_2 && !scale_2 && acc_2;
      scale_3        <= scale_2;
      emit_3         <= emit_2;
      emit_4         <= emit_3;
      write_first_4  <= write_first_3;
      write_second_4 <= write_second_3;
      emit_5         <= emit_4;
      emit_6         <= emit_5;
    end
  end

  always_ff @(posedge gclk[2]) begin
    acc_1          <= op_acc;
    mode_1         <= op_mode;
    diag_1         <= diag;
    emit_slot_1    <= emit_slot;
    scale_slot_1   <= scale_slot;
    writeback_1    <= scale_writeback;

    acc_2          <= acc_1;
    mode_2         <= mode_1;
    diag_2         <= diag_1;
    emit_slot_2    <= emit_slot_1;
    scale_slot_2   <= scale_slot_1;
    writeback_2    <= writeback_1;
    exponent_2     <= exponent_1;

    // accumulator selects, decoded a stage early
    base_round_3   <= (mode_2 == MODE_SET_ADD) || (mode_2 == MODE_SET_SUB);
    base_first_3   <= (mode_2 == MODE_ADD || mode_2 == MODE_SUB) && !acc_2;
    base_second_3  <= (mode_2 == MODE_ADD || mode_2 == MODE_SUB) && acc_2;
    acc_3          <= acc_2;

    diag_3         <= diag_2;
    emit_slot_3    <= emit_slot_2;
    scale_slot_3   <= scale_slot_2;
    writeback_3    <= writeback_2;
    exponent_3     <= exponent_2;

    // Mask bits 7 to 9 are always set because 29 - e is at most 29. They
    // are constants, not flip-flops, since an un-reset flip-flop that only
    // ever loads 1 starts at 0 in the RTL to netlist comparison.
    for (int i = 0; i < 7; i++) begin
      scale_mask_3[i] <= (5'(22 + i) >= 5'd29 - 5'(exponent_2));
    end

    acc_4          <= acc_3;
    diag_4         <= diag_3;
    emit_slot_4    <= emit_slot_3;
    base_round_4   <= base_round_3;
    base_first_4   <= base_first_3;
    base_second_4  <= base_second_3;

    acc_5          <= acc_4;
    diag_5         <= diag_4;
    emit_slot_5    <= emit_slot_4;

    acc_6          <= acc_5;
    diag_6         <= diag_5;
    emit_slot_6    <= emit_slot_5;
  end

  // ==========================================================================
  // Multiplier stage 1: radix-4 Booth halves
  // ==========================================================================

  // The sign of every product is set in its Booth digits, so the
  // accumulator only adds: subtraction and conjugation flip the digits.
  // Each row is summed with its sign bit inverted and one constant added,
  // instead of sign-extended.
  localparam logic [23:0] ROW_SIGNS = 24'hAB0000;

  function automatic logic signed [23:0] booth_half(input logic signed [15:0] factor,
                                                    input logic [3:0][2:0]    digits,
                                                    input logic               negate);
    logic [23:0] total;
    logic [16:0] magnitude;
    logic [16:0] row;
    logic        flip;
    total = ROW_SIGNS;
    for (int i = 0; i < 4; i++) begin
      if (digits[i][0]) begin
        magnitude = {factor[15], factor};
      end else if (digits[i][1]) begin
        magnitude = {factor, 1'b0};
      end else begin
        magnitude = '0;
      end
      flip  = digits[i][2] ^ negate;
      row   = magnitude ^ {17{flip}};
      total = total + (24'({~row[16], row[15:0]}) << (2 * i)) + (24'(flip) << (2 * i));
    end
    return signed'(total);
  endfunction

  logic [3:0]         part_of;
  logic signed [23:0] low_2  [4];
  logic signed [23:0] high_2 [4];

  // products 0 and 3 take the real part of b, 1 and 2 the imaginary part
  assign part_of = 4'b0110;

  always_ff @(posedge gclk[3]) begin
    for (int n = 0; n < 4; n++) begin
      low_2[n]  <= booth_half(factor_x[n], digit[part_of[n]][3:0], negate[n]);
      high_2[n] <= booth_half(factor_x[n], digit[part_of[n]][7:4], negate[n]);
    end
  end

  // ==========================================================================
  // Multiplier stage 2: products
  // ==========================================================================

  logic signed [31:0] product_3 [4];
  logic signed [31:0] scale_round;

  // rnd(v y, 14 - e) adds 2^(13 - e)
  assign scale_round = scale_2 ? (32'sd8192 >>> exponent_2) : 32'sd0;

  // the low half enters with its sign bit inverted, as in the rows
  always_ff @(posedge gclk[0]) begin
    for (int n = 0; n < 4; n++) begin
      product_3[n] <= (32'(high_2[n]) <<< 8) + 32'({~low_2[n][23], low_2[n][22:0]})
                    + (32'hFF80_0000 | scale_round);
    end
  end

  // ==========================================================================
  // Scale results
  // ==========================================================================

  logic [63:0] scaled;

  // bits from 29 - e upwards must all match the sign, and 29 - e is 22 at least
  function automatic logic [15:0] saturate_scaled(input logic signed [31:0] value,
                                                  input logic [2:0]         exponent,
                                                  input logic [9:0]         mask);
    logic signed [31:0] shifted;
    shifted = value >>> (5'd14 - 5'(exponent));
    if (|((value[31:22] ^ {10{value[31]}}) & mask)) begin
      return value[31] ? 16'h8000 : 16'h7FFF;
    end
    return shifted[15:0];
  endfunction

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      scaled[16*n +: 16] = saturate_scaled(product_3[n], exponent_3, {3'b111, scale_mask_3});
    end
  end

  always_ff @(posedge gclk[3]) begin
    if (scale_3) begin
      result <= scaled;
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // The low 20 bits are added in one stage and the high 20 bits with the
  // carry in the next, so that no carry runs over all 40 bits.
  logic [1:0][19:0]   low_re;
  logic [1:0][19:0]   low_im;
  logic [1:0][19:0]   high_re;
  logic [1:0][19:0]   high_im;
  logic [19:0]        base_low_re;
  logic [19:0]        base_low_im;
  logic [21:0]        low_sum_re;
  logic [21:0]        low_sum_im;
  logic [1:0]         carry_re_4;
  logic [1:0]         carry_im_4;
  logic signed [12:0] upper_re_4;
  logic signed [12:0] upper_im_4;
  logic [19:0]        base_high_re;
  logic [19:0]        base_high_im;
  logic [19:0]        high_sum_re;
  logic [19:0]        high_sum_im;

  assign base_low_re = ({20{base_round_3}} & round_local[19:0])
                     | ({20{base_first_3}} & low_re[0])
                     | ({20{base_second_3}} & low_re[1]);
  assign base_low_im = ({20{base_round_3}} & round_local[19:0])
                     | ({20{base_first_3}} & low_im[0])
                     | ({20{base_second_3}} & low_im[1]);
  assign low_sum_re  = 22'(base_low_re) + 22'(product_3[0][19:0]) + 22'(product_3[1][19:0]);
  assign low_sum_im  = 22'(base_low_im) + 22'(product_3[2][19:0]) + 22'(product_3[3][19:0]);

  always_ff @(posedge gclk[1]) begin
    if (write_first_3) begin
      low_re[0] <= low_sum_re[19:0];
      low_im[0] <= low_sum_im[19:0];
    end
    if (write_second_3) begin
      low_re[1] <= low_sum_re[19:0];
      low_im[1] <= low_sum_im[19:0];
    end
    carry_re_4 <= low_sum_re[21:20];
    carry_im_4 <= low_sum_im[21:20];
    upper_re_4 <= 13'(signed'(product_3[0][31:20])) + 13'(signed'(product_3[1][31:20]));
    upper_im_4 <= 13'(signed'(product_3[2][31:20])) + 13'(signed'(product_3[3][31:20]));
  end

  assign base_high_re = ({20{base_round_4}} & round_local[39:20])
                      | ({20{base_first_4}} & high_re[0])
                      | ({20{base_second_4}} & high_re[1]);
  assign base_high_im = ({20{base_round_4}} & round_local[39:20])
                      | ({20{base_first_4}} & high_im[0])
                      | ({20{base_second_4}} & high_im[1]);

  assign high_sum_re  = base_high_re + 20'(upper_re_4) + 20'(carry_re_4);
  assign high_sum_im  = base_high_im + 20'(upper_im_4) + 20'(carry_im_4);

  always_ff @(posedge gclk[0]) begin
    if (write_first_4) begin
      high_re[0] <= high_sum_re;
      high_im[0] <= high_sum_im;
    end
    if (write_second_4) begin
      high_re[1] <= high_sum_re;
      high_im[1] <= high_sum_im;
    end
  end

  // ==========================================================================
  // Round stage 1: shift and saturate to 18 bits
  // ==========================================================================

  // The low half is kept when the sum is complete, because the next
  // operation may already write the accumulator again.
  logic [19:0]        low_keep_re;
  logic [19:0]        low_keep_im;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic [39:0]        overflow_mask;
  logic signed [17:0] narrow_re;
  logic signed [17:0] narrow_im;
  logic signed [17:0] narrow_re_6;
  logic signed [17:0] narrow_im_6;

  // bits from 17 + shift upwards must all match the sign
  function automatic logic signed [17:0] saturate_18(input logic signed [39:0] value,
                                                     input logic [4:0]         amount,
                                                     input logic [39:0]        mask);
    logic signed [17:0] low;
    low = 18'(value >>> amount);
    if (|((value ^ {40{value[39]}}) & mask)) begin
      return value[39] ? -18'sd131072 : 18'sd131071;
    end
    return low;
  endfunction

  always_comb begin
    for (int i = 0; i < 40; i++) begin
      overflow_mask[i] = (6'(i) >= 6'd17 + 6'(shift_local));
    end
  end

  always_ff @(posedge gclk[3]) begin
    if (emit_4) begin
      low_keep_re <= acc_4 ? low_re[1] : low_re[0];
      low_keep_im <= acc_4 ? low_im[1] : low_im[0];
    end
  end

  assign sum_re    = {acc_5 ? high_re[1] : high_re[0], low_keep_re};
  assign sum_im    = {acc_5 ? high_im[1] : high_im[0], low_keep_im};
  assign narrow_re = saturate_18(sum_re, shift_local, overflow_mask);
  assign narrow_im = saturate_18(sum_im, shift_local, overflow_mask);

  always_ff @(posedge gclk[0]) begin
    if (emit_5) begin
      narrow_re_6 <= narrow_re;
      narrow_im_6 <= narrow_im;
    end
  end

  // the pivot is clamped outside the lane, which saves a stage
  assign pivot = narrow_re_6;

  // ==========================================================================
  // Round stage 2: loading and 16-bit saturation
  // ==========================================================================

  logic signed [18:0] loaded_re;
  logic [31:0]        rounded;

  function automatic logic [15:0] saturate_16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign loaded_re = 19'(narrow_re_6) + (diag_6 ? signed'({3'd0, loading_local}) : 19'sd0);
  assign rounded   = {saturate_16(19'(narrow_im_6)), saturate_16(loaded_re)};

  always_ff @(posedge gclk[2]) begin
    if (emit_6) begin
      emitted <= rounded;
    end

    for (int q = 0; q < 3; q++) begin
      if (scale_3 && writeback_3 && scale_slot_3 == 2'(q)) begin
        slot[q] <= scaled;
      end else if (emit_6 && emit_slot_6 == 2'(q)) begin
        if (acc_6) begin
          slot[q][63:32] <= rounded;
        end else begin
          slot[q][31:0] <= rounded;
        end
      end
    end
  end

  assign tap_value = tap_index[0] ? slot[tap_index[2:1]][63:32] : slot[tap_index[2:1]][31:0];

endmodule
