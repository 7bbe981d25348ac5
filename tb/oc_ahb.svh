  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_SNAPSHOT = 12'h00C;
  localparam logic [11:0] A_SETS = 12'h070;

  // counter index of a snapshot address, -1 if none
  function automatic int counter_index(logic [11:0] addr);
    int word;
    word = int'(addr[11:2]);
    if (word >= 16 && word <= 23) return word - 16;
    if (word >= 24 && word <= 27) return word - 16;
    if (word == 28) return 12;
    return -1;
  endfunction

  function automatic logic [11:0] counter_addr(int index);
    if (index == 12) return A_SETS;
    if (index < 8) return 12'(12'h040 + 4 * index);
    return 12'(12'h060 + 4 * (index - 8));
  endfunction

  typedef struct {
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    int tag;
  } ahb_item_t;

  ahb_item_t ahb_q [$];
  ahb_item_t ap;
  bit ap_on = 1'b0;
  ahb_item_t dp;
  bit dp_on = 1'b0;
  bit dp_ours = 1'b0;
  bit dp_taken = 1'b0;
  int dp_start_h = 0;
  int dp_waits = 0;
  bit other_ready = 1'b1;
  int other_waits = 0;
  int other_wait_pct = 30;
  int ahb_tag_next = 1;
  int ahb_done_tag = 0;
  logic [31:0] ahb_rdata [int];
  int ahb_waits [int];
  real ahb_done_t [int];
  bit ahb_judge = 1'b0;
  bit hrs_prev = 1'b0;
  int ahb_reads = 0;
  int ahb_writes = 0;
  bit id_learn = 1'b0;
  real hclk_edge_t = 0.0;

  // events behind STATUS and the wait states
  real ctrl_evt_t = -1.0e9;
  real snap_evt_t = -1.0e9;
  int ctrl_done_h = -100;

  assign ahb_hready = dp_ours ? ahb_hreadyout : other_ready;

  // a fabric reset also closes the crossings, so the main domain counts as up once the fabric has seen
  // them open again, within 4 clk and 3 hclk cycles of the rise of hresetn
  function automatic bit main_stable_up(real now);
    return rst_n === 1'b1 && hresetn === 1'b1 && now - rst_change_t >= 3.0 * period_ns + 8.0 * hperiod_ns
      && now - hrst_rise_t >= 4.0 * hperiod_ns + 5.0 * period_ns;
  endfunction

  function automatic bit main_deep_reset(real now);
    return rst_n === 1'b0 && now - rst_change_t >= 3.0 * period_ns + 6.0 * hperiod_ns;
  endfunction

  function automatic ahb_item_t idle_item();
    ahb_item_t it;
    it.sel = pick(rand_ahb(), 2) == 1;
    it.trans = pick(rand_ahb(), 4) == 0 ? 2'b01 : 2'b00;
    it.write = pick(rand_ahb(), 2) == 1;
    it.addr = 12'(rand_ahb());
    if (pick(rand_ahb(), 2) == 1) it.addr[11:4] = 8'h00;
    it.wdata = rand_ahb();
    it.size = 3'(rand_ahb());
    it.tag = 0;
    return it;
  endfunction

  // STATUS as far as the bench can predict it: value and checked bits
  task automatic status_expect(real now, output logic [31:0] value, output logic [31:0] mask);
    value = 32'h0;
    mask = 32'hFFFF_FFF8;
    if (now - rst_change_t >= 3.0 * period_ns + 8.0 * hperiod_ns && hresetn === 1'b1
        && now - hrst_rise_t >= 4.0 * hperiod_ns + 5.0 * period_ns) begin
      mask[0] = 1'b1;
      value[0] = rst_n;
    end
    if (main_stable_up(now)) begin
      if (dp_start_h == snap_done_h + 2 && snap_done_h > 0) begin
        mask[1] = 1'b1;
        value[1] = 1'b1;
      end else if (now - snap_evt_t > 40.0 * hperiod_ns && now - main_release_t > 40.0 * hperiod_ns) mask[1] = 1'b1;
      if (dp_start_h == ctrl_done_h + 2 && ctrl_done_h > 0) begin
        mask[2] = 1'b1;
        value[2] = 1'b1;
      end else if (now - ctrl_evt_t > 40.0 * hperiod_ns && now - main_release_t > 40.0 * hperiod_ns) mask[2] = 1'b1;
    end

    // deep in a main reset the snapshot is abandoned and CTRL waits to be sent
    if (main_deep_reset(now) && hresetn === 1'b1 && now - hrst_rise_t >= 4.0 * hperiod_ns + 5.0 * period_ns) begin
      mask[2:1] = 2'b11;
      value[2:1] = 2'b10;
    end
  endtask

  task automatic check_counter_read(int index, logic [31:0] data);
    bit is_old;
    bit is_new;
    string what;
    what = $sformatf("counter %0d read 0x%08h", index, data);
    is_old = snap_val_known[index] && data === 32'(snap_val[index]);
    is_new = snap_new_known[index] && data === 32'(snap_new[index]);
    case (snap_state)
      SNAP_KNOWN:
        if (snap_val_known[index] && !is_old) miss($sformatf("%s, expected 0x%08h", what, 32'(snap_val[index])));
      SNAP_PENDING:
        if (snap_val_known[index] && snap_new_known[index] && !is_old && !is_new)
          miss($sformatf("%s during a snapshot, expected 0x%08h or 0x%08h", what, 32'(snap_val[index]), 32'(snap_new[index])));
      SNAP_ALT:
        if (snap_val_known[index] && snap_new_known[index]) begin
          if (!is_old && !is_new)
            miss($sformatf("%s after a reset in mid-snapshot, expected 0x%08h (old) or 0x%08h (new)",
                           what, 32'(snap_val[index]), 32'(snap_new[index])));
          else if (is_old && !is_new) begin
            if (snap_choice == 1) miss({what, ": the snapshot registers mix old and new values"});
            snap_choice = 0;
          end else if (is_new && !is_old) begin
            if (snap_choice == 0) miss({what, ": the snapshot registers mix old and new values"});
            snap_choice = 1;
          end
        end
      default: ;
    endcase
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] data, bit reset_edge);
    logic [31:0] value;
    logic [31:0] mask;
    int index;
    real now;
    now = $realtime;
    index = counter_index(addr);
    mask = 32'hFFFF_FFFF;
    value = 32'h0;
    if (addr[11:2] == A_ID[11:2]) begin
      if (id_learn && data[7:0] >= 8'd1 && data[7:0] <= 8'd3) begin
        ncoll = int'(data[7:0]);
        ctrl_model = ctrl_reset();
      end
      id_learn = 1'b0;
      value = {16'h4F43, id_revision, 8'(ncoll)};
    end
    else if (addr[11:2] == A_CTRL[11:2]) value = ctrl_model;
    else if (addr[11:2] == A_STATUS[11:2]) status_expect(now, value, mask);
    if (reset_edge && data === 32'h0) return;
    if (index >= 0) begin
      check_counter_read(index, data);
      return;
    end
    if ((data & mask) !== (value & mask))
      miss($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, value, mask));
    // once the fabric sees the ends closed, CTRL waits to be sent until they open again
    if (addr[11:2] == A_STATUS[11:2] && data[0] === 1'b0 && data[2] !== 1'b1)
      miss($sformatf("STATUS read 0x%08h: STATUS[0] is 0, so CTRL waits to be sent and STATUS[2] must be 1", data));
    if (addr[11:2] == A_STATUS[11:2] && data[2] === 1'b0 && main_stable_up(now) && rr_up && ctrl_pending.size() > 0)
      ctrl_settled();
    if (addr[11:2] == A_STATUS[11:2] && data[1] === 1'b0 && dp_start_h > snap_done_h) snap_finish();
  endtask

  task automatic apply_write(logic [11:0] addr, logic [31:0] data);
    real now;
    now = $realtime;
    if (addr[11:2] == A_CTRL[11:2]) begin
      ctrl_model = data & ctrl_bits();
      // a write that completes before the main domain's drop of a fabric reset is due still follows that drop
      if (fab_drop_pending) begin
        fab_drop_pending = 1'b0;
        cnt_mode = CM_OFF;
        ctrl_pending.delete();
      end
      if (mstate == M_IN || mstate == M_LEAVE) begin
        cnt_mode = mode_of(ctrl_model);
        ctrl_pending.delete();
      end else begin
        ctrl_pending.push_back(ctrl_model);
        ctrl_evt_t = now;
        ctrl_done_h = hcyc;
      end
    end else if (addr[11:2] == A_SNAPSHOT[11:2]) begin
      if (main_stable_up(now)) begin
        snap_start();
        snap_evt_t = now;
        snap_done_h = hcyc;
      end else if (mstate == M_IN || mstate == M_LEAVE) begin
        // the main domain is in reset, so the fabric drops this snapshot or abandons it on seeing the reset
        snap_evt_t = now;
      end else if (!main_deep_reset(now)) begin
        snap_start();
        snap_abandon();
        snap_evt_t = now;
      end
    end
  endtask

  task automatic complete_dp(bit hrs);
    if (dp.tag != 0) begin
      ahb_waits[dp.tag] = dp_waits;
      ahb_done_t[dp.tag] = $realtime;
    end
    if (dp_ours && dp_taken) begin
      if (dp.write) begin
        ahb_writes++;
        if (hrs) apply_write(dp.addr, ahb_hwdata);
      end else begin
        ahb_reads++;
        if (ahb_judge) check_read(dp.addr, ahb_hrdata, !hrs);
      end
    end
    if (dp.tag != 0) begin
      ahb_rdata[dp.tag] = ahb_hrdata;
      ahb_done_tag = dp.tag;
    end
  endtask

  function automatic string data_phase_text();
    if (!dp_on) return "no transfer";
    if (!dp.sel) return $sformatf("another slave's transfer to 0x%03h", dp.addr);
    if (!dp.trans[1]) return $sformatf("%s transfer to 0x%03h", dp.trans[0] ? "a BUSY" : "an IDLE", dp.addr);
    return $sformatf("a %s 0x%03h", dp.write ? "write to" : "read of", dp.addr);
  endfunction

  task automatic ahb_sample();
    bit hr;
    bit hrs;
    bit held_write;
    real now;
    now = $realtime;
    hr = ahb_hready === 1'b1;
    hrs = hresetn === 1'b1;
    held_write = dp_on && dp_ours && dp_taken && dp.write
                 && (dp.addr[11:2] == A_CTRL[11:2] || dp.addr[11:2] == A_SNAPSHOT[11:2]);

    if (ahb_judge) begin
      if (ahb_hresp !== 1'b0) miss("ahb_hresp is not OKAY");
      if (!hrs_prev) begin
        if (ahb_hreadyout !== 1'b1) miss("ahb_hreadyout low while hresetn is low");
        if (ahb_hrdata !== 32'h0) miss($sformatf("ahb_hrdata 0x%08h while hresetn is low", ahb_hrdata));
      end else if (!held_write && ahb_hreadyout !== 1'b1)
        miss($sformatf("ahb_hreadyout low outside a CTRL or SNAPSHOT write (data phase of 0x%03h)", dp.addr));

      // ahb_hrdata carries a register only in the data phase of a read that was taken
      if (!hrs && hrs_prev && ahb_hrdata !== 32'h0)
        miss($sformatf("ahb_hrdata 0x%08h while hresetn is low", ahb_hrdata));
      else if (hrs && hrs_prev && !(dp_on && dp_ours && dp_taken && !dp.write) && ahb_hrdata !== 32'h0)
        miss($sformatf("ahb_hrdata 0x%08h in the data phase of %s", ahb_hrdata, data_phase_text()));
    end

    if (dp_on) begin
      if (hr) begin
        complete_dp(hrs);
        dp_on = 1'b0;
      end else if (dp_ours && held_write && hrs_prev) begin
        dp_waits++;
        if (dp.addr[11:2] == A_CTRL[11:2] && ((now > ctrl_evt_t + 40.0 * hperiod_ns && now > main_release_t + 40.0 * hperiod_ns)
                                              || main_deep_reset(now)))
          miss("CTRL write held with no earlier copy in flight");
        if (dp.addr[11:2] == A_SNAPSHOT[11:2] && (now > snap_evt_t + 40.0 * hperiod_ns || main_deep_reset(now)))
          miss("SNAPSHOT write held with no earlier snapshot busy");
      end
    end

    if (!hrs) begin
      ctrl_model = ctrl_reset();
      snap_clear();
      snap_done_h = -100;
      ctrl_done_h = -100;
      if (!ahb_judge) ahb_judge = 1'b1;
    end
    if (hrs && !hrs_prev) ctrl_evt_t = now;

    if (hr && ap_on) begin
      dp = ap;
      dp_on = 1'b1;
      dp_taken = ap.sel && ap.trans[1] && hrs;
      dp_start_h = hcyc;
      dp_waits = 0;
      other_waits = (!ap.sel && ap.trans[1] && pick(rand_ahb(), 100) < other_wait_pct) ? 1 + pick(rand_ahb(), 3) : 0;
      ap_on = 1'b0;
    end
    hrs_prev = hrs;
  endtask

  task automatic ahb_drive();
    dp_ours = dp_on && dp.sel;
    if (dp_on && !dp.sel && other_waits > 0) begin
      other_ready = 1'b0;
      other_waits--;
    end else other_ready = 1'b1;
    if (dp_on && dp.write) ahb_hwdata = dp.wdata;
    else ahb_hwdata = rand_ahb();
    if (!ap_on) begin
      if (ahb_q.size() > 0) ap = ahb_q.pop_front();
      else ap = idle_item();
      ap_on = 1'b1;
    end
    ahb_hsel = ap.sel;
    ahb_haddr = ap.addr;
    ahb_htrans = ap.trans;
    ahb_hwrite = ap.write;
    ahb_hsize = ap.size;
  endtask

  always @(posedge hclk) begin
    hcyc = hcyc + 1;
    hclk_edge_t = $realtime;
    ahb_sample();
  end

  initial
    forever begin
      @(posedge hclk);
      #(0.3);
      ahb_drive();
    end

  // transfers posted by the tests
  function automatic int ahb_post(bit sel, logic [1:0] trans, bit write, logic [11:0] addr, logic [31:0] wdata);
    ahb_item_t it;
    it.sel = sel;
    it.trans = trans;
    it.write = write;
    it.addr = addr;
    it.wdata = wdata;
    it.size = 3'(rand_ahb());
    it.tag = ahb_tag_next;
    ahb_tag_next++;
    ahb_q.push_back(it);
    return it.tag;
  endfunction

  task automatic ahb_wait(int tag);
    wait (ahb_done_tag >= tag);
    #(0.1);
  endtask

  // composite AHB steps, run by the AHB service below
  task automatic ahb_write_body(logic [11:0] addr, logic [31:0] data);
    int tag;
    tag = ahb_post(1'b1, {1'b1, 1'(rand_ahb())}, 1'b1, addr, data);
    ahb_wait(tag);
  endtask

  task automatic ahb_read_body(logic [11:0] addr, output logic [31:0] data);
    int tag;
    tag = ahb_post(1'b1, {1'b1, 1'(rand_ahb())}, 1'b0, addr, 32'h0);
    ahb_wait(tag);
    data = ahb_rdata[tag];
  endtask

  // read STATUS until the given bits are clear. The first read follows the last
  // transfer after one idle cycle, where a copy or snapshot just started must show busy.
  task automatic status_wait_body(logic [31:0] bits);
    logic [31:0] value;
    int tag;
    tag = ahb_post(1'b0, 2'b00, 1'b0, 12'h0, 32'h0);
    for (int i = 0; i < 60; i++) begin
      ahb_read_body(A_STATUS, value);
      if ((value & bits) == 0) return;
    end
    miss($sformatf("STATUS bits 0x%0h still set after 60 reads", bits));
  endtask

  task automatic snapshot_body();
    logic [31:0] value;
    ahb_write_body(A_SNAPSHOT, rand_ahb());
    status_wait_body(32'h2);
    for (int i = 0; i < 13; i++) ahb_read_body(counter_addr(i), value);
  endtask

  // AHB service: every composite step is run by this one process, so that the
  // simulator compiles its body once however many tests call it
  localparam int S_READ = 1;
  localparam int S_WRITE = 2;
  localparam int S_GAP = 3;
  localparam int S_STATUS = 4;
  localparam int S_CTRL = 5;
  localparam int S_SNAPSHOT = 6;

  int ahb_svc_op = 0;
  logic [31:0] ahb_svc_a0 = '0;
  logic [31:0] ahb_svc_a1 = '0;
  logic [31:0] ahb_svc_out = '0;
  int ahb_svc_req = 0;
  int ahb_svc_ack = 0;

  initial
    forever begin
      int tag;
      wait (ahb_svc_req != ahb_svc_ack);
      case (ahb_svc_op)
        S_READ: ahb_read_body(12'(ahb_svc_a0), ahb_svc_out);
        S_WRITE: ahb_write_body(12'(ahb_svc_a0), ahb_svc_a1);
        S_GAP: begin
          for (int i = 0; i < int'(ahb_svc_a0); i++) tag = ahb_post(1'b0, 2'b00, 1'b0, 12'h0, 32'h0);
          ahb_wait(tag);
        end
        S_STATUS: status_wait_body(ahb_svc_a0);
        S_CTRL: begin
          ahb_write_body(A_CTRL, ahb_svc_a0);
          status_wait_body(32'h4);
        end
        S_SNAPSHOT: snapshot_body();
        default: ;
      endcase
      ahb_svc_ack = ahb_svc_req;
    end

  task automatic ahb_call(int op, logic [31:0] a0, logic [31:0] a1);
    ahb_svc_op = op;
    ahb_svc_a0 = a0;
    ahb_svc_a1 = a1;
    ahb_svc_req++;
    wait (ahb_svc_ack == ahb_svc_req);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_call(S_WRITE, 32'(addr), data);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_call(S_READ, 32'(addr), 32'h0);
    data = ahb_svc_out;
  endtask

  task automatic ahb_gap(int n);
    ahb_call(S_GAP, n < 1 ? 32'd1 : 32'(n), 32'h0);
  endtask

  task automatic status_wait(logic [31:0] bits);
    ahb_call(S_STATUS, bits, 32'h0);
  endtask

  task automatic ctrl_set(logic [31:0] value);
    ahb_call(S_CTRL, value, 32'h0);
  endtask

  task automatic snapshot_check();
    ahb_call(S_SNAPSHOT, 32'h0, 32'h0);
  endtask
