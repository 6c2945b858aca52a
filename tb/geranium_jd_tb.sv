// ============================================================================
// geranium_jd_tb.sv : self-checking top-level testbench of Geranium-JD
// ============================================================================

`timescale 1ns/1ps

module geranium_jd_tb;

  // ==========================================================================
  // Sizes, register map, limits
  // ==========================================================================

  localparam int CHIPS      = 864;
  localparam int MAX_SLOTS  = 16;
  localparam int MAX_CFG    = 4096;
  localparam int MAX_SYMS   = 704 * MAX_SLOTS;
  localparam int META_WORDS = 1 + 3 * MAX_SLOTS;
  localparam int REG_WORDS  = 1024;

  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] CONTROL_ADDR    = 12'h004;
  localparam logic [11:0] STATUS_ADDR     = 12'h008;
  localparam logic [11:0] SCALE_ADDR      = 12'h00C;
  localparam logic [11:0] LOADING_ADDR    = 12'h010;
  localparam logic [11:0] THRESHOLD_ADDR  = 12'h014;
  localparam logic [11:0] CODES_ADDR      = 12'h018;
  localparam logic [11:0] OWN_CODE15_ADDR = 12'h07C;
  localparam logic [11:0] INT_CODE7_ADDR  = 12'h09C;
  localparam logic [31:0] ID_VALUE        = 32'h474A_4401;
  localparam logic [31:0] STATUS_RESET    = 32'h0000_0010;

  localparam longint WATCHDOG_CYCLES = 250000;
  localparam real    TIME_LIMIT_NS   = 30.0e6;
  localparam longint APB_TIMEOUT     = 1000;
  localparam longint APB_MIN_CYCLES  = 6;
  localparam real    RESET_NS        = 80.0;
  localparam real    PCLK_NS         = 20.0;
  localparam real    PCLK_OFFSET_NS  = 3.7;
  localparam longint SETTLE_CYCLES   = 16;
  localparam real    DRIVE_NS        = 1.0;

  // core clock stop, with a lag for STATUS.BUSY falling after the last soft symbol
  localparam longint QUIET_CYCLES    = 16;
  localparam longint STOP_LAG        = 4;
  localparam longint SLOT_CYCLES_MAX = 78000;

  // Setup phases sampled in this window after a clk edge keep the pclk to
  // clk crossing at one latency, whichever pclk edge the bridge launches on.
  localparam real    PHASE_LOW       = 3.45;
  localparam real    PHASE_HIGH      = 4.85;

  // chip pacing
  localparam int PACE_FAST   = 0;
  localparam int PACE_REAL   = 1;
  localparam int PACE_RANDOM = 2;

  // sym_ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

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
  // Bench state
  // ==========================================================================

  // test vectors
  logic [43:0] cfg_mem  [0:MAX_CFG-1];
  logic [31:0] meta_mem [0:META_WORDS-1];
  logic [47:0] chip_mem [0:CHIPS*MAX_SLOTS-1];
  logic [35:0] sym_mem  [0:MAX_SYMS-1];
  int          slot_count;
  int          cfg_size   [0:MAX_SLOTS-1];
  int          cfg_start    [0:MAX_SLOTS-1];
  int          sym_size   [0:MAX_SLOTS-1];
  int          sym_start    [0:MAX_SLOTS-1];
  bit          slot_pivot [0:MAX_SLOTS-1];
  string       case_name;
  string       case_root;

  // run control
  string       test_name;
  int          seed;
  real         core_period;
  longint      cycle;
  longint      pclk_edges;
  int          presetn_high_edges;
  real         last_clk_rise;
  real         last_pclk_rise;
  bit          armed;
  bit          failed;
  string       stage;
  longint      last_progress;

  // slot port model
  int          tag_slot;
  int          tag_chip;
  bit          enable_off;
  bit          open;
  int          open_slot;
  int          open_count;
  bit          open_ok;
  int          completions;
  longint      completion_cycle;
  longint      chips_accepted;
  longint      chips_dropped;
  int          restarts;
  real         complete_times [$];
  int          real_index;
  int          cfg_count;

  // symbol port model
  int          pending_slot  [$];
  longint      pending_cycle [$];
  int          in_flight;
  int          sym_pos;
  int          slots_done;
  longint      symbols_total;
  longint      slot_latency_last;
  longint      slot_latency_max;
  longint      first_latency_last;
  real         last_symbol_time;
  bit          hold_active;
  logic [33:0] hold_word;
  int          ready_mode;
  int          ready_percent;
  bit          ready_early;
  bit          hold_last;
  int          reset_edges;
  int          reset_edges_early;

  // status expectations
  int          flight_events;
  longint      last_flight_cycle;
  int          restart_events;
  longint      last_restart_cycle;
  bit          pivot_expected;
  bit          pivot_known;
  bit          restart_expected;
  bit          restart_known;
  int          core_resets;

  // APB master and register shadow
  bit          apb_lock;
  int          apb_phase;
  logic [31:0] shadow          [0:REG_WORDS-1];
  bit          abandoned_valid [0:REG_WORDS-1];
  logic [31:0] abandoned_value [0:REG_WORDS-1];
  int          access_flight_events;
  int          access_restart_events;
  int          access_resets;
  longint      access_cycle;
  longint      access_setup_cycle;
  longint      access_end_cycle;
  real         access_start_time;
  real         access_end_time;
  real         reset_fall_time;
  int          apb_errors;
  int          apb_aborts;
  longint      longest_access;
  bit          poll_stop;
  bit          pulse_stop;

  // core clock model
  int          release_edges;
  longint      leave_cycle;
  longint      quiet;
  longint      last_activity;
  longint      access_quiet_min;
  longint      access_quiet_max;
  longint      access_quiet_early;
  longint      last_first_cycle;

  // ==========================================================================
  // Failure and small helpers
  // ==========================================================================

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (test %s, case %s, stage %s, %0.3f ns, cycle %0d)", reason, test_name, case_name, stage, $realtime, cycle);
      $finish;
    end
  endfunction

  function automatic void report(input string line);
    if (!failed)
      $display("%s", line);
  endfunction

  function automatic int pick(input int low, input int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic real pick_ns(input real low, input real high);
    return low + (high - low) * real'($urandom_range(1000, 0)) / 1000.0;
  endfunction

  function automatic logic [31:0] reg_mask(input int word);
    if (word == 1)                  return 32'h0000_0001;
    if (word == 3)                  return 32'h001F_1F07;
    if (word == 4)                  return 32'h0000_FFFF;
    if (word == 5)                  return 32'h0001_FFFF;
    if (word == 6)                  return 32'h0000_0F1F;
    if (word >= 16 && word < 32)    return 32'h0000_007F;
    if (word >= 32 && word < 40)    return 32'h0000_017F;
    if (word >= 64 && word < 76)    return 32'hFFFF_FFFF;
    if (word >= 76 && word < 79)    return 32'h0000_FFFF;
    return 32'h0;
  endfunction

  function automatic string operation_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic bit is_cell_word(input int word);
    return word >= 64 && word < 79;
  endfunction

  function automatic logic [31:0] expected_value(input int word);
    if (word == 0)
      return ID_VALUE;
    return shadow[word] & reg_mask(word);
  endfunction

  function automatic void shadow_reset();
    for (int word = 0; word < REG_WORDS; word++) begin
      shadow[word]          = 32'h0;
      abandoned_valid[word] = 0;
      abandoned_value[word] = 32'h0;
    end
    shadow[6] = 32'h1;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // edges at exact multiples of the half period, so the mean period is exact
  initial begin : core_clock
    longint half;
    clk         = 0;
    cycle       = 0;
    core_period = 8.333;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    half = 0;
    forever begin
      half++;
      #((half * core_period / 2.0) - $realtime);
      clk = ~clk;
      if (clk) begin
        cycle         = cycle + 1;
        last_clk_rise = $realtime;
      end
    end
  end

  initial begin : apb_clock
    pclk               = 0;
    pclk_edges         = 0;
    presetn_high_edges = 0;
    #(PCLK_OFFSET_NS);
    forever begin
      pclk           = 1;
      pclk_edges     = pclk_edges + 1;
      last_pclk_rise = $realtime;
      if (!presetn)
        presetn_high_edges = 0;
      else if (presetn_high_edges < 1000)
        presetn_high_edges++;
      #(PCLK_NS / 2.0);
      pclk = 0;
      #(PCLK_NS / 2.0);
    end
  end

  // ==========================================================================
  // Test vectors
  // ==========================================================================

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("test vector %s not found", path));
    else
      $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    int    cfg_total;
    int    sym_total;
    case_name = name;
    folder    = {case_root, "/", name};
    require_file({folder, "/cfg.hex"});
    require_file({folder, "/meta.hex"});
    require_file({folder, "/chips.hex"});
    require_file({folder, "/syms.hex"});
    for (int i = 0; i < META_WORDS; i++)
      meta_mem[i] = 32'h0;
    $readmemh({folder, "/cfg.hex"},   cfg_mem);
    $readmemh({folder, "/meta.hex"},  meta_mem);
    $readmemh({folder, "/chips.hex"}, chip_mem);
    $readmemh({folder, "/syms.hex"},  sym_mem);

    slot_count = int'(meta_mem[0]);
    if (slot_count < 1 || slot_count > MAX_SLOTS)
      fail($sformatf("case %s: %0d slots", name, slot_count));
    cfg_total = 0;
    sym_total = 0;
    for (int s = 0; s < slot_count; s++) begin
      cfg_start[s]  = cfg_total;
      sym_start[s]  = sym_total;
      cfg_size[s]   = int'(meta_mem[1 + 3 * s]);
      sym_size[s]   = int'(meta_mem[2 + 3 * s]);
      slot_pivot[s] = meta_mem[3 + 3 * s][0];
      cfg_total    += cfg_size[s];
      sym_total    += sym_size[s];
      if (sym_size[s] < 44 || sym_size[s] > 704 || sym_size[s] % 44 != 0)
        fail($sformatf("case %s slot %0d: %0d symbols", name, s, sym_size[s]));
    end
    if (cfg_total > MAX_CFG || sym_total > MAX_SYMS)
      fail($sformatf("case %s too large for the bench", name));

    // framing flags of the expected symbols
    for (int s = 0; s < slot_count; s++)
      for (int k = 0; k < sym_size[s]; k++)
        if (sym_mem[sym_start[s] + k][33] != (k == 0) || sym_mem[sym_start[s] + k][32] != (k == sym_size[s] - 1))
          fail($sformatf("case %s slot %0d symbol %0d: first/last flags inconsistent", name, s, k));

    report($sformatf("INFO case %s: %0d slots, %0d cfg writes, %0d symbols", name, slot_count, cfg_total, sym_total));
  endtask

  function automatic bit slot_has_cell_write(input int s);
    for (int i = 0; i < cfg_size[s]; i++)
      if (is_cell_word(int'(cfg_mem[cfg_start[s] + i][43:34])))
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  function automatic void model_chip(input int s, input int n, input bit first);
    chips_accepted++;
    last_progress = cycle;
    if (first) begin
      if (open) begin
        restart_expected   = 1;
        restart_events++;
        last_restart_cycle = cycle;
        restarts++;
      end
      open       = 1;
      open_slot  = s;
      open_count = 0;
      open_ok    = 1;
    end
    if (!open) begin
      chips_dropped++;
      return;
    end
    if (s != open_slot || n != open_count)
      open_ok = 0;
    open_count++;
    if (open_count == CHIPS) begin
      open = 0;
      if (!open_ok)
        fail("bench error: a timeslot was formed from mixed chips");
      pending_slot.push_back(s);
      pending_cycle.push_back(cycle);
      complete_times.push_back($realtime);
      completion_cycle = cycle;
      in_flight++;
      completions++;
      flight_events++;
      last_flight_cycle = cycle;
      report($sformatf("INFO %0.3f ns: case slot %0d complete at the slot port, %0d outstanding", $realtime, s, in_flight));
    end
  endfunction

  function automatic void take_symbol();
    int          s;
    logic [35:0] expected;
    if (pending_slot.size() == 0) begin
      fail($sformatf("soft symbol %h (first %b, last %b) with no complete timeslot outstanding", sym_data, sym_first, sym_last));
      return;
    end
    s        = pending_slot[0];
    expected = sym_mem[sym_start[s] + sym_pos];
    if (sym_pos == 0)
      first_latency_last = cycle - pending_cycle[0];
    if ({sym_first, sym_last, sym_data} !== expected[33:0])
      fail($sformatf("case slot %0d symbol %0d: got %h first %b last %b, expected %h first %b last %b",
                     s, sym_pos, sym_data, sym_first, sym_last, expected[31:0], expected[33], expected[32]));
    sym_pos++;
    symbols_total++;
    last_progress = cycle;
    if (sym_pos == sym_size[s]) begin
      slot_latency_last = cycle - pending_cycle[0];
      if (slot_latency_last > slot_latency_max)
        slot_latency_max = slot_latency_last;
      last_symbol_time = $realtime;
      pending_slot.pop_front();
      pending_cycle.pop_front();
      sym_pos = 0;
      in_flight--;
      slots_done++;
      flight_events++;
      last_flight_cycle = cycle;
      pivot_expected |= slot_pivot[s];
      report($sformatf("INFO %0.3f ns: case slot %0d out, %0d cycles after its chip 863", $realtime, s, slot_latency_last));
    end
  endfunction

  always @(posedge clk) begin
    if (armed && !failed) begin
      if (!rst_n) begin
        if (rx_ready !== 1'b0)
          fail("rx_ready high during core reset");
        if (sym_valid !== 1'b0)
          fail("sym_valid high during core reset");
      end else begin

        // slot port
        if (rx_ready && enable_off)
          fail("rx_ready high while CONTROL.ENABLE is 0");
        if (rx_ready && in_flight >= 2)
          fail("rx_ready high while both slot buffers hold unfinished timeslots");
        if (rx_valid && rx_ready) begin
          if (rx_first)
            last_first_cycle = cycle;
          model_chip(tag_slot, tag_chip, rx_first);
        end

        // symbol port
        if (hold_active) begin
          if (!sym_valid)
            fail("sym_valid fell before the transfer");
          else if ({sym_data, sym_first, sym_last} !== hold_word)
            fail("sym_data, sym_first or sym_last changed before the transfer");
        end
        if (sym_valid && sym_ready)
          take_symbol();
        hold_active = sym_valid && !sym_ready;
        hold_word   = {sym_data, sym_first, sym_last};
      end
    end
  end

  // rx_ready around the change of rx_valid, rx_first and rx_data
  always @(posedge clk) begin
    #(DRIVE_NS / 2.0);
    ready_early       = rx_ready;
    reset_edges_early = reset_edges;
    #(DRIVE_NS / 2.0 + 0.25);
    if (armed && !failed && rst_n && reset_edges == reset_edges_early && $realtime - last_pclk_rise > 2.0 * DRIVE_NS)
      if (rx_ready !== ready_early)
        fail("rx_ready changed with rx_valid, rx_first or rx_data in the same cycle");
  end

  always @(posedge pclk) begin
    if (armed && !failed) begin
      if (!presetn) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
          fail("apb_pready or apb_pslverr high during APB reset");
      end else begin
        if (apb_pslverr && !apb_pready)
          fail("apb_pslverr high without apb_pready");
        if (apb_pready && presetn_high_edges <= 2)
          fail("apb_pready high during the APB reset release");
      end
    end
  end

  // ==========================================================================
  // Core clock stop
  // ==========================================================================

  // Activity as seen at the ports, counted in quiet clk edges since. The
  // design may hold its own activity a little longer (STATUS.BUSY after the
  // last soft symbol), never shorter. rx_valid alone is no activity.
  always @(posedge clk) begin
    bit active;
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 3) begin
      release_edges++;
      if (release_edges == 2)
        leave_cycle = cycle;
    end
    active = !rst_n || release_edges <= 2 || (rx_valid && rx_ready && rx_first) || sym_valid || in_flight > 0 || open;
    quiet  = active ? 0 : quiet + 1;
    if (active)
      last_activity = cycle;
    if (apb_phase != 0) begin
      if (quiet < access_quiet_min)
        access_quiet_min = quiet;
      if (quiet > access_quiet_max)
        access_quiet_max = quiet;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (armed && !failed && cycle - last_progress > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", WATCHDOG_CYCLES));
  end

  initial begin : time_limit
    #(TIME_LIMIT_NS);
    fail("simulated time limit reached");
  end

  // symbol backpressure
  // after the rx_ready check of the cycle
  always @(posedge clk) begin
    #(DRIVE_NS + 0.5);
    case (ready_mode)
      READY_HIGH:   sym_ready = 1'b1;
      READY_RANDOM: sym_ready = int'($urandom_range(99, 0)) < ready_percent;
      default:      sym_ready = 1'b0;
    endcase
    if (hold_last && sym_valid && sym_last)
      sym_ready = 1'b0;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void model_core_reset();
    pending_slot.delete();
    pending_cycle.delete();
    in_flight         = 0;
    open              = 0;
    sym_pos           = 0;
    hold_active       = 0;
    slots_done        = 0;
    enable_off        = 1;
    pivot_expected    = 0;
    pivot_known       = 1;
    restart_expected  = 0;
    restart_known     = 1;
    flight_events++;
    last_flight_cycle = cycle;
    restart_events++;
    core_resets++;
    shadow_reset();
  endfunction

  // keeps asynchronous edges clear of both clock edges
  task automatic settle_off_edges();
    real since_clk;
    real since_pclk;
    forever begin
      since_clk  = $realtime - last_clk_rise;
      since_pclk = $realtime - last_pclk_rise;
      if (since_clk > 0.3 && since_clk < core_period - 0.3 && since_pclk > 0.3 && since_pclk < PCLK_NS - 0.3)
        break;
      #0.35;
    end
  endtask

  task automatic pulse_resets(input bit core, input bit apb, input real length);
    string which;
    which = core ? (apb ? "core and APB" : "core") : "APB";
    settle_off_edges();
    reset_fall_time = $realtime;
    if (core) begin
      reset_edges++;
      rst_n = 0;
      model_core_reset();
    end
    if (apb)
      presetn = 0;
    #1.0;
    if (core && (rx_ready || sym_valid))
      fail("rx_ready or sym_valid high 1 ns after rst_n fell");
    if (apb && (apb_pready || apb_pslverr))
      fail("apb_pready or apb_pslverr high 1 ns after presetn fell");
    #(length - 1.0);
    if (core) begin
      reset_edges++;
      rst_n = 1;
    end
    if (apb)
      presetn = 1;
    report($sformatf("INFO %0.3f ns: %s reset of %0.1f ns released", $realtime, which, length));
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, output bit aborted);
    int     word;
    int     resets_at_start;
    longint start_edge;
    longint length;
    logic   enable_before;

    word = int'(addr[11:2]);
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    @(posedge pclk);
    while (presetn_high_edges < 2)
      @(posedge pclk);

    // setup phase
    resets_at_start       = core_resets;
    access_flight_events  = flight_events;
    access_restart_events = restart_events;
    access_resets         = core_resets;
    access_cycle          = cycle;
    access_quiet_min      = quiet;
    access_quiet_max      = quiet;
    access_quiet_early    = quiet;
    access_setup_cycle    = -1;
    enable_before         = shadow[1][0];
    if (write && word == 1 && wdata[0])
      enable_off = 0;
    apb_phase         = 1;
    start_edge        = pclk_edges;
    access_start_time = $realtime;
    aborted           = 0;
    rdata             = 32'h0;
    err               = 0;
    #(DRIVE_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;

    // access phase
    @(posedge pclk);
    if (!presetn)
      aborted = 1;
    else begin
      access_setup_cycle = cycle;
      access_quiet_min   = quiet;
      apb_phase          = 2;
      #(DRIVE_NS);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (apb_pready)
          break;
        access_quiet_early = access_quiet_max;
        if (pclk_edges - start_edge > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h without apb_pready for %0d pclk cycles", addr, APB_TIMEOUT));
          break;
        end
      end
    end
    length           = pclk_edges - start_edge;
    access_end_time  = $realtime;
    access_end_cycle = cycle;
    if (!aborted) begin
      rdata = apb_prdata;
      err   = apb_pslverr;
    end
    apb_phase     = 0;
    last_progress = cycle;
    #(DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    // bookkeeping
    if (aborted)
      apb_aborts++;
    if (err)
      apb_errors++;
    if (!aborted && !err && length < APB_MIN_CYCLES)
      fail($sformatf("APB access to %h took %0d pclk cycles", addr, length));
    if (!aborted && !err && length > longest_access)
      longest_access = length;
    if (write && core_resets == resets_at_start) begin
      if (!aborted && !err) begin
        shadow[word]      = wdata & reg_mask(word);
        abandoned_valid[word] = 0;
      end else if (aborted && reg_mask(word) != 0) begin
        abandoned_valid[word] = 1;
        abandoned_value[word] = wdata & reg_mask(word);
      end
      if (word == 1) begin
        if (!aborted && !err)
          enable_off = !wdata[0];
        else if (err)
          enable_off = !enable_before;
      end
      if (word == 2 && !aborted && !err)
        track_w1c(wdata);
      if (word == 2 && aborted && wdata[1:0] != 2'b00) begin
        pivot_known   = 0;
        restart_known = 0;
      end
    end
    apb_lock = 0;
  endtask

  function automatic void track_w1c(input logic [31:0] wdata);
    if (wdata[0]) begin
      if (in_flight == 0 && flight_events == access_flight_events)
        pivot_expected = 0;
      else
        pivot_known = 0;
    end
    if (wdata[1]) begin
      if (restart_events == access_restart_events && access_cycle - last_restart_cycle >= SETTLE_CYCLES)
        restart_expected = 0;
      else
        restart_known = 0;
    end
  endfunction

  function automatic void check_status(input logic [31:0] value);
    bit upper;
    if (value[31:16] != 16'h0 || value[7:5] != 3'h0)
      fail($sformatf("STATUS %h has reserved bits set", value));
    if (core_resets != access_resets)
      return;

    // CLOCK is known when the quiet count stayed on one side of the stop
    // from the setup phase to the pclk edge that launched apb_pready, the
    // span in which the core performs the read.
    if (!value[4] && access_quiet_early <= QUIET_CYCLES)
      fail($sformatf("STATUS.CLOCK 0 with at most %0d quiet cycles before apb_pready", access_quiet_early));
    if (value[4] && access_quiet_min > QUIET_CYCLES + STOP_LAG)
      fail($sformatf("STATUS.CLOCK 1 with at least %0d quiet cycles from the setup phase on", access_quiet_min));
    if (flight_events == access_flight_events && access_cycle - last_flight_cycle >= SETTLE_CYCLES) begin
      if (value[2] != (in_flight > 0))
        fail($sformatf("STATUS.BUSY %b with %0d timeslots outstanding", value[2], in_flight));
      if (value[3] != (in_flight > 1))
        fail($sformatf("STATUS.QUEUED %b with %0d timeslots outstanding", value[3], in_flight));
      if (value[15:8] != slots_done[7:0])
        fail($sformatf("STATUS.SLOTS %0d, expected %0d", value[15:8], slots_done[7:0]));
      if (pivot_known) begin
        upper = pivot_expected;
        foreach (pending_slot[i])
          upper |= slot_pivot[pending_slot[i]];
        if (pivot_expected && !value[0])
          fail("STATUS.PIVOT 0, expected 1");
        if (!upper && value[0])
          fail("STATUS.PIVOT 1, expected 0");
      end
    end
    if (restart_known && restart_events == access_restart_events && access_cycle - last_restart_cycle >= SETTLE_CYCLES)
      if (value[1] != restart_expected)
        fail($sformatf("STATUS.RESTART %b, expected %b", value[1], restart_expected));
  endfunction

  // write that must succeed, repeated after an APB reset
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    do begin
      apb_xfer(1, addr, data, rdata, err, aborted);
      if (err)
        fail($sformatf("APB write %h to %h ended with apb_pslverr", data, addr));
    end while (aborted && !failed);
  endtask

  // read that must succeed and match the register model
  task automatic apb_check(input logic [11:0] addr);
    int          word;
    logic [31:0] expected;
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    word = int'(addr[11:2]);
    do begin
      expected = expected_value(word);
      apb_xfer(0, addr, 32'h0, rdata, err, aborted);
      if (err)
        fail($sformatf("APB read of %h ended with apb_pslverr", addr));
    end while (aborted && !failed);
    if (word == 2)
      check_status(rdata);
    else if (abandoned_valid[word] && (rdata == expected || rdata == abandoned_value[word])) begin
      shadow[word]      = rdata;
      abandoned_valid[word] = 0;
    end else if (rdata !== expected)
      fail($sformatf("read %h from %h, expected %h", rdata, addr, expected));
  endtask

  task automatic apb_read_value(input logic [11:0] addr, output logic [31:0] rdata);
    bit err;
    bit aborted;
    do begin
      apb_xfer(0, addr, 32'h0, rdata, err, aborted);
      if (err)
        fail($sformatf("APB read of %h ended with apb_pslverr", addr));
    end while (aborted && !failed);
    if (addr[11:2] == 10'd2)
      check_status(rdata);
  endtask

  // ==========================================================================
  // Register sequences
  // ==========================================================================

  task automatic apply_cfg(input int s);
    logic [43:0] entry;
    if (slot_has_cell_write(s))
      while (in_flight != 0)
        @(posedge pclk);
    for (int i = 0; i < cfg_size[s]; i++) begin
      entry = cfg_mem[cfg_start[s] + i];
      apb_write(entry[43:32], entry[31:0]);
    end
  endtask

  function automatic bit is_register(input int word);
    return word <= 6 || reg_mask(word) != 0;
  endfunction

  task automatic check_all_registers();
    for (int word = 0; word < 80; word++)
      if (is_register(word))
        apb_check(12'(word * 4));
  endtask

  // every read-write register to a random value; only while no timeslot is outstanding
  task automatic fill_registers_random();
    for (int word = 1; word < 80; word++)
      if (reg_mask(word) != 0)
        apb_write(12'(word * 4), $urandom());
    check_all_registers();
  endtask

  task automatic regmap_checks();
    logic [31:0] value;
    stage = "register map";
    apb_check(12'h01C);
    apb_check(12'h03C);
    apb_check(12'h0A0);
    apb_check(12'h13C);
    apb_write(12'h0FC, 32'hFFFF_FFFF);
    apb_write(12'h200, 32'hA5A5_5A5A);
    apb_write(12'hFFC, 32'h1234_5678);
    apb_check(12'h0FC);
    apb_check(12'h200);
    apb_check(12'hFFC);
    apb_write(ID_ADDR, 32'h0);
    apb_check(ID_ADDR);
    apb_write(STATUS_ADDR, 32'hFFFF_FFF0);
    apb_check(STATUS_ADDR);

    // address bits 1:0 ignored
    value = $urandom();
    apb_write(LOADING_ADDR | 12'h3, value);
    apb_check(LOADING_ADDR | 12'h1);
    apb_check(LOADING_ADDR);
  endtask

  // ==========================================================================
  // Slot port driver
  // ==========================================================================

  function automatic int chip_gap(input int pace);
    int spacing;
    if (pace == PACE_REAL) begin
      spacing = ((real_index + 1) * 375) / 4 - (real_index * 375) / 4;
      real_index++;
      return spacing - 1;
    end
    if (pace == PACE_RANDOM && pick(0, 99) < 15)
      return pick(1, 6);
    return 0;
  endfunction

  // called at most DRIVE_NS after a clk edge; returns DRIVE_NS after the edge of the last transfer
  task automatic send_chips(input int s, input int from, input int to, input bit first, input int pace);
    int gap;
    for (int n = from; n <= to && !failed; n++) begin
      gap = chip_gap(pace);
      if (gap > 0) begin
        #(DRIVE_NS);
        rx_valid = 1'b0;
        repeat (gap)
          @(posedge clk);
      end
      #(DRIVE_NS);
      rx_valid = 1'b1;
      rx_first = first && n == from;
      rx_data  = chip_mem[s * CHIPS + n];
      tag_slot = s;
      tag_chip = n;
      do
        @(posedge clk);
      while (rx_ready !== 1'b1 && !failed);
    end
    #(DRIVE_NS);
    rx_valid = 1'b0;
    rx_first = 1'b0;
  endtask

  task automatic send_slot(input int s, input int pace);
    send_chips(s, 0, CHIPS - 1, 1, pace);
  endtask

  // slots first_slot..last_slot with their register writes between the chips 863
  task automatic run_slots(input int first_slot, input int last_slot, input int pace_first, input int pace_rest);
    int base;
    base      = completions;
    cfg_count = 0;
    fork
      begin
        for (int s = first_slot; s <= last_slot; s++) begin
          while (completions < base + (s - first_slot))
            @(posedge pclk);
          apply_cfg(s);
          cfg_count++;
        end
      end
      begin
        @(posedge clk);
        for (int s = first_slot; s <= last_slot; s++) begin
          send_chips(s, 0, CHIPS - 2, 1, s == first_slot ? pace_first : pace_rest);
          while (cfg_count <= s - first_slot)
            @(posedge clk);
          send_chips(s, CHIPS - 1, CHIPS - 1, 0, s == first_slot ? pace_first : pace_rest);
        end
      end
    join
  endtask

  task automatic wait_drain();
    while (in_flight != 0 && !failed)
      @(posedge clk);
  endtask

  task automatic wait_cycles(input longint count);
    for (longint i = 0; i < count; i++)
      @(posedge clk);
  endtask

  // one timeslot of slot 0 alone, to learn its latency
  task automatic measure_slot0();
    @(posedge clk);
    send_slot(0, PACE_FAST);
    wait_drain();
    report($sformatf("INFO slot 0 latency %0d cycles", slot_latency_last));
  endtask

  // background STATUS reads, which check BUSY, QUEUED, SLOTS, PIVOT, RESTART
  task automatic status_poller(input bit allow_errors);
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    while (!poll_stop && !failed) begin
      apb_xfer(0, STATUS_ADDR, 32'h0, rdata, err, aborted);
      if (err && !allow_errors)
        fail("STATUS read ended with apb_pslverr");
      if (!err && !aborted)
        check_status(rdata);
      repeat (pick(5, 40))
        @(posedge pclk);
    end
  endtask

  // ==========================================================================
  // Core clock stop sequences
  // ==========================================================================

  // STATUS reads until CLOCK reads 0
  task automatic wait_clock_stopped();
    logic [31:0] value;
    int          reads;
    reads = 0;
    do begin
      apb_read_value(STATUS_ADDR, value);
      reads++;
      if (value[4] && reads == 20)
        fail($sformatf("STATUS.CLOCK still 1 after %0d reads and %0d quiet cycles", reads, quiet));
    end while (value[4] && !failed);
  endtask

  task automatic wait_quiet(input longint count);
    while (quiet < count && !failed)
      @(posedge clk);
  endtask

  // chip 0 of slot s sampled at clk edge target, called right after an edge
  task automatic send_slot_at(input int s, input longint target);
    if (target <= cycle)
      fail($sformatf("bench error: edge %0d already passed", target));
    while (cycle < target - 1 && !failed)
      @(posedge clk);
    #(DRIVE_NS);
    rx_valid = 1'b1;
    rx_first = 1'b1;
    rx_data  = chip_mem[s * CHIPS];
    tag_slot = s;
    tag_chip = 0;
    @(posedge clk);
    if (rx_ready !== 1'b1)
      fail($sformatf("rx_ready low at edge %0d, where rx_first was offered with CONTROL.ENABLE 1 and no timeslot in flight", target));
    send_chips(s, 1, CHIPS - 1, 0, PACE_FAST);
    if (last_first_cycle != target)
      fail($sformatf("rx_first offered at edge %0d was accepted at edge %0d", target, last_first_cycle));
  endtask

  // time after the last clk rising edge
  function automatic real clk_phase(input real when);
    real since;
    since = when - core_period / 2.0;
    return since - core_period * $floor(since / core_period);
  endfunction

  // value of cycle from the clk rising edge at or before when
  function automatic longint edge_at(input real when);
    return longint'($floor((when - core_period / 2.0) / core_period)) + 1;
  endfunction

  function automatic real edge_time(input longint count);
    return core_period / 2.0 + real'(count - 1) * core_period;
  endfunction

  function automatic bit in_phase_window(input real when);
    return clk_phase(when) > PHASE_LOW && clk_phase(when) < PHASE_HIGH;
  endfunction

  // STATUS read with rx_first accepted offset clk edges after the setup phase
  task automatic read_with_first(input int offset, output logic [31:0] value);
    bit err;
    bit aborted;
    do
      @(posedge pclk);
    while (!in_phase_window($realtime + 2.0 * PCLK_NS));
    fork
      apb_xfer(0, STATUS_ADDR, 32'h0, value, err, aborted);
      begin
        wait (apb_phase == 2);
        while (cycle < access_setup_cycle + offset - 1)
          @(posedge clk);
        #(DRIVE_NS);
        rx_valid = 1'b1;
        rx_first = 1'b1;
        rx_data  = chip_mem[0];
        tag_slot = 0;
        tag_chip = 0;
        @(posedge clk);
        #(DRIVE_NS);
        rx_valid = 1'b0;
        rx_first = 1'b0;
      end
    join
    if (err || aborted)
      fail("STATUS read with rx_first during it ended with apb_pslverr");
    if (last_first_cycle != access_setup_cycle + longint'(offset))
      fail($sformatf("bench error: rx_first meant for edge %0d was accepted at edge %0d", access_setup_cycle + offset, last_first_cycle));
    check_status(value);
  endtask

  // at least margin from every clk and pclk rising edge
  function automatic bit clear_of_edges(input real when, input real margin);
    real since_pclk;
    since_pclk = (when - PCLK_OFFSET_NS) - PCLK_NS * $floor((when - PCLK_OFFSET_NS) / PCLK_NS);
    return clk_phase(when) > margin && clk_phase(when) < core_period - margin
           && since_pclk > margin && since_pclk < PCLK_NS - margin;
  endfunction

  // STATUS read with its setup phase sampled offset clk edges after the core leaves reset
  task automatic read_after_release(input int offset, output logic [31:0] value, output bit err);
    real    start;
    real    rise;
    real    share [5];
    longint setup;
    bit     aborted;

    // access start, then a release between the clk edges two and one before leaving reset
    start = PCLK_OFFSET_NS + PCLK_NS * $ceil(($realtime + 500.0 - PCLK_OFFSET_NS) / PCLK_NS);
    while (!in_phase_window(start + 2.0 * PCLK_NS))
      start += PCLK_NS;
    setup = edge_at(start + 2.0 * PCLK_NS);
    share = '{0.5, 0.35, 0.65, 0.25, 0.75};
    rise  = -1.0;
    foreach (share[i])
      if (rise < 0.0 && clear_of_edges(edge_time(setup - offset - 2) + share[i] * core_period, 0.5)
          && clear_of_edges(edge_time(setup - offset - 2) + share[i] * core_period - RESET_NS, 0.5))
        rise = edge_time(setup - offset - 2) + share[i] * core_period;
    if (rise < 0.0 || rise + 0.1 > start)
      fail($sformatf("bench error: no release time for a setup phase %0d edges after it", offset));

    #(rise - RESET_NS - $realtime);
    pulse_resets(1, 0, RESET_NS);
    #(start + 0.1 - $realtime);
    apb_xfer(0, STATUS_ADDR, 32'h0, value, err, aborted);
    if (aborted)
      fail("bench error: access aborted");
    if (access_setup_cycle != setup || leave_cycle != setup - offset)
      fail($sformatf("bench error: setup phase at edge %0d and release at edge %0d, planned %0d and %0d",
                     access_setup_cycle, leave_cycle, setup, setup - offset));
    if (!err)
      check_status(value);
  endtask

  // ==========================================================================
  // Reset injection into an APB access
  // ==========================================================================

  // phase 0: setup, 1: wait state number wait_index, 2: cycle of apb_pready; landed: the phase hit
  task automatic inject_into_access(input int phase, input int wait_index, input bit late, input bit core, input bit apb,
                                    output int landed);
    do begin
      @(posedge pclk);
      #0.1;
    end while (apb_phase == 0 && !failed);
    landed = 0;
    if (phase >= 1) begin
      while (apb_phase != 2 && !failed) begin
        @(posedge pclk);
        #0.1;
      end
      if (phase == 1) begin
        for (int i = 0; i < wait_index && !apb_pready; i++) begin
          @(posedge pclk);
          #0.1;
        end
      end else begin
        while (!apb_pready && !failed) begin
          @(posedge pclk);
          #0.1;
        end
      end
      landed = apb_pready ? 2 : 1;
    end
    if (late)
      #(pick_ns(PCLK_NS / 2.0 + 0.5, PCLK_NS - 2.5));
    else
      #(pick_ns(DRIVE_NS + 0.5, PCLK_NS / 2.0 - 1.5));
    pulse_resets(core, apb, RESET_NS);
  endtask

  function automatic string phase_name(input int phase, input int wait_index);
    if (phase == 0)
      return "setup";
    if (phase == 1)
      return $sformatf("wait state %0d", wait_index);
    return "apb_pready cycle";
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    real         busy_start;
    real         busy_end;
    real         idle_start;
    real         idle_end;
    longint      idle_cycle;
    logic [31:0] value;
    stage = "workload";
    load_case("workload");
    ready_mode = READY_HIGH;
    real_index = 0;
    run_slots(0, slot_count - 1, PACE_FAST, PACE_REAL);
    wait_drain();
    busy_start = complete_times[0];
    busy_end   = last_symbol_time;

    // idle window, with one STATUS read inside it
    stage = "idle window";
    wait_cycles(200);
    idle_start = $realtime;
    idle_cycle = cycle;
    fork
      #21000.0;
      begin
        #1000.0;
        apb_read_value(STATUS_ADDR, value);
        if (value[4])
          fail("STATUS.CLOCK 1 in the idle window");
      end
    join
    idle_end = $realtime;
    if (in_flight != 0 || open)
      fail("a timeslot in flight during the idle window");
    if (last_activity >= idle_cycle)
      fail($sformatf("port activity at clk edge %0d, inside the idle window", last_activity));

    report($sformatf("FIGURE slot_cycles %0d", slot_latency_max));
    report($sformatf("FIGURE busy_start_ns %0d", longint'($floor(busy_start))));
    report($sformatf("FIGURE busy_end_ns %0d", longint'($ceil(busy_end))));
    report($sformatf("FIGURE idle_start_ns %0d", longint'($ceil(idle_start))));
    report($sformatf("FIGURE idle_end_ns %0d", longint'($floor(idle_end))));
    apb_check(STATUS_ADDR);
    if (slot_latency_max > SLOT_CYCLES_MAX)
      fail($sformatf("a timeslot took %0d cycles from chip 863 to its last soft symbol, limit %0d", slot_latency_max, SLOT_CYCLES_MAX));
  endtask

  task automatic test_slots(input string name, input int pace, input int ready, input int percent, input bit poll);
    stage         = name;
    ready_mode    = ready;
    ready_percent = percent;
    load_case(name);
    poll_stop = 0;
    fork
      begin
        run_slots(0, slot_count - 1, pace, pace);
        wait_drain();
        poll_stop = 1;
      end
      if (poll)
        status_poller(0);
    join
    ready_mode = READY_HIGH;
    check_all_registers();
  endtask

  task automatic test_single();
    load_case("single");
    regmap_checks();
    fill_registers_random();
    pulse_resets(1, 0, RESET_NS);
    wait_cycles(4);
    check_all_registers();
    stage = "single";
    run_slots(0, slot_count - 1, PACE_FAST, PACE_FAST);
    wait_drain();
    check_all_registers();
  endtask

  task automatic test_pivot();
    logic [31:0] value;
    stage = "pivot";
    load_case("pivot");
    for (int s = 0; s < slot_count; s++) begin
      apply_cfg(s);
      apb_write(STATUS_ADDR, 32'h1);
      apb_check(STATUS_ADDR);
      @(posedge clk);
      send_slot(s, PACE_FAST);
      wait_drain();
      apb_read_value(STATUS_ADDR, value);
      if (value[0] != slot_pivot[s])
        fail($sformatf("slot %0d: STATUS.PIVOT %b, expected %b", s, value[0], slot_pivot[s]));
      report($sformatf("INFO slot %0d: STATUS.PIVOT %b", s, value[0]));

      // W1C: 0 keeps the bit, 1 clears it
      apb_write(STATUS_ADDR, 32'h0);
      apb_check(STATUS_ADDR);
      apb_write(STATUS_ADDR, 32'h1);
      apb_check(STATUS_ADDR);
    end
  endtask

  task automatic test_framing();
    int extra;
    stage = "framing";
    load_case("small");
    extra = slot_count > 1 ? 1 : 0;
    apply_cfg(0);
    @(posedge clk);

    // late: chips before rx_first are dropped
    stage = "framing late";
    send_chips(0, 300, CHIPS - 1, 0, PACE_FAST);
    send_slot(0, PACE_FAST);

    // missing: after chip 863, chips without rx_first are dropped
    stage = "framing missing";
    send_chips(extra, 0, CHIPS - 1, 0, PACE_RANDOM);
    send_slot(0, PACE_RANDOM);
    wait_drain();
    apb_check(STATUS_ADDR);
    if (restarts != 0 || completions != 2)
      fail($sformatf("%0d restarts and %0d timeslots after the late and missing sequences, expected 0 and 2", restarts, completions));

    // early: restart mid-slot
    stage = "framing early";
    @(posedge clk);
    send_chips(0, 0, 499, 1, PACE_FAST);
    send_slot(0, PACE_FAST);
    wait_drain();
    apb_check(STATUS_ADDR);
    apb_write(STATUS_ADDR, 32'h2);
    apb_check(STATUS_ADDR);

    // rx_first in the cycle of chip 863, then right after a chip 0
    stage = "framing first at chip 863";
    @(posedge clk);
    send_chips(extra, 0, CHIPS - 2, 1, PACE_FAST);
    send_chips(0, 0, 0, 1, PACE_FAST);
    send_slot(0, PACE_FAST);
    wait_drain();
    apb_check(STATUS_ADDR);
    apb_write(STATUS_ADDR, 32'h2);
    apb_check(STATUS_ADDR);
    if (restarts != 3 || completions != 4)
      fail($sformatf("%0d restarts and %0d timeslots after the restart sequences, expected 3 and 4", restarts, completions));

    // remaining slots of the case
    stage = "framing remaining slots";
    if (slot_count > 1)
      run_slots(1, slot_count - 1, PACE_RANDOM, PACE_RANDOM);
    wait_drain();
  endtask

  // register checks right after a core reset: one access at once, then all registers
  task automatic after_core_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    value = $urandom();
    apb_xfer(1, THRESHOLD_ADDR, value, rdata, err, aborted);
    if (err)
      report("INFO first access after core reset ended with apb_pslverr");
    else
      report("INFO first access after core reset completed");
    check_all_registers();
    apb_write(THRESHOLD_ADDR, 32'h0);
  endtask

  // The core leaves reset on the second clk edge after rst_n rises, so a
  // setup phase sampled less than a clk period after the rise still starts
  // in reset.
  task automatic access_at_core_release();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    real         release_time;
    stage = "core reset: access at the release";
    do
      value = $urandom() & 32'hFFFF;
    while (value == 0);
    settle_off_edges();
    reset_fall_time = $realtime;
    reset_edges++;
    rst_n = 0;
    model_core_reset();
    #(RESET_NS);
    fork
      apb_xfer(1, LOADING_ADDR, value, rdata, err, aborted);
      begin
        wait (apb_phase == 1);
        #(PCLK_NS - pick_ns(1.5, 7.0));

        // clear of the clk edges
        if ($realtime - last_clk_rise < 0.3)
          #0.35;
        else if ($realtime - last_clk_rise > core_period - 0.3)
          #0.6;
        release_time = $realtime;
        reset_edges++;
        rst_n = 1;
      end
    join
    if (aborted)
      fail("bench error: access aborted");
    if (!err)
      fail($sformatf("write with its setup phase sampled %0.3f ns after rst_n rose ended without apb_pslverr",
                     access_start_time + PCLK_NS - release_time));
    check_all_registers();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] rdata;
    logic [11:0] addr;
    bit          write;
    bit          err;
    bit          aborted;
    int          waits;
    int          phase;
    int          landed;
    longint      latency;
    longint      cut_cycle;
    longint      accepted;
    int          half;

    stage = "core reset: reference slot";
    load_case("small");
    apply_cfg(0);
    measure_slot0();
    latency = slot_latency_last;

    // reset in the setup phase, every wait state and the apb_pready cycle of a write and of a read
    fill_registers_random();
    waits = int'(longest_access) - 2;
    for (int operation = 0; operation < 2; operation++) begin
      for (int step = 0; step <= waits + 1; step++) begin
        write      = operation == 0;
        phase      = step == 0 ? 0 : (step <= waits ? 1 : 2);
        addr       = write ? LOADING_ADDR : CODES_ADDR;
        old        = expected_value(int'(addr[11:2]));
        stage      = $sformatf("core reset in the %s of a %s", phase_name(phase, step - 1), operation_name(write));
        do
          value = $urandom() & reg_mask(int'(addr[11:2]));
        while (value == old || value == 0);
        fork
          apb_xfer(write, addr, value, rdata, err, aborted);
          inject_into_access(phase, step - 1, !write, 1, 0, landed);
        join
        if (aborted)
          fail("bench error: access aborted");
        if (landed < 2 && !err && reset_fall_time < access_end_time - 4.0 * PCLK_NS)
          fail($sformatf("%s of %h cut by a core reset in the %s ended without apb_pslverr (setup edge %0.3f ns, rst_n fell %0.3f ns, completion edge %0.3f ns)",
                         operation_name(write), addr, phase_name(landed, step - 1), access_start_time, reset_fall_time, access_end_time));
        if (!write && !err && rdata != old)
          fail($sformatf("read cut by a core reset returned %h, expected %h", rdata, old));
        if (err)
          report($sformatf("INFO %s with core reset in the %s ended with apb_pslverr", operation_name(write), phase_name(landed, step - 1)));
        else
          report($sformatf("INFO %s with core reset in the %s ended without error", operation_name(write), phase_name(landed, step - 1)));
        after_core_reset();
        apb_write(LOADING_ADDR, $urandom());
        apb_write(CODES_ADDR, $urandom());
      end
    end

    // access that starts while the core is in reset
    stage = "core reset: access during reset";
    fork
      pulse_resets(1, 0, RESET_NS + pick_ns(0.0, 40.0));
      begin
        #10.0;
        apb_xfer(1, LOADING_ADDR, 32'h1234, rdata, err, aborted);
        if (!err)
          fail("access started during core reset ended without apb_pslverr");
      end
    join
    check_all_registers();

    // access whose setup phase is sampled right after rst_n rises
    access_at_core_release();

    // mid-slot, with rx_valid held high through and after the reset
    stage = "core reset: mid-slot";
    apply_cfg(0);
    half     = pick(200, 600);
    accepted = chips_accepted;
    fork
      begin
        @(posedge clk);
        send_slot(0, PACE_FAST);
      end
      begin
        while (chips_accepted < accepted + half)
          @(posedge clk);
        pulse_resets(1, 0, RESET_NS);
        after_core_reset();
        apply_cfg(0);
      end
    join
    if (completions != 1)
      fail("a timeslot was completed from chips cut by a core reset");
    @(posedge clk);
    send_slot(0, PACE_FAST);
    wait_drain();

    // mid-solve, with a second timeslot queued
    stage = "core reset: mid-solve";
    @(posedge clk);
    send_slot(0, PACE_FAST);
    cut_cycle = cycle;
    send_slot(0, PACE_FAST);
    while (cycle < cut_cycle + latency / 2)
      @(posedge clk);
    if (in_flight != 2)
      fail($sformatf("%0d timeslots outstanding at the mid-solve reset, expected 2", in_flight));
    pulse_resets(1, 0, RESET_NS);
    after_core_reset();
    stage = "core reset: quiet after mid-solve";
    wait_cycles(latency + 1000);
    apply_cfg(0);
    @(posedge clk);
    send_slot(0, PACE_FAST);
    wait_drain();

    // output under backpressure
    stage = "core reset: output backpressure";
    @(posedge clk);
    send_slot(0, PACE_FAST);
    while (in_flight != 0 && sym_pos < sym_size[0] / 2)
      @(posedge clk);
    ready_mode = READY_LOW;
    wait_cycles(3);
    while (!sym_valid)
      @(posedge clk);
    wait_cycles(3);
    pulse_resets(1, 0, RESET_NS);
    ready_mode = READY_HIGH;
    after_core_reset();
    stage = "core reset: quiet after output";
    wait_cycles(latency + 1000);

    // full case after the resets
    stage = "core reset: full case";
    run_slots(0, slot_count - 1, PACE_FAST, PACE_FAST);
    wait_drain();
    check_all_registers();
  endtask

  // presetn pulses at random times while traffic runs
  task automatic apb_reset_pulser();
    while (!pulse_stop && !failed) begin
      #(pick_ns(2000.0, 9000.0));
      if (!pulse_stop)
        pulse_resets(0, 1, RESET_NS + pick_ns(0.0, 30.0));
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] other;
    logic [31:0] saved;
    logic [31:0] rdata;
    bit          write;
    bit          err;
    bit          aborted;
    int          waits;
    int          phase;
    int          landed;
    int          completed;

    stage = "APB reset";
    load_case("small");
    ready_mode = READY_RANDOM;
    ready_percent  = 70;
    apply_cfg(0);
    completed = completions;
    fork
      begin
        @(posedge clk);
        send_slot(0, PACE_FAST);
      end
      begin
        // per-slot LOADING is free to change once chip 863 has been copied
        while (completions == completed)
          @(posedge pclk);
        saved = shadow[4];
        waits = int'(longest_access) - 2;
        for (int operation = 0; operation < 2; operation++) begin
          for (int step = 0; step <= waits + 1; step++) begin
            write = operation == 0;
            phase = step == 0 ? 0 : (step <= waits ? 1 : 2);
            stage = $sformatf("APB reset in the %s of a %s", phase_name(phase, step - 1), operation_name(write));
            old   = shadow[4];
            do
              value = $urandom() & 32'hFFFF;
            while (value == old);
            fork
              apb_xfer(write, write ? LOADING_ADDR : CODES_ADDR, value, rdata, err, aborted);
              inject_into_access(phase, step - 1, !write, 0, 1, landed);
            join
            if (!aborted)
              fail("access was not abandoned by the APB reset");

            // first access after the release: the abandoned write is in or out
            apb_xfer(0, LOADING_ADDR, 32'h0, rdata, err, aborted);
            if (err || aborted)
              fail("first access after the APB reset failed");
            if (rdata != old && !(write && rdata == value))
              fail($sformatf("LOADING %h after an abandoned write of %h, expected %h", rdata, value, old));
            shadow[4]      = rdata;
            abandoned_valid[4] = 0;

            // never performed twice
            if (write) begin
              do
                other = $urandom() & 32'hFFFF;
              while (other == old || other == value);
              apb_write(LOADING_ADDR, other);
              apb_check(LOADING_ADDR);
              repeat (100)
                @(posedge pclk);
              apb_check(LOADING_ADDR);
            end
            apb_check(CONTROL_ADDR);
            apb_check(CODES_ADDR);
          end
        end
        apb_write(LOADING_ADDR, saved);
      end
    join
    wait_drain();
    apb_check(STATUS_ADDR);

    // remaining slots with presetn pulses at random times
    stage = "APB reset: traffic with pulses";
    pulse_stop = 0;
    poll_stop  = 0;
    fork
      begin
        if (slot_count > 1)
          run_slots(1, slot_count - 1, PACE_RANDOM, PACE_RANDOM);
        else begin
          @(posedge clk);
          send_slot(0, PACE_RANDOM);
        end
        wait_drain();
        pulse_stop = 1;
        poll_stop  = 1;
      end
      apb_reset_pulser();
      status_poller(0);
    join
    ready_mode = READY_HIGH;
    check_all_registers();
  endtask

  task automatic both_resets_round(input int round_seed);
    longint latency;
    longint delay;
    bit     traffic_done;

    stage = $sformatf("both resets, seed %0d: reference slot", round_seed);
    load_case("small");
    ready_mode = READY_RANDOM;
    ready_percent  = 60;
    apply_cfg(0);
    measure_slot0();
    latency = slot_latency_last;

    // traffic, STATUS reads and the reset at a random time
    stage = $sformatf("both resets, seed %0d: traffic", round_seed);
    delay        = longint'(pick(0, 2 * CHIPS + int'(latency) * 3 / 2));
    traffic_done = 0;
    poll_stop    = 0;
    report($sformatf("INFO both resets %0d cycles into the traffic", delay));
    fork
      begin
        @(posedge clk);
        send_slot(0, PACE_RANDOM);
        send_slot(0, PACE_RANDOM);
        traffic_done = 1;
      end
    join_none
    fork
      status_poller(1);
      begin
        wait_cycles(delay);
        pulse_resets(1, 1, RESET_NS);
        poll_stop = 1;
      end
    join

    // reset values, then silence from the lost timeslots
    stage = $sformatf("both resets, seed %0d: after", round_seed);
    ready_mode = READY_HIGH;
    check_all_registers();
    wait_cycles(latency + 1000);
    apply_cfg(0);
    while (!traffic_done)
      @(posedge clk);
    @(posedge clk);
    send_slot(0, PACE_FAST);
    wait_drain();
    check_all_registers();
  endtask

  // rounds for the seed given and the next one
  task automatic test_both_resets();
    for (int round = 0; round < 2 && !failed; round++) begin
      void'($urandom(seed + round));
      report($sformatf("INFO both resets, seed %0d", seed + round));
      both_resets_round(seed + round);
    end
  endtask

  // rx_first at edge target, on either side of the core clock stop
  task automatic wake_slot(input int s, input longint target);
    logic [31:0] value;
    send_slot_at(s, target);
    apb_read_value(STATUS_ADDR, value);
    if (!value[4])
      fail("STATUS.CLOCK 0 while a timeslot is processed");
    wait_drain();
  endtask

  // STATUS read during which the held last soft symbol of slot s is released
  task automatic read_at_last_symbol(input int s, input int hold_edges, output logic [31:0] value);
    hold_last = 1;
    @(posedge clk);
    send_slot(s, PACE_FAST);
    while (!(in_flight == 1 && sym_pos == sym_size[s] - 1) && !failed)
      @(posedge clk);
    fork
      apb_read_value(STATUS_ADDR, value);
      begin
        wait (apb_phase == 2);
        repeat (hold_edges)
          @(posedge clk);
        #(DRIVE_NS);
        hold_last = 0;
      end
    join
    wait_drain();
  endtask

  task automatic test_wake();
    logic [31:0] value;
    longint      target;
    bit          streaming;
    int          ones;

    stage = "wake: first timeslot";
    load_case("single");
    apply_cfg(0);
    @(posedge clk);
    send_slot(0, PACE_FAST);
    wait_drain();

    // port view: STATUS polled from the last soft symbol on
    stage = "wake: rx_first after STATUS.CLOCK reads 0";
    wait_clock_stopped();
    @(posedge clk);
    wake_slot(1, cycle + 1);

    // chips ahead of rx_first start nothing
    stage = "wake: chips ahead of rx_first";
    wait_clock_stopped();
    wait_quiet(QUIET_CYCLES + STOP_LAG + 1);
    streaming = 1;
    fork
      begin
        @(posedge clk);
        send_chips(0, 300, 499, 0, PACE_FAST);
        streaming = 0;
      end
      begin
        wait_cycles(20);
        apb_read_value(STATUS_ADDR, value);
        if (!streaming)
          fail("bench error: the STATUS read outlasted the chips");
        if (value[4])
          fail($sformatf("STATUS %h while chips ahead of rx_first are dropped", value));
      end
    join

    // rx_first while rx_ready is low starts nothing
    stage = "wake: rx_first with rx_ready low";
    apb_write(CONTROL_ADDR, 32'h0);
    @(posedge clk);
    #(DRIVE_NS);
    rx_valid = 1'b1;
    rx_first = 1'b1;
    fork
      begin
        wait_cycles(200);
        #(DRIVE_NS);
        rx_valid = 1'b0;
        rx_first = 1'b0;
      end
      begin
        wait_cycles(20);
        apb_read_value(STATUS_ADDR, value);
        if (value[4])
          fail($sformatf("STATUS %h while rx_first is held with rx_ready low", value));
      end
    join
    apb_read_value(STATUS_ADDR, value);
    if (value[4])
      fail($sformatf("STATUS %h after rx_first was held with rx_ready low", value));
    apb_write(CONTROL_ADDR, 32'h1);
    @(posedge clk);
    wake_slot(0, cycle + 1);

    // The stop falls 17 to 17 + STOP_LAG edges after the last soft symbol,
    // so rx_first is offered at every edge from before to after that span.
    for (longint distance = QUIET_CYCLES - 1; distance <= QUIET_CYCLES + STOP_LAG + 3; distance++) begin
      stage  = $sformatf("wake: rx_first %0d clk edges after the last soft symbol", distance);
      target = last_activity + distance;
      wake_slot(int'(distance & 1), target);
    end

    stage = "wake: stop after the last timeslot";
    wait_quiet(QUIET_CYCLES + STOP_LAG + 1);
    apb_read_value(STATUS_ADDR, value);
    if (value[4])
      fail($sformatf("STATUS.CLOCK 1 %0d quiet cycles after the last soft symbol", quiet));

    // STATUS.CLOCK 1 in reads that end before the stop, 0 in reads that start after it
    ones = 0;
    for (int hold_edges = 0; hold_edges < 4 && !failed; hold_edges++) begin
      stage = $sformatf("wake: STATUS read with the last soft symbol released %0d clk edges into it", hold_edges);
      read_at_last_symbol(hold_edges & 1, hold_edges, value);
      if (access_quiet_early > 0 && access_quiet_early <= QUIET_CYCLES) begin
        ones++;
        report($sformatf("INFO STATUS.CLOCK %b in a read that ended %0d clk edges after the last soft symbol",
                         value[4], access_quiet_max));
      end
      stage = $sformatf("wake: STATUS read %0d clk edges after the last soft symbol", QUIET_CYCLES + STOP_LAG + 1 + hold_edges);
      wait_quiet(QUIET_CYCLES + STOP_LAG + 1 + hold_edges);
      apb_read_value(STATUS_ADDR, value);
      if (value[4])
        fail($sformatf("STATUS.CLOCK 1 in a read that started %0d clk edges after the last soft symbol", access_quiet_min));
    end
    if (ones == 0)
      fail("bench error: no STATUS read ended between the last soft symbol and the stop");
  endtask

  // SCALE written over a wrong value, or read, with rx_first of slot 2
  // offered delay clk edges into the access; after_end when that edge
  // came after apb_pready.
  task automatic scale_at_wake(input bit write, input int delay, input logic [31:0] wrong_scale,
                               input logic [31:0] right_scale, output bit after_end);
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    longint      wake_edge;
    stage = $sformatf("APB idle: %s with rx_first %0d clk edges into the access", operation_name(write), delay);
    if (write)
      apb_write(SCALE_ADDR, wrong_scale);
    wait_quiet(QUIET_CYCLES + STOP_LAG + 2);
    fork
      apb_xfer(write, SCALE_ADDR, right_scale, rdata, err, aborted);
      begin
        wait (apb_phase != 0);
        @(posedge clk);
        repeat (delay)
          @(posedge clk);
        wake_edge = cycle + 1;
        send_slot_at(2, wake_edge);
      end
    join
    if (err || aborted)
      fail($sformatf("%s of SCALE at the wake ended with apb_pslverr %b, abandoned %b", operation_name(write), err, aborted));
    if (!write && rdata != right_scale)
      fail($sformatf("read of SCALE at the wake returned %h, expected %h", rdata, right_scale));
    if (delay == 0 && wake_edge > access_setup_cycle)
      fail("bench error: rx_first at delay 0 came after the setup phase");
    after_end = wake_edge > access_end_cycle;
    wait_drain();
    apb_check(SCALE_ADDR);
  endtask

  task automatic test_apb_idle();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] wrong_scale;
    logic [31:0] right_scale;
    logic [43:0] entry;
    logic [11:0] addresses [4];
    int          delay;
    int          swept [2];
    bit          after_end;

    stage = "APB idle: first timeslot";
    load_case("single");
    if (slot_count < 3)
      fail("case single needs three slots");
    apply_cfg(0);
    @(posedge clk);
    send_slot(0, PACE_FAST);
    wait_drain();

    // writes and reads while stopped, which leave the core clock stopped
    stage = "APB idle: accesses while stopped";
    wait_clock_stopped();
    addresses[0] = LOADING_ADDR;
    addresses[1] = THRESHOLD_ADDR;
    addresses[2] = OWN_CODE15_ADDR;
    addresses[3] = INT_CODE7_ADDR;
    foreach (addresses[i]) begin
      apb_write(addresses[i], $urandom());
      apb_check(addresses[i]);
    end
    expected = {16'h0, 8'(slots_done), 6'h0, restart_expected, pivot_expected};
    apb_read_value(STATUS_ADDR, value);
    if (value !== expected)
      fail($sformatf("STATUS %h after APB accesses while stopped, expected %h", value, expected));

    // per-slot configuration of slot 2 written while stopped
    stage = "APB idle: configuration written while stopped";
    wrong_scale = shadow[3];
    right_scale = wrong_scale;
    for (int i = 0; i < cfg_size[2]; i++) begin
      entry = cfg_mem[cfg_start[2] + i];
      if (entry[43:32] == SCALE_ADDR)
        right_scale = entry[31:0];
    end
    if (right_scale == wrong_scale)
      fail("bench error: slot 2 of case single needs a SCALE of its own");
    apb_write(OWN_CODE15_ADDR, 32'h0);
    apb_write(INT_CODE7_ADDR, 32'h0);
    apply_cfg(2);
    apb_read_value(STATUS_ADDR, value);
    if (value[4])
      fail($sformatf("STATUS %h after the configuration was written while stopped", value));
    @(posedge clk);
    send_slot(2, PACE_FAST);
    wait_drain();

    // SCALE written or read in the access during which rx_first wakes the
    // core clock, at every clk edge from before the setup phase to after
    // apb_pready, so one of them meets the core-side transfer.
    for (int kind = 0; kind < 2; kind++) begin
      after_end = 0;
      for (delay = 0; !after_end && !failed; delay++) begin
        if (delay == 40)
          fail("bench error: rx_first 40 clk edges into the access still came before apb_pready");
        scale_at_wake(kind == 0, delay, wrong_scale, right_scale, after_end);
      end
      swept[kind] = delay;
    end
    report($sformatf("INFO SCALE writes with rx_first at %0d successive clk edges of the access, reads at %0d",
                     swept[0], swept[1]));
    check_all_registers();
  endtask

  task automatic test_idle_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    bit          seen;
    int          read_edge;
    int          fall_edge;

    stage = "idle reset: first timeslot";
    load_case("single");
    apply_cfg(0);
    @(posedge clk);
    send_slot(0, PACE_FAST);
    wait_drain();

    // core reset while stopped, then the clock stops again and a timeslot runs
    stage = "idle reset: core reset while stopped";
    wait_clock_stopped();
    pulse_resets(1, 0, RESET_NS);
    after_core_reset();
    wait_clock_stopped();
    apply_cfg(0);
    wait_clock_stopped();
    @(posedge clk);
    send_slot(1, PACE_FAST);
    wait_drain();

    // STATUS read performed before the core clock first stops after a reset
    stage = "idle reset: STATUS reset value";
    seen = 0;
    for (int attempt = 0; attempt < 16 && !seen && !failed; attempt++) begin
      wait_clock_stopped();
      #(pick_ns(0.0, PCLK_NS));
      pulse_resets(1, 0, RESET_NS);
      repeat (attempt % 8)
        @(posedge pclk);
      apb_xfer(0, STATUS_ADDR, 32'h0, rdata, err, aborted);
      if (!err && !aborted) begin
        check_status(rdata);
        if (access_quiet_early <= QUIET_CYCLES) begin
          seen = 1;
          report($sformatf("INFO STATUS %h read in an access that ended %0d edges after the core left reset",
                           rdata, access_quiet_max));
          if (rdata !== STATUS_RESET)
            fail($sformatf("STATUS %h read %0d edges after the core left reset, expected the reset value %h",
                           rdata, access_quiet_max, STATUS_RESET));
        end
      end
    end
    if (!seen)
      fail("bench error: no STATUS read ended before the clock stopped after a core reset");

    // STATUS.CLOCK rises at the edge of rx_first, which places the core-side
    // read within the access, and then falls 17 edges after a core reset.
    stage = "idle reset: core-side read edge";
    wait_cycles(4);
    apb_write(CONTROL_ADDR, 32'h1);
    read_edge = 0;
    for (int offset = 1; offset <= 24 && read_edge == 0 && !failed; offset++) begin
      wait_quiet(QUIET_CYCLES + STOP_LAG + 1);
      read_with_first(offset, value);
      if (!value[4])
        read_edge = offset;
      pulse_resets(1, 0, RESET_NS);
      wait_cycles(4);
      apb_write(CONTROL_ADDR, 32'h1);
    end
    if (read_edge == 0)
      fail("bench error: STATUS.CLOCK read 1 with rx_first 24 clk edges after the setup phase");

    // The read sees rx_first accepted read_edge - 1 edges after its setup
    // phase, so it sees the stop after the 17th edge from the release once
    // the setup phase comes 18 - read_edge edges after the release.
    stage     = "idle reset: stop edge after a core reset";
    fall_edge = int'(QUIET_CYCLES) + 2 - read_edge;
    for (int offset = fall_edge - 2; offset <= fall_edge + 2 && !failed; offset++) begin
      read_after_release(offset, value, err);
      if (err && offset >= fall_edge - 1)
        fail($sformatf("bench error: STATUS read %0d clk edges after the core left reset ended with apb_pslverr", offset));
      if (!err && value[4] && offset >= fall_edge)
        fail($sformatf("STATUS.CLOCK 1 with the setup phase %0d clk edges after the core left reset, so the clock ran past the 17th edge",
                       offset));
      if (!err && !value[4] && offset < fall_edge)
        fail($sformatf("STATUS.CLOCK 0 with the setup phase %0d clk edges after the core left reset, so the clock stopped before the 17th edge",
                       offset));
    end
    report($sformatf("INFO core-side read %0d clk edges after the setup phase; STATUS.CLOCK 0 from setup phases %0d edges after the core left reset",
                     read_edge, fall_edge));
    check_all_registers();

    // APB reset while stopped leaves the core clock stopped and the core working
    stage = "idle reset: APB reset while stopped";
    apply_cfg(0);
    wait_clock_stopped();
    pulse_resets(0, 1, RESET_NS);
    apb_read_value(STATUS_ADDR, value);
    if (value[4])
      fail("STATUS.CLOCK 1 after an APB reset while stopped");
    check_all_registers();
    apb_read_value(STATUS_ADDR, value);
    if (value[4])
      fail("STATUS.CLOCK 1 in register reads after an APB reset while stopped");
    @(posedge clk);
    send_slot(0, PACE_FAST);
    wait_drain();
  endtask

  // core resets while the substitution runs, then a timeslot that must match
  task automatic test_chain_reset();
    int     s;
    real    share [5];
    longint latency;
    longint lead;
    longint target;

    stage = "chain reset: reference slot";
    load_case("backtoback");
    s = slot_count - 1;
    for (int i = 0; i <= s; i++)
      apply_cfg(i);
    @(posedge clk);
    send_slot(s, PACE_FAST);
    wait_drain();
    latency = slot_latency_last;
    lead    = first_latency_last;

    // Substitution takes about the last 30% of the time from chip 863 to
    // the first soft symbol, forward before back, so resets at these shares
    // of that time cut the forward chains three times and the back chains twice.
    share = '{0.72, 0.76, 0.80, 0.89, 0.95};
    for (int i = 0; i < 5; i++) begin
      stage = $sformatf("chain reset: %s substitution, %0d%% of the way to the first soft symbol",
                        i < 3 ? "forward" : "back", int'(share[i] * 100.0));
      @(posedge clk);
      send_slot(s, PACE_FAST);
      target = completion_cycle + longint'(share[i] * real'(lead)) + longint'(pick(0, 10));
      while (cycle < target && !failed)
        @(posedge clk);
      if (in_flight != 1 || sym_pos != 0)
        fail("bench error: the timeslot had left the substitution before the reset");
      pulse_resets(1, 0, RESET_NS);
      after_core_reset();
      wait_cycles(latency + 1000);
      for (int j = 0; j <= s; j++)
        apply_cfg(j);
    end

    stage = "chain reset: timeslot after the resets";
    @(posedge clk);
    send_slot(s, PACE_FAST);
    wait_drain();
    check_all_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    rst_n       = 1'b1;
    presetn     = 1'b1;
    rx_valid    = 1'b0;
    rx_first    = 1'b0;
    rx_data     = 48'h0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h0;
    apb_pwdata  = 32'h0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 9'h0;
    tag_slot    = 0;
    tag_chip    = 0;
    armed       = 0;
    failed      = 0;
    stage       = "power-up";
    case_name   = "none";
    ready_mode  = READY_HIGH;
    ready_percent   = 100;
    apb_lock    = 0;
    apb_phase   = 0;
    apb_errors  = 0;
    apb_aborts  = 0;
    longest_access = 0;
    reset_edges    = 0;
    ready_early    = 0;
    hold_last      = 0;
    reset_edges_early = 0;
    poll_stop   = 0;
    pulse_stop  = 0;
    release_edges    = 0;
    leave_cycle      = 0;
    quiet            = 0;
    last_activity    = 0;
    access_quiet_min   = 0;
    access_quiet_max   = 0;
    access_quiet_early = 0;
    access_setup_cycle = -1;
    access_end_cycle   = 0;
    last_first_cycle   = -1;
    completions = 0;
    restarts    = 0;
    core_resets = 0;
    open_count  = 0;
    chips_accepted     = 0;
    chips_dropped      = 0;
    symbols_total      = 0;
    slot_latency_last  = 0;
    slot_latency_max   = 0;
    first_latency_last = 0;
    completion_cycle   = 0;
    last_progress      = 0;
    flight_events      = 0;
    restart_events     = 0;
    last_flight_cycle  = 0;
    last_restart_cycle = 0;
    real_index         = 0;
    cfg_count          = 0;
    last_clk_rise      = 0.0;
    last_pclk_rise     = 0.0;
    last_symbol_time   = 0.0;
    model_core_reset();
    core_resets = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    void'($urandom(seed));
    report($sformatf("INFO test %s, seed %0d", test_name, seed));

    // power-up: both resets
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #60.0;
    armed = 1;
    #60.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    reset_edges++;
    last_progress = cycle;

    case (test_name)
      "workload":    test_workload();
      "backtoback":  test_slots("backtoback", PACE_RANDOM, READY_RANDOM, 60, 1);
      "pivot":       test_pivot();
      "single":      test_single();
      "framing":     test_framing();
      "core_reset": begin
        test_core_reset();
        test_chain_reset();
      end
      "apb_reset":   test_apb_reset();
      "both_resets": test_both_resets();
      "neighbor":    test_slots("neighbor", PACE_FAST, READY_RANDOM, 80, 0);
      "midamble":    test_slots("midamble", PACE_FAST, READY_HIGH, 100, 0);
      "saturate":    test_slots("saturate", PACE_RANDOM, READY_RANDOM, 50, 1);
      "idle": begin
        test_wake();
        test_apb_idle();
        test_idle_reset();
      end
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing may follow
    stage = "end";
    wait_drain();
    ready_mode = READY_HIGH;
    wait_cycles(500);
    if (in_flight != 0 || pending_slot.size() != 0)
      fail("timeslots left without symbols");
    if (sym_valid)
      fail("sym_valid high with no timeslot outstanding");
    apb_check(STATUS_ADDR);
    report($sformatf("INFO %0d chips accepted (%0d dropped), %0d timeslots, %0d symbols, %0d restarts, %0d core resets, %0d APB errors, %0d abandoned accesses",
             chips_accepted, chips_dropped, completions, symbols_total, restarts, core_resets, apb_errors, apb_aborts));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
