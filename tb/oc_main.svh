  // request and writeback stimulus
  typedef struct {
    logic [23:0] word;
    int not_before;
    int lat;
    int grant_a;
    int grant_b;
    int must_q;
    bit plain;
    bit predicted;
  } req_item_t;

  typedef struct {
    int r;
    int not_before;
    int must_edge;
  } wb_item_t;

  req_item_t req_q [$];
  req_item_t req_cur;
  bit req_on = 1'b0;
  wb_item_t wb_q [$];
  wb_item_t wb_cur;
  bit wb_on = 1'b0;

  int req_fire_edge = -1;
  int wb_fire_edge = -1;
  int accepted_total = 0;
  int taken_total = 0;
  int wb_total = 0;
  int lost_total = 0;
  int take_log [$];
  bit log_takes = 1'b0;

  // feed_ready patterns
  localparam int FR_ON = 0;
  localparam int FR_RANDOM = 1;
  localparam int FR_LONG = 2;
  localparam int FR_SHORT = 3;
  localparam int FR_TOGGLE = 4;
  localparam int FR_OFF = 5;

  int fr_mode = FR_ON;
  int fr_pct = 50;
  int fr_left = 0;
  bit fr_level = 1'b1;
  bit glitch_checks = 1'b0;
  bit quiet_idle = 1'b0;

  // workload stream
  bit wl_on = 1'b0;
  int wl_wb_pct = 75;
  int wl_rows = 16;
  int wl_last_a = -1;
  int wl_last_b = -1;

  function automatic logic [23:0] make_word(int a, int b, int fmt, int bs);
    return {3'(rand_main()), 1'(bs), 2'(fmt), 9'(b), 9'(a)};
  endfunction

  function automatic req_item_t free_item(int a, int b, int fmt, int bs);
    req_item_t it;
    it.word = make_word(a, b, fmt, bs);
    it.not_before = 0;
    it.lat = 0;
    it.grant_a = 0;
    it.grant_b = 0;
    it.must_q = 0;
    it.plain = 1'b0;
    it.predicted = 1'b0;
    return it;
  endfunction

  // A and B on different scale banks, writeback on one of the other two
  function automatic req_item_t workload_request();
    req_item_t it;
    int sa;
    int sb;
    int a;
    int b;
    sa = pick(rand_main(), 4);
    sb = (sa + 1 + pick(rand_main(), 3)) % 4;
    a = sa + 4 * pick(rand_main(), 2) + 8 * pick(rand_main(), wl_rows);
    b = sb + 4 * pick(rand_main(), 2) + 8 * pick(rand_main(), wl_rows);
    it = free_item(a, b, pick(rand_main(), 4), pick(rand_main(), 2));
    it.predicted = 1'b1;
    return it;
  endfunction

  function automatic int workload_wb_reg();
    int s;
    s = pick(rand_main(), 4);
    if (wl_last_a >= 0)
      while (s == wl_last_a % 4 || s == wl_last_b % 4) s = (s + 1) % 4;
    return s + 4 * pick(rand_main(), 2) + 8 * (32 + pick(rand_main(), wl_rows));
  endfunction

  function automatic void random_wb_data();
    for (int i = 0; i < 32; i++) wb_data[32 * i +: 32] = rand_main();
    for (int i = 0; i < 4; i++) wb_scale[32 * i +: 32] = rand_main();
  endfunction

  function automatic bit next_feed_ready();
    case (fr_mode)
      FR_ON: return 1'b1;
      FR_OFF: return 1'b0;
      FR_RANDOM: return pick(rand_main(), 100) < fr_pct;
      FR_TOGGLE: begin
        fr_level = !fr_level;
        return fr_level;
      end
      default: begin
        if (fr_left == 0) begin
          fr_level = !fr_level;
          if (fr_mode == FR_LONG) fr_left = fr_level ? 4 + pick(rand_main(), 30) : 20 + pick(rand_main(), 40);
          else fr_left = 1 + pick(rand_main(), 3);
        end
        fr_left--;
        return fr_level;
      end
    endcase
  endfunction

  task automatic drive_main();
    bit fr;
    logic r1;
    logic v1;
    if (req_on && req_fire_edge == cyc) req_on = 1'b0;
    if (!req_on && wl_on) begin
      req_cur = workload_request();
      req_on = 1'b1;
    end else if (!req_on && req_q.size() > 0 && req_q[0].not_before <= cyc + 1) begin
      req_cur = req_q.pop_front();
      req_on = 1'b1;
    end
    if (wb_on && wb_fire_edge == cyc) wb_on = 1'b0;
    if (wl_on && wl_last_a >= 0 && req_fire_edge != cyc) begin
      wl_last_a = -1;
      wl_last_b = -1;
    end
    if (!wb_on && wl_on && pick(rand_main(), 100) < wl_wb_pct) begin
      wb_cur.r = workload_wb_reg();
      wb_cur.not_before = 0;
      wb_cur.must_edge = 0;
      wb_on = 1'b1;
      wb_reg = 9'(wb_cur.r);
      random_wb_data();
    end else if (!wb_on && wb_q.size() > 0 && wb_q[0].not_before <= cyc + 1) begin
      wb_cur = wb_q.pop_front();
      wb_on = 1'b1;
      wb_reg = 9'(wb_cur.r);
      random_wb_data();
    end else if (!wb_on && !quiet_idle) begin
      wb_reg = 9'(rand_main());
      random_wb_data();
    end
    fr = next_feed_ready();

    // req_ready and feed_valid must not follow req_valid or feed_ready within a cycle
    if (glitch_checks) begin
      req_valid = !req_on;
      feed_ready = !fr;
      #(period_ns * 0.05);
      r1 = req_ready;
      v1 = feed_valid;
      req_valid = req_on;
      feed_ready = fr;
      #(period_ns * 0.05);
      if (req_ready !== r1) miss("req_ready follows req_valid within the cycle");
      if (feed_valid !== v1) miss("feed_valid follows feed_ready within the cycle");
    end

    req_valid = req_on;
    if (req_on) req_data = req_cur.word;
    else if (!quiet_idle) req_data = 24'(rand_main());
    wb_valid = wb_on;
    feed_ready = fr;
  endtask

  initial
    forever begin
      @(posedge clk);
      #(period_ns * 0.2);
      drive_main();
    end

  // reset tracking of the main domain
  localparam int M_INIT = 0;
  localparam int M_UP = 1;
  localparam int M_ENTER = 2;
  localparam int M_IN = 3;
  localparam int M_LEAVE = 4;

  int mstate = M_INIT;
  int edge_f = 0;
  int edge_g = 0;
  int edge_r0 = 0;
  int edge_r1 = 0;
  int main_resets = 0;
  int ready_deadline = 1 << 30;
  bit rr_up = 1'b0;
  bit rr_need_low = 1'b0;
  int first_wb_after_reset = -1;
  int first_req_after_reset = -1;
  int first_ready_after_reset = -1;
  real first_ready_t = 0.0;
  real clk_edge_t = 0.0;

  // rst_n and hresetn as driven
  real rst_change_t = 0.0;
  real hrst_fall_t = 0.0;
  real hrst_rise_t = 0.0;
  real fab_ready_t = 1.0e9;
  bit fab_drop_pending = 1'b0;
  real main_release_t = -1.0e9;

  bit feed_hold = 1'b0;
  logic [2303:0] feed_prev = '0;

  function automatic real fabric_settle_ns();
    return 2.0 * hperiod_ns + 4.0 * period_ns;
  endfunction

  task automatic main_flush();
    lost_total += sets_q.size();
    sets_q.delete();
    feed_hold = 1'b0;
    counters_zero();
    cnt_mode = mode_of(ctrl_model);
    ctrl_pending.delete();
    snap_abandon();
    rr_up = 1'b0;
    rr_need_low = 1'b0;
    main_resets++;
  endtask

  task automatic main_release();
    mstate = M_UP;
    rr_up = 1'b0;
    main_release_t = $realtime;
    first_wb_after_reset = -1;
    first_req_after_reset = -1;
    first_ready_after_reset = -1;
    if (hresetn === 1'b1 && $realtime - hrst_rise_t >= 4.0 * hperiod_ns) ready_deadline = edge_r1 + 25;
    else ready_deadline = edge_r1 + 60;
  endtask

  task automatic feed_port(int outstanding);
    set_t s;
    int lat;
    if (feed_valid === 1'b1) begin
      if (outstanding == 0) begin
        miss("feed_valid high with no set outstanding");
        feed_hold = 1'b0;
        return;
      end
      s = sets_q[0];
      if (s.first_valid == 0) begin
        s.first_valid = cyc;
        sets_q[0] = s;
        lat = cyc - 1 - s.q;
        if (lat > lat_max) lat_max = lat;
        if (s.lat > 0 && lat != s.lat)
          miss($sformatf("request q=%0d (A r%0d, B r%0d): latency %0d cycles, expected %0d", s.q, s.a, s.b, lat, s.lat));
        if (s.plain) begin
          if (lat > plain_lat_e[s.a % 8]) plain_lat_e[s.a % 8] = lat;
          if (lat > plain_lat_e[s.b % 8]) plain_lat_e[s.b % 8] = lat;
          if (lat > plain_lat_s[s.a % 4]) plain_lat_s[s.a % 4] = lat;
          if (lat > plain_lat_s[s.b % 4]) plain_lat_s[s.b % 4] = lat;
        end
      end
      if (feed_hold && feed_data !== feed_prev) miss("feed_data changed while the set waited for feed_ready");
      if (feed_ready === 1'b1) begin
        s = sets_q.pop_front();
        check_set(s, feed_data, cyc);
        count_set(s.predicted);
        taken_total++;
        if (log_takes) take_log.push_back(cyc);
        feed_hold = 1'b0;
      end else begin
        feed_hold = 1'b1;
        feed_prev = feed_data;
      end
    end else begin
      if (feed_valid !== 1'b0) miss("feed_valid is unknown");
      if (feed_hold) miss("feed_valid fell before the set was taken");
      feed_hold = 1'b0;
    end
  endtask

  task automatic accept_request();
    set_t s;
    s.q = cyc;
    s.a = int'(req_data[8:0]);
    s.b = int'(req_data[17:9]);
    s.fmt = int'(req_data[19:18]);
    s.bs = int'(req_data[20]);
    s.lat = req_cur.lat;
    s.grant_a = req_cur.grant_a;
    s.grant_b = req_cur.grant_b;
    s.must_q = req_cur.must_q;
    s.plain = req_cur.plain;
    s.predicted = req_cur.predicted;
    s.first_valid = 0;
    if (s.must_q != 0 && s.must_q != cyc)
      miss($sformatf("request presented for edge %0d was accepted at edge %0d", s.must_q, cyc));
    sets_q.push_back(s);
    req_fire_edge = cyc;
    accepted_total++;
    if (first_req_after_reset < 0) first_req_after_reset = cyc;
    if (wl_on) begin
      wl_last_a = s.a;
      wl_last_b = s.b;
    end
  endtask

  task automatic ready_rules(int outstanding);
    real now;
    bit in_fabric_reset;
    bit must_high;
    now = $realtime;
    in_fabric_reset = hresetn !== 1'b1 || now < hrst_rise_t + fabric_settle_ns();
    if (req_ready === 1'b1 && first_ready_after_reset < 0) begin
      first_ready_after_reset = cyc;
      first_ready_t = now;
    end
    if (req_ready === 1'b1 && !in_fabric_reset) rr_up = 1'b1;
    if (req_ready === 1'b0 && now > hrst_fall_t) rr_need_low = 1'b0;
    if (hresetn !== 1'b1 && now >= hrst_fall_t + fabric_settle_ns() && req_ready !== 1'b0)
      miss("req_ready high while the fabric domain is in reset");
    must_high = outstanding <= 1 && !in_fabric_reset && (rr_up || (cyc >= ready_deadline && now >= fab_ready_t));
    if (must_high && req_ready !== 1'b1) begin
      if (!rr_up) miss($sformatf("req_ready still %b %0d cycles after the main domain left reset", req_ready, cyc - 1 - edge_r1));
      else miss($sformatf("req_ready %b with %0d sets outstanding", req_ready, outstanding));
      rr_up = 1'b1;
      ready_deadline = cyc + 1;
    end
    if (rr_need_low && now >= fab_ready_t) begin
      miss("req_ready never fell during the fabric reset");
      rr_need_low = 1'b0;
    end
  endtask

  task automatic main_sample();
    int outstanding;
    int expect_wb;
    bit quiet;
    bit flush;
    outstanding = sets_q.size();
    expect_wb = -1;
    quiet = 1'b0;
    flush = 1'b0;

    case (mstate)
      M_INIT: begin
        if (rst_n === 1'b1) begin
          edge_g = cyc;
          mstate = M_LEAVE;
        end
        // outputs are judged once the reset has acted
        if (cyc < 4) return;
        expect_wb = 0;
        quiet = 1'b1;
      end
      M_UP: begin
        expect_wb = 1;
        if (rst_n === 1'b0) begin
          edge_f = cyc;
          mstate = M_ENTER;
        end
      end
      M_ENTER: begin
        if (cyc == edge_f + 1) expect_wb = 1;
        else if (cyc == edge_f + 2) begin
          if (wb_ready === 1'b1) edge_r0 = edge_f + 2;
          else begin
            edge_r0 = edge_f + 1;
            flush = 1'b1;
          end
        end else flush = 1'b1;
        if (flush) begin
          expect_wb = 0;
          quiet = 1'b1;
          mstate = M_IN;
        end
      end
      M_IN: begin
        expect_wb = 0;
        quiet = 1'b1;
        if (rst_n === 1'b1) begin
          edge_g = cyc;
          mstate = M_LEAVE;
        end
      end
      M_LEAVE: begin
        if (cyc <= edge_g + 1) begin
          expect_wb = 0;
          quiet = 1'b1;
        end else if (cyc == edge_g + 2) begin
          if (wb_ready === 1'b1) begin
            edge_r1 = edge_g + 1;
            main_release();
          end else quiet = 1'b1;
        end else begin
          expect_wb = 1;
          edge_r1 = edge_g + 2;
          main_release();
        end
      end
      default: ;
    endcase

    if (expect_wb == 1 && wb_ready !== 1'b1) miss("wb_ready low while the main domain is out of reset");
    if (expect_wb == 0 && wb_ready !== 1'b0) miss("wb_ready high while the main domain is in reset");
    if (quiet) begin
      if (req_ready !== 1'b0) miss("req_ready high while the main domain is in reset");
      if (feed_valid !== 1'b0) miss("feed_valid high while the main domain is in reset");
    end
    if (flush) main_flush();
    if (quiet) return;

    if (fab_drop_pending && $realtime >= hrst_fall_t + fabric_settle_ns()) begin
      fab_drop_pending = 1'b0;
      cnt_mode = CM_OFF;
      ctrl_pending.delete();
    end
    if (snap_state == SNAP_PENDING && outstanding > 0 && agreed_mode() != CM_OFF)
      for (int i = 0; i < 13; i++) snap_new_known[i] = 1'b0;

    feed_port(outstanding);
    if (wb_valid === 1'b1 && wb_ready === 1'b1) begin
      record_wb(int'(wb_reg), cyc, wb_data, wb_scale);
      wb_fire_edge = cyc;
      wb_total++;
      if (wb_cur.must_edge != 0 && wb_cur.must_edge != cyc)
        miss($sformatf("writeback presented for edge %0d was accepted at edge %0d", wb_cur.must_edge, cyc));
      if (first_wb_after_reset < 0) first_wb_after_reset = cyc;
    end
    if (req_valid === 1'b1 && req_ready === 1'b1) accept_request();
    if (mstate == M_UP) ready_rules(outstanding);
  endtask

  always @(posedge clk) begin
    cyc = cyc + 1;
    clk_edge_t = $realtime;
    main_sample();
  end
