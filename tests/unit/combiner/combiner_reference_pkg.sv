// BF16 reference for the combiner benches, computed through IEEE double
package combiner_reference_pkg;

  localparam logic [15:0] CANONICAL_NAN = 16'h7FC0;

  function automatic logic is_nan(logic [15:0] value);
    return (value[14:7] == 8'hFF) && (value[6:0] != 7'd0);
  endfunction

  function automatic logic is_infinity(logic [15:0] value);
    return (value[14:7] == 8'hFF) && (value[6:0] == 7'd0);
  endfunction

  // Finite operand as a double, with subnormals read as zero of their sign
  function automatic real to_real(logic [15:0] value);
    logic [63:0] bits;
    if (value[14:7] == 8'h00) begin
      bits = {value[15], 63'd0};
    end else begin
      bits = {value[15], 11'(int'(value[14:7]) - 127 + 1023), value[6:0], 45'd0};
    end
    return $bitstoreal(bits);
  endfunction

  // Round a double to BF16: nearest even, infinity above the largest finite
  // value, zero of its sign below the smallest normal one
  function automatic logic [15:0] from_real(real value);
    logic [63:0] bits;
    logic        sign;
    int          exponent;
    logic [8:0]  significand;
    logic [44:0] rest;
    bits = $realtobits(value);
    sign = bits[63];
    if (bits[62:0] == 63'd0) begin
      return {sign, 15'd0};
    end
    exponent = int'(bits[62:52]) - 1023 + 127;
    significand = {2'b01, bits[51:45]};
    rest = bits[44:0];
    if ((rest > 45'h1000_0000_0000) || ((rest == 45'h1000_0000_0000) && significand[0])) begin
      significand = significand + 9'd1;
    end
    if (significand[8]) begin
      significand = significand >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {sign, 8'hFF, 7'd0};
    end
    if (exponent <= 0) begin
      return {sign, 15'd0};
    end
    return {sign, exponent[7:0], significand[6:0]};
  endfunction

  // One add; overflow when finite operands give infinity
  function automatic logic [17:0] add_flags(logic [15:0] a, logic [15:0] b);
    logic [15:0] result;
    logic        invalid;
    logic        overflow;
    invalid = 1'b0;
    overflow = 1'b0;
    if (is_nan(a) || is_nan(b) || (is_infinity(a) && is_infinity(b) && (a[15] != b[15]))) begin
      result = CANONICAL_NAN;
      invalid = 1'b1;
    end else if (is_infinity(a)) begin
      result = a;
    end else if (is_infinity(b)) begin
      result = b;
    end else begin
      result = from_real(to_real(a) + to_real(b));
      overflow = is_infinity(result);
    end
    return {overflow, invalid, result};
  endfunction

  function automatic logic [15:0] add(logic [15:0] a, logic [15:0] b);
    logic [17:0] flagged;
    flagged = add_flags(a, b);
    return flagged[15:0];
  endfunction

endpackage
