// One register stage on a synchronized reset at a partition's edge
module mce_reset_retime (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

  logic retimed;

  always_ff @(posedge clk) begin
    retimed <= rst_n_in;
  end

  // Test bypass
  assign rst_n_out = test_mode ? rst_n_in : retimed;

endmodule
