`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real CLK_PERIOD = 0.952;
  localparam real HCLK_PERIOD = 2.0;
  localparam int MAIN_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 2;
  localparam int READY_CYCLES = 24;
  localparam int FEED_CYCLES = 6;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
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
  int seed = 1;
  real hclk_phase = 0.337;
  int errors = 0;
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
    $error("%s at %0.3f ns", message, $realtime);
  endfunction

  // clocks
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (order == "random")
      hclk_phase = 0.05 + real'($urandom_range(1800)) / 1000.0;
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // main domain reset edges
  int  main_low_edges = 0;
  int  main_high_edges = 0;
  bit  main_checked = 1'b0;
  bit  main_in_reset = 1'b0;
  bit  main_released = 1'b0;
  int  main_release_edge = 0;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b0) begin
      main_low_edges++;
      main_high_edges = 0;
    end else begin
      main_high_edges++;
      main_low_edges = 0;
    end

    // enters reset at the second or third edge after rst_n falls, leaves it at the second or third after it rises
    if (main_low_edges == 3) begin
      main_checked = 1'b1;
      main_in_reset = 1'b1;
      main_released = 1'b0;
    end
    if (main_in_reset && main_high_edges == 3) begin
      main_in_reset = 1'b0;
      main_released = 1'b1;
      main_release_edge = edge_count;
    end

    if (main_checked && feed_valid === 1'b1 && feed_ready === 1'b1)
      sets_taken++;
  end

  // fabric domain reset edges
  bit  fabric_checked = 1'b0;
  bit  fabric_released = 1'b0;
  int  fabric_release_edge = 0;

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      fabric_checked = 1'b1;
      fabric_released = 1'b0;
    end
  end

  always @(posedge hresetn) begin
    if (fabric_checked) begin
      fabric_released = 1'b1;
      fabric_release_edge = edge_count + 1;
    end
  end

  // control outputs
  always @(negedge clk) begin
    if ($isunknown(scan_out))
      fail($sformatf("unknown scan_out %b", scan_out));
    if (main_checked) begin
      if ($isunknown(req_ready)) fail("unknown req_ready");
      if ($isunknown(wb_ready)) fail("unknown wb_ready");
      if ($isunknown(feed_valid)) fail("unknown feed_valid");
      if (main_in_reset && main_low_edges >= 3 && (req_ready | wb_ready | feed_valid) !== 1'b0)
        fail($sformatf("main domain in reset with req_ready %b, wb_ready %b, feed_valid %b", req_ready, wb_ready, feed_valid));
      if (feed_valid === 1'b1 && $isunknown(feed_data))
        fail("unknown bits in a valid feed_data");
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      if ($isunknown(ahb_hreadyout)) fail("unknown ahb_hreadyout");
      if ($isunknown(ahb_hresp)) fail("unknown ahb_hresp");
      if (ahb_hresp !== 1'b0) fail("ahb_hresp not OKAY");
      if (hresetn === 1'b0 && (ahb_hreadyout !== 1'b1 || ahb_hrdata !== 32'd0))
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

  // rst_n is asynchronous, so its edges are only kept clear of both clocks' edges
  task automatic main_pulse(real start, real length);
    while (!clear_of_edges(start)) start += 0.01;
    while (!clear_of_edges(start + length)) length += 0.01;
    if ($realtime < start) #(start - $realtime);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    $display("rst_n low from %0.3f to %0.3f ns", start, $realtime);
  endtask

  // hresetn is synchronous to hclk and changes just after an edge
  task automatic fabric_pulse(real start, int cycles);
    real fall;
    if ($realtime < start) #(start - $realtime);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    fall = $realtime;
    repeat (cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    $display("hresetn low from %0.3f to %0.3f ns, %0d hclk edges", fall, $realtime, cycles);
  endtask

  task automatic power_up();
    real main_start;
    real main_length;
    real fabric_start;
    int  fabric_cycles;

    main_length = MAIN_RESET_CYCLES * CLK_PERIOD;
    fabric_cycles = FABRIC_RESET_CYCLES;
    case (order)
      "together": begin
        main_start = 0.0;
        fabric_start = 0.0;
      end
      "main_first": begin
        main_start = 0.0;
        fabric_start = main_length + 5 * HCLK_PERIOD;
      end
      "fabric_first": begin
        fabric_start = 0.0;
        main_start = (fabric_cycles + 5) * HCLK_PERIOD;
      end
      "random": begin
        main_start = real'($urandom_range(12000)) / 1000.0;
        fabric_start = real'($urandom_range(12000)) / 1000.0;
        main_length += real'($urandom_range(8000)) / 1000.0;
        fabric_cycles += $urandom_range(4);
      end
      default: begin
        fail({"unknown order ", order});
        $finish;
      end
    endcase
    $display("order %s, seed %0d, hclk phase %0.3f ns", order, seed, hclk_phase);

    fork
      main_pulse(main_start, main_length);
      fabric_pulse(fabric_start, fabric_cycles);
    join
  endtask

  // req_ready rises within READY_CYCLES of the later release
  task automatic wait_ready(string after);
    int release_edge;
    wait (main_released && fabric_released);
    release_edge = main_release_edge > fabric_release_edge ? main_release_edge : fabric_release_edge;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      if (edge_count >= release_edge + READY_CYCLES && req_ready !== 1'b1) begin
        fail($sformatf("req_ready did not rise within %0d clk cycles %s", READY_CYCLES, after));
        $finish;
      end
    end
    $display("req_ready high %0d clk cycles %s", edge_count - release_edge, after);
  endtask

  // ahb
  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    value = ahb_hrdata;
    if ($isunknown(value)) fail($sformatf("unknown bits in the read of %h: %h", address, value));
  endtask

  task automatic check_registers(string after);
    logic [31:0] id;
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [31:0] mask;

    ahb_read(ADDRESS_ID, id);
    if (id[31:8] !== {16'h4F43, id_revision} || !(id[7:0] inside {[1:3]}))
      fail($sformatf("ID read %h %s", id, after));
    mask = ((32'd1 << id[7:0]) - 1) << 8;
    ahb_read(ADDRESS_CTRL, ctrl);
    if (ctrl !== mask)
      fail($sformatf("CTRL read %h %s, reset value %h", ctrl, after, mask));
    repeat (10) begin
      ahb_read(ADDRESS_STATUS, status);
      if (status[2] !== 1'b1) break;
    end
    if (status !== 32'd1)
      fail($sformatf("STATUS read %h %s", status, after));
  endtask

  // one set through the block
  task automatic write_register(logic [8:0] register);
    @(posedge clk);
    #0.1;
    wb_valid = 1'b1;
    wb_reg = register;
    wb_data = {32{23'h5A5A5A, register}};
    wb_scale = {4{23'h3C3C3C, register}};
    @(posedge clk);
    while (wb_ready !== 1'b1) @(posedge clk);
    #0.1;
    wb_valid = 1'b0;
  endtask

  task automatic request_set(logic [8:0] a, logic [8:0] b, string after);
    int accepted;
    int expected;

    @(posedge clk);
    #0.1;
    req_valid = 1'b1;
    req_data = {3'd0, 1'b0, 2'd0, b, a};
    @(posedge clk);
    while (req_ready !== 1'b1) @(posedge clk);
    accepted = edge_count;
    #0.1;
    req_valid = 1'b0;
    sets_requested++;
    expected = sets_requested;
    while (sets_taken < expected && edge_count < accepted + FEED_CYCLES + 1) @(posedge clk);
    if (sets_taken < expected)
      fail($sformatf("no set within %0d cycles of the request %s", FEED_CYCLES, after));
    repeat (4) @(posedge clk);
    if (sets_taken != sets_requested)
      fail($sformatf("%0d sets taken for %0d requests %s", sets_taken, sets_requested, after));
  endtask

  task automatic exercise(string after);
    wait_ready(after);
    check_registers(after);
    write_register(9'd0);
    write_register(9'd9);
    request_set(9'd0, 9'd9, after);
  endtask

  initial begin
    power_up();
    exercise("after power-up");

    fabric_pulse($realtime, FABRIC_RESET_CYCLES);
    exercise("after a fabric reset");

    main_pulse($realtime + 0.3, MAIN_RESET_CYCLES * CLK_PERIOD);
    wait (main_released);
    exercise("after a main reset");

    repeat (8) @(posedge clk);
    if (errors == 0)
      $display("reset four-state check passed: order %s, seed %0d, %0d sets", order, seed, sets_taken);
    $finish;
  end

  initial begin
    #2000;
    fail("run did not finish");
    $finish;
  end

endmodule
