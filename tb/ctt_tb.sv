// --------------------------------------------------------------------------
// ctt_tb.sv
// Self-checking top-level testbench of the tracker
// --------------------------------------------------------------------------
`timescale 1ns/1ps

module ctt_tb;

  // ========================================================================
  // Case sizes and bench constants
  // ========================================================================

  localparam int STREAM_MAX  = 131072;
  localparam int CTRL_MAX    = 8192;
  localparam int RING_MAX    = 4096;
  localparam int RSP_MAX     = 32768;
  localparam int CPL_MAX     = 32768;
  localparam int ABORT_MAX   = 8192;
  localparam int RACE_MAX    = 4096;
  localparam int PHASE_MAX   = 4096;
  localparam int BARRIER_MAX = 4096;
  localparam int HISTORY     = 64;

  localparam int DEP_WAIT        = 40;
  localparam int RESET_EDGES     = 4;
  localparam int READY_BOUND     = 160;
  localparam int QUIET_CYCLES    = 16;
  localparam int RING_RETURN_MAX = 400;
  localparam int ABORT_LATE_C    = 32;

  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS  = 1.37;

  localparam int OP_EVENT   = 1;
  localparam int OP_BARRIER = 2;
  localparam int OP_REPEAT  = 3;

  localparam int C_BARRIER     = 1;
  localparam int C_WAIT        = 2;
  localparam int C_DRAIN       = 3;
  localparam int C_CPL_READY   = 4;
  localparam int C_ABORT_READY = 5;
  localparam int C_RESET       = 6;
  localparam int C_WAIT_READY  = 7;
  localparam int C_MEASURE     = 8;
  localparam int C_FIGURES     = 9;
  localparam int C_WATCHDOG    = 10;
  localparam int C_EXPECT_ALTS = 11;
  localparam int C_TICK_SYNC   = 12;
  localparam int C_SHARE       = 13;
  localparam int C_RATE        = 14;
  localparam int C_LATENCY     = 15;

  localparam int R_FRAME      = 1;
  localparam int R_BARRIER    = 2;
  localparam int R_WAIT       = 3;
  localparam int R_WAIT_READY = 4;
  localparam int R_ALIGN      = 5;
  localparam int R_SWEEP      = 6;
  localparam int R_OUTCOMES   = 7;

  // ========================================================================
  // Design ports
  // ========================================================================

  logic          clk_core;
  logic          clk_ring;
  logic          rst_core_n;
  logic          rst_ring_n;
  logic          net_valid;
  logic [95:0]   net_data;
  logic          net_ready;
  logic          host_valid;
  logic [95:0]   host_data;
  logic          host_ready;
  logic          net_rsp_valid;
  logic [43:0]   net_rsp_data;
  logic          host_rsp_valid;
  logic [43:0]   host_rsp_data;
  logic          cpl_valid;
  logic [127:0]  cpl_data;
  logic          cpl_ready;
  logic          abort_valid;
  logic [31:0]   abort_data;
  logic          abort_ready;
  logic [7:0]    ring_in_data;
  logic          ring_in_frame;
  logic [7:0]    ring_out_data;
  logic          ring_out_frame;
  logic          scan_en;
  logic          scan_mode;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;

  ctt_top dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .net_valid      (net_valid),
    .net_data       (net_data),
    .net_ready      (net_ready),
    .host_valid     (host_valid),
    .host_data      (host_data),
    .host_ready     (host_ready),
    .net_rsp_valid  (net_rsp_valid),
    .net_rsp_data   (net_rsp_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_data  (host_rsp_data),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_ready      (cpl_ready),
    .abort_valid    (abort_valid),
    .abort_data     (abort_data),
    .abort_ready    (abort_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ========================================================================
  // Case memories
  // ========================================================================

  // Bits above 127 of a stream item and above 191 of a completion hold bits
  // 19:16 of its dependency or source, so older case files still load.
  logic [131:0] net_mem   [STREAM_MAX];
  logic [131:0] host_mem  [STREAM_MAX];
  logic [63:0]  ctrl_mem  [CTRL_MAX];
  logic [191:0] ring_mem  [RING_MAX];
  logic [127:0] rsp_mem   [RSP_MAX];
  logic [195:0] cpl_mem   [CPL_MAX];
  logic [127:0] abort_mem [ABORT_MAX];

  int net_acc  [STREAM_MAX];
  int host_acc [STREAM_MAX];

  bit rsp_done   [RSP_MAX];
  int rsp_left   [RSP_MAX];
  int rsp_group  [RSP_MAX];
  int rsp_next   [RSP_MAX];
  bit cpl_done   [CPL_MAX];
  int cpl_next   [CPL_MAX];
  bit abort_done [ABORT_MAX];

  int rsp_head  [12];
  int rsp_tail  [12];
  int cpl_head  [512];
  int cpl_tail  [512];
  int rsp_count;
  int cpl_count;
  int abort_count;
  int abort_first;

  int       mand_pending  [PHASE_MAX];
  logic [3:0] race_possible [RACE_MAX];
  logic [3:0] race_open     [RACE_MAX];
  logic [3:0] race_seen     [RACE_MAX];
  int       race_list_kind  [RSP_MAX];
  int       race_list_index [RSP_MAX];
  int       race_list_count;

  int bar_arrive [BARRIER_MAX];

  string test_name;
  string case_dir;
  int    seed;

  // ========================================================================
  // Run state
  // ========================================================================

  real period_ns;
  int  period_ps;
  int  cycle;
  int  ring_cycle;
  int  errors;
  bit  checks_on;
  bit  ring_checks_on;
  bit  finished;
  int  watchdog_cycles;
  int  resets_pending;
  bit  ring_reset_hit;
  bit  rx_done;
  bit  rx_expect;
  int  rx_count;
  int  max_errors;
  bit  verbose;
  bit  net_arrived;
  bit  host_arrived;
  int  drained_phase;

  bit  net_taken;
  bit  host_taken;
  int  net_idx;
  int  host_idx;
  int  net_base;
  int  host_base;
  int  net_repeat;
  int  host_repeat;
  int  net_group;
  int  host_group;
  int  net_group_end;
  int  host_group_end;
  int  net_last;
  int  host_last;
  bit  net_skip;
  bit  host_skip;
  bit  net_done;
  bit  host_done;
  bit  ring_done;

  bit  core_in_reset;
  int  core_reset_edges;
  real core_reset_time;
  bit  core_reset_cut;
  bit  awaiting_ready;
  int  release_cycles;
  int  core_resets;
  int  ready_worst;

  bit  ring_in_reset;
  int  ring_reset_edges;
  real ring_reset_time;
  int  ring_resets;

  bit          cpl_hold;
  logic [127:0] cpl_prev;
  int          cpl_first_cycle;
  bit          abort_hold;
  logic [31:0] abort_prev;

  int cpl_ready_mode;
  int cpl_ready_percent;
  int abort_ready_mode;
  int abort_ready_percent;
  logic [31:0] lfsr;

  bit measuring;
  int measure_start;
  int measure_events;
  int net_refused;
  int host_refused;
  int net_refused_max;
  int host_refused_max;
  int measure_idle;
  int measure_stall;

  bit sharing;
  int share_start;
  int share_net;
  int share_host;
  int share_net_run;
  int share_host_run;
  int share_net_run_max;
  int share_host_run_max;

  int latency_min;
  int latency_max;
  int latency_slice [4];
  int latency_samples;
  int sample_cycles [CPL_MAX];
  int sample_accept [CPL_MAX];
  int sample_phase  [CPL_MAX];
  int sample_item   [CPL_MAX];

  bit rating;
  int rate_start;
  int rate_net;
  int rate_host;
  int rate_net_idle;
  int rate_host_idle;

  int hist_accept [HISTORY];
  int hist_tick   [HISTORY];
  int hist_slot   [HISTORY];
  int hist_time   [HISTORY];
  int hist_period [HISTORY];
  bit hist_strict [HISTORY];
  int hist_slack  [HISTORY];
  int hist_count;

  int net_aborts [STREAM_MAX];
  int aborts_moved;
  int abort_ready_low;
  int abort_first_cycle;
  int late_allowance;
  int late_checked;
  int late_skipped;
  int late_ready_low;
  int late_excess_max;
  int early_margin_min;
  string late_worst;

  bit tick_watch;
  int tick_mark;
  int tick_start;

  bit started;
  int seen_rsp;
  int seen_cpl;
  int seen_abort;
  int seen_frames;
  int ring_rtt_max;

  // ========================================================================
  // Tasks and functions
  // ========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors > max_errors)
      return;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic int item_phase_rsp(int i);
    return int'(rsp_mem[i][126:112]);
  endfunction

  function automatic int item_race_rsp(int i);
    return int'(rsp_mem[i][111:100]);
  endfunction

  function automatic int item_source_cpl(int i);
    return int'({cpl_mem[i][195:192], cpl_mem[i][157:142]});
  endfunction

  function automatic int item_phase_cpl(int i);
    return int'(cpl_mem[i][190:176]);
  endfunction

  function automatic int item_race_cpl(int i);
    return int'(cpl_mem[i][175:164]);
  endfunction

  function automatic int item_phase_abort(int i);
    return int'(abort_mem[i][126:112]);
  endfunction

  function automatic int item_race_abort(int i);
    return int'(abort_mem[i][111:100]);
  endfunction

  // mask of the alternatives that an item belongs to; 0 for a mandatory item
  function automatic logic [3:0] item_mask(int kind, int i);
    case (kind)
      0: return rsp_mem[i][99:96];
      1: return cpl_mem[i][163:160];
      default: return abort_mem[i][99:96];
    endcase
  endfunction

  function automatic int item_race(int kind, int i);
    case (kind)
      0: return item_race_rsp(i);
      1: return item_race_cpl(i);
      default: return item_race_abort(i);
    endcase
  endfunction

  function automatic int item_phase(int kind, int i);
    case (kind)
      0: return item_phase_rsp(i);
      1: return item_phase_cpl(i);
      default: return item_phase_abort(i);
    endcase
  endfunction

  function automatic bit item_done(int kind, int i);
    case (kind)
      0: return rsp_done[i];
      1: return cpl_done[i];
      default: return abort_done[i];
    endcase
  endfunction

  function automatic void set_done(int kind, int i);
    case (kind)
      0: rsp_done[i] = 1'b1;
      1: cpl_done[i] = 1'b1;
      default: abort_done[i] = 1'b1;
    endcase
  endfunction

  // an item is taken by a matching output
  function automatic void take(int kind, int i);
    int race;
    if (kind == 0 && rsp_group[i] >= 0 && rsp_left[rsp_group[i]] > 1) begin
      rsp_done[i] = 1'b1;
      if (i + 1 >= RSP_MAX || rsp_group[i + 1] != rsp_group[i]) begin
        rsp_left[rsp_group[i]]--;
        for (int m = rsp_group[i]; m <= i; m++)
          rsp_done[m] = 1'b0;
        rsp_head[int'(rsp_mem[i][94]) * 6 + int'(rsp_mem[i][93:91])] = rsp_group[i];
      end
      return;
    end
    race = item_race(kind, i);
    set_done(kind, i);
    if (race == 0) begin
      mand_pending[item_phase(kind, i)]--;
    end else begin
      race_possible[race] &= item_mask(kind, i);
      race_seen[race] |= item_mask(kind, i);
      if (race_possible[race] == 4'd0)
        fail($sformatf("race %0d: outputs of no single allowed outcome", race));
    end
  endfunction

  // an optional item passed over by a later output of its sequence
  function automatic void pass_over(int kind, int i);
    int race;
    race = item_race(kind, i);
    set_done(kind, i);
    race_possible[race] &= ~item_mask(kind, i);
    if (race_possible[race] == 4'd0)
      fail($sformatf("race %0d: an output of every allowed outcome is missing", race));
  endfunction

  function automatic bit item_dead(int kind, int i);
    int race;
    race = item_race(kind, i);
    if (race == 0)
      return 1'b0;
    return (race_possible[race] & item_mask(kind, i)) == 4'd0;
  endfunction

  function automatic string status_name(int status);
    case (status)
      1: return "DUP_CAPSULE";
      2: return "DUP_COMPLETION";
      3: return "UNKNOWN";
      4: return "TABLE_FULL";
      5: return "RETRY_SEGMENT";
      6: return "RETRY_COMPLETION";
      7: return "INVALID";
      default: return "status?";
    endcase
  endfunction

  function automatic string rsp_text(logic [43:0] word);
    return $sformatf("%s queue %0d cid 0x%04h offset %0d", status_name(int'(word[43:41])),
                     word[40:32], word[31:16], word[15:0]);
  endfunction

  function automatic string cpl_text(logic [127:0] word);
    return $sformatf("queue %0d cid 0x%04h dw0 0x%08h sqhd 0x%04h status 0x%04h dw1 0x%08h phase %0d",
                     word[95:80], word[111:96], word[31:0], word[79:64], word[127:113],
                     word[63:32], word[112]);
  endfunction

  function automatic string abort_text(logic [31:0] word);
    return $sformatf("queue %0d cid 0x%04h cause %0d slot %0d", word[31:23], word[22:7],
                     word[6], word[5:0]);
  endfunction

  // ========================================================================
  // Loading
  // ========================================================================

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string path;
    string files [7];
    int    last;
    int    race;
    int    seq;

    files = '{"net.hex", "host.hex", "ctrl.hex", "ring.hex", "rsp.hex", "cpl.hex", "abort.hex"};
    foreach (files[f]) begin
      path = {case_dir, "/", files[f]};
      if (!file_present(path)) begin
        fail($sformatf("case file %s is missing", path));
        $finish;
      end
    end

    for (int i = 0; i < STREAM_MAX; i++) begin
      net_mem[i] = '0;
      host_mem[i] = '0;
      net_acc[i] = -1;
      host_acc[i] = -1;
    end
    for (int i = 0; i < CTRL_MAX; i++)
      ctrl_mem[i] = '0;
    for (int i = 0; i < RING_MAX; i++)
      ring_mem[i] = '0;
    for (int i = 0; i < RSP_MAX; i++) begin
      rsp_mem[i] = '0;
      rsp_done[i] = 1'b0;
      rsp_left[i] = 1;
      rsp_group[i] = -1;
      rsp_next[i] = -1;
    end
    for (int i = 0; i < CPL_MAX; i++) begin
      cpl_mem[i] = '0;
      cpl_done[i] = 1'b0;
      cpl_next[i] = -1;
    end
    for (int i = 0; i < ABORT_MAX; i++) begin
      abort_mem[i] = '0;
      abort_done[i] = 1'b0;
    end
    for (int i = 0; i < PHASE_MAX; i++)
      mand_pending[i] = 0;
    for (int i = 0; i < RACE_MAX; i++) begin
      race_possible[i] = 4'hF;
      race_open[i] = 4'h0;
      race_seen[i] = 4'h0;
    end
    for (int i = 0; i < BARRIER_MAX; i++)
      bar_arrive[i] = 0;

    $readmemh({case_dir, "/net.hex"}, net_mem);
    $readmemh({case_dir, "/host.hex"}, host_mem);
    $readmemh({case_dir, "/ctrl.hex"}, ctrl_mem);
    $readmemh({case_dir, "/ring.hex"}, ring_mem);
    $readmemh({case_dir, "/rsp.hex"}, rsp_mem);
    $readmemh({case_dir, "/cpl.hex"}, cpl_mem);
    $readmemh({case_dir, "/abort.hex"}, abort_mem);

    // a case always holds a control list that sets its watchdog first
    if (int'(ctrl_mem[0][63:56]) != C_WATCHDOG) begin
      fail({"control list of ", case_dir, " does not start with its watchdog"});
      $finish;
    end

    // response lists: per stream, one per slice, one of ingress retries and
    // the set of kind errors
    for (int s = 0; s < 12; s++) begin
      rsp_head[s] = -1;
      rsp_tail[s] = -1;
    end
    race_list_count = 0;
    rsp_count = 0;
    while (rsp_count < RSP_MAX && rsp_mem[rsp_count][127]) begin
      seq = int'(rsp_mem[rsp_count][94]) * 6 + int'(rsp_mem[rsp_count][93:91]);
      // repeated groups
      if (rsp_mem[rsp_count][74:56] != '0) begin
        rsp_left[rsp_count] = int'(rsp_mem[rsp_count][74:56]);
        for (int m = 0; m < int'(rsp_mem[rsp_count][55:44]) && rsp_count + m < RSP_MAX; m++)
          rsp_group[rsp_count + m] = rsp_count;
      end
      if (rsp_tail[seq] < 0)
        rsp_head[seq] = rsp_count;
      else
        rsp_next[rsp_tail[seq]] = rsp_count;
      rsp_tail[seq] = rsp_count;
      race = item_race_rsp(rsp_count);
      if (race == 0) begin
        mand_pending[item_phase_rsp(rsp_count)]++;
      end else begin
        race_open[race] |= rsp_mem[rsp_count][99:96];
        race_list_kind[race_list_count] = 0;
        race_list_index[race_list_count] = rsp_count;
        race_list_count++;
      end
      rsp_count++;
    end

    for (int q = 0; q < 512; q++) begin
      cpl_head[q] = -1;
      cpl_tail[q] = -1;
    end
    cpl_count = 0;
    while (cpl_count < CPL_MAX && cpl_mem[cpl_count][191]) begin
      seq = int'(cpl_mem[cpl_count][88:80]);
      if (cpl_tail[seq] < 0)
        cpl_head[seq] = cpl_count;
      else
        cpl_next[cpl_tail[seq]] = cpl_count;
      cpl_tail[seq] = cpl_count;
      race = item_race_cpl(cpl_count);
      if (race == 0) begin
        mand_pending[item_phase_cpl(cpl_count)]++;
      end else begin
        race_open[race] |= cpl_mem[cpl_count][163:160];
        race_list_kind[race_list_count] = 1;
        race_list_index[race_list_count] = cpl_count;
        race_list_count++;
      end
      cpl_count++;
    end

    abort_count = 0;
    while (abort_count < ABORT_MAX && abort_mem[abort_count][127]) begin
      race = item_race_abort(abort_count);
      if (race == 0) begin
        mand_pending[item_phase_abort(abort_count)]++;
      end else begin
        race_open[race] |= abort_mem[abort_count][99:96];
        race_list_kind[race_list_count] = 2;
        race_list_index[race_list_count] = abort_count;
        race_list_count++;
      end
      abort_count++;
    end
    abort_first = 0;

    for (int r = 0; r < RACE_MAX; r++)
      race_possible[r] = race_open[r];

    last = 0;
    while (last < STREAM_MAX && net_mem[last][127:124] != 4'd0)
      last++;
    $display("BENCH %s: %0d network items, %0d responses, %0d completions, %0d aborts, %0d races",
             test_name, last, rsp_count, cpl_count, abort_count, race_list_count);
  endtask

  // deliberate corruption of one expected word, to show that the checker
  // rejects it
  task automatic apply_corruption();
    int index;
    if ($value$plusargs("corrupt_cpl=%d", index)) begin
      cpl_mem[index][0] = ~cpl_mem[index][0];
      $display("BENCH %s: expected completion %0d altered on purpose", test_name, index);
    end
    if ($value$plusargs("corrupt_rsp=%d", index)) begin
      rsp_mem[index][16] = ~rsp_mem[index][16];
      $display("BENCH %s: expected response %0d altered on purpose", test_name, index);
    end
    if ($value$plusargs("corrupt_abort=%d", index)) begin
      abort_mem[index][6] = ~abort_mem[index][6];
      $display("BENCH %s: expected abort %0d altered on purpose", test_name, index);
    end
  endtask

  // ========================================================================
  // Clocks
  // ========================================================================

  initial begin
    clk_core = 1'b0;
    clk_ring = 1'b0;
    period_ns = 1.205;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
  end

  initial begin
    #0.001;
    forever begin
      #((period_ps / 2) / 1000.0);
      clk_core = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 1'b0;
    end
  end

  // ========================================================================
  // Resets
  // ========================================================================

  // 17 ns covers 14 core and 4 ring cycles at the nominal clocks; a slower
  // core clock needs its 14 cycles
  function automatic real min_reset_ns();
    real length;
    length = 17.0;
    if (14.0 * period_ps / 1000.0 + 0.05 > length)
      length = 14.0 * period_ps / 1000.0 + 0.05;
    return length;
  endfunction

  // kind bit 0 is the core reset and bit 1 the ring reset
  task automatic do_reset(int kind, real length_ns, real offset_ns);
    resets_pending++;
    #(offset_ns);
    if (length_ns <= 0.0)
      length_ns = min_reset_ns();
    if (verbose)
      $display("BENCH %s: cycle %0d reset %0d asserted for %0.3f ns", test_name, cycle, kind,
               length_ns);
    if (kind[0])
      rst_core_n = 1'b0;
    if (kind[1])
      rst_ring_n = 1'b0;
    #(length_ns);
    if (kind[0])
      rst_core_n = 1'b1;
    if (kind[1])
      rst_ring_n = 1'b1;
    resets_pending--;
  endtask

  always @(negedge rst_core_n) begin
    core_in_reset = 1'b1;
    core_reset_edges = 0;
    core_reset_time = $realtime;
    core_reset_cut = 1'b0;
    awaiting_ready = 1'b0;
    // a stream waiting at a barrier has nothing in the phase that is cut
    if (!net_arrived)
      net_skip = 1'b1;
    if (!host_arrived)
      host_skip = 1'b1;
    cpl_hold = 1'b0;
    abort_hold = 1'b0;
    hist_count = 0;
    if (started)
      core_resets++;
  end

  always @(posedge rst_core_n) begin
    core_in_reset = 1'b0;
    awaiting_ready = 1'b1;
    release_cycles = 0;
  end

  always @(negedge rst_ring_n) begin
    if (rx_expect && !rx_done)
      ring_reset_hit = 1'b1;
    rx_count = 0;
    ring_in_reset = 1'b1;
    ring_reset_edges = 0;
    ring_reset_time = $realtime;
    if (started)
      ring_resets++;
  end

  always @(posedge rst_ring_n) begin
    ring_in_reset = 1'b0;
  end

  // the outputs of a domain must be low from its fourth rising edge after
  // the reset was asserted; an edge at the moment of assertion is not counted
  always @(posedge clk_core)
    if (core_in_reset && $realtime > core_reset_time)
      core_reset_edges++;

  always @(posedge clk_ring)
    if (ring_in_reset && $realtime > ring_reset_time)
      ring_reset_edges++;

  function automatic int next_barrier(int stream, int from);
    int i;
    i = from;
    if (stream == 0) begin
      while (i < STREAM_MAX && int'(net_mem[i][127:124]) inside {OP_EVENT, OP_REPEAT})
        i++;
    end else begin
      while (i < STREAM_MAX && int'(host_mem[i][127:124]) inside {OP_EVENT, OP_REPEAT})
        i++;
    end
    return i;
  endfunction

  // outputs of the events cut by a core reset may be lost: those of the
  // events up to the next barrier of each stream
  function automatic void flush_lossy();
    int flushed;
    int net_bound;
    int host_bound;
    int bound;
    flushed = 0;
    net_bound = next_barrier(0, net_idx);
    host_bound = next_barrier(1, host_idx);
    for (int i = 0; i < rsp_count; i++) begin
      bound = rsp_mem[i][94] ? host_bound : net_bound;
      if (!rsp_done[i] && rsp_mem[i][95] && int'(rsp_mem[i][90:75]) < bound) begin
        if (item_race_rsp(i) == 0)
          mand_pending[item_phase_rsp(i)]--;
        rsp_done[i] = 1'b1;
        flushed++;
      end
    end
    for (int i = 0; i < cpl_count; i++)
      if (!cpl_done[i] && cpl_mem[i][159] && item_source_cpl(i) < net_bound) begin
        if (item_race_cpl(i) == 0)
          mand_pending[item_phase_cpl(i)]--;
        cpl_done[i] = 1'b1;
        flushed++;
      end
    for (int i = 0; i < abort_count; i++)
      if (!abort_done[i] && abort_mem[i][95] && int'(abort_mem[i][93:78]) < net_bound) begin
        if (item_race_abort(i) == 0)
          mand_pending[item_phase_abort(i)]--;
        abort_done[i] = 1'b1;
        flushed++;
      end
    if (flushed > 0 || verbose)
      $display("BENCH %s: core reset at cycle %0d drops %0d outputs still in flight", test_name,
             cycle, flushed);
  endfunction

  // ========================================================================
  // Output matching
  // ========================================================================

  function automatic int find_kind_rsp(int stream, logic [43:0] word);
    int i;
    i = rsp_head[stream * 6 + 5];
    while (i >= 0) begin
      if (!rsp_done[i] && !item_dead(0, i) && rsp_mem[i][43:0] == word)
        return i;
      i = rsp_next[i];
    end
    return -1;
  endfunction

  function automatic void match_rsp(int stream, logic [43:0] word);
    int cls;
    int seq;
    int i;
    int found;
    cls = (word[43:41] == 3'd6) ? 4 : int'(word[33:32]);
    seq = stream * 6 + cls;
    seen_rsp++;
    forever begin
      i = rsp_head[seq];
      while (i >= 0 && rsp_done[i])
        i = rsp_next[i];
      rsp_head[seq] = i;
      if (i < 0)
        break;
      if (item_dead(0, i)) begin
        rsp_done[i] = 1'b1;
        continue;
      end
      // a kind error may be answered by the ingress or the slice; of two
      // equal candidates the older event goes first
      found = find_kind_rsp(stream, word);
      if (rsp_mem[i][43:0] == word && (found < 0 || rsp_mem[i][90:75] <= rsp_mem[found][90:75])) begin
        take(0, i);
        return;
      end
      if (found >= 0) begin
        take(0, found);
        return;
      end
      if (item_race_rsp(i) != 0) begin
        pass_over(0, i);
        continue;
      end
      fail($sformatf("%s response %s, expected %s", (stream != 0) ? "host" : "network", rsp_text(word),
                     rsp_text(rsp_mem[i][43:0])));
      return;
    end
    found = find_kind_rsp(stream, word);
    if (found >= 0) begin
      take(0, found);
      return;
    end
    fail($sformatf("unexpected %s response %s", (stream != 0) ? "host" : "network", rsp_text(word)));
  endfunction

  function automatic void record_latency(int i, int first_cycle);
    int source;
    int latency;
    int slice_number;
    if (!cpl_mem[i][158])
      return;
    source = item_source_cpl(i);
    if (net_acc[source] < 0) begin
      fail($sformatf("latency sample %0d has no accepted completion", i));
      return;
    end
    latency = first_cycle - net_acc[source];
    slice_number = int'(cpl_mem[i][81:80]);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > latency_slice[slice_number])
      latency_slice[slice_number] = latency;
    if (latency_samples < CPL_MAX) begin
      sample_cycles[latency_samples] = latency;
      sample_accept[latency_samples] = net_acc[source];
      sample_phase[latency_samples] = net_acc[source] - net_base;
      sample_item[latency_samples] = i;
    end
    latency_samples++;
  endfunction

  function automatic void match_cpl(logic [127:0] word, int first_cycle);
    int queue;
    int i;
    seen_cpl++;
    if (word[95:89] != '0) begin
      fail($sformatf("completion entry with a queue beyond 511: %s", cpl_text(word)));
      return;
    end
    queue = int'(word[88:80]);
    forever begin
      i = cpl_head[queue];
      while (i >= 0 && cpl_done[i])
        i = cpl_next[i];
      cpl_head[queue] = i;
      if (i < 0)
        break;
      if (item_dead(1, i)) begin
        cpl_done[i] = 1'b1;
        continue;
      end
      if (cpl_mem[i][127:0] == word) begin
        take(1, i);
        record_latency(i, first_cycle);
        return;
      end
      if (item_race_cpl(i) != 0) begin
        pass_over(1, i);
        continue;
      end
      fail($sformatf("completion %s, expected %s", cpl_text(word), cpl_text(cpl_mem[i][127:0])));
      return;
    end
    fail($sformatf("unexpected completion %s", cpl_text(word)));
  endfunction

  // timing of an abort against its capsule and against earlier aborts
  function automatic void check_abort_time(int i, logic [31:0] word);
    int source;
    int timeout;
    int period;
    int slack;
    int elapsed;
    int tick;
    bit relaxed;
    bit strict;
    int margin;
    int da;
    int dk;
    int dt;
    int ds;
    int presented;
    int early;
    int between;
    int excess;
    source = int'(abort_mem[i][93:78]);
    timeout = int'(abort_mem[i][77:72]);
    period = int'(abort_mem[i][71:56]);
    slack = int'(abort_mem[i][55:40]);
    relaxed = abort_mem[i][94];
    strict = abort_mem[i][39];
    if (source == 32'hFFFF)
      return;
    if (net_acc[source] < 0) begin
      fail($sformatf("abort %s of a capsule that was never accepted", abort_text(word)));
      return;
    end
    elapsed = cycle - net_acc[source];
    presented = abort_first_cycle - net_acc[source];
    early = presented - (timeout - 1) * period;
    if (early < 0)
      fail($sformatf("abort %s presented %0d cycles after its capsule, before (%0d - 1) x %0d",
                     abort_text(word), presented, timeout, period));
    if (early < early_margin_min)
      early_margin_min = early;

    // latest time, while abort_ready stays high and the timer is known:
    // TIMEOUT x TICK_PERIOD, one cycle per abort sent meanwhile, and C
    if (abort_mem[i][38]) begin
      late_skipped++;
    end else if (abort_ready_low >= net_acc[source]) begin
      late_ready_low++;
    end else begin
      between = aborts_moved - 1 - net_aborts[source];
      excess = presented - timeout * period - between;
      late_checked++;
      if (verbose)
        $display("BENCH %s: abort %s presented %0d cycles after its capsule, %0d aborts between, %0d over %0d x %0d",
                 test_name, abort_text(word), presented, between, excess, timeout, period);
      if (excess > late_allowance)
        fail($sformatf("abort %s presented %0d cycles after its capsule, later than %0d x %0d + %0d aborts + %0d",
                       abort_text(word), presented, timeout, period, between, late_allowance));
      if (excess > late_excess_max) begin
        late_excess_max = excess;
        late_worst = $sformatf("abort %s of capsule %0d, %0d cycles at %0d x %0d with %0d aborts between",
                               abort_text(word), source, presented, timeout, period, between);
      end
    end
    if (!relaxed && elapsed > (timeout + 1) * period + 64 + slack)
      fail($sformatf("abort %s after %0d cycles, later than (%0d + 1) x %0d + %0d",
                     abort_text(word), elapsed, timeout, period, 64 + slack));
    // an abort whose timeout is not known exactly only keeps the lower bound
    if (relaxed)
      return;
    tick = (int'(word[5:0]) - timeout) & 63;
    for (int h = 0; h < hist_count && h < HISTORY; h++) begin
      if (hist_period[h] != period)
        continue;
      if (net_acc[source] >= hist_accept[h]) begin
        da = net_acc[source] - hist_accept[h];
        dk = (tick - hist_tick[h]) & 63;
      end else begin
        da = hist_accept[h] - net_acc[source];
        dk = (hist_tick[h] - tick) & 63;
      end
      if (da >= 24 * period)
        continue;
      // with a fixed delay from acceptance to arm, the arm ticks of two
      // capsules differ by the ticks between their acceptances, or one more
      margin = (strict && hist_strict[h]) ? 0 : 24;
      if (dk * period > da + period + margin)
        fail($sformatf("abort %s: arm tick moved %0d ticks in %0d cycles", abort_text(word), dk,
                       da));
      if (dk * period + period + margin <= da)
        fail($sformatf("abort %s: arm tick moved only %0d ticks in %0d cycles", abort_text(word),
                       dk, da));
      // aborts of later slots leave later, one period per slot
      dt = cycle - hist_time[h];
      ds = (int'(word[5:0]) - hist_slot[h]) & 63;
      if (ds < 32 && dt + period + 64 + slack + hist_slack[h] < ds * period)
        fail($sformatf("abort %s: slot %0d ahead of slot %0d after only %0d cycles",
                       abort_text(word), word[5:0], hist_slot[h], dt));
    end
    hist_accept[hist_count % HISTORY] = net_acc[source];
    hist_tick[hist_count % HISTORY] = tick;
    hist_slot[hist_count % HISTORY] = int'(word[5:0]);
    hist_time[hist_count % HISTORY] = cycle;
    hist_period[hist_count % HISTORY] = period;
    hist_strict[hist_count % HISTORY] = strict;
    hist_slack[hist_count % HISTORY] = slack;
    hist_count++;
  endfunction

  function automatic void match_abort(logic [31:0] word);
    seen_abort++;
    while (abort_first < abort_count && abort_done[abort_first])
      abort_first++;
    for (int i = abort_first; i < abort_count; i++) begin
      if (abort_done[i] || item_dead(2, i))
        continue;
      if (abort_mem[i][31:6] == word[31:6]) begin
        if (verbose)
          $display("BENCH %s: cycle %0d abort %s of capsule %0d accepted at %0d", test_name,
                   cycle, abort_text(word), abort_mem[i][93:78],
                   net_acc[int'(abort_mem[i][93:78])]);
        take(2, i);
        check_abort_time(i, word);
        return;
      end
    end
    fail($sformatf("unexpected abort %s", abort_text(word)));
  endfunction

  // ========================================================================
  // Drain: every output of the phases up to p has been seen
  // ========================================================================

  logic [3:0] race_missing [RACE_MAX];

  function automatic bit drain_ready(int p, bit settle);
    int kind;
    int i;
    int race;
    for (int ph = 0; ph <= p && ph < PHASE_MAX; ph++)
      if (mand_pending[ph] != 0)
        return 1'b0;
    for (int j = 0; j < race_list_count; j++)
      race_missing[item_race(race_list_kind[j], race_list_index[j])] = 4'h0;
    for (int j = 0; j < race_list_count; j++) begin
      kind = race_list_kind[j];
      i = race_list_index[j];
      if (item_phase(kind, i) > p || item_done(kind, i))
        continue;
      race = item_race(kind, i);
      race_missing[race] |= item_mask(kind, i);
    end
    for (int j = 0; j < race_list_count; j++) begin
      kind = race_list_kind[j];
      i = race_list_index[j];
      if (item_phase(kind, i) > p)
        continue;
      race = item_race(kind, i);
      if ((race_possible[race] & ~race_missing[race]) == 4'h0)
        return 1'b0;
    end
    if (settle) begin
      for (int j = 0; j < race_list_count; j++) begin
        kind = race_list_kind[j];
        i = race_list_index[j];
        if (item_phase(kind, i) > p)
          continue;
        race = item_race(kind, i);
        race_possible[race] &= ~race_missing[race];
      end
      for (int j = 0; j < race_list_count; j++) begin
        kind = race_list_kind[j];
        i = race_list_index[j];
        if (item_phase(kind, i) <= p && !item_done(kind, i))
          set_done(kind, i);
      end
    end
    return 1'b1;
  endfunction

  function automatic string pending_text(int p);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < rsp_count && shown < 4; i++)
      if (!rsp_done[i] && item_phase_rsp(i) <= p && item_race_rsp(i) == 0) begin
        text = {text, $sformatf(" [%s response %s]", rsp_mem[i][94] ? "host" : "network",
                                rsp_text(rsp_mem[i][43:0]))};
        shown++;
      end
    for (int i = 0; i < cpl_count && shown < 8; i++)
      if (!cpl_done[i] && item_phase_cpl(i) <= p && item_race_cpl(i) == 0) begin
        text = {text, $sformatf(" [completion %s]", cpl_text(cpl_mem[i][127:0]))};
        shown++;
      end
    for (int i = 0; i < abort_count && shown < 12; i++)
      if (!abort_done[i] && item_phase_abort(i) <= p && item_race_abort(i) == 0) begin
        text = {text, $sformatf(" [abort %s]", abort_text(abort_mem[i][31:0]))};
        shown++;
      end
    if (shown == 0)
      text = " [outputs of a race]";
    return text;
  endfunction

  // ========================================================================
  // Core sampling, just before each rising edge
  // ========================================================================

  task automatic core_sample();
    bit any_valid;

    any_valid = net_rsp_valid || host_rsp_valid || cpl_valid || abort_valid;

    net_taken = net_valid && net_ready && !core_in_reset;
    host_taken = host_valid && host_ready && !core_in_reset;
    if (abort_valid && abort_ready && !core_in_reset)
      aborts_moved++;
    if (!abort_ready || core_in_reset)
      abort_ready_low = cycle;
    if (net_taken) begin
      net_acc[net_idx] = cycle;
      net_aborts[net_idx] = aborts_moved;
    end
    if (host_taken)
      host_acc[host_idx] = cycle;
    if (verbose && net_taken)
      $display("BENCH %s: cycle %0d network item %0d accepted", test_name, cycle, net_idx);
    if (verbose && host_taken)
      $display("BENCH %s: cycle %0d host item %0d accepted", test_name, cycle, host_idx);
    if (sharing) begin
      share_net += int'(net_taken);
      share_host += int'(host_taken);
      share_net_run = (net_valid && !net_ready) ? share_net_run + 1 : 0;
      share_host_run = (host_valid && !host_ready) ? share_host_run + 1 : 0;
      if (share_net_run > share_net_run_max)
        share_net_run_max = share_net_run;
      if (share_host_run > share_host_run_max)
        share_host_run_max = share_host_run;
    end
    if (rating) begin
      rate_net += int'(net_taken);
      rate_host += int'(host_taken);
      rate_net_idle += int'(!net_valid);
      rate_host_idle += int'(!host_valid);
    end
    if (measuring) begin
      measure_events += int'(net_taken) + int'(host_taken);
      measure_idle += int'(!net_valid) + int'(!host_valid);
      measure_stall += int'(net_valid && !net_ready) + int'(host_valid && !host_ready);
    end

    if (core_in_reset) begin
      if (core_reset_edges >= RESET_EDGES && !core_reset_cut) begin
        core_reset_cut = 1'b1;
        if (checks_on)
          flush_lossy();
        checks_on = 1'b1;
      end
      if (checks_on && core_reset_cut) begin
        if (net_ready || host_ready)
          fail("net_ready or host_ready high during the core reset");
        if (any_valid)
          fail("an output valid during the core reset");
      end
      cpl_hold = 1'b0;
      abort_hold = 1'b0;
    end else if (awaiting_ready) begin
      release_cycles++;
      if (checks_on && any_valid)
        fail("an output valid before net_ready and host_ready rose");
      if (net_ready && host_ready) begin
        awaiting_ready = 1'b0;
        if (release_cycles > ready_worst)
          ready_worst = release_cycles;
      end else if (checks_on && release_cycles == READY_BOUND + 2) begin
        fail($sformatf("ready not high %0d cycles after rst_core_n rose", READY_BOUND));
      end
    end

    if (!checks_on)
      return;

    // data outputs are zero while their valid is low
    if (!net_rsp_valid && net_rsp_data != '0)
      fail($sformatf("net_rsp_data 0x%h while net_rsp_valid is low", net_rsp_data));
    if (!host_rsp_valid && host_rsp_data != '0)
      fail($sformatf("host_rsp_data 0x%h while host_rsp_valid is low", host_rsp_data));
    if (!cpl_valid && cpl_data != '0)
      fail($sformatf("cpl_data 0x%h while cpl_valid is low", cpl_data));
    if (!abort_valid && abort_data != '0)
      fail($sformatf("abort_data 0x%h while abort_valid is low", abort_data));
    if ($isunknown({net_rsp_valid, host_rsp_valid, cpl_valid, abort_valid, net_ready,
                    host_ready}))
      fail("a valid or ready output is unknown");
    if ($isunknown(net_rsp_data) || $isunknown(host_rsp_data) || $isunknown(cpl_data) ||
        $isunknown(abort_data))
      fail("a data output is unknown");

    // longest stretch of an offered event refused
    net_refused = (net_valid && !net_ready) ? net_refused + 1 : 0;
    host_refused = (host_valid && !host_ready) ? host_refused + 1 : 0;
    if (!core_in_reset && !awaiting_ready) begin
      if (net_refused > net_refused_max)
        net_refused_max = net_refused;
      if (host_refused > host_refused_max)
        host_refused_max = host_refused;
    end

    if (core_in_reset && core_reset_cut)
      return;

    if (verbose && net_rsp_valid)
      $display("BENCH %s: cycle %0d network response %s", test_name, cycle, rsp_text(net_rsp_data));
    if (verbose && host_rsp_valid)
      $display("BENCH %s: cycle %0d host response %s", test_name, cycle, rsp_text(host_rsp_data));
    if (net_rsp_valid)
      match_rsp(0, net_rsp_data);
    if (host_rsp_valid)
      match_rsp(1, host_rsp_data);

    // completion port
    if (cpl_hold) begin
      if (!cpl_valid)
        fail("cpl_valid fell before its entry moved");
      else if (cpl_data != cpl_prev)
        fail($sformatf("cpl_data changed from %s while held", cpl_text(cpl_prev)));
    end
    if (cpl_valid && !cpl_hold)
      cpl_first_cycle = cycle;
    if (cpl_valid && cpl_ready) begin
      if (verbose)
        $display("BENCH %s: cycle %0d completion %s", test_name, cycle, cpl_text(cpl_data));
      match_cpl(cpl_data, cpl_first_cycle);
      cpl_hold = 1'b0;
    end else begin
      cpl_hold = cpl_valid;
    end
    cpl_prev = cpl_data;

    // abort port
    if (abort_hold) begin
      if (!abort_valid)
        fail("abort_valid fell before its word moved");
      else if (abort_data != abort_prev)
        fail($sformatf("abort_data changed from %s while held", abort_text(abort_prev)));
    end
    if (abort_valid && !abort_hold)
      abort_first_cycle = cycle;
    if (abort_valid && abort_ready) begin
      if (tick_watch && tick_mark < 0)
        tick_mark = cycle;
      match_abort(abort_data);
      abort_hold = 1'b0;
    end else begin
      abort_hold = abort_valid;
    end
    abort_prev = abort_data;
  endtask

  initial begin
    @(posedge clk_core);
    forever begin
      cycle++;
      #((period_ps * 0.85) / 1000.0);
      core_sample();
      if (watchdog_cycles > 0 && cycle > watchdog_cycles && !finished) begin
        fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
        $finish;
      end
      @(posedge clk_core);
    end
  end

  // ========================================================================
  // Barriers of the four lists
  // ========================================================================

  function automatic bit barrier(int id, ref bit arrived);
    if (!arrived) begin
      bar_arrive[id]++;
      arrived = 1'b1;
    end
    if (bar_arrive[id] >= 4) begin
      arrived = 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ========================================================================
  // Event streams, driven on the falling edge
  // ========================================================================

  // the item may be offered in this cycle
  function automatic bit item_due(logic [131:0] item, int base, int last, bit other_net);
    int cycles;
    int dep;
    int when;
    cycles = int'(item[122:112]);
    dep = int'({item[131:128], item[111:96]});
    when = item[123] ? base + cycles : last + 1 + cycles;
    if (cycle < when)
      return 1'b0;
    if (dep != 0) begin
      if (other_net) begin
        if (net_acc[dep - 1] < 0 || cycle - net_acc[dep - 1] < DEP_WAIT)
          return 1'b0;
      end else begin
        if (host_acc[dep - 1] < 0 || cycle - host_acc[dep - 1] < DEP_WAIT)
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(negedge clk_core) begin
    logic [131:0] item;
    if (net_taken) begin
      net_last = cycle - 1;
      if (net_repeat > 1 && net_idx == net_group_end) begin
        net_repeat--;
        net_idx = net_group_end - net_group + 1;
      end else begin
        net_idx++;
      end
      net_taken = 1'b0;
    end
    net_valid = 1'b0;
    net_data = '0;
    for (int guard = 0; guard < 64; guard++) begin
      item = net_mem[net_idx];
      if (int'(item[127:124]) == OP_BARRIER) begin
        net_skip = 1'b0;
        if (barrier(int'(item[15:0]), net_arrived)) begin
          net_skip = 1'b0;
          net_idx++;
          net_base = cycle;
          net_last = cycle - 1;
          continue;
        end
        break;
      end else if (int'(item[127:124]) == OP_REPEAT) begin
        net_repeat = int'(item[31:0]);
        net_group = int'(item[47:32]);
        net_group_end = net_idx + net_group;
        net_idx++;
        continue;
      end else if (int'(item[127:124]) == OP_EVENT) begin
        if (net_skip || core_in_reset) begin
          if (net_skip) begin
            net_repeat = 0;
            net_idx++;
            continue;
          end
          break;
        end
        if (item_due(item, net_base, net_last, 1'b0)) begin
          net_valid = 1'b1;
          net_data = item[95:0];
        end
        break;
      end else begin
        net_done = 1'b1;
        break;
      end
    end
  end

  always @(negedge clk_core) begin
    logic [131:0] item;
    if (host_taken) begin
      host_last = cycle - 1;
      if (host_repeat > 1 && host_idx == host_group_end) begin
        host_repeat--;
        host_idx = host_group_end - host_group + 1;
      end else begin
        host_idx++;
      end
      host_taken = 1'b0;
    end
    host_valid = 1'b0;
    host_data = '0;
    for (int guard = 0; guard < 64; guard++) begin
      item = host_mem[host_idx];
      if (int'(item[127:124]) == OP_BARRIER) begin
        host_skip = 1'b0;
        if (barrier(int'(item[15:0]), host_arrived)) begin
          host_skip = 1'b0;
          host_idx++;
          host_base = cycle;
          host_last = cycle - 1;
          continue;
        end
        break;
      end else if (int'(item[127:124]) == OP_REPEAT) begin
        host_repeat = int'(item[31:0]);
        host_group = int'(item[47:32]);
        host_group_end = host_idx + host_group;
        host_idx++;
        continue;
      end else if (int'(item[127:124]) == OP_EVENT) begin
        if (host_skip || core_in_reset) begin
          if (host_skip) begin
            host_repeat = 0;
            host_idx++;
            continue;
          end
          break;
        end
        if (item_due(item, host_base, host_last, 1'b1)) begin
          host_valid = 1'b1;
          host_data = item[95:0];
        end
        break;
      end else begin
        host_done = 1'b1;
        break;
      end
    end
  end

  // ========================================================================
  // Control list: ready patterns, resets, drains and figures
  // ========================================================================

  int  ctrl_idx;
  bit  ctrl_arrived;
  int  ctrl_wait;
  bit  ctrl_busy;
  int  drain_start;
  int  quiet_left;
  logic [3:0] seen_any;
  int  reset_kind;
  real reset_length;
  real reset_offset;
  int  frame_reset_kind;
  int  frame_reset_tenths;
  int  reset_ps;
  real frame_reset_offset;

  function automatic logic next_ready(int mode, int percent);
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    case (mode)
      0: return 1'b0;
      1: return 1'b1;
      default: return (int'(lfsr[15:0]) % 100) < percent;
    endcase
  endfunction

  task automatic print_figures();
    if (latency_samples > 0) begin
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_min_cycles %0d", latency_min);
      for (int s = 0; s < 4; s++)
        $display("FIGURE latency_slice%0d_cycles %0d", s, latency_slice[s]);
    end else begin
      fail("no latency sample was taken");
    end
  endtask

  // Every marked completion must be presented exactly bound cycles after
  // its acceptance. The samples off the bound are listed before the
  // verdict of each slice.
  task automatic latency_check(int bound);
    int off [4];
    int count [4];
    int least [4];
    int first [4];
    int shown;
    int slice_number;
    print_figures();
    for (int s = 0; s < 4; s++) begin
      off[s] = 0;
      count[s] = 0;
      least[s] = 1 << 30;
      first[s] = -1;
    end
    shown = 0;
    for (int k = 0; k < latency_samples && k < CPL_MAX; k++) begin
      slice_number = int'(cpl_mem[sample_item[k]][81:80]);
      count[slice_number]++;
      if (sample_cycles[k] < least[slice_number])
        least[slice_number] = sample_cycles[k];
      if (sample_cycles[k] == bound)
        continue;
      off[slice_number]++;
      if (first[slice_number] < 0)
        first[slice_number] = k;
      if (shown < 24)
        $display("BENCH %s: completion %s accepted in cycle %0d, %0d cycles into its phase, presented after %0d cycles",
                 test_name, cpl_text(cpl_mem[sample_item[k]][127:0]), sample_accept[k],
                 sample_phase[k], sample_cycles[k]);
      shown++;
    end
    $display("FIGURE latency_off_bound %0d", off[0] + off[1] + off[2] + off[3]);
    for (int s = 0; s < 4; s++) begin
      if (count[s] == 0)
        fail($sformatf("slice %0d gave no latency sample", s));
      else if (off[s] > 0)
        fail($sformatf("latency_slice%0d_cycles %0d (least %0d): %0d of %0d lone completions not presented exactly %0d cycles after acceptance, the first %0d cycles into its phase",
                       s, latency_slice[s], least[s], off[s], count[s], bound,
                       sample_phase[first[s]]));
    end
  endtask

  // Words accepted on each stream in a window in which both offer a word in
  // every cycle. The timer settings only label the figures.
  task automatic rate_check(logic [55:0] value);
    int length;
    int window;
    int bound;
    int timeout;
    int period;
    string label;
    length = cycle - rate_start;
    window = int'(value[17:2]);
    bound = int'(value[27:18]);
    timeout = int'(value[33:28]);
    period = int'(value[49:34]);
    label = $sformatf("timeout%0d_period%0d", timeout, period);
    $display("BENCH %s: TIMEOUT %0d, TICK_PERIOD %0d: %0d network and %0d host words in %0d cycles, %0d and %0d cycles with no word offered",
             test_name, timeout, period, rate_net, rate_host, length, rate_net_idle,
             rate_host_idle);
    $display("FIGURE net_words_per_kcycle_%s %0d", label, (rate_net * 1000) / length);
    $display("FIGURE host_words_per_kcycle_%s %0d", label, (rate_host * 1000) / length);
    if (length < window)
      fail($sformatf("rate window of %0d cycles is shorter than %0d", length, window));
    if (rate_net_idle > 0 || rate_host_idle > 0)
      fail($sformatf("the bench offered no word in %0d network and %0d host cycles of the rate window, so it does not measure full streams",
                     rate_net_idle, rate_host_idle));
    if (rate_net * 1000 < bound * length)
      fail($sformatf("net_words_per_kcycle_%s %0d is below the bound of %0d (%0d words in %0d cycles)",
                     label, (rate_net * 1000) / length, bound, rate_net, length));
    if (rate_host * 1000 < bound * length)
      fail($sformatf("host_words_per_kcycle_%s %0d is below the bound of %0d (%0d words in %0d cycles)",
                     label, (rate_host * 1000) / length, bound, rate_host, length));
  endtask

  // both streams offered to one slice in every cycle of the window
  task automatic share_check(int slice_number, int window, int rate, int percent, int refusal,
                             int difference);
    int length;
    int total;
    length = cycle - share_start;
    total = share_net + share_host;
    $display("BENCH %s: slice %0d took %0d network and %0d host events in %0d cycles, longest refusal network %0d host %0d cycles",
             test_name, slice_number, share_net, share_host, length, share_net_run_max,
             share_host_run_max);
    if (length < window)
      fail($sformatf("window of %0d cycles for one slice is shorter than %0d", length, window));
    if (total == 0) begin
      fail($sformatf("slice %0d accepted no event in its window", slice_number));
      return;
    end
    if (rate > 0) begin
      $display("FIGURE slice%0d_events_per_kcycle %0d", slice_number, (total * 1000) / length);
      $display("FIGURE slice%0d_network_share_pct %0d", slice_number, (share_net * 100) / total);
    end
    if (total * 1000 < rate * length)
      fail($sformatf("slice %0d took %0d events in %0d cycles, fewer than %0d per 1,000 cycles",
                     slice_number, total, length, rate));
    if (share_net * 100 < percent * total || share_host * 100 < percent * total)
      fail($sformatf("slice %0d gave network %0d and host %0d of %0d events, below %0d%% for one stream",
                     slice_number, share_net, share_host, total, percent));
    if (difference > 0 && (share_net > share_host + difference || share_host > share_net + difference))
      fail($sformatf("slice %0d gave network %0d and host %0d events, more than %0d apart",
                     slice_number, share_net, share_host, difference));
    if (refusal > 0 && (share_net_run_max > refusal || share_host_run_max > refusal))
      fail($sformatf("slice %0d refused a stream for %0d cycles in a row while both offered, more than %0d",
                     slice_number, share_net_run_max > share_host_run_max ? share_net_run_max :
                     share_host_run_max, refusal));
  endtask

  task automatic finish_run();
    if (!net_done || !host_done || !ring_done)
      fail($sformatf("control list ended before the streams (network %0d, host %0d, ring %0d)",
                     net_done, host_done, ring_done));
    if (!drain_ready(PHASE_MAX - 1, 1'b1))
      fail({"outputs still missing at the end:", pending_text(PHASE_MAX - 1)});
    $display("BENCH %s: %0d cycles, %0d responses, %0d completions, %0d aborts, %0d ring frames, %0d core resets, %0d ring resets, ready after at most %0d cycles",
             test_name, cycle, seen_rsp, seen_cpl, seen_abort, seen_frames, core_resets,
             ring_resets, ready_worst);
    $display("BENCH %s: longest refusal of an offered event: network %0d cycles, host %0d cycles",
             test_name, net_refused_max, host_refused_max);
    if (late_checked > 0) begin
      $display("BENCH %s: %0d aborts held to the latest time, %0d with abort_ready low, %0d with the timer unknown; worst %s",
               test_name, late_checked, late_ready_low, late_skipped, late_worst);
      $display("FIGURE abort_early_margin_cycles %0d", early_margin_min);
      $display("FIGURE abort_late_margin_cycles %0d", late_allowance - late_excess_max);
      $display("FIGURE abort_late_excess_cycles %0d", late_excess_max);
    end else if (late_ready_low > 0) begin
      $display("BENCH %s: no abort held to the latest time, %0d with abort_ready low", test_name,
               late_ready_low);
    end else if (seen_abort > 0) begin
      fail("aborts were seen, but none was held to the latest time");
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  always @(negedge clk_core) begin
    logic [63:0] item;
    int op;
    if (started) begin
      cpl_ready = next_ready(cpl_ready_mode, cpl_ready_percent);
      abort_ready = next_ready(abort_ready_mode, abort_ready_percent);
      for (int guard = 0; guard < 16 && !ctrl_busy; guard++) begin
        item = ctrl_mem[ctrl_idx];
        op = int'(item[63:56]);
        if (op == C_WATCHDOG) begin
          watchdog_cycles = int'(item[31:0]);
          ctrl_idx++;
        end else if (op == C_BARRIER) begin
          if (barrier(int'(item[15:0]), ctrl_arrived))
            ctrl_idx++;
          else
            break;
        end else if (op == C_WAIT) begin
          if (ctrl_wait < 0)
            ctrl_wait = int'(item[31:0]);
          if (ctrl_wait == 0) begin
            ctrl_wait = -1;
            ctrl_idx++;
          end else begin
            ctrl_wait--;
            break;
          end
        end else if (op == C_DRAIN) begin
          if (drain_start < 0) begin
            drain_start = cycle;
            quiet_left = -1;
          end
          if (quiet_left < 0) begin
            if (drain_ready(int'(item[15:0]), 1'b1)) begin
              quiet_left = QUIET_CYCLES;
            end else begin
              if (cycle - drain_start > int'(item[47:16])) begin
                fail($sformatf("phase %0d: outputs missing after %0d cycles:%s",
                               item[15:0], item[47:16], pending_text(int'(item[15:0]))));
                drain_start = -1;
                ctrl_idx++;
              end
              break;
            end
          end
          if (quiet_left > 0) begin
            quiet_left--;
            break;
          end
          drain_start = -1;
          quiet_left = -1;
          if (int'(item[15:0]) > drained_phase)
            drained_phase = int'(item[15:0]);
          if (verbose)
            $display("BENCH %s: cycle %0d phase %0d drained", test_name, cycle, item[15:0]);
          ctrl_idx++;
        end else if (op == C_CPL_READY) begin
          cpl_ready_mode = int'(item[7:0]);
          cpl_ready_percent = int'(item[15:8]);
          cpl_ready = next_ready(cpl_ready_mode, cpl_ready_percent);
          ctrl_idx++;
        end else if (op == C_ABORT_READY) begin
          abort_ready_mode = int'(item[7:0]);
          abort_ready_percent = int'(item[15:8]);
          abort_ready = next_ready(abort_ready_mode, abort_ready_percent);
          ctrl_idx++;
        end else if (op == C_RESET) begin
          ctrl_busy = 1'b1;
          reset_kind = int'(item[1:0]);
          reset_ps = item[39:8];
          reset_length = reset_ps * 0.001;
          reset_ps = int'(item[55:40]);
          reset_offset = reset_ps * 0.001;
          fork
            begin
              do_reset(reset_kind, reset_length, reset_offset);
              ctrl_busy = 1'b0;
            end
          join_none
          ctrl_idx++;
          break;
        end else if (op == C_WAIT_READY) begin
          if (!core_in_reset && !awaiting_ready && resets_pending == 0)
            ctrl_idx++;
          else
            break;
        end else if (op == C_MEASURE) begin
          if (item[0]) begin
            measuring = 1'b1;
            measure_start = cycle;
            measure_events = 0;
            measure_idle = 0;
            measure_stall = 0;
          end else begin
            measuring = 1'b0;
            $display("BENCH %s: %0d events accepted in %0d cycles, %0d stream cycles without an event offered, %0d refused",
                     test_name, measure_events, cycle - measure_start, measure_idle,
                     measure_stall);
            if (cycle - measure_start < int'(item[47:16]))
              fail($sformatf("measured window of %0d cycles is shorter than %0d",
                             cycle - measure_start, item[47:16]));
            $display("FIGURE events_per_kcycle %0d",
                     (measure_events * 1000) / (cycle - measure_start));
          end
          ctrl_idx++;
        end else if (op == C_FIGURES) begin
          print_figures();
          ctrl_idx++;
        end else if (op == C_LATENCY) begin
          latency_check(int'(item[7:0]));
          ctrl_idx++;
        end else if (op == C_RATE) begin
          if (item[0]) begin
            rating = 1'b1;
            rate_start = cycle;
            rate_net = 0;
            rate_host = 0;
            rate_net_idle = 0;
            rate_host_idle = 0;
          end else begin
            rating = 1'b0;
            rate_check(item[55:0]);
          end
          ctrl_idx++;
        end else if (op == C_SHARE) begin
          if (item[0]) begin
            sharing = 1'b1;
            share_start = cycle;
            share_net = 0;
            share_host = 0;
            share_net_run = 0;
            share_host_run = 0;
            share_net_run_max = 0;
            share_host_run_max = 0;
          end else begin
            sharing = 1'b0;
            share_check(int'(item[3:1]), int'(item[43:28]), int'(item[55:44]), int'(item[15:8]),
                        int'(item[7:4]), int'(item[27:20]));
          end
          ctrl_idx++;
        end else if (op == C_TICK_SYNC) begin
          // the first abort from here on marks a tick of the wheel, and the
          // list goes on a fixed number of cycles after it
          if (!tick_watch) begin
            tick_watch = 1'b1;
            tick_mark = -1;
            tick_start = cycle;
          end
          if (tick_mark < 0) begin
            if (cycle - tick_start > int'(item[47:24])) begin
              fail($sformatf("no abort within %0d cycles to mark a tick", item[47:24]));
              tick_watch = 1'b0;
              ctrl_idx++;
            end
            break;
          end
          if (cycle < tick_mark + int'(item[23:0]))
            break;
          if (verbose)
            $display("BENCH %s: cycle %0d tick marked by the abort at cycle %0d", test_name,
                     cycle, tick_mark);
          tick_watch = 1'b0;
          ctrl_idx++;
        end else if (op == C_EXPECT_ALTS) begin
          // a sweep of races must have taken every outcome in the mask
          seen_any = 4'h0;
          for (int r = int'(item[27:16]); r <= int'(item[43:32]); r++)
            seen_any |= race_seen[r];
          if ((seen_any & item[3:0]) != item[3:0])
            fail($sformatf("races %0d to %0d took outcomes %0h, not all of %0h", item[27:16],
                           item[43:32], seen_any, item[3:0]));
          ctrl_idx++;
        end else begin
          // the other lists run out on their next edges
          if ((net_done && host_done && ring_done) || ctrl_wait > 64)
            finish_run();
          ctrl_wait = ctrl_wait < 0 ? 1 : ctrl_wait + 1;
          break;
        end
      end
    end
  end

  // ========================================================================
  // Control ring: frames driven on the falling edge of clk_ring
  // ========================================================================

  int         ring_idx;
  bit         ring_arrived;
  int         ring_state;
  int         ring_byte;
  logic [7:0] ring_tx [6];
  int         ring_wait;
  int         ring_sent_cycle;
  int         ring_status [RING_MAX];
  logic [31:0] ring_data  [RING_MAX];
  int         align_start;
  int         edge_ps;
  real        core_rise_time;

  always @(posedge clk_core)
    core_rise_time = $realtime;

  logic [7:0] rx_bytes [6];

  always @(negedge clk_ring) begin
    logic [191:0] item;
    int op;
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    if (started && !ring_done) begin
      for (int guard = 0; guard < 16; guard++) begin
        item = ring_mem[ring_idx];
        op = int'(item[191:188]);
        if (ring_state == 0) begin
          if (op == R_BARRIER) begin
            if (barrier(int'(item[15:0]), ring_arrived))
              ring_idx++;
            else
              break;
          end else if (op == R_WAIT) begin
            if (ring_wait < 0)
              ring_wait = int'(item[31:0]);
            if (ring_wait == 0) begin
              ring_wait = -1;
              ring_idx++;
            end else begin
              ring_wait--;
              break;
            end
          end else if (op == R_WAIT_READY) begin
            if (!core_in_reset && !awaiting_ready && rst_core_n && resets_pending == 0)
              ring_idx++;
            else
              break;
          end else if (op == R_ALIGN) begin
            // The list goes on at a falling ring edge that lies within a
            // window of picoseconds after a rising core edge. Frames sent
            // in one window then cross into the core in the same cycle.
            if (align_start < 0)
              align_start = ring_cycle;
            edge_ps = int'(($realtime - core_rise_time) * 1000.0);
            if (ring_cycle - align_start >= 2 && edge_ps >= int'(item[15:0])
                && edge_ps <= int'(item[31:16])) begin
              align_start = -1;
              ring_idx++;
            end else begin
              break;
            end
          end else if (op == R_SWEEP) begin
            sweep_check(item);
            ring_idx++;
          end else if (op == R_OUTCOMES) begin
            outcome_check(item);
            ring_idx++;
          end else if (op == R_FRAME) begin
            ring_tx[0] = item[183:176];
            ring_tx[1] = item[151:144];
            ring_tx[2] = item[159:152];
            ring_tx[3] = item[167:160];
            ring_tx[4] = item[175:168];
            ring_tx[5] = item[143:136];
            ring_byte = 0;
            ring_state = 1;
            ring_reset_hit = 1'b0;
            rx_done = 1'b0;
            rx_expect = 1'b1;
            ring_sent_cycle = ring_cycle;
            if (item[15:14] != 2'd0) begin
              frame_reset_kind = int'(item[15:14]);
              frame_reset_tenths = int'(item[13:0]);
              frame_reset_offset = frame_reset_tenths * 0.1;
              fork
                begin
                  do_reset(frame_reset_kind, 0.0, frame_reset_offset);
                end
              join_none
            end
          end else begin
            ring_done = 1'b1;
            break;
          end
        end
        if (ring_state == 1) begin
          ring_in_frame = 1'b1;
          ring_in_data = ring_tx[ring_byte];
          ring_byte++;
          if (ring_byte == 6) begin
            ring_state = 2;
            ring_wait = 0;
          end
          break;
        end
        if (ring_state == 2) begin
          if (rx_done && resets_pending == 0) begin
            ring_check(ring_idx, item);
            ring_state = 0;
            ring_wait = -1;
            ring_idx++;
            continue;
          end
          if (ring_reset_hit && rst_ring_n) begin
            // after a ring reset only a lost frame is right
            ring_wait++;
            if (ring_wait > RING_RETURN_MAX / 4 + 2 * ring_rtt_max) begin
              ring_status[ring_idx] = -1;
              rx_expect = 1'b0;
              ring_state = 0;
              ring_wait = -1;
              ring_idx++;
              continue;
            end
          end else begin
            ring_wait++;
            if (ring_wait > RING_RETURN_MAX) begin
              ring_status[ring_idx] = -1;
              rx_expect = 1'b0;
              if (!item[187])
                fail($sformatf("ring frame %0d (command 0x%02h) did not come back", ring_idx,
                               item[183:176]));
              ring_state = 0;
              ring_wait = -1;
              ring_idx++;
              continue;
            end
          end
          break;
        end
      end
    end
  end

  task automatic ring_check(int index, logic [191:0] item);
    int status;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [7:0] allowed;
    if (verbose)
      $display("BENCH %s: cycle %0d ring frame %0d back: %02h %02h%02h%02h%02h %02h, core reset %0d",
               test_name, cycle, index, rx_bytes[0], rx_bytes[4], rx_bytes[3], rx_bytes[2],
               rx_bytes[1], rx_bytes[5], !rst_core_n);
    status = int'(rx_bytes[5]);
    data = {rx_bytes[4], rx_bytes[3], rx_bytes[2], rx_bytes[1]};
    ring_status[index] = status;
    ring_data[index] = data;
    seen_frames++;
    if (ring_cycle - ring_sent_cycle > ring_rtt_max && !ring_reset_hit)
      ring_rtt_max = ring_cycle - ring_sent_cycle;
    if (ring_reset_hit) begin
      fail($sformatf("ring frame %0d (command 0x%02h) came back across a ring reset", index,
                     item[183:176]));
      return;
    end
    allowed = item[135:128];
    if (rx_bytes[0] != item[183:176])
      fail($sformatf("ring frame %0d: command byte 0x%02h came back as 0x%02h", index,
                     item[183:176], rx_bytes[0]));
    if (status > 7 || !allowed[status[2:0]]) begin
      fail($sformatf("ring frame %0d (command 0x%02h): status %0d, allowed mask 0x%02h", index,
                     item[183:176], status, allowed));
      return;
    end
    mask = item[63:32];
    if (status == 0) begin
      if (data != item[175:144])
        fail($sformatf("ring frame %0d: untaken frame data 0x%08h came back as 0x%08h", index,
                       item[175:144], data));
    end else if (status == 1) begin
      if (item[184]) begin
        range_check(index, item, data);
      end else if (item[186] && item[185] && ring_status[int'(item[31:16])] != 1) begin
        // a write that was lost may have landed or not
        if ((data & mask) != (item[127:96] & mask) && (data & mask) != (item[95:64] & mask))
          fail($sformatf("ring frame %0d (command 0x%02h): data 0x%08h, expected 0x%08h or 0x%08h",
                         index, item[183:176], data, item[127:96], item[95:64]));
      end else if (item[186]) begin
        expected = (ring_status[int'(item[31:16])] == 1) ? item[127:96] : item[95:64];
        if ((data & mask) != (expected & mask))
          fail($sformatf("ring frame %0d (command 0x%02h): data 0x%08h, expected 0x%08h", index,
                         item[183:176], data, expected));
      end else if (item[185]) begin
        if ((data & mask) != (item[127:96] & mask) && (data & mask) != (item[95:64] & mask))
          fail($sformatf("ring frame %0d (command 0x%02h): data 0x%08h, expected 0x%08h or 0x%08h",
                         index, item[183:176], data, item[127:96], item[95:64]));
      end else if ((data & mask) != (item[127:96] & mask)) begin
        fail($sformatf("ring frame %0d (command 0x%02h): data 0x%08h, expected 0x%08h", index,
                       item[183:176], data, item[127:96]));
      end
    end
  endtask

  // bounded reads of two counts
  function automatic bit pattern_prefix(int first, int second, int a, int b);
    int rounds;
    rounds = second / b;
    if (second % b != 0)
      return first == (rounds + 1) * a;
    return first >= rounds * a && first <= rounds * a + a;
  endfunction

  task automatic range_check(int index, logic [191:0] item, logic [31:0] data);
    logic [31:0] low;
    logic [31:0] high;
    int a;
    int b;
    low = item[95:64];
    high = item[127:96];
    a = int'(item[3:0]);
    b = int'(item[7:4]);
    if (data[15:0] < low[15:0] || data[15:0] > high[15:0]
        || data[31:16] < low[31:16] || data[31:16] > high[31:16]) begin
      fail($sformatf("ring frame %0d (command 0x%02h): data 0x%08h outside 0x%08h to 0x%08h",
                     index, item[183:176], data, low, high));
      return;
    end
    if (a != 0 && b != 0
        && !pattern_prefix(int'(data[15:0] - low[15:0]), int'(data[31:16] - low[31:16]), a, b))
      fail($sformatf("ring frame %0d (command 0x%02h): data 0x%08h is no prefix of %0d and %0d from 0x%08h",
                     index, item[183:176], data, a, b, low));
  endtask

  // Clear against count: in the read of each pair a lone response counts
  // if it came before the access, and in the read after the clear if it
  // came after it. For each half that the clear hits, exactly one pair of
  // the sweep, not at either end, must lose its response, which then fell
  // in the clear's own cycle. A half that the clear leaves must keep every
  // response, and the first pair whose read misses it, where the response
  // shares the access cycle, must lie inside the sweep too.
  task automatic sweep_check(logic [191:0] item);
    int count;
    int first;
    int stride;
    int offset;
    logic [1:0] halves;
    int early;
    int late;
    int lost;
    int lost_at;
    int shared_at;
    int previous_early;
    count = int'(item[15:0]);
    first = int'(item[31:16]);
    stride = int'(item[47:32]);
    offset = int'(item[63:48]);
    halves = (item[65:64] == 2'd0) ? 2'b11 : item[65:64];
    for (int half = 0; half < 2; half++) begin
      lost = 0;
      lost_at = -1;
      shared_at = -1;
      previous_early = 1;
      for (int i = 0; i < count; i++) begin
        if (ring_status[first + i * stride] != 1 || ring_status[first + i * stride + offset] != 1) begin
          fail($sformatf("sweep pair %0d: frames %0d and %0d not answered done", i,
                         first + i * stride, first + i * stride + offset));
          return;
        end
        early = int'(ring_data[first + i * stride][half * 16 +: 16]);
        late = int'(ring_data[first + i * stride + offset][half * 16 +: 16]);
        if (verbose)
          $display("BENCH %s: sweep half %0d pair %0d: %0d before the access, %0d after the clear",
                   test_name, half, i, early, late);
        if (early > previous_early || early > 1)
          fail($sformatf("sweep half %0d pair %0d: %0d before the access after %0d in the pair before",
                         half, i, early, previous_early));
        previous_early = early;
        if (early == 0 && shared_at < 0)
          shared_at = i;
        if (halves[half]) begin
          if (early + late > 1)
            fail($sformatf("sweep half %0d pair %0d: %0d before the access and %0d after the clear",
                           half, i, early, late));
          if (early + late == 0) begin
            lost++;
            lost_at = i;
          end
        end else if (late != 1) begin
          fail($sformatf("sweep half %0d pair %0d: %0d after a clear of the other half, expected 1",
                         half, i, late));
        end
      end
      if (halves[half] && (lost != 1 || lost_at == 0 || lost_at == count - 1))
        fail($sformatf("sweep half %0d: %0d pairs lost their response (last at pair %0d of %0d), expected exactly one inside the sweep",
                       half, lost, lost_at, count));
      if (!halves[half] && (shared_at <= 0))
        fail($sformatf("sweep half %0d: first read without the response at pair %0d of %0d, expected one inside the sweep",
                       half, shared_at, count));
      $display("BENCH %s: sweep of clear %0d, half %0d: response in the access cycle at pair %0d",
               test_name, halves, half, halves[half] ? lost_at : shared_at);
    end
  endtask

  // Outcomes of a sweep of reset offsets: each listed frame is judged 1 or
  // 0, a read by whether its data differs from its second expected value
  // (the value without the write), a write by status done or not ready.
  // Along the sweep the outcome must change once, from 0 to 1.
  task automatic outcome_check(logic [191:0] item);
    int first;
    int stride;
    int count;
    int index;
    bit by_status;
    bit outcome;
    bit previous;
    int changes;
    int seen [2];
    string trace;
    first = int'(item[15:0]);
    stride = int'(item[31:16]);
    count = int'(item[47:32]);
    by_status = item[48];
    previous = 1'b0;
    changes = 0;
    seen = '{0, 0};
    trace = "";
    for (int i = 0; i < count; i++) begin
      index = first + i * stride;
      if (by_status) begin
        if (ring_status[index] != 1 && ring_status[index] != 2) begin
          fail($sformatf("outcome %0d: frame %0d has status %0d", i, index, ring_status[index]));
          return;
        end
        outcome = (ring_status[index] == 1);
      end else begin
        if (ring_status[index] != 1) begin
          fail($sformatf("outcome %0d: frame %0d not answered done", i, index));
          return;
        end
        outcome = (ring_data[index] != ring_mem[index][95:64]);
      end
      if (outcome != previous)
        changes++;
      previous = outcome;
      seen[outcome]++;
      trace = {trace, outcome ? "1" : "0"};
    end
    $display("BENCH %s: outcomes of frames %0d to %0d: %s", test_name, first,
             first + (count - 1) * stride, trace);
    if (changes != 1 || seen[0] == 0 || seen[1] == 0)
      fail($sformatf("outcomes of frames %0d to %0d are %s, expected one change from 0 to 1",
                     first, first + (count - 1) * stride, trace));
  endtask

  // ring receiver, sampled just before each rising edge of clk_ring
  initial begin
    @(posedge clk_ring);
    forever begin
      ring_cycle++;
      #(RING_PERIOD_NS * 0.85);
      if (ring_in_reset) begin
        if (ring_reset_edges >= RESET_EDGES) begin
          ring_checks_on = 1'b1;
          if (rx_count != 0)
            rx_count = 0;
          if (ring_out_frame)
            fail($sformatf("ring_out_frame high %0d ring cycles after the ring reset was asserted",
                           ring_reset_edges));
        end
      end
      if (ring_checks_on && !(ring_in_reset && ring_reset_edges < RESET_EDGES)) begin
        if ($isunknown(ring_out_frame))
          fail("ring_out_frame unknown");
        if (!ring_out_frame && ring_out_data != 8'd0)
          fail($sformatf("ring_out_data 0x%02h while ring_out_frame is low", ring_out_data));
        if (ring_out_frame && !ring_in_reset) begin
          if (!rx_expect || rx_done)
            fail($sformatf("ring frame byte 0x%02h with no frame outstanding", ring_out_data));
          rx_bytes[rx_count] = ring_out_data;
          rx_count++;
          if (rx_count == 6) begin
            rx_count = 0;
            rx_done = 1'b1;
          end
        end else if (rx_count != 0) begin
          fail($sformatf("ring frame cut after %0d bytes", rx_count));
          rx_count = 0;
        end
      end
      @(posedge clk_ring);
    end
  end

  // ========================================================================
  // Start
  // ========================================================================

  initial begin
    errors = 0;
    max_errors = 5;
    resets_pending = 0;
    cycle = 0;
    ring_cycle = 0;
    checks_on = 1'b0;
    ring_checks_on = 1'b0;
    finished = 1'b0;
    watchdog_cycles = 2000000;
    started = 1'b0;
    net_taken = 1'b0;
    host_taken = 1'b0;
    net_idx = 0;
    host_idx = 0;
    net_skip = 1'b0;
    host_skip = 1'b0;
    net_done = 1'b0;
    host_done = 1'b0;
    ring_done = 1'b0;
    net_arrived = 1'b0;
    host_arrived = 1'b0;
    ctrl_arrived = 1'b0;
    ring_arrived = 1'b0;
    net_base = 0;
    host_base = 0;
    net_repeat = 0;
    host_repeat = 0;
    net_group = 0;
    host_group = 0;
    net_group_end = -1;
    host_group_end = -1;
    net_last = 0;
    host_last = 0;
    ctrl_idx = 0;
    ctrl_wait = -1;
    ctrl_busy = 1'b0;
    drain_start = -1;
    quiet_left = -1;
    drained_phase = -1;
    ring_idx = 0;
    ring_state = 0;
    ring_byte = 0;
    ring_wait = -1;
    ring_rtt_max = 0;
    ring_reset_hit = 1'b0;
    rx_count = 0;
    rx_done = 1'b0;
    rx_expect = 1'b0;
    core_in_reset = 1'b0;
    core_reset_edges = 0;
    core_reset_time = 0.0;
    core_reset_cut = 1'b0;
    awaiting_ready = 1'b0;
    release_cycles = 0;
    core_resets = 0;
    ready_worst = 0;
    ring_in_reset = 1'b0;
    ring_reset_edges = 0;
    ring_reset_time = 0.0;
    ring_resets = 0;
    cpl_hold = 1'b0;
    cpl_prev = '0;
    cpl_first_cycle = 0;
    abort_hold = 1'b0;
    abort_prev = '0;
    cpl_ready_mode = 1;
    cpl_ready_percent = 100;
    abort_ready_mode = 1;
    abort_ready_percent = 100;
    measuring = 1'b0;
    net_refused = 0;
    host_refused = 0;
    net_refused_max = 0;
    host_refused_max = 0;
    measure_start = 0;
    measure_events = 0;
    rating = 1'b0;
    rate_start = 0;
    rate_net = 0;
    rate_host = 0;
    rate_net_idle = 0;
    rate_host_idle = 0;
    sharing = 1'b0;
    share_start = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    latency_samples = 0;
    for (int s = 0; s < 4; s++)
      latency_slice[s] = 0;
    hist_count = 0;
    aborts_moved = 0;
    abort_ready_low = 0;
    abort_first_cycle = 0;
    late_checked = 0;
    late_skipped = 0;
    late_ready_low = 0;
    late_excess_max = -(1 << 30);
    early_margin_min = 1 << 30;
    late_worst = "";
    late_allowance = ABORT_LATE_C;
    void'($value$plusargs("abort_late_c=%d", late_allowance));
    tick_watch = 1'b0;
    tick_mark = -1;
    tick_start = 0;
    seen_rsp = 0;
    seen_cpl = 0;
    seen_abort = 0;
    seen_frames = 0;
    for (int i = 0; i < RING_MAX; i++) begin
      ring_status[i] = -1;
      ring_data[i] = '0;
    end
    align_start = -1;

    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    net_valid = 1'b0;
    net_data = '0;
    host_valid = 1'b0;
    host_data = '0;
    cpl_ready = 1'b0;
    abort_ready = 1'b0;
    ring_in_data = 8'd0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    max_errors = 5;
    void'($value$plusargs("max_errors=%d", max_errors));
    lfsr = 32'h1D87_2B41 ^ seed;
    if (test_name == "random")
      case_dir = $sformatf("tests/cases/random_%0d", seed);
    else
      case_dir = {"tests/cases/", test_name};
    void'($value$plusargs("cases=%s", case_dir));
    load_cases();
    apply_corruption();

    // power-up reset of both domains
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    core_resets = 1;
    ring_resets = 1;
    #40.0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    started = 1'b1;
  end

endmodule
