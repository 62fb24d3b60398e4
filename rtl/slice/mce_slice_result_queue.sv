// Load-result queue
//
// A last load completion reserves a place before it goes to the combiner, so
// the result that comes back on res always finds one. A result arrives in
// BEATS beats on consecutive cycles, and each beat goes straight into its part
// of the place at the write pointer. The gates of that place open from
// registers alone while a result is awaited, and registered beat flags move
// the pointer and count the result one edge later. Results leave in the order
// in which they arrived. Both pointers are one-hot, and the head is read
// through an AND-OR select that gives zero unless the head is taken.
module mce_slice_result_queue #(
    parameter int DEPTH = 12,
    parameter int BEATS = 2
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_enable,

    input  logic                       reserve,
    input  logic                       res_valid,
    input  logic                       res_upper,
    input  logic [4:0]                 res_entry,
    input  logic [1:0]                 res_status,
    input  logic [256/BEATS-1:0]       res_data,
    input  logic                       take,
    input  logic                       pop,

    output logic                       head_valid,
    output logic [4:0]                 head_entry,
    output logic [1:0]                 head_status,
    output logic [255:0]               head_data,
    output logic [$clog2(DEPTH+1)-1:0] places_kept,
    output logic [$clog2(DEPTH+1)-1:0] places_taken
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int BEAT_WIDTH = 256 / BEATS;
  localparam int WIDTH = 5 + 2 + 256;

  logic [WIDTH-1:0] places[DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0] held;
  logic [COUNT_BITS-1:0] used;

  // Beats taken at the last edge. With one beat every beat is the last.
  logic lower_seen;
  logic last_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_seen <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      lower_seen <= res_valid & ~res_upper & (BEATS == 2);
      last_seen <= res_valid & (res_upper | (BEATS == 1));
    end
  end

  // Place that the beat in this cycle lands in
  logic [DEPTH-1:0] landing_select;
  logic [COUNT_BITS-1:0] complete;
  logic awaited;

  assign landing_select = last_seen ? {write_select[DEPTH-2:0], write_select[DEPTH-1]} : write_select;
  assign complete = held + COUNT_BITS'(last_seen);
  assign awaited = used != complete;

  // Places. The lower part holds entry, status and the first beat, and opens
  // while a result is awaited and the last beat was not a lower one. The
  // upper part opens in the cycle after a lower beat, which always carries
  // the upper beat.
  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic lower_clk;
    logic [5+2+BEAT_WIDTH-1:0] lower;

    mce_clock_gate u_gate (
        .clk        (clk),
        .enable     (awaited & ~lower_seen & landing_select[i]),
        .test_enable(test_enable),
        .gated_clk  (lower_clk)
    );

    always_ff @(posedge lower_clk) begin
      lower <= {res_entry, res_status, res_data};
    end

    if (BEATS == 2) begin : g_upper
      logic upper_clk;
      logic [BEAT_WIDTH-1:0] upper;

      mce_clock_gate u_upper_gate (
          .clk        (clk),
          .enable     (lower_seen & landing_select[i]),
          .test_enable(test_enable),
          .gated_clk  (upper_clk)
      );

      always_ff @(posedge upper_clk) begin
        upper <= res_data;
      end

      assign places[i] = {lower[5+2+BEAT_WIDTH-1:BEAT_WIDTH], upper, lower[BEAT_WIDTH-1:0]};
    end else begin : g_whole
      assign places[i] = lower;
    end
  end

  // Counts after this edge, without and with a pop, which arrives late
  logic [COUNT_BITS-1:0] held_popped;
  logic [COUNT_BITS-1:0] used_kept;
  logic [COUNT_BITS-1:0] used_popped;

  assign held_popped = complete - COUNT_BITS'(1);
  assign used_kept = used + COUNT_BITS'(reserve);
  assign used_popped = used_kept - COUNT_BITS'(1);

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      held <= '0;
      used <= '0;
    end else begin
      write_select <= landing_select;
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      held <= pop ? held_popped : complete;
      used <= pop ? used_popped : used_kept;
    end
  end

  // Free places after this edge, without and with the head leaving
  assign places_kept = COUNT_BITS'(DEPTH) - used - COUNT_BITS'(reserve);
  assign places_taken = places_kept + COUNT_BITS'(take);

  // Head. A result whose last beat landed at the last edge is already whole.
  logic [WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | places[i] & {WIDTH{read_select[i] & take}};
    end
  end

  assign head_valid = complete != '0;
  assign {head_entry, head_status, head_data} = head;

endmodule
