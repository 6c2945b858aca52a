// ============================================================================
// midamble_estimator.sv : two-pass channel estimation and midamble removal
// ============================================================================

module midamble_estimator
  import jd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  output logic                done,
  input  slot_cfg_t           cfg,
  input  cell_cfg_t           cell_cfg,
  output mem_req_t [1:0]      sb_req,
  input  logic [1:0][63:0]    sb_rdata,
  output mem_req_t [3:0]      fg_req,
  input  logic [3:0][63:0]    fg_rdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  typedef enum logic [2:0] {
    S_IDLE  = 3'd0,
    S_FLUSH = 3'd1,
    S_SEEK  = 3'd2,
    S_FEED  = 3'd3,
    S_DRAIN = 3'd4,
    S_READ  = 3'd5,
    S_NEXT  = 3'd6
  } state_t;

  typedef enum logic [1:0] {
    PASS1  = 2'd0,
    RECON  = 2'd1,
    PASS2  = 2'd2,
    REMOVE = 2'd3
  } job_t;

  // slot buffer words of chips 368, 352 and 496
  localparam logic [8:0] MID_WORD    = 9'd184;
  localparam logic [8:0] HEAD_WORD   = 9'd176;
  localparam logic [8:0] TAIL_WORD   = 9'd248;

  // cycles from the last request to the final sums at the head
  localparam logic [3:0] DRAIN_PASS  = 4'd6;
  localparam logic [3:0] DRAIN_RECON = 4'd7;
  localparam logic [3:0] DRAIN_TAIL  = 4'd8;

  // The feed registers of the correlator hold no reset, so the first flush
  // runs two cycles longer than the chain.
  localparam logic [4:0] FLUSH_LAST  = 5'd17;

  // last cycle of a readout, when its last write leaves
  localparam logic [5:0] READ_PASS1  = 6'd18;
  localparam logic [5:0] READ_PASS2  = 6'd17;
  localparam logic [5:0] READ_RECON  = 6'd33;
  localparam logic [5:0] READ_REMOVE = 6'd36;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The registers are spread over four gates of the same enable, and the
  // correlator has gates of its own. The tree builder puts at most 8 loads
  // on a buffer (the Liberty fanout limit), so a gate of at most about 300
  // registers stays three buffer levels deep.
  logic [3:0] gclk;
  state_t     state;
  logic       active;

  assign active = start | (state != S_IDLE) | done;

  for (genvar index = 0; index < 4; index++) begin : g_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (active),
      .test_enable (scan_en),
      .gclk        (gclk[index])
    );
  end

  // ==========================================================================
  // Job sequence
  // ==========================================================================

  job_t                  job;
  logic [1:0]            job_cell;
  logic [2:0]            window;
  logic                  branch;
  logic [1:0]            quarter;
  logic [2:0][7:0]       lag_mask;
  logic [2:0][1:0][4:0]  count;
  logic [4:0]            flush_step;
  logic [3:0]            drain_step;
  logic [5:0]            read_step;
  logic [5:0]            read_last;
  logic [6:0]            issue_index;
  logic [1:0]            issue_cell;
  logic                  issue_phase;
  logic                  job_valid;
  logic                  job_final;

  // lag windows of the neighbor cells
  logic [2:0][7:0] lag_mask_next;

  always_comb begin
    lag_mask_next    = '0;
    lag_mask_next[0] = 8'hFF;
    for (int code = 0; code < MAX_INT; code++) begin
      if (4'(code) < cfg.k_int) begin
        if (cfg.int_cell[code]) begin
          lag_mask_next[2][cfg.int_window[code]] = 1'b1;
        end else begin
          lag_mask_next[1][cfg.int_window[code]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    case (job)
      RECON:   job_valid = count[job_cell][branch] != 5'd0;
      REMOVE:  job_valid = 1'b1;
      default: job_valid = lag_mask[job_cell][window];
    endcase
  end

  assign job_final = (job == REMOVE) && branch;

  logic [3:0] drain_last;

  always_comb begin
    case (job)
      RECON:   drain_last = DRAIN_RECON;
      REMOVE:  drain_last = DRAIN_TAIL;
      default: drain_last = DRAIN_PASS;
    endcase
  end

  always_comb begin
    case (job)
      PASS1:   read_last = READ_PASS1;
      PASS2:   read_last = READ_PASS2;
      RECON:   read_last = READ_RECON;
      default: read_last = READ_REMOVE;
    endcase
  end

  // ==========================================================================
  // Feed requests
  // ==========================================================================

  // A request token follows its read through the memory latency.
  typedef struct packed {
    logic       valid;
    logic       odd;
    logic [6:0] base;
    logic [1:0] tap_cell;
    logic       phase;
    logic [6:0] lag;
  } token_t;

  token_t      token [1:8];
  logic        issue;
  logic        issue_last;
  logic [4:0]  issue_count;
  logic        tail_open;

  assign issue_count = count[issue_cell][branch];
  assign tail_open  = {1'b0, issue_index[4:0]} < {1'b0, issue_count};

  assign issue = (job != REMOVE) || tail_open;

  always_comb begin
    case (job)
      PASS1,
      PASS2:   issue_last = issue_index == 7'd127;
      RECON:   issue_last = issue_index[4:0] == count[job_cell][branch] - 5'd1;
      default: issue_last = (issue_cell == 2'd2) && !tail_open;
    endcase
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [47:0]      sb_word;
  logic [23:0]      sb_chip;
  logic [1:0][33:0] fg_data;
  logic [1:0][38:0] fg_list;

  // A pass takes its chip from each word as the word arrives, chip a into
  // the low half of sb_word and chip b into sb_chip. Midamble removal
  // takes the whole word of its branch, and the tap of its tail read into
  // fg_data[0].
  always_ff @(posedge gclk[0]) begin
    sb_word[47:24] <= sb_rdata[branch][47:24];
    if (job == REMOVE) begin
      sb_word[23:0] <= sb_rdata[branch][23:0];
    end else begin
      sb_word[23:0] <= token[3].odd ? sb_rdata[0][47:24] : sb_rdata[0][23:0];
    end
    sb_chip    <= token[3].odd ? sb_rdata[1][47:24] : sb_rdata[1][23:0];
    if (job == REMOVE) begin
      fg_data[0] <= 34'(token[7].lag[0] ? fg_rdata[branch][63:32] : fg_rdata[branch][31:0]);
    end else begin
      fg_data[0] <= fg_rdata[0][33:0];
    end
    fg_data[1] <= fg_rdata[1][33:0];
    fg_list[0] <= fg_rdata[2][38:0];
    fg_list[1] <= fg_rdata[3][38:0];
  end

  // ==========================================================================
  // Readout
  // ==========================================================================

  logic signed [22:0] head_a_re;
  logic signed [22:0] head_a_im;
  logic signed [22:0] head_b_re;
  logic signed [22:0] head_b_im;
  logic               shift;
  logic               shift_joined;

  // The chain shift is a register, decoded a cycle ahead from the readout
  // step, because it drives every accumulator bit.
  logic shift_next;

  always_comb begin
    case (job)
      PASS1,
      PASS2:   shift_next = read_step + 6'd1 < 6'd16;
      RECON:   shift_next = read_step + 6'd1 < 6'd32;
      default: shift_next = (read_step + 6'd1 >= 6'd2) && (read_step + 6'd1 < 6'd34);
    endcase
  end

  assign shift_joined = (job == RECON) || (job == REMOVE);

  function automatic logic signed [15:0] round_tap(input logic signed [22:0] sum);
    logic signed [22:0] rounded;
    rounded = (sum + 23'sd4) >>> 3;
    if (rounded > 23'sd32767) begin
      return 16'sh7FFF;
    end else if (rounded < -23'sd32768) begin
      return 16'sh8000;
    end
    return 16'(rounded);
  endfunction

  function automatic logic signed [11:0] clip_chip(input logic signed [20:0] value);
    if (value > 21'sd2047) begin
      return 12'sh7FF;
    end else if (value < -21'sd2048) begin
      return 12'sh800;
    end
    return 12'(value);
  endfunction

  function automatic logic [16:0] magnitude(input logic signed [15:0] re, input logic signed [15:0] im);
    logic [16:0] size_re;
    logic [16:0] size_im;
    size_re = re[15] ? 17'(-17'(re)) : 17'(re);
    size_im = im[15] ? 17'(-17'(im)) : 17'(im);
    return size_re + size_im;
  endfunction

  // taps of both halves, one lag a cycle
  logic               tap_valid;
  logic [6:0]         tap_lag;
  logic [3:0]         tap_index;
  logic signed [15:0] tap_a_re;
  logic signed [15:0] tap_a_im;
  logic signed [15:0] tap_b_re;
  logic signed [15:0] tap_b_im;
  logic               pair_valid;
  logic [6:0]         pair_lag;
  logic [3:0]         pair_index;
  logic [16:0]        size_a;
  logic [16:0]        size_b;

  // chip sums of the joined chain
  logic               chip_valid;
  logic [4:0]         chip_index;
  logic signed [17:0] chip_re;
  logic signed [17:0] chip_im;
  logic signed [17:0] chip_prev_re;
  logic signed [17:0] chip_prev_im;
  logic signed [22:0] chip_shifted_re;
  logic signed [22:0] chip_shifted_im;

  logic signed [22:0] chip_bias;
  logic signed [22:0] chip_biased_re;
  logic signed [22:0] chip_biased_im;

  assign chip_bias      = (job == REMOVE) ? 23'sd16 : 23'sd8;
  assign chip_biased_re = head_a_re + chip_bias;
  assign chip_biased_im = head_a_im + chip_bias;

  always_comb begin
    if (job == REMOVE) begin
      chip_shifted_re = chip_biased_re >>> 5;
      chip_shifted_im = chip_biased_im >>> 5;
    end else begin
      chip_shifted_re = chip_biased_re >>> 4;
      chip_shifted_im = chip_biased_im >>> 4;
    end
  end

  always_ff @(posedge gclk[3] or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid  <= 1'b0;
      pair_valid <= 1'b0;
      chip_valid <= 1'b0;
    end else begin
      tap_valid  <= (state == S_READ) && (read_step < 6'd16) && (job == PASS1 || job == PASS2);
      pair_valid <= tap_valid;
      chip_valid <= (state == S_READ) && (job == RECON) && (read_step < 6'd32);
    end
  end

  always_ff @(posedge gclk[1]) begin
    tap_index    <= read_step[3:0];
    tap_lag      <= {window, read_step[3:0]};
    tap_a_re     <= round_tap(head_a_re);
    tap_a_im     <= round_tap(head_a_im);
    tap_b_re     <= round_tap(head_b_re);
    tap_b_im     <= round_tap(head_b_im);

    pair_index   <= tap_index;
    pair_lag     <= tap_lag;
    size_a       <= magnitude(tap_a_re, tap_a_im);
    size_b       <= magnitude(tap_b_re, tap_b_im);

    chip_index   <= read_step[4:0];
    chip_re      <= 18'(chip_shifted_re);
    chip_im      <= 18'(chip_shifted_im);
    chip_prev_re <= chip_re;
    chip_prev_im <= chip_im;
  end

  // ==========================================================================
  // Midamble removal
  // ==========================================================================

  // Reads leave on odd readout cycles and writes on even ones, so each word
  // is read and written back on the one port while the chain shifts.
  logic               remove_read;
  logic               remove_fix;
  logic               remove_write;
  logic [3:0]         remove_word;
  logic [3:0]         fix_word;
  logic [8:0]         remove_address;
  logic [8:0]         fix_address;
  logic [47:0]        chips_read;
  logic [47:0]        chips_fixed;

  assign remove_read  = (state == S_READ) && (job == REMOVE) && !read_step[0] && (read_step < 6'd32);
  assign remove_fix   = (state == S_READ) && (job == REMOVE) && !read_step[0] && (read_step >= 6'd4)
                        && (read_step < 6'd36);
  assign remove_write = (state == S_READ) && (job == REMOVE) && read_step[0] && (read_step >= 6'd5)
                        && (read_step < 6'd36);
  assign remove_word  = read_step[4:1];
  assign fix_word     = 4'(read_step[5:1] - 5'd2);

  always_comb begin
    remove_address = remove_word[3] ? TAIL_WORD + 9'(remove_word[2:0]) : HEAD_WORD + 9'(remove_word[2:0]);
    fix_address    = fix_word[3] ? TAIL_WORD + 9'(fix_word[2:0]) : HEAD_WORD + 9'(fix_word[2:0]);
  end

  assign chips_read = sb_word;

  always_comb begin
    chips_fixed[11:0]  = clip_chip(21'(signed'(chips_read[11:0]))  - 21'(chip_prev_re));
    chips_fixed[23:12] = clip_chip(21'(signed'(chips_read[23:12])) - 21'(chip_prev_im));
    chips_fixed[35:24] = clip_chip(21'(signed'(chips_read[35:24])) - 21'(chip_re));
    chips_fixed[47:36] = clip_chip(21'(signed'(chips_read[47:36])) - 21'(chip_im));
  end

  // ==========================================================================
  // Feed into the correlator
  // ==========================================================================

  logic                   present_low_a;
  logic                   present_high_a;
  logic                   present_low_b;
  logic                   present_high_b;
  logic [1:0]             low_cell;
  logic [1:0]             high_cell;
  logic [38:0]            entry;
  logic [31:0]            tail_tap;

  logic                   feed_valid;
  logic [127:0]           feed_midamble;
  logic [6:0]             feed_first;
  logic                   feed_spread;
  logic                   feed_masked;
  logic [3:0]             feed_offset;
  logic                   feed_phase;
  logic [1:0]             source_cell;
  logic [20:0]            residual_a_re;
  logic [20:0]            residual_a_im;
  logic [20:0]            residual_b_re;
  logic [20:0]            residual_b_im;
  logic [31:0]            recon_tap;
  logic signed [15:0]     data_a_re;
  logic signed [15:0]     data_a_im;
  logic signed [15:0]     data_b_re;
  logic signed [15:0]     data_b_im;

  // FG(2b) holds P of cell 1 and FG(2b+1) that of cell 2, each with a copy
  // of cell 0 beside it, so pass 2 reads both other cells in one cycle.
  assign low_cell   = (job_cell == 2'd1) ? 2'd0 : 2'd1;
  assign high_cell  = (job_cell == 2'd2) ? 2'd0 : 2'd2;

  // static within a job, registered to keep them off the residual path
  always_ff @(posedge gclk[3]) begin
    present_low_a  <= (job == PASS2) && (count[low_cell][0] != 5'd0);
    present_high_a <= (job == PASS2) && (count[high_cell][0] != 5'd0);
    present_low_b  <= (job == PASS2) && (count[low_cell][1] != 5'd0);
    present_high_b <= (job == PASS2) && (count[high_cell][1] != 5'd0);
  end

  assign entry    = fg_list[branch];
  assign tail_tap = fg_data[0][31:0];

  // The controls of a feed leave in token 4 for a pass, token 5 for a
  // reconstruction and token 7 for a removal. The data follows one cycle
  // later. The rotation start (base - 15) and the midamble of the cell are
  // registered a stage ahead to keep the rotator off the decode paths. The
  // base is i - 16 w for a lag window, 32 q - l for a chip block and
  // 112 - l for the midamble tails.
  always_comb begin
    feed_valid  = token[4].valid;
    feed_spread = 1'b0;
    feed_masked = 1'b0;
    feed_offset = '0;
    feed_phase  = 1'b0;

    if (job == RECON) begin
      feed_valid  = token[5].valid;
      feed_spread = 1'b1;
    end else if (job == REMOVE) begin
      feed_valid  = token[7].valid;
      feed_spread = 1'b1;
      feed_masked = 1'b1;
      feed_offset = token[7].lag[3:0];
      feed_phase  = token[7].phase;
    end
  end

  // The cell of the midamble is registered a cycle ahead, from token 5 for
  // a removal. It is one cycle late after a change of job, while no request
  // is in flight.
  always_ff @(posedge gclk[3]) begin
    source_cell <= (job == REMOVE) ? token[5].tap_cell : job_cell;
  end

  always_ff @(posedge gclk[3]) begin
    case (job)
      RECON:   feed_first <= {quarter, 5'd0} - entry[38:32] - 7'd15;
      REMOVE:  feed_first <= 7'd97 - token[6].lag;
      default: feed_first <= token[3].base - 7'd15;
    endcase

    case (source_cell)
      2'd1:    feed_midamble <= cell_cfg.midamble[1];
      2'd2:    feed_midamble <= cell_cfg.midamble[2];
      default: feed_midamble <= cell_cfg.midamble[0];
    endcase
  end

  // The second-pass residual is summed in the cycle after the reads and
  // limited to 13 bits in the next. Its bits 9:0 and 18:10 are summed
  // apart, and the carry out of bit 9 (0 to 2) is kept in bits 20:19 and
  // added in the second cycle.
  function automatic logic [20:0] residual(input logic [11:0] chip,
                                           input logic present_low, input logic [16:0] low,
                                           input logic present_high, input logic [16:0] high);
    logic [18:0] value;
    logic [18:0] minus_low;
    logic [18:0] minus_high;
    logic [11:0] lower;
    logic [8:0]  upper;
    value      = 19'(signed'(chip));
    minus_low  = present_low ? ~19'(signed'(low)) : '0;
    minus_high = present_high ? ~19'(signed'(high)) : '0;
    lower      = 12'(value[9:0]) + 12'(minus_low[9:0]) + 12'(minus_high[9:0]) + 12'(present_low)
                 + 12'(present_high);
    upper      = value[18:10] + minus_low[18:10] + minus_high[18:10];
    return {lower[11:10], upper, lower[9:0]};
  endfunction

  function automatic logic signed [15:0] limit(input logic [20:0] parts);
    logic signed [18:0] value;
    value = {parts[18:10] + 9'(parts[20:19]), parts[9:0]};
    if (value > 19'sd4095) begin
      return 16'sd4095;
    end else if (value < -19'sd4096) begin
      return -16'sd4096;
    end
    return 16'(value);
  endfunction

  // The tap of a reconstruction waits in residual_a for one cycle.
  always_ff @(posedge gclk[3]) begin
    if (job == RECON) begin
      residual_a_re <= 21'(entry[15:0]);
      residual_a_im <= 21'(entry[31:16]);
    end else begin
      residual_a_re <= residual(sb_word[11:0],  present_low_a, fg_data[0][16:0],  present_high_a, fg_data[1][16:0]);
      residual_a_im <= residual(sb_word[23:12], present_low_a, fg_data[0][33:17], present_high_a, fg_data[1][33:17]);
    end
    residual_b_re <= residual(sb_chip[11:0],  present_low_b, fg_list[0][16:0],  present_high_b, fg_list[1][16:0]);
    residual_b_im <= residual(sb_chip[23:12], present_low_b, fg_list[0][33:17], present_high_b, fg_list[1][33:17]);
    recon_tap     <= {residual_a_im[15:0], residual_a_re[15:0]};
  end

  always_comb begin
    case (job)
      RECON: begin
        data_a_re = recon_tap[15:0];
        data_a_im = recon_tap[31:16];
        data_b_re = data_a_re;
        data_b_im = data_a_im;
      end
      REMOVE: begin
        data_a_re = tail_tap[15:0];
        data_a_im = tail_tap[31:16];
        data_b_re = data_a_re;
        data_b_im = data_a_im;
      end
      default: begin
        data_a_re = limit(residual_a_re);
        data_a_im = limit(residual_a_im);
        data_b_re = limit(residual_b_re);
        data_b_im = limit(residual_b_im);
      end
    endcase
  end

  sign_correlator u_correlator (
    .clk           (clk),
    .enable        (active),
    .scan_en       (scan_en),
    .feed_valid    (feed_valid),
    .feed_midamble (feed_midamble),
    .feed_first    (feed_first),
    .feed_spread   (feed_spread),
    .feed_masked   (feed_masked),
    .feed_offset   (feed_offset),
    .feed_phase    (feed_phase),
    .data_a_re     (data_a_re),
    .data_a_im     (data_a_im),
    .data_b_re     (data_b_re),
    .data_b_im     (data_b_im),
    .shift         (shift),
    .shift_joined  (shift_joined),
    .head_a_re     (head_a_re),
    .head_a_im     (head_a_im),
    .head_b_re     (head_b_re),
    .head_b_im     (head_b_im)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic hit_a;
  logic hit_b;

  assign hit_a = pair_valid && (job == PASS1) && (size_a >= cfg.threshold) && (count[job_cell][0] < 5'd16);
  assign hit_b = pair_valid && (job == PASS1) && (size_b >= cfg.threshold) && (count[job_cell][1] < 5'd16);

  always_ff @(posedge gclk[2] or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      done       <= 1'b0;
      job        <= PASS1;
      job_cell   <= '0;
      window     <= '0;
      branch     <= 1'b0;
      quarter    <= '0;
      lag_mask   <= '0;
      count      <= '0;
      flush_step <= '0;
      shift      <= 1'b0;
      drain_step <= '0;
      read_step  <= '0;
      issue_index <= '0;
      issue_cell  <= '0;
      issue_phase <= 1'b0;
    end else begin
      done  <= 1'b0;
      shift <= 1'b0;

      if (hit_a) begin
        count[job_cell][0] <= count[job_cell][0] + 5'd1;
      end
      if (hit_b) begin
        count[job_cell][1] <= count[job_cell][1] + 5'd1;
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            state      <= S_FLUSH;
            shift      <= 1'b1;
            job        <= PASS1;
            job_cell   <= '0;
            window     <= '0;
            branch     <= 1'b0;
            quarter    <= '0;
            count      <= '0;
            flush_step <= '0;
          end
        end

        // the configuration is valid from the cycle after start
        S_FLUSH: begin
          if (flush_step == '0) begin
            lag_mask <= lag_mask_next;
          end
          flush_step <= flush_step + 5'd1;
          shift      <= flush_step != FLUSH_LAST;
          if (flush_step == FLUSH_LAST) begin
            state <= S_SEEK;
          end
        end

        S_SEEK: begin
          if (job_valid) begin
            state      <= S_FEED;
            issue_index <= '0;
            issue_cell  <= '0;
            issue_phase <= 1'b0;
          end else begin
            state <= S_NEXT;
          end
        end

        S_FEED: begin
          if (job == REMOVE) begin
            if (tail_open) begin
              issue_phase <= !issue_phase;
              if (issue_phase) begin
                issue_index <= issue_index + 7'd1;
              end
            end else begin
              issue_cell  <= issue_cell + 2'd1;
              issue_index <= '0;
            end
          end else begin
            issue_index <= issue_index + 7'd1;
          end
          if (issue_last) begin
            state      <= S_DRAIN;
            drain_step <= '0;
          end
        end

        S_DRAIN: begin
          drain_step <= drain_step + 4'd1;
          if (drain_step == drain_last) begin
            state     <= S_READ;
            read_step <= '0;
            shift     <= job != REMOVE;
          end
        end

        S_READ: begin
          read_step <= read_step + 6'd1;
          shift     <= shift_next;
          if (read_step == read_last) begin
            state <= S_NEXT;
          end
        end

        S_NEXT: begin
          state <= S_SEEK;
          case (job)
            PASS1,
            PASS2: begin
              window <= window + 3'd1;
              if (window == 3'd7) begin
                job_cell <= job_cell + 2'd1;
                if (job_cell == 2'd2) begin
                  job      <= (job == PASS1) ? RECON : REMOVE;
                  job_cell <= '0;
                end
              end
            end
            RECON: begin
              quarter <= quarter + 2'd1;
              if (quarter == 2'd3) begin
                branch <= !branch;
                if (branch) begin
                  job_cell <= job_cell + 2'd1;
                  if (job_cell == 2'd2) begin
                    job      <= PASS2;
                    job_cell <= '0;
                  end
                end
              end
            end
            default: begin
              branch <= 1'b1;
              if (job_final) begin
                state <= S_IDLE;
                done  <= 1'b1;
              end
            end
          endcase
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Request tokens
  // ==========================================================================

  always_ff @(posedge gclk[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 8; stage++) begin
        token[stage] <= '0;
      end
    end else begin
      token[1]          <= '0;
      token[1].valid    <= (state == S_FEED) && issue;
      token[1].odd      <= issue_index[0];
      token[1].base     <= issue_index - {window, 4'd0};
      token[1].tap_cell <= issue_cell;
      token[1].phase    <= issue_phase;
      for (int stage = 2; stage <= 4; stage++) begin
        token[stage] <= token[stage - 1];
      end

      token[5]          <= token[4];
      token[5].valid    <= token[4].valid && (job == REMOVE || job == RECON);
      token[5].lag      <= entry[38:32];
      for (int stage = 6; stage <= 8; stage++) begin
        token[stage] <= token[stage - 1];
      end
    end
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  logic [1:0]        sb_en;
  logic [1:0]        sb_we;
  logic              sb_load;
  logic [8:0]        sb_address;
  logic [1:0][6:0]   sb_addr;
  logic [47:0]       sb_wdata;
  logic              sb_high;
  logic [3:0]        fg_en;
  logic [3:0]        fg_we;
  logic [3:0][8:0]   fg_addr;
  logic [1:0][63:0]  fg_wdata_low;
  logic [1:0][38:0]  fg_wdata_high;
  logic              issue_pass_read;
  logic              issue_list_read;
  logic              tail_read;
  logic              tap_write;
  logic [33:0]       periodic;

  assign issue_pass_read = (state == S_FEED) && (job == PASS1 || job == PASS2);
  assign issue_list_read = (state == S_FEED) && issue && (job == RECON || job == REMOVE);
  assign tail_read       = token[4].valid && (job == REMOVE);
  assign tap_write       = pair_valid && (job == PASS2) && !pair_index[0];
  assign periodic        = {chip_im[16:0], chip_re[16:0]};

  // FG(b) takes the second-pass taps, FG(2+b) the selection list, and
  // FG(2b) and FG(2b+1) the periodic part of branch b.
  logic [3:0]        periodic_write;
  logic [3:0]        own_read;
  logic [3:0]        own_write;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      periodic_write[bank] = chip_valid && (branch == bank[1])
                             && (bank[0] ? (job_cell != 2'd1) : (job_cell != 2'd2));
    end
    own_read[0]  = tail_read && !branch;
    own_read[1]  = tail_read && branch;
    own_read[2]  = issue_list_read && !branch;
    own_read[3]  = issue_list_read && branch;
    own_write[0] = tap_write;
    own_write[1] = tap_write;
    own_write[2] = hit_a;
    own_write[3] = hit_b;
  end

  always_ff @(posedge gclk[1] or negedge rst_n) begin
    if (!rst_n) begin
      sb_en <= '0;
      sb_we <= '0;
      fg_en <= '0;
      fg_we <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        sb_en[side] <= issue_pass_read || ((remove_read || remove_write) && branch == 1'(side));
        sb_we[side] <= remove_write && branch == 1'(side);
      end

      for (int bank = 0; bank < 4; bank++) begin
        fg_en[bank] <= (issue_pass_read && job == PASS2) || periodic_write[bank] || own_read[bank]
                       || own_write[bank];
        fg_we[bank] <= periodic_write[bank] || own_write[bank];
      end
    end
  end

  // slot buffer addresses
  assign sb_load = issue_pass_read || remove_read || remove_write;

  always_comb begin
    if (issue_pass_read) begin
      sb_address = MID_WORD + 9'(issue_index[6:1]);
    end else if (remove_read) begin
      sb_address = remove_address;
    end else begin
      sb_address = fix_address;
    end
  end

  // Every word the estimator touches lies in 176..255, so only the low
  // seven bits are registered and the upper two are wired as 01. A
  // register for them would only ever load constants.
  always_ff @(posedge gclk[3]) begin
    if (sb_load) begin
      assert (sb_address >= 9'd128 && sb_address <= 9'd255);
      for (int side = 0; side < 2; side++) begin
        sb_addr[side] <= sb_address[6:0];
      end
    end
  end

  // corrected chips
  always_ff @(posedge gclk[0]) begin
    if (remove_fix) begin
      sb_wdata <= chips_fixed;
      sb_high  <= fix_word[2:0] != 3'd7;
    end
  end

  // factor and Gram bank addresses
  always_ff @(posedge gclk[2]) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (issue_pass_read) begin
        fg_addr[bank] <= {1'b1, bank[0] ? (job_cell == 2'd2) : (job_cell == 2'd1), issue_index};
      end else if (periodic_write[bank]) begin
        fg_addr[bank] <= {1'b1, job_cell == 2'd0, quarter, chip_index};
      end else if (own_read[bank] && bank >= 2) begin
        fg_addr[bank] <= {3'd0, (job == REMOVE) ? issue_cell : job_cell, issue_index[3:0]};
      end else if (own_write[bank] && bank >= 2) begin
        fg_addr[bank] <= {3'd0, job_cell, count[job_cell][bank - 2][3:0]};
      end else if (own_read[bank]) begin
        fg_addr[bank] <= {1'b0, token[4].tap_cell, entry[38:33]};
      end else if (own_write[bank]) begin
        fg_addr[bank] <= {1'b0, job_cell, window, pair_index[3:1]};
      end
    end

    // Outside a reconstruction the taps shift through fg_wdata_low, so its
    // upper half holds the tap of the pair stage and its lower half the one
    // before.
    fg_wdata_low[0]  <= (job == RECON) ? 64'(periodic) : {tap_a_im, tap_a_re, fg_wdata_low[0][63:32]};
    fg_wdata_low[1]  <= (job == RECON) ? 64'(periodic) : {tap_b_im, tap_b_re, fg_wdata_low[1][63:32]};
    fg_wdata_high[0] <= (job == RECON) ? 39'(periodic) : {pair_lag, fg_wdata_low[0][63:32]};
    fg_wdata_high[1] <= (job == RECON) ? 39'(periodic) : {pair_lag, fg_wdata_low[1][63:32]};
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      sb_req[side].en    = sb_en[side];
      sb_req[side].we    = sb_we[side];
      sb_req[side].addr  = {2'b01, sb_addr[side]};
      sb_req[side].wdata = {16'd0, sb_wdata};
      sb_req[side].wmask = {16'd0, {24{sb_high}}, 24'hFF_FFFF};
    end
    for (int bank = 0; bank < 4; bank++) begin
      fg_req[bank].en    = fg_en[bank];
      fg_req[bank].we    = fg_we[bank];
      fg_req[bank].addr  = fg_addr[bank];
      fg_req[bank].wmask = '1;
    end
    fg_req[0].wdata = fg_wdata_low[0];
    fg_req[1].wdata = fg_wdata_low[1];
    fg_req[2].wdata = 64'(fg_wdata_high[0]);
    fg_req[3].wdata = 64'(fg_wdata_high[1]);
  end

endmodule
