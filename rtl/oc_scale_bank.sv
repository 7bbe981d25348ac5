module oc_scale_bank (
  input  logic         clk,
`ifdef OC_LOW_POWER
  input  logic         test_enable,
`endif
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  for (genvar h = 0; h < 2; h++) begin : half
    oc_sram_128x64 u_sram (
      .clk        (clk),
`ifdef OC_LOW_POWER
      .test_enable (test_enable),
`endif
      .enable     (enable),
      .write      (write),
      .address    (row),
      .write_data (write_data[64*h +: 64]),
      .read_data  (read_data[64*h +: 64])
    );
  end

endmodule
