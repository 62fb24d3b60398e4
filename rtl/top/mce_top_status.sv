// Clk ends of the combiner status handshakes. The status word is captured again as soon as
// the APB side has taken the previous sample, and each clear request becomes one
// stat_clear pulse.
module mce_top_status (
    input  logic        clk,
    input  logic        handshake_rst_n,
    input  logic [31:0] stat_word,
    output logic [31:0] stat_hold,
    output logic        stat_toggle,
    input  logic        stat_ack,
    input  logic        clear_toggle,
    input  logic [ 3:0] clear_slices,
    output logic        clear_ack,
    output logic [ 3:0] stat_clear
);

  logic stat_ack_sync;
  logic clear_sync;
  logic sample;

  mce_sync #(
      .WIDTH(2)
  ) u_sync (
      .clk     (clk),
      .async_in({stat_ack, clear_toggle}),
      .sync_out({stat_ack_sync, clear_sync})
  );

  // Status samples
  assign sample = handshake_rst_n & (stat_ack_sync == stat_toggle);

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      stat_toggle <= 1'b0;
    end else if (sample) begin
      stat_toggle <= ~stat_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (sample) begin
      stat_hold <= stat_word;
    end
  end

  // Clear pulses
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      clear_ack  <= 1'b0;
      stat_clear <= '0;
    end else begin
      clear_ack  <= clear_sync;
      stat_clear <= (clear_sync != clear_ack) ? clear_slices : 4'b0000;
    end
  end

endmodule
