// ============================================================================
// scan_shift_tb.sv : scan shift of the gate netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  MAX_CYCLES = 65536;
  localparam real PERIOD_NS  = 40.0;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        rx_ready;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        sym_first;
  logic        sym_last;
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
    .rx_valid    (1'b0),
    .rx_ready    (rx_ready),
    .rx_first    (1'b0),
    .rx_data     (48'd0),
    .sym_valid   (sym_valid),
    .sym_ready   (1'b0),
    .sym_data    (sym_data),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic  stream [0:MAX_CYCLES-1];
  int    cycles;
  int    trace;
  string stimulus;
  string response;

  // Both clocks share one waveform, and scan_out is sampled at the falling
  // edge, half a period after the shift.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus)
        || !$value$plusargs("response=%s", response) || cycles > MAX_CYCLES) begin
      $fatal(1, "usage: +cycles=N +stimulus=FILE +response=FILE");
    end
    $readmemb(stimulus, stream, 0, cycles - 1);
    trace = $fopen(response, "w");

    clk       = 1'b0;
    pclk      = 1'b0;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    #(PERIOD_NS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {9{stream[cycle]}};
      #(PERIOD_NS / 2);
      clk  = 1'b1;
      pclk = 1'b1;
      #(PERIOD_NS / 2);
      clk  = 1'b0;
      pclk = 1'b0;
      $fdisplay(trace, "%b", scan_out);
    end

    $fclose(trace);
    $finish;
  end

endmodule
