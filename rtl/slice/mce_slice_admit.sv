// Request admission: group count copies, replica horizon and req_ready
//
// A request is accepted only if its first replica reaches the egress register
// by edge 4, even when egress stalls at the edge before acceptance, which the
// req_ready register cannot see yet. The horizon is the number of edges until
// the last replica already owed has left with rep_ready high. It drops by one
// an edge, a stall puts the edge back, and a request of N members raises it to
// at least 3 + N. A one-bit select on the arriving group closes req_ready right
// behind a request of more than one member.
module mce_slice_admit
  import mce_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_enable,

    // Request port
    input  logic       req_valid,
    input  logic [6:0] req_group,
    output logic       req_ready,
    output logic       take,

    // Request accepted at the last edge
    input  logic       s0_valid,
    input  logic [6:0] s0_group,
    input  logic [1:0] s0_cls,
    output logic [3:0] s0_count,
    output logic       s0_refused,

    // Egress held at the last edge
    input  logic       stall,

    // Resources for the next request
    input  logic       alloc_avail,
    input  logic       alloc_spare,
    input  logic       slot_avail,
    input  logic       slot_spare,
    input  logic       hold,

    // Count copy write, with the group table word
    input  logic       count_write,
    input  logic [6:0] count_index,
    input  logic [3:0] count_value
);

  // Count copies
  logic count_clk;
  logic [3:0] count_copy[GROUPS];
  logic [GROUPS-1:0] multiple;

  mce_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (count_write | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (count_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_count
    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_copy[g] <= 4'd0;
      end else if (count_write && count_index == 7'(g)) begin
        count_copy[g] <= count_value;
      end
    end

    // Two to eight members
    assign multiple[g] = count_copy[g][3] ? count_copy[g][2:0] == 3'd0 : count_copy[g][2:1] != 2'd0;
  end

  // Incoming request
  assign take = req_valid & req_ready;

  // Request accepted at the last edge
  logic [3:0] s0_replicas;

  assign s0_count = count_copy[s0_group];
  assign s0_refused = s0_cls[1] | s0_count == 4'd0 | s0_count > 4'd8;
  assign s0_replicas = s0_valid && !s0_refused ? s0_count : 4'd0;

  // Replica horizon
  logic [3:0] horizon;
  logic [3:0] decayed;
  logic [3:0] horizon_now;

  always_comb begin
    decayed = horizon + {3'd0, stall} - {3'd0, horizon != 4'd0};
    horizon_now = decayed;
    if (s0_replicas != 4'd0) begin
      horizon_now = (decayed > 4'd3 ? decayed : 4'd3) + s0_replicas;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      horizon <= 4'd0;
    end else begin
      horizon <= horizon_now;
    end
  end

  // Ready for the next edge, assuming egress stalls at this one. Behind a
  // take of one member the next first replica is one edge later, so the
  // horizon must then be one lower, and behind a take of more members the
  // port closes. The header arrives late in the cycle, so reset is folded
  // into the other terms.
  logic ready_after_take;
  logic ready_after_idle;
  logic ready_next;

  assign ready_after_take = rst_n & ~hold & horizon_now <= 4'd4 & alloc_spare & slot_spare;
  assign ready_after_idle = rst_n & ~hold & horizon_now <= 4'd5 & alloc_avail & slot_avail;

  mce_slice_group_select u_group_select (
      .multiple        (multiple),
      .group           (req_group),
      .take            (take),
      .ready_after_take(ready_after_take),
      .ready_after_idle(ready_after_idle),
      .ready_next      (ready_next)
  );

  always_ff @(posedge clk) begin
    req_ready <= ready_next;
  end

endmodule
