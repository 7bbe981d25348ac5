module oc_element_bank (
  input  logic          clk,
`ifdef OC_LOW_POWER
  input  logic          test_enable,
`endif
  input  logic          enable,
  input  logic          write,
  input  logic [5:0]    row,
  input  logic [1023:0] write_data,
  output logic [1023:0] read_data
);

  for (genvar m = 0; m < 4; m++) begin : slice
    oc_sram_64x256 u_sram (
      .clk        (clk),
`ifdef OC_LOW_POWER
      .test_enable (test_enable),
`endif
      .enable     (enable),
      .write      (write),
      .address    (row),
      .write_data (write_data[256*m +: 256]),
      .read_data  (read_data[256*m +: 256])
    );
  end

endmodule
