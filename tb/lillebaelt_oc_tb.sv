`timescale 1ns/1ps

module lillebaelt_oc_tb;

  // clocks and resets
  real period_ns = 0.952;
  real hperiod_ns = 2.0;
  real hclk_phase_ns = 0.337;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // main domain
  logic req_valid = 1'b0;
  logic req_ready;
  logic [23:0] req_data = '0;
  logic wb_valid = 1'b0;
  logic wb_ready;
  logic [8:0] wb_reg = '0;
  logic [1023:0] wb_data = '0;
  logic [127:0] wb_scale = '0;
  logic feed_valid;
  logic feed_ready = 1'b0;
  logic [2303:0] feed_data;

  // fabric domain
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // scan stays off
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lillebaelt_oc dut (.*);

  // run control
  string test_name = "none";
  int seed = 1;
  int errors = 0;
  int max_cycles = 20000;
  int cyc = 0;
  int hcyc = 0;
  string summary = "";
  bit finished = 1'b0;

  // ID[15:8] of the part and release under test, as +id_revision=17 or +id_revision=0x11
  logic [7:0] id_revision = 8'h01;

  longint unsigned rng_main = 64'h0;
  longint unsigned rng_ahb = 64'h0;
  longint unsigned rng_test = 64'h0;

  function automatic longint unsigned xorshift(longint unsigned s);
    s = s ^ (s << 13);
    s = s ^ (s >> 7);
    s = s ^ (s << 17);
    return s;
  endfunction

  function automatic int unsigned rand_main();
    rng_main = xorshift(rng_main);
    return rng_main[63:32];
  endfunction

  function automatic int unsigned rand_ahb();
    rng_ahb = xorshift(rng_ahb);
    return rng_ahb[63:32];
  endfunction

  function automatic int unsigned rand_test();
    rng_test = xorshift(rng_test);
    return rng_test[63:32];
  endfunction

  function automatic int pick(int unsigned r, int n);
    return int'(r % n);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("SUMMARY %s: %s", test_name, summary);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d misses", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void miss(string what);
    errors++;
    if (errors <= 25)
      $display("MISS clk edge %0d, hclk edge %0d, %0.3f ns: %s", cyc, hcyc, $realtime, what);
  endfunction

`include "tb/oc_scoreboard.svh"
`include "tb/oc_main.svh"
`include "tb/oc_ahb.svh"
`include "tb/oc_tests.svh"

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(hclk_phase_ns);
    forever #(hperiod_ns / 2.0) hclk = ~hclk;
  end

  // watchdog
  always @(posedge clk) begin
    if (cyc > max_cycles && !finished) begin
      miss($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run();
    end
    if (errors >= 60 && !finished) begin
      summary = {summary, " (stopped after 60 misses)"};
      finish_run();
    end
  end

  function automatic bit parse_byte(string text, output logic [7:0] value);
    int number;
    bit hex;
    hex = text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X");
    if (hex) text = text.substr(2, text.len() - 1);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      c = text[i];
      if (!(c >= "0" && c <= "9") && !(hex && ((c >= "a" && c <= "f") || (c >= "A" && c <= "F")))) return 1'b0;
    end
    number = hex ? text.atohex() : text.atoi();
    if (number > 255) return 1'b0;
    value = 8'(number);
    return 1'b1;
  endfunction

  initial begin
    string text;
    if ($value$plusargs("id_revision=%s", text) && !parse_byte(text, id_revision)) begin
      miss({"+id_revision=", text, " is not a byte"});
      finish_run();
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_main = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h100000001B3);
    rng_ahb = 64'hD1B54A32D192ED03 ^ (longint'(seed) * 64'h9E3779B1);
    rng_test = 64'hA0761D6478BD642F ^ (longint'(seed) * 64'hE7037ED1A0B428DB);
    if (rng_main == 0) rng_main = 1;
    if (rng_ahb == 0) rng_ahb = 1;
    if (rng_test == 0) rng_test = 1;
    run_test();
    finish_run();
  end

endmodule
