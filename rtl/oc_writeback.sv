module oc_writeback (
  input  logic          clk,
  input  logic          reset,
`ifdef OC_LOW_POWER
  input  logic          test_enable,
`endif

  input  logic          wb_valid,
  input  logic [8:0]    wb_reg,
  input  logic [1023:0] wb_data,
  input  logic [127:0]  wb_scale,

  output logic [7:0]    write_element,
  output logic [3:0]    write_scale,
  output logic [6:0]    write_row,
  output logic [1023:0] write_data,
  output logic [127:0]  write_scale_data
);

  logic [7:0] element_decode;
  logic [3:0] scale_decode;

  assign element_decode = 8'b1 << wb_reg[2:0];
  assign scale_decode = 4'b1 << wb_reg[1:0];

  // bank one-hots carry the valid, so they drive the bank enables directly
  always_ff @(posedge clk) begin
    if (reset) begin
      write_element <= '0;
      write_scale <= '0;
    end else begin
      write_element <= element_decode & {8{wb_valid}};
      write_scale <= scale_decode & {4{wb_valid}};
    end
  end

  // in release 1.2 the word, its row and its scale row load only when a writeback is taken (wb_ready is
  // low in reset), so that the 1,152 wires to every bank's data pins switch only then. The banks use
  // them only in the cycle after a taken writeback, with their write enables
`ifdef OC_LOW_POWER
  logic data_clk;

  oc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wb_valid & ~reset),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
`else
  always_ff @(posedge clk) begin
`endif
    write_row <= wb_reg[8:2];
    write_data <= wb_data;
    write_scale_data <= wb_scale;
  end

endmodule
