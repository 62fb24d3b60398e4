// BF16 add of one combiner lane, round to nearest even, with subnormals flushed to zero.
// A first completion passes its data unchanged. The partial is the newest sum or the older
// partial, chosen after both exponent subtracts so that the select stays off the exponent path.
// A close path for cancellations and a far path for everything else run in parallel, and the
// exponent compare picks one.
module mce_bf16_adder (
    input  logic [15:0] partial_newest,
    input  logic [15:0] partial_older,
    input  logic        use_newest,
    input  logic [15:0] data,
    input  logic        first,
    output logic [15:0] sum,
    output logic        invalid,
    output logic        overflow
);

  // Fields
  logic [15:0] operand_a;
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [6:0]  fraction_a;
  logic [6:0]  fraction_b;
  logic [7:0]  significand_a;
  logic [7:0]  significand_b;

  assign operand_a = use_newest ? partial_newest : partial_older;
  assign sign_a = operand_a[15];
  assign sign_b = data[15];
  assign exponent_a = operand_a[14:7];
  assign exponent_b = data[14:7];
  assign fraction_a = operand_a[6:0];
  assign fraction_b = data[6:0];
  assign significand_a = {1'b1, fraction_a};
  assign significand_b = {1'b1, fraction_b};

  // Operand classes
  logic zero_a;
  logic zero_b;
  logic top_exponent_a;
  logic top_exponent_b;
  logic nan_a;
  logic nan_b;
  logic infinity_a;
  logic infinity_b;
  logic subtract;

  assign zero_a = exponent_a == 8'h00;
  assign zero_b = exponent_b == 8'h00;
  assign top_exponent_a = exponent_a == 8'hFF;
  assign top_exponent_b = exponent_b == 8'hFF;
  assign nan_a = top_exponent_a & (fraction_a != 7'd0);
  assign nan_b = top_exponent_b & (fraction_b != 7'd0);
  assign infinity_a = top_exponent_a & (fraction_a == 7'd0);
  assign infinity_b = top_exponent_b & (fraction_b == 7'd0);
  assign subtract = sign_a ^ sign_b;

  // Exponent differences in both directions, for both partials
  logic [8:0] newest_ab;
  logic [8:0] newest_ba;
  logic [8:0] older_ab;
  logic [8:0] older_ba;
  logic [8:0] difference_ab;
  logic [8:0] difference_ba;

  assign newest_ab = {1'b0, partial_newest[14:7]} - {1'b0, exponent_b};
  assign newest_ba = {1'b0, exponent_b} - {1'b0, partial_newest[14:7]};
  assign older_ab = {1'b0, partial_older[14:7]} - {1'b0, exponent_b};
  assign older_ba = {1'b0, exponent_b} - {1'b0, partial_older[14:7]};
  assign difference_ab = use_newest ? newest_ab : older_ab;
  assign difference_ba = use_newest ? newest_ba : older_ba;

  logic b_larger;
  logic exponents_equal;
  logic a_one_above;
  logic b_one_above;
  logic far_beyond;

  assign b_larger = difference_ab[8];
  assign exponents_equal = difference_ab == 9'd0;
  assign a_one_above = difference_ab == 9'd1;
  assign b_one_above = difference_ba == 9'd1;
  assign far_beyond = b_larger ? difference_ba[7:4] != 4'd0 : difference_ab[7:4] != 4'd0;

  // Far path alignment of each operand against the other; the one that applies is
  // kept afterwards. Two places below the significand hold guard and round, the last
  // bit is sticky. For a subtraction the significand is inverted before the shift,
  // beside the exponent subtract. Distances of 16 and more never reach the sum: the
  // smaller operand is then below a quarter of the larger one's last place, and the
  // result is the larger operand itself.
  logic [9:0]  inverted_a;
  logic [9:0]  inverted_b;
  logic [9:0]  shifted_a;
  logic [9:0]  shifted_b;
  logic [2:0]  trailing_a;
  logic [2:0]  trailing_b;
  logic [10:0] aligned_a;
  logic [10:0] aligned_b;

  assign inverted_a = {significand_a, 2'b00} ^ {10{subtract}};
  assign inverted_b = {significand_b, 2'b00} ^ {10{subtract}};

  mce_bf16_align u_align_a (
      .value   (inverted_a),
      .fill    (subtract),
      .distance(difference_ba[3:0]),
      .shifted (shifted_a)
  );

  mce_bf16_align u_align_b (
      .value   (inverted_b),
      .fill    (subtract),
      .distance(difference_ab[3:0]),
      .shifted (shifted_b)
  );

  // Sticky: a set bit falls off when the distance passes its trailing zeros and the two extra places
  always_comb begin
    trailing_a = 3'd7;
    trailing_b = 3'd7;
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      if (fraction_a[bit_index]) begin
        trailing_a = 3'(bit_index);
      end
      if (fraction_b[bit_index]) begin
        trailing_b = 3'(bit_index);
      end
    end
  end

  assign aligned_a = {shifted_a, ({1'b0, difference_ba[3:0]} >= {2'b00, trailing_a} + 5'd3) ^ subtract};
  assign aligned_b = {shifted_b, ({1'b0, difference_ab[3:0]} >= {2'b00, trailing_b} + 5'd3) ^ subtract};

  // Far sums with the rounding half-unit already added where the result can end:
  // bit 2 after a borrow, bit 3 in place, bit 4 after a carry. Which place applies
  // is read from these sums, because a sum that rounds over the boundary gives the
  // same bits in either reading.
  logic        far_sign;
  logic [7:0]  far_large;
  logic [8:0]  far_large_up;
  logic [10:0] far_small;
  logic [12:0] far_round_middle;
  logic [12:0] far_round_edge;

  assign far_sign = b_larger ? sign_b : sign_a;
  assign far_large = b_larger ? significand_b : significand_a;
  assign far_large_up = b_larger ? {1'b0, significand_b} + 9'd1 : {1'b0, significand_a} + 9'd1;
  assign far_small = b_larger ? aligned_a : aligned_b;
  assign far_round_middle = {2'b00, far_large, 3'b100} + {{2{subtract}}, far_small} + {12'd0, subtract};
  assign far_round_edge = subtract ? {2'b00, far_large, 3'b010} + {2'b11, far_small} + 13'd1
                                   : {1'b0, far_large_up, 3'b000} + {2'b00, far_small};

  // Exponent of each reading, ready long before the sums
  logic [7:0] far_exponent;
  logic [7:0] far_exponent_up;
  logic [7:0] far_exponent_up2;
  logic [7:0] far_exponent_down;
  logic       far_exponent_253;
  logic       far_exponent_254;

  assign far_exponent = b_larger ? exponent_b : exponent_a;
  assign far_exponent_up = far_exponent + 8'd1;
  assign far_exponent_up2 = far_exponent + 8'd2;
  assign far_exponent_down = far_exponent - 8'd1;
  assign far_exponent_253 = far_exponent == 8'hFD;
  assign far_exponent_254 = far_exponent == 8'hFE;

  // Each reading of the far sum as a result. An exact half clears the last bit,
  // which turns the added half-unit into ties to even.
  logic [14:0] far_carry_result;
  logic [14:0] far_middle_result;
  logic [14:0] far_borrow_result;
  logic        far_carry_infinite;

  assign far_carry_result = {
    far_round_edge[12] ? far_exponent_up2 : far_exponent_up,
    far_round_edge[10:5],
    far_round_edge[4] & (far_round_edge[3:0] != 4'd0)
  };
  assign far_middle_result = {far_exponent, far_round_middle[9:4], far_round_middle[3] & (far_round_middle[2:0] != 3'd0)};
  assign far_borrow_result = {far_exponent_down, far_round_edge[8:3], far_round_edge[2] & (far_round_edge[1:0] != 2'd0)};
  assign far_carry_infinite = far_exponent_254 | (far_exponent_253 & far_round_edge[12]);

  logic far_carry;
  logic far_borrow;
  logic far_middle;

  assign far_carry = ~subtract & far_round_middle[11];
  assign far_borrow = subtract & ~far_round_edge[10];
  assign far_middle = ~far_carry & ~far_borrow;

  // Close path: the three exponent cases subtract at once, counted in half units of
  // the larger operand's last place. One exponent apart, a difference with either of its
  // top two bits set has lost at most one place, which the far path rounds correctly, so
  // the close path only sees exact differences of seven significant bits or fewer.
  logic [8:0] close_equal_ab;
  logic [8:0] close_equal_ba;
  logic [8:0] close_a_above;
  logic [8:0] close_b_above;

  assign close_equal_ab = {1'b0, significand_a} - {1'b0, significand_b};
  assign close_equal_ba = {1'b0, significand_b} - {1'b0, significand_a};
  assign close_a_above = {significand_a, 1'b0} - {1'b0, significand_b};
  assign close_b_above = {significand_b, 1'b0} - {1'b0, significand_a};

  logic [7:0] close_difference;
  logic       close_sign;
  logic [7:0] close_exponent;
  logic       close_path;

  always_comb begin
    if (exponents_equal) begin
      close_exponent = exponent_a;
      if (close_equal_ab[8]) begin
        close_difference = {close_equal_ba[6:0], 1'b0};
        close_sign = sign_b;
      end else begin
        close_difference = {close_equal_ab[6:0], 1'b0};
        close_sign = sign_a;
      end
    end else if (b_larger) begin
      close_difference = close_b_above[7:0];
      close_sign = sign_b;
      close_exponent = exponent_b;
    end else begin
      close_difference = close_a_above[7:0];
      close_sign = sign_a;
      close_exponent = exponent_a;
    end
  end

  assign close_path = subtract & (exponents_equal | (a_one_above & (close_a_above[8:7] == 2'b00)) |
                                   (b_one_above & (close_b_above[8:7] == 2'b00)));

  // Close normalization
  logic [2:0]  close_leading_zeros;
  logic [7:0]  close_normalized;
  logic [8:0]  close_biased;
  logic        close_zero;
  logic        close_underflow;
  logic [15:0] close_result;

  always_comb begin
    close_leading_zeros = 3'd7;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (close_difference[bit_index]) begin
        close_leading_zeros = 3'(7 - bit_index);
      end
    end
  end

  assign close_normalized = close_difference << close_leading_zeros;
  assign close_biased = {1'b0, close_exponent} - {6'd0, close_leading_zeros} - 9'd1;
  assign close_zero = close_difference == 8'd0;
  assign close_underflow = close_biased[8] | (close_biased == 9'd0);

  always_comb begin
    if (close_zero) begin
      close_result = 16'h0000;
    end else if (close_underflow) begin
      close_result = {close_sign, 15'd0};
    end else begin
      close_result = {close_sign, close_biased[7:0], close_normalized[6:0]};
    end
  end

  // Result select: every condition but the far reading settles early, so the far
  // sum meets a single AND-OR at the end
  logic special_nan;
  logic take_a;
  logic take_b;
  logic take_nan;
  logic take_zero;
  logic take_close;
  logic take_far;
  logic far_infinite;

  assign special_nan = nan_a | nan_b | (infinity_a & infinity_b & subtract);
  assign take_nan = ~first & special_nan;
  assign take_b = first | (~special_nan & ~infinity_a & (infinity_b | (zero_a & ~zero_b) |
                                                         (~zero_b & ~close_path & far_beyond & b_larger)));
  assign take_a = ~first & ~special_nan & (infinity_a | (~infinity_b & ((zero_b & ~zero_a) |
                                                         (~zero_a & ~close_path & far_beyond & ~b_larger))));
  assign take_zero = ~first & ~top_exponent_a & ~top_exponent_b & zero_a & zero_b;
  assign take_close = ~first & ~top_exponent_a & ~top_exponent_b & ~zero_a & ~zero_b & close_path;
  assign take_far = ~first & ~top_exponent_a & ~top_exponent_b & ~zero_a & ~zero_b & ~close_path & ~far_beyond;
  assign far_infinite = far_carry & far_carry_infinite;

  assign sum = ({16{take_a}} & operand_a)
             | ({16{take_b}} & data)
             | ({16{take_nan}} & 16'h7FC0)
             | ({16{take_zero}} & {sign_a & sign_b, 15'd0})
             | ({16{take_close}} & close_result)
             | ({16{take_far & far_infinite}} & {far_sign, 15'h7F80})
             | ({16{take_far & ~far_infinite}} & {far_sign, 15'd0})
             | ({16{take_far & ~far_infinite & far_carry}} & {1'b0, far_carry_result})
             | ({16{take_far & far_middle}} & {1'b0, far_middle_result})
             | ({16{take_far & far_borrow}} & {1'b0, far_borrow_result});

  assign invalid = take_nan;
  assign overflow = take_far & far_infinite;

endmodule
