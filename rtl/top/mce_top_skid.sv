// Skid stage on a valid/ready link. A transfer in goes to the output register when it
// is empty or is emptied at the same edge, and to the skid register otherwise, so the
// stage runs at one transfer a cycle. in_ready is a register, high while the skid
// register is empty, so out_ready reaches the sender only through a flop.
module mce_top_skid #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_payload,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_payload
);

  logic             take;
  logic             out_free;
  logic             skid_valid;
  logic             skid_next;
  logic             out_next;
  logic [WIDTH-1:0] skid_payload;
  logic             out_clk;
  logic             skid_clk;

  assign take = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign skid_next = (skid_valid | take) & ~out_free;
  assign out_next = skid_valid | take | ~out_free;

  // Valids and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= out_next;
      skid_valid <= skid_next;
      in_ready   <= ~skid_next;
    end
  end

  // Output register, from the skid register first
  mce_clock_gate u_out_gate (
      .clk        (clk),
      .enable     (out_free & (skid_valid | take)),
      .test_enable(test_enable),
      .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_payload <= skid_valid ? skid_payload : in_payload;
  end

  // Skid register
  mce_clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (take & ~out_free),
      .test_enable(test_enable),
      .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_payload <= in_payload;
  end

endmodule
