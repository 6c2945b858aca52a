// ============================================================================
// slot_writer.sv : slot port framing into the ping-pong buffers
// ============================================================================

module slot_writer
  import jd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                enable,
  input  logic                rx_valid,
  input  logic                rx_first,
  input  logic [47:0]         rx_data,
  output logic                rx_ready,
  input  logic [1:0]          buf_busy,
  output logic                fill_buf,
  output logic                fill_done,
  output logic                set_restart,
  output logic                slot_open,
  output logic                write_pending,
  output mem_req_t [3:0]      sw_req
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

  localparam logic [9:0] LAST_CHIP = 10'(CHIPS - 1);

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic       open;
  logic [9:0] chip;
  logic       target;
  logic       accept;
  logic       store;
  logic       complete;
  logic       target_next;

  assign accept      = rx_valid & rx_ready;
  assign store       = accept & (open | rx_first);
  assign complete    = accept & open & ~rx_first & (chip == LAST_CHIP);
  assign target_next = target ^ complete;

  // The copy of the configuration is taken in the cycle of chip 863, so
  // fill_done leaves without a register.
  assign fill_done = complete;

  assign slot_open = open;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      open        <= 1'b0;
      chip        <= '0;
      target      <= 1'b0;
      fill_buf    <= 1'b0;
      rx_ready    <= 1'b0;
      set_restart <= 1'b0;
    end else begin
      set_restart <= accept & rx_first & open;

      if (accept && rx_first) begin
        open <= 1'b1;
        chip <= 10'd1;
      end else if (complete) begin
        open <= 1'b0;
        chip <= '0;
      end else if (accept && open) begin
        chip <= chip + 10'd1;
      end

      target   <= target_next;
      rx_ready <= enable & ~buf_busy[target_next];

      // The buffer changes hands one cycle after chip 863, when its write
      // has left the request register, and not before the next buffer is
      // free, so a buffer in processing is never claimed.
      if (!buf_busy[target]) begin
        fill_buf <= target;
      end
    end
  end

  // ==========================================================================
  // Write requests
  // ==========================================================================

  logic write_valid;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store;
    end
  end

  assign write_pending = write_valid;

  for (genvar b = 0; b < 2; b++) begin : g_branch
    logic        branch_clk;
    logic [23:0] sample;
    logic [9:0]  index;
    logic        buffer;
    logic [63:0] lane_mask;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store),
      .test_enable (scan_en),
      .gclk        (branch_clk)
    );

    always_ff @(posedge branch_clk) begin
      sample <= rx_data[24*b +: 24];
      index  <= rx_first ? 10'd0 : chip;
      buffer <= target;
    end

    // odd chips in the upper half
    assign lane_mask = index[0] ? {16'd0, 24'hFF_FFFF, 24'd0} : {40'd0, 24'hFF_FFFF};

    for (genvar p = 0; p < 2; p++) begin : g_buffer
      assign sw_req[2*b + p].en    = write_valid & (buffer == 1'(p));
      assign sw_req[2*b + p].we    = 1'b1;
      assign sw_req[2*b + p].addr  = index[9:1];
      assign sw_req[2*b + p].wdata = {16'd0, sample, sample};
      assign sw_req[2*b + p].wmask = lane_mask;
    end
  end

endmodule
