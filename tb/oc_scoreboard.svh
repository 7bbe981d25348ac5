  // register file as written through the writeback port
  int hist_edge [512][$];
  int hist_id [512][$];
  logic [1023:0] row_store [$];
  logic [127:0] scale_store [$];
  int allowed_q [$];

  function automatic void record_wb(int r, int edge_no, logic [1023:0] row, logic [127:0] scale);
    hist_edge[r].push_back(edge_no);
    hist_id[r].push_back(row_store.size());
    row_store.push_back(row);
    scale_store.push_back(scale);
  endfunction

  // newest writeback to r accepted at or before edge_no, -1 if none
  function automatic int version_at(int r, int edge_no);
    for (int i = hist_edge[r].size() - 1; i >= 0; i--)
      if (hist_edge[r][i] <= edge_no) return hist_id[r][i];
    return -1;
  endfunction

  // values a set may carry for register r: the one as of q+1, or one written later
  // but before the set was taken. A predicted grant edge pins the value exactly.
  function automatic void find_allowed(int r, int q, int take, int grant);
    int base;
    allowed_q.delete();
    if (grant > 0) begin
      base = version_at(r, q + grant - 2);
      if (base >= 0) allowed_q.push_back(base);
      return;
    end
    base = version_at(r, q + 1);
    if (base >= 0) allowed_q.push_back(base);
    for (int i = 0; i < hist_edge[r].size(); i++)
      if (hist_edge[r][i] >= q + 2 && hist_edge[r][i] < take) allowed_q.push_back(hist_id[r][i]);
  endfunction

  function automatic int scale_index(int fmt, int bs, int lane);
    int width;
    int block;
    width = (fmt == 2) ? 4 : 8;
    block = bs ? 16 : 32;
    return (lane * 64) / (width * block);
  endfunction

  function automatic bit half_matches(logic [2303:0] data, bit upper, int id, int fmt, int bs);
    logic [71:0] got;
    logic [71:0] want;
    for (int j = 0; j < 16; j++) begin
      got = upper ? data[144 * j + 72 +: 72] : data[144 * j +: 72];
      want = {scale_store[id][8 * scale_index(fmt, bs, j) +: 8], row_store[id][64 * j +: 64]};
      if (got !== want) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int first_bad_lane(logic [2303:0] data, bit upper, int id, int fmt, int bs);
    logic [71:0] got;
    logic [71:0] want;
    for (int j = 0; j < 16; j++) begin
      got = upper ? data[144 * j + 72 +: 72] : data[144 * j +: 72];
      want = {scale_store[id][8 * scale_index(fmt, bs, j) +: 8], row_store[id][64 * j +: 64]};
      if (got !== want) return j;
    end
    return -1;
  endfunction

  // expected operand sets in request order
  typedef struct {
    int q;
    int a;
    int b;
    int fmt;
    int bs;
    int lat;
    int grant_a;
    int grant_b;
    int must_q;
    bit plain;
    bit predicted;
    int first_valid;
  } set_t;

  set_t sets_q [$];

  int sets_checked = 0;
  int sets_newer = 0;
  int lat_max = 0;
  int plain_lat_e [8];
  int plain_lat_s [4];

  initial begin
    for (int i = 0; i < 8; i++) plain_lat_e[i] = -1;
    for (int i = 0; i < 4; i++) plain_lat_s[i] = -1;
  end

  function automatic bit set_matches(set_t s, logic [2303:0] data, int take);
    int ok_a;
    int ok_b;
    ok_a = 0;
    ok_b = 0;
    find_allowed(s.a, s.q, take, 0);
    foreach (allowed_q[i]) if (half_matches(data, 1'b0, allowed_q[i], s.fmt, s.bs)) ok_a = 1;
    find_allowed(s.b, s.q, take, 0);
    foreach (allowed_q[i]) if (half_matches(data, 1'b1, allowed_q[i], s.fmt, s.bs)) ok_b = 1;
    return ok_a == 1 && ok_b == 1;
  endfunction

  task automatic check_set(set_t s, logic [2303:0] data, int take);
    int match_a;
    int match_b;
    int ids_a [$];
    int ids_b [$];
    int lane;
    string where;
    where = $sformatf("set of request q=%0d (A r%0d, B r%0d, format %0d, block %0d)", s.q, s.a, s.b, s.fmt, s.bs);
    match_a = -1;
    match_b = -1;
    find_allowed(s.a, s.q, take, s.grant_a);
    ids_a = allowed_q;
    find_allowed(s.b, s.q, take, s.grant_b);
    ids_b = allowed_q;
    if (ids_a.size() == 0 || ids_b.size() == 0) begin
      miss({where, ": bench reads a register it never wrote"});
      return;
    end
    foreach (ids_a[i]) if (match_a < 0 && half_matches(data, 1'b0, ids_a[i], s.fmt, s.bs)) match_a = ids_a[i];
    foreach (ids_b[i]) if (match_b < 0 && half_matches(data, 1'b1, ids_b[i], s.fmt, s.bs)) match_b = ids_b[i];
    if (s.a == s.b && match_a >= 0 && match_b >= 0 && match_a != match_b) begin
      match_b = -1;
      foreach (ids_b[i]) if (ids_b[i] == match_a && half_matches(data, 1'b1, match_a, s.fmt, s.bs)) match_b = match_a;
      if (match_b < 0) miss({where, ": A and B name one register but carry different values"});
    end
    if (match_a < 0 || match_b < 0) begin
      for (int i = 0; i < sets_q.size(); i++)
        if (set_matches(sets_q[i], data, take)) begin
          miss($sformatf("%s: the set of the younger request q=%0d left first", where, sets_q[i].q));
          return;
        end
      if (match_a < 0) begin
        lane = first_bad_lane(data, 1'b0, ids_a[0], s.fmt, s.bs);
        miss($sformatf("%s: operand A matches no allowed value of r%0d (%0d allowed), first wrong lane %0d", where, s.a, ids_a.size(), lane));
      end
      if (match_b < 0) begin
        lane = first_bad_lane(data, 1'b1, ids_b[0], s.fmt, s.bs);
        miss($sformatf("%s: operand B matches no allowed value of r%0d (%0d allowed), first wrong lane %0d", where, s.b, ids_b.size(), lane));
      end
      return;
    end
    if (match_a != ids_a[0] || match_b != ids_b[0]) sets_newer++;
    sets_checked++;
  endtask

  // grant model of one request alone in the block, with writebacks at edges q + wrel
  typedef struct {
    int lat;
    int grant_a;
    int grant_b;
    int conf [12];
  } pred_t;

  function automatic pred_t predict_iso(int a, int b, int nw, int wrel [8], int wreg [8]);
    pred_t p;
    int owner_e [8];
    int owner_s [4];
    bit hit [12];
    bit a_now;
    p.grant_a = 0;
    p.grant_b = 0;
    for (int i = 0; i < 12; i++) p.conf[i] = 0;
    for (int c = 2; c < 40 && (p.grant_a == 0 || p.grant_b == 0); c++) begin
      for (int i = 0; i < 8; i++) owner_e[i] = -1;
      for (int i = 0; i < 4; i++) owner_s[i] = -1;
      for (int i = 0; i < 12; i++) hit[i] = 1'b0;
      a_now = 1'b0;
      for (int i = 0; i < nw; i++)
        if (wrel[i] == c - 1) begin
          owner_e[wreg[i] % 8] = -2;
          owner_s[wreg[i] % 4] = -2;
        end
      if (p.grant_a == 0) begin
        if (owner_e[a % 8] == -1 && owner_s[a % 4] == -1) begin
          p.grant_a = c;
          a_now = 1'b1;
          owner_e[a % 8] = a;
          owner_s[a % 4] = a;
        end else begin
          if (owner_e[a % 8] != -1 && owner_e[a % 8] != a) hit[a % 8] = 1'b1;
          if (owner_s[a % 4] != -1 && owner_s[a % 4] != a) hit[8 + a % 4] = 1'b1;
        end
      end
      if (p.grant_b == 0) begin
        if (a_now && a == b) p.grant_b = c;
        else if (owner_e[b % 8] == -1 && owner_s[b % 4] == -1) begin
          p.grant_b = c;
          owner_e[b % 8] = b;
          owner_s[b % 4] = b;
        end else begin
          if (owner_e[b % 8] != -1 && owner_e[b % 8] != b) hit[b % 8] = 1'b1;
          if (owner_s[b % 4] != -1 && owner_s[b % 4] != b) hit[8 + b % 4] = 1'b1;
        end
      end
      for (int i = 0; i < 12; i++) if (hit[i]) p.conf[i]++;
    end
    p.lat = ((p.grant_a > p.grant_b) ? p.grant_a : p.grant_b) + 2;
    return p;
  endfunction

  // fabric registers
  int ncoll = 2;
  logic [31:0] ctrl_model = 32'h0000_0300;

  function automatic logic [31:0] ctrl_reset();
    return {21'b0, 3'((1 << ncoll) - 1), 8'b0};
  endfunction

  function automatic logic [31:0] ctrl_bits();
    return {21'b0, 3'((1 << ncoll) - 1), 6'b0, 2'b11};
  endfunction

  // counters of the main domain
  localparam int CM_OFF = 0;
  localparam int CM_COUNT = 1;
  localparam int CM_CLEAR = 2;

  int cnt_mode = CM_OFF;
  logic [31:0] ctrl_pending [$];
  longint cnt [13];
  bit sets_known = 1'b1;
  bit conf_known = 1'b1;

  initial for (int i = 0; i < 13; i++) cnt[i] = 0;

  function automatic int mode_of(logic [31:0] value);
    if (value[1]) return CM_CLEAR;
    if (value[0]) return CM_COUNT;
    return CM_OFF;
  endfunction

  function automatic void counters_zero();
    for (int i = 0; i < 13; i++) cnt[i] = 0;
    sets_known = 1'b1;
    conf_known = 1'b1;
  endfunction

  // mode that every CTRL value still on its way agrees on, -1 if they differ
  function automatic int agreed_mode();
    int m;
    m = cnt_mode;
    foreach (ctrl_pending[i]) if (mode_of(ctrl_pending[i]) != m) return -1;
    return m;
  endfunction

  function automatic void ctrl_settled();
    foreach (ctrl_pending[i]) begin
      if (mode_of(ctrl_pending[i]) == CM_CLEAR) counters_zero();
      cnt_mode = mode_of(ctrl_pending[i]);
    end
    ctrl_pending.delete();
  endfunction

  function automatic void count_set(bit predicted);
    int m;
    m = agreed_mode();
    if (m < 0) begin
      sets_known = 1'b0;
      conf_known = 1'b0;
    end else if (m == CM_COUNT) begin
      if (cnt[12] < 64'hFFFF_FFFF) cnt[12]++;
      if (!predicted) conf_known = 1'b0;
    end
  endfunction

  function automatic void add_conflicts(pred_t p);
    int m;
    bit any;
    m = agreed_mode();
    any = 1'b0;
    for (int i = 0; i < 12; i++) if (p.conf[i] != 0) any = 1'b1;
    if (!any) return;
    if (m < 0) conf_known = 1'b0;
    else if (m == CM_COUNT)
      for (int i = 0; i < 12; i++) cnt[i] += p.conf[i];
  endfunction

  // snapshot registers of the fabric domain
  localparam int SNAP_KNOWN = 0;
  localparam int SNAP_PENDING = 1;
  localparam int SNAP_ALT = 2;

  int snap_state = SNAP_KNOWN;
  longint snap_val [13];
  bit snap_val_known [13];
  longint snap_new [13];
  bit snap_new_known [13];
  int snap_choice = -1;
  int snap_done_h = -100;

  initial
    for (int i = 0; i < 13; i++) begin
      snap_val[i] = 0;
      snap_val_known[i] = 1'b0;
      snap_new[i] = 0;
      snap_new_known[i] = 1'b0;
    end

  function automatic void snap_clear();
    snap_state = SNAP_KNOWN;
    for (int i = 0; i < 13; i++) begin
      snap_val[i] = 0;
      snap_val_known[i] = 1'b1;
    end
  endfunction

  function automatic void snap_start();
    if (snap_state == SNAP_PENDING)
      for (int i = 0; i < 13; i++) begin
        snap_val[i] = snap_new[i];
        snap_val_known[i] = snap_new_known[i];
      end
    if (snap_state == SNAP_ALT)
      for (int i = 0; i < 13; i++) snap_val_known[i] = 1'b0;
    snap_state = SNAP_PENDING;
    for (int i = 0; i < 13; i++) begin
      snap_new[i] = cnt[i];
      snap_new_known[i] = (i == 12) ? sets_known : conf_known;
    end
  endfunction

  function automatic void snap_finish();
    if (snap_state != SNAP_PENDING) return;
    snap_state = SNAP_KNOWN;
    for (int i = 0; i < 13; i++) begin
      snap_val[i] = snap_new[i];
      snap_val_known[i] = snap_new_known[i];
    end
  endfunction

  // a main reset may abandon the snapshot or let it complete
  function automatic void snap_abandon();
    if (snap_state != SNAP_PENDING) return;
    snap_state = SNAP_ALT;
    snap_choice = -1;
  endfunction
