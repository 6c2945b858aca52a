// ============================================================================
// response_builder.sv : spread and scrambled combined responses
// ============================================================================

module response_builder
  import jd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  output logic                done,
  input  slot_cfg_t           cfg,
  input  cell_cfg_t           cell_cfg,
  output mem_req_t [3:0]      fg_req,
  input  logic [3:0][63:0]    fg_rdata,
  output mem_req_t [3:0]      cr_req
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Every code and branch takes 32 steps, in which 16 taps and then 16
  // zeros enter the window, so the window is empty when the next pair
  // begins.
  localparam logic [4:0] FIRST_STEP  = 5'd28;
  localparam logic [4:0] OUTPUT_STEP = 5'd4;
  localparam logic [5:0] NO_PAIR     = 6'h3F;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The registers are spread over four gates of the same enable. The tree
  // builder puts at most 8 loads on a buffer (the Liberty fanout limit), so
  // a gate of at most about 300 registers stays three buffer levels deep.
  logic [3:0] gclk;
  logic       running;

  for (genvar index = 0; index < 4; index++) begin : g_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (start | running | done),
      .test_enable (scan_en),
      .gclk        (gclk[index])
    );
  end

  // ==========================================================================
  // Code table
  // ==========================================================================

  typedef struct packed {
    logic [1:0] cell_index;
    logic [3:0] ovsf;
    logic [2:0] window;
  } code_t;

  function automatic code_t code_of(input logic [4:0] code);
    code_t      info;
    logic [2:0] other;
    other = 3'(code - cfg.k_own);
    if (code < cfg.k_own) begin
      info.cell_index = 2'd0;
      info.ovsf   = cfg.own_ovsf[code[3:0]];
      info.window = cfg.own_window[code[3:0]];
    end else begin
      info.cell_index = {cfg.int_cell[other], !cfg.int_cell[other]};
      info.ovsf   = cfg.int_ovsf[other];
      info.window = cfg.int_window[other];
    end
    return info;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [4:0] step;
  logic [5:0] pair;
  logic [5:0] pairs;
  logic [5:0] out_pair;
  logic       last;

  assign pairs = {cfg.k_own + 5'(cfg.k_int), 1'b0};
  assign last  = (pair == pairs) && (step == OUTPUT_STEP);

  always_ff @(posedge gclk[3] or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      done     <= 1'b0;
      step     <= '0;
      pair     <= NO_PAIR;
      out_pair <= NO_PAIR;
    end else begin
      done <= 1'b0;
      if (start) begin
        running  <= 1'b1;
        step     <= FIRST_STEP;
        pair     <= NO_PAIR;
        out_pair <= NO_PAIR;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'd31) begin
          pair <= pair + 6'd1;
        end
        if (step == OUTPUT_STEP - 5'd1) begin
          out_pair <= pair;
        end
        if (last) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Window fetch
  // ==========================================================================

  // Words 0 and 1 of a pair are read in the last steps of the one before.
  logic       fetch;
  logic [5:0] fetch_pair;
  logic [2:0] fetch_word;
  code_t      fetch_code;

  always_comb begin
    if (step >= FIRST_STEP) begin
      fetch_pair = pair + 6'd1;
      fetch_word = 3'(step[1]);
    end else begin
      fetch_pair = pair;
      fetch_word = 3'(step[4:1] + 4'd2);
    end
    fetch      = running && !step[0] && (step <= 5'd10 || step >= FIRST_STEP) && (fetch_pair < pairs);
    fetch_code = code_of(fetch_pair[5:1]);
  end

  // ==========================================================================
  // Code chips
  // ==========================================================================

  // Each chip of a_k is a sign bit. An inverted tap is one less than its
  // negative, so the count of negative chips is added back in the tree,
  // together with the rounding bias of the sample. The chips of the next
  // pair are decoded in the last steps of the one before and take effect
  // in step 0.
  code_t       code_next;
  logic [15:0] chips_next;
  logic [4:0]  negatives_next;
  logic        load;
  logic [15:0] chips_in;
  logic [15:0] chips;
  logic [4:0]  negatives;
  logic [6:0]  bias;
  logic [6:0]  offset;

  always_comb begin
    bias = '0;
    if (cfg.resp_shift != 3'd0) begin
      bias[cfg.resp_shift - 3'd1] = 1'b1;
    end
  end

  assign load     = step == 5'd0;
  assign chips_in = load ? chips_next : chips;

  always_ff @(posedge gclk[3]) begin
    if (step == 5'd29) begin
      code_next <= fetch_code;
    end
    if (step == 5'd30) begin
      for (int q = 0; q < 16; q++) begin
        chips_next[q] <= (^(code_next.ovsf & 4'(q))) ^ cell_cfg.scramble[code_next.cell_index][q];
      end
    end
    if (step == 5'd31) begin
      negatives_next <= 5'($countones(chips_next));
    end
    if (load) begin
      negatives <= negatives_next;
    end
    offset <= 7'(negatives) + bias;
  end

  // ==========================================================================
  // Tap window
  // ==========================================================================

  // A word is taken from the bank of the branch of the pair that uses it
  // in the next step.
  logic [63:0]               taps_read;
  logic                      read_branch;
  logic [31:0]               odd_tap;
  logic [31:0]               tap_in;
  logic [15:0][31:0]         taps;

  assign read_branch = (step == 5'd31) ? !pair[0] : pair[0];

  always_comb begin
    if (!running || step >= 5'd16 || pair == pairs) begin
      tap_in = '0;
    end else if (step[0]) begin
      tap_in = odd_tap;
    end else begin
      tap_in = taps_read[31:0];
    end
  end

  always_ff @(posedge gclk[2]) begin
    taps_read <= fg_rdata[read_branch];
    odd_tap   <= taps_read[63:32];
  end

  // The window holds each tap inverted by the chip of its position, so the
  // tree sees no chip select. A tap that moves on is flipped by the chips
  // it leaves and enters, which also covers the change of chips in step 0.
  //
  // Every pair ends with 16 zeros, and the steps after the last pair and
  // outside a run take zeros too, so the window is empty between runs. The
  // reset empties it for the first run, because the first pair meets only
  // four zeros before it is summed.
  always_ff @(posedge gclk[0] or negedge rst_n) begin
    if (!rst_n) begin
      chips     <= '0;
      taps[7:0] <= '0;
    end else begin
      chips   <= chips_in;
      taps[0] <= tap_in ^ {32{chips_in[0]}};
      for (int q = 1; q < 8; q++) begin
        taps[q] <= taps[q - 1] ^ {32{chips[q - 1] ^ chips_in[q]}};
      end
    end
  end

  // taps 8 to 15
  always_ff @(posedge gclk[1] or negedge rst_n) begin
    if (!rst_n) begin
      taps[15:8] <= '0;
    end else begin
      for (int q = 8; q < 16; q++) begin
        taps[q] <= taps[q - 1] ^ {32{chips[q - 1] ^ chips_in[q]}};
      end
    end
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  localparam int LOW = 11;

  logic signed [17:0]      partial_re [4];
  logic signed [17:0]      partial_im [4];
  logic [20:0]             total_re;
  logic [20:0]             total_im;
  logic [2:0]              carry_re;
  logic [2:0]              carry_im;

  always_ff @(posedge gclk[2]) begin
    for (int group = 0; group < 4; group++) begin
      logic signed [17:0] sum_re;
      logic signed [17:0] sum_im;
      sum_re = '0;
      sum_im = '0;
      for (int q = 4 * group; q < 4 * group + 4; q++) begin
        sum_re = sum_re + 18'(signed'(taps[q][15:0]));
        sum_im = sum_im + 18'(signed'(taps[q][31:16]));
      end
      partial_re[group] <= sum_re;
      partial_im[group] <= sum_im;
    end
  end

  // The low and high parts of the total are summed apart, and the carries
  // out of the low part are added to the high part in the rounding stage.
  function automatic logic [23:0] split_sum(input logic signed [17:0] part [4], input logic [6:0] extra);
    logic [LOW+2:0]    low;
    logic [20-LOW:0]   high;
    low  = (LOW + 3)'(extra);
    high = '0;
    for (int group = 0; group < 4; group++) begin
      low  = low + (LOW + 3)'(part[group][LOW-1:0]);
      high = high + (21 - LOW)'(part[group] >>> LOW);
    end
    return {low[LOW+2:LOW], high, low[LOW-1:0]};
  endfunction

  always_ff @(posedge gclk[3]) begin
    {carry_re, total_re} <= split_sum(partial_re, offset);
    {carry_im, total_im} <= split_sum(partial_im, offset);
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================

  // the total holds the rounding bias already
  function automatic logic signed [15:0] scale_sample(input logic [20:0] total, input logic [2:0] carry,
                                                      input logic [2:0] shift);
    logic signed [20:0] value;
    logic signed [20:0] shifted;
    value   = {total[20:LOW] + (21 - LOW)'(carry), total[LOW-1:0]};
    shifted = value >>> shift;
    if (shifted > 21'sd32767) begin
      return 16'sh7FFF;
    end else if (shifted < -21'sd32768) begin
      return 16'sh8000;
    end
    return 16'(shifted);
  endfunction

  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [15:0] sample_prev_re;
  logic signed [15:0] sample_prev_im;

  always_ff @(posedge gclk[3]) begin
    sample_re      <= scale_sample(total_re, carry_re, cfg.resp_shift);
    sample_im      <= scale_sample(total_im, carry_im, cfg.resp_shift);
    sample_prev_re <= sample_re;
    sample_prev_im <= sample_im;
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  // Fetches leave on odd steps and response copies on even steps, so one
  // address register serves all four factor and Gram banks.
  logic [4:0]  out_sample;
  logic        out_valid;
  logic [4:0]  out_code;
  logic        out_branch;
  logic [3:0]  fg_en;
  logic        fg_we;
  logic [8:0]  fg_addr;
  logic [63:0] fg_wdata;
  logic [3:0]  cr_en;
  logic [8:0]  cr_addr;
  logic [31:0] cr_wdata;

  assign out_sample = step - OUTPUT_STEP;
  assign out_valid  = running && (out_pair != NO_PAIR) && (out_pair < pairs);
  assign out_code   = out_pair[5:1];
  assign out_branch = out_pair[0];

  always_ff @(posedge gclk[3] or negedge rst_n) begin
    if (!rst_n) begin
      fg_en <= '0;
      fg_we <= 1'b0;
      cr_en <= '0;
    end else begin
      fg_en <= '0;
      fg_we <= 1'b0;
      cr_en <= '0;
      if (fetch) begin
        fg_en[{1'b0, fetch_pair[0]}] <= 1'b1;
      end
      if (out_valid && out_sample[0]) begin
        fg_en[out_code[1:0]] <= 1'b1;
        fg_we                <= 1'b1;
      end
      if (out_valid && out_sample != 5'd31) begin
        cr_en[out_code[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk[3]) begin
    if (fetch) begin
      fg_addr <= {1'b0, fetch_code.cell_index, fetch_code.window, fetch_word};
    end else begin
      fg_addr <= {1'b1, out_code[4:2], out_branch, out_sample[4:1]};
    end
    fg_wdata <= {sample_im, sample_re, sample_prev_im, sample_prev_re};
    cr_addr  <= {out_code[4:2], out_branch, out_sample};
    cr_wdata <= {sample_im, sample_re};
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      fg_req[bank].en    = fg_en[bank];
      fg_req[bank].we    = fg_we;
      fg_req[bank].addr  = fg_addr;
      fg_req[bank].wdata = fg_wdata;
      fg_req[bank].wmask = '1;
      cr_req[bank].en    = cr_en[bank];
      cr_req[bank].we    = 1'b1;
      cr_req[bank].addr  = cr_addr;
      cr_req[bank].wdata = 64'(cr_wdata);
      cr_req[bank].wmask = 64'(32'hFFFF_FFFF);
    end
  end

endmodule
