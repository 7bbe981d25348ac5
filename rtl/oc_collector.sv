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

  output logic [1:0]         eligible,
  output logic [1:0][7:0]    element_bank,
  output logic [1:0][3:0]    scale_bank,
  output logic [1:0][6:0]    row,
  input  logic [1:0]         grant,

  input  logic               hand_off,
  output logic               complete,
  input  logic [1:0][1023:0] element_read,
  input  logic [1:0][127:0]  scale_read,
  output logic [1:0][1023:0] element_slot,
  output logic [1:0][127:0]  scale_slot,
  output logic               fp4,
  output logic               short_block
);

  logic [1:0] pending;
  logic [1:0] in_flight;
  logic [1:0] full;
  logic       waiting_fp4;
  logic       waiting_short_block;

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
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      in_flight <= '0;
      full <= '0;
    end else begin
      pending <= (pending & ~grant) | {2{load}};
      in_flight <= grant;
      full <= in_flight | (full & ~{2{hand_off}});
    end
  end

  assign busy = |pending;
  assign complete = &full;
  assign eligible = pending & ((~full & ~in_flight) | {2{hand_off}});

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
