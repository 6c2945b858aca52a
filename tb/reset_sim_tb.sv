// ============================================================================
// reset_sim_tb.sv : outputs of the gate netlist through reset
// ============================================================================

`timescale 1ns/10ps

module reset_sim_tb;

  localparam real CLK_NS          = 8.333;
  localparam real PCLK_NS         = 20.0;
  localparam real PCLK_OFFSET_NS  = 3.7;
  localparam real DRIVE_NS        = 1.0;
  localparam int  RESET_CYCLES    = 16;
  localparam int  SETTLE_CYCLES   = 4;
  localparam int  IDLE_CYCLES     = 30;
  localparam int  APB_TIMEOUT     = 100;
  localparam int  TAIL_CYCLES     = 200;
  localparam logic [31:0] ID_VALUE = 32'h474A_4401;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        rx_valid;
  logic        rx_ready;
  logic        rx_first;
  logic [47:0] rx_data;
  logic        sym_valid;
  logic        sym_ready;
  logic [31:0] sym_data;
  logic        sym_first;
  logic        sym_last;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  geranium_jd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_first    (rx_first),
    .rx_data     (rx_data),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_data    (sym_data),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks and phase
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  // The core leaves reset at the second clk edge after rst_n rises.
  logic settled;
  logic released;
  int   edges_after_release;
  int   reports;

  initial begin
    settled  = 1'b0;
    released = 1'b0;
    edges_after_release = 0;
    reports = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && !released) begin
      edges_after_release++;
      released = edges_after_release == 2;
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Data outputs count only while their valid is high. scan_out is not
  // defined in operation.
  bit reported [0:1][0:7];

  task automatic expect_known(int port, string name, logic [31:0] value);
    if (settled && $isunknown(value) && !reported[released][port]) begin
      reported[released][port] = 1'b1;
      reports++;
      if (released) begin
        $display("FAIL: after release: %s is %0h at %0.3f ns", name, value, $realtime);
      end else begin
        $display("FAIL: in reset: %s is %0h at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    expect_known(0, "rx_ready", rx_ready);
    expect_known(1, "sym_valid", sym_valid);
    if (sym_valid === 1'b1) begin
      expect_known(2, "sym_data", sym_data);
      expect_known(3, "sym_first", sym_first);
      expect_known(4, "sym_last", sym_last);
    end
  end

  int pclk_samples;

  always @(posedge pclk) begin
    pclk_samples++;
    expect_known(5, "apb_pready", apb_pready);
    expect_known(6, "apb_pslverr", apb_pslverr);
    if (apb_pready === 1'b1 && apb_psel && apb_penable && !apb_pwrite) begin
      expect_known(7, "apb_prdata", apb_prdata);
    end
  end

  // ==========================================================================
  // APB read
  // ==========================================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    data  = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      reports++;
      $display("FAIL: after release: read of 0x%03h not answered in %0d pclk cycles", address, APB_TIMEOUT);
    end
    #(DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  logic        error;

  initial begin
    pclk_samples = 0;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    rx_valid    = 1'b0;
    rx_first    = 1'b0;
    rx_data     = '0;
    sym_ready   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    // every flop starts unknown; outputs are checked once the resets reach them
    repeat (SETTLE_CYCLES) @(posedge pclk);
    settled = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge pclk);
    @(negedge clk);
    #(DRIVE_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;

    repeat (IDLE_CYCLES) @(posedge pclk);
    if (!released) begin
      reports++;
      $display("FAIL: after release: core release edge not seen");
    end
    apb_read(12'h000, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      reports++;
      $display("FAIL: after release: ID read gave %h, pslverr %b", data, error);
    end
    apb_read(12'h008, data, error);
    apb_read(12'h004, data, error);

    repeat (TAIL_CYCLES) @(posedge clk);
    $display("reset_sim_tb: done at %0.3f ns, %0d pclk samples, %0d faults", $realtime, pclk_samples, reports);
    $finish;
  end

endmodule
