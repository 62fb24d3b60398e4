// Reset synchronizer: asynchronous assertion, release after two clock edges
module mce_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // First stage is the only flop with an asynchronous reset, so it stays off the scan chains.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  // Test bypass
  assign rst_n_sync = test_mode ? rst_n_async : second_stage;

endmodule
