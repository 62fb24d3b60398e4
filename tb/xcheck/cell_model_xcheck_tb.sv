`timescale 1ns / 1ps
// Four-state behaviour of the cell models that the netlist check uses
module cell_model_xcheck_tb;

  int failures = 0;

  task automatic expect_value(string what, logic seen, logic expected);
    if (seen !== expected) begin
      failures++;
      $display("CELLS FAIL %s: %b, expected %b", what, seen, expected);
    end else begin
      $display("CELLS ok   %s: %b", what, seen);
    end
  endtask

  // Scan flop without reset
  logic scan_clk = 1'b0;
  logic scan_d = 1'b0;
  logic scan_se = 1'b0;
  logic scan_si = 1'b0;
  wire scan_qn;

  SDFHx1_ASAP7_75t_L scan_flop (
      .CLK(scan_clk),
      .D  (scan_d),
      .SE (scan_se),
      .SI (scan_si),
      .QN (scan_qn)
  );

  task automatic scan_edge(logic d, logic se, logic si);
    scan_d = d;
    scan_se = se;
    scan_si = si;
    #1 scan_clk = 1'b1;
    #1 scan_clk = 1'b0;
  endtask

  // Flop with asynchronous set and reset, as in the reset synchronizers
  logic sync_clk = 1'b0;
  logic sync_d = 1'b1;
  logic sync_resetn = 1'b1;
  logic sync_setn = 1'b1;
  wire sync_qn;

  DFFASRHQNx1_ASAP7_75t_L sync_flop (
      .CLK   (sync_clk),
      .D     (sync_d),
      .RESETN(sync_resetn),
      .SETN  (sync_setn),
      .QN    (sync_qn)
  );

  // Clock gate
  logic gate_clk = 1'b0;
  logic gate_enable = 1'bx;
  logic gate_se = 1'b0;
  wire gated_clk;

  ICGx1_ASAP7_75t_L clock_gate (
      .CLK (gate_clk),
      .ENA (gate_enable),
      .SE  (gate_se),
      .GCLK(gated_clk)
  );

  // Gates: a controlling input blocks an unknown one
  logic and_a = 1'b0;
  logic and_b = 1'bx;
  wire and_y;
  logic mux_a = 1'b0;
  logic mux_b = 1'b1;
  logic mux_select = 1'bx;
  wire mux_y;

  AND2x2_ASAP7_75t_L and_gate (
      .A(and_a),
      .B(and_b),
      .Y(and_y)
  );

  AO22x1_ASAP7_75t_L mux_gate (
      .A1(mux_a),
      .A2(~mux_select),
      .B1(mux_b),
      .B2(mux_select),
      .Y (mux_y)
  );

  // SRAM: a word never written reads unknown
  logic ram_clk = 1'b0;
  logic ram_ce = 1'b1;
  logic ram_we = 1'b0;
  logic [6:0] ram_addr = 7'd9;
  logic [63:0] ram_wd = '0;
  wire [63:0] ram_rd;

  fakeram7_128x64 ram (
      .clk    (ram_clk),
      .ce_in  (ram_ce),
      .we_in  (ram_we),
      .addr_in(ram_addr),
      .wd_in  (ram_wd),
      .rd_out (ram_rd)
  );

  initial begin
    // Scan flop
    #0.5;
    expect_value("SDFHx1 QN before the first edge", scan_qn, 1'bx);
    scan_edge(1'b1, 1'b0, 1'b0);
    expect_value("SDFHx1 QN after D=1", scan_qn, 1'b0);
    scan_edge(1'b0, 1'b0, 1'b1);
    expect_value("SDFHx1 QN after D=0", scan_qn, 1'b1);
    scan_edge(1'b1, 1'bx, 1'b0);
    expect_value("SDFHx1 QN, SE unknown, D=1 SI=0", scan_qn, 1'bx);
    scan_edge(1'b0, 1'bx, 1'b1);
    expect_value("SDFHx1 QN, SE unknown, D=0 SI=1", scan_qn, 1'bx);
    scan_edge(1'b1, 1'bx, 1'b1);
    expect_value("SDFHx1 QN, SE unknown, D=SI=1", scan_qn, 1'b0);
    scan_edge(1'b0, 1'bx, 1'b0);
    expect_value("SDFHx1 QN, SE unknown, D=SI=0", scan_qn, 1'b1);
    scan_edge(1'bx, 1'b0, 1'b0);
    expect_value("SDFHx1 QN after D unknown", scan_qn, 1'bx);
    scan_edge(1'b0, 1'b1, 1'b1);
    expect_value("SDFHx1 QN after SE=1 SI=1 D=0", scan_qn, 1'b0);

    // Reset synchronizer flop: asynchronous reset with no clock edge
    expect_value("DFFASRHQNx1 QN before reset", sync_qn, 1'bx);
    #1 sync_resetn = 1'b0;
    #0.1;
    expect_value("DFFASRHQNx1 QN in reset, no clock", sync_qn, 1'b1);
    #1 sync_resetn = 1'b1;
    #1 sync_clk = 1'b1;
    #1 sync_clk = 1'b0;
    expect_value("DFFASRHQNx1 QN after D=1", sync_qn, 1'b0);

    // Clock gate with an unknown enable
    #1 gate_clk = 1'b1;
    #0.1;
    expect_value("ICGx1 GCLK, enable unknown, CLK high", gated_clk, 1'bx);
    #1 gate_clk = 1'b0;
    gate_enable = 1'b0;
    #1 gate_clk = 1'b1;
    #0.1;
    expect_value("ICGx1 GCLK, enable 0, CLK high", gated_clk, 1'b0);
    #1 gate_clk = 1'b0;

    // Gates
    #0.1;
    expect_value("AND2 with inputs 0 and unknown", and_y, 1'b0);
    and_a = 1'b1;
    #0.1;
    expect_value("AND2 with inputs 1 and unknown", and_y, 1'bx);
    expect_value("AO22 as a mux, select unknown, inputs differ", mux_y, 1'bx);
    mux_a = 1'b1;
    #0.1;
    if (mux_y !== 1'b1) begin
      $display("CELLS note AO22 as a mux, select unknown, inputs equal: %b (pessimistic)", mux_y);
    end

    // SRAM
    #1 ram_clk = 1'b1;
    #1 ram_clk = 1'b0;
    expect_value("fakeram7_128x64 read of a word never written", ram_rd[0], 1'bx);

    // Known optimism of the models, recorded rather than checked
    scan_edge(1'b1, 1'b0, 1'b0);
    scan_d = 1'b0;
    #1 scan_clk = 1'bx;
    #1 scan_clk = 1'b0;
    $display("CELLS note SDFHx1 QN after a 0 to x clock edge with D=0 from QN=0: %b (a real flop is unknown)", scan_qn);

    if (failures == 0) begin
      $display("CELLS PASS");
    end else begin
      $display("CELLS FAIL %0d", failures);
    end
    $finish;
  end

endmodule
