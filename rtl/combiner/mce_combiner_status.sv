// Combiner status word: sticky flags per slice, cleared per slice by stat_clear
module mce_combiner_status (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [3:0]  invalid_set,
    input  logic [3:0]  overrun_set,
    input  logic [3:0]  clear,
    output logic [31:0] status_word
);

  logic [3:0] invalid_flag;
  logic [3:0] overrun_flag;

  // A set in the same cycle as a clear wins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      invalid_flag <= '0;
      overrun_flag <= '0;
    end else begin
      invalid_flag <= invalid_set | (invalid_flag & ~clear);
      overrun_flag <= overrun_set | (overrun_flag & ~clear);
    end
  end

  // Bits 7:4 are reserved for the overflow flags of the next stepping
  assign status_word = {20'd0, overrun_flag, 4'd0, invalid_flag};

endmodule
