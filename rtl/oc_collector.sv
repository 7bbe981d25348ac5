module oc_collector (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,

  input  logic               load,
  input  logic [1:0][7:0]    load_element_bank,
  input  logic [1:0][3:0]    load_scale_bank,
  input  logic [1:0][6:0]    load_row,
  input  logic               load_fp4,
  input  logic               load_short_block,
  output logic               busy,

  output logic [1:0][3:0]    eligible_bank,
  output logic [1:0][7:0]    element_bank,
  output logic [1:0][3:0]    scale_bank,
  output logic [1:0][6:0]    row,
  input  logic [1:0]         grant,

  input  logic               hand_off,
  input  logic               hand_off_next,
  output logic               complete_next,
  input  logic [1:0][1023:0] element_read,
  input  logic [1:0][127:0]  scale_read,
  output logic [1:0][1023:0] element_slot,
  output logic [1:0][127:0]  scale_slot,
  output logic               fp4,
  output logic               short_block
);

  logic [1:0]      pending;
  logic [1:0]      in_flight;
  logic [1:0]      full;
  logic [1:0]      pending_next;
  logic [1:0]      full_next;
  logic [1:0]      eligible_next;
  logic [1:0][3:0] scale_bank_next;
  logic            waiting_fp4;
  logic            waiting_short_block;

  // waiting request
  always_ff @(posedge clk) begin
    if (load) begin
      element_bank <= load_element_bank;
      scale_bank <= load_scale_bank;
      row <= load_row;
      waiting_fp4 <= load_fp4;
      waiting_short_block <= load_short_block;
    end
  end

  // operand state
  assign pending_next = (pending & ~grant) | {2{load}};
  assign full_next = in_flight | (full & ~{2{hand_off}});
  assign complete_next = &full_next;

  // Eligibility is registered from the next state, one bit for each scale bank, so that the
  // arbiter starts from flip-flops.
  assign eligible_next = pending_next & ((~grant & ~full_next) | {2{hand_off_next}});
  assign scale_bank_next = load ? load_scale_bank : scale_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      in_flight <= '0;
      full <= '0;
      eligible_bank <= '0;
    end else begin
      pending <= pending_next;
      in_flight <= grant;
      full <= full_next;
      eligible_bank[0] <= scale_bank_next[0] & {4{eligible_next[0]}};
      eligible_bank[1] <= scale_bank_next[1] & {4{eligible_next[1]}};
    end
  end

  assign busy = |pending;

  // format of the set in the slots
  always_ff @(posedge clk) begin
    if (|grant) begin
      fp4 <= waiting_fp4;
      short_block <= waiting_short_block;
    end
  end

  // slots, clocked only by a capture
  for (genvar o = 0; o < 2; o++) begin : operand
    for (genvar m = 0; m < 4; m++) begin : slice
      logic         slot_clk;
      logic [255:0] element_data;

      oc_clock_gate u_element_gate (
        .clk         (clk),
        .enable      (in_flight[o]),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        element_data <= element_read[o][256*m +: 256];
      end

      assign element_slot[o][256*m +: 256] = element_data;
    end

    logic         scale_clk;
    logic [127:0] scale_data;

    oc_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (in_flight[o]),
      .test_enable (test_enable),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      scale_data <= scale_read[o];
    end

    assign scale_slot[o] = scale_data;
  end

endmodule
