// Fault cases of the top-level testbench: the real top, renamed mce_top_core, with one fault at its ports chosen by +fault=N (tests/cases/bench_faults.sh)
module mce_top (
    input  logic clk,
    input  logic rst_n,
    input  logic pclk,
    input  logic presetn,
    input  logic req0_valid,
    input  logic [73:0] req0_hdr,
    input  logic [255:0] req0_data,
    output logic req0_ready,
    output logic rep0_valid,
    output logic [73:0] rep0_hdr,
    output logic [255:0] rep0_data,
    input  logic rep0_ready,
    input  logic cpl0_valid,
    input  logic [73:0] cpl0_hdr,
    input  logic [255:0] cpl0_data,
    output logic cpl0_ready,
    output logic rsp0_valid,
    output logic [73:0] rsp0_hdr,
    output logic [255:0] rsp0_data,
    input  logic rsp0_ready,
    input  logic req1_valid,
    input  logic [73:0] req1_hdr,
    input  logic [255:0] req1_data,
    output logic req1_ready,
    output logic rep1_valid,
    output logic [73:0] rep1_hdr,
    output logic [255:0] rep1_data,
    input  logic rep1_ready,
    input  logic cpl1_valid,
    input  logic [73:0] cpl1_hdr,
    input  logic [255:0] cpl1_data,
    output logic cpl1_ready,
    output logic rsp1_valid,
    output logic [73:0] rsp1_hdr,
    output logic [255:0] rsp1_data,
    input  logic rsp1_ready,
    input  logic req2_valid,
    input  logic [73:0] req2_hdr,
    input  logic [255:0] req2_data,
    output logic req2_ready,
    output logic rep2_valid,
    output logic [73:0] rep2_hdr,
    output logic [255:0] rep2_data,
    input  logic rep2_ready,
    input  logic cpl2_valid,
    input  logic [73:0] cpl2_hdr,
    input  logic [255:0] cpl2_data,
    output logic cpl2_ready,
    output logic rsp2_valid,
    output logic [73:0] rsp2_hdr,
    output logic [255:0] rsp2_data,
    input  logic rsp2_ready,
    input  logic req3_valid,
    input  logic [73:0] req3_hdr,
    input  logic [255:0] req3_data,
    output logic req3_ready,
    output logic rep3_valid,
    output logic [73:0] rep3_hdr,
    output logic [255:0] rep3_data,
    input  logic rep3_ready,
    input  logic cpl3_valid,
    input  logic [73:0] cpl3_hdr,
    input  logic [255:0] cpl3_data,
    output logic cpl3_ready,
    output logic rsp3_valid,
    output logic [73:0] rsp3_hdr,
    output logic [255:0] rsp3_data,
    input  logic rsp3_ready,
    input  logic apb_psel,
    input  logic apb_penable,
    input  logic apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic apb_pready,
    output logic apb_pslverr,
    input  logic scan_en,
    input  logic test_mode,
    input  logic [6:0] scan_in,
    output logic [6:0] scan_out
);

  // Ports by slice, on the bench's side and on the core's side
  logic bench_req_valid[4];
  logic core_req_valid[4];
  logic [73:0] bench_req_hdr[4];
  logic [73:0] core_req_hdr[4];
  logic [255:0] bench_req_data[4];
  logic [255:0] core_req_data[4];
  logic bench_req_ready[4];
  logic core_req_ready[4];
  logic bench_rep_valid[4];
  logic core_rep_valid[4];
  logic [73:0] bench_rep_hdr[4];
  logic [73:0] core_rep_hdr[4];
  logic [255:0] bench_rep_data[4];
  logic [255:0] core_rep_data[4];
  logic bench_rep_ready[4];
  logic core_rep_ready[4];
  logic bench_cpl_valid[4];
  logic core_cpl_valid[4];
  logic [73:0] bench_cpl_hdr[4];
  logic [73:0] core_cpl_hdr[4];
  logic [255:0] bench_cpl_data[4];
  logic [255:0] core_cpl_data[4];
  logic bench_cpl_ready[4];
  logic core_cpl_ready[4];
  logic bench_rsp_valid[4];
  logic core_rsp_valid[4];
  logic [73:0] bench_rsp_hdr[4];
  logic [73:0] core_rsp_hdr[4];
  logic [255:0] bench_rsp_data[4];
  logic [255:0] core_rsp_data[4];
  logic bench_rsp_ready[4];
  logic core_rsp_ready[4];

  assign bench_req_valid[0] = req0_valid;
  assign bench_req_hdr[0] = req0_hdr;
  assign bench_req_data[0] = req0_data;
  assign bench_rep_ready[0] = rep0_ready;
  assign bench_cpl_valid[0] = cpl0_valid;
  assign bench_cpl_hdr[0] = cpl0_hdr;
  assign bench_cpl_data[0] = cpl0_data;
  assign bench_rsp_ready[0] = rsp0_ready;
  assign req0_ready = bench_req_ready[0];
  assign rep0_valid = bench_rep_valid[0];
  assign rep0_hdr = bench_rep_hdr[0];
  assign rep0_data = bench_rep_data[0];
  assign cpl0_ready = bench_cpl_ready[0];
  assign rsp0_valid = bench_rsp_valid[0];
  assign rsp0_hdr = bench_rsp_hdr[0];
  assign rsp0_data = bench_rsp_data[0];
  assign bench_req_valid[1] = req1_valid;
  assign bench_req_hdr[1] = req1_hdr;
  assign bench_req_data[1] = req1_data;
  assign bench_rep_ready[1] = rep1_ready;
  assign bench_cpl_valid[1] = cpl1_valid;
  assign bench_cpl_hdr[1] = cpl1_hdr;
  assign bench_cpl_data[1] = cpl1_data;
  assign bench_rsp_ready[1] = rsp1_ready;
  assign req1_ready = bench_req_ready[1];
  assign rep1_valid = bench_rep_valid[1];
  assign rep1_hdr = bench_rep_hdr[1];
  assign rep1_data = bench_rep_data[1];
  assign cpl1_ready = bench_cpl_ready[1];
  assign rsp1_valid = bench_rsp_valid[1];
  assign rsp1_hdr = bench_rsp_hdr[1];
  assign rsp1_data = bench_rsp_data[1];
  assign bench_req_valid[2] = req2_valid;
  assign bench_req_hdr[2] = req2_hdr;
  assign bench_req_data[2] = req2_data;
  assign bench_rep_ready[2] = rep2_ready;
  assign bench_cpl_valid[2] = cpl2_valid;
  assign bench_cpl_hdr[2] = cpl2_hdr;
  assign bench_cpl_data[2] = cpl2_data;
  assign bench_rsp_ready[2] = rsp2_ready;
  assign req2_ready = bench_req_ready[2];
  assign rep2_valid = bench_rep_valid[2];
  assign rep2_hdr = bench_rep_hdr[2];
  assign rep2_data = bench_rep_data[2];
  assign cpl2_ready = bench_cpl_ready[2];
  assign rsp2_valid = bench_rsp_valid[2];
  assign rsp2_hdr = bench_rsp_hdr[2];
  assign rsp2_data = bench_rsp_data[2];
  assign bench_req_valid[3] = req3_valid;
  assign bench_req_hdr[3] = req3_hdr;
  assign bench_req_data[3] = req3_data;
  assign bench_rep_ready[3] = rep3_ready;
  assign bench_cpl_valid[3] = cpl3_valid;
  assign bench_cpl_hdr[3] = cpl3_hdr;
  assign bench_cpl_data[3] = cpl3_data;
  assign bench_rsp_ready[3] = rsp3_ready;
  assign req3_ready = bench_req_ready[3];
  assign rep3_valid = bench_rep_valid[3];
  assign rep3_hdr = bench_rep_hdr[3];
  assign rep3_data = bench_rep_data[3];
  assign cpl3_ready = bench_cpl_ready[3];
  assign rsp3_valid = bench_rsp_valid[3];
  assign rsp3_hdr = bench_rsp_hdr[3];
  assign rsp3_data = bench_rsp_data[3];

  mce_top_core core (
      .clk(clk),
      .rst_n(rst_n),
      .pclk(pclk),
      .presetn(presetn),
      .req0_valid(core_req_valid[0]),
      .req0_hdr(core_req_hdr[0]),
      .req0_data(core_req_data[0]),
      .req0_ready(core_req_ready[0]),
      .rep0_valid(core_rep_valid[0]),
      .rep0_hdr(core_rep_hdr[0]),
      .rep0_data(core_rep_data[0]),
      .rep0_ready(core_rep_ready[0]),
      .cpl0_valid(core_cpl_valid[0]),
      .cpl0_hdr(core_cpl_hdr[0]),
      .cpl0_data(core_cpl_data[0]),
      .cpl0_ready(core_cpl_ready[0]),
      .rsp0_valid(core_rsp_valid[0]),
      .rsp0_hdr(core_rsp_hdr[0]),
      .rsp0_data(core_rsp_data[0]),
      .rsp0_ready(core_rsp_ready[0]),
      .req1_valid(core_req_valid[1]),
      .req1_hdr(core_req_hdr[1]),
      .req1_data(core_req_data[1]),
      .req1_ready(core_req_ready[1]),
      .rep1_valid(core_rep_valid[1]),
      .rep1_hdr(core_rep_hdr[1]),
      .rep1_data(core_rep_data[1]),
      .rep1_ready(core_rep_ready[1]),
      .cpl1_valid(core_cpl_valid[1]),
      .cpl1_hdr(core_cpl_hdr[1]),
      .cpl1_data(core_cpl_data[1]),
      .cpl1_ready(core_cpl_ready[1]),
      .rsp1_valid(core_rsp_valid[1]),
      .rsp1_hdr(core_rsp_hdr[1]),
      .rsp1_data(core_rsp_data[1]),
      .rsp1_ready(core_rsp_ready[1]),
      .req2_valid(core_req_valid[2]),
      .req2_hdr(core_req_hdr[2]),
      .req2_data(core_req_data[2]),
      .req2_ready(core_req_ready[2]),
      .rep2_valid(core_rep_valid[2]),
      .rep2_hdr(core_rep_hdr[2]),
      .rep2_data(core_rep_data[2]),
      .rep2_ready(core_rep_ready[2]),
      .cpl2_valid(core_cpl_valid[2]),
      .cpl2_hdr(core_cpl_hdr[2]),
      .cpl2_data(core_cpl_data[2]),
      .cpl2_ready(core_cpl_ready[2]),
      .rsp2_valid(core_rsp_valid[2]),
      .rsp2_hdr(core_rsp_hdr[2]),
      .rsp2_data(core_rsp_data[2]),
      .rsp2_ready(core_rsp_ready[2]),
      .req3_valid(core_req_valid[3]),
      .req3_hdr(core_req_hdr[3]),
      .req3_data(core_req_data[3]),
      .req3_ready(core_req_ready[3]),
      .rep3_valid(core_rep_valid[3]),
      .rep3_hdr(core_rep_hdr[3]),
      .rep3_data(core_rep_data[3]),
      .rep3_ready(core_rep_ready[3]),
      .cpl3_valid(core_cpl_valid[3]),
      .cpl3_hdr(core_cpl_hdr[3]),
      .cpl3_data(core_cpl_data[3]),
      .cpl3_ready(core_cpl_ready[3]),
      .rsp3_valid(core_rsp_valid[3]),
      .rsp3_hdr(core_rsp_hdr[3]),
      .rsp3_data(core_rsp_data[3]),
      .rsp3_ready(core_rsp_ready[3]),
      .apb_psel(apb_psel),
      .apb_penable(apb_penable),
      .apb_pwrite(apb_pwrite),
      .apb_paddr(apb_paddr),
      .apb_pwdata(apb_pwdata),
      .apb_prdata(apb_prdata),
      .apb_pready(apb_pready),
      .apb_pslverr(apb_pslverr),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  int fault = 0;
  initial begin
    void'($value$plusargs("fault=%d", fault));
  end

  // State of the faults
  logic phase = 1'b0;
  longint cycle_count = 0;
  logic rsp0_idle_before = 1'b0;
  logic dropped = 1'b0;
  int rsp1_transfers = 0;
  logic capture_valid = 1'b0;
  logic armed = 1'b0;
  int high_edges = 0;
  logic replay_active = 1'b0;
  logic replay_done = 1'b0;
  logic [73:0] replay_hdr = '0;
  logic [255:0] replay_data = '0;

  logic extra_valid = 1'b0;
  logic [73:0] extra_hdr = '0;
  logic [255:0] extra_data = '0;

  logic gate_cpl0;
  logic gate_req3;
  logic gate_rsp2;
  logic gate_rep0;
  logic gate_rsp0;
  logic drop_now;
  logic apb_gate;

  assign gate_cpl0 = (fault == 3) && phase && bench_cpl_hdr[0][73:72] == 2'd2 && bench_cpl_hdr[0][51];
  assign gate_req3 = (fault == 4) && phase && bench_req_hdr[3][49];
  assign gate_rsp2 = (fault == 5) && (cycle_count % 8 == 0);
  assign gate_rep0 = (fault == 10) && (cycle_count % 32 < 2);
  assign gate_rsp0 = (fault == 11) && (cycle_count % 32 < 2);
  assign drop_now = (fault == 6) && !dropped && rsp0_idle_before && core_rsp_valid[0] && bench_rsp_ready[0] &&
                    core_rsp_hdr[0][73:72] == 2'd2;
  assign apb_gate = (fault == 9) && !presetn;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      core_req_valid[k] = bench_req_valid[k];
      core_req_hdr[k] = bench_req_hdr[k];
      core_req_data[k] = bench_req_data[k];
      bench_req_ready[k] = core_req_ready[k];
      bench_rep_valid[k] = core_rep_valid[k];
      bench_rep_hdr[k] = core_rep_hdr[k];
      bench_rep_data[k] = core_rep_data[k];
      core_rep_ready[k] = bench_rep_ready[k];
      core_cpl_valid[k] = bench_cpl_valid[k];
      core_cpl_hdr[k] = bench_cpl_hdr[k];
      core_cpl_data[k] = bench_cpl_data[k];
      bench_cpl_ready[k] = core_cpl_ready[k];
      bench_rsp_valid[k] = core_rsp_valid[k];
      bench_rsp_hdr[k] = core_rsp_hdr[k];
      bench_rsp_data[k] = core_rsp_data[k];
      core_rsp_ready[k] = bench_rsp_ready[k];
    end

    // 1, 2: a fixed header bit wrong
    if (fault == 1) begin
      bench_rsp_hdr[1][47] = 1'b1;
    end
    if (fault == 2) begin
      bench_rep_hdr[2][49] = 1'b1;
    end

    // 3, 4: an ignored bit that delays a transfer by a cycle now and then,
    // on cpl0 for load completions alone
    if (gate_cpl0) begin
      core_cpl_valid[0] = 1'b0;
      bench_cpl_ready[0] = 1'b0;
    end
    if (gate_req3) begin
      core_req_valid[3] = 1'b0;
      bench_req_ready[3] = 1'b0;
    end

    // 5: rsp2 closed in every eighth cycle
    if (gate_rsp2) begin
      bench_rsp_valid[2] = 1'b0;
      core_rsp_ready[2] = 1'b0;
    end

    // 10, 11: rep0 or rsp0 closed for two cycles in every 32
    if (gate_rep0) begin
      bench_rep_valid[0] = 1'b0;
      core_rep_ready[0] = 1'b0;
    end
    if (gate_rsp0) begin
      bench_rsp_valid[0] = 1'b0;
      core_rsp_ready[0] = 1'b0;
    end

    // 12: a third place in front of rsp3, used only while rsp3 is stalled
    if (fault == 12) begin
      core_rsp_ready[3] = !extra_valid;
      if (extra_valid) begin
        bench_rsp_valid[3] = 1'b1;
        bench_rsp_hdr[3] = extra_hdr;
        bench_rsp_data[3] = extra_data;
      end
    end

    // 6: one load result on rsp0, offered in a cycle after none, taken from
    // the core and never shown
    if (drop_now) begin
      bench_rsp_valid[0] = 1'b0;
    end

    // 7, 8: an rsp1 completion shown a second time
    if (replay_active) begin
      bench_rsp_valid[1] = 1'b1;
      bench_rsp_hdr[1] = replay_hdr;
      bench_rsp_data[1] = replay_data;
      core_rsp_ready[1] = 1'b0;
    end

    // 9: req0 and cpl0 closed while presetn is low
    if (apb_gate) begin
      core_req_valid[0] = 1'b0;
      bench_req_ready[0] = 1'b0;
      core_cpl_valid[0] = 1'b0;
      bench_cpl_ready[0] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    phase <= ~phase;
    cycle_count <= cycle_count + 1;
    rsp0_idle_before <= !bench_rsp_valid[0];
    if (drop_now) begin
      dropped <= 1'b1;
    end
    if (fault == 12) begin
      if (extra_valid && bench_rsp_ready[3]) begin
        extra_valid <= 1'b0;
      end
      if (!extra_valid && core_rsp_valid[3] && !bench_rsp_ready[3]) begin
        extra_valid <= 1'b1;
        extra_hdr <= core_rsp_hdr[3];
        extra_data <= core_rsp_data[3];
      end
    end
    if (replay_active && bench_rsp_ready[1]) begin
      replay_active <= 1'b0;
      replay_done <= 1'b1;
    end

    // 7: the 200th completion on rsp1 again in the next cycle
    if (fault == 7 && !replay_active && !replay_done && bench_rsp_valid[1] && bench_rsp_ready[1]) begin
      rsp1_transfers <= rsp1_transfers + 1;
      if (rsp1_transfers == 199) begin
        replay_active <= 1'b1;
        replay_hdr <= bench_rsp_hdr[1];
        replay_data <= bench_rsp_data[1];
      end
    end

    // 8: the last completion that rsp1 offered before a core reset, again
    // 40 cycles after the reset
    if (fault == 8 && !replay_done) begin
      if (rst_n && !armed && core_rsp_valid[1]) begin
        capture_valid <= 1'b1;
        replay_hdr <= core_rsp_hdr[1];
        replay_data <= core_rsp_data[1];
      end
      if (!rst_n && capture_valid) begin
        armed <= 1'b1;
        high_edges <= 0;
      end
      if (rst_n && armed && !replay_active) begin
        high_edges <= high_edges + 1;
        if (high_edges == 40) begin
          replay_active <= 1'b1;
        end
      end
    end
  end

endmodule
