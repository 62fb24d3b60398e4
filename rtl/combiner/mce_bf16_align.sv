// Alignment shift for the lane adder, taking the low distance bits first because they settle first
module mce_bf16_align (
    input  logic [9:0] value,
    input  logic       fill,
    input  logic [3:0] distance,
    output logic [9:0] shifted
);

  logic [9:0] by_one;
  logic [9:0] by_two;
  logic [9:0] by_four;

  assign by_one = distance[0] ? {fill, value[9:1]} : value;
  assign by_two = distance[1] ? {{2{fill}}, by_one[9:2]} : by_one;
  assign by_four = distance[2] ? {{4{fill}}, by_two[9:4]} : by_two;
  assign shifted = distance[3] ? {{8{fill}}, by_four[9:8]} : by_four;

endmodule
