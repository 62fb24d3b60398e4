// Header fields, BF16 reduction and scoreboard records of the mce_top testbench
package mce_bench_pkg;

  localparam int SLICES = 4;
  localparam int ENTRIES = 32;
  localparam int GROUPS = 128;
  // BF16 lanes of a completion word, and lanes the combiner adds in one cycle.
  // With 8 of 16 the combiner takes one completion every two cycles.
  localparam int WORD_LANES = 16;
  localparam int LANES = 8;

  // Load completions into the combiner, percent of one a cycle
  localparam real REDUCE_PEAK_PCT = 100.0 * LANES / WORD_LANES;
  localparam real REDUCE_RATE_MIN_PCT = 0.98 * REDUCE_PEAK_PCT;

  // APB register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TBL_ADDR = 12'h004;
  localparam logic [11:0] REG_TBL_WDATA_LO = 12'h008;
  localparam logic [11:0] REG_TBL_WDATA_HI = 12'h00C;
  localparam logic [11:0] REG_TBL_CMD = 12'h010;
  localparam logic [11:0] REG_TBL_STATUS = 12'h014;
  localparam logic [11:0] REG_TBL_RDATA_LO = 12'h018;
  localparam logic [11:0] REG_TBL_RDATA_HI = 12'h01C;
  localparam logic [11:0] REG_CMB_STATUS = 12'h020;
  localparam logic [11:0] REG_CMB_CLEAR = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4D43_4501;

  // Table targets
  localparam int TARGET_GROUP = 0;
  localparam int TARGET_STATUS = 5;

  // Slice status flags
  localparam int FLAG_STRAY = 0;
  localparam int FLAG_REFUSED = 1;
  localparam int FLAG_MEMBER_ERROR = 2;

  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  // Header build and fields
  function automatic logic [73:0] make_header(logic [1:0] cls, logic [5:0] port, logic [7:0] tag,
                                              logic [6:0] group, logic [1:0] status, logic [1:0] slice,
                                              logic [46:0] addr);
    return {cls, port, tag, group, status, slice, addr};
  endfunction

  function automatic logic [1:0] hdr_cls(logic [73:0] h);
    return h[73:72];
  endfunction

  function automatic logic [5:0] hdr_port(logic [73:0] h);
    return h[71:66];
  endfunction

  function automatic logic [7:0] hdr_tag(logic [73:0] h);
    return h[65:58];
  endfunction

  function automatic logic [6:0] hdr_group(logic [73:0] h);
    return h[57:51];
  endfunction

  function automatic logic [1:0] hdr_status(logic [73:0] h);
    return h[50:49];
  endfunction

  function automatic logic [1:0] hdr_slice(logic [73:0] h);
    return h[48:47];
  endfunction

  function automatic logic [46:0] hdr_addr(logic [73:0] h);
    return h[46:0];
  endfunction

  function automatic string header_text(logic [73:0] h);
    return $sformatf("cls %0d port %0d tag 0x%02h group %0d status %0d slice %0d addr 0x%012h",
                     h[73:72], h[71:66], h[65:58], h[57:51], h[50:49], h[48:47], h[46:0]);
  endfunction

  // BF16 add, written from the reduction rules of the interface specification:
  // nearest-even rounding, subnormal inputs and results flushed to zero of their
  // sign, canonical NaN for NaN inputs and for infinities of opposite sign,
  // infinity beyond the largest finite value, +0 for an exact zero of opposite
  // signs and -0 for -0 + -0.
  function automatic logic [15:0] bf16_add(logic [15:0] a, logic [15:0] b);
    logic sign_a;
    logic sign_b;
    logic sign_sum;
    int exponent_a;
    int exponent_b;
    int exponent_small;
    int magnitude_a;
    int magnitude_b;
    int total;
    int top;
    int exponent;
    int significand;
    int dropped;
    int half;
    int remainder;

    sign_a = a[15];
    sign_b = b[15];
    exponent_a = int'(a[14:7]);
    exponent_b = int'(b[14:7]);

    // NaN and infinity
    if ((exponent_a == 255 && a[6:0] != 0) || (exponent_b == 255 && b[6:0] != 0)) begin
      return BF16_NAN;
    end
    if (exponent_a == 255 && exponent_b == 255) begin
      return (sign_a != sign_b) ? BF16_NAN : a;
    end
    if (exponent_a == 255) begin
      return a;
    end
    if (exponent_b == 255) begin
      return b;
    end

    // Subnormal inputs count as zero of their sign
    if (exponent_a == 0 && exponent_b == 0) begin
      return {sign_a & sign_b, 15'd0};
    end
    if (exponent_a == 0) begin
      return b;
    end
    if (exponent_b == 0) begin
      return a;
    end

    // Ten or more binades apart, the smaller operand is below a quarter of the
    // larger one's unit in the last place, so the sum rounds to the larger.
    if (exponent_a - exponent_b >= 10) begin
      return a;
    end
    if (exponent_b - exponent_a >= 10) begin
      return b;
    end

    // Exact sum in units of 2^(exponent_small - 134)
    exponent_small = (exponent_a < exponent_b) ? exponent_a : exponent_b;
    magnitude_a = (128 + int'(a[6:0])) << (exponent_a - exponent_small);
    magnitude_b = (128 + int'(b[6:0])) << (exponent_b - exponent_small);
    if (sign_a == sign_b) begin
      total = magnitude_a + magnitude_b;
      sign_sum = sign_a;
    end else if (magnitude_a >= magnitude_b) begin
      total = magnitude_a - magnitude_b;
      sign_sum = sign_a;
    end else begin
      total = magnitude_b - magnitude_a;
      sign_sum = sign_b;
    end
    if (total == 0) begin
      return 16'h0000;
    end

    // Normalize and round to eight significant bits
    top = 0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (total[bit_index]) begin
        top = bit_index;
      end
    end
    exponent = exponent_small + top - 7;
    if (top <= 7) begin
      significand = total << (7 - top);
    end else begin
      dropped = top - 7;
      significand = total >> dropped;
      remainder = total & ((1 << dropped) - 1);
      half = 1 << (dropped - 1);
      if (remainder > half || (remainder == half && significand[0])) begin
        significand = significand + 1;
      end
      if (significand == 256) begin
        significand = 128;
        exponent = exponent + 1;
      end
    end

    if (exponent >= 255) begin
      return {sign_sum, 15'h7F80};
    end
    if (exponent <= 0) begin
      return {sign_sum, 15'd0};
    end
    return {sign_sum, exponent[7:0], significand[6:0]};
  endfunction

  function automatic logic [255:0] bf16_add_lanes(logic [255:0] a, logic [255:0] b);
    logic [255:0] sum;
    for (int lane = 0; lane < WORD_LANES; lane++) begin
      sum[16*lane+:16] = bf16_add(a[16*lane+:16], b[16*lane+:16]);
    end
    return sum;
  endfunction

  // One multicast request as the scoreboard follows it
  class Request;
    int id;
    int slice;
    int epoch;
    logic [1:0] cls;
    logic [5:0] port;
    logic [7:0] tag;
    logic [6:0] group;
    logic [46:0] addr;
    logic [255:0] data;
    logic refused;

    // Table words the request may have read: the whole old or whole new group
    // word, and for each slot the old or new offset word
    int group_choices;
    logic [63:0] group_word[2];
    int offset_choices[8];
    logic [32:0] offset[8][2];

    longint accept_cycle;
    real accept_time;
    int entry;
    int stalls;
    logic started;
    longint first_replica_cycle;
    int replicas;
    int final_count;
    int counted;
    logic [7:0] slot_counted;
    logic member_error;
    logic [255:0] sum;
    logic sum_has_add_nan;
    longint last_completion_cycle;
    longint rsp_low_before;
    real last_completion_time;
    logic finished;
    logic displaced;
    logic done;
    int probe;
    longint response_cycle;

    function new();
      entry = -1;
      stalls = 0;
      started = 1'b0;
      replicas = 0;
      final_count = -1;
      counted = 0;
      slot_counted = 8'd0;
      member_error = 1'b0;
      sum = '0;
      sum_has_add_nan = 1'b0;
      finished = 1'b0;
      displaced = 1'b0;
      done = 1'b0;
      probe = 0;
      response_cycle = -1;
      group_choices = 0;
      for (int slot = 0; slot < 8; slot++) begin
        offset_choices[slot] = 0;
      end
    endfunction

    function string text();
      return $sformatf("request %0d (slice %0d cls %0d port %0d tag 0x%02h group %0d accepted at cycle %0d, entry %0d, %0d replicas, %0d completions counted)",
                       id, slice, cls, port, tag, group, accept_cycle, entry, replicas, counted);
    endfunction
  endclass

  // One member completion, real or stray, waiting for its cpl link
  class Answer;
    int target;
    logic [73:0] hdr;
    logic [255:0] data;
    longint ready_cycle;
    int epoch;
    Request request;
    int slot;
    logic stray;
    int stray_kind;
  endclass

endpackage
