// Request unit bench, with a table model and a stand-in tracking unit
module tb_slice_request;
  import mce_pkg::*;

  localparam int CYCLE = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] slice_id = 2'd2;

  always #(CYCLE / 2) clk = ~clk;

  // DUT ports
  logic req_valid = 1'b0;
  logic req_ready;
  logic [73:0] req_hdr = '0;
  logic [255:0] req_data = '0;
  logic rep_valid;
  logic rep_ready = 1'b1;
  logic [73:0] rep_hdr;
  logic [255:0] rep_data;
  logic tbl_valid = 1'b0;
  logic [15:0] tbl_beat = '0;
  logic tbl_done;
  logic [15:0] tbl_beat_out;
  logic alloc_avail;
  logic [4:0] alloc_entry;
  logic alloc_spare;
  logic alloc_take;
  logic open_valid;
  logic [4:0] open_entry;
  logic [1:0] open_cls;
  logic [5:0] open_port;
  logic [7:0] open_tag;
  logic [3:0] open_count;
  logic open_refused;
  logic [2:0] status_flags;
  logic [5:0] live_count;
  logic [2:0] status_clear;
  logic [2:0] flag_set = '0;
  int release_delay = 4;
  int stub_errors;

  mce_slice_request dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .test_mode   (1'b0),
      .slice_id    (slice_id),
      .req_valid   (req_valid),
      .req_ready   (req_ready),
      .req_hdr     (req_hdr),
      .req_data    (req_data),
      .rep_valid   (rep_valid),
      .rep_ready   (rep_ready),
      .rep_hdr     (rep_hdr),
      .rep_data    (rep_data),
      .tbl_valid   (tbl_valid),
      .tbl_beat    (tbl_beat),
      .tbl_done    (tbl_done),
      .tbl_beat_out(tbl_beat_out),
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

  stub_track u_track (
      .clk          (clk),
      .rst_n        (rst_n),
      .alloc_avail  (alloc_avail),
      .alloc_entry  (alloc_entry),
      .alloc_spare  (alloc_spare),
      .alloc_take   (alloc_take),
      .open_valid   (open_valid),
      .open_entry   (open_entry),
      .open_refused (open_refused),
      .flag_set     (flag_set),
      .status_flags (status_flags),
      .live_count   (live_count),
      .status_clear (status_clear),
      .release_delay(release_delay),
      .errors       (stub_errors)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    $display("ERROR %0t (cycle %0d): %s", $time, cycle, text);
    errors++;
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // Table model. While a write command is between its first beat and its
  // first answer beat, a request may see the old or the new word.
  logic [63:0] group_table[128];
  logic [33:0] offset_bank[4][256];
  logic [3:0] count_copy[128];
  bit pending = 0;
  logic [2:0] pending_target;
  logic [7:0] pending_index;
  logic [63:0] pending_data;

  function automatic logic [33:0] model_offset(input bit use_new, input int group, input int member);
    int bank = member % 4;
    int address = 2 * group + member / 4;
    if (use_new && pending && pending_target == 3'(bank + 1) && pending_index == 8'(address)) begin
      return pending_data[33:0];
    end
    return offset_bank[bank][address];
  endfunction

  // Expected request
  class Expect;
    int accepted;
    int serial;
    logic [73:0] hdr;
    logic [255:0] data;
    logic [4:0] entry;
    int candidates;
    bit refused[2];
    int count[2];
    logic [73:0] replica[2][8];
    bit live[2];
    int sent;
    int first_sent;
    bit ready_broken;
  endclass

  Expect open_queue[$];
  Expect replica_queue[$];
  int serial = 0;
  int accepted_total = 0;
  int replicas_total = 0;
  int refused_total = 0;
  int worst_first = 0;
  int worst_first_ready = 0;
  int last_accept = -100;
  int last_gap_needed = 0;

  function automatic Expect build(input logic [73:0] hdr, input logic [255:0] data, input logic [4:0] entry);
    Expect item = new();
    header_t request = hdr;
    item.accepted = cycle;
    item.serial = serial++;
    item.hdr = hdr;
    item.data = data;
    item.entry = entry;
    item.candidates = (pending && (pending_target == TARGET_GROUP && pending_index[6:0] == request.group
                                   || pending_target >= 3'd1 && pending_target <= 3'd4
                                      && pending_index[7:1] == request.group)) ? 2 : 1;
    for (int c = 0; c < item.candidates; c++) begin
      logic [63:0] word;
      int count;
      bit op_ok;
      bit use_new = c == 1;
      word = group_table[request.group];
      count = count_copy[request.group];
      if (use_new && pending_target == TARGET_GROUP) begin
        word = pending_data;
        count = pending_data[51:48];
      end
      op_ok = request.cls == CLS_LOAD_REQ ? word[53] : word[52];
      item.refused[c] = count == 0 || count > 8 || request.cls[1] || !op_ok;
      item.count[c] = count;
      item.live[c] = 1;
      for (int m = 0; m < 8; m++) begin
        header_t replica;
        logic [33:0] offset = model_offset(use_new, request.group, m);
        replica = request;
        replica.port = word[6*m+:6];
        replica.tag = {entry, 3'(m)};
        replica.group = '0;
        replica.status = '0;
        replica.slice = slice_id;
        replica.addr = request.addr + {11'd0, offset[32:0], 3'd0};
        item.replica[c][m] = replica;
      end
    end
    item.sent = 0;
    item.ready_broken = !rep_ready;
    return item;
  endfunction

  // Monitors
  always @(posedge clk) begin
    if (rst_n) begin
      // Opens come in acceptance order
      if (open_valid) begin
        if (open_queue.size() == 0) begin
          fail("open with no request outstanding");
        end else begin
          Expect item;
          header_t request;
          bit any;
          item = open_queue.pop_front();
          request = item.hdr;
          any = 0;
          if (open_entry != item.entry || open_cls != request.cls || open_port != request.port
              || open_tag != request.tag) begin
            fail($sformatf("open fields %0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d", open_entry, open_cls,
                           open_port, open_tag, item.entry, request.cls, request.port, request.tag));
          end
          if (cycle - item.accepted != 4) begin
            fail($sformatf("open %0d cycles after acceptance", cycle - item.accepted));
          end
          for (int c = 0; c < item.candidates; c++) begin
            if (item.refused[c] != open_refused || (!open_refused && item.count[c] != open_count)) begin
              item.live[c] = 0;
            end
            any |= item.live[c];
          end
          if (!any) begin
            fail($sformatf("open of entry %0d: refused %0d count %0d, expected refused %0d count %0d",
                           open_entry, open_refused, open_count, item.refused[0], item.count[0]));
          end
          if (open_refused) refused_total++;
        end
      end

      // Replicas in request order
      if (rep_valid && rep_ready) begin
        while (replica_queue.size() > 0 && replica_queue[0].sent == 0 && !has_replicas(replica_queue[0])) begin
          void'(replica_queue.pop_front());
        end
        if (replica_queue.size() == 0) begin
          fail("replica with no request outstanding");
        end else begin
          Expect item;
          bit any;
          bit done;
          item = replica_queue[0];
          any = 0;
          done = 0;
          for (int c = 0; c < item.candidates; c++) begin
            if (item.live[c] && !item.refused[c]) begin
              if (item.sent < item.count[c] && item.replica[c][item.sent] == rep_hdr) begin
                any = 1;
                done |= item.sent + 1 == item.count[c];
              end else begin
                item.live[c] = 0;
              end
            end
          end
          if (!any) begin
            fail($sformatf("replica %h, expected %h (slot %0d of request %0d)", rep_hdr,
                           item.replica[0][item.sent], item.sent, item.serial));
          end
          if (rep_data != item.data) fail("replica data differs from the request's");
          if (item.sent == 0) begin
            int latency;
            latency = cycle - item.accepted;
            if (latency > worst_first) worst_first = latency;
            if (!item.ready_broken) begin
              if (latency > worst_first_ready) worst_first_ready = latency;
              if (latency > 5) fail($sformatf("first replica %0d cycles after acceptance", latency));
            end
          end
          item.sent++;
          replicas_total++;
          if (done) void'(replica_queue.pop_front());
        end
      end

      // Every request waiting for its first replica sees rep_ready
      if (!rep_ready) begin
        foreach (replica_queue[i]) replica_queue[i].ready_broken = 1;
      end

      // Acceptance
      if (req_valid && req_ready) begin
        Expect item;
        header_t request;
        item = build(req_hdr, req_data, alloc_entry);
        request = req_hdr;
        if (!alloc_take) fail("acceptance without alloc_take");
        if (cycle - last_accept < last_gap_needed) begin
          fail($sformatf("request accepted %0d cycles after one of %0d members", cycle - last_accept,
                         last_gap_needed));
        end
        last_accept = cycle;
        last_gap_needed = 1;
        if (!request.cls[1] && item.candidates == 1 && item.count[0] >= 1 && item.count[0] <= 8) begin
          last_gap_needed = item.count[0];
        end
        if (!rep_ready) item.ready_broken = 1;
        open_queue.push_back(item);
        replica_queue.push_back(item);
        accepted_total++;
      end else if (alloc_take) begin
        fail("alloc_take without acceptance");
      end
    end
  end

  function automatic bit has_replicas(input Expect item);
    for (int c = 0; c < item.candidates; c++) begin
      if (item.live[c] && !item.refused[c]) return 1;
    end
    return 0;
  endfunction

  // No request read meets a table access, and a request's second read
  // never meets another request's first
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.grant && (dut.s0_valid || dut.s1_second)) fail("table access in a request read cycle");
      if (dut.s0_valid && dut.s1_second) fail("two request reads in one cycle");
      if (dut.grant && req_ready) fail("table access at an edge that may accept");
    end
  end

  // During reset nothing is ready and nothing is valid
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= ~rst_n;
    if (!rst_n && reset_seen) begin
      if (req_ready) fail("req_ready during reset");
      if (rep_valid) fail("rep_valid during reset");
      if (tbl_done) fail("tbl_done during reset");
      if (open_valid) fail("open_valid during reset");
    end
  end

  // Egress ready pattern
  typedef enum {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_HELD} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  int burst_left = 0;

  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: rep_ready <= 1'b1;
      READY_RANDOM: rep_ready <= ($urandom_range(99) < ready_percent);
      READY_HELD: rep_ready <= 1'b0;
      default: begin
        if (burst_left > 0) begin
          burst_left <= burst_left - 1;
        end else begin
          rep_ready <= ~rep_ready;
          burst_left <= rep_ready ? $urandom_range(60, 5) : $urandom_range(40, 1);
        end
      end
    endcase
  end

  // Request source
  typedef enum {SOURCE_IDLE, SOURCE_LIST, SOURCE_RANDOM} source_mode_t;
  source_mode_t source_mode = SOURCE_IDLE;
  logic [73:0] list_hdr[$];
  int offer_percent = 100;
  int group_pool[$];
  bit allow_bad_class = 0;

  function automatic logic [73:0] make_request(input int group, input logic [1:0] cls);
    header_t request;
    request.cls = cls;
    request.port = 6'($urandom);
    request.tag = 8'($urandom);
    request.group = 7'(group);
    request.status = 2'($urandom);
    request.slice = 2'($urandom);
    request.addr = 47'({$urandom, $urandom});
    return request;
  endfunction

  function automatic logic [255:0] make_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk) begin
    if (!req_valid || req_ready || !rst_n) begin
      req_valid <= 1'b0;
      case (source_mode)
        SOURCE_LIST: begin
          if (list_hdr.size() > 0) begin
            req_valid <= 1'b1;
            req_hdr <= list_hdr.pop_front();
            req_data <= make_data();
          end
        end
        SOURCE_RANDOM: begin
          if ($urandom_range(99) < offer_percent && group_pool.size() > 0) begin
            logic [1:0] cls;
            cls = allow_bad_class && $urandom_range(9) == 0 ? 2'($urandom_range(3, 2)) : 2'($urandom_range(1));
            req_valid <= 1'b1;
            req_hdr <= make_request(group_pool[$urandom_range(group_pool.size() - 1)], cls);
            req_data <= make_data();
          end
        end
        default: ;
      endcase
    end
  end

  // Table bus driver. The answer times count edges from the last command
  // beat's transfer to the edge at which tbl_done rises.
  int worst_answer = 0;
  int best_answer = 1000;

  task automatic table_command(input bit write, input logic [2:0] target, input logic [7:0] index,
                               input logic [63:0] data, output logic [63:0] answer);
    logic [15:0] beats[$];
    int waited = 0;
    int done_beats = 0;
    beats.push_back({write, target, 4'd0, index});
    if (write) begin
      for (int b = 0; b < 4; b++) beats.push_back(data[16*b+:16]);
      pending_target = target;
      pending_index = index;
      pending_data = data;
      pending = 1;
    end
    foreach (beats[i]) begin
      @(posedge clk);
      tbl_valid <= 1'b1;
      tbl_beat <= beats[i];
    end
    @(posedge clk);
    tbl_valid <= 1'b0;
    tbl_beat <= 16'hxxxx;
    answer = '0;
    while (!tbl_done) begin
      @(posedge clk);
      waited++;
      if (waited > 6) begin
        fail("table command not answered within 6 cycles");
        return;
      end
    end
    if (waited > worst_answer) worst_answer = waited;
    if (waited < best_answer) best_answer = waited;
    // First answer beat: a write has taken effect
    if (write) apply_write(target, index, data);
    while (done_beats < 4) begin
      if (!tbl_done) fail("answer beats not consecutive");
      answer[16*done_beats+:16] = tbl_beat_out;
      done_beats++;
      @(posedge clk);
    end
    if (tbl_done) fail("more than four answer beats");
  endtask

  function automatic void apply_write(input logic [2:0] target, input logic [7:0] index, input logic [63:0] data);
    if (target == TARGET_GROUP) begin
      group_table[index[6:0]] = data;
      count_copy[index[6:0]] = data[51:48];
    end else if (target >= 3'd1 && target <= 3'd4) begin
      offset_bank[target-1][index] = data[33:0];
    end
    pending = 0;
  endfunction

  task automatic table_write(input logic [2:0] target, input logic [7:0] index, input logic [63:0] data);
    logic [63:0] answer;
    table_command(1, target, index, data, answer);
    if (answer != 0) fail("write answered with data");
  endtask

  task automatic table_read_check(input logic [2:0] target, input logic [7:0] index, input logic [63:0] expected);
    logic [63:0] answer;
    table_command(0, target, index, 0, answer);
    if (answer !== expected) begin
      fail($sformatf("read of target %0d index %0d gave %h, expected %h", target, index, answer, expected));
    end
  endtask

  function automatic logic [63:0] group_word(input int count, input logic [1:0] op);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[51:48] = 4'(count);
    word[53:52] = op;
    return word;
  endfunction

  task automatic program_group(input int group, input int count, input logic [1:0] op);
    for (int m = 0; m < 8; m++) begin
      logic [63:0] offset = {$urandom, $urandom};
      table_write(3'(m % 4 + 1), 8'(2 * group + m / 4), offset);
    end
    table_write(TARGET_GROUP, 8'(group), group_word(count, op));
  endtask

  task automatic wait_drained();
    int guard = 0;
    while ((open_queue.size() > 0 || replica_queue.size() > 0 || req_valid) && guard < 5000) begin
      @(posedge clk);
      while (replica_queue.size() > 0 && replica_queue[0].sent == 0 && !has_replicas(replica_queue[0])) begin
        void'(replica_queue.pop_front());
      end
      guard++;
    end
    repeat (10) @(posedge clk);
    if (guard >= 5000) begin
      fail($sformatf("traffic did not drain: %0d to open, %0d with replicas", open_queue.size(),
                     replica_queue.size()));
      if (replica_queue.size() > 0) begin
        $display("  head request %0d: hdr %h, sent %0d, candidates %0d, refused %0d, count %0d",
                 replica_queue[0].serial, replica_queue[0].hdr, replica_queue[0].sent, replica_queue[0].candidates,
                 replica_queue[0].refused[0], replica_queue[0].count[0]);
      end
    end
    while (replica_queue.size() > 0 && !has_replicas(replica_queue[0])) void'(replica_queue.pop_front());
    if (open_queue.size() != 0 || replica_queue.size() != 0) fail("requests left without open or replicas");
  endtask

  task automatic core_reset(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    list_hdr = '{make_request(9, 2'd1)};
    source_mode = SOURCE_LIST;
    @(posedge clk);
    rst_n <= 1'b1;
    open_queue.delete();
    replica_queue.delete();
    for (int g = 0; g < 128; g++) count_copy[g] = 0;
    last_gap_needed = 0;
  endtask

  // Groups used by the test: 0 to 7 have 1 to 8 members, 8 to 15 one member,
  // 16 refuses loads, 17 refuses stores, 18 has count 0, 19 count 9, 20
  // count 15
  int single_groups[$] = '{8, 9, 10, 11, 12, 13, 14, 15};

  task automatic program_all();
    for (int g = 0; g < 8; g++) program_group(g, g + 1, 2'b11);
    foreach (single_groups[i]) program_group(single_groups[i], 1, 2'b11);
    program_group(16, 3, 2'b01);
    program_group(17, 2, 2'b10);
    program_group(18, 0, 2'b11);
    program_group(19, 9, 2'b11);
    program_group(20, 15, 2'b11);
  endtask

  task automatic run_list(input logic [73:0] requests[$]);
    list_hdr = requests;
    source_mode = SOURCE_LIST;
    while (list_hdr.size() > 0 || req_valid) @(posedge clk);
    source_mode = SOURCE_IDLE;
    wait_drained();
  endtask

  int phase_start;
  int phase_accepts;

  initial begin
    logic [73:0] requests[$];
    for (int g = 0; g < 128; g++) begin
      group_table[g] = '0;
      count_copy[g] = '0;
      for (int b = 0; b < 4; b++) begin
        offset_bank[b][2*g] = '0;
        offset_bank[b][2*g+1] = '0;
      end
    end

    // Fill the SRAMs so that reads are defined
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int g = 0; g < 128; g++) begin
      table_write(TARGET_GROUP, 8'(g), 64'd0);
      for (int b = 1; b <= 4; b++) begin
        table_write(3'(b), 8'(2 * g), 64'd0);
        table_write(3'(b), 8'(2 * g + 1), 64'd0);
      end
    end
    program_all();
    $display("tables programmed at cycle %0d", cycle);

    // Reads of every target
    for (int g = 0; g < 21; g++) begin
      table_read_check(TARGET_GROUP, 8'(g), group_table[g]);
      table_read_check(TARGET_GROUP, 8'(g) | 8'h80, group_table[g]);
      for (int b = 0; b < 4; b++) begin
        table_read_check(3'(b + 1), 8'(2 * g), {30'd0, offset_bank[b][2*g]});
        table_read_check(3'(b + 1), 8'(2 * g + 1), {30'd0, offset_bank[b][2*g+1]});
      end
    end
    flag_set <= 3'b101;
    @(posedge clk);
    flag_set <= 3'b000;
    repeat (2) @(posedge clk);
    table_read_check(3'd5, 8'd0, {42'd0, live_count, 13'd0, 3'b101});
    table_write(3'd5, 8'd0, 64'h4);
    table_read_check(3'd5, 8'd0, {42'd0, live_count, 13'd0, 3'b001});
    table_write(3'd5, 8'd0, 64'h1);
    table_read_check(3'd5, 8'd0, 64'd0);
    table_read_check(3'd6, 8'd3, 64'd0);
    table_read_check(3'd7, 8'd3, 64'd0);
    table_write(3'd6, 8'd3, 64'hFFFF);
    table_read_check(3'd6, 8'd3, 64'd0);
    $display("table reads checked at cycle %0d", cycle);

    // One request on an idle slice
    for (int g = 0; g < 8; g++) begin
      requests = '{make_request(g, 2'($urandom_range(1)))};
      run_list(requests);
    end
    $display("idle first replica %0d cycles", worst_first);

    // Single-member groups at one a cycle
    requests.delete();
    for (int i = 0; i < 400; i++) requests.push_back(make_request(single_groups[i % 8], 2'($urandom_range(1))));
    list_hdr = requests;
    source_mode = SOURCE_LIST;
    @(posedge clk);
    phase_start = cycle;
    phase_accepts = accepted_total;
    while (list_hdr.size() > 0 || req_valid) @(posedge clk);
    source_mode = SOURCE_IDLE;
    $display("single-member stream: %0d requests in %0d cycles", accepted_total - phase_accepts,
             cycle - phase_start);
    if (cycle - phase_start > accepted_total - phase_accepts + 1) fail("single-member requests not at one a cycle");
    wait_drained();

    // Single-member streams with short egress stops
    group_pool = single_groups;
    ready_mode = READY_RANDOM;
    source_mode = SOURCE_RANDOM;
    for (int percent = 95; percent >= 55; percent -= 10) begin
      ready_percent = percent;
      repeat (600) @(posedge clk);
    end
    source_mode = SOURCE_IDLE;
    ready_mode = READY_ALWAYS;
    wait_drained();
    $display("single-member streams with egress stops done at cycle %0d", cycle);

    // Mixed sizes, mostly small, with short egress stops
    group_pool = '{0, 0, 1, 2, 8, 9, 10, 11, 12, 13, 14, 15};
    ready_mode = READY_RANDOM;
    source_mode = SOURCE_RANDOM;
    for (int percent = 95; percent >= 65; percent -= 10) begin
      ready_percent = percent;
      repeat (3000) @(posedge clk);
    end
    source_mode = SOURCE_IDLE;
    ready_mode = READY_ALWAYS;
    wait_drained();
    $display("mixed sizes with egress stops done at cycle %0d", cycle);

    // Eight members, then one; then each size followed by one
    for (int n = 1; n <= 8; n++) begin
      int first_accept;
      requests = '{make_request(n - 1, 2'd1), make_request(8, 2'd0)};
      list_hdr = requests;
      source_mode = SOURCE_LIST;
      while (!(req_valid && req_ready)) @(posedge clk);
      first_accept = cycle;
      @(posedge clk);
      while (!(req_valid && req_ready)) @(posedge clk);
      if (cycle - first_accept != n) fail($sformatf("request after %0d members accepted %0d cycles later", n,
                                                   cycle - first_accept));
      source_mode = SOURCE_IDLE;
      wait_drained();
    end
    $display("requests behind 1 to 8 members checked");

    // Back-to-back eight-member requests keep egress busy
    requests.delete();
    for (int i = 0; i < 20; i++) requests.push_back(make_request(7, 2'($urandom_range(1))));
    phase_start = cycle;
    phase_accepts = replicas_total;
    run_list(requests);
    $display("eight-member stream: %0d replicas in %0d cycles", replicas_total - phase_accepts, cycle - phase_start);

    // Refusals between accepted requests
    requests.delete();
    for (int i = 0; i < 200; i++) begin
      int pick;
      pick = $urandom_range(7);
      case (pick)
        0: requests.push_back(make_request(16, 2'd0));
        1: requests.push_back(make_request(17, 2'd1));
        2: requests.push_back(make_request(18, 2'($urandom_range(1))));
        3: requests.push_back(make_request(19, 2'($urandom_range(1))));
        4: requests.push_back(make_request(20, 2'($urandom_range(1))));
        5: requests.push_back(make_request($urandom_range(20), 2'($urandom_range(3, 2))));
        6: requests.push_back(make_request(16, 2'd1));
        default: requests.push_back(make_request($urandom_range(15), 2'($urandom_range(1))));
      endcase
    end
    phase_accepts = refused_total;
    run_list(requests);
    $display("refusal mix: %0d refused", refused_total - phase_accepts);

    // Random traffic under egress stalls, with table writes to the groups in use
    group_pool = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 16, 17, 18, 19};
    allow_bad_class = 1;
    for (int round = 0; round < 3; round++) begin
      ready_mode = round == 0 ? READY_RANDOM : READY_BURSTS;
      ready_percent = 60;
      offer_percent = 80;
      release_delay = $urandom_range(30, 2);
      source_mode = SOURCE_RANDOM;
      for (int w = 0; w < 120; w++) begin
        int group;
        group = group_pool[$urandom_range(group_pool.size() - 1)];
        repeat ($urandom_range(20)) @(posedge clk);
        if ($urandom_range(3) == 0) begin
          table_write(TARGET_GROUP, 8'(group), group_word($urandom_range(9), 2'($urandom_range(3))));
        end else begin
          table_write(3'($urandom_range(4, 1)), 8'(2 * group + $urandom_range(1)), {$urandom, $urandom});
        end
      end
      source_mode = SOURCE_IDLE;
      ready_mode = READY_ALWAYS;
      wait_drained();
      $display("random round %0d done at cycle %0d: %0d accepted, %0d replicas", round, cycle, accepted_total,
               replicas_total);
    end

    // Long egress stop with traffic offered, then ready again
    ready_mode = READY_BURSTS;
    source_mode = SOURCE_RANDOM;
    offer_percent = 100;
    repeat (3000) @(posedge clk);
    source_mode = SOURCE_IDLE;
    ready_mode = READY_ALWAYS;
    wait_drained();

    // Egress stopped for 400 cycles while group 7 is rewritten under
    // traffic; each request keeps the words it read at acceptance
    group_pool = '{7, 6, 8};
    allow_bad_class = 0;
    ready_mode = READY_ALWAYS;
    source_mode = SOURCE_RANDOM;
    repeat (20) @(posedge clk);
    ready_mode = READY_HELD;
    for (int w = 0; w < 8; w++) begin
      table_write(3'(w % 4 + 1), 8'(14 + w / 4), {$urandom, $urandom});
    end
    table_write(TARGET_GROUP, 8'd7, group_word(8, 2'b11));
    repeat (300) @(posedge clk);
    ready_mode = READY_ALWAYS;
    repeat (100) @(posedge clk);
    source_mode = SOURCE_IDLE;
    wait_drained();
    $display("long egress stop with table writes done at cycle %0d", cycle);

    // Entries held by the tracking unit
    release_delay = 200;
    source_mode = SOURCE_RANDOM;
    repeat (800) @(posedge clk);
    source_mode = SOURCE_IDLE;
    wait_drained();
    release_delay = 4;
    $display("entry exhaustion checked at cycle %0d", cycle);

    // Sustained random traffic with egress always ready
    program_all();
    group_pool = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    allow_bad_class = 0;
    ready_mode = READY_ALWAYS;
    source_mode = SOURCE_RANDOM;
    offer_percent = 100;
    phase_start = cycle;
    phase_accepts = replicas_total;
    repeat (4000) @(posedge clk);
    source_mode = SOURCE_IDLE;
    wait_drained();
    $display("sustained traffic: %0d replicas in %0d cycles", replicas_total - phase_accepts, cycle - phase_start);

    // Core reset in mid-traffic
    ready_mode = READY_RANDOM;
    source_mode = SOURCE_RANDOM;
    repeat (300) @(posedge clk);
    source_mode = SOURCE_IDLE;
    // Requests offered from the last reset cycle on are refused: every count
    // copy is clear
    phase_accepts = refused_total;
    core_reset(5);
    requests = '{make_request(8, 2'd0), make_request(3, 2'd1)};
    run_list(requests);
    if (refused_total - phase_accepts != 3) fail("request after reset not refused");
    // The tables keep their contents
    table_read_check(TARGET_GROUP, 8'd3, group_table[3]);
    table_read_check(3'd2, 8'd7, {30'd0, offset_bank[1][7]});
    program_all();
    ready_mode = READY_RANDOM;
    source_mode = SOURCE_RANDOM;
    repeat (1500) @(posedge clk);
    source_mode = SOURCE_IDLE;
    ready_mode = READY_ALWAYS;
    wait_drained();
    $display("core reset checked at cycle %0d", cycle);

    errors += stub_errors;
    $display("accepted %0d, refused %0d, replicas %0d", accepted_total, refused_total, replicas_total);
    $display("first replica: at most %0d cycles with rep_ready high, %0d overall", worst_first_ready, worst_first);
    $display("tbl_done rises %0d to %0d cycles after the last command beat", best_answer, worst_answer);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
