module oc_sram_128x64 (
  input  logic        clk,
`ifdef OC_LOW_POWER
  input  logic        test_enable,
`endif
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

`ifdef OC_LOW_POWER
  // release 1.2 clocks the macro only in a cycle that reads or writes it, since its Liberty charges
  // each clock edge whether ce_in is high or not. Its read data are used only in the cycle after an
  // access, so a stopped clock changes no value in use. The gate stands for the macro's last clock
  // buffer: the flow finds it, gives it the drive of that buffer and places it at the clock pin
  // (lp/macro_gates.tcl). In shift mode it is open
  logic macro_clk;

  oc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );
`endif

  fakeram7_128x64 u_macro (
`ifdef OC_LOW_POWER
    .clk     (macro_clk),
`else
    .clk     (clk),
`endif
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
