// Combiner stand-in for the top unit bench: a status word with per-slice clears,
// and random credits and results.
module mce_combiner #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic         scan_in,
    output logic         scan_out,
    input  logic         ld0_valid,
    input  logic         ld0_upper,
    input  logic [  4:0] ld0_entry,
    input  logic         ld0_first,
    input  logic         ld0_last,
    input  logic [  1:0] ld0_status,
    input  logic [16*LANES-1:0] ld0_data,
    output logic         ld0_credit,
    input  logic         ld1_valid,
    input  logic         ld1_upper,
    input  logic [  4:0] ld1_entry,
    input  logic         ld1_first,
    input  logic         ld1_last,
    input  logic [  1:0] ld1_status,
    input  logic [16*LANES-1:0] ld1_data,
    output logic         ld1_credit,
    input  logic         ld2_valid,
    input  logic         ld2_upper,
    input  logic [  4:0] ld2_entry,
    input  logic         ld2_first,
    input  logic         ld2_last,
    input  logic [  1:0] ld2_status,
    input  logic [16*LANES-1:0] ld2_data,
    output logic         ld2_credit,
    input  logic         ld3_valid,
    input  logic         ld3_upper,
    input  logic [  4:0] ld3_entry,
    input  logic         ld3_first,
    input  logic         ld3_last,
    input  logic [  1:0] ld3_status,
    input  logic [16*LANES-1:0] ld3_data,
    output logic         ld3_credit,
    output logic         res_valid,
    output logic         res_upper,
    output logic [  1:0] res_slice,
    output logic [  4:0] res_entry,
    output logic [  1:0] res_status,
    output logic [16*LANES-1:0] res_data,
    output logic [ 31:0] stat_word,
    input  logic [  3:0] stat_clear
);
  import top_unit_pkg::*;

  localparam int BEATS = 16 / LANES;

  logic        retimed_rst_n;

  initial link_beats = BEATS;
  logic [31:0] clear_mask;
  logic [ 3:0] last_clear;

  assign scan_out = scan_in;

  always_ff @(posedge clk) retimed_rst_n <= rst_n;

  always_comb begin
    for (int b = 0; b < 32; b++) clear_mask[b] = stat_clear[b%4];
  end

  // Status word: a flag set in the same cycle as its clear stays set
  always @(posedge clk) begin
    if (!retimed_rst_n) begin
      stat_word <= '0;
      last_clear <= '0;
    end else begin
      stat_word <= (stat_word & ~clear_mask) | stat_set;
      if (stat_set != 0) last_set_time = $time;
      stat_set = '0;
      last_clear <= stat_clear;
      if ((stat_clear & last_clear) != 0) fail("stat_clear held for two cycles");
      for (int k = 0; k < 4; k++) begin
        if (stat_clear[k]) begin
          clear_pulses[k]++;
          last_clear_time[k] = $time;
        end
      end
    end
  end

  // Random credits, and results in BEATS beats on consecutive cycles with the
  // same slice, entry and status
  always_ff @(posedge clk) begin
    if (!retimed_rst_n) begin
      ld0_credit <= 1'b0;
      ld1_credit <= 1'b0;
      ld2_credit <= 1'b0;
      ld3_credit <= 1'b0;
      res_valid  <= 1'b0;
      res_upper  <= 1'b0;
      res_slice  <= '0;
      res_entry  <= '0;
      res_status <= '0;
      res_data   <= '0;
    end else begin
      ld0_credit <= traffic & 1'($urandom);
      ld1_credit <= traffic & 1'($urandom);
      ld2_credit <= traffic & 1'($urandom);
      ld3_credit <= traffic & 1'($urandom);
      for (int w = 0; w < LANES / 2; w++) res_data[32*w+:32] <= $urandom;
      if (BEATS == 2 && res_valid && !res_upper) begin
        res_upper  <= 1'b1;
      end else begin
        res_valid  <= traffic & 1'($urandom);
        res_upper  <= 1'b0;
        res_slice  <= 2'($urandom);
        res_entry  <= 5'($urandom);
        res_status <= 2'($urandom);
      end
    end
  end

endmodule
