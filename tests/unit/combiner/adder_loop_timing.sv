// One lane of the combiner's sum loop between registers, for a quick timing check of the adder
module adder_loop_timing (
    input  logic        clk,
    input  logic [15:0] read_data_in,
    input  logic [15:0] data_in,
    input  logic        forward_in,
    input  logic        first_in,
    output logic [15:0] sum_out,
    output logic        overflow_out,
    output logic        invalid_out
);

  logic [15:0] read_data;
  logic [15:0] data;
  logic        forward;
  logic        first;
  logic [15:0] sum;
  logic [15:0] added;
  logic        invalid;
  logic        overflow;

  always_ff @(posedge clk) begin
    read_data <= read_data_in;
    data <= data_in;
    forward <= forward_in;
    first <= first_in;
  end

  mce_bf16_adder u_adder (
      .partial_newest(sum),
      .partial_older (read_data),
      .use_newest    (forward),
      .data          (data),
      .first         (first),
      .sum           (added),
      .invalid       (invalid),
      .overflow      (overflow)
  );

  always_ff @(posedge clk) begin
    sum <= added;
    overflow_out <= overflow;
    invalid_out <= invalid;
  end

  assign sum_out = sum;

endmodule
