// Top register stage on one slice's combiner link, both directions. Of the merged
// status only bit 0 is carried, since bit 1 is always 0 on this link.
module mce_top_link #(
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             cmb_valid,
    input  logic             cmb_upper,
    input  logic [      4:0] cmb_entry,
    input  logic             cmb_first,
    input  logic             cmb_last,
    input  logic             cmb_error,
    input  logic [WIDTH-1:0] cmb_data,
    output logic             cmb_credit,
    output logic             ld_valid,
    output logic             ld_upper,
    output logic [      4:0] ld_entry,
    output logic             ld_first,
    output logic             ld_last,
    output logic             ld_error,
    output logic [WIDTH-1:0] ld_data,
    input  logic             ld_credit
);

  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid   <= 1'b0;
      cmb_credit <= 1'b0;
    end else begin
      ld_valid   <= cmb_valid;
      cmb_credit <= ld_credit;
    end
  end

  // Payload loads only with a valid beat
  mce_clock_gate u_gate (
      .clk        (clk),
      .enable     (cmb_valid),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    ld_upper  <= cmb_upper;
    ld_entry  <= cmb_entry;
    ld_first  <= cmb_first;
    ld_last   <= cmb_last;
    ld_error  <= cmb_error;
    ld_data   <= cmb_data;
  end

endmodule
