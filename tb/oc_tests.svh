  // pacing
  task automatic tick();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic ticks(int n);
    repeat (n) tick();
  endtask

  task automatic htick();
    @(posedge hclk);
    #(0.1);
  endtask

  function automatic int popcount3(logic [2:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]);
  endfunction

  function automatic logic [31:0] full_mask();
    return {21'b0, 3'((1 << ncoll) - 1), 8'b0};
  endfunction

  function automatic bit near_hclk_edge(real t);
    real x;
    x = t - (hclk_phase_ns + hperiod_ns / 2.0);
    x = x - hperiod_ns * $floor(x / hperiod_ns);
    return x < 0.05 || x > hperiod_ns - 0.05;
  endfunction

  task automatic wait_quiet_body();
    int start;
    start = cyc;
    while (req_q.size() > 0 || req_on || wb_q.size() > 0 || wb_on || sets_q.size() > 0) begin
      tick();
      // release a stalled feed so that a long stall pattern cannot outlast the drain
      if (cyc - start == 600) fr_mode = FR_ON;
      if (cyc - start > 3000) begin
        miss($sformatf("traffic did not drain, %0d sets outstanding", sets_q.size()));
        finish_run();
      end
    end
    tick();
  endtask

  task automatic wait_ready_body();
    int start;
    start = cyc;
    while (!rr_up || mstate != M_UP) begin
      tick();
      if (cyc - start > 150) begin
        miss("req_ready did not rise after the reset");
        finish_run();
      end
    end
  endtask

  task automatic push_wb(int r, int not_before);
    wb_item_t it;
    it.r = r;
    it.not_before = not_before;
    it.must_edge = not_before;
    wb_q.push_back(it);
  endtask

  task automatic fill(int first_row, int last_row);
    for (int row = first_row; row <= last_row; row++)
      for (int bank = 0; bank < 8; bank++) push_wb(bank + 8 * row, 0);
    wait_quiet();
  endtask

  // isolated requests with a predicted grant sequence
  int iso_nw = 0;
  int iso_wrel [8];
  int iso_wreg [8];
  int iso_count = 0;

  task automatic iso_add_wb(int rel, int r);
    iso_wrel[iso_nw] = rel;
    iso_wreg[iso_nw] = r;
    iso_nw++;
  endtask

  task automatic iso_body(int a, int b, int fmt, int bs);
    pred_t p;
    req_item_t it;
    int t0;
    int target;
    bit any;
    wait_quiet_body();
    p = predict_iso(a, b, iso_nw, iso_wrel, iso_wreg);
    t0 = cyc + 2;
    it = free_item(a, b, fmt, bs);
    it.not_before = t0;
    it.must_q = t0;
    it.lat = p.lat;
    it.grant_a = p.grant_a;
    it.grant_b = p.grant_b;
    it.predicted = 1'b1;
    any = 1'b0;
    for (int i = 0; i < 12; i++) if (p.conf[i] != 0) any = 1'b1;
    it.plain = p.lat == 4 && !any;
    req_q.push_back(it);
    for (int rel = -1; rel < 8; rel++)
      for (int i = 0; i < iso_nw; i++)
        if (iso_wrel[i] == rel) push_wb(iso_wreg[i], t0 + rel);
    add_conflicts(p);
    iso_nw = 0;
    iso_count++;
    target = taken_total + 1;
    while (taken_total < target) begin
      tick();
      if (cyc - t0 > 80) begin
        miss($sformatf("isolated request (A r%0d, B r%0d) presented for edge %0d not delivered", a, b, t0));
        finish_run();
      end
    end
  endtask

  function automatic req_item_t pool_request(int first, int size);
    int a;
    int b;
    a = first + pick(rand_test(), size);
    b = pick(rand_test(), 10) == 0 ? a : first + pick(rand_test(), size);
    return free_item(a, b, pick(rand_test(), 4), pick(rand_test(), 2));
  endfunction

  // eight requests on consecutive banks, which never meet on a bank in one cycle
  task automatic probe_body(int collectors);
    int acc0;
    int taken0;
    int gap;
    int start;
    int saved;
    req_item_t it;
    wait_quiet_body();
    saved = fr_mode;
    fr_mode = FR_ON;
    take_log.delete();
    log_takes = 1'b1;
    acc0 = accepted_total;
    taken0 = taken_total;
    for (int k = 0; k < 8; k++) begin
      it = free_item(k + 8 * pick(rand_test(), 4), (k + 1) % 8 + 8 * pick(rand_test(), 4), pick(rand_test(), 4), pick(rand_test(), 2));
      it.predicted = 1'b1;
      req_q.push_back(it);
    end
    start = cyc;
    if (collectors == 0) begin
      while (cyc - start < 40) begin
        tick();
        if (accepted_total - acc0 == 2 && req_fire_edge < cyc && req_ready !== 1'b0)
          miss("req_ready high with two requests queued and no collector enabled");
      end
      if (accepted_total - acc0 != 2)
        miss($sformatf("with no collector enabled the queue took %0d requests, expected 2", accepted_total - acc0));
      if (taken_total != taken0) miss("a set was delivered with no collector enabled");
      log_takes = 1'b0;
      fr_mode = saved;
      return;
    end
    while (taken_total - taken0 < 8) begin
      tick();
      if (cyc - start > 200) begin
        miss("probe requests not delivered");
        finish_run();
      end
    end
    log_takes = 1'b0;
    for (int i = 1; i < take_log.size(); i++) begin
      gap = take_log[i] - take_log[i - 1];
      if (gap != (collectors >= 2 ? 1 : 2))
        miss($sformatf("stream with %0d collectors enabled: sets %0d cycles apart, expected %0d",
                       collectors, gap, collectors >= 2 ? 1 : 2));
    end
    fr_mode = saved;
  endtask

  // the mask read back is the one in force, and counting follows the enable bit
  task automatic after_reset_body();
    logic [31:0] value;
    wait_ready_body();
    ahb_read(A_CTRL, value);
    status_wait(32'h4);
    probe_body(popcount3(value[10:8] & full_mask()[10:8]));
    if ((value[10:8] & full_mask()[10:8]) == 3'b0) begin
      ctrl_set(value | full_mask());
      wait_quiet_body();
    end
    snapshot_check();
  endtask

  // a writeback to r in every cycle holds off reads of its banks
  bit bank_hold_on = 1'b0;

  task automatic bank_hold(int r);
    wb_item_t w;
    while (bank_hold_on) begin
      if (wb_q.size() < 2) begin
        w.r = r;
        w.not_before = 0;
        w.must_edge = 0;
        wb_q.push_back(w);
      end
      tick();
    end
  endtask

  // call before any request after a reset. with collector 0 disabled the first request
  // must go to collector 1, where writes to its banks hold it. once collector 1 alone is
  // enabled the next request waits for it and the queue takes exactly two more
  task automatic start_pointer_body();
    int acc0;
    int start;
    if (ncoll < 2) return;
    wait_quiet_body();
    ctrl_set({21'b0, full_mask()[10:8] & 3'b110, 8'b0});
    bank_hold_on = 1'b1;
    fork
      bank_hold(24);
    join_none
    ticks(3);
    acc0 = accepted_total;
    req_q.push_back(free_item(0, 1, 0, 0));
    while (accepted_total == acc0) tick();
    ticks(4);
    ctrl_set(32'h0000_0200);
    acc0 = accepted_total;
    req_q.push_back(free_item(2, 3, 1, 0));
    req_q.push_back(free_item(5, 6, 2, 1));
    req_q.push_back(free_item(7, 9, 0, 1));
    req_q.push_back(free_item(10, 11, 3, 0));
    start = cyc;
    while (cyc - start < 30) begin
      tick();
      if (accepted_total - acc0 == 2 && req_fire_edge < cyc && req_ready !== 1'b0)
        miss("req_ready high with two requests queued behind the first collector after reset");
    end
    if (accepted_total - acc0 != 2)
      miss($sformatf("first request after reset not held in collector 1: the queue took %0d more requests, expected 2",
                     accepted_total - acc0));
    bank_hold_on = 1'b0;
    wait_quiet_body();
    ctrl_set(32'h1 | full_mask());
  endtask

  // a request queued under an empty mask waits through a fabric reset. the reset mask
  // arrives with the copy that raises req_ready, and the set must leave no earlier than
  // that of a request accepted at the edge where req_ready rose
  task automatic queued_mask_body();
    int acc0;
    int taken0;
    int rise;
    int first;
    int start;
    wait_quiet_body();
    ctrl_set(32'h0);
    acc0 = accepted_total;
    taken0 = taken_total;
    req_q.push_back(free_item(3, 12, 2, 0));
    while (accepted_total == acc0) tick();
    ticks(6);
    fabric_reset(2);
    rise = -1;
    first = -1;
    start = cyc;
    while (taken_total == taken0) begin
      tick();
      if (rise < 0 && req_ready === 1'b1) rise = cyc;
      if (first < 0 && feed_valid === 1'b1) first = cyc;
      if (cyc - start > 300) begin
        miss("request queued under an empty mask not delivered after the fabric reset");
        finish_run();
      end
    end
    if (rise < 0 || first - rise < 4)
      miss($sformatf("set queued under an empty mask left %0d cycles after req_ready rose, expected at least 4",
                     first - rise));
    ctrl_set(32'h1 | full_mask());
  endtask

  // main service, for the same reason as the AHB service
  localparam int S_QUIET = 11;
  localparam int S_READY = 12;
  localparam int S_ISO = 13;
  localparam int S_PROBE = 14;
  localparam int S_AFTER_RESET = 15;
  localparam int S_START = 16;
  localparam int S_QUEUED = 17;

  int main_svc_op = 0;
  int main_svc_arg [4];
  int main_svc_req = 0;
  int main_svc_ack = 0;

  initial
    forever begin
      wait (main_svc_req != main_svc_ack);
      case (main_svc_op)
        S_QUIET: wait_quiet_body();
        S_READY: wait_ready_body();
        S_ISO: iso_body(main_svc_arg[0], main_svc_arg[1], main_svc_arg[2], main_svc_arg[3]);
        S_PROBE: probe_body(main_svc_arg[0]);
        S_AFTER_RESET: after_reset_body();
        S_START: start_pointer_body();
        S_QUEUED: queued_mask_body();
        default: ;
      endcase
      main_svc_ack = main_svc_req;
    end

  task automatic main_call(int op, int a0, int a1, int a2, int a3);
    main_svc_op = op;
    main_svc_arg[0] = a0;
    main_svc_arg[1] = a1;
    main_svc_arg[2] = a2;
    main_svc_arg[3] = a3;
    main_svc_req++;
    wait (main_svc_ack == main_svc_req);
  endtask

  task automatic wait_quiet();
    main_call(S_QUIET, 0, 0, 0, 0);
  endtask

  task automatic wait_ready();
    main_call(S_READY, 0, 0, 0, 0);
  endtask

  task automatic iso(int a, int b, int fmt, int bs);
    main_call(S_ISO, a, b, fmt, bs);
  endtask

  task automatic probe(int collectors);
    main_call(S_PROBE, collectors, 0, 0, 0);
  endtask

  task automatic after_reset_check();
    main_call(S_AFTER_RESET, 0, 0, 0, 0);
  endtask

  task automatic start_pointer_check();
    main_call(S_START, 0, 0, 0, 0);
  endtask

  task automatic queued_mask_check();
    main_call(S_QUEUED, 0, 0, 0, 0);
  endtask

  // resets
  task automatic bring_up(bit exact_min);
    rst_change_t = 0.0;
    hrst_fall_t = 0.0;
    fork
      begin
        #(exact_min ? 8.0 * period_ns : 12.0 * period_ns + 0.3);
        rst_n = 1'b1;
        rst_change_t = $realtime;
      end
      begin
        #(exact_min ? 4.0 : 6.3);
        hresetn = 1'b1;
        hrst_rise_t = $realtime;
        fab_ready_t = hrst_rise_t + fabric_settle_ns() + 40.0 * period_ns;
      end
    join
    wait_ready();
    id_learn = 1'b1;
    begin
      logic [31:0] value;
      ahb_read(A_ID, value);
      ahb_read(A_CTRL, value);
      ahb_read(A_STATUS, value);
    end
    ctrl_set(full_mask() | 32'h1);
    glitch_checks = 1'b1;
  endtask

  task automatic main_reset(int len_cycles);
    real offset;
    tick();
    offset = period_ns * (0.05 + 0.6 * real'(pick(rand_test(), 1000)) / 1000.0);
    while (near_hclk_edge($realtime + offset) || near_hclk_edge($realtime + offset + len_cycles * period_ns))
      offset = offset + 0.07;
    #(offset);
    rst_n = 1'b0;
    rst_change_t = $realtime;
    #(len_cycles * period_ns);
    rst_n = 1'b1;
    rst_change_t = $realtime;
  endtask

  task automatic fabric_reset(int low_edges);
    @(posedge hclk);
    #(0.3);
    hresetn = 1'b0;
    hrst_fall_t = $realtime;
    fab_ready_t = 1.0e9;
    if (mstate == M_UP && rr_up) rr_need_low = 1'b1;
    rr_up = 1'b0;
    fab_drop_pending = 1'b1;
    repeat (low_edges) @(posedge hclk);
    #(0.3);
    hresetn = 1'b1;
    hrst_rise_t = $realtime;
    fab_ready_t = hrst_rise_t + fabric_settle_ns() + 40.0 * period_ns;
  endtask

  // hresetn low for low_edges hclk cycles with IDLE transfers to address 0 in its address phases, so that
  // phase_word holds word 0 through the reset. The transfer given has its address phase rel hclk edges after
  // the first edge with hresetn high
  task automatic fabric_reset_post(int low_edges, int rel, bit write, logic [11:0] addr, logic [31:0] data, output int tag);
    int idle_tag;
    real due_t;
    real address_t;
    tag = -1;
    fork
      fabric_reset(low_edges);
      begin
        @(posedge hclk);
        for (int k = 0; k <= low_edges - 1 + rel; k++) begin
          if (k > 0) @(posedge hclk);
          #(0.5);
          if (k <= low_edges - 2) idle_tag = ahb_post(1'b1, 2'b00, 1'b0, A_ID, 32'h0);
          else if (k == low_edges - 1 + rel) tag = ahb_post(1'b1, 2'b10, write, addr, data);
        end
      end
      begin
        @(posedge hclk);
        #(0.05);
        while (!(dp_on && dp.tag == tag)) begin
          @(posedge hclk);
          #(0.05);
        end
        address_t = hclk_edge_t;
      end
    join
    due_t = hrst_rise_t - 0.3 + real'(rel + 1) * hperiod_ns;
    if (address_t < due_t - 0.2 || address_t > due_t + 0.2)
      miss($sformatf("transfer to 0x%03h meant for %0d hclk edges after the first with hresetn high had its address phase at %0.3f ns, not %0.3f",
                     addr, rel, address_t, due_t));
    ahb_wait(tag);
  endtask

  // traffic
  int pool_first = 0;
  int pool_size = 16;
  int req_pct = 50;
  int wb_pct = 20;
  bit storm_on = 1'b0;
  bit ahb_storm_on = 1'b0;

  task automatic traffic(int cycles);
    wb_item_t w;
    for (int i = 0; i < cycles; i++) begin
      tick();
      if (req_q.size() < 2 && pick(rand_test(), 100) < req_pct) req_q.push_back(pool_request(pool_first, pool_size));
      if (wb_q.size() < 1 && pick(rand_test(), 100) < wb_pct) begin
        w.r = pool_first + pick(rand_test(), pool_size);
        w.not_before = 0;
        w.must_edge = 0;
        wb_q.push_back(w);
      end
    end
  endtask

  // valid held high on every port in every cycle
  task automatic storm();
    wb_item_t w;
    while (storm_on) begin
      tick();
      if (wb_q.size() == 0) begin
        w.r = pool_first + pick(rand_test(), pool_size);
        w.not_before = 0;
        w.must_edge = 0;
        wb_q.push_back(w);
      end
      if (req_q.size() < 2) req_q.push_back(pool_request(pool_first, pool_size));
    end
  endtask

  // a transfer offered in every hclk cycle
  task automatic ahb_storm(bit with_writes);
    int tag;
    int choice;
    int count;
    logic [31:0] value;
    count = 0;
    while (ahb_storm_on) begin
      if (ahb_q.size() < 2) begin
        count++;
        choice = pick(rand_ahb(), 3);
        if (with_writes && count % 2 == 0) choice = 3;
        case (choice)
          0: tag = ahb_post(1'b1, 2'b10, 1'b0, A_CTRL, 32'h0);
          1: tag = ahb_post(1'b1, 2'b10, 1'b0, A_STATUS, 32'h0);
          2: tag = ahb_post(1'b1, 2'b10, 1'b0, A_ID, 32'h0);
          default: begin
            value = 32'h1 | {21'b0, 3'(1 + pick(rand_ahb(), (1 << ncoll) - 1)), 8'b0};
            tag = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, value | (rand_ahb() & 32'hFFFF_F8FC));
          end
        endcase
      end
      htick();
    end
  endtask

  // random register reads and mask changes while traffic runs
  task automatic ahb_random(int count, bit mask_changes);
    logic [31:0] value;
    int choice;
    for (int i = 0; i < count; i++) begin
      choice = pick(rand_ahb(), 8);
      case (choice)
        0, 1: ahb_read(A_STATUS, value);
        2: ahb_read(12'(pick(rand_ahb(), 4096)), value);
        3: ahb_read(counter_addr(pick(rand_ahb(), 13)), value);
        4: begin
          if (mask_changes) begin
            value = 32'h1 | {21'b0, 3'(pick(rand_ahb(), 1 << ncoll)), 8'b0};
            ahb_write(A_CTRL, value);
          end else ahb_read(A_CTRL, value);
        end
        5: if (mask_changes) begin
          ahb_write(A_CTRL, 32'h1 | full_mask());
          ahb_gap(pick(rand_ahb(), 4));
        end
        6: ahb_read(A_ID, value);
        default: ahb_gap(1 + pick(rand_ahb(), 6));
      endcase
    end
    ahb_write(A_CTRL, 32'h1 | full_mask());
  endtask

  task automatic latency_figures();
    int worst;
    worst = 0;
    for (int e = 0; e < 8; e++) begin
      $display("FIGURE latency_element_bank_%0d_cycles %0d", e, plain_lat_e[e]);
      if (plain_lat_e[e] < 0) miss($sformatf("no uncontended request measured on element bank %0d", e));
      if (plain_lat_e[e] > worst) worst = plain_lat_e[e];
    end
    for (int s = 0; s < 4; s++) begin
      $display("FIGURE latency_scale_bank_%0d_cycles %0d", s, plain_lat_s[s]);
      if (plain_lat_s[s] < 0) miss($sformatf("no uncontended request measured on scale bank %0d", s));
      if (plain_lat_s[s] > worst) worst = plain_lat_s[s];
    end
    $display("FIGURE latency_max_cycles %0d", worst);
  endtask

  // tests
  task automatic test_latency();
    int a;
    int b;
    int e;
    int role;
    int w;
    logic [31:0] value;
    max_cycles = 5000;
    for (int i = 0; i < 32; i++) ahb_read(12'(4 * i), value);
    fill(0, 3);
    for (int i = 0; i < 96; i++) begin
      e = i % 8;
      role = (i / 8 + i) % 3;
      case (role)
        0: begin
          a = e + 8 * pick(rand_test(), 4);
          b = (e + 1) % 8 + 8 * pick(rand_test(), 4);
        end
        1: begin
          b = e + 8 * pick(rand_test(), 4);
          a = (e + 3) % 8 + 8 * pick(rand_test(), 4);
        end
        default: begin
          a = e + 8 * pick(rand_test(), 4);
          b = a;
        end
      endcase
      // writebacks that touch neither bank of the request
      if (i >= 64) begin
        w = (a % 4 + 1) % 4;
        while (w == b % 4) w = (w + 1) % 4;
        iso_add_wb(i % 5 - 1, w + 4 * pick(rand_test(), 2) + 8 * pick(rand_test(), 4));
      end
      iso(a, b, (i / 8) % 4, (i / 32) % 2);
    end
    snapshot_check();
    latency_figures();
    summary = $sformatf("%0d isolated requests on all 8 element and 4 scale banks, every format and block size, exact latency and data, %0d sets checked, counters exact",
                        iso_count, sets_checked);
  endtask

  task automatic conflict_case(int kind, int target, int rel, int e);
    int a;
    int b;
    int w;
    case (kind)
      0: begin
        a = e + 8;
        b = (e + 1) % 8 + 16;
      end
      1: begin
        a = e;
        b = e + 8;
      end
      2: begin
        a = e;
        b = (e ^ 4) + 8;
      end
      default: begin
        a = e + 8;
        b = a;
      end
    endcase
    case (target)
      0: w = a;
      1: w = b;
      2: w = e + 24;
      3: w = (e ^ 4) + 24;
      default: begin
        w = (a % 4 + 1) % 4;
        while (w == b % 4 || w == a % 4) w = (w + 1) % 4;
        w = w + 4 * pick(rand_test(), 2) + 16;
      end
    endcase
    if (rel > -9) iso_add_wb(rel, w);
    iso(a, b, pick(rand_test(), 4), pick(rand_test(), 2));
  endtask

  task automatic test_conflicts();
    int n;
    max_cycles = 8000;
    fill(0, 3);
    n = 0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int e = 0; e < 8; e += 3) conflict_case(kind, 0, -9, e);
      for (int target = 0; target < 5; target++)
        for (int rel = -1; rel <= 3; rel++) begin
          conflict_case(kind, target, rel, n % 8);
          n++;
        end
      snapshot_check();
    end

    // A r5 with B r5, alone and next to a writeback to r5 in each cycle
    iso(5, 5, 0, 0);
    for (int rel = -1; rel <= 3; rel++) begin
      iso_add_wb(rel, 5);
      iso(5, 5, rel + 1, rel % 2);
    end
    snapshot_check();

    // writes that hold a read off for several cycles
    for (int e = 0; e < 8; e += 2) begin
      iso_add_wb(1, e + 24);
      iso_add_wb(2, e + 16);
      iso(e, (e + 1) % 8 + 8, 0, 0);
      iso_add_wb(1, (e ^ 4) + 24);
      iso_add_wb(2, e + 24);
      iso_add_wb(3, e + 16);
      iso(e, (e + 1) % 8 + 8, 2, 1);
      iso_add_wb(1, e + 24);
      iso_add_wb(2, (e + 1) % 8 + 24);
      iso(e, (e + 1) % 8 + 8, 1, 0);
      iso_add_wb(2, e + 8);
      iso(e, e + 8, 3, 1);
      iso_add_wb(0, e + 8);
      iso_add_wb(1, e + 8);
      iso_add_wb(2, e + 8);
      iso(e + 8, e + 8, 2, 0);
    end
    snapshot_check();

    // a different count on every counter
    ctrl_set(full_mask() | 32'h3);
    ctrl_set(full_mask() | 32'h1);
    for (int e = 0; e < 8; e++)
      for (int i = 0; i <= e; i++) iso(e, e + 8, pick(rand_test(), 4), pick(rand_test(), 2));
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < s + 9; i++) iso(s + 16, s + 4 + 8, pick(rand_test(), 4), pick(rand_test(), 2));
    snapshot_check();
    summary = $sformatf("%0d isolated requests with bank conflicts and writebacks at q-1 to q+3, exact grant order, latency, data and conflict counts, %0d sets checked",
                        iso_count, sets_checked);
  endtask

  task automatic push_free(int a, int b);
    req_q.push_back(free_item(a, b, pick(rand_test(), 4), pick(rand_test(), 2)));
  endtask

  task automatic order_round(int e, int first_wb);
    int start;
    start = cyc + 2;
    push_free(e, e + 8);
    push_free(e, (e ^ 4) + 8);
    push_free(e + 16, (e + 1) % 8 + 24);
    push_free((e + 2) % 8 + 32, (e + 2) % 8 + 32);
    push_free(e + 16, (e + 3) % 8 + 40);
    push_free((e + 5) % 8 + 48, e + 16);
    for (int i = 0; i < 6; i++) begin
      req_q[req_q.size() - 6 + i].not_before = start;
    end
    if (first_wb >= -1) begin
      push_wb(e, start + first_wb);
      push_wb(e + 8 + 8 * (first_wb % 2), start + first_wb + 1);
      push_wb((e ^ 4) + 8, start + first_wb + 2);
      push_wb(e + 16, start + first_wb + 3);
    end
    wait_quiet();
  endtask

  task automatic test_order();
    max_cycles = 9000;
    fill(0, 7);

    for (int e = 0; e < 8; e++) order_round(e, -9);
    for (int d = -1; d <= 4; d++)
      for (int e = 0; e < 8; e += 3) order_round(e, d);

    // one register named by several requests
    for (int e = 0; e < 8; e++) begin
      push_free(e + 56, (e + 1) % 8 + 8);
      push_free(e + 56, (e + 2) % 8 + 16);
      push_free((e + 1) % 8 + 8, e + 56);
      push_free(e + 56, e + 56);
      wait_quiet();
    end

    // A r5 with B r5 next to a writeback to r5 in every nearby cycle
    for (int d = -1; d <= 5; d++) begin
      int start;
      start = cyc + 2;
      for (int i = 0; i < 3; i++) begin
        push_free(5, 5);
        req_q[req_q.size() - 1].not_before = start;
      end
      if (d >= -1) push_wb(5, start + d);
      wait_quiet();
    end

    // the same rounds against a stalled feed
    fr_mode = FR_TOGGLE;
    for (int e = 0; e < 8; e += 2) order_round(e, e % 3);
    fr_mode = FR_SHORT;
    for (int e = 1; e < 8; e += 2) order_round(e, -1);
    fr_mode = FR_LONG;
    for (int e = 0; e < 8; e++) order_round(e, e % 4);
    fr_mode = FR_RANDOM;
    fr_pct = 40;
    for (int e = 0; e < 8; e++) order_round(e, 1);
    fr_mode = FR_ON;
    wait_quiet();
    snapshot_check();
    summary = $sformatf("directed streams with bank conflicts, shared registers, writebacks racing reads and a stalled feed, in-order delivery of %0d sets",
                        sets_checked);
  endtask

  task automatic test_random();
    int phases;
    max_cycles = 12000;
    fill(0, 5);
    pool_first = 8 * pick(rand_test(), 2);
    pool_size = 12 + pick(rand_test(), 20);
    phases = 8;
    for (int phase = 0; phase < phases; phase++) begin
      case ((phase + seed) % 6)
        0: fr_mode = FR_ON;
        1: begin
          fr_mode = FR_RANDOM;
          fr_pct = 30 + pick(rand_test(), 60);
        end
        2: fr_mode = FR_TOGGLE;
        3: fr_mode = FR_SHORT;
        4: fr_mode = FR_LONG;
        default: begin
          fr_mode = FR_RANDOM;
          fr_pct = 90;
        end
      endcase
      req_pct = 30 + pick(rand_test(), 71);
      wb_pct = pick(rand_test(), 45);
      fork
        traffic(900);
        ahb_random(40, phase % 2 == 1);
      join
    end
    fr_mode = FR_ON;
    wait_quiet();
    status_wait(32'h4);
    snapshot_check();
    summary = $sformatf("random traffic on %0d registers with conflicts, writebacks, feed stalls and mask changes, %0d sets checked, %0d read a newer value, %0d writebacks",
                        pool_size, sets_checked, sets_newer, wb_total);
  endtask

  task automatic counter_traffic(int rounds);
    for (int i = 0; i < rounds; i++) begin
      iso(i % 8, i % 8 + 8, pick(rand_test(), 4), pick(rand_test(), 2));
      iso(i % 4 + 16, (i % 4 ^ 4) + 24, pick(rand_test(), 4), pick(rand_test(), 2));
    end
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [11:0] mapped [13];
    int tag;
    int tags [4];
    real nominal_ns;
    int choice;
    max_cycles = 14000;
    fill(0, 3);
    mapped[0] = A_ID;
    mapped[1] = A_CTRL;
    mapped[2] = A_STATUS;
    mapped[3] = A_SNAPSHOT;
    for (int i = 4; i < 13; i++) mapped[i] = counter_addr(i - 4);

    // the whole low map and every address bit flipped from each register
    for (int word = 0; word < 64; word++) ahb_read(12'(4 * word + pick(rand_ahb(), 4)), value);
    for (int i = 0; i < 13; i++)
      for (int bit_no = 2; bit_no < 12; bit_no++) ahb_read(mapped[i] ^ 12'(1 << bit_no), value);
    for (int i = 8; i < 17; i++) ahb_read(counter_addr(i - 4) ^ 12'h010, value);

    // writes that must change nothing
    for (int bit_no = 2; bit_no < 12; bit_no++) begin
      ahb_write(A_CTRL ^ 12'(1 << bit_no), 32'h0);
      ahb_write(A_SNAPSHOT ^ 12'(1 << bit_no), rand_ahb());
      ahb_read(A_STATUS, value);
    end
    ahb_write(A_ID, 32'h0);
    ahb_write(A_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 13; i++) ahb_write(counter_addr(i), rand_ahb());
    tag = ahb_post(1'b1, 2'b00, 1'b1, A_CTRL, 32'h0);
    tag = ahb_post(1'b1, 2'b01, 1'b1, A_CTRL, 32'h0);
    tag = ahb_post(1'b0, 2'b10, 1'b1, A_CTRL, 32'h0);
    tag = ahb_post(1'b1, 2'b00, 1'b1, A_SNAPSHOT, 32'h0);
    tag = ahb_post(1'b1, 2'b01, 1'b1, A_SNAPSHOT, 32'h0);
    tag = ahb_post(1'b0, 2'b10, 1'b1, A_SNAPSHOT, 32'h0);
    ahb_wait(tag);
    ahb_read(A_STATUS, value);
    for (int i = 0; i < 20; i++) begin
      choice = pick(rand_ahb(), 13);
      ahb_read(mapped[choice], value);
    end

    // CTRL takes every bit pattern, at any byte address and size
    for (int i = 0; i < 24; i++) begin
      ahb_write(A_CTRL | 12'(pick(rand_ahb(), 4)), rand_ahb());
      ahb_read(A_CTRL | 12'(pick(rand_ahb(), 4)), value);
    end
    ahb_write(A_CTRL, 32'hFFFF_FFFF);
    ahb_read(A_CTRL, value);
    ahb_write(A_CTRL, 32'h0000_0700);
    ahb_read(A_CTRL, value);
    ctrl_set(full_mask() | 32'h1);

    // transfers held off by another slave's wait states
    other_wait_pct = 80;
    for (int i = 0; i < 12; i++) begin
      tag = ahb_post(1'b0, 2'b10, pick(rand_ahb(), 2) == 1, A_CTRL, rand_ahb());
      choice = pick(rand_ahb(), 13);
      tag = ahb_post(1'b1, 2'b10, 1'b0, mapped[choice], 32'h0);
      tag = ahb_post(1'b0, 2'b10, 1'b1, A_CTRL, 32'h0);
      tag = ahb_post(1'b1, 2'b10, 1'b0, A_CTRL, 32'h0);
      ahb_wait(tag);
    end
    for (int i = 0; i < 6; i++) begin
      tag = ahb_post(1'b0, 2'b10, 1'b0, A_ID, 32'h0);
      tag = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, full_mask() | 32'h1 | (rand_ahb() & 32'hF8FC));
      ahb_wait(tag);
      status_wait(32'h4);
      ahb_read(A_CTRL, value);
    end
    other_wait_pct = 30;
    ctrl_set(full_mask() | 32'h1);

    // back-to-back CTRL and SNAPSHOT writes wait for the earlier copy
    for (int i = 0; i < 3; i++) tags[i] = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, full_mask() | 32'h1);
    ahb_wait(tags[2]);
    if (ahb_waits[tags[1]] == 0 || ahb_waits[tags[2]] == 0) miss("back-to-back CTRL writes completed without wait states");
    status_wait(32'h4);
    for (int i = 0; i < 2; i++) tags[i] = ahb_post(1'b1, 2'b10, 1'b1, A_SNAPSHOT, 32'h0);
    ahb_wait(tags[1]);
    if (ahb_waits[tags[1]] == 0) miss("back-to-back SNAPSHOT writes completed without wait states");
    status_wait(32'h2);
    for (int i = 0; i < 13; i++) ahb_read(counter_addr(i), value);

    // back-to-back snapshots under one set per cycle, with clk slower than hclk so that
    // the second request goes out while the first return is still up. the two copies
    // come from different clk edges and must differ in SETS
    nominal_ns = period_ns;
    wl_rows = 4;
    wl_on = 1'b1;
    for (int i = 0; i < 12; i++) begin
      period_ns = nominal_ns * (1.5 + 0.25 * real'(i));
      ticks(3 + i % 4);
      tags[0] = ahb_post(1'b1, 2'b10, 1'b1, A_SNAPSHOT, 32'h0);
      tags[1] = ahb_post(1'b1, 2'b10, 1'b1, A_SNAPSHOT, 32'h0);
      tags[2] = ahb_post(1'b1, 2'b10, 1'b0, A_SETS, 32'h0);
      ahb_wait(tags[2]);
      status_wait(32'h2);
      ahb_read(A_SETS, value);
      if (value <= ahb_rdata[tags[2]])
        miss($sformatf("clk at %0.3f ns: SETS 0x%08h after the second of two snapshots under a stream, first 0x%08h",
                       period_ns, value, ahb_rdata[tags[2]]));
    end
    period_ns = nominal_ns;
    wl_on = 1'b0;
    wait_quiet();

    // with one collector the stream leaves conflicts that the bench does not predict
    ctrl_set(full_mask() | 32'h3);
    ctrl_set(full_mask() | 32'h1);

    // counter enable and clear
    counter_traffic(6);
    snapshot_check();
    ctrl_set(full_mask());
    counter_traffic(3);
    snapshot_check();
    ctrl_set(full_mask() | 32'h3);
    counter_traffic(3);
    snapshot_check();
    ctrl_set(full_mask() | 32'h1);
    counter_traffic(4);
    snapshot_check();
    ctrl_set(full_mask() | 32'h2);
    counter_traffic(2);
    snapshot_check();
    ctrl_set(full_mask() | 32'h1);
    counter_traffic(5);
    snapshot_check();

    // three CTRL values back to back, each in force in turn
    tags[0] = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, full_mask());
    tags[1] = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, full_mask() | 32'h2);
    tags[2] = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, full_mask() | 32'h1);
    ahb_wait(tags[2]);
    status_wait(32'h4);
    counter_traffic(3);
    snapshot_check();
    tags[0] = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, full_mask() | 32'h3);
    tags[1] = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, full_mask() | 32'h1);
    ahb_wait(tags[1]);
    status_wait(32'h4);
    counter_traffic(2);
    snapshot_check();
    summary = $sformatf("%0d AHB reads and %0d writes over the map, aliases, IDLE and BUSY transfers, wait states, CTRL and SNAPSHOT sequences, snapshot pairs under a stream with clk slower than hclk, counters after enable and clear",
                        ahb_reads, ahb_writes);
  endtask

  task automatic mask_sweep_round(logic [31:0] mask_value, int delay);
    int tag;
    tag = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, 32'h1 | mask_value);
    ahb_wait(tag);
    tick();
    ticks(delay);
    for (int i = 0; i < 3; i++) push_free(pick(rand_test(), 32), pick(rand_test(), 32));
    if (mask_value[10:8] == 3'b0) begin
      ticks(30);
      ahb_write(A_CTRL, 32'h1 | full_mask());
    end
    wait_quiet();
    status_wait(32'h4);
  endtask

  task automatic test_mask();
    logic [31:0] value;
    max_cycles = 12000;
    fill(0, 3);
    start_pointer_check();
    probe(ncoll);
    for (int m = 1; m < (1 << ncoll); m++) begin
      ctrl_set(32'h1 | {21'b0, 3'(m), 8'b0});
      probe(popcount3(3'(m)));
    end

    // no collector enabled, then restored
    ctrl_set(32'h1);
    probe(0);
    ctrl_set(32'h1 | full_mask());
    wait_quiet();
    ctrl_set(32'h1 | 32'h0000_0700 & ~full_mask());
    ahb_read(A_CTRL, value);
    probe(0);
    ctrl_set(32'h1 | 32'h0000_0700);
    wait_quiet();
    probe(ncoll);

    // the mask changes in every cycle around the requests
    for (int d = 0; d < 26; d++) mask_sweep_round({21'b0, 3'(1 + d % ((1 << ncoll) - 1)), 8'b0}, d);
    for (int d = 0; d < 26; d += 2) mask_sweep_round(32'h0, d);
    for (int d = 0; d < 26; d += 3) mask_sweep_round(full_mask(), d);

    // masks toggling under a stream
    pool_first = 0;
    pool_size = 32;
    req_pct = 90;
    wb_pct = 10;
    fr_mode = FR_RANDOM;
    fr_pct = 85;
    fork
      traffic(1500);
      ahb_random(60, 1'b1);
    join
    fr_mode = FR_ON;
    wait_quiet();
    status_wait(32'h4);
    snapshot_check();
    summary = $sformatf("dispatch start after reset, stream rate for every collector mask, requests held with no collector, mask changes in every cycle around requests, %0d sets checked",
                        sets_checked);
  endtask

  // a writeback accepted at the edge the reset takes hold and one in the first cycle after
  task automatic reread_reset_edges();
    int r0_reg;
    int r1_reg;
    r0_reg = -1;
    r1_reg = -1;
    for (int r = 0; r < 512; r++)
      for (int i = 0; i < hist_edge[r].size(); i++) begin
        if (hist_edge[r][i] == edge_r0) r0_reg = r;
        if (hist_edge[r][i] == edge_r1 + 1) r1_reg = r;
      end
    if (r0_reg >= 0) iso(r0_reg, r0_reg, 0, 0);
    if (r1_reg >= 0) iso(r1_reg, r1_reg, 2, 1);
  endtask

  task automatic reset_in_traffic(int len_cycles, bit fabric_too, int order);
    storm_on = 1'b1;
    ahb_storm_on = 1'b1;
    fr_mode = FR_ON;
    fork
      storm();
      ahb_storm(1'b0);
      begin
        ticks(20 + pick(rand_test(), 60));
        if (!fabric_too) main_reset(len_cycles);
        else begin
          fork
            main_reset(len_cycles);
            begin
              if (order > 0) ticks(order);
              fabric_reset(order == 2 ? 8 : 2);
            end
          join
        end
        ticks(40);
        storm_on = 1'b0;
        ahb_storm_on = 1'b0;
      end
    join
    wait_quiet();
    if (first_wb_after_reset != edge_r1 + 1)
      miss($sformatf("writeback held over the reset accepted at edge %0d, wb_ready rose at edge %0d",
                     first_wb_after_reset, edge_r1 + 1));
    if (first_req_after_reset != first_ready_after_reset)
      miss($sformatf("request held over the reset accepted at edge %0d, req_ready rose at edge %0d",
                     first_req_after_reset, first_ready_after_reset));
    reread_reset_edges();
    after_reset_check();
  endtask

  // minimum main resets with a write placed in a chosen hclk cycle around the reset's start or end
  real min_fall_t = 0.0;
  real min_rise_t = 0.0;
  int min_status_tags [$];
  int min_rounds = 0;

  function automatic real hclk_edge_after(real t);
    return hclk_edge_t + hperiod_ns * ($floor((t - hclk_edge_t) / hperiod_ns) + 1.0);
  endfunction

  function automatic bit near_edge(real t, real last_edge, real period);
    real x;
    x = t - last_edge;
    x = x - period * $floor(x / period);
    return x < 0.05 || x > period - 0.05;
  endfunction

  // rst_n falls about eight hclk cycles ahead, away from every clock edge, at a phase drawn from the seed
  task automatic min_reset_plan();
    real base;
    real frac;
    base = hclk_edge_after($realtime + 0.5) + 7.0 * hperiod_ns;
    frac = 0.1 + (hperiod_ns - 0.2) * real'(pick(rand_test(), 1000)) / 1000.0;
    min_fall_t = base + frac;
    while (near_edge(min_fall_t, clk_edge_t, period_ns) || near_edge(min_fall_t + 8.0 * period_ns, clk_edge_t, period_ns)
           || near_edge(min_fall_t, hclk_edge_t, hperiod_ns) || near_edge(min_fall_t + 8.0 * period_ns, hclk_edge_t, hperiod_ns)) begin
      frac = frac + 0.07;
      if (frac > hperiod_ns - 0.1) frac = frac - (hperiod_ns - 0.2);
      min_fall_t = base + frac;
    end
    min_rise_t = min_fall_t + 8.0 * period_ns;
  endtask

  // hclk edge that ends a data phase rel edges after the first hclk edge after rst_n falls or rises
  function automatic real write_end_t(bit at_end, int rel);
    return hclk_edge_after(at_end ? min_rise_t : min_fall_t) + real'(rel) * hperiod_ns;
  endfunction

  task automatic min_reset_drive();
    #(min_fall_t - $realtime);
    rst_n = 1'b0;
    rst_change_t = $realtime;
    #(8.0 * period_ns);
    rst_n = 1'b1;
    rst_change_t = $realtime;
  endtask

  // a transfer posted half a ns after an hclk edge is driven at the next one, so its data phase
  // ends three edges after the posting edge
  task automatic post_write_at(real end_t, logic [11:0] addr, logic [31:0] data, output int tag);
    if (end_t - 3.0 * hperiod_ns + 0.5 > $realtime) #(end_t - 3.0 * hperiod_ns + 0.5 - $realtime);
    tag = ahb_post(1'b1, 2'b10, 1'b1, addr, data);
  endtask

  task automatic post_status_reads(int count);
    min_status_tags.delete();
    for (int i = 0; i < count; i++) min_status_tags.push_back(ahb_post(1'b1, 2'b10, 1'b0, A_STATUS, 32'h0));
  endtask

  // the copy that raises req_ready is sent once the fabric sees the main domain out of reset, and
  // needs a clk edge to arrive, so req_ready is first seen high more than one clk cycle after the
  // last STATUS read that showed the main domain in reset
  task automatic check_ready_after_status();
    real last_low;
    int tag;
    last_low = -1.0;
    foreach (min_status_tags[i]) begin
      tag = min_status_tags[i];
      if (!ahb_done_t.exists(tag)) miss($sformatf("STATUS read %0d of a minimum reset never completed", i));
      else if (ahb_done_t[tag] > min_fall_t && ahb_rdata[tag][0] === 1'b0 && ahb_done_t[tag] > last_low)
        last_low = ahb_done_t[tag];
    end
    if (first_ready_after_reset < 0) miss("req_ready did not rise after a minimum main reset");
    else if (last_low > 0.0 && first_ready_t <= last_low + period_ns)
      miss($sformatf("req_ready seen high at %0.3f ns (clk edge %0d), but STATUS read at %0.3f ns still showed the main domain in reset, so no CTRL copy sent after the reset can have arrived",
                     first_ready_t, first_ready_after_reset, last_low));
  endtask

  // where a round with misses placed its reset and writes
  task automatic min_round_note(int errors_before, string what, real first_t, real last_t);
    if (errors > errors_before)
      $display("MINIMUM RESET %s: rst_n low from %0.3f to %0.3f ns, R0 clk edge %0d, R1 clk edge %0d, writes ended at %0.3f and %0.3f ns, %0d misses",
               what, min_fall_t, min_rise_t, edge_r0, edge_r1, first_t, last_t, errors - errors_before);
  endtask

  task automatic min_reset_requests(int variant);
    req_item_t it;
    if (variant == 1) begin
      it = free_item(1, 2 + 8 * pick(rand_test(), 4), pick(rand_test(), 4), pick(rand_test(), 2));
      it.lat = 4;
      it.predicted = 1'b1;
      req_q.push_back(it);
    end else
      for (int i = 0; i < 6; i++) push_free(i % 4, i % 4 + 8 * (1 + pick(rand_test(), 4)));
  endtask

  // CTRL first, then last, the later one written at rel around the reset's start (back to back) or
  // end. Variant 0 turns counting off with the last write, so nothing counts after the reset.
  // Variant 1 enables the collectors only with the last write, so the first request after the
  // reset has the plain latency
  task automatic min_reset_ctrl_round(bit at_end, int rel, int variant);
    logic [31:0] first;
    logic [31:0] last;
    int tag_first;
    int tag_last;
    real first_end_t;
    real last_end_t;
    bit last_in_reset;
    bit last_done;
    int errors_before;
    last_done = 1'b0;
    wait_quiet();
    status_wait(32'h6);
    first = variant == 0 ? 32'h1 | full_mask() : 32'h1;
    last = variant == 0 ? full_mask() : 32'h1 | full_mask();
    errors_before = errors;
    min_reset_plan();

    // at the end, the first write goes out in the cycles where the fabric is about to see the reset
    if (at_end) begin
      last_end_t = write_end_t(1'b1, rel);
      first_end_t = write_end_t(1'b0, pick(rand_test(), 3));
      if (first_end_t > last_end_t - hperiod_ns) first_end_t = last_end_t - hperiod_ns;
    end else first_end_t = write_end_t(1'b0, rel);
    fork
      min_reset_drive();
      begin
        post_write_at(first_end_t, A_CTRL, first, tag_first);
        if (at_end) post_write_at(last_end_t, A_CTRL, last, tag_last);
        else tag_last = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, last);
        post_status_reads(20);
        ahb_wait(tag_last);
        last_in_reset = mstate != M_UP || $realtime < min_rise_t;
        last_done = 1'b1;
        ahb_wait(min_status_tags[19]);
      end
      begin
        wait (mstate == M_IN);
        if (variant == 0) min_reset_requests(0);
        else begin
          // the plain latency holds only if the last write is the one sent after the reset
          wait (last_done);
          if (last_in_reset) min_reset_requests(1);
          else push_free(1, 2);
        end
      end
    join
    wait_ready();
    wait_quiet();
    check_ready_after_status();
    snapshot_check();
    min_round_note(errors_before, $sformatf("CTRL 0x%08h then 0x%08h, the %s write %0d hclk edges from the reset's %s",
                                            first, last, at_end ? "second" : "first", rel, at_end ? "end" : "start"),
                   ahb_done_t[tag_first], ahb_done_t[tag_last]);
    ctrl_set(32'h1 | full_mask());
    min_rounds++;
  endtask

  // counter reads after a minimum reset with a SNAPSHOT write near it: the snapshot registers hold
  // the snapshot before the write (old), the write's copy if it completed before the reset (new), or
  // the cleared counters if a later write completed after the reset
  function automatic int snapshot_choice(logic [31:0] values [13], longint old_val [13], longint new_val [13], bit zero_ok);
    bit is_old;
    bit is_new;
    bit is_zero;
    is_old = 1'b1;
    is_new = 1'b1;
    is_zero = zero_ok;
    for (int i = 0; i < 13; i++) begin
      if (values[i] !== 32'(old_val[i])) is_old = 1'b0;
      if (values[i] !== 32'(new_val[i])) is_new = 1'b0;
      if (values[i] !== 32'h0) is_zero = 1'b0;
    end
    if (is_old) return 0;
    if (is_new) return 1;
    if (is_zero) return 2;
    return -1;
  endfunction

  task automatic min_reset_snapshot_round(bit at_end, int rel);
    longint old_val [13];
    longint new_val [13];
    logic [31:0] values [13];
    int choice;
    int first_choice;
    int tag;
    int tag_end;
    real first_end_t;
    real last_end_t;
    string names [3];
    int errors_before;
    names[0] = "old";
    names[1] = "new";
    names[2] = "cleared";
    first_choice = -1;
    if (!sets_known || !conf_known) ctrl_set(32'h3 | full_mask());
    if (ctrl_model[1:0] !== 2'b01) ctrl_set(32'h1 | full_mask());
    counter_traffic(1);
    snapshot_check();
    for (int i = 0; i < 13; i++) old_val[i] = snap_val[i];
    counter_traffic(1 + pick(rand_test(), 2));
    wait_quiet();
    for (int i = 0; i < 13; i++) new_val[i] = cnt[i];
    if (!sets_known || !conf_known) miss("counters not known before a minimum reset in mid-snapshot");
    errors_before = errors;
    min_reset_plan();
    if (at_end) begin
      last_end_t = write_end_t(1'b1, rel);
      first_end_t = write_end_t(1'b0, pick(rand_test(), 3));
      if (first_end_t > last_end_t - hperiod_ns) first_end_t = last_end_t - hperiod_ns;
    end else first_end_t = write_end_t(1'b0, rel);
    fork
      min_reset_drive();
      begin
        post_write_at(first_end_t, A_SNAPSHOT, rand_ahb(), tag);
        if (at_end) post_write_at(last_end_t, A_SNAPSHOT, rand_ahb(), tag_end);
        post_status_reads(20);
        ahb_wait(min_status_tags[19]);
      end
    join
    wait_ready();
    check_ready_after_status();

    // the same choice in two passes, the second after the snapshot crossings have settled
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        status_wait(32'h2);
        ticks(40);
      end
      for (int i = 0; i < 13; i++) ahb_read(counter_addr(i), values[i]);
      choice = snapshot_choice(values, old_val, new_val, at_end);
      if (choice < 0)
        miss($sformatf("SETS 0x%08h after a minimum reset with a SNAPSHOT write %0d hclk cycles from its %s: the snapshot registers hold neither the last completed snapshot (SETS 0x%08h) nor the copy of the write before the reset (0x%08h)%s",
                       values[12], rel, at_end ? "end" : "start", 32'(old_val[12]), 32'(new_val[12]),
                       at_end ? " nor the cleared counters" : ""));
      else if (pass == 0) first_choice = choice;
      else if (first_choice >= 0 && choice != first_choice)
        miss($sformatf("snapshot registers changed from the %s snapshot to the %s one with no SNAPSHOT written after a minimum reset",
                       names[first_choice], names[choice]));
    end
    min_round_note(errors_before, $sformatf("SNAPSHOT, the %s write %0d hclk edges from the reset's %s",
                                            at_end ? "second" : "first", rel, at_end ? "end" : "start"),
                   ahb_done_t[tag], at_end ? ahb_done_t[tag_end] : ahb_done_t[tag]);
    counter_traffic(1);
    snapshot_check();
    min_rounds++;
  endtask

  task automatic reset_min_sweeps();
    for (int rel = -4; rel <= 4; rel++) min_reset_ctrl_round(1'b0, rel, 0);
    for (int rel = -4; rel <= 4; rel++) min_reset_ctrl_round(1'b0, rel, 1);
    for (int rel = -3; rel <= 4; rel++) min_reset_ctrl_round(1'b1, rel, (rel + 4) % 2);
    for (int rel = -4; rel <= 4; rel++) min_reset_snapshot_round(1'b0, rel);
    for (int rel = -3; rel <= 4; rel++) min_reset_snapshot_round(1'b1, rel);
  endtask

  task automatic test_reset_min();
    max_cycles = 18000;
    fill(0, 5);
    reset_min_sweeps();
    summary = $sformatf("%0d main resets of the minimum length with a CTRL or SNAPSHOT write in each hclk cycle around the reset's start and end, %0d sets checked",
                        min_rounds, sets_checked);
  endtask

  task automatic test_reset_main();
    logic [31:0] value;
    logic [31:0] values [4];
    int tag;
    int tags [2];
    max_cycles = 32000;
    fill(0, 5);
    pool_first = 0;
    pool_size = 48;

    for (int i = 0; i < 5; i++) reset_in_traffic(i == 2 ? 30 : 8, 1'b0, 0);

    // accesses deep inside a long main reset
    fork
      main_reset(60);
      begin
        ticks(30);
        tags[0] = ahb_post(1'b1, 2'b10, 1'b1, A_SNAPSHOT, 32'h0);
        tags[1] = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, 32'h1 | {21'b0, 3'(1), 8'b0});
        ahb_wait(tags[1]);
        if (ahb_waits[tags[0]] != 0 || ahb_waits[tags[1]] != 0) miss("SNAPSHOT or CTRL write held while the main domain is in reset");
        ahb_read(A_STATUS, value);
      end
    join
    after_reset_check();
    ctrl_set(32'h1 | full_mask());

    // main reset in every cycle of a CTRL copy
    values[0] = 32'h1 | full_mask();
    values[1] = {21'b0, 3'(1), 8'b0};
    values[2] = 32'h1 | {21'b0, 3'((1 << ncoll) - 1) & 3'b110, 8'b0};
    values[3] = full_mask();
    for (int d = 0; d < 22; d++) begin
      tag = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, values[d % 4]);
      ahb_wait(tag);
      ticks(d);
      main_reset(8);
      after_reset_check();
    end
    for (int d = 0; d < 4; d++) begin
      tags[0] = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, values[(d + 1) % 4]);
      tags[1] = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, values[d % 4]);
      ahb_wait(tags[0]);
      ticks(d);
      main_reset(8);
      ahb_wait(tags[1]);
      after_reset_check();
    end
    ctrl_set(32'h1 | full_mask());

    // main reset in every cycle of a snapshot, with the old snapshot, the new copy and
    // the cleared counters all different. a second pass at new offsets covers cycles 3
    // to 8, where the return can reach the fabric after the counters are cleared
    for (int k = 0; k < 24; k++) begin
      int d;
      d = k < 18 ? k : k - 15;
      counter_traffic(1);
      snapshot_check();
      counter_traffic(1 + d % 3);
      tag = ahb_post(1'b1, 2'b10, 1'b1, A_SNAPSHOT, 32'h0);
      ahb_wait(tag);
      ticks(d);
      main_reset(8);
      wait_ready();
      status_wait(32'h2);
      for (int i = 0; i < 13; i++) ahb_read(counter_addr(i), value);
      if (ctrl_model[0] !== 1'b1) ctrl_set(32'h1 | full_mask());
    end

    reset_min_sweeps();

    // dispatch order after a main reset
    main_reset(8);
    wait_ready();
    start_pointer_check();
    summary = $sformatf("%0d main resets: in traffic with every port offered in every cycle, at the minimum length, in every cycle of a CTRL copy and of a snapshot, with a CTRL or SNAPSHOT write in each hclk cycle around the start and end of a minimum reset, dispatch start after reset, %0d sets checked, %0d lost to resets",
                        main_resets, sets_checked, lost_total);
  endtask

  task automatic test_reset_fabric();
    logic [31:0] value;
    int tag;
    max_cycles = 14000;
    fill(0, 5);
    pool_first = 0;
    pool_size = 48;

    // fabric reset under traffic, with a transfer in every hclk cycle around it
    for (int i = 0; i < 5; i++) begin
      storm_on = 1'b1;
      ahb_storm_on = 1'b1;
      fork
        storm();
        ahb_storm(1'b1);
        begin
          ticks(20 + pick(rand_test(), 40));
          fabric_reset(i == 2 ? 10 : 2);
          repeat (6) htick();
          ahb_storm_on = 1'b0;
          ticks(30);
          storm_on = 1'b0;
        end
      join
      wait_quiet();
      status_wait(32'h4);
      after_reset_check();
      ctrl_set(32'h1 | full_mask());
    end

    // counters survive a fabric reset, snapshot registers do not
    counter_traffic(4);
    snapshot_check();
    fabric_reset(2);
    for (int i = 0; i < 13; i++) ahb_read(counter_addr(i), value);
    wait_ready();
    snapshot_check();
    ctrl_set(32'h1 | full_mask());
    queued_mask_check();

    // fabric reset in every hclk cycle of a CTRL copy
    for (int d = 0; d < 12; d++) begin
      tag = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, d % 2 == 0 ? {21'b0, 3'(1), 8'b0} : 32'h3 | full_mask());
      ahb_wait(tag);
      repeat (d) htick();
      fabric_reset(2);
      after_reset_check();
      ctrl_set(32'h1 | full_mask());
    end

    // fabric reset in every hclk cycle of a snapshot
    for (int d = 0; d < 10; d++) begin
      counter_traffic(1);
      tag = ahb_post(1'b1, 2'b10, 1'b1, A_SNAPSHOT, 32'h0);
      ahb_wait(tag);
      repeat (d) htick();
      fabric_reset(2);
      ahb_read(A_STATUS, value);
      for (int i = 0; i < 13; i++) ahb_read(counter_addr(i), value);
      wait_ready();
      snapshot_check();
      ctrl_set(32'h1 | full_mask());
    end

    // fabric reset while the first CTRL copy after a main reset is on its way
    for (int d = 0; d < 12; d++) begin
      fork
        main_reset(8);
        begin
          ticks(12);
          repeat (d) htick();
          fabric_reset(2);
        end
      join
      after_reset_check();
      ctrl_set(32'h1 | full_mask());
    end

    fabric_first_reads(3);
    summary = $sformatf("fabric resets in traffic with AHB transfers in every cycle, at the minimum length, in every cycle of a CTRL copy, of a snapshot and of the first copy after a main reset, a request queued under an empty mask, every register read in the first cycle after a fabric reset, %0d sets checked",
                        sets_checked);
  endtask

  // every register read in the first hclk cycle after hresetn rises, each followed by IDLE, BUSY and write
  // data phases after an ID read
  task automatic fabric_first_reads(int low_edges);
    logic [11:0] addresses [$];
    logic [31:0] value;
    int tag;
    addresses = '{A_ID, A_CTRL, A_STATUS, A_SNAPSHOT};
    for (int i = 0; i < 13; i++) addresses.push_back(counter_addr(i));
    foreach (addresses[i]) begin
      ahb_read(A_ID, value);
      fabric_reset_post(low_edges, 0, 1'b0, addresses[i], 32'h0, tag);
      ahb_read(A_ID, value);
      tag = ahb_post(1'b1, 2'b00, 1'b0, A_ID, 32'h0);
      tag = ahb_post(1'b1, 2'b01, 1'b0, A_ID, 32'h0);
      tag = ahb_post(1'b0, 2'b10, 1'b0, A_ID, 32'h0);
      ahb_read(A_ID, value);
      tag = ahb_post(1'b1, 2'b10, 1'b1, A_ID, rand_ahb());
      tag = ahb_post(1'b1, 2'b00, 1'b1, A_ID, rand_ahb());
      ahb_wait(tag);
    end
    wait_ready();
    ctrl_set(32'h1 | full_mask());
  endtask

  // the mask and counter enable that the main domain acts on, once STATUS[2] is low: the gaps of a stream of
  // eight sets on consecutive banks tell one collector from several, and SETS across it tells counting
  int stale_acks = 0;

  task automatic ctrl_in_force(logic [31:0] expected, logic [31:0] withdrawn, string where);
    logic [31:0] sets_before;
    logic [31:0] sets_after;
    logic [31:0] candidates [3];
    string names [3];
    bit single;
    bit counting;
    bit stale;
    int gap;
    int start;
    int taken0;
    int errors_before;
    string acts;
    req_item_t it;
    errors_before = errors;
    wait_ready();
    while (!main_stable_up($realtime)) tick();
    status_wait(32'h4);
    snapshot_check();
    ahb_read(A_SETS, sets_before);

    wait_quiet();
    fr_mode = FR_ON;
    take_log.delete();
    log_takes = 1'b1;
    taken0 = taken_total;
    for (int k = 0; k < 8; k++) begin
      it = free_item(k + 8 * pick(rand_test(), 4), (k + 1) % 8 + 8 * pick(rand_test(), 4), pick(rand_test(), 4), pick(rand_test(), 2));
      it.predicted = 1'b1;
      req_q.push_back(it);
    end
    start = cyc;
    while (taken_total - taken0 < 8 && cyc - start < 200) tick();
    log_takes = 1'b0;
    if (taken_total - taken0 < 8) begin
      miss($sformatf("stream of eight sets not delivered %s", where));
      finish_run();
    end
    gap = 100;
    for (int i = 1; i < take_log.size(); i++)
      if (take_log[i] - take_log[i - 1] < gap) gap = take_log[i] - take_log[i - 1];
    single = gap >= 2;

    candidates[0] = expected;
    candidates[1] = ctrl_reset();
    candidates[2] = withdrawn;
    names[0] = "the value written";
    names[1] = "the reset value";
    names[2] = "the copy withdrawn by the reset";

    // the stream gap is judged before the counters, whose reads the bench checks on its own
    stale = single != (popcount3(expected[10:8] & full_mask()[10:8]) == 1);
    if (stale) begin
      acts = "";
      for (int i = 1; i < 3; i++)
        if (single == (popcount3(candidates[i][10:8] & full_mask()[10:8]) == 1) && acts == "")
          acts = $sformatf(", as under 0x%08h, %s", candidates[i], names[i]);
      miss($sformatf("stale acknowledge: STATUS[2] low %s with CTRL 0x%08h not in force, sets %0d cycles apart%s",
                     where, expected, gap, acts));
    end
    snapshot_check();
    ahb_read(A_SETS, sets_after);
    counting = sets_after !== sets_before;
    if (!stale && counting != (expected[1:0] == 2'b01)) begin
      stale = 1'b1;
      acts = "";
      for (int i = 1; i < 3; i++)
        if (single == (popcount3(candidates[i][10:8] & full_mask()[10:8]) == 1) && counting == (candidates[i][1:0] == 2'b01) && acts == "")
          acts = $sformatf(", as under 0x%08h, %s", candidates[i], names[i]);
      miss($sformatf("stale acknowledge: STATUS[2] low %s with CTRL 0x%08h not in force, SETS 0x%08h before eight sets and 0x%08h after%s",
                     where, expected, sets_before, sets_after, acts));
    end
    if (stale) stale_acks++;
    if (errors > errors_before)
      $display("FABRIC RESET %s: hresetn low from %0.3f to %0.3f ns, %0d misses", where, hrst_fall_t, hrst_rise_t, errors - errors_before);
  endtask

  // CTRL written before and after fabric resets of the interface's minimum, 2 hclk and 4 clk cycles, unless
  // +fabric_reset_ns gives another length. The first write is still in flight when hresetn falls, and the second
  // meets the copy of the reset value at each hclk cycle after hresetn rises
  task automatic test_reset_fabric_min();
    real reset_ns;
    int low_edges;
    int rounds;
    int tag;
    logic [31:0] early_value;
    logic [31:0] late_value;
    string where;
    max_cycles = 90000;
    fill(0, 5);
    reset_ns = 4.0 * period_ns > 2.0 * hperiod_ns ? 4.0 * period_ns : 2.0 * hperiod_ns;
    void'($value$plusargs("fabric_reset_ns=%f", reset_ns));
    low_edges = int'($ceil(reset_ns / hperiod_ns - 0.001));
    if (low_edges < 1) low_edges = 1;
    early_value = {21'b0, 3'(1), 8'b0};
    late_value = 32'h1 | {21'b0, 3'(1 << (ncoll - 1)), 8'b0};
    rounds = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int rel = -1; rel < 10; rel++)
        for (int pass = 0; pass < 3; pass++) begin
          wait_quiet();
          status_wait(32'h6);
          ticks(pick(rand_test(), 8));
          if (variant == 1) begin
            tag = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, early_value);
            ahb_wait(tag);
            repeat (pick(rand_test(), 4)) htick();
          end
          if (rel < 0) begin
            fabric_reset(low_edges);
            where = "after a fabric reset with no CTRL write after it";
            ctrl_in_force(ctrl_reset(), early_value, where);
          end else begin
            fabric_reset_post(low_edges, rel, 1'b1, A_CTRL, late_value, tag);
            where = $sformatf("after CTRL written %0d hclk cycles after hresetn rose", rel);
            ctrl_in_force(late_value, early_value, where);
          end

          // cleared counters keep a lost copy from showing again in every later round
          ctrl_set(32'h3 | full_mask());
          ctrl_set(32'h1 | full_mask());
          rounds++;
        end
    summary = $sformatf("%0d fabric resets of %0d hclk cycles (%0.1f ns) at clk %0.3f ns with CTRL written before and after them, %0d stale acknowledges, %0d sets checked",
                        rounds, low_edges, real'(low_edges) * hperiod_ns, period_ns, stale_acks, sets_checked);
  endtask

  task automatic test_reset_both();
    int tag;
    max_cycles = 12000;
    fill(0, 5);
    pool_first = 0;
    pool_size = 48;

    for (int i = 0; i < 6; i++) begin
      reset_in_traffic(8, 1'b1, i % 3);
      ctrl_set(32'h1 | full_mask());
    end

    for (int d = 0; d < 22; d += 2) begin
      tag = ahb_post(1'b1, 2'b10, 1'b1, A_CTRL, d % 4 == 0 ? {21'b0, 3'(1), 8'b0} : 32'h1 | full_mask());
      ahb_wait(tag);
      ticks(d);
      fork
        main_reset(8);
        fabric_reset(2);
      join
      after_reset_check();
      ctrl_set(32'h1 | full_mask());
    end

    for (int d = 0; d < 18; d += 2) begin
      counter_traffic(1);
      tag = ahb_post(1'b1, 2'b10, 1'b1, A_SNAPSHOT, 32'h0);
      ahb_wait(tag);
      ticks(d);
      fork
        main_reset(8);
        fabric_reset(2);
      join
      after_reset_check();
      ctrl_set(32'h1 | full_mask());
    end
    summary = $sformatf("%0d resets of both domains from a random start, in traffic, in each order of release, at the minimum length, during CTRL copies and snapshots, %0d sets checked",
                        main_resets, sets_checked);
  endtask

  int window_sets = 0;

  task automatic test_workload();
    int window_len;
    int start;
    real gbps;
    max_cycles = 9000;
    window_len = 3000;
    fill(0, 15);
    fill(32, 47);

    // a short warm-up with writebacks to the registers the stream reads
    pool_first = 0;
    pool_size = 128;
    req_pct = 80;
    wb_pct = 30;
    fr_mode = FR_RANDOM;
    fr_pct = 85;
    traffic(300);
    fr_mode = FR_ON;
    wait_quiet();
    ctrl_set(full_mask() | 32'h3);
    ctrl_set(full_mask() | 32'h1);

    glitch_checks = 1'b0;
    quiet_idle = 1'b1;
    wl_on = 1'b1;
    ticks(12);
    start = taken_total;
    ticks(window_len);
    window_sets = taken_total - start;
    wl_on = 1'b0;
    wait_quiet();
    snapshot_check();
    gbps = real'(window_sets) * 2304.0 / (real'(window_len) * period_ns);
    $display("FIGURE feed_gbps %0.1f", gbps);
    if (ncoll >= 2 && window_sets != window_len)
      miss($sformatf("%0d sets in a conflict-free window of %0d cycles, expected one per cycle", window_sets, window_len));
    summary = $sformatf("sustained stream of %0d sets over %0d cycles with writebacks to other registers, %0.1f Gb/s, no conflicts counted, %0d sets checked",
                        window_sets, window_len, gbps, sets_checked);
  endtask

  task automatic run_test();
    bring_up(test_name == "reset_both");
    case (test_name)
      "latency": test_latency();
      "conflicts": test_conflicts();
      "order": test_order();
      "random": test_random();
      "ahb": test_ahb();
      "mask": test_mask();
      "reset_main": test_reset_main();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "reset_min": test_reset_min();
      "reset_fabric_min": test_reset_fabric_min();
      "workload": test_workload();
      default: miss({"unknown test ", test_name});
    endcase
  endtask
