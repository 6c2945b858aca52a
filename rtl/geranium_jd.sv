// ============================================================================
// geranium_jd.sv : TD-SCDMA multi-cell joint detector
// ============================================================================

module geranium_jd #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic        rx_first,
  input  logic [47:0] rx_data,
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,
  output logic        sym_first,
  output logic        sym_last,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import jd_pkg::*;

  // chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Clock branches
  // ==========================================================================

  // Two gates share the root of the tree. The root gate stops the core
  // clock while no timeslot is in flight. The always-on units (slot writer,
  // registers, the bridge's core side, the core reset synchronizer and the
  // wake controller) sit behind a gate that never closes, so that both
  // branches start with the same cell at every corner.
  logic awake_clk;
  logic core_clk;
  logic run;

  clock_gate u_awake_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gclk        (awake_clk)
  );

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gclk        (core_clk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk         (awake_clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // ==========================================================================
  // Core clock stop
  // ==========================================================================

  logic slot_open;
  logic write_pending;
  logic busy;
  logic queued;
  logic slot_start;

  // Chips offered while rx_ready is low, or ahead of rx_first, start nothing
  assign slot_start = rx_valid & rx_ready & rx_first;

  wake_control u_wake_control (
    .clk           (awake_clk),
    .rst_n         (core_rst_n),
    .slot_start    (slot_start),
    .slot_open     (slot_open),
    .write_pending (write_pending),
    .busy          (busy),
    .queued        (queued),
    .sym_valid     (sym_valid),
    .run           (run)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (awake_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  slot_cfg_t proc_cfg;
  cell_cfg_t cell_cfg;
  logic      enable;
  logic      fill_done;
  logic      fill_buf;
  logic      proc_buf;
  logic      set_pivot;
  logic      set_restart;
  logic      slot_done;

  register_file u_register_file (
    .clk         (awake_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .copy_en     (fill_done),
    .copy_buf    (fill_buf),
    .proc_buf    (proc_buf),
    .proc_cfg    (proc_cfg),
    .cell_cfg    (cell_cfg),
    .enable      (enable),
    .set_pivot   (set_pivot),
    .set_restart (set_restart),
    .busy        (busy),
    .queued      (queued),
    .slot_done   (slot_done),
    .run         (run)
  );

  // ==========================================================================
  // Slot port
  // ==========================================================================

  logic [1:0]     buf_busy;
  mem_req_t [3:0] sw_req;

  slot_writer u_slot_writer (
    .clk           (awake_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_data       (rx_data),
    .rx_ready      (rx_ready),
    .buf_busy      (buf_busy),
    .fill_buf      (fill_buf),
    .fill_done     (fill_done),
    .set_restart   (set_restart),
    .slot_open     (slot_open),
    .write_pending (write_pending),
    .sw_req        (sw_req)
  );

  // ==========================================================================
  // Estimation and responses
  // ==========================================================================

  logic                est_start;
  logic                est_done;
  mem_req_t [1:0]      est_sb_req;
  logic [1:0][63:0]    est_sb_rdata;
  mem_req_t [3:0]      est_fg_req;
  logic [3:0][63:0]    est_fg_rdata;

  midamble_estimator u_midamble_estimator (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .start    (est_start),
    .done     (est_done),
    .cfg      (proc_cfg),
    .cell_cfg (cell_cfg),
    .sb_req   (est_sb_req),
    .sb_rdata (est_sb_rdata),
    .fg_req   (est_fg_req),
    .fg_rdata (est_fg_rdata)
  );

  logic                rb_start;
  logic                rb_done;
  mem_req_t [3:0]      rb_fg_req;
  logic [3:0][63:0]    rb_fg_rdata;
  mem_req_t [3:0]      rb_cr_req;

  response_builder u_response_builder (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .start    (rb_start),
    .done     (rb_done),
    .cfg      (proc_cfg),
    .cell_cfg (cell_cfg),
    .fg_req   (rb_fg_req),
    .fg_rdata (rb_fg_rdata),
    .cr_req   (rb_cr_req)
  );

  // ==========================================================================
  // Solver
  // ==========================================================================

  logic                out_start;
  logic                out_done;
  mem_req_t [1:0]      so_sv_req;
  logic [1:0][63:0]    so_sv_rdata;

  solver_core #(
    .LANES (LANES)
  ) u_solver_core (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fill_done    (fill_done),
    .fill_buf     (fill_buf),
    .est_done     (est_done),
    .rb_done      (rb_done),
    .out_done     (out_done),
    .buf_busy     (buf_busy),
    .proc_buf     (proc_buf),
    .phase        (),
    .est_start    (est_start),
    .rb_start     (rb_start),
    .out_start    (out_start),
    .busy         (busy),
    .queued       (queued),
    .slot_done    (slot_done),
    .set_pivot    (set_pivot),
    .cfg          (proc_cfg),
    .sw_req       (sw_req),
    .est_sb_req   (est_sb_req),
    .est_sb_rdata (est_sb_rdata),
    .est_fg_req   (est_fg_req),
    .est_fg_rdata (est_fg_rdata),
    .rb_fg_req    (rb_fg_req),
    .rb_fg_rdata  (rb_fg_rdata),
    .rb_cr_req    (rb_cr_req),
    .so_sv_req    (so_sv_req),
    .so_sv_rdata  (so_sv_rdata)
  );

  // ==========================================================================
  // Symbol port
  // ==========================================================================

  symbol_output u_symbol_output (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .start     (out_start),
    .done      (out_done),
    .cfg       (proc_cfg),
    .sv_req    (so_sv_req),
    .sv_rdata  (so_sv_rdata),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .sym_first (sym_first),
    .sym_last  (sym_last)
  );

endmodule
