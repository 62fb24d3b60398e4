// Unit testbench of mce_slice_track, with a stub request unit, member fabric and combiner
module tb_slice_track #(
    parameter int LINK_BEATS = 2
);
  import mce_pkg::*;

  localparam int LINK_WIDTH = 256 / LINK_BEATS;
  localparam int LINK_DEPTH = 2;
  localparam int SLICE = 2;
  localparam int RESULT_DEPTH = LINK_BEATS == 1 ? 12 : 8;
  localparam int STORE_DEPTH = 4;
  localparam int REFUSAL_DEPTH = 8;
  localparam int WAIT_LIMIT = 6;

  // Clock and cycle count
  logic clk = 1'b0;
  int cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT ports; the reset is driven from a clocked block like any other input
  logic reset_request = 1'b1;
  logic rst_n = 1'b0;

  always @(posedge clk) begin
    rst_n <= !reset_request;
  end

  logic cpl_valid = 1'b0;
  logic cpl_ready;
  logic [73:0] cpl_hdr = '0;
  logic [255:0] cpl_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [73:0] rsp_hdr;
  logic [255:0] rsp_data;
  logic cmb_valid;
  logic cmb_upper;
  logic [4:0] cmb_entry;
  logic cmb_first;
  logic cmb_last;
  logic [1:0] cmb_status;
  logic [LINK_WIDTH-1:0] cmb_data;
  logic cmb_credit = 1'b0;
  logic res_valid = 1'b0;
  logic res_upper = 1'b0;
  logic [4:0] res_entry = '0;
  logic [1:0] res_status = '0;
  logic [LINK_WIDTH-1:0] res_data = '0;
  logic alloc_avail;
  logic [4:0] alloc_entry;
  logic alloc_spare;
  logic alloc_take;
  logic want_take = 1'b0;
  logic open_valid = 1'b0;
  logic [4:0] open_entry = '0;
  logic [1:0] open_cls = '0;
  logic [5:0] open_port = '0;
  logic [7:0] open_tag = '0;
  logic [3:0] open_count = '0;
  logic open_refused = 1'b0;
  logic [2:0] status_flags;
  logic [5:0] live_count;
  logic [2:0] status_clear = '0;

  assign alloc_take = want_take & alloc_avail;

  mce_slice_track #(
      .LINK_BEATS       (LINK_BEATS),
      .LINK_DEPTH       (LINK_DEPTH),
      .LOAD_RESULT_DEPTH(RESULT_DEPTH),
      .STORE_DEPTH      (STORE_DEPTH),
      .REFUSAL_DEPTH    (REFUSAL_DEPTH),
      .WAIT_LIMIT       (WAIT_LIMIT)
  ) dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .test_mode   (1'b0),
      .slice_id    (2'(SLICE)),
      .cpl_valid   (cpl_valid),
      .cpl_ready   (cpl_ready),
      .cpl_hdr     (cpl_hdr),
      .cpl_data    (cpl_data),
      .rsp_valid   (rsp_valid),
      .rsp_ready   (rsp_ready),
      .rsp_hdr     (rsp_hdr),
      .rsp_data    (rsp_data),
      .cmb_valid   (cmb_valid),
      .cmb_upper   (cmb_upper),
      .cmb_entry   (cmb_entry),
      .cmb_first   (cmb_first),
      .cmb_last    (cmb_last),
      .cmb_status  (cmb_status),
      .cmb_data    (cmb_data),
      .cmb_credit  (cmb_credit),
      .res_valid   (res_valid),
      .res_upper   (res_upper),
      .res_entry   (res_entry),
      .res_status  (res_status),
      .res_data    (res_data),
      .alloc_avail (alloc_avail),
      .alloc_entry (alloc_entry),
      .alloc_spare (alloc_spare),
      .alloc_take  (alloc_take),
      .open_valid  (open_valid),
      .open_entry  (open_entry),
      .open_cls    (open_cls),
      .open_port   (open_port),
      .open_tag    (open_tag),
      .open_count  (open_count),
      .open_refused(open_refused),
      .status_flags(status_flags),
      .live_count  (live_count),
      .status_clear(status_clear)
  );

  // Test settings, changed between phases
  int issue_pct = 100;
  int load_pct = 50;
  int refuse_pct = 5;
  int max_members = 8;
  int latency_min = 1;
  int latency_max = 20;
  int burst_pct = 20;
  int error_pct = 5;
  int stray_pct = 5;
  int ready_pct = 90;
  int combine_latency = 5;
  int pick_period = 1;
  int clear_pct = 2;
  int gap_period = 0;
  int gap_length = 0;
  bit issue_enable = 1'b0;

  // Results
  int errors = 0;
  int store_latency_max = 0;
  int store_checked = 0;
  int load_wait_max = 0;
  int load_wait_checked = 0;
  int requests_done = 0;
  int strays_seen = 0;
  int stray_kinds[8];
  int stray_kinds_dropped[8];
  int result_held_max = 0;
  int result_seen_cycle[ENTRIES];
  bit result_latency_check = 1'b0;
  int result_latency_min = 0;
  int result_latency_max = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [255:0] lane_add(input logic [255:0] a, input logic [255:0] b);
    logic [255:0] sum;
    for (int lane = 0; lane < 16; lane++) begin
      sum[16*lane+:16] = a[16*lane+:16] + b[16*lane+:16];
    end
    return sum;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word+:32] = $urandom;
    end
    return value;
  endfunction

  // Reference model of the tracking table
  typedef struct {
    bit busy;
    bit live;
    bit load;
    bit refused;
    int count;
    bit [7:0] awaited;
    bit started;
    bit error;
    bit [255:0] partial;
    bit [5:0] port;
    bit [7:0] tag;
    bit done;
    bit returned;
    int ready_cycle;
  } entry_t;

  entry_t model[ENTRIES];
  int sequence_number = 0;

  // Requests waiting for their open
  typedef struct {
    int due;
    int entry;
    bit [1:0] cls;
    bit [5:0] port;
    bit [7:0] tag;
    int count;
    bit refused;
  } open_t;

  open_t opens[$];
  int last_open_due = 0;

  // Member completions waiting to be sent
  typedef struct {
    int due;
    bit [1:0] cls;
    bit [7:0] tag;
    bit [1:0] slice;
    bit [1:0] status;
    bit [255:0] data;
    int kind;
  } completion_t;

  completion_t fabric[$];
  completion_t offered;

  // Stray kinds: 0 genuine, 1 wrong slice, 2 entry not live, 3 slot beyond count,
  // 4 repeated slot, 5 wrong class, 6 refused entry, 7 sent before a reset
  localparam int KIND_GENUINE = 0;
  localparam int KIND_OLD = 7;

  // Combiner stub: top stage, input buffer, pick, partials, result pipeline.
  // A buffer place holds a whole completion; its upper half is complete once
  // the upper beat has been written.
  typedef struct {
    bit upper;
    int entry;
    bit first;
    bit last;
    bit [1:0] status;
    bit [255:0] data;
  } beat_t;

  typedef struct {
    int due;
    int entry;
    bit [1:0] status;
    bit [255:0] data;
  } result_t;

  logic stage_valid = 1'b0;
  beat_t stage_beat;
  beat_t buffer[$];
  bit buffer_whole[$];
  bit second_half = 1'b0;
  int picked_cycle;
  logic credit_release = 1'b0;
  logic credit_out = 1'b0;
  bit result_upper_due = 1'b0;
  bit [255:0] result_upper_data;
  logic [255:0] partials[ENTRIES];
  bit partial_open[ENTRIES];
  result_t results[$];

  // Flag and timing history
  bit stray_pipe[2];
  bit error_pipe[2];
  bit [2:0] model_flags = '0;
  int ready_low_cycle = 0;
  int load_waiting_since = -1;
  bit [2:0] clear_driven = '0;
  bit spare_seen = 1'b0;
  bit take_seen = 1'b0;
  bit last_load_side_refusal = 1'b0;

  function automatic int find_tag(input bit [7:0] tag);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (model[entry].live && model[entry].tag == tag) begin
        return entry;
      end
    end
    return -1;
  endfunction

  function automatic int busy_count();
    int total = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      total += int'(model[entry].busy);
    end
    return total;
  endfunction

  // A completion that the slice must drop, chosen from the model's state
  function automatic bit suits(input int kind, input int entry);
    case (kind)
      2: return !model[entry].busy;
      3: return model[entry].live && !model[entry].refused && model[entry].count < 8;
      4: return model[entry].live && !model[entry].refused && model[entry].started;
      5: return model[entry].live && !model[entry].refused;
      6: return model[entry].live && model[entry].refused;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit make_stray(output completion_t stray);
    int kind = $urandom_range(1, 6);
    int start = $urandom_range(0, ENTRIES - 1);
    int entry = start;
    while (!suits(kind, entry)) begin
      entry = (entry + 1) % ENTRIES;
      if (entry == start) begin
        return 1'b0;
      end
    end
    stray.due = cycle;
    stray.slice = 2'(SLICE);
    stray.status = 2'(0);
    stray.data = random_data();
    stray.kind = kind;
    stray.cls = model[entry].load ? CLS_LOAD_CPL : CLS_STORE_CPL;
    case (kind)
      1: begin
        stray.slice = 2'(SLICE + $urandom_range(1, 3));
        stray.tag = {5'(entry), 3'($urandom_range(0, 7))};
        return 1'b1;
      end
      2: begin
        if (model[entry].busy) begin
          return 1'b0;
        end
        stray.tag = {5'(entry), 3'($urandom_range(0, 7))};
        return 1'b1;
      end
      3: begin
        if (!model[entry].live || model[entry].refused || model[entry].count == 8) begin
          return 1'b0;
        end
        stray.tag = {5'(entry), 3'($urandom_range(model[entry].count, 7))};
        return 1'b1;
      end
      4: begin
        if (!model[entry].live || model[entry].refused || !model[entry].started) begin
          return 1'b0;
        end
        for (int slot = 0; slot < model[entry].count; slot++) begin
          if (!model[entry].awaited[slot]) begin
            stray.tag = {5'(entry), 3'(slot)};
            return 1'b1;
          end
        end
        return 1'b0;
      end
      5: begin
        if (!model[entry].live || model[entry].refused) begin
          return 1'b0;
        end
        stray.cls = model[entry].load ? CLS_STORE_CPL : CLS_LOAD_CPL;
        stray.tag = {5'(entry), 3'($urandom_range(0, model[entry].count - 1))};
        return 1'b1;
      end
      default: begin
        if (!model[entry].live || !model[entry].refused) begin
          return 1'b0;
        end
        stray.tag = {5'(entry), 3'($urandom_range(0, 7))};
        return 1'b1;
      end
    endcase
  endfunction

  // Everything that happens at one edge, seen with the values before it
  always @(posedge clk) begin
    bit accepted;
    bit counted;
    int entry;
    int slot;
    bit [1:0] expected_cls;
    bit burst;
    int due;
    int order[8];
    int other;
    int swap;
    completion_t member;
    header_t header;
    bit [1:0] status;
    bit [255:0] data;
    int latency;
    open_t request;
    beat_t beat;
    result_t result;
    bit waiting;
    bit sent;
    int wait_cycles;
    completion_t next;
    bit found;
    int chosen;
    int seen;

    if (!rst_n) begin
      // Core reset: all state goes, completions still in the fabric become strays
      for (int index = 0; index < ENTRIES; index++) begin
        model[index] = '{default: 0};
        partial_open[index] = 1'b0;
      end
      opens.delete();
      buffer.delete();
      buffer_whole.delete();
      results.delete();
      second_half = 1'b0;
      result_upper_due = 1'b0;
      foreach (fabric[index]) begin
        fabric[index].kind = KIND_OLD;
      end
      if (cpl_valid) begin
        offered.kind = KIND_OLD;
      end else begin
        // Something is on offer in the first cycle after the reset
        offered = '{cycle, CLS_STORE_CPL, 8'h00, 2'(SLICE), 2'd0, '0, KIND_OLD};
        header = '0;
        header.cls = offered.cls;
        header.slice = offered.slice;
        cpl_valid <= 1'b1;
        cpl_hdr <= header;
      end
      stage_valid <= 1'b0;
      credit_release <= 1'b0;
      credit_out <= 1'b0;
      cmb_credit <= 1'b0;
      res_valid <= 1'b0;
      res_upper <= 1'b0;
      open_valid <= 1'b0;
      want_take <= 1'b0;
      stray_pipe = '{0, 0};
      error_pipe = '{0, 0};
      model_flags = '0;
      load_waiting_since = -1;
      last_load_side_refusal = 1'b0;
    end else begin
      // Slice status flags, against the model's value before this edge
      if (status_flags !== model_flags) begin
        fail($sformatf("status flags %b, expected %b", status_flags, model_flags));
      end
      model_flags = model_flags & ~clear_driven | {error_pipe[1], open_valid & open_refused, stray_pipe[1]};
      stray_pipe[1] = stray_pipe[0];
      error_pipe[1] = error_pipe[0];
      stray_pipe[0] = 1'b0;
      error_pipe[0] = 1'b0;

      // Entry count and allocation
      if (live_count !== 6'(busy_count())) begin
        fail($sformatf("live count %0d, expected %0d", live_count, busy_count()));
      end
      if (alloc_avail && model[alloc_entry].busy) begin
        fail($sformatf("entry %0d offered while busy", alloc_entry));
      end
      if (take_seen && spare_seen && !alloc_avail) begin
        fail("no entry offered after a take with a spare");
      end
      if (alloc_spare && busy_count() > ENTRIES - 2) begin
        fail("spare offered with fewer than two free entries");
      end
      take_seen = alloc_take;
      spare_seen = alloc_spare;

      // Open takes effect at this edge
      if (open_valid) begin
        entry = open_entry;
        model[entry].live = 1'b1;
        model[entry].load = !open_cls[0];
        model[entry].refused = open_refused;
        model[entry].count = open_count;
        model[entry].awaited = open_refused ? 8'h00 : 8'((1 << open_count) - 1);
        model[entry].started = 1'b0;
        model[entry].error = 1'b0;
        model[entry].port = open_port;
        model[entry].tag = open_tag;
        model[entry].done = open_refused;
        model[entry].returned = 1'b0;
        model[entry].ready_cycle = cycle;
        if (!open_refused) begin
          burst = $urandom_range(0, 99) < burst_pct;
          due = cycle + $urandom_range(latency_min, latency_max);
          for (int index = 0; index < open_count; index++) begin
            order[index] = index;
          end
          for (int index = open_count - 1; index > 0; index--) begin
            other = $urandom_range(0, index);
            swap = order[index];
            order[index] = order[other];
            order[other] = swap;
          end
          for (int index = 0; index < open_count; index++) begin
            member.due = burst ? due : cycle + $urandom_range(latency_min, latency_max);
            member.cls = open_cls[0] ? CLS_STORE_CPL : CLS_LOAD_CPL;
            member.tag = {5'(entry), 3'(order[index])};
            member.slice = 2'(SLICE);
            member.status = ($urandom_range(0, 99) < error_pct) ? 2'($urandom_range(1, 3)) : 2'd0;
            member.data = random_data();
            member.kind = KIND_GENUINE;
            fabric.push_back(member);
          end
        end
      end

      // Member completion accepted at this edge
      accepted = cpl_valid & cpl_ready;
      if (accepted) begin
        entry = offered.tag[7:3];
        slot = offered.tag[2:0];
        expected_cls = model[entry].load ? CLS_LOAD_CPL : CLS_STORE_CPL;
        counted = offered.slice == 2'(SLICE) && model[entry].live && !model[entry].refused
                  && offered.cls == expected_cls && slot < model[entry].count && model[entry].awaited[slot];
        if (!counted) begin
          strays_seen++;
          stray_kinds_dropped[offered.kind]++;
          stray_pipe[0] = 1'b1;
          if (offered.kind == KIND_GENUINE) begin
            fail($sformatf("genuine completion for entry %0d slot %0d would be dropped", entry, slot));
          end
        end else begin
          if (offered.kind != KIND_GENUINE && offered.kind != KIND_OLD) begin
            fail($sformatf("stray of kind %0d would be counted", offered.kind));
          end
          model[entry].awaited[slot] = 1'b0;
          if (offered.status != 0) begin
            model[entry].error = 1'b1;
            error_pipe[0] = 1'b1;
          end
          if (model[entry].load) begin
            model[entry].partial = model[entry].started ? lane_add(model[entry].partial, offered.data) : offered.data;
          end
          model[entry].started = 1'b1;
          if (model[entry].awaited == 0) begin
            model[entry].done = 1'b1;
            model[entry].ready_cycle = cycle;
          end
        end
        cpl_valid <= 1'b0;
      end

      // Requester completion leaves at this edge
      if (rsp_valid && rsp_ready) begin
        header = rsp_hdr;
        entry = find_tag(header.tag);
        if (entry < 0) begin
          fail($sformatf("requester completion with unknown tag %0h", header.tag));
        end else begin
          status = model[entry].refused ? STATUS_REFUSED : model[entry].error ? STATUS_MEMBER_ERROR : STATUS_OK;
          data = (model[entry].load && !model[entry].refused) ? model[entry].partial : '0;
          if (dut.u_rsp.out_entry != 5'(entry)) begin
            fail($sformatf("completion of entry %0d carries entry %0d", entry, dut.u_rsp.out_entry));
          end
          if (!model[entry].done || (model[entry].load && !model[entry].refused && !model[entry].returned)) begin
            fail($sformatf("entry %0d completed early", entry));
          end
          if (header.cls != {1'b1, !model[entry].load} || header.port != model[entry].port
              || header.status != status || header.group != 0 || header.slice != 0 || header.addr != 0) begin
            fail($sformatf("entry %0d header %h", entry, rsp_hdr));
          end
          if (rsp_data != data) begin
            fail($sformatf("entry %0d data differs", entry));
          end
          if (result_latency_check && model[entry].load && !model[entry].refused) begin
            latency = cycle - result_seen_cycle[entry];
            if (result_latency_min == 0 || latency < result_latency_min) begin
              result_latency_min = latency;
            end
            if (latency > result_latency_max) begin
              result_latency_max = latency;
            end
          end
          if (!model[entry].load && !model[entry].refused && ready_low_cycle < model[entry].ready_cycle) begin
            latency = cycle - model[entry].ready_cycle;
            store_checked++;
            if (latency > store_latency_max) begin
              store_latency_max = latency;
            end
            if (latency > 4) begin
              fail($sformatf("store completion after %0d cycles", latency));
            end
          end
          model[entry].live = 1'b0;
          requests_done++;
        end
      end

      // The entry is free one edge after its completion left
      if (dut.free_valid) begin
        model[dut.free_entry].busy = 1'b0;
      end

      // Take at this edge
      if (alloc_take) begin
        entry = alloc_entry;
        model[entry].busy = 1'b1;
        request.entry = entry;
        request.cls = ($urandom_range(0, 99) < load_pct) ? CLS_LOAD_REQ : CLS_STORE_REQ;
        request.refused = $urandom_range(0, 99) < refuse_pct;
        if (request.refused && $urandom_range(0, 1) == 1) begin
          request.cls = 2'($urandom_range(2, 3));
        end
        request.port = 6'($urandom);
        request.tag = {3'(sequence_number), 5'(entry)};
        request.count = $urandom_range(1, max_members);
        request.due = (cycle + 3 > last_open_due) ? cycle + 3 + $urandom_range(0, 1) : last_open_due + 1;
        last_open_due = request.due;
        opens.push_back(request);
        sequence_number++;
      end

      // Load-side wait while rsp_ready stays high
      begin
        waiting = dut.u_rsp.result_valid | dut.u_rsp.refusal_head_valid;
        sent = dut.u_rsp.refusal_pop | dut.u_rsp.result_pop;
        if (!rsp_ready) begin
          load_waiting_since = -1;
        end else if (waiting && load_waiting_since < 0) begin
          load_waiting_since = cycle - 1;
        end
        if (sent && load_waiting_since >= 0) begin
          wait_cycles = cycle + 1 - load_waiting_since;
          load_wait_checked++;
          if (wait_cycles > load_wait_max) begin
            load_wait_max = wait_cycles;
          end
          if (wait_cycles > 16) begin
            fail($sformatf("load result or refusal waited %0d cycles", wait_cycles));
          end
          load_waiting_since = -1;
        end
      end

      if (!rsp_ready) begin
        ready_low_cycle = cycle;
      end

      // Load results and refusals alternate while both wait
      if (dut.u_rsp.result_valid && dut.u_rsp.refusal_head_valid && (dut.u_rsp.refusal_pop || dut.u_rsp.result_pop)) begin
        if (dut.u_rsp.refusal_pop == last_load_side_refusal) begin
          fail("load results and refusals do not alternate");
        end
      end
      if (dut.u_rsp.refusal_pop || dut.u_rsp.result_pop) begin
        last_load_side_refusal = dut.u_rsp.refusal_pop;
      end

      // Internal bounds
      if (dut.u_result_queue.held > RESULT_DEPTH || dut.u_result_queue.used > RESULT_DEPTH) begin
        fail("load-result queue beyond its depth");
      end
      if (int'(dut.u_result_queue.held) > result_held_max) begin
        result_held_max = dut.u_result_queue.held;
      end
      if (dut.credits > 4'(CREDITS)) begin
        fail("more than eight credits");
      end

      // Combiner stub: pick before the top stage writes the buffer. A
      // completion is picked one edge after its lower beat was written. With
      // two beats its upper half is read one edge after the pick. The place
      // is released, and its credit sent, one edge after the last half read.
      credit_out <= credit_release;
      credit_release <= 1'b0;
      found = 1'b0;
      if (second_half) begin
        second_half = 1'b0;
        if (!buffer_whole[0]) begin
          fail($sformatf("upper beat of entry %0d not written when its half is read", buffer[0].entry));
        end
        found = 1'b1;
      end else if (buffer.size() > 0 && cycle % pick_period == 0) begin
        picked_cycle = cycle;
        if (LINK_BEATS == 2) begin
          second_half = 1'b1;
        end else begin
          found = 1'b1;
        end
      end
      if (found) begin
        beat = buffer.pop_front();
        void'(buffer_whole.pop_front());
        credit_release <= 1'b1;
        if (beat.first == partial_open[beat.entry]) begin
          fail($sformatf("first mark wrong for entry %0d", beat.entry));
        end
        partials[beat.entry] = beat.first ? beat.data : lane_add(partials[beat.entry], beat.data);
        partial_open[beat.entry] = !beat.last;
        if (beat.last) begin
          result.due = picked_cycle + combine_latency;
          result.entry = beat.entry;
          result.status = beat.status;
          result.data = partials[beat.entry];
          results.push_back(result);
        end
      end
      cmb_credit <= credit_out;
      if (stage_valid && !stage_beat.upper) begin
        if (buffer.size() == CREDITS) begin
          fail("combiner input buffer overrun");
        end
        buffer.push_back(stage_beat);
        buffer_whole.push_back(LINK_BEATS == 1);
      end
      if (stage_valid && stage_beat.upper && buffer.size() > 0) begin
        buffer[buffer.size()-1].data[255:128] = stage_beat.data[127:0];
        buffer_whole[buffer.size()-1] = 1'b1;
      end
      stage_valid <= cmb_valid;
      stage_beat <= '{cmb_upper, int'(cmb_entry), cmb_first, cmb_last, cmb_status, 256'(cmb_data)};
      if (cmb_valid && !model[cmb_entry].live) begin
        fail("load completion for an entry that is not live");
      end
      if (res_valid && (res_upper || LINK_BEATS == 1)) begin
        model[res_entry].returned = 1'b1;
        result_seen_cycle[res_entry] = cycle;
      end
      if (res_valid && !model[res_entry].done) begin
        fail("result before the last completion");
      end

      // Results, lower beat then upper beat on the next cycle
      if (result_upper_due) begin
        result_upper_due = 1'b0;
        res_valid <= 1'b1;
        res_upper <= 1'b1;
        res_data <= LINK_WIDTH'(result_upper_data);
      end else if (results.size() > 0 && results[0].due <= cycle) begin
        result = results.pop_front();
        res_valid <= 1'b1;
        res_upper <= 1'b0;
        res_entry <= 5'(result.entry);
        res_status <= result.status;
        res_data <= LINK_WIDTH'(result.data);
        if (LINK_BEATS == 2) begin
          result_upper_due = 1'b1;
          result_upper_data = result.data >> 128;
        end
      end else begin
        res_valid <= 1'b0;
        res_upper <= 1'b0;
      end

      // Request stub: one open a cycle, in take order
      if (opens.size() > 0 && opens[0].due <= cycle + 1) begin
        request = opens.pop_front();
        open_valid <= 1'b1;
        open_entry <= 5'(request.entry);
        open_cls <= request.cls;
        open_port <= request.port;
        open_tag <= request.tag;
        open_count <= 4'(request.count);
        open_refused <= request.refused;
      end else begin
        open_valid <= 1'b0;
      end
      want_take <= issue_enable && $urandom_range(0, 99) < issue_pct;

      // Member fabric: hold the offer until it is taken, else pick a due one
      if (!cpl_valid || accepted) begin
        found = 1'b0;
        if ($urandom_range(0, 99) < stray_pct) begin
          found = make_stray(next);
          if (found) begin
            stray_kinds[next.kind]++;
          end
        end
        if (!found) begin
          // Half the time the oldest due completion, else any due one
          chosen = -1;
          seen = 0;
          foreach (fabric[index]) begin
            if (fabric[index].due <= cycle + 1) begin
              seen++;
              if (seen == 1 || $urandom_range(1, 2 * seen) == 1) begin
                chosen = index;
              end
            end
          end
          if (chosen >= 0) begin
            next = fabric[chosen];
            fabric.delete(chosen);
            found = 1'b1;
          end
        end
        if (found) begin
          header = '0;
          header.cls = next.cls;
          header.port = 6'($urandom);
          header.tag = next.tag;
          header.status = next.status;
          header.slice = next.slice;
          header.addr = 47'($urandom);
          offered = next;
          cpl_valid <= 1'b1;
          cpl_hdr <= header;
          cpl_data <= next.data;
        end
      end

      // rsp_ready and flag clears
      if (gap_period > 0) begin
        rsp_ready <= cycle % gap_period >= gap_length;
      end else begin
        rsp_ready <= $urandom_range(0, 99) < ready_pct;
      end
      clear_driven = ($urandom_range(0, 99) < clear_pct) ? 3'($urandom_range(1, 7)) : 3'b000;
      status_clear <= clear_driven;
    end
  end

  // Reset checks: ports idle from the second edge of reset on
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1 && (cpl_ready || rsp_valid || cmb_valid || alloc_avail)) begin
        fail("port active during reset");
      end
    end else begin
      // First cycle after the reset: a completion is offered, and nothing is taken yet
      if (reset_edges > 1) begin
        if (!cpl_valid) begin
          fail("nothing offered in the first cycle after reset");
        end
        if (cpl_ready || rsp_valid || cmb_valid || alloc_avail) begin
          fail("port active in the first cycle after reset");
        end
      end
      reset_edges <= 0;
    end
  end

  // Link framing. With two beats a lower beat is followed in the next cycle
  // by its upper beat with the same header, and an upper beat never comes
  // alone. A reset may cut a completion after its lower beat.
  bit upper_expected = 1'b0;
  logic [8:0] lower_header;
  int link_beats_sent = 0;
  int link_cut = 0;
  int link_closed = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (upper_expected || (LINK_BEATS == 2 && cmb_valid && !cmb_upper)) begin
        link_cut++;
      end
      upper_expected = 1'b0;
    end else begin
      if (cmb_valid) begin
        link_beats_sent++;
      end
      if (LINK_BEATS == 1 && cmb_upper) begin
        fail("upper beat on a one-beat link");
      end
      if (upper_expected) begin
        if (!cmb_valid || !cmb_upper) begin
          fail("lower beat not followed by its upper beat");
        end else if ({cmb_entry, cmb_first, cmb_last, cmb_status} != lower_header) begin
          fail($sformatf("upper beat header %h differs from its lower beat's %h",
                         {cmb_entry, cmb_first, cmb_last, cmb_status}, lower_header));
        end
        upper_expected = 1'b0;
      end else if (cmb_valid && cmb_upper) begin
        fail("upper beat without its lower beat");
      end else if (LINK_BEATS == 2 && cmb_valid) begin
        upper_expected = 1'b1;
        lower_header = {cmb_entry, cmb_first, cmb_last, cmb_status};
      end
      if (!dut.link_room) begin
        link_closed++;
      end
    end
  end

  // Link queue bound, and the link about to start a lower beat from its queue
  logic link_start_due;

  if (LINK_BEATS == 2) begin : g_link_check
    assign link_start_due = ~dut.g_link_beats.link_lower & dut.g_link_beats.link_waiting;

    always @(posedge clk) begin
      if (rst_n && dut.g_link_beats.link_count > LINK_DEPTH) begin
        fail("link queue beyond its depth");
      end
    end
  end else begin : g_link_whole
    assign link_start_due = 1'b0;
  end

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    issue_enable = 1'b0;
    stray_pct = 0;
    ready_pct = 100;
    while ((busy_count() != 0 || fabric.size() != 0 || opens.size() != 0 || cpl_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    run_cycles(20);
    if (busy_count() != 0 || live_count != 0) begin
      fail($sformatf("%0d entries still busy after draining", busy_count()));
    end
    if (dut.credits != 4'(CREDITS) || dut.u_result_queue.used != 0) begin
      fail("credits or result places not returned after draining");
    end
  endtask

  // Phases
  int accepted_count;
  int offered_count;

  always @(posedge clk) begin
    if (cpl_valid) begin
      offered_count <= offered_count + 1;
    end
    if (cpl_valid && cpl_ready) begin
      accepted_count <= accepted_count + 1;
    end
  end

  initial begin
    int seed = 1;
    int phase_errors;
    int start_accepted;
    int start_offered;
    int start_done;
    int start_beats;
    int start_closed;
    int start_stores;
    int guard;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("combine=%d", combine_latency)) begin
    end
    void'($urandom(seed));
    $display("seed %0d, %0d beats per completion", seed, LINK_BEATS);

    run_cycles(6);
    reset_request = 1'b0;

    // Mixed traffic with strays, member errors and rsp backpressure
    run_cycles(3);
    issue_enable = 1'b1;
    issue_pct = 60;
    run_cycles(6000);

    // Many refusals held by rsp backpressure, and strays aimed at them
    refuse_pct = 50;
    ready_pct = 30;
    stray_pct = 30;
    run_cycles(1000);
    refuse_pct = 5;
    drain(2000);
    $display("mixed: %0d requests, %0d strays dropped, errors %0d", requests_done, strays_seen, errors);

    // Back-to-back completions for one entry, all members answering together
    issue_enable = 1'b1;
    issue_pct = 100;
    burst_pct = 100;
    latency_min = 2;
    latency_max = 2;
    stray_pct = 0;
    error_pct = 10;
    ready_pct = 100;
    run_cycles(2000);
    drain(2000);
    $display("bursts: %0d requests, errors %0d", requests_done, errors);

    // One slice alone: single-member loads offered at one a cycle, which
    // the link carries at one every LINK_BEATS cycles. A result leaves on rsp
    // two edges after its last beat.
    load_pct = 100;
    refuse_pct = 0;
    max_members = 1;
    latency_min = 4;
    latency_max = 4;
    error_pct = 0;
    issue_pct = 100;
    issue_enable = 1'b1;
    ready_pct = 100;
    run_cycles(200);
    start_accepted = accepted_count;
    start_offered = cycle;
    start_beats = link_beats_sent;
    result_latency_check = 1'b1;
    result_latency_min = 0;
    result_latency_max = 0;
    run_cycles(2000);
    result_latency_check = 1'b0;
    $display("single-member loads: %0d completions in %0d cycles (%0d.%01d%%), %0d beats on cmb, result to rsp %0d to %0d edges",
             accepted_count - start_accepted, cycle - start_offered,
             100 * (accepted_count - start_accepted) / (cycle - start_offered),
             (1000 * (accepted_count - start_accepted) / (cycle - start_offered)) % 10, link_beats_sent - start_beats,
             result_latency_min, result_latency_max);
    if (100 * LINK_BEATS * (accepted_count - start_accepted) < 98 * (cycle - start_offered)) begin
      fail($sformatf("single-member loads below %0d%% of cycles", 98 / LINK_BEATS));
    end
    if (100 * (link_beats_sent - start_beats) < 98 * (cycle - start_offered)) begin
      fail("link busy in less than 98% of cycles with loads waiting");
    end
    if (result_latency_min != 2 || result_latency_max != 2) begin
      fail("load result not on rsp two edges after its last beat");
    end
    drain(2000);

    // Loads and stores at one a cycle, half of each: the loads fill the link
    load_pct = 50;
    issue_pct = 100;
    issue_enable = 1'b1;
    store_latency_max = 0;
    start_accepted = accepted_count;
    start_offered = cycle;
    start_beats = link_beats_sent;
    start_closed = link_closed;
    start_done = store_checked;
    run_cycles(3000);
    $display("loads and stores: %0d completions in %0d cycles, %0d beats on cmb, link closed ingress %0d cycles, %0d stores checked, store latency %0d",
             accepted_count - start_accepted, cycle - start_offered, link_beats_sent - start_beats,
             link_closed - start_closed, store_checked - start_done, store_latency_max);
    drain(2000);

    // Stores at one a cycle with load results waiting
    load_pct = 10;
    max_members = 1;
    latency_min = 3;
    latency_max = 3;
    issue_pct = 100;
    issue_enable = 1'b1;
    store_latency_max = 0;
    load_wait_max = 0;
    start_accepted = accepted_count;
    start_offered = cycle;
    start_closed = link_closed;
    run_cycles(3000);
    $display("stores with loads: %0d completions in %0d cycles, store latency %0d, load wait %0d, link closed ingress %0d cycles",
             accepted_count - start_accepted, cycle - start_offered, store_latency_max, load_wait_max,
             link_closed - start_closed);

    // The same after short rsp_ready drops, which leave stores queued
    for (int length = 1; length <= 8; length++) begin
      gap_period = 37;
      gap_length = length;
      load_wait_max = 0;
      run_cycles(1500);
      $display("stores with loads, rsp_ready low %0d of 37 cycles: load wait %0d", length, load_wait_max);
    end
    gap_period = 0;
    drain(2000);

    // Four slices' worth of load traffic: the combiner picks this slice's
    // completions at most once in four of its turns
    load_pct = 70;
    max_members = 4;
    latency_min = 1;
    latency_max = 10;
    pick_period = 4 * LINK_BEATS;
    issue_enable = 1'b1;
    store_latency_max = 0;
    start_done = store_checked;
    run_cycles(4000);
    $display("credit stalls: %0d stores checked, store latency %0d", store_checked - start_done, store_latency_max);
    drain(4000);
    pick_period = 1;

    // Result queue full: rsp held low for long stretches, slow combiner
    load_pct = 90;
    max_members = 2;
    combine_latency = 9;
    issue_enable = 1'b1;
    result_held_max = 0;
    for (int round = 0; round < 10; round++) begin
      ready_pct = 0;
      run_cycles(150);
      ready_pct = 100;
      run_cycles(150);
    end
    $display("result queue: %0d places held at most, errors %0d", result_held_max, errors);
    if (result_held_max != RESULT_DEPTH) begin
      fail("load-result queue never filled");
    end
    drain(4000);
    combine_latency = 5;
    if ($value$plusargs("combine=%d", combine_latency)) begin
    end

    // Core reset in mid-traffic, with old completions arriving after it. In
    // the last rounds the reset lands as the link starts a completion from its
    // queue, so that the completion is cut after its lower beat.
    load_pct = 50;
    max_members = 8;
    latency_min = 1;
    latency_max = 30;
    stray_pct = 5;
    ready_pct = 80;
    issue_enable = 1'b1;
    for (int round = 0; round < 8; round++) begin
      start_done = strays_seen;
      run_cycles(500 + $urandom_range(0, 50));
      guard = 0;
      while (LINK_BEATS == 2 && round >= 5 && !link_start_due && guard < 2000) begin
        @(negedge clk);
        guard++;
      end
      reset_request = 1'b1;
      issue_enable = 1'b0;
      run_cycles($urandom_range(2, 6));
      reset_request = 1'b0;
      while (fabric.size() != 0 || cpl_valid) begin
        @(posedge clk);
      end
      run_cycles(10);
      if (live_count != 0) begin
        fail("entries live after reset");
      end
      issue_enable = 1'b1;
    end
    drain(4000);
    $display("resets: %0d old completions dropped, %0d completions cut after the lower beat, errors %0d",
             stray_kinds_dropped[KIND_OLD], link_cut, errors);
    if (LINK_BEATS == 2 && link_cut == 0) begin
      fail("no reset cut a completion between its beats");
    end

    // Summary
    for (int kind = 1; kind < 8; kind++) begin
      $display("stray kind %0d: %0d sent, %0d dropped", kind, stray_kinds[kind], stray_kinds_dropped[kind]);
      if (stray_kinds_dropped[kind] == 0) begin
        fail($sformatf("no stray of kind %0d was dropped", kind));
      end
    end
    $display("requests %0d, store latency checked %0d, load waits checked %0d (longest %0d)", requests_done,
             store_checked, load_wait_checked, load_wait_max);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
