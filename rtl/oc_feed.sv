module oc_feed #(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   test_enable,

  input  logic [NUM_COLLECTORS-1:0]              dispatched,
  input  logic [NUM_COLLECTORS-1:0]              complete,
  output logic [NUM_COLLECTORS-1:0]              hand_off,

  input  logic [NUM_COLLECTORS-1:0][1:0][1023:0] element_slot,
  input  logic [NUM_COLLECTORS-1:0][1:0][127:0]  scale_slot,
  input  logic [NUM_COLLECTORS-1:0]              fp4,
  input  logic [NUM_COLLECTORS-1:0]              short_block,

  input  logic                                   feed_ready,
  output logic                                   out_valid,
  output logic [2303:0]                          out_data
);

  // Each collector holds at most a waiting request and a set, so 2 entries per collector
  // always suffice. An entry is the one-hot number of its collector, and zero when empty.
  localparam int DEPTH = 2 * NUM_COLLECTORS;

  logic [DEPTH-1:0][NUM_COLLECTORS-1:0] order;
  logic [DEPTH-1:0][NUM_COLLECTORS-1:0] behind;
  logic [DEPTH-1:0][NUM_COLLECTORS-1:0] shifted;
  logic [DEPTH:0]                       occupied;
  logic [DEPTH-1:0][NUM_COLLECTORS-1:0] order_next;
  logic                                 skid_valid;
  logic                                 taken;

  assign hand_off = order[0] & complete & {NUM_COLLECTORS{~skid_valid}};
  assign taken = |hand_off;

  // order of sets
  assign behind = {{NUM_COLLECTORS{1'b0}}, order[DEPTH-1:1]};
  assign occupied[0] = 1'b1;

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic tail;

    assign shifted[i] = taken ? behind[i] : order[i];
    assign occupied[i + 1] = |shifted[i];
    assign tail = occupied[i] & ~occupied[i + 1];
    assign order_next[i] = shifted[i] | (dispatched & {NUM_COLLECTORS{tail}});
  end

  always_ff @(posedge clk) begin
    if (reset)
      order <= '0;
    else
      order <= order_next;
  end

  // oldest set
  logic [1:0][1023:0] element_set;
  logic [1:0][127:0]  scale_set;
  logic               set_fp4;
  logic               set_short_block;

  always_comb begin
    element_set = '0;
    scale_set = '0;
    set_fp4 = 1'b0;
    set_short_block = 1'b0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      element_set = element_set | ({2048{order[0][c]}} & element_slot[c]);
      scale_set = scale_set | ({256{order[0][c]}} & scale_slot[c]);
      set_fp4 = set_fp4 | (order[0][c] & fp4[c]);
      set_short_block = set_short_block | (order[0][c] & short_block[c]);
    end
  end

  // lanes with their scale bytes
  logic [2303:0] placed;

  for (genvar j = 0; j < 16; j++) begin : lane
    logic [1:0][7:0] scale_byte;

    for (genvar o = 0; o < 2; o++) begin : operand
      always_comb begin
        if (set_fp4 && set_short_block)
          scale_byte[o] = scale_set[o][8*j +: 8];
        else if (set_fp4 || set_short_block)
          scale_byte[o] = scale_set[o][8*(j/2) +: 8];
        else
          scale_byte[o] = scale_set[o][8*(j/4) +: 8];
      end
    end

    assign placed[144*j +: 144] = {scale_byte[1], element_set[1][64*j +: 64], scale_byte[0], element_set[0][64*j +: 64]};
  end

  // output and skid registers
  logic out_free;
  logic out_load;
  logic skid_load;

  assign out_free = ~out_valid | feed_ready;
  assign out_load = out_free & (skid_valid | taken);
  assign skid_load = taken & ~out_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~out_free | skid_valid | taken;
      skid_valid <= (skid_valid & ~out_free) | skid_load;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : slice
    logic         out_clk;
    logic         skid_clk;
    logic [575:0] out_part;
    logic [575:0] skid_part;

    oc_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (test_enable),
      .gated_clk   (out_clk)
    );

    oc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (test_enable),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_part <= placed[576*m +: 576];
    end

    always_ff @(posedge out_clk) begin
      out_part <= skid_valid ? skid_part : placed[576*m +: 576];
    end

    assign out_data[576*m +: 576] = out_part;
  end

endmodule
