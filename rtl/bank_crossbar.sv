// ============================================================================
// bank_crossbar.sv : memory ownership and read capture
// ============================================================================

module bank_crossbar
  import jd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [4:1]          phase_next,
  input  logic                proc_next,
  input  logic                fill_buf,
  input  mem_req_t [3:0]      sw_req,
  input  mem_req_t [1:0]      est_sb_req,
  input  mem_req_t [3:0]      est_fg_req,
  input  mem_req_t [3:0]      rb_fg_req,
  input  mem_req_t [3:0]      rb_cr_req,
  input  mem_req_t [1:0]      so_sv_req,
  input  mem_req_t [1:0]      solver_sb_req,
  input  mem_req_t [3:0]      solver_fg_req,
  input  mem_req_t [3:0]      solver_cr_req,
  input  mem_req_t [1:0]      solver_sv_req,
  output logic [1:0][63:0]    sb_rdata,
  output logic [3:0][63:0]    fg_rdata,
  output logic [3:0][31:0]    cr_rdata,
  output logic [1:0][63:0]    sv_rdata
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
  // Owners
  // ==========================================================================

  // Every macro keeps its own registered owner, decoded from the next phase,
  // so that the select of its input mux is local to the macro. The keep
  // attribute stops synthesis from merging the identical copies.
  logic [MEMORIES-1:0][4:1] owner;

  for (genvar i = 0; i < MEMORIES; i++) begin : g_owner
    localparam bit SB_MEMORY = (i >= SB0) && (i < SB0 + 4);
    localparam bit CR_MEMORY = (i >= CR0) && (i < CR0 + 4);
    localparam bit FG_MEMORY = (i >= FG0) && (i < FG0 + 4);
    localparam bit BUFFER    = 1'((i - SB0) % 2);

    // phases {out, solve, response, estimate} that own the macro
    localparam logic [4:1] USES = SB_MEMORY ? 4'b0101
                                : CR_MEMORY ? 4'b0110
                                : FG_MEMORY ? 4'b0111
                                :             4'b1100;

    logic mine;

    assign mine = SB_MEMORY ? (proc_next == BUFFER) : 1'b1;

    (* keep *) always_ff @(posedge free_clk or negedge rst_n) begin
      if (!rst_n) begin
        owner[i] <= '0;
      end else begin
        owner[i] <= phase_next & USES & {4{mine}};
      end
    end
  end

  mem_req_t [MEMORIES-1:0] macro_req;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++) begin
        if (fill_buf == 1'(p)) begin
          macro_req[SB0 + 2*b + p] = sw_req[2*b + p];
        end else if (owner[SB0 + 2*b + p][PH_EST]) begin
          macro_req[SB0 + 2*b + p] = est_sb_req[b];
        end else if (owner[SB0 + 2*b + p][PH_SOLV]) begin
          macro_req[SB0 + 2*b + p] = solver_sb_req[b];
        end else begin
          macro_req[SB0 + 2*b + p] = '0;
        end
      end
    end

    for (int m = 0; m < 4; m++) begin
      if (owner[CR0 + m][PH_RESP]) begin
        macro_req[CR0 + m] = rb_cr_req[m];
      end else if (owner[CR0 + m][PH_SOLV]) begin
        macro_req[CR0 + m] = solver_cr_req[m];
      end else begin
        macro_req[CR0 + m] = '0;
      end

      if (owner[FG0 + m][PH_EST]) begin
        macro_req[FG0 + m] = est_fg_req[m];
      end else if (owner[FG0 + m][PH_RESP]) begin
        macro_req[FG0 + m] = rb_fg_req[m];
      end else if (owner[FG0 + m][PH_SOLV]) begin
        macro_req[FG0 + m] = solver_fg_req[m];
      end else begin
        macro_req[FG0 + m] = '0;
      end
    end

    for (int f = 0; f < 2; f++) begin
      if (owner[SV0 + f][PH_SOLV]) begin
        macro_req[SV0 + f] = solver_sv_req[f];
      end else if (owner[SV0 + f][PH_OUT]) begin
        macro_req[SV0 + f] = so_sv_req[f];
      end else begin
        macro_req[SV0 + f] = '0;
      end
    end
  end

  // ==========================================================================
  // Macros and capture registers
  // ==========================================================================

  logic [MEMORIES-1:0][63:0] capture;

  for (genvar i = 0; i < MEMORIES; i++) begin : g_memory
    localparam bit NARROW = (i >= CR0) && (i < CR0 + 4);

    // Each macro has an always-enabled gate of its own, placed at the macro,
    // so that its clock leaves the trunk in its own pocket.
    logic memory_clk;
    logic read_pending;
    logic capture_clk;

    clock_gate u_memory_gate (
      .clk         (clk),
      .enable      (1'b1),
      .test_enable (1'b0),
      .gclk        (memory_clk)
    );

    always_ff @(posedge memory_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= macro_req[i].en & ~macro_req[i].we;
      end
    end

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    if (NARROW) begin : g_narrow
      logic [31:0] raw;
      logic [31:0] word;

      sram_512x32 u_sram (
        .clk       (memory_clk),
        .req       (macro_req[i]),
        .rdata_raw (raw)
      );

      always_ff @(posedge capture_clk) begin
        word <= raw;
      end

      assign capture[i] = {32'd0, word};
    end else begin : g_wide
      logic [63:0] raw;
      logic [63:0] word;

      sram_512x64 u_sram (
        .clk       (memory_clk),
        .req       (macro_req[i]),
        .rdata_raw (raw)
      );

      always_ff @(posedge capture_clk) begin
        word <= raw;
      end

      assign capture[i] = word;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // local copy of the processing buffer for the read data
  logic read_buf;

  (* keep *) always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buf <= 1'b0;
    end else begin
      read_buf <= proc_next;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sb_rdata[b] = read_buf ? capture[SB0 + 2*b + 1] : capture[SB0 + 2*b];
      sv_rdata[b] = capture[SV0 + b];
    end
    for (int m = 0; m < 4; m++) begin
      fg_rdata[m] = capture[FG0 + m];
      cr_rdata[m] = capture[CR0 + m][31:0];
    end
  end

endmodule
