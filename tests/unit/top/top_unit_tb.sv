// Unit bench of the top's own logic: APB registers, table controller, the clock
// crossings, each reset alone and the link register stages, around partition stubs.
`timescale 1ns / 100fs
module top_unit_tb;
  import top_unit_pkg::*;

  localparam real CLK_HALF = 0.4715;
  localparam real CLK_PERIOD = 0.943;
  localparam real PCLK_HALF = 5.001;
  localparam real PCLK_PERIOD = 10.002;
  localparam real CROSSING_BOUND = 8 * PCLK_PERIOD + 8 * CLK_PERIOD;

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] TBL_ADDR = 12'h004;
  localparam logic [11:0] WDATA_LO = 12'h008;
  localparam logic [11:0] WDATA_HI = 12'h00C;
  localparam logic [11:0] TBL_CMD = 12'h010;
  localparam logic [11:0] TBL_STATUS = 12'h014;
  localparam logic [11:0] RDATA_LO = 12'h018;
  localparam logic [11:0] RDATA_HI = 12'h01C;
  localparam logic [11:0] CMB_STATUS = 12'h020;
  localparam logic [11:0] CMB_CLEAR = 12'h024;

  // Flags that the combiner status word can hold
  localparam logic [31:0] STAT_FLAGS = 32'h0000_0F0F;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [  6:0] scan_in = '0;
  logic [  6:0] scan_out;

  logic [  3:0] req_valid = '0;
  logic [ 73:0] req_hdr    [4];
  logic [255:0] req_data   [4];
  logic [  3:0] req_ready;
  logic [  3:0] rep_valid;
  logic [ 73:0] rep_hdr    [4];
  logic [255:0] rep_data   [4];
  logic [  3:0] rep_ready = '0;
  logic [  3:0] cpl_valid = '0;
  logic [ 73:0] cpl_hdr    [4];
  logic [255:0] cpl_data   [4];
  logic [  3:0] cpl_ready;
  logic [  3:0] rsp_valid;
  logic [ 73:0] rsp_hdr    [4];
  logic [255:0] rsp_data   [4];
  logic [  3:0] rsp_ready = '0;

  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [ 11:0] paddr = '0;
  logic [ 31:0] pwdata = '0;
  logic [ 31:0] prdata;
  logic         pready;
  logic         pslverr;

  mce_top dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .pclk       (pclk),
      .presetn    (presetn),
      .req0_valid (req_valid[0]),
      .req0_hdr   (req_hdr[0]),
      .req0_data  (req_data[0]),
      .req0_ready (req_ready[0]),
      .req1_valid (req_valid[1]),
      .req1_hdr   (req_hdr[1]),
      .req1_data  (req_data[1]),
      .req1_ready (req_ready[1]),
      .req2_valid (req_valid[2]),
      .req2_hdr   (req_hdr[2]),
      .req2_data  (req_data[2]),
      .req2_ready (req_ready[2]),
      .req3_valid (req_valid[3]),
      .req3_hdr   (req_hdr[3]),
      .req3_data  (req_data[3]),
      .req3_ready (req_ready[3]),
      .rep0_valid (rep_valid[0]),
      .rep0_hdr   (rep_hdr[0]),
      .rep0_data  (rep_data[0]),
      .rep0_ready (rep_ready[0]),
      .rep1_valid (rep_valid[1]),
      .rep1_hdr   (rep_hdr[1]),
      .rep1_data  (rep_data[1]),
      .rep1_ready (rep_ready[1]),
      .rep2_valid (rep_valid[2]),
      .rep2_hdr   (rep_hdr[2]),
      .rep2_data  (rep_data[2]),
      .rep2_ready (rep_ready[2]),
      .rep3_valid (rep_valid[3]),
      .rep3_hdr   (rep_hdr[3]),
      .rep3_data  (rep_data[3]),
      .rep3_ready (rep_ready[3]),
      .cpl0_valid (cpl_valid[0]),
      .cpl0_hdr   (cpl_hdr[0]),
      .cpl0_data  (cpl_data[0]),
      .cpl0_ready (cpl_ready[0]),
      .cpl1_valid (cpl_valid[1]),
      .cpl1_hdr   (cpl_hdr[1]),
      .cpl1_data  (cpl_data[1]),
      .cpl1_ready (cpl_ready[1]),
      .cpl2_valid (cpl_valid[2]),
      .cpl2_hdr   (cpl_hdr[2]),
      .cpl2_data  (cpl_data[2]),
      .cpl2_ready (cpl_ready[2]),
      .cpl3_valid (cpl_valid[3]),
      .cpl3_hdr   (cpl_hdr[3]),
      .cpl3_data  (cpl_data[3]),
      .cpl3_ready (cpl_ready[3]),
      .rsp0_valid (rsp_valid[0]),
      .rsp0_hdr   (rsp_hdr[0]),
      .rsp0_data  (rsp_data[0]),
      .rsp0_ready (rsp_ready[0]),
      .rsp1_valid (rsp_valid[1]),
      .rsp1_hdr   (rsp_hdr[1]),
      .rsp1_data  (rsp_data[1]),
      .rsp1_ready (rsp_ready[1]),
      .rsp2_valid (rsp_valid[2]),
      .rsp2_hdr   (rsp_hdr[2]),
      .rsp2_data  (rsp_data[2]),
      .rsp2_ready (rsp_ready[2]),
      .rsp3_valid (rsp_valid[3]),
      .rsp3_hdr   (rsp_hdr[3]),
      .rsp3_data  (rsp_data[3]),
      .rsp3_ready (rsp_ready[3]),
      .apb_psel   (psel),
      .apb_penable(penable),
      .apb_pwrite (pwrite),
      .apb_paddr  (paddr),
      .apb_pwdata (pwdata),
      .apb_prdata (prdata),
      .apb_pready (pready),
      .apb_pslverr(pslverr),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  // Clocks, with a pclk phase that drifts against clk
  real pclk_offset;

  initial begin
    #0.3;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #(pclk_offset);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Link ports through the slice stubs, which echo them one cycle later. The
  // top ties the ignored request and completion bits at the slices' pins,
  // drives the header bits that the interface fixes from constants, and
  // passes rsp1 and rsp3 through a skid stage.
  logic [  3:0] req_valid_q;
  logic [ 73:0] req_hdr_q   [4];
  logic [255:0] req_data_q  [4];
  logic [  3:0] rep_ready_q;
  logic [  3:0] cpl_valid_q;
  logic [ 73:0] cpl_hdr_q   [4];
  logic [255:0] cpl_data_q  [4];
  logic [  3:0] rsp_ready_q;
  logic         core_up_q = 1'b0;
  int           port_checks = 0;

  // What the stubs see at their pins and offer on rsp
  logic [  3:0] pin_req_valid;
  logic [ 73:0] pin_req_hdr   [4];
  logic [255:0] pin_req_data  [4];
  logic [  3:0] pin_rep_ready;
  logic [  3:0] pin_cpl_valid;
  logic [ 73:0] pin_cpl_hdr   [4];
  logic [255:0] pin_cpl_data  [4];
  logic [  3:0] pin_rsp_ready;
  logic [  3:0] slice_rsp_valid;
  logic [ 73:0] slice_rsp_hdr [4];
  logic [255:0] slice_rsp_data[4];

`define SLICE_PINS(K) \
    pin_req_valid[K] = dut.u_slice``K``.req_valid; \
    pin_req_hdr[K] = dut.u_slice``K``.req_hdr; \
    pin_req_data[K] = dut.u_slice``K``.req_data; \
    pin_rep_ready[K] = dut.u_slice``K``.rep_ready; \
    pin_cpl_valid[K] = dut.u_slice``K``.cpl_valid; \
    pin_cpl_hdr[K] = dut.u_slice``K``.cpl_hdr; \
    pin_cpl_data[K] = dut.u_slice``K``.cpl_data; \
    pin_rsp_ready[K] = dut.u_slice``K``.rsp_ready; \
    slice_rsp_valid[K] = dut.u_slice``K``.rsp_valid; \
    slice_rsp_hdr[K] = dut.u_slice``K``.rsp_hdr; \
    slice_rsp_data[K] = dut.u_slice``K``.rsp_data;

  // Skid stages of rsp1 and rsp3, as the top chapter gives them: up to two
  // completions, one a cycle while rsp ready is high, the port one cycle
  // behind the slice, and a registered ready towards the slice that is high
  // while the second place is empty. Each completion is cls[0], port, tag,
  // status and data.
  logic [272:0] stage_held    [4][$];
  logic         stage_ready   [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic         stage_ready_q [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int           stage_checks  [4] = '{0, 0, 0, 0};
  int           stage_full    [4] = '{0, 0, 0, 0};

  function automatic logic stage_slice(input int k);
    return k == 1 || k == 3;
  endfunction

  // Requester completion header at the port from the free bits
  function automatic logic [73:0] rsp_header(input logic [16:0] free);
    return {1'b1, free[16:2], 7'd0, free[1:0], 2'd0, 47'd0};
  endfunction

  function automatic logic [16:0] free_bits(input logic [73:0] h);
    return {h[72:58], h[50:49]};
  endfunction

  // One edge of a stage: the port's transfer, then the slice's
  function automatic void stage_edge(input int k, input logic up, input logic in_valid, input logic [272:0] in_payload,
                                     input logic out_ready);
    if (up !== 1'b1) begin
      stage_held[k].delete();
      stage_ready[k] = 1'b0;
      return;
    end
    if (stage_held[k].size() > 0 && out_ready) void'(stage_held[k].pop_front());
    if (in_valid && stage_ready[k]) begin
      if (stage_held[k].size() >= 2) fail($sformatf("rsp%0d stage took a completion with two held", k));
      stage_held[k].push_back(in_payload);
    end
    if (stage_held[k].size() == 2) stage_full[k]++;
    stage_ready[k] = stage_held[k].size() < 2;
  endfunction

  always @(negedge clk) begin
    `SLICE_PINS(0)
    `SLICE_PINS(1)
    `SLICE_PINS(2)
    `SLICE_PINS(3)
    for (int k = 0; k < 4; k++) begin
      // Straight to the slice, with the ignored bits tied to 0
      if (pin_req_valid[k] !== req_valid_q[k] || pin_req_hdr[k] !== {req_hdr_q[k][73:51], 4'd0, req_hdr_q[k][46:0]} ||
          pin_req_data[k] !== req_data_q[k])
        fail($sformatf("req%0d at the slice", k));
      if (pin_cpl_valid[k] !== cpl_valid_q[k] || pin_cpl_hdr[k] !== {cpl_hdr_q[k][73:58], 7'd0, cpl_hdr_q[k][50:47], 47'd0} ||
          pin_cpl_data[k] !== cpl_data_q[k])
        fail($sformatf("cpl%0d at the slice", k));
      if (pin_rep_ready[k] !== rep_ready_q[k]) fail($sformatf("rep%0d_ready at the slice", k));

      // Fixed header bits in every cycle
      if (rep_hdr[k][57:47] !== {7'd0, 2'd0, 2'(k)}) fail($sformatf("rep%0d_hdr fixed bits", k));
      if (rsp_hdr[k][73] !== 1'b1 || rsp_hdr[k][57:51] !== 7'd0 || rsp_hdr[k][48:0] !== 49'd0)
        fail($sformatf("rsp%0d_hdr fixed bits", k));

      // Replicas and request ready through the stub
      if (rep_valid[k] !== (core_up_q & req_valid_q[k])) fail($sformatf("rep%0d_valid", k));
      if (req_ready[k] !== (core_up_q & rep_ready_q[k])) fail($sformatf("req%0d_ready", k));
      if (core_up_q && req_valid_q[k]) begin
        port_checks++;
        if (rep_hdr[k] !== {req_hdr_q[k][73:58], 7'd0, 2'd0, 2'(k), req_hdr_q[k][46:0]}) fail($sformatf("rep%0d_hdr", k));
        if (rep_data[k] !== req_data_q[k]) fail($sformatf("rep%0d_data", k));
      end

      // Requester completions: straight on slices 0 and 2, through the stage on 1 and 3
      if (!stage_slice(k)) begin
        if (pin_rsp_ready[k] !== rsp_ready_q[k]) fail($sformatf("rsp%0d_ready at the slice", k));
        if (rsp_valid[k] !== (core_up_q & cpl_valid_q[k])) fail($sformatf("rsp%0d_valid", k));
        if (cpl_ready[k] !== (core_up_q & rsp_ready_q[k])) fail($sformatf("cpl%0d_ready", k));
        if (core_up_q && cpl_valid_q[k]) begin
          if (rsp_hdr[k] !== rsp_header(free_bits(cpl_hdr_q[k]))) fail($sformatf("rsp%0d_hdr", k));
          if (rsp_data[k] !== cpl_data_q[k]) fail($sformatf("rsp%0d_data", k));
        end
      end else begin
        if (pin_rsp_ready[k] !== stage_ready[k]) fail($sformatf("rsp%0d stage ready towards the slice", k));
        if (cpl_ready[k] !== (core_up_q & stage_ready_q[k])) fail($sformatf("cpl%0d_ready", k));
        if (rsp_valid[k] !== (stage_held[k].size() > 0)) fail($sformatf("rsp%0d_valid", k));
        if (stage_held[k].size() > 0) begin
          stage_checks[k]++;
          if (rsp_hdr[k] !== rsp_header(stage_held[k][0][272:256])) fail($sformatf("rsp%0d_hdr", k));
          if (rsp_data[k] !== stage_held[k][0][255:0]) fail($sformatf("rsp%0d_data", k));
        end
      end
    end
    core_up_q = dut.top_rst_n;
    for (int k = 0; k < 4; k++) begin
      req_valid[k] = traffic & 1'($urandom);
      rep_ready[k] = 1'($urandom);
      cpl_valid[k] = traffic & 1'($urandom);
      rsp_ready[k] = 1'($urandom);
      req_hdr[k] = {10'($urandom), 32'($urandom), 32'($urandom)};
      cpl_hdr[k] = {10'($urandom), 32'($urandom), 32'($urandom)};
      for (int w = 0; w < 8; w++) begin
        req_data[k][32*w+:32] = $urandom;
        cpl_data[k][32*w+:32] = $urandom;
      end
      req_valid_q[k] = req_valid[k];
      req_hdr_q[k] = req_hdr[k];
      req_data_q[k] = req_data[k];
      rep_ready_q[k] = rep_ready[k];
      cpl_valid_q[k] = cpl_valid[k];
      cpl_hdr_q[k] = cpl_hdr[k];
      cpl_data_q[k] = cpl_data[k];
      rsp_ready_q[k] = rsp_ready[k];
      if (stage_slice(k)) begin
        stage_ready_q[k] = stage_ready[k];
        stage_edge(k, dut.top_rst_n, slice_rsp_valid[k], {free_bits(slice_rsp_hdr[k]), slice_rsp_data[k]}, rsp_ready[k]);
      end
    end
  end

  // Link stages between the stubs: each output is its input one cycle earlier,
  // beat by beat, with the beat mark. Data is compared at 256 bits, zero-extended.
  typedef struct packed {
    logic         valid;
    logic         upper;
    logic [4:0]   entry;
    logic         first;
    logic         last;
    logic [1:0]   status;
    logic [255:0] data;
  } load_t;

  typedef struct packed {
    logic         valid;
    logic         upper;
    logic [1:0]   slice;
    logic [4:0]   entry;
    logic [1:0]   status;
    logic [255:0] data;
  } result_t;

  load_t   cmb_q   [4];
  logic    credit_q[4];
  result_t res_q;
  logic    stage_up_q = 1'b0;
  int      load_checks[4] = '{0, 0, 0, 0};
  int      result_checks[4] = '{0, 0, 0, 0};

  // The link carries status bit 0 alone, and the combiner's bit 1 is tied to 0
  function automatic void check_load(input int k, input load_t sent, input load_t seen, input logic credit_in,
                                     input logic credit_out, input logic up);
    if (seen.valid !== (up & sent.valid)) fail($sformatf("ld%0d_valid", k));
    if (seen.status[1] !== 1'b0) fail($sformatf("ld%0d_status[1]", k));
    if (up && sent.valid) begin
      load_checks[k]++;
      if (seen.upper !== sent.upper || seen.entry !== sent.entry || seen.first !== sent.first ||
          seen.last !== sent.last || seen.status[0] !== sent.status[0] || seen.data !== sent.data)
        fail($sformatf("ld%0d payload", k));
    end
    if (credit_out !== (up & credit_in)) fail($sformatf("cmb_credit of slice %0d", k));
  endfunction

  function automatic void check_result(input int k, input result_t sent, input logic valid, input logic upper,
                                       input logic [4:0] entry, input logic [1:0] status, input logic [255:0] data,
                                       input logic up);
    logic expected;
    expected = up & sent.valid & (sent.slice == 2'(k));
    if (valid !== expected) fail($sformatf("res_valid of slice %0d", k));
    if (expected) begin
      result_checks[k]++;
      if (upper !== sent.upper || entry !== sent.entry || status !== sent.status || data !== sent.data)
        fail($sformatf("res payload of slice %0d", k));
    end
  endfunction

  // Beats as the receiving partition takes them, at the edge after each
  // negedge and only while that partition is out of reset. With two beats an
  // upper beat must follow its lower beat in the next cycle with the same
  // entry, marks, status and slice. A lower beat taken just before the
  // receiver's reset has no upper beat to check. The sender and the stage
  // leave reset on the same edge as the receiver, so a beat sent in the
  // sender's first cycle is taken on the receiver's third edge.
  typedef struct {
    bit          owed;
    logic [8:0]  side;
    int          up_cycles;
    int          pairs;
    int          cut;
    int          pairs_in_apb_reset;
    int          first_cycle;
  } frame_t;

  frame_t load_frame[4];
  frame_t result_frame[4];

  function automatic void check_frame(inout frame_t frame, input string name, input logic taker_up,
                                      input logic valid, input logic upper, input logic [8:0] side);
    if (taker_up !== 1'b1) begin
      if (frame.owed) frame.cut++;
      frame.owed = 1'b0;
      frame.up_cycles = 0;
      return;
    end
    if (valid === 1'b1 && frame.up_cycles == 2) frame.first_cycle++;
    frame.up_cycles++;
    if (link_beats == 1) begin
      if (valid === 1'b1 && upper !== 1'b0) fail($sformatf("%s: upper beat on a one-beat link", name));
      if (valid === 1'b1) frame.pairs++;
      return;
    end
    if (frame.owed) begin
      if (valid !== 1'b1 || upper !== 1'b1) fail($sformatf("%s: lower beat without its upper beat", name));
      else if (side !== frame.side) fail($sformatf("%s: upper beat differs from its lower beat", name));
      else begin
        frame.pairs++;
        if (dut.apb_rst_n_core !== 1'b1) frame.pairs_in_apb_reset++;
      end
      frame.owed = 1'b0;
    end else if (valid === 1'b1 && upper !== 1'b0) begin
      fail($sformatf("%s: upper beat without its lower beat", name));
    end else if (valid === 1'b1) begin
      frame.owed = 1'b1;
      frame.side = side;
    end
  endfunction

`define LOAD_SENT(K) '{dut.u_slice``K``.cmb_valid, dut.u_slice``K``.cmb_upper, dut.u_slice``K``.cmb_entry, \
    dut.u_slice``K``.cmb_first, dut.u_slice``K``.cmb_last, dut.u_slice``K``.cmb_status, 256'(dut.u_slice``K``.cmb_data)}
`define LOAD_SEEN(K) '{dut.u_combiner.ld``K``_valid, dut.u_combiner.ld``K``_upper, dut.u_combiner.ld``K``_entry, \
    dut.u_combiner.ld``K``_first, dut.u_combiner.ld``K``_last, dut.u_combiner.ld``K``_status, \
    256'(dut.u_combiner.ld``K``_data)}
`define RESULT_SEEN(K) dut.u_slice``K``.res_valid, dut.u_slice``K``.res_upper, dut.u_slice``K``.res_entry, \
    dut.u_slice``K``.res_status, 256'(dut.u_slice``K``.res_data)
`define LOAD_FRAME(K) check_frame(load_frame[K], $sformatf("ld%0d", K), dut.u_combiner.retimed_rst_n, \
    dut.u_combiner.ld``K``_valid, dut.u_combiner.ld``K``_upper, \
    {dut.u_combiner.ld``K``_entry, dut.u_combiner.ld``K``_first, dut.u_combiner.ld``K``_last, \
     dut.u_combiner.ld``K``_status});
`define RESULT_FRAME(K) check_frame(result_frame[K], $sformatf("res of slice %0d", K), dut.u_slice``K``.retimed_rst_n, \
    dut.u_slice``K``.res_valid, dut.u_slice``K``.res_upper, \
    {2'd0, dut.u_slice``K``.res_entry, dut.u_slice``K``.res_status});

  always @(negedge clk) begin
    check_load(0, cmb_q[0], `LOAD_SEEN(0), credit_q[0], dut.u_slice0.cmb_credit, stage_up_q);
    check_load(1, cmb_q[1], `LOAD_SEEN(1), credit_q[1], dut.u_slice1.cmb_credit, stage_up_q);
    check_load(2, cmb_q[2], `LOAD_SEEN(2), credit_q[2], dut.u_slice2.cmb_credit, stage_up_q);
    check_load(3, cmb_q[3], `LOAD_SEEN(3), credit_q[3], dut.u_slice3.cmb_credit, stage_up_q);
    check_result(0, res_q, `RESULT_SEEN(0), stage_up_q);
    check_result(1, res_q, `RESULT_SEEN(1), stage_up_q);
    check_result(2, res_q, `RESULT_SEEN(2), stage_up_q);
    check_result(3, res_q, `RESULT_SEEN(3), stage_up_q);
    `LOAD_FRAME(0)
    `LOAD_FRAME(1)
    `LOAD_FRAME(2)
    `LOAD_FRAME(3)
    `RESULT_FRAME(0)
    `RESULT_FRAME(1)
    `RESULT_FRAME(2)
    `RESULT_FRAME(3)
    cmb_q[0] = `LOAD_SENT(0);
    cmb_q[1] = `LOAD_SENT(1);
    cmb_q[2] = `LOAD_SENT(2);
    cmb_q[3] = `LOAD_SENT(3);
    credit_q[0] = dut.u_combiner.ld0_credit;
    credit_q[1] = dut.u_combiner.ld1_credit;
    credit_q[2] = dut.u_combiner.ld2_credit;
    credit_q[3] = dut.u_combiner.ld3_credit;
    res_q = '{dut.u_combiner.res_valid, dut.u_combiner.res_upper, dut.u_combiner.res_slice, dut.u_combiner.res_entry,
              dut.u_combiner.res_status, 256'(dut.u_combiner.res_data)};
    stage_up_q = dut.top_rst_n;
  end

  // Scan chains through the stubs, and the two that the flow stitches
  always @(negedge pclk) begin
    scan_in = 7'($urandom);
    #1;
    if (scan_out !== {2'b00, scan_in[4:0]}) fail("scan_out");
  end

  // A TBL_CMD write in the cycle in which the APB side first sees the core reset
  int same_cycle_count = 0;

  always @(posedge pclk) begin
    if (dut.u_apb.cmd_fire && !dut.u_apb.core_rst_n) same_cycle_count++;
  end

  // How long busy stays set after each reset ends, with no command left in a slice
  real apb_reset_busy_ns = 0.0;
  real core_reset_busy_ns = 0.0;
  real apb_release;
  real core_release;
  bit  apb_watch = 1'b0;
  bit  core_watch = 1'b0;

  always @(posedge dut.apb_rst_n) begin
    apb_release = $realtime;
    apb_watch = traffic & !(table_busy[0] | table_busy[1] | table_busy[2] | table_busy[3]);
  end

  always @(posedge dut.core_rst_n_apb) begin
    core_release = $realtime;
    core_watch = traffic;
  end

  always @(posedge pclk) begin
    #0.1;
    if (apb_watch && !dut.u_apb.busy) begin
      if ($realtime - apb_release > apb_reset_busy_ns) apb_reset_busy_ns = $realtime - apb_release;
      apb_watch = 1'b0;
    end
    if (core_watch && !dut.u_apb.busy) begin
      if ($realtime - core_release > core_reset_busy_ns) core_reset_busy_ns = $realtime - core_release;
      core_watch = 1'b0;
    end
  end

  // No transfer completes on an edge that resets the APB block
  always @(posedge pclk) begin
    if (dut.apb_rst_n === 1'b0 && pready !== 1'b0) fail("apb_pready high in the APB reset");
    if (presetn === 1'b1 && dut.apb_rst_n === 1'b1 && dut.u_apb.pready_q === 1'b1 && pready !== 1'b1) fail("apb_pready low");
  end

  // APB master
  time last_transfer;

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                     output logic err);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) @(negedge pclk);
    rdata = prdata;
    err = pslverr;
    if ($isunknown({rdata, err})) fail($sformatf("unknown answer at %h", addr));
    @(posedge pclk);
    last_transfer = $time;
    #0.1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic expect_err = 1'b0);
    logic [31:0] rdata;
    logic err;
    apb(1'b1, addr, data, rdata, err);
    if (err !== expect_err) fail($sformatf("write %h: pslverr %b", addr, err));
    if (rdata !== 32'h0) fail($sformatf("write %h: prdata %h", addr, rdata));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input logic expect_err = 1'b0);
    logic err;
    apb(1'b0, addr, 32'h0, data, err);
    if (err !== expect_err) fail($sformatf("read %h: pslverr %b", addr, err));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== value) fail($sformatf("read %h: %h, expected %h", addr, data, value));
  endtask

  // Table model
  logic [63:0] model_group[4][128];
  logic [33:0] model_bank [4][4][256];
  logic [63:0] model_rdata = '0;
  time         cmd_time;
  real         worst_read_ns = 0.0;
  real         worst_write_ns = 0.0;
  int          reset_states[4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      slice_flags[s] = '0;
      slice_live[s] = '0;
      for (int g = 0; g < 128; g++) model_group[s][g] = '0;
      for (int b = 0; b < 4; b++) for (int i = 0; i < 256; i++) model_bank[s][b][i] = '0;
    end
  end

  function automatic logic [63:0] expected_word(input int s, input int t, input int i);
    case (t)
      0: return model_group[s][i%128];
      1, 2, 3, 4: return {30'b0, model_bank[s][t-1][i]};
      5: return {42'b0, slice_live[s], 13'b0, slice_flags[s]};
      default: return '0;
    endcase
  endfunction

  function automatic void model_write(input int s, input int t, input int i, input logic [63:0] data);
    case (t)
      0: model_group[s][i%128] = data;
      1, 2, 3, 4: model_bank[s][t-1][i] = data[33:0];
      default: ;
    endcase
  endfunction

  task automatic setup_command(input int s, input int t, input int i, input logic [63:0] data);
    write_reg(TBL_ADDR, {16'b0, 8'(i), 1'b0, 3'(t), 2'b0, 2'(s)});
    write_reg(WDATA_LO, data[31:0]);
    write_reg(WDATA_HI, data[63:32]);
  endtask

  task automatic issue(input logic write);
    write_reg(TBL_CMD, {31'b0, write});
    cmd_time = last_transfer;
  endtask

  // Poll until busy reads 0; returns the status word
  task automatic wait_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_reg(TBL_STATUS, status);
      polls++;
      if (polls > 400) begin
        fail("busy stuck");
        break;
      end
    end while (status[0]);
  endtask

  task automatic table_command(input int s, input int t, input int i, input logic [63:0] data, input logic write);
    logic [31:0] status;
    real latency;
    setup_command(s, t, i, data);
    issue(write);
    wait (dut.u_apb.busy == 1'b0);
    latency = ($time - cmd_time) - answer_delay[s] * CLK_PERIOD;
    if (write && latency > worst_write_ns) worst_write_ns = latency;
    if (!write && latency > worst_read_ns) worst_read_ns = latency;
    if ($time - cmd_time > 64 * CLK_PERIOD + 8 * PCLK_PERIOD + answer_delay[s] * CLK_PERIOD) fail("command too slow");
    wait_idle(status);
    if (status[2:1] !== 2'b00) fail($sformatf("status %h after a command", status));
    if (write) begin
      model_write(s, t, i, data);
    end else begin
      model_rdata = expected_word(s, t, i);
    end
    expect_reg(RDATA_LO, model_rdata[31:0]);
    expect_reg(RDATA_HI, model_rdata[63:32]);
  endtask

  function automatic logic [63:0] random_word();
    return {32'($urandom), 32'($urandom)};
  endfunction

  // Resets
  task automatic apb_reset(input real low_ns);
    presetn = 1'b0;
    #(low_ns);
    presetn = 1'b1;
  endtask

  // Wait until the APB block has left reset: the setup phase that follows is in its first cycle.
  task automatic after_apb_release();
    @(posedge pclk);
    @(posedge pclk);
    #0.1;
  endtask

  // Tests

  task automatic test_registers();
    logic [31:0] data;
    $display("test registers");
    expect_reg(ID, 32'h4D43_4501);
    expect_reg(ID | 12'h1, 32'h4D43_4501);
    expect_reg(ID | 12'h3, 32'h4D43_4501);
    expect_reg(TBL_ADDR, 32'h0);
    write_reg(TBL_ADDR, 32'hFFFF_FFFF);
    expect_reg(TBL_ADDR, 32'h0000_FF73);
    write_reg(TBL_ADDR | 12'h2, 32'h0000_5A21);
    expect_reg(TBL_ADDR, 32'h0000_5A21);
    write_reg(WDATA_LO, 32'hA5A5_0F0F);
    write_reg(WDATA_HI, 32'h1234_5678);
    expect_reg(WDATA_LO, 32'hA5A5_0F0F);
    expect_reg(WDATA_HI, 32'h1234_5678);
    expect_reg(TBL_CMD, 32'h0);
    expect_reg(TBL_STATUS, 32'h0);
    expect_reg(RDATA_LO, 32'h0);
    expect_reg(RDATA_HI, 32'h0);
    expect_reg(CMB_STATUS, 32'h0);
    expect_reg(CMB_CLEAR, 32'h0);
    // Read-only registers refuse writes and keep their value
    write_reg(ID, 32'h0, 1'b1);
    write_reg(RDATA_LO, 32'hFFFF_FFFF, 1'b1);
    write_reg(RDATA_HI, 32'hFFFF_FFFF, 1'b1);
    write_reg(CMB_STATUS, 32'hFFFF_FFFF, 1'b1);
    expect_reg(ID, 32'h4D43_4501);
    expect_reg(RDATA_LO, 32'h0);
    expect_reg(RDATA_HI, 32'h0);
    // TBL_STATUS takes writes without error, and only bit 1 clears
    write_reg(TBL_STATUS, 32'hFFFF_FFFF);
    expect_reg(TBL_STATUS, 32'h0);
    // Unlisted addresses
    for (int a = 12'h028; a < 32'h1000; a += 12'h4 * (1 + $urandom_range(0, 40))) begin
      read_reg(12'(a), data, 1'b1);
      if (data !== 32'h0) fail("unlisted read data");
      write_reg(12'(a), 32'hFFFF_FFFF, 1'b1);
    end
    read_reg(12'hFFC, data, 1'b1);
    write_reg(12'hFFC, 32'h1, 1'b1);
    expect_reg(TBL_ADDR, 32'h0000_5A21);
    expect_reg(WDATA_LO, 32'hA5A5_0F0F);
    expect_reg(WDATA_HI, 32'h1234_5678);
    expect_reg(TBL_STATUS, 32'h0);
    if (commands[0] + commands[1] + commands[2] + commands[3] != 0) fail("command without TBL_CMD");
  endtask

  task automatic test_table();
    int index;
    logic [63:0] data;
    $display("test table");
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 8; t++) begin
        answer_delay[s] = $urandom_range(0, 12);
        index = $urandom_range(0, 255);
        data = random_word();
        table_command(s, t, index, data, 1'b1);
        table_command(s, t, index, 64'h0, 1'b0);
        index = $urandom_range(0, 255);
        table_command(s, t, index, 64'h0, 1'b0);
      end
    end
    // Slice status: flags read back and clear by write
    for (int s = 0; s < 4; s++) begin
      slice_flags[s] = 3'($urandom);
      slice_live[s] = 6'($urandom_range(0, 32));
      table_command(s, 5, 0, 64'h0, 1'b0);
      table_command(s, 5, 0, 64'h5, 1'b1);
      table_command(s, 5, 0, 64'h0, 1'b0);
    end
    // Every word written so far reads back from its own slice only
    for (int s = 0; s < 4; s++) begin
      for (int g = 0; g < 128; g++) begin
        if (model_group[s][g] != 0) table_command(s, 0, g, 64'h0, 1'b0);
      end
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 256; i++) begin
          if (model_bank[s][b][i] != 0) table_command(s, b + 1, i, 64'h0, 1'b0);
        end
      end
    end
    // Answer delays up to the bound
    for (int n = 0; n < 8; n++) begin
      int s;
      s = $urandom_range(0, 3);
      answer_delay[s] = $urandom_range(0, 40);
      table_command(s, $urandom_range(0, 4), $urandom_range(0, 255), random_word(), 1'($urandom));
    end
    for (int s = 0; s < 4; s++) answer_delay[s] = 0;
  endtask

  task automatic test_busy();
    logic [31:0] status;
    logic [63:0] first;
    int count_one;
    int count_two;
    $display("test busy");
    first = random_word();
    answer_delay[2] = 150;
    setup_command(2, 0, 77, first);
    count_one = commands[1];
    count_two = commands[2];
    issue(1'b1);
    read_reg(TBL_STATUS, status);
    if (status[0] !== 1'b1) fail("busy not set");
    // A second command is refused, and register writes do not reach the one in flight.
    setup_command(1, 1, 5, random_word());
    write_reg(TBL_CMD, 32'h1, 1'b1);
    write_reg(TBL_CMD, 32'h0, 1'b1);
    wait_idle(status);
    if (status[2:0] !== 3'b000) fail("status after refused commands");
    if (commands[2] != count_two + 1 || commands[1] != count_one) fail("refused command reached a slice");
    model_write(2, 0, 77, first);
    answer_delay[2] = 0;
    table_command(2, 0, 77, 64'h0, 1'b0);
    table_command(1, 1, 5, 64'h0, 1'b0);
  endtask

  // APB reset alone at points spread over one command
  task automatic test_apb_reset();
    logic [31:0] status;
    logic [63:0] data;
    int s, t, index, taken, applied;
    logic write;
    $display("test apb_reset");
    reset_states = '{0, 0, 0, 0};
    for (int n = 0; n < 48; n++) begin
      s = n % 4;
      t = $urandom_range(0, 4);
      index = $urandom_range(0, 255);
      data = random_word();
      write = (n % 3) != 2;
      answer_delay[s] = (n % 4 == 3) ? $urandom_range(100, 200) : $urandom_range(0, 30);
      setup_command(s, t, index, data);
      taken = commands[s];
      applied = writes_applied[s];
      issue(write);
      #((n * 0.45) - 24.0 * $floor(n * 0.45 / 24.0));
      reset_states[dut.u_table.state]++;
      apb_reset(0.5 + $urandom_range(0, 30));
      after_apb_release();
      // Defaults, and busy until the slice has sent its last answer beat
      read_reg(TBL_STATUS, status);
      if (status[1] !== 1'b0 || status[2] !== 1'b0) fail("TBL_STATUS after APB reset");
      if (!status[0] && table_busy[s]) fail("busy clear while the slice answers");
      expect_reg(TBL_ADDR, 32'h0);
      expect_reg(WDATA_LO, 32'h0);
      expect_reg(WDATA_HI, 32'h0);
      expect_reg(RDATA_LO, 32'h0);
      expect_reg(RDATA_HI, 32'h0);
      do begin
        read_reg(TBL_STATUS, status);
        if (!status[0] && table_busy[s]) fail("busy clear while the slice answers");
      end while (status[0]);
      if (commands[s] > taken + 1) fail("command repeated");
      if (writes_applied[s] != applied) begin
        model_write(s, t, index, data);
      end
      if (write && commands[s] == taken + 1 && writes_applied[s] != applied + 1) fail("taken write not applied");
      expect_reg(RDATA_LO, 32'h0);
      model_rdata = '0;
      table_command(s, t, index, 64'h0, 1'b0);
    end
    $display("sequencer at reset: idle %0d, head %0d, data %0d, answer %0d", reset_states[0], reset_states[1],
             reset_states[2], reset_states[3]);
    for (int s = 0; s < 4; s++) answer_delay[s] = 0;
  endtask

  // Core reset alone at points spread over one command. Every fourth reset is long enough
  // to read the registers during it, and every fourth starts around the TBL_CMD write.
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] answer;
    logic [63:0] new_data;
    logic [63:0] previous;
    int s, t, index, applied, taken, abandoned_count, refused_count;
    logic write;
    logic refused;
    real low_ns;
    $display("test core_reset");
    reset_states = '{0, 0, 0, 0};
    abandoned_count = 0;
    refused_count = 0;
    for (int n = 0; n < 64; n++) begin
      s = (n + 1) % 4;
      t = $urandom_range(0, 4);
      index = $urandom_range(0, 255);
      write = (n % 8) < 4;
      answer_delay[s] = $urandom_range(0, 30);
      stat_set = STAT_FLAGS & 32'($urandom);
      // A known word, and a known RDATA before the command
      table_command(s, t, index, random_word(), 1'b1);
      previous = model_rdata;
      new_data = write ? random_word() : 64'h0;
      setup_command(s, t, index, new_data);
      applied = writes_applied[s];
      taken = commands[s];
      low_ns = (n % 4 == 0) ? 60.0 + $urandom_range(0, 60) : 0.4 + $urandom_range(0, 12);
      refused = 1'b0;
      if (n % 4 == 1) begin
        fork
          begin
            #(10.0);
            apb(1'b1, TBL_CMD, {31'b0, write}, answer, refused);
          end
          begin
            #($urandom_range(0, 25000) / 1000.0);
            reset_states[dut.u_table.state]++;
            rst_n = 1'b0;
          end
        join
        #(low_ns);
      end else begin
        issue(write);
        #((n * 0.45) - 24.0 * $floor(n * 0.45 / 24.0));
        reset_states[dut.u_table.state]++;
        rst_n = 1'b0;
        if (low_ns > 50.0) begin
          // Long reset: busy, core_reset and an empty CMB_STATUS seen over APB
          #(3 * PCLK_PERIOD);
          read_reg(TBL_STATUS, status);
          if (status[2:0] !== 3'b101) fail($sformatf("TBL_STATUS %h in core reset", status));
          expect_reg(CMB_STATUS, 32'h0);
          write_reg(TBL_CMD, 32'h0, 1'b1);
          #(low_ns - 3 * PCLK_PERIOD);
        end else begin
          #(low_ns);
        end
      end
      rst_n = 1'b1;
      // busy holds through the reset and clears once
      do begin
        read_reg(TBL_STATUS, status);
        if (status[2] && !status[0]) fail("core_reset without busy");
      end while (status[0]);
      if (refused) begin
        refused_count++;
        if (status[1] || commands[s] != taken) fail("refused TBL_CMD ran or was abandoned");
      end else if (status[1]) begin
        abandoned_count++;
        expect_reg(RDATA_LO, previous[31:0]);
        expect_reg(RDATA_HI, previous[63:32]);
        write_reg(TBL_STATUS, 32'h0);
        read_reg(TBL_STATUS, status);
        if (status[1] !== 1'b1) fail("abandoned cleared by writing 0");
        write_reg(TBL_STATUS, 32'h2);
        read_reg(TBL_STATUS, status);
        if (status[1] !== 1'b0) fail("abandoned not cleared");
      end else begin
        if (write && writes_applied[s] != applied + 1) fail("completed write not applied");
        if (!write) previous = expected_word(s, t, index);
        expect_reg(RDATA_LO, previous[31:0]);
        expect_reg(RDATA_HI, previous[63:32]);
      end
      if (writes_applied[s] > applied + 1) fail("write repeated");
      if (write && writes_applied[s] == applied + 1) model_write(s, t, index, new_data);
      model_rdata = previous;
      table_command(s, t, index, 64'h0, 1'b0);
    end
    $display("abandoned %0d, refused %0d of 64, abandoned in the TBL_CMD cycle %0d", abandoned_count, refused_count,
             same_cycle_count);
    $display("sequencer at reset: idle %0d, head %0d, data %0d, answer %0d", reset_states[0], reset_states[1],
             reset_states[2], reset_states[3]);
    if (abandoned_count < 32) fail("too few commands abandoned");
    // A core reset with no command open leaves abandoned clear
    rst_n = 1'b0;
    #(20.0);
    rst_n = 1'b1;
    wait_idle(status);
    if (status[1] !== 1'b0) fail("abandoned set with no command");
    for (int s = 0; s < 4; s++) answer_delay[s] = 0;
  endtask

  // Resets of a fraction of a pclk cycle, placed just before a pclk edge, while the slice
  // is still answering. busy and RDATA must not take a value from before the reset.
  task automatic test_short_reset();
    logic [31:0] status;
    logic [31:0] last_status;
    logic seen_idle;
    int s;
    $display("test short_reset");
    for (int n = 0; n < 40; n++) begin
      s = n % 4;
      answer_delay[s] = 200 + $urandom_range(0, 100);
      setup_command(s, 0, n, 64'h0);
      model_rdata = expected_word(s, 0, n);
      // Leave RDATA and the acknowledge toggle at a known value
      table_command(s, 0, n, 64'h0, 1'b0);
      table_command(s, 0, n, 64'h0, 1'b0);
      if (n % 2 == 1) table_command(s, 0, n, 64'h0, 1'b0);
      issue(1'b0);
      #(20.0);
      @(posedge pclk);
      #(PCLK_PERIOD - 0.1 - (n % 10) * 0.3);
      if (n < 20) begin
        presetn = 1'b0;
        #(0.3 + (n % 5) * 0.3);
        presetn = 1'b1;
        model_rdata = '0;
      end else begin
        rst_n = 1'b0;
        #(0.3 + (n % 5) * 0.3);
        rst_n = 1'b1;
      end
      // Poll from the first cycle
      seen_idle = 1'b0;
      last_status = '1;
      for (int poll = 0; poll < 200; poll++) begin
        read_reg(TBL_STATUS, status);
        if (n < 20 && !status[0] && table_busy[s]) fail("busy clear while the slice answers");
        if (seen_idle && status[0]) fail("busy set again");
        if (!status[0] && !seen_idle) begin
          seen_idle = 1'b1;
          if (n >= 20 && !status[1]) fail("abandoned not set by a short core reset");
        end
        if (seen_idle && !table_busy[s]) break;
      end
      if (!seen_idle) fail("busy stuck after a short reset");
      expect_reg(RDATA_LO, model_rdata[31:0]);
      expect_reg(RDATA_HI, model_rdata[63:32]);
      write_reg(TBL_STATUS, 32'h2);
      answer_delay[s] = 0;
      table_command(s, 0, n, 64'h0, 1'b0);
    end
  endtask

  // An access in the first cycle after each reset ends
  task automatic test_first_cycle();
    logic [31:0] status;
    logic [31:0] data;
    logic err;
    $display("test first_cycle");
    for (int n = 0; n < 6; n++) begin
      // APB reset: setup in the first cycle out of reset
      #($urandom_range(0, 9999) / 1000.0);
      apb_reset(3.0 + $urandom_range(0, 20));
      after_apb_release();
      if (n % 2 == 0) begin
        expect_reg(ID, 32'h4D43_4501);
      end else begin
        write_reg(TBL_ADDR, 32'h0000_1233);
        expect_reg(TBL_ADDR, 32'h0000_1233);
      end
      // APB reset: setup already during reset, access waits for pready
      presetn = 1'b0;
      #(2 * PCLK_PERIOD);
      fork
        begin
          #(2 * PCLK_PERIOD + $urandom_range(0, 9999) / 1000.0);
          presetn = 1'b1;
        end
        begin
          expect_reg(ID, 32'h4D43_4501);
        end
      join
      wait_idle(status);
      // Core reset: TBL_CMD in the first cycle that core_reset reads 0, and again once busy is clear
      #($urandom_range(0, 9999) / 1000.0);
      rst_n = 1'b0;
      #(15.0 + $urandom_range(0, 20));
      rst_n = 1'b1;
      do read_reg(TBL_STATUS, status); while (status[2]);
      setup_command(n % 4, 0, n, 64'h0);
      apb(1'b1, TBL_CMD, 32'h0, data, err);
      $display("TBL_CMD in the first cycle after core_reset clears: pslverr %b", err);
      if (err !== 1'b1 && dut.u_apb.core_ready !== 1'b1) fail("TBL_CMD taken before the core side is ready");
      wait_idle(status);
      model_rdata = expected_word(n % 4, 0, n);
      if (err) table_command(n % 4, 0, n, 64'h0, 1'b0);
      else begin
        expect_reg(RDATA_LO, model_rdata[31:0]);
        expect_reg(RDATA_HI, model_rdata[63:32]);
      end
    end
  endtask

  // Combiner status sampling and clears
  task automatic test_status();
    logic [31:0] flags;
    logic [31:0] data;
    logic [3:0] clears;
    time set_time;
    time clear_time;
    real worst_sample_ns;
    real worst_clear_ns;
    int pulses[4];
    $display("test status");
    worst_sample_ns = 0.0;
    worst_clear_ns = 0.0;
    for (int n = 0; n < 40; n++) begin
      #($urandom_range(0, 30000) / 1000.0);
      flags = STAT_FLAGS & 32'($urandom);
      if (flags == 0) flags = 32'h1;
      stat_set = flags;
      wait (stat_set == 0);
      set_time = $time;
      wait ((dut.u_apb.combiner_status & flags) == flags);
      if ($time - set_time > worst_sample_ns) worst_sample_ns = $time - set_time;
      read_reg(CMB_STATUS, data);
      if ((data & flags) != flags || (data & ~STAT_FLAGS) != 0) fail($sformatf("CMB_STATUS %h", data));
      // Clear some slices; an immediate second clear is merged or follows
      clears = 4'($urandom);
      for (int k = 0; k < 4; k++) pulses[k] = clear_pulses[k];
      write_reg(CMB_CLEAR, {28'b0, clears});
      clear_time = last_transfer;
      if (n % 3 == 0) begin
        write_reg(CMB_CLEAR, 32'h0000_0008);
        clears[3] = 1'b1;
      end
      #(CROSSING_BOUND);
      for (int k = 0; k < 4; k++) begin
        if (clears[k] && clear_pulses[k] == pulses[k]) fail($sformatf("no clear pulse for slice %0d", k));
        if (!clears[k] && clear_pulses[k] != pulses[k]) fail($sformatf("clear pulse for slice %0d", k));
        if (clears[k] && last_clear_time[k] - clear_time > worst_clear_ns) worst_clear_ns = last_clear_time[k] - clear_time;
      end
      #(CROSSING_BOUND);
      data = dut.u_combiner.stat_word;
      if (dut.u_apb.combiner_status !== data) fail("CMB_STATUS behind the combiner");
      for (int k = 0; k < 4; k++) begin
        if (clears[k] && (data[k] || data[8+k])) fail($sformatf("flags of slice %0d not cleared", k));
      end
      expect_reg(CMB_STATUS, data);
    end
    $display("FIGURE status_sample_ns %0.1f", worst_sample_ns);
    $display("FIGURE clear_ns %0.1f", worst_clear_ns);
    if (worst_sample_ns > CROSSING_BOUND) fail("status sample too slow");
    if (worst_clear_ns > CROSSING_BOUND) fail("clear too slow");
  endtask

  // Sequence
  string test;
  int seed;

  // Beat counts of every link: completions and results taken whole, lower
  // beats cut by the receiver's reset, beats sent in the sender's first cycle
  // after a reset, and completions and results taken during an APB reset
  function automatic void check_frames();
    int cut;
    int first_cycle;
    int pairs_in_apb_reset;
    cut = 0;
    first_cycle = 0;
    pairs_in_apb_reset = 0;
    for (int k = 0; k < 4; k++) begin
      $display("beats of slice %0d: loads %0d whole, %0d cut by a reset; results %0d whole, %0d cut by a reset", k,
               load_frame[k].pairs, load_frame[k].cut, result_frame[k].pairs, result_frame[k].cut);
      if (traffic && (load_frame[k].pairs == 0 || result_frame[k].pairs == 0)) fail($sformatf("no beats on link %0d", k));
      cut += load_frame[k].cut + result_frame[k].cut;
      first_cycle += load_frame[k].first_cycle + result_frame[k].first_cycle;
      pairs_in_apb_reset += load_frame[k].pairs_in_apb_reset + result_frame[k].pairs_in_apb_reset;
    end
    $display("beats sent in the first cycle after a core reset %0d, completions and results during an APB reset %0d",
             first_cycle, pairs_in_apb_reset);
    if (test == "core_reset" && link_beats == 2 && cut == 0) fail("no lower beat met a core reset");
    if (test == "core_reset" && first_cycle == 0) fail("no beat in the first cycle after a core reset");
    if (test == "apb_reset" && link_beats == 2 && pairs_in_apb_reset == 0) fail("no beats during an APB reset");
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    pclk_offset = $urandom_range(0, 9999) / 1000.0;
    if (!$value$plusargs("test=%s", test)) test = "all";
    #(25.0);
    rst_n = 1'b1;
    #(7.3);
    presetn = 1'b1;
    after_apb_release();
    traffic = 1'b1;
    if (test == "all" || test == "registers") test_registers();
    if (test == "all" || test == "table") test_table();
    if (test == "all" || test == "busy") test_busy();
    if (test == "all" || test == "apb_reset") test_apb_reset();
    if (test == "all" || test == "core_reset") test_core_reset();
    if (test == "all" || test == "short_reset") test_short_reset();
    if (test == "all" || test == "first_cycle") test_first_cycle();
    if (test == "all" || test == "status") test_status();
    #(100.0);
    $display("FIGURE apb_reset_busy_ns %0.1f", apb_reset_busy_ns);
    $display("FIGURE core_reset_busy_ns %0.1f", core_reset_busy_ns);
    $display("FIGURE read_command_ns %0.1f", worst_read_ns);
    $display("FIGURE write_command_ns %0.1f", worst_write_ns);
    $display("links checked: ports %0d, loads %0d %0d %0d %0d, results %0d %0d %0d %0d", port_checks,
             load_checks[0], load_checks[1], load_checks[2], load_checks[3],
             result_checks[0], result_checks[1], result_checks[2], result_checks[3]);
    $display("rsp stages: %0d and %0d completions shown, both places full in %0d and %0d cycles", stage_checks[1],
             stage_checks[3], stage_full[1], stage_full[3]);
    if (traffic && (stage_full[1] == 0 || stage_full[3] == 0)) fail("an rsp stage never held two completions");
    check_frames();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

endmodule
