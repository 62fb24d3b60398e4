// Lane adder against the reference: special values, a sweep of close exponents, random pairs
module tb_bf16_adder;
  import combiner_reference_pkg::*;

  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [15:0] sum;
  logic        invalid;
  logic        overflow;

  logic [15:0] other;
  logic        use_newest;

  // The partial enters on either input, with the other one holding noise
  mce_bf16_adder dut (
      .partial_newest(use_newest ? operand_a : other),
      .partial_older (use_newest ? other : operand_a),
      .use_newest    (use_newest),
      .data          (operand_b),
      .first         (1'b0),
      .sum           (sum),
      .invalid       (invalid),
      .overflow      (overflow)
  );

  longint checked;
  longint errors;

  task automatic check(input logic [15:0] a, input logic [15:0] b);
    logic [17:0] expected;
    operand_a = a;
    operand_b = b;
    other = 16'($urandom);
    use_newest = 1'($urandom);
    #1;
    expected = add_flags(a, b);
    checked++;
    if ({overflow, invalid, sum} !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR adder %04x + %04x: got %04x (ovf %0d inv %0d), expected %04x (ovf %0d inv %0d)",
                 a, b, sum, overflow, invalid, expected[15:0], expected[17], expected[16]);
      end
    end
  endtask

  localparam int SPECIAL_COUNT = 26;
  logic [15:0] special [SPECIAL_COUNT] = '{
      16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h0080, 16'h8080, 16'h00FF, 16'h0100,
      16'h3F80, 16'hBF80, 16'h3F81, 16'hBF7F, 16'h4000, 16'hC000, 16'h7F7F, 16'hFF7F,
      16'h7F00, 16'h7F80, 16'hFF80, 16'h7FC0, 16'hFFC0, 16'h7F81, 16'h7FFF, 16'h3C00,
      16'h4380, 16'h4380
  };

  int unsigned seed;
  longint sweep;
  longint random_pairs;
  string vector_file;
  int vector_handle;
  string line;
  int vector_errors;

  initial begin
    checked = 0;
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("random=%d", random_pairs)) random_pairs = 2000000;
    if (!$value$plusargs("sweep=%d", sweep)) sweep = 0;
    void'($urandom(seed));

    // Every special value against every other
    for (int i = 0; i < SPECIAL_COUNT; i++) begin
      for (int j = 0; j < SPECIAL_COUNT; j++) begin
        check(special[i], special[j]);
      end
    end

    // Every significand and sign pair for exponent gaps 0 to 11, at a few exponents
    for (int exponent_index = 0; exponent_index < 5; exponent_index++) begin
      int exponent;
      exponent = (exponent_index == 0) ? 1 : (exponent_index == 1) ? 2 : (exponent_index == 2) ? 127 :
                 (exponent_index == 3) ? 253 : 254;
      for (int gap = 0; gap < 12; gap++) begin
        if (exponent - gap >= 1) begin
          for (int a = 0; a < 256; a++) begin
            for (int b = 0; b < 256; b++) begin
              check({a[7], 8'(exponent), a[6:0]}, {b[7], 8'(exponent - gap), b[6:0]});
              check({b[7], 8'(exponent - gap), b[6:0]}, {a[7], 8'(exponent), a[6:0]});
            end
          end
        end
      end
    end

    // Random bit patterns, and random pairs with close exponents
    for (longint n = 0; n < random_pairs; n++) begin
      logic [15:0] a;
      logic [15:0] b;
      a = 16'($urandom);
      b = 16'($urandom);
      if (n[0]) begin
        b[14:7] = a[14:7] - 8'($urandom_range(0, 12));
      end
      check(a, b);
    end

    // Vectors from the project's own model, read as a, b and sum in hex
    if ($value$plusargs("vectors=%s", vector_file)) begin
      vector_handle = $fopen(vector_file, "r");
      vector_errors = 0;
      if (vector_handle == 0) begin
        $display("ERROR cannot open %s", vector_file);
        errors++;
      end else begin
        while ($fgets(line, vector_handle) > 0) begin
          logic [15:0] a;
          logic [15:0] b;
          logic [15:0] expected_sum;
          if (line.len() < 14 || line.substr(0, 1) == "//") continue;
          if ($sscanf(line, "%h %h %h", a, b, expected_sum) != 3) continue;
          check(a, b);
          if (sum !== expected_sum) begin
            vector_errors++;
            errors++;
            if (vector_errors <= 10) $display("ERROR vector %04x + %04x: got %04x, file %04x", a, b, sum, expected_sum);
          end
        end
        $fclose(vector_handle);
      end
    end

    // Optional exhaustive sweep over the first operand, gaps -1 to 12
    if (sweep != 0) begin
      for (int a = 0; a < 65536; a++) begin
        for (int gap = -1; gap <= 12; gap++) begin
          for (int b = 0; b < 256; b++) begin
            int exponent_b;
            exponent_b = int'(a[14:7]) - gap;
            if (exponent_b >= 0 && exponent_b <= 255) begin
              check(16'(a), {b[7], 8'(exponent_b), b[6:0]});
            end
          end
        end
      end
    end

    $display("adder: %0d pairs checked, %0d errors", checked, errors);
    if (errors == 0) $display("PASS tb_bf16_adder");
    else $display("FAIL tb_bf16_adder");
    $finish;
  end

endmodule
