typedef class dps_packet_record;
typedef class dps_symbol_record;
typedef class dps_handoff_record;

class dps_ref_model;

  // CONSTANTS
  localparam int CHAN_CODES      = 8;    // values of the 3-bit channel field
  localparam int RESTART_CREDITS = 3951;
  localparam int RELEASE_MARGIN  = 40;   // edges from an old packet's last segment to a safe release
  localparam int SETTLE          = 40;   // edges after CTRL.enable rises before rule 4 is judged
  localparam int ELIGIBLE_AFTER  = 10;   // port edges from a segment to a pick that surely sees its queue's next cost
  localparam int WEIGHT_SETTLE   = 20;   // edges after a SCHED write before reloads use its weight

  localparam int A_CTRL      = 'h0000;
  localparam int A_STATUS    = 'h0004;
  localparam int A_CW_BYTES  = 'h0008;
  localparam int A_OVERHEAD  = 'h000C;
  localparam int A_DROPS     = 'h0010;
  localparam int A_CAP_DROPS = 'h0014;
  localparam int A_ENQUEUES  = 'h0018;
  localparam int A_SEGMENTS  = 'h001C;
  localparam int A_SCHED     = 'h0400;
  localparam int A_MAP       = 'h8000;

  // RESULT
  int     errors;
  int     channels;                    // CHANNELS of the slice
  longint now;

  // REGISTERS AS WRITTEN
  int unsigned ctrl_reg;
  int unsigned cw_bytes_reg;
  int unsigned overhead_reg;
  int unsigned sched_reg[128];
  bit          enable_low;
  longint      enable_settle;

  // MODEM MAP
  int unsigned map_cur[int];
  int unsigned map_pend_word[int];
  bit          cur_written[int];
  bit          pend_written[int];
  int          pend_state[int];        // 0 none, 1 waiting for a descriptor, 2 written while descriptors passed
  int          pend_chan[int];
  int          pend_prof[int];
  bit          pend_consumed[int];
  int          win_open[int];         // MAP_PEND writes in flight
  bit          win_double[int];       // more than one at a time
  int          cur_inflight[int];     // MAP_CUR writes in flight
  bit          win_members[int];
  bit          win_armed[int];        // a change was pending when the write began
  int          win_old_chan[int];     // that change
  int          win_old_prof[int];
  bit          win_armed_taken[int];  // a descriptor may have taken it

  // HANDOFF
  dps_handoff_record epochs[int];      // key modem * 8 + channel
  int          active_keys[$];
  bit          freeze[CHAN_CODES];
  longint      last_end[CHAN_CODES];

  // PACKETS
  dps_packet_record pkts[$];
  int          by_handle[int unsigned];
  int          mc_list[int][$];
  int          q_nonparked[128][$];
  int          q_all[128][$];
  int          q_inprog[128];
  int          q_count[128];
  longint      q_done_at[128];        // edge of the queue's latest last segment
  int          chan_list[CHAN_CODES][$];
  int          chan_incomplete[CHAN_CODES];
  int          incomplete;
  int          unresolved;

  // SYMBOLS AND CODEWORDS
  dps_symbol_record syms[CHAN_CODES][$];
  int          sym_base[CHAN_CODES];
  int          caps_taken[CHAN_CODES];
  int          ncp_sym[CHAN_CODES];
  int          seg_sym[CHAN_CODES];
  bit          cw_open[CHAN_CODES];
  int          cw_prof[CHAN_CODES];
  int          cw_fill[CHAN_CODES];
  int          cw_sym[CHAN_CODES];      // the open codeword's symbol, start and short flag so far
  int          cw_start[CHAN_CODES];
  bit          cw_short[CHAN_CODES];
  int          so_sym[CHAN_CODES][$];
  int          so_prof[CHAN_CODES][$];
  int          so_start[CHAN_CODES][$];
  bit          so_short[CHAN_CODES][$];
  int          no_sym[CHAN_CODES][$];
  int          no_prof[CHAN_CODES][$];
  int          no_start[CHAN_CODES][$];
  bit          no_short[CHAN_CODES][$];

  // CREDITS AND COUNTERS
  bit          restart_seen;
  longint      restart_cycle;
  longint      descs_taken;
  longint      credits_returned;
  int          drops;
  int          cap_drops;
  int unsigned enqueues;
  int unsigned segments;
  int          fills;
  int          markers;
  int          rule3_fills;

  // WEIGHTED ROUND ROBIN
  // The pointer and credits of a channel follow from its picks alone. The
  // order of the picks is judged against queues that surely held their next
  // cost: mid-packet, with their last segment ELIGIBLE_AFTER edges back and
  // no segment command waiting since.
  bit          wrr_known[CHAN_CODES];
  int          wrr_ptr[CHAN_CODES];
  int          wrr_credit[CHAN_CODES][16];
  int          wrr_reloads[CHAN_CODES];
  longint      sched_busy_until[CHAN_CODES];
  int          sched_window[CHAN_CODES];
  longint      seg_stall;             // last edge a segment command waited for seg_ready
  longint      q_last_seg[128];
  int          q_last_sym[128];       // symbol of the queue's last finished packet
  int          wrr_checks;
  int          wrr_winners;           // hidden rule 3 winners worked out

  function new(int count);
    errors = 0;
    now = 0;
    channels = count;
    wrr_checks = 0;
    wrr_winners = 0;
    core_reset(0);
  endfunction

  // REPORTING
  function void fail(string msg);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", now, msg);
    $error("%s", msg);
  endfunction

  function void bench_error(string msg);
    fail({"bench misuse: ", msg});
  endfunction

  // CORE RESET
  // The map survives a core reset. A modem whose change was being taken or
  // written when the reset hit is marked unknown until it is written again.
  function void core_reset(longint t);
    int key;
    now = t;
    foreach (win_open[m]) if (win_open[m] != 0) forget_modem(m);
    foreach (cur_inflight[m]) if (cur_inflight[m] != 0) forget_modem(m);
    cur_inflight.delete();
    foreach (pend_state[m]) if (pend_state[m] == 2) forget_modem(m);
    foreach (epochs[k]) begin
      if (!epochs[k].released && (epochs[k].latest < 0 || epochs[k].latest >= t - 16))
        forget_modem(epochs[k].modem);
    end
    foreach (pend_state[m]) if (pend_state[m] == 2) pend_state[m] = 0;
    foreach (win_open[m]) win_open[m] = 0;
    foreach (win_double[m]) win_double[m] = 0;
    epochs.delete();
    active_keys.delete();

    ctrl_reg = 1;
    cw_bytes_reg = 1800;
    overhead_reg = 64;
    foreach (sched_reg[n]) sched_reg[n] = 32'h0010_0001;
    enable_low = 0;
    enable_settle = 0;

    pkts.delete();
    by_handle.delete();
    mc_list.delete();
    for (int q = 0; q < 128; q++) begin
      q_nonparked[q].delete();
      q_all[q].delete();
      q_inprog[q] = -1;
      q_count[q] = 0;
      q_done_at[q] = -1000000;
      q_last_seg[q] = -1000000;
      q_last_sym[q] = -1;
    end
    for (int c = 0; c < CHAN_CODES; c++) begin
      chan_list[c].delete();
      chan_incomplete[c] = 0;
      syms[c].delete();
      sym_base[c] = 0;
      caps_taken[c] = 0;
      ncp_sym[c] = 0;
      seg_sym[c] = 0;
      cw_open[c] = 0;
      cw_prof[c] = 0;
      cw_fill[c] = 0;
      cw_sym[c] = 0;
      cw_start[c] = 0;
      cw_short[c] = 0;
      so_sym[c].delete();
      so_prof[c].delete();
      so_start[c].delete();
      so_short[c].delete();
      no_sym[c].delete();
      no_prof[c].delete();
      no_start[c].delete();
      no_short[c].delete();
      freeze[c] = 0;
      last_end[c] = 0;
      wrr_known[c] = 1;
      wrr_ptr[c] = 0;
      wrr_reloads[c] = 0;
      foreach (wrr_credit[c][p]) wrr_credit[c][p] = 0;
      sched_busy_until[c] = -1000000;
      sched_window[c] = 0;
    end
    seg_stall = -1000000;
    incomplete = 0;
    unresolved = 0;

    restart_seen = 0;
    restart_cycle = 0;
    descs_taken = 0;
    credits_returned = 0;
    drops = 0;
    cap_drops = 0;
    enqueues = 0;
    segments = 0;
  endfunction

  function void forget_modem(int m);
    cur_written[m] = 0;
    pend_written[m] = 0;
  endfunction

  // WEIGHTED ROUND ROBIN
  function int weight(int c, int p);
    int w;
    w = int'(sched_reg[c * 16 + p] & 'hFF);
    return (w == 0) ? 1 : w;
  endfunction

  // Mid-packet, so the cutter works out the next cost without a pool read.
  function bit surely_eligible(int c, int p, longint t);
    int q;
    q = c * 16 + p;
    if (q_inprog[q] < 0) return 0;
    if (t - q_last_seg[q] < ELIGIBLE_AFTER) return 0;
    return seg_stall < q_last_seg[q];
  endfunction

  // The segment after a full codeword opens the next one.
  function longint next_cost(int c, int p);
    dps_packet_record pk;
    int rest;
    pk = pkts[q_inprog[c * 16 + p]];
    rest = pk.len - pk.done;
    return cost((rest < cw_bytes()) ? rest : cw_bytes(), c, p, 1);
  endfunction

  // A packet of the queue taken before the symbol's end entry may have been in the filler.
  function bit may_hold(int c, int p, dps_symbol_record s);
    int q;
    q = c * 16 + p;
    if (unresolved > 0 || q_last_sym[q] > s.number) return 1;
    return q_all[q].size() > 0 && pkts[q_all[q][0]].sent < s.end_at;
  endfunction

  function string credit_text(int c);
    string text;
    text = "";
    for (int p = 0; p < 16; p++) text = {text, $sformatf(" %0d", wrr_credit[c][p])};
    return text;
  endfunction

  // Lowers the winner's credit and moves the pointer, after a reload when the winner had none.
  function void wrr_take(int c, int w);
    if (wrr_credit[c][w] == 0) begin
      if (sched_window[c] != 0 || now < sched_busy_until[c]) begin
        wrr_known[c] = 0;
        return;
      end
      for (int p = 0; p < 16; p++) wrr_credit[c][p] = weight(c, p);
      wrr_reloads[c]++;
    end
    wrr_credit[c][w]--;
    wrr_ptr[c] = (w + 1) % 16;
  endfunction

  // Rules 2 and 3: the first candidate from the pointer, with the credit mask
  // dropped only when no eligible queue has credit.
  function void wrr_open(int c, int w, bit shortened, longint rem, longint t);
    bit reload;
    int p;
    if (!wrr_known[c]) return;
    reload = wrr_credit[c][w] == 0;
    for (p = 0; p < 16; p++) begin
      // a queue in mid-packet still held that packet when this pick was made
      if (reload && p != w && q_inprog[c * 16 + p] >= 0 && wrr_credit[c][p] > 0) begin
        fail($sformatf("channel %0d: credits reloaded for profile %0d while profile %0d held a packet and credit %0d (credits%s)",
                       c, w, p, wrr_credit[c][p], credit_text(c)));
        break;
      end
    end
    for (p = 0; p < 16; p++) begin
      if (p == w || !surely_eligible(c, p, t)) continue;
      if (reload && wrr_credit[c][p] > 0) begin
        fail($sformatf("channel %0d: profile %0d picked with credit 0 while profile %0d held credit %0d (credits%s)",
                       c, w, p, wrr_credit[c][p], credit_text(c)));
        break;
      end
      if (shortened && (reload || wrr_credit[c][p] > 0) && next_cost(c, p) <= rem) begin
        fail($sformatf("channel %0d: profile %0d opened a shortened codeword while profile %0d costs %0d of %0d left",
                       c, w, p, next_cost(c, p), rem));
        break;
      end
    end
    for (int k = 0; k < 16; k++) begin
      p = (wrr_ptr[c] + k) % 16;
      if (p == w) break;
      if (!surely_eligible(c, p, t)) continue;
      if (!reload && wrr_credit[c][p] == 0) continue;
      if (!shortened && next_cost(c, p) > rem) continue;
      fail($sformatf("channel %0d: profile %0d picked while profile %0d comes first from pointer %0d (credits%s)",
                     c, w, p, wrr_ptr[c], credit_text(c)));
      break;
    end
    wrr_checks++;
    wrr_take(c, w);
  endfunction

  // The queues that a rule 3 pick at the end of symbol s may have taken, in
  // order from the pointer. Any queue that may hold a packet is one when the
  // pointer and credits are not known.
  function void hidden_winners(int c, dps_symbol_record s, ref int winners[$]);
    bit reload_possible;
    bit seen[16];
    int p;
    winners.delete();
    foreach (seen[i]) seen[i] = 0;
    if (!wrr_known[c]) begin
      for (p = 0; p < 16; p++) if (may_hold(c, p, s)) winners.push_back(p);
      return;
    end
    reload_possible = 1;
    for (p = 0; p < 16; p++) if (surely_eligible(c, p, s.last_pick) && wrr_credit[c][p] > 0) reload_possible = 0;
    for (int k = 0; k < 16; k++) begin
      p = (wrr_ptr[c] + k) % 16;
      if (wrr_credit[c][p] == 0) continue;
      if (may_hold(c, p, s)) begin
        winners.push_back(p);
        seen[p] = 1;
      end
      if (surely_eligible(c, p, s.last_pick)) break;
    end
    if (!reload_possible) return;
    for (int k = 0; k < 16; k++) begin
      p = (wrr_ptr[c] + k) % 16;
      if (may_hold(c, p, s) && !seen[p]) winners.push_back(p);
      if (surely_eligible(c, p, s.last_pick)) break;
    end
  endfunction

  // CONFIGURATION VALUES IN USE
  function int cw_bytes();
    return (cw_bytes_reg == 0) ? 1 : int'(cw_bytes_reg);
  endfunction

  function int overhead();
    return int'(overhead_reg);
  endfunction

  function int factor(int c, int p);
    int f;
    f = int'((sched_reg[c * 16 + p] >> 16) & 'hFFF);
    return (f == 0) ? 1 : f;
  endfunction

  function longint cost(int len, int c, int p, bit open);
    longint v;
    v = (longint'(len) * factor(c, p) + 15) / 16;
    if (open) v += overhead();
    return v;
  endfunction

  function int cur_profile(int m, int c);
    return int'((map_cur[m] >> (4 * c)) & 15);
  endfunction

  function void set_cur(int m, int c, int p);
    map_cur[m] = (map_cur[m] & ~(32'hF << (4 * c))) | (p << (4 * c));
  endfunction

  function bit modem_known(int m);
    return cur_written.exists(m) && pend_written.exists(m) && cur_written[m] && pend_written[m];
  endfunction

  // HANDOFF STATE
  function dps_handoff_record new_epoch(int m, int c, int old_p, int new_p, longint first, longint latest);
    dps_handoff_record ep = new();
    int q;
    ep.modem = m;
    ep.chan = c;
    ep.old_profile = old_p;
    ep.new_profile = new_p;
    ep.first = first;
    ep.latest = latest;
    q = c * 16 + old_p;
    for (int i = 0; i < q_all[q].size(); i++) ep.watch.push_back(q_all[q][i]);
    ep.clear_ahead = unresolved == 0 && q_all[q].size() == 0 && first - q_done_at[q] >= RELEASE_MARGIN;
    ep.direct = latest >= 0 && ep.clear_ahead;
    epochs[m * 8 + c] = ep;
    active_keys.push_back(m * 8 + c);
    return ep;
  endfunction

  function bit epoch_active(int key);
    dps_handoff_record ep;
    longint last;
    if (!epochs.exists(key)) return 0;
    ep = epochs[key];
    if (ep.released) return 0;
    if (ep.latest < 0) return 1;
    if (ep.direct) begin
      ep.released = 1;
      return 0;
    end
    if (unresolved > 0) return 1;
    last = ep.latest;
    foreach (ep.watch[i]) begin
      if (!pkts[ep.watch[i]].complete) return 1;
      if (pkts[ep.watch[i]].finished > last) last = pkts[ep.watch[i]].finished;
    end
    if (now - last < RELEASE_MARGIN) return 1;
    ep.released = 1;
    return 0;
  endfunction

  // A slot is surely open while its channel has no symbol, so nothing is picked.
  function bit epoch_certain(dps_handoff_record ep);
    if (!freeze[ep.chan]) return 0;
    foreach (ep.watch[i]) if (!pkts[ep.watch[i]].complete) return 1;
    return 0;
  endfunction

  function bit can_change(longint t, int m, int c);
    now = t;
    if (!modem_known(m)) return 0;
    if (win_open.exists(m) && win_open[m]) return 0;
    if (cur_inflight.exists(m) && cur_inflight[m] != 0) return 0;
    if (pend_state.exists(m) && pend_state[m] != 0) return 0;
    if (unresolved > 0) return 0;
    return !epoch_active(m * 8 + c);
  endfunction

  // The bench calls this after STATUS showed no busy slot with nothing in flight.
  function void all_slots_released();
    foreach (epochs[k]) epochs[k].released = 1;
    foreach (pend_state[m]) if (pend_state[m] == 2 && !(win_open.exists(m) && win_open[m])) pend_state[m] = 1;
  endfunction

  function void set_freeze(longint t, int c);
    now = t;
    if (caps_taken[c] != ncp_sym[c]) bench_error($sformatf("channel %0d frozen with a symbol open", c));
    if (caps_taken[c] != 0 && now - last_end[c] < 40) bench_error($sformatf("channel %0d frozen too soon", c));
    freeze[c] = 1;
  endfunction

  // DESCRIPTORS
  function void on_desc(longint t, logic [79:0] d);
    dps_packet_record p;
    int m;
    int c;
    int len;
    int q;
    int key;
    now = t;
    if (!restart_seen) fail("descriptor taken before the restart entry");
    descs_taken++;
    m = int'(d[11:0]);
    c = int'(d[14:12]);
    len = int'(d[28:15]);
    if (len == 0 || c >= channels) begin
      drops++;
      return;
    end
    enqueues++;
    p = new();
    p.id = pkts.size();
    p.handle = d[60:29];
    p.modem = m;
    p.chan = c;
    p.len = len;
    p.tag = int'(d[66:61]);
    p.sent = t;
    if (by_handle.exists(p.handle)) bench_error($sformatf("handle %08h used twice", p.handle));
    pkts.push_back(p);
    by_handle[p.handle] = p.id;
    classify(p);
    key = m * 8 + c;
    mc_list[key].push_back(p.id);
    incomplete++;
    chan_incomplete[c]++;
    if (p.ambiguous) begin
      unresolved++;
    end else begin
      q = c * 16 + p.only_profile();
      q_all[q].push_back(p.id);
      q_count[q]++;
      if (!p.parked) begin
        q_nonparked[q].push_back(p.id);
        chan_list[c].push_back(p.id);
      end
      foreach (active_keys[i]) begin
        dps_handoff_record ep = epochs[active_keys[i]];
        if (!ep.released && ep.latest < 0 && ep.chan == c && ep.old_profile == p.only_profile())
          ep.watch.push_back(p.id);
      end
    end
  endfunction

  // Works out which profiles the map lets this descriptor take.
  function void classify(dps_packet_record p);
    int m;
    int c;
    int key;
    int cur;
    bit active;
    bit armed;
    dps_handoff_record ep;
    m = p.modem;
    c = p.chan;
    key = m * 8 + c;
    if (!modem_known(m)) bench_error($sformatf("modem %0d used before both map words were written", m));
    if (cur_inflight.exists(m) && cur_inflight[m] != 0) bench_error($sformatf("modem %0d sent during a MAP_CUR write", m));
    armed = win_open.exists(m) && win_open[m] != 0 && win_armed[m] && win_old_chan[m] == c;
    if (win_open.exists(m) && win_open[m] != 0 && win_double[m])
      bench_error($sformatf("modem %0d sent while its pending change is written twice", m));
    if (armed && (win_armed_taken[m] || (pend_state[m] == 2 && pend_chan[m] == c)))
      bench_error($sformatf("modem %0d sent again while its pending change is rewritten", m));
    if (!armed && epochs.exists(key) && epochs[key].armed && epochs[key].latest < 0 && !epochs[key].released)
      bench_error($sformatf("modem %0d channel %0d sent before its rewritten change showed", m, c));
    cur = cur_profile(m, c);
    active = epoch_active(key);

    // The first descriptor while software rewrites a pending change may take
    // the old change before the write lands, or find the new word.
    if (armed) begin
      if (active) bench_error($sformatf("modem %0d channel %0d rewritten while its slot may be open", m, c));
      ep = new_epoch(m, c, cur, win_old_prof[m], p.sent, -1);
      ep.armed = 1;
      ep.members.push_back(p.id);
      win_armed_taken[m] = 1;
      p.allow[cur] = 1;
      p.allow[win_old_prof[m]] = 1;
      p.ambiguous = 1;
      p.parked = 1;
      p.epoch = key;
    end else if (pend_state.exists(m) && pend_state[m] == 2 && pend_chan[m] == c) begin
      if (win_open[m]) begin
        if (!win_members[m]) begin
          void'(new_epoch(m, c, cur, pend_prof[m], p.sent, -1));
          win_members[m] = 1;
        end
        ep = epochs[key];
        p.allow[cur] = 1;
        p.allow[pend_prof[m]] = 1;
        p.ambiguous = 1;
        p.parked = 1;
        p.epoch = key;
        ep.members.push_back(p.id);
      end else begin
        ep = epochs[key];
        p.allow[pend_prof[m]] = 1;
        p.parked = 1;
        p.epoch = key;
        if (ep.latest < 0) ep.latest = p.sent;
        set_cur(m, c, pend_prof[m]);
        pend_state[m] = 0;
        pend_consumed[m] = 1;
      end
    end else if (pend_state.exists(m) && pend_state[m] == 1 && pend_chan[m] == c) begin
      if (active) begin
        if (!epoch_certain(epochs[key]))
          bench_error($sformatf("modem %0d channel %0d has a change pending while its slot may be releasing", m, c));
        p.allow[cur] = 1;
        p.parked = 1;
        p.epoch = key;
      end else begin
        void'(new_epoch(m, c, cur, pend_prof[m], p.sent, p.sent));
        p.allow[pend_prof[m]] = 1;
        p.parked = 1;
        p.epoch = key;
        set_cur(m, c, pend_prof[m]);
        pend_state[m] = 0;
        pend_consumed[m] = 1;
      end
    end else begin
      p.allow[cur] = 1;
      p.parked = active;
      if (active) p.epoch = key;
    end
  endfunction

  // CAPACITY REQUESTS
  function void on_cap(longint t, logic [31:0] d);
    dps_symbol_record s;
    int c;
    now = t;
    c = int'(d[2:0]);
    if (c >= channels) begin
      cap_drops++;
      return;
    end
    s = new();
    s.number = caps_taken[c];
    s.capacity = int'(d[22:3]);
    s.opened = t;
    s.last_pick = t;
    s.paused = enable_low || (t < enable_settle);
    syms[c].push_back(s);
    caps_taken[c]++;
    freeze[c] = 0;
  endfunction

  function dps_symbol_record sym_rec(int c, int n);
    int idx;
    idx = n - sym_base[c];
    if (idx < 0 || idx >= syms[c].size()) return null;
    return syms[c][idx];
  endfunction

  // SEGMENT COMMANDS
  function void on_seg(longint t, logic [95:0] d);
    dps_symbol_record s;
    dps_packet_record p;
    int handle;
    int offset;
    int len;
    int c;
    int prof;
    int tag;
    bit first;
    bit last;
    bit open;
    bit close;
    bit shrt;
    int sym;
    int q;
    int room;
    int filled;
    int rest;
    int natural;
    int f;
    longint rem;
    longint cst;
    bit fill;
    now = t;
    segments++;
    handle = d[31:0];
    offset = int'(d[45:32]);
    len = int'(d[59:46]);
    c = int'(d[62:60]);
    prof = int'(d[66:63]);
    tag = int'(d[72:67]);
    first = d[73];
    last = d[74];
    open = d[75];
    close = d[76];
    shrt = d[77];
    sym = int'(d[93:78]);
    if (d[95:94] != 0) fail("segment command bits 95:94 not zero");
    if (!restart_seen) fail("segment command before the restart entry");
    if (c >= channels) begin
      fail($sformatf("segment on channel %0d", c));
      return;
    end

    // SYMBOL
    if (sym < seg_sym[c]) begin
      fail($sformatf("channel %0d: segment for symbol %0d after symbol %0d", c, sym, seg_sym[c]));
      return;
    end
    if (sym >= caps_taken[c]) begin
      fail($sformatf("channel %0d: segment for symbol %0d, only %0d requested", c, sym, caps_taken[c]));
      return;
    end
    if (sym > seg_sym[c]) begin
      if (cw_open[c]) fail($sformatf("channel %0d: codeword of symbol %0d runs into symbol %0d", c, seg_sym[c], sym));
      for (int n = seg_sym[c]; n < sym; n++) begin
        dps_symbol_record done_sym = sym_rec(c, n);
        if (done_sym != null) done_sym.seg_done = 1;
      end
      seg_sym[c] = sym;
      try_finalize(c);
    end
    s = sym_rec(c, sym);
    if (s == null) begin
      fail($sformatf("channel %0d: segment for closed symbol %0d", c, sym));
      return;
    end
    // an earlier symbol's end is not yet seen, so its last pick is not known
    if (sym_base[c] < sym) wrr_known[c] = 0;
    if (s.fill) fail($sformatf("channel %0d symbol %0d: segment after the fill that ended it", c, sym));
    s.segments++;
    rem = longint'(s.capacity) - s.used;
    f = factor(c, prof);

    // CODEWORD
    if (cw_open[c]) begin
      if (open) fail($sformatf("channel %0d: codeword opened while a profile %0d codeword is open", c, cw_prof[c]));
      if (prof != cw_prof[c]) fail($sformatf("channel %0d: profile %0d segment inside a profile %0d codeword", c, prof, cw_prof[c]));
    end else if (!open) begin
      fail($sformatf("channel %0d: continuation segment with no open codeword", c));
    end
    filled = open ? 0 : cw_fill[c];
    room = cw_bytes() - filled;
    if (len > room) fail($sformatf("channel %0d: %0d bytes into a codeword with %0d left", c, len, room));

    // CLOSING MARKER
    if (len == 0) begin
      markers++;
      if (open || !close || !shrt) fail($sformatf("channel %0d: zero-length segment that is not a closing marker", c));
      if (16 * rem >= f) fail($sformatf("channel %0d: closing marker while %0d units pay for a byte", c, rem));
      s.last_pick = t;
      s.fill = 1;
      s.used = s.capacity;
      if (cw_open[c]) codeword_closed(c, 1);
      cw_open[c] = 0;
      cw_fill[c] = 0;
      return;
    end

    // PACKET
    if (!by_handle.exists(d[31:0])) begin
      fail($sformatf("segment with unknown handle %08h", d[31:0]));
      return;
    end
    p = pkts[by_handle[d[31:0]]];
    if (p.complete) begin
      fail($sformatf("segment for finished packet %08h", p.handle));
      return;
    end
    if (p.chan != c) fail($sformatf("packet %08h on channel %0d, sent for %0d", p.handle, c, p.chan));
    if (p.tag != tag) fail($sformatf("packet %08h tag %0d, sent %0d", p.handle, tag, p.tag));
    if (!p.started) start_packet(p, prof, t);
    else if (prof != p.profile) fail($sformatf("packet %08h changed profile %0d to %0d", p.handle, p.profile, prof));
    q = c * 16 + p.profile;
    if (offset != p.done) fail($sformatf("packet %08h offset %0d, expected %0d", p.handle, offset, p.done));
    if (first != (offset == 0)) fail($sformatf("packet %08h first flag %0d at offset %0d", p.handle, first, offset));
    rest = p.len - offset;
    if (len > rest) fail($sformatf("packet %08h segment of %0d bytes with %0d left", p.handle, len, rest));
    if (last != (len == rest)) fail($sformatf("packet %08h last flag %0d with %0d of %0d bytes left", p.handle, last, rest - len, p.len));

    // LENGTH, FLAGS AND FILLS
    natural = (rest < room) ? rest : room;
    fill = shrt && !last;
    if (!last && !close) fail($sformatf("packet %08h segment ends neither its packet nor its codeword", p.handle));
    if (close && !shrt && filled + len != cw_bytes())
      fail($sformatf("channel %0d: full codeword closed with %0d of %0d bytes", c, filled + len, cw_bytes()));
    if (close && shrt && filled + len >= cw_bytes())
      fail($sformatf("channel %0d: full codeword marked short", c));
    if (!close && filled + len >= cw_bytes())
      fail($sformatf("channel %0d: full codeword left open", c));
    if (!close && shrt) fail($sformatf("channel %0d: short flag on a segment that does not close", c));
    if (fill) begin
      fills++;
      if (open) begin
        rule3_fills++;
        if (rem < overhead()) fail($sformatf("channel %0d: rule 3 fill with %0d units, below the overhead", c, rem));
        else if (len != (16 * (rem - overhead())) / f)
          fail($sformatf("channel %0d: rule 3 fill of %0d bytes, %0d units left pay for %0d", c, len, rem, (16 * (rem - overhead())) / f));
      end else if (len != (16 * rem) / f) begin
        fail($sformatf("channel %0d: rule 1 fill of %0d bytes, %0d units left pay for %0d", c, len, rem, (16 * rem) / f));
      end
      if (len >= natural) fail($sformatf("channel %0d: fill of %0d bytes where %0d fit", c, len, natural));
      s.fill = 1;
    end else if (len != natural) begin
      fail($sformatf("packet %08h segment of %0d bytes, codeword room and packet give %0d", p.handle, len, natural));
    end
    cst = cost(len, c, prof, open);
    if (cst > rem) fail($sformatf("channel %0d symbol %0d: segment costs %0d with %0d left", c, sym, cst, rem));
    if (!close && unresolved == 0 && q_count[q] < 2)
      fail($sformatf("channel %0d: codeword left open while queue %0d held no further packet", c, q));

    // PICK ORDER
    // A rule 1 pick continues a codeword that its queue has paid for, and
    // leaves the credit and the pointer as they are.
    if (open) wrr_open(c, prof, fill, rem, t);
    s.last_pick = t;
    q_last_seg[q] = t;

    // NCP PAIRING
    // A codeword's entry is short when rule 3 opens it or rule 1 fills it, so it is judged once the codeword closes.
    if (open) begin
      s.opens_seg++;
      cw_sym[c] = sym;
      cw_start[c] = s.used;
      cw_short[c] = 0;
    end
    if (open || cw_open[c]) begin
      cw_short[c] |= fill;
      cw_prof[c] = prof;
      if (close) codeword_closed(c, 0);
    end
    s.used += int'(cst);
    if (fill) s.used = s.capacity;

    // CODEWORD STATE
    if (close) begin
      cw_open[c] = 0;
      cw_fill[c] = 0;
    end else begin
      cw_open[c] = 1;
      cw_prof[c] = prof;
      cw_fill[c] = filled + len;
    end
    p.done += len;
    if (last) finish_packet(p, t, sym);
  endfunction

  function void start_packet(dps_packet_record p, int prof, longint t);
    int key;
    int q;
    dps_handoff_record ep;
    key = p.modem * 8 + p.chan;
    if (!p.allow[prof]) begin
      string allowed = "";
      foreach (p.allow[i]) if (p.allow[i]) allowed = {allowed, $sformatf(" %0d", i)};
      fail($sformatf("packet %08h of modem %0d channel %0d on profile %0d, the map gives%s", p.handle, p.modem, p.chan, prof, allowed));
    end
    p.profile = prof;
    p.started = 1;
    q = p.chan * 16 + prof;

    // a change written while descriptors passed shows here which one took it
    if (p.ambiguous) begin
      p.ambiguous = 0;
      unresolved--;
      q_all[q].push_back(p.id);
      q_count[q]++;
      ep = epochs[p.epoch];
      if (prof == ep.new_profile && prof != ep.old_profile) begin
        bit later = 0;
        if (ep.latest < 0 || p.sent < ep.latest) ep.latest = p.sent;
        foreach (ep.members[i]) begin
          if (later) pkts[ep.members[i]].allow[ep.old_profile] = 0;
          if (ep.members[i] == p.id) later = 1;
        end
        if (pend_state.exists(p.modem) && pend_state[p.modem] == 2 && pend_chan[p.modem] == p.chan) begin
          set_cur(p.modem, p.chan, ep.new_profile);
          pend_state[p.modem] = 0;
          pend_consumed[p.modem] = 1;
        end
        if (ep.armed) begin
          ep.direct = ep.clear_ahead;
          set_cur(p.modem, p.chan, ep.new_profile);
          if (!win_open[p.modem]) pend_from_word(p.modem);
        end
      end else if (ep.armed) begin
        ep.released = 1;
      end else begin
        ep.watch.push_back(p.id);
      end
    end

    // order within the modem and channel
    if (mc_list[key].size() == 0 || mc_list[key][0] != p.id)
      fail($sformatf("modem %0d channel %0d: packet %08h started before packet %08h finished",
                     p.modem, p.chan, p.handle, pkts[mc_list[key][0]].handle));

    // order within the queue
    if (q_inprog[q] >= 0 && q_inprog[q] != p.id)
      fail($sformatf("queue %0d: packet %08h started inside packet %08h", q, p.handle, pkts[q_inprog[q]].handle));
    if (q_nonparked[q].size() > 0) begin
      dps_packet_record head = pkts[q_nonparked[q][0]];
      if (head.id != p.id && head.sent < p.sent)
        fail($sformatf("queue %0d: packet %08h overtook packet %08h", q, p.handle, head.handle));
    end
    q_inprog[q] = p.id;
  endfunction

  function void finish_packet(dps_packet_record p, longint t, int sym);
    int key;
    int q;
    key = p.modem * 8 + p.chan;
    q = p.chan * 16 + p.profile;
    p.complete = 1;
    p.finished = t;
    p.last_symbol = sym;
    incomplete--;
    chan_incomplete[p.chan]--;
    q_inprog[q] = -1;
    q_count[q]--;
    q_done_at[q] = t;
    q_last_sym[q] = sym;
    if (mc_list[key].size() > 0 && mc_list[key][0] == p.id) void'(mc_list[key].pop_front());
    if (!p.parked && q_nonparked[q].size() > 0 && q_nonparked[q][0] == p.id) void'(q_nonparked[q].pop_front());
    for (int i = 0; i < q_all[q].size(); i++) begin
      if (q_all[q][i] == p.id) begin
        q_all[q].delete(i);
        break;
      end
    end
  endfunction

  function void codeword_closed(int c, bit filled);
    so_sym[c].push_back(cw_sym[c]);
    so_prof[c].push_back(cw_prof[c]);
    so_start[c].push_back(cw_start[c]);
    so_short[c].push_back(cw_short[c] | filled);
    match_opens(c);
  endfunction

  function void match_opens(int c);
    while (so_sym[c].size() > 0 && no_sym[c].size() > 0) begin
      int ssym = so_sym[c].pop_front();
      int sprof = so_prof[c].pop_front();
      int sstart = so_start[c].pop_front();
      bit sshort = so_short[c].pop_front();
      int nsym = no_sym[c].pop_front();
      int nprof = no_prof[c].pop_front();
      int nstart = no_start[c].pop_front();
      bit nshort = no_short[c].pop_front();
      if (ssym != nsym || sprof != nprof || sstart != nstart || sshort != nshort)
        fail($sformatf("channel %0d: NCP entry (symbol %0d profile %0d start %0d short %0d) for codeword (symbol %0d profile %0d start %0d short %0d)",
                       c, nsym, nprof, nstart, nshort, ssym, sprof, sstart, sshort));
    end
  endfunction

  // NCP ENTRIES
  function void on_ncp(longint t, logic [63:0] d);
    dps_symbol_record s;
    int c;
    int sym;
    int prof;
    int start;
    now = t;
    c = int'(d[2:0]);
    prof = int'(d[7:4]);
    start = int'(d[27:8]);
    sym = int'(d[47:32]);
    if (d[63:48] != 0) fail("NCP entry bits 63:48 not zero");
    if (!restart_seen) fail("NCP entry before the restart entry");
    if (c >= channels) begin
      fail($sformatf("NCP entry on channel %0d", c));
      return;
    end
    if (sym != (ncp_sym[c] & 'hFFFF)) fail($sformatf("channel %0d: NCP entry for symbol %0d, expected %0d", c, sym, ncp_sym[c]));
    s = sym_rec(c, ncp_sym[c]);
    if (s == null || ncp_sym[c] >= caps_taken[c]) begin
      fail($sformatf("channel %0d: NCP entry with no open symbol", c));
      return;
    end
    if (d[3]) begin
      if (prof != 0) fail($sformatf("channel %0d: end entry with profile %0d", c, prof));
      s.end_seen = 1;
      s.end_start = start;
      s.end_at = t;
      ncp_sym[c]++;
      last_end[c] = t;
      try_finalize(c);
    end else begin
      s.opens_ncp++;
      no_sym[c].push_back(sym);
      no_prof[c].push_back(prof);
      no_start[c].push_back(start);
      no_short[c].push_back(d[28]);
      match_opens(c);
    end
  endfunction

  function void try_finalize(int c);
    while (syms[c].size() > 0 && syms[c][0].end_seen && syms[c][0].seg_done) begin
      finalize(c, syms[c][0]);
      void'(syms[c].pop_front());
      sym_base[c]++;
    end
  endfunction

  function void finalize(int c, dps_symbol_record s);
    longint rem;
    dps_packet_record waiting;
    int winners[$];
    int zero[$];
    if (s.end_start != s.used)
      fail($sformatf("channel %0d symbol %0d: end entry start %0d, segments used %0d", c, s.number, s.end_start, s.used));
    if (s.used > s.capacity)
      fail($sformatf("channel %0d symbol %0d: used %0d of %0d", c, s.number, s.used, s.capacity));
    if (s.opens_ncp != s.opens_seg)
      fail($sformatf("channel %0d symbol %0d: %0d NCP entries for %0d opened codewords", c, s.number, s.opens_ncp, s.opens_seg));
    rem = longint'(s.capacity) - s.used;
    if (s.fill || s.paused || rem < overhead()) return;

    // rule 4: with room left the symbol may end only when the channel had no work
    while (chan_list[c].size() > 0) begin
      dps_packet_record head = pkts[chan_list[c][0]];
      if (head.complete && head.last_symbol <= s.number) void'(chan_list[c].pop_front());
      else break;
    end
    waiting = null;
    for (int i = 0; i < chan_list[c].size(); i++) begin
      dps_packet_record p = pkts[chan_list[c][i]];
      if (p.sent > s.opened) break;
      if (p.parked) continue;
      if (p.complete && p.last_symbol <= s.number) continue;
      waiting = p;
      break;
    end

    // otherwise rule 3 picked a queue whose factor makes the remainder less the overhead pay for no byte
    hidden_winners(c, s, winners);
    zero.delete();
    foreach (winners[i]) if (16 * (rem - overhead()) < factor(c, winners[i])) zero.push_back(winners[i]);
    if (waiting != null && zero.size() == 0) begin
      string listed = "";
      foreach (winners[i]) listed = {listed, $sformatf(" %0d", winners[i])};
      fail($sformatf("channel %0d symbol %0d ended with %0d of %0d units left while packet %08h (taken on edge %0d) waited; rule 3 could pick profiles%s",
                     c, s.number, rem, s.capacity, waiting.handle, waiting.sent, listed));
    end
    if (!wrr_known[c] || winners.size() == 0) return;
    if (waiting != null && zero.size() == 1) begin
      wrr_winners++;
      wrr_take(c, zero[0]);
    end else begin
      wrr_known[c] = 0;
    end
  endfunction

  // CREDITS
  function void on_crd(longint t, logic [15:0] d);
    int count;
    now = t;
    count = int'(d[12:0]);
    if (d[14:13] != 0) fail("credit entry bits 14:13 not zero");
    if (d[15]) begin
      if (restart_seen) fail("second restart entry without a core reset");
      if (count != RESTART_CREDITS) fail($sformatf("restart entry count %0d, expected %0d", count, RESTART_CREDITS));
      restart_seen = 1;
      restart_cycle = t;
    end else begin
      if (!restart_seen) fail("credit return before the restart entry");
      if (count < 1 || count > 2) fail($sformatf("credit return of %0d", count));
      credits_returned += count;
      if (credits_returned > descs_taken)
        fail($sformatf("%0d credits returned for %0d descriptors", credits_returned, descs_taken));
    end
  endfunction

  // Pending state from the MAP_PEND word as written and the current profiles.
  function void pend_from_word(int m);
    int wc;
    int wp;
    wc = int'(map_pend_word[m] & 7);
    wp = int'((map_pend_word[m] >> 4) & 15);
    if (wc < channels && wp != cur_profile(m, wc)) begin
      pend_state[m] = 1;
      pend_chan[m] = wc;
      pend_prof[m] = wp;
    end else begin
      pend_state[m] = 0;
    end
  endfunction

  // AHB ACCESSES
  function void ahb_begin(longint t, int addr, bit write, int unsigned data);
    int m;
    int wc;
    int wp;
    now = t;
    if (!write) return;
    if (addr >= A_MAP) begin
      m = (addr - A_MAP) >> 3;
      if (!pend_state.exists(m)) pend_state[m] = 0;
      if (!pend_consumed.exists(m)) pend_consumed[m] = 0;
      if (!map_cur.exists(m)) map_cur[m] = 0;
      if (!cur_inflight.exists(m)) cur_inflight[m] = 0;
      if (!win_open.exists(m)) win_open[m] = 0;
      if (!win_double.exists(m)) win_double[m] = 0;
      if ((addr & 4) == 0) begin
        cur_inflight[m]++;
        return;
      end
      if (win_open[m] != 0) begin
        win_double[m] = 1;
        win_open[m]++;
        return;
      end
      win_open[m] = 1;
      win_double[m] = 0;
      win_members[m] = 0;
      win_armed[m] = 0;
      win_armed_taken[m] = 0;
      if (modem_known(m)) begin
        if (pend_state[m] == 2) bench_error($sformatf("modem %0d written while its last change may be being taken", m));
        win_armed[m] = (pend_state[m] == 1);
        win_old_chan[m] = pend_chan[m];
        win_old_prof[m] = pend_prof[m];
        pend_state[m] = 0;
        wc = int'(data & 7);
        wp = int'((data >> 4) & 15);
        if (wc < channels && wp != cur_profile(m, wc)) begin
          if (epoch_active(m * 8 + wc)) begin
            if (!epoch_certain(epochs[m * 8 + wc]))
              bench_error($sformatf("change for modem %0d channel %0d written while its slot may be releasing", m, wc));
          end else begin
            pend_state[m] = 2;
            pend_chan[m] = wc;
            pend_prof[m] = wp;
          end
        end
      end
    end else if (addr >= A_SCHED && addr < A_SCHED + 4 * 128) begin
      sched_window[((addr - A_SCHED) >> 2) / 16]++;
    end else if (addr == A_CTRL && (data & 1) == 0) begin
      enable_low = 1;
      for (int c = 0; c < channels; c++) for (int i = 0; i < syms[c].size(); i++) syms[c][i].paused = 1;
    end
  endfunction

  function void ahb_end(longint t, int addr, bit write, int unsigned data, bit err);
    int m;
    int wc;
    int wp;
    now = t;
    if (!write) return;
    if (addr >= A_MAP) begin
      m = (addr - A_MAP) >> 3;
      if ((addr & 4) == 0) cur_inflight[m]--;
      else win_open[m]--;
      if (err) begin
        if (pend_state[m] == 2) pend_state[m] = 0;
        forget_modem(m);
        return;
      end
      if ((addr & 4) == 0) begin
        // a pending profile equal to the old current one follows the write, so it still means no change
        if (pend_written.exists(m) && pend_written[m]) begin
          wc = int'(map_pend_word[m] & 7);
          if (((map_pend_word[m] >> 4) & 15) == cur_profile(m, wc))
            map_pend_word[m] = (map_pend_word[m] & 32'hFFFF_FF0F) | (((data >> (4 * wc)) & 15) << 4);
        end
        map_cur[m] = data;
        cur_written[m] = 1;
        if (pend_written.exists(m) && pend_written[m] && !pend_consumed[m]) begin
          wc = int'(map_pend_word[m] & 7);
          wp = int'((map_pend_word[m] >> 4) & 15);
          if (wc < channels && wp != cur_profile(m, wc)) begin
            pend_state[m] = 1;
            pend_chan[m] = wc;
            pend_prof[m] = wp;
          end else begin
            pend_state[m] = 0;
          end
        end
      end else begin
        map_pend_word[m] = data & 'hF7;
        pend_written[m] = 1;
        pend_consumed[m] = 0;
        wc = int'(data & 7);
        wp = int'((data >> 4) & 15);
        if (pend_state[m] == 2) begin
          if (!win_members[m]) pend_state[m] = 1;
        end else if (wc < channels && cur_written.exists(m) && cur_written[m] && wp != cur_profile(m, wc)) begin
          pend_state[m] = 1;
          pend_chan[m] = wc;
          pend_prof[m] = wp;
        end else begin
          pend_state[m] = 0;
        end
      end
      return;
    end
    if (addr >= A_SCHED && addr < A_SCHED + 4 * 128) begin
      if (sched_window[((addr - A_SCHED) >> 2) / 16] > 0) sched_window[((addr - A_SCHED) >> 2) / 16]--;
      sched_busy_until[((addr - A_SCHED) >> 2) / 16] = t + WEIGHT_SETTLE;
    end
    if (err) return;
    case (addr)
      A_CTRL: begin
        ctrl_reg = data & 1;
        if ((data & 1) != 0 && enable_low) begin
          enable_low = 0;
          enable_settle = t + SETTLE;
        end
      end
      A_CW_BYTES: cw_bytes_reg = data & 'hFFF;
      A_OVERHEAD: overhead_reg = data & 'hFFF;
      default: begin
        if (addr >= A_SCHED && addr < A_SCHED + 4 * 128 && (addr & 3) == 0)
          sched_reg[(addr - A_SCHED) >> 2] = data & 32'h0FFF_00FF;
      end
    endcase
  endfunction

  // Sets a register to what was read after a write of unknown outcome.
  // A weight that landed at an unknown edge leaves the channel's credits unknown.
  function void adopt(int addr, int unsigned data);
    if (addr >= A_SCHED && addr < A_SCHED + 4 * 128) wrr_known[((addr - A_SCHED) >> 2) / 16] = 0;
    ahb_end(now, addr, 1, data, 0);
  endfunction

  // Expected read data. Returns 0 when the value cannot be known.
  // Counters are only exact while nothing is in flight (quiet).
  function bit read_expect(int addr, bit quiet, output int unsigned value, output int unsigned mask);
    int m;
    value = 0;
    mask = 32'hFFFF_FFFF;
    if (addr >= A_MAP) begin
      m = (addr - A_MAP) >> 3;
      if (!modem_known(m) || (win_open.exists(m) && win_open[m]) || cur_inflight[m] != 0 || pend_state[m] == 2 || unresolved > 0) return 0;
      if ((addr & 4) == 0) begin
        value = map_cur[m];
        return 1;
      end
      if (pend_state[m] == 1) begin
        value = (pend_prof[m] << 4) | pend_chan[m];
        return 1;
      end
      if (pend_consumed[m]) return 0;
      value = map_pend_word[m];
      return 1;
    end
    case (addr)
      A_CTRL: value = ctrl_reg;
      A_STATUS: begin
        value = restart_seen ? 1 : 0;
        mask = restart_seen ? 32'hFFE0_FFFF : 32'hFFE0_FFFE;
      end
      A_CW_BYTES: value = cw_bytes_reg;
      A_OVERHEAD: value = overhead_reg;
      A_DROPS: begin
        if (!quiet) return 0;
        value = (drops > 65535) ? 65535 : drops;
      end
      A_CAP_DROPS: begin
        if (!quiet) return 0;
        value = (cap_drops > 65535) ? 65535 : cap_drops;
      end
      A_ENQUEUES: begin
        if (!quiet) return 0;
        value = enqueues;
      end
      A_SEGMENTS: begin
        if (!quiet) return 0;
        value = segments;
      end
      default: begin
        // rows of channels beyond CHANNELS are not specified
        if (addr >= A_SCHED + 64 * channels && addr < A_SCHED + 4 * 128) return 0;
        if (addr >= A_SCHED && addr < A_SCHED + 4 * 128) value = sched_reg[(addr - A_SCHED) >> 2];
        else value = 0;
      end
    endcase
    return 1;
  endfunction

  // A modem's MAP_PEND word after its change was taken must mean no change.
  function bit pend_cleared_ok(int m, int unsigned word);
    int wc;
    wc = int'(word & 7);
    if ((word & 32'hFFFF_FF08) != 0) return 0;
    if (wc >= channels) return 1;
    return ((word >> 4) & 15) == cur_profile(m, wc);
  endfunction

  // STATE QUERIES FOR THE BENCH
  function int open_symbols(int c);
    return caps_taken[c] - ncp_sym[c];
  endfunction

  function int channel_work(int c);
    return chan_incomplete[c];
  endfunction

  function bit quiet();
    if (incomplete != 0) return 0;
    for (int c = 0; c < channels; c++) if (open_symbols(c) != 0) return 0;
    return credits_returned == descs_taken;
  endfunction

  // With nothing left in flight every slot has released.
  function void settle();
    if (incomplete == 0 && unresolved == 0) begin
      all_slots_released();
      active_keys.delete();
    end
  endfunction

  // END OF RUN
  function void finish(longint t);
    int shown;
    now = t;
    for (int c = 0; c < channels; c++) begin
      for (int i = 0; i < syms[c].size(); i++) begin
        if (!syms[c][i].end_seen) fail($sformatf("channel %0d symbol %0d never ended", c, syms[c][i].number));
        syms[c][i].seg_done = 1;
      end
      try_finalize(c);
      if (cw_open[c]) fail($sformatf("channel %0d: codeword still open", c));
      if (so_sym[c].size() != 0) fail($sformatf("channel %0d: %0d opened codewords have no NCP entry", c, so_sym[c].size()));
      if (no_sym[c].size() != 0) fail($sformatf("channel %0d: %0d NCP entries have no codeword", c, no_sym[c].size()));
    end
    shown = 0;
    foreach (pkts[i]) begin
      if (!pkts[i].complete && shown < 4) begin
        fail($sformatf("packet %08h (modem %0d channel %0d, %0d bytes, taken on edge %0d) sent %0d bytes",
                       pkts[i].handle, pkts[i].modem, pkts[i].chan, pkts[i].len, pkts[i].sent, pkts[i].done));
        shown++;
      end
    end
    if (restart_seen && credits_returned != descs_taken)
      fail($sformatf("%0d credits returned for %0d descriptors", credits_returned, descs_taken));
  endfunction

endclass
