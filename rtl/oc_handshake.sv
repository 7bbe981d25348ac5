module oc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_clear,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,
  input  logic             destination_clk,
  input  logic             destination_clear,
  output logic             destination_valid,
  output logic             destination_busy,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge_seen;
  logic             send_taken;
  logic             request_seen;
  logic             request_handled;

  // source end
  oc_sync u_acknowledge_sync (
    .clk(source_clk),
    .d  (request_seen),
    .q  (acknowledge_seen)
  );

  assign source_busy = request | acknowledge_seen;
  assign send_taken = source_send & ~source_busy & ~source_clear;

  // a clear from the other domain leaves a raised request up until its acknowledge is seen, because dropping it
  // early would let that late acknowledge complete the next request, or change held_data while it is captured.
  // source_reset drops it at once. That is safe for the source domain's own reset, whose minimum length and the
  // wait for the first send after it outlast the acknowledge of the dropped request, and for a clear that keeps the
  // destination closed until request_seen has fallen (destination_busy), as the 1.2 GHz grade's closure does
  always_ff @(posedge source_clk) begin
    if (source_reset)
      request <= 1'b0;
    else if (send_taken)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;
  end

  always_ff @(posedge source_clk) begin
    if (send_taken)
      held_data <= source_data;
  end

  // destination end
  oc_sync u_request_sync (
    .clk(destination_clk),
    .d  (request),
    .q  (request_seen)
  );

  // request_handled has no clear: it stays request_seen one cycle late, so a request seen during a clear is
  // acknowledged without being delivered, and no request is delivered twice
  always_ff @(posedge destination_clk) begin
    request_handled <= request_seen;
  end

  assign destination_valid = request_seen & ~request_handled & ~destination_clear;
  assign destination_busy = request_seen;

  always_ff @(posedge destination_clk) begin
    if (destination_valid)
      destination_data <= held_data;
  end

endmodule
