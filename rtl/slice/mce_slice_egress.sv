// Replica egress register with a one-replica skid
//
// rep_ready reaches only these registers and their valid bits. The emitter
// sees the skid's state from a register, so it may push one replica after
// egress has stopped, and the skid takes it. A stall is reported one cycle
// late, for the admission horizon.
module mce_slice_egress
  import mce_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         push,
    input  logic [73:0]  push_hdr,
    input  logic [255:0] push_data,
    output logic         full,
    output logic         stall,

    output logic         rep_valid,
    input  logic         rep_ready,
    output logic [73:0]  rep_hdr,
    output logic [255:0] rep_data
);

  logic out_load;
  logic out_clk;
  logic skid_clk;
  logic skid_valid;
  logic [73:0] skid_hdr;
  logic [255:0] skid_data;

  assign out_load = ~rep_valid | rep_ready;
  assign full = skid_valid;

  mce_clock_gate u_out_gate (
      .clk        (clk),
      .enable     (out_load & (skid_valid | push)),
      .test_enable(test_enable),
      .gated_clk  (out_clk)
  );

  // The skid takes every push, and skid_valid alone says whether it holds a
  // replica, so rep_ready stays off this gate's enable. A push never comes
  // while the skid is full.
  mce_clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (push),
      .test_enable(test_enable),
      .gated_clk  (skid_clk)
  );

  // Output register
  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      rep_hdr <= skid_hdr;
      rep_data <= skid_data;
    end else begin
      rep_hdr <= push_hdr;
      rep_data <= push_data;
    end
  end

  // Skid register
  always_ff @(posedge skid_clk) begin
    skid_hdr <= push_hdr;
    skid_data <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      rep_valid <= out_load ? skid_valid | push : 1'b1;
      skid_valid <= ~out_load & (skid_valid | push);
    end
  end

  // Stall seen at the last edge
  logic ready_seen;
  logic valid_seen;

  always_ff @(posedge clk) begin
    ready_seen <= rep_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
    end else begin
      valid_seen <= rep_valid;
    end
  end

  assign stall = valid_seen & ~ready_seen;

endmodule
