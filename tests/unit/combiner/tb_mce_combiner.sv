// Unit testbench of mce_combiner: four slice models with credits, a BF16 reference, and checks of
// results, result order, credits, the status word and the forward paths, phase by phase
module tb_mce_combiner;
  import combiner_reference_pkg::*;

  parameter int LANES = 8;

  // The bench drives ld as the top's link register would. Credits come back through the
  // top's stage and the slice's counter, and the slice's own send register adds one more
  // edge, so that the loop from a lower beat to the reuse of its credit is 7 edges plus
  // the second half, as in the engine.
  localparam int CREDIT_DELAY = 5;
  localparam int PLACES = 8;
  localparam int JUNK_ENTRY = 31;
  localparam int HALVES = 16 / LANES;
  localparam int WIDTH = 16 * LANES;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic         scan_out;
  logic             ld_valid [4];
  logic             ld_upper [4];
  logic [4:0]       ld_entry [4];
  logic             ld_first [4];
  logic             ld_last  [4];
  logic [1:0]       ld_status[4];
  logic [WIDTH-1:0] ld_data  [4];
  logic [3:0]       ld_credit;
  logic             res_valid;
  logic             res_upper;
  logic [1:0]       res_slice;
  logic [4:0]       res_entry;
  logic [1:0]       res_status;
  logic [WIDTH-1:0] res_data;
  logic [31:0]  stat_word;
  logic [3:0]   stat_clear;

  mce_combiner #(
      .LANES(LANES)
  ) dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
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

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Completions and results
  typedef struct {
    logic [4:0]   entry;
    logic         first;
    logic         last;
    logic [1:0]   status;
    logic [255:0] data;
    logic         junk;
    int           gap;
  } completion_t;

  typedef struct {
    logic [4:0]   entry;
    logic [1:0]   status;
    logic [255:0] data;
    logic         invalid;
  } result_t;

  completion_t send_queue[4][$];
  result_t     expected[4][$];
  logic [255:0] partial[4][32];

  // Beats in flight: the upper beat each slice sends at the next edge, and a lower result
  // beat that waits for its upper beat
  logic        upper_next[4];
  completion_t upper_beat[4];
  logic        result_open;
  logic [1:0]  open_slice;
  logic [4:0]  open_entry;
  logic [1:0]  open_status;

  // Slice models
  int  credits[4];
  int  credit_line[4][CREDIT_DELAY];
  int  used[4];
  int  send_percent[4];
  int  junk_pending[4];
  logic [3:0] clear_next;
  logic [3:0] clear_hold;
  int  clear_percent;
  logic in_reset;
  logic reset_request;

  // Inputs applied at the coming edge, kept for the checks after it
  logic applied_valid[4];
  logic applied_junk[4];
  completion_t applied[4];
  logic [3:0] applied_clear;

  // Pick model. A credit shows the pick of the edge HALVES edges earlier, so the bench
  // follows the round robin from the credits, and the first pick after a reset may go to
  // any waiting slice. A picked last completion leaves its lower result beat 3 edges on.
  typedef struct {
    longint taken_edge;
    logic   last;
  } place_t;

  typedef struct {
    longint due_edge;
    int     slice;
  } due_t;

  place_t unpicked[4][$];
  due_t   result_due[$];
  int     last_pick_slice;
  longint last_pick_edge;

  // Expected status flags. A dropped completion sets its overrun flag one edge after its
  // lower beat.
  logic [3:0] expected_invalid;
  logic [3:0] expected_overrun;
  logic [3:0] overrun_late;

  // Counters
  longint cycle;
  longint errors;
  longint accepted;
  longint dropped;
  longint forward_newest;
  longint forward_sum;
  longint forward_result;
  longint sram_reads;
  longint result_beats;
  longint picks_checked;
  longint credit_stalls;
  longint accept_cycle;
  longint result_lower_cycle;
  longint result_last_cycle;

  function automatic logic [15:0] lane(logic [255:0] word, int index);
    return word[16*index+:16];
  endfunction

  // Reference: the partial of one slice and entry, in the order the slice sends
  function automatic void model_send(int slice, completion_t c);
    logic invalid;
    invalid = 1'b0;
    if (c.first) begin
      partial[slice][c.entry] = c.data;
    end else begin
      for (int index = 0; index < 16; index++) begin
        logic [17:0] flagged;
        flagged = add_flags(lane(partial[slice][c.entry], index), lane(c.data, index));
        partial[slice][c.entry][16*index+:16] = flagged[15:0];
        invalid |= flagged[16];
      end
    end
    if (c.last) begin
      result_t r;
      r.entry = c.entry;
      r.status = c.status;
      r.data = partial[slice][c.entry];
      r.invalid = invalid;
      expected[slice].push_back(r);
    end
  endfunction

  // Data generators
  localparam int SPECIAL_COUNT = 30;
  logic [15:0] special[SPECIAL_COUNT] = '{
      16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h0080, 16'h8080, 16'h7F80, 16'hFF80,
      16'h7FC0, 16'h7FA0, 16'hFFFF, 16'h7F81, 16'h7F7F, 16'hFF7F, 16'h7F00, 16'h3F80,
      16'hBF80, 16'h3F81, 16'h3B80, 16'hBB80, 16'h3F82, 16'h4000, 16'hC000, 16'h3F7F,
      16'h00FF, 16'h0100, 16'h8100, 16'h3BC0, 16'h7E80, 16'hFE80
  };

  function automatic logic [15:0] random_value(int kind);
    logic [15:0] value;
    case (kind)
      0: begin
        value = {1'($urandom), 8'(120 + $urandom_range(0, 14)), 7'($urandom)};
      end
      1: begin
        value = special[$urandom_range(0, SPECIAL_COUNT - 1)];
      end
      2: begin
        value = 16'($urandom);
      end
      default: begin
        value = ($urandom_range(0, 9) == 0) ? special[$urandom_range(0, SPECIAL_COUNT - 1)]
                                            : {1'($urandom), 8'(124 + $urandom_range(0, 6)), 7'($urandom)};
      end
    endcase
    return value;
  endfunction

  function automatic logic [255:0] random_word(int kind);
    logic [255:0] word;
    for (int index = 0; index < 16; index++) begin
      word[16*index+:16] = random_value(kind);
    end
    return word;
  endfunction

  function automatic completion_t make_completion(int entry, int member, int members, int kind);
    completion_t c;
    c.entry = 5'(entry);
    c.first = member == 0;
    c.last = member == members - 1;
    c.status = 2'($urandom);
    c.data = random_word(kind);
    c.junk = 1'b0;
    c.gap = 0;
    return c;
  endfunction

  // A whole reduction for one entry, its completions back to back
  task automatic queue_reduction(int slice, int entry, int members, int kind);
    for (int member = 0; member < members; member++) begin
      send_queue[slice].push_back(make_completion(entry, member, members, kind));
    end
  endtask

  // Reductions of several entries with their completions interleaved, so that each tag
  // comes back every `entries` completions
  task automatic queue_interleaved(int slice, int first_entry, int entries, int members, int kind);
    for (int member = 0; member < members; member++) begin
      for (int offset = 0; offset < entries; offset++) begin
        send_queue[slice].push_back(make_completion(first_entry + offset, member, members, kind));
      end
    end
  endtask

  // One entry with idle cycles between its completions
  task automatic queue_gapped(int slice, int entry, int members, int gap, int kind);
    for (int member = 0; member < members; member++) begin
      completion_t c;
      c = make_completion(entry, member, members, kind);
      c.gap = (member == 0) ? 0 : gap;
      send_queue[slice].push_back(c);
    end
  endtask

  // Random reductions over a pool of entries, interleaved at random
  task automatic queue_random(int slice, int completions, int entry_pool, int kind);
    int remaining[32];
    int total[32];
    int count;
    foreach (remaining[entry]) begin
      remaining[entry] = 0;
      total[entry] = 0;
    end
    count = 0;
    while (count < completions) begin
      int entry;
      entry = $urandom_range(0, entry_pool - 1);
      if (remaining[entry] == 0) begin
        total[entry] = $urandom_range(1, 8);
        remaining[entry] = total[entry];
      end
      send_queue[slice].push_back(make_completion(entry, total[entry] - remaining[entry], total[entry], kind));
      remaining[entry]--;
      count++;
    end
    foreach (remaining[entry]) begin
      while (remaining[entry] > 0) begin
        send_queue[slice].push_back(make_completion(entry, total[entry] - remaining[entry], total[entry], kind));
        remaining[entry]--;
      end
    end
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // One result beat against the reference; the last half ends the result
  task automatic check_result_beat(int slice, int half);
    result_t r;
    if (expected[slice].size() == 0) begin
      return;
    end
    r = expected[slice][0];
    if (res_entry != r.entry || res_status != r.status || res_data != r.data[WIDTH*half+:WIDTH]) begin
      fail($sformatf("result slice %0d entry %0d status %0d half %0d: expected entry %0d status %0d", res_slice,
                     res_entry, res_status, half, r.entry, r.status));
      for (int index = 0; index < LANES && errors <= 30; index++) begin
        if (lane(res_data, index) != lane(r.data, LANES * half + index)) begin
          $display("      lane %0d: got %04x expected %04x", LANES * half + index, lane(res_data, index),
                   lane(r.data, LANES * half + index));
        end
      end
    end
    if (half == HALVES - 1) begin
      void'(expected[slice].pop_front());
      result_last_cycle = cycle;
      if (r.invalid) begin
        expected_invalid[slice] = 1'b1;
      end
    end
  endtask

  // Pick of the edge HALVES edges back, from the credit that it returns. A slice waits at
  // that edge if it holds a completion taken at an earlier edge and not picked before.
  task automatic check_pick();
    longint pick_edge;
    int     picked;
    int     first_waiting;
    logic   may_pick;
    pick_edge = cycle - HALVES;
    picked = -1;
    for (int slice = 0; slice < 4; slice++) begin
      if (ld_credit[slice]) begin
        if (picked >= 0) begin
          fail($sformatf("credits on slices %0d and %0d in one cycle", picked, slice));
        end
        picked = slice;
      end
    end
    first_waiting = -1;
    for (int offset = 1; offset <= 4; offset++) begin
      int slice;
      slice = (((last_pick_slice < 0) ? 3 : last_pick_slice) + offset) % 4;
      if (first_waiting < 0 && unpicked[slice].size() > 0 && unpicked[slice][0].taken_edge < pick_edge) begin
        first_waiting = slice;
      end
    end
    may_pick = !(HALVES == 2 && last_pick_edge == pick_edge - 1);
    if (picked < 0) begin
      if (may_pick && first_waiting >= 0) begin
        fail($sformatf("no pick at edge %0d while slice %0d waits", pick_edge, first_waiting));
      end
      return;
    end
    if (!may_pick) begin
      fail($sformatf("slice %0d picked at edge %0d, in the cycle of a second half", picked, pick_edge));
    end
    if (unpicked[picked].size() == 0 || unpicked[picked][0].taken_edge >= pick_edge) begin
      fail($sformatf("slice %0d picked at edge %0d with no completion waiting", picked, pick_edge));
      return;
    end
    if (last_pick_slice >= 0 && picked != first_waiting) begin
      fail($sformatf("slice %0d picked at edge %0d after slice %0d, expected slice %0d", picked, pick_edge,
                     last_pick_slice, first_waiting));
    end
    picks_checked++;
    if (unpicked[picked][0].last) begin
      result_due.push_back('{pick_edge + 3, picked});
    end
    void'(unpicked[picked].pop_front());
    last_pick_slice = picked;
    last_pick_edge = pick_edge;
  endtask

  // Checks after an edge: results, credits, status word, forward coverage
  task automatic check_edge();
    // Results: with 8 lanes a lower beat and an upper beat on the next edge, with equal
    // slice, entry and status
    if (result_open && !(res_valid && res_upper)) begin
      if (!in_reset) begin
        fail($sformatf("lower result beat of slice %0d entry %0d without its upper beat", open_slice, open_entry));
      end
      result_open = 1'b0;
    end
    if (res_valid) begin
      result_beats++;
      if (in_reset) begin
        fail("result during reset");
      end else if (res_upper && !result_open) begin
        fail($sformatf("upper result beat of slice %0d entry %0d without a lower beat", res_slice, res_entry));
      end else if (res_upper) begin
        result_open = 1'b0;
        if (res_slice != open_slice || res_entry != open_entry || res_status != open_status) begin
          fail($sformatf("upper result beat slice %0d entry %0d status %0d after lower beat slice %0d entry %0d status %0d",
                         res_slice, res_entry, res_status, open_slice, open_entry, open_status));
        end
        check_result_beat(open_slice, 1);
      end else if (expected[res_slice].size() == 0) begin
        fail($sformatf("unexpected result slice %0d entry %0d", res_slice, res_entry));
      end else begin
        if (result_due.size() == 0 || result_due[0].due_edge != cycle || result_due[0].slice != res_slice) begin
          fail($sformatf("result of slice %0d entry %0d not 3 edges after the pick of its last completion", res_slice,
                         res_entry));
        end else begin
          void'(result_due.pop_front());
        end
        result_lower_cycle = cycle;
        if (HALVES == 2) begin
          result_open = 1'b1;
          open_slice = res_slice;
          open_entry = res_entry;
          open_status = res_status;
        end
        check_result_beat(res_slice, 0);
      end
    end

    while (result_due.size() > 0 && result_due[0].due_edge <= cycle) begin
      if (!in_reset) begin
        fail($sformatf("no result 3 edges after the pick of a last completion of slice %0d", result_due[0].slice));
      end
      void'(result_due.pop_front());
    end

    if (!in_reset) begin
      check_pick();
    end

    // Occupancy of each buffer as the slice sees it, and credits
    for (int slice = 0; slice < 4; slice++) begin
      if (ld_credit[slice]) begin
        if (in_reset) begin
          fail($sformatf("credit on slice %0d during reset", slice));
        end
        used[slice]--;
        if (used[slice] < 0) begin
          fail($sformatf("credit on slice %0d with an empty buffer", slice));
        end
        credit_line[slice][CREDIT_DELAY-1] = credit_line[slice][CREDIT_DELAY-1] + 1;
      end
      credits[slice] += credit_line[slice][0];
      for (int stage = 0; stage < CREDIT_DELAY - 1; stage++) begin
        credit_line[slice][stage] = credit_line[slice][stage+1];
      end
      credit_line[slice][CREDIT_DELAY-1] = 0;
      if (credits[slice] > PLACES) begin
        fail($sformatf("slice %0d holds %0d credits", slice, credits[slice]));
      end
    end

    // Status word after the edge
    if (!in_reset && stat_word != {20'd0, expected_overrun, 4'd0, expected_invalid}) begin
      fail($sformatf("stat_word %08x, expected %08x", stat_word, {20'd0, expected_overrun, 4'd0, expected_invalid}));
    end

    // Forward paths taken by the operation that entered s0 at this edge
    if (dut.s0_valid && !dut.s0_first) begin
      if (dut.s0_use_newest) forward_newest++;
      else if (dut.s0_forward_sum) forward_sum++;
      else if (dut.s0_forward_result) forward_result++;
      else sram_reads++;
    end
  endtask

  // Inputs for the coming edge: one completion per slice when a credit allows, junk
  // completions that ignore credits, and status clears. With 8 lanes every completion is
  // a lower beat and an upper beat on consecutive edges; with 16 lanes ld_upper is random,
  // since the design ignores it.
  task automatic drive_edge();
    for (int slice = 0; slice < 4; slice++) begin
      logic [255:0] idle_word;
      idle_word = random_word(2);
      applied_valid[slice] = 1'b0;
      applied_junk[slice] = 1'b0;
      ld_valid[slice] = 1'b0;
      ld_upper[slice] = 1'($urandom);
      ld_entry[slice] = 5'($urandom);
      ld_first[slice] = 1'($urandom);
      ld_last[slice] = 1'($urandom);
      ld_status[slice] = 2'($urandom);
      ld_data[slice] = idle_word[WIDTH-1:0];
      if (in_reset) begin
        continue;
      end
      if (upper_next[slice]) begin
        upper_next[slice] = 1'b0;
        ld_valid[slice] = 1'b1;
        ld_upper[slice] = 1'b1;
        ld_entry[slice] = upper_beat[slice].entry;
        ld_first[slice] = upper_beat[slice].first;
        ld_last[slice] = upper_beat[slice].last;
        ld_status[slice] = upper_beat[slice].status;
        ld_data[slice] = upper_beat[slice].data[255-:WIDTH];
      end else if (junk_pending[slice] > 0) begin
        completion_t c;
        junk_pending[slice]--;
        c = make_completion(JUNK_ENTRY, 0, 1, 2);
        send_lower_beat(slice, c);
        applied_junk[slice] = 1'b1;
      end else if (send_queue[slice].size() > 0 && send_queue[slice][0].gap > 0) begin
        send_queue[slice][0].gap--;
      end else if (credits[slice] > 0 && send_queue[slice].size() > 0 &&
                   $urandom_range(1, 100) <= send_percent[slice]) begin
        completion_t c;
        c = send_queue[slice].pop_front();
        send_lower_beat(slice, c);
        model_send(slice, c);
      end else if (credits[slice] == 0 && send_queue[slice].size() > 0) begin
        credit_stalls++;
      end
    end

    applied_clear = '0;
    if (!in_reset) begin
      for (int slice = 0; slice < 4; slice++) begin
        applied_clear[slice] = clear_next[slice] || clear_hold[slice] || ($urandom_range(1, 1000) <= clear_percent);
      end
    end
    clear_next = '0;
    stat_clear = applied_clear;
    rst_n = reset_request;
  endtask

  // The lower beat of a completion, or its only beat with 16 lanes
  task automatic send_lower_beat(int slice, completion_t c);
    ld_valid[slice] = 1'b1;
    if (HALVES == 2) begin
      ld_upper[slice] = 1'b0;
      upper_next[slice] = 1'b1;
      upper_beat[slice] = c;
    end
    ld_entry[slice] = c.entry;
    ld_first[slice] = c.first;
    ld_last[slice] = c.last;
    ld_status[slice] = c.status;
    ld_data[slice] = c.data[WIDTH-1:0];
    applied_valid[slice] = 1'b1;
    applied[slice] = c;
  endtask

  // Buffer occupancy decides what the edge takes; a lower beat into a full buffer is an overrun
  task automatic account_edge();
    logic [3:0] overrun_set;
    overrun_set = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (applied_valid[slice]) begin
        if (used[slice] >= PLACES) begin
          overrun_set[slice] = 1'b1;
          dropped++;
          if (!applied_junk[slice]) begin
            fail($sformatf("slice %0d sent with a credit into a full buffer", slice));
          end
        end else begin
          used[slice]++;
          credits[slice]--;
          accepted++;
          accept_cycle = cycle + 1;
          unpicked[slice].push_back('{cycle + 1, applied[slice].last});
          if (applied_junk[slice]) begin
            model_send(slice, applied[slice]);
          end
        end
      end
    end
    expected_invalid = expected_invalid & ~applied_clear;
    expected_overrun = overrun_late | (expected_overrun & ~applied_clear);
    overrun_late = overrun_set;
  endtask

  // One clock. Inputs change late in the cycle, after the falling edge, so that a register
  // that samples them at the falling edge takes the beat before. Outputs are read before
  // the next falling edge.
  task automatic step();
    @(negedge clk);
    #0.2;
    drive_edge();
    @(posedge clk);
    account_edge();
    #0.1;
    cycle++;
    check_edge();
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  function automatic bit idle();
    for (int slice = 0; slice < 4; slice++) begin
      if (send_queue[slice].size() != 0 || expected[slice].size() != 0 || used[slice] != 0 ||
          credits[slice] != PLACES || junk_pending[slice] != 0 || upper_next[slice]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(string phase);
    int waited;
    waited = 0;
    while (!idle() && waited < 20000) begin
      step();
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("%s: traffic did not drain", phase));
      for (int slice = 0; slice < 4; slice++) begin
        $display("      slice %0d: %0d to send, %0d results owed, %0d in buffer, %0d credits", slice,
                 send_queue[slice].size(), expected[slice].size(), used[slice], credits[slice]);
      end
    end
    run(8);
  endtask

  task automatic set_rates(int percent);
    for (int slice = 0; slice < 4; slice++) begin
      send_percent[slice] = percent;
    end
  endtask

  task automatic report(string phase, longint errors_before);
    $display("%-28s %6d cycles  forwards: newest %0d, sum %0d, result %0d, bank %0d  %s", phase, cycle,
             forward_newest, forward_sum, forward_result, sram_reads, (errors == errors_before) ? "ok" : "FAILED");
  endtask

  task automatic clear_coverage();
    forward_newest = 0;
    forward_sum = 0;
    forward_result = 0;
    sram_reads = 0;
  endtask

  task automatic reset_models();
    for (int slice = 0; slice < 4; slice++) begin
      send_queue[slice].delete();
      expected[slice].delete();
      credits[slice] = PLACES;
      used[slice] = 0;
      junk_pending[slice] = 0;
      upper_next[slice] = 1'b0;
      unpicked[slice].delete();
      for (int stage = 0; stage < CREDIT_DELAY; stage++) begin
        credit_line[slice][stage] = 0;
      end
    end
    expected_invalid = '0;
    expected_overrun = '0;
    overrun_late = '0;
    result_open = 1'b0;
    result_due.delete();
    last_pick_slice = -1;
    last_pick_edge = -1;
  endtask

  // Core reset as the partition sees it: rst_n low for `cycles` edges. The retimed reset
  // acts one edge later, so results and credits of the edge after the fall are still valid.
  task automatic core_reset(int cycles);
    reset_request = 1'b0;
    step();
    in_reset = 1'b1;
    repeat (cycles) step();
    reset_models();
    reset_request = 1'b1;
    step();
    in_reset = 1'b0;
  endtask

  // Phases
  longint phase_errors;
  int flag_under_clear;
  int unsigned seed;
  longint window_start_cycle;
  longint window_start_accepted;
  real rate;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    result_beats = 0;
    picks_checked = 0;
    credit_stalls = 0;
    accepted = 0;
    dropped = 0;
    clear_percent = 0;
    clear_next = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    stat_clear = '0;
    in_reset = 1'b1;
    reset_request = 1'b0;
    rst_n = 1'b0;
    clear_hold = '0;
    for (int slice = 0; slice < 4; slice++) begin
      ld_valid[slice] = 1'b0;
      ld_upper[slice] = 1'b0;
      ld_entry[slice] = '0;
      ld_first[slice] = 1'b0;
      ld_last[slice] = 1'b0;
      ld_status[slice] = '0;
      ld_data[slice] = '0;
    end
    reset_models();
    set_rates(100);
    clear_coverage();
    $display("mce_combiner unit bench, LANES %0d, seed %0d", LANES, seed);

    // Reset, and a completion taken at the first edge after the retimed reset ends. It
    // meets an idle combiner, so its result beats leave 4 edges after its lower beat, and
    // with 8 lanes the upper one 5 edges after it.
    run(4);
    reset_request = 1'b1;
    step();
    in_reset = 1'b0;
    phase_errors = errors;
    queue_reduction(2, 7, 1, 0);
    step();
    if (!dut.g_buffer[2].u_buffer.taken) begin
      fail("completion at the first edge after reset was not taken");
    end
    drain("first edge after reset");
    if (result_lower_cycle - accept_cycle != 4 || result_last_cycle - accept_cycle != 3 + HALVES) begin
      fail($sformatf("result beats %0d and %0d edges after the lower beat, expected 4 and %0d",
                     result_lower_cycle - accept_cycle, result_last_cycle - accept_cycle, 3 + HALVES));
    end
    report("first edge after reset", phase_errors);

    // Special values: lanes drawn from zeros, subnormals, infinities, NaNs, the largest
    // values and ties, in reductions of two to four members on every slice
    phase_errors = errors;
    clear_coverage();
    for (int round = 0; round < 40; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        queue_reduction(slice, round % 30, 2 + (round % 3), 1);
      end
    end
    drain("special values");
    report("special values", phase_errors);

    // Forward distances: one slice sends one completion a cycle over d entries in turn
    for (int distance = 1; distance <= 4; distance++) begin
      for (int slice = 0; slice < 4; slice++) begin
        phase_errors = errors;
        clear_coverage();
        queue_interleaved(slice, 3, distance, 24, 3);
        drain($sformatf("distance %0d slice %0d", distance, slice));
        if (slice == 0) begin
          report($sformatf("tag distance %0d", distance), phase_errors);
        end
        if (LANES == 16 && distance == 1 && forward_newest == 0) fail("distance 1 did not use the loop forward");
        if (LANES == 16 && distance == 2 && forward_sum == 0) fail("distance 2 did not forward the sum register");
        if (LANES == 16 && distance == 3 && forward_result == 0) fail("distance 3 did not forward the result register");
        if (LANES == 16 && distance == 4 && (forward_newest + forward_sum + forward_result) != 0) begin
          fail("distance 4 used a forward path");
        end
        if (LANES == 8 && distance == 1 && forward_sum == 0) fail("half distance 2 did not forward the sum register");
      end
    end

    // One tag with idle cycles between its sends. With 8 lanes the gap follows the upper
    // beat, and this is the only way an operation meets its own tag three operations on.
    for (int gap = 1; gap <= 3; gap++) begin
      phase_errors = errors;
      clear_coverage();
      queue_gapped(gap, 9, 20, gap, 3);
      drain($sformatf("gap %0d", gap));
      report($sformatf("idle gap %0d", gap), phase_errors);
      if (LANES == 16 && gap == 1 && forward_sum == 0) fail("gap 1 did not forward the sum register");
      if (LANES == 16 && gap == 2 && forward_result == 0) fail("gap 2 did not forward the result register");
      if (LANES == 8 && gap == 1 && forward_result == 0) fail("gap 1 did not forward the result register");
      if (gap >= 4 - HALVES && (forward_newest + forward_sum + forward_result) != 0) begin
        fail($sformatf("gap %0d used a forward path", gap));
      end
    end

    // An entry that starts again right behind its last completion
    phase_errors = errors;
    clear_coverage();
    for (int distance = 1; distance <= 4; distance++) begin
      for (int again = 0; again < 6; again++) begin
        queue_interleaved(1, 10, distance, 1 + again % 3, 3);
      end
    end
    drain("entry restarted");
    report("entry restarted at once", phase_errors);

    // Four slices at full rate; the combiner takes one completion a cycle with 16 lanes,
    // one every two cycles with 8
    phase_errors = errors;
    clear_coverage();
    for (int slice = 0; slice < 4; slice++) begin
      queue_random(slice, 1500, 32, 3);
    end
    run(200);
    window_start_cycle = cycle;
    window_start_accepted = accepted;
    run(1000);
    rate = real'(accepted - window_start_accepted) / real'(cycle - window_start_cycle);
    drain("four slices full rate");
    report("four slices at full rate", phase_errors);
    $display("    accepted %0.3f completions a cycle", rate);
    if (LANES == 16 && rate < 0.98) fail("four slices: below one completion a cycle");
    if (LANES == 8 && (rate < 0.49 || rate > 0.51)) fail("four slices: not one completion every two cycles");

    // One slice alone, one tag back to back. The slice must never wait for a credit, so
    // the credit loop does not limit the rate.
    phase_errors = errors;
    clear_coverage();
    queue_reduction(0, 5, 1000, 3);
    run(100);
    window_start_cycle = cycle;
    window_start_accepted = accepted;
    credit_stalls = 0;
    run(500);
    rate = real'(accepted - window_start_accepted) / real'(cycle - window_start_cycle);
    drain("one tag back to back");
    report("one tag back to back", phase_errors);
    $display("    accepted %0.3f completions a cycle, %0d cycles waiting for a credit", rate, credit_stalls);
    if (LANES == 16 && rate < 0.98) fail("one slice: below one completion a cycle");
    if (LANES == 8 && (rate < 0.49 || rate > 0.51)) fail("one slice: not one completion every two cycles");
    if (credit_stalls != 0) fail("one slice: waited for a credit");

    // Each slice alone over random entries, at full rate and without waiting for a credit
    phase_errors = errors;
    clear_coverage();
    for (int slice = 0; slice < 4; slice++) begin
      queue_random(slice, 400, 32, 3);
      run(40);
      window_start_cycle = cycle;
      window_start_accepted = accepted;
      credit_stalls = 0;
      run(300);
      rate = real'(accepted - window_start_accepted) / real'(cycle - window_start_cycle);
      drain("one slice alone");
      $display("    slice %0d: accepted %0.3f completions a cycle, %0d cycles waiting for a credit", slice, rate,
               credit_stalls);
      if (LANES == 16 && rate < 0.98) fail($sformatf("slice %0d alone: below one completion a cycle", slice));
      if (LANES == 8 && (rate < 0.49 || rate > 0.51)) begin
        fail($sformatf("slice %0d alone: not one completion every two cycles", slice));
      end
      if (credit_stalls != 0) fail($sformatf("slice %0d alone: waited for a credit", slice));
    end
    report("each slice alone", phase_errors);

    // Random mixes: random rates, entry pools and values, with random status clears
    phase_errors = errors;
    clear_coverage();
    for (int round = 0; round < 6; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        send_percent[slice] = $urandom_range(20, 100);
        queue_random(slice, 400, (round % 2 == 0) ? 4 : 32, round % 4);
      end
      clear_percent = 20;
      drain("random mix");
    end
    clear_percent = 0;
    set_rates(100);
    report("random mixes", phase_errors);

    // Status word: NaN results on chosen slices, clears, and a clear at the set edge
    phase_errors = errors;
    clear_coverage();
    for (int slice = 0; slice < 4; slice++) begin
      completion_t c;
      c = make_completion(20, 0, 2, 0);
      send_queue[slice].push_back(c);
      c = make_completion(20, 1, 2, 0);
      c.data[16*slice+:16] = 16'h7FA1;
      send_queue[slice].push_back(c);
      c = make_completion(21, 0, 1, 0);
      c.data[15:0] = 16'h7FC0;
      send_queue[slice].push_back(c);
    end
    drain("status word");
    if (stat_word[3:0] != 4'hF) fail("invalid flags not set");
    clear_next = 4'b0101;
    run(2);
    if (stat_word[3:0] != 4'b1010) fail("stat_clear did not clear slices 0 and 2");
    clear_next = 4'b1010;
    run(2);
    if (stat_word != 32'd0) fail("stat_clear did not clear slices 1 and 3");
    begin
      completion_t c;
      c = make_completion(22, 0, 2, 0);
      c.data[15:0] = 16'h7F80;
      send_queue[3].push_back(c);
      c = make_completion(22, 1, 2, 0);
      c.data[15:0] = 16'hFF80;
      send_queue[3].push_back(c);
    end
    // A clear held on slice 3 meets the set edge: the flag shows for one cycle
    clear_hold = 4'b1000;
    flag_under_clear = 0;
    while (!idle()) begin
      step();
      if (stat_word[3]) flag_under_clear++;
    end
    clear_hold = '0;
    if (flag_under_clear != 1) fail("a set with a clear at the same edge did not hold for one cycle");
    drain("status word");
    report("status word and clear", phase_errors);

    // Overrun: each slice in turn fills its buffer behind the other slices and then sends
    // single-member completions without credits for about 100 cycles. The dropped ones set
    // its flag alone. Those taken keep the buffer full while every place in turn holds the
    // oldest completion, and must come back unchanged like all the others.
    phase_errors = errors;
    clear_coverage();
    for (int target = 0; target < 4; target++) begin
      longint dropped_before;
      dropped_before = dropped;
      for (int slice = 0; slice < 4; slice++) begin
        queue_random(slice, 200, 16, 3);
      end
      run(40);
      junk_pending[target] = 48;
      run(40);
      drain("overrun");
      if (dropped == dropped_before) fail($sformatf("no completion of slice %0d was dropped", target));
      if (stat_word[11:8] != 4'(1 << target)) fail($sformatf("overrun flag not set for slice %0d alone", target));
      clear_next = 4'(1 << target);
      run(2);
      $display("    slice %0d: %0d completions dropped", target, dropped - dropped_before);
    end
    report("overrun", phase_errors);

    // Core reset in mid-traffic, then traffic again from the first edge after it
    phase_errors = errors;
    clear_coverage();
    for (int slice = 0; slice < 4; slice++) begin
      queue_random(slice, 300, 32, 3);
    end
    run(150);
    core_reset(3);
    for (int slice = 0; slice < 4; slice++) begin
      queue_random(slice, 300, 32, 3);
    end
    drain("reset in mid-traffic");
    report("reset in mid-traffic", phase_errors);

    $display("%0d result beats checked, %0d completions taken, %0d picks checked, %0d errors", result_beats, accepted,
             picks_checked, errors);
    if (errors == 0) $display("PASS tb_mce_combiner LANES=%0d", LANES);
    else $display("FAIL tb_mce_combiner LANES=%0d", LANES);
    $finish;
  end

endmodule
