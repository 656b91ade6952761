// Symbol filler: remaining capacity per channel, the one-cycle pick and NCP entries.
module dps_filler #(
  parameter int CHANNELS = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // CONFIGURATION AND STATUS
  input  logic               cfg_enable,
  input  logic [11:0]        cfg_cw_overhead,
  input  logic [127:0][7:0]  cfg_weight,
  input  logic               init_done,

  // CAPACITY REQUESTS AND NCP ENTRIES
  input  logic               cap_valid,
  output logic               cap_ready,
  input  logic [31:0]        cap_data,
  output logic               ncp_valid,
  input  logic               ncp_ready,
  output logic [63:0]        ncp_data,

  // COSTS AND STATUS FROM THE CUTTER
  input  logic               next_cost_valid,
  input  logic [6:0]         next_cost_queue,
  input  logic [20:0]        next_cost_value,
  input  logic               next_cost_close,
  input  logic               load_cost_valid,
  input  logic [6:0]         load_cost_queue,
  input  logic [20:0]        load_cost_value,
  input  logic               load_cost_close,
  input  logic               next_soon_valid,
  input  logic [6:0]         next_soon_queue,
  input  logic               load_soon_valid,
  input  logic [6:0]         load_soon_queue,
  input  logic               load_soon_first,
  input  logic [7:0]         chan_pending,
  input  logic [127:0]       backlog,
  input  logic               cut_ready,
  input  logic               size_valid,
  input  logic               size_zero,

  // PICKS TO THE CUTTER
  output logic               pick_valid,
  output logic [6:0]         pick_queue,
  output logic [1:0]         pick_kind,
  output logic               pick_open,
  output logic               pick_close,
  output logic [19:0]        pick_avail,
  output logic [15:0]        pick_symbol,
  output logic               spec_valid,
  output logic [6:0]         spec_queue,
  output logic [127:0]       hot,
  output logic [127:0]       opener,

  // COUNTERS
  output logic               cnt_cap_drop
);

  localparam int QUEUES = CHANNELS * 16;
  localparam int QUEUE_CODES = 128;  // every value of a queue number
  localparam int CHANNEL_CODES = 8;
  localparam int NCP_DEPTH = 6;
  localparam logic [7:0] CHAN_MASK = 8'((9'h1 << CHANNELS) - 9'h1);
  localparam int NCP_BITS = 45;

  localparam logic [1:0] KIND_WHOLE = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_SHORT = 2'd2;

  // PRIORITY FUNCTIONS
  function automatic logic [15:0] first_set(input logic [15:0] bits);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = bits[i] & ~(|(bits & ((16'h1 << i) - 16'h1)));
    end
    return result;
  endfunction

  function automatic logic [15:0] rotate_first(input logic [15:0] bits, input logic [15:0] upper);
    logic [15:0] high;
    high = bits & upper;
    if (|high) begin
      return first_set(high);
    end
    return first_set(bits);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] at_or_above(input logic [3:0] index);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = 5'(i) >= {1'b0, index};
    end
    return result;
  endfunction

  // Bits above the one that is set; all zero for bit 15, which selects the same profile as all ones.
  function automatic logic [15:0] above(input logic [15:0] onehot);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = |(onehot & ((16'h1 << i) - 16'h1));
    end
    return result;
  endfunction

  // The entry that an index past the last one reads: the highest bits that exceed the last index are cleared,
  // as a read multiplexer would do at no cost.
  function automatic int fold(input int index, input int count);
    int folded;
    folded = index;
    for (int b = 6; b >= 0; b--) begin
      if (folded >= count && ((folded >> b) & 1) == 1 && (((count - 1) >> b) & 1) == 0) begin
        folded = folded - (1 << b);
      end
    end
    return folded;
  endfunction

  function automatic logic [7:0] first_set8(input logic [7:0] bits);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = bits[i] & ~(|(bits & ((8'h1 << i) - 8'h1)));
    end
    return result;
  endfunction

  function automatic logic [QUEUES-1:0] queue_hit(input logic valid, input logic [6:0] queue);
    logic [QUEUES-1:0] result;
    for (int q = 0; q < QUEUES; q++) begin
      result[q] = valid & (queue == 7'(q));
    end
    return result;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // CHANNEL STATE
  // Sized for every channel and queue number, so that no read by a signal index passes the end. Entries past the
  // last channel or queue copy a built one (see fold).
  logic [CHANNEL_CODES-1:0] ch_open;  // symbol open, until its end entry is queued
  logic [CHANNEL_CODES-1:0] ch_ending; // symbol closed by a sized pick, end entry not yet queued
  logic [CHANNEL_CODES-1:0] ch_cwo;   // a codeword is open
  logic [3:0]        ch_cwp [CHANNEL_CODES]; // profile of the open codeword
  logic [19:0]       ch_rem [CHANNEL_CODES];
  logic [19:0]       ch_cap [CHANNEL_CODES];
  logic [15:0]       ch_symbol [CHANNEL_CODES];
  logic [19:0]       ch_start [CHANNEL_CODES]; // capacity used before the open codeword
  logic [CHANNELS-1:0][19:0] start_kept;
  logic [CHANNEL_CODES-1:0] ch_credit_ok; // credits written since reset
  logic [15:0]       ch_upper [CHANNEL_CODES]; // profiles at or after the pointer

  // QUEUE CONTEXT
  logic [20:0]       q_cost [QUEUE_CODES];
  logic [QUEUE_CODES-1:0] q_close;
  logic [QUEUE_CODES-1:0] q_elig;
  logic [7:0]        q_credit [QUEUE_CODES];
  logic [7:0]        weight [QUEUE_CODES];

  // LOOP INPUT REGISTERS
  logic              l_valid;
  logic [2:0]        l_chan;
  logic              l_live;
  logic [20:0]       l_cost [16];
  logic [15:0]       l_close;
  logic [15:0]       l_elig;
  logic [15:0]       l_held;     // queue holds a packet
  logic              l_same;     // channel kept from the cycle before
  logic              l_waits;    // channel's wish saw a queue holding a packet with credit
  logic [7:0]        l_credit [16];
  logic [19:0]       l_rem;
  logic [15:0]       l_upper;
  logic              l_cwo;
  logic [3:0]        l_cwp;

  // PICK REGISTER
  logic              pk_valid;
  logic [1:0]        pk_kind;
  logic [2:0]        pk_chan;
  logic [3:0]        pk_profile;
  logic              pk_open;
  logic              pk_close;
  logic [19:0]       pk_avail;
  logic [15:0]       pk_symbol;
  logic [19:0]       pk_start;      // capacity used before the pick's codeword
  logic              pk_end;
  logic              pk_gclk;
  logic              hold;

  // SIZED PICK
  logic              sz_busy;
  logic              sz_taken;
  logic [1:0]        sz_kind;
  logic [2:0]        sz_chan;
  logic [3:0]        sz_profile;
  logic [19:0]       sz_start;
  logic [19:0]       sz_cap;
  logic [15:0]       sz_symbol;

  // CAPACITY INPUT REGISTER
  logic              cap_held;
  logic [2:0]        cap_chan;
  logic [19:0]       cap_value;
  logic              cap_ready_q;
  logic              cap_drop_q;

  // NCP QUEUE
  logic [NCP_BITS-1:0] ncp_entry [NCP_DEPTH];
  logic [2:0]        ncp_count;
  logic              ncp_valid_q;

  // ROUND ROBIN
  logic [2:0]        rr_ptr;

  // COST WRITES
  logic [QUEUES-1:0] hit_next;
  logic [QUEUES-1:0] hit_load;
  logic [QUEUES-1:0] cost_write;

  assign hit_next = queue_hit(next_cost_valid, next_cost_queue);
  assign hit_load = queue_hit(load_cost_valid, load_cost_queue);
  assign cost_write = hit_next | hit_load;

  for (genvar q = 0; q < QUEUES; q++) begin : g_weight
    assign weight[q] = cfg_weight[q];
  end

  for (genvar q = QUEUES; q < QUEUE_CODES; q++) begin : g_weight_fold
    assign weight[q] = weight[fold(q, QUEUES)];
  end

  // LOOP
  logic [15:0]       fit;
  logic [19:0]       rem_left [16];
  logic [15:0]       credit_live;
  logic              credit_any;
  logic [15:0]       cand;
  logic [15:0]       cand_fit;
  logic [15:0]       win_fit;
  logic [15:0]       win_any;
  logic [15:0]       cw_onehot;
  logic              r1_elig;
  logic              r1_fit;
  logic              ovh_ok;
  logic              go;
  logic              do_cont;
  logic              do_fill;
  logic              do_open;
  logic              do_short;
  logic              do_end;
  logic              picked;
  logic              credit_event;
  logic [15:0]       sel_rem;
  logic [15:0]       win;
  logic [3:0]        win_index;
  logic [19:0]       rem_next;
  logic              close_win;
  logic [7:0]        weight_now [16];
  logic [7:0]        credit_next [16];
  logic [15:0]       credit_write;
  logic              ncp_room;
  logic              loop_pending;
  logic [19:0]       used;

  assign ncp_room = ncp_count <= 3'(NCP_DEPTH - 4);
  assign go = l_valid & l_live & cfg_enable & cut_ready & ncp_room & ~hold;

  // Rule 4 reads the channel's pending flag in the decision cycle and not from a loop register, because the
  // flag shows a descriptor in E0 from the edge that takes it.
  assign loop_pending = chan_pending[l_chan];

  for (genvar p = 0; p < 16; p++) begin : g_unit
    logic [21:0] diff;
    assign diff = {2'h0, l_rem} - {1'b0, l_cost[p]};
    assign fit[p] = ~diff[21];
    assign rem_left[p] = diff[19:0];
    assign credit_live[p] = |l_credit[p];
    assign weight_now[p] = weight[{l_chan, 4'(p)}];
  end

  // A queue that holds a packet keeps its credit while it waits for its next cost, so the reload waits for it too.
  // The channel choice passes over a channel in that state, so its turn goes to another channel. A channel new to
  // the loop takes that state from its wish, because a packet that arrived since would mask the queue it was chosen
  // for.
  assign credit_any = l_same ? |(l_held & credit_live) : (l_waits | (|(l_elig & credit_live)));
  assign cand = l_elig & (credit_any ? credit_live : 16'hffff);
  assign cand_fit = cand & fit;
  assign win_fit = rotate_first(cand_fit, l_upper);
  assign win_any = rotate_first(cand, l_upper);
  assign cw_onehot = 16'h1 << l_cwp;
  assign r1_elig = |(l_elig & cw_onehot);
  assign r1_fit = |(fit & cw_onehot);
  assign ovh_ok = l_rem >= {8'h0, cfg_cw_overhead};
  assign used = ch_cap[l_chan] - l_rem;

  // Rules 1 to 5, first that applies; a sized pick waits while another is being sized.
  assign do_cont = go & l_cwo & r1_elig & r1_fit;
  assign do_fill = go & l_cwo & r1_elig & ~r1_fit & ~sz_busy;
  assign do_open = go & ~l_cwo & (|cand_fit);
  assign do_short = go & ~l_cwo & ~(|cand_fit) & (|cand) & ovh_ok & ~sz_busy;
  assign do_end = go & ~l_cwo & ~(|cand_fit) & (~ovh_ok | (~(|cand) & ~loop_pending));
  assign picked = do_cont | do_fill | do_open | do_short;
  assign credit_event = do_open | do_short;

  assign sel_rem = l_cwo ? cw_onehot : win_fit;
  assign win = l_cwo ? cw_onehot : ((|cand_fit) ? win_fit : win_any);
  assign win_index = encode(win);
  assign close_win = |(l_close & win);

  always_comb begin
    rem_next = '0;
    for (int p = 0; p < 16; p++) begin
      rem_next = rem_next | (sel_rem[p] ? rem_left[p] : 20'h0);
    end
  end

  // The bits that a decrement flips are formed before the winner is known, which keeps the borrow off the loop.
  for (genvar p = 0; p < 16; p++) begin : g_credit
    logic [7:0] base;
    logic [7:0] flip;
    assign base = credit_any ? l_credit[p] : weight_now[p];
    assign flip = base ^ (base - 8'h1);
    assign credit_next[p] = base ^ (flip & {8{win[p]}});
    assign credit_write[p] = credit_event & (~credit_any | win[p]);
  end

  // SPECULATIVE HEAD TABLE READ
  assign spec_valid = go & (l_cwo ? r1_elig : (|cand));
  assign spec_queue = {l_chan, l_cwo ? l_cwp : encode(win_any)};

  // CHANNEL CHOICE
  // The wish of each channel to be served is registered a cycle ahead, from the costs that arrive in
  // this cycle and those that the cutter announces for the next, so a pick of this cycle is not yet seen.
  // Without an open codeword a channel wishes only for a turn that can pick, or end its symbol: while a queue of it
  // that holds a packet has credit, only its eligible queues with credit count, so a turn that the reload rule
  // would skip goes to another channel. The wish of the channel in the loop is formed as after its pick, because
  // its state and eligibility do not yet show it. Nor does that channel keep the loop for the next cycle when the
  // pick may leave its codeword open, since the codeword's queue is then not eligible.
  // A channel staged ahead of the round robin is left out of the next choice when its turn goes ahead,
  // because its only packet may have just been picked and a second turn would be skipped. When no queue but the
  // one picked is eligible or about to be, it is left out of the choice after that as well. That wish is a cycle
  // old too and still shows the queue just picked, and since the pointer has not moved past the channel, a
  // wrapping round robin stages it. The test reads the same eligibility as the wish and not the loop's, which
  // misses a cost written in the loop cycle.
  logic [7:0]        want;
  logic [7:0]        waits_want;
  logic [CHANNELS-1:0] want_r;
  logic [7:0]        want_next;
  logic [7:0]        rr_upper;
  logic [7:0]        rr_pick;
  logic [7:0]        choose;
  logic              next_valid;
  logic [2:0]        next_chan;
  logic              same;
  logic [7:0]        urgent;
  logic [CHANNELS-1:0] urgent_r;
  logic [7:0]        urgent_want;
  logic [QUEUES-1:0] soon;
  logic [7:0]        first_hit;
  logic [7:0]        served;
  logic [7:0]        rushed;     // channel in the loop, staged ahead of the round robin
  logic [7:0]        spent;
  logic [7:0]        spent_last; // rushed channel with one candidate whose turn went ahead in the cycle before
  logic              single;     // no queue of the channel in the loop but the one picked is ready
  logic [15:0]       chan_ready [8];
  logic [15:0]       chan_live [CHANNELS]; // queues with credit left
  logic [7:0]        waits_next;
  logic [7:0]        taking;     // channel picking in the loop
  logic [15:0]       taken;      // queue picked in the loop
  logic              stays_open; // pick of the loop may leave a codeword open
  logic [CHANNELS-1:0] waits_r;
  logic [15:0]       loop_ready;

  assign soon = queue_hit(next_soon_valid, next_soon_queue) | queue_hit(load_soon_valid, load_soon_queue) | cost_write;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_live
    for (genvar p = 0; p < 16; p++) begin : g_queue
      assign chan_live[c][p] = ch_credit_ok[c] & (|q_credit[c*16+p]);
    end
  end

  assign taken = spec_valid ? (l_cwo ? cw_onehot : win_any) : 16'h0;
  assign taking = spec_valid ? (8'h1 << l_chan) : 8'h0;

  for (genvar c = 0; c < 8; c++) begin : g_want
    assign rr_upper[c] = 4'(c) >= {1'b0, rr_ptr};
    if (c < CHANNELS) begin : g_used
      logic [15:0] ready;
      logic [15:0] ready_after;  // without the queue that the loop picks
      logic [15:0] held;
      logic [15:0] usable;
      logic [15:0] open_after;   // queue of the open codeword after the loop's pick
      logic        due;
      assign ready = q_elig[c*16 +: 16] | soon[c*16 +: 16];
      assign chan_ready[c] = ready;
      assign ready_after = taking[c] ? ((q_elig[c*16 +: 16] & ~taken) | soon[c*16 +: 16]) : ready;
      assign held = backlog[c*16 +: 16] | ready;
      assign waits_next[c] = |(held & chan_live[c]);
      assign usable = waits_next[c] ? chan_live[c] : 16'hffff;
      assign open_after = taking[c] ? (taken & ~l_close) : (ch_cwo[c] ? (16'h1 << ch_cwp[c]) : 16'h0);
      assign due = (ch_rem[c] < {8'h0, cfg_cw_overhead}) | ~chan_pending[c];
      assign want_next[c] = ch_open[c] & ~ch_ending[c]
                            & ((|open_after) ? (|(ready_after & open_after)) : ((|(ready_after & usable)) | due));
    end else begin : g_unused
      assign chan_ready[c] = 16'h0;
      assign waits_next[c] = 1'b0;
      assign want_next[c] = 1'b0;
    end
  end

  // A first packet after idle keeps its priority until its channel gets a turn that is not held.
  assign first_hit = (load_soon_valid & load_soon_first) ? (8'h1 << load_soon_queue[6:4]) : 8'h0;
  assign served = go ? (8'h1 << l_chan) : 8'h0;

  always_ff @(posedge clk) begin
    if (rst) begin
      want_r <= '0;
      waits_r <= '0;
      urgent_r <= '0;
    end else begin
      want_r <= want_next[CHANNELS-1:0];
      waits_r <= waits_next[CHANNELS-1:0];
      urgent_r <= (urgent_r | first_hit[CHANNELS-1:0]) & ~served[CHANNELS-1:0];
    end
  end

  assign loop_ready = chan_ready[l_chan];
  assign spent = (rushed & {8{go}}) | spent_last;
  assign single = l_cwo | ~(|(loop_ready & ~win));
  assign stays_open = go & (l_cwo ? ~(|(l_close & cw_onehot)) : (|(l_elig & ~l_close)));
  assign want = 8'(want_r) & ~spent & ~(stays_open ? (8'h1 << l_chan) : 8'h0);
  assign waits_want = 8'(waits_r);
  assign urgent = 8'(urgent_r) & ~spent;

  assign rr_pick = (|(want & rr_upper)) ? first_set8(want & rr_upper) : first_set8(want);
  assign urgent_want = urgent & want;
  assign choose = (|urgent_want) ? first_set8(urgent_want) : rr_pick;
  assign next_valid = |want;
  assign next_chan = encode8(choose);
  assign same = l_valid & (next_chan == l_chan);

  // STAGING INTO THE LOOP
  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid <= 1'b0;
      rr_ptr <= '0;
      rushed <= '0;
      spent_last <= '0;
    end else begin
      l_valid <= next_valid;
      rushed <= (|urgent_want) ? choose : 8'h0;
      spent_last <= rushed & {8{go & single}};
      if (next_valid & ~(|urgent_want)) begin
        rr_ptr <= next_chan + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    l_chan <= next_chan;
    l_same <= same;
    l_waits <= waits_want[next_chan];
    if (same) begin
      l_live <= l_live & ~(do_end | do_fill | do_short);
      l_rem <= (do_cont | do_open) ? rem_next : l_rem;
      l_cwo <= (do_cont | do_open) ? ~close_win : (l_cwo & ~do_fill);
      l_cwp <= do_open ? win_index : l_cwp;
      l_upper <= credit_event ? above(win) : l_upper;
    end else begin
      l_live <= ch_open[next_chan] & ~ch_ending[next_chan];
      l_rem <= ch_rem[next_chan];
      l_cwo <= ch_cwo[next_chan];
      l_cwp <= ch_cwp[next_chan];
      l_upper <= ch_upper[next_chan];
    end
  end

  // STAGED QUEUE STATE
  for (genvar p = 0; p < 16; p++) begin : g_stage
    logic [6:0] queue;
    logic       take_next;
    logic       take_load;
    assign queue = {next_chan, 4'(p)};
    assign take_next = next_cost_valid & (next_cost_queue == queue);
    assign take_load = load_cost_valid & (load_cost_queue == queue);
    always_ff @(posedge clk) begin
      if (take_next) begin
        l_cost[p] <= next_cost_value;
        l_close[p] <= next_cost_close;
      end else if (take_load) begin
        l_cost[p] <= load_cost_value;
        l_close[p] <= load_cost_close;
      end else if (!same) begin
        l_cost[p] <= q_cost[queue];
        l_close[p] <= q_close[queue];
      end
      l_held[p] <= backlog[queue] | take_next | take_load | (same ? l_elig[p] : q_elig[queue]);
      if (take_next | take_load) begin
        l_elig[p] <= 1'b1;
      end else if (same) begin
        l_elig[p] <= l_elig[p] & ~(picked & win[p]);
      end else begin
        l_elig[p] <= q_elig[queue];
      end
      if (same) begin
        l_credit[p] <= credit_write[p] ? credit_next[p] : l_credit[p];
      end else begin
        l_credit[p] <= ch_credit_ok[next_chan] ? q_credit[queue] : 8'h0;
      end
    end
  end

  // PICK REGISTER AND MISPREDICT HOLD
  always_ff @(posedge clk) begin
    if (rst) begin
      pk_valid <= 1'b0;
      pk_end <= 1'b0;
      hold <= 1'b0;
    end else begin
      pk_valid <= picked;
      pk_end <= do_end;
      hold <= do_open & (win_fit != win_any);
    end
  end

  // The fields change only with a decision. A mispredicted pick holds the loop for a cycle, so the cutter
  // reads the same fields again when it replays that pick.
  dps_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (picked | do_end),
    .test_enable (scan_en),
    .gclk        (pk_gclk)
  );

  always_ff @(posedge pk_gclk) begin
    pk_kind <= do_fill ? KIND_FILL : (do_short ? KIND_SHORT : KIND_WHOLE);
    pk_chan <= l_chan;
    pk_profile <= win_index;
    pk_open <= do_open | do_short;
    pk_close <= (do_cont | do_open) ? close_win : 1'b1;
    pk_avail <= do_fill ? l_rem : (l_rem - {8'h0, cfg_cw_overhead});
    pk_symbol <= ch_symbol[l_chan];
    pk_start <= l_cwo ? ch_start[l_chan] : used;
  end

  assign pick_valid = pk_valid;
  assign pick_queue = {pk_chan, pk_profile};
  assign pick_kind = pk_kind;
  assign pick_open = pk_open;
  assign pick_close = pk_close;
  assign pick_avail = pk_avail;
  assign pick_symbol = pk_symbol;

  // SIZED PICK TRACKING
  always_ff @(posedge clk) begin
    if (rst) begin
      sz_busy <= 1'b0;
      sz_taken <= 1'b0;
    end else begin
      sz_busy <= (sz_busy & ~size_valid) | do_fill | do_short;
      sz_taken <= (sz_taken & ~size_valid) | (pk_valid & (pk_kind != KIND_WHOLE));
    end
  end

  always_ff @(posedge clk) begin
    if (pk_valid & (pk_kind != KIND_WHOLE)) begin
      sz_kind <= pk_kind;
      sz_chan <= pk_chan;
      sz_profile <= pk_profile;
      sz_start <= pk_start;
    end
  end

  // The channel keeps its capacity and symbol number until the end entry is queued, so both are read there.
  assign sz_cap = ch_cap[sz_chan];
  assign sz_symbol = ch_symbol[sz_chan];

  logic              size_done;
  assign size_done = size_valid & sz_taken;

  // CAPACITY REQUESTS
  logic              cap_open;
  logic              cap_drop;
  logic              cap_held_next;

  assign cap_drop = cap_held & (32'(cap_chan) >= 32'(CHANNELS));
  assign cap_open = cap_held & ~cap_drop & ~ch_open[cap_chan];
  assign cap_held_next = (cap_held & ~cap_drop & ~cap_open) | (cap_valid & cap_ready_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_held <= 1'b0;
      cap_ready_q <= 1'b0;
      cap_drop_q <= 1'b0;
    end else begin
      cap_held <= cap_held_next;
      cap_ready_q <= init_done & ~cap_held_next;
      cap_drop_q <= cap_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_valid & cap_ready_q) begin
      cap_chan <= cap_data[2:0];
      cap_value <= cap_data[22:3];
    end
  end

  assign cap_ready = cap_ready_q;
  assign cnt_cap_drop = cap_drop_q;

  // CHANNEL STATE UPDATES
  logic [7:0]        loop_hit;
  logic [7:0]        end_hit;
  logic [7:0]        size_hit;
  logic [7:0]        open_hit;
  logic              loop_write;

  assign loop_write = picked | do_end;
  assign loop_hit = loop_write ? (8'h1 << l_chan) & CHAN_MASK : 8'h0;
  assign end_hit = pk_end ? (8'h1 << pk_chan) & CHAN_MASK : 8'h0;
  assign size_hit = size_done ? (8'h1 << sz_chan) & CHAN_MASK : 8'h0;
  assign open_hit = cap_open ? (8'h1 << cap_chan) & CHAN_MASK : 8'h0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    logic        gclk;
    logic        credit_ok_r;
    logic        open_r;
    logic        ending_r;
    logic        cwo_r;
    logic [3:0]  cwp_r;
    logic [3:0]  ptr_r;
    logic [19:0] rem_r;
    logic [19:0] cap_r;
    logic [19:0] start_r;  // read only while a codeword is open, so not reset
    logic [15:0] symbol_r;

    dps_clock_gate u_chan_gate (
      .clk         (clk),
      .enable      (rst | loop_hit[c] | end_hit[c] | size_hit[c] | open_hit[c]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        open_r <= 1'b0;
        ending_r <= 1'b0;
        cwo_r <= 1'b0;
        cwp_r <= '0;
        ptr_r <= '0;
        rem_r <= '0;
        cap_r <= '0;
        symbol_r <= '0;
      end else begin
        if (open_hit[c]) begin
          open_r <= 1'b1;
          rem_r <= cap_value;
          cap_r <= cap_value;
        end
        if (loop_hit[c]) begin
          open_r <= ~do_end;
          ending_r <= do_fill | do_short;
          rem_r <= (do_cont | do_open) ? rem_next : l_rem;
          cwo_r <= (do_cont | do_open) ? ~close_win : 1'b0;
        end
        if (loop_hit[c] & do_open) begin
          cwp_r <= win_index;
          start_r <= used;
        end
        if (loop_hit[c] & credit_event) begin
          ptr_r <= win_index + 4'd1;
        end
        if (size_hit[c]) begin
          open_r <= 1'b0;
          ending_r <= 1'b0;
        end
        if (end_hit[c] | size_hit[c]) begin
          symbol_r <= symbol_r + 16'd1;
        end
      end
    end

    assign ch_open[c] = open_r;
    assign ch_ending[c] = ending_r;
    assign ch_cwo[c] = cwo_r;
    assign ch_cwp[c] = cwp_r;
    assign ch_rem[c] = rem_r;
    assign ch_cap[c] = cap_r;
    assign start_kept[c] = start_r;
    assign ch_start[c] = start_kept[c];
    assign ch_symbol[c] = symbol_r;

    // Credits start unknown after reset; the first credit pick of the channel reloads all of them.
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_ok_r <= 1'b0;
      end else if (loop_hit[c] & credit_event) begin
        credit_ok_r <= 1'b1;
      end
    end

    assign ch_credit_ok[c] = credit_ok_r;
    assign ch_upper[c] = at_or_above(ptr_r);

    for (genvar p = 0; p < 16; p++) begin : g_credit_store
      logic       credit_gclk;
      logic [7:0] credit_r;

      dps_clock_gate u_credit_gate (
        .clk         (clk),
        .enable      (loop_hit[c] & credit_write[p]),
        .test_enable (scan_en),
        .gclk        (credit_gclk)
      );

      always_ff @(posedge credit_gclk) begin
        credit_r <= credit_next[p];
      end

      assign q_credit[c*16+p] = credit_r;
    end
  end

  for (genvar c = CHANNELS; c < CHANNEL_CODES; c++) begin : g_chan_fold
    assign ch_open[c] = ch_open[fold(c, CHANNELS)];
    assign ch_ending[c] = ch_ending[fold(c, CHANNELS)];
    assign ch_cwo[c] = ch_cwo[fold(c, CHANNELS)];
    assign ch_cwp[c] = ch_cwp[fold(c, CHANNELS)];
    assign ch_rem[c] = ch_rem[fold(c, CHANNELS)];
    assign ch_cap[c] = ch_cap[fold(c, CHANNELS)];
    assign ch_start[c] = start_kept[fold(c, CHANNELS)];
    assign ch_symbol[c] = ch_symbol[fold(c, CHANNELS)];
    assign ch_credit_ok[c] = ch_credit_ok[fold(c, CHANNELS)];
    assign ch_upper[c] = ch_upper[fold(c, CHANNELS)];
  end

  // QUEUES PICKED SOON
  // Each channel's open codeword and the two profiles that would open the next ones are marked hot, so
  // the cutter fetches their next packets first. The openers are found as rule 2 finds them, from the queues
  // with a packet instead of the eligible ones, which keeps the guess right while a cost is being worked out.
  // Only the first opener is flagged as one, because the second has a whole codeword to fetch in. When the
  // first opener is the last queue with credit, the second is taken from every queue with a packet, because
  // the credits are reloaded before that opening and rule 2 then goes on from the profile after the first.
  // The first later opener whose next segment leaves its codeword open is marked as well. A run of openers
  // whose codewords close on their first segment, such as queues refilled by a direct take after running dry,
  // moves the openers on every turn, and the queue after the run would otherwise become hot only two turns
  // before its opening, too late to fetch its next packet. Only a queue with a known cost counts as closing.
  logic [CHANNELS-1:0][1:0][15:0] hot_next; // first opener; later openers and open codeword
  logic [CHANNELS-1:0][1:0][15:0] hot_r;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_hot
    logic [15:0] held;
    logic [15:0] live;
    logic [15:0] mask;
    logic [15:0] after_first;         // candidates for the second opener
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] single;              // next segment opens and closes its codeword
    logic [15:0] lasting;             // first later opener whose codeword stays open
    assign live = chan_live[c];
    assign held = backlog[c*16 +: 16];
    assign mask = (|(held & live)) ? (held & live) : held;
    assign first = rotate_first(mask, ch_upper[c]);
    assign after_first = ((|(held & live & ~first)) ? (held & live) : held) & ~first;
    assign second = rotate_first(after_first, above(first));
    assign single = q_close[c*16 +: 16] & q_elig[c*16 +: 16];
    assign lasting = rotate_first(after_first & ~single, above(first));
    assign hot_next[c] = {first, second | lasting | (ch_cwo[c] ? (16'h1 << ch_cwp[c]) : 16'h0)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hot_r <= '0;
    end else begin
      hot_r <= hot_next;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_hot_out
    assign hot[c*16 +: 16] = hot_r[c][0] | hot_r[c][1];
    assign opener[c*16 +: 16] = hot_r[c][1];
  end

  if (CHANNELS < 8) begin : g_hot_pad
    assign hot[127:CHANNELS*16] = '0;
    assign opener[127:CHANNELS*16] = '0;
  end

  // QUEUE CONTEXT UPDATES
  logic [QUEUES-1:0] pick_clear;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic        gclk;
    logic [20:0] cost_r;
    logic        close_r;
    logic        elig_r;

    dps_clock_gate u_cost_gate (
      .clk         (clk),
      .enable      (cost_write[q]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (hit_next[q]) begin
        cost_r <= next_cost_value;
        close_r <= next_cost_close;
      end else begin
        cost_r <= load_cost_value;
        close_r <= load_cost_close;
      end
    end

    assign pick_clear[q] = picked & win[q % 16] & (l_chan == 3'(q / 16));

    always_ff @(posedge clk) begin
      if (rst) begin
        elig_r <= 1'b0;
      end else if (cost_write[q]) begin
        elig_r <= 1'b1;
      end else if (pick_clear[q]) begin
        elig_r <= 1'b0;
      end
    end

    assign q_cost[q] = cost_r;
    assign q_close[q] = close_r;
    assign q_elig[q] = elig_r;
  end

  for (genvar q = QUEUES; q < QUEUE_CODES; q++) begin : g_queue_fold
    assign q_cost[q] = q_cost[fold(q, QUEUES)];
    assign q_close[q] = q_close[fold(q, QUEUES)];
    assign q_elig[q] = q_elig[fold(q, QUEUES)];
    assign q_credit[q] = q_credit[fold(q, QUEUES)];
  end

  // NCP ENTRIES
  logic [NCP_BITS-1:0] push_entry [4];
  logic [1:0]        push_count;
  logic              ncp_pop;
  logic [2:0]        ncp_kept;
  logic [2:0]        ncp_count_next;
  logic [NCP_BITS-1:0] pk_record;
  logic [NCP_BITS-1:0] sz_first;
  logic [NCP_BITS-1:0] sz_second;
  logic              pk_push;
  logic              sz_codeword;
  logic [19:0]       sz_end_start;

  // Record layout: symbol, short, start, profile, end, chan.
  // A codeword's entry is queued by the pick that closes it, because only a rule 1 fill at its end tells that
  // it was shortened.
  assign pk_push = (pk_valid & pk_close & (pk_kind != KIND_SHORT)) | pk_end;
  assign pk_record = {pk_symbol, pk_kind == KIND_FILL, pk_start, pk_end ? 4'h0 : pk_profile, pk_end, pk_chan};

  // A sized pick uses the whole remainder unless a shortened open codeword gets no byte.
  assign sz_codeword = (sz_kind == KIND_SHORT) & ~size_zero;
  assign sz_end_start = (sz_kind == KIND_FILL) ? sz_cap : sz_start;
  assign sz_first = sz_codeword ? {sz_symbol, 1'b1, sz_start, sz_profile, 1'b0, sz_chan} : {sz_symbol, 1'b0, sz_end_start, 4'h0, 1'b1, sz_chan};
  assign sz_second = {sz_symbol, 1'b0, sz_cap, 4'h0, 1'b1, sz_chan};

  always_comb begin
    push_entry[0] = pk_record;
    push_entry[1] = sz_first;
    push_entry[2] = sz_second;
    push_entry[3] = sz_second;
    push_count = {1'b0, pk_push};
    if (size_done) begin
      if (!pk_push) begin
        push_entry[0] = sz_first;
        push_entry[1] = sz_second;
      end
      push_count = push_count + (sz_codeword ? 2'd2 : 2'd1);
    end
  end

  assign ncp_pop = ncp_valid_q & ncp_ready;
  assign ncp_kept = ncp_count - {2'h0, ncp_pop};
  assign ncp_count_next = ncp_kept + {1'b0, push_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      ncp_count <= '0;
      ncp_valid_q <= 1'b0;
    end else begin
      ncp_count <= ncp_count_next;
      ncp_valid_q <= ncp_count_next != 3'h0;
    end
  end

  for (genvar i = 0; i < NCP_DEPTH; i++) begin : g_ncp
    logic [2:0] slot;
    logic [NCP_BITS-1:0] above_entry;
    assign slot = 3'(i) - ncp_kept;
    if (i + 1 < NCP_DEPTH) begin : g_shift
      assign above_entry = ncp_entry[i + 1];
    end else begin : g_top
      assign above_entry = ncp_entry[i];
    end
    always_ff @(posedge clk) begin
      if (3'(i) < ncp_kept) begin
        if (ncp_pop) begin
          ncp_entry[i] <= above_entry;
        end
      end else if (slot < {1'b0, push_count}) begin
        ncp_entry[i] <= push_entry[slot[1:0]];
      end
    end
  end

  assign ncp_valid = ncp_valid_q;
  assign ncp_data = {16'h0, ncp_entry[0][44:29], 3'h0, ncp_entry[0][28:0]};

endmodule
