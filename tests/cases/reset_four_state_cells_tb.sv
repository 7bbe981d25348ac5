`timescale 1ns/1ps

module reset_four_state_cells_tb;

  logic clk = 1'b0;
  logic d = 1'bx;
  logic ena = 1'bx;
  logic se = 1'b0;
  logic si = 1'b0;
  wire  flop_qn;
  wire  scan_qn;
  wire  gated_clk;
  wire  latch_q;

  DFFHQNx1_ASAP7_75t_R u_flop (.QN(flop_qn), .D(d), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_scan_flop (.QN(scan_qn), .D(d), .SE(se), .SI(si), .CLK(clk));
  ICGx1_ASAP7_75t_R u_clock_gate (.GCLK(gated_clk), .ENA(ena), .SE(se), .CLK(clk));
  DLLx1_ASAP7_75t_R u_lockup_latch (.Q(latch_q), .D(d), .CLK(clk));

  int errors = 0;
  int checks = 0;

  task automatic check(string name, logic actual, logic expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $error("%s is %b, expected %b, at %0.1f ns", name, actual, expected, $realtime);
    end
  endtask

  task automatic check_cells(logic flop, logic scan_flop, logic clock, logic latch);
    check("DFFHQN QN", flop_qn, flop);
    check("SDFH QN", scan_qn, scan_flop);
    check("ICG GCLK", gated_clk, clock);
    check("DLL Q", latch_q, latch);
  endtask

  task automatic rise();
    #1 clk = 1'b1;
    #1;
  endtask

  task automatic fall();
    #1 clk = 1'b0;
    #1;
  endtask

  initial begin
    // nothing clocked yet, the gate closed while clk is low
    #1;
    check_cells(1'bx, 1'bx, 1'b0, 1'bx);

    // an unknown enable gives an unknown clock, an unknown D an unknown state
    rise();
    check_cells(1'bx, 1'bx, 1'bx, 1'bx);

    d = 1'b1;
    ena = 1'b0;
    fall();
    check_cells(1'bx, 1'bx, 1'b0, 1'b1);
    rise();
    check_cells(1'b0, 1'b0, 1'b0, 1'b1);

    // the latch holds while clk is high
    d = 1'b0;
    #1;
    check("DLL Q", latch_q, 1'b1);

    ena = 1'b1;
    fall();
    check_cells(1'b0, 1'b0, 1'b0, 1'b0);
    rise();
    check_cells(1'b1, 1'b1, 1'b1, 1'b0);

    // scan enable opens the gate whatever the enable, and shifts SI in
    ena = 1'bx;
    se = 1'b1;
    si = 1'b1;
    fall();
    rise();
    check_cells(1'b1, 1'b0, 1'b1, 1'b0);

    // an unknown scan enable is harmless where D and SI agree, and not where they differ
    se = 1'bx;
    ena = 1'b1;
    d = 1'b1;
    fall();
    rise();
    check_cells(1'b0, 1'b0, 1'b1, 1'b1);
    d = 1'b0;
    fall();
    rise();
    check_cells(1'b1, 1'bx, 1'b1, 1'b0);

    // a known state is lost to an unknown D
    se = 1'b0;
    d = 1'bx;
    fall();
    rise();
    check_cells(1'bx, 1'bx, 1'b1, 1'bx);

    if (errors == 0)
      $display("cell check passed: %0d checks", checks);
    $finish;
  end

endmodule
