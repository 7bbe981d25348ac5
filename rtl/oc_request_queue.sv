module oc_request_queue (
  input  logic        clk,
  input  logic        reset,

  input  logic        push,
  input  logic [20:0] push_data,
  output logic        space,

  output logic        head_valid,
  output logic [20:0] head_data,
  input  logic        pop
);

  logic        tail_valid;
  logic [20:0] tail_data;

  assign space = ~tail_valid;

  // occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= push | tail_valid | (head_valid & ~pop);
      tail_valid <= (tail_valid | (push & head_valid)) & ~pop;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (pop && tail_valid)
      head_data <= tail_data;
    else if (push && (pop || !head_valid))
      head_data <= push_data;
  end

  always_ff @(posedge clk) begin
    if (push && head_valid && !pop)
      tail_data <= push_data;
  end

endmodule
