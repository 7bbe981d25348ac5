`timescale 1ns/1ps

package oc_late_sync_pkg;

  int instances = 0;
  int late_total = 0;
  int percent = 0;

endpackage

// a first stage that has just taken a new value is held at its old value until the falling edge,
// so q follows one clk edge late, as after a late resolution. force leaves the design as it is
module oc_late_sync #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] first_stage
);

  int percent = 0;
  bit verbose = 1'b0;
  int seed = 1;
  longint unsigned path_hash = 64'hCBF2_9CE4_8422_2325;
  string path;
  int transitions = 0;
  int late = 0;

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] kept;
  logic [WIDTH-1:0] late_bits;
  bit resolving = 1'b0;
  bit resolve_next = 1'b0;

  function automatic longint unsigned mix(longint unsigned x);
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic bit draw(int count, int bit_no);
    longint unsigned h;
    h = mix(path_hash ^ mix(longint'(seed) * 64'h9E37_79B9_7F4A_7C15));
    h = mix(h ^ (longint'(count) << 8) ^ longint'(bit_no));
    return int'(h % 100) < percent;
  endfunction

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++) begin
      path_hash = path_hash ^ longint'(path[i]);
      path_hash = path_hash * 64'h0000_0100_0000_01B3;
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("late_sync=%d", percent)) percent = 0;
    if (percent < 0) percent = 0;
    if (percent > 100) percent = 100;
    verbose = $test$plusargs("late_sync_verbose");
    oc_late_sync_pkg::percent = percent;
    oc_late_sync_pkg::instances++;
  end

  // the edge after a hold resolves the held transition and draws nothing
  initial
    forever begin
      @(posedge clk);
      previous = first_stage;
      resolving = resolve_next;
      resolve_next = 1'b0;
      @(first_stage or negedge clk);
      if (clk === 1'b1 && !resolving && percent > 0 && first_stage !== previous
          && !$isunknown(previous) && !$isunknown(first_stage)) begin
        transitions++;
        late_bits = '0;
        for (int b = 0; b < WIDTH; b++)
          if (first_stage[b] !== previous[b] && draw(transitions, b)) late_bits[b] = 1'b1;
        if (late_bits != '0) begin
          kept = (first_stage & ~late_bits) | (previous & late_bits);
          late++;
          oc_late_sync_pkg::late_total++;
          if (verbose)
            $display("LATE SYNC %s at %0.3f ns: first_stage held at %b for one cycle, transition %0d",
                     path, $realtime, kept, transitions);
          force oc_sync.first_stage = kept;
          @(negedge clk);
          release oc_sync.first_stage;
          resolve_next = 1'b1;
        end
      end
    end

endmodule

module oc_late_sync_check;

  initial begin
    #(0.01);
    if (oc_late_sync_pkg::instances == 0) begin
      $display("LATE SYNC ERROR: the bind matched no oc_sync instance");
      $fatal(1, "the bind matched no oc_sync instance");
    end
  end

  final
    $display("LATE SYNC SUMMARY: %0d late resolutions in %0d synchronizers at %0d%%",
             oc_late_sync_pkg::late_total, oc_late_sync_pkg::instances, oc_late_sync_pkg::percent);

endmodule

bind oc_sync oc_late_sync #(.WIDTH(WIDTH)) u_late_sync (.clk(clk), .first_stage(first_stage));
bind lillebaelt_oc_tb oc_late_sync_check u_late_sync_check ();
