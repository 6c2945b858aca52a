// ============================================================================
// apb_bridge.sv : APB3 slave with handshake into the core
// ============================================================================

module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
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

  logic free_pclk;

  clock_gate u_pclk_free_gate (
    .clk         (pclk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gclk        (free_pclk)
  );

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // The synchronizers have no reset, so each keeps tracking its source while
  // the other side is in reset and shows a true level right after release.
  logic request;
  logic acknowledge;
  logic request_core;
  logic acknowledge_apb;
  logic core_ready;

  sync_cell u_request_sync (
    .clk   (free_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  sync_cell u_acknowledge_sync (
    .clk   (free_pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  sync_cell u_core_reset_sync (
    .clk   (free_pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_ready)
  );

  // ==========================================================================
  // APB side
  // ==========================================================================

  // The clock also runs in reset, so the reset acts in a simulation in which
  // presetn is low from time zero and never falls.
  logic apb_clk;

  clock_gate u_apb_gate (
    .clk         (pclk),
    .enable      (apb_psel | ~presetn),
    .test_enable (scan_en),
    .gclk        (apb_clk)
  );

  logic        setup;
  logic        active;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_data;

  assign setup = apb_psel & ~apb_penable;

  // holding registers
  always_ff @(posedge apb_clk) begin
    if (setup && !active) begin
      hold_write   <= apb_pwrite;
      hold_address <= apb_paddr;
      hold_data    <= apb_pwdata;
    end
  end

  // access control
  //
  // The core state seen here is two pclk cycles old. A core not yet seen out
  // of reset at the setup edge is given one more edge, which shows its state
  // at the start of the access, before the access is refused. An access ends
  // no earlier than the fifth edge after setup, so a core reset that begins
  // in the first three cycles of the access phase is always seen.
  localparam logic [2:0] AGE_DONE = 3'd4;

  logic [2:0] age;

  always_ff @(posedge apb_clk or negedge presetn) begin
    if (!presetn) begin
      active      <= 1'b0;
      age         <= '0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      if (active && age != AGE_DONE) begin
        age <= age + 3'd1;
      end

      if (!active) begin
        if (setup) begin
          active  <= 1'b1;
          age     <= '0;
          request <= core_ready & ~acknowledge_apb;
        end
      end else if (!core_ready) begin
        if (request || age != '0) begin
          active      <= 1'b0;
          request     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end else if (request && acknowledge_apb) begin
        if (age == AGE_DONE) begin
          active     <= 1'b0;
          request    <= 1'b0;
          apb_pready <= 1'b1;
        end
      end else if (!acknowledge_apb) begin
        request <= 1'b1;
      end
    end
  end

  // read data, enabled by the synchronized acknowledge
  always_ff @(posedge apb_clk) begin
    if (active && request && acknowledge_apb && core_ready && !hold_write) begin
      apb_prdata <= reg_rdata;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // A request still high from before a core reset is taken only after it has
  // been seen low, so an access is never performed twice.
  logic armed;
  logic pending;
  logic issue;

  assign issue = armed & request_core & ~acknowledge & ~pending;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      pending     <= 1'b0;
      reg_req     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_req <= 1'b0;

      if (!request_core) begin
        armed <= 1'b1;
      end

      if (issue) begin
        reg_req <= 1'b1;
        pending <= 1'b1;
      end

      if (reg_ack) begin
        pending     <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The access is copied into the core domain under the synchronized request,
  // so the register file sees only signals of its own clock.
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reg_write <= hold_write;
    reg_addr  <= hold_address;
    reg_wdata <= hold_data;
  end

endmodule
