// Input buffer of one slice in the combiner: eight places, one for each credit, filled
// from the ld link and taken in order. The free place at the write pointer loads the link
// at every edge, and the registered beat tells one edge later whether it took a completion,
// so no clock-gate enable depends on an input port. Reading the last half of a picked
// completion releases its place and returns the credit.
module mce_combiner_buffer #(
    parameter int LANES = 8
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                test_enable,
    input  logic                load_valid,
    input  logic                load_upper,
    input  logic [4:0]          load_entry,
    input  logic                load_first,
    input  logic                load_last,
    input  logic [1:0]          load_status,
    input  logic [16*LANES-1:0] load_data,
    output logic                credit,
    output logic                overrun,
    output logic                pending,
    output logic [2:0]          head_place,
    output logic [4:0]          head_entry,
    output logic                head_first,
    output logic                head_last,
    output logic [1:0]          head_status,
    input  logic                pick,
    input  logic [2:0]          read_place,
    input  logic                read_half,
    output logic [16*LANES-1:0] read_data,
    input  logic                release_place
);

  localparam int PLACES = mce_pkg::CREDITS;
  localparam int HALVES = 16 / LANES;
  localparam int WIDTH = 16 * LANES;

  // Link beat of the last edge. It needs no reset, since the landing state below is
  // reset and masks it.
  logic beat_valid;
  logic beat_upper;
  logic landing_was_open;
  logic landing_was_full;

  always_ff @(posedge clk) begin
    beat_valid <= load_valid;
    beat_upper <= load_upper;
  end

  // A lower beat (the only beat with 16 lanes) that landed in an open place starts a
  // completion, and one that met a full buffer is dropped
  logic [2:0] write_place;
  logic [2:0] pick_place;
  logic [3:0] used;
  logic [3:0] waiting;
  logic       lower_beat;
  logic       taken;
  logic       upper_due;
  logic [3:0] occupied;
  logic [2:0] landing_place;
  logic       full;
  logic       landing_open;

  assign lower_beat = beat_valid & ((HALVES == 1) | ~beat_upper);
  assign taken = lower_beat & landing_was_open;
  assign overrun = lower_beat & landing_was_full;
  assign upper_due = (HALVES == 2) & taken;
  assign occupied = used + {3'd0, taken};
  assign landing_place = write_place + {2'd0, taken};
  assign full = occupied == 4'(PLACES);
  assign landing_open = ~upper_due & ~full;

  // Places, each half behind its own clock gate; the lower half holds the entry and marks
  logic [4:0]       place_entry [PLACES];
  logic             place_first [PLACES];
  logic             place_last  [PLACES];
  logic [1:0]       place_status[PLACES];
  logic [WIDTH-1:0] place_data  [PLACES][HALVES];

  for (genvar place = 0; place < PLACES; place++) begin : g_place
    logic             lower_clk;
    logic [4:0]       entry;
    logic             first;
    logic             last;
    logic [1:0]       status;
    logic [WIDTH-1:0] lower;

    mce_clock_gate u_gate (
        .clk        (clk),
        .enable     (landing_open & (landing_place == 3'(place))),
        .test_enable(test_enable),
        .gated_clk  (lower_clk)
    );

    always_ff @(posedge lower_clk) begin
      entry <= load_entry;
      first <= load_first;
      last <= load_last;
      status <= load_status;
      lower <= load_data;
    end

    assign place_entry[place] = entry;
    assign place_first[place] = first;
    assign place_last[place] = last;
    assign place_status[place] = status;
    assign place_data[place][0] = lower;

    if (HALVES == 2) begin : g_upper
      logic             upper_clk;
      logic [WIDTH-1:0] upper;

      mce_clock_gate u_upper_gate (
          .clk        (clk),
          .enable     (upper_due & (write_place == 3'(place))),
          .test_enable(test_enable),
          .gated_clk  (upper_clk)
      );

      always_ff @(posedge upper_clk) begin
        upper <= load_data;
      end

      assign place_data[place][HALVES-1] = upper;
    end
  end

  // Pointers and counts. The write pointer moves past a completion at the edge after its
  // lower beat, which with two beats is the edge of its upper beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_place <= '0;
      pick_place <= '0;
      used <= '0;
      waiting <= '0;
      landing_was_open <= 1'b0;
      landing_was_full <= 1'b0;
      credit <= 1'b0;
    end else begin
      write_place <= landing_place;
      if (pick) begin
        pick_place <= pick_place + 3'd1;
      end
      used <= occupied - {3'd0, release_place};
      waiting <= waiting + {3'd0, taken} - {3'd0, pick};
      landing_was_open <= landing_open;
      landing_was_full <= ~upper_due & full;
      credit <= release_place;
    end
  end

  assign pending = (waiting != 4'd0) | taken;

  // Head of the buffer for the pick, and the half being read
  assign head_place = pick_place;
  assign head_entry = place_entry[pick_place];
  assign head_first = place_first[pick_place];
  assign head_last = place_last[pick_place];
  assign head_status = place_status[pick_place];
  assign read_data = place_data[read_place][(HALVES == 2) & read_half];

endmodule
