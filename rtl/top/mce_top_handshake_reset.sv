// Reset of the clk ends of the handshakes. After either reset it is held until the APB
// ends are seen in reset, so a short core reset cannot release the clk ends while the
// APB ends still hold a command from before it.
module mce_top_handshake_reset (
    input  logic clk,
    input  logic core_rst_n,
    input  logic apb_rst_n,
    input  logic apb_end_in_reset,
    output logic handshake_rst_n
);

  logic apb_end_sync;
  logic waiting;

  mce_sync u_sync (
      .clk     (clk),
      .async_in(apb_end_in_reset),
      .sync_out(apb_end_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n || !apb_rst_n) begin
      waiting <= 1'b1;
    end else if (apb_end_sync) begin
      waiting <= 1'b0;
    end
  end

  assign handshake_rst_n = core_rst_n & apb_rst_n & ~waiting;

endmodule
