// ============================================================================
// solver_sequencer.sv : slot flow, solver schedule and address generation
// ============================================================================

module solver_sequencer
  import jd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                fill_done,
  input  logic                fill_buf,
  input  logic                est_done,
  input  logic                rb_done,
  input  logic                out_done,
  output logic [1:0]          buf_busy,
  output logic                proc_buf,
  output phase_t              phase,
  output logic [4:1]          phase_next,
  output logic                proc_next,
  output logic                est_start,
  output logic                rb_start,
  output logic                out_start,
  output logic                busy,
  output logic                queued,
  output logic                slot_done,
  output logic                set_pivot,
  input  slot_cfg_t           cfg,

  // memory requests without write data
  output mem_req_t [1:0]      sb_req,
  output mem_req_t [3:0]      fg_req,
  output mem_req_t [3:0]      cr_req,
  output mem_req_t [1:0]      sv_req,
  output logic [3:0][1:0]     fg_source,
  output logic [3:0]          fg_root,
  output logic                root_half,
  output logic [1:0][1:0]     sv_source,
  output logic [1:0]          tap_lane,
  output logic [2:0]          tap_index,
  output logic                z_load,
  output logic                z_field,
  output logic [1:0]          z_lane,

  // broadcast register, two cycles after the issue
  output logic                central_load,
  output logic [1:0]          central_kind,
  output logic [1:0]          central_bank,

  // lane control at the operand load stage
  output logic                lanes_enable,
  output logic [3:0]          op_valid,
  output logic                op_acc,
  output logic [1:0]          op_mode,
  output logic [2:0]          a_source,
  output logic [3:0][1:0]     b_source,
  output logic                conj_a,
  output logic                conj_b,
  output logic [3:0]          diag,
  output logic [3:0]          emit,
  output logic [1:0]          emit_slot,
  output logic [3:0]          scale,
  output logic [1:0]          scale_slot,
  output logic                scale_root,
  output logic                scale_writeback,
  output logic                root_load,
  output logic                root_index,
  output logic [1:0]          root_source,
  output logic [1:0]          chain_lane,
  output logic                chain_half,
  output logic [1:0]          arith,

  // pivot and reciprocal square root
  input  logic [3:0][17:0]    lane_real,
  output logic                rsqrt_start,
  output logic [14:0]         rsqrt_pivot
);

  // free-running branches
  // The gates are always enabled. They give these registers one gate on the
  // way from the root, as on every gated branch, so that the branches match.
  // The registers are spread over two such gates. The tree builder puts at
  // most 8 loads on a buffer (the Liberty fanout limit), so a gate of at most
  // about 300 registers stays three buffer levels deep.
  logic [1:0] free_clk;

  for (genvar index = 0; index < 2; index++) begin : g_gate
    clock_gate u_free_gate (
      .clk         (clk),
      .enable      (1'b1),
      .test_enable (1'b0),
      .gclk        (free_clk[index])
    );
  end

  // The SB and SV request registers sit at their macros on the west and east
  // sides of the die. Each group has a free-running gate of its own, so that
  // no branch of the clock tree spans the die.
  logic sb_request_clk;
  logic sv_request_clk;

  clock_gate u_sb_request_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gclk        (sb_request_clk)
  );

  clock_gate u_sv_request_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gclk        (sv_request_clk)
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

  localparam logic [1:0] KIND_FG = 2'd0;
  localparam logic [1:0] KIND_SV = 2'd1;
  localparam logic [1:0] KIND_SB = 2'd2;

  localparam logic [1:0] FG_VALUE  = 2'd0;
  localparam logic [1:0] FG_RESULT = 2'd1;
  localparam logic [1:0] FG_TAP    = 2'd2;

  localparam logic [1:0] SV_PAIR_LOW  = 2'd0;
  localparam logic [1:0] SV_PAIR_HIGH = 2'd1;
  localparam logic [1:0] SV_SOLUTION  = 2'd2;

  localparam logic [1:0] ARITH_GRAM  = 2'd0;
  localparam logic [1:0] ARITH_MF    = 2'd1;
  localparam logic [1:0] ARITH_FIXED = 2'd2;

  localparam logic [1:0] SEG_LOAD = 2'd0;
  localparam logic [1:0] SEG_M    = 2'd1;
  localparam logic [1:0] SEG_L    = 2'd2;

  localparam logic [3:0] ST_IDLE   = 4'd0;
  localparam logic [3:0] ST_GRAM0  = 4'd1;
  localparam logic [3:0] ST_GRAM1  = 4'd2;
  localparam logic [3:0] ST_MF     = 4'd3;
  localparam logic [3:0] ST_COL    = 4'd4;
  localparam logic [3:0] ST_ROW    = 4'd5;
  localparam logic [3:0] ST_FWD    = 4'd6;
  localparam logic [3:0] ST_BACK   = 4'd7;
  localparam logic [3:0] ST_FINISH = 4'd8;

  // An array in row layout keeps row r in FG(r mod 4), column c at word
  // base + 3c + (r >> 3), upper half for (r >> 2) odd, so one read gives a lane
  // rows r and r + 4 of a column and a scaled column is written in three words.
  //
  //   array   base        contents
  //   T0      0           T0, lower triangle
  //   T1      72          T1[i][c] at row c, column i
  //   S       144 + 72 s  L_s below the diagonal, L_s^T above, {e, y} on it
  //   X       360, 432    X[k][c] = conj(M_s[c][k]) at row c, column k, s = 1, 2
  //
  // CR(i mod 4) holds row i of X at 144 (s - 1) + 24 (i >> 2) + c for the back
  // substitution. y, z and d share the solution layout of the SV banks.
  localparam logic [8:0] T0_BASE   = 9'd0;
  localparam logic [8:0] T1_BASE   = 9'd72;
  localparam logic [8:0] MF2_BASE  = 9'd248;

  localparam int LAST_SYMBOL = SYMBOLS - 1;

  function automatic logic [8:0] factor_base(input logic [1:0] block);
    return 9'd144 + 9'(block) * 9'd72;
  endfunction

  function automatic logic [8:0] off_base(input logic [1:0] block);
    return (block == 2'd2) ? 9'd432 : 9'd360;
  endfunction

  function automatic logic [8:0] copy_base(input logic [1:0] block);
    return (block == 2'd2) ? 9'd144 : 9'd0;
  endfunction

  function automatic logic [1:0] reuse(input logic [4:0] symbol);
    return (symbol >= 5'd2) ? 2'd2 : symbol[1:0];
  endfunction

  // ==========================================================================
  // Slot flow
  // ==========================================================================

  logic [1:0] waiting;
  logic       older;
  logic       solver_done;
  logic       pick;
  logic       start_slot;
  phase_t     phase_coming;

  assign pick       = (waiting == 2'b11) ? older : waiting[1];
  assign start_slot = (phase == PH_IDLE) && (waiting != 2'b00);

  always_comb begin
    phase_coming = phase;
    case (phase)
      PH_IDLE : begin
        if (start_slot) begin
          phase_coming = PH_EST;
        end
      end
      PH_EST : begin
        if (est_done) begin
          phase_coming = PH_RESP;
        end
      end
      PH_RESP : begin
        if (rb_done) begin
          phase_coming = PH_SOLV;
        end
      end
      PH_SOLV : begin
        if (solver_done) begin
          phase_coming = PH_OUT;
        end
      end
      default : begin
        if (out_done) begin
          phase_coming = PH_IDLE;
        end
      end
    endcase
  end

  always_comb begin
    for (int p = PH_EST; p <= PH_OUT; p++) begin
      phase_next[p] = (phase_coming == phase_t'(p));
    end
  end

  assign proc_next = start_slot ? pick : proc_buf;

  // The crossbar holds copies of these registers next to the macros, and
  // the keep attribute stops synthesis from merging them with the copies.
  logic solving;

  (* keep *) always_ff @(posedge free_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      proc_buf <= 1'b0;
      solving  <= 1'b0;
    end else begin
      proc_buf <= proc_next;
      solving  <= phase_next[PH_SOLV];
    end
  end

  always_ff @(posedge free_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
    end else begin
      phase <= phase_coming;
    end
  end

  always_ff @(posedge free_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      waiting   <= 2'b00;
      older     <= 1'b0;
      est_start <= 1'b0;
      rb_start  <= 1'b0;
      out_start <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      est_start <= start_slot;
      rb_start  <= (phase == PH_EST) && est_done;
      out_start <= (phase == PH_SOLV) && solver_done;
      slot_done <= (phase == PH_OUT) && out_done;

      if (fill_done && (waiting == 2'b00 || (start_slot && waiting != 2'b11))) begin
        older <= fill_buf;
      end

      for (int p = 0; p < 2; p++) begin
        if (fill_done && fill_buf == 1'(p)) begin
          waiting[p] <= 1'b1;
        end else if (start_slot && pick == 1'(p)) begin
          waiting[p] <= 1'b0;
        end
      end
    end
  end

  assign busy   = (phase != PH_IDLE);
  assign queued = (waiting != 2'b00);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      buf_busy[p] = waiting[p] | (busy & (proc_buf == 1'(p)));
    end
  end

  // ==========================================================================
  // Sizes of the slot
  // ==========================================================================

  logic [4:0] count;
  logic [4:0] count_last;
  logic [2:0] groups;
  logic [1:0] pairs;

  always_ff @(posedge free_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 5'd1;
      count_last <= 5'd0;
      groups     <= 3'd1;
      pairs      <= 2'd1;
    end else if (phase == PH_RESP && rb_done) begin
      count      <= cfg.k_own + 5'(cfg.k_int);
      count_last <= cfg.k_own + 5'(cfg.k_int) - 5'd1;
      groups     <= 3'((6'(cfg.k_own) + 6'(cfg.k_int) + 6'd3) >> 2);
      pairs      <= 2'((6'(cfg.k_own) + 6'(cfg.k_int) + 6'd7) >> 3);
    end
  end

  // ==========================================================================
  // Program state
  // ==========================================================================

  logic [3:0] stage;
  logic       barrier;
  logic [4:0] index;
  logic [2:0] group;
  logic [4:0] symbol;
  logic       field;
  logic [1:0] block;
  logic [1:0] segment;
  logic [4:0] term;
  logic       branch;
  logic       second;
  logic [9:0] done_before;
  logic [9:0] done_after;

  logic [1:0][9:0] z_count;

  // ==========================================================================
  // Engines after a pass
  // ==========================================================================

  // results of Gram and matched filter passes
  logic       result_active;
  logic [5:0] result_age;
  logic [1:0] result_kind;
  logic [4:0] result_index;
  logic [2:0] result_group;
  logic [4:0] result_symbol;
  logic       result_field;

  // Cholesky column step
  logic       column_active;
  logic [5:0] column_age;
  logic [4:0] column_index;
  logic [1:0] column_block;
  logic [1:0] column_first;
  logic [1:0] column_steps;

  // transposed copy of a finished column
  logic       transpose_active;
  logic [4:0] transpose_row;
  logic [4:0] transpose_column;
  logic [1:0] transpose_block;

  // off-diagonal row pass
  logic       row_active;
  logic [5:0] row_age;
  logic [4:0] row_index;
  logic [1:0] row_pair;
  logic [1:0] row_block;

  // substitution chain
  logic       chain_active;
  logic [2:0] chain_row;
  logic [3:0] chain_tick;
  logic       chain_field;
  logic [4:0] chain_symbol;
  logic [2:0] chain_group;
  logic [2:0] chain_rows;
  logic       chain_back;
  logic [1:0] chain_reuse;

  // solution writes
  logic [1:0]      z_pending;
  logic [1:0][8:0] z_address;
  logic [1:0]      z_half;

  // ==========================================================================
  // Events of the next cycle
  // ==========================================================================

  logic [5:0] result_next;
  logic [5:0] column_next;
  logic [5:0] column_later;
  logic [5:0] row_next;
  logic [5:0] row_later;
  logic [2:0] chain_row_next;
  logic [3:0] chain_tick_next;

  assign result_next  = result_age + 6'd1;
  assign column_next  = column_age + 6'd1;
  assign column_later = column_age + 6'd2;
  assign row_next     = row_age + 6'd1;
  assign row_later    = row_age + 6'd2;

  // the chain advances one row every eleven cycles
  assign chain_row_next  = (chain_tick == 4'd10) ? chain_row + 3'd1 : chain_row;
  assign chain_tick_next = (chain_tick == 4'd10) ? 4'd0 : chain_tick + 4'd1;

  logic       result_write_next;
  logic       result_second_next;
  logic       column_write_next;
  logic       column_write_later;
  logic [1:0] column_write_step;
  logic       row_write_next;
  logic       row_write_later;
  logic       row_copy_next;
  logic [2:0] row_copy_step;
  logic       fg_busy_next;
  logic       fg_busy_later;

  assign result_write_next  = result_active && (result_next == 6'd10);
  assign result_second_next = result_active && (result_next == 6'd11);
  assign column_write_next  = column_active && (column_next >= 6'd19)
                              && (column_next < 6'd19 + 6'(column_steps));
  assign column_write_later = column_active && (column_later >= 6'd19)
                              && (column_later < 6'd19 + 6'(column_steps));
  assign column_write_step  = 2'(column_next - 6'd19);
  assign row_write_next     = row_active && (row_next == 6'd14);
  assign row_write_later    = row_active && (row_later == 6'd14);
  assign row_copy_next      = row_active && (row_next >= 6'd15) && (row_next <= 6'd22);
  assign row_copy_step      = 3'(row_next - 6'd15);

  assign fg_busy_next  = column_write_next | row_write_next
                       | (result_write_next && result_kind != ARITH_MF);
  assign fg_busy_later = column_write_later | row_write_later
                       | (result_active && result_age + 6'd2 == 6'd10 && result_kind != ARITH_MF);

  // ==========================================================================
  // Solution margins
  // ==========================================================================

  // Solutions written by the next cycle against the pass counts, for the
  // substitution hazard. Field and counts change only at the end of a pass,
  // and the load segment that follows never checks the margins.
  logic [9:0]         z_coming;
  logic signed [10:0] z_lead;
  logic signed [10:0] z_lag;

  assign z_coming = z_count[field] + 10'(z_pending[field]);

  always_ff @(posedge free_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      z_lead <= '0;
      z_lag  <= '0;
    end else begin
      z_lead <= signed'(11'(z_coming) - 11'(done_before));
      z_lag  <= signed'(11'(done_after) - 11'(z_coming));
    end
  end

  // ==========================================================================
  // Operation record
  // ==========================================================================

  typedef struct packed {
    logic            last;
    logic [3:0]      lanes;
    logic            acc;
    logic [1:0]      mode;
    logic [2:0]      a_source;
    logic [3:0][1:0] b_source;
    logic            conj_a;
    logic            conj_b;
    logic [3:0]      diag;
    logic [3:0]      emit;
    logic [1:0]      emit_slot;
    logic            root_load;
    logic            root_index;
    logic [1:0]      root_source;
    logic [3:0]      scale;
    logic [1:0]      scale_slot;
    logic            scale_root;
    logic            writeback;
    logic [1:0]      chain_lane;
    logic            chain_half;
    logic            bc_en;
    logic [1:0]      bc_kind;
    logic [1:0]      bc_bank;
    logic [8:0]      bc_addr;
    logic            fr_en;
    logic            fr_narrow;
    logic            fr_spread;
    logic [8:0]      fr_addr;
  } op_t;

  // ==========================================================================
  // Candidate from the pass in progress
  // ==========================================================================

  op_t        cand;
  logic       cand_valid;
  logic       cand_pivot;
  logic       cand_final_step;
  logic       z_short;
  logic       cand_column_hazard;

  logic [4:0] term_last;
  logic [1:0] pivot_pair;
  logic [1:0] reuse_now;
  logic [1:0] reuse_off;
  logic [4:0] symbol_off;
  logic [2:0] chain_top;
  logic       has_m;
  logic       has_l;
  logic [4:0] back_first;

  assign pivot_pair = 2'(index >> 3);
  assign reuse_now  = reuse(symbol);
  assign symbol_off = (stage == ST_FWD) ? symbol - 5'd1 : symbol + 5'd1;
  assign reuse_off  = reuse(symbol_off);
  assign chain_top  = (count - {group, 2'b00} >= 5'd4) ? 3'd4 : 3'(count - {group, 2'b00});
  assign back_first = {group, 2'b00} + 5'd4;

  always_comb begin
    has_m = 1'b0;
    has_l = 1'b0;
    if (stage == ST_FWD) begin
      has_m = (symbol != 5'd0);
      has_l = (group != 3'd0);
    end else begin
      has_m = (symbol != 5'(LAST_SYMBOL));
      has_l = (back_first < count);
    end
  end

  always_comb begin
    cand               = '0;
    cand_valid         = 1'b0;
    cand_pivot         = 1'b0;
    cand_final_step    = 1'b0;
    z_short            = 1'b0;
    cand_column_hazard = 1'b0;
    term_last          = (stage == ST_GRAM1) ? 5'd14 : 5'd30;

    case (stage)

      // ----------------------------------------------------------------------
      // Gram blocks and matched outputs: one code per lane
      // ----------------------------------------------------------------------

      ST_GRAM0, ST_GRAM1, ST_MF : begin
        cand_valid     = !barrier;
        cand.lanes     = 4'hF;
        cand.mode      = (!branch && term == 5'd0) ? MODE_SET_ADD : MODE_ADD;
        cand.a_source  = A_CR;
        cand.b_source  = {4{term[0] ? B_HI : B_LO}};
        cand.fr_en     = 1'b1;
        cand.fr_narrow = 1'b1;
        cand.fr_addr   = {group, branch, term};
        cand.bc_en     = !term[0];
        cand.last      = branch && (term == term_last);
        cand.emit      = cand.last ? 4'hF : 4'h0;
        if (stage == ST_GRAM0) begin
          cand.conj_a  = 1'b1;
          cand.bc_kind = KIND_FG;
          cand.bc_bank = index[1:0];
          cand.bc_addr = {1'b1, index[4:2], branch, term[4:1]};
          for (int m = 0; m < 4; m++) begin
            cand.diag[m] = cand.last && ({group, 2'(m)} == index);
          end
        end else if (stage == ST_GRAM1) begin
          cand.conj_b  = 1'b1;
          cand.bc_kind = KIND_FG;
          cand.bc_bank = index[1:0];
          cand.bc_addr = {1'b1, index[4:2], branch, 1'b1, term[3:1]};
        end else begin
          cand.conj_a  = 1'b1;
          cand.bc_kind = KIND_SB;
          cand.bc_bank = {1'b0, branch};
          cand.bc_addr = (field ? MF2_BASE : 9'd0) + {1'b0, symbol, 3'd0} + 9'(term[4:1]);
        end
      end

      // ----------------------------------------------------------------------
      // Cholesky columns: two rows per lane, broadcast row j
      // ----------------------------------------------------------------------

      // The second half selects b again from the broadcast register, which
      // still holds it, because a scale between the halves replaces the
      // lane's b operand.
      ST_COL : begin
        cand_valid      = !barrier;
        cand.lanes      = 4'hF;
        cand.acc        = second;
        cand.emit_slot  = group[1:0];
        cand.mode       = (segment == SEG_LOAD) ? MODE_SET_SUB : MODE_SUB;
        cand.conj_a     = (segment == SEG_M);
        cand.conj_b     = (segment == SEG_L);
        cand_final_step = ((segment == SEG_L) && (term == index - 5'd1))
                        || ((segment == SEG_M) && (term == count_last) && (index == 5'd0))
                        || ((segment == SEG_LOAD) && (index == 5'd0) && (block == 2'd0));
        if (!second) begin
          cand.a_source = A_FG_LO;
          cand.fr_en    = 1'b1;
          cand.bc_kind  = KIND_FG;
          cand.bc_bank  = index[1:0];
          case (segment)
            SEG_LOAD : begin
              cand.b_source = {4{B_NEG}};
              cand.fr_addr  = T0_BASE + 9'd3 * 9'(index) + 9'(group);
            end
            SEG_M : begin
              cand.b_source = {4{index[2] ? B_HI : B_LO}};
              cand.bc_en    = 1'b1;
              cand.bc_addr  = off_base(block) + 9'd3 * 9'(term) + 9'(index >> 3);
              cand.fr_addr  = off_base(block) + 9'd3 * 9'(term) + 9'(group);
            end
            default : begin
              cand.b_source = {4{index[2] ? B_HI : B_LO}};
              cand.bc_en    = 1'b1;
              cand.bc_addr  = factor_base(block) + 9'd3 * 9'(term) + 9'(index >> 3);
              cand.fr_addr  = factor_base(block) + 9'd3 * 9'(term) + 9'(group);
            end
          endcase
          cand_column_hazard = (segment == SEG_L) && (term == index - 5'd1);
        end else begin
          cand.a_source = A_HELD;
          cand.b_source = (segment == SEG_LOAD) ? {4{B_NEG}} : {4{index[2] ? B_HI : B_LO}};
        end
        cand.last  = cand_final_step && second;
        cand.emit  = cand_final_step ? 4'hF : 4'h0;
        cand_pivot = cand_final_step && (group[1:0] == pivot_pair) && (second == index[2]);
      end

      // ----------------------------------------------------------------------
      // Off-diagonal rows: two columns per lane, broadcast row i of L
      // ----------------------------------------------------------------------

      ST_ROW : begin
        cand_valid      = !barrier;
        cand.lanes      = 4'hF;
        cand.acc        = second;
        cand.emit_slot  = group[1:0];
        cand.mode       = (segment == SEG_LOAD) ? MODE_SET_SUB : MODE_SUB;
        cand_final_step = ((segment == SEG_L) && (term == index - 5'd1))
                        || ((segment == SEG_LOAD) && (index == 5'd0));
        if (!second) begin
          cand.a_source = A_FG_LO;
          cand.fr_en    = 1'b1;
          cand.bc_kind  = KIND_FG;
          cand.bc_bank  = index[1:0];
          if (segment == SEG_LOAD) begin
            cand.b_source    = {4{B_NEG}};
            cand.fr_addr     = T1_BASE + 9'd3 * 9'(index) + 9'(group);
            cand.bc_en       = (group == 3'd0);
            cand.bc_addr     = factor_base(block) + 9'd3 * 9'(index) + 9'(index >> 3);
            cand.root_load   = (group == 3'd0);
            cand.root_index  = index[0];
            cand.root_source = {1'b0, index[2]};
          end else begin
            cand.b_source = {4{index[2] ? B_HI : B_LO}};
            cand.bc_en    = 1'b1;
            cand.bc_addr  = factor_base(block) + 9'd3 * 9'(term) + 9'(index >> 3);
            cand.fr_addr  = off_base(block + 2'd1) + 9'd3 * 9'(term) + 9'(group);
          end
        end else begin
          cand.a_source = A_HELD;
          cand.b_source = (segment == SEG_LOAD) ? {4{B_NEG}} : {4{index[2] ? B_HI : B_LO}};
        end
        cand.last = cand_final_step && second;
        cand.emit = cand_final_step ? 4'hF : 4'h0;
      end

      // ----------------------------------------------------------------------
      // Substitution: one row per lane, fields alternate by pass
      // ----------------------------------------------------------------------

      ST_FWD, ST_BACK : begin
        cand_valid  = !barrier;
        cand.acc    = field;
        cand.mode   = (segment == SEG_LOAD) ? MODE_SET_SUB : MODE_SUB;
        cand.bc_kind = KIND_SV;
        cand.bc_bank = {1'b0, field};
        case (segment)
          SEG_LOAD : begin
            cand.a_source = A_NEG;
            cand.bc_en    = 1'b1;
            cand.bc_addr  = 9'd12 * 9'(symbol) + {5'd0, group, second};
            if (!second) begin
              cand.lanes       = 4'b0011;
              cand.b_source    = {B_NEG, B_NEG, B_HI, B_LO};
              cand.root_load   = 1'b1;
              cand.root_index  = field;
              cand.root_source = {1'b1, group[0]};
              cand.fr_en       = 1'b1;
              cand.fr_spread   = 1'b1;
              cand.fr_addr     = factor_base(reuse_now) + 9'd12 * 9'(group) + 9'(group >> 1);
            end else begin
              cand.lanes    = 4'b1100;
              cand.b_source = {B_HI, B_LO, B_NEG, B_NEG};
            end
            cand.last = second && !has_m && !has_l;
          end
          SEG_M : begin
            cand.lanes    = 4'hF;
            cand.b_source = {4{term[0] ? B_HI : B_LO}};
            cand.bc_en    = !term[0];
            cand.bc_addr  = 9'd12 * 9'(symbol_off) + 9'(term >> 1);
            cand.fr_en    = 1'b1;
            z_short       = z_lead[10];
            if (stage == ST_FWD) begin
              cand.a_source = group[0] ? A_FG_HI : A_FG_LO;
              cand.conj_a   = 1'b1;
              cand.fr_addr  = off_base(reuse_now) + 9'd3 * 9'(term) + 9'(group >> 1);
            end else begin
              cand.a_source  = A_CR;
              cand.fr_narrow = 1'b1;
              cand.fr_addr   = copy_base(reuse_off) + 9'd24 * 9'(group) + 9'(term);
            end
            cand.last = (term == count_last) && !has_l;
          end
          default : begin
            cand.lanes    = 4'hF;
            cand.a_source = group[0] ? A_FG_HI : A_FG_LO;
            cand.conj_a   = (stage == ST_BACK);
            cand.b_source = {4{term[0] ? B_HI : B_LO}};
            cand.bc_addr  = 9'd12 * 9'(symbol) + 9'(term >> 1);
            cand.fr_en    = 1'b1;
            cand.fr_addr  = factor_base(reuse_now) + 9'd3 * 9'(term) + 9'(group >> 1);
            if (stage == ST_FWD) begin
              cand.bc_en = !term[0];
              z_short    = (z_lead <= signed'(11'(term | 5'd1)));
              cand.last  = (term == {group, 2'b00} - 5'd1);
            end else begin
              cand.bc_en = term[0] || (term == count_last);
              z_short    = (signed'(11'(term & 5'h1E)) < z_lag);
              cand.last  = (term == back_first);
            end
          end
        endcase
        if (stage == ST_FWD) begin
          cand.emit = cand.last ? 4'b0001 : 4'b0000;
        end else begin
          cand.emit = cand.last ? 4'(1 << (chain_top - 3'd1)) : 4'b0000;
        end
      end

      default : begin
        cand_valid = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Engine operations of the next cycle
  // ==========================================================================

  op_t        event_op;
  logic       event_valid;
  logic [2:0] chain_step;
  logic [1:0] chain_source;
  logic [1:0] chain_target;
  logic [3:0] chain_after;

  function automatic logic [1:0] chain_lane_of(input logic back, input logic [2:0] rows,
                                               input logic [2:0] position);
    return back ? 2'(rows - 3'd1 - position) : 2'(position);
  endfunction

  assign chain_step   = chain_row_next;
  assign chain_source = chain_lane_of(chain_back, chain_rows, chain_step - 3'd1);
  assign chain_target = chain_lane_of(chain_back, chain_rows, chain_step);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (chain_back) begin
        chain_after[m] = (2'(m) < chain_source);
      end else begin
        chain_after[m] = (2'(m) > chain_source) && (3'(m) < chain_rows);
      end
    end
  end

  always_comb begin
    event_op    = '0;
    event_valid = 1'b0;

    if (column_active && column_next >= 6'd12 && column_next < 6'd12 + 6'(column_steps)) begin
      event_valid          = 1'b1;
      event_op.scale       = 4'hF;
      event_op.scale_slot  = column_first + 2'(column_next - 6'd12);
      event_op.scale_root  = 1'b0;
      event_op.writeback   = 1'b1;
    end

    if (row_active && row_next == 6'd7) begin
      event_valid          = 1'b1;
      event_op.scale       = 4'hF;
      event_op.scale_slot  = row_pair;
      event_op.scale_root  = row_index[0];
      event_op.writeback   = 1'b1;
    end

    // scale the row at ages 7 + 11r, pass it on at ages 11 + 11r
    if (chain_active && chain_tick_next == 4'd7 && chain_step < chain_rows) begin
      event_valid          = 1'b1;
      event_op.scale       = 4'(1 << chain_lane_of(chain_back, chain_rows, chain_step));
      event_op.scale_slot  = 2'd0;
      event_op.scale_root  = chain_field;
    end

    if (chain_active && chain_tick_next == 4'd0 && chain_step >= 3'd1 && chain_step < chain_rows) begin
      event_valid          = 1'b1;
      event_op.lanes       = chain_after;
      event_op.acc         = chain_field;
      event_op.mode        = MODE_SUB;
      event_op.a_source    = chain_group[0] ? A_FG_HI : A_FG_LO;
      event_op.conj_a      = chain_back;
      event_op.b_source    = {4{B_CHAIN}};
      event_op.chain_lane  = chain_source;
      event_op.chain_half  = chain_field;
      event_op.emit        = 4'(1 << chain_target);
      event_op.fr_en       = 1'b1;
      event_op.fr_addr     = factor_base(chain_reuse) + 9'd3 * 9'({chain_group, chain_source})
                           + 9'(chain_group >> 1);
    end
  end

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  op_t  issue_q;
  logic issue_q_valid;
  logic stall;
  logic port_stall;
  logic hazard_stall;
  logic issue;
  op_t  offered;

  // the operation issued now reads its own bank in the next cycle
  logic fresh_fg_next;

  assign fresh_fg_next = issue_q_valid && issue_q.fr_en && !issue_q.fr_narrow;

  always_comb begin
    port_stall = 1'b0;
    if (cand.bc_en && cand.bc_kind == KIND_FG && (fg_busy_next || fresh_fg_next)) begin
      port_stall = 1'b1;
    end
    if (cand.fr_en && !cand.fr_narrow && fg_busy_later) begin
      port_stall = 1'b1;
    end
    if (cand.bc_en && cand.bc_kind == KIND_SV && (result_write_next || result_second_next)) begin
      port_stall = 1'b1;
    end
    // solutions and the transposed copy keep their bank
    if (cand.bc_en && cand.bc_kind == KIND_SV && z_pending[cand.bc_bank[0]]) begin
      port_stall = 1'b1;
    end
    if (cand.bc_en && cand.bc_kind == KIND_FG && transpose_active && cand.bc_bank == transpose_column[1:0]) begin
      port_stall = 1'b1;
    end
  end

  always_comb begin
    hazard_stall = 1'b0;

    case (stage)
      ST_GRAM0, ST_GRAM1, ST_MF : begin
        if (cand.last && result_active) begin
          hazard_stall = 1'b1;
        end
      end
      ST_COL : begin
        if (cand_column_hazard && column_active) begin
          hazard_stall = 1'b1;
        end
        if (cand_final_step && !second && transpose_active
            && transpose_row >= {group[1:0], 3'd0}) begin
          hazard_stall = 1'b1;
        end
        if (cand_pivot && column_active) begin
          hazard_stall = 1'b1;
        end
      end
      ST_ROW : begin
        if (cand_final_step && !second && row_active) begin
          hazard_stall = 1'b1;
        end
      end
      ST_FWD, ST_BACK : begin
        if (cand.bc_en && segment != SEG_LOAD && z_short) begin
          hazard_stall = 1'b1;
        end
        if (cand.last && chain_active) begin
          hazard_stall = 1'b1;
        end
      end
      default : begin
        hazard_stall = 1'b0;
      end
    endcase
  end

  assign stall   = event_valid | port_stall | hazard_stall;
  assign issue   = cand_valid & !stall;
  assign offered = event_valid ? event_op : cand;

  // ==========================================================================
  // Pass and loop advance
  // ==========================================================================

  logic pass_end;

  assign pass_end = issue && cand.last;

  logic barrier_clear;

  always_comb begin
    case (stage)
      ST_GRAM0, ST_GRAM1 : barrier_clear = 1'b1;
      ST_MF              : barrier_clear = !result_active;
      ST_COL             : barrier_clear = !result_active && !row_active;
      ST_ROW             : barrier_clear = !column_active && !transpose_active;
      ST_FWD             : barrier_clear = !column_active && !transpose_active;
      default            : barrier_clear = !chain_active && (z_pending == 2'b00);
    endcase
  end

  always_ff @(posedge free_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      stage       <= ST_IDLE;
      barrier     <= 1'b0;
      index       <= '0;
      group       <= '0;
      symbol      <= '0;
      field       <= 1'b0;
      block       <= '0;
      segment     <= SEG_LOAD;
      term        <= '0;
      branch      <= 1'b0;
      second      <= 1'b0;
      done_before <= '0;
      done_after  <= '0;
      arith       <= ARITH_GRAM;
      solver_done <= 1'b0;
    end else begin
      solver_done <= 1'b0;

      if (phase == PH_RESP && rb_done) begin
        stage   <= ST_GRAM0;
        barrier <= 1'b0;
        arith   <= ARITH_GRAM;
        index   <= '0;
        group   <= '0;
        segment <= SEG_LOAD;
        term    <= '0;
        branch  <= 1'b0;
        second  <= 1'b0;
      end else if (barrier) begin
        if (barrier_clear) begin
          barrier <= 1'b0;
          case (stage)
            ST_MF              : arith <= ARITH_MF;
            ST_GRAM0, ST_GRAM1 : arith <= ARITH_GRAM;
            default            : arith <= ARITH_FIXED;
          endcase
          if (stage == ST_FINISH) begin
            stage       <= ST_IDLE;
            solver_done <= 1'b1;
          end
        end
      end else if (issue) begin

        // ----------------------------------------------------------------
        // advance within the pass
        // ----------------------------------------------------------------

        case (stage)
          ST_GRAM0, ST_GRAM1, ST_MF : begin
            if (term == term_last) begin
              term   <= '0;
              branch <= !branch;
            end else begin
              term <= term + 5'd1;
            end
          end

          ST_COL, ST_ROW : begin
            second <= !second;
            if (second) begin
              if (segment == SEG_LOAD) begin
                term    <= '0;
                segment <= (stage == ST_COL && block != 2'd0) ? SEG_M : SEG_L;
              end else if (segment == SEG_M && term == count_last) begin
                term    <= '0;
                segment <= SEG_L;
              end else begin
                term <= term + 5'd1;
              end
            end
          end

          default : begin
            if (segment == SEG_LOAD) begin
              second <= !second;
              if (second) begin
                if (has_m) begin
                  segment <= SEG_M;
                  term    <= '0;
                end else begin
                  segment <= SEG_L;
                  term    <= (stage == ST_FWD) ? 5'd0 : count_last;
                end
              end
            end else if (segment == SEG_M && term == count_last) begin
              segment <= SEG_L;
              term    <= (stage == ST_FWD) ? 5'd0 : count_last;
            end else if (segment == SEG_M || stage == ST_FWD) begin
              term <= term + 5'd1;
            end else begin
              term <= term - 5'd1;
            end
          end
        endcase

        // ----------------------------------------------------------------
        // next pass
        // ----------------------------------------------------------------

        if (pass_end) begin
          segment <= SEG_LOAD;
          term    <= '0;
          branch  <= 1'b0;
          second  <= 1'b0;

          case (stage)
            ST_GRAM0 : begin
              if (group != groups - 3'd1) begin
                group <= group + 3'd1;
              end else if (index != count_last) begin
                index <= index + 5'd1;
                group <= 3'((index + 5'd1) >> 2);
              end else begin
                stage <= ST_GRAM1;
                index <= '0;
                group <= '0;
              end
            end

            ST_GRAM1 : begin
              if (group != groups - 3'd1) begin
                group <= group + 3'd1;
              end else if (index != count_last) begin
                index <= index + 5'd1;
                group <= '0;
              end else begin
                stage   <= ST_MF;
                barrier <= 1'b1;
                group   <= '0;
                symbol  <= '0;
                field   <= 1'b0;
              end
            end

            ST_MF : begin
              if (group != groups - 3'd1) begin
                group <= group + 3'd1;
              end else begin
                group <= '0;
                if (symbol != 5'(LAST_SYMBOL)) begin
                  symbol <= symbol + 5'd1;
                end else begin
                  symbol <= '0;
                  field  <= !field;
                  if (field) begin
                    stage   <= ST_COL;
                    barrier <= 1'b1;
                    block   <= '0;
                    index   <= '0;
                    group   <= 3'(pairs - 2'd1);
                  end
                end
              end
            end

            ST_COL : begin
              if (group[1:0] != pivot_pair) begin
                group <= group - 3'd1;
              end else if (index != count_last) begin
                index <= index + 5'd1;
                group <= 3'(pairs - 2'd1);
              end else if (block != 2'd2) begin
                stage   <= ST_ROW;
                barrier <= 1'b1;
                index   <= '0;
                group   <= '0;
              end else begin
                stage       <= ST_FWD;
                barrier     <= 1'b1;
                done_before <= '0;
                done_after  <= 10'(count);
                symbol      <= '0;
                group       <= '0;
                field       <= 1'b0;
              end
            end

            ST_ROW : begin
              if (group[1:0] != pairs - 2'd1) begin
                group <= group + 3'd1;
              end else if (index != count_last) begin
                index <= index + 5'd1;
                group <= '0;
              end else begin
                stage   <= ST_COL;
                barrier <= 1'b1;
                block   <= block + 2'd1;
                index   <= '0;
                group   <= 3'(pairs - 2'd1);
              end
            end

            ST_FWD : begin
              field <= !field;
              if (field) begin
                if (group != groups - 3'd1) begin
                  group <= group + 3'd1;
                end else begin
                  group       <= '0;
                  done_before <= done_before + 10'(count);
                  done_after  <= done_after + 10'(count);
                  if (symbol != 5'(LAST_SYMBOL)) begin
                    symbol <= symbol + 5'd1;
                  end else begin
                    stage       <= ST_BACK;
                    barrier     <= 1'b1;
                    done_before <= '0;
                    done_after  <= 10'(count);
                    group       <= groups - 3'd1;
                  end
                end
              end
            end

            default : begin
              field <= !field;
              if (field) begin
                if (group != 3'd0) begin
                  group <= group - 3'd1;
                end else begin
                  group       <= groups - 3'd1;
                  done_before <= done_before + 10'(count);
                  done_after  <= done_after + 10'(count);
                  if (symbol != 5'd0) begin
                    symbol <= symbol - 5'd1;
                  end else begin
                    stage   <= ST_FINISH;
                    barrier <= 1'b1;
                  end
                end
              end
            end
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic       transpose_write;
  logic [1:0] transpose_bank;
  logic [1:0] z_write;
  logic       z_capture;
  logic [2:0] z_step;
  logic [1:0] z_lane_now;
  logic [4:0] z_row;

  assign transpose_bank = transpose_column[1:0];

  // z of the chain row appears seven cycles after its scale operation
  assign z_step     = chain_row_next - 3'd1;
  assign z_capture  = chain_active && chain_row_next >= 3'd1 && chain_tick_next == 4'd3 && z_step < chain_rows;
  assign z_lane_now = chain_lane_of(chain_back, chain_rows, z_step);
  assign z_row      = {chain_group, z_lane_now};

  // A broadcast read of the same bank waits for these writes, so they
  // do not depend on the issue decision.
  assign transpose_write = transpose_active && !fg_busy_next && !fresh_fg_next;
  assign z_write         = z_pending;

  always_ff @(posedge free_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      result_active    <= 1'b0;
      result_age       <= '0;
      result_kind      <= '0;
      result_index     <= '0;
      result_group     <= '0;
      result_symbol    <= '0;
      result_field     <= 1'b0;
      column_active    <= 1'b0;
      column_age       <= '0;
      column_index     <= '0;
      column_block     <= '0;
      column_first     <= '0;
      column_steps     <= '0;
      transpose_active <= 1'b0;
      transpose_row    <= '0;
      transpose_column <= '0;
      transpose_block  <= '0;
      row_active       <= 1'b0;
      row_age          <= '0;
      row_index        <= '0;
      row_pair         <= '0;
      row_block        <= '0;
      chain_active     <= 1'b0;
      chain_row        <= '0;
      chain_tick       <= '0;
      chain_field      <= 1'b0;
      chain_symbol     <= '0;
      chain_group      <= '0;
      chain_rows       <= '0;
      chain_back       <= 1'b0;
      chain_reuse      <= '0;
      z_pending        <= '0;
      z_address        <= '0;
      z_half           <= '0;
      z_count          <= '0;
      rsqrt_start      <= 1'b0;
      rsqrt_pivot      <= 15'd64;
      set_pivot        <= 1'b0;
    end else begin
      rsqrt_start <= 1'b0;
      set_pivot   <= 1'b0;

      // results of Gram and matched filter passes
      if (issue && cand.last && (stage == ST_GRAM0 || stage == ST_GRAM1 || stage == ST_MF)) begin
        result_active <= 1'b1;
        result_age    <= '0;
        result_kind   <= (stage == ST_MF) ? ARITH_MF : ((stage == ST_GRAM1) ? 2'd3 : ARITH_GRAM);
        result_index  <= index;
        result_group  <= group;
        result_symbol <= symbol;
        result_field  <= field;
      end else if (result_active) begin
        result_age <= result_next;
        if (result_next == 6'd11) begin
          result_active <= 1'b0;
        end
      end

      // Cholesky column step, age 0 at the pivot operation
      if (issue && cand_pivot) begin
        column_active <= 1'b1;
        column_age    <= '0;
        column_index  <= index;
        column_block  <= block;
        column_first  <= pivot_pair;
        column_steps  <= pairs - pivot_pair;
      end else if (column_active) begin
        column_age <= column_next;
        if (column_age == 6'd9) begin
          rsqrt_start <= 1'b1;
          if (signed'(lane_real[column_index[1:0]]) < 18'sd64) begin
            rsqrt_pivot <= 15'd64;
            set_pivot   <= 1'b1;
          end else if (signed'(lane_real[column_index[1:0]]) > 18'sd32767) begin
            rsqrt_pivot <= 15'h7FFF;
          end else begin
            rsqrt_pivot <= lane_real[column_index[1:0]][14:0];
          end
        end
        if (column_next == 6'd18 + 6'(column_steps)) begin
          column_active <= 1'b0;
          if (column_index != count_last) begin
            transpose_active <= 1'b1;
            transpose_row    <= count_last;
            transpose_column <= column_index;
            transpose_block  <= column_block;
          end
        end
      end

      if (transpose_write) begin
        transpose_row <= transpose_row - 5'd1;
        if (transpose_row == transpose_column + 5'd1) begin
          transpose_active <= 1'b0;
        end
      end

      // off-diagonal row pass, age 0 at its last operation
      if (row_start) begin
        row_active <= 1'b1;
        row_age    <= '0;
        row_index  <= index;
        row_pair   <= group[1:0];
        row_block  <= block;
      end else if (row_active) begin
        row_age <= row_next;
        if (row_next == 6'd22) begin
          row_active <= 1'b0;
        end
      end

      // substitution chain, age 0 at the last operation of the pass
      if (issue && cand.last && (stage == ST_FWD || stage == ST_BACK)) begin
        chain_active <= 1'b1;
        chain_row    <= '0;
        chain_tick   <= '0;
        chain_field  <= field;
        chain_symbol <= symbol;
        chain_group  <= group;
        chain_rows   <= chain_top;
        chain_back   <= (stage == ST_BACK);
        chain_reuse  <= reuse_now;
      end else if (chain_active) begin
        chain_row  <= chain_row_next;
        chain_tick <= chain_tick_next;
        if (chain_row_next == chain_rows && chain_tick_next == 4'd4) begin
          chain_active <= 1'b0;
        end
      end

      for (int f = 0; f < 2; f++) begin
        if (z_capture && chain_field == 1'(f)) begin
          z_pending[f] <= 1'b1;
          z_address[f] <= 9'd12 * 9'(chain_symbol) + 9'(z_row >> 1);
          z_half[f]    <= z_row[0];
        end else if (z_write[f]) begin
          z_pending[f] <= 1'b0;
        end
        if (z_write[f]) begin
          z_count[f] <= z_count[f] + 10'd1;
        end
      end

      // Clear before each substitution, because the previous slot leaves
      // 22 K solutions counted and the sum wraps at 24 codes.
      if (barrier && barrier_clear && (stage == ST_FWD || stage == ST_BACK)) begin
        z_count <= '0;
      end
    end
  end

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  op_t stage_1;
  op_t stage_2;
  op_t stage_3;

  // The operation is registered whether it issues or not and cleared a
  // stage later, which keeps the late issue decision off its bits.
  always_ff @(posedge free_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      issue_q       <= '0;
      issue_q_valid <= 1'b0;
      stage_1       <= '0;
      stage_2       <= '0;
      stage_3       <= '0;
    end else begin
      issue_q       <= offered;
      issue_q_valid <= event_valid | issue;
      stage_1       <= issue_q_valid ? issue_q : '0;
      stage_2       <= stage_1;
      stage_3       <= stage_2;
    end
  end

  assign central_load = stage_2.bc_en;
  assign central_kind = stage_2.bc_kind;
  assign central_bank = stage_2.bc_bank;

  assign op_valid        = stage_3.lanes;
  assign op_acc          = stage_3.acc;
  assign op_mode         = stage_3.mode;
  assign a_source        = stage_3.a_source;
  assign b_source        = stage_3.b_source;
  assign conj_a          = stage_3.conj_a;
  assign conj_b          = stage_3.conj_b;
  assign diag            = stage_3.diag;
  assign emit            = stage_3.emit;
  assign emit_slot       = stage_3.emit_slot;
  assign scale           = stage_3.scale;
  assign scale_slot      = stage_3.scale_slot;
  assign scale_root      = stage_3.scale_root;
  assign scale_writeback = stage_3.writeback;
  assign root_load       = stage_3.root_load;
  assign root_index      = stage_3.root_index;
  assign root_source     = stage_3.root_source;
  // a cycle early, for the registered select next to the chain mux
  assign chain_lane      = stage_2.chain_lane;
  assign chain_half      = stage_2.chain_half;

  assign lanes_enable = solving;

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  // The tap is read in the cycle before its write. Its select reaches
  // every lane, so it is registered from the next state of the row pass
  // and of the transposed copy. Neither depends on the issue decision: a
  // row pass taps from age 14 only, and a pivot never issues while a
  // column step is active.
  logic       row_start;
  logic       row_active_coming;
  logic       transpose_load;
  logic [4:0] transpose_row_coming;
  logic [4:0] tap_row_coming;

  assign row_start            = issue && cand.last && (stage == ST_ROW);
  assign row_active_coming    = row_active && (row_next != 6'd22);
  assign transpose_load       = column_active
                              && (column_next == 6'd18 + 6'(column_steps))
                              && (column_index != count_last);
  assign transpose_row_coming = transpose_write ? transpose_row - 5'd1
                              : (transpose_load ? count_last : transpose_row);
  assign tap_row_coming       = row_active_coming ? {row_pair, 3'(row_next - 6'd14)}
                                                  : transpose_row_coming;

  always_ff @(posedge free_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tap_lane  <= '0;
      tap_index <= '0;
    end else begin
      tap_lane  <= tap_row_coming[1:0];
      tap_index <= {tap_row_coming[4:3], tap_row_coming[2]};
    end
  end

  mem_req_t [1:0]  sb_next;
  mem_req_t [3:0]  fg_next;
  mem_req_t [3:0]  cr_next;
  mem_req_t [1:0]  sv_next;
  logic [3:0][1:0] fg_source_next;
  logic [3:0]      fg_root_next;
  logic [1:0][1:0] sv_source_next;
  logic [4:0]      result_row       [4];
  logic [4:0]      column_low_row   [4];
  logic [4:0]      column_high_row  [4];
  logic [4:0]      row_low_column   [4];
  logic [4:0]      row_high_column  [4];
  logic [1:0]      column_pair;
  logic [4:0]      result_code;
  logic [4:0]      copy_column;

  assign column_pair = column_first + column_write_step;
  assign result_code = {result_group, result_second_next, 1'b0};
  assign copy_column = {row_pair, row_copy_step[2], row_copy_step[1:0]};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      result_row[m]      = {result_group, 2'(m)};
      column_low_row[m]  = {column_pair, 1'b0, 2'(m)};
      column_high_row[m] = {column_pair, 1'b1, 2'(m)};
      row_low_column[m]  = {row_pair, 1'b0, 2'(m)};
      row_high_column[m] = {row_pair, 1'b1, 2'(m)};
    end
  end

  always_comb begin
    sb_next        = '0;
    fg_next        = '0;
    cr_next        = '0;
    sv_next        = '0;
    fg_source_next = '0;
    fg_root_next   = '0;
    sv_source_next = '0;

    // Broadcast read of the candidate, enabled if it issues. A port stall
    // keeps every other access off its bank, so only the enable waits for
    // the issue decision and the address of a stalled candidate is unused.
    if (cand.bc_en) begin
      case (cand.bc_kind)
        KIND_FG : begin
          fg_next[cand.bc_bank].en   = issue;
          fg_next[cand.bc_bank].addr = cand.bc_addr;
        end
        KIND_SV : begin
          sv_next[cand.bc_bank[0]].en   = issue;
          sv_next[cand.bc_bank[0]].addr = cand.bc_addr;
        end
        default : begin
          sb_next[cand.bc_bank[0]].en   = issue;
          sb_next[cand.bc_bank[0]].addr = cand.bc_addr;
        end
      endcase
    end

    // fresh reads of the operation issued now
    for (int m = 0; m < 4; m++) begin
      if (issue_q_valid && issue_q.fr_en) begin
        if (issue_q.fr_narrow) begin
          cr_next[m].en   = 1'b1;
          cr_next[m].addr = issue_q.fr_addr;
        end else begin
          fg_next[m].en   = 1'b1;
          fg_next[m].addr = issue_q.fr_addr + (issue_q.fr_spread ? 9'd3 * 9'(m) : 9'd0);
        end
      end
    end

    // Gram results: one half word per lane
    if (result_write_next && result_kind != ARITH_MF) begin
      for (int m = 0; m < 4; m++) begin
        fg_source_next[m] = FG_VALUE;
        if (result_row[m] < count && (result_kind == 2'd3 || result_row[m] >= result_index)) begin
          fg_next[m].en    = 1'b1;
          fg_next[m].we    = 1'b1;
          fg_next[m].addr  = ((result_kind == 2'd3) ? T1_BASE : T0_BASE)
                           + 9'd3 * 9'(result_index) + 9'(result_group >> 1);
          fg_next[m].wmask = result_group[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
        end
      end
    end

    // matched outputs: lanes 0 and 1, then lanes 2 and 3
    if ((result_write_next || result_second_next) && result_kind == ARITH_MF) begin
      sv_next[result_field].en    = 1'b1;
      sv_next[result_field].we    = 1'b1;
      sv_next[result_field].addr  = 9'd12 * 9'(result_symbol) + {5'd0, result_group, result_second_next};
      sv_next[result_field].wmask = {(result_code < count_last) ? 32'hFFFF_FFFF : 32'd0,
                                     (result_code < count) ? 32'hFFFF_FFFF : 32'd0};
      sv_source_next[result_field] = result_second_next ? SV_PAIR_HIGH : SV_PAIR_LOW;
    end

    // scaled column of L, the pivot row takes the root
    if (column_write_next) begin
      for (int m = 0; m < 4; m++) begin
        fg_source_next[m] = FG_RESULT;
        fg_root_next[m]   = (column_low_row[m] == column_index) || (column_high_row[m] == column_index);
        fg_next[m].en     = (column_low_row[m] < count && column_low_row[m] >= column_index)
                          || (column_high_row[m] < count && column_high_row[m] >= column_index);
        fg_next[m].we     = 1'b1;
        fg_next[m].addr   = factor_base(column_block) + 9'd3 * 9'(column_index) + 9'(column_pair);
        fg_next[m].wmask  = {(column_high_row[m] < count && column_high_row[m] >= column_index)
                             ? 32'hFFFF_FFFF : 32'd0,
                             (column_low_row[m] < count && column_low_row[m] >= column_index)
                             ? 32'hFFFF_FFFF : 32'd0};
      end
    end

    // scaled row of X = M^H, one pair of columns per lane
    if (row_write_next) begin
      for (int m = 0; m < 4; m++) begin
        fg_source_next[m] = FG_RESULT;
        fg_next[m].en     = (row_low_column[m] < count);
        fg_next[m].we     = 1'b1;
        fg_next[m].addr   = off_base(row_block + 2'd1) + 9'd3 * 9'(row_index) + 9'(row_pair);
        fg_next[m].wmask  = {(row_high_column[m] < count) ? 32'hFFFF_FFFF : 32'd0, 32'hFFFF_FFFF};
      end
    end

    // copy of the row of X for back substitution
    if (row_copy_next && copy_column < count) begin
      cr_next[row_index[1:0]].en    = 1'b1;
      cr_next[row_index[1:0]].we    = 1'b1;
      cr_next[row_index[1:0]].addr  = copy_base(row_block + 2'd1) + 9'd24 * 9'(row_index >> 2)
                                    + 9'(copy_column);
      cr_next[row_index[1:0]].wmask = {32'd0, 32'hFFFF_FFFF};
    end

    // transposed copy of L above the diagonal
    if (transpose_write) begin
      fg_source_next[transpose_bank] = FG_TAP;
      fg_next[transpose_bank].en     = 1'b1;
      fg_next[transpose_bank].we     = 1'b1;
      fg_next[transpose_bank].addr   = factor_base(transpose_block) + 9'd3 * 9'(transpose_row)
                                     + 9'(transpose_column >> 3);
      fg_next[transpose_bank].wmask  = transpose_column[2] ? {32'hFFFF_FFFF, 32'd0}
                                                           : {32'd0, 32'hFFFF_FFFF};
    end

    // solutions
    for (int f = 0; f < 2; f++) begin
      if (z_write[f]) begin
        sv_source_next[f] = SV_SOLUTION;
        sv_next[f].en     = 1'b1;
        sv_next[f].we     = 1'b1;
        sv_next[f].addr   = z_address[f];
        sv_next[f].wmask  = z_half[f] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
      end
    end
  end

  // memory requests
  always_ff @(posedge sb_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_req <= '0;
    end else begin
      sb_req <= sb_next;
    end
  end

  always_ff @(posedge sv_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_req <= '0;
    end else begin
      sv_req <= sv_next;
    end
  end

  always_ff @(posedge free_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      fg_req    <= '0;
      cr_req    <= '0;
      fg_source <= '0;
      fg_root   <= '0;
      root_half <= 1'b0;
      sv_source <= '0;
      z_load    <= 1'b0;
      z_field   <= 1'b0;
      z_lane    <= '0;
    end else begin
      fg_req    <= fg_next;
      cr_req    <= cr_next;
      fg_source <= fg_source_next;
      fg_root   <= fg_root_next;
      root_half <= column_index[2];
      sv_source <= sv_source_next;
      z_load    <= z_capture;
      z_field   <= chain_field;
      z_lane    <= z_lane_now;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [5:0] pivot_cycle;

  assign pivot_cycle = column_next - 6'd9;

  always_ff @(posedge free_clk[0]) begin
    if (rst_n) begin

      // every column step ends within 12 cycles of its pivot
      if (column_write_next && column_write_step == column_steps - 2'd1) begin
        assert (pivot_cycle <= 6'd12);
      end

      // a new solution never overwrites one that is not yet written
      if (z_capture) begin
        assert (!z_pending[chain_field] || z_write[chain_field]);
      end
    end
  end

endmodule
