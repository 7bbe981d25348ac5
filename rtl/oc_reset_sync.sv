module oc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic released;

  // both edges of rst_n pass through plain flip-flops, so the main domain also enters reset at a clk edge
  oc_sync u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (released)
  );

  assign reset = ~released;

endmodule
