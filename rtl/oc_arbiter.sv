module oc_arbiter #(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic [NUM_COLLECTORS-1:0]           load,

  input  logic [7:0]                          write_element,
  input  logic [3:0]                          write_scale,
  input  logic [6:0]                          write_row,

  input  logic [NUM_COLLECTORS-1:0][1:0][3:0] eligible_bank,
  input  logic [NUM_COLLECTORS-1:0][1:0][7:0] element_bank,
  input  logic [NUM_COLLECTORS-1:0][1:0][6:0] row,
  output logic [NUM_COLLECTORS-1:0][1:0]      grant,

  output logic [7:0]                          element_enable,
  output logic [7:0]                          element_write,
  output logic [7:0][5:0]                     element_row,
  output logic [3:0]                          scale_enable,
  output logic [3:0]                          scale_write,
  output logic [3:0][6:0]                     scale_row,

  output logic [7:0]                          element_conflict,
  output logic [3:0]                          scale_conflict
);

  localparam int OPERANDS = 2 * NUM_COLLECTORS;

  // age order of the waiting requests
  logic [NUM_COLLECTORS-1:0][NUM_COLLECTORS-1:0] older;

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : age
    for (genvar d = 0; d < NUM_COLLECTORS; d++) begin : than
      if (c < d) begin : stored
        logic order;

        always_ff @(posedge clk) begin
          if (reset)
            order <= 1'b1;
          else if (load[c])
            order <= 1'b0;
          else if (load[d])
            order <= 1'b1;
        end

        assign older[c][d] = order;
      end else if (c > d) begin : mirrored
        assign older[c][d] = ~older[d][c];
      end else begin : same
        assign older[c][d] = 1'b0;
      end
    end
  end

  // operands in one list, A of a collector before its B
  logic [OPERANDS-1:0][3:0]            operand_eligible_bank;
  logic [OPERANDS-1:0]                 operand_eligible;
  logic [OPERANDS-1:0][7:0]            operand_element;
  logic [OPERANDS-1:0][6:0]            operand_row;
  logic [OPERANDS-1:0][OPERANDS-1:0]   ahead;

  assign operand_eligible_bank = eligible_bank;
  assign operand_element = element_bank;
  assign operand_row = row;

  for (genvar k = 0; k < OPERANDS; k++) begin : ahead_of
    for (genvar j = 0; j < OPERANDS; j++) begin : operand
      if (j / 2 != k / 2) begin : other
        assign ahead[k][j] = older[j / 2][k / 2];
      end else begin : own
        assign ahead[k][j] = (j % 2 == 0) && (k % 2 == 1);
      end
    end
  end

  // Every conflict between reads is a conflict on a scale bank, because element banks e and
  // e+4 share scale bank e mod 4. Each scale bank therefore reads the row of its oldest
  // eligible operand, and every eligible operand of the same register shares that read. A
  // write on the bank overrides the read at the end, away from the priority logic.
  logic [3:0][OPERANDS-1:0] eligible_on;
  logic [3:0][OPERANDS-1:0] lead;
  logic [3:0][6:0]          read_row;
  logic [7:0]               element_read;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < OPERANDS; k++) begin
        eligible_on[s][k] = operand_eligible_bank[k][s];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < OPERANDS; k++) begin
      operand_eligible[k] = |operand_eligible_bank[k];
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < OPERANDS; k++) begin
        lead[s][k] = eligible_on[s][k] & ~|(ahead[k] & eligible_on[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_row[s] = '0;
      for (int k = 0; k < OPERANDS; k++) begin
        read_row[s] = read_row[s] | ({7{lead[s][k]}} & operand_row[k]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      element_read[e] = 1'b0;
      for (int k = 0; k < OPERANDS; k++) begin
        element_read[e] = element_read[e] | (lead[e % 4][k] & operand_element[k][e]);
      end
      element_read[e] = element_read[e] & ~write_scale[e % 4];
    end
  end

  // bank pins, banks e and e+4 taking one row because they never both read in one cycle
  assign element_enable = write_element | element_read;
  assign element_write = write_element;
  assign scale_write = write_scale;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      scale_enable[s] = write_scale[s] | |lead[s];
      scale_row[s] = write_scale[s] ? write_row : read_row[s];
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      element_row[e] = scale_row[e % 4][6:1];
    end
  end

  // grants and refusals, comparing rows directly so that no grant waits for the row select
  logic [OPERANDS-1:0][OPERANDS-1:0] differ;
  logic [OPERANDS-1:0]               operand_grant;
  logic [OPERANDS-1:0]               refused;

  for (genvar k = 0; k < OPERANDS; k++) begin : row_of
    for (genvar j = 0; j < OPERANDS; j++) begin : operand
      if (j == k) begin : own
        assign differ[k][j] = 1'b0;
      end else begin : other
        assign differ[k][j] = operand_row[k] != operand_row[j];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < OPERANDS; k++) begin
      operand_grant[k] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        operand_grant[k] = operand_grant[k] | (eligible_on[s][k] & ~write_scale[s] & ~|(lead[s] & differ[k]));
      end
    end
  end

  assign grant = operand_grant;
  assign refused = operand_eligible & ~operand_grant;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      scale_conflict[s] = 1'b0;
      for (int k = 0; k < OPERANDS; k++) begin
        scale_conflict[s] = scale_conflict[s] | (refused[k] & eligible_on[s][k]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      element_conflict[e] = 1'b0;
      for (int k = 0; k < OPERANDS; k++) begin
        element_conflict[e] = element_conflict[e] | (refused[k] & operand_element[k][e]);
      end
      element_conflict[e] = element_conflict[e] & element_enable[e];
    end
  end

endmodule
