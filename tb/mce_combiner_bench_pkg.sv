`timescale 1ns / 1ps
// BF16 reference and traffic types of the combiner testbench
package mce_combiner_bench_pkg;

  localparam int LANES = 8;
  localparam int BEAT_WIDTH = 16 * LANES;
  localparam int PLACES = 8;
  localparam int ENTRIES = 32;
  localparam logic [15:0] CANONICAL_NAN = 16'h7FC0;

  typedef struct {
    logic [4:0]   entry;
    logic         first;
    logic         last;
    logic [1:0]   status;
    logic [255:0] data;
    int           gap;
  } completion_t;

  typedef struct {
    logic [4:0]   entry;
    logic [1:0]   status;
    logic [255:0] data;
    logic         invalid;
  } result_t;

  // One lane of a reduction: the sum and whether it is the NaN of an invalid add.
  // Normal operands are added exactly as integers in units of the smaller one's last
  // place, then rounded to eight significant bits.
  function automatic logic [16:0] bf16_sum(logic [15:0] a, logic [15:0] b);
    /* verilator no_inline_task */
    logic        sign_a;
    logic        sign_b;
    int          exponent_a;
    int          exponent_b;
    longint      magnitude_a;
    longint      magnitude_b;
    longint      total;
    logic        sign;
    int          top;
    int          shift;
    int          exponent;
    longint      kept;
    longint      rest;
    longint      half;
    logic [15:0] swap;

    // NaN and infinity
    if ((a[14:7] == 8'hFF && a[6:0] != 0) || (b[14:7] == 8'hFF && b[6:0] != 0)) begin
      return {1'b1, CANONICAL_NAN};
    end
    if (a[14:7] == 8'hFF && b[14:7] == 8'hFF) begin
      return (a[15] != b[15]) ? {1'b1, CANONICAL_NAN} : {1'b0, a};
    end
    if (a[14:7] == 8'hFF) begin
      return {1'b0, a};
    end
    if (b[14:7] == 8'hFF) begin
      return {1'b0, b};
    end

    // Zeros and subnormals
    if (a[14:7] == 8'h00 && b[14:7] == 8'h00) begin
      return {1'b0, a[15] & b[15], 15'd0};
    end
    if (a[14:7] == 8'h00) begin
      return {1'b0, b};
    end
    if (b[14:7] == 8'h00) begin
      return {1'b0, a};
    end

    // Larger magnitude first
    if (b[14:0] > a[14:0]) begin
      swap = a;
      a = b;
      b = swap;
    end
    sign_a = a[15];
    sign_b = b[15];
    exponent_a = int'(a[14:7]);
    exponent_b = int'(b[14:7]);

    // A smaller operand 12 or more binades down is below a quarter of the larger one's
    // last place, so the larger one is the rounded sum
    if (exponent_a - exponent_b >= 12) begin
      return {1'b0, a};
    end

    magnitude_a = longint'({1'b1, a[6:0]}) << (exponent_a - exponent_b);
    magnitude_b = longint'({1'b1, b[6:0]});
    total = (sign_a == sign_b) ? magnitude_a + magnitude_b : magnitude_a - magnitude_b;
    sign = sign_a;
    if (total == 0) begin
      return {1'b0, 16'h0000};
    end

    // Normalize and round to nearest even
    top = 0;
    for (int position = 0; position < 24; position++) begin
      if (total[position]) begin
        top = position;
      end
    end
    exponent = exponent_b + top - 7;
    if (top <= 7) begin
      kept = total << (7 - top);
    end else begin
      shift = top - 7;
      kept = total >> shift;
      rest = total & ((64'sd1 << shift) - 1);
      half = 64'sd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 1;
      end
      if (kept == 256) begin
        kept = 128;
        exponent = exponent + 1;
      end
    end

    if (exponent >= 255) begin
      return {1'b0, sign, 15'h7F80};
    end
    if (exponent <= 0) begin
      return {1'b0, sign, 15'd0};
    end
    return {1'b0, sign, 8'(exponent), kept[6:0]};
  endfunction

  // Lane values
  localparam int SPECIAL_COUNT = 32;
  localparam logic [15:0] SPECIAL[SPECIAL_COUNT] = '{
      16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h0080, 16'h8080, 16'h7F80, 16'hFF80,
      16'h7FC0, 16'h7FA0, 16'hFFFF, 16'h7F81, 16'h7F7F, 16'hFF7F, 16'h7F00, 16'h3F80,
      16'hBF80, 16'h3F81, 16'h3B80, 16'hBB80, 16'h3F82, 16'h4000, 16'hC000, 16'h3F7F,
      16'h00FF, 16'h0100, 16'h8100, 16'h3BC0, 16'h7E80, 16'hFE80, 16'h0081, 16'h8181
  };

  // Kinds: 0 close exponents, 1 special values, 2 any bits, 3 mid-range with some
  // specials, 4 near the largest and smallest normal values
  function automatic logic [15:0] random_lane(int kind);
    /* verilator no_inline_task */
    logic [15:0] value;
    case (kind)
      0: value = {1'($urandom), 8'(120 + $urandom_range(0, 14)), 7'($urandom)};
      1: value = SPECIAL[$urandom_range(0, SPECIAL_COUNT - 1)];
      2: value = 16'($urandom);
      4: begin
        if ($urandom_range(0, 1) == 0) begin
          value = {1'($urandom), 8'(250 + $urandom_range(0, 4)), 7'($urandom)};
        end else begin
          value = {1'($urandom), 8'($urandom_range(0, 4)), 7'($urandom)};
        end
      end
      default: begin
        if ($urandom_range(0, 9) == 0) begin
          value = SPECIAL[$urandom_range(0, SPECIAL_COUNT - 1)];
        end else begin
          value = {1'($urandom), 8'(124 + $urandom_range(0, 6)), 7'($urandom)};
        end
      end
    endcase
    return value;
  endfunction

  function automatic logic [255:0] random_word(int kind);
    /* verilator no_inline_task */
    logic [255:0] word;
    for (int lane = 0; lane < 16; lane++) begin
      word[16*lane+:16] = random_lane(kind);
    end
    return word;
  endfunction

  function automatic completion_t make_completion(int entry, int member, int members, int kind);
    /* verilator no_inline_task */
    completion_t completion;
    completion.entry = 5'(entry);
    completion.first = member == 0;
    completion.last = member == members - 1;
    completion.status = 2'($urandom);
    completion.data = random_word(kind);
    completion.gap = 0;
    return completion;
  endfunction

endpackage
