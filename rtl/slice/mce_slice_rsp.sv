// Requester completion arbitration and output register
//
// Store completions go first: one from the count loop goes straight into the
// output register when nothing is queued before it, and otherwise waits in a
// small store queue. Load results and refusals take turns in the cycles that
// stores leave free. What to send next is chosen from flops alone, and
// rsp_ready only decides whether it moves at this edge.
module mce_slice_rsp
  import mce_pkg::*;
#(
    parameter int STORE_DEPTH = 4,
    parameter int REFUSAL_DEPTH = 8,
    parameter int WAIT_LIMIT = 8,
    parameter int HOLD_LIMIT = 10
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             test_enable,

    // Store completions from the count loop
    input  logic                             store_valid,
    input  logic [4:0]                       store_entry,
    input  logic                             store_error,
    output logic [$clog2(STORE_DEPTH+1)-1:0] store_places,

    // Refusals from the request unit
    input  logic                             refusal_valid,
    input  logic [4:0]                       refusal_entry,
    output logic                             refusal_pop,

    // Head of the load-result queue
    input  logic                             result_valid,
    input  logic [4:0]                       result_entry,
    input  logic [1:0]                       result_status,
    input  logic [255:0]                     result_data,
    output logic                             result_take,
    output logic                             result_pop,

    // Header lookup in the tracking table
    output logic [4:0]                       lookup_entry,
    input  logic                             lookup_store,
    input  logic [5:0]                       lookup_port,
    input  logic [7:0]                       lookup_tag,

    output logic                             advance,
    output logic                             starved,
    output logic                             held_back,
    output logic                             free_valid,
    output logic [4:0]                       free_entry,

    output logic                             rsp_valid,
    input  logic                             rsp_ready,
    output logic [73:0]                      rsp_hdr,
    output logic [255:0]                     rsp_data
);

  localparam int STORE_BITS = $clog2(STORE_DEPTH + 1);
  localparam int WAIT_BITS = $clog2(HOLD_LIMIT + 1);

  logic out_valid;

  // The output register takes a new completion at this edge
  assign advance = ~out_valid | rsp_ready;

  // Store queue
  logic store_queue_push;
  logic store_queue_pop;
  logic store_queue_valid;
  logic [5:0] store_queue_head;
  logic [STORE_BITS-1:0] store_queue_count;

  mce_slice_entry_queue #(
      .WIDTH(6),
      .DEPTH(STORE_DEPTH)
  ) u_store_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (store_queue_push),
      .push_data ({store_error, store_entry}),
      .pop       (store_queue_pop),
      .head_valid(store_queue_valid),
      .head_data (store_queue_head),
      .count     (store_queue_count)
  );

  // Free store places after this edge, counted as if a store from the count
  // loop were queued and nothing left, so that rsp_ready stays out of it
  assign store_places = STORE_BITS'(STORE_DEPTH) - store_queue_count - STORE_BITS'(store_valid);

  // Refusal queue
  logic refusal_head_valid;
  logic [4:0] refusal_head;

  mce_slice_entry_queue #(
      .WIDTH(5),
      .DEPTH(REFUSAL_DEPTH)
  ) u_refusal_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (refusal_valid),
      .push_data (refusal_entry),
      .pop       (refusal_pop),
      .head_valid(refusal_head_valid),
      .head_data (refusal_head),
      .count     ()
  );

  // Turn
  logic store_turn;
  logic refusal_turn;
  logic refusal_last;
  logic send;

  assign store_turn = store_valid | store_queue_valid;
  assign refusal_turn = ~store_turn & refusal_head_valid & (~result_valid | ~refusal_last);
  assign result_take = ~store_turn & result_valid & ~refusal_turn;
  assign send = store_turn | refusal_head_valid | result_valid;

  assign store_queue_pop = store_queue_valid & advance;
  assign store_queue_push = store_valid & (store_queue_valid | ~advance);
  assign refusal_pop = refusal_turn & advance;
  assign result_pop = result_take & advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refusal_last <= 1'b0;
    end else if (refusal_pop) begin
      refusal_last <= 1'b1;
    end else if (result_pop) begin
      refusal_last <= 1'b0;
    end
  end

  // Completion to send
  logic [4:0] send_entry;
  logic [1:0] send_status;

  always_comb begin
    if (store_queue_valid) begin
      send_entry = store_queue_head[4:0];
      send_status = {1'b0, store_queue_head[5]};
    end else if (store_valid) begin
      send_entry = store_entry;
      send_status = {1'b0, store_error};
    end else if (refusal_turn) begin
      send_entry = refusal_head;
      send_status = STATUS_REFUSED;
    end else begin
      send_entry = result_entry;
      send_status = result_status;
    end
  end

  assign lookup_entry = send_entry;

  // Output register. The result data reads as zero unless the result is
  // taken, which gives the zero data of stores and refusals.
  logic out_store;
  logic [5:0] out_port;
  logic [7:0] out_tag;
  logic [1:0] out_status;
  logic [4:0] out_entry;
  logic [255:0] out_data;

  // The output register's gates open whenever a completion waits to be sent,
  // and rsp_ready only selects between the new completion and the one held.
  // Gated by send & advance, the enable came from rsp_ready in the same cycle
  // and missed setup at SS by 59 ps (rsp_ready to the response output gates'
  // enables, -0.059 ns), because a gate is clocked well ahead of its
  // registers. Nine gates of at most 32 registers each keep a gate's clock
  // close to that of its registers.
  localparam int OUT_GATES = 8;
  localparam int OUT_CHUNK = 256 / OUT_GATES;
  logic [OUT_GATES:0] out_clk;

  for (genvar g = 0; g <= OUT_GATES; g++) begin : g_out
    mce_clock_gate u_out_gate (
        .clk        (clk),
        .enable     (send),
        .test_enable(test_enable),
        .gated_clk  (out_clk[g])
    );
  end

  for (genvar g = 0; g < OUT_GATES; g++) begin : g_out_data
    always_ff @(posedge out_clk[g]) begin
      if (advance) begin
        out_data[OUT_CHUNK*g+:OUT_CHUNK] <= result_data[OUT_CHUNK*g+:OUT_CHUNK];
      end
    end
  end

  always_ff @(posedge out_clk[OUT_GATES]) begin
    if (advance) begin
      out_store <= lookup_store;
      out_port <= lookup_port;
      out_tag <= lookup_tag;
      out_status <= send_status;
      out_entry <= send_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      out_valid <= send | ~advance;
      free_valid <= out_valid & rsp_ready;
    end
  end

  // The entry is freed one edge after its completion left
  always_ff @(posedge clk) begin
    free_entry <= out_entry;
  end

  // Requester completion
  header_t header;

  always_comb begin
    header = '0;
    header.cls = {1'b1, out_store};
    header.port = out_port;
    header.tag = out_tag;
    header.status = out_status;
  end

  assign rsp_valid = out_valid;
  assign rsp_hdr = header;
  assign rsp_data = out_data;

  // Load-side wait. Once a load result or refusal has waited WAIT_LIMIT
  // cycles, the ingress skips a cycle now and then, which leaves a turn on
  // rsp free without holding back any store already accepted. Skipped cycles
  // alone can miss the turn when rsp_ready drops now and then, so after
  // HOLD_LIMIT cycles the ingress stays closed until the load side has sent.
  logic load_waiting;
  logic load_sent;
  logic [WAIT_BITS-1:0] wait_count;

  assign load_waiting = result_valid | refusal_head_valid;
  assign load_sent = refusal_pop | result_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (load_sent | ~load_waiting) begin
      wait_count <= '0;
    end else if (wait_count != WAIT_BITS'(HOLD_LIMIT)) begin
      wait_count <= wait_count + WAIT_BITS'(1);
    end
  end

  assign starved = wait_count >= WAIT_BITS'(WAIT_LIMIT);
  assign held_back = wait_count == WAIT_BITS'(HOLD_LIMIT);

endmodule
