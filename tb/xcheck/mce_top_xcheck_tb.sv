`timescale 1ns / 1ps
// Four-state check of the mce_top netlist after reset (Icarus)

// xcheck_internal.svh, the list of clock gate enables and SRAM controls, is
// written from the netlists by scripts/xcheck/prepare.py
module mce_top_xcheck_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.1;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int IDLE_CYCLES = 48;
  localparam int TAIL_CYCLES = 32;
  localparam int RESPONSE_CYCLES = 64;
  localparam int COMMAND_PCLK_CYCLES = 40;
  localparam real TIME_LIMIT = 3000.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Links, indexed by slice
  logic [3:0] req_valid = '0;
  logic [3:0][73:0] req_hdr = '0;
  logic [3:0][255:0] req_data = '0;
  wire [3:0] req_ready;
  wire [3:0] rep_valid;
  wire [3:0][73:0] rep_hdr;
  wire [3:0][255:0] rep_data;
  logic [3:0] rep_ready = '1;
  logic [3:0] cpl_valid = '0;
  logic [3:0][73:0] cpl_hdr = '0;
  logic [3:0][255:0] cpl_data = '0;
  wire [3:0] cpl_ready;
  wire [3:0] rsp_valid;
  wire [3:0][73:0] rsp_hdr;
  wire [3:0][255:0] rsp_data;
  logic [3:0] rsp_ready = '1;

  // APB and scan
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [6:0] scan_in = '0;
  wire [6:0] scan_out;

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
      .apb_psel   (apb_psel),
      .apb_penable(apb_penable),
      .apb_pwrite (apb_pwrite),
      .apb_paddr  (apb_paddr),
      .apb_pwdata (apb_pwdata),
      .apb_prdata (apb_prdata),
      .apb_pready (apb_pready),
      .apb_pslverr(apb_pslverr),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Findings
  int failures = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int internal_samples = 0;
  int internal_unknown = 0;
  int first_cycle_known = -1;
  int core_cycle = 0;
  logic checking_core = 1'b0;
  logic checking_apb = 1'b0;
  logic checking_internal = 1'b0;
  logic released = 1'b0;
  string phase = "reset";
  string reported[$];
  int reported_samples[$];
  string reported_phases[$];
  string reported_last_phase[$];

  `include "xcheck_internal.svh"

  bit internal_seen[INTERNAL_PINS];

  // Reports each signal when it is first seen unknown, and counts its samples
  // and the phases in which they fall
  function automatic void unknown(string kind, string name, string value);
    string key = {kind, " ", name};
    failures++;
    foreach (reported[i]) begin
      if (reported[i] == key) begin
        reported_samples[i]++;
        if (reported_last_phase[i] != phase) begin
          reported_phases[i] = {reported_phases[i], ", ", phase};
          reported_last_phase[i] = phase;
        end
        return;
      end
    end
    reported.push_back(key);
    reported_samples.push_back(1);
    reported_phases.push_back(phase);
    reported_last_phase.push_back(phase);
    $display("XCHECK FAIL %s unknown at %0.3f ns (core cycle %0d, %s)%s", key, $realtime, core_cycle, phase, value);
  endfunction

  // An unknown clock gate enable or SRAM control fails the check too, because
  // the models then act as if it were known
  function automatic void internal(int index, string name);
    failures++;
    internal_unknown++;
    if (!internal_seen[index]) begin
      internal_seen[index] = 1'b1;
      $display("XCHECK INTERNAL %s unknown at %0.3f ns (core cycle %0d, %s)", name, $realtime, core_cycle, phase);
    end
  endfunction

  // Core control outputs, and headers and data while their valid is high.
  // Each header and data word is copied before the test because Icarus gives
  // $isunknown of a packed array element with a variable index as 1.
  always @(negedge clk) begin : core_check
    logic [73:0] header;
    logic [255:0] data;
    core_cycle++;
    if (checking_core) begin
      core_samples++;
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(req_ready[k])) unknown("control", $sformatf("req%0d_ready", k), "");
        if ($isunknown(cpl_ready[k])) unknown("control", $sformatf("cpl%0d_ready", k), "");
        if ($isunknown(rep_valid[k])) unknown("control", $sformatf("rep%0d_valid", k), "");
        if ($isunknown(rsp_valid[k])) unknown("control", $sformatf("rsp%0d_valid", k), "");
        if (rep_valid[k] !== 1'b0) begin
          header = rep_hdr[k];
          data = rep_data[k];
          if ($isunknown(header)) unknown("data", $sformatf("rep%0d_hdr", k), $sformatf(" (%h)", header));
          if ($isunknown(data)) unknown("data", $sformatf("rep%0d_data", k), $sformatf(" (%h)", data));
        end
        if (rsp_valid[k] !== 1'b0) begin
          header = rsp_hdr[k];
          data = rsp_data[k];
          if ($isunknown(header)) unknown("data", $sformatf("rsp%0d_hdr", k), $sformatf(" (%h)", header));
          if ($isunknown(data)) unknown("data", $sformatf("rsp%0d_data", k), $sformatf(" (%h)", data));
        end
      end
      for (int chain = 0; chain < 7; chain++) begin
        if (released && $isunknown(scan_out[chain])) unknown("control", $sformatf("scan_out[%0d]", chain), "");
      end
    end
    if (checking_internal) begin
      internal_samples++;
      check_internal();
    end
  end

  // APB control outputs
  always @(negedge pclk) begin
    if (checking_apb) begin
      apb_samples++;
      if ($isunknown(apb_pready)) unknown("control", "apb_pready", "");
      if (released && $isunknown(apb_pslverr)) unknown("control", "apb_pslverr", "");
      for (int chain = 0; chain < 7; chain++) begin
        if (released && $isunknown(scan_out[chain])) unknown("control", $sformatf("scan_out[%0d]", chain), "");
      end
    end
  end

  // First core cycle with every control output known, for the record
  always @(negedge clk) begin
    if (first_cycle_known < 0 && !$isunknown({req_ready, cpl_ready, rep_valid, rsp_valid})) begin
      first_cycle_known = core_cycle;
      $display("XCHECK NOTE core control outputs first all known at core cycle %0d (%0.3f ns)", core_cycle,
               $realtime);
    end
  end

  // APB read: setup, then access until pready, data taken before the edge
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waited < 16) begin
      waited++;
      @(negedge pclk);
    end
    data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("XCHECK FAIL apb read of 0x%03h: pready is %b after %0d wait cycles", address, apb_pready, waited);
    end else if ($isunknown(apb_prdata)) begin
      unknown("data", "apb_prdata", $sformatf(" (read of 0x%03h: %h)", address, apb_prdata));
    end else begin
      $display("XCHECK NOTE apb read of 0x%03h: 0x%08h, pslverr %b", address, apb_prdata, apb_pslverr);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  endtask

  // One request per slice: every group is disabled after a core reset, so each
  // is refused and answered with status 2. One member completion per slice
  // matches no entry and is dropped.
  task automatic first_traffic();
    logic [3:0] requested = '0;
    logic [3:0] completed = '0;
    logic [3:0] answered = '0;
    logic [73:0] header;
    logic [255:0] data;
    int waited = 0;
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      req_valid[k] = 1'b1;
      req_hdr[k] = {2'd0, 6'(16 * k + 1), 8'(k + 1), 7'd5, 2'd0, 2'd0, 47'h123_4567_8900};
      req_data[k] = {8{32'h3f80_0000 + k}};
      cpl_valid[k] = 1'b1;
      cpl_hdr[k] = {2'd3, 6'(16 * k + 2), 8'h00, 7'd0, 2'd0, 2'(k), 47'd0};
      cpl_data[k] = '0;
    end
    while ((requested & completed & answered) != 4'hf && waited < RESPONSE_CYCLES) begin
      @(posedge clk);
      for (int k = 0; k < 4; k++) begin
        if (req_valid[k] && req_ready[k] === 1'b1) requested[k] = 1'b1;
        if (cpl_valid[k] && cpl_ready[k] === 1'b1) completed[k] = 1'b1;
        if (rsp_valid[k] === 1'b1) begin
          header = rsp_hdr[k];
          data = rsp_data[k];
          answered[k] = 1'b1;
          $display("XCHECK NOTE slice %0d requester completion: cls %0d tag %0d status %0d, data %0s", k,
                   header[73:72], header[65:58], header[50:49],
                   $isunknown(data) ? "unknown" : (data == '0 ? "zero" : "not zero"));
        end
      end
      @(negedge clk);
      waited++;
      for (int k = 0; k < 4; k++) begin
        if (requested[k]) req_valid[k] = 1'b0;
        if (completed[k]) cpl_valid[k] = 1'b0;
      end
    end
    req_valid = '0;
    cpl_valid = '0;
    if ((requested & completed & answered) != 4'hf) begin
      failures++;
      $display("XCHECK FAIL traffic after reset: requests taken %b, completions taken %b, answers %b after %0d cycles",
               requested, completed, answered, waited);
    end
  endtask

  // Table read of one slice's status word (target 5) through the APB block
  task automatic slice_status_read(int k);
    logic [31:0] data;
    int waited = 0;
    apb_write(12'h004, {16'd0, 8'd0, 1'b0, 3'd5, 2'd0, 2'(k)});
    apb_write(12'h010, 32'd0);
    data = 32'd1;
    while (data[0] !== 1'b0 && waited < COMMAND_PCLK_CYCLES) begin
      apb_read(12'h014, data);
      waited++;
    end
    if (data[0] !== 1'b0) begin
      failures++;
      $display("XCHECK FAIL table read of slice %0d status: busy still %b", k, data[0]);
    end
    apb_read(12'h018, data);
    apb_read(12'h01c, data);
  endtask

  // Run
  initial begin
    logic [31:0] data;
    $timeformat(-9, 3, " ns", 10);

    // Both resets asserted from time 0; checks start once each domain has
    // taken the reset (3 clk cycles, 2 pclk cycles)
    fork
      begin
        repeat (4) @(negedge clk);
        checking_core = 1'b1;
      end
      begin
        repeat (2) @(negedge pclk);
        checking_apb = 1'b1;
      end
    join
    repeat (RESET_PCLK_CYCLES - 2) @(negedge pclk);
    presetn = 1'b1;
    #(0.4 * CLK_PERIOD);
    rst_n = 1'b1;
    released = 1'b1;
    phase = "after reset";
    $display("XCHECK NOTE resets released at %0.3f ns (presetn) and %0.3f ns (rst_n)", $realtime - 0.4 * CLK_PERIOD,
             $realtime);

    repeat (IDLE_CYCLES) @(negedge clk);
    checking_internal = 1'b1;
    phase = "traffic";
    first_traffic();
    apb_read(12'h000, data);
    apb_read(12'h014, data);
    apb_read(12'h020, data);
    slice_status_read(0);
    phase = "tail";
    repeat (TAIL_CYCLES) @(negedge clk);

    $display("XCHECK NOTE %0d core samples, %0d APB samples, %0d core cycles, %0d internal samples, %0d unknown",
             core_samples, apb_samples, core_cycle, internal_samples, internal_unknown);
    foreach (reported[i]) begin
      $display("XCHECK SUMMARY %s unknown in %0d samples (%s)", reported[i], reported_samples[i], reported_phases[i]);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown or failed samples", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(TIME_LIMIT);
    $display("XCHECK FAIL time limit of %0.1f ns reached", TIME_LIMIT);
    $finish;
  end

endmodule
