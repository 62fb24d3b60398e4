// Next value of req_ready, from the arriving request's group and the take
//
// This cone runs from the request header port to the req_ready register, so
// it is its own module: synthesis keeps it whole and maps it for depth alone,
// which puts the late group select in the last gates. The group is
// predecoded, so that each header bit drives a few decoder gates rather than a
// whole level of a mux tree.
module mce_slice_group_select (
    input  logic [127:0] multiple,
    input  logic [6:0]   group,
    input  logic         take,
    input  logic         ready_after_take,
    input  logic         ready_after_idle,
    output logic         ready_next
);

  logic [15:0] low_select;
  logic [7:0] high_select;
  logic [7:0] bank_multiple;
  logic multiple_member;

  assign low_select = 16'd1 << group[3:0];
  assign high_select = 8'd1 << group[6:4];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_multiple[b] = |(multiple[16*b+:16] & low_select);
  end

  assign multiple_member = |(bank_multiple & high_select);

  // Behind a take of more than one member the port closes
  assign ready_next = take ? ~multiple_member & ready_after_take : ready_after_idle;

endmodule
