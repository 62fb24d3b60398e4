`timescale 1ns / 1ps
// Port-level testbench of mce_combiner, checked against the interface specification

// Delays come from +period_ns, so none is a constant
/* verilator lint_off ZERODLY */
module mce_combiner_tb;

  import mce_combiner_bench_pkg::*;

  // The slice's send register, the top's two link stages and the slice's credit counter
  // put the reuse of a credit 5 edges after the credit pulse, which closes the engine's
  // loop of 8 edges from a lower beat to its credit's next lower beat. Some tests reuse
  // credits sooner, down to a lower beat at the edge after the pulse, to keep the
  // buffers full.
  localparam int ENGINE_CREDIT_DELAY = 5;
  localparam int JUNK_ENTRY = 31;
  localparam int DRAIN_LIMIT = 20000;

  // Run settings
  string test_name = "reduce";
  int unsigned seed = 1;
  int max_failures = 1;
  real period_ns = 0.943;
  real high_ns = 0.472;
  real drive_delay_ns = 0.19;
  real sample_delay_ns = 0.05;
  longint edge_limit = 120000;
  logic settings_ready = 1'b0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_out;
  logic                  ld_valid [4];
  logic                  ld_upper [4];
  logic [4:0]            ld_entry [4];
  logic                  ld_first [4];
  logic                  ld_last  [4];
  logic [1:0]            ld_status[4];
  logic [BEAT_WIDTH-1:0] ld_data  [4];
  logic [3:0]            ld_credit;
  logic                  res_valid;
  logic                  res_upper;
  logic [1:0]            res_slice;
  logic [4:0]            res_entry;
  logic [1:0]            res_status;
  logic [BEAT_WIDTH-1:0] res_data;
  logic [31:0]           stat_word;
  logic [3:0]            stat_clear = '0;

  mce_combiner dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .test_mode (test_mode),
      .scan_in   (1'b0),
      .scan_out  (scan_out),
      .ld0_valid (ld_valid[0]),
      .ld0_upper (ld_upper[0]),
      .ld0_entry (ld_entry[0]),
      .ld0_first (ld_first[0]),
      .ld0_last  (ld_last[0]),
      .ld0_status(ld_status[0]),
      .ld0_data  (ld_data[0]),
      .ld0_credit(ld_credit[0]),
      .ld1_valid (ld_valid[1]),
      .ld1_upper (ld_upper[1]),
      .ld1_entry (ld_entry[1]),
      .ld1_first (ld_first[1]),
      .ld1_last  (ld_last[1]),
      .ld1_status(ld_status[1]),
      .ld1_data  (ld_data[1]),
      .ld1_credit(ld_credit[1]),
      .ld2_valid (ld_valid[2]),
      .ld2_upper (ld_upper[2]),
      .ld2_entry (ld_entry[2]),
      .ld2_first (ld_first[2]),
      .ld2_last  (ld_last[2]),
      .ld2_status(ld_status[2]),
      .ld2_data  (ld_data[2]),
      .ld2_credit(ld_credit[2]),
      .ld3_valid (ld_valid[3]),
      .ld3_upper (ld_upper[3]),
      .ld3_entry (ld_entry[3]),
      .ld3_first (ld_first[3]),
      .ld3_last  (ld_last[3]),
      .ld3_status(ld_status[3]),
      .ld3_data  (ld_data[3]),
      .ld3_credit(ld_credit[3]),
      .res_valid (res_valid),
      .res_upper (res_upper),
      .res_slice (res_slice),
      .res_entry (res_entry),
      .res_status(res_status),
      .res_data  (res_data),
      .stat_word (stat_word),
      .stat_clear(stat_clear)
  );

  // Failures
  longint edge_count = 0;
  int failures = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns (edge %0d, test %s): %s", $realtime, edge_count, test_name, message);
    failures++;
    if (failures >= max_failures) begin
      $finish;
    end
  endfunction

  // Settings, clock and watchdog
  initial begin : settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      period_ns = 0.943;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    drive_delay_ns = 0.4 * (period_ns - high_ns);
    sample_delay_ns = 0.1 * high_ns;
    settings_ready = 1'b1;
  end

  initial begin : core_clock
    wait (settings_ready);
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin : watchdog
    wait (settings_ready);
    #(real'(edge_limit) * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d edges", test_name, edge_limit));
    $finish;
  end

  // Slice models
  completion_t send_queue[4][$];
  result_t expected[4][$];
  logic [255:0] partial[4][ENTRIES];
  int credits[4];
  longint credit_return[4][$];
  int credit_delay = ENGINE_CREDIT_DELAY;
  int used[4];
  int send_percent[4];
  int junk_left[4];
  logic upper_next[4];
  completion_t upper_beat[4];
  longint credit_waits = 0;
  longint accepted = 0;
  longint dropped = 0;

  // What the coming edge samples
  logic sent_lower[4];
  logic sent_junk[4];
  completion_t sent[4];
  logic [3:0] sent_clear = '0;
  logic [3:0] clear_next = '0;
  logic [3:0] clear_hold = '0;
  int clear_per_mille = 0;
  logic reset_level = 1'b0;
  logic test_mode_level = 1'b0;

  // Pick model. A credit pulse shows the pick two edges before it, so the round robin is
  // followed from the credits. A slice waits at an edge once the lower beat of its oldest
  // unpicked completion is in, and a picked last completion puts its lower result beat on
  // res three edges later.
  typedef struct {
    longint taken_edge;
    logic   last;
  } unpicked_t;

  typedef struct {
    longint due_edge;
    int     slice;
  } due_t;

  unpicked_t unpicked[4][$];
  due_t result_due[$];
  int last_pick_slice = 0;
  longint last_pick_edge = -1;
  longint picks_from_edge = 0;
  longint picks_checked = 0;

  // Result framing
  logic result_open = 1'b0;
  logic [1:0] open_slice = '0;
  logic [4:0] open_entry = '0;
  logic [1:0] open_status = '0;
  longint lower_result_edge = 0;
  longint upper_result_edge = 0;
  longint result_beats = 0;

  // Status flags
  logic [3:0] expected_invalid = '0;
  logic [3:0] expected_overrun = '0;
  logic [3:0] overrun_next = '0;

  // Outputs are judged once the first reset has acted, and must be idle from the edge
  // after rst_n is first seen low until the edge that first sees it high
  logic judging = 1'b0;
  logic in_reset = 1'b1;

  // Reference: each entry summed lane by lane in the order its slice sends
  function automatic void model_send(int slice, completion_t completion);
    logic invalid;
    logic [16:0] lane_sum;
    invalid = 1'b0;
    if (completion.first) begin
      partial[slice][completion.entry] = completion.data;
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        lane_sum = bf16_sum(partial[slice][completion.entry][16*lane+:16], completion.data[16*lane+:16]);
        partial[slice][completion.entry][16*lane+:16] = lane_sum[15:0];
        invalid |= lane_sum[16];
      end
    end
    if (completion.last) begin
      expected[slice].push_back('{completion.entry, completion.status, partial[slice][completion.entry], invalid});
    end
  endfunction

  // Traffic
  function automatic void queue_reduction(int slice, int entry, int members, int kind);
    for (int member = 0; member < members; member++) begin
      send_queue[slice].push_back(make_completion(entry, member, members, kind));
    end
  endfunction

  // Several entries in turn, so that each tag comes back every `entries` completions
  function automatic void queue_interleaved(int slice, int first_entry, int entries, int members, int kind);
    for (int member = 0; member < members; member++) begin
      for (int offset = 0; offset < entries; offset++) begin
        send_queue[slice].push_back(make_completion(first_entry + offset, member, members, kind));
      end
    end
  endfunction

  function automatic void queue_gapped(int slice, int entry, int members, int gap, int kind);
    completion_t completion;
    for (int member = 0; member < members; member++) begin
      completion = make_completion(entry, member, members, kind);
      completion.gap = (member == 0) ? 0 : gap;
      send_queue[slice].push_back(completion);
    end
  endfunction

  // Reductions of one to eight members over a pool of entries, interleaved at random
  function automatic void queue_random(int slice, int completions, int entry_pool, int kind);
    int remaining[ENTRIES];
    int members[ENTRIES];
    int entry;
    for (int index = 0; index < ENTRIES; index++) begin
      remaining[index] = 0;
      members[index] = 0;
    end
    for (int count = 0; count < completions; count++) begin
      entry = $urandom_range(0, entry_pool - 1);
      if (remaining[entry] == 0) begin
        members[entry] = $urandom_range(1, 8);
        remaining[entry] = members[entry];
      end
      send_queue[slice].push_back(make_completion(entry, members[entry] - remaining[entry], members[entry], kind));
      remaining[entry]--;
    end
    for (int index = 0; index < ENTRIES; index++) begin
      while (remaining[index] > 0) begin
        send_queue[slice].push_back(make_completion(index, members[index] - remaining[index], members[index], kind));
        remaining[index]--;
      end
    end
  endfunction

  function automatic void set_rates(int percent);
    for (int slice = 0; slice < 4; slice++) begin
      send_percent[slice] = percent;
    end
  endfunction

  function automatic void reset_models();
    for (int slice = 0; slice < 4; slice++) begin
      send_queue[slice].delete();
      expected[slice].delete();
      unpicked[slice].delete();
      credits[slice] = PLACES;
      used[slice] = 0;
      junk_left[slice] = 0;
      upper_next[slice] = 1'b0;
      sent_lower[slice] = 1'b0;
      sent_junk[slice] = 1'b0;
      credit_return[slice].delete();
    end
    result_due.delete();
    result_open = 1'b0;
    last_pick_slice = 0;
    last_pick_edge = -1;
    expected_invalid = '0;
    expected_overrun = '0;
    overrun_next = '0;
  endfunction

  // Inputs for the coming edge. An idle link carries random fields with ld_valid low. In
  // reset the links carry random beats, which must leave no trace.
  function automatic void send_lower(int slice, completion_t completion);
    ld_valid[slice] = 1'b1;
    ld_upper[slice] = 1'b0;
    ld_entry[slice] = completion.entry;
    ld_first[slice] = completion.first;
    ld_last[slice] = completion.last;
    ld_status[slice] = completion.status;
    ld_data[slice] = completion.data[BEAT_WIDTH-1:0];
    upper_next[slice] = 1'b1;
    upper_beat[slice] = completion;
    sent_lower[slice] = 1'b1;
    sent[slice] = completion;
  endfunction

  function automatic void drive();
    completion_t completion;
    logic [255:0] idle_word;
    for (int slice = 0; slice < 4; slice++) begin
      idle_word = random_word(2);
      ld_valid[slice] = 1'b0;
      ld_upper[slice] = 1'($urandom);
      ld_entry[slice] = 5'($urandom);
      ld_first[slice] = 1'($urandom);
      ld_last[slice] = 1'($urandom);
      ld_status[slice] = 2'($urandom);
      ld_data[slice] = idle_word[BEAT_WIDTH-1:0];
      sent_lower[slice] = 1'b0;
      sent_junk[slice] = 1'b0;
      if (in_reset) begin
        ld_valid[slice] = 1'($urandom) & ~test_mode_level;
      end else if (upper_next[slice]) begin
        upper_next[slice] = 1'b0;
        ld_valid[slice] = 1'b1;
        ld_upper[slice] = 1'b1;
        ld_entry[slice] = upper_beat[slice].entry;
        ld_first[slice] = upper_beat[slice].first;
        ld_last[slice] = upper_beat[slice].last;
        ld_status[slice] = upper_beat[slice].status;
        ld_data[slice] = upper_beat[slice].data[255-:BEAT_WIDTH];
      end else if (junk_left[slice] > 0 && $urandom_range(0, 3) != 0) begin
        junk_left[slice]--;
        send_lower(slice, make_completion(JUNK_ENTRY, 0, 1, 2));
        sent_junk[slice] = 1'b1;
      end else if (send_queue[slice].size() > 0 && send_queue[slice][0].gap > 0) begin
        send_queue[slice][0].gap--;
      end else if (send_queue[slice].size() > 0 && credits[slice] > 0) begin
        if ($urandom_range(1, 100) <= send_percent[slice]) begin
          completion = send_queue[slice].pop_front();
          send_lower(slice, completion);
          model_send(slice, completion);
        end
      end else if (send_queue[slice].size() > 0) begin
        credit_waits++;
      end
    end

    for (int slice = 0; slice < 4; slice++) begin
      sent_clear[slice] = clear_next[slice] | clear_hold[slice] | ($urandom_range(1, 1000) <= clear_per_mille);
    end
    if (in_reset) begin
      sent_clear = 4'($urandom);
    end
    clear_next = '0;
    stat_clear = sent_clear;
    rst_n = reset_level;
    test_mode = test_mode_level;
  endfunction

  // What the edge took: a lower beat into a full buffer is dropped and sets the overrun
  // flag one edge later
  function automatic void account();
    logic [3:0] overrun_set;
    overrun_set = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (sent_lower[slice]) begin
        if (used[slice] >= PLACES) begin
          overrun_set[slice] = 1'b1;
          dropped++;
          if (!sent_junk[slice]) begin
            fail($sformatf("slice %0d sent on a credit into a full buffer", slice));
          end
        end else begin
          used[slice]++;
          credits[slice]--;
          accepted++;
          unpicked[slice].push_back('{edge_count, sent[slice].last});
          if (sent_junk[slice]) begin
            model_send(slice, sent[slice]);
          end
        end
      end
    end
    expected_invalid = expected_invalid & ~sent_clear;
    expected_overrun = overrun_next | (expected_overrun & ~sent_clear);
    overrun_next = overrun_set;
  endfunction

  // Result beats: a lower beat three edges after the pick of a last completion, then its
  // upper beat at the next edge with the same slice, entry and status
  function automatic void check_results();
    result_t result;
    if (result_open) begin
      result_open = 1'b0;
      if (!(res_valid && res_upper)) begin
        fail($sformatf("lower result beat of slice %0d entry %0d without its upper beat", open_slice, open_entry));
      end else begin
        if (res_slice != open_slice || res_entry != open_entry || res_status != open_status) begin
          fail($sformatf("upper result beat slice %0d entry %0d status %0d after lower beat slice %0d entry %0d status %0d",
                         res_slice, res_entry, res_status, open_slice, open_entry, open_status));
        end
        result = expected[open_slice].pop_front();
        if (res_data != result.data[255-:BEAT_WIDTH]) begin
          fail($sformatf("slice %0d entry %0d upper half %032x, expected %032x", open_slice, open_entry, res_data,
                         result.data[255-:BEAT_WIDTH]));
        end
        if (result.invalid) begin
          expected_invalid[open_slice] = 1'b1;
        end
        upper_result_edge = edge_count;
        result_beats++;
      end
    end else if (res_valid && res_upper) begin
      fail($sformatf("upper result beat of slice %0d entry %0d without a lower beat", res_slice, res_entry));
    end else if (res_valid) begin
      result_beats++;
      lower_result_edge = edge_count;
      if (result_due.size() == 0 || result_due[0].due_edge != edge_count || result_due[0].slice != int'(res_slice)) begin
        fail($sformatf("result of slice %0d entry %0d is not 3 edges after the pick of its last completion", res_slice,
                       res_entry));
      end else begin
        void'(result_due.pop_front());
      end
      if (expected[res_slice].size() == 0) begin
        fail($sformatf("result of slice %0d entry %0d, none expected", res_slice, res_entry));
      end else begin
        result = expected[res_slice][0];
        if (res_entry != result.entry || res_status != result.status) begin
          fail($sformatf("result of slice %0d entry %0d status %0d, expected entry %0d status %0d", res_slice, res_entry,
                         res_status, result.entry, result.status));
        end
        if (res_data != result.data[BEAT_WIDTH-1:0]) begin
          fail($sformatf("slice %0d entry %0d lower half %032x, expected %032x", res_slice, res_entry, res_data,
                         result.data[BEAT_WIDTH-1:0]));
        end
        result_open = 1'b1;
        open_slice = res_slice;
        open_entry = res_entry;
        open_status = res_status;
      end
    end

    while (result_due.size() > 0 && result_due[0].due_edge < edge_count) begin
      fail($sformatf("no result 3 edges after the pick of a last completion of slice %0d", result_due[0].slice));
      void'(result_due.pop_front());
    end
  endfunction

  // The pick at the edge two before this one. At every edge after one without a pick,
  // the first slice after the one served last that holds a waiting completion must be
  // picked. A reset clears the round-robin pointer, so slice 0 counts as served last.
  function automatic void check_pick(int picked);
    longint pick_edge;
    int first_waiting;
    int slice;
    logic may_pick;
    pick_edge = edge_count - 2;
    if (pick_edge < picks_from_edge) begin
      return;
    end
    first_waiting = -1;
    for (int offset = 1; offset <= 4; offset++) begin
      slice = (last_pick_slice + offset) % 4;
      if (first_waiting < 0 && unpicked[slice].size() > 0 && unpicked[slice][0].taken_edge < pick_edge) begin
        first_waiting = slice;
      end
    end
    may_pick = last_pick_edge != pick_edge - 1;
    if (picked < 0) begin
      if (may_pick && first_waiting >= 0) begin
        fail($sformatf("no pick at edge %0d while slice %0d waits", pick_edge, first_waiting));
      end
      return;
    end
    if (!may_pick) begin
      fail($sformatf("slice %0d picked at edge %0d, the edge of a second half", picked, pick_edge));
    end
    if (unpicked[picked].size() == 0 || unpicked[picked][0].taken_edge >= pick_edge) begin
      fail($sformatf("slice %0d picked at edge %0d with no completion waiting", picked, pick_edge));
      return;
    end
    if (picked != first_waiting) begin
      fail($sformatf("slice %0d picked at edge %0d after slice %0d, expected slice %0d", picked, pick_edge,
                     last_pick_slice, first_waiting));
    end
    if (unpicked[picked][0].last) begin
      result_due.push_back('{pick_edge + 3, picked});
    end
    void'(unpicked[picked].pop_front());
    last_pick_slice = picked;
    last_pick_edge = pick_edge;
    picks_checked++;
  endfunction

  // Credits, buffer occupancy and the slices' credit counters
  function automatic void check_credits();
    int picked;
    picked = -1;
    for (int slice = 0; slice < 4; slice++) begin
      if (ld_credit[slice]) begin
        if (picked >= 0) begin
          fail($sformatf("credits on slices %0d and %0d at one edge", picked, slice));
        end
        picked = slice;
        used[slice]--;
        if (used[slice] < 0) begin
          fail($sformatf("credit on slice %0d with an empty buffer", slice));
        end
        credit_return[slice].push_back(edge_count + longint'(credit_delay) - 1);
      end
      while (credit_return[slice].size() > 0 && credit_return[slice][0] <= edge_count) begin
        void'(credit_return[slice].pop_front());
        credits[slice]++;
      end
    end
    check_pick(picked);
  endfunction

  function automatic void check_outputs();
    if (!judging) begin
      return;
    end
    if (in_reset) begin
      if (res_valid || ld_credit != '0 || stat_word != '0) begin
        fail($sformatf("outputs in reset: res_valid %0b, credits %04b, stat_word %08x", res_valid, ld_credit, stat_word));
      end
      return;
    end
    check_results();
    check_credits();
    if (stat_word != {20'd0, expected_overrun, 4'd0, expected_invalid}) begin
      fail($sformatf("stat_word %08x, expected %08x", stat_word, {20'd0, expected_overrun, 4'd0, expected_invalid}));
    end
  endfunction

  // One clock: inputs change after the falling edge, so that a register clocked on the
  // wrong edge takes the wrong beat; outputs are read just after the rising edge
  event edge_checked;

  initial begin : cycle
    wait (settings_ready);
    forever begin
      @(negedge clk);
      #(drive_delay_ns);
      drive();
      @(posedge clk);
      edge_count++;
      account();
      #(sample_delay_ns);
      check_outputs();
      ->edge_checked;
    end
  end

  task automatic run(int edges);
    repeat (edges) @(edge_checked);
  endtask

  function automatic logic idle();
    for (int slice = 0; slice < 4; slice++) begin
      if (send_queue[slice].size() != 0 || expected[slice].size() != 0 || used[slice] != 0 ||
          credits[slice] != PLACES || junk_left[slice] != 0 || upper_next[slice]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(string phase);
    int waited;
    waited = 0;
    while (!idle() && waited < DRAIN_LIMIT) begin
      run(1);
      waited++;
    end
    if (!idle()) begin
      for (int slice = 0; slice < 4; slice++) begin
        $display("slice %0d: %0d to send, %0d results owed, %0d in the buffer, %0d credits", slice,
                 send_queue[slice].size(), expected[slice].size(), used[slice], credits[slice]);
      end
      fail($sformatf("%s: traffic did not drain", phase));
    end
    run(6);
  endtask

  // Core reset as the partition sees it. Results and credits of the edge that first sees
  // rst_n low are still given, and the outputs are idle from the next edge until the edge
  // that first sees rst_n high. A lower beat at the edge after that one is taken.
  task automatic core_reset(int low_edges);
    reset_level = 1'b0;
    run(1);
    in_reset = 1'b1;
    reset_models();
    repeat (low_edges) run(1);
    reset_level = 1'b1;
    run(1);
    in_reset = 1'b0;
    picks_from_edge = edge_count + 1;
  endtask

  function automatic real rate_since(longint start_edge, longint start_accepted);
    return real'(accepted - start_accepted) / real'(edge_count - start_edge);
  endfunction

  // Tests
  task automatic test_reduce();
    completion_t completion;
    longint taken_edge;
    logic [3:0] senders;
    int idle_edges;

    // A completion at the first edge after reset meets an idle combiner: its result
    // beats leave 4 and 5 edges after its lower beat
    queue_reduction(2, 7, 1, 0);
    run(1);
    taken_edge = edge_count;
    drain("first edge after reset");
    if (lower_result_edge - taken_edge != 4 || upper_result_edge - taken_edge != 5) begin
      fail($sformatf("result beats %0d and %0d edges after the lower beat, expected 4 and 5",
                     lower_result_edge - taken_edge, upper_result_edge - taken_edge));
    end

    // Special values on every slice
    for (int round = 0; round < 40; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        queue_reduction(slice, round % 30, 2 + (round % 3), (round % 5 == 4) ? 4 : 1);
      end
    end
    drain("special values");

    // Tag distances 1 to 4 on one slice at a time
    for (int distance = 1; distance <= 4; distance++) begin
      for (int slice = 0; slice < 4; slice++) begin
        queue_interleaved(slice, 3, distance, 24, 3);
        drain($sformatf("distance %0d on slice %0d", distance, slice));
      end
    end

    // One tag with idle cycles after each completion, which brings a half back three
    // edges after its last pick. Entry 0 is the tag that an idle pipeline carries.
    for (int gap = 1; gap <= 3; gap++) begin
      for (int slice = 0; slice < 4; slice++) begin
        queue_gapped(slice, (gap == 2) ? 9 + slice : 0, 16, gap, 3);
        drain($sformatf("gap %0d on slice %0d", gap, slice));
      end
    end

    // Pick order after idle edges: two or more slices send their lower beats at one
    // edge after the combiner has idled for a random number of edges
    for (int burst = 0; burst < 48; burst++) begin
      senders = 4'($urandom_range(3, 15));
      if ($countones(senders) < 2) begin
        senders = senders | 4'b0101;
      end
      idle_edges = $urandom_range(0, 3);
      for (int slice = 0; slice < 4; slice++) begin
        if (senders[slice]) begin
          completion = make_completion(6, 0, 1 + burst % 2, 0);
          completion.gap = idle_edges;
          send_queue[slice].push_back(completion);
          if (burst % 2 == 1) begin
            send_queue[slice].push_back(make_completion(6, 1, 2, 0));
          end
        end
      end
      drain("pick after idle");
      run($urandom_range(0, 3));
    end

    // Entries that start again right behind their last completion
    for (int slice = 0; slice < 4; slice++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        for (int again = 0; again < 6; again++) begin
          queue_interleaved(slice, 10, distance, 1 + again % 3, 3);
        end
      end
    end
    drain("entry restarted");
  endtask

  task automatic test_workload();
    longint start_edge;
    longint start_accepted;
    real rate;

    // Four slices at full rate
    for (int slice = 0; slice < 4; slice++) begin
      queue_random(slice, 1500, ENTRIES, 3);
    end
    run(200);
    start_edge = edge_count;
    start_accepted = accepted;
    run(1000);
    rate = rate_since(start_edge, start_accepted);
    $display("FIGURE reduce_rate_pct %0.2f", 100.0 * rate);
    if (rate < 0.49 || rate > 0.51) begin
      fail($sformatf("four slices: %0.3f completions a cycle, expected one every two cycles", rate));
    end
    drain("four slices at full rate");

    // One tag back to back on one slice, never waiting for a credit
    queue_reduction(0, 5, 1000, 3);
    run(100);
    start_edge = edge_count;
    start_accepted = accepted;
    credit_waits = 0;
    run(500);
    rate = rate_since(start_edge, start_accepted);
    if (rate < 0.49 || rate > 0.51 || credit_waits != 0) begin
      fail($sformatf("one tag: %0.3f completions a cycle, %0d cycles waiting for a credit", rate, credit_waits));
    end
    drain("one tag back to back");

    // Each slice alone over every entry
    for (int slice = 0; slice < 4; slice++) begin
      queue_random(slice, 400, ENTRIES, 0);
      run(40);
      start_edge = edge_count;
      start_accepted = accepted;
      credit_waits = 0;
      run(300);
      rate = rate_since(start_edge, start_accepted);
      if (rate < 0.49 || rate > 0.51 || credit_waits != 0) begin
        fail($sformatf("slice %0d alone: %0.3f completions a cycle, %0d cycles waiting for a credit", slice, rate,
                       credit_waits));
      end
      drain("one slice alone");
    end
  endtask

  // Random rates, entry pools, values and credit delays, with random clears. The first
  // round sends at full rate and reuses every credit at once, so that every buffer stays
  // full while its oldest completion waits.
  task automatic test_mix();
    for (int round = 0; round < 8; round++) begin
      credit_delay = (round == 0) ? 1 : $urandom_range(1, ENGINE_CREDIT_DELAY);
      for (int slice = 0; slice < 4; slice++) begin
        send_percent[slice] = (round == 0) ? 100 : $urandom_range(20, 100);
        queue_random(slice, 250, (round % 2 == 0) ? 4 : ENTRIES, round % 5);
      end
      clear_per_mille = 20;
      drain("random mix");
    end
    clear_per_mille = 0;
    credit_delay = ENGINE_CREDIT_DELAY;
    set_rates(100);
  endtask

  task automatic test_status();
    completion_t completion;
    int flag_edges;

    // A NaN from an add in the lower half on slice k, in the upper half on slice k + 1,
    // and a NaN passed through unchanged in a result of one completion
    for (int slice = 0; slice < 4; slice++) begin
      queue_reduction(slice, 18, 3, 0);
      completion = make_completion(20, 0, 2, 0);
      send_queue[slice].push_back(completion);
      completion = make_completion(20, 1, 2, 0);
      completion.data[16*slice+:16] = 16'h7FA1;
      send_queue[slice].push_back(completion);
      completion = make_completion(21, 0, 2, 0);
      send_queue[(slice + 1) % 4].push_back(completion);
      completion = make_completion(21, 1, 2, 0);
      completion.data[16*(8+slice)+:16] = 16'h7FA1;
      send_queue[(slice + 1) % 4].push_back(completion);
      completion = make_completion(22, 0, 1, 0);
      completion.data[16*slice+:16] = CANONICAL_NAN;
      completion.data[16*(15-slice)+:16] = 16'hFFC1;
      send_queue[slice].push_back(completion);
      drain("invalid flags");
    end

    // Infinities of opposite sign in the upper half
    for (int slice = 0; slice < 4; slice++) begin
      completion = make_completion(23, 0, 2, 0);
      completion.data[16*12+:16] = 16'h7F80;
      send_queue[slice].push_back(completion);
      completion = make_completion(23, 1, 2, 0);
      completion.data[16*12+:16] = 16'hFF80;
      send_queue[slice].push_back(completion);
    end
    drain("infinities");
    if (stat_word[3:0] != 4'hF) begin
      fail("invalid flags not all set");
    end

    // Clears, one slice at a time
    for (int slice = 0; slice < 4; slice++) begin
      clear_next = 4'(1 << slice);
      run(2);
    end
    if (stat_word != '0) begin
      fail("stat_clear left flags set");
    end

    // A clear held on slice 3 meets the edge that sets: the flag shows for one cycle
    completion = make_completion(24, 0, 2, 0);
    completion.data[15:0] = 16'h7F80;
    send_queue[3].push_back(completion);
    completion = make_completion(24, 1, 2, 0);
    completion.data[15:0] = 16'hFF80;
    send_queue[3].push_back(completion);
    clear_hold = 4'b1000;
    flag_edges = 0;
    while (!idle()) begin
      run(1);
      if (stat_word[3]) begin
        flag_edges++;
      end
    end
    clear_hold = '0;
    if (flag_edges != 1) begin
      fail($sformatf("a set under a held clear showed for %0d cycles, expected 1", flag_edges));
    end
    drain("set under clear");

    // In test mode the reset retime is bypassed. The flags of slices 0 and 2 must hold
    // while test_mode is high alone, and clear at the first edge that sees rst_n low. No
    // beat is sent meanwhile, because the buffers then leave reset one edge early.
    for (int slice = 0; slice < 4; slice += 2) begin
      completion = make_completion(25, 0, 2, 0);
      completion.data[16*(slice+5)+:16] = 16'hFF81;
      send_queue[slice].push_back(completion);
      send_queue[slice].push_back(make_completion(25, 1, 2, 0));
    end
    drain("test mode");
    test_mode_level = 1'b1;
    run(3);
    if (stat_word[3:0] != 4'b0101) begin
      fail($sformatf("stat_word %08x in test mode, expected the flags of slices 0 and 2", stat_word));
    end
    reset_level = 1'b0;
    in_reset = 1'b1;
    reset_models();
    run(2);
    reset_level = 1'b1;
    run(1);
    in_reset = 1'b0;
    test_mode_level = 1'b0;
    picks_from_edge = edge_count + 1;
    run(2);
    queue_random(3, 40, ENTRIES, 0);
    queue_random(1, 40, ENTRIES, 0);
    drain("after test mode");
  endtask

  // Each slice in turn sends single-member completions without credits while every slice
  // keeps its buffer busy. Those that find the buffer full are dropped and set that
  // slice's overrun flag; those taken keep it full while every place in turn is the
  // oldest, and must come back unchanged.
  task automatic test_overrun();
    longint dropped_before;
    for (int target = 0; target < 4; target++) begin
      dropped_before = dropped;
      for (int slice = 0; slice < 4; slice++) begin
        queue_random(slice, 200, 16, 3);
      end
      credit_delay = 1;
      run(40);
      junk_left[target] = 48;

      // Random clears meet the overrun flag of slice 1
      clear_per_mille = (target == 1) ? 100 : 0;
      run(40);
      clear_per_mille = 0;
      drain("overrun");
      if (dropped == dropped_before) begin
        fail($sformatf("no completion of slice %0d was dropped", target));
      end
      if (target != 1 && stat_word[11:8] != 4'(1 << target)) begin
        fail($sformatf("overrun flag not set for slice %0d alone", target));
      end
      clear_next = 4'b1111;
      credit_delay = ENGINE_CREDIT_DELAY;
      run(2);
    end
  endtask

  // Core resets in mid-traffic, each followed by a lower beat on every slice at the first
  // edge that can take one, and by traffic at full rate
  task automatic test_reset();
    for (int round = 0; round < 4; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        queue_random(slice, 150, ENTRIES, 3);
        junk_left[slice] = (round == 3) ? 12 : 0;
      end
      credit_delay = $urandom_range(1, ENGINE_CREDIT_DELAY);
      run(100 + $urandom_range(0, 40));
      core_reset(1 + round);
      for (int slice = 0; slice < 4; slice++) begin
        queue_reduction(slice, 30, 1, 0);
        queue_random(slice, 100, ENTRIES, 3);
      end
      run(1);
      for (int slice = 0; slice < 4; slice++) begin
        if (!sent_lower[slice]) begin
          fail($sformatf("slice %0d sent nothing at the first edge after reset", slice));
        end
      end
      drain("after reset");
    end
  endtask

  initial begin : main
    wait (settings_ready);
    void'($urandom(seed));
    for (int slice = 0; slice < 4; slice++) begin
      ld_valid[slice] = 1'b0;
      ld_upper[slice] = 1'b0;
      ld_entry[slice] = '0;
      ld_first[slice] = 1'b0;
      ld_last[slice] = 1'b0;
      ld_status[slice] = '0;
      ld_data[slice] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        partial[slice][entry] = '0;
      end
    end
    reset_models();
    set_rates(100);
    $display("mce_combiner_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // First reset. Outputs are judged once the retimed reset has acted, so that a
    // netlist may start from any state.
    reset_level = 1'b0;
    in_reset = 1'b1;
    run(2);
    judging = 1'b1;
    run(2 + $urandom_range(0, 3));
    reset_level = 1'b1;
    run(1);
    in_reset = 1'b0;
    picks_from_edge = edge_count + 1;

    case (test_name)
      "reduce": test_reduce();
      "workload": test_workload();
      "mix": test_mix();
      "status": test_status();
      "overrun": test_overrun();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0 && !idle()) begin
      fail("traffic left at the end");
    end
    $display("FIGURE cycles %0d", edge_count);
    $display("%0d result beats, %0d completions taken, %0d dropped, %0d picks checked", result_beats, accepted,
             dropped, picks_checked);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
