module oc_dispatch #(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [NUM_COLLECTORS-1:0]     collector_enable,
  input  logic [NUM_COLLECTORS-1:0]     collector_busy,

  input  logic                          head_valid,
  input  logic [20:0]                   head_data,
  output logic                          pop,

  output logic [NUM_COLLECTORS-1:0]     load,
  output logic [1:0][7:0]               element_bank,
  output logic [1:0][3:0]               scale_bank,
  output logic [1:0][6:0]               row,
  output logic                          fp4,
  output logic                          short_block
);

  localparam int WIDTH = 2 * NUM_COLLECTORS;

  // next collector in order, one-hot
  logic [NUM_COLLECTORS-1:0] start;
  logic [WIDTH-1:0]          search;
  logic [WIDTH-1:0]          found;
  logic [NUM_COLLECTORS-1:0] target;
  logic [NUM_COLLECTORS-1:0] following;

  // the enables are searched twice over so that the search can wrap past the last collector
  assign search = {collector_enable, collector_enable} & ~({{NUM_COLLECTORS{1'b0}}, start} - WIDTH'(1));
  assign found = search & (~search + WIDTH'(1));
  assign target = found[NUM_COLLECTORS-1:0] | found[WIDTH-1:NUM_COLLECTORS];
  assign following = NUM_COLLECTORS'({target, target} >> (NUM_COLLECTORS - 1));

  assign pop = head_valid & |(target & ~collector_busy);
  assign load = target & {NUM_COLLECTORS{pop}};

  always_ff @(posedge clk) begin
    if (reset)
      start <= NUM_COLLECTORS'(1);
    else if (pop)
      start <= following;
  end

  // operand decode
  for (genvar o = 0; o < 2; o++) begin : operand
    logic [8:0] register_number;

    assign register_number = head_data[9*o +: 9];
    assign element_bank[o] = 8'b1 << register_number[2:0];
    assign scale_bank[o] = 4'b1 << register_number[1:0];
    assign row[o] = register_number[8:2];
  end

  assign fp4 = head_data[19:18] == 2'd2;
  assign short_block = head_data[20];

endmodule
