`timescale 1ns/1ps

module reset_four_state_netlist_tb;

  localparam real CLK_PERIOD = 0.952;
  localparam real HCLK_PERIOD = 2.0;
  localparam real POWER_UP_TIME = 5.0;
  localparam int MAIN_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 2;
  localparam int FABRIC_SEEN_EDGES = 3;
  localparam int READY_CYCLES = 24;
  localparam int FEED_CYCLES = 6;
  localparam int WAIT_CYCLES = 32;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [23:0]   req_data = '0;
  logic          wb_valid = 1'b0;
  logic          wb_ready;
  logic [8:0]    wb_reg = '0;
  logic [1023:0] wb_data = '0;
  logic [127:0]  wb_scale = '0;
  logic          feed_valid;
  logic          feed_ready = 1'b1;
  logic [2303:0] feed_data;

  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  lillebaelt_oc dut (.*);

  // the block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  string order = "together";
  real hclk_phase = 0.337;
  string last_reset = "power-up";
  int errors = 0;
  int samples = 0;
  int edge_count = 0;
  int sets_requested = 0;
  int sets_taken = 0;

  // ID[15:8] of the part and release, +id_revision=17 for 0x11
  logic [7:0] id_revision = 8'h01;

  initial begin
    int revision;
    if ($value$plusargs("id_revision=%d", revision)) id_revision = 8'(revision);
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("%s at %0.3f ns", message, $realtime);
  endfunction

  // misses, one entry for each output and reset
  int  miss_count[string];
  real miss_first[string];
  string miss_order[$];

  function automatic void check_known(string name, logic value);
    string key;
    samples++;
    if (!$isunknown(value))
      return;
    key = {name, " unknown after ", last_reset};
    if (!miss_count.exists(key)) begin
      miss_count[key] = 0;
      miss_first[key] = $realtime;
      miss_order.push_back(key);
    end
    miss_count[key]++;
  endfunction

  // clocks
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    void'($value$plusargs("hclk_phase=%f", hclk_phase));
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // main domain reset edges
  int main_low_edges = 0;
  int main_high_edges = 0;
  bit main_known = 1'b0;
  bit main_in_reset = 1'b0;
  bit main_released = 1'b0;
  int main_release_edge = 0;
  int fabric_seen_edges = 0;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b0) begin
      main_low_edges++;
      main_high_edges = 0;
    end else begin
      main_high_edges++;
      main_low_edges = 0;
    end
    if (hresetn === 1'b0 && fabric_seen_edges < FABRIC_SEEN_EDGES)
      fabric_seen_edges++;

    // the main domain enters reset by the third edge with rst_n low and leaves it by the third with rst_n high
    if (main_low_edges == 3) begin
      main_known = 1'b1;
      main_in_reset = 1'b1;
      main_released = 1'b0;
    end
    if (main_in_reset && main_high_edges == 3) begin
      main_in_reset = 1'b0;
      main_released = 1'b1;
      main_release_edge = edge_count;
    end

    if (main_known && feed_valid === 1'b1 && feed_ready === 1'b1)
      sets_taken++;
  end

  // fabric domain reset edges
  bit fabric_known = 1'b0;
  bit fabric_released = 1'b0;
  int fabric_release_edge = 0;

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      fabric_known = 1'b1;
      fabric_released = 1'b0;
    end
  end

  always @(posedge hresetn) begin
    if (fabric_known) begin
      fabric_released = 1'b1;
      fabric_release_edge = edge_count + 1;
    end
  end

  // req_ready needs both domains reset, and the main domain must have seen the fabric reset
  wire ready_known = main_known && fabric_seen_edges >= FABRIC_SEEN_EDGES;
  int early_ready_unknown = 0;

  // control outputs, sampled between edges. feed_data and ahb_hrdata carry data, and each scan_out bit is
  // the last flop of its chain, which may hold data, so those are not held to known
  always @(negedge clk) begin
    if (main_known) begin
      check_known("wb_ready", wb_ready);
      check_known("feed_valid", feed_valid);
      if (main_in_reset && main_low_edges >= 3 && (wb_ready | feed_valid) === 1'b1)
        fail($sformatf("main domain in reset with wb_ready %b, feed_valid %b", wb_ready, feed_valid));
      if (feed_valid === 1'b1 && $isunknown(feed_data))
        fail("unknown bits in a valid feed_data");
    end
    if (ready_known) begin
      check_known("req_ready", req_ready);
      if (main_in_reset && main_low_edges >= 3 && req_ready === 1'b1)
        fail("main domain in reset with req_ready high");
    end else if (main_known && $isunknown(req_ready)) begin
      early_ready_unknown++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_known) begin
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
      if (ahb_hresp === 1'b1)
        fail("ahb_hresp not OKAY");
      if (hresetn === 1'b0 && (ahb_hreadyout === 1'b0 || ahb_hrdata !== 32'd0))
        fail($sformatf("fabric in reset with ahb_hreadyout %b, ahb_hrdata %h", ahb_hreadyout, ahb_hrdata));
    end
  end

  // reset pulses
  function automatic bit clear_of_edges(real moment);
    real clk_offset;
    real hclk_offset;
    clk_offset = moment - CLK_PERIOD / 2.0 - CLK_PERIOD * $floor((moment - CLK_PERIOD / 2.0) / CLK_PERIOD);
    hclk_offset = moment - hclk_phase - HCLK_PERIOD * $floor((moment - hclk_phase) / HCLK_PERIOD);
    return (clk_offset > 0.05 && clk_offset < CLK_PERIOD - 0.05 && hclk_offset > 0.05 && hclk_offset < HCLK_PERIOD - 0.05);
  endfunction

  // rst_n is asynchronous, but the cells have no delays, so its edges are kept clear of both clocks' edges
  task automatic main_pulse(real start, string name);
    real length;
    length = MAIN_RESET_CYCLES * CLK_PERIOD;
    while (!clear_of_edges(start)) start += 0.01;
    while (!clear_of_edges(start + length)) length += 0.01;
    if ($realtime < start) #(start - $realtime);
    last_reset = name;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    $display("%s: rst_n low from %0.3f to %0.3f ns", name, start, $realtime);
  endtask

  task automatic fabric_pulse(real start, string name);
    real fall;
    if ($realtime < start) #(start - $realtime);
    @(posedge hclk);
    #0.1;
    last_reset = name;
    hresetn = 1'b0;
    fall = $realtime;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    $display("%s: hresetn low from %0.3f to %0.3f ns", name, fall, $realtime);
  endtask

  // power-up from an unknown state
  task automatic power_up();
    case (order)
      "together": fork
        main_pulse(POWER_UP_TIME, "both resets at power-up");
        fabric_pulse(POWER_UP_TIME, "both resets at power-up");
      join
      "main_first": begin
        main_pulse(POWER_UP_TIME, "rst_n alone at power-up");
        fabric_pulse($realtime + 5 * HCLK_PERIOD, "hresetn after rst_n at power-up");
      end
      "fabric_first": begin
        fabric_pulse(POWER_UP_TIME, "hresetn alone at power-up");
        main_pulse($realtime + 5 * HCLK_PERIOD, "rst_n after hresetn at power-up");
      end
      default: begin
        fail({"unknown order ", order});
        finish_run();
      end
    endcase
  endtask

  // req_ready rises within READY_CYCLES of the later release
  task automatic wait_ready();
    int release_edge;
    wait (main_released && fabric_released);
    release_edge = main_release_edge > fabric_release_edge ? main_release_edge : fabric_release_edge;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      if (edge_count >= release_edge + READY_CYCLES && req_ready !== 1'b1) begin
        fail($sformatf("req_ready did not rise within %0d clk cycles of the release (%s)", READY_CYCLES, last_reset));
        return;
      end
    end
    $display("%s: req_ready high %0d clk cycles after the release", last_reset, edge_count - release_edge);
  endtask

  // traffic after each reset
  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    for (int wait_cycles = 0; ahb_hreadyout !== 1'b1; wait_cycles++) begin
      if (wait_cycles == WAIT_CYCLES) begin
        fail($sformatf("no data phase end for the read of %h (%s)", address, last_reset));
        break;
      end
      @(negedge hclk);
    end
    value = ahb_hrdata;
    if ($isunknown(value))
      fail($sformatf("unknown bits in the read of %h: %h (%s)", address, value, last_reset));
  endtask

  task automatic write_register(logic [8:0] register);
    @(posedge clk);
    #0.1;
    wb_valid = 1'b1;
    wb_reg = register;
    wb_data = {32{23'h5A5A5A, register}};
    wb_scale = {4{23'h3C3C3C, register}};
    @(posedge clk);
    for (int wait_cycles = 0; wb_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == WAIT_CYCLES) begin
        fail($sformatf("writeback of register %0d not taken (%s)", register, last_reset));
        break;
      end
      @(posedge clk);
    end
    #0.1;
    wb_valid = 1'b0;
  endtask

  task automatic request_set(logic [8:0] a, logic [8:0] b);
    int accepted;
    @(posedge clk);
    #0.1;
    req_valid = 1'b1;
    req_data = {3'd0, 1'b0, 2'd0, b, a};
    @(posedge clk);
    for (int wait_cycles = 0; req_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == WAIT_CYCLES) begin
        fail($sformatf("request not taken (%s)", last_reset));
        break;
      end
      @(posedge clk);
    end
    accepted = edge_count;
    #0.1;
    req_valid = 1'b0;
    sets_requested++;
    while (sets_taken < sets_requested && edge_count < accepted + FEED_CYCLES + 1) @(posedge clk);
    if (sets_taken != sets_requested)
      fail($sformatf("%0d sets taken for %0d requests (%s)", sets_taken, sets_requested, last_reset));
  endtask

  task automatic exercise();
    logic [31:0] value;
    wait_ready();
    ahb_read(ADDRESS_ID, value);
    if (value[31:8] !== {16'h4F43, id_revision})
      fail($sformatf("ID read %h (%s)", value, last_reset));
    repeat (10) begin
      ahb_read(ADDRESS_STATUS, value);
      if (value[2] !== 1'b1) break;
    end
    if (value !== 32'd1)
      fail($sformatf("STATUS read %h (%s)", value, last_reset));
    write_register(9'd0);
    write_register(9'd9);
    request_set(9'd0, 9'd9);
    repeat (4) @(posedge clk);
  endtask

  task automatic finish_run();
    $display("%0d samples, %0d sets, req_ready unknown at %0d samples before the fabric reset was seen, scan_out %b",
             samples, sets_taken, early_ready_unknown, scan_out);
    foreach (miss_order[index])
      $error("miss: %s, first at %0.3f ns, %0d samples", miss_order[index], miss_first[miss_order[index]],
             miss_count[miss_order[index]]);
    if (errors == 0 && miss_order.size() == 0)
      $display("reset four-state netlist check passed: order %s, hclk phase %0.3f ns, %0d clk cycles", order, hclk_phase,
               edge_count);
    else
      $display("reset four-state netlist check failed: order %s, hclk phase %0.3f ns, %0d misses, %0d errors", order,
               hclk_phase, miss_order.size(), errors);
    $finish;
  endtask

  initial begin
    int unknown_outputs;
    void'($value$plusargs("order=%s", order));

    // every flop and macro starts unknown, so some control output must be unknown before the first reset
    #(POWER_UP_TIME - 0.2);
    unknown_outputs = $isunknown(req_ready) + $isunknown(wb_ready) + $isunknown(feed_valid) + $isunknown(ahb_hreadyout);
    $display("order %s, hclk phase %0.3f ns: before reset req_ready %b, wb_ready %b, feed_valid %b, ahb_hreadyout %b",
             order, hclk_phase, req_ready, wb_ready, feed_valid, ahb_hreadyout);
    if (unknown_outputs == 0)
      fail("every control output known before reset, so the run did not start from an unknown state");

    power_up();
    exercise();

    fabric_pulse($realtime, "hresetn alone");
    exercise();

    main_pulse($realtime + 0.3, "rst_n alone");
    wait (main_released);
    exercise();

    finish_run();
  end

  initial begin
    #1500;
    fail("run did not finish");
    finish_run();
  end

endmodule
