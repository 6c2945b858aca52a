// ============================================================================
// symbol_output.sv : own-cell soft symbols to the symbol port
// ============================================================================

module symbol_output
  import jd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  output logic                done,
  input  slot_cfg_t           cfg,
  output mem_req_t [1:0]      sv_req,
  input  logic [1:0][63:0]    sv_rdata,
  output logic                sym_valid,
  input  logic                sym_ready,
  output logic [31:0]         sym_data,
  output logic                sym_first,
  output logic                sym_last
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

  localparam int DEPTH = 2;

  localparam logic [4:0] LAST_SYMBOL = 5'(SYMBOLS - 1);

  // ==========================================================================
  // Read order
  // ==========================================================================

  // One word holds the symbols of codes 2j and 2j + 1. The code count is
  // taken at start, so the far configuration register stays off the issue
  // path.
  logic [4:0] own_codes;
  logic       active;
  logic       field;
  logic [4:0] symbol;
  logic [2:0] pair;
  logic [8:0] base;
  logic [2:0] last_pair;
  logic       issue;
  logic [1:0] reserved;
  logic       pop;

  assign last_pair = 3'((own_codes - 5'd1) >> 1);
  assign issue     = active & ((reserved != 2'(DEPTH)) | pop);

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_codes <= 5'd1;
      active    <= 1'b0;
      field     <= 1'b0;
      symbol    <= '0;
      pair      <= '0;
      base      <= '0;
    end else if (start) begin
      own_codes <= cfg.k_own;
      active    <= 1'b1;
      field     <= 1'b0;
      symbol    <= '0;
      pair      <= '0;
      base      <= '0;
    end else if (issue) begin
      if (pair != last_pair) begin
        pair <= pair + 3'd1;
      end else if (symbol != LAST_SYMBOL) begin
        pair   <= '0;
        symbol <= symbol + 5'd1;
        base   <= base + 9'd12;
      end else begin
        pair   <= '0;
        symbol <= '0;
        base   <= '0;
        field  <= 1'b1;
        active <= ~field;
      end
    end
  end

  // words reserved from request to the last symbol leaving the queue
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(issue) - 2'(pop);
    end
  end

  // ==========================================================================
  // Requests and read return
  // ==========================================================================

  typedef struct packed {
    logic field;
    logic both;
    logic first;
    logic last;
  } tag_t;

  logic [1:0] request;
  logic [8:0] address;
  tag_t       tag_request;
  tag_t       tag_macro;
  tag_t       tag_return;
  logic       valid_macro;
  logic       valid_return;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= '0;
      valid_macro  <= 1'b0;
      valid_return <= 1'b0;
    end else begin
      request[0]   <= issue & ~field;
      request[1]   <= issue & field;
      valid_macro  <= |request;
      valid_return <= valid_macro;
    end
  end

  always_ff @(posedge free_clk) begin
    address           <= base + 9'(pair);
    tag_request.field <= field;
    tag_request.both  <= 5'({pair, 1'b1}) < own_codes;
    tag_request.first <= ~field && symbol == '0 && pair == '0;
    tag_request.last  <= field && symbol == LAST_SYMBOL && pair == last_pair;
    tag_macro         <= tag_request;
    tag_return        <= tag_macro;
  end

  for (genvar f = 0; f < 2; f++) begin : g_request
    assign sv_req[f].en    = request[f];
    assign sv_req[f].we    = 1'b0;
    assign sv_req[f].addr  = address;
    assign sv_req[f].wdata = '0;
    assign sv_req[f].wmask = '0;
  end

  // ==========================================================================
  // Prefetch queue
  // ==========================================================================

  typedef struct packed {
    logic [63:0] word;
    logic        both;
    logic        first;
    logic        last;
  } entry_t;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       filled;
  entry_t     head;

  entry_t [DEPTH-1:0] entries;

  assign filled = write_pointer != read_pointer;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_return && write_pointer[0] == 1'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.word  <= sv_rdata[tag_return.field];
      entry.both  <= tag_return.both;
      entry.first <= tag_return.first;
      entry.last  <= tag_return.last;
    end

    assign entries[e] = entry;
  end

  assign head = entries[read_pointer[0]];

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic upper;
  logic load;
  logic final_half;

  assign load       = filled & (~sym_valid | sym_ready);
  assign final_half = upper | ~head.both;
  assign pop        = load & final_half;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      upper         <= 1'b0;
      sym_valid     <= 1'b0;
      done          <= 1'b0;
    end else begin
      done <= sym_valid & sym_ready & sym_last;

      if (valid_return) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (load) begin
        sym_valid <= 1'b1;
        upper     <= ~final_half;
      end else if (sym_ready) begin
        sym_valid <= 1'b0;
      end

      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge free_clk) begin
    if (load) begin
      sym_data  <= upper ? head.word[63:32] : head.word[31:0];
      sym_first <= head.first & ~upper;
      sym_last  <= head.last & final_half;
    end
  end

endmodule
