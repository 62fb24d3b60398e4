// Input buffer of one slice in the combiner: eight places, one for each credit the slice
// holds, filled from the ld link and taken in order. A completion is first picked, which
// sends its entry and marks down the pipeline, and one cycle later its data is read and
// the place released, which returns the credit. A pulse that finds every place in use is
// dropped and reported as an overrun.
module mce_combiner_buffer (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         test_enable,
    input  logic         load_valid,
    input  logic [4:0]   load_entry,
    input  logic         load_first,
    input  logic         load_last,
    input  logic [1:0]   load_status,
    input  logic [255:0] load_data,
    output logic         credit,
    output logic         overrun,
    output logic         pending,
    output logic [2:0]   head_place,
    output logic [4:0]   head_entry,
    output logic         head_first,
    output logic         head_last,
    output logic [1:0]   head_status,
    input  logic         pick,
    input  logic [2:0]   read_place,
    output logic [255:0] read_data,
    input  logic         release_place
);

  localparam int PLACES = mce_pkg::CREDITS;

  logic [2:0] write_place;
  logic [2:0] pick_place;
  logic [3:0] used;
  logic [3:0] waiting;
  logic       full;
  logic       write;

  assign full = used == 4'(PLACES);
  assign write = load_valid & ~full;
  assign overrun = load_valid & full;

  // Places, each behind its own clock gate
  logic [4:0]   place_entry [PLACES];
  logic         place_first [PLACES];
  logic         place_last  [PLACES];
  logic [1:0]   place_status[PLACES];
  logic [255:0] place_data  [PLACES];

  for (genvar place = 0; place < PLACES; place++) begin : g_place
    logic         place_clk;
    logic [4:0]   entry;
    logic         first;
    logic         last;
    logic [1:0]   status;
    logic [255:0] data;

    mce_clock_gate u_gate (
        .clk        (clk),
        .enable     (write & (write_place == 3'(place))),
        .test_enable(test_enable),
        .gated_clk  (place_clk)
    );

    always_ff @(posedge place_clk) begin
      entry <= load_entry;
      first <= load_first;
      last <= load_last;
      status <= load_status;
      data <= load_data;
    end

    assign place_entry[place] = entry;
    assign place_first[place] = first;
    assign place_last[place] = last;
    assign place_status[place] = status;
    assign place_data[place] = data;
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_place <= '0;
      pick_place <= '0;
      used <= '0;
      waiting <= '0;
      credit <= 1'b0;
    end else begin
      if (write) begin
        write_place <= write_place + 3'd1;
      end
      if (pick) begin
        pick_place <= pick_place + 3'd1;
      end
      used <= used + {3'd0, write} - {3'd0, release_place};
      waiting <= waiting + {3'd0, write} - {3'd0, pick};
      credit <= release_place;
    end
  end

  assign pending = waiting != 4'd0;

  // Head of the buffer for the pick, and the data of the place being read
  assign head_place = pick_place;
  assign head_entry = place_entry[pick_place];
  assign head_first = place_first[pick_place];
  assign head_last = place_last[pick_place];
  assign head_status = place_status[pick_place];
  assign read_data = place_data[read_place];

endmodule
