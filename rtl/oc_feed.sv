module oc_feed #(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   test_enable,

  input  logic [NUM_COLLECTORS-1:0]              dispatched,
  input  logic [NUM_COLLECTORS-1:0]              complete_next,
  output logic [NUM_COLLECTORS-1:0]              hand_off,
  output logic [NUM_COLLECTORS-1:0]              hand_off_next,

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
  logic                                 skid_valid_next;
  logic                                 taken;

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

  // The hand-off is registered from the next state of the order, the slots and the skid
  // register, because it feeds the eligibility of every operand and so the arbiter.
  assign hand_off_next = order_next[0] & complete_next & {NUM_COLLECTORS{~skid_valid_next}};

  always_ff @(posedge clk) begin
    if (reset) begin
      order <= '0;
      hand_off <= '0;
    end else begin
      order <= order_next;
      hand_off <= hand_off_next;
    end
  end

  // Scale step of the next head, one-hot for byte j, j/2 and j/4 of lane j. The format of a
  // set is loaded at its first grant, so it is settled a cycle before the set can leave.
  logic       next_fp4;
  logic       next_short_block;
  logic [2:0] step_next;

  always_comb begin
    next_fp4 = 1'b0;
    next_short_block = 1'b0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      next_fp4 = next_fp4 | (order_next[0][c] & fp4[c]);
      next_short_block = next_short_block | (order_next[0][c] & short_block[c]);
    end
  end

  assign step_next = {~next_fp4 & ~next_short_block, next_fp4 ^ next_short_block, next_fp4 & next_short_block};

  // output and skid registers
  logic out_free;
  logic out_load;
  logic skid_load;

  assign out_free = ~out_valid | feed_ready;
  assign out_load = out_free & (skid_valid | taken);
  assign skid_load = taken & ~out_free;
  assign skid_valid_next = (skid_valid & ~out_free) | skid_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~out_free | skid_valid | taken;
      skid_valid <= skid_valid_next;
    end
  end

  // each slice selects the oldest set with its own copy of the head and the scale step
  for (genvar m = 0; m < 4; m++) begin : slice
    logic [NUM_COLLECTORS-1:0] head;
    logic [2:0]                scale_step;
    logic [575:0]              placed;
    logic                      out_clk;
    logic                      skid_clk;
    logic [575:0]              out_part;
    logic [575:0]              skid_part;

    always_ff @(posedge clk) begin
      if (reset)
        head <= '0;
      else
        head <= order_next[0];
    end

    always_ff @(posedge clk) begin
      scale_step <= step_next;
    end

    for (genvar l = 0; l < 4; l++) begin : lane
      localparam int J = 4 * m + l;

      logic [1:0][63:0] element_chunk;
      logic [1:0][7:0]  scale_byte;

      for (genvar o = 0; o < 2; o++) begin : operand
        logic [7:0] byte_lane;
        logic [7:0] byte_half;
        logic [7:0] byte_quarter;

        always_comb begin
          element_chunk[o] = '0;
          byte_lane = '0;
          byte_half = '0;
          byte_quarter = '0;
          for (int c = 0; c < NUM_COLLECTORS; c++) begin
            element_chunk[o] = element_chunk[o] | ({64{head[c]}} & element_slot[c][o][64*J +: 64]);
            byte_lane = byte_lane | ({8{head[c]}} & scale_slot[c][o][8*J +: 8]);
            byte_half = byte_half | ({8{head[c]}} & scale_slot[c][o][8*(J/2) +: 8]);
            byte_quarter = byte_quarter | ({8{head[c]}} & scale_slot[c][o][8*(J/4) +: 8]);
          end
        end

        assign scale_byte[o] = ({8{scale_step[0]}} & byte_lane) | ({8{scale_step[1]}} & byte_half) | ({8{scale_step[2]}} & byte_quarter);
      end

      assign placed[144*l +: 144] = {scale_byte[1], element_chunk[1], scale_byte[0], element_chunk[0]};
    end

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
      skid_part <= placed;
    end

    always_ff @(posedge out_clk) begin
      out_part <= skid_valid ? skid_part : placed;
    end

    assign out_data[576*m +: 576] = out_part;
  end

endmodule
