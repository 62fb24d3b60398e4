// Tracking entry allocation
//
// An entry is busy from the request's acceptance until its requester
// completion has left. The lowest free entry is offered to the request unit
// one cycle ahead. Every accepted request also holds a place in the refusal
// queue until its open shows that it was not refused, so the refusal queue
// can stay small and never overflows.
module mce_slice_alloc
  import mce_pkg::*;
#(
    parameter int REFUSAL_DEPTH = 8
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       alloc_take,
    input  logic       open_valid,
    input  logic       open_refused,
    input  logic       refusal_pop,
    input  logic       free_valid,
    input  logic [4:0] free_entry,

    output logic       alloc_avail,
    output logic [4:0] alloc_entry,
    output logic       alloc_spare,
    output logic [5:0] live_count
);

  localparam int PLACE_BITS = $clog2(REFUSAL_DEPTH + 2);

  function automatic logic [4:0] lowest(input logic [ENTRIES-1:0] set);
    lowest = 5'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (set[i]) begin
        lowest = 5'(i);
      end
    end
  endfunction

  logic [ENTRIES-1:0] busy;
  logic [PLACE_BITS-1:0] refusal_held;
  logic refusal_left;

  // A refusal place is returned one edge after it left, to keep rsp_ready
  // out of the allocation logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refusal_left <= 1'b0;
    end else begin
      refusal_left <= refusal_pop;
    end
  end

  // Free entries after this edge, with and without a take
  logic [ENTRIES-1:0] offered;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] idle_kept;
  logic [ENTRIES-1:0] idle_taken;

  assign offered = ENTRIES'(1) << alloc_entry;
  assign released = free_valid ? ENTRIES'(1) << free_entry : '0;
  assign idle_kept = ~busy | released;
  assign idle_taken = idle_kept & ~offered;

  // Counts after this edge, with and without a take
  logic [5:0] live_kept;
  logic [5:0] live_taken;
  logic [PLACE_BITS-1:0] refusal_kept;
  logic [PLACE_BITS-1:0] refusal_taken;
  logic opened_plain;

  assign live_kept = live_count - 6'(free_valid);
  assign live_taken = live_kept + 6'd1;
  assign opened_plain = open_valid & ~open_refused;
  assign refusal_kept = refusal_held - PLACE_BITS'(opened_plain) - PLACE_BITS'(refusal_left);
  assign refusal_taken = refusal_kept + PLACE_BITS'(1);

  logic avail_kept;
  logic avail_taken;
  logic spare_kept;
  logic spare_taken;

  assign avail_kept = (live_kept < 6'(ENTRIES)) & (refusal_kept < PLACE_BITS'(REFUSAL_DEPTH));
  assign avail_taken = (live_taken < 6'(ENTRIES)) & (refusal_taken < PLACE_BITS'(REFUSAL_DEPTH));
  assign spare_kept = (live_kept < 6'(ENTRIES - 1)) & (refusal_kept < PLACE_BITS'(REFUSAL_DEPTH - 1));
  assign spare_taken = (live_taken < 6'(ENTRIES - 1)) & (refusal_taken < PLACE_BITS'(REFUSAL_DEPTH - 1));

  // The take arrives late in the cycle, so it only selects between the two outcomes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      live_count <= 6'd0;
      refusal_held <= '0;
      alloc_avail <= 1'b0;
      alloc_spare <= 1'b0;
      alloc_entry <= 5'd0;
    end else if (alloc_take) begin
      busy <= ~idle_taken;
      live_count <= live_taken;
      refusal_held <= refusal_taken;
      alloc_avail <= avail_taken;
      alloc_spare <= spare_taken;
      alloc_entry <= lowest(idle_taken);
    end else begin
      busy <= ~idle_kept;
      live_count <= live_kept;
      refusal_held <= refusal_kept;
      alloc_avail <= avail_kept;
      alloc_spare <= spare_kept;
      alloc_entry <= lowest(idle_kept);
    end
  end

endmodule
