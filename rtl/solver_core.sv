// ============================================================================
// solver_core.sv : Gram, matched filter, Cholesky and substitution
// ============================================================================

module solver_core
  import jd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                fill_done,
  input  logic                fill_buf,
  input  logic                est_done,
  input  logic                rb_done,
  input  logic                out_done,
  output logic [1:0]          buf_busy,
  output logic                proc_buf,
  output phase_t              phase,
  output logic                est_start,
  output logic                rb_start,
  output logic                out_start,
  output logic                busy,
  output logic                queued,
  output logic                slot_done,
  output logic                set_pivot,
  input  slot_cfg_t           cfg,
  input  mem_req_t [3:0]      sw_req,
  input  mem_req_t [1:0]      est_sb_req,
  output logic [1:0][63:0]    est_sb_rdata,
  input  mem_req_t [3:0]      est_fg_req,
  output logic [3:0][63:0]    est_fg_rdata,
  input  mem_req_t [3:0]      rb_fg_req,
  output logic [3:0][63:0]    rb_fg_rdata,
  input  mem_req_t [3:0]      rb_cr_req,
  input  mem_req_t [1:0]      so_sv_req,
  output logic [1:0][63:0]    so_sv_rdata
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

  // The memory plan has four banks per kind, so four lanes take operands;
  // lanes beyond the fourth are built but held idle.
  localparam int BANKED = 4;

  localparam logic [1:0] ARITH_GRAM = 2'd0;
  localparam logic [1:0] ARITH_MF   = 2'd1;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [4:1]       phase_next;
  logic             proc_next;
  mem_req_t [1:0]   sb_request;
  mem_req_t [3:0]   fg_request;
  mem_req_t [3:0]   cr_request;
  mem_req_t [1:0]   sv_request;
  logic [3:0][1:0]  fg_source;
  logic [3:0]       fg_root;
  logic             root_half;
  logic [1:0][1:0]  sv_source;
  logic [1:0]       tap_lane;
  logic [2:0]       tap_index;
  logic             z_load;
  logic             z_field;
  logic [1:0]       z_lane;
  logic             central_load;
  logic [1:0]       central_kind;
  logic [1:0]       central_bank;
  logic             lanes_enable;
  logic [3:0]       op_valid;
  logic             op_acc;
  logic [1:0]       op_mode;
  logic [2:0]       a_source;
  logic [3:0][1:0]  b_source;
  logic             conj_a;
  logic             conj_b;
  logic [3:0]       diag;
  logic [3:0]       emit;
  logic [1:0]       emit_slot;
  logic [3:0]       scale;
  logic [1:0]       scale_slot;
  logic             scale_root;
  logic             scale_writeback;
  logic             root_load;
  logic             root_index;
  logic [1:0]       root_source;
  logic [1:0]       chain_lane;
  logic             chain_half;
  logic [1:0]       arith;
  logic [3:0][17:0] lane_real;
  logic             rsqrt_start;
  logic [14:0]      rsqrt_pivot;

  solver_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_done       (fill_done),
    .fill_buf        (fill_buf),
    .est_done        (est_done),
    .rb_done         (rb_done),
    .out_done        (out_done),
    .buf_busy        (buf_busy),
    .proc_buf        (proc_buf),
    .phase           (phase),
    .phase_next      (phase_next),
    .proc_next       (proc_next),
    .est_start       (est_start),
    .rb_start        (rb_start),
    .out_start       (out_start),
    .busy            (busy),
    .queued          (queued),
    .slot_done       (slot_done),
    .set_pivot       (set_pivot),
    .cfg             (cfg),
    .sb_req          (sb_request),
    .fg_req          (fg_request),
    .cr_req          (cr_request),
    .sv_req          (sv_request),
    .fg_source       (fg_source),
    .fg_root         (fg_root),
    .root_half       (root_half),
    .sv_source       (sv_source),
    .tap_lane        (tap_lane),
    .tap_index       (tap_index),
    .z_load          (z_load),
    .z_field         (z_field),
    .z_lane          (z_lane),
    .central_load    (central_load),
    .central_kind    (central_kind),
    .central_bank    (central_bank),
    .lanes_enable    (lanes_enable),
    .op_valid        (op_valid),
    .op_acc          (op_acc),
    .op_mode         (op_mode),
    .a_source        (a_source),
    .b_source        (b_source),
    .conj_a          (conj_a),
    .conj_b          (conj_b),
    .diag            (diag),
    .emit            (emit),
    .emit_slot       (emit_slot),
    .scale           (scale),
    .scale_slot      (scale_slot),
    .scale_root      (scale_root),
    .scale_writeback (scale_writeback),
    .root_load       (root_load),
    .root_index      (root_index),
    .root_source     (root_source),
    .chain_lane      (chain_lane),
    .chain_half      (chain_half),
    .arith           (arith),
    .lane_real       (lane_real),
    .rsqrt_start     (rsqrt_start),
    .rsqrt_pivot     (rsqrt_pivot)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [1:0][63:0] sb_rdata;
  logic [3:0][63:0] fg_rdata;
  logic [3:0][31:0] cr_rdata;
  logic [1:0][63:0] sv_rdata;
  mem_req_t [1:0]   sb_solver;
  mem_req_t [3:0]   fg_solver;
  mem_req_t [3:0]   cr_solver;
  mem_req_t [1:0]   sv_solver;
  logic [3:0][63:0] fg_wdata;
  logic [31:0]      cr_wdata;
  logic [1:0][63:0] sv_wdata;

  always_comb begin
    sb_solver = sb_request;
    fg_solver = fg_request;
    cr_solver = cr_request;
    sv_solver = sv_request;
    for (int m = 0; m < 4; m++) begin
      fg_solver[m].wdata = fg_wdata[m];
      cr_solver[m].wdata = {32'd0, cr_wdata};
    end
    for (int f = 0; f < 2; f++) begin
      sv_solver[f].wdata = sv_wdata[f];
    end
  end

  bank_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase_next    (phase_next),
    .proc_next     (proc_next),
    .fill_buf      (fill_buf),
    .sw_req        (sw_req),
    .est_sb_req    (est_sb_req),
    .est_fg_req    (est_fg_req),
    .rb_fg_req     (rb_fg_req),
    .rb_cr_req     (rb_cr_req),
    .so_sv_req     (so_sv_req),
    .solver_sb_req (sb_solver),
    .solver_fg_req (fg_solver),
    .solver_cr_req (cr_solver),
    .solver_sv_req (sv_solver),
    .sb_rdata      (sb_rdata),
    .fg_rdata      (fg_rdata),
    .cr_rdata      (cr_rdata),
    .sv_rdata      (sv_rdata)
  );

  assign est_sb_rdata = sb_rdata;
  assign est_fg_rdata = fg_rdata;
  assign rb_fg_rdata  = fg_rdata;
  assign so_sv_rdata  = sv_rdata;

  // ==========================================================================
  // Reciprocal square root
  // ==========================================================================

  logic        rsqrt_valid;
  logic [15:0] rsqrt_root;
  logic [2:0]  rsqrt_exponent;

  rsqrt_unit u_rsqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (rsqrt_start),
    .pivot    (rsqrt_pivot),
    .valid    (rsqrt_valid),
    .root     (rsqrt_root),
    .exponent (rsqrt_exponent)
  );

  // ==========================================================================
  // Rounding of the phase
  // ==========================================================================

  logic [4:0] shift;
  logic [4:0] phase_shift;

  always_comb begin
    case (arith)
      ARITH_GRAM : phase_shift = cfg.gram_shift;
      ARITH_MF   : phase_shift = cfg.mf_shift;
      default    : phase_shift = 5'd15;
    endcase
  end

  always_ff @(posedge free_clk) begin
    shift <= phase_shift;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [63:0]      central_word;
  logic [31:0]      chain_value;
  logic [3:0][31:0] lane_value;
  logic [3:0][63:0] lane_result;
  logic [3:0][31:0] lane_tap;

  for (genvar m = 0; m < LANES; m++) begin : g_lane
    localparam bit ACTIVE = (m < BANKED);
    localparam int BANK   = ACTIVE ? m : 0;

    logic [31:0] value;
    logic [17:0] pivot;
    logic [63:0] result;
    logic [31:0] tap;

    cmac_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .enable          (ACTIVE ? lanes_enable : 1'b0),
      .fresh_word      (fg_rdata[BANK]),
      .fresh_narrow    (cr_rdata[BANK]),
      .central_word    (central_word),
      .chain_value     (chain_value),
      .op_valid        (ACTIVE ? op_valid[BANK] : 1'b0),
      .op_acc          (op_acc),
      .op_mode         (op_mode),
      .a_source        (a_source),
      .b_source        (b_source[BANK]),
      .conj_a          (conj_a),
      .conj_b          (conj_b),
      .diag            (diag[BANK]),
      .emit            (ACTIVE ? emit[BANK] : 1'b0),
      .emit_slot       (emit_slot),
      .scale           (ACTIVE ? scale[BANK] : 1'b0),
      .scale_slot      (scale_slot),
      .scale_root      (scale_root),
      .scale_writeback (scale_writeback),
      .root_load       (root_load),
      .root_index      (root_index),
      .root_source     (root_source),
      .rsqrt_load      (rsqrt_valid),
      .rsqrt_root      ({rsqrt_exponent, rsqrt_root}),
      .shift           (shift),
      .loading         (cfg.loading),
      .tap_index       (tap_index),
      .emitted         (value),
      .pivot           (pivot),
      .result          (result),
      .tap_value       (tap)
    );

    if (ACTIVE) begin : g_banked
      assign lane_value[m]  = value;
      assign lane_result[m] = result;
      assign lane_tap[m]    = tap;
      assign lane_real[m]   = pivot;
    end
  end

  // ==========================================================================
  // Broadcast and write data
  // ==========================================================================

  solver_broadcast u_broadcast (
    .clk          (clk),
    .load         (central_load),
    .kind         (central_kind),
    .bank         (central_bank),
    .fg_rdata     (fg_rdata),
    .sv_rdata     (sv_rdata),
    .sb_rdata     (sb_rdata),
    .lane_result  (lane_result),
    .chain_lane   (chain_lane),
    .chain_half   (chain_half),
    .central_word (central_word),
    .chain_value  (chain_value)
  );

  solver_write_path u_write_path (
    .clk         (clk),
    .fg_source   (fg_source),
    .fg_root     (fg_root),
    .root_half   (root_half),
    .sv_source   (sv_source),
    .tap_lane    (tap_lane),
    .z_load      (z_load),
    .z_field     (z_field),
    .z_lane      (z_lane),
    .lane_value  (lane_value),
    .lane_result (lane_result),
    .lane_tap    (lane_tap),
    .root        (rsqrt_root),
    .exponent    (rsqrt_exponent),
    .fg_wdata    (fg_wdata),
    .cr_wdata    (cr_wdata),
    .sv_wdata    (sv_wdata)
  );

endmodule
