module oc_ahb_regs #(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         main_reset_seen,
  output logic         ctrl_send,
  output logic [4:0]   ctrl_data,
  input  logic         ctrl_busy,
  output logic         snapshot_send,
  input  logic         snapshot_busy,
  input  logic         snapshot_valid,
  input  logic [415:0] snapshot_data
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SNAPSHOT = 10'h003;
  localparam logic [9:0] WORD_COUNTERS = 10'h010;
  localparam int NUM_COUNTERS = 13;

  // ID[15:8], the part in bits 15:12 and its revision in 11:8: release 1.2, the power recovery of the
  // 1.05 GHz part, reads 0x02; releases 1.0, 1.1 and 2.0 read 0x01 (doc/interface.rst)
`ifdef OC_LOW_POWER
  localparam logic [7:0] ID_REVISION = 8'h02;
`else
  localparam logic [7:0] ID_REVISION = 8'h01;
`endif

  logic                      phase_read;
  logic                      phase_write;
  logic [9:0]                phase_word;
  logic                      ctrl_stall;
  logic                      snapshot_stall;
  logic                      write_done;
  logic                      ctrl_write;
  logic                      snapshot_write;
  logic                      counter_enable;
  logic                      counter_clear;
  logic [NUM_COLLECTORS-1:0] collector_mask;
  logic                      ctrl_dirty;
  logic                      fabric_running;
  logic                      snapshot_wait;
  logic                      snapshot_pending;
  logic                      snapshot_taken;
  logic                      snapshot_loaded;
  logic [31:0]               read_value;

  // address phase
  always_ff @(posedge hclk) begin
    if (~hresetn) begin
      phase_read <= 1'b0;
      phase_write <= 1'b0;
    end else if (ahb_hready) begin
      phase_read <= ahb_hsel & ahb_htrans[1] & ~ahb_hwrite;
      phase_write <= ahb_hsel & ahb_htrans[1] & ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready)
      phase_word <= ahb_haddr[11:2];
  end

  // data phase, with the two write stalls
  assign ctrl_stall = phase_write & (phase_word == WORD_CTRL) & ~main_reset_seen & (ctrl_dirty | ctrl_busy);
  assign snapshot_stall = phase_write & (phase_word == WORD_SNAPSHOT) & ~main_reset_seen & snapshot_wait;

  assign ahb_hreadyout = ~hresetn | ~(ctrl_stall | snapshot_stall);
  assign ahb_hresp = 1'b0;

  assign write_done = phase_write & ahb_hreadyout;
  assign ctrl_write = write_done & (phase_word == WORD_CTRL);
  assign snapshot_write = write_done & (phase_word == WORD_SNAPSHOT) & ~main_reset_seen;

  // ctrl
  always_ff @(posedge hclk) begin
    if (~hresetn) begin
      counter_enable <= 1'b0;
      counter_clear <= 1'b0;
      collector_mask <= '1;
    end else if (ctrl_write) begin
      counter_enable <= ahb_hwdata[0];
      counter_clear <= ahb_hwdata[1];
      collector_mask <= ahb_hwdata[8 +: NUM_COLLECTORS];
    end
  end

  assign ctrl_data = {3'(collector_mask), counter_clear, counter_enable};

  // the main end of the crossing leaves its clear up to three clk edges after hresetn rises, so the first send
  // waits one hclk cycle to keep its request out of that clear, where it would be dropped
  always_ff @(posedge hclk) begin
    fabric_running <= hresetn;
  end

  always_ff @(posedge hclk) begin
    if (~hresetn | main_reset_seen | ctrl_write)
      ctrl_dirty <= 1'b1;
    else if (ctrl_send)
      ctrl_dirty <= 1'b0;
  end

  assign ctrl_send = ctrl_dirty & ~ctrl_busy & ~main_reset_seen & fabric_running;

  // snapshot
  assign snapshot_send = snapshot_pending & ~snapshot_busy;

  always_ff @(posedge hclk) begin
    if (~hresetn | main_reset_seen)
      snapshot_pending <= 1'b0;
    else if (snapshot_write)
      snapshot_pending <= 1'b1;
    else if (snapshot_send)
      snapshot_pending <= 1'b0;
  end

  // a return that arrives before this request has gone out belongs to an abandoned one
  assign snapshot_taken = snapshot_valid & snapshot_wait & ~snapshot_pending;

  always_ff @(posedge hclk) begin
    if (~hresetn | main_reset_seen)
      snapshot_wait <= 1'b0;
    else if (snapshot_write)
      snapshot_wait <= 1'b1;
    else if (snapshot_taken)
      snapshot_wait <= 1'b0;
  end

  // the snapshot registers are the return crossing's own, masked until a snapshot lands after a fabric reset
  always_ff @(posedge hclk) begin
    if (~hresetn)
      snapshot_loaded <= 1'b0;
    else if (snapshot_taken)
      snapshot_loaded <= 1'b1;
  end

  // read data
  always_comb begin
    read_value = '0;
    case (phase_word)
      WORD_ID:
        read_value = {16'h4F43, ID_REVISION, 8'(NUM_COLLECTORS)};
      WORD_CTRL:
        read_value = {21'd0, 3'(collector_mask), 6'd0, counter_clear, counter_enable};
      WORD_STATUS:
        read_value = {29'd0, ctrl_dirty | ctrl_busy | main_reset_seen, snapshot_wait, ~main_reset_seen};
      default:
        for (int index = 0; index < NUM_COUNTERS; index++) begin
          if (snapshot_loaded & (phase_word == WORD_COUNTERS + 10'(index)))
            read_value = snapshot_data[32*index +: 32];
        end
    endcase
  end

  assign ahb_hrdata = (hresetn & phase_read) ? read_value : '0;

endmodule
