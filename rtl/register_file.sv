// ============================================================================
// register_file.sv : configuration, per-slot copies and status
// ============================================================================

module register_file
  import jd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        copy_en,
  input  logic        copy_buf,
  input  logic        proc_buf,
  output slot_cfg_t   proc_cfg,
  output cell_cfg_t   cell_cfg,
  output logic        enable,
  input  logic        set_pivot,
  input  logic        set_restart,
  input  logic        busy,
  input  logic        queued,
  input  logic        slot_done,
  input  logic        run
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
  // Decode
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h474A_4401;

  localparam int WORD_ID        = 0;
  localparam int WORD_CONTROL   = 1;
  localparam int WORD_STATUS    = 2;
  localparam int WORD_SCALE     = 3;
  localparam int WORD_LOADING   = 4;
  localparam int WORD_THRESHOLD = 5;
  localparam int WORD_CODES     = 6;
  localparam int WORD_OWN       = 16;
  localparam int WORD_INT       = 32;
  localparam int WORD_MID       = 64;
  localparam int WORD_SCRAM     = 76;

  logic [9:0] word;
  logic       write;
  logic       read;

  assign word  = reg_addr[11:2];
  assign write = reg_req & reg_write;
  assign read  = reg_req & ~reg_write;

  // The gated clocks run during reset, so the reset also takes effect in a
  // simulation in which rst_n is low from time zero and never falls.
  logic resetting;

  assign resetting = ~rst_n;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  // ==========================================================================
  // Access stage
  // ==========================================================================

  // An access is decoded in the cycle of the request and performed at the
  // end of the acknowledge cycle, so the address decode, the clock gate
  // enables and the read multiplexer each get a cycle of their own. The
  // bridge holds the write data until after the acknowledge.
  logic                   write_control;
  logic                   write_status;
  logic                   write_scale;
  logic                   write_loading;
  logic                   write_threshold;
  logic                   write_codes;
  logic [MAX_OWN-1:0]     write_own;
  logic [MAX_INT-1:0]     write_int;
  logic [2:0][3:0]        write_mid;
  logic [2:0]             write_scram;
  logic                   read_pending;
  logic [WORD_CODES:0]    read_fixed;
  logic [MAX_OWN-1:0]     read_own;
  logic [MAX_INT-1:0]     read_int;
  logic [2:0][3:0]        read_mid;
  logic [2:0]             read_scram;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_control   <= 1'b0;
      write_status    <= 1'b0;
      write_scale     <= 1'b0;
      write_loading   <= 1'b0;
      write_threshold <= 1'b0;
      write_codes     <= 1'b0;
      write_own       <= '0;
      write_int       <= '0;
      write_mid       <= '0;
      write_scram     <= '0;
      read_pending    <= 1'b0;
    end else begin
      write_control   <= write && word == 10'(WORD_CONTROL);
      write_status    <= write && word == 10'(WORD_STATUS);
      write_scale     <= write && word == 10'(WORD_SCALE);
      write_loading   <= write && word == 10'(WORD_LOADING);
      write_threshold <= write && word == 10'(WORD_THRESHOLD);
      write_codes     <= write && word == 10'(WORD_CODES);
      for (int n = 0; n < MAX_OWN; n++) begin
        write_own[n] <= write && word == 10'(WORD_OWN + n);
      end
      for (int n = 0; n < MAX_INT; n++) begin
        write_int[n] <= write && word == 10'(WORD_INT + n);
      end
      for (int c = 0; c < 3; c++) begin
        for (int w = 0; w < 4; w++) begin
          write_mid[c][w] <= write && word == 10'(WORD_MID + 4 * c + w);
        end
        write_scram[c] <= write && word == 10'(WORD_SCRAM + c);
      end
      read_pending <= read;
    end
  end

  // one-hot read select, so the read mux is a single AND-OR
  always_ff @(posedge free_clk) begin
    if (read) begin
      for (int n = 0; n <= WORD_CODES; n++) begin
        read_fixed[n] <= word == 10'(n);
      end
      for (int n = 0; n < MAX_OWN; n++) begin
        read_own[n] <= word == 10'(WORD_OWN + n);
      end
      for (int n = 0; n < MAX_INT; n++) begin
        read_int[n] <= word == 10'(WORD_INT + n);
      end
      for (int c = 0; c < 3; c++) begin
        for (int w = 0; w < 4; w++) begin
          read_mid[c][w] <= word == 10'(WORD_MID + 4 * c + w);
        end
        read_scram[c] <= word == 10'(WORD_SCRAM + c);
      end
    end
  end

  // ==========================================================================
  // Working registers
  // ==========================================================================

  logic [2:0]              resp_shift;
  logic [4:0]              gram_shift;
  logic [4:0]              mf_shift;
  logic [15:0]             loading;
  logic [16:0]             threshold;
  logic [4:0]              k_own;
  logic [3:0]              k_int;
  logic [MAX_OWN-1:0][3:0] own_ovsf;
  logic [MAX_OWN-1:0][2:0] own_window;
  logic [MAX_INT-1:0][3:0] int_ovsf;
  logic [MAX_INT-1:0][2:0] int_window;
  logic [MAX_INT-1:0]      int_cell;
  logic [2:0][3:0][31:0]   midamble;
  logic [2:0][15:0]        scramble;

  // control
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_control) begin
      enable <= reg_wdata[0];
    end
  end

  // scale
  logic scale_clk;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (resetting || write_scale),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_shift <= '0;
      gram_shift <= '0;
      mf_shift   <= '0;
    end else begin
      resp_shift <= reg_wdata[2:0];
      gram_shift <= reg_wdata[12:8];
      mf_shift   <= reg_wdata[20:16];
    end
  end

  // loading
  logic loading_clk;

  clock_gate u_loading_gate (
    .clk         (clk),
    .enable      (resetting || write_loading),
    .test_enable (scan_en),
    .gclk        (loading_clk)
  );

  always_ff @(posedge loading_clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= '0;
    end else begin
      loading <= reg_wdata[15:0];
    end
  end

  // threshold
  logic threshold_clk;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (resetting || write_threshold),
    .test_enable (scan_en),
    .gclk        (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= reg_wdata[16:0];
    end
  end

  // codes
  logic codes_clk;

  clock_gate u_codes_gate (
    .clk         (clk),
    .enable      (resetting || write_codes),
    .test_enable (scan_en),
    .gclk        (codes_clk)
  );

  always_ff @(posedge codes_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_own <= 5'd1;
      k_int <= '0;
    end else begin
      k_own <= reg_wdata[4:0];
      k_int <= reg_wdata[11:8];
    end
  end

  // own-cell codes
  for (genvar n = 0; n < MAX_OWN; n++) begin : g_own
    logic       own_clk;
    logic [3:0] ovsf;
    logic [2:0] window;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (resetting || write_own[n]),
      .test_enable (scan_en),
      .gclk        (own_clk)
    );

    always_ff @(posedge own_clk or negedge rst_n) begin
      if (!rst_n) begin
        ovsf   <= '0;
        window <= '0;
      end else begin
        ovsf   <= reg_wdata[3:0];
        window <= reg_wdata[6:4];
      end
    end

    assign own_ovsf[n]   = ovsf;
    assign own_window[n] = window;
  end

  // interfering codes
  for (genvar n = 0; n < MAX_INT; n++) begin : g_int
    logic       int_clk;
    logic [3:0] ovsf;
    logic [2:0] window;
    logic       neighbor;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (resetting || write_int[n]),
      .test_enable (scan_en),
      .gclk        (int_clk)
    );

    always_ff @(posedge int_clk or negedge rst_n) begin
      if (!rst_n) begin
        ovsf     <= '0;
        window   <= '0;
        neighbor <= 1'b0;
      end else begin
        ovsf     <= reg_wdata[3:0];
        window   <= reg_wdata[6:4];
        neighbor <= reg_wdata[8];
      end
    end

    assign int_ovsf[n]   = ovsf;
    assign int_window[n] = window;
    assign int_cell[n]   = neighbor;
  end

  // midambles
  for (genvar c = 0; c < 3; c++) begin : g_cell
    for (genvar w = 0; w < 4; w++) begin : g_mid
      logic        mid_clk;
      logic [31:0] bits;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (resetting || write_mid[c][w]),
        .test_enable (scan_en),
        .gclk        (mid_clk)
      );

      always_ff @(posedge mid_clk or negedge rst_n) begin
        if (!rst_n) begin
          bits <= '0;
        end else begin
          bits <= reg_wdata;
        end
      end

      assign midamble[c][w] = bits;
    end

    logic        scram_clk;
    logic [15:0] code;

    clock_gate u_scram_gate (
      .clk         (clk),
      .enable      (resetting || write_scram[c]),
      .test_enable (scan_en),
      .gclk        (scram_clk)
    );

    always_ff @(posedge scram_clk or negedge rst_n) begin
      if (!rst_n) begin
        code <= '0;
      end else begin
        code <= reg_wdata[15:0];
      end
    end

    assign scramble[c]          = code;
    assign cell_cfg.midamble[c] = midamble[c];
    assign cell_cfg.scramble[c] = code;
  end

  // ==========================================================================
  // Per-slot copies
  // ==========================================================================

  // The code counts are clamped on the way into the copy, while the working
  // registers read back as written. A copy needs no reset because it is used
  // only after its buffer has been filled.
  slot_cfg_t clamped;

  always_comb begin
    clamped.k_own = k_own;
    clamped.k_int = k_int;

    if (k_own == 5'd0) begin
      clamped.k_own = 5'd1;
    end else if (k_own > 5'(MAX_OWN)) begin
      clamped.k_own = 5'(MAX_OWN);
    end

    if (k_int > 4'(MAX_INT)) begin
      clamped.k_int = 4'(MAX_INT);
    end

    clamped.own_ovsf   = own_ovsf;
    clamped.own_window = own_window;
    clamped.int_ovsf   = int_ovsf;
    clamped.int_window = int_window;
    clamped.int_cell   = int_cell;
    clamped.resp_shift = resp_shift;
    clamped.gram_shift = gram_shift;
    clamped.mf_shift   = mf_shift;
    clamped.loading    = loading;
    clamped.threshold  = threshold;
  end

  // Buffers are processed in the order they complete and at most one
  // complete buffer waits, so a pending copy and the active one suffice.
  // The active copy is loaded as a slot starts (idle with a buffer
  // queued), at the same edge as proc_buf.
  logic      pending_clk;
  logic      active_clk;
  slot_cfg_t pending;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (copy_en),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= clamped;
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (queued && !busy),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    proc_cfg <= pending;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic       pivot;
  logic       restart;
  logic [7:0] slots;

  // a set in the cycle of the clear wins
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot   <= 1'b0;
      restart <= 1'b0;
      slots   <= '0;
    end else begin
      pivot   <= set_pivot | (pivot & ~(write_status & reg_wdata[0]));
      restart <= set_restart | (restart & ~(write_status & reg_wdata[1]));

      if (slot_done) begin
        slots <= slots + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = ({32{read_fixed[WORD_ID]}}        & ID_VALUE)
               | ({32{read_fixed[WORD_CONTROL]}}   & 32'(enable))
               | ({32{read_fixed[WORD_STATUS]}}    & {16'd0, slots, 3'd0, run, queued, busy, restart, pivot})
               | ({32{read_fixed[WORD_SCALE]}}     & {11'd0, mf_shift, 3'd0, gram_shift, 5'd0, resp_shift})
               | ({32{read_fixed[WORD_LOADING]}}   & 32'(loading))
               | ({32{read_fixed[WORD_THRESHOLD]}} & 32'(threshold))
               | ({32{read_fixed[WORD_CODES]}}     & {20'd0, k_int, 3'd0, k_own});

    for (int n = 0; n < MAX_OWN; n++) begin
      read_value = read_value | ({32{read_own[n]}} & 32'({own_window[n], own_ovsf[n]}));
    end

    for (int n = 0; n < MAX_INT; n++) begin
      read_value = read_value | ({32{read_int[n]}} & 32'({int_cell[n], 1'b0, int_window[n], int_ovsf[n]}));
    end

    for (int c = 0; c < 3; c++) begin
      for (int w = 0; w < 4; w++) begin
        read_value = read_value | ({32{read_mid[c][w]}} & midamble[c][w]);
      end
      read_value = read_value | ({32{read_scram[c]}} & 32'(scramble[c]));
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // holds until the next read, so the bridge can take it after its handshake
  always_ff @(posedge read_clk) begin
    reg_rdata <= read_value;
  end

endmodule
