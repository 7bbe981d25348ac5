module oc_conflict_counters #(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      fabric_reset_seen,
  input  logic                      ctrl_arrived,
  input  logic [4:0]                ctrl_copy,
  output logic                      ctrl_valid,
  output logic [NUM_COLLECTORS-1:0] ctrl_mask,
  input  logic [7:0]                element_conflict,
  input  logic [3:0]                scale_conflict,
  input  logic                      set_taken,
  input  logic                      snapshot_request,
  output logic                      snapshot_send,
  output logic [415:0]              snapshot_data,
  input  logic                      snapshot_return_busy
);

  localparam int NUM_COUNTERS = 13;

  logic                    drop_ctrl;
  logic                    copy_loaded;
  logic                    counter_enable;
  logic                    counter_clear;
  logic [NUM_COUNTERS-1:0] events;
  logic                    snapshot_pending;

  assign drop_ctrl = reset | fabric_reset_seen;

  // ctrl_copy is loaded at the edge where ctrl_arrived is high, so the main copy is that register itself,
  // qualified by ctrl_valid, rather than a second register loaded at the same edge
  always_ff @(posedge clk) begin
    if (drop_ctrl)
      ctrl_valid <= 1'b0;
    else if (ctrl_arrived)
      ctrl_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      copy_loaded <= 1'b0;
    else if (ctrl_arrived)
      copy_loaded <= 1'b1;
  end

  assign counter_enable = ctrl_valid & ctrl_copy[0];
  assign counter_clear = ctrl_valid & ctrl_copy[1];

  // the mask outlives a fabric reset, so requests already queued finish with it
  assign ctrl_mask = copy_loaded ? ctrl_copy[2 +: NUM_COLLECTORS] : '1;

  // the refusals settle late in the cycle, so they are counted one edge later
  always_ff @(posedge clk) begin
    if (reset)
      events <= '0;
    else
      events <= {set_taken, scale_conflict, element_conflict};
  end

  // saturating counters
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic [31:0] value;

    always_ff @(posedge clk) begin
      if (reset | counter_clear)
        value <= '0;
      else if (counter_enable & events[index] & ~&value)
        value <= value + 32'd1;
    end

    assign snapshot_data[32*index +: 32] = value;
  end

  // snapshot, captured by the return crossing at the edge it takes snapshot_send
  assign snapshot_send = snapshot_pending & ~snapshot_return_busy;

  always_ff @(posedge clk) begin
    if (drop_ctrl)
      snapshot_pending <= 1'b0;
    else if (snapshot_request)
      snapshot_pending <= 1'b1;
    else if (snapshot_send)
      snapshot_pending <= 1'b0;
  end

endmodule
