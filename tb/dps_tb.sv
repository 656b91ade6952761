typedef class dps_ahb_ops;
`timescale 1ns/1ps

module dps_tb;

  localparam int  CHANNELS    = 6;        // the slice's default, the only one built
  localparam int  GRACE       = 4;        // edges after rst_n falls before outputs are judged
  localparam int  TABLE_EDGES = 100;      // cap_ready stays low at least this long after a core reset
  localparam real HCLK_HALF   = 1.25;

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

  // CLOCKS AND RESETS
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn;
  real  clk_half = 0.5555;

  always #(clk_half) clk = ~clk;

  initial begin
    #0.3;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // PORTS
  logic        desc_valid;
  logic        desc_ready;
  logic [79:0] desc_data;
  logic        crd_valid;
  logic [15:0] crd_data;
  logic        seg_valid;
  logic        seg_ready;
  logic [95:0] seg_data;
  logic        cap_valid;
  logic        cap_ready;
  logic [31:0] cap_data;
  logic        ncp_valid;
  logic        ncp_ready;
  logic [63:0] ncp_data;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

  dps_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .crd_valid  (crd_valid),
    .crd_data   (crd_data),
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .cap_valid  (cap_valid),
    .cap_ready  (cap_ready),
    .cap_data   (cap_data),
    .ncp_valid  (ncp_valid),
    .ncp_ready  (ncp_ready),
    .ncp_data   (ncp_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  dps_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  dps_mac u_mac (
    .clk        (clk),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .crd_valid  (crd_valid),
    .crd_data   (crd_data)
  );

  dps_framer u_framer (
    .clk       (clk),
    .cap_valid (cap_valid),
    .cap_ready (cap_ready),
    .cap_data  (cap_data)
  );

  dps_ready_gen u_seg_ready (
    .clk   (clk),
    .ready (seg_ready)
  );

  dps_ready_gen u_ncp_ready (
    .clk   (clk),
    .ready (ncp_ready)
  );

  // BENCH STATE
  dps_ref_model model;
  dps_ahb_ops   ops;
  string        test_name = "";
  int           seed = 1;
  longint       cycle = 0;
  longint       watchdog = 200000;       // edges from test_start
  longint       test_start = 0;
  bit           checks_on = 0;
  int           failures = 0;
  longint       rst_fall = 0;
  longint       rst_rise = 0;
  longint       desc_count = 0;
  longint       last_desc_edge = 0;
  longint       seg_count = 0;
  longint       ncp_count = 0;
  longint       cap_count = 0;
  bit           seg_wait = 0;
  bit           ncp_wait = 0;
  logic [95:0]  seg_hold = '0;
  logic [63:0]  ncp_hold = '0;
  bit           trace = 0;
  bit           lat_watch[int unsigned];
  longint       lat_taken[int unsigned];
  longint       lat_result[int unsigned];
  longint       last_cap_edge = 0;
  bit           log_on = 0;              // keep the opening picks and NCP entries below
  int           open_log[$];             // channel * 16 + profile of each codeword opened
  logic [63:0]  ncp_log[$];
  longint       ncp_log_edge[$];

  function automatic void fail(string msg);
    failures++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, msg);
    $error("%s", msg);
  endfunction

  // RATE LOADS
  // Queue (c, p) of a rate load is filled by modem 100 + p. The feed sends the
  // next descriptor to the busy queue with the least backlog, while that
  // backlog is below rate_target packets (0 sets no limit).
  localparam int RATE_CHANNELS = 5;
  localparam int RATE_64       = 0;
  localparam int RATE_MIXED    = 1;

  bit rate_feed = 0;
  bit rate_stream = 0;               // visit the busy queues in list order
  int rate_size = RATE_64;
  int rate_target = 0;
  int rate_busy[$];
  int rate_pushed[128];
  int rate_done[128];
  int rate_turn = 0;
  int rate_parked = 0;               // queues of the last channel holding packets
  int rate_parked_packets = 8;       // packets in each of them

  function automatic int rate_profile(int c, int i);
    int first[RATE_CHANNELS];
    first = '{3, 7, 0, 12, 9};
    return (first[c] + 7 * i) % 16;
  endfunction

  function automatic string busy_text(int queues);
    if (queues == 1) return "1 busy queue";
    return $sformatf("%0d busy queues", queues);
  endfunction

  function automatic string rate_size_name(int size);
    return (size == RATE_64) ? "64-byte" : "mixed";
  endfunction

  function automatic int rate_length();
    if (rate_size == RATE_64) return 64;
    return 64 + int'($urandom % (1518 - 64 + 1));
  endfunction

  always @(posedge clk) begin
    if (rate_feed && u_mac.outstanding() < 4 && rate_busy.size() > 0) begin
      int best;
      int least;
      best = -1;
      least = 0;
      if (rate_stream) best = rate_busy[rate_turn % rate_busy.size()];
      else for (int k = 0; k < rate_busy.size(); k++) begin
        int q;
        q = rate_busy[(rate_turn + k) % rate_busy.size()];
        if (best < 0 || rate_pushed[q] - rate_done[q] < least) begin
          best = q;
          least = rate_pushed[q] - rate_done[q];
        end
      end
      if (rate_target == 0 || least < rate_target) begin
        void'(u_mac.q.push(100 + best % 16, best / 16, rate_length(), 0));
        rate_pushed[best]++;
        rate_turn++;
      end
    end
  end

  function automatic void parse_names(input string text, ref string names[$]);
    int start;
    start = 0;
    names.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic void parse_list(input string text, ref int values[$]);
    int start;
    start = 0;
    values.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        values.push_back(text.substr(start, i - 1).atoi());
        start = i + 1;
      end
    end
  endfunction

  // PORT MONITOR
  // Values are sampled at the rising edge, before the edge's own updates. A
  // latency counts to the edge that drove seg_valid high, one before this one.
  function automatic void monitor_edge();
    logic [31:0] handle;
    if (!model.restart_seen) begin
      if (desc_ready) fail("desc_ready high before the restart entry");
      if (seg_valid) fail("seg_valid high before the restart entry");
      if (ncp_valid) fail("ncp_valid high before the restart entry");
      if (cap_ready && (!rst_n || cycle < rst_rise + TABLE_EDGES)) fail("cap_ready high during the core reset or the table pass");
      if (!rst_n && crd_valid) fail("crd_valid high during the core reset");
      seg_wait = 0;
      ncp_wait = 0;
    end

    if (seg_wait) begin
      if (!seg_valid) fail("seg_valid withdrawn before its transfer");
      else if (seg_data !== seg_hold) fail("seg_data changed while waiting for seg_ready");
    end
    if (ncp_wait) begin
      if (!ncp_valid) fail("ncp_valid withdrawn before its transfer");
      else if (ncp_data !== ncp_hold) fail("ncp_data changed while waiting for ncp_ready");
    end

    if (desc_valid && desc_ready) begin
      desc_count++;
      last_desc_edge = cycle;
      handle = desc_data[60:29];
      if (lat_watch.exists(handle)) lat_taken[handle] = cycle;
      model.on_desc(cycle, desc_data);
    end
    if (cap_valid && cap_ready) begin
      cap_count++;
      last_cap_edge = cycle;
      model.on_cap(cycle, cap_data);
    end
    if (seg_valid) begin
      handle = seg_data[31:0];
      if (seg_data[73] && lat_taken.exists(handle) && !lat_result.exists(handle)) lat_result[handle] = cycle - 1 - lat_taken[handle];
    end
    if (trace && seg_valid && seg_ready)
      $display("%0d seg ch%0d p%0d sym %0d h %08h off %0d len %0d f%0d l%0d o%0d c%0d s%0d", cycle, seg_data[62:60], seg_data[66:63],
               seg_data[93:78], seg_data[31:0], seg_data[45:32], seg_data[59:46], seg_data[73], seg_data[74], seg_data[75], seg_data[76], seg_data[77]);
    if (trace && ncp_valid && ncp_ready)
      $display("%0d ncp ch%0d end %0d p%0d start %0d short %0d sym %0d", cycle, ncp_data[2:0], ncp_data[3], ncp_data[7:4],
               ncp_data[27:8], ncp_data[28], ncp_data[47:32]);
    if (trace && desc_valid && desc_ready)
      $display("%0d desc m%0d ch%0d len %0d h %08h", cycle, desc_data[11:0], desc_data[14:12], desc_data[28:15], desc_data[60:29]);
    if (trace && cap_valid && cap_ready) $display("%0d cap ch%0d %0d", cycle, cap_data[2:0], cap_data[22:3]);
    if (trace && crd_valid) $display("%0d crd %04h", cycle, crd_data);
    if (log_on && seg_valid && seg_ready && seg_data[75]) open_log.push_back(int'({seg_data[62:60], seg_data[66:63]}));
    if (log_on && ncp_valid && ncp_ready) begin
      ncp_log.push_back(ncp_data);
      ncp_log_edge.push_back(cycle);
    end
    if (seg_valid && seg_ready) begin
      seg_count++;
      if (seg_data[74]) rate_done[16 * seg_data[62:60] + seg_data[66:63]]++;
      model.on_seg(cycle, seg_data);
    end
    if (ncp_valid && ncp_ready) begin
      ncp_count++;
      model.on_ncp(cycle, ncp_data);
    end
    if (crd_valid) model.on_crd(cycle, crd_data);

    if (seg_valid && !seg_ready) model.seg_stall = cycle;
    seg_wait = seg_valid && !seg_ready;
    seg_hold = seg_data;
    ncp_wait = ncp_valid && !ncp_ready;
    ncp_hold = ncp_data;
  endfunction

  always @(posedge clk) begin
    if (ops != null) ops.now = cycle;
    if (ops != null && checks_on) cw_write_check();
    if (checks_on && cycle >= rst_fall + GRACE) begin
      monitor_edge();
    end else begin
      seg_wait = 0;
      ncp_wait = 0;
    end
    if (cycle - test_start == watchdog) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      $finish;
    end
    cycle++;
  end

  // The ready outputs come from registers: they may change only at a rising edge.
  realtime last_clk_edge = 0;

  always @(posedge clk) last_clk_edge = $realtime;

  always @(desc_ready or cap_ready) begin
    if (checks_on && rst_n && cycle >= rst_fall + GRACE + 1 && $realtime != last_clk_edge)
      fail("desc_ready or cap_ready changed between clock edges");
  end

  // BACKGROUND CAPACITY AND TRAFFIC
  bit feeder_on = 0;
  int feeder_min = 1000;
  int feeder_max = 20000;
  int feeder_depth = 1;
  int feeder_zero = 0;               // percent of requests with capacity 0
  int feeder_mask = 'hFF;            // channels it serves

  always @(posedge clk) begin
    if (feeder_on) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (feeder_mask[c] && model.channel_work(c) > 0 && model.open_symbols(c) + u_framer.pending(c) < feeder_depth) begin
          int capacity;
          capacity = feeder_min + int'($urandom % (feeder_max - feeder_min + 1));
          if (int'($urandom % 100) < feeder_zero) capacity = 0;
          u_framer.q.push(c, capacity, $urandom % 4);
        end
      end
    end
  end

  bit traffic_on = 0;
  int traffic_modem[$];
  int traffic_chan[$];
  int traffic_min = 40;
  int traffic_max = 1500;
  int traffic_gap = 1;
  int traffic_drop = 0;              // percent of discarded descriptors

  always @(posedge clk) begin
    if (traffic_on && u_mac.outstanding() < 6 && traffic_modem.size() > 0) begin
      int i;
      int len;
      i = int'($urandom % traffic_modem.size());
      len = traffic_min + int'($urandom % (traffic_max - traffic_min + 1));
      if (int'($urandom % 100) < traffic_drop) len = 0;
      void'(u_mac.q.push(traffic_modem[i], traffic_chan[i], len, $urandom % (traffic_gap + 1)));
    end
  end

  // TASKS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_restart();
    longint start;
    start = cycle;
    while (!model.restart_seen) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail("no restart entry after the core reset");
        return;
      end
    end
    // the fabric learns through a synchronizer that the tables are written
    wait_cycles(20);
  endtask

  task automatic wait_sent(input int limit);
    longint start;
    start = cycle;
    while (u_mac.outstanding() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d descriptors still waiting at the port", u_mac.outstanding()));
        return;
      end
    end
  endtask

  function automatic bit bench_quiet();
    return model.quiet() && u_mac.outstanding() == 0 && u_framer.outstanding() == 0;
  endfunction

  function automatic int unsigned send(input int m, input int c, input int len, input int gap);
    return u_mac.q.push(m, c, len, gap);
  endfunction

  function automatic void capacity(input int c, input int units, input int gap);
    u_framer.q.push(c, units, gap);
  endfunction

  // Gives capacity to every channel with work until all is delivered.
  bit     drain_req = 0;
  int     drain_limit = 0;
  int     drain_units = 0;
  int     drain_settle = 0;
  longint drain_start = 0;

  function automatic void drain_step();
    string state;
    if (drain_settle > 0) begin
      drain_settle--;
      if (drain_settle == 0) begin
        model.settle();
        drain_req = 0;
      end
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.channel_work(c) > 0 && model.open_symbols(c) == 0 && u_framer.pending(c) == 0)
        capacity(c, drain_units, 0);
    end
    if (bench_quiet()) begin
      drain_settle = 30;
    end else if (cycle - drain_start > drain_limit) begin
      state = "";
      for (int c = 0; c < CHANNELS; c++)
        state = {state, $sformatf(" ch%0d:work %0d open %0d", c, model.channel_work(c), model.open_symbols(c))};
      fail($sformatf("drain not finished after %0d edges: %0d packets, credits %0d of %0d, waiting%s",
                     drain_limit, model.incomplete, model.credits_returned, model.descs_taken, state));
      drain_req = 0;
    end
  endfunction

  always @(posedge clk) if (drain_req) drain_step();

  task automatic drain(input int limit, input int units);
    feeder_on = 0;
    traffic_on = 0;
    u_seg_ready.set(0, 100);
    u_ncp_ready.set(0, 100);
    drain_limit = limit;
    drain_units = units;
    drain_start = cycle;
    drain_settle = 0;
    drain_req = 1;
    while (drain_req) @(posedge clk);
  endtask

  // One rate load on five channels: a backlog of at least eight packets a
  // busy queue with no capacity, then capacity and one descriptor offered per
  // cycle. In the measured window every busy queue must hold a packet and
  // every busy channel an open symbol. The load then drains, or with +reset
  // a core reset ends it.
  task automatic rate_load(input int queues, input int size, input int window, input bit reset_after,
                           output real decisions, output real enqueues);
    longint c0;
    longint s0;
    longint d0;
    longint base;
    int     fill;
    int     starved;
    ops.reg_write(A_CW_BYTES, 256);
    for (int p = 0; p < 16; p++) ops.map_modem(100 + p, all_profiles(p));
    ahb_sync();
    rate_busy.delete();
    for (int c = 0; c < RATE_CHANNELS; c++)
      for (int i = 0; i < queues; i++) rate_busy.push_back(16 * c + rate_profile(c, i));
    foreach (rate_pushed[q]) begin
      rate_pushed[q] = 0;
      rate_done[q] = 0;
    end
    fill = 400 / (RATE_CHANNELS * queues);
    if (fill < 8) fill = 8;

    // backlog, and packets parked on the last channel, which gets no capacity
    rate_size = size;
    rate_target = fill;
    rate_feed = 1;
    foreach (rate_busy[i]) while (rate_pushed[rate_busy[i]] < fill) @(posedge clk);
    rate_feed = 0;
    for (int k = 0; k < rate_parked_packets * rate_parked; k++) void'(send(100 + (k % rate_parked) * 3 % 16, CHANNELS - 1, 64, 0));
    wait_sent(5000);
    rate_feed = 1;

    // capacity on the busy channels
    rate_target = 0;
    feeder_min = 1000000;
    feeder_max = 1000000;
    feeder_depth = 1;
    feeder_mask = (1 << RATE_CHANNELS) - 1;
    feeder_on = 1;
    base = seg_count;
    while (seg_count < base + 400) @(posedge clk);

    // measured window
    c0 = cycle;
    s0 = seg_count;
    d0 = desc_count;
    starved = 0;
    repeat (window) begin
      bit short_load;
      @(posedge clk);
      short_load = 0;
      foreach (rate_busy[i]) if (model.q_count[rate_busy[i]] == 0) short_load = 1;
      for (int c = 0; c < RATE_CHANNELS; c++) if (model.open_symbols(c) == 0) short_load = 1;
      if (short_load) starved++;
    end
    decisions = real'(seg_count - s0) / real'(cycle - c0);
    enqueues = real'(desc_count - d0) / real'(cycle - c0);
    $display("rate: %s on each of five channels, %s packets, %0d parked: %0.4f decisions and %0.4f enqueues per edge over %0d edges",
             busy_text(queues), rate_size_name(size), rate_parked, decisions, enqueues, cycle - c0);
    if (starved > 0)
      fail($sformatf("rate: on %0d of %0d edges a busy queue held no packet or a busy channel had no open symbol",
                     starved, cycle - c0));
    rate_feed = 0;
    if (reset_after) begin
      u_mac.q.flush();
      feeder_on = 0;
      u_framer.q.flush();
      core_reset_pulse(4);
      wait_restart();
    end else begin
      drain(100000, 1000000);
    end
    feeder_mask = 'hFF;
  endtask

  // A stream load on five channels: no backlog ahead, one descriptor offered
  // per cycle to busy queue k mod 5N in turn (channel k mod 5, profile k/5 mod
  // N), and a symbol opened on every channel with work. The rate counts only
  // over a window in which at least five channels have an open symbol and a
  // packet not yet sent on every edge. Edges on which every busy queue holds
  // a packet are counted and shown, but not required.
  task automatic rate_stream_load(input int queues, input int size, input int window, input bit reset_after,
                                  output real decisions, output real enqueues, output int short_edges);
    longint c0;
    longint s0;
    longint d0;
    int     full_edges;
    int     queued_edges;
    ops.reg_write(A_CW_BYTES, 256);
    for (int p = 0; p < 16; p++) ops.map_modem(100 + p, all_profiles(p));
    ahb_sync();
    rate_busy.delete();
    for (int k = 0; k < RATE_CHANNELS * queues; k++) rate_busy.push_back(16 * (k % RATE_CHANNELS) + k / RATE_CHANNELS);
    foreach (rate_pushed[q]) begin
      rate_pushed[q] = 0;
      rate_done[q] = 0;
    end

    // stream and capacity start together
    rate_size = size;
    rate_target = 0;
    rate_turn = 0;
    rate_stream = 1;
    feeder_min = 1000000;
    feeder_max = 1000000;
    feeder_depth = 1;
    feeder_mask = (1 << RATE_CHANNELS) - 1;
    feeder_on = 1;
    rate_feed = 1;
    wait_cycles(200);

    // measured window
    c0 = cycle;
    s0 = seg_count;
    d0 = desc_count;
    short_edges = 0;
    full_edges = 0;
    queued_edges = 0;
    repeat (window) begin
      int  ready_channels;
      int  queued_channels;
      bit  all_held;
      @(posedge clk);
      ready_channels = 0;
      queued_channels = 0;
      for (int c = 0; c < RATE_CHANNELS; c++) begin
        bit queued;
        queued = 0;
        for (int p = 0; p < 16; p++) if (model.q_count[16 * c + p] > 0) queued = 1;
        if (model.open_symbols(c) > 0 && model.channel_work(c) > 0) ready_channels++;
        if (model.open_symbols(c) > 0 && queued) queued_channels++;
      end
      all_held = ready_channels == RATE_CHANNELS;
      foreach (rate_busy[i]) if (model.q_count[rate_busy[i]] == 0) all_held = 0;
      if (ready_channels < RATE_CHANNELS) short_edges++;
      if (queued_channels == RATE_CHANNELS) queued_edges++;
      if (all_held) full_edges++;
    end
    decisions = real'(seg_count - s0) / real'(cycle - c0);
    enqueues = real'(desc_count - d0) / real'(cycle - c0);
    $display("rate: stream over %s on each of five channels, %s packets: %0.4f decisions and %0.4f enqueues per edge over %0d edges",
             busy_text(queues), rate_size_name(size), decisions, enqueues, cycle - c0);
    $display("rate: five channels with an open symbol and a packet not yet sent on %0d of %0d edges, with a queued packet on %0d, every busy queue holding a packet on %0d",
             cycle - c0 - short_edges, cycle - c0, queued_edges, full_edges);
    rate_feed = 0;
    rate_stream = 0;
    if (reset_after) begin
      u_mac.q.flush();
      feeder_on = 0;
      u_framer.q.flush();
      core_reset_pulse(4);
      wait_restart();
    end else begin
      drain(100000, 1000000);
    end
    feeder_mask = 'hFF;
  endtask

  // AHB ACCESSES
  // Accesses are posted to ops without waiting and go out back to back. One
  // process takes their answers in order, updates the model and checks reads.
  localparam int EXPECT_OK    = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY   = 2;

  int         ahb_seen = 0;

  always @(posedge hclk) begin
    int id;
    bit bad;
    while (ops != null && ahb_seen < ops.done.size() && ops.done[ahb_seen]) begin
      id = ahb_seen;
      bad = ops.err[id] || ops.aborted[id];
      if (ops.hook[id]) model.ahb_end(cycle, ops.addr[id], ops.write[id] && ops.size[id] == 2, ops.wdata[id], bad);
      if (ops.expect_resp[id] == EXPECT_OK && bad)
        fail($sformatf("%s of %04h answered ERROR", ops.write[id] ? "write" : "read", ops.addr[id]));
      if (ops.expect_resp[id] == EXPECT_ERROR && !ops.err[id])
        fail($sformatf("%s of %04h with hsize %0d answered OKAY", ops.write[id] ? "write" : "read", ops.addr[id], ops.size[id]));
      if (ops.expect_resp[id] == EXPECT_OK && !bad && !ops.write[id] && ops.verify[id]) check_read(ops.addr[id], ops.rdata[id]);
      ahb_seen++;
    end
  end

  // CODEWORD REGISTERS IN TRAFFIC
  // CW_BYTES and CW_OVERHEAD may be written only while no descriptor is queued and no symbol is open. A write
  // lands somewhere between its posting and its answer, so every edge of that span is judged.
  int cw_scanned = 0;
  int cw_writes[$];

  function automatic int open_symbol_count();
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) count += model.open_symbols(c);
    return count;
  endfunction

  function automatic void cw_write_check();
    int    id;
    string name;
    while (cw_scanned < ops.write.size()) begin
      if (ops.write[cw_scanned] && ops.size[cw_scanned] == 2 && (ops.addr[cw_scanned] == A_CW_BYTES || ops.addr[cw_scanned] == A_OVERHEAD))
        cw_writes.push_back(cw_scanned);
      cw_scanned++;
    end
    for (int i = cw_writes.size() - 1; i >= 0; i--) begin
      id = cw_writes[i];
      if (ops.done[id]) begin
        cw_writes.delete(i);
      end else if (model.incomplete != 0 || open_symbol_count() != 0) begin
        name = (ops.addr[id] == A_CW_BYTES) ? "CW_BYTES" : "CW_OVERHEAD";
        fail($sformatf("%s written while traffic is open: %0d packets queued, %0d symbols open",
                       name, model.incomplete, open_symbol_count()));
        cw_writes.delete(i);
      end
    end
  endfunction

  task automatic ahb_sync();
    while (ahb_seen < ops.write.size()) @(posedge hclk);
  endtask

  task automatic reg_read(input int addr, output int unsigned data);
    int id;
    id = ops.post(0, addr, 2, 0, EXPECT_OK, 1, 1);
    while (ahb_seen <= id) @(posedge hclk);
    data = ops.rdata[id];
  endtask

  // Reads without the model's compare, for a test that judges the word itself
  task automatic plain_read(input int addr, output int unsigned data);
    int id;
    id = ops.post(0, addr, 2, 0, EXPECT_OK, 0, 1);
    while (ahb_seen <= id) @(posedge hclk);
    data = ops.rdata[id];
  endtask

  function automatic void check_read(input int addr, input int unsigned data);
    int unsigned expect_value;
    int unsigned mask;
    int m;
    if (model.read_expect(addr, bench_quiet(), expect_value, mask)) begin
      if (((data ^ expect_value) & mask) != 0)
        fail($sformatf("read of %04h gave %08h, expected %08h (mask %08h)", addr, data, expect_value, mask));
      return;
    end
    if (addr >= A_MAP && (addr & 4) != 0) begin
      m = (addr - A_MAP) >> 3;
      if (model.modem_known(m) && model.pend_consumed[m] && model.pend_state[m] == 0 && model.unresolved == 0
          && !model.pend_cleared_ok(m, data))
        fail($sformatf("MAP_PEND of modem %0d reads %08h after its change was taken", m, data));
    end
  endfunction

  function automatic int unsigned all_profiles(input int p);
    return {8{4'(p)}};
  endfunction

  task automatic status_busy(output int busy);
    int unsigned data;
    reg_read(A_STATUS, data);
    busy = int'((data >> 16) & 31);
  endtask

  // Waits until STATUS shows every slot free, then tells the model.
  task automatic wait_slots_free(input int limit);
    int busy;
    longint start;
    start = cycle;
    forever begin
      status_busy(busy);
      if (busy == 0) break;
      if (cycle - start > limit) begin
        fail($sformatf("%0d handoff slots still busy with nothing in flight", busy));
        return;
      end
    end
    if (model.incomplete == 0) model.all_slots_released();
  endtask

  task automatic core_reset_pulse(input int edges);
    @(negedge clk);
    rst_n = 0;
    rst_fall = cycle;
    model.core_reset(cycle);
    repeat (edges) @(negedge clk);
    rst_n = 1;
    rst_rise = cycle;
  endtask

  // TEST: SUSTAINED WORKLOAD
  // Five channels each keep all 16 queues busy (+queues= sets fewer). The
  // steady phase offers one 64-byte descriptor per cycle from a stream that
  // visits the busy queues in turn. The backlog phase
  // then fills the whole pool with no capacity, so every never-used slot is
  // spent. After it drains the freed slots sit in the free list, and the burst
  // that follows is measured on its own. Mixed packets of 64 to 1,518 bytes
  // come last (left out with +sizes=64), and a core reset ends them.
  task automatic test_workload();
    int          queues;
    string       size_list;
    bit          mixed;
    longint      c0;
    longint      d0;
    longint      c1;
    longint      s0;
    longint      s1;
    real         enq_steady;
    real         dec_steady;
    real         enq_backlog;
    real         dec_drain;
    real         enq_burst;
    real         dec_mixed;
    real         enq_mixed;
    real         enqueue_rate;
    real         decision_rate;
    longint      first_take;
    longint      last_take;
    longint      base;
    int          busy;
    watchdog = 80000;
    if (!$value$plusargs("queues=%d", queues)) queues = 16;
    if (!$value$plusargs("sizes=%s", size_list)) size_list = "both";
    mixed = size_list != "64";
    if (queues < 1 || queues > 16) fail($sformatf("workload: %0d busy queues a channel is outside 1 to 16", queues));

    // steady state, capacity once 500 descriptors are taken
    ops.reg_write(A_CW_BYTES, 256);
    for (int p = 0; p < 16; p++) ops.map_modem(100 + p, all_profiles(p));
    ahb_sync();
    rate_busy.delete();
    for (int c = 0; c < RATE_CHANNELS; c++)
      for (int i = 0; i < queues; i++) rate_busy.push_back(16 * c + rate_profile(c, i));
    busy = rate_busy.size();
    for (int k = 0; k < 3400; k++) void'(send(100 + rate_busy[k % busy] % 16, rate_busy[k % busy] / 16, 64, 0));
    while (u_mac.sent < 500) @(posedge clk);
    feeder_min = 1000000;
    feeder_max = 1000000;
    feeder_depth = 1;
    feeder_on = 1;
    while (u_mac.sent < 800) @(posedge clk);
    c0 = cycle;
    d0 = desc_count;
    s0 = seg_count;
    while (u_mac.sent < 2800) @(posedge clk);
    c1 = cycle;
    enq_steady = real'(desc_count - d0) / real'(c1 - c0);
    dec_steady = real'(seg_count - s0) / real'(c1 - c0);
    $display("workload: steady window of %0d edges with %s on each of five channels: enqueue %0.4f, decisions %0.4f",
             c1 - c0, busy_text(queues), enq_steady, dec_steady);
    wait_sent(20000);
    drain(40000, 1000000);

    // backlog over the whole pool
    base = u_mac.sent;
    for (int k = 0; k < 4400; k++) void'(send(100 + rate_busy[k % busy] % 16, rate_busy[k % busy] / 16, 64, 0));
    while (u_mac.sent < base + 1) @(posedge clk);
    first_take = last_desc_edge;
    while (u_mac.credits != 0 || u_mac.sent < base + 3900) @(posedge clk);
    wait_cycles(200);
    last_take = last_desc_edge;
    if (u_mac.credits != 0) fail("credits returned while no channel had capacity");
    enq_backlog = real'(u_mac.sent - base) / real'(last_take - first_take + 1);
    $display("workload: backlog of %0d descriptors at %0.4f per edge", u_mac.sent - base, enq_backlog);
    if (u_mac.sent - base < 3951) fail($sformatf("only %0d descriptors taken for 3951 credits", u_mac.sent - base));
    u_mac.q.flush();
    wait_cycles(20);

    // the drain of full queues
    for (int c = 0; c < RATE_CHANNELS; c++) capacity(c, 1048575, 0);
    base = seg_count;
    while (seg_count < base + 200) @(posedge clk);
    c0 = cycle;
    s0 = seg_count;
    while (seg_count < base + 3200) @(posedge clk);
    c1 = cycle;
    s1 = seg_count;
    dec_drain = real'(s1 - s0) / real'(c1 - c0);
    $display("workload: backlog drain window of %0d edges: decisions %0.4f", c1 - c0, dec_drain);
    drain(40000, 1000000);

    // burst from the free list
    base = u_mac.sent;
    for (int k = 0; k < 1200; k++) void'(send(100 + rate_busy[k % busy] % 16, rate_busy[k % busy] / 16, 64, 0));
    while (u_mac.sent < base + 1) @(posedge clk);
    first_take = last_desc_edge;
    while (u_mac.sent < base + 1200) @(posedge clk);
    last_take = last_desc_edge;
    enq_burst = 1200.0 / real'(last_take - first_take + 1);
    $display("workload: burst of 1200 after the drain at %0.4f per edge", enq_burst);
    drain(20000, 1000000);
    if (u_mac.credits != 3951) fail($sformatf("MAC holds %0d credits after the drain, expected 3951", u_mac.credits));

    // mixed sizes
    if (mixed) rate_load(queues, RATE_MIXED, 2000, 1, dec_mixed, enq_mixed);

    enqueue_rate = (enq_steady < enq_burst) ? enq_steady : enq_burst;
    decision_rate = dec_steady;
    if (dec_drain < decision_rate) decision_rate = dec_drain;
    if (mixed && dec_mixed < decision_rate) decision_rate = dec_mixed;
    $display("FIGURE enqueue_rate %0.4f", enqueue_rate);
    $display("FIGURE decision_rate %0.4f", decision_rate);
    if (enqueue_rate < 1.0) fail($sformatf("enqueue rate %0.4f below one per cycle", enqueue_rate));
    if (decision_rate < 1.0)
      fail($sformatf("decision rate %0.4f below one per cycle with %s on each of five channels", decision_rate, busy_text(queues)));
  endtask

  // TEST: FIRST SEGMENT LATENCY
  // The other channels stay saturated while single descriptors go to the idle
  // last channel. Its capacity request is taken on the same edge as the descriptor.
  task automatic test_latency();
    localparam int QUIET_LATENCY = 9;
    int unsigned quiet_handle[16 * CHANNELS];
    int unsigned handle;
    int          worst;
    int          k;
    int          idle;
    int          saturated;
    idle = CHANNELS - 1;
    saturated = CHANNELS - 1;
    watchdog = 30000;
    for (int c = 0; c < CHANNELS; c++) ops.map_modem(200 + c, all_profiles((c * 3) % 16));
    for (int p = 0; p < 16; p++) ops.map_modem(220 + p, all_profiles(p));
    ahb_sync();

    // a quiet slice first, for reference
    @(negedge clk);
    handle = u_mac.q.push_urgent(200 + idle, idle, 100, 1);
    lat_watch[handle] = 1;
    capacity(idle, 5000, 0);
    drain(3000, 5000);
    if (lat_result.exists(handle)) $display("latency: %0d edges on a quiet slice", lat_result[handle]);
    else fail("no first segment for the quiet latency descriptor");

    // every queue once on a quiet slice, a channel at a time
    lat_result.delete();
    lat_taken.delete();
    lat_watch.delete();
    for (int p = 0; p < 16; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        @(negedge clk);
        quiet_handle[c * 16 + p] = u_mac.q.push_urgent(220 + p, c, 40 + 7 * c + 3 * p, p);
        lat_watch[quiet_handle[c * 16 + p]] = 1;
        capacity(c, 5000, 0);
        wait_cycles(12);
      end
      drain(3000, 5000);
    end
    for (int q = 0; q < 16 * CHANNELS; q++) begin
      if (!lat_result.exists(quiet_handle[q]))
        fail($sformatf("latency: no first segment for queue %0d on a quiet slice", q));
      else if (lat_result[quiet_handle[q]] != QUIET_LATENCY)
        fail($sformatf("latency: queue %0d took %0d edges on a quiet slice, expected %0d", q, lat_result[quiet_handle[q]], QUIET_LATENCY));
    end

    // two queues of one channel on a quiet slice
    // One edge behind the first, the second descriptor may take longer than the quiet latency and is held to the
    // bound of 11. Two or more edges behind, it takes the quiet latency.
    for (int gap = 1; gap <= 10; gap++) begin
      int unsigned first;
      int unsigned second;
      int          chan;
      int          bound;
      chan = gap % CHANNELS;
      bound = (gap == 1) ? 11 : QUIET_LATENCY;
      lat_result.delete();
      lat_taken.delete();
      lat_watch.delete();
      @(negedge clk);
      first = u_mac.q.push_urgent(220 + gap, chan, 64, 0);
      lat_watch[first] = 1;
      capacity(chan, 5000, 0);
      repeat (gap) @(negedge clk);
      second = u_mac.q.push_urgent(220 + (gap + 5) % 16, chan, 64, 1);
      lat_watch[second] = 1;
      drain(3000, 5000);
      if (!lat_result.exists(first) || !lat_result.exists(second))
        fail($sformatf("latency: no first segment for a descriptor of the pair %0d edges apart", gap));
      else if (lat_result[first] != QUIET_LATENCY || lat_result[second] > bound)
        fail($sformatf("latency: descriptors %0d edges apart on one channel took %0d and %0d edges on a quiet slice",
                       gap, lat_result[first], lat_result[second]));
    end

    // saturate the others
    for (int n = 0; n < 40 * saturated; n++) void'(send(200 + n % saturated, n % saturated, 100, 0));
    while (u_mac.sent < 100) @(posedge clk);
    for (int c = 0; c < saturated; c++) capacity(c, 1048575, 0);
    wait_cycles(100);
    feeder_min = 1048575;
    feeder_max = 1048575;
    feeder_depth = 1;
    feeder_mask = (1 << saturated) - 1;
    feeder_on = 1;

    // single descriptors to every queue of the idle channel while the stream for the others goes on
    worst = 0;
    k = 0;
    lat_result.delete();
    lat_taken.delete();
    lat_watch.delete();
    for (int n = 0; n < 16; n++) begin
      repeat (150) begin
        @(posedge clk);
        if (u_mac.outstanding() < 24) begin
          void'(send(200 + k % saturated, k % saturated, 100, 0));
          k++;
        end
      end
      for (int c = 0; c < saturated; c++)
        if (model.channel_work(c) == 0) fail($sformatf("latency: channel %0d ran empty, the load is not saturating", c));
      @(negedge clk);
      handle = u_mac.q.push_urgent(220 + (n * 7) % 16, idle, 40 + 20 * (n % 8), n);
      lat_watch[handle] = 1;
      capacity(idle, 5000, 0);
    end
    wait_cycles(150);
    foreach (lat_watch[h]) begin
      if (!lat_result.exists(h)) begin
        fail($sformatf("latency: descriptor %08h has no first segment", h));
      end else begin
        $display("latency: descriptor %08h took %0d edges", h, lat_result[h]);
        if (lat_result[h] > worst) worst = int'(lat_result[h]);
      end
    end
    $display("FIGURE first_segment_latency %0d", worst);
    if (worst > 11) fail($sformatf("first segment latency %0d above 11", worst));
    drain(20000, 1000000);
  endtask

  // TEST: LATENCY BEHIND THE QUEUE'S ONLY PACKET
  // On a quiet slice every queue in turn gets a 64-byte descriptor, with
  // capacity for its channel on the same edge, and a second 64-byte one 1 to
  // 4 edges later, before the first has left. The codeword stays open after
  // the first packet, so the second is its next segment. At the four
  // spacings (as read on queue 77) it reaches the pool a cycle before the
  // first is picked, in the pick's cycle, a cycle after and two after, and
  // the cutter fetches it as a next packet ahead of the pick, as the pick's
  // replacement, as the replacement that the pick still owes, and as the
  // fetch of a queue with no packet. Each way it leaves 17 edges after it
  // was taken, on every queue; one edge more means that its fetch waited a
  // cycle. The bound is the slice's own figure on this path, not a limit of
  // the specification: the 11 cycles of the interface specification hold for
  // an idle channel, and this channel holds a packet. +behind_units= sets the
  // capacity that comes with the first descriptor (5,000 units by default),
  // so 70 units, which end the symbol with the first packet, must fail.
  task automatic test_latency_behind();
    localparam int BEHIND_LATENCY = 17;
    int units;
    watchdog = 40000;
    if (!$value$plusargs("behind_units=%d", units)) units = 5000;
    for (int p = 0; p < 16; p++) ops.map_modem(220 + p, all_profiles(p));
    ahb_sync();
    for (int q = 0; q < 16 * CHANNELS; q++) begin
      for (int gap = 1; gap <= 4; gap++) begin
        int unsigned first;
        int unsigned second;
        lat_result.delete();
        lat_taken.delete();
        lat_watch.delete();
        @(negedge clk);
        first = u_mac.q.push_urgent(220 + q % 16, q / 16, 64, 0);
        lat_watch[first] = 1;
        capacity(q / 16, units, 0);
        repeat (gap) @(negedge clk);
        second = u_mac.q.push_urgent(220 + q % 16, q / 16, 64, 1);
        lat_watch[second] = 1;
        drain(3000, 5000);
        if (!lat_result.exists(first) || !lat_result.exists(second))
          fail($sformatf("latency_behind: queue %0d: no first segment for a descriptor of the pair %0d edges apart", q, gap));
        else if (lat_taken[second] - lat_taken[first] != gap)
          fail($sformatf("latency_behind: queue %0d: descriptors taken %0d edges apart, sent %0d apart", q,
                         lat_taken[second] - lat_taken[first], gap));
        else if (lat_result[second] > BEHIND_LATENCY)
          fail($sformatf("latency_behind: queue %0d: a descriptor %0d edges behind the queue's only packet took %0d edges, above %0d",
                         q, gap, lat_result[second], BEHIND_LATENCY));
      end
    end
  endtask

  // TEST: A LOAD BEHIND DIRECT TAKES
  // A descriptor that reaches the pool behind its queue's only packet, when
  // that packet is picked before the fetch returns, gets its first cost as a
  // load. Here one long packet on each of channels 0 to 4 is cut into
  // 128-byte codewords, which keeps a pick in every cycle without a pool read,
  // and a stream of descriptors to empty queues of those channels makes a
  // direct take on every edge. Queue 80 gets two packets, the second behind
  // 0 to 3 descriptors of the stream, so its load waits while the stream
  // runs. Only a load that claims stage S1 from the picks keeps that wait
  // short. +seg_stall holds seg_ready low for 30 edges behind the first pair,
  // as a case that must fail.
  task automatic test_load_wait();
    localparam int LOAD_LATENCY = 27;
    localparam int STREAM = 40;
    int unsigned first_handle;
    int unsigned load_handle;
    int          busy;
    int          n;
    longint      start;
    longint      base;
    watchdog = 20000;
    ops.reg_write(A_CW_BYTES, 128);
    for (int p = 0; p < 16; p++) ops.map_modem(2700 + p, all_profiles(p));
    ahb_sync();

    // picks without pool reads
    for (int c = 0; c < 5; c++) void'(send(2700, c, 16383, 0));
    wait_sent(500);
    wait_cycles(50);
    for (int c = 0; c < 5; c++) capacity(c, 1000000, 0);
    base = seg_count;
    while (seg_count < base + 30) @(posedge clk);

    for (int k = 0; k < 4; k++) begin
      // every queue of the stream empty again
      start = cycle;
      do begin
        @(posedge clk);
        busy = model.q_count[80];
        for (int i = 0; i < STREAM; i++) busy += model.q_count[16 * (i % 5) + 1 + i / 5];
        if (cycle - start > 2000) begin
          fail("load_wait: the stream's queues did not empty");
          return;
        end
      end while (busy != 0);

      lat_result.delete();
      lat_taken.delete();
      lat_watch.delete();
      @(negedge clk);
      first_handle = send(2700, 5, 64, 0);
      if (model.open_symbols(5) == 0 && u_framer.pending(5) == 0) capacity(5, 1000000, 0);
      n = 0;
      repeat (k) begin
        void'(send(2701 + n / 5, n % 5, 64, 0));
        n++;
      end
      load_handle = send(2700, 5, 64, 0);
      while (n < STREAM) begin
        void'(send(2701 + n / 5, n % 5, 64, 0));
        n++;
      end
      lat_watch[first_handle] = 1;
      lat_watch[load_handle] = 1;
      if (k == 0 && $test$plusargs("seg_stall")) begin
        u_seg_ready.set(2, 0);
        wait_cycles(30);
        u_seg_ready.set(0, 100);
      end
      wait_sent(500);
      wait_cycles(100);

      // the conditions of the test, then the load's latency
      if (!lat_taken.exists(first_handle) || last_desc_edge - lat_taken[first_handle] != STREAM + 1)
        fail($sformatf("load_wait: the stream behind %0d descriptors was not taken on consecutive edges", k));
      for (int c = 0; c < 5; c++)
        if (model.q_count[16 * c] == 0) fail($sformatf("load_wait: the long packet of channel %0d ended before the stream did", c));
      if (!lat_result.exists(load_handle)) begin
        fail($sformatf("load_wait: no first segment for the packet behind %0d descriptors", k));
      end else begin
        $display("load_wait: second packet of queue 80 behind %0d descriptors took %0d edges", k, lat_result[load_handle]);
        if (lat_result[load_handle] > LOAD_LATENCY)
          fail($sformatf("load_wait: second packet of queue 80 behind %0d descriptors took %0d edges, above %0d",
                         k, lat_result[load_handle], LOAD_LATENCY));
      end
    end
  endtask

  // TEST: A STREAM BESIDE POOL FETCHES
  // Channel 5 holds a backlog in the pool and gets capacity for about eleven
  // packets while a stream of descriptors to empty queues of channels 0 to 4
  // is offered on every edge. The stream's direct takes free as many slots as
  // they allocate, so only the fetches for channel 5 add free slots. With at
  // most eleven of them a quiet slice never holds a descriptor for a spill,
  // and the stream must be taken on consecutive edges. The rounds leave the
  // spill set at a different count each time. +spill_units sets the capacity,
  // and a large one must fail the bound on the fetches.
  task automatic test_spill_wait();
    localparam int STREAM = 60;
    localparam int FETCHES = 11;
    int     units;
    int     refused;
    int     fetched;
    int     busy;
    longint start;
    longint credits0;
    longint taken0;
    longint first_take;
    watchdog = 60000;
    if (!$value$plusargs("spill_units=%d", units)) units = 950;
    ops.reg_write(A_CW_BYTES, 256);
    for (int p = 0; p < 16; p++) ops.map_modem(2900 + p, all_profiles(p));
    ahb_sync();

    // backlog of channel 5
    for (int k = 0; k < 16 * 7; k++) void'(send(2900 + k % 16, 5, 64, 0));
    wait_sent(2000);
    wait_cycles(100);

    for (int k = 0; k < 6; k++) begin
      @(negedge clk);
      credits0 = model.credits_returned;
      taken0 = desc_count;
      for (int n = 0; n < STREAM; n++) void'(send(2901 + n / 5, n % 5, 64, 0));
      while (desc_count == taken0) @(posedge clk);
      first_take = cycle;
      refused = 0;
      while (u_mac.outstanding() != 0) begin
        @(posedge clk);
        if (cycle == first_take + 6) capacity(5, units, 0);
        if (desc_valid && !desc_ready) refused++;
      end

      // the stream's queues and channel 5 quiet again
      for (int c = 0; c < 5; c++) capacity(c, 100000, 0);
      start = cycle;
      do begin
        @(posedge clk);
        busy = model.open_symbols(5) + u_framer.pending(5);
        for (int n = 0; n < STREAM; n++) busy += model.q_count[16 * (n % 5) + 1 + n / 5];
        if (cycle - start > 3000) begin
          fail("spill_wait: the stream's queues did not empty");
          return;
        end
      end while (busy != 0);
      wait_cycles(50);

      fetched = int'(model.credits_returned - credits0) - int'(desc_count - taken0);
      $display("spill_wait: round %0d, %0d slots fetched, %0d of %0d descriptors refused", k, fetched, refused, STREAM);
      if (fetched > FETCHES)
        fail($sformatf("spill_wait: round %0d fetched %0d packets from the pool, above %0d", k, fetched, FETCHES));
      else if (refused > 0)
        fail($sformatf("spill_wait: round %0d refused %0d descriptors with %0d slots fetched", k, refused, fetched));
    end
  endtask

  // TEST: HANDOFF ORDER
  task automatic test_handoff();
    int unsigned data;
    int          busy;
    int          old_p;
    int          new_p;
    longint      t0;
    int unsigned cur_word;
    int unsigned pend_word;
    int unsigned first_handle;
    int unsigned next_handle;
    int          taker_profile;
    longint      posted;
    int          behind;
    int          ahead;
    watchdog = 60000;
    ops.map_modem(10, all_profiles(2));
    ops.map_modem(11, all_profiles(5));
    ops.map_modem(12, all_profiles(0));
    ops.map_modem(13, all_profiles(1));
    ops.map_modem(14, all_profiles(1));
    ops.map_modem(15, all_profiles(0));
    ops.map_modem(16, all_profiles(4));
    ops.map_modem(17, all_profiles(7));
    ahb_sync();

    // R2: a long old packet is already being cut when the change is taken
    void'(send(10, 1, 9000, 0));
    void'(send(11, 1, 300, 0));
    for (int n = 0; n < 12; n++) capacity(1, 2000, 0);
    while (model.pkts.size() == 0 || !model.pkts[0].started) @(posedge clk);
    ops.change(10, 1, 5);
    ahb_sync();
    for (int n = 0; n < 4; n++) begin
      void'(send(10, 1, 100 + 50 * n, 0));
      void'(send(11, 1, 120, 0));
    end
    wait_sent(2000);
    drain(20000, 2000);

    // R3 and R6: the release races descriptors already on their way to park
    old_p = 0;
    for (int trial = 0; trial < 8; trial++) begin
      new_p = (old_p == 0) ? 3 : 0;
      void'(send(12, 2, 300, 0));
      void'(send(15, 2, 200, 0));
      wait_sent(200);
      wait_cycles(40);
      model.set_freeze(cycle, 2);
      ops.change(12, 2, new_p);
      ahb_sync();
      for (int n = 0; n < 14; n++) void'(send(12, 2, 60 + 10 * n, 0));
      capacity(2, 3000, trial);
      wait_sent(500);
      drain(6000, 3000);
      old_p = new_p;
    end

    // R4: the map write lands while the modem's descriptors stream past
    old_p = 1;
    for (int trial = 0; trial < 6; trial++) begin
      new_p = (old_p == 1) ? 4 : 1;
      for (int n = 0; n < 6; n++) capacity(3, 30000, 0);
      for (int n = 0; n < 60; n++) void'(send(13, 3, (n % 2 == 0) ? 2000 : 80, 0));
      wait_cycles(trial * 3);
      ops.change(13, 3, new_p);
      wait_sent(2000);
      ahb_sync();
      drain(20000, 30000);
      old_p = new_p;
    end

    // R6: two back-to-back descriptors at a change with the old queue held
    void'(send(14, 4, 500, 0));
    void'(send(16, 4, 500, 0));
    wait_sent(200);
    wait_cycles(40);
    model.set_freeze(cycle, 4);
    ops.change(14, 4, 9);
    ahb_sync();
    for (int n = 0; n < 3; n++) void'(send(14, 4, 100, 0));

    // a second change while the slot is open stays pending
    wait_sent(200);
    wait_cycles(20);
    ops.change(14, 4, 6);
    ahb_sync();
    void'(send(14, 4, 70, 0));
    void'(send(14, 4, 70, 0));
    wait_sent(200);
    wait_cycles(20);
    status_busy(busy);
    if (busy != 1) fail($sformatf("STATUS shows %0d busy slots, expected 1", busy));
    reg_read(A_MAP + 8 * 14 + 4, data);
    if ((data & 'hF7) != ((6 << 4) | 4)) fail($sformatf("second change not pending while its slot is open: MAP_PEND %08h", data));
    drain(20000, 5000);
    wait_slots_free(2000);
    void'(send(14, 4, 90, 0));
    wait_sent(200);
    drain(20000, 5000);
    if (model.cur_profile(14, 4) != 6) fail("second change was not taken after the slot released");
    ops.reg_check(A_MAP + 8 * 14);
    ahb_sync();

    // CTRL.enable stops picks but not queueing
    for (int n = 0; n < 20; n++) void'(send(17, 5, 400, 0));
    capacity(5, 100000, 0);
    while (seg_count == 0 || model.channel_work(5) > 17) @(posedge clk);
    ops.reg_write(A_CTRL, 0);
    ahb_sync();
    wait_cycles(40);
    t0 = seg_count;
    for (int n = 0; n < 5; n++) void'(send(17, 5, 100, 0));
    wait_cycles(200);
    if (seg_count != t0) fail($sformatf("%0d segments picked while CTRL.enable was 0", seg_count - t0));
    ops.reg_write(A_CTRL, 1);
    ahb_sync();
    drain(20000, 100000);

    // eight slots share one mark, and the old queue passes it while they splice
    ops.map_modem(29, all_profiles(4));
    for (int i = 0; i < 8; i++) ops.map_modem(30 + i, all_profiles(4));
    ahb_sync();
    void'(send(29, 0, 100, 0));
    wait_sent(200);
    wait_cycles(40);
    model.set_freeze(cycle, 0);
    for (int i = 0; i < 8; i++) ops.change(30 + i, 0, 7);
    ahb_sync();
    for (int i = 0; i < 8; i++) void'(send(30 + i, 0, 80 + 10 * i, 0));
    void'(send(29, 0, 60, 0));
    void'(send(29, 0, 70, 0));
    wait_sent(300);
    wait_cycles(30);
    status_busy(busy);
    if (busy != 8) fail($sformatf("STATUS shows %0d busy slots on one mark, expected 8", busy));
    capacity(0, 20000, 0);
    drain(5000, 20000);
    wait_slots_free(2000);

    // change back after the release, before the spliced descriptor is picked
    ops.map_modem(20, all_profiles(2));
    ahb_sync();
    void'(send(20, 0, 300, 0));
    wait_sent(200);
    wait_cycles(40);
    model.set_freeze(cycle, 0);
    ops.change(20, 0, 6);
    ahb_sync();
    void'(send(20, 0, 120, 0));
    wait_sent(200);
    // capacity for exactly the old packet, so the symbol ends behind it
    capacity(0, int'(model.cost(300, 0, 2, 1)), 0);
    t0 = cycle;
    do status_busy(busy);
    while (busy != 0 && cycle - t0 < 2000);
    if (busy != 0) fail("handoff slot still busy after its old packet was picked");
    wait_cycles(50);
    ops.change(20, 0, 2);
    ahb_sync();
    void'(send(20, 0, 140, 0));
    wait_sent(200);
    wait_cycles(20);
    status_busy(busy);
    if (busy != 1) fail($sformatf("STATUS shows %0d busy slots after the change back, expected 1", busy));
    drain(5000, 3000);
    wait_slots_free(2000);

    // A MAP_PEND write reaches the pipeline around the descriptor that takes
    // the change before it. Posted ahead, it may land first (no change at all)
    // or just behind the taker, when it must stay pending.
    ops.map_modem(22, all_profiles(3));
    ahb_sync();
    behind = 0;
    ahead = 0;
    for (int offset = -12; offset <= 1; offset++) begin
      wait_cycles(40);
      ops.change(22, 0, 11);
      ahb_sync();
      @(negedge clk);
      if (offset < 0) begin
        posted = cycle;
        ops.change(22, 0, 3);
        repeat (-offset) @(negedge clk);
        first_handle = u_mac.q.push_urgent(22, 0, 100, offset & 63);
      end else begin
        first_handle = u_mac.q.push_urgent(22, 0, 100, offset & 63);
        repeat (offset) @(negedge clk);
        posted = cycle;
        ops.change(22, 0, 3);
      end
      ahb_sync();
      wait_sent(200);
      capacity(0, 2000, 0);
      drain(3000, 2000);
      taker_profile = model.pkts[model.by_handle[first_handle]].profile;
      if (taker_profile == 3) ahead++;
      else if (posted <= model.pkts[model.by_handle[first_handle]].sent) behind++;
      reg_read(A_MAP + 8 * 22, cur_word);
      reg_read(A_MAP + 8 * 22 + 4, pend_word);
      if ((cur_word & 15) != taker_profile)
        fail($sformatf("MAP_CUR of modem 22 gives profile %0d after its descriptor went to %0d", cur_word & 15, taker_profile));
      if ((pend_word & 'hF7) != 'h30)
        fail($sformatf("MAP_PEND of modem 22 reads %08h, the write of 00000030 behind the change was lost", pend_word));
      wait_cycles(40);
      next_handle = send(22, 0, 90, 0);
      wait_sent(200);
      capacity(0, 2000, 0);
      drain(3000, 2000);
      if (model.pkts[model.by_handle[next_handle]].profile != 3)
        fail($sformatf("descriptor after the pending write went to profile %0d, not 3", model.pkts[model.by_handle[next_handle]].profile));
    end
    $display("handoff: pending write around a change taker landed ahead %0d times, behind %0d times", ahead, behind);
    if (ahead == 0 || behind == 0) fail("the pending write sweep did not reach both sides of the change taker");
  endtask

  // TEST: ALL HANDOFF SLOTS BUSY
  task automatic test_slots_full();
    int          busy;
    longint      count_before;
    watchdog = 30000;
    for (int i = 0; i < 17; i++) ops.map_modem(700 + i, 0);
    ops.map_modem(720, all_profiles(3));
    ahb_sync();

    // the old queue 0 of channel 0 holds a packet of every modem, with no capacity
    for (int i = 0; i < 17; i++) void'(send(700 + i, 0, 200, 0));
    wait_sent(200);
    wait_cycles(40);
    model.set_freeze(cycle, 0);
    for (int i = 0; i < 17; i++) ops.change(700 + i, 0, 1 + i % 15);
    ahb_sync();

    // sixteen changes take sixteen slots
    for (int i = 0; i < 16; i++) void'(send(700 + i, 0, 100, 0));
    void'(send(700, 0, 90, 0));
    void'(send(701, 0, 90, 0));
    wait_sent(300);
    wait_cycles(30);
    status_busy(busy);
    if (busy != 16) fail($sformatf("STATUS shows %0d busy slots, expected 16", busy));

    // the seventeenth must wait at the port, with traffic behind it
    void'(send(716, 0, 100, 0));
    for (int n = 0; n < 6; n++) void'(send(720, 1, 150, 0));
    wait_cycles(60);
    count_before = desc_count;
    repeat (200) begin
      @(posedge clk);
      if (desc_ready) begin
        fail("desc_ready high while all 16 slots are busy and the next descriptor needs one");
        break;
      end
    end
    if (desc_count != count_before) fail("descriptor taken while all 16 slots were busy");
    status_busy(busy);
    if (busy != 16) fail($sformatf("STATUS shows %0d busy slots while blocked, expected 16", busy));

    // release
    capacity(0, 200000, 0);
    wait_sent(3000);
    drain(20000, 200000);
    wait_slots_free(2000);

    // Sixteen slots wait on one old packet, and a change of another modem waits
    // in the pipeline for a slot. Its own old packet is picked 1, 5, 9 or 13
    // cycles after theirs, behind other packets of its queue, so that it falls
    // before or during the sixteen splices. It must then go on without a slot.
    for (int ahead_count = 0; ahead_count < 4; ahead_count++) begin
      ops.map_modem(730, all_profiles(1));
      ops.map_modem(731, all_profiles(2));
      for (int i = 0; i < 15; i++) ops.map_modem(732 + i, all_profiles(1));
      ops.map_modem(747, all_profiles(2));
      ahb_sync();
      void'(send(730, 2, 200, 0));
      for (int n = 0; n < ahead_count; n++) void'(send(747, 2, 60 + 20 * n, 0));
      void'(send(731, 2, 200, 0));
      wait_sent(200);
      wait_cycles(40);
      model.set_freeze(cycle, 2);
      ops.change(730, 2, 2);
      for (int i = 0; i < 15; i++) ops.change(732 + i, 2, 2);
      ahb_sync();
      void'(send(730, 2, 100, 0));
      for (int i = 0; i < 15; i++) void'(send(732 + i, 2, 100 + 10 * i, 0));
      wait_sent(300);
      wait_cycles(30);
      status_busy(busy);
      if (busy != 16) fail($sformatf("STATUS shows %0d busy slots, expected 16", busy));
      ops.change(731, 2, 1);
      ahb_sync();
      void'(send(731, 2, 150, 0));
      for (int n = 0; n < 6; n++) void'(send(720, 1, 150, 0));
      wait_cycles(60);
      count_before = desc_count;
      repeat (100) begin
        @(posedge clk);
        if (desc_ready) begin
          fail("desc_ready high while a change waits for one of 16 busy slots");
          break;
        end
      end
      if (desc_count != count_before) fail("descriptor taken while a change waited for one of 16 busy slots");
      capacity(2, 200000, 0);
      wait_sent(3000);
      drain(20000, 200000);
      wait_slots_free(2000);
    end
  endtask

  // TEST: CREDITS
  task automatic test_credits();
    longint      last_change;
    int          credits_seen;
    longint      count_before;
    watchdog = 40000;
    for (int c = 0; c < 8; c++) ops.map_modem(800 + c, all_profiles((5 * c + 1) % 16));
    ahb_sync();

    // discards return their credits at once, also for channels beyond CHANNELS
    count_before = model.credits_returned;
    for (int n = 0; n < 3; n++) void'(send(800, n, 0, 2));
    for (int c = CHANNELS; c < 8; c++) begin
      void'(send(800 + c, c, 100 + 700 * c, 1));
      void'(send(800 + c, c, 1, 0));
    end
    wait_sent(100);
    wait_cycles(30);
    if (model.credits_returned - count_before != 3 + 2 * (8 - CHANNELS))
      fail($sformatf("%0d credits back for %0d discards", model.credits_returned - count_before, 3 + 2 * (8 - CHANNELS)));
    ops.reg_check(A_DROPS);
    ahb_sync();

    // spend every credit with no capacity anywhere
    for (int n = 0; n < 4600; n++) begin
      int c = int'($urandom % CHANNELS);
      int len = 1 + int'($urandom % 300);
      if ($urandom % 50 == 0) len = 0;
      if ($urandom % 40 == 0) c = CHANNELS + int'($urandom % (8 - CHANNELS));
      void'(send(800 + c, c, len, 0));
    end
    last_change = cycle;
    credits_seen = u_mac.credits;
    while (cycle - last_change < 300) begin
      @(posedge clk);
      if (u_mac.credits != credits_seen || desc_valid) begin
        credits_seen = u_mac.credits;
        last_change = cycle;
      end
      if (cycle - test_start > watchdog - 15000) break;
    end
    if (u_mac.credits != 0) fail($sformatf("MAC still holds %0d credits with no capacity", u_mac.credits));
    if (u_mac.outstanding() == 0) fail("bench sent too few descriptors to spend every credit");
    $display("credits: %0d descriptors taken, %0d credits back, none left", model.descs_taken, model.credits_returned);
    u_mac.q.flush();

    // capacity returns
    drain(25000, 50000);
    if (u_mac.credits != 3951) fail($sformatf("MAC holds %0d credits after the drain, expected 3951", u_mac.credits));
    ops.reg_check(A_DROPS);
    ops.reg_check(A_ENQUEUES);
    ahb_sync();
  endtask

  // TEST: CAPACITY, FILLS AND SYMBOL ENDS
  task automatic test_capacity();
    int odd_caps[16];
    int base_winners;
    odd_caps = '{997, 1531, 2719, 65, 63, 4099, 127, 3001, 811, 5003, 1999, 64, 1237, 7919, 150, 2053};
    watchdog = 50000;
    ops.set_factor(0, 1, 0, 23);
    ops.set_factor(0, 2, 3, 37);
    ops.set_factor(2, 3, 1, 100);
    ops.set_factor(3, 4, 2, 0);
    ops.set_factor(5, 6, 5, 19);
    ops.map_modem(900, 32'h0058_4301);
    ops.map_modem(901, 32'h0060_0002);
    ops.map_modem(902, 32'h0008_0000);
    ahb_sync();

    // R8: capacities that are no multiple of any cost, two queues on channel 0
    for (int n = 0; n < 80; n++) void'(send(900 + n % 2, 0, 30 + int'($urandom % 870), $urandom % 3));
    foreach (odd_caps[i]) capacity(0, odd_caps[i], 0);
    wait_sent(2000);
    drain(20000, 4001);

    // rule 1 and rule 3 fills and fills of no byte, factor 100 on channel 2
    void'(send(900, 2, 9000, 0));
    for (int n = 0; n < 6; n++) void'(send(900, 2, 200, 0));
    capacity(2, 3333, 0);
    capacity(2, 64, 0);
    capacity(2, 70, 0);
    capacity(2, 100, 0);
    capacity(2, 7777, 0);
    capacity(2, 500, 0);
    wait_sent(500);
    drain(20000, 2777);

    // Rule 3 at the pointer may reach a queue whose factor makes the remainder
    // pay for no byte, and the symbol then ends while a cheaper queue waits.
    // Symbols of 70 units leave 6 over the overhead: nothing for profile 2 at
    // factor 200, 24 bytes for profile 9 at factor 4.
    ops.set_factor(4, 2, 1, 200);
    ops.set_factor(4, 9, 1, 4);
    ops.map_modem(903, all_profiles(2));
    ops.map_modem(904, all_profiles(9));
    ahb_sync();
    void'(send(903, 4, 300, 0));
    void'(send(904, 4, 300, 0));
    wait_sent(100);
    wait_cycles(20);
    base_winners = model.wrr_winners;
    for (int n = 0; n < 8; n++) capacity(4, 70, 0);
    drain(5000, 4001);
    if (model.wrr_winners - base_winners < 2)
      fail($sformatf("capacity: %0d symbols of 70 units ended on a rule 3 pick that sent no byte, expected at least 2",
                     model.wrr_winners - base_winners));

    // requests for an open symbol wait, with other channels' behind them, and
    // requests beyond CHANNELS are taken and dropped
    for (int n = 0; n < 30; n++) void'(send(900, 1, 500, 0));
    wait_sent(500);
    capacity(1, 10000, 0);
    capacity(1, 10000, 0);
    capacity(4, 0, 0);
    for (int c = CHANNELS; c < 8; c++) capacity(c, 3000 * c, 0);
    capacity(1, 10000, 0);
    for (int c = CHANNELS; c < 8; c++) capacity(c, 0, 1);
    drain(20000, 10000);
    ops.reg_check(A_CAP_DROPS);
    ahb_sync();

    // capacity 0, with and without work
    capacity(5, 0, 0);
    wait_cycles(40);
    void'(send(902, 5, 300, 0));
    wait_sent(100);
    capacity(5, 0, 0);
    capacity(5, 0, 0);
    capacity(5, 1000, 0);
    drain(5000, 1000);

    // a symbol must not end while its busy queue waits for the next cost
    for (int n = 0; n < 60; n++) void'(send(900 + 2 * (n % 2), 4, 64, 0));
    wait_sent(300);
    capacity(4, 100000, 0);
    for (int n = 0; n < 20; n++) void'(send(902, 4, 64, 0));
    drain(10000, 100000);

    // codewords of one profile are never split by another's
    for (int n = 0; n < 80; n++) void'(send(900 + n % 2, 5, 100, 0));
    capacity(5, 50000, 0);
    wait_sent(500);
    // +live_cw_bytes breaks the register rule here, as a case that must fail
    if ($test$plusargs("live_cw_bytes")) ops.reg_write(A_CW_BYTES, 1000);
    drain(10000, 50000);

    // a factor of 0 is taken as 1
    for (int n = 0; n < 10; n++) void'(send(900, 3, 50 + 37 * n, 0));
    capacity(3, 2000, 0);
    drain(5000, 2000);

    // CW_BYTES of 0 is taken as 1
    ops.reg_write(A_CW_BYTES, 0);
    ahb_sync();
    void'(send(902, 1, 3, 0));
    capacity(1, 1000, 0);
    drain(5000, 1000);
    ops.reg_write(A_CW_BYTES, 1800);
    ops.reg_check(A_CAP_DROPS);
    ahb_sync();
    $display("capacity: %0d fills (%0d opening a codeword), %0d closing markers", model.fills, model.rule3_fills, model.markers);
    if (model.fills == 0 || model.rule3_fills == 0) fail("capacity run made no rule 1 or rule 3 fill");
  endtask

  // TEST: INTERLEAVED QUEUES
  task automatic test_interleave();
    int     pattern[4][$];
    longint c0;
    longint c1;
    longint s0;
    longint s1;
    longint base;
    real    rate;
    watchdog = 30000;
    ops.map_modem(300, all_profiles(5));
    ops.map_modem(301, all_profiles(9));
    ops.map_modem(302, all_profiles(0));
    ahb_sync();
    pattern[0] = '{300, 301, 300};
    pattern[1] = '{300, 301, 301, 300};
    pattern[2] = '{300, 301, 302, 300};
    pattern[3] = '{300, 300, 301, 300};

    // R1: A1, B, A2 on edges 0, 1 and 2, queues 5 and 9 of channel 0
    for (int round = 0; round < 150; round++) begin
      int p = int'($urandom % 4);
      for (int i = 0; i < pattern[p].size(); i++) void'(send(pattern[p][i], 0, 40 + int'($urandom % 160), 0));
    end
    while (u_mac.sent <= 100) @(posedge clk);
    capacity(0, 400000, 0);
    wait_sent(3000);
    drain(10000, 400000);

    // R13: five busy queues on the last five channels
    ops.reg_write(A_CW_BYTES, 256);
    for (int c = CHANNELS - 5; c < CHANNELS; c++) ops.map_modem(310 + c, all_profiles(3 * (c - CHANNELS + 5) + 1));
    ahb_sync();
    base = u_mac.sent;
    for (int n = 0; n < 2400; n++) void'(send(310 + CHANNELS - 5 + n % 5, CHANNELS - 5 + n % 5, 64, 0));
    while (u_mac.sent < base + 500) @(posedge clk);
    feeder_min = 1048575;
    feeder_max = 1048575;
    feeder_depth = 1;
    feeder_on = 1;
    while (u_mac.sent < base + 800) @(posedge clk);
    c0 = cycle;
    s0 = seg_count;
    while (u_mac.sent < base + 2200) @(posedge clk);
    c1 = cycle;
    s1 = seg_count;
    rate = real'(s1 - s0) / real'(c1 - c0);
    $display("interleave: %0.4f decisions per edge with five busy queues", rate);
    if (rate < 1.0) fail($sformatf("decision rate %0.4f below one per cycle with five busy queues", rate));
    wait_sent(3000);
    drain(10000, 1000000);
  endtask

  // TEST: REGISTERS
  task automatic test_regs();
    int unsigned value;
    int          sched_rows[8];
    int          unlisted[7];
    int          modems[5];
    int          sizes[3];
    sched_rows = '{0, 1, 17, 63, 64, 16 * CHANNELS - 17, 16 * CHANNELS - 2, 16 * CHANNELS - 1};
    unlisted = '{'h0020, 'h0024, 'h0100, 'h03FC, 'h0600, 'h1000, 'h7FFC};
    modems = '{0, 1, 1234, 2047, 4095};
    sizes = '{0, 1, 3};
    watchdog = 40000;

    // reset values
    for (int a = A_CTRL; a <= A_SEGMENTS; a += 4) ops.reg_check(a);
    for (int n = 0; n < 16 * CHANNELS; n++) ops.reg_check(A_SCHED + 4 * n);

    // writable fields
    ops.reg_write(A_CTRL, 32'hFFFF_FFFE);
    ops.reg_check(A_CTRL);
    ops.reg_write(A_CTRL, 32'h0000_0001);
    ops.reg_check(A_CTRL);
    ops.reg_write(A_CW_BYTES, 32'hFFFF_FFFF);
    ops.reg_check(A_CW_BYTES);
    ops.reg_write(A_CW_BYTES, 32'h0000_0A5C);
    ops.reg_check(A_CW_BYTES);
    ops.reg_write(A_OVERHEAD, 32'hFFFF_F123);
    ops.reg_check(A_OVERHEAD);
    ops.reg_write(A_OVERHEAD, 64);
    ops.reg_write(A_CW_BYTES, 1800);
    foreach (sched_rows[i]) begin
      ops.reg_write(A_SCHED + 4 * sched_rows[i], (i == 0) ? 32'hFFFF_FFFF : $urandom);
      ops.reg_check(A_SCHED + 4 * sched_rows[i]);
    end

    // read-only and unlisted addresses ignore writes
    for (int a = A_STATUS; a <= A_SEGMENTS; a += 4) if (a != A_CW_BYTES && a != A_OVERHEAD) ops.reg_write(a, 32'hDEAD_BEEF);
    for (int a = A_CTRL; a <= A_SEGMENTS; a += 4) ops.reg_check(a);
    foreach (unlisted[i]) begin
      ops.reg_write(unlisted[i], $urandom);
      ops.reg_check(unlisted[i]);
    end

    // only word accesses
    foreach (sizes[i]) begin
      void'(ops.post(1, A_CW_BYTES, sizes[i], 32'h0000_0123, EXPECT_ERROR, 0, 1));
      void'(ops.post(0, A_CW_BYTES, sizes[i], 0, EXPECT_ERROR, 0, 1));
      void'(ops.post(1, A_MAP + 8 * 77, sizes[i], 32'h1111_1111, EXPECT_ERROR, 0, 1));
      ops.reg_check(A_OVERHEAD);
    end
    ops.reg_check(A_CW_BYTES);

    // map words keep each other
    foreach (modems[i]) begin
      int m = modems[i];
      value = $urandom;
      ops.reg_write(A_MAP + 8 * m, value);
      ops.reg_write(A_MAP + 8 * m + 4, (((value >> 12) & 15) << 4) | 3 | 32'hFFFF_FF08);
      ops.reg_check(A_MAP + 8 * m);
      ops.reg_check(A_MAP + 8 * m + 4);
      ops.reg_write(A_MAP + 8 * m, value ^ 32'h0F0F_0F0F);
      ops.reg_check(A_MAP + 8 * m + 4);
      ops.reg_write(A_MAP + 8 * m + 4, (((value >> 20) & 15) << 4) | 5);
      ops.reg_check(A_MAP + 8 * m);
      ops.reg_check(A_MAP + 8 * m + 4);
    end
    ahb_sync();

    // counters after a little traffic
    ops.map_modem(10, all_profiles(2));
    ahb_sync();
    for (int n = 0; n < 5; n++) void'(send(10, 1, 100 + 40 * n, 0));
    void'(send(10, 1, 0, 0));
    void'(send(10, 6, 0, 0));
    capacity(1, 5000, 0);
    wait_sent(200);
    drain(5000, 5000);
    for (int a = A_CTRL; a <= A_SEGMENTS; a += 4) ops.reg_check(a);
    ahb_sync();
    if (model.enqueues != 5 || model.drops != 2) fail("regs traffic not counted as sent");
  endtask

  // TEST: CORE RESET ALONE
  // An AHB write is in flight when rst_n falls. It must answer ERROR and must
  // not be performed after the reset, so the register reads its reset value.
  // It goes to a SCHED row of the idle last channel, because the traffic
  // around it forbids a change of CW_BYTES or CW_OVERHEAD.
  task automatic test_reset_core();
    int unsigned data;
    int          flight;
    int          idle_row;
    int          after;
    realtime     reset_time;
    realtime     answer_time;
    int          widths[3];
    widths = '{3, 6, 12};
    idle_row = 16 * (CHANNELS - 1) + 15;
    watchdog = 40000;
    for (int c = 0; c < 4; c++) ops.map_modem(400 + c, all_profiles(2 + c));
    ops.reg_write(A_OVERHEAD, 80);
    ops.set_factor(1, 3, 2, 29);
    ahb_sync();
    for (int c = 0; c < 4; c++) begin
      traffic_modem.push_back(400 + c);
      traffic_chan.push_back(c);
    end
    traffic_min = 40;
    traffic_max = 2000;
    traffic_drop = 2;
    feeder_min = 2000;
    feeder_max = 20000;

    for (int r = 0; r < 3; r++) begin
      traffic_on = 1;
      feeder_on = 1;
      wait_cycles(700);

      // write in flight when the core reset starts
      flight = ops.post(1, A_SCHED + 4 * idle_row, 2, 32'h0020_0003, EXPECT_ANY, 0, 0);
      while (u_ahb.data_op != flight && !ops.done[flight]) @(posedge hclk);
      repeat (r + 1) @(posedge hclk);
      reset_time = $realtime;
      void'(u_mac.q.push_urgent(400 + r, r, 300, r));
      core_reset_pulse(widths[r]);
      if (!desc_valid) fail("bench offers no descriptor in the first cycle after the core reset");

      // until the tables are written accesses answer ERROR and are not performed
      after = ops.post(1, A_CW_BYTES, 2, 99, EXPECT_ANY, 0, 0);
      ahb_sync();
      answer_time = ops.done_time[flight];

      // the fabric learns of the core reset through a synchronizer
      if (answer_time > reset_time + 8 * HCLK_HALF && !ops.err[flight])
        fail($sformatf("write in flight at the core reset answered OKAY %0.1f ns after it", answer_time - reset_time));
      if (!ops.err[after] && !model.restart_seen) fail("write just after the core reset answered OKAY during the table pass");
      wait_restart();
      ops.reg_check(A_CW_BYTES);
      reg_read(A_SCHED + 4 * idle_row, data);
      ops.reg_check(A_OVERHEAD);
      ops.reg_check(A_CTRL);
      ahb_sync();
      $display("reset_core: reset %0d of %0d edges, write in flight answered %s %0.1f ns after it, SCHED[%0d] reads %08h",
               r, widths[r], ops.err[flight] ? "ERROR" : "OKAY", answer_time - reset_time, idle_row, data);
      wait_cycles(500);
    end

    // an access while rst_n is low answers ERROR and changes nothing
    traffic_on = 0;
    feeder_on = 0;
    @(negedge clk);
    rst_n = 0;
    rst_fall = cycle;
    model.core_reset(cycle);
    wait_cycles(10);
    void'(ops.post(1, A_CW_BYTES, 2, 77, EXPECT_ERROR, 0, 1));
    void'(ops.post(0, A_CW_BYTES, 2, 0, EXPECT_ERROR, 0, 1));
    ahb_sync();
    @(negedge clk);
    rst_n = 1;
    rst_rise = cycle;
    wait_restart();
    ops.reg_check(A_CW_BYTES);
    ahb_sync();
    traffic_on = 1;
    feeder_on = 1;
    wait_cycles(600);
    drain(20000, 20000);
  endtask

  // TEST: FABRIC RESET ALONE
  task automatic test_reset_fabric();
    int unsigned data;
    int unsigned old_value;
    int unsigned new_value;
    longint      segs_before;
    watchdog = 30000;
    for (int c = 0; c < 4; c++) ops.map_modem(500 + c, all_profiles(6 + c));
    ahb_sync();
    for (int c = 0; c < 4; c++) begin
      traffic_modem.push_back(500 + c);
      traffic_chan.push_back(c);
    end
    traffic_min = 40;
    traffic_max = 1500;
    feeder_min = 2000;
    feeder_max = 20000;
    traffic_on = 1;
    feeder_on = 1;
    wait_cycles(500);

    for (int r = 0; r < 3; r++) begin
      int row = 40 + r;
      int flight;
      int after;
      int read_id;
      old_value = model.sched_reg[row];
      new_value = 32'h0010_0000 | (3 + r);
      flight = ops.post((r != 1), A_SCHED + 4 * row, 2, new_value, EXPECT_ANY, 0, 0);
      while (u_ahb.data_op != flight && !ops.done[flight]) @(posedge hclk);
      repeat (r) @(posedge hclk);
      segs_before = seg_count;
      @(negedge hclk);
      u_ahb.fabric_reset(40);

      // an access in the first cycle after hresetn rises
      after = ops.post(0, A_CW_BYTES, 2, 0, EXPECT_OK, 1, 1);
      ahb_sync();
      if (seg_count == segs_before) fail("no segment sent during the fabric reset");

      // the write in flight may or may not have landed, but nothing else
      read_id = ops.post(0, A_SCHED + 4 * row, 2, 0, EXPECT_OK, 0, 1);
      ahb_sync();
      data = ops.rdata[read_id];
      if (r != 1 && data != old_value && data != (new_value & 32'h0FFF_00FF))
        fail($sformatf("SCHED[%0d] reads %08h after a write in flight at the fabric reset", row, data));
      if (r == 1 && data != old_value) fail($sformatf("SCHED[%0d] changed by a read in flight", row));
      model.adopt(A_SCHED + 4 * row, data);
      wait_cycles(300);
    end
    drain(20000, 20000);
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    int  stretch;
    watchdog = 60000;
    ops.set_factor(1, 7, 1, 40);
    ops.set_factor(4, 2, 1, 9);
    for (int i = 0; i < 6; i++) ops.map_modem(600 + i, 32'h3216_5472 + 32'h1111_1111 * i);
    ahb_sync();
    for (int i = 0; i < 6; i++) begin
      traffic_modem.push_back(600 + i);
      traffic_chan.push_back(i);
    end
    traffic_min = 100;
    traffic_max = 5000;
    traffic_gap = 1;
    feeder_min = 500;
    feeder_max = 8000;
    feeder_depth = 2;
    traffic_on = 1;
    feeder_on = 1;
    for (int phase = 0; phase < 8; phase++) begin
      stretch = 150 + int'($urandom % 200);
      case (phase % 4)
        0: begin
          u_seg_ready.set(2, 0);
          u_ncp_ready.set(1, 60);
        end
        1: begin
          u_seg_ready.set(1, 70);
          u_ncp_ready.set(2, 0);
        end
        2: begin
          u_seg_ready.set(2, 0);
          u_ncp_ready.set(2, 0);
        end
        default: begin
          u_seg_ready.set(1, 50);
          u_ncp_ready.set(1, 40);
        end
      endcase
      wait_cycles(stretch);
      u_seg_ready.set(1, 60);
      u_ncp_ready.set(1, 60);
      wait_cycles(200);
    end
    traffic_on = 0;
    u_seg_ready.set(3, 70);
    u_ncp_ready.set(3, 70);
    wait_sent(3000);
    wait_cycles(300);
    drain(30000, 20000);
    $display("backpressure: %0d segments, %0d NCP entries", seg_count, ncp_count);
  endtask

  // EVERY QUEUE IN TURN
  // Round r gives queue (c, r) of every channel weight 0 against a queue of
  // weight 1 or 2, then moves the modem that fills it to another profile while
  // the queue still holds its packets, so every queue is once the old queue of
  // a handoff. Packets are two to four whole codewords, so every pick opens
  // and fills a codeword, the model can follow each channel's pointer and
  // credits, and a queue skipped for a turn is mid-packet with a known cost.
  task automatic sweep_queues();
    localparam int PACKETS = 8;
    int unsigned handles_a[CHANNELS][$];
    int unsigned handles_b[CHANNELS][$];
    int          cw;
    int          busy_profile[CHANNELS];
    int          exact_cost[CHANNELS];
    longint      base;
    int          base_checks;
    cw = model.cw_bytes();
    base_checks = model.wrr_checks;
    for (int p = 0; p < 16; p++) ops.map_modem(2300 + p, all_profiles(p));
    ahb_sync();

    for (int r = 0; r < 16; r++) begin
      int a = (r + 5) % 16;
      int weight_a = 1 + r % 2;
      int modem_a = 2000 + 16 * r;
      int modem_b = 2000 + 16 * r + 8;
      for (int c = 0; c < CHANNELS; c++) begin
        ops.set_factor(c, r, 0, 4 + $urandom % 40);
        ops.set_factor(c, a, weight_a, 4 + $urandom % 40);
        ops.reg_check(A_SCHED + 4 * (16 * c + r));
        ops.reg_check(A_SCHED + 4 * (16 * c + a));
      end
      ops.map_modem(modem_a, all_profiles(a));
      for (int c = 0; c < CHANNELS; c++) ops.map_modem(modem_b + c, all_profiles(r));
      ahb_sync();

      // both queues of every channel filled with no capacity
      for (int c = 0; c < CHANNELS; c++) begin
        handles_a[c].delete();
        handles_b[c].delete();
      end
      for (int k = 0; k < PACKETS; k++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          handles_a[c].push_back(send(modem_a, c, cw * (2 + int'($urandom % 3)), 0));
          handles_b[c].push_back(send(modem_b + c, c, cw * (2 + int'($urandom % 3)), 0));
        end
      end
      wait_sent(3000);
      wait_cycles(40);

      // the change is taken while the old queue is held
      for (int c = 0; c < CHANNELS; c++) model.set_freeze(cycle, c);
      for (int c = 0; c < CHANNELS; c++) ops.change(modem_b + c, c, (r + 8) % 16);
      ahb_sync();
      for (int c = 0; c < CHANNELS; c++) void'(send(modem_b + c, c, cw, 0));
      for (int c = 0; c < CHANNELS; c++) void'(send(modem_b + c, c, cw * (1 + int'($urandom % 3)), 0));
      wait_sent(200);
      drain(40000, 1000000);
      wait_slots_free(2000);

      // neither queue finished all its packets before the other's first
      for (int c = 0; c < CHANNELS; c++) begin
        longint first_end_a = -1;
        longint first_end_b = -1;
        longint last_end_a = 0;
        longint last_end_b = 0;
        foreach (handles_a[c][k]) begin
          longint t = model.pkts[model.by_handle[handles_a[c][k]]].finished;
          if (first_end_a < 0 || t < first_end_a) first_end_a = t;
          if (t > last_end_a) last_end_a = t;
        end
        foreach (handles_b[c][k]) begin
          longint t = model.pkts[model.by_handle[handles_b[c][k]]].finished;
          if (first_end_b < 0 || t < first_end_b) first_end_b = t;
          if (t > last_end_b) last_end_b = t;
        end
        if (first_end_b > last_end_a)
          fail($sformatf("queue %0d (weight 0) sent nothing before queue %0d (weight %0d) was empty", 16 * c + r, 16 * c + a, weight_a));
        if (first_end_a > last_end_b)
          fail($sformatf("queue %0d (weight %0d) sent nothing before queue %0d (weight 0) was empty", 16 * c + a, weight_a, 16 * c + r));
      end

      // the weight 0 queue alone, with credit 0, in a symbol that exactly pays for its packet
      wait_cycles(40);
      for (int c = 0; c < CHANNELS; c++) begin
        int len = 20 + int'($urandom % 200);
        void'(send(2300 + r, c, len, 0));
        exact_cost[c] = int'(model.cost(len, c, r, 1));
      end
      wait_sent(200);
      wait_cycles(40);
      for (int c = 0; c < CHANNELS; c++) capacity(c, exact_cost[c], 0);
      drain(5000, 3000);
      wait_cycles(40);
    end

    // the model followed every channel's pointer and credits through the rounds
    for (int c = 0; c < CHANNELS; c++)
      if (!model.wrr_known[c]) fail($sformatf("sweep: channel %0d pick order no longer followed after the rounds", c));
    $display("sweep: %0d pick order checks in the rounds, %0d credit reloads on channel 0", model.wrr_checks - base_checks, model.wrr_reloads[0]);
    if (model.wrr_checks - base_checks < 16 * CHANNELS * PACKETS)
      fail($sformatf("sweep: only %0d pick order checks in the rounds", model.wrr_checks - base_checks));

    // single descriptors on open symbols, each queue in turn
    feeder_min = 200000;
    feeder_max = 1000000;
    feeder_depth = 1;
    feeder_on = 1;
    for (int k = 0; k < 3 * 16 * CHANNELS; k++) begin
      int q = (k * 37) % (16 * CHANNELS);
      void'(send(2300 + q % 16, q / 16, 1 + int'($urandom % 600), ($urandom % 3 == 0) ? 0 : int'($urandom % 6)));
    end
    wait_sent(20000);
    drain(30000, 30000);

    // a backlog on one queue of each channel, then enqueues at full rate while they drain
    base = u_mac.sent;
    for (int c = 0; c < CHANNELS; c++) busy_profile[c] = int'($urandom % 16);
    for (int k = 0; k < 2400; k++) void'(send(2300 + busy_profile[k % CHANNELS], k % CHANNELS, 1 + int'($urandom % 255), 0));
    while (u_mac.sent < base + 600) @(posedge clk);
    feeder_min = 1000000;
    feeder_max = 1000000;
    feeder_on = 1;
    wait_sent(20000);
    drain(30000, 1000000);
  endtask

  // TEST: RANDOM TRAFFIC
  task automatic test_random();
    int modems;
    int changes;
    watchdog = 60000;
    ops.reg_write(A_CW_BYTES, 256 + int'($urandom % 1800));
    ops.reg_write(A_OVERHEAD, 16 + int'($urandom % 112));
    u_mac.q.scramble = 1;
    ahb_sync();
    sweep_queues();
    for (int n = 0; n < 40; n++) ops.set_factor($urandom % CHANNELS, $urandom % 16, $urandom % 4, 1 + $urandom % 60);
    modems = 24;
    for (int i = 0; i < modems; i++) begin
      int unsigned word = 0;
      for (int c = 0; c < CHANNELS; c++) word |= (($urandom % 16) << (4 * c));
      ops.map_modem(1000 + i, word);
    end
    ahb_sync();
    u_seg_ready.set(3, 75);
    u_ncp_ready.set(3, 80);
    feeder_min = 0;
    feeder_max = 12000;
    feeder_depth = 2;
    feeder_zero = 5;
    feeder_on = 1;
    changes = 0;
    for (int n = 0; n < 1500; n++) begin
      int m = 1000 + int'($urandom % modems);
      int c = int'($urandom % CHANNELS);
      int len;
      int pick = int'($urandom % 100);
      if (pick < 3) len = 0;
      else if (pick < 73) len = 1 + int'($urandom % 400);
      else if (pick < 97) len = 400 + int'($urandom % 2600);
      else len = 3000 + int'($urandom % 13384);
      void'(send(m, c, len, ($urandom % 4 == 0) ? int'($urandom % 3) : 0));
      if (n % 150 == 75) begin
        int cm = 1000 + int'($urandom % modems);
        int cc = int'($urandom % CHANNELS);
        wait_sent(3000);
        if (model.can_change(cycle, cm, cc)) begin
          ops.change(cm, cc, $urandom % 4);
          ahb_sync();
          changes++;
        end
      end
    end
    wait_sent(20000);
    wait_cycles(200);
    drain(30000, 30000);
    $display("random: %0d packets, %0d segments, %0d profile changes written", model.pkts.size(), seg_count, changes);
  endtask

  // TEST: CREDITS OF RULE 1 PICKS
  // Packets of one and a half codewords leave a codeword open for the next
  // packet of the queue, so every second packet starts with a rule 1 pick.
  // Such a pick leaves its queue's credit and the pointer as they are, and
  // the model judges the order of the opening picks that follow by those
  // credits.
  task automatic test_rule1_credit();
    int cw;
    watchdog = 20000;
    ops.reg_write(A_CW_BYTES, 256);
    ahb_sync();
    cw = model.cw_bytes();
    for (int c = 0; c < CHANNELS; c++) begin
      ops.set_factor(c, 1, 2, 16);
      ops.set_factor(c, 6, 1, 16);
      ops.map_modem(2500 + 2 * c, all_profiles(1));
      ops.map_modem(2501 + 2 * c, all_profiles(6));
    end
    ahb_sync();
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        void'(send(2500 + 2 * c, c, cw + cw / 2, 0));
        void'(send(2501 + 2 * c, c, cw + cw / 2, 0));
      end
    end
    wait_sent(2000);
    wait_cycles(40);
    for (int c = 0; c < CHANNELS; c++) capacity(c, 1000000, 0);
    drain(10000, 1000000);
    $display("rule1_credit: %0d pick order checks", model.wrr_checks);
    if (model.wrr_checks < 100) fail($sformatf("rule1_credit: only %0d pick order checks", model.wrr_checks));
  endtask

  // TEST: DECISION RATE OVER BUSY QUEUES
  // Five channels each keep +queues= busy queues (1 to 16, a list runs each
  // in turn) with 64-byte or mixed packets (+sizes=64, mixed or both), over
  // +window= edges, with +parked= queues of the last channel holding packets
  // but no capacity. +loads= lists loads instead: each is a number of busy
  // queues, followed by m for mixed packets, p for one parked queue, r
  // for seg_ready on half the edges and s for the stream of +feed=stream,
  // in that order. The requirement is one decision per
  // cycle at every such load. With +ready=P (or r) seg_ready is high on P
  // percent of the edges, and the rate is shown but not judged.
  task automatic test_rate_queues();
    string queue_list;
    string size_list;
    string load_list;
    string items[$];
    int    window;
    int    parked;
    int    ready;
    int    counts[$];
    int    sizes[$];
    int    load_queues[$];
    int    load_sizes[$];
    int    load_parked[$];
    int    load_ready[$];
    bit    load_stream[$];
    real   decisions;
    real   enqueues;
    string feed;
    int    short_edges;
    watchdog = 400000;
    if (!$value$plusargs("feed=%s", feed)) feed = "emptiest";
    if (feed != "emptiest" && feed != "stream") fail($sformatf("rate_queues: unknown feed %s", feed));
    if (!$value$plusargs("queues=%s", queue_list)) queue_list = "2";
    if (!$value$plusargs("sizes=%s", size_list)) size_list = "64";
    if (!$value$plusargs("window=%d", window)) window = 2000;
    if (!$value$plusargs("parked=%d", parked)) parked = 0;
    if (!$value$plusargs("parked_packets=%d", rate_parked_packets)) rate_parked_packets = 8;
    if (!$value$plusargs("ready=%d", ready)) ready = 100;
    if ($value$plusargs("loads=%s", load_list)) begin
      parse_names(load_list, items);
      foreach (items[i]) begin
        string item;
        item = items[i];
        load_parked.push_back(0);
        load_sizes.push_back(RATE_64);
        load_ready.push_back(ready);
        load_stream.push_back(feed == "stream");
        if (item.len() > 0 && item[item.len() - 1] == "s") begin
          load_stream[i] = 1;
          item = item.substr(0, item.len() - 2);
        end
        if (item.len() > 0 && item[item.len() - 1] == "r") begin
          load_ready[i] = 50;
          item = item.substr(0, item.len() - 2);
        end
        if (item.len() > 0 && item[item.len() - 1] == "p") begin
          load_parked[i] = 1;
          item = item.substr(0, item.len() - 2);
        end
        if (item.len() > 0 && item[item.len() - 1] == "m") begin
          load_sizes[i] = RATE_MIXED;
          item = item.substr(0, item.len() - 2);
        end
        load_queues.push_back(item.atoi());
      end
    end else begin
      parse_list(queue_list, counts);
      if (size_list == "64" || size_list == "both") sizes.push_back(RATE_64);
      if (size_list == "mixed" || size_list == "both") sizes.push_back(RATE_MIXED);
      if (sizes.size() == 0) fail($sformatf("rate_queues: unknown sizes %s", size_list));
      foreach (counts[i]) begin
        foreach (sizes[k]) begin
          load_queues.push_back(counts[i]);
          load_sizes.push_back(sizes[k]);
          load_parked.push_back(parked);
          load_ready.push_back(ready);
          load_stream.push_back(feed == "stream");
        end
      end
    end
    foreach (load_queues[i]) begin
      if (load_queues[i] < 1 || load_queues[i] > 16) begin
        fail($sformatf("rate_queues: %0d busy queues a channel is outside 1 to 16", load_queues[i]));
        continue;
      end
      rate_parked = load_parked[i];
      if (load_ready[i] < 100) u_seg_ready.set(1, load_ready[i]);
      else u_seg_ready.set(0, 100);
      if (load_stream[i]) begin
        rate_stream_load(load_queues[i], load_sizes[i], window, $test$plusargs("reset"), decisions, enqueues, short_edges);
        if (short_edges > 0) begin
          $display("rate: fewer than five channels with an open symbol and backlog on %0d edges, so the rate is not judged",
                   short_edges);
          continue;
        end
      end else begin
        rate_load(load_queues[i], load_sizes[i], window, $test$plusargs("reset"), decisions, enqueues);
      end
      if (load_ready[i] < 100) $display("rate: seg_ready high on %0d%% of the edges, so the rate is not judged", load_ready[i]);
      if (decisions < 1.0 && load_ready[i] == 100)
        fail($sformatf("decision rate %0.4f below one per cycle with %s%s on each of five channels, %s packets%s",
                       decisions, load_stream[i] ? "a stream over " : "", busy_text(load_queues[i]), rate_size_name(load_sizes[i]),
                       (rate_parked > 0) ? $sformatf(", %0d parked", rate_parked) : ""));
    end
    rate_parked = 0;
  endtask

  // TEST: PREFETCH AFTER A DRAIN
  // A packet that waits with no pick makes the cutter fetch next packets for
  // the hot queues, and each of these dequeues returns a credit. The credits
  // back for a backlog with no capacity are counted in two states. In the
  // first, picks are stopped in open codewords of three channels while two
  // queues of every channel, with credit to spare, get packets, so the hot
  // queues ask for more entries than the prefetch buffer has. In the second
  // no symbol is open and one queue a channel gets packets. The buffer keeps
  // a packet only until it becomes current, and with nothing picked the
  // queue of the last pick plays no part, so each count must be the same
  // after the reset and after a drain with another queue picked last.
  function automatic int prefetch_profile(int c, int i);
    return (3 * c + 5 * i) % 16;
  endfunction

  task automatic prefetch_backlog(input int queues, output longint returned);
    longint start_count;
    start_count = model.credits_returned;
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < queues; i++) void'(send(2600 + prefetch_profile(c, i), c, 64, 0));
    wait_sent(500);
    wait_cycles(300);
    returned = model.credits_returned - start_count;
  endtask

  task automatic prefetch_pressure(output longint returned);
    longint base;
    base = seg_count;
    for (int k = 0; k < 40; k++)
      for (int c = 0; c < 3; c++) void'(send(2600 + prefetch_profile(c, 2), c, 64, 0));
    for (int c = 0; c < 3; c++) capacity(c, 1000000, 0);
    while (seg_count < base + 12) @(posedge clk);
    ops.reg_write(A_CTRL, 0);
    ahb_sync();
    wait_cycles(60);
    prefetch_backlog(2, returned);
    ops.reg_write(A_CTRL, 1);
    ahb_sync();
    drain(20000, 1000000);
  endtask

  // A symbol of 100 units takes 36 bytes of a 64-byte packet in a shortened
  // codeword, which ends the symbol and leaves the rest waiting. With mark
  // set, a single packet of channel 2 is picked after it, and its symbol end
  // leaves profile 0 of channel 2 as the last pick instead.
  task automatic prefetch_short(input bit mark);
    void'(send(2600 + prefetch_profile(1, 0), 1, 64, 0));
    wait_sent(100);
    wait_cycles(20);
    capacity(1, 100, 0);
    while (model.open_symbols(1) != 0 || u_framer.pending(1) != 0) @(posedge clk);
    if (mark) begin
      void'(send(2600, 2, 64, 0));
      capacity(2, 1000, 0);
      while (model.channel_work(2) != 0 || model.open_symbols(2) != 0 || u_framer.pending(2) != 0) @(posedge clk);
    end
    wait_cycles(40);
  endtask

  task automatic test_prefetch();
    longint pressed[2];
    longint idle[2];
    watchdog = 40000;
    for (int p = 0; p < 16; p++) ops.map_modem(2600 + p, all_profiles(p));
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 2; i++) ops.set_factor(c, prefetch_profile(c, i), 200, 16);
    ahb_sync();
    for (int r = 0; r < 2; r++) begin
      prefetch_pressure(pressed[r]);
      prefetch_short(r == 0);
      prefetch_backlog(1, idle[r]);
      drain(20000, 100000);
      $display("prefetch: %0d credits back with picks stopped, %0d with no symbol open and queue %0d picked last",
               pressed[r], idle[r], (r == 0) ? 32 : 16 + prefetch_profile(1, 0));
    end
    if (pressed[1] != pressed[0])
      fail($sformatf("prefetch: %0d credits back with picks stopped after a drain, %0d after the reset", pressed[1], pressed[0]));
    if (idle[1] != idle[0])
      fail($sformatf("prefetch: %0d credits back with queue %0d picked last, %0d with queue 32", idle[1], 16 + prefetch_profile(1, 0), idle[0]));
  endtask

  // Gives capacity to every channel with work until every packet is sent and
  // every symbol has ended. Unlike drain, it does not wait for the credits.
  task automatic send_held(input string name, input int limit);
    longint start;
    bit     busy;
    start = cycle;
    do begin
      busy = u_framer.outstanding() != 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (model.channel_work(c) > 0 && model.open_symbols(c) == 0 && u_framer.pending(c) == 0) capacity(c, 100000, 0);
        if (model.channel_work(c) > 0 || model.open_symbols(c) > 0) busy = 1;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: packets still unsent %0d edges after capacity came", name, limit));
        return;
      end
      @(posedge clk);
    end while (busy);
    wait_cycles(50);
  endtask

  // TEST: PREFETCH OF EVERY QUEUE
  // With no symbol open, one queue of each channel gets four 64-byte packets
  // and a discarded descriptor behind the second. The first packet is a
  // direct take and current at once. The queue, its channel's only one with
  // packets, is the opener and fetches next packets, which keep their slots.
  // So each channel gives back two credits, the direct take's and the
  // discard's, until capacity comes, and the other three by the time its
  // packets are sent. A round covers one profile on all six channels, the
  // first after the core reset and the others after a drain with the last
  // round's queue picked last. +prefetch_packets and +prefetch_discards set
  // the load against these fixed counts, so two packets or two discards must
  // fail.
  task automatic test_prefetch_all();
    localparam int PACKETS = 4;
    localparam int DISCARDS = 1;
    int     packets;
    int     discards;
    longint start_count;
    longint held;
    longint returned;
    watchdog = 60000;
    if (!$value$plusargs("prefetch_packets=%d", packets)) packets = PACKETS;
    if (!$value$plusargs("prefetch_discards=%d", discards)) discards = DISCARDS;
    for (int p = 0; p < 16; p++) ops.map_modem(2600 + p, all_profiles(p));
    ahb_sync();
    for (int p = 0; p < 16; p++) begin
      // load with no symbol open
      start_count = model.credits_returned;
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < packets; k++) begin
          void'(send(2600 + p, c, 64, 0));
          if (k == 1) repeat (discards) void'(send(2600 + p, c, 0, 0));
        end
      wait_sent(500);
      wait_cycles(100);
      held = model.credits_returned - start_count;
      if (held != CHANNELS * (1 + DISCARDS))
        fail($sformatf("prefetch_all: profile %0d of every channel gave %0d credits back with no symbol open, expected %0d",
                       p, held, CHANNELS * (1 + DISCARDS)));

      // capacity
      send_held("prefetch_all", 5000);
      returned = model.credits_returned - start_count - held;
      if (returned != CHANNELS * (PACKETS - 1))
        fail($sformatf("prefetch_all: profile %0d of every channel gave %0d credits back once its packets were sent, expected %0d",
                       p, returned, CHANNELS * (PACKETS - 1)));
      drain(20000, 100000);
    end
  endtask

  // TEST: NEXT PACKETS OF QUEUE 0 WHILE THE CUTTER IDLES
  // With no symbol open, profile 15 and then profile 14 of channels 1 to 5
  // get three 64-byte packets each. Profile 15, its channel's only queue with
  // packets when they come, fetches its two next packets. Profile 14 then
  // becomes the first opener and fetches one, since a second next packet is
  // fetched ahead only where one queue of the channel holds packets, and
  // profile 15 stays hot as the second opener. So none goes back to the pool
  // and the ten queues fill entries 0 to 14. Queue 0 then gets three packets
  // and fetches into entries 15 and 16. While the cutter idles, S2 keeps loading queue 0 from
  // the empty load request and the last flag from the held pick fields, and
  // no entry may treat that as a pick. One packet of queue 0 is drained
  // first, so that those fields name queue 0. A next packet keeps its slot
  // until it becomes current, so only the eleven direct takes give credits
  // back before capacity comes, and the other 22 by the time the packets are
  // sent, which must leave in order. +top_queues sets the queues of channels
  // 1 to 5 and +top_packets the packets a queue gets against these fixed
  // counts, so eleven queues or two packets must fail.
  task automatic test_prefetch_top();
    localparam int QUEUES = 10;
    localparam int PACKETS = 3;
    int     queues;
    int     packets;
    longint start_count;
    longint held;
    longint returned;
    watchdog = 20000;
    if (!$value$plusargs("top_queues=%d", queues)) queues = QUEUES;
    if (!$value$plusargs("top_packets=%d", packets)) packets = PACKETS;
    for (int p = 0; p < 16; p++) ops.map_modem(2600 + p, all_profiles(p));
    ahb_sync();
    void'(send(2600, 0, 64, 0));
    drain(5000, 100000);

    // load with no symbol open
    start_count = model.credits_returned;
    for (int i = 0; i < queues; i++) begin
      for (int k = 0; k < packets; k++) void'(send(2600 + 15 - i / 5, 1 + i % 5, 64, 0));
      wait_sent(500);
      wait_cycles(60);
    end
    for (int k = 0; k < packets; k++) void'(send(2600, 0, 64, 0));
    wait_sent(500);
    wait_cycles(200);
    held = model.credits_returned - start_count;
    if (held != QUEUES + 1)
      fail($sformatf("prefetch_top: %0d credits back with no symbol open, expected %0d for the direct takes", held, QUEUES + 1));

    // capacity
    send_held("prefetch_top", 5000);
    returned = model.credits_returned - start_count - held;
    if (returned != (QUEUES + 1) * (PACKETS - 1))
      fail($sformatf("prefetch_top: %0d credits back once the packets were sent, expected %0d", returned, (QUEUES + 1) * (PACKETS - 1)));
    drain(20000, 100000);
  endtask

  // TEST: NEXT PACKETS THAT GO BACK TO THE POOL
  // With no symbol open, profiles 15 down to 6 of channel 1 get three 64-byte
  // packets each, one queue at a time. Each in turn is the channel's first
  // opener and fetches its two next packets, and the queue two profiles up
  // drops out of the hot set. Profile 15 of channels 0 and 2 then does the
  // same. While fewer than eight entries are free, a cold queue gives back
  // the packet behind first and then the one ahead of it, and a cold queue
  // whose profile differs in bit 1 holds both of its own meanwhile. No packet
  // may go back while the one that follows it stays, or the head of its
  // queue would skip a packet or fetch one twice. The twelve direct takes
  // give their credits back before capacity comes, and the other 24 by the
  // time the packets are sent, which must leave in order.
  task automatic test_prefetch_cold();
    localparam int QUEUES = 10;
    localparam int OPENERS = 2;
    localparam int PACKETS = 3;
    longint start_count;
    longint held;
    longint returned;
    watchdog = 20000;
    for (int p = 0; p < 16; p++) ops.map_modem(2600 + p, all_profiles(p));
    ahb_sync();

    // load with no symbol open
    start_count = model.credits_returned;
    for (int i = 0; i < QUEUES + OPENERS; i++) begin
      for (int k = 0; k < PACKETS; k++)
        if (i < QUEUES) void'(send(2615 - i, 1, 64, 0));
        else void'(send(2615, 2 * (i - QUEUES), 64, 0));
      wait_sent(500);
      wait_cycles(60);
    end
    wait_cycles(200);
    held = model.credits_returned - start_count;
    if (held != QUEUES + OPENERS)
      fail($sformatf("prefetch_cold: %0d credits back with no symbol open, expected %0d for the direct takes", held, QUEUES + OPENERS));

    // capacity
    send_held("prefetch_cold", 5000);
    returned = model.credits_returned - start_count - held;
    if (returned != (QUEUES + OPENERS) * (PACKETS - 1))
      fail($sformatf("prefetch_cold: %0d credits back once the packets were sent, expected %0d", returned,
                     (QUEUES + OPENERS) * (PACKETS - 1)));
    drain(20000, 100000);
  endtask

  // TEST: ROOM FOR THE OPENER
  // With no symbol open, profiles 15 and 14 of channels 1 to 5 get three
  // 64-byte packets each, and their next packets fill entries 0 to 14 of the
  // prefetch buffer, all of hot queues, as in prefetch_top. Profile 15 of
  // channel 0 then gets two packets, whose next one takes entry 15, and
  // profile 1 three, whose next one takes entry 16 and leaves seven entries
  // free. Profile 0 then gets three, so profile 15 leaves the hot set, and
  // with fewer than eight entries free its next packet goes back to the
  // pool, its only one. Profile 0, now the opener, fetches its own into
  // entry 17. Capacity then comes for channel 0 alone. Queue 0 opens the
  // codeword and, holding its next packet, is picked again four edges later,
  // the soonest that rule 1 allows. The buffer does not run down to the two
  // entries kept free here, so the opener's fetch never waits for the packet
  // that goes back.
  task automatic test_prefetch_room();
    localparam int GAP = 4;
    longint edges[$];
    longint start;
    watchdog = 20000;
    for (int p = 0; p < 16; p++) ops.map_modem(2600 + p, all_profiles(p));
    ahb_sync();

    // hot queues in entries 0 to 19
    for (int i = 0; i < 10; i++) begin
      for (int k = 0; k < 3; k++) void'(send(2600 + 15 - i / 5, 1 + i % 5, 64, 0));
      wait_sent(500);
      wait_cycles(60);
    end

    // profiles 15, 1 and 0 of channel 0
    for (int k = 0; k < 2; k++) void'(send(2615, 0, 64, 0));
    wait_sent(500);
    wait_cycles(60);
    for (int k = 0; k < 3; k++) void'(send(2601, 0, 64, 0));
    wait_sent(500);
    wait_cycles(60);
    for (int k = 0; k < 3; k++) void'(send(2600, 0, 64, 0));
    wait_sent(500);
    wait_cycles(100);

    // capacity for channel 0
    capacity(0, 100000, 0);
    start = cycle;
    while (edges.size() < 2 && cycle - start < 2000) begin
      @(posedge clk);
      if (seg_valid && seg_ready && seg_data[62:60] == 0 && seg_data[66:63] == 0) edges.push_back(cycle);
    end
    if (edges.size() < 2) fail("prefetch_room: queue 0 sent fewer than two segments");
    else if (edges[1] - edges[0] > GAP)
      fail($sformatf("prefetch_room: second segment of queue 0 left %0d edges after its first, above %0d", edges[1] - edges[0], GAP));
    send_held("prefetch_room", 5000);
    drain(20000, 100000);
  endtask

  // TEST: TWO BUFFERED POOL WRITES
  // A pool write waits in the write buffer while a read goes to the bank of
  // its pair's held write, and only the oldest write of a pair may leave.
  // The run makes buffered writes of pairs 0 and 1 leave on one edge, the
  // younger from entry 0 on the second bus, and reads that one back. After a
  // reset every queue's spare is its own slot, a direct take frees the slot
  // that it was written to, and the enqueue three behind it takes that slot
  // as its queue's next spare. A hot queue that holds a packet fetches a new
  // one two edges after its pool write. So nine direct takes set the spares,
  // and nine enqueues then write bank 0 of pair 0 on five edges, the first
  // three and the fifth fetched, then bank 0 of pair 1, pair 0 and pair 1
  // twice, the first and the last of these fetched. The packets are 200
  // bytes long, so that bit 7 of each length is set.
  task automatic test_pool_pairs();
    int spares[9];
    int writes[9];
    spares = '{0, 16, 32, 48, 2, 18, 53, 69, 85};
    writes = '{48, 2, 18, 64, 53, 69, 80, 34, 85};
    watchdog = 20000;
    for (int p = 0; p < 16; p++) ops.map_modem(2600 + p, all_profiles(p));
    ahb_sync();
    foreach (spares[i]) void'(send(2600 + spares[i] % 16, spares[i] / 16, 200, 0));
    wait_sent(500);
    wait_cycles(100);
    foreach (writes[i]) void'(send(2600 + writes[i] % 16, writes[i] / 16, 200, 0));
    wait_sent(500);
    wait_cycles(100);
  endtask

  // TEST: DECISION RATE AT THE RESET CODEWORD SIZE
  // Registers keep their reset values, so 1,800-byte codewords close in
  // mid-packet. Channels 0 to 4 each get 700 packets spread at random over
  // their 16 profiles, all queued before the first capacity request. The rate
  // is measured over 2,400 edges, from 400 edges after capacity first came,
  // and five channels must hold an open symbol and backlog on every one of
  // them. The 64-byte load comes first, then half 64 bytes and half 65 to
  // 3,000 (left out with +sizes=64).
  task automatic rate_codeword_load(input bit mixed, output real decisions);
    longint c0;
    longint s0;
    longint caps;
    int     short_edges;
    int     len;
    for (int p = 0; p < 16; p++) ops.map_modem(100 + p, all_profiles(p));
    ahb_sync();

    // backlog with no capacity
    for (int k = 0; k < 700 * RATE_CHANNELS; k++) begin
      len = 64;
      if (mixed && $urandom % 2 == 1) len = 65 + int'($urandom % 2936);
      void'(send(100 + int'($urandom % 16), k % RATE_CHANNELS, len, 0));
    end
    wait_sent(20000);
    wait_cycles(100);

    // capacity renewed after every end entry
    feeder_min = 1048575;
    feeder_max = 1048575;
    feeder_depth = 1;
    feeder_mask = (1 << RATE_CHANNELS) - 1;
    caps = cap_count;
    feeder_on = 1;
    while (cap_count == caps) @(posedge clk);
    wait_cycles(400);

    // measured window
    c0 = cycle;
    s0 = seg_count;
    short_edges = 0;
    repeat (2400) begin
      @(posedge clk);
      for (int c = 0; c < RATE_CHANNELS; c++) begin
        if (model.open_symbols(c) == 0 || model.channel_work(c) == 0) begin
          short_edges++;
          break;
        end
      end
    end
    decisions = real'(seg_count - s0) / real'(cycle - c0);
    $display("rate_codeword: 16 busy queues on each of five channels, %s packets, CW_BYTES 1800: %0.4f decisions per edge over %0d edges",
             rate_size_name(mixed ? RATE_MIXED : RATE_64), decisions, cycle - c0);
    if (short_edges > 0)
      fail($sformatf("rate_codeword: on %0d of %0d edges fewer than five channels had an open symbol and backlog",
                     short_edges, cycle - c0));
    drain(60000, 1048575);
    feeder_mask = 'hFF;
  endtask

  task automatic test_rate_codeword();
    string size_list;
    real   decisions;
    watchdog = 150000;
    if (!$value$plusargs("sizes=%s", size_list)) size_list = "both";
    for (int k = 0; k < 2; k++) begin
      if (k == 1 && size_list == "64") break;
      rate_codeword_load(k == 1, decisions);
      if (decisions < 1.0)
        fail($sformatf("rate_codeword: decision rate %0.4f below one per cycle with 16 busy queues on each of five channels, %s packets, CW_BYTES 1800",
                       decisions, rate_size_name((k == 1) ? RATE_MIXED : RATE_64)));
    end
  endtask

  // FED RATE LOADS
  // Every 8 edges each of channels 0 to 4 is topped up to fed_target packets
  // on its fed profiles, each descriptor to a random one of them. The count
  // takes in descriptors still waiting at the port, so a port that falls
  // behind shows as a thinner backlog in the slice rather than a deeper one.
  int fed_profiles[RATE_CHANNELS][16];
  int fed_queues = 0;                // leading entries of each row in use
  bit fed_on = 0;
  int fed_target = 0;
  int fed_size = RATE_64;
  int fed_pair_every = 0;            // edges between pairs for other profiles, 0 for none

  function automatic int fed_length();
    if (fed_size == RATE_64 || $urandom % 2 == 0) return 64;
    return 65 + int'($urandom % 2936);
  endfunction

  function automatic void fed_push(int c);
    int p;
    p = fed_profiles[c][$urandom % fed_queues];
    void'(send(p, c, fed_length(), 0));
    rate_pushed[16 * c + p]++;
  endfunction

  function automatic int fed_backlog(int c);
    int count;
    count = 0;
    for (int i = 0; i < fed_queues; i++)
      count += rate_pushed[16 * c + fed_profiles[c][i]] - rate_done[16 * c + fed_profiles[c][i]];
    return count;
  endfunction

  // packets held in the slice
  function automatic int fed_held(int c);
    int count;
    count = 0;
    for (int i = 0; i < fed_queues; i++) count += model.q_count[16 * c + fed_profiles[c][i]];
    return count;
  endfunction

  function automatic bit is_fed_profile(int c, int p);
    for (int i = 0; i < fed_queues; i++) if (fed_profiles[c][i] == p) return 1;
    return 0;
  endfunction

  function automatic void fed_top_up();
    int need[RATE_CHANNELS];
    int left;
    left = 0;
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      need[c] = fed_target - fed_backlog(c);
      if (need[c] > 0) left += need[c];
    end
    while (left > 0) begin
      for (int c = 0; c < RATE_CHANNELS; c++) begin
        if (need[c] > 0) begin
          fed_push(c);
          need[c]--;
          left--;
        end
      end
    end
  endfunction

  // pairs go into the port queue ahead of the top-up
  always @(posedge clk) begin
    if (fed_pair_every > 0 && cycle % fed_pair_every == 0) begin
      int c;
      int p;
      c = int'($urandom % RATE_CHANNELS);
      do p = int'($urandom % 16); while (is_fed_profile(c, p));
      repeat (2) void'(send(p, c, 64, 0));
      rate_pushed[16 * c + p] += 2;
    end
    if (fed_on && cycle % 8 == 0) fed_top_up();
  end

  function automatic void fed_clear(input int queues);
    fed_queues = queues;
    for (int c = 0; c < RATE_CHANNELS; c++)
      for (int i = 0; i < 16; i++) fed_profiles[c][i] = rate_profile(c, i);
    foreach (rate_pushed[q]) begin
      rate_pushed[q] = 0;
      rate_done[q] = 0;
    end
  endfunction

  // capacity, then warm-up
  task automatic fed_capacity();
    longint caps;
    feeder_min = 1048575;
    feeder_max = 1048575;
    feeder_depth = 1;
    feeder_mask = (1 << RATE_CHANNELS) - 1;
    caps = cap_count;
    feeder_on = 1;
    while (cap_count == caps) @(posedge clk);
    wait_cycles(400);
  endtask

  // decisions, thinnest backlog, ended symbols
  task automatic fed_window(input int window, output real decisions, output int least, output int ended);
    longint c0;
    longint s0;
    int     ends[RATE_CHANNELS];
    c0 = cycle;
    s0 = seg_count;
    least = 1 << 30;
    ended = 0;
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      ends[c] = model.ncp_sym[c];
      if (model.open_symbols(c) == 0) ended++;
    end

    repeat (window) begin
      @(posedge clk);
      for (int c = 0; c < RATE_CHANNELS; c++) if (fed_held(c) < least) least = fed_held(c);
    end

    decisions = real'(seg_count - s0) / real'(cycle - c0);
    for (int c = 0; c < RATE_CHANNELS; c++) ended += model.ncp_sym[c] - ends[c];
  endtask

  // The core reset also brings every register, pointer and credit back to its
  // reset value, so no load sees the one before.
  task automatic fed_stop();
    fed_on = 0;
    fed_pair_every = 0;
    feeder_on = 0;
    u_mac.q.flush();
    u_framer.q.flush();
    core_reset_pulse(4);
    wait_restart();
    feeder_mask = 'hFF;
  endtask

  // TEST: DECISION RATE AT THE RESET REGISTERS
  // No register is written: codewords of 1,800 bytes, overhead 64, every
  // weight 1 and factor 16. Modem p holds profile p on every channel. +loads=
  // lists the loads, each a number of busy queues on each of channels 0 to 4,
  // x64 for 64-byte packets or m for mixed ones (half 64 bytes, half 65 to
  // 3,000), and f for a backlog fed at 200 a channel or a for 700 a channel
  // filled ahead. The rate is counted over 8,000 edges, 2,400 filled ahead,
  // and every channel must hold more than 190 packets and its symbol through
  // the window. A core reset parts the loads. At one decision per edge a
  // symbol of mixed packets lasts about 9,100 edges, so warm-up and window
  // fit in the first one with only a few percent to spare.
  function automatic bit reset_cw_load(input string item, output int queues, output int size, output bit ahead);
    int    digits;
    string kind;
    digits = 0;
    while (digits < item.len() && item[digits] >= "0" && item[digits] <= "9") digits++;
    queues = (digits > 0) ? item.substr(0, digits - 1).atoi() : 0;
    kind = (digits < item.len()) ? item.substr(digits, item.len() - 1) : "";
    size = (kind == "mf" || kind == "ma") ? RATE_MIXED : RATE_64;
    ahead = kind == "x64a" || kind == "ma";
    return queues >= 1 && queues <= 16 && (kind == "x64f" || kind == "x64a" || kind == "mf" || kind == "ma");
  endfunction

  task automatic rate_reset_cw_load(input int queues, input int size, input bit ahead);
    real   decisions;
    int    least;
    int    ended;
    string load;
    load = $sformatf("%s on each of five channels, %s packets, ", busy_text(queues), rate_size_name(size));
    if (ahead) load = {load, "filled ahead"};
    else load = {load, "fed"};

    // modem p on profile p
    for (int p = 0; p < 16; p++) ops.map_modem(p, all_profiles(p));
    ahb_sync();
    fed_clear(queues);
    fed_size = size;

    // backlog with no capacity
    if (ahead) begin
      for (int k = 0; k < 700 * RATE_CHANNELS; k++) fed_push(k % RATE_CHANNELS);
    end else begin
      fed_target = 200;
      fed_top_up();
      fed_on = 1;
    end
    wait_sent(20000);
    wait_cycles(100);

    // measured window
    fed_capacity();
    fed_window(ahead ? 2400 : 8000, decisions, least, ended);
    $display("rate_reset_cw: %s: %0.4f decisions per edge, at least %0d packets queued a channel, %0d symbols ended",
             load, decisions, least, ended);
    if (least <= 190) fail($sformatf("rate_reset_cw: a channel held only %0d packets in the window with %s", least, load));
    if (ended > 0) fail($sformatf("rate_reset_cw: %0d symbols ended or missing in the window with %s", ended, load));
    if (decisions < 1.0) fail($sformatf("rate_reset_cw: decision rate %0.4f below one per cycle with %s", decisions, load));
    fed_stop();
  endtask

  task automatic test_rate_reset_cw();
    string load_list;
    string items[$];
    int    queues;
    int    size;
    bit    ahead;
    if (!$value$plusargs("loads=%s", load_list)) load_list = "16x64f,16mf,16ma,3mf";
    parse_names(load_list, items);
    watchdog = 20000 * items.size();
    u_seg_ready.set(0, 100);
    u_ncp_ready.set(0, 100);
    foreach (items[i]) begin
      if (!reset_cw_load(items[i], queues, size, ahead)) fail($sformatf("rate_reset_cw: unknown load %s", items[i]));
      else rate_reset_cw_load(queues, size, ahead);
    end
  endtask

  // TEST: DECISION RATE AROUND CREDIT RELOADS
  // One packet a codeword (CW_BYTES 64). On each of channels 0 to 4 profile
  // P keeps weight 1 and a backlog of about 120 packets, and every other
  // profile gets weight 4. Every 24 edges two packets go to another profile
  // of one channel. That profile holds credit from the last reload, so while
  // its packets wait for their costs, P at credit 0 is masked and the
  // channel's turns are skipped. The other four channels must take them.
  task automatic test_rate_reload();
    real decisions;
    int  least;
    int  ended;
    watchdog = 30000;
    u_seg_ready.set(0, 100);
    u_ncp_ready.set(0, 100);

    // codewords, weights and map
    ops.reg_write(A_CW_BYTES, 64);
    for (int c = 0; c < RATE_CHANNELS; c++)
      for (int p = 0; p < 16; p++) if (p != rate_profile(c, 0)) ops.set_factor(c, p, 4, 16);
    for (int p = 0; p < 16; p++) ops.map_modem(p, all_profiles(p));
    ahb_sync();
    fed_clear(1);
    fed_size = RATE_64;

    // backlog with no capacity
    fed_target = 120;
    fed_top_up();
    fed_on = 1;
    wait_sent(5000);
    wait_cycles(100);

    // pairs and measured window
    fed_pair_every = 24;
    fed_capacity();
    fed_window(8000, decisions, least, ended);
    $display("rate_reload: one busy queue of weight 1 on each of five channels beside weight 4, a pair every 24 edges: %0.4f decisions per edge, at least %0d packets queued a channel, %0d symbols ended",
             decisions, least, ended);
    if (least <= fed_target / 2) fail($sformatf("rate_reload: a busy queue held only %0d packets in the window", least));
    if (ended > 0) fail($sformatf("rate_reload: %0d symbols ended or missing in the window", ended));
    if (decisions < 1.0) fail($sformatf("rate_reload: decision rate %0.4f below one per cycle", decisions));
    fed_stop();
  endtask

  // TEST: WEIGHTS ON ONE BUSY CHANNEL
  // Only channel 0 has work, so the queue just picked is often not eligible
  // at the next opening pick while it still holds credit. Profiles 2 and 9
  // with weights 8 and 1 share 64-byte packets in 1,800-byte codewords, and
  // the first 27 codewords must give profile 2 at least 22. Then one packet
  // a codeword (CW_BYTES 64) over weights 255, 0 and 1, where the heavy
  // profile must take at least 290 of a symbol's 300 codewords.
  task automatic test_weights_one();
    int count[16];
    watchdog = 60000;

    // weights 8 and 1
    ops.set_factor(0, 2, 8, 16);
    ops.set_factor(0, 9, 1, 16);
    ops.map_modem(3000, all_profiles(2));
    ops.map_modem(3001, all_profiles(9));
    ahb_sync();
    for (int k = 0; k < 1800; k++) void'(send(3000 + k % 2, 0, 64, 0));
    wait_sent(10000);
    wait_cycles(50);
    open_log.delete();
    log_on = 1;
    capacity(0, 120000, 0);
    while (open_log.size() < 27 && cycle - test_start < 30000) @(posedge clk);
    log_on = 0;
    foreach (count[p]) count[p] = 0;
    for (int i = 0; i < 27 && i < open_log.size(); i++) count[open_log[i] & 15]++;
    $display("weights_one: the first %0d codewords held %0d of profile 2 (weight 8) and %0d of profile 9 (weight 1)",
             open_log.size(), count[2], count[9]);
    if (open_log.size() < 27) fail($sformatf("weights_one: only %0d codewords opened on channel 0", open_log.size()));
    else if (count[2] < 22)
      fail($sformatf("weights_one: profile 2 of weight 8 opened %0d of the first 27 codewords against profile 9 of weight 1, expected at least 22",
                     count[2]));
    drain(20000, 120000);

    // weights 255, 0 and 1, one packet a codeword
    ops.reg_write(A_CW_BYTES, 64);
    ops.set_factor(0, 4, 255, 16);
    ops.set_factor(0, 5, 0, 16);
    ops.set_factor(0, 6, 1, 16);
    ops.map_modem(3002, all_profiles(4));
    ops.map_modem(3003, all_profiles(5));
    ops.map_modem(3004, all_profiles(6));
    ahb_sync();
    for (int k = 0; k < 1100; k++) void'(send(3002 + k % 3, 0, 64, 0));
    wait_sent(10000);
    wait_cycles(50);
    open_log.delete();
    log_on = 1;
    capacity(0, 300 * (64 + 64), 0);
    while (model.open_symbols(0) + u_framer.pending(0) != 0 && cycle - test_start < 40000) @(posedge clk);
    log_on = 0;
    foreach (count[p]) count[p] = 0;
    foreach (open_log[i]) count[open_log[i] & 15]++;
    $display("weights_one: a symbol of %0d codewords held %0d of profile 4 (weight 255), %0d of profile 5 (weight 0) and %0d of profile 6 (weight 1)",
             open_log.size(), count[4], count[5], count[6]);
    if (open_log.size() != 300) fail($sformatf("weights_one: %0d codewords in a symbol with room for 300", open_log.size()));
    if (count[4] < 290)
      fail($sformatf("weights_one: profile 4 of weight 255 opened %0d of 300 codewords against weights 0 and 1, expected at least 290",
                     count[4]));
    drain(20000, 40000);
  endtask

  // TEST: WEIGHTS ON FIVE BUSY CHANNELS
  // The weights of test_weights_one with channels 0 to 4 all busy, the
  // slice's ordinary load, and one 64-byte packet a codeword (CW_BYTES 64).
  // Profiles 2 and 9 with weights 8 and 1 get alternate packets, and on every
  // channel profile 2 must take at least 22 of the first 27 codewords. Then
  // weights 255, 0 and 1 on profiles 4, 5 and 6, with packets sent in the
  // order 5, 4, 6, 4, so that arrival order alone would give 2 to 1 to 1. On
  // every channel the symbol must hold 300 codewords and profile 4 at least
  // 290 of them.
  task automatic test_weights_five();
    int     count[RATE_CHANNELS][16];
    int     first[RATE_CHANNELS][16];
    int     opened[RATE_CHANNELS];
    int     order[4];
    int     channel;
    longint start;
    string  line;
    watchdog = 100000;

    // weights 8 and 1
    ops.reg_write(A_CW_BYTES, 64);
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      ops.set_factor(c, 2, 8, 16);
      ops.set_factor(c, 9, 1, 16);
    end
    ops.map_modem(3020, all_profiles(2));
    ops.map_modem(3021, all_profiles(9));
    ahb_sync();
    for (int k = 0; k < 700; k++)
      for (int c = 0; c < RATE_CHANNELS; c++) void'(send(3020 + k % 2, c, 64, 0));
    wait_sent(20000);
    wait_cycles(50);

    open_log.delete();
    log_on = 1;
    for (int c = 0; c < RATE_CHANNELS; c++) capacity(c, 30000, 0);
    start = cycle;
    while (weights_five_open() && cycle - start < 20000) @(posedge clk);
    log_on = 0;

    foreach (count[c, p]) begin
      count[c][p] = 0;
      first[c][p] = 0;
    end
    foreach (opened[c]) opened[c] = 0;
    foreach (open_log[i]) begin
      channel = open_log[i] >> 4;
      if (channel >= RATE_CHANNELS) continue;
      if (opened[channel] < 27) first[channel][open_log[i] & 15]++;
      opened[channel]++;
      count[channel][open_log[i] & 15]++;
    end
    line = "";
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      if (c > 0) line = {line, ";"};
      line = {line, $sformatf(" ch%0d %0d to %0d of the first 27, %0d to %0d of %0d", c, first[c][2], first[c][9], count[c][2], count[c][9], opened[c])};
    end
    $display("weights_five: profile 2 (weight 8) to profile 9 (weight 1) codewords:%s", line);
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      if (opened[c] < 27) fail($sformatf("weights_five: only %0d codewords opened on channel %0d", opened[c], c));
      else if (first[c][2] < 22)
        fail($sformatf("weights_five: profile 2 of weight 8 opened %0d of the first 27 codewords of channel %0d against profile 9 of weight 1, expected at least 22",
                       first[c][2], c));
    end
    drain(30000, 120000);

    // weights 255, 0 and 1
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      ops.set_factor(c, 4, 255, 16);
      ops.set_factor(c, 5, 0, 16);
      ops.set_factor(c, 6, 1, 16);
    end
    ops.map_modem(3022, all_profiles(4));
    ops.map_modem(3023, all_profiles(5));
    ops.map_modem(3024, all_profiles(6));
    ahb_sync();
    order = '{3023, 3022, 3024, 3022};
    for (int k = 0; k < 600; k++)
      for (int c = 0; c < RATE_CHANNELS; c++) void'(send(order[k % 4], c, 64, 0));
    wait_sent(20000);
    wait_cycles(50);

    open_log.delete();
    log_on = 1;
    for (int c = 0; c < RATE_CHANNELS; c++) capacity(c, 300 * (64 + 64), 0);
    start = cycle;
    while (weights_five_open() && cycle - start < 20000) @(posedge clk);
    log_on = 0;

    foreach (count[c, p]) count[c][p] = 0;
    foreach (opened[c]) opened[c] = 0;
    foreach (open_log[i]) begin
      channel = open_log[i] >> 4;
      if (channel >= RATE_CHANNELS) continue;
      opened[channel]++;
      count[channel][open_log[i] & 15]++;
    end
    line = "";
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      if (c > 0) line = {line, ";"};
      line = {line, $sformatf(" ch%0d %0d, %0d and %0d of %0d", c, count[c][4], count[c][5], count[c][6], opened[c])};
    end
    $display("weights_five: profiles 4, 5 and 6 (weights 255, 0 and 1) codewords:%s", line);
    for (int c = 0; c < RATE_CHANNELS; c++) begin
      if (opened[c] != 300) fail($sformatf("weights_five: %0d codewords in the symbol of channel %0d with room for 300", opened[c], c));
      if (count[c][4] < 290)
        fail($sformatf("weights_five: profile 4 of weight 255 opened %0d of 300 codewords of channel %0d against weights 0 and 1, expected at least 290",
                       count[c][4], c));
    end
    drain(30000, 40000);
  endtask

  function automatic bit weights_five_open();
    for (int c = 0; c < RATE_CHANNELS; c++) if (model.open_symbols(c) + u_framer.pending(c) != 0) return 1;
    return 0;
  endfunction

  // TEST: NCP ENTRY OF A CODEWORD THAT RULE 1 FILLS
  // Codeword 1 takes 1,800 bytes of a 2,000-byte packet and closes full.
  // Codeword 2 opens at start 1,864 with the last 200 bytes and stays open
  // for the next packet, and rule 1 then fills it with 400 bytes of that
  // packet, which ends the symbol at 2,528 units. The entry of codeword 2
  // must be short.
  task automatic test_ncp_short();
    bit found;
    watchdog = 20000;
    ops.map_modem(3010, all_profiles(3));
    ahb_sync();
    void'(send(3010, 0, 2000, 0));
    void'(send(3010, 0, 1000, 0));
    wait_sent(200);
    wait_cycles(40);
    ncp_log.delete();
    ncp_log_edge.delete();
    log_on = 1;
    capacity(0, 1800 + 64 + 200 + 64 + 400, 0);
    while (model.open_symbols(0) + u_framer.pending(0) != 0 && cycle - test_start < 5000) @(posedge clk);
    log_on = 0;
    found = 0;
    foreach (ncp_log[i]) begin
      if (ncp_log[i][2:0] != 0) continue;
      if (ncp_log[i][3]) begin
        if (ncp_log[i][27:8] != 2528 || ncp_log[i][28])
          fail($sformatf("ncp_short: end entry with start %0d and short %0d, expected 2528 and 0", ncp_log[i][27:8], ncp_log[i][28]));
      end else if (ncp_log[i][27:8] == 1864) begin
        found = 1;
        $display("ncp_short: entry of the codeword at start 1864, profile %0d, short %0d", ncp_log[i][7:4], ncp_log[i][28]);
        if (!ncp_log[i][28]) fail("ncp_short: the codeword at start 1864 that rule 1 fills has an NCP entry with short 0");
      end
    end
    if (!found) fail("ncp_short: no NCP entry at start 1864 on channel 0");
    drain(5000, 5000);
  endtask

  // TEST: RULE 4 WITH A DESCRIPTOR IN THE ENQUEUE PIPELINE
  // On a quiet slice a capacity request for channel 0 is taken on edge r
  // and a 64-byte descriptor for it on edge r+1, r+2 or r+3. The symbol must
  // stay open, and the first segment command must come within 11 edges of
  // the descriptor, with no end entry before it.
  task automatic test_end_pipeline();
    int unsigned handle;
    longint      end_edge;
    watchdog = 20000;
    ops.map_modem(3020, all_profiles(5));
    ahb_sync();
    for (int gap = 1; gap <= 3; gap++) begin
      wait_cycles(50);
      lat_result.delete();
      lat_taken.delete();
      lat_watch.delete();
      ncp_log.delete();
      ncp_log_edge.delete();
      log_on = 1;
      @(negedge clk);
      capacity(0, 5000, 0);
      repeat (gap) @(negedge clk);
      handle = u_mac.q.push_urgent(3020, 0, 64, gap);
      lat_watch[handle] = 1;
      wait_cycles(40);
      log_on = 0;
      end_edge = -1;
      foreach (ncp_log[i]) if (ncp_log[i][2:0] == 0 && ncp_log[i][3] && end_edge < 0) end_edge = ncp_log_edge[i];
      if (!lat_taken.exists(handle) || lat_taken[handle] - last_cap_edge != gap) begin
        fail($sformatf("end_pipeline: descriptor not taken on edge r+%0d of the capacity request", gap));
      end else if (!lat_result.exists(handle)) begin
        fail($sformatf("end_pipeline: descriptor taken on edge r+%0d of the capacity request had no segment within 40 edges, and the end entry was taken on edge r+%0d",
                       gap, end_edge - last_cap_edge));
      end else begin
        $display("end_pipeline: descriptor taken on edge r+%0d of the capacity request took %0d edges", gap, lat_result[handle]);
        if (lat_result[handle] > 11)
          fail($sformatf("end_pipeline: descriptor taken on edge r+%0d of the capacity request took %0d edges, above 11", gap, lat_result[handle]));
        if (end_edge >= 0 && end_edge <= lat_taken[handle] + lat_result[handle])
          fail($sformatf("end_pipeline: end entry before the first segment of a descriptor taken on edge r+%0d of the capacity request", gap));
      end
      drain(3000, 5000);
    end
  endtask

  // TEST: MAP_CUR WRITES AROUND A PENDING CHANGE
  // Modem 88 takes a change from profile 4 to 11 on channel 2, and MAP_CUR is
  // then written back to profile 4 everywhere. Modem 89 has no change pending
  // (MAP_PEND names channel 3 and its profile 4) when MAP_CUR is written to
  // profile 11 everywhere. Neither write may make a change.
  task automatic test_map_cur();
    int unsigned handle;
    int unsigned cur_word;
    int unsigned pend_word;
    int          busy;
    int          modem;
    int          chan;
    int          expected;
    watchdog = 30000;

    // the change of modem 88 is taken
    ops.map_modem(88, all_profiles(4));
    ahb_sync();
    ops.change(88, 2, 11);
    ahb_sync();
    handle = send(88, 2, 100, 0);
    wait_sent(200);
    capacity(2, 5000, 0);
    drain(5000, 5000);
    wait_slots_free(2000);
    if (model.pkts[model.by_handle[handle]].profile != 11) fail("map_cur: modem 88 did not take its change to profile 11");

    // modem 89 with MAP_PEND naming channel 3 and no change
    ops.map_modem(89, all_profiles(4));
    ops.change(89, 3, 4);
    ahb_sync();

    for (int k = 0; k < 2; k++) begin
      modem = 88 + k;
      chan = 2 + k;
      expected = (k == 0) ? 4 : 11;
      ops.reg_write(A_MAP + 8 * modem, all_profiles(expected));
      ahb_sync();
      wait_cycles(20);
      handle = send(modem, chan, 100, 0);
      wait_sent(200);
      wait_cycles(30);
      status_busy(busy);
      if (busy != 0) fail($sformatf("map_cur: %0d handoff slots busy after a descriptor of modem %0d behind its MAP_CUR write", busy, modem));
      capacity(chan, 5000, 0);
      drain(5000, 5000);
      wait_slots_free(2000);
      reg_read(A_MAP + 8 * modem, cur_word);
      reg_read(A_MAP + 8 * modem + 4, pend_word);
      $display("map_cur: modem %0d after MAP_CUR of profile %0d: descriptor on profile %0d, MAP_CUR %08h, MAP_PEND %08h",
               modem, expected, model.pkts[model.by_handle[handle]].profile, cur_word, pend_word);
      if (model.pkts[model.by_handle[handle]].profile != expected)
        fail($sformatf("map_cur: descriptor of modem %0d on channel %0d went to profile %0d after MAP_CUR was written with profile %0d",
                       modem, chan, model.pkts[model.by_handle[handle]].profile, expected));
      if (((cur_word >> (4 * chan)) & 15) != expected)
        fail($sformatf("map_cur: MAP_CUR of modem %0d reads %08h after a write of profile %0d everywhere", modem, cur_word, expected));
      if ((pend_word & 'hF7) != ((expected << 4) | chan))
        fail($sformatf("map_cur: MAP_PEND of modem %0d reads %08h, expected %08h", modem, pend_word, (expected << 4) | chan));
    end
  endtask

  // TEST: MAP_CUR WRITES WITH A PROFILE PER CHANNEL
  // Modems 90 to 92 hold a different profile on most channels, and MAP_PEND
  // names a channel whose pending profile another channel holds as well.
  // Modem 90 has a change on channel 1 to profile 9 pending while channel 4
  // holds 9, and modem 92 one on channel 3 to 6 while channel 0 holds 6.
  // Modem 90's MAP_CUR write moves channel 1 to profile 0 and channel 4 to
  // 12, and modem 92's keeps channel 3 and moves channel 0 to 10. Each
  // change stays pending and the next descriptor takes it. Modem 91 has no
  // change pending on channel 2 at profile 5, which channel 5 holds too.
  // Its write gives channel 2 profile 7 and channel 5 profile 13, so
  // MAP_PEND follows to 7. Its next descriptor must queue on profile 7,
  // behind a packet of modem 93, without a handoff slot. A slot opened there
  // would stay busy until that packet is picked, so STATUS would show it.
  task automatic test_map_cur_mixed();
    int          modems[3];
    int          pend_channels[3];
    int          pend_profiles[3];
    bit          changes[3];
    int unsigned old_words[3];
    int unsigned new_words[3];
    int unsigned handles[3];
    int unsigned cur_word;
    int unsigned pend_word;
    int unsigned expected_cur;
    int          expected_profile;
    int          profile;
    int          busy;
    watchdog = 20000;
    modems = '{90, 92, 91};
    pend_channels = '{1, 3, 2};
    pend_profiles = '{9, 6, 5};
    changes = '{1, 1, 0};
    old_words = '{32'hFEA9_8632, 32'hC0B2_84D6, 32'hD25B_0541};
    new_words = '{32'h7E1C_8305, 32'hC942_81DA, 32'h93DB_0746};

    // map words and MAP_PEND
    foreach (modems[i]) begin
      ops.map_modem(modems[i], old_words[i]);
      ops.change(modems[i], pend_channels[i], pend_profiles[i]);
    end
    ops.map_modem(93, all_profiles(7));
    ahb_sync();

    // MAP_CUR writes
    foreach (modems[i]) ops.reg_write(A_MAP + 8 * modems[i], new_words[i]);
    ahb_sync();
    wait_cycles(20);

    // MAP_PEND before any descriptor
    foreach (modems[i]) begin
      plain_read(A_MAP + 8 * modems[i] + 4, pend_word);
      expected_profile = changes[i] ? pend_profiles[i] : int'((new_words[i] >> (4 * pend_channels[i])) & 15);
      if (pend_word != ((expected_profile << 4) | pend_channels[i]))
        fail($sformatf("map_cur_mixed: MAP_PEND of modem %0d reads %08h after MAP_CUR %08h, expected %08h",
                       modems[i], pend_word, new_words[i], (expected_profile << 4) | pend_channels[i]));
    end

    // modem 91 behind modem 93 on channel 2, no capacity yet
    void'(send(93, pend_channels[2], 100, 0));
    handles[2] = send(modems[2], pend_channels[2], 100, 0);
    wait_sent(200);
    wait_cycles(30);
    status_busy(busy);
    if (busy != 0)
      fail($sformatf("map_cur_mixed: %0d handoff slots busy after a descriptor of modem %0d with no change pending", busy, modems[2]));

    // the pending changes are taken
    handles[0] = send(modems[0], pend_channels[0], 100, 0);
    handles[1] = send(modems[1], pend_channels[1], 100, 0);
    wait_sent(200);
    foreach (pend_channels[i]) capacity(pend_channels[i], 5000, 0);
    drain(5000, 5000);
    wait_slots_free(2000);

    // profiles taken and words left
    foreach (modems[i]) begin
      if (changes[i]) begin
        expected_profile = pend_profiles[i];
        expected_cur = (new_words[i] & ~(32'hF << (4 * pend_channels[i]))) | (pend_profiles[i] << (4 * pend_channels[i]));
      end else begin
        expected_profile = int'((new_words[i] >> (4 * pend_channels[i])) & 15);
        expected_cur = new_words[i];
      end
      profile = model.by_handle.exists(handles[i]) ? model.pkts[model.by_handle[handles[i]]].profile : -1;
      plain_read(A_MAP + 8 * modems[i], cur_word);
      plain_read(A_MAP + 8 * modems[i] + 4, pend_word);
      $display("map_cur_mixed: modem %0d channel %0d: descriptor on profile %0d, MAP_CUR %08h, MAP_PEND %08h",
               modems[i], pend_channels[i], profile, cur_word, pend_word);
      if (profile != expected_profile)
        fail($sformatf("map_cur_mixed: descriptor of modem %0d on channel %0d went to profile %0d, expected %0d",
                       modems[i], pend_channels[i], profile, expected_profile));
      if (cur_word != expected_cur)
        fail($sformatf("map_cur_mixed: MAP_CUR of modem %0d reads %08h, expected %08h", modems[i], cur_word, expected_cur));
      if (pend_word != ((expected_profile << 4) | pend_channels[i]))
        fail($sformatf("map_cur_mixed: MAP_PEND of modem %0d reads %08h, expected %08h",
                       modems[i], pend_word, (expected_profile << 4) | pend_channels[i]));
    end
  endtask

  // TEST: PORTS AT THE FIRST EDGE OF A RESET
  // rst_n falls between two clk edges, at five phases, while desc_valid and
  // cap_valid are high and the slice drives desc_ready, cap_ready, seg_valid,
  // ncp_valid and crd_valid high. Held outputs keep seg_valid and ncp_valid
  // high, discarded descriptors return credits and requests for channel 7 are
  // dropped. Then hresetn falls in a wait state of a SCHED read, at four
  // phases. Every edge with its reset low is judged, the first included.
  bit     reset_watch = 0;
  int     reset_phase = 0;
  int     core_low_edges = 0;
  int     fabric_low_edges = 0;

  always @(posedge clk) begin
    if (reset_watch && !rst_n) begin
      string high;
      high = "";
      if (desc_ready !== 1'b0) high = {high, " desc_ready"};
      if (cap_ready !== 1'b0) high = {high, " cap_ready"};
      if (seg_valid !== 1'b0) high = {high, " seg_valid"};
      if (ncp_valid !== 1'b0) high = {high, " ncp_valid"};
      if (crd_valid !== 1'b0) high = {high, " crd_valid"};
      if (high != "")
        fail($sformatf("reset_edge: not low at clk edge %0d with rst_n low (fall at phase %0d of 10):%s", core_low_edges + 1, reset_phase, high));
      core_low_edges++;
    end
  end

  always @(posedge hclk) begin
    if (reset_watch && !hresetn) begin
      if (hreadyout !== 1'b1)
        fail($sformatf("reset_edge: hreadyout low at hclk edge %0d with hresetn low (fall at phase %0d of 10)", fabric_low_edges + 1, reset_phase));
      fabric_low_edges++;
    end
  end

  task automatic test_reset_edge();
    realtime period;
    realtime hperiod;
    bit      done;
    int      id;
    watchdog = 40000;
    period = 2.0 * clk_half;
    hperiod = 2.0 * HCLK_HALF;
    ops.map_modem(3030, all_profiles(6));
    ahb_sync();
    reset_watch = 1;

    for (int k = 0; k < 5; k++) begin
      reset_phase = 2 * k + 1;

      // held outputs, then descriptors, discards and dropped requests back to back
      u_seg_ready.set(2, 0);
      u_ncp_ready.set(2, 0);
      void'(send(3030, 0, 3000, 0));
      capacity(0, 100000, 0);
      wait_sent(200);
      wait_cycles(30);
      for (int n = 0; n < 400; n++) begin
        void'(send(3030, 1, (n % 2 == 0) ? 0 : 64, 0));
        capacity(7, 100, 0);
      end

      // rst_n falls where all seven are high
      done = 0;
      for (int n = 0; n < 300 && !done; n++) begin
        @(posedge clk);
        #(period * reset_phase / 10.0);
        if (desc_valid && desc_ready && cap_valid && cap_ready && seg_valid && ncp_valid && crd_valid) begin
          rst_n = 0;
          rst_fall = cycle;
          model.core_reset(cycle);
          core_low_edges = 0;
          done = 1;
        end
      end
      u_mac.q.flush();
      u_framer.q.flush();
      u_seg_ready.set(0, 100);
      u_ncp_ready.set(0, 100);
      if (!done) begin
        fail("reset_edge: the five outputs and both valids were never high together");
        core_reset_pulse(4);
      end else begin
        repeat (4) @(negedge clk);
        rst_n = 1;
        rst_rise = cycle;
      end
      wait_restart();
      drain(20000, 100000);
    end

    for (int k = 0; k < 4; k++) begin
      reset_phase = 2 * k + 2;
      done = 0;
      for (int tries = 0; tries < 20 && !done; tries++) begin
        id = ops.post(0, A_SCHED + 4 * (16 + k), 2, 0, EXPECT_ANY, 0, 0);
        while (!done && !ops.done[id]) begin
          @(posedge hclk);
          #(hperiod * reset_phase / 10.0);
          if (u_ahb.data_op == id && !hreadyout && hresetn) begin
            fabric_low_edges = 0;
            u_ahb.fabric_reset(4);
            done = 1;
          end
        end
      end
      if (!done) fail("reset_edge: no wait state of a SCHED read found");
      while (!hresetn) @(posedge hclk);
      ahb_sync();
      wait_cycles(50);
    end
    reset_watch = 0;
  endtask

  // RUN
  task automatic finish_run();
    model.finish(cycle);
    $display("model: %0d pick order checks, %0d rule 3 picks that sent no byte", model.wrr_checks, model.wrr_winners);
    $display("FIGURE cycles %0d", cycle);
    if (failures + model.errors + u_ahb.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures + model.errors + u_ahb.failures);
    $finish;
  endtask

  initial begin
    real   period;
    string tests[$];
    model = new(CHANNELS);
    if (!$value$plusargs("period_ns=%f", period)) period = 1.111;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    clk_half = period / 2.0;
    // both resets from the start, released one after the other
    #0.1;
    u_mac.q.next_handle = 32'h0100_0000 * (seed % 256);
    ops = new(model);
    u_ahb.ops = ops;
    u_ahb.fabric_reset(4);
    repeat (GRACE + 2) @(posedge clk);
    checks_on = 1;
    while (!hresetn) @(posedge hclk);
    u_ahb.checks_on = 1;
    @(negedge clk);
    rst_n = 1;
    rst_rise = cycle;
    wait_restart();

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period);
    parse_names(test_name, tests);
    foreach (tests[i]) begin
      // tests of one run are parted by a drain and a core reset
      if (i > 0) begin
        drain(30000, 50000);
        core_reset_pulse(4);
        wait_restart();
      end
      test_start = cycle;
      case (tests[i])
        "workload":     test_workload();
        "latency":      test_latency();
        "latency_behind": test_latency_behind();
        "load_wait":    test_load_wait();
        "spill_wait":   test_spill_wait();
        "handoff":      test_handoff();
        "reset_core":   test_reset_core();
        "reset_fabric": test_reset_fabric();
        "backpressure": test_backpressure();
        "slots_full":   test_slots_full();
        "credits":      test_credits();
        "capacity":     test_capacity();
        "interleave":   test_interleave();
        "regs":         test_regs();
        "random":       test_random();
        "rule1_credit": test_rule1_credit();
        "rate_queues":  test_rate_queues();
        "prefetch":     test_prefetch();
        "pool_pairs":   test_pool_pairs();
        "prefetch_all": test_prefetch_all();
        "prefetch_top": test_prefetch_top();
        "prefetch_cold": test_prefetch_cold();
        "prefetch_room": test_prefetch_room();
        "rate_codeword": test_rate_codeword();
        "weights_one":  test_weights_one();
        "weights_five": test_weights_five();
        "rate_reset_cw": test_rate_reset_cw();
        "rate_reload":  test_rate_reload();
        "ncp_short":    test_ncp_short();
        "end_pipeline": test_end_pipeline();
        "map_cur":      test_map_cur();
        "map_cur_mixed": test_map_cur_mixed();
        "reset_edge":   test_reset_edge();
        default:        fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    drain(30000, 50000);
    finish_run();
  end

endmodule
