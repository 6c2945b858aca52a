// ============================================================================
// sign_correlator.sv : 32-slot sign-add accumulator array
// ============================================================================

module sign_correlator (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    scan_en,
  input  logic                    feed_valid,
  input  logic [127:0]            feed_midamble,
  input  logic [6:0]              feed_first,
  input  logic                    feed_spread,
  input  logic                    feed_masked,
  input  logic [3:0]              feed_offset,
  input  logic                    feed_phase,
  input  logic signed [15:0]      data_a_re,
  input  logic signed [15:0]      data_a_im,
  input  logic signed [15:0]      data_b_re,
  input  logic signed [15:0]      data_b_im,
  input  logic                    shift,
  input  logic                    shift_joined,
  output logic signed [22:0]      head_a_re,
  output logic signed [22:0]      head_a_im,
  output logic signed [22:0]      head_b_re,
  output logic signed [22:0]      head_b_im
);

  localparam int SLOTS  = 32;
  localparam int HALF   = 16;
  localparam int SPAN   = 47;
  localparam int WIDTH  = 23;
  localparam int LOW    = 12;

  localparam int SLOTS_PER_GATE = 6;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The registers are spread over six gates of the same enable. The tree
  // builder puts at most 8 loads on a buffer (the Liberty fanout limit), so
  // a gate of at most about 300 registers stays three buffer levels deep.
  // Each gate takes six slots, and the last one the two slots left over and
  // both feed stages.
  logic [5:0] gclk;

  for (genvar index = 0; index < 6; index++) begin : g_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk[index])
    );
  end

  // ==========================================================================
  // Midamble window
  // ==========================================================================

  // Bit k of the window is m[(first + k) mod 128], with first = base - 15.
  // A slot of a lag window reads it backwards from bit 15, a slot of a chip
  // block forwards. The caller registers the midamble of the cell and
  // first, which steer the whole rotator.
  logic [255:0]      doubled;
  logic [SPAN-1:0]   window_next;

  assign doubled     = {feed_midamble, feed_midamble};
  assign window_next = doubled[8'(feed_first) +: SPAN];

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  // The data of a feed arrives one cycle after its controls, in stage 1.
  logic [SPAN-1:0]     window;
  logic                valid_1;
  logic                spread_1;
  logic                masked_1;
  logic [3:0]          offset_1;
  logic                phase_1;

  always_ff @(posedge gclk[5]) begin
    window   <= window_next;
    valid_1  <= feed_valid;
    spread_1 <= feed_spread;
    masked_1 <= feed_masked;
    offset_1 <= feed_offset;
    phase_1  <= feed_phase;
  end

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  // A masked slot adds +x on phase 0 and -x on phase 1, so it ends where it
  // began while the open slots collect twice their sum. This avoids a gate
  // per slot and accumulator bit.
  logic [SLOTS-1:0]    sign_next;
  logic [SLOTS-1:0]    sign;
  logic signed [15:0]  value_a_re;
  logic signed [15:0]  value_a_im;
  logic signed [15:0]  value_b_re;
  logic signed [15:0]  value_b_im;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic lane;
      logic open;
      lane = spread_1 ? window[15 + slot] : window[15 - (slot % HALF)];
      if (slot < HALF) begin
        open = offset_1 <= 4'(slot);
      end else begin
        open = offset_1 > 4'(slot - HALF);
      end
      sign_next[slot] = valid_1 && ((masked_1 && !open) ? phase_1 : lane);
    end
  end

  always_ff @(posedge gclk[5]) begin
    sign       <= sign_next;
    value_a_re <= valid_1 ? data_a_re : '0;
    value_a_im <= valid_1 ? data_a_im : '0;
    value_b_re <= valid_1 ? data_b_re : '0;
    value_b_im <= valid_1 ? data_b_im : '0;
  end

  // ==========================================================================
  // Accumulators and shift-out chain
  // ==========================================================================

  // Shifting fills zeros behind the head, so a full shift-out also clears
  // the slots for the next block. The shift select is applied after the
  // adder, so its wide fanout runs beside the carry chain.
  //
  // A negative sign inverts the value and carries one in, which is its
  // negative. The carry out of the low part is registered and enters the
  // high part a cycle later, which halves the carry chain. An idle cycle
  // has zero value and sign, so it leaves a slot unchanged and takes in a
  // waiting carry. Every drain ends with such a cycle before the readout.
  //
  // The accumulators are packed arrays. Synthesis maps an unpacked array to
  // a memory, and a memory written on the clocks of several gates is not
  // mapped to flip-flops.
  logic [SLOTS-1:0][WIDTH-1:0] acc_re;
  logic [SLOTS-1:0][WIDTH-1:0] acc_im;

  logic [SLOTS-1:0]        carry_re;
  logic [SLOTS-1:0]        carry_im;
  logic signed [WIDTH-1:0] next_re [SLOTS];
  logic signed [WIDTH-1:0] next_im [SLOTS];
  logic signed [WIDTH-1:0] sum_re [SLOTS];
  logic signed [WIDTH-1:0] sum_im [SLOTS];
  logic [SLOTS-1:0]        carry_next_re;
  logic [SLOTS-1:0]        carry_next_im;

  function automatic logic [WIDTH:0] accumulate(input logic [WIDTH-1:0] acc, input logic signed [15:0] value,
                                                input logic negative, input logic carry);
    logic [WIDTH-1:0]   operand;
    logic [LOW:0]       low;
    logic [WIDTH-1:LOW] high;
    operand = WIDTH'(value) ^ {WIDTH{negative}};
    low     = {1'b0, acc[LOW-1:0]} + {1'b0, operand[LOW-1:0]} + (LOW + 1)'(negative);
    high    = acc[WIDTH-1:LOW] + operand[WIDTH-1:LOW] + (WIDTH - LOW)'(carry);
    return {low[LOW], high, low[LOW-1:0]};
  endfunction

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot < HALF) begin
        {carry_next_re[slot], sum_re[slot]} = accumulate(acc_re[slot], value_a_re, sign[slot], carry_re[slot]);
        {carry_next_im[slot], sum_im[slot]} = accumulate(acc_im[slot], value_a_im, sign[slot], carry_im[slot]);
      end else begin
        {carry_next_re[slot], sum_re[slot]} = accumulate(acc_re[slot], value_b_re, sign[slot], carry_re[slot]);
        {carry_next_im[slot], sum_im[slot]} = accumulate(acc_im[slot], value_b_im, sign[slot], carry_im[slot]);
      end

      if (slot == SLOTS - 1 || (slot == HALF - 1 && !shift_joined)) begin
        next_re[slot] = '0;
        next_im[slot] = '0;
      end else begin
        next_re[slot] = acc_re[slot + 1];
        next_im[slot] = acc_im[slot + 1];
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge gclk[slot / SLOTS_PER_GATE]) begin
      acc_re[slot]   <= shift ? next_re[slot] : sum_re[slot];
      acc_im[slot]   <= shift ? next_im[slot] : sum_im[slot];
      carry_re[slot] <= !shift && carry_next_re[slot];
      carry_im[slot] <= !shift && carry_next_im[slot];
    end
  end

  assign head_a_re = acc_re[0];
  assign head_a_im = acc_im[0];
  assign head_b_re = acc_re[HALF];
  assign head_b_im = acc_im[HALF];

endmodule
