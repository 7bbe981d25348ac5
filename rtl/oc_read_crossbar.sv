module oc_read_crossbar #(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic                                   clk,

  input  logic [NUM_COLLECTORS-1:0][1:0][7:0]    element_bank,
  input  logic [NUM_COLLECTORS-1:0][1:0][3:0]    scale_bank,

  input  logic [7:0][1023:0]                     element_read,
  input  logic [3:0][127:0]                      scale_read,

  output logic [NUM_COLLECTORS-1:0][1:0][1023:0] element_slot,
  output logic [NUM_COLLECTORS-1:0][1:0][127:0]  scale_slot
);

  // each slice keeps its own copy of the element selects, so that no select net spans the block
  for (genvar m = 0; m < 4; m++) begin : slice
    logic [NUM_COLLECTORS-1:0][1:0][7:0] element_select;

    always_ff @(posedge clk) begin
      element_select <= element_bank;
    end

    for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : collector
      for (genvar o = 0; o < 2; o++) begin : operand
        logic [255:0] data;

        always_comb begin
          data = '0;
          for (int b = 0; b < 8; b++) begin
            data = data | ({256{element_select[c][o][b]}} & element_read[b][256*m +: 256]);
          end
        end

        assign element_slot[c][o][256*m +: 256] = data;
      end
    end
  end

  logic [NUM_COLLECTORS-1:0][1:0][3:0] scale_select;

  always_ff @(posedge clk) begin
    scale_select <= scale_bank;
  end

  always_comb begin
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      for (int o = 0; o < 2; o++) begin
        scale_slot[c][o] = '0;
        for (int s = 0; s < 4; s++) begin
          scale_slot[c][o] = scale_slot[c][o] | ({128{scale_select[c][o][s]}} & scale_read[s]);
        end
      end
    end
  end

endmodule
