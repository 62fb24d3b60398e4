// Tracking table and member completion count loop
//
// Each of the 32 entries holds its request's class, port and tag, the mask of
// member slots still awaited, a flag for the first counted completion and a
// sticky error bit. The completion in the ingress register is checked against
// every entry in parallel, and each entry updates its own flops from its own
// state, so two completions for one entry can arrive on consecutive cycles.
// The completion that clears the last awaited slot is the last one. The
// classified completion leaves one edge later in registers, and its
// classification also goes straight to the combiner link.
module mce_slice_count
  import mce_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_enable,
    input  logic [1:0] slice_id,

    // Completion in the ingress register
    input  logic       cpl_valid,
    input  logic [1:0] cpl_cls,
    input  logic [7:0] cpl_tag,
    input  logic [1:0] cpl_status,
    input  logic [1:0] cpl_slice,

    // Entry open and free
    input  logic       open_valid,
    input  logic [4:0] open_entry,
    input  logic [1:0] open_cls,
    input  logic [5:0] open_port,
    input  logic [7:0] open_tag,
    input  logic [3:0] open_count,
    input  logic       open_refused,
    input  logic       free_valid,
    input  logic [4:0] free_entry,

    // Classified completion
    output logic       counted_load,
    output logic       counted_store_last,
    output logic [4:0] counted_entry,
    output logic       counted_first,
    output logic       counted_last,
    output logic       counted_error,
    output logic       stray,
    output logic       member_error,

    // Classification ahead of its registers, for the combiner link
    output logic       classify_load,
    output logic [4:0] classify_entry,
    output logic       classify_first,
    output logic       classify_last,
    output logic       classify_error,

    // Header lookup for requester completions
    input  logic [4:0] lookup_entry,
    output logic       lookup_store,
    output logic [5:0] lookup_port,
    output logic [7:0] lookup_tag
);

  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] store;
  logic [5:0] port[ENTRIES];
  logic [7:0] tag[ENTRIES];
  logic [MAX_MEMBERS-1:0] awaited[ENTRIES];
  logic [ENTRIES-1:0] started;
  logic [ENTRIES-1:0] error;

  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] first;
  logic [ENTRIES-1:0] last;

  // Completion decode
  logic [4:0] cpl_entry;
  logic [2:0] cpl_slot;
  logic [ENTRIES-1:0] entry_select;
  logic [MAX_MEMBERS-1:0] slot_select;
  logic header_ok;
  logic cpl_error;

  assign cpl_entry = cpl_tag[7:3];
  assign cpl_slot = cpl_tag[2:0];
  assign entry_select = ENTRIES'(1) << cpl_entry;
  assign slot_select = MAX_MEMBERS'(1) << cpl_slot;
  assign header_ok = cpl_valid & cpl_cls[1] & (cpl_slice == slice_id);
  assign cpl_error = |cpl_status;

  // Slots awaited at open
  logic [MAX_MEMBERS-1:0] open_mask;

  always_comb begin
    for (int slot = 0; slot < MAX_MEMBERS; slot++) begin
      open_mask[slot] = open_count > 4'(slot);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic opening;
    logic closing;
    logic entry_clk;
    logic entry_store;
    logic [5:0] entry_port;
    logic [7:0] entry_tag;

    assign opening = open_valid & (open_entry == 5'(i));
    assign closing = free_valid & (free_entry == 5'(i));

    // Request fields, written once at open
    mce_clock_gate u_gate (
        .clk        (clk),
        .enable     (opening),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_store <= open_cls[0];
      entry_port <= open_port;
      entry_tag <= open_tag;
    end

    assign store[i] = entry_store;
    assign port[i] = entry_port;
    assign tag[i] = entry_tag;

    // Match
    assign hit[i] = header_ok & entry_select[i] & live[i] & (cpl_cls[0] == store[i]) & |(awaited[i] & slot_select);
    assign first[i] = ~started[i];
    assign last[i] = (awaited[i] & ~slot_select) == '0;

    // Count
    always_ff @(posedge clk) begin
      if (opening) begin
        awaited[i] <= open_refused ? '0 : open_mask;
        started[i] <= 1'b0;
        error[i] <= 1'b0;
      end else if (hit[i]) begin
        awaited[i] <= awaited[i] & ~slot_select;
        started[i] <= 1'b1;
        error[i] <= error[i] | cpl_error;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[i] <= 1'b0;
      end else if (opening) begin
        live[i] <= 1'b1;
      end else if (closing) begin
        live[i] <= 1'b0;
      end
    end
  end

  // Classified completion
  logic any_hit;
  logic hit_first;
  logic hit_last;
  logic hit_error;

  assign any_hit = |hit;
  assign hit_first = |(hit & first);
  assign hit_last = |(hit & last);
  assign hit_error = |(hit & error);

  assign classify_load = any_hit & ~cpl_cls[0];
  assign classify_entry = cpl_entry;
  assign classify_first = hit_first;
  assign classify_last = hit_last;
  assign classify_error = hit_error | cpl_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_load <= 1'b0;
      counted_store_last <= 1'b0;
      stray <= 1'b0;
      member_error <= 1'b0;
    end else begin
      counted_load <= classify_load;
      counted_store_last <= any_hit & cpl_cls[0] & hit_last;
      stray <= cpl_valid & ~any_hit;
      member_error <= any_hit & cpl_error;
    end
  end

  always_ff @(posedge clk) begin
    counted_entry <= classify_entry;
    counted_first <= classify_first;
    counted_last <= classify_last;
    counted_error <= classify_error;
  end

  // Header lookup
  assign lookup_store = store[lookup_entry];
  assign lookup_port = port[lookup_entry];
  assign lookup_tag = tag[lookup_entry];

endmodule
