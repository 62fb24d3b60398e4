// Top register stage on the combiner's result bus, shared by the four slices
module mce_top_result #(
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             res_valid,
    input  logic             res_upper,
    input  logic [      1:0] res_slice,
    input  logic [      4:0] res_entry,
    input  logic [      1:0] res_status,
    input  logic [WIDTH-1:0] res_data,
    output logic [      3:0] slice_valid,
    output logic             slice_upper,
    output logic [      4:0] slice_entry,
    output logic [      1:0] slice_status,
    output logic [WIDTH-1:0] slice_data
);

  logic gated_clk;

  // One valid for each slice. res_slice is the same on both beats of a
  // result, so both reach the same slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        slice_valid[k] <= res_valid & (res_slice == k[1:0]);
      end
    end
  end

  // Payload, with the beat mark, loads only with a valid beat. The mark has
  // no reset because the two rows' copies would then be equal registers on
  // the same clock, and synthesis would merge them into one that drives both
  // rows.
  mce_clock_gate u_gate (
      .clk        (clk),
      .enable     (res_valid),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    slice_upper  <= res_upper;
    slice_entry  <= res_entry;
    slice_status <= res_status;
    slice_data   <= res_data;
  end

endmodule
