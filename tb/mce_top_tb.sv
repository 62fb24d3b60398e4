`timescale 1ns / 1ps
// Self-checking top-level testbench of mce_top, written from doc/interface.rst

// Clock periods, phases and reset times come from +period_ns and the seed, so
// no delay is a constant.
/* verilator lint_off ZERODLY */
module mce_top_tb;

  import mce_bench_pkg::*;

  localparam longint NEVER = 64'sd1 << 60;
  localparam int WINDOW_NONE = 0;
  localparam int WINDOW_STORE = 1;
  localparam int WINDOW_LOAD = 2;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int max_failures = 1;
  real clk_period = 0.943;
  real pclk_period = 10.0;
  real time_limit = 60000.0;
  logic settings_ready = 1'b0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Links, indexed by slice
  logic [3:0] req_valid = '0;
  logic [3:0][73:0] req_hdr = '0;
  logic [3:0][255:0] req_data = '0;
  wire [3:0] req_ready;
  wire [3:0] rep_valid;
  wire [3:0][73:0] rep_hdr;
  wire [3:0][255:0] rep_data;
  logic [3:0] rep_ready = '0;
  logic [3:0] cpl_valid = '0;
  logic [3:0][73:0] cpl_hdr = '0;
  logic [3:0][255:0] cpl_data = '0;
  wire [3:0] cpl_ready;
  wire [3:0] rsp_valid;
  wire [3:0][73:0] rsp_hdr;
  wire [3:0][255:0] rsp_data;
  logic [3:0] rsp_ready = '0;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [6:0] scan_out;

  mce_top dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .pclk       (pclk),
      .presetn    (presetn),
      .req0_valid (req_valid[0]),
      .req0_hdr   (req_hdr[0]),
      .req0_data  (req_data[0]),
      .req0_ready (req_ready[0]),
      .req1_valid (req_valid[1]),
      .req1_hdr   (req_hdr[1]),
      .req1_data  (req_data[1]),
      .req1_ready (req_ready[1]),
      .req2_valid (req_valid[2]),
      .req2_hdr   (req_hdr[2]),
      .req2_data  (req_data[2]),
      .req2_ready (req_ready[2]),
      .req3_valid (req_valid[3]),
      .req3_hdr   (req_hdr[3]),
      .req3_data  (req_data[3]),
      .req3_ready (req_ready[3]),
      .rep0_valid (rep_valid[0]),
      .rep0_hdr   (rep_hdr[0]),
      .rep0_data  (rep_data[0]),
      .rep0_ready (rep_ready[0]),
      .rep1_valid (rep_valid[1]),
      .rep1_hdr   (rep_hdr[1]),
      .rep1_data  (rep_data[1]),
      .rep1_ready (rep_ready[1]),
      .rep2_valid (rep_valid[2]),
      .rep2_hdr   (rep_hdr[2]),
      .rep2_data  (rep_data[2]),
      .rep2_ready (rep_ready[2]),
      .rep3_valid (rep_valid[3]),
      .rep3_hdr   (rep_hdr[3]),
      .rep3_data  (rep_data[3]),
      .rep3_ready (rep_ready[3]),
      .cpl0_valid (cpl_valid[0]),
      .cpl0_hdr   (cpl_hdr[0]),
      .cpl0_data  (cpl_data[0]),
      .cpl0_ready (cpl_ready[0]),
      .cpl1_valid (cpl_valid[1]),
      .cpl1_hdr   (cpl_hdr[1]),
      .cpl1_data  (cpl_data[1]),
      .cpl1_ready (cpl_ready[1]),
      .cpl2_valid (cpl_valid[2]),
      .cpl2_hdr   (cpl_hdr[2]),
      .cpl2_data  (cpl_data[2]),
      .cpl2_ready (cpl_ready[2]),
      .cpl3_valid (cpl_valid[3]),
      .cpl3_hdr   (cpl_hdr[3]),
      .cpl3_data  (cpl_data[3]),
      .cpl3_ready (cpl_ready[3]),
      .rsp0_valid (rsp_valid[0]),
      .rsp0_hdr   (rsp_hdr[0]),
      .rsp0_data  (rsp_data[0]),
      .rsp0_ready (rsp_ready[0]),
      .rsp1_valid (rsp_valid[1]),
      .rsp1_hdr   (rsp_hdr[1]),
      .rsp1_data  (rsp_data[1]),
      .rsp1_ready (rsp_ready[1]),
      .rsp2_valid (rsp_valid[2]),
      .rsp2_hdr   (rsp_hdr[2]),
      .rsp2_data  (rsp_data[2]),
      .rsp2_ready (rsp_ready[2]),
      .rsp3_valid (rsp_valid[3]),
      .rsp3_hdr   (rsp_hdr[3]),
      .rsp3_data  (rsp_data[3]),
      .rsp3_ready (rsp_ready[3]),
      .apb_psel   (apb_psel),
      .apb_penable(apb_penable),
      .apb_pwrite (apb_pwrite),
      .apb_paddr  (apb_paddr),
      .apb_pwdata (apb_pwdata),
      .apb_prdata (apb_prdata),
      .apb_pready (apb_pready),
      .apb_pslverr(apb_pslverr),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (7'd0),
      .scan_out   (scan_out)
  );

  // Random numbers (xorshift, seeded from +seed)
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random64() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_word();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // BF16 lanes for member data; mix 0 is ordinary numbers in nearby binades,
  // mix 1 adds zeros, subnormals, overflow, infinities and NaNs
  int data_mix = 0;

  function automatic logic [15:0] random_lane();
    int pick;
    logic sign;
    logic [6:0] fraction;
    pick = random_below(100);
    sign = 1'(random64());
    fraction = 7'(random64());
    if (data_mix == 0 || pick < 82) begin
      return {sign, 8'(random_range(118, 136)), fraction};
    end
    if (pick < 85) begin
      return {sign, 15'd0};
    end
    if (pick < 88) begin
      return {sign, 8'd0, 7'(random_range(1, 127))};
    end
    if (pick < 92) begin
      return {sign, 8'd254, fraction};
    end
    if (pick < 94) begin
      return {sign, 8'(random_range(1, 254)), fraction};
    end
    if (pick < 97) begin
      return {sign, 8'd1, fraction};
    end
    if (pick < 99) begin
      return {sign, 15'h7F80};
    end
    return {sign, 8'd255, 7'(random_range(1, 127))};
  endfunction

  function automatic logic [255:0] random_bf16_word();
    logic [255:0] word;
    for (int lane = 0; lane < WORD_LANES; lane++) begin
      word[16*lane+:16] = random_lane();
    end
    return word;
  endfunction

  function automatic logic has_nan_lane(logic [255:0] word);
    for (int lane = 0; lane < WORD_LANES; lane++) begin
      if (word[16*lane+:16] == BF16_NAN) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic has_any_nan_lane(logic [255:0] word);
    for (int lane = 0; lane < WORD_LANES; lane++) begin
      if (word[16*lane+14-:8] == 8'hFF && word[16*lane+:7] != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Failures
  int failures = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    failures++;
    if (failures >= max_failures) begin
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("INFO %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // Scoreboard state
  int epoch = 0;
  int next_request_id = 0;
  Request live_requests[int];
  Request by_key[SLICES][16384];
  Request entry_request[SLICES][ENTRIES];
  Request rep_queue[SLICES][$];
  Request rep_current[SLICES];
  Request store_waiting[SLICES][$];
  int live_model[SLICES];
  real live_changed[SLICES];
  logic tag_used[SLICES][16384];

  // Requester models
  logic req_busy[SLICES];
  logic req_enable[SLICES];
  int req_offer_pct[SLICES];
  int load_pct[SLICES];
  int bad_class_pct[SLICES];
  int traffic_groups[SLICES][$];
  int req_probe[SLICES];
  logic [73:0] directed_hdr[SLICES][$];
  logic [255:0] directed_data[SLICES][$];
  int directed_probe[SLICES][$];

  // Egress and requester sinks
  int rep_ready_pct[SLICES];
  logic rep_stall[SLICES];
  logic rep_follow[SLICES];
  int rsp_ready_pct[SLICES];
  int rsp_period[SLICES];
  logic rsp_stall[SLICES];
  longint last_rep_low[SLICES];
  longint last_rsp_low[SLICES];
  logic rep_held[SLICES];
  logic [73:0] rep_held_hdr[SLICES];
  logic [255:0] rep_held_data[SLICES];
  logic rsp_held[SLICES];
  logic [73:0] rsp_held_hdr[SLICES];
  logic [255:0] rsp_held_data[SLICES];

  // Member models, by completion link
  Answer pool[SLICES][$];
  Answer cpl_current[SLICES];
  logic cpl_busy[SLICES];
  logic member_hold[SLICES];
  logic grouped[SLICES];
  Request cpl_group_request[SLICES];
  int cpl_gap_pct[SLICES];
  int delay_min[SLICES];
  int delay_max[SLICES];
  int error_pct[SLICES];
  int stray_per_mille[SLICES];
  logic unknown_stray_ok[SLICES];
  logic [255:0] forced_data[SLICES][$];
  int stray_count[SLICES];

  // Table model: each word holds one value, or two while it is unresolved
  logic [63:0] group_value[SLICES][GROUPS][2];
  int group_known[SLICES][GROUPS];
  logic count_enabled[SLICES][GROUPS];
  logic [33:0] offset_value[SLICES][4][256][2];
  int offset_known[SLICES][4][256];
  logic pend_active = 1'b0;
  logic pend_write = 1'b0;
  int pend_slice = 0;
  int pend_target = 0;
  int pend_index = 0;
  logic [63:0] pend_data = '0;

  // Slice status flags: event times and the last clear window
  real flag_events[SLICES][3][$];
  real flag_clear_start[SLICES][3];
  real flag_clear_end[SLICES][3];

  // Combiner invalid flags: each event may set the flag between low and high
  real cmb_event_low[SLICES][$];
  real cmb_event_high[SLICES][$];
  logic cmb_event_definite[SLICES][$];
  int cmb_event_request[SLICES][$];
  real cmb_clear_time[SLICES];

  // APB register shadows
  logic [31:0] shadow_wdata_lo = '0;
  logic [31:0] shadow_wdata_hi = '0;
  logic abandoned_expected = 1'b0;
  real apb_last_time = 0.0;
  logic [31:0] apb_read_data = '0;
  logic apb_error = 1'b0;

  // APB jobs posted by the run sequence
  int jobs_posted = 0;
  logic job_now = 1'b0;
  int jobs_done = 0;
  int job_kind = 0;
  logic job_write = 1'b0;
  logic [11:0] job_address = '0;
  logic [31:0] job_data = '0;
  logic job_expect_error = 1'b0;
  int job_slice = 0;
  int job_target = 0;
  int job_index = 0;
  logic [63:0] job_table_data = '0;
  real job_start = 0.0;
  real job_extra = 0.0;
  logic [31:0] job_result = '0;
  logic [63:0] job_table_result = '0;

  // Core reset tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  logic core_started = 1'b0;
  logic core_quiet = 1'b1;
  real core_fall_time = 0.0;
  real core_rise_time = 0.0;
  logic core_fell = 1'b0;
  int pulse_edges = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;

  // Admission spacing: the cycle before which no request may follow the last
  // one accepted, and the acceptance cycles of a directed burst, by slice
  longint follow_until[SLICES] = '{0, 0, 0, 0};
  int follow_epoch[SLICES] = '{0, 0, 0, 0};
  int follow_members[SLICES] = '{0, 0, 0, 0};
  logic accept_logging[SLICES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint accept_log[SLICES][$];

  // Refusals not yet completed, and the last requester completion, by slice
  Request refusals_open[SLICES][$];
  logic last_rsp_load[SLICES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint last_rsp_cycle[SLICES] = '{0, 0, 0, 0};
  longint earlier_rsp_cycle[SLICES][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};

  // Figures
  longint first_replica_max = 0;
  int first_replica_measured = 0;
  longint store_completion_max = 0;
  int store_completion_measured = 0;
  logic egress_dropped = 1'b0;
  logic rsp_dropped = 1'b0;
  int window_kind = WINDOW_NONE;
  logic [3:0] window_ports = '0;
  longint window_cycles = 0;
  longint window_count = 0;
  longint window_starved = 0;
  longint window_requests = 0;
  longint last_progress = 0;
  int cpl_waiting[SLICES] = '{0, 0, 0, 0};
  longint replicas_total = 0;
  longint refusals_total = 0;
  logic [31:0] entries_seen[SLICES] = '{32'd0, 32'd0, 32'd0, 32'd0};
  longint open_requests_total = 0;
  int stray_kind_count[6] = '{0, 0, 0, 0, 0, 0};
  longint completions_total = 0;
  longint responses_total = 0;

  // Requester completion path: latency of each slice in a window without
  // stalls, the rate window, and transfers counted by slice
  logic path_window = 1'b0;
  longint path_window_start = 0;
  longint store_path_max[SLICES] = '{0, 0, 0, 0};
  longint store_path_min[SLICES] = '{NEVER, NEVER, NEVER, NEVER};
  int store_path_count[SLICES] = '{0, 0, 0, 0};
  longint first_path_max[SLICES] = '{0, 0, 0, 0};
  longint first_path_min[SLICES] = '{NEVER, NEVER, NEVER, NEVER};
  int first_path_count[SLICES] = '{0, 0, 0, 0};
  longint store_drain_max[SLICES] = '{0, 0, 0, 0};
  int store_drain_count[SLICES] = '{0, 0, 0, 0};
  logic rate_window = 1'b0;
  longint rate_cycles = 0;
  longint rate_req[SLICES] = '{0, 0, 0, 0};
  longint rate_cpl[SLICES] = '{0, 0, 0, 0};
  longint rate_rsp[SLICES] = '{0, 0, 0, 0};
  longint accepted_count[SLICES] = '{0, 0, 0, 0};
  longint responded_count[SLICES] = '{0, 0, 0, 0};
  longint rsp_ready_cycles[SLICES] = '{0, 0, 0, 0};
  longint rsp_busy_cycles[SLICES] = '{0, 0, 0, 0};
  int overtaken[SLICES] = '{0, 0, 0, 0};

  // Requester tags never used twice in a run, so that a repeated or stale
  // requester completion can never match a newer request
  logic fresh_keys = 1'b0;
  logic key_spent[SLICES][16384];

  // Input bits that the engine ignores: 0 as drawn, 1 all zero, 2 all zero,
  // all one, random and a walking one in turn, from a generator of their own
  int ignored_mode = 0;
  longint unsigned ignored_state = 64'h9E37_79B9_7F4A_7C15;
  int ignored_pick = 0;
  int ignored_walk = 0;
  logic ignored_tracking = 1'b0;
  logic [3:0] req_ignored_ones[SLICES] = '{4'd0, 4'd0, 4'd0, 4'd0};
  logic [3:0] req_ignored_zeros[SLICES] = '{4'd0, 4'd0, 4'd0, 4'd0};
  logic [53:0] cpl_ignored_ones[SLICES] = '{54'd0, 54'd0, 54'd0, 54'd0};
  logic [53:0] cpl_ignored_zeros[SLICES] = '{54'd0, 54'd0, 54'd0, 54'd0};

  // Fixed header bits checked on every transfer
  longint constant_rsp_checked = 0;
  longint constant_rep_checked = 0;

  // Output transcript of one pass, compared with the next: 0 off, 1 record, 2 compare
  int transcript_mode = 0;
  real transcript_start = 0.0;
  int transcript_length = 0;
  int transcript_index = 0;
  logic transcript_failed = 1'b0;
  logic [663:0] transcript[SLICES][$];

  // Requests lost by the last core reset, and those whose requester
  // completion was already due
  int lost_live[SLICES] = '{0, 0, 0, 0};
  int lost_due[SLICES] = '{0, 0, 0, 0};

  // Link transfers while presetn is low: req, rep, cpl, rsp
  longint apb_reset_transfers[SLICES][4];

  initial begin : settings
    real limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period <= 0.0) begin
        clk_period = 0.943;
      end
    end
    if (test_name == "table_rewrite") begin
      time_limit = 400000.0;
    end
    if ($value$plusargs("time_limit_ns=%f", limit)) begin
      time_limit = limit;
    end
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int k = 0; k < SLICES; k++) begin
      req_busy[k] = 1'b0;
      req_enable[k] = 1'b0;
      req_offer_pct[k] = 100;
      load_pct[k] = 50;
      bad_class_pct[k] = 0;
      req_probe[k] = 0;
      rep_ready_pct[k] = 100;
      rep_stall[k] = 1'b0;
      rep_follow[k] = 1'b0;
      rsp_ready_pct[k] = 100;
      rsp_period[k] = 0;
      rsp_stall[k] = 1'b0;
      last_rep_low[k] = -1;
      last_rsp_low[k] = -1;
      rep_held[k] = 1'b0;
      rsp_held[k] = 1'b0;
      rep_held_hdr[k] = '0;
      rep_held_data[k] = '0;
      rsp_held_hdr[k] = '0;
      rsp_held_data[k] = '0;
      rep_current[k] = null;
      cpl_current[k] = null;
      cpl_busy[k] = 1'b0;
      member_hold[k] = 1'b0;
      grouped[k] = 1'b0;
      cpl_group_request[k] = null;
      cpl_gap_pct[k] = 0;
      delay_min[k] = 1;
      delay_max[k] = 4;
      error_pct[k] = 0;
      stray_per_mille[k] = 0;
      unknown_stray_ok[k] = 1'b0;
      stray_count[k] = 0;
      live_model[k] = 0;
      live_changed[k] = 0.0;
      cmb_clear_time[k] = 0.0;
      for (int link = 0; link < 4; link++) begin
        apb_reset_transfers[k][link] = 0;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_request[k][entry] = null;
      end
      for (int key = 0; key < 16384; key++) begin
        by_key[k][key] = null;
        tag_used[k][key] = 1'b0;
        key_spent[k][key] = 1'b0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        group_known[k][group] = 0;
        count_enabled[k][group] = 1'b0;
        group_value[k][group][0] = '0;
        group_value[k][group][1] = '0;
      end
      for (int bank = 0; bank < 4; bank++) begin
        for (int index = 0; index < 256; index++) begin
          offset_known[k][bank][index] = 0;
          offset_value[k][bank][index][0] = '0;
          offset_value[k][bank][index][1] = '0;
        end
      end
      for (int flag = 0; flag < 3; flag++) begin
        flag_clear_start[k][flag] = 0.0;
        flag_clear_end[k][flag] = 0.0;
      end
    end
    settings_ready = 1'b1;
  end

  // Core clock from +period_ns, split into whole picoseconds. A run may
  // stretch it for a while to try clock ratios the core side cannot hide.
  real clk_stretch = 1.0;

  initial begin : core_clock
    real high;
    wait (settings_ready);
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #((clk_period - high) * clk_stretch) clk = 1'b1;
      #(high * clk_stretch) clk = 1'b0;
    end
  end

  // APB clock, started at a seed-dependent phase so the two clocks drift freely
  initial begin : apb_clock
    wait (settings_ready);
    #(0.001 * real'(random_range(1, 9999)));
    forever begin
      #(pclk_period / 2.0) pclk = ~pclk;
    end
  end

  initial begin : watchdog
    wait (settings_ready);
    #(time_limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, time_limit));
    $finish;
  end

  // -------------------------------------------------------------------------
  // Table model

  function automatic logic refuses(logic [1:0] cls, logic [63:0] word, logic enabled);
    if (cls[1]) begin
      return 1'b1;
    end
    if (!enabled) begin
      return 1'b1;
    end
    if (word[51:48] == 4'd0 || word[51:48] > 4'd8) begin
      return 1'b1;
    end
    if (cls == 2'd0 && !word[53]) begin
      return 1'b1;
    end
    if (cls == 2'd1 && !word[52]) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int word_count(logic [63:0] word);
    return int'(word[51:48]);
  endfunction

  // What a request accepted now may read: current words plus a write in flight
  function automatic void predict(Request r);
    int k;
    int group;
    logic [63:0] words[3];
    logic enabled[3];
    int choices;
    int refusing;
    int largest;
    int bank;
    int index;
    logic duplicate;
    k = r.slice;
    group = int'(r.group);
    choices = 0;
    for (int i = 0; i < group_known[k][group]; i++) begin
      words[choices] = group_value[k][group][i];
      enabled[choices] = count_enabled[k][group];
      choices++;
    end
    if (choices == 0) begin
      words[0] = '0;
      enabled[0] = 1'b0;
      choices = 1;
    end
    if (pend_active && pend_write && pend_slice == k && pend_target == TARGET_GROUP && pend_index[6:0] == group[6:0]) begin
      words[choices] = pend_data;
      enabled[choices] = 1'b1;
      choices++;
    end
    refusing = 0;
    for (int i = 0; i < choices; i++) begin
      if (refuses(r.cls, words[i], enabled[i])) begin
        refusing++;
      end
    end
    if (refusing != 0 && refusing != choices) begin
      fail($sformatf("bench: %s may or may not be refused", r.text()));
    end
    r.refused = (refusing != 0);
    if (r.refused) begin
      return;
    end

    r.group_choices = 0;
    largest = 0;
    for (int i = 0; i < choices; i++) begin
      duplicate = 1'b0;
      for (int j = 0; j < r.group_choices; j++) begin
        if (r.group_word[j] == words[i]) begin
          duplicate = 1'b1;
        end
      end
      if (!duplicate) begin
        if (r.group_choices == 2) begin
          fail("bench: more than two group words possible");
        end else begin
          r.group_word[r.group_choices] = words[i];
          r.group_choices++;
        end
        if (word_count(words[i]) > largest) begin
          largest = word_count(words[i]);
        end
      end
    end

    for (int slot = 0; slot < largest; slot++) begin
      bank = slot % 4;
      index = (group << 1) | (slot / 4);
      r.offset_choices[slot] = 0;
      for (int i = 0; i < offset_known[k][bank][index]; i++) begin
        r.offset[slot][r.offset_choices[slot]] = offset_value[k][bank][index][i][32:0];
        r.offset_choices[slot]++;
      end
      if (pend_active && pend_write && pend_slice == k && pend_target == 1 + bank && pend_index == index) begin
        if (r.offset_choices[slot] >= 2) begin
          fail("bench: more than two offset words possible");
        end else begin
          r.offset[slot][r.offset_choices[slot]] = pend_data[32:0];
          r.offset_choices[slot]++;
        end
      end
      if (r.offset_choices[slot] == 0) begin
        fail($sformatf("bench: offset of slot %0d of group %0d of slice %0d was never written", slot, group, k));
      end
    end
  endfunction

  function automatic int smallest_choice_count(Request r);
    int smallest;
    smallest = 99;
    for (int i = 0; i < r.group_choices; i++) begin
      if (word_count(r.group_word[i]) < smallest) begin
        smallest = word_count(r.group_word[i]);
      end
    end
    return smallest;
  endfunction

  // Keeps the group words whose count equals what the request showed
  function automatic logic settle_count(Request r, int count);
    int kept;
    kept = 0;
    for (int i = 0; i < r.group_choices; i++) begin
      if (word_count(r.group_word[i]) == count) begin
        r.group_word[kept] = r.group_word[i];
        kept++;
      end
    end
    r.group_choices = kept;
    if (kept == 0) begin
      return 1'b0;
    end
    r.final_count = count;
    return 1'b1;
  endfunction

  // -------------------------------------------------------------------------
  // Flags of the slice status word and the combiner status word

  function automatic void flag_event(int k, int flag);
    flag_events[k][flag].push_back($realtime);
  endfunction

  function automatic real flag_margin();
    return 20.0 * clk_period;
  endfunction

  function automatic void check_flag(int k, int flag, logic value, real read_start, real read_end);
    logic must_be_set;
    logic may_be_set;
    real event_time;
    must_be_set = 1'b0;
    may_be_set = 1'b0;
    for (int i = 0; i < flag_events[k][flag].size(); i++) begin
      event_time = flag_events[k][flag][i];
      if (event_time > flag_clear_end[k][flag] && event_time < read_start - flag_margin()) begin
        must_be_set = 1'b1;
      end
      if (event_time >= flag_clear_start[k][flag] - flag_margin() && event_time <= read_end) begin
        may_be_set = 1'b1;
      end
    end
    if (must_be_set && !value) begin
      fail($sformatf("slice %0d status flag %0d reads 0 after an event that sets it", k, flag));
    end
    if (!may_be_set && value) begin
      fail($sformatf("slice %0d status flag %0d reads 1 with no event since its clear", k, flag));
    end
  endfunction

  function automatic void check_status_word(int k, logic [63:0] word, real read_start, real read_end);
    if (word[15:3] != 0 || word[63:22] != 0) begin
      fail($sformatf("slice %0d status word 0x%016h has reserved bits set", k, word));
    end
    check_flag(k, FLAG_STRAY, word[0], read_start, read_end);
    check_flag(k, FLAG_REFUSED, word[1], read_start, read_end);
    check_flag(k, FLAG_MEMBER_ERROR, word[2], read_start, read_end);
    if (live_changed[k] < read_start - flag_margin() && word[21:16] != 6'(live_model[k])) begin
      fail($sformatf("slice %0d status word shows %0d live entries, expected %0d", k, word[21:16], live_model[k]));
    end
  endfunction

  function automatic void clear_flags(int k, logic [2:0] mask, real start_time, real end_time);
    for (int flag = 0; flag < 3; flag++) begin
      if (mask[flag]) begin
        flag_clear_start[k][flag] = start_time;
        flag_clear_end[k][flag] = end_time;
        while (flag_events[k][flag].size() > 0 && flag_events[k][flag][0] < start_time - flag_margin()) begin
          void'(flag_events[k][flag].pop_front());
        end
      end
    end
  endfunction

  function automatic real cmb_margin();
    return 10.0 * pclk_period + 8.0 * clk_period;
  endfunction

  function automatic void cmb_event(int k, Request r, logic definite, real low);
    cmb_event_low[k].push_back(low);
    cmb_event_high[k].push_back(1.0e12);
    cmb_event_definite[k].push_back(definite);
    cmb_event_request[k].push_back(r.id);
  endfunction

  function automatic void cmb_event_done(int k, Request r);
    for (int i = 0; i < cmb_event_request[k].size(); i++) begin
      if (cmb_event_request[k][i] == r.id) begin
        cmb_event_high[k][i] = $realtime;
      end
    end
  endfunction

  function automatic void check_cmb_status(logic [31:0] word, real read_time);
    logic must_be_set;
    logic may_be_set;
    if (word[31:12] != 0 || word[7:4] != 0) begin
      fail($sformatf("CMB_STATUS 0x%08h has reserved bits set", word));
    end
    if (word[11:8] != 0) begin
      fail($sformatf("CMB_STATUS 0x%08h shows an overrun, although no slice exceeded its credits", word));
    end
    for (int k = 0; k < SLICES; k++) begin
      must_be_set = 1'b0;
      may_be_set = 1'b0;
      for (int i = 0; i < cmb_event_low[k].size(); i++) begin
        if (cmb_event_definite[k][i] && cmb_event_high[k][i] <= read_time - cmb_margin() &&
            cmb_event_low[k][i] > cmb_clear_time[k] + cmb_margin()) begin
          must_be_set = 1'b1;
        end
        if (cmb_event_high[k][i] >= cmb_clear_time[k] && cmb_event_low[k][i] <= read_time) begin
          may_be_set = 1'b1;
        end
      end
      if (must_be_set && !word[k]) begin
        fail($sformatf("CMB_STATUS invalid flag of slice %0d reads 0 after a result lane became the canonical NaN", k));
      end
      if (!may_be_set && word[k]) begin
        fail($sformatf("CMB_STATUS invalid flag of slice %0d reads 1 with no NaN result since its clear", k));
      end
    end
  endfunction

  function automatic void cmb_clear(int k, real clear_time);
    cmb_clear_time[k] = clear_time;
    while (cmb_event_low[k].size() > 0 && cmb_event_high[k][0] < clear_time) begin
      void'(cmb_event_low[k].pop_front());
      void'(cmb_event_high[k].pop_front());
      void'(cmb_event_definite[k].pop_front());
      void'(cmb_event_request[k].pop_front());
    end
  endfunction

  // -------------------------------------------------------------------------
  // Core reset: everything in flight is lost, old answers become strays

  function automatic void release_tag(int k, Request r);
    int key;
    key = int'({r.port, r.tag});
    tag_used[k][key] = 1'b0;
    by_key[k][key] = null;
  endfunction

  function automatic void flush_core();
    Request r;
    int ids[$];
    epoch++;
    foreach (live_requests[id]) begin
      ids.push_back(id);
    end
    for (int k = 0; k < SLICES; k++) begin
      lost_live[k] = 0;
      lost_due[k] = 0;
    end
    foreach (ids[i]) begin
      r = live_requests[ids[i]];
      lost_live[r.slice]++;
      if (r.refused || r.finished) begin
        lost_due[r.slice]++;
      end
      release_tag(r.slice, r);
      r.done = 1'b1;
      live_requests.delete(ids[i]);
    end
    for (int k = 0; k < SLICES; k++) begin
      rep_queue[k].delete();
      store_waiting[k].delete();
      refusals_open[k].delete();
      last_rsp_load[k] = 1'b0;
      rep_current[k] = null;
      cpl_group_request[k] = null;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_request[k][entry] = null;
      end
      live_model[k] = 0;
      live_changed[k] = $realtime;
      for (int group = 0; group < GROUPS; group++) begin
        count_enabled[k][group] = 1'b0;
      end
      for (int flag = 0; flag < 3; flag++) begin
        flag_clear_start[k][flag] = core_fall_time;
        flag_clear_end[k][flag] = 1.0e12;
        flag_events[k][flag].delete();
      end
      cmb_clear(k, core_fall_time);
      cmb_clear_time[k] = 1.0e12;
      cmb_event_low[k].delete();
      cmb_event_high[k].delete();
      cmb_event_definite[k].delete();
      cmb_event_request[k].delete();
    end
  endfunction

  function automatic void core_reset_ended();
    core_rise_time = $realtime;
    for (int k = 0; k < SLICES; k++) begin
      for (int flag = 0; flag < 3; flag++) begin
        flag_clear_end[k][flag] = $realtime + 6.0 * clk_period;
      end
      cmb_clear_time[k] = $realtime;
    end
  endfunction

  always @(negedge rst_n) begin
    core_fell = 1'b1;
  end

  // A pulse of rst_n that no edge sees low still resets the core, by the third
  // edge after its fall. What was taken up to then is lost, and the core is
  // judged afresh from the fourth edge on.
  function automatic void follow_core_reset();
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      pulse_edges = 0;
      if (core_low_edges == 4) begin
        flush_core();
      end
    end else begin
      if (core_low_edges > 0) begin
        core_reset_ended();
      end
      core_low_edges = 0;
      core_high_edges++;
      if (core_fell) begin
        pulse_edges = 1;
      end else if (pulse_edges == 4) begin
        pulse_edges = 0;
      end else if (pulse_edges > 0) begin
        pulse_edges++;
      end
      if (pulse_edges == 4) begin
        flush_core();
        core_reset_ended();
      end
    end
    core_fell = 1'b0;
    core_quiet = (core_low_edges >= 4) || (core_low_edges == 0 && core_high_edges <= 3);
    if (!core_started && core_high_edges > 3) begin
      core_started = 1'b1;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Requests

  // Slices 1 and 3 free an entry when its requester completion enters the
  // top's skid stage, which holds two. Up to two of their requests whose
  // completion is due may therefore be open beyond the 32 entries, and have
  // their entry given to a new request.
  function automatic logic stage_slice(int k);
    return k == 1 || k == 3;
  endfunction

  function automatic int stage_allowance(int k, Request newest);
    int due;
    if (!stage_slice(k)) begin
      return 0;
    end
    due = 0;
    foreach (live_requests[id]) begin
      if (live_requests[id].slice == k && live_requests[id] != newest &&
          (live_requests[id].refused || live_requests[id].finished)) begin
        due++;
      end
    end
    return (due < 2) ? due : 2;
  endfunction

  function automatic int displaced_count(int k);
    int count;
    count = 0;
    foreach (live_requests[id]) begin
      if (live_requests[id].slice == k && live_requests[id].displaced) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int reserve_key(int k);
    int key;
    key = random_below(16384);
    for (int tries = 0; tries < 16384; tries++) begin
      if (!tag_used[k][key] && !(fresh_keys && key_spent[k][key])) begin
        tag_used[k][key] = 1'b1;
        key_spent[k][key] = 1'b1;
        return key;
      end
      key = (key + 1) % 16384;
    end
    fail("bench: no free requester tag");
    return 0;
  endfunction

  function automatic logic [46:0] random_address();
    logic [46:0] address;
    address = 47'(random64());
    if (chance(15)) begin
      address[46:30] = '1;
    end
    return address;
  endfunction

  // Ignored bits. They come from their own generator, so that the main
  // sequence of random numbers is the same whatever they are.
  function automatic logic [63:0] ignored_value(int width);
    logic [63:0] value;
    ignored_state = ignored_state ^ (ignored_state << 13);
    ignored_state = ignored_state ^ (ignored_state >> 7);
    ignored_state = ignored_state ^ (ignored_state << 17);
    case (ignored_pick % 4)
      0: value = '0;
      1: value = '1;
      2: value = ignored_state;
      default: begin
        value = 64'd1 << (ignored_walk % width);
        ignored_walk++;
      end
    endcase
    ignored_pick++;
    return value;
  endfunction

  function automatic logic [73:0] set_request_ignored(logic [73:0] h);
    logic [63:0] value;
    if (ignored_mode == 0) begin
      return h;
    end
    value = (ignored_mode == 1) ? 64'd0 : ignored_value(4);
    h[50:47] = value[3:0];
    return h;
  endfunction

  function automatic logic [73:0] set_completion_ignored(logic [73:0] h);
    logic [63:0] value;
    if (ignored_mode == 0) begin
      return h;
    end
    value = (ignored_mode == 1) ? 64'd0 : ignored_value(54);
    h[57:51] = value[53:47];
    h[46:0] = value[46:0];
    return h;
  endfunction

  function automatic logic [73:0] request_header(int k, logic [1:0] cls, int group);
    int key;
    key = reserve_key(k);
    return set_request_ignored(make_header(cls, 6'(key >> 8), 8'(key), 7'(group), 2'(random64()), 2'(random64()),
                                           random_address()));
  endfunction

  function automatic logic [1:0] random_class(int k);
    if (chance(bad_class_pct[k])) begin
      return chance(50) ? 2'd2 : 2'd3;
    end
    return chance(load_pct[k]) ? 2'd0 : 2'd1;
  endfunction

  function automatic void queue_request(int k, logic [1:0] cls, int group, int probe);
    directed_hdr[k].push_back(request_header(k, cls, group));
    directed_data[k].push_back(random_word());
    directed_probe[k].push_back(probe);
  endfunction

  function automatic logic next_request(int k, output logic [73:0] header, output logic [255:0] data, output int probe);
    if (directed_hdr[k].size() > 0) begin
      header = directed_hdr[k].pop_front();
      data = directed_data[k].pop_front();
      probe = directed_probe[k].pop_front();
      return 1'b1;
    end
    if (req_enable[k] && traffic_groups[k].size() > 0 && chance(req_offer_pct[k])) begin
      header = request_header(k, random_class(k), traffic_groups[k][random_below(traffic_groups[k].size())]);
      data = random_word();
      probe = 0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_request(int k);
    logic [73:0] header;
    logic [255:0] data;
    int probe;
    if (!req_busy[k]) begin
      if (next_request(k, header, data, probe)) begin
        req_busy[k] = 1'b1;
        req_probe[k] = probe;
        req_hdr[k] = header;
        req_data[k] = data;
      end
    end
    req_valid[k] = req_busy[k];
  endtask

  // Offers a request at once, between clock edges (first cycle after a reset)
  task automatic offer_now(int k, logic [1:0] cls, int group);
    if (req_busy[k]) begin
      return;
    end
    req_busy[k] = 1'b1;
    req_probe[k] = 0;
    req_hdr[k] = request_header(k, cls, group);
    req_data[k] = random_word();
    req_valid[k] = 1'b1;
  endtask

  task automatic observe_request(int k);
    Request r;
    logic [73:0] h;
    int key;
    if (!(req_valid[k] && req_ready[k])) begin
      return;
    end
    h = req_hdr[k];
    r = new();
    r.id = next_request_id;
    next_request_id++;
    r.slice = k;
    r.epoch = epoch;
    r.cls = hdr_cls(h);
    r.port = hdr_port(h);
    r.tag = hdr_tag(h);
    r.group = hdr_group(h);
    r.addr = hdr_addr(h);
    r.data = req_data[k];
    r.accept_cycle = cycle;
    r.accept_time = $realtime;
    r.probe = req_probe[k];
    predict(r);
    req_busy[k] = 1'b0;
    accepted_count[k]++;
    if (ignored_tracking) begin
      req_ignored_ones[k] |= h[50:47];
      req_ignored_zeros[k] |= ~h[50:47];
    end
    if (accept_logging[k]) begin
      accept_log[k].push_back(cycle);
    end

    // A request of N members holds the next one off for N cycles
    if (follow_epoch[k] == epoch && cycle < follow_until[k]) begin
      fail($sformatf("slice %0d accepted %s %0d cycles after a request of %0d members", k, r.text(),
                     cycle - (follow_until[k] - longint'(follow_members[k])), follow_members[k]));
    end
    follow_epoch[k] = epoch;
    follow_members[k] = r.refused ? 0 : smallest_choice_count(r);
    follow_until[k] = cycle + longint'(follow_members[k]);
    key = int'({r.port, r.tag});
    by_key[k][key] = r;
    live_requests[r.id] = r;
    live_model[k]++;
    live_changed[k] = $realtime;
    last_progress = cycle;
    if (live_model[k] > ENTRIES && live_model[k] > ENTRIES + stage_allowance(k, r)) begin
      fail($sformatf("slice %0d accepted %s with all %0d tracking entries in use", k, r.text(), ENTRIES));
    end
    if (r.group_choices > 1) begin
      open_requests_total++;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (r.offset_choices[slot] > 1) begin
          open_requests_total++;
          break;
        end
      end
    end
    if (r.refused) begin
      refusals_total++;
      flag_event(k, FLAG_REFUSED);
      refusals_open[k].push_back(r);
    end else begin
      rep_queue[k].push_back(r);
    end
  endtask

  // -------------------------------------------------------------------------
  // Replicas and member answers

  task automatic make_answer(Request r, logic [73:0] h);
    Answer a;
    int target;
    logic [1:0] status;
    logic [1:0] cls;
    a = new();
    target = int'(hdr_slice(h));
    a.target = target;
    a.request = r;
    a.slot = int'(h[60:58]);
    a.epoch = epoch;
    a.stray = 1'b0;
    a.stray_kind = 0;
    status = chance(error_pct[target]) ? 2'(random_range(1, 3)) : 2'd0;
    cls = (hdr_cls(h) == 2'd0) ? 2'd2 : 2'd3;
    a.hdr = set_completion_ignored(make_header(cls, hdr_port(h), hdr_tag(h), 7'(random64()), status, hdr_slice(h),
                                               47'(random64())));
    if (cls == 2'd2) begin
      // The queue is refilled first and then popped. With the test and the pop in one
      // ?: or if-else, Verilator 5.046 popped before it tested the size, and the last
      // forced word of each batch was replaced by a random one.
      if (forced_data[target].size() == 0) begin
        forced_data[target].push_back(random_bf16_word());
      end
      a.data = forced_data[target].pop_front();
    end else begin
      a.data = random_word();
    end
    a.ready_cycle = grouped[target] ? NEVER : cycle + longint'(random_range(delay_min[target], delay_max[target]));
    pool[target].push_back(a);
  endtask

  // Answers of one request, released together once all its replicas are out
  task automatic release_group(Request r);
    for (int j = 0; j < SLICES; j++) begin
      for (int i = 0; i < pool[j].size(); i++) begin
        if (pool[j][i].request == r && pool[j][i].ready_cycle == NEVER) begin
          pool[j][i].ready_cycle = cycle + longint'(delay_min[j]);
        end
      end
    end
  endtask

  function automatic void check_finished(Request r);
    if (!r.finished && r.final_count >= 0 && r.counted == r.final_count) begin
      r.finished = 1'b1;
      if (r.cls == 2'd1) begin
        store_waiting[r.slice].push_back(r);
      end
    end
  endfunction

  // The emission of the current request ended after r.replicas replicas
  task automatic close_emission(int k);
    Request r;
    r = rep_current[k];
    rep_current[k] = null;
    if (r == null) begin
      return;
    end
    if (r.final_count >= 0) begin
      return;
    end
    if (!settle_count(r, r.replicas)) begin
      fail($sformatf("slice %0d stopped %s after %0d replicas, which matches neither group word", k, r.text(), r.replicas));
    end
    check_finished(r);
    release_group(r);
  endtask

  task automatic observe_replica(int k);
    Request r;
    logic [73:0] h;
    logic [255:0] data;
    int slot;
    int entry;
    int kept;
    logic [46:0] expected_address;
    logic address_ok;
    longint latency;
    if (!(rep_valid[k] && rep_ready[k])) begin
      return;
    end
    h = rep_hdr[k];
    data = rep_data[k];
    slot = int'(h[60:58]);
    entry = int'(h[65:61]);
    last_progress = cycle;
    replicas_total++;

    if (slot == 0) begin
      if (rep_current[k] != null) begin
        close_emission(k);
      end
      if (rep_queue[k].size() == 0) begin
        fail($sformatf("slice %0d sent a replica that no accepted request owes: %s", k, header_text(h)));
        return;
      end
      r = rep_queue[k].pop_front();
      if (entry_request[k][entry] != null) begin
        if (stage_slice(k) && entry_request[k][entry].finished && displaced_count(k) < 2) begin
          entry_request[k][entry].displaced = 1'b1;
        end else begin
          fail($sformatf("slice %0d gave entry %0d to %s while %s still holds it", k, entry, r.text(),
                         entry_request[k][entry].text()));
        end
      end
      r.entry = entry;
      entries_seen[k][entry] = 1'b1;
      r.started = 1'b1;
      r.first_replica_cycle = cycle;
      entry_request[k][entry] = r;
      rep_current[k] = r;
      latency = cycle - r.accept_cycle;
      first_replica_measured++;
      if (latency > first_replica_max) begin
        first_replica_max = latency;
      end
      if (path_window && r.accept_cycle > path_window_start) begin
        first_path_count[k]++;
        first_path_max[k] = (latency > first_path_max[k]) ? latency : first_path_max[k];
        first_path_min[k] = (latency < first_path_min[k]) ? latency : first_path_min[k];
      end
    end else begin
      r = rep_current[k];
      if (r == null) begin
        fail($sformatf("slice %0d sent replica slot %0d outside any request: %s", k, slot, header_text(h)));
        return;
      end
      if (entry != r.entry || slot != r.replicas) begin
        fail($sformatf("slice %0d sent %s as replica %0d of %s", k, header_text(h), r.replicas, r.text()));
        return;
      end
    end
    if (r.done) begin
      fail($sformatf("slice %0d sent a replica for %s after its requester completion", k, r.text()));
    end

    // Header and data against every table word the request may have read
    if (hdr_cls(h) != r.cls || hdr_group(h) != 0 || hdr_status(h) != 0 || hdr_slice(h) != 2'(k) || data != r.data) begin
      fail($sformatf("slice %0d replica %s, data %h, for %s", k, header_text(h), data, r.text()));
    end
    kept = 0;
    for (int i = 0; i < r.group_choices; i++) begin
      if (word_count(r.group_word[i]) > slot && r.group_word[i][6*slot+:6] == hdr_port(h)) begin
        r.group_word[kept] = r.group_word[i];
        kept++;
      end
    end
    if (kept == 0) begin
      fail($sformatf("slice %0d replica slot %0d port %0d matches no group word %016h of %s", k, slot, hdr_port(h),
                     r.group_word[0], r.text()));
    end else begin
      r.group_choices = kept;
    end
    address_ok = 1'b0;
    for (int i = 0; i < r.offset_choices[slot]; i++) begin
      expected_address = r.addr + 47'({r.offset[slot][i], 3'b000});
      if (hdr_addr(h) == expected_address) begin
        address_ok = 1'b1;
      end
    end
    if (!address_ok) begin
      fail($sformatf("slice %0d replica slot %0d address 0x%012h, expected 0x%012h for %s", k, slot, hdr_addr(h),
                     47'(r.addr + {r.offset[slot][0], 3'b000}), r.text()));
    end

    r.replicas++;
    make_answer(r, h);
    if (r.group_choices > 0 && smallest_choice_count(r) == word_count(r.group_word[0])) begin
      // every word left has the same count
      kept = 1;
      for (int i = 1; i < r.group_choices; i++) begin
        if (word_count(r.group_word[i]) != word_count(r.group_word[0])) begin
          kept = 0;
        end
      end
      if (kept == 1) begin
        r.final_count = word_count(r.group_word[0]);
      end
    end
    if (r.final_count >= 0 && r.replicas == r.final_count) begin
      rep_current[k] = null;
      check_finished(r);
      release_group(r);
    end
  endtask

  // -------------------------------------------------------------------------
  // Member completions

  function automatic Answer pick_answer(int j);
    int ready[$];
    int choice;
    Answer a;
    if (grouped[j] && cpl_group_request[j] != null) begin
      for (int i = 0; i < pool[j].size(); i++) begin
        if (pool[j][i].request == cpl_group_request[j] && pool[j][i].ready_cycle <= cycle) begin
          ready.push_back(i);
        end
      end
    end
    if (ready.size() == 0) begin
      for (int i = 0; i < pool[j].size(); i++) begin
        if (pool[j][i].ready_cycle <= cycle) begin
          ready.push_back(i);
        end
      end
    end
    if (ready.size() == 0) begin
      return null;
    end
    choice = ready[random_below(ready.size())];
    a = pool[j][choice];
    pool[j].delete(choice);
    cpl_group_request[j] = a.request;
    return a;
  endfunction

  // A completion that the slice must drop, built next to a live one where possible
  function automatic Answer make_stray(int j);
    Answer a;
    Request r;
    Request base_request;
    logic [73:0] base_hdr;
    logic have_base;
    int kind;
    int pick;
    int bases[$];
    int slots[$];
    int entries[$];
    logic [73:0] h;
    for (int i = 0; i < pool[j].size(); i++) begin
      r = pool[j][i].request;
      if (r != null) begin
        if (!pool[j][i].stray && pool[j][i].epoch == epoch && !r.done && r.started) begin
          bases.push_back(i);
        end
      end
    end
    have_base = 1'b0;
    base_hdr = '0;
    base_request = null;
    if (bases.size() > 0) begin
      pick = bases[random_below(bases.size())];
      base_hdr = pool[j][pick].hdr;
      base_request = pool[j][pick].request;
      have_base = 1'b1;
    end
    kind = random_below(5);
    h = base_hdr;
    case (kind)
      0: begin
        if (!have_base) begin
          h = make_header(2'(2 + random_below(2)), 6'(random64()), 8'(random64()), 7'd0, 2'd0, 2'(j), 47'd0);
        end
        h[48:47] = 2'(j + random_range(1, 3));
      end
      1: begin
        if (!have_base) begin
          return null;
        end
        case (random_below(3))
          0: h[73:72] = 2'd0;
          1: h[73:72] = 2'd1;
          default: h[73:72] = (hdr_cls(base_hdr) == 2'd2) ? 2'd3 : 2'd2;
        endcase
      end
      2: begin
        if (!have_base) begin
          return null;
        end
        for (int slot = 0; slot < 8; slot++) begin
          if (base_request.slot_counted[slot]) begin
            slots.push_back(slot);
          end
        end
        if (slots.size() == 0) begin
          return null;
        end
        h[60:58] = 3'(slots[random_below(slots.size())]);
      end
      3: begin
        if (!have_base) begin
          return null;
        end
        if (base_request.final_count < 1 || base_request.final_count > 7) begin
          return null;
        end
        h[60:58] = 3'(random_range(base_request.final_count, 7));
      end
      default: begin
        if (!unknown_stray_ok[j]) begin
          return null;
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (entry_request[j][entry] == null) begin
            entries.push_back(entry);
          end
        end
        if (entries.size() == 0) begin
          return null;
        end
        h = make_header(2'(2 + random_below(2)), 6'(random64()), {5'(entries[random_below(entries.size())]), 3'(random64())},
                        7'd0, 2'd0, 2'(j), 47'd0);
      end
    endcase
    h[50:49] = 2'(random64());
    h[57:51] = 7'(random64());
    h[46:0] = 47'(random64());
    h = set_completion_ignored(h);
    a = new();
    a.target = j;
    a.hdr = h;
    a.data = random_word();
    a.ready_cycle = cycle;
    a.epoch = epoch;
    a.request = null;
    a.slot = int'(h[60:58]);
    a.stray = 1'b1;
    a.stray_kind = kind;
    return a;
  endfunction

  task automatic drive_completion(int j);
    Answer a;
    if (!cpl_busy[j] && !member_hold[j] && !chance(cpl_gap_pct[j])) begin
      a = null;
      if (stray_per_mille[j] > 0 && random_below(1000) < stray_per_mille[j]) begin
        a = make_stray(j);
      end
      if (a == null) begin
        a = pick_answer(j);
      end
      if (a != null) begin
        cpl_current[j] = a;
        cpl_busy[j] = 1'b1;
        cpl_hdr[j] = a.hdr;
        cpl_data[j] = a.data;
      end
    end
    cpl_valid[j] = cpl_busy[j];
  endtask

  // Offers a waiting answer at once, between clock edges (first cycle after a reset)
  task automatic completion_now(int j);
    Answer a;
    if (cpl_busy[j] || pool[j].size() == 0) begin
      return;
    end
    a = pool[j].pop_front();
    cpl_current[j] = a;
    cpl_busy[j] = 1'b1;
    cpl_hdr[j] = a.hdr;
    cpl_data[j] = a.data;
    cpl_valid[j] = 1'b1;
  endtask

  task automatic observe_completion(int j);
    Answer a;
    Request r;
    logic [255:0] summed;
    if (!(cpl_valid[j] && cpl_ready[j])) begin
      return;
    end
    a = cpl_current[j];
    cpl_busy[j] = 1'b0;
    last_progress = cycle;
    completions_total++;
    if (ignored_tracking) begin
      cpl_ignored_ones[j] |= {cpl_hdr[j][57:51], cpl_hdr[j][46:0]};
      cpl_ignored_zeros[j] |= ~{cpl_hdr[j][57:51], cpl_hdr[j][46:0]};
    end
    if (a == null) begin
      fail("bench: completion without an answer");
      return;
    end
    if (a.stray || a.epoch != epoch || a.request == null) begin
      flag_event(j, FLAG_STRAY);
      stray_count[j]++;
      stray_kind_count[a.stray ? a.stray_kind : 5]++;
      return;
    end
    r = a.request;
    if (r.done || r.entry < 0 || r.slot_counted[a.slot]) begin
      fail($sformatf("bench: answer for slot %0d of %s is not expected", a.slot, r.text()));
      return;
    end
    if (entry_request[j][r.entry] != r) begin
      fail($sformatf("bench: answer for slot %0d of %s is not expected", a.slot, r.text()));
      return;
    end
    r.slot_counted[a.slot] = 1'b1;
    if (hdr_status(a.hdr) != 0) begin
      r.member_error = 1'b1;
      flag_event(j, FLAG_MEMBER_ERROR);
    end
    if (r.cls == 2'd0) begin
      if (r.counted == 0) begin
        r.sum = a.data;
      end else begin
        summed = bf16_add_lanes(r.sum, a.data);
        if (has_nan_lane(summed) && !r.sum_has_add_nan) begin
          r.sum_has_add_nan = 1'b1;
          cmb_event(j, r, 1'b1, $realtime);
        end
        r.sum = summed;
      end
    end
    r.counted++;
    r.last_completion_cycle = cycle;
    r.rsp_low_before = last_rsp_low[j];
    r.last_completion_time = $realtime;
    check_finished(r);
  endtask

  // -------------------------------------------------------------------------
  // Requester completions

  task automatic observe_response(int k);
    Request r;
    logic [73:0] h;
    logic [255:0] data;
    logic [73:0] expected;
    logic [255:0] expected_data;
    logic [1:0] status;
    int key;
    longint latency;
    if (!(rsp_valid[k] && rsp_ready[k])) begin
      return;
    end
    h = rsp_hdr[k];
    data = rsp_data[k];
    key = int'({hdr_port(h), hdr_tag(h)});
    r = by_key[k][key];
    last_progress = cycle;
    responses_total++;
    if (r == null) begin
      fail($sformatf("slice %0d sent a requester completion that no request owes: %s", k, header_text(h)));
      return;
    end

    if (r.refused) begin
      status = 2'd2;
      expected_data = '0;
    end else begin
      if (!r.started) begin
        fail($sformatf("slice %0d completed %s before any replica", k, r.text()));
        return;
      end
      if (r.final_count < 0) begin
        if (rep_current[k] == r) begin
          rep_current[k] = null;
        end
        if (!settle_count(r, r.replicas)) begin
          fail($sformatf("slice %0d completed %s after %0d replicas, which matches neither group word", k, r.text(),
                         r.replicas));
        end
      end
      if (r.counted != r.final_count) begin
        fail($sformatf("slice %0d completed %s with %0d of %0d member completions counted", k, r.text(), r.counted,
                       r.final_count));
      end
      status = r.member_error ? 2'd1 : 2'd0;
      expected_data = (r.cls == 2'd0) ? r.sum : '0;
      if (r.cls == 2'd1) begin
        latency = cycle - r.last_completion_cycle;
        if (last_rsp_low[k] <= r.last_completion_cycle) begin
          store_completion_measured++;
          if (latency > store_completion_max) begin
            store_completion_max = latency;
          end
          if (store_bound(r) > 4) begin
            store_drain_count[k]++;
            store_drain_max[k] = (latency > store_drain_max[k]) ? latency : store_drain_max[k];
          end
        end
        if (path_window && r.last_completion_cycle > path_window_start && last_rsp_low[k] < path_window_start) begin
          store_path_count[k]++;
          store_path_max[k] = (latency > store_path_max[k]) ? latency : store_path_max[k];
          store_path_min[k] = (latency < store_path_min[k]) ? latency : store_path_min[k];
        end
        if (store_waiting[k].size() > 0 && store_waiting[k][0] != r) begin
          overtaken[k]++;
        end
      end
    end
    expected = make_header((r.cls == 2'd0 || r.cls == 2'd2) ? 2'd2 : 2'd3, r.port, r.tag, 7'd0, status, 2'd0, 47'd0);
    if (h != expected) begin
      fail($sformatf("slice %0d requester completion %s, expected %s for %s", k, header_text(h), header_text(expected),
                     r.text()));
    end
    if (data != expected_data) begin
      fail($sformatf("slice %0d requester completion data\n  got      %h\n  expected %h\n  for %s", k, data,
                     expected_data, r.text()));
    end

    // Combiner invalid flag for this result
    if (r.cls == 2'd0 && !r.refused) begin
      if (r.sum_has_add_nan) begin
        cmb_event_done(k, r);
      end else if (r.final_count == 1 && has_any_nan_lane(r.sum)) begin
        cmb_event(k, r, 1'b0, r.last_completion_time);
        cmb_event_done(k, r);
      end
    end

    // Load results and refusals take turns when both wait. A refusal is queued
    // four edges after its acceptance; two more give the margin. The slice
    // picks a result when the previous one leaves its port. Slices 1 and 3
    // send into a skid stage of two places, which takes the previous one only
    // after the transfer two before it, so their margin counts from there.
    if (r.cls == 2'd0 && !r.refused && last_rsp_load[k]) begin
      foreach (refusals_open[k][i]) begin
        if (refusals_open[k][i].accept_cycle + 6 <= ((k == 1 || k == 3) ? earlier_rsp_cycle[k][1] + 1 : last_rsp_cycle[k])) begin
          fail($sformatf("slice %0d sent two load results in a row while %s waited", k, refusals_open[k][i].text()));
          break;
        end
      end
    end
    last_rsp_load[k] = (r.cls == 2'd0 && !r.refused);
    earlier_rsp_cycle[k][1] = earlier_rsp_cycle[k][0];
    earlier_rsp_cycle[k][0] = last_rsp_cycle[k];
    last_rsp_cycle[k] = cycle;
    if (r.refused) begin
      foreach (refusals_open[k][i]) begin
        if (refusals_open[k][i] == r) begin
          refusals_open[k].delete(i);
          break;
        end
      end
    end

    r.done = 1'b1;
    r.response_cycle = cycle;
    responded_count[k]++;
    release_tag(k, r);
    if (r.started && entry_request[k][r.entry] == r) begin
      entry_request[k][r.entry] = null;
    end
    live_requests.delete(r.id);
    live_model[k]--;
    live_changed[k] = $realtime;
    for (int i = 0; i < store_waiting[k].size(); i++) begin
      if (store_waiting[k][i] == r) begin
        store_waiting[k].delete(i);
        break;
      end
    end
    response_hook(r);
  endtask

  // -------------------------------------------------------------------------
  // Bounds checked every cycle

  // 4 cycles. A store that arrives while completions queued behind a stall of
  // rsp ready still drain, taken as a stall in the 8 cycles before, gets 5 on
  // slices 0 and 2 and 7 on slices 1 and 3, whose skid stage holds two more.
  function automatic longint store_bound(Request r);
    if (r.last_completion_cycle - r.rsp_low_before > 8) begin
      return 4;
    end
    return stage_slice(r.slice) ? 7 : 5;
  endfunction

  // Checked after this edge's transfers, so a request still waiting at the
  // bound has missed it
  task automatic check_bounds(int k);
    Request r;
    // Each cycle with rep ready low, from the acceptance on, moves the bound out by one
    for (int i = 0; i < rep_queue[k].size(); i++) begin
      r = rep_queue[k][i];
      if (!rep_ready[k]) begin
        r.stalls++;
      end
      if (cycle - r.accept_cycle - longint'(r.stalls) >= 5) begin
        fail($sformatf("slice %0d: no first replica 5 cycles after accepting %s, not counting %0d cycles with rep ready low",
                       k, r.text(), r.stalls));
        r.stalls = r.stalls + 1000;
      end
    end
    r = rep_current[k];
    if (r != null) begin
      if (smallest_choice_count(r) > r.replicas && last_rep_low[k] < cycle - 1 && !rep_valid[k]) begin
        fail($sformatf("slice %0d paused the replicas of %s with rep ready", k, r.text()));
      end
    end
    for (int i = 0; i < store_waiting[k].size(); i++) begin
      r = store_waiting[k][i];
      if (cycle - r.last_completion_cycle >= store_bound(r) && last_rsp_low[k] <= r.last_completion_cycle) begin
        fail($sformatf("slice %0d: no requester completion %0d cycles after the last member completion of %s", k,
                       store_bound(r), r.text()));
        store_waiting[k].delete(i);
        break;
      end
    end
  endtask

  // A completion offered on cpl must be taken in the end; 1000 cycles is far
  // beyond any stall that the runs apply
  task automatic check_taken(int k);
    if (cpl_valid[k] && !cpl_ready[k] && !core_quiet) begin
      cpl_waiting[k]++;
      if (cpl_waiting[k] == 1000) begin
        fail($sformatf("a completion offered on cpl%0d for 1000 cycles is not taken: %s", k, header_text(cpl_hdr[k])));
      end
    end else begin
      cpl_waiting[k] = 0;
    end
  endtask

  task automatic check_quiet(int k);
    if (core_quiet && (req_ready[k] || cpl_ready[k] || rep_valid[k] || rsp_valid[k])) begin
      fail($sformatf("slice %0d link active during core reset (req_ready %0d cpl_ready %0d rep_valid %0d rsp_valid %0d)",
                     k, req_ready[k], cpl_ready[k], rep_valid[k], rsp_valid[k]));
    end
  endtask

  // The engine holds what it offers until the transfer
  task automatic check_held(int k);
    if (rep_held[k] && core_low_edges == 0 && pulse_edges == 0) begin
      if (!rep_valid[k] || rep_hdr[k] != rep_held_hdr[k] || rep_data[k] != rep_held_data[k]) begin
        fail($sformatf("rep%0d changed or withdrew a replica before it was taken: %s", k, header_text(rep_held_hdr[k])));
      end
    end
    if (rsp_held[k] && core_low_edges == 0 && pulse_edges == 0) begin
      if (!rsp_valid[k] || rsp_hdr[k] != rsp_held_hdr[k] || rsp_data[k] != rsp_held_data[k]) begin
        fail($sformatf("rsp%0d changed or withdrew a completion before it was taken: %s", k, header_text(rsp_held_hdr[k])));
      end
    end
    rep_held[k] = rep_valid[k] && !rep_ready[k] && !core_quiet && core_low_edges == 0 && pulse_edges == 0;
    rep_held_hdr[k] = rep_hdr[k];
    rep_held_data[k] = rep_data[k];
    rsp_held[k] = rsp_valid[k] && !rsp_ready[k] && !core_quiet && core_low_edges == 0 && pulse_edges == 0;
    rsp_held_hdr[k] = rsp_hdr[k];
    rsp_held_data[k] = rsp_data[k];
  endtask

  task automatic measure();
    logic starved;
    if (window_kind == WINDOW_NONE) begin
      return;
    end
    window_cycles++;
    starved = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (window_ports[k] && req_valid[k] && req_ready[k]) begin
        window_requests++;
      end
      if (window_kind == WINDOW_STORE && rep_valid[k] && rep_ready[k] && hdr_cls(rep_hdr[k]) == 2'd1) begin
        window_count++;
      end
      if (window_kind == WINDOW_LOAD && cpl_valid[k] && cpl_ready[k] && hdr_cls(cpl_hdr[k]) == 2'd2) begin
        window_count++;
      end
      if (window_ports[k] && window_kind == WINDOW_LOAD && !cpl_valid[k]) begin
        starved = 1'b1;
      end
      if (window_ports[k] && window_kind == WINDOW_STORE && !req_valid[k]) begin
        starved = 1'b1;
      end
    end
    if (starved) begin
      window_starved++;
    end
  endtask

  // Header bits that the interface fixes, on every transfer, whether or not
  // the scoreboard can match it to a request
  task automatic check_constants(int k);
    logic [73:0] h;
    if (rsp_valid[k] && rsp_ready[k]) begin
      h = rsp_hdr[k];
      constant_rsp_checked++;
      if (!h[73] || hdr_group(h) != 0 || hdr_slice(h) != 0 || hdr_addr(h) != 0) begin
        fail($sformatf("rsp%0d header %s, fixed bits must be cls[1] 1, group, slice and addr 0", k, header_text(h)));
      end
    end
    if (rep_valid[k] && rep_ready[k]) begin
      h = rep_hdr[k];
      constant_rep_checked++;
      if (hdr_group(h) != 0 || hdr_status(h) != 0 || hdr_slice(h) != 2'(k)) begin
        fail($sformatf("rep%0d header %s, fixed bits must be group 0, status 0 and slice %0d", k, header_text(h), k));
      end
    end
  endtask

  // Transfers by slice for the rate window and the ready patterns
  task automatic count_path(int k);
    if (rate_window) begin
      rate_req[k] += longint'(req_valid[k] && req_ready[k]);
      rate_cpl[k] += longint'(cpl_valid[k] && cpl_ready[k]);
      rate_rsp[k] += longint'(rsp_valid[k] && rsp_ready[k]);
    end
    if (rsp_ready[k] && !core_quiet) begin
      rsp_ready_cycles[k]++;
      rsp_busy_cycles[k] += longint'(rsp_valid[k]);
    end
    if (!presetn) begin
      apb_reset_transfers[k][0] += longint'(req_valid[k] && req_ready[k]);
      apb_reset_transfers[k][1] += longint'(rep_valid[k] && rep_ready[k]);
      apb_reset_transfers[k][2] += longint'(cpl_valid[k] && cpl_ready[k]);
      apb_reset_transfers[k][3] += longint'(rsp_valid[k] && rsp_ready[k]);
    end
  endtask

  // What a slice shows at its ports in one cycle: both readies and valids,
  // and the header and data of what it offers
  function automatic logic [663:0] port_view(int k);
    return {req_ready[k], cpl_ready[k], rep_valid[k], rsp_valid[k],
            rep_valid[k] ? {rep_hdr[k], rep_data[k]} : 330'd0,
            rsp_valid[k] ? {rsp_hdr[k], rsp_data[k]} : 330'd0};
  endfunction

  function automatic string view_text(logic [663:0] view);
    return $sformatf("req_ready %0d cpl_ready %0d rep_valid %0d rsp_valid %0d rep %s rsp %s", view[663], view[662],
                     view[661], view[660], header_text(view[659:586]), header_text(view[329:256]));
  endfunction

  // Records the ports for transcript_length edges after transcript_start, or
  // compares them with the recorded pass
  task automatic follow_transcript();
    logic [663:0] view;
    if (transcript_mode == 0 || $realtime <= transcript_start || transcript_index >= transcript_length) begin
      return;
    end
    for (int k = 0; k < SLICES; k++) begin
      view = port_view(k);
      if (transcript_mode == 1) begin
        transcript[k].push_back(view);
      end else if (!transcript_failed && view != transcript[k][transcript_index]) begin
        transcript_failed = 1'b1;
        fail($sformatf("slice %0d ports differ from the pass with ignored bits at 0, %0d cycles into the pass\n  now    %s\n  before %s",
                       k, transcript_index + 1, view_text(view), view_text(transcript[k][transcript_index])));
      end
    end
    transcript_index++;
  endtask

`ifdef MCE_LINK_MONITOR
  // -------------------------------------------------------------------------
  // Partition links inside the engine: cmb and res of each slice, ld{k} and
  // res of the combiner. They are read by hierarchical name, so this part is
  // built only with MCE_LINK_MONITOR (make bench). The sign-off's bench check
  // holds a bench to the top's ports, and runs without it.

  localparam int LINK_BEATS = WORD_LANES / LANES;
  localparam int BEAT_BITS = 256 / LINK_BEATS;
  localparam int LINK_CREDITS = 8;

  // Links by number: cmb of slice k, ld{k} of the combiner, res of the
  // combiner, res of slice k
  localparam int LINK_CMB = 0;
  localparam int LINK_LD = 4;
  localparam int LINK_RES = 8;
  localparam int LINK_SLICE_RES = 9;
  localparam int LINKS = 13;

  // Fields of a beat: {slice, entry, first, last, status}. A res beat has no
  // marks, and at a slice its slice field is the slice's own number.
  wire [3:0] link_cmb_valid;
  wire [3:0] link_cmb_upper;
  wire [3:0][10:0] link_cmb_fields;
  wire [3:0][255:0] link_cmb_data;
  wire [3:0] link_cmb_credit;
  wire [3:0] link_ld_valid;
  wire [3:0] link_ld_upper;
  wire [3:0][10:0] link_ld_fields;
  wire [3:0][255:0] link_ld_data;
  wire [3:0] link_ld_credit;
  wire [3:0] link_slice_res_valid;
  wire [3:0] link_slice_res_upper;
  wire [3:0][10:0] link_slice_res_fields;
  wire [3:0][255:0] link_slice_res_data;
  wire link_res_valid = dut.u_combiner.res_valid;
  wire link_res_upper = dut.u_combiner.res_upper;
  wire [10:0] link_res_fields = {dut.u_combiner.res_slice, dut.u_combiner.res_entry, 2'b00, dut.u_combiner.res_status};
  wire [255:0] link_res_data = 256'(dut.u_combiner.res_data);

`define MCE_LINK_PORTS(k) \
  assign link_cmb_valid[k] = dut.u_slice``k.cmb_valid; \
  assign link_cmb_upper[k] = dut.u_slice``k.cmb_upper; \
  assign link_cmb_fields[k] = {2'd0, dut.u_slice``k.cmb_entry, dut.u_slice``k.cmb_first, dut.u_slice``k.cmb_last, \
                               dut.u_slice``k.cmb_status}; \
  assign link_cmb_data[k] = 256'(dut.u_slice``k.cmb_data); \
  assign link_cmb_credit[k] = dut.u_slice``k.cmb_credit; \
  assign link_ld_valid[k] = dut.u_combiner.ld``k``_valid; \
  assign link_ld_upper[k] = dut.u_combiner.ld``k``_upper; \
  assign link_ld_fields[k] = {2'd0, dut.u_combiner.ld``k``_entry, dut.u_combiner.ld``k``_first, \
                              dut.u_combiner.ld``k``_last, dut.u_combiner.ld``k``_status}; \
  assign link_ld_data[k] = 256'(dut.u_combiner.ld``k``_data); \
  assign link_ld_credit[k] = dut.u_combiner.ld``k``_credit; \
  assign link_slice_res_valid[k] = dut.u_slice``k.res_valid; \
  assign link_slice_res_upper[k] = dut.u_slice``k.res_upper; \
  assign link_slice_res_fields[k] = {2'(k), dut.u_slice``k.res_entry, 2'b00, dut.u_slice``k.res_status}; \
  assign link_slice_res_data[k] = 256'(dut.u_slice``k.res_data);

  `MCE_LINK_PORTS(0)
  `MCE_LINK_PORTS(1)
  `MCE_LINK_PORTS(2)
  `MCE_LINK_PORTS(3)
`undef MCE_LINK_PORTS

  // Framing state of each link and the counts
  logic link_pending[LINKS];
  logic [10:0] link_pending_fields[LINKS];
  logic [255:0] link_pending_data[LINKS];
  longint link_completions[LINKS];
  longint link_data_checked[LINKS];
  int cmb_outstanding[SLICES];
  int ld_outstanding[SLICES];
  int cmb_outstanding_max = 0;
  int ld_outstanding_max = 0;

  // The last cycle's beats, for the top's register stages
  logic link_previous_known = 1'b0;
  logic [3:0] previous_cmb_valid;
  logic [3:0] previous_cmb_upper;
  logic [3:0][10:0] previous_cmb_fields;
  logic [3:0][255:0] previous_cmb_data;
  logic [3:0] previous_ld_credit;
  logic previous_res_valid;
  logic previous_res_upper;
  logic [10:0] previous_res_fields;
  logic [255:0] previous_res_data;

  // Load completions counted on each slice, by entry, in acceptance order:
  // the request, how many of its completions came before, and the data
  Request link_expect_request[SLICES][ENTRIES][$];
  int link_expect_index[SLICES][ENTRIES][$];
  logic [255:0] link_expect_data[SLICES][ENTRIES][$];
  Answer link_offered[SLICES];
  int link_counted_before[SLICES];

  initial begin
    for (int n = 0; n < LINKS; n++) begin
      link_completions[n] = 0;
      link_data_checked[n] = 0;
    end
    link_reset();
  end

  function automatic string link_name(int n);
    if (n < LINK_LD) begin
      return $sformatf("cmb of slice %0d", n - LINK_CMB);
    end
    if (n < LINK_RES) begin
      return $sformatf("ld%0d of the combiner", n - LINK_LD);
    end
    if (n == LINK_RES) begin
      return "res of the combiner";
    end
    return $sformatf("res of slice %0d", n - LINK_SLICE_RES);
  endfunction

  function automatic string beat_text(int n, logic upper, logic [10:0] fields);
    if (n >= LINK_RES) begin
      return $sformatf("%s beat of slice %0d entry %0d status %0d", upper ? "upper" : "lower", fields[10:9],
                       fields[8:4], fields[1:0]);
    end
    return $sformatf("%s beat of entry %0d first %0d last %0d status %0d", upper ? "upper" : "lower", fields[8:4],
                     fields[3], fields[2], fields[1:0]);
  endfunction

  // Every core reset starts the links afresh, with all credits at the slices
  function automatic void link_reset();
    for (int n = 0; n < LINKS; n++) begin
      link_pending[n] = 1'b0;
      link_pending_fields[n] = '0;
      link_pending_data[n] = '0;
    end
    for (int k = 0; k < SLICES; k++) begin
      cmb_outstanding[k] = 0;
      ld_outstanding[k] = 0;
      link_offered[k] = null;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        link_expect_request[k][entry].delete();
        link_expect_index[k][entry].delete();
        link_expect_data[k][entry].delete();
      end
    end
    link_previous_known = 1'b0;
  endfunction

  // One cycle of link n. Sets started on the first beat of a completion and
  // returns 1 on its last beat, with the whole completion's data.
  function automatic logic link_beat(int n, logic valid, logic upper, logic [10:0] fields, logic [255:0] beat,
                                     output logic started, output logic [255:0] data);
    started = 1'b0;
    data = '0;
    if (link_pending[n]) begin
      link_pending[n] = 1'b0;
      if (!valid) begin
        fail($sformatf("%s: %s came alone, with no upper beat in the next cycle", link_name(n),
                       beat_text(n, 1'b0, link_pending_fields[n])));
        return 1'b0;
      end
      if (!upper) begin
        fail($sformatf("%s: %s followed the %s, two lower beats in a row", link_name(n), beat_text(n, upper, fields),
                       beat_text(n, 1'b0, link_pending_fields[n])));
        return 1'b0;
      end
      if (fields != link_pending_fields[n]) begin
        fail($sformatf("%s: %s differs from its %s", link_name(n), beat_text(n, upper, fields),
                       beat_text(n, 1'b0, link_pending_fields[n])));
        return 1'b0;
      end
      data = (256'(beat) << BEAT_BITS) | link_pending_data[n];
      link_completions[n]++;
      return 1'b1;
    end
    if (!valid) begin
      return 1'b0;
    end
    if (upper) begin
      if (LINK_BEATS == 1) begin
        fail($sformatf("%s: %s with one beat to a completion", link_name(n), beat_text(n, upper, fields)));
      end else begin
        fail($sformatf("%s: %s with no lower beat in the cycle before", link_name(n), beat_text(n, upper, fields)));
      end
      return 1'b0;
    end
    started = 1'b1;
    if (LINK_BEATS == 1) begin
      data = beat;
      link_completions[n]++;
      return 1'b1;
    end
    link_pending[n] = 1'b1;
    link_pending_fields[n] = fields;
    link_pending_data[n] = 256'(beat[BEAT_BITS-1:0]);
    return 1'b0;
  endfunction

  // A load completion on cmb against the member completions that the slice
  // counted for that entry, in the order in which it took them
  function automatic void link_expect_cmb(int k, logic [10:0] fields, logic [255:0] data);
    int entry;
    Request r;
    int index;
    logic [255:0] expected;
    entry = int'(fields[8:4]);
    if (link_expect_request[k][entry].size() == 0) begin
      fail($sformatf("cmb of slice %0d: a load completion for entry %0d, for which no member completion was counted",
                     k, entry));
      return;
    end
    r = link_expect_request[k][entry].pop_front();
    index = link_expect_index[k][entry].pop_front();
    expected = link_expect_data[k][entry].pop_front();
    link_data_checked[LINK_CMB+k]++;
    if (data != expected) begin
      fail($sformatf("cmb of slice %0d: data of completion %0d of %s\n  got      %h\n  expected %h", k, index + 1,
                     r.text(), data, expected));
    end
    if (fields[3] != (index == 0)) begin
      fail($sformatf("cmb of slice %0d: first mark %0d on completion %0d of %s", k, fields[3], index + 1, r.text()));
    end
    if (r.final_count >= 0 && fields[2] != (index + 1 == r.final_count)) begin
      fail($sformatf("cmb of slice %0d: last mark %0d on completion %0d of %0d of %s", k, fields[2], index + 1,
                     r.final_count, r.text()));
    end
    if (fields[2] && fields[1:0] != {1'b0, r.member_error}) begin
      fail($sformatf("cmb of slice %0d: status %0d on the last completion of %s, merged status %0d", k, fields[1:0],
                     r.text(), r.member_error));
    end
  endfunction

  // A load result at a slice against the bench's own sum for that entry
  function automatic void link_expect_result(int k, logic [10:0] fields, logic [255:0] data);
    int entry;
    Request r;
    entry = int'(fields[8:4]);
    r = entry_request[k][entry];
    if (r == null || r.cls != 2'd0 || r.refused || r.counted == 0 || r.counted != r.replicas ||
        (r.final_count >= 0 && r.counted != r.final_count)) begin
      fail($sformatf("res of slice %0d: a load result for entry %0d, which holds no load with every member completion counted%s",
                     k, entry, (r == null) ? "" : $sformatf(" (%s)", r.text())));
      return;
    end
    link_data_checked[LINK_SLICE_RES+k]++;
    if (data != r.sum) begin
      fail($sformatf("res of slice %0d: result data of %s\n  got      %h\n  expected %h", k, r.text(), data, r.sum));
    end
  endfunction

  // The member completion on each cpl link before the scoreboard takes it,
  // then the load completions that it counted
  function automatic void link_note_offers();
    for (int j = 0; j < SLICES; j++) begin
      link_offered[j] = null;
      if (cpl_valid[j] && cpl_ready[j] && cpl_current[j] != null && cpl_current[j].request != null) begin
        link_offered[j] = cpl_current[j];
        link_counted_before[j] = cpl_current[j].request.counted;
      end
    end
  endfunction

  function automatic void link_note_counted();
    Request r;
    for (int j = 0; j < SLICES; j++) begin
      if (link_offered[j] != null) begin
        r = link_offered[j].request;
        if (r.cls == 2'd0 && r.counted == link_counted_before[j] + 1) begin
          link_expect_request[j][r.entry].push_back(r);
          link_expect_index[j][r.entry].push_back(link_counted_before[j]);
          link_expect_data[j][r.entry].push_back(link_offered[j].data);
        end
      end
      link_offered[j] = null;
    end
  endfunction

  function automatic string stage_text(int n, logic valid, logic upper, logic [10:0] fields, logic [255:0] data);
    if (!valid) begin
      return "no beat";
    end
    return $sformatf("%s, data %h", beat_text(n, upper, fields), data[BEAT_BITS-1:0]);
  endfunction

  // Beats sampled at this edge, before the scoreboard takes this edge's
  // transfers. A beat never straddles a core reset, so links are not judged
  // from the fall of rst_n until the core has left reset.
  function automatic void monitor_links();
    logic started;
    logic [255:0] data;
    logic expected_valid;
    if (!rst_n || core_quiet || !core_started || pulse_edges != 0) begin
      link_reset();
      return;
    end

    for (int k = 0; k < SLICES; k++) begin
      // Slice side: one credit for each completion
      if (link_beat(LINK_CMB + k, link_cmb_valid[k], link_cmb_upper[k], link_cmb_fields[k], link_cmb_data[k], started,
                    data)) begin
        link_expect_cmb(k, link_cmb_fields[k], data);
      end
      if (started) begin
        cmb_outstanding[k]++;
        cmb_outstanding_max = (cmb_outstanding[k] > cmb_outstanding_max) ? cmb_outstanding[k] : cmb_outstanding_max;
        if (cmb_outstanding[k] > LINK_CREDITS) begin
          fail($sformatf("cmb of slice %0d: a load completion with %0d already sent and no credit returned for them",
                         k, cmb_outstanding[k] - 1));
        end
      end
      if (link_cmb_credit[k]) begin
        cmb_outstanding[k]--;
        if (cmb_outstanding[k] < 0) begin
          fail($sformatf("cmb_credit of slice %0d: a credit with no load completion outstanding", k));
          cmb_outstanding[k] = 0;
        end
      end

      // Combiner side: at most one completion for each place of its buffer.
      // A credit seen now left a place at the edge before.
      if (link_ld_credit[k]) begin
        ld_outstanding[k]--;
        if (ld_outstanding[k] < 0) begin
          fail($sformatf("ld%0d_credit of the combiner: a credit with no load completion held", k));
          ld_outstanding[k] = 0;
        end
      end
      void'(link_beat(LINK_LD + k, link_ld_valid[k], link_ld_upper[k], link_ld_fields[k], link_ld_data[k], started,
                      data));
      if (started) begin
        ld_outstanding[k]++;
        ld_outstanding_max = (ld_outstanding[k] > ld_outstanding_max) ? ld_outstanding[k] : ld_outstanding_max;
        if (ld_outstanding[k] > LINK_CREDITS) begin
          fail($sformatf("ld%0d of the combiner: %0d load completions held, more than its %0d places", k,
                         ld_outstanding[k], LINK_CREDITS));
        end
      end

      // Results at the slice
      if (link_beat(LINK_SLICE_RES + k, link_slice_res_valid[k], link_slice_res_upper[k], link_slice_res_fields[k],
                    link_slice_res_data[k], started, data)) begin
        link_expect_result(k, link_slice_res_fields[k], data);
      end
    end
    void'(link_beat(LINK_RES, link_res_valid, link_res_upper, link_res_fields, link_res_data, started, data));

    // The top's register stages pass every beat one cycle later, unchanged
    if (link_previous_known) begin
      for (int k = 0; k < SLICES; k++) begin
        if (link_ld_valid[k] != previous_cmb_valid[k] ||
            (link_ld_valid[k] && {link_ld_upper[k], link_ld_fields[k], link_ld_data[k]} !=
             {previous_cmb_upper[k], previous_cmb_fields[k], previous_cmb_data[k]})) begin
          fail($sformatf("ld%0d of the combiner shows %s, where cmb of slice %0d showed %s one cycle before", k,
                         stage_text(LINK_LD + k, link_ld_valid[k], link_ld_upper[k], link_ld_fields[k], link_ld_data[k]),
                         k, stage_text(LINK_CMB + k, previous_cmb_valid[k], previous_cmb_upper[k],
                                       previous_cmb_fields[k], previous_cmb_data[k])));
        end
        if (link_cmb_credit[k] != previous_ld_credit[k]) begin
          fail($sformatf("cmb_credit of slice %0d is %0d, where ld%0d_credit of the combiner was %0d one cycle before",
                         k, link_cmb_credit[k], k, previous_ld_credit[k]));
        end
        expected_valid = previous_res_valid && previous_res_fields[10:9] == 2'(k);
        if (link_slice_res_valid[k] != expected_valid ||
            (expected_valid && {link_slice_res_upper[k], link_slice_res_fields[k], link_slice_res_data[k]} !=
             {previous_res_upper, previous_res_fields, previous_res_data})) begin
          fail($sformatf("res of slice %0d shows %s, where res of the combiner showed %s one cycle before", k,
                         stage_text(LINK_SLICE_RES + k, link_slice_res_valid[k], link_slice_res_upper[k],
                                    link_slice_res_fields[k], link_slice_res_data[k]),
                         stage_text(LINK_RES, previous_res_valid, previous_res_upper, previous_res_fields, previous_res_data)));
        end
      end
    end
    link_previous_known = 1'b1;
    previous_cmb_valid = link_cmb_valid;
    previous_cmb_upper = link_cmb_upper;
    previous_cmb_fields = link_cmb_fields;
    previous_cmb_data = link_cmb_data;
    previous_ld_credit = link_ld_credit;
    previous_res_valid = link_res_valid;
    previous_res_upper = link_res_upper;
    previous_res_fields = link_res_fields;
    previous_res_data = link_res_data;
  endfunction

  function automatic void link_summary();
    note($sformatf("link monitor: load completions on cmb %0d %0d %0d %0d and ld %0d %0d %0d %0d, results on res %0d and at the slices %0d %0d %0d %0d",
                   link_completions[0], link_completions[1], link_completions[2], link_completions[3],
                   link_completions[4], link_completions[5], link_completions[6], link_completions[7],
                   link_completions[8], link_completions[9], link_completions[10], link_completions[11],
                   link_completions[12]));
    note($sformatf("link monitor: data checked on %0d cmb completions and %0d results; at most %0d completions without credit at a slice, %0d held in the combiner",
                   link_data_checked[0] + link_data_checked[1] + link_data_checked[2] + link_data_checked[3],
                   link_data_checked[9] + link_data_checked[10] + link_data_checked[11] + link_data_checked[12],
                   cmb_outstanding_max, ld_outstanding_max));
  endfunction
`endif

  // -------------------------------------------------------------------------
  // Cycle process: sample and check every link

  always @(posedge clk) begin
    cycle = cycle + 1;
    follow_core_reset();
`ifdef MCE_LINK_MONITOR
    monitor_links();
`endif
    if (rate_window) begin
      rate_cycles++;
    end
    for (int k = 0; k < SLICES; k++) begin
      if (!rep_ready[k]) begin
        last_rep_low[k] = cycle;
        if (core_started) begin
          egress_dropped = 1'b1;
        end
      end
      if (!rsp_ready[k]) begin
        last_rsp_low[k] = cycle;
        if (core_started) begin
          rsp_dropped = 1'b1;
        end
      end
    end
    if (core_started) begin
      for (int k = 0; k < SLICES; k++) begin
        check_quiet(k);
        check_held(k);
        check_constants(k);
        count_path(k);
      end
      follow_transcript();
      if (!core_quiet) begin
        for (int k = 0; k < SLICES; k++) begin
          observe_response(k);
        end
        for (int k = 0; k < SLICES; k++) begin
          observe_request(k);
        end
        for (int k = 0; k < SLICES; k++) begin
          observe_replica(k);
        end
`ifdef MCE_LINK_MONITOR
        link_note_offers();
`endif
        for (int k = 0; k < SLICES; k++) begin
          observe_completion(k);
        end
`ifdef MCE_LINK_MONITOR
        link_note_counted();
`endif
        for (int k = 0; k < SLICES; k++) begin
          check_bounds(k);
          check_taken(k);
        end
      end
      measure();
      if (live_requests.num() > 0 && cycle - last_progress > 3000) begin
        fail("no transfer on any link for 3000 cycles with requests outstanding");
        last_progress = cycle;
      end
    end else begin
      last_progress = cycle;
    end
  end

  // Inputs change on the falling edge, away from the edge that samples them
  always @(negedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      drive_request(k);
      drive_completion(k);
      rep_ready[k] = rep_follow[k] ? rep_valid[k] : !rep_stall[k] && chance(rep_ready_pct[k]);
      rsp_ready[k] = !rsp_stall[k] && chance(rsp_ready_pct[k]) && (rsp_period[k] == 0 || cycle % longint'(rsp_period[k]) != 0);
    end
  end

  // APB ready follows the APB reset, judged once the first reset has acted
  logic apb_started = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_started && apb_low_edges >= 2 && apb_pready) begin
        fail("apb_pready is high while the APB block is in reset");
      end
    end else begin
      apb_low_edges = 0;
      apb_high_edges++;
      if (apb_high_edges >= 5) begin
        apb_started = 1'b1;
        if (!apb_pready) begin
          fail("apb_pready is low outside the APB reset");
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // APB master

  // An access drives its setup phase at the next falling edge of pclk, or at
  // once when now is set (first cycle after a reset, between the edges)
  logic apb_active = 1'b0;

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] wdata, logic now);
    int waited;
    if (!now) begin
      @(negedge pclk);
    end
    apb_active = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'(random64());
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to 0x%03h never completes", address));
        break;
      end
    end
    apb_read_data = apb_prdata;
    apb_error = apb_pslverr;
    apb_last_time = $realtime;
    apb_active = 1'b0;
  endtask

  always @(negedge pclk) begin
    if (!apb_active) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  task automatic do_apb_write(logic [11:0] address, logic [31:0] data, logic expect_error);
    apb_access(1'b1, address, data, job_now);
    job_now = 1'b0;
    if (apb_error != expect_error) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h gives pslverr %0d, expected %0d", data, address, apb_error,
                     expect_error));
    end
  endtask

  task automatic do_apb_read(logic [11:0] address, logic expect_error, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, job_now);
    job_now = 1'b0;
    data = apb_read_data;
    if (apb_error != expect_error) begin
      fail($sformatf("APB read of 0x%03h gives pslverr %0d, expected %0d", address, apb_error, expect_error));
    end
  endtask

  task automatic do_apb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    do_apb_read(address, 1'b0, data);
    if (data != expected) begin
      fail($sformatf("APB register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // Polls TBL_STATUS until busy clears, within the bound of the specification
  task automatic do_wait_table(real start_time, real extra, output logic [31:0] status);
    real limit;
    limit = 64.0 * clk_period + 8.0 * pclk_period + 3.0 * pclk_period + extra;
    forever begin
      do_apb_read(REG_TBL_STATUS, 1'b0, status);
      if (!status[0]) begin
        break;
      end
      if ($realtime - start_time > limit) begin
        fail($sformatf("table command started at %0.1f ns still busy after %0.1f ns", start_time, $realtime - start_time));
        break;
      end
    end
    if (status[31:3] != 0) begin
      fail($sformatf("TBL_STATUS 0x%08h has reserved bits set", status));
    end
  endtask

  task automatic do_table_address(int k, int target, int index);
    logic [31:0] value;
    value = {16'd0, 8'(index), 1'b0, 3'(target), 2'b00, 2'(k)};
    if (chance(25)) begin
      value = value | (32'(random64()) & 32'hFFFF_008C);
    end
    do_apb_write(REG_TBL_ADDR, value, 1'b0);
  endtask

  task automatic do_table_data(logic [63:0] data);
    if (data[31:0] != shadow_wdata_lo || chance(10)) begin
      do_apb_write(REG_TBL_WDATA_LO, data[31:0], 1'b0);
      shadow_wdata_lo = data[31:0];
    end
    if (data[63:32] != shadow_wdata_hi || chance(10)) begin
      do_apb_write(REG_TBL_WDATA_HI, data[63:32], 1'b0);
      shadow_wdata_hi = data[63:32];
    end
  endtask

  // Applies a finished write to the model
  function automatic void commit_write(int k, int target, int index, logic [63:0] data, real start_time, real end_time);
    if (target == TARGET_GROUP) begin
      group_value[k][index%GROUPS][0] = data;
      group_known[k][index%GROUPS] = 1;
      count_enabled[k][index%GROUPS] = 1'b1;
    end else if (target >= 1 && target <= 4) begin
      offset_value[k][target-1][index][0] = data[33:0];
      offset_known[k][target-1][index] = 1;
    end else if (target == TARGET_STATUS) begin
      clear_flags(k, data[2:0], start_time, end_time);
    end
  endfunction

  // Checks a table word read back against the model, resolving an open word
  function automatic void check_read(int k, int target, int index, logic [63:0] data, real start_time, real end_time);
    logic matched;
    if (target == TARGET_GROUP) begin
      if (group_known[k][index%GROUPS] == 0) begin
        return;
      end
      matched = 1'b0;
      for (int i = 0; i < group_known[k][index%GROUPS]; i++) begin
        if (group_value[k][index%GROUPS][i] == data) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("slice %0d group %0d reads 0x%016h, expected 0x%016h", k, index % GROUPS, data,
                       group_value[k][index%GROUPS][0]));
      end
      group_value[k][index%GROUPS][0] = data;
      group_known[k][index%GROUPS] = 1;
    end else if (target >= 1 && target <= 4) begin
      if (data[63:34] != 0) begin
        fail($sformatf("slice %0d offset bank %0d word %0d reads 0x%016h, bits 63:34 must read 0", k, target - 1, index, data));
      end
      if (offset_known[k][target-1][index] == 0) begin
        return;
      end
      matched = 1'b0;
      for (int i = 0; i < offset_known[k][target-1][index]; i++) begin
        if (offset_value[k][target-1][index][i] == data[33:0]) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("slice %0d offset bank %0d word %0d reads 0x%016h, expected 0x%016h", k, target - 1, index,
                       data, 64'(offset_value[k][target-1][index][0])));
      end
      offset_value[k][target-1][index][0] = data[33:0];
      offset_known[k][target-1][index] = 1;
    end else if (target == TARGET_STATUS) begin
      check_status_word(k, data, start_time, end_time);
    end else if (data != 0) begin
      fail($sformatf("slice %0d target %0d reads 0x%016h, expected 0", k, target, data));
    end
  endfunction

  // One table command through the APB registers
  task automatic do_table_command(logic write, int k, int target, int index, logic [63:0] data, output logic [63:0] read_data);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    real start_time;
    do_table_address(k, target, index);
    if (write) begin
      do_table_data(data);
      pend_active = 1'b1;
      pend_write = 1'b1;
      pend_slice = k;
      pend_target = target;
      pend_index = index;
      pend_data = (target >= 1 && target <= 4) ? {30'd0, data[33:0]} : data;
    end
    start_time = $realtime;
    do_apb_write(REG_TBL_CMD, {31'd0, write}, 1'b0);
    do_wait_table(start_time, 0.0, status);
    if (status[1] != abandoned_expected || status[2]) begin
      fail($sformatf("TBL_STATUS 0x%08h after a table command, expected abandoned %0d and no core reset", status,
                     abandoned_expected));
    end
    if (write) begin
      commit_write(k, target, index, data, start_time, $realtime);
      pend_active = 1'b0;
      read_data = '0;
    end else begin
      do_apb_read(REG_TBL_RDATA_LO, 1'b0, low);
      do_apb_read(REG_TBL_RDATA_HI, 1'b0, high);
      read_data = {high, low};
      if (target == TARGET_STATUS) begin
        note($sformatf("slice %0d status word 0x%016h", k, read_data));
      end
      check_read(k, target, index, read_data, start_time, $realtime);
    end
  endtask


  function automatic logic [63:0] group_word(int count, logic [1:0] op, logic [47:0] members);
    return {10'(random64()), op, 4'(count), members};
  endfunction

  function automatic logic [47:0] random_members();
    return 48'(random64());
  endfunction

  // Offsets first, then the group word, so a group is only enabled complete
  task automatic program_group(int k, int group, int count, logic [1:0] op, logic [47:0] members);
    logic [63:0] offset;
    for (int slot = 0; slot < count && slot < 8; slot++) begin
      offset = {30'(random64()), random_below(8) == 0 ? 1'b1 : 1'b0, 33'(random64())};
      if (chance(20)) begin
        offset[32:20] = '1;
      end
      table_write(k, 1 + slot % 4, (group << 1) | (slot / 4), offset);
    end
    table_write(k, TARGET_GROUP, group, group_word(count, op, members));
  endtask

  task automatic read_status(int k);
    table_read(k, TARGET_STATUS, random_below(256));
  endtask

  task automatic clear_status(int k);
    table_write(k, TARGET_STATUS, random_below(256), {61'(random64()), 3'b111});
  endtask

  task automatic do_read_cmb();
    logic [31:0] word;
    do_apb_read(REG_CMB_STATUS, 1'b0, word);
    note($sformatf("CMB_STATUS 0x%08h", word));
    check_cmb_status(word, apb_last_time);
  endtask

  task automatic do_clear_cmb(logic [3:0] mask);
    do_apb_write(REG_CMB_CLEAR, {28'(random64()), mask}, 1'b0);
    for (int k = 0; k < SLICES; k++) begin
      if (mask[k]) begin
        cmb_clear(k, apb_last_time - pclk_period);
      end
    end
  endtask

  // Register accesses run in one APB process. The run sequences post each
  // access and wait for it, so every access is compiled once rather than
  // inlined at each of its call sites.
  localparam int JOB_WRITE = 0;
  localparam int JOB_READ = 1;
  localparam int JOB_EXPECT = 2;
  localparam int JOB_TABLE = 3;
  localparam int JOB_TABLE_ADDRESS = 4;
  localparam int JOB_TABLE_DATA = 5;
  localparam int JOB_WAIT_TABLE = 6;
  localparam int JOB_CMB_READ = 7;
  localparam int JOB_CMB_CLEAR = 8;

  initial begin : apb_server
    logic [31:0] word;
    logic [63:0] table_word;
    forever begin
      wait (jobs_posted > jobs_done);
      case (job_kind)
        JOB_WRITE: do_apb_write(job_address, job_data, job_expect_error);
        JOB_READ: begin
          do_apb_read(job_address, job_expect_error, word);
          job_result = word;
        end
        JOB_EXPECT: do_apb_expect(job_address, job_data);
        JOB_TABLE: begin
          do_table_command(job_write, job_slice, job_target, job_index, job_table_data, table_word);
          job_table_result = table_word;
        end
        JOB_TABLE_ADDRESS: do_table_address(job_slice, job_target, job_index);
        JOB_TABLE_DATA: do_table_data(job_table_data);
        JOB_WAIT_TABLE: begin
          do_wait_table(job_start, job_extra, word);
          job_result = word;
        end
        JOB_CMB_READ: do_read_cmb();
        JOB_CMB_CLEAR: do_clear_cmb(job_data[3:0]);
        default: fail("bench: unknown APB job");
      endcase
      jobs_done++;
    end
  end

  task automatic run_job(int kind);
    job_kind = kind;
    jobs_posted++;
    wait (jobs_done == jobs_posted);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic expect_error);
    job_address = address;
    job_data = data;
    job_expect_error = expect_error;
    run_job(JOB_WRITE);
  endtask

  task automatic apb_read(logic [11:0] address, logic expect_error, output logic [31:0] data);
    job_address = address;
    job_expect_error = expect_error;
    run_job(JOB_READ);
    data = job_result;
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    job_address = address;
    job_data = expected;
    run_job(JOB_EXPECT);
  endtask

  task automatic table_command(logic write, int k, int target, int index, logic [63:0] data, output logic [63:0] read_data);
    job_write = write;
    job_slice = k;
    job_target = target;
    job_index = index;
    job_table_data = data;
    run_job(JOB_TABLE);
    read_data = job_table_result;
  endtask

  task automatic table_write(int k, int target, int index, logic [63:0] data);
    logic [63:0] unused;
    table_command(1'b1, k, target, index, data, unused);
  endtask

  task automatic table_read(int k, int target, int index);
    logic [63:0] unused;
    table_command(1'b0, k, target, index, 64'd0, unused);
  endtask

  task automatic write_table_address(int k, int target, int index);
    job_slice = k;
    job_target = target;
    job_index = index;
    run_job(JOB_TABLE_ADDRESS);
  endtask

  task automatic write_table_data(logic [63:0] data);
    job_table_data = data;
    run_job(JOB_TABLE_DATA);
  endtask

  task automatic wait_table(real start_time, real extra, output logic [31:0] status);
    job_start = start_time;
    job_extra = extra;
    run_job(JOB_WAIT_TABLE);
    status = job_result;
  endtask

  task automatic read_cmb_status();
    run_job(JOB_CMB_READ);
  endtask

  task automatic clear_cmb_status(logic [3:0] mask);
    job_data = {28'd0, mask};
    run_job(JOB_CMB_CLEAR);
  endtask

  // -------------------------------------------------------------------------
  // Run control

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_engine();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(20.0 + 0.001 * real'(random_range(0, 9999)));
    presetn = 1'b1;
    #(0.001 * real'(random_range(0, 4999)));
    rst_n = 1'b1;
    wait_cycles(8);
    @(posedge pclk);
    repeat (5) @(posedge pclk);
  endtask

  function automatic logic members_idle();
    for (int j = 0; j < SLICES; j++) begin
      if (cpl_busy[j]) begin
        return 1'b0;
      end
      for (int i = 0; i < pool[j].size(); i++) begin
        if (pool[j][i].epoch == epoch && !pool[j][i].stray) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic pause_requests();
    for (int k = 0; k < SLICES; k++) begin
      req_enable[k] = 1'b0;
    end
    for (int waited = 0; waited < 5000; waited++) begin
      if (!req_busy[0] && !req_busy[1] && !req_busy[2] && !req_busy[3] && directed_hdr[0].size() == 0 &&
          directed_hdr[1].size() == 0 && directed_hdr[2].size() == 0 && directed_hdr[3].size() == 0) begin
        return;
      end
      wait_cycles(1);
    end
    fail("requests offered for 5000 cycles are still not accepted");
  endtask

  // Stops new requests and waits until every request has its completion
  task automatic drain(int limit);
    for (int k = 0; k < SLICES; k++) begin
      member_hold[k] = 1'b0;
      stray_per_mille[k] = 0;
      unknown_stray_ok[k] = 1'b0;
      rep_stall[k] = 1'b0;
      rsp_stall[k] = 1'b0;
    end
    pause_requests();
    for (int waited = 0; waited < limit; waited++) begin
      if (live_requests.num() == 0 && members_idle()) begin
        wait_cycles(4);
        return;
      end
      wait_cycles(1);
    end
    foreach (live_requests[id]) begin
      note($sformatf("outstanding: %s", live_requests[id].text()));
    end
    fail($sformatf("%0d requests still outstanding %0d cycles into the drain", live_requests.num(), limit));
  endtask

  task automatic traffic(logic [3:0] slices, int loads);
    for (int k = 0; k < SLICES; k++) begin
      req_enable[k] = slices[k];
      load_pct[k] = loads;
    end
  endtask

  task automatic open_window(int kind, logic [3:0] ports);
    window_kind = WINDOW_NONE;
    window_cycles = 0;
    window_count = 0;
    window_starved = 0;
    window_requests = 0;
    window_ports = ports;
    window_kind = kind;
  endtask

  function automatic real close_window(real per_cycle);
    window_kind = WINDOW_NONE;
    if (window_cycles == 0) begin
      return 0.0;
    end
    note($sformatf("window: %0d cycles, %0d transfers, %0d requests accepted, %0d cycles not offered", window_cycles,
                   window_count, window_requests, window_starved));
    return 100.0 * real'(window_count) / (per_cycle * real'(window_cycles));
  endfunction

  // Hook for runs that time individual requests
  longint probe_latency[$];
  int probe_kind[$];
  int probe_slice[$];

  function automatic void response_hook(Request r);
    if (r.probe != 0) begin
      probe_kind.push_back(r.probe);
      probe_slice.push_back(r.slice);
      probe_latency.push_back(r.refused ? (r.response_cycle - r.accept_cycle) : (r.response_cycle - r.last_completion_cycle));
    end
  endfunction

  // -------------------------------------------------------------------------
  // Runs

  task automatic set_links(int k, int rep_pct, int rsp_pct, int gap_pct, int shortest, int longest);
    rep_ready_pct[k] = rep_pct;
    rsp_ready_pct[k] = rsp_pct;
    cpl_gap_pct[k] = gap_pct;
    delay_min[k] = shortest;
    delay_max[k] = longest;
  endtask

  task automatic wait_members_empty(int limit);
    for (int waited = 0; waited < limit; waited++) begin
      if (pool[0].size() == 0 && pool[1].size() == 0 && pool[2].size() == 0 && pool[3].size() == 0 &&
          !cpl_busy[0] && !cpl_busy[1] && !cpl_busy[2] && !cpl_busy[3]) begin
        return;
      end
      wait_cycles(1);
    end
    fail("member answers still waiting");
  endtask

  task automatic check_rate(string name, real rate, real low);
    $display("FIGURE %s %0.2f", name, rate);
    if (rate < low) begin
      fail($sformatf("%s is %0.2f, bound %0.0f", name, rate, low));
    end
  endtask

  // A load rate above the combiner's peak means that it skipped a half
  task automatic check_reduce_rate(string name, real rate);
    check_rate(name, rate, REDUCE_RATE_MIN_PCT);
    if (rate > REDUCE_PEAK_PCT + 1.0) begin
      fail($sformatf("%s is %0.2f, above the %0.0f that %0d combiner lanes allow", name, rate, REDUCE_PEAK_PCT, LANES));
    end
  endtask

  // Distinct groups for a run, drawn from the seed
  int run_groups[$];

  function automatic int new_group();
    int group;
    group = random_below(GROUPS);
    while (group inside {run_groups}) begin
      group = (group + 1) % GROUPS;
    end
    run_groups.push_back(group);
    return group;
  endfunction

  // Workload: a window of multicast stores, a window of loads on every slice,
  // then mixed traffic with stores among streaming load completions
  task automatic run_workload();
    real replica_rate;
    real reduce_rate;
    int wide[SLICES];
    int narrow[SLICES];
    int wide_count[SLICES] = '{8, 7, 6, 5};
    int narrow_count[SLICES] = '{3, 2, 4, 1};
    for (int k = 0; k < SLICES; k++) begin
      wide[k] = new_group();
      narrow[k] = new_group();
      program_group(k, wide[k], wide_count[k], 2'b11, random_members());
      program_group(k, narrow[k], narrow_count[k], 2'b11, random_members());
      traffic_groups[k] = '{wide[k], narrow[k]};
      set_links(k, 100, 100, 0, 1, 3);
      error_pct[k] = 1;
    end
    $display("FIGURE traffic_start_ns %0.1f", $realtime);

    traffic(4'hF, 0);
    wait_cycles(200);
    open_window(WINDOW_STORE, 4'hF);
    wait_cycles(1000);
    replica_rate = close_window(4.0);

    traffic(4'hF, 100);
    wait_cycles(400);
    open_window(WINDOW_LOAD, 4'hF);
    wait_cycles(1000);
    reduce_rate = close_window(1.0);

    traffic(4'hF, 80);
    wait_cycles(1200);
    drain(5000);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);

    for (int k = 0; k < SLICES; k++) begin
      read_status(k);
    end
    read_cmb_status();
    check_rate("replica_rate_pct", replica_rate, 98.0);
    check_reduce_rate("reduce_rate_pct", reduce_rate);
  endtask

  // Each slice alone in turn: single-member loads, then eight-member loads
  // whose completions for one tag arrive back to back
  task automatic run_slice_reduce();
    real rate;
    real lowest;
    longint span;
    int single;
    int eight;
    int mixed_bound;
    longint mixed_lowest;
    single = new_group();
    eight = new_group();
    for (int k = 0; k < SLICES; k++) begin
      program_group(k, single, 1, 2'b11, random_members());
      program_group(k, eight, 8, 2'b11, random_members());
    end
    lowest = 100.0;
    mixed_lowest = 600;
    for (int k = 0; k < SLICES; k++) begin
      traffic_groups[k] = '{single};
      grouped[k] = 1'b0;
      set_links(k, 100, 100, 0, 1, 3);

      // rep_ready raised only while a replica is offered, from an idle slice.
      // A ready without a replica transfers nothing and is no stall, so the
      // requests are still taken at one a cycle. They are stores, because
      // loads would wait on the combiner.
      rep_follow[k] = 1'b1;
      offer_burst(k, single, 64, 1, span);
      rep_follow[k] = 1'b0;
      if (span != 64) begin
        fail($sformatf("slice %0d took 64 single-member requests in %0d cycles with rep_ready high only under a replica",
                       k, span));
      end

      traffic(4'(1 << k), 100);
      wait_cycles(200);
      open_window(WINDOW_LOAD, 4'(1 << k));
      wait_cycles(600);
      rate = close_window(1.0);
      note($sformatf("slice %0d single-member loads: %0.2f%%", k, rate));
      lowest = (rate < lowest) ? rate : lowest;
      if (window_requests < int'(6.0 * REDUCE_RATE_MIN_PCT)) begin
        fail($sformatf("slice %0d accepted %0d single-member loads in 600 cycles, expected %0.0f%% of one a cycle", k,
                       window_requests, REDUCE_PEAK_PCT));
      end

      // Status and unused targets need no SRAM cycle, so they never hold admission.
      // Stores again, after the loads have left.
      traffic(4'(1 << k), 0);
      wait_cycles(200);
      open_window(WINDOW_LOAD, 4'(1 << k));
      for (int target = TARGET_STATUS; target < 8; target++) begin
        table_read(k, target, random_below(256));
        table_write(k, target, random_below(256), (target == TARGET_STATUS) ? {61'(random64()), 3'd0} : 64'(random64()));
      end
      rate = close_window(1.0);
      if (window_requests != window_cycles) begin
        fail($sformatf("slice %0d accepted %0d single-member requests in %0d cycles of commands to targets 5 to 7", k,
                       window_requests, window_cycles));
      end

      // Single-member loads and stores in blocks of 24, offered every cycle:
      // load results queue behind the stores that overtake them
      traffic(4'(1 << k), 0);
      req_enable[k] = 1'b0;
      for (int request = 0; request < 840; request++) begin
        queue_request(k, 2'((request / 24) % 2), single, 0);
      end
      wait_cycles(200);
      open_window(WINDOW_LOAD, 4'(1 << k));
      wait_cycles(600);
      rate = close_window(1.0);
      pause_requests();

      // A slice alone gets every turn of the combiner, so a block of 24 loads
      // is taken in 24 * WORD_LANES / LANES cycles and a block of 24 stores in
      // 24. The bound is 98% of that rate, as for the load rates: 392 of 600
      // at 8 lanes, 588 at 16.
      mixed_bound = (98 * 600 * 48) / (100 * (24 * WORD_LANES / LANES + 24));
      note($sformatf("slice %0d mixed single-member requests: %0d of 600 cycles, bound %0d", k, window_requests,
                     mixed_bound));
      mixed_lowest = (window_requests < mixed_lowest) ? window_requests : mixed_lowest;
      if (window_requests < longint'(mixed_bound)) begin
        fail($sformatf("slice %0d accepted %0d mixed single-member requests in 600 cycles, expected %0d", k,
                       window_requests, mixed_bound));
      end
      traffic(4'(1 << k), 100);

      traffic_groups[k] = '{eight};
      grouped[k] = 1'b1;
      set_links(k, 100, 100, 0, 1, 1);
      wait_cycles(300);
      open_window(WINDOW_LOAD, 4'(1 << k));
      wait_cycles(600);
      rate = close_window(1.0);
      note($sformatf("slice %0d back-to-back completions for one tag: %0.2f%%", k, rate));
      lowest = (rate < lowest) ? rate : lowest;
      drain(3000);
    end
    for (int k = 0; k < SLICES; k++) begin
      read_status(k);
    end
    $display("FIGURE mixed_requests_min %0d", mixed_lowest);
    check_reduce_rate("slice_reduce_rate_pct", lowest);
  endtask

  // Single-member loads, 13 a round, while rsp is held low, so that the
  // load-result queue of 12 places fills and the last completion waits on
  // cpl. Each round moves the queue's head by one place, and after 12 rounds
  // the queue has been full with its head at every place.
  task automatic fill_result_queue(int k, int group);
    for (int round = 0; round < 12; round++) begin
      rsp_stall[k] = 1'b1;
      for (int request = 0; request < 13; request++) begin
        queue_request(k, 2'd0, group, 0);
      end
      wait_cycles(120);
      rsp_stall[k] = 1'b0;
      for (int waited = 0; waited < 400 && live_model[k] > 0; waited++) begin
        wait_cycles(1);
      end
      if (live_model[k] > 0) begin
        fail($sformatf("slice %0d still holds %0d loads 400 cycles after rsp_ready returned", k, live_model[k]));
      end
    end

    // Load results and refusals queued together behind the stall leave in turns
    rsp_stall[k] = 1'b1;
    for (int request = 0; request < 9; request++) begin
      queue_request(k, (request % 3 == 2) ? 2'd2 : 2'd0, group, 0);
    end
    wait_cycles(100);
    rsp_stall[k] = 1'b0;

    // Loads at one a cycle with rsp_ready high in a quarter of the cycles at
    // random, so that the queue runs full while results still leave
    rsp_ready_pct[k] = 25;
    for (int request = 0; request < 200; request++) begin
      queue_request(k, 2'd0, group, 0);
    end
    pause_requests();
    rsp_ready_pct[k] = 100;
    for (int waited = 0; waited < 600 && live_model[k] > 0; waited++) begin
      wait_cycles(1);
    end
  endtask

  // Backpressure on every link; the slices share their member ports
  task automatic run_backpressure();
    logic [47:0] members_five;
    logic [47:0] members_one;
    logic [47:0] members_two;
    int five;
    int one;
    int two;
    int k;
    members_five = random_members();
    members_one = random_members();
    members_two = random_members();
    five = new_group();
    one = new_group();
    two = new_group();
    for (int slice = 0; slice < SLICES; slice++) begin
      program_group(slice, five, 5, 2'b11, members_five);
      program_group(slice, one, 1, 2'b11, members_one);
      program_group(slice, two, 2, 2'b11, members_two);
    end

    // All slices send to the same members at once
    for (int round = 0; round < 6; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        queue_request(slice, 2'(round % 2), five, 0);
      end
      wait_cycles(12);
    end
    wait_cycles(100);

    data_mix = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      traffic_groups[slice] = '{five, one};
      set_links(slice, 60, 60, 30, 1, 40);
      req_offer_pct[slice] = 60;
      error_pct[slice] = 5;
      bad_class_pct[slice] = 5;
    end
    traffic(4'hF, 50);
    repeat (16) begin
      k = random_below(SLICES);
      if (chance(50)) begin
        rep_stall[k] = 1'b1;
      end else begin
        rsp_stall[k] = 1'b1;
      end
      wait_cycles(random_range(30, 200));
      rep_stall[k] = 1'b0;
      rsp_stall[k] = 1'b0;
      wait_cycles(random_range(10, 80));
    end

    // Short egress stalls under requests always offered: admission must
    // still keep every first replica within 5 cycles plus the stalls
    for (int slice = 0; slice < SLICES; slice++) begin
      traffic_groups[slice] = '{five, one, two};
      set_links(slice, 88, 100, 0, 1, 6);
      req_offer_pct[slice] = 100;
    end
    wait_cycles(800);

    // Fill every tracking table and read the live counts
    for (int slice = 0; slice < SLICES; slice++) begin
      bad_class_pct[slice] = 0;
      req_offer_pct[slice] = 100;
      set_links(slice, 100, 100, 0, 1, 4);
      member_hold[slice] = 1'b1;
    end
    wait_cycles(600);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (live_model[slice] != ENTRIES) begin
        fail($sformatf("slice %0d holds %0d requests with its members silent, expected all %0d entries in use", slice,
                       live_model[slice], ENTRIES));
      end
      read_status(slice);
    end
    drain(8000);
    for (int slice = 0; slice < SLICES; slice++) begin
      read_status(slice);
    end

    // Full load-result queues, one slice at a time
    for (int slice = 0; slice < SLICES; slice++) begin
      set_links(slice, 100, 100, 0, 1, 2);
      fill_result_queue(slice, one);
    end
    drain(2000);

    // Invalid flags cleared one slice pair at a time
    read_cmb_status();
    clear_cmb_status(4'b0101);
    #(cmb_margin());
    read_cmb_status();
    clear_cmb_status(4'b1010);
    #(cmb_margin());
    read_cmb_status();

    // Stores alone to groups of two and one members, always offered, under
    // short egress stalls. With no load holding an entry, admission alone
    // limits the requests, and a stall while a request of two members raises
    // the horizon leaves it above the limit for the next request.
    for (int slice = 0; slice < SLICES; slice++) begin
      traffic_groups[slice] = '{two, one};
      set_links(slice, 80, 100, 0, 1, 6);
      req_offer_pct[slice] = 100;
    end
    traffic(4'hF, 0);
    wait_cycles(500);
    drain(2000);
  endtask

  // Reduction words that hit the rounding, zero, overflow and NaN rules
  function automatic logic [255:0] special_word(int member);
    logic [255:0] word;
    word = random_bf16_word();
    case (member)
      0: word[127:0] = {16'h3F81, 16'h0080, 16'h8001, 16'h7F7F, 16'h7F80, 16'h8000, 16'h4000, 16'h3F80};
      1: word[127:0] = {16'h3B80, 16'h8081, 16'h0001, 16'h7F7F, 16'hFF80, 16'h8000, 16'hC000, 16'h3B80};
      2: word[127:0] = {16'h3B80, 16'h0081, 16'h8000, 16'hFF7F, 16'h3F80, 16'h8000, 16'h4040, 16'hBF80};
      default: word[127:0] = {16'hBB80, 16'h8080, 16'h0000, 16'h7F00, 16'h4000, 16'h8000, 16'hC040, 16'h3B80};
    endcase
    return word;
  endfunction

  task automatic apb_register_checks();
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_ID | 12'h3, ID_VALUE);
    apb_expect(REG_TBL_STATUS, 32'd0);
    apb_expect(REG_TBL_CMD, 32'd0);
    apb_expect(REG_CMB_CLEAR, 32'd0);
    apb_write(REG_TBL_ADDR, 32'hFFFF_FFFF, 1'b0);
    apb_expect(REG_TBL_ADDR, 32'h0000_FF73);
    apb_write(REG_TBL_ADDR | 12'h2, 32'h0000_1234, 1'b0);
    apb_expect(REG_TBL_ADDR, 32'h0000_1230);
    low = 32'(random64());
    high = 32'(random64());
    apb_write(REG_TBL_WDATA_LO, low, 1'b0);
    apb_write(REG_TBL_WDATA_HI | 12'h1, high, 1'b0);
    apb_expect(REG_TBL_WDATA_LO, low);
    apb_expect(REG_TBL_WDATA_HI, high);
    shadow_wdata_lo = low;
    shadow_wdata_hi = high;

    // Unlisted addresses and read-only registers refuse writes and change nothing
    apb_read(12'h028, 1'b1, data);
    apb_read(12'h3FC, 1'b1, data);
    apb_read(12'hFFC, 1'b1, data);
    apb_write(12'h028, 32'(random64()), 1'b1);
    apb_write(12'h804, 32'(random64()), 1'b1);
    apb_write(12'hFFC, 32'(random64()), 1'b1);
    apb_write(REG_ID, 32'(random64()), 1'b1);
    apb_write(REG_TBL_RDATA_LO, 32'(random64()), 1'b1);
    apb_write(REG_TBL_RDATA_HI, 32'(random64()), 1'b1);
    apb_write(REG_CMB_STATUS, 32'(random64()), 1'b1);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_TBL_ADDR, 32'h0000_1230);
    apb_expect(REG_TBL_WDATA_LO, low);
    apb_expect(REG_TBL_WDATA_HI, high);
    apb_expect(REG_TBL_RDATA_LO, 32'd0);
    apb_expect(REG_TBL_RDATA_HI, 32'd0);
    apb_write(REG_TBL_STATUS, 32'd0, 1'b0);
    apb_expect(REG_TBL_STATUS, 32'd0);
  endtask

  // Address lines of the group table and the offset banks: a word at index 0,
  // then one at each index with a single bit set, then index 0 read back. A
  // stuck address bit puts a later word over the first. The words differ in
  // their low half alone, which saves an APB write each.
  task automatic table_address_lines(int k);
    logic [31:0] high;
    int bits;
    high = 32'(random64());
    for (int target = TARGET_GROUP; target <= 4; target++) begin
      bits = (target == TARGET_GROUP) ? 7 : 8;
      table_write(k, target, 0, {high, 32'(random64())});
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        table_write(k, target, 1 << bit_index, {high, 32'(random64())});
      end
      table_read(k, target, 0);
    end
  endtask

  // Refusals, member errors, stray completions and the APB registers
  task automatic run_errors();
    real start_time;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int disabled;
    int nine;
    int fifteen;
    int no_class;
    int stores_only;
    int loads_only;
    int normal;
    int busy_slice;
    apb_register_checks();
    for (int k = 0; k < SLICES; k++) begin
      table_address_lines(k);
    end

    disabled = new_group();
    nine = new_group();
    fifteen = new_group();
    no_class = new_group();
    stores_only = new_group();
    loads_only = new_group();
    normal = new_group();
    for (int k = 0; k < SLICES; k++) begin
      table_write(k, TARGET_GROUP, disabled, group_word(0, 2'b11, random_members()));
      table_write(k, TARGET_GROUP, nine, group_word(9, 2'b11, random_members()));
      table_write(k, TARGET_GROUP, fifteen | 128, group_word(15, 2'b11, random_members()));
      table_write(k, TARGET_GROUP, no_class, group_word(3, 2'b00, random_members()));
      program_group(k, stores_only, 2, 2'b01, random_members());
      program_group(k, loads_only, 2, 2'b10, random_members());
      program_group(k, normal, 4, 2'b11, random_members());
      traffic_groups[k] = '{disabled, nine, fifteen, no_class, stores_only, loads_only, normal, normal, normal};
    end
    table_read(0, TARGET_GROUP, normal);
    table_read(1, TARGET_GROUP, fifteen);
    table_read(2, 1, normal << 1);
    table_read(3, 2, normal << 1);
    table_read(0, 3, normal << 1);
    table_read(1, 4, normal << 1);
    table_read(2, 6, random_below(256));
    table_read(3, 7, random_below(256));
    table_write(1, 6, random_below(256), 64'(random64()));
    table_write(2, 7, random_below(256), 64'(random64()));

    // A command while busy is refused and changes nothing: had this write
    // started, it would put the random data into the group
    busy_slice = random_below(SLICES);
    write_table_data({32'(random64()), 32'(random64())});
    write_table_address(busy_slice, TARGET_GROUP, normal);
    start_time = $realtime;
    apb_write(REG_TBL_CMD, 32'd0, 1'b0);
    apb_write(REG_TBL_CMD, 32'd1, 1'b1);
    wait_table(start_time, 0.0, status);
    if (status[2:1] != 0) begin
      fail($sformatf("TBL_STATUS 0x%08h after a refused command", status));
    end
    apb_read(REG_TBL_RDATA_LO, 1'b0, low);
    apb_read(REG_TBL_RDATA_HI, 1'b0, high);
    check_read(busy_slice, TARGET_GROUP, normal, {high, low}, start_time, $realtime);
    table_read(busy_slice, TARGET_GROUP, normal);

    // TBL_ADDR rewritten while busy: the command keeps the address of its
    // TBL_CMD write. The core clock runs 40 times slower here, so that the
    // rewrite lands before the core side takes the command.
    write_table_address(busy_slice, TARGET_GROUP, normal);
    clk_stretch = 40.0;
    wait_cycles(2);
    start_time = $realtime;
    apb_write(REG_TBL_CMD, 32'd0, 1'b0);
    write_table_address((busy_slice + 1) % SLICES, 6 + random_below(2), random_below(256));
    wait_table(start_time, 64.0 * 40.0 * clk_period, status);
    wait_cycles(1);
    clk_stretch = 1.0;
    wait_cycles(2);
    apb_read(REG_TBL_RDATA_LO, 1'b0, low);
    apb_read(REG_TBL_RDATA_HI, 1'b0, high);
    check_read(busy_slice, TARGET_GROUP, normal, {high, low}, start_time, $realtime);

    data_mix = 1;
    for (int k = 0; k < SLICES; k++) begin
      set_links(k, 80, 80, 10, 1, 12);
      bad_class_pct[k] = 10;
      error_pct[k] = 20;
      stray_per_mille[k] = 120;
      req_offer_pct[k] = 70;
    end
    traffic(4'hF, 50);
    wait_cycles(1200);

    // Strays for entries that hold no request
    pause_requests();
    for (int waited = 0; waited < 200; waited++) begin
      if (rep_queue[0].size() == 0 && rep_queue[1].size() == 0 && rep_queue[2].size() == 0 &&
          rep_queue[3].size() == 0) begin
        break;
      end
      wait_cycles(1);
    end
    for (int k = 0; k < SLICES; k++) begin
      unknown_stray_ok[k] = 1'b1;
      stray_per_mille[k] = 400;
    end
    wait_cycles(150);
    for (int k = 0; k < SLICES; k++) begin
      unknown_stray_ok[k] = 1'b0;
      stray_per_mille[k] = 0;
      error_pct[k] = 0;
    end

    // Reductions through the rounding, zero, overflow and NaN rules
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < SLICES; k++) begin
        for (int member = 0; member < 4; member++) begin
          forced_data[k].push_back(special_word((member + round + k) % 4));
        end
        queue_request(k, 2'd0, normal, 0);
      end
      wait_cycles(40);
    end
    drain(4000);

    for (int k = 0; k < SLICES; k++) begin
      read_status(k);
      table_write(k, TARGET_STATUS, 0, {61'(random64()), 3'(1 << random_below(3))});
      read_status(k);
      clear_status(k);
      read_status(k);
    end
    read_cmb_status();
    clear_cmb_status(4'(1 << random_below(SLICES)));
    #(cmb_margin());
    read_cmb_status();
    clear_cmb_status(4'hF);
    #(cmb_margin());
    read_cmb_status();
  endtask

  // Completions for one tag every cycle, then every 2nd, 3rd and 4th cycle at
  // the combiner as two, three and four slices stream back-to-back completions
  task automatic run_same_tag();
    for (int k = 0; k < SLICES; k++) begin
      program_group(k, 20, 4, 2'b11, random_members());
      traffic_groups[k] = '{20};
      grouped[k] = 1'b1;
      set_links(k, 100, 100, 0, 1, 1);
    end
    traffic(4'b0001, 100);
    wait_cycles(300);
    traffic(4'b0011, 100);
    wait_cycles(300);
    traffic(4'b0111, 100);
    wait_cycles(300);
    traffic(4'b1111, 100);
    wait_cycles(300);
    drain(4000);
    read_status(0);
    read_cmb_status();
  endtask

  logic rewriting = 1'b0;

  // New ports, count and offsets for a group, its words in random order
  task automatic rewrite_group(int k, int group, int count);
    int order[9];
    int words;
    int pick;
    int swap;
    logic [63:0] offset;
    words = 9;
    for (int i = 0; i < 9; i++) begin
      order[i] = i;
    end
    for (int i = 8; i > 0; i--) begin
      pick = random_below(i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < words; i++) begin
      if (order[i] == 8) begin
        table_write(k, TARGET_GROUP, group, group_word(count, 2'b11, random_members()));
      end else begin
        offset = {30'(random64()), 1'(random64()), 33'(random64())};
        table_write(k, 1 + order[i] % 4, (group << 1) | (order[i] / 4), offset);
      end
    end
  endtask

  // Table rewrites during traffic while egress stalls for long stretches
  task automatic run_table_rewrite();
    int k;
    int eight;
    int three;
    k = random_below(SLICES);
    eight = new_group();
    three = new_group();
    program_group(k, eight, 8, 2'b11, random_members());
    program_group(k, three, 8, 2'b11, random_members());
    table_write(k, TARGET_GROUP, three, group_word(3, 2'b11, random_members()));
    traffic_groups[k] = '{eight, three};
    set_links(k, 100, 70, 10, 1, 20);
    traffic(4'(1 << k), 50);
    rewriting = 1'b1;
    fork
      begin
        while (rewriting) begin
          rep_stall[k] = 1'b1;
          wait_cycles(random_range(50, 300));
          rep_stall[k] = 1'b0;
          wait_cycles(random_range(10, 60));
        end
      end
    join_none
    for (int round = 0; round < 3; round++) begin
      rewrite_group(k, eight, random_range(5, 8));
      rewrite_group(k, three, random_range(2, 8));
    end
    rewriting = 1'b0;
    wait_cycles(400);
    drain(6000);
    table_read(k, TARGET_GROUP, eight);
    read_status(k);
    sweep_groups();
  endtask

  // A burst of requests to one group, offered back to back; gives the cycles
  // from the first acceptance to the last, both counted
  task automatic offer_burst(int k, int group, int count, int cls, output longint span);
    accept_log[k].delete();
    accept_logging[k] = 1'b1;
    for (int request = 0; request < count; request++) begin
      queue_request(k, (cls < 0) ? 2'(random_below(2)) : 2'(cls), group, 0);
    end
    for (int waited = 0; waited < 20 * count + 200 && accept_log[k].size() < count; waited++) begin
      wait_cycles(1);
    end
    accept_logging[k] = 1'b0;
    if (accept_log[k].size() < count) begin
      fail($sformatf("slice %0d took %0d of %0d requests to group %0d offered back to back", k, accept_log[k].size(),
                     count, group));
      span = 0;
    end else begin
      span = accept_log[k][count-1] - accept_log[k][0] + 1;
    end
  endtask

  // Two requests to one group. Behind a group of one member, or one that its
  // count refuses, the second is taken in the next cycle; behind more members
  // the acceptance check holds it off.
  task automatic request_pair(int k, int group, logic next_cycle);
    longint span;
    offer_burst(k, group, 2, -1, span);
    if (next_cycle && span > 2) begin
      fail($sformatf("slice %0d took the second of two requests to group %0d %0d cycles after the first, expected one a cycle",
                     k, group, span - 1));
    end
  endtask

  // Every group of every slice written and used in three passes: with one
  // and two members in turn, neighbours always differing, then with two and
  // one, then with a count that refuses it. Each group word gets a pair of
  // requests. A count copy that another group's write reaches shows as a
  // wrong number of replicas. One offset word and three group words are
  // shared by all groups of a slice, so most table writes are two APB
  // accesses and the status polls.
  task automatic sweep_groups();
    logic [63:0] offset;
    logic [63:0] words[3];
    logic [47:0] members;
    int pick;
    for (int slice = 0; slice < SLICES; slice++) begin
      set_links(slice, 100, 100, 0, 1, 4);
      req_enable[slice] = 1'b0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      offset = {30'd0, 1'b0, 33'(random64())};
      members = random_members();
      words[0] = group_word(1, 2'b11, members);
      words[1] = group_word(2, 2'b11, members);
      words[2] = group_word(random_range(9, 15), 2'b11, members);
      for (int pass = 0; pass < 3; pass++) begin
        for (int group = 0; group < GROUPS; group++) begin
          if (pass == 0) begin
            table_write(slice, 1, group << 1, offset);
            table_write(slice, 2, group << 1, offset);
          end
          pick = (pass == 2) ? 2 : (group + pass) % 2;
          table_write(slice, TARGET_GROUP, group, words[pick]);
          request_pair(slice, group, pick != 1);
        end
      end
    end
    drain(4000);
    for (int slice = 0; slice < SLICES; slice++) begin
      read_status(slice);
    end
  endtask

  task automatic wait_probe(int count);
    for (int waited = 0; waited < 400 && probe_kind.size() < count; waited++) begin
      wait_cycles(1);
    end
  endtask

  // Stores at one a cycle with load results and refusals waiting
  task automatic run_store_priority();
    longint load_base[SLICES];
    longint refusal_base[SLICES];
    longint load_wait;
    longint refusal_wait;
    longint held_wait;
    longint extra;
    int single;
    int disabled;
    int count;
    single = new_group();
    disabled = new_group();
    for (int k = 0; k < SLICES; k++) begin
      program_group(k, single, 1, 2'b11, random_members());
      table_write(k, TARGET_GROUP, disabled, group_word(0, 2'b11, random_members()));
      set_links(k, 100, 100, 0, 2, 2);
      traffic_groups[k] = '{single};
      load_base[k] = 0;
      refusal_base[k] = 0;
    end

    // Each alone on an idle engine
    count = 0;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < SLICES; k++) begin
        queue_request(k, 2'd0, single, 1);
        count++;
        wait_probe(count);
        queue_request(k, 2'(random_below(4)), disabled, 2);
        count++;
        wait_probe(count);
      end
    end
    foreach (probe_kind[i]) begin
      if (probe_kind[i] == 1 && probe_latency[i] > load_base[probe_slice[i]]) begin
        load_base[probe_slice[i]] = probe_latency[i];
      end
      if (probe_kind[i] == 2 && probe_latency[i] > refusal_base[probe_slice[i]]) begin
        refusal_base[probe_slice[i]] = probe_latency[i];
      end
    end
    note($sformatf("idle engine: load result %0d cycles after its member completion, refusal %0d cycles after acceptance",
                   load_base[0], refusal_base[0]));
    probe_kind.delete();
    probe_latency.delete();
    probe_slice.delete();

    // The same among stores at one a cycle on every slice, one timed request
    // at a time, so that each waits behind stores alone
    traffic(4'hF, 0);
    wait_cycles(100);
    count = 0;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < SLICES; k++) begin
        queue_request(k, 2'd0, single, 3);
        count++;
        wait_probe(count);
        wait_cycles(random_range(2, 12));
        queue_request(k, 2'(random_below(4)), disabled, 4);
        count++;
        wait_probe(count);
        wait_cycles(random_range(2, 12));
      end
    end

    // With rsp ready falling now and then, and behind a stream of refusals, a
    // load result must still leave; 300 cycles stands for "never held back
    // for good"
    for (int k = 0; k < SLICES; k++) begin
      rsp_period[k] = 4;
    end
    wait_cycles(50);
    for (int k = 0; k < SLICES; k++) begin
      queue_request(k, 2'(random_below(4)), disabled, 5);
      count++;
      wait_probe(count);
      queue_request(k, 2'd0, single, 5);
      count++;
      wait_probe(count);
    end
    for (int k = 0; k < SLICES; k++) begin
      rsp_period[k] = 0;
      bad_class_pct[k] = 100;
    end
    wait_cycles(50);
    for (int k = 0; k < SLICES; k++) begin
      queue_request(k, 2'd0, single, 5);
      count++;
      wait_probe(count);
    end
    drain(3000);
    load_wait = 0;
    refusal_wait = 0;
    held_wait = 0;
    foreach (probe_kind[i]) begin
      if (probe_kind[i] == 3) begin
        extra = probe_latency[i] - load_base[probe_slice[i]];
        load_wait = (extra > load_wait) ? extra : load_wait;
        if (extra > 16) begin
          fail($sformatf("a load result on slice %0d waited %0d cycles behind stores (idle %0d, bound 16 more)",
                         probe_slice[i], probe_latency[i], load_base[probe_slice[i]]));
        end
      end
      if (probe_kind[i] == 5) begin
        held_wait = (probe_latency[i] > held_wait) ? probe_latency[i] : held_wait;
      end
      if (probe_kind[i] == 5 && probe_latency[i] > 300) begin
        fail($sformatf("a load result on slice %0d waited %0d cycles behind rsp stalls or refusals", probe_slice[i],
                       probe_latency[i]));
      end
      if (probe_kind[i] == 4) begin
        extra = probe_latency[i] - refusal_base[probe_slice[i]];
        refusal_wait = (extra > refusal_wait) ? extra : refusal_wait;
        if (extra > 16) begin
          fail($sformatf("a refusal on slice %0d waited %0d cycles behind stores (idle %0d, bound 16 more)",
                         probe_slice[i], probe_latency[i], refusal_base[probe_slice[i]]));
        end
      end
    end
    note($sformatf("among stores: load results waited at most %0d cycles more than on an idle engine, refusals %0d",
                   load_wait, refusal_wait));
    note($sformatf("behind rsp stalls or refusals: at most %0d cycles", held_wait));
    if (probe_kind.size() != 36) begin
      fail($sformatf("bench: %0d timed requests completed, expected 36", probe_kind.size()));
    end
    for (int k = 0; k < SLICES; k++) begin
      read_status(k);
    end
  endtask

  // Resets
  task automatic assert_core_reset();
    #(0.001 * real'(random_range(50, 850)));
    core_fall_time = $realtime;
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    #(0.001 * real'(random_range(50, 850)));
    rst_n = 1'b1;
  endtask

  // rst_n low for a moment after a falling edge of clk, and high again before
  // the next rising edge
  task automatic pulse_core_reset();
    @(negedge clk);
    #(0.01 * clk_period * real'(random_range(5, 20)));
    core_fall_time = $realtime;
    rst_n = 1'b0;
    #(0.01 * clk_period * real'(random_range(5, 20)));
    rst_n = 1'b1;
  endtask

  // No command is open, so the status must come back to 0 once the APB side
  // has seen the core leave reset
  task automatic wait_core_reset_cleared();
    logic [31:0] status;
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(REG_TBL_STATUS, 1'b0, status);
      if (status[1] || status[31:3] != 0) begin
        fail($sformatf("TBL_STATUS 0x%08h after a core reset with no command open", status));
        return;
      end
      if (status[2:0] == 3'd0) begin
        return;
      end
    end
    fail("TBL_STATUS still shows core_reset or busy 20 reads after a core reset ended");
  endtask

  task automatic idle_requester(int k);
    req_enable[k] = 1'b0;
    for (int waited = 0; waited < 3000 && req_busy[k]; waited++) begin
      wait_cycles(1);
    end
  endtask

  task automatic idle_member(int j);
    member_hold[j] = 1'b1;
    for (int waited = 0; waited < 3000 && cpl_busy[j]; waited++) begin
      wait_cycles(1);
    end
  endtask

  task automatic expect_core_reset_status(logic command_pending);
    logic [31:0] status;
    apb_read(REG_TBL_STATUS, 1'b0, status);
    if (!status[2] || (command_pending && !status[0])) begin
      fail($sformatf("TBL_STATUS 0x%08h in a core reset, expected core_reset%s", status,
                     command_pending ? " and busy" : ""));
    end
    read_cmb_status();
  endtask

  // Request, completion and APB access offered in the first cycle after rst_n rises
  task automatic first_cycle_after_core_reset(int k, int group);
    logic [31:0] status;
    release_core_reset();
    offer_now(k, 2'(random_below(2)), group);
    completion_now(k);
    job_now = 1'b1;
    apb_read(REG_TBL_STATUS, 1'b0, status);
    if (status[31:3] != 0 || status[1] != abandoned_expected) begin
      fail($sformatf("TBL_STATUS 0x%08h in the first cycle after a core reset", status));
    end
    req_enable[k] = 1'b1;
    member_hold[k] = 1'b0;
  endtask

  task automatic run_core_reset();
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] status;
    int group[SLICES];
    int target_slice;
    int single;
    for (int k = 0; k < SLICES; k++) begin
      group[k] = new_group();
      program_group(k, group[k], 3, 2'b11, random_members());
      traffic_groups[k] = '{group[k]};
      error_pct[k] = 5;
    end

    // Slices 0 and 1 keep answers waiting across the reset, slices 2 and 3
    // keep loads on their way to the combiner
    set_links(0, 80, 80, 10, 20, 120);
    set_links(1, 80, 80, 10, 20, 120);
    set_links(2, 90, 90, 0, 1, 6);
    set_links(3, 90, 90, 0, 1, 6);
    traffic(4'hF, 60);
    wait_cycles(500);

    // Core reset in mid-traffic; requester 0 and member link 0 stay offered across it
    idle_requester(1);
    idle_member(1);
    assert_core_reset();
    wait_cycles(70);
    expect_core_reset_status(1'b0);
    wait_cycles(20);
    first_cycle_after_core_reset(1, group[1]);
    wait_cycles(300);
    pause_requests();
    wait_members_empty(2000);
    for (int k = 0; k < SLICES; k++) begin
      read_status(k);
      clear_status(k);
    end

    // Groups read as disabled until written again; the offsets were kept
    for (int k = 0; k < SLICES; k++) begin
      table_write(k, TARGET_GROUP, group[k], group_word(3, 2'b11, random_members()));
    end
    traffic(4'hF, 60);
    wait_cycles(400);

    // Core reset during a table write
    target_slice = random_below(SLICES);
    idle_requester(0);
    idle_member(0);
    idle_requester(target_slice);
    old_word = group_value[target_slice][group[target_slice]][0];
    new_word = group_word(3, 2'b11, random_members());
    write_table_address(target_slice, TARGET_GROUP, group[target_slice]);
    write_table_data(new_word);
    apb_write(REG_TBL_CMD, 32'd1, 1'b0);
    wait_cycles(random_range(0, 8));
    assert_core_reset();
    wait_cycles(70);
    expect_core_reset_status(1'b1);
    apb_write(REG_TBL_CMD, 32'd0, 1'b1);
    wait_cycles(10);
    first_cycle_after_core_reset(0, group[0]);
    req_enable[target_slice] = 1'b1;
    wait_table(core_rise_time, 8.0 * clk_period, status);
    if (!status[1]) begin
      fail($sformatf("TBL_STATUS 0x%08h after a core reset ended a table write, expected abandoned", status));
    end
    abandoned_expected = 1'b1;
    apb_write(REG_TBL_STATUS, 32'h2, 1'b0);
    abandoned_expected = 1'b0;
    apb_expect(REG_TBL_STATUS, 32'd0);
    group_value[target_slice][group[target_slice]][0] = old_word;
    group_value[target_slice][group[target_slice]][1] = new_word;
    group_known[target_slice][group[target_slice]] = 2;
    table_read(target_slice, TARGET_GROUP, group[target_slice]);

    wait_cycles(300);
    pause_requests();
    wait_members_empty(2000);
    for (int k = 0; k < SLICES; k++) begin
      read_status(k);
      table_write(k, TARGET_GROUP, group[k], group_word(3, 2'b11, random_members()));
    end
    traffic(4'hF, 60);
    wait_cycles(400);
    drain(4000);
    for (int k = 0; k < SLICES; k++) begin
      read_status(k);
    end
    read_cmb_status();

    // Pulses of rst_n shorter than a clk period, each while one slice alone
    // streams single-member loads. The slice's link to the combiner then
    // carries a beat in nearly every cycle, and the pulse resets the core for
    // a single cycle with a beat on its way. A load completion is taken every
    // second cycle, so pulses one cycle apart from such a transfer meet the
    // two beats of a completion in turn.
    single = new_group();
    for (int k = 0; k < SLICES; k++) begin
      program_group(k, single, 1, 2'b11, random_members());
      traffic_groups[k] = '{single};
      set_links(k, 100, 100, 0, 1, 3);
      error_pct[k] = 0;
    end
    for (int k = 0; k < SLICES; k++) begin
      for (int pulse = 0; pulse < 8; pulse++) begin
        table_write(k, TARGET_GROUP, single, group_word(1, 2'b11, random_members()));
        traffic(4'(1 << k), 100);
        wait_cycles(random_range(60, 90));
        do begin
          wait_cycles(1);
        end while (!(cpl_valid[k] && cpl_ready[k]));
        wait_cycles(pulse % 2);
        pulse_core_reset();
        wait_cycles(5);
        if (lost_due[k] == 0) begin
          fail($sformatf("bench: no load of slice %0d had its member completion taken when rst_n pulsed", k));
        end
        pause_requests();
        wait_members_empty(2000);
        wait_core_reset_cleared();
      end
    end
    drain(4000);
    for (int k = 0; k < SLICES; k++) begin
      read_status(k);
    end
    read_cmb_status();
  endtask

  task automatic pulse_apb_reset(int low_cycles);
    #(0.01 * real'(random_range(50, 950)));
    presetn = 1'b0;
    repeat (low_cycles) @(posedge pclk);
    #(0.01 * real'(random_range(50, 950)));
    presetn = 1'b1;
    shadow_wdata_lo = '0;
    shadow_wdata_hi = '0;
    abandoned_expected = 1'b0;
  endtask

  task automatic expect_apb_defaults();
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_TBL_ADDR, 32'd0);
    apb_expect(REG_TBL_WDATA_LO, 32'd0);
    apb_expect(REG_TBL_WDATA_HI, 32'd0);
    apb_expect(REG_TBL_RDATA_LO, 32'd0);
    apb_expect(REG_TBL_RDATA_HI, 32'd0);
  endtask

  task automatic run_apb_reset();
    logic [63:0] first_word;
    logic [63:0] second_word;
    logic [31:0] status;
    program_group(0, 3, 4, 2'b11, random_members());
    program_group(2, 7, 2, 2'b11, random_members());
    program_group(2, 100, 2, 2'b11, random_members());
    first_word = group_value[2][100][0];
    traffic_groups[0] = '{3};
    traffic_groups[2] = '{7};
    set_links(0, 90, 90, 10, 1, 30);
    set_links(2, 90, 90, 10, 1, 30);
    traffic(4'b0101, 50);
    wait_cycles(300);

    // APB reset in mid-traffic, with a request and a completion in the first cycle after it
    idle_requester(0);
    idle_member(0);
    pulse_apb_reset(random_range(3, 6));
    offer_now(0, 2'(random_below(2)), 3);
    completion_now(0);
    job_now = 1'b1;
    apb_expect(REG_ID, ID_VALUE);
    req_enable[0] = 1'b1;
    member_hold[0] = 1'b0;
    expect_apb_defaults();
    apb_expect(REG_TBL_STATUS, 32'd0);
    wait_cycles(200);

    // APB reset while a table write to slice 2 is in flight
    second_word = group_word(2, 2'b11, random_members());
    write_table_address(2, TARGET_GROUP, 100);
    write_table_data(second_word);
    apb_write(REG_TBL_CMD, 32'd1, 1'b0);
    repeat (random_range(0, 2)) @(posedge pclk);
    pulse_apb_reset(random_range(3, 5));
    job_now = 1'b1;
    wait_table($realtime, 0.0, status);
    if (status[1] || status[2]) begin
      fail($sformatf("TBL_STATUS 0x%08h after an APB reset", status));
    end
    expect_apb_defaults();
    group_value[2][100][0] = first_word;
    group_value[2][100][1] = second_word;
    group_known[2][100] = 2;
    table_read(2, TARGET_GROUP, 100);
    traffic_groups[2] = '{7, 100};
    wait_cycles(300);

    // APB reset while a status read is in flight: the answer is discarded
    write_table_address(0, TARGET_STATUS, 0);
    apb_write(REG_TBL_CMD, 32'd0, 1'b0);
    @(posedge pclk);
    pulse_apb_reset(3);
    wait_table($realtime, 0.0, status);
    expect_apb_defaults();
    drain(4000);
    read_status(0);
    read_status(2);
    read_cmb_status();
  endtask

  // -------------------------------------------------------------------------
  // Requester completion paths

  // rsp ready low for 1 to 16 cycles, then high for 1 to 16, while bursting is set
  logic bursting = 1'b0;

  task automatic burst_ready(int k);
    while (bursting) begin
      rsp_stall[k] = 1'b1;
      wait_cycles(random_range(1, 16));
      rsp_stall[k] = 1'b0;
      wait_cycles(random_range(1, 16));
    end
  endtask

  function automatic void clear_counts();
    for (int k = 0; k < SLICES; k++) begin
      accepted_count[k] = 0;
      responded_count[k] = 0;
      rsp_ready_cycles[k] = 0;
      rsp_busy_cycles[k] = 0;
      overtaken[k] = 0;
    end
  endfunction

  // Every request accepted since clear_counts has had its one requester completion
  task automatic check_counts(string phase);
    for (int k = 0; k < SLICES; k++) begin
      note($sformatf("%s, slice %0d: %0d requests, %0d requester completions, port busy in %0d of %0d cycles with rsp ready, %0d stores overtook one that finished earlier",
                     phase, k, accepted_count[k], responded_count[k], rsp_busy_cycles[k], rsp_ready_cycles[k],
                     overtaken[k]));
      if (accepted_count[k] != responded_count[k]) begin
        fail($sformatf("%s: slice %0d accepted %0d requests and sent %0d requester completions", phase, k,
                       accepted_count[k], responded_count[k]));
      end
      if (responded_count[k] < 100) begin
        fail($sformatf("bench: %s sent only %0d requests to slice %0d", phase, responded_count[k], k));
      end
    end
  endtask

  // One pass of mixed traffic from a fixed state: a core reset, the same
  // group words written again, and the same random sequence from the same
  // edge on. The first pass records the ports with every ignored input bit
  // at 0, and the second, with those bits set otherwise, must match it.
  task automatic transcript_pass(int pass, longint unsigned start_state, int groups[2]);
    logic [31:0] status;
    assert_core_reset();
    wait_cycles(24);
    release_core_reset();
    wait_cycles(12);
    wait_table(core_rise_time, 8.0 * clk_period, status);
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 2; i++) begin
        table_write(k, TARGET_GROUP, groups[i], group_value[k][groups[i]][0]);
      end
      traffic_groups[k] = '{groups[0], groups[1]};
      set_links(k, 85, 70, 10, 1, 8);
      req_offer_pct[k] = 90;
      rsp_period[k] = 0;
      error_pct[k] = 5;
      bad_class_pct[k] = 5;
      stray_per_mille[k] = 30;
    end
    wait_cycles(40);

    // Nothing else draws a random number at this edge, with the engine idle.
    // Tags may repeat here, since both passes must draw the same ones.
    random_state = start_state;
    fresh_keys = 1'b0;
    ignored_mode = (pass == 0) ? 1 : 2;
    transcript_start = $realtime;
    transcript_length = 1400;
    transcript_index = 0;
    transcript_mode = (pass == 0) ? 1 : 2;
    traffic(4'hF, 50);
    wait_cycles(800);
    traffic(4'h0, 50);
    wait_cycles(620);
    transcript_mode = 0;
    if (transcript_index != transcript_length) begin
      fail($sformatf("bench: transcript of %0d cycles, expected %0d", transcript_index, transcript_length));
    end
    drain(4000);
    ignored_mode = 2;
  endtask

  // Full rate and exact store latency through each requester completion
  // path, ready patterns, the ignored input bits, and each reset alone with
  // completions held in the paths
  task automatic run_rsp_stage();
    int single;
    int three;
    int groups[2];
    longint unsigned start_state;
    fresh_keys = 1'b1;
    ignored_mode = 2;
    ignored_tracking = 1'b1;
    single = new_group();
    three = new_group();
    for (int k = 0; k < SLICES; k++) begin
      program_group(k, single, 1, 2'b11, random_members());
      program_group(k, three, 3, 2'b11, random_members());
      traffic_groups[k] = '{single, three};
      set_links(k, 100, 100, 0, 1, 6);
    end

    // Stores with both readies held high: each slice's store path alone
    traffic(4'hF, 0);
    wait_cycles(100);
    path_window_start = cycle;
    path_window = 1'b1;
    wait_cycles(1000);
    path_window = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (last_rep_low[k] >= path_window_start || last_rsp_low[k] >= path_window_start) begin
        fail($sformatf("bench: rep%0d or rsp%0d ready fell in the window without stalls", k, k));
      end
    end

    // Stores among loads, still without stalls: the bound of 4 cycles holds
    traffic(4'hF, 50);
    wait_cycles(600);
    drain(3000);

    // Single-member stores offered every cycle, answered 2 cycles after
    // their replica: each slice offers one completion a cycle, and rsp
    // ready stays high, so each port must carry one in every cycle
    for (int k = 0; k < SLICES; k++) begin
      traffic_groups[k] = '{single};
      set_links(k, 100, 100, 0, 2, 2);
    end
    traffic(4'hF, 0);
    wait_cycles(150);
    rate_cycles = 0;
    for (int k = 0; k < SLICES; k++) begin
      rate_req[k] = 0;
      rate_cpl[k] = 0;
      rate_rsp[k] = 0;
    end
    rate_window = 1'b1;
    wait_cycles(500);
    rate_window = 1'b0;
    begin
      longint lowest;
      lowest = rate_cycles;
      for (int k = 0; k < SLICES; k++) begin
        note($sformatf("slice %0d in %0d cycles: %0d requests, %0d member completions, %0d requester completions", k,
                       rate_cycles, rate_req[k], rate_cpl[k], rate_rsp[k]));
        lowest = (rate_rsp[k] < lowest) ? rate_rsp[k] : lowest;
      end
      $display("FIGURE rsp_rate_pct %0.2f", 100.0 * real'(lowest) / real'(rate_cycles));
      for (int k = 0; k < SLICES; k++) begin
        if (rate_rsp[k] != rate_cycles) begin
          fail($sformatf("rsp%0d took %0d requester completions in %0d cycles with ready high, while slice %0d took %0d requests and %0d member completions",
                         k, rate_rsp[k], rate_cycles, k, rate_req[k], rate_cpl[k]));
        end
      end
    end
    drain(2000);

    // rsp ready in patterns, under stores at full rate and then among loads
    // and refusals: no requester completion lost or repeated
    clear_counts();
    for (int k = 0; k < SLICES; k++) begin
      traffic_groups[k] = '{single, three, single};
      set_links(k, 100, 50, 0, 1, 6);
      error_pct[k] = 5;
    end
    traffic(4'hF, 0);
    wait_cycles(500);
    for (int k = 0; k < SLICES; k++) begin
      rsp_ready_pct[k] = 100;
      rsp_period[k] = 2;
    end
    wait_cycles(400);
    for (int k = 0; k < SLICES; k++) begin
      rsp_period[k] = 0;
      rsp_ready_pct[k] = 85;
    end
    traffic(4'hF, 20);
    wait_cycles(500);
    for (int k = 0; k < SLICES; k++) begin
      rsp_ready_pct[k] = 100;
      bad_class_pct[k] = 5;
    end
    bursting = 1'b1;
    fork
      burst_ready(0);
      burst_ready(1);
      burst_ready(2);
      burst_ready(3);
    join_none
    wait_cycles(600);
    bursting = 1'b0;
    wait_cycles(40);
    drain(4000);
    check_counts("rsp ready in patterns");

    // The same traffic twice from the same state, ignored bits at 0 and then
    // in patterns, must show the same at the ports in every cycle
    groups = '{single, three};
    start_state = random64();
    transcript_pass(0, start_state, groups);
    transcript_pass(1, start_state, groups);
    note($sformatf("transcripts compared over %0d cycles on every slice", transcript_length));

    stage_resets(groups);

    for (int k = 0; k < SLICES; k++) begin
      if (req_ignored_ones[k] != '1 || req_ignored_zeros[k] != '1 || cpl_ignored_ones[k] != '1 ||
          cpl_ignored_zeros[k] != '1) begin
        fail($sformatf("bench: ignored bits of req%0d or cpl%0d did not take both values (%h %h %h %h)", k, k,
                       req_ignored_ones[k], req_ignored_zeros[k], cpl_ignored_ones[k], cpl_ignored_zeros[k]));
      end
      read_status(k);
    end
    read_cmb_status();
  endtask

  // The store path of slices 1 and 3 passes the top's skid stage, so their
  // ports see exactly 4 cycles, while slices 0 and 2 keep the slice's 3.
  // Checked last, so that the rest of the run has already been checked.
  function automatic void check_path_figures();
    string wrong;
    longint expected;
    wrong = "";
    for (int k = 0; k < SLICES; k++) begin
      $display("FIGURE store_completion_max_slice%0d %0d", k, store_path_max[k]);
      $display("FIGURE store_completion_min_slice%0d %0d", k, store_path_min[k]);
      $display("FIGURE first_replica_max_slice%0d %0d", k, first_path_max[k]);
      $display("FIGURE first_replica_min_slice%0d %0d", k, first_path_min[k]);
      note($sformatf("slice %0d: %0d stores and %0d first replicas measured without stalls; %0d cycles at most for a store right after a stall",
                     k, store_path_count[k], first_path_count[k], store_drain_max[k]));
    end
    for (int k = 0; k < SLICES; k++) begin
      expected = (k == 1 || k == 3) ? 4 : 3;
      if (store_path_count[k] < 100 || first_path_count[k] < 100) begin
        fail($sformatf("bench: only %0d stores and %0d first replicas measured on slice %0d", store_path_count[k],
                       first_path_count[k], k));
      end
      if (first_path_max[k] > 5) begin
        fail($sformatf("slice %0d first replica %0d cycles after acceptance, bound 5", k, first_path_max[k]));
      end
      if (store_path_max[k] != expected || store_path_min[k] != expected) begin
        wrong = {wrong, $sformatf(" slice %0d %0d to %0d cycles, expected %0d;", k, store_path_min[k],
                                  store_path_max[k], expected)};
      end
    end
    if (wrong != "") begin
      fail($sformatf("store completion latency without stalls:%s", wrong));
    end
  endfunction

  // A core reset with requester completions waiting in the rsp paths: rsp
  // stalled on every slice, or ready at random. Slice k's requester then
  // offers in the first cycle after the reset, with an APB access. Its
  // member stops just before the reset, and what it still offers waits
  // through the reset, or a new answer is offered in that first cycle.
  // Neither waits for the links, which a stall of rsp may close.
  task automatic stage_core_reset(int k, int groups[2], logic stalled);
    longint responded[SLICES];
    idle_requester(k);
    for (int j = 0; j < SLICES; j++) begin
      rsp_stall[j] = stalled;
      rsp_ready_pct[j] = 50;
    end
    wait_cycles(40);
    member_hold[k] = 1'b1;
    for (int j = 0; j < SLICES; j++) begin
      if (stalled && !rsp_valid[j]) begin
        fail($sformatf("bench: slice %0d offers no requester completion after 40 cycles of rsp stall", j));
      end
    end
    assert_core_reset();
    wait_cycles(6);
    for (int j = 0; j < SLICES; j++) begin
      rsp_stall[j] = 1'b0;
    end
    wait_cycles(24);
    for (int j = 0; j < SLICES; j++) begin
      note($sformatf("core reset lost %0d requests on slice %0d, %0d of them with their requester completion due",
                     lost_live[j], j, lost_due[j]));
      if (stalled && lost_due[j] < 3) begin
        fail($sformatf("bench: only %0d requester completions were waiting on slice %0d at the core reset", lost_due[j], j));
      end
    end
    expect_core_reset_status(1'b0);
    wait_cycles(10);
    first_cycle_after_core_reset(k, groups[0]);
    for (int j = 0; j < SLICES; j++) begin
      rsp_ready_pct[j] = 100;
      responded[j] = responded_count[j];
    end

    // Groups read as disabled, so requests are refused until written again,
    // after the last old member answer
    wait_cycles(200);
    pause_requests();
    wait_members_empty(2000);
    for (int j = 0; j < SLICES; j++) begin
      if (responded_count[j] == responded[j]) begin
        fail($sformatf("slice %0d sent no requester completion after the core reset", j));
      end
      for (int i = 0; i < 2; i++) begin
        table_write(j, TARGET_GROUP, groups[i], group_value[j][groups[i]][0]);
      end
      responded[j] = responded_count[j];
    end
    traffic(4'hF, 20);
    wait_cycles(300);
    for (int j = 0; j < SLICES; j++) begin
      if (responded_count[j] - responded[j] < 50) begin
        fail($sformatf("slice %0d sent %0d requester completions in 300 cycles after its groups were written again", j,
                       responded_count[j] - responded[j]));
      end
    end
  endtask

  // An APB reset with requester completions waiting: rsp stalled from
  // before the reset until its middle, or ready at random. Every link must
  // carry traffic while presetn is low. Slice k's requester and member, and
  // an APB access, go in the first cycle after the reset.
  task automatic stage_apb_reset(int k, logic stalled);
    idle_requester(k);
    for (int j = 0; j < SLICES; j++) begin
      rsp_stall[j] = stalled;
      rsp_ready_pct[j] = 50;
    end
    wait_cycles(30);
    member_hold[k] = 1'b1;
    for (int j = 0; j < SLICES; j++) begin
      for (int link = 0; link < 4; link++) begin
        apb_reset_transfers[j][link] = 0;
      end
    end
    fork
      pulse_apb_reset(5);
      begin
        wait_cycles(15);
        for (int j = 0; j < SLICES; j++) begin
          rsp_stall[j] = 1'b0;
        end
      end
    join
    offer_now(k, 2'(random_below(2)), traffic_groups[k][0]);
    completion_now(k);
    job_now = 1'b1;
    apb_expect(REG_ID, ID_VALUE);
    req_enable[k] = 1'b1;
    member_hold[k] = 1'b0;
    expect_apb_defaults();
    apb_expect(REG_TBL_STATUS, 32'd0);
    for (int j = 0; j < SLICES; j++) begin
      rsp_ready_pct[j] = 100;
      note($sformatf("in the APB reset, slice %0d: %0d requests, %0d replicas, %0d member completions, %0d requester completions",
                     j, apb_reset_transfers[j][0], apb_reset_transfers[j][1], apb_reset_transfers[j][2],
                     apb_reset_transfers[j][3]));
      // Slice k's requester and member wait for the first cycle after the reset
      if ((j != k || stalled) && apb_reset_transfers[j][3] == 0) begin
        fail($sformatf("rsp%0d carried no requester completion during the APB reset", j));
      end
      if (j != k && (apb_reset_transfers[j][0] == 0 || apb_reset_transfers[j][1] == 0 || apb_reset_transfers[j][2] == 0)) begin
        fail($sformatf("slice %0d links stopped during the APB reset", j));
      end
    end
    wait_cycles(100);
  endtask

  // Each reset alone in mid-traffic with completions in the rsp paths, on
  // groups of one and three members already written
  task automatic stage_resets(int groups[2]);
    fresh_keys = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      traffic_groups[k] = '{groups[0], groups[1], groups[0]};
      set_links(k, 100, 100, 0, 1, 4);
      req_offer_pct[k] = 100;
      rsp_period[k] = 0;
      error_pct[k] = 2;
      bad_class_pct[k] = 0;
      stray_per_mille[k] = 0;
    end
    traffic(4'hF, 20);
    wait_cycles(300);
    stage_core_reset(1, groups, 1'b1);
    stage_core_reset(3, groups, 1'b0);
    stage_apb_reset(1, 1'b1);
    stage_apb_reset(3, 1'b0);
    drain(4000);
  endtask

  // The resets of rsp_stage alone, for the fault cases
  task automatic run_stage_reset();
    int groups[2];
    groups[0] = new_group();
    groups[1] = new_group();
    for (int k = 0; k < SLICES; k++) begin
      program_group(k, groups[0], 1, 2'b11, random_members());
      program_group(k, groups[1], 3, 2'b11, random_members());
    end
    stage_resets(groups);
    for (int k = 0; k < SLICES; k++) begin
      read_status(k);
    end
    read_cmb_status();
  endtask

  initial begin : main
    wait (settings_ready);
    note($sformatf("test %s seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, clk_period, pclk_period));
    start_engine();
    case (test_name)
      "workload": run_workload();
      "slice_reduce": run_slice_reduce();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "same_tag": run_same_tag();
      "table_rewrite": run_table_rewrite();
      "store_priority": run_store_priority();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "rsp_stage": run_rsp_stage();
      "stage_reset": run_stage_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    note($sformatf("%0d replicas, %0d member completions, %0d requester completions, %0d refusals", replicas_total,
                   completions_total, responses_total, refusals_total));
    note($sformatf("strays by link %0d %0d %0d %0d; by kind: wrong slice %0d, wrong class %0d, counted slot %0d, slot beyond count %0d, free entry %0d, sent before a core reset %0d",
                   stray_count[0], stray_count[1], stray_count[2], stray_count[3], stray_kind_count[0],
                   stray_kind_count[1], stray_kind_count[2], stray_kind_count[3], stray_kind_count[4],
                   stray_kind_count[5]));
    note($sformatf("%0d requests accepted while a write to one of their table words was open", open_requests_total));
    note($sformatf("entries used: %08h %08h %08h %08h", entries_seen[0], entries_seen[1], entries_seen[2],
                   entries_seen[3]));
    if (!egress_dropped && first_replica_measured > 0) begin
      $display("FIGURE first_replica_cycles %0d", first_replica_max);
    end
    if (!rsp_dropped && store_completion_measured > 0) begin
      $display("FIGURE store_completion_cycles %0d", store_completion_max);
    end
    for (int k = 0; k < SLICES; k++) begin
      if (store_drain_count[k] > 0) begin
        $display("FIGURE store_drain_max_slice%0d %0d", k, store_drain_max[k]);
      end
    end
    if (first_replica_max > 5 && !egress_dropped) begin
      fail($sformatf("first replica %0d cycles after acceptance, bound 5", first_replica_max));
    end
    if (store_completion_max > 4 && !rsp_dropped) begin
      fail($sformatf("store completion %0d cycles after the last member completion, bound 4", store_completion_max));
    end
    note($sformatf("fixed header bits checked on %0d rsp and %0d rep transfers", constant_rsp_checked,
                   constant_rep_checked));
`ifdef MCE_LINK_MONITOR
    link_summary();
`endif
    if (test_name == "rsp_stage") begin
      check_path_figures();
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
