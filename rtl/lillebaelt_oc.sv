module lillebaelt_oc #(
  parameter int NUM_COLLECTORS = 3
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic [23:0]   req_data,

  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [8:0]    wb_reg,
  input  logic [1023:0] wb_data,
  input  logic [127:0]  wb_scale,

  output logic          feed_valid,
  input  logic          feed_ready,
  output logic [2303:0] feed_data,

  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // resets
  logic main_reset;
  logic fabric_reset_seen;
  logic main_reset_seen;
  logic main_clear;
  logic fabric_clear;

  oc_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (main_reset)
  );

  oc_sync u_fabric_reset_seen (
    .clk (clk),
    .d   (~hresetn),
    .q   (fabric_reset_seen)
  );

  // after a reset of either domain the main ends of the crossings stay closed until the fabric has seen them closed
  // for two clk edges. A CTRL copy or snapshot request that the fabric sent just before it saw a main reset of
  // minimum length then reaches a closed end and is dropped, and the fabric sends again only once it sees them open.
  // The fabric's view is closed while it is in reset, so that it never acts on a view older than its reset
  logic crossing_closed;
  logic closed_echo;
  logic echo_previous;
  logic ctrl_request_seen;
  logic snapshot_request_seen;
  logic fabric_requests_drained;
  logic fabric_request_reset;

  // the 1.2 GHz grade drops the fabric's requests into the main domain as soon as the fabric sees the main ends
  // closed, and reopens them only once no such request is left in their synchronizers. The CTRL copy after a
  // reset then waits for neither edge of a dropped request's acknowledge, which at 1.2 GHz took req_ready past
  // its 24 cycles
`ifdef OC_DRAIN_CROSSINGS
  assign fabric_requests_drained = ~ctrl_request_seen & ~snapshot_request_seen;
  assign fabric_request_reset = ~hresetn | main_reset_seen;
`else
  assign fabric_requests_drained = 1'b1;
  assign fabric_request_reset = ~hresetn;
`endif

  always_ff @(posedge clk) begin
    if (main_reset | fabric_reset_seen)
      crossing_closed <= 1'b1;
    else if (closed_echo & echo_previous & fabric_requests_drained)
      crossing_closed <= 1'b0;
  end

  oc_sync u_main_reset_seen (
    .clk (hclk),
    .d   (crossing_closed | ~hresetn),
    .q   (main_reset_seen)
  );

  oc_sync u_closed_echo (
    .clk (clk),
    .d   (main_reset_seen),
    .q   (closed_echo)
  );

  always_ff @(posedge clk) begin
    echo_previous <= closed_echo;
  end

  assign main_clear = main_reset | crossing_closed | fabric_reset_seen;
  assign fabric_clear = ~hresetn | main_reset_seen;

  // configuration and counters
  logic                      ctrl_send;
  logic [4:0]                ctrl_data;
  logic                      ctrl_busy;
  logic                      ctrl_arrived;
  logic [4:0]                ctrl_copy;
  logic                      ctrl_valid;
  logic [NUM_COLLECTORS-1:0] ctrl_mask;
  logic                      snapshot_request_send;
  logic                      snapshot_request_busy;
  logic                      snapshot_request;
  logic                      snapshot_return_send;
  logic [415:0]              snapshot_return_data;
  logic                      snapshot_return_busy;
  logic                      snapshot_valid;
  logic [415:0]              snapshot_data;
  logic [7:0]                element_conflict;
  logic [3:0]                scale_conflict;
  logic                      set_taken;

  oc_handshake #(
    .WIDTH (5)
  ) u_ctrl_crossing (
    .source_clk        (hclk),
    .source_reset      (fabric_request_reset),
    .source_clear      (fabric_clear),
    .source_send       (ctrl_send),
    .source_data       (ctrl_data),
    .source_busy       (ctrl_busy),
    .destination_clk   (clk),
    .destination_clear (main_clear),
    .destination_valid (ctrl_arrived),
    .destination_busy  (ctrl_request_seen),
    .destination_data  (ctrl_copy)
  );

  oc_handshake #(
    .WIDTH (1)
  ) u_snapshot_request (
    .source_clk        (hclk),
    .source_reset      (fabric_request_reset),
    .source_clear      (fabric_clear),
    .source_send       (snapshot_request_send),
    .source_data       (1'b1),
    .source_busy       (snapshot_request_busy),
    .destination_clk   (clk),
    .destination_clear (main_clear),
    .destination_valid (snapshot_request),
    .destination_busy  (snapshot_request_seen),
    .destination_data  ()
  );

  oc_handshake #(
    .WIDTH (416)
  ) u_snapshot_return (
    .source_clk        (clk),
    .source_reset      (main_reset),
    .source_clear      (main_clear),
    .source_send       (snapshot_return_send),
    .source_data       (snapshot_return_data),
    .source_busy       (snapshot_return_busy),
    .destination_clk   (hclk),
    .destination_clear (fabric_clear),
    .destination_valid (snapshot_valid),
    .destination_busy  (),
    .destination_data  (snapshot_data)
  );

  oc_ahb_regs #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .main_reset_seen (main_reset_seen),
    .ctrl_send       (ctrl_send),
    .ctrl_data       (ctrl_data),
    .ctrl_busy       (ctrl_busy),
    .snapshot_send   (snapshot_request_send),
    .snapshot_busy   (snapshot_request_busy),
    .snapshot_valid  (snapshot_valid),
    .snapshot_data   (snapshot_data)
  );

  oc_conflict_counters #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_conflict_counters (
    .clk                  (clk),
    .reset                (main_reset),
    .fabric_reset_seen    (fabric_reset_seen),
    .ctrl_arrived         (ctrl_arrived),
    .ctrl_copy            (ctrl_copy),
    .ctrl_valid           (ctrl_valid),
    .ctrl_mask            (ctrl_mask),
    .element_conflict     (element_conflict),
    .scale_conflict       (scale_conflict),
    .set_taken            (set_taken),
    .snapshot_request     (snapshot_request),
    .snapshot_send        (snapshot_return_send),
    .snapshot_data        (snapshot_return_data),
    .snapshot_return_busy (snapshot_return_busy)
  );

  // request queue and dispatch
  logic                                   queue_space;
  logic                                   queue_head_valid;
  logic [20:0]                            queue_head;
  logic                                   queue_pop;
  logic [NUM_COLLECTORS-1:0]              collector_busy;
  logic [NUM_COLLECTORS-1:0]              collector_load;
  logic [1:0][7:0]                        load_element_bank;
  logic [1:0][3:0]                        load_scale_bank;
  logic [1:0][6:0]                        load_row;
  logic                                   load_fp4;
  logic                                   load_short_block;

  assign req_ready = ~main_reset & ctrl_valid & queue_space;

  oc_request_queue u_request_queue (
    .clk        (clk),
    .reset      (main_reset),
    .push       (req_valid & req_ready),
    .push_data  (req_data[20:0]),
    .space      (queue_space),
    .head_valid (queue_head_valid),
    .head_data  (queue_head),
    .pop        (queue_pop)
  );

  oc_dispatch #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_dispatch (
    .clk              (clk),
    .reset            (main_reset),
    .collector_enable (ctrl_mask),
    .collector_busy   (collector_busy),
    .head_valid       (queue_head_valid),
    .head_data        (queue_head),
    .pop              (queue_pop),
    .load             (collector_load),
    .element_bank     (load_element_bank),
    .scale_bank       (load_scale_bank),
    .row              (load_row),
    .fp4              (load_fp4),
    .short_block      (load_short_block)
  );

  // writeback
  logic [7:0]    write_element;
  logic [3:0]    write_scale;
  logic [6:0]    write_row;
  logic [1023:0] write_data;
  logic [127:0]  write_scale_data;

  assign wb_ready = ~main_reset;

  oc_writeback u_writeback (
    .clk              (clk),
    .reset            (main_reset),
`ifdef OC_LOW_POWER
    .test_enable      (scan_en),
`endif
    .wb_valid         (wb_valid),
    .wb_reg           (wb_reg),
    .wb_data          (wb_data),
    .wb_scale         (wb_scale),
    .write_element    (write_element),
    .write_scale      (write_scale),
    .write_row        (write_row),
    .write_data       (write_data),
    .write_scale_data (write_scale_data)
  );

  // arbiter and banks
  logic [NUM_COLLECTORS-1:0][1:0][3:0] operand_eligible_bank;
  logic [NUM_COLLECTORS-1:0][1:0][7:0] operand_element_bank;
  logic [NUM_COLLECTORS-1:0][1:0][3:0] operand_scale_bank;
  logic [NUM_COLLECTORS-1:0][1:0][6:0] operand_row;
  logic [NUM_COLLECTORS-1:0][1:0]      operand_grant;
  logic [7:0]                          element_enable;
  logic [7:0]                          element_write;
  logic [7:0][5:0]                     element_row;
  logic [7:0][1023:0]                  element_read;
  logic [3:0]                          scale_enable;
  logic [3:0]                          scale_write;
  logic [3:0][6:0]                     scale_row;
  logic [3:0][127:0]                   scale_read;

  oc_arbiter #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_arbiter (
    .clk              (clk),
    .reset            (main_reset),
    .load             (collector_load),
    .write_element    (write_element),
    .write_scale      (write_scale),
    .write_row        (write_row),
    .eligible_bank    (operand_eligible_bank),
    .element_bank     (operand_element_bank),
    .row              (operand_row),
    .grant            (operand_grant),
    .element_enable   (element_enable),
    .element_write    (element_write),
    .element_row      (element_row),
    .scale_enable     (scale_enable),
    .scale_write      (scale_write),
    .scale_row        (scale_row),
    .element_conflict (element_conflict),
    .scale_conflict   (scale_conflict)
  );

  for (genvar b = 0; b < 8; b++) begin : element_bank
    oc_element_bank u_bank (
      .clk        (clk),
`ifdef OC_LOW_POWER
      .test_enable (scan_en),
`endif
      .enable     (element_enable[b]),
      .write      (element_write[b]),
      .row        (element_row[b]),
      .write_data (write_data),
      .read_data  (element_read[b])
    );
  end

  for (genvar s = 0; s < 4; s++) begin : scale_bank
    oc_scale_bank u_bank (
      .clk        (clk),
`ifdef OC_LOW_POWER
      .test_enable (scan_en),
`endif
      .enable     (scale_enable[s]),
      .write      (scale_write[s]),
      .row        (scale_row[s]),
      .write_data (write_scale_data),
      .read_data  (scale_read[s])
    );
  end

  // crossbar and collectors
  logic [NUM_COLLECTORS-1:0][1:0][1023:0] element_read_slot;
  logic [NUM_COLLECTORS-1:0][1:0][127:0]  scale_read_slot;
  logic [NUM_COLLECTORS-1:0][1:0][1023:0] element_slot;
  logic [NUM_COLLECTORS-1:0][1:0][127:0]  scale_slot;
  logic [NUM_COLLECTORS-1:0]              complete_next;
  logic [NUM_COLLECTORS-1:0]              set_fp4;
  logic [NUM_COLLECTORS-1:0]              set_short_block;
  logic [NUM_COLLECTORS-1:0]              hand_off;
  logic [NUM_COLLECTORS-1:0]              hand_off_next;

  oc_read_crossbar #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_read_crossbar (
    .clk          (clk),
    .element_bank (operand_element_bank),
    .scale_bank   (operand_scale_bank),
    .element_read (element_read),
    .scale_read   (scale_read),
    .element_slot (element_read_slot),
    .scale_slot   (scale_read_slot)
  );

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : collector
    oc_collector u_collector (
      .clk               (clk),
      .reset             (main_reset),
      .test_enable       (scan_en),
      .load              (collector_load[c]),
      .load_element_bank (load_element_bank),
      .load_scale_bank   (load_scale_bank),
      .load_row          (load_row),
      .load_fp4          (load_fp4),
      .load_short_block  (load_short_block),
      .busy              (collector_busy[c]),
      .eligible_bank     (operand_eligible_bank[c]),
      .element_bank      (operand_element_bank[c]),
      .scale_bank        (operand_scale_bank[c]),
      .row               (operand_row[c]),
      .grant             (operand_grant[c]),
      .hand_off          (hand_off[c]),
      .hand_off_next     (hand_off_next[c]),
      .complete_next     (complete_next[c]),
      .element_read      (element_read_slot[c]),
      .scale_read        (scale_read_slot[c]),
      .element_slot      (element_slot[c]),
      .scale_slot        (scale_slot[c]),
      .fp4               (set_fp4[c]),
      .short_block       (set_short_block[c])
    );
  end

  // feed
  logic feed_out_valid;

  oc_feed #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_feed (
    .clk           (clk),
    .reset         (main_reset),
    .test_enable   (scan_en),
    .dispatched    (collector_load),
    .complete_next (complete_next),
    .hand_off      (hand_off),
    .hand_off_next (hand_off_next),
    .element_slot  (element_slot),
    .scale_slot    (scale_slot),
    .fp4           (set_fp4),
    .short_block   (set_short_block),
    .feed_ready    (feed_ready),
    .out_valid     (feed_out_valid),
    .out_data      (feed_data)
  );

  assign feed_valid = ~main_reset & feed_out_valid;
  assign set_taken = feed_valid & feed_ready;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
