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

  // The hand-off is registered from next-state values, because it feeds the eligibility of
  // every operand and so the arbiter. A set handed off in cycle t reaches the east buffer at
  // edge t+2, so a hand-off is allowed only while the stage and the east buffer hold at most
  // two sets in that cycle, which leaves room for it with feed_ready low for two cycles.
  logic       stage_valid;
  logic       out_free;
  logic [1:0] skid_valid;
  logic       delivered;
  logic [2:0] held;
  logic       room;

  assign delivered = out_valid & feed_ready;
  assign held = 3'(taken) + 3'(stage_valid) + 3'(out_valid) + 3'(skid_valid[0]) + 3'(skid_valid[1]);
  assign room = held <= 3'd2 + 3'(delivered);
  assign hand_off_next = order_next[0] & complete_next & {NUM_COLLECTORS{room}};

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

  // east buffer: output register, then two skid entries
  logic       skid_any;
  logic       skid_read;
  logic       skid_write;
  logic       skid_pop;
  logic       skid_push;
  logic [1:0] skid_load;
  logic       out_load;

  assign skid_any = |skid_valid;
  assign out_free = ~out_valid | feed_ready;
  assign out_load = out_free & (skid_any | stage_valid);
  assign skid_pop = out_free & skid_any;
  assign skid_push = stage_valid & (skid_any | ~out_free);
  assign skid_load = {skid_push & skid_write, skid_push & ~skid_write};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      stage_valid <= taken;
      out_valid <= ~out_free | skid_any | stage_valid;
      skid_valid <= (skid_valid & ~{skid_pop & skid_read, skid_pop & ~skid_read}) | skid_load;
      skid_read <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ skid_push;
    end
  end

`ifndef SYNTHESIS
  // A set in the stage never meets a full east buffer. Only a known overflow fails, because
  // the state is unknown until the first reset in a four-state simulation.
  no_east_overflow: assert property (@(posedge clk) disable iff (reset)
    (stage_valid && out_valid && (&skid_valid)) !== 1'b1);
`endif

  // each slice selects the oldest set with its own copy of the head and the scale step
  for (genvar m = 0; m < 4; m++) begin : slice
    logic [NUM_COLLECTORS-1:0] head;
    logic [2:0]                scale_step;
    logic [575:0]              placed;
    logic [575:0]              out_part;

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

    // stage register near the slots, so that the wire east has a cycle of its own
    logic         stage_clk;
    logic [575:0] stage_part;

    oc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (taken),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_part <= placed;
    end

    for (genvar e = 0; e < 2; e++) begin : skid
      logic         skid_clk;
      logic [575:0] skid_part;

      oc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load[e]),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_part <= stage_part;
      end
    end

    logic out_clk;

    oc_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (test_enable),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (skid_any)
        out_part <= skid_read ? skid[1].skid_part : skid[0].skid_part;
      else
        out_part <= stage_part;
    end

    assign out_data[576*m +: 576] = out_part;
  end

endmodule
