// Small first-in first-out queue of entry numbers and status
module mce_slice_entry_queue #(
    parameter int WIDTH = 5,
    parameter int DEPTH = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic                       push,
    input  logic [WIDTH-1:0]           push_data,
    input  logic                       pop,

    output logic                       head_valid,
    output logic [WIDTH-1:0]           head_data,
    output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] places[DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      advance = '0;
    end else begin
      advance = pointer + POINTER_BITS'(1);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (push) begin
      places[write_pointer] <= push_data;
    end
  end

  // Count after this edge, without and with a pop
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_popped;

  assign count_kept = count + COUNT_BITS'(push);
  assign count_popped = count_kept - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= pop ? count_popped : count_kept;
    end
  end

  assign head_valid = count != '0;
  assign head_data = places[read_pointer];

endmodule
