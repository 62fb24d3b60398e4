// Load-result queue
//
// A last load completion reserves a place before it goes to the combiner, so
// the result that comes back on res always finds one. The link inputs go
// straight into the places, each behind its own clock gate, and results leave
// in the order in which they arrived. Both pointers are one-hot, and the head
// is read through an AND-OR select that gives zero unless the head is taken.
module mce_slice_result_queue #(
    parameter int DEPTH = 12
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_enable,

    input  logic                       reserve,
    input  logic                       res_valid,
    input  logic [4:0]                 res_entry,
    input  logic [1:0]                 res_status,
    input  logic [255:0]               res_data,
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
  localparam int WIDTH = 5 + 2 + 256;

  logic [WIDTH-1:0] places[DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0] held;
  logic [COUNT_BITS-1:0] used;

  // Places
  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic place_clk;
    logic [WIDTH-1:0] place;

    mce_clock_gate u_gate (
        .clk        (clk),
        .enable     (res_valid & write_select[i]),
        .test_enable(test_enable),
        .gated_clk  (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place <= {res_entry, res_status, res_data};
    end

    assign places[i] = place;
  end

  // Counts after this edge, without and with a pop, which arrives late
  logic [COUNT_BITS-1:0] held_kept;
  logic [COUNT_BITS-1:0] held_popped;
  logic [COUNT_BITS-1:0] used_kept;
  logic [COUNT_BITS-1:0] used_popped;

  assign held_kept = held + COUNT_BITS'(res_valid);
  assign held_popped = held_kept - COUNT_BITS'(1);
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
      if (res_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      held <= pop ? held_popped : held_kept;
      used <= pop ? used_popped : used_kept;
    end
  end

  // Free places after this edge, without and with the head leaving
  assign places_kept = COUNT_BITS'(DEPTH) - used - COUNT_BITS'(reserve);
  assign places_taken = places_kept + COUNT_BITS'(take);

  // Head
  logic [WIDTH-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | places[i] & {WIDTH{read_select[i] & take}};
    end
  end

  assign head_valid = held != '0;
  assign {head_entry, head_status, head_data} = head;

endmodule
