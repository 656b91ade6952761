// Segment cutter: packet state per queue, segment lengths, costs and segment commands.
module dps_cutter #(
  parameter int CHANNELS = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // CONFIGURATION
  input  logic [11:0]        cfg_cw_bytes,
  input  logic [11:0]        cfg_cw_overhead,
  input  logic [127:0][11:0] cfg_factor,

  // ENQUEUE EVENTS
  input  logic               enq_valid,
  input  logic [6:0]         enq_queue,
  input  logic [13:0]        enq_len,
  input  logic [31:0]        enq_handle,
  input  logic [5:0]         enq_tag,
  input  logic               enq_soon_valid,
  input  logic [6:0]         enq_soon_queue,
  input  logic               splice_valid,
  input  logic [6:0]         splice_queue,
  input  logic [12:0]        splice_count,
  input  logic [7:0]         inflight_chan,
  output logic               direct_valid,
  output logic [6:0]         direct_queue,

  // DEQUEUE
  output logic               deq_req_valid,
  output logic [6:0]         deq_req_queue,
  input  logic               deq_resp_valid,
  input  logic [6:0]         deq_resp_queue,
  input  logic [13:0]        deq_resp_len,
  input  logic [13:0]        deq_soon_len,
  input  logic [31:0]        deq_resp_handle,
  input  logic [5:0]         deq_resp_tag,
  input  logic [11:0]        deq_resp_slot,
  output logic               take_valid,
  output logic [11:0]        take_slot,
  output logic               load_take_valid,
  output logic [11:0]        load_take_slot,
  output logic               return_valid,
  output logic [6:0]         return_queue,
  output logic [11:0]        return_slot,

  // FINISHED PACKETS
  output logic               finish_valid,
  output logic [6:0]         finish_queue,

  // PICKS FROM THE FILLER
  input  logic               pick_valid,
  input  logic [6:0]         pick_queue,
  input  logic [1:0]         pick_kind,
  input  logic               pick_open,
  input  logic               pick_close,
  input  logic [19:0]        pick_avail,
  input  logic [15:0]        pick_symbol,
  input  logic               spec_valid,
  input  logic [6:0]         spec_queue,
  input  logic [127:0]       hot,
  input  logic [127:0]       opener,

  // COSTS AND STATUS TO THE FILLER
  output logic               next_cost_valid,
  output logic [6:0]         next_cost_queue,
  output logic [20:0]        next_cost_value,
  output logic               next_cost_close,
  output logic               load_cost_valid,
  output logic [6:0]         load_cost_queue,
  output logic [20:0]        load_cost_value,
  output logic               load_cost_close,
  output logic               next_soon_valid,
  output logic [6:0]         next_soon_queue,
  output logic               load_soon_valid,
  output logic [6:0]         load_soon_queue,
  output logic               load_soon_first,
  output logic [7:0]         chan_pending,
  output logic [127:0]       backlog,
  output logic               cut_ready,
  output logic               size_valid,
  output logic               size_zero,

  // SEGMENT COMMANDS
  output logic               seg_valid,
  input  logic               seg_ready,
  output logic [95:0]        seg_data,

  // COUNTERS
  output logic               cnt_seg
);

  localparam int QUEUES = CHANNELS * 16;
  localparam int QUEUE_CODES = 128;  // every value of a queue number
  localparam int CHANNEL_CODES = 8;
  localparam int BUFFERS = 24;
  localparam int ENTRY_BITS = $clog2(BUFFERS);
  localparam int DEQ_LATENCY = dps_pkg::DEQ_LATENCY;
  localparam int SEG_DEPTH = 4;
  localparam int SEG_BITS = 92;

  localparam logic [1:0] KIND_WHOLE = 2'd0;
  localparam logic [1:0] KIND_SHORT = 2'd2;

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_WAIT = 2'd1;
  localparam logic [1:0] ENTRY_NEXT = 2'd2;
  localparam logic [1:0] ENTRY_CUR = 2'd3;

  // FUNCTIONS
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

  function automatic logic [15:0] first_set16(input logic [15:0] bits);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = bits[i] & ~(|(bits & ((16'h1 << i) - 16'h1)));
    end
    return result;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [BUFFERS-1:0] first_set_entry(input logic [BUFFERS-1:0] bits);
    logic [BUFFERS-1:0] result;
    for (int i = 0; i < BUFFERS; i++) begin
      result[i] = bits[i] & ~(|(bits & ((BUFFERS'(1) << i) - BUFFERS'(1))));
    end
    return result;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode_entry(input logic [BUFFERS-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      if (onehot[i]) begin
        index = index | ENTRY_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [QUEUES-1:0] first_set_queue(input logic [QUEUES-1:0] bits);
    logic [QUEUES-1:0] result;
    logic [CHANNELS-1:0] group_any;
    logic seen;
    seen = 1'b0;
    for (int g = 0; g < CHANNELS; g++) begin
      group_any[g] = |bits[g*16 +: 16];
      result[g*16 +: 16] = (group_any[g] & ~seen) ? first_set16(bits[g*16 +: 16]) : 16'h0;
      seen = seen | group_any[g];
    end
    return result;
  endfunction

  function automatic logic [6:0] encode_queue(input logic [QUEUES-1:0] onehot);
    logic [6:0] index;
    index = '0;
    for (int i = 0; i < QUEUES; i++) begin
      if (onehot[i]) begin
        index = index | 7'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [QUEUES-1:0] queue_hit(input logic valid, input logic [6:0] queue);
    logic [QUEUES-1:0] result;
    for (int q = 0; q < QUEUES; q++) begin
      result[q] = valid & (queue == 7'(q));
    end
    return result;
  endfunction

  // Cost of a segment: bytes times factor in sixteenths, rounded up, plus the overhead of an opening segment.
  function automatic logic [20:0] segment_cost(input logic [11:0] bytes, input logic [11:0] factor, input logic open,
                                               input logic [11:0] overhead);
    logic [24:0] sum;
    sum = 25'(bytes) * 25'(factor) + 25'd15 + (open ? {9'h0, overhead, 4'h0} : 25'h0);
    return sum[24:4];
  endfunction

  // QUEUE STATE
  // Sized for every queue and channel number, so that no read by a signal index passes the end. Entries past the
  // last queue or channel copy a built one (see fold).
  logic [QUEUE_CODES-1:0] q_cur;    // a packet supplies the queue's next segment
  logic [13:0]       q_rem [QUEUE_CODES]; // bytes of that packet not yet covered by a picked segment
  logic [11:0]       q_pool [QUEUE_CODES]; // packets of the queue left in the pool
  logic [QUEUE_CODES-1:0] q_deq;    // dequeue outstanding
  logic [1:0]        q_own [QUEUE_CODES]; // buffer entries waiting or holding a next packet
  logic [QUEUE_CODES-1:0] q_pool_nz;
  logic [1:0]        q_want [QUEUE_CODES]; // next packets that the next two picks use
  logic [QUEUE_CODES-1:0] q_own_nz;
  logic [QUEUE_CODES-1:0] q_fills;  // the first next packet may reach the end of its codeword
  logic [11:0]       factor [QUEUE_CODES];

  // CHANNEL STATE
  logic [11:0]       ch_fill [CHANNEL_CODES]; // bytes in the channel's open codeword
  logic [CHANNEL_CODES-1:0] ch_cwo; // a codeword is open
  logic [3:0]        ch_cwp [CHANNEL_CODES]; // profile that holds it
  logic [11:0]       ch_slack [CHANNEL_CODES]; // room left after the next segment of its queue
  logic [11:0]       slack_built [CHANNELS];

  // PREFETCH BUFFER
  logic [1:0]        e_state [BUFFERS];
  logic [6:0]        e_queue [BUFFERS];
  logic [6:0]        e_queue_now [BUFFERS]; // with the queue of the entry written on this edge
  logic [BUFFERS-1:0] e_behind;     // another entry of the queue comes first
  logic [BUFFERS-1:0] e_load;       // holds a queue's packet whose first cost is still to be worked out
  logic [BUFFERS-1:0] e_promoted;   // copied into the head table, released next cycle
  logic [13:0]       e_len [BUFFERS];
  logic [31:0]       e_handle [BUFFERS];
  logic [5:0]        e_tag [BUFFERS];
  logic [11:0]       e_slot [BUFFERS];  // pool slot, freed once the packet is taken into use

  // HEAD TABLE PORTS
  logic              rf_rd_en;
  logic [6:0]        rf_rd_addr;
  logic [63:0]       rf_rd_data;
  logic              rf_wr_en;
  logic [6:0]        rf_wr_addr;
  logic [63:0]       rf_wr_data;

  // PICK INTAKE
  logic              sp_valid;      // head table read issued last cycle
  logic [6:0]        sp_queue;
  logic              rp_valid;
  logic              mismatch;

  // STAGE S1
  logic              s1_pick;
  logic              s1_load;
  logic              s1_re;
  logic [6:0]        s1_queue;
  logic [6:0]        s1_pick_queue;
  logic [2:0]        s1_chan;
  logic [1:0]        s1_kind;
  logic              s1_open;
  logic              s1_close;
  logic [19:0]       s1_avail;
  logic [15:0]       s1_symbol;
  logic [13:0]       s1_rem;
  logic [11:0]       s1_fill;
  logic [11:0]       s1_room;
  logic [14:0]       s1_diff;
  logic              s1_last;
  logic [11:0]       s1_bytes;
  logic [11:0]       s1_factor;
  logic [BUFFERS-1:0] s1_hit;
  logic              s1_in_buffer;
  logic [13:0]       s1_len;
  logic [31:0]       s1_handle;
  logic [5:0]        s1_tag;
  logic [13:0]       s1_offset;
  logic              s1_whole;
  logic              s1_first;
  logic              s1_short;
  logic              s1_sized;
  logic [SEG_BITS-1:0] s1_command;

  // STAGE S2
  logic              s2_valid;
  logic              s2_load;
  logic [6:0]        s2_queue;
  logic              s2_last;
  logic [13:0]       s2_rem;        // remaining bytes after the picked segment, or the loaded packet
  logic [11:0]       s2_room_after;
  logic              s2_close;
  logic [11:0]       s2_factor;
  logic [BUFFERS-1:0] s2_next_hit;
  logic [BUFFERS-1:0] s2_cur_hit;
  logic [BUFFERS-1:0] s2_own_hit;
  logic              s2_found;
  logic              s2_bypass;     // the next packet arrives from the pool in this cycle
  logic [13:0]       s2_next_len;
  logic              s2_from_next;
  logic              s2_src_ok;
  logic [13:0]       s2_src;
  logic [11:0]       s2_room;
  logic [14:0]       s2_cmp;
  logic              s2_further;
  logic [1:0]        s2_own;
  logic [11:0]       s2_bytes;
  logic              s2_next_close;
  logic              s2_ends;
  logic [1:0]        s2_want;
  logic              s2_next_open;
  logic              s2_clears;
  logic              s2_cont;
  logic [11:0]       s2_slack;
  logic              s2_after_known; // the packet behind the one taken is in the buffer or arriving
  logic [13:0]       s2_after_len;
  logic [QUEUES-1:0] s2_hit;

  // STAGE S3
  logic              s3_valid;
  logic [6:0]        s3_queue;
  logic [11:0]       s3_bytes;
  logic [11:0]       s3_factor;
  logic              s3_open;
  logic              s3_close;
  logic              s3_after;
  logic [13:0]       s3_after_len;
  logic              s3_fills;

  // STAGE L1 AND L2
  logic [CHANNEL_CODES-1:0] chan_holds;
  logic              enq_empty;
  logic              direct;
  logic              soon_leaves;
  logic              soon_empty;
  logic              direct_next;   // next cycle's enqueue is guessed to be a direct take
  logic              direct_soon;   // the enqueue of this cycle was seen as a direct take a cycle ahead
  logic              splice_on_enq;
  logic              enq_pool;
  logic              l1_load;
  logic              l1_re;
  logic              l1_valid;
  logic [6:0]        l1_queue;
  logic [13:0]       l1_src;
  logic              l1_cont;
  logic [11:0]       l1_room;
  logic              l1_further;
  logic [6:0]        ld_queue_any;
  logic [2:0]        ld_chan_any;
  logic [13:0]       ld_src_any;
  logic              ld_cont;
  logic [11:0]       ld_room;
  logic              ld_spliced;
  logic              ld_further;
  logic [14:0]       ld_cmp;
  logic [11:0]       ld_slack;
  logic [14:0]       dt_cmp;
  logic [14:0]       l1_cmp;
  logic              l1_close;
  logic              l1_ends;
  logic [1:0]        l1_want;
  logic              l2_valid;
  logic [6:0]        l2_queue;
  logic [11:0]       l2_bytes;
  logic [11:0]       l2_factor;
  logic              l2_open;
  logic              l2_close;
  logic [QUEUES-1:0] l1_hit;

  // SIZER
  logic              sz_busy;       // from capture until the command is queued
  logic [2:0]        sz_step;
  logic [6:0]        sz_queue;
  logic [1:0]        sz_kind;
  logic [15:0]       sz_symbol;
  logic [13:0]       sz_rem;
  logic [11:0]       sz_bound;
  logic [13:0]       sz_len;
  logic [31:0]       sz_handle;
  logic [5:0]        sz_tag;
  logic [11:0]       sz_factor;
  logic [11:0]       sz_part;       // partial remainder
  logic [7:0]        sz_low;        // dividend bits still to enter, four zero bits follow
  logic [9:0]        sz_quot;
  logic              sz_sat;
  logic [11:0]       sz_quotient;
  logic              sz_done;
  logic [11:0]       sz_bytes;
  logic [23:0]       sz_dividend;
  logic              sz_saturate;
  logic [12:0]       sz_part1;
  logic [12:0]       sz_part2;
  logic              sz_bit1;
  logic              sz_bit2;
  logic [12:0]       sz_try1;
  logic [12:0]       sz_try2;
  logic [SEG_BITS-1:0] sz_command;
  logic              sz_zero;
  logic              sz_push;
  logic              sz_first;

  // LOAD REQUESTS
  logic              ld_valid;
  logic [6:0]        ld_queue;
  logic [13:0]       ld_len;
  logic [1:0]        ld_age;
  logic [BUFFERS-1:0] load_pick;
  logic              ld_fill;
  logic              re_valid;
  logic [6:0]        re_queue;
  logic [13:0]       re_len;
  logic [1:0]        re_age;
  logic [6:0]        load_entry_queue;
  logic [13:0]       load_entry_len;
  logic              load_waited;
  logic              load_overdue;
  logic              load_stall;
  logic              ld_stays;
  logic              re_stays;

  // DEQUEUE
  logic [QUEUES-1:0] need_fetch;
  logic [QUEUES-1:0] may_prefetch;
  logic              room_hot;
  logic [QUEUES-1:0] hot_first;
  logic [QUEUES-1:0] hot_second;
  logic [QUEUES-1:0] urgent_fetch;
  logic [QUEUES-1:0] closing_fetch;
  logic [CHANNELS-1:0] chan_alone; // at most one queue of the channel holds packets
  logic [QUEUES-1:0] replace_now;
  logic [QUEUES-1:0] replace_wish;  // the pick needs a replacement, whether or not it can go now
  logic              owed_valid;    // the replacement of last cycle's pick did not go in that cycle
  logic [6:0]        owed_queue;
  logic [QUEUES-1:0] owed_now;
  logic [QUEUES-1:0] own_full;      // the queue holds two entries
  logic [QUEUES-1:0] s1_use;
  logic [QUEUES-1:0] deq_upper;
  logic [QUEUES-1:0] deq_onehot;
  logic [6:0]        deq_pointer;
  logic [6:0]        deq_choice;
  logic              deq_issue;
  logic [BUFFERS-1:0] free_entries;
  logic [BUFFERS-1:0] alloc_onehot;
  logic [ENTRY_BITS:0] free_count;
  logic [DEQ_LATENCY-1:1] hist_valid;
  logic [6:0]        hist_queue [DEQ_LATENCY-1:1];
  logic [ENTRY_BITS-1:0] deq_req_entry;
  logic [ENTRY_BITS-1:0] hist_entry [DEQ_LATENCY:1];
  logic [QUEUES-1:0] deq_busy;
  logic [QUEUES-1:0] reply_hit;     // response due next cycle
  logic [BUFFERS-1:0] resp_hit;
  logic              resp_need;
  logic              resp_behind;
  logic [2:0]        resp_chan;
  logic              resp_open;
  logic              resp_fills;
  logic              soon_fills;    // resp_fills of this cycle's response, worked out a cycle ahead
  logic              soon_known;    // that response is its queue's first next packet
  logic [6:0]        soon_known_queue;
  logic [QUEUES-1:0] resp_q_hit;

  // RETURNS TO THE POOL
  logic [BUFFERS-1:0] drop_onehot;
  logic              drop;
  logic [6:0]        drop_queue;
  logic [11:0]       drop_slot;
  logic [QUEUES-1:0] drop_hit;
  logic [QUEUES-1:0] spare_hit;     // queue of the entry that may go back, kept from fetching

  // HEAD TABLE WRITES
  logic [BUFFERS-1:0] promote_cand;
  logic [BUFFERS-1:0] promote_onehot;
  logic              promote;
  logic [6:0]        promote_queue;
  logic [51:0]       promote_data;
  logic              dw_valid;      // direct take written this cycle
  logic [6:0]        dw_queue;
  logic [51:0]       dw_data;

  // POOL COUNTS
  logic              splice_held;
  logic [6:0]        splice_held_queue;
  logic [11:0]       splice_held_count;
  logic              splice_apply;
  logic              dec_valid;
  logic [6:0]        dec_queue;
  logic [11:0]       dec_delta;
  logic              dec_merged;
  logic [11:0]       inc_value;
  logic [11:0]       dec_plain;
  logic [11:0]       dec_joined;
  logic [11:0]       dec_value;
  logic [QUEUES-1:0] inc_hit;
  logic [QUEUES-1:0] dec_hit;

  // QUEUE UPDATE SELECTS
  logic [QUEUES-1:0] direct_hit;
  logic [QUEUES-1:0] issue_hit;

  // CHANNEL STATUS SIGNALS
  logic [CHANNELS-1:0] chan_arriving;
  logic [CHANNELS-1:0] pending_r;

  // SEGMENT QUEUE
  logic [SEG_BITS-1:0] seg_entry [SEG_DEPTH];
  logic [2:0]        seg_count;
  logic              seg_valid_q;
  logic              seg_pop;
  logic [2:0]        seg_kept;
  logic [1:0]        seg_push_count;
  logic [SEG_BITS-1:0] seg_push [2];
  logic [2:0]        seg_count_next;
  logic [2:0]        seg_claim;

  // HEAD TABLE
  dps_rf_128x64 u_head_table (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rf_rd_en),
    .rd_addr (rf_rd_addr),
    .rd_data (rf_rd_data),
    .wr_en   (rf_wr_en),
    .wr_addr (rf_wr_addr),
    .wr_data (rf_wr_data),
    .wr_mask ({12'h0, 52'hf_ffff_ffff_ffff})
  );

  // PICK INTAKE AND REPLAY
  // A whole segment picked without its speculative read gets the head table a cycle later. The filler
  // makes no decision in that cycle and holds its pick fields, so the replay reads them from the ports.
  assign mismatch = pick_valid & ~(sp_valid & (sp_queue == pick_queue));
  assign rf_rd_en = spec_valid | mismatch;
  assign rf_rd_addr = mismatch ? pick_queue : spec_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_valid <= 1'b0;
      rp_valid <= 1'b0;
    end else begin
      sp_valid <= rf_rd_en;
      rp_valid <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    sp_queue <= rf_rd_addr;
  end

  // STAGE S1: PICKED SEGMENT
  assign s1_pick = (pick_valid & ~mismatch) | rp_valid;
  assign s1_load = ~s1_pick & ((re_valid & ~l1_re) | (ld_valid & ~(l1_load & ~l1_re)));
  assign s1_re = re_valid & ~l1_re;
  // The picked queue alone addresses the packet state, so a load request does not lengthen that path.
  assign s1_pick_queue = pick_queue;
  assign s1_queue = s1_pick ? s1_pick_queue : (s1_re ? re_queue : ld_queue);
  assign s1_chan = s1_pick_queue[6:4];
  assign s1_kind = pick_kind;
  assign s1_open = pick_open;
  assign s1_close = pick_close;
  assign s1_avail = pick_avail;
  assign s1_symbol = pick_symbol;

  assign s1_rem = q_rem[s1_pick_queue];
  assign s1_fill = ch_fill[s1_chan];
  assign s1_factor = factor[s1_queue];
  assign s1_room = s1_open ? cfg_cw_bytes : (cfg_cw_bytes - s1_fill);
  assign s1_diff = {3'h0, s1_room} - {1'b0, s1_rem};
  assign s1_last = ~s1_diff[14];
  assign s1_bytes = s1_last ? s1_rem[11:0] : s1_room;

  for (genvar e = 0; e < BUFFERS; e++) begin : g_s1_hit
    assign s1_hit[e] = (e_state[e] == ENTRY_CUR) & (e_queue[e] == s1_pick_queue);
  end

  assign s1_in_buffer = |s1_hit;

  always_comb begin
    s1_len = rf_rd_data[51:38];
    s1_tag = rf_rd_data[37:32];
    s1_handle = rf_rd_data[31:0];
    if (s1_in_buffer) begin
      s1_len = '0;
      s1_tag = '0;
      s1_handle = '0;
      for (int e = 0; e < BUFFERS; e++) begin
        s1_len = s1_len | (s1_hit[e] ? e_len[e] : 14'h0);
        s1_tag = s1_tag | (s1_hit[e] ? e_tag[e] : 6'h0);
        s1_handle = s1_handle | (s1_hit[e] ? e_handle[e] : 32'h0);
      end
    end
  end

  assign s1_offset = s1_len - s1_rem;
  assign s1_whole = s1_pick & (s1_kind == KIND_WHOLE);
  assign s1_sized = s1_pick & (s1_kind != KIND_WHOLE);

  // Command layout without the zero bits on top and above the length. A whole segment that closes its
  // codeword with room left, because its queue ran empty, marks the codeword short.
  assign s1_first = s1_rem == s1_len;
  assign s1_short = s1_close & s1_last & (s1_rem != {2'h0, s1_room});
  assign s1_command = {s1_symbol, s1_short, s1_close, s1_open, s1_last, s1_first, s1_tag, s1_queue[3:0], s1_chan, s1_bytes, s1_offset,
                       s1_handle};

  // FINISHED PACKETS
  always_ff @(posedge clk) begin
    if (rst) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= s1_whole & s1_last;
    end
  end

  assign finish_queue = s2_queue;

  // STAGE S2: NEXT SEGMENT
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_whole | s1_load;
    end
  end

  always_ff @(posedge clk) begin
    s2_load <= s1_load;
    s2_queue <= s1_queue;
    s2_last <= s1_last;
    s2_rem <= s1_load ? (s1_re ? re_len : ld_len) : (s1_rem - {2'h0, s1_room});
    s2_room_after <= s1_last ? s1_diff[11:0] : 12'h0;
    s2_close <= s1_close;
    s2_factor <= s1_factor;
  end

  for (genvar e = 0; e < BUFFERS; e++) begin : g_s2_hit
    assign s2_next_hit[e] = (e_state[e] == ENTRY_NEXT) & ~e_behind[e] & (e_queue[e] == s2_queue);
    assign s2_cur_hit[e] = (e_state[e] == ENTRY_CUR) & (e_queue[e] == s2_queue);
    assign s2_own_hit[e] = ((e_state[e] == ENTRY_NEXT) | (e_state[e] == ENTRY_WAIT)) & (e_queue_now[e] == s2_queue);
  end

  // A packet that arrives in the cycle that S2 needs it is taken at once, rather than as a load a few cycles later.
  assign s2_bypass = s2_valid & ~s2_load & s2_last & ~(|s2_next_hit) & deq_resp_valid & (deq_resp_queue == s2_queue)
                     & ~resp_behind;
  assign s2_found = (|s2_next_hit) | s2_bypass;

  always_comb begin
    s2_next_len = s2_bypass ? deq_resp_len : 14'h0;
    for (int e = 0; e < BUFFERS; e++) begin
      s2_next_len = s2_next_len | (s2_next_hit[e] ? e_len[e] : 14'h0);
    end
  end

  // A loaded packet continues the codeword that its queue left open when the packet came too late.
  assign s2_cont = s2_load & ch_cwo[s2_queue[6:4]] & (ch_cwp[s2_queue[6:4]] == s2_queue[3:0]);
  assign s2_from_next = ~s2_load & s2_last;
  assign s2_src_ok = ~s2_from_next | s2_found;
  assign s2_src = s2_from_next ? s2_next_len : s2_rem;
  assign s2_room = s2_cont ? (cfg_cw_bytes - ch_fill[s2_queue[6:4]]) : ((s2_load | s2_close) ? cfg_cw_bytes : s2_room_after);
  assign s2_own = q_own[s2_queue] - {1'b0, s2_from_next & s2_found};
  assign s2_further = q_pool_nz[s2_queue] | q_deq[s2_queue] | (s2_own != 2'h0) | (splice_held & (splice_held_queue == s2_queue));
  assign s2_cmp = {1'b0, s2_src} - {3'h0, s2_room};
  assign s2_bytes = s2_cmp[14] ? s2_src[11:0] : s2_room;
  assign s2_next_close = ~s2_cmp[14] | ~s2_further;
  assign s2_ends = s2_cmp[14] | (s2_cmp == 15'h0);
  assign s2_want = {s2_ends & ~s2_next_close, s2_ends};
  assign s2_next_open = (s2_load & ~s2_cont) | (~s2_load & s2_close);
  assign s2_clears = s2_valid & s2_from_next & ~s2_found;
  assign s2_slack = (s2_src_ok & s2_want[1]) ? (s2_room - s2_src[11:0]) : 12'h0;

  // PACKET BEHIND THE ONE TAKEN
  always_comb begin
    s2_after_known = deq_resp_valid & ~resp_need & ~s2_bypass & (deq_resp_queue == s2_queue);
    s2_after_len = s2_after_known ? deq_resp_len : 14'h0;
    for (int e = 0; e < BUFFERS; e++) begin
      if (s2_own_hit[e] & ~s2_next_hit[e] & (e_state[e] == ENTRY_NEXT)) begin
        s2_after_known = 1'b1;
        s2_after_len = s2_after_len | e_len[e];
      end
    end
  end

  // STAGE S3: COST OF THE NEXT SEGMENT
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_after <= 1'b0;
    end else begin
      s3_valid <= s2_valid & s2_src_ok;
      s3_after <= s2_valid & ~s2_load & s2_found & (~s2_from_next | s2_after_known);
    end
  end

  always_ff @(posedge clk) begin
    s3_queue <= s2_queue;
    s3_bytes <= s2_bytes;
    s3_factor <= s2_factor;
    s3_open <= s2_next_open;
    s3_close <= s2_next_close;
    s3_after_len <= s2_from_next ? s2_after_len : s2_next_len;
  end

  // After every pick the first next packet is compared with the room that S2 left, once that is registered.
  assign s3_fills = s3_after_len > {2'h0, ch_slack[s3_queue[6:4]]};

  assign next_cost_valid = s3_valid;
  assign next_cost_queue = s3_queue;
  assign next_cost_value = segment_cost(s3_bytes, s3_factor, s3_open, cfg_cw_overhead);
  assign next_cost_close = s3_close;
  assign next_soon_valid = s2_valid & s2_src_ok;
  assign next_soon_queue = s2_queue;

  // STAGE L1: FIRST COST OF A DIRECT TAKE, OR OF A LOADED PACKET WHEN NO ENQUEUE ARRIVES
  assign splice_on_enq = (splice_held & (splice_held_queue == enq_queue)) | (splice_valid & (splice_queue == enq_queue));
  assign enq_empty = ~q_cur[enq_queue] & ~q_pool_nz[enq_queue] & ~q_deq[enq_queue] & ~q_own_nz[enq_queue] & ~splice_on_enq;
  assign direct = enq_valid & enq_empty;
  assign enq_pool = enq_valid & ~enq_empty;

  // DIRECT TAKE A CYCLE AHEAD
  // The descriptor in the queue manager's E4 is next cycle's enqueue. The guess ignores splices and this cycle's
  // enqueue, which can only turn a guessed direct take into a pool enqueue and cost the pick that the stall below
  // withholds. A queue whose last packet leaves S2 on this edge counts as empty, or its direct take would
  // hold L1 unseen and the load would wait a fourth cycle.
  assign soon_leaves = s2_clears & (s2_queue == enq_soon_queue);
  assign soon_empty = ~(q_cur[enq_soon_queue] & ~soon_leaves) & ~q_pool_nz[enq_soon_queue] & ~q_deq[enq_soon_queue]
                      & ~q_own_nz[enq_soon_queue];

  assign direct_next = enq_soon_valid & soon_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      direct_soon <= 1'b0;
    end else begin
      direct_soon <= direct_next;
    end
  end

  // A load takes L1 in every cycle without a direct take. Both candidates are worked out side by side and
  // the direct take selects late, because it comes from a lookup of the enqueued queue.
  assign ld_queue_any = re_valid ? re_queue : ld_queue;
  assign ld_chan_any = ld_queue_any[6:4];
  assign ld_src_any = re_valid ? re_len : ld_len;
  assign ld_cont = ch_cwo[ld_chan_any] & (ch_cwp[ld_chan_any] == ld_queue_any[3:0]);
  assign ld_room = ld_cont ? (cfg_cw_bytes - ch_fill[ld_chan_any]) : cfg_cw_bytes;
  assign ld_spliced = splice_held & (splice_held_queue == ld_queue_any);
  assign ld_further = q_pool_nz[ld_queue_any] | q_deq[ld_queue_any] | q_own_nz[ld_queue_any] | ld_spliced;
  assign ld_cmp = {1'b0, ld_src_any} - {3'h0, ld_room};
  assign ld_slack = (ld_cmp[14] & ld_further) ? (ld_room - ld_src_any[11:0]) : 12'h0;
  assign dt_cmp = {1'b0, enq_len} - {3'h0, cfg_cw_bytes};

  assign l1_load = ~direct & (re_valid | ld_valid);
  assign l1_re = l1_load & re_valid;
  assign l1_valid = direct | l1_load;
  assign l1_queue = direct ? enq_queue : ld_queue_any;
  assign l1_src = direct ? enq_len : ld_src_any;

  // A direct take finds its queue empty, so its segment opens a codeword and closes it.
  assign l1_cont = ~direct & ld_cont;
  assign l1_room = direct ? cfg_cw_bytes : ld_room;
  assign l1_further = ~direct & ld_further;
  assign l1_cmp = direct ? dt_cmp : ld_cmp;
  assign l1_close = ~l1_cmp[14] | ~l1_further;
  assign l1_ends = l1_cmp[14] | (l1_cmp == 15'h0);
  assign l1_want = {l1_ends & ~l1_close, l1_ends};

  always_ff @(posedge clk) begin
    if (rst) begin
      direct_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      direct_valid <= direct;
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    l2_queue <= l1_queue;
    l2_bytes <= l1_cmp[14] ? l1_src[11:0] : l1_room;
    l2_factor <= factor[l1_queue];
    l2_open <= ~l1_cont;
    l2_close <= l1_close;
  end

  // A direct take goes through L1 with its enqueue, so L2 holds its queue.
  assign direct_queue = l2_queue;

  assign load_cost_valid = l2_valid;
  assign load_cost_queue = l2_queue;
  assign load_cost_value = segment_cost(l2_bytes, l2_factor, l2_open, cfg_cw_overhead);
  assign load_cost_close = l2_close;
  assign load_soon_valid = l1_valid;
  assign load_soon_queue = l1_queue;
  assign load_soon_first = direct & ~chan_holds[enq_queue[6:4]];

  // SIZING OF FILL AND SHORTENED PICKS
  // The bytes that avail pays for are floor(avail * 16 / factor), two quotient bits a cycle.
  assign sz_dividend = {s1_avail, 4'h0};
  assign sz_saturate = sz_dividend[23:12] >= s1_factor;
  assign sz_try1 = {sz_part, sz_low[7]};
  assign sz_bit1 = sz_try1 >= {1'b0, sz_factor};
  assign sz_part1 = sz_bit1 ? (sz_try1 - {1'b0, sz_factor}) : sz_try1;
  assign sz_try2 = {sz_part1[11:0], sz_low[6]};
  assign sz_bit2 = sz_try2 >= {1'b0, sz_factor};
  assign sz_part2 = sz_bit2 ? (sz_try2 - {1'b0, sz_factor}) : sz_try2;
  assign sz_done = sz_busy & (sz_step == 3'd5);

  always_ff @(posedge clk) begin
    if (rst) begin
      sz_busy <= 1'b0;
      sz_step <= '0;
    end else begin
      if (s1_sized) begin
        sz_busy <= 1'b1;
        sz_step <= '0;
      end else if (sz_done) begin
        sz_busy <= 1'b0;
      end else if (sz_busy) begin
        sz_step <= sz_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_sized) begin
      sz_queue <= s1_queue;
      sz_kind <= s1_kind;
      sz_symbol <= s1_symbol;
      sz_rem <= s1_rem;
      sz_bound <= s1_last ? (s1_rem[11:0] - 12'h1) : (s1_room - 12'h1);
      sz_len <= s1_len;
      sz_handle <= s1_handle;
      sz_tag <= s1_tag;
      sz_factor <= s1_factor;
      sz_sat <= sz_saturate;
      sz_part <= sz_dividend[23:12];
      sz_low <= sz_dividend[11:4];
      sz_quot <= '0;
    end else if (sz_busy & ~sz_done) begin
      sz_part <= sz_part2[11:0];
      sz_low <= {sz_low[5:0], 2'h0};
      sz_quot <= {sz_quot[7:0], sz_bit1, sz_bit2};
    end
  end

  assign sz_quotient = sz_sat ? 12'hfff : {sz_quot[9:0], sz_bit1, sz_bit2};
  assign sz_bytes = (sz_quotient > sz_bound) ? sz_bound : sz_quotient;
  // No byte is paid for when the bound is 0, or when the last two quotient bits are 0 on top of a zero
  // quotient. The second case is a single compare of the registers, which keeps the filler's path short.
  assign sz_zero = (sz_bound == 12'h0) | (~sz_sat & (sz_quot == 10'h0) & ({sz_part, sz_low[7:6]} < {2'h0, sz_factor}));
  assign sz_push = sz_done & ~((sz_kind == KIND_SHORT) & sz_zero);
  assign sz_first = (sz_rem == sz_len) & ~sz_zero;
  assign sz_command = {sz_symbol, 1'b1, 1'b1, sz_kind == KIND_SHORT, 1'b0, sz_first, sz_tag, sz_queue[3:0], sz_queue[6:4], sz_bytes,
                       sz_len - sz_rem, sz_handle};

  assign size_valid = sz_done;
  assign size_zero = sz_zero;

  // LOAD REQUESTS
  // A packet that reached an empty queue from the pool, or the rest of a sized packet, gets its first
  // cost through stage L1 when no enqueue arrives, or through stage S1 when no pick uses it.
  assign load_pick = first_set_entry(e_load);
  assign ld_fill = ~ld_valid | (l1_load & ~l1_re) | (s1_load & ~s1_re);

  always_comb begin
    load_entry_queue = '0;
    load_entry_len = '0;
    for (int e = 0; e < BUFFERS; e++) begin
      load_entry_queue = load_entry_queue | (load_pick[e] ? e_queue[e] : 7'h0);
      load_entry_len = load_entry_len | (load_pick[e] ? e_len[e] : 14'h0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid <= 1'b0;
      ld_age <= '0;
      re_valid <= 1'b0;
      re_age <= '0;
    end else begin
      if (ld_fill) begin
        ld_valid <= |e_load;
        ld_age <= '0;
      end else if (ld_age != 2'h3) begin
        ld_age <= ld_age + 2'h1;
      end
      if (sz_done) begin
        re_valid <= 1'b1;
        re_age <= '0;
      end else if (l1_re | (s1_load & s1_re)) begin
        re_valid <= 1'b0;
      end else if (re_age != 2'h3) begin
        re_age <= re_age + 2'h1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ld_fill) begin
      ld_queue <= load_entry_queue;
      ld_len <= load_entry_len;
    end
    if (sz_done) begin
      re_queue <= sz_queue;
      re_len <= sz_rem - {2'h0, sz_bytes};
    end
  end

  // DEQUEUE REQUESTS
  for (genvar e = 0; e < BUFFERS; e++) begin : g_free
    assign free_entries[e] = e_state[e] == ENTRY_FREE;
  end

  always_comb begin
    free_count = '0;
    for (int e = 0; e < BUFFERS; e++) begin
      free_count = free_count + (ENTRY_BITS + 1)'(free_entries[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_valid <= '0;
    end else begin
      hist_valid <= {hist_valid[DEQ_LATENCY-2:1], deq_req_valid};
    end
  end

  always_ff @(posedge clk) begin
    hist_queue[1] <= deq_req_queue;
    hist_entry[1] <= deq_req_entry;
    for (int k = 2; k < DEQ_LATENCY; k++) begin
      hist_queue[k] <= hist_queue[k - 1];
    end
    for (int k = 2; k <= DEQ_LATENCY; k++) begin
      hist_entry[k] <= hist_entry[k - 1];
    end
  end

  // The outstanding flag drops in the cycle before the response, so the queue may ask again from then on,
  // the response cycle included. The queue's entry count still covers that cycle for the other users of the flag.
  assign reply_hit = queue_hit(hist_valid[DEQ_LATENCY-1], hist_queue[DEQ_LATENCY-1]);
  assign deq_busy = q_deq[QUEUES-1:0] & ~reply_hit;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_alone
    logic [15:0] held;
    assign held = backlog[c*16 +: 16];
    assign chan_alone[c] = (held & (held - 16'h1)) == 16'h0;
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_deq_cand
    // A queue without a packet waits for its answer before asking again, because a second packet fetched
    // then is a next packet that nothing asked for.
    assign need_fetch[q] = q_pool_nz[q] & ~q_deq[q] & ~q_cur[q];
    logic       used_more;
    logic       idle_more;
    logic       fills_now;
    // A pick that uses the next packet already covers its own segment, so it asks for a replacement only
    // for a following pick in its codeword, and not when the packet behind the one taken may reach the end of
    // the codeword. That packet's answer, when it arrives in the pick's cycle, decides in place of the guess
    // that it leaves room. The want flags still describe the picked segment in that cycle. A second next packet
    // waits until the first has arrived and is known to end with room left, unless no other queue of the
    // channel holds packets. A packet that the codeword does not reach goes back to the pool once the buffer
    // runs short.
    assign fills_now = (soon_known & (soon_known_queue == 7'(q))) ? soon_fills : q_fills[q];
    assign used_more = s1_use[q] & q_want[q][1] & ~fills_now & (q_own[q] == 2'h1);
    assign idle_more = ~s1_use[q] & (q_want[q][1] | (q_want[q][0] & (opener[q] | ~q_own_nz[q])))
                       & (~q_own_nz[q] | chan_alone[q / 16] | (~q_deq[q] & ~resp_q_hit[q] & ~q_fills[q]));
    // A pick that takes the queue's only packet while the next pick needs another asks for it at once, at the
    // rank of a replacement, because that pick is one turn away. When it cannot, it asks in the next cycle.
    assign replace_wish[q] = used_more | (s1_use[q] & q_want[q][0] & ~q_own_nz[q]);
    assign replace_now[q] = q_pool_nz[q] & ~deq_busy[q] & q_cur[q] & ~q_own[q][1] & replace_wish[q];
    assign own_full[q] = q_own[q][1];
    assign owed_now[q] = owed_valid & (owed_queue == 7'(q)) & q_pool_nz[q] & ~deq_busy[q] & q_cur[q] & ~q_own[q][1];
    assign may_prefetch[q] = q_pool_nz[q] & ~deq_busy[q] & q_cur[q] & ~q_own[q][1] & (used_more | idle_more);
    // A queue whose next segment closes its codeword needs its next packet only at its next opening, so it
    // fetches one at the rank of queues with no packet rather than beside the openers that keep theirs open.
    assign urgent_fetch[q] = q_pool_nz[q] & ~deq_busy[q] & q_cur[q] & ~q_own[q][1]
                             & (used_more | (~s1_use[q] & q_want[q][1] & ~q_own_nz[q]));
    assign closing_fetch[q] = q_pool_nz[q] & ~deq_busy[q] & q_cur[q] & ~q_own_nz[q] & ~s1_use[q] & q_want[q][0];
    assign deq_upper[q] = (3'(q / 16) > deq_pointer[6:4]) | ((3'(q / 16) == deq_pointer[6:4]) & (4'(q % 16) > deq_pointer[3:0]));
  end

  // A whole pick of a packet's last segment takes a next packet in S2. That packet is counted as gone
  // from S1, so that the fetch that replaces it can go a cycle after the pick. A queue never holds more than two entries,
  // because the order flag of an entry tells only whether another entry of its queue comes first.
  for (genvar q = 0; q < QUEUES; q++) begin : g_use
    assign s1_use[q] = pick_valid & (pick_kind == KIND_WHOLE) & (pick_queue == 7'(q)) & q_want[q][0];
  end

  // Only hot queues prefetch, and only the packets that their next two picks can use. The replacement for
  // a pick that continues its codeword comes first, because its next turn is five cycles away, and among those
  // the one of the pick a cycle earlier, then any packet
  // for the open codeword's queue, a hot queue with no packet in hand, any queue with no packet or a hot one
  // whose next segment closes its codeword, and a second packet for a hot queue. Prefetches other than
  // replacements leave two entries free for queues with no packet. A second packet is fetched ahead only for
  // the open codeword's queue, or on a channel where at most one queue holds packets. Elsewhere the hot set
  // moves on before such packets are used, and the entries they hold are missed by the open codewords.
  logic [QUEUES-1:0] alone_mask;
  for (genvar q = 0; q < QUEUES; q++) begin : g_alone_mask
    assign alone_mask[q] = chan_alone[q / 16];
  end

  assign room_hot = free_count >= (ENTRY_BITS + 1)'(3);
  assign hot_first = hot[QUEUES-1:0] & (need_fetch | (room_hot ? urgent_fetch : '0));
  assign hot_second = room_hot ? (hot[QUEUES-1:0] & may_prefetch & alone_mask) : '0;
  logic [QUEUES-1:0] open_first;
  for (genvar c = 0; c < CHANNELS; c++) begin : g_open_first
    assign open_first[c*16 +: 16] = (hot_first[c*16 +: 16] | (room_hot ? (hot[c*16 +: 16] & may_prefetch[c*16 +: 16]) : 16'h0)) & (ch_cwo[c] ? (16'h1 << ch_cwp[c]) : 16'h0);
  end
  // Each rank takes its round-robin choice on its own, side by side, and the first rank with a candidate
  // selects among the choices, so that the rank's test does not lie in front of the round robin. The owed
  // replacement and the pick's own are one queue at most each and need no round robin.
  // A replacement asked for a cycle after its pick still reaches S2 in time for a turn five cycles on, and one
  // asked for two cycles after does not. So a replacement that did not go in its pick's cycle, because the read
  // went to an earlier one or the queue's next packet reached the pool only after the pick, goes in the next
  // cycle ahead of that cycle's own replacement, which still has the cycle to spare. A later one would miss the
  // turn anyway, so the queue then asks at the ranks below. Only the pick's queue wishes for a replacement, so
  // one queue at most is owed, and it is kept as a queue number.
  always_ff @(posedge clk) begin
    if (rst) begin
      owed_valid <= 1'b0;
    end else begin
      owed_valid <= |(replace_wish & ~deq_busy & ~own_full & ~(deq_issue ? deq_onehot : '0));
    end
  end

  always_ff @(posedge clk) begin
    owed_queue <= pick_queue;
  end
  localparam int RANKS = 6;
  logic [QUEUES-1:0] rank_cand [RANKS];
  logic [QUEUES-1:0] rank_onehot [RANKS];
  logic [RANKS-1:0]  rank_any;
  logic [RANKS-1:0]  rank_take;
  assign rank_cand[0] = hot[QUEUES-1:0] & owed_now & ~spare_hit;
  assign rank_cand[1] = hot[QUEUES-1:0] & replace_now & ~spare_hit;
  assign rank_cand[2] = open_first & ~spare_hit;
  assign rank_cand[3] = hot_first & ~spare_hit;
  assign rank_cand[4] = (need_fetch | (room_hot ? (hot[QUEUES-1:0] & closing_fetch) : '0)) & ~spare_hit;
  assign rank_cand[5] = hot_second & ~spare_hit;
  for (genvar k = 0; k < RANKS; k++) begin : g_rank
    assign rank_any[k] = |rank_cand[k];
    if (k <= 1) begin : g_one
      assign rank_onehot[k] = rank_cand[k];
    end else begin : g_robin
      assign rank_onehot[k] = (|(rank_cand[k] & deq_upper)) ? first_set_queue(rank_cand[k] & deq_upper) : first_set_queue(rank_cand[k]);
    end
    if (k == 0) begin : g_first
      assign rank_take[k] = rank_any[k];
    end else begin : g_later
      assign rank_take[k] = rank_any[k] & ~(|rank_any[k-1:0]);
    end
  end
  always_comb begin
    deq_onehot = '0;
    for (int k = 0; k < RANKS; k++) begin
      deq_onehot = deq_onehot | (rank_take[k] ? rank_onehot[k] : '0);
    end
  end
  assign deq_issue = (|rank_any) & (free_count != '0) & ~splice_held & ~rst;
  assign deq_choice = encode_queue(deq_onehot);
  assign alloc_onehot = deq_issue ? first_set_entry(free_entries) : '0;

  // The pointer holds the last queue served and starts on the top one, so that queue 0 comes first.
  always_ff @(posedge clk) begin
    if (rst) begin
      deq_req_valid <= 1'b0;
      deq_pointer <= 7'h7f;
    end else begin
      deq_req_valid <= deq_issue;
      if (deq_issue) begin
        deq_pointer <= deq_choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    deq_req_queue <= deq_choice;
    deq_req_entry <= encode_entry(first_set_entry(free_entries));
  end

  // DEQUEUE RESPONSES
  for (genvar e = 0; e < BUFFERS; e++) begin : g_resp_hit
    assign resp_hit[e] = deq_resp_valid & (hist_entry[DEQ_LATENCY] == ENTRY_BITS'(e));
  end

  assign resp_need = ~q_cur[deq_resp_queue] | (s2_clears & (s2_queue == deq_resp_queue));
  assign resp_behind = |(resp_hit & e_behind);

  // A first next packet of the open codeword's queue is compared with the room left after the queue's next
  // segment, and that of another queue with a whole codeword.
  assign resp_chan = deq_resp_queue[6:4];
  assign resp_open = ch_cwo[resp_chan] & (ch_cwp[resp_chan] == deq_resp_queue[3:0]);
  assign resp_fills = resp_open ? (deq_resp_len > {2'h0, ch_slack[resp_chan]}) : (deq_resp_len > {2'h0, cfg_cw_bytes});

  // The same comparison a cycle ahead, from the length that the pool gives beside the next pointer, for the fetch
  // choice in the response's cycle. The room, the queue's current packet and the entry's order are then a cycle
  // old, which only steers a fetch.
  logic [6:0] soon_queue;
  logic [2:0] soon_chan;
  logic       soon_open;
  logic       soon_first;
  assign soon_queue = hist_queue[DEQ_LATENCY-1];
  assign soon_chan = soon_queue[6:4];
  assign soon_open = ch_cwo[soon_chan] & (ch_cwp[soon_chan] == soon_queue[3:0]);
  assign soon_first = hist_valid[DEQ_LATENCY-1] & q_cur[soon_queue] & ~(|(e_behind & (BUFFERS'(1) << hist_entry[DEQ_LATENCY-1])));

  always_ff @(posedge clk) begin
    if (rst) begin
      soon_known <= 1'b0;
    end else begin
      soon_known <= soon_first;
    end
    soon_known_queue <= soon_queue;
    soon_fills <= soon_open ? (deq_soon_len > {2'h0, ch_slack[soon_chan]}) : (deq_soon_len > {2'h0, cfg_cw_bytes});
  end

  // RETURNS TO THE POOL
  // While fewer than eight entries are free, a next packet of a queue outside the hot set goes back to the head of
  // its queue. Its slot was never freed, so the list behind it is intact. Only the last entry of a queue goes back,
  // so no fetch of the queue is under way, and the queue of the entry chosen fetches nothing meanwhile. An entry
  // learns of a fetch behind it a cycle late, in the cycle whose pool count update the fetch holds, when no return
  // can go. The hot flags are refreshed three entries a cycle. The entry chosen in one cycle goes back in the next
  // if it still qualifies and no direct take goes with it, since the two share the queue manager's head write. The
  // head moves back an edge later, before a fetch issued after the return reads it.
  localparam int SCAN_STEPS = (BUFFERS + 2) / 3;

  logic [BUFFERS-1:0] e_follow;     // another entry of the queue comes after it
  logic [BUFFERS-1:0] e_cold;       // its queue was outside the hot set when last looked at
  logic [BUFFERS-1:0] spare_entries;
  logic [BUFFERS-1:0] spare_onehot;
  logic [BUFFERS-1:0] spare_entry;  // one-hot
  logic [$clog2(SCAN_STEPS)-1:0] scan_step;
  logic [BUFFERS-1:0] scan_now;
  logic [6:0]        scan_queue [3];
  logic [2:0]        scan_cold;
  logic              spare_valid;
  logic [6:0]        spare_queue;
  logic [6:0]        spare_next_queue;
  logic              spare_still;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_step <= '0;
    end else begin
      scan_step <= (scan_step == $clog2(SCAN_STEPS)'(SCAN_STEPS - 1)) ? '0 : scan_step + 1'b1;
    end
  end

  // Entries are read through one-hot selects, as elsewhere, so that each stays a register of its own.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      scan_queue[k] = '0;
    end
    for (int e = 0; e < BUFFERS; e++) begin
      scan_now[e] = 32'(scan_step) == e % SCAN_STEPS;
      scan_queue[e / SCAN_STEPS] = scan_queue[e / SCAN_STEPS] | (scan_now[e] ? e_queue_now[e] : 7'h0);
    end
    for (int k = 0; k < 3; k++) begin
      scan_cold[k] = ~hot[scan_queue[k]];
    end
  end

  for (genvar e = 0; e < BUFFERS; e++) begin : g_spare
    logic follows;
    assign follows = deq_req_valid & (e_state[e] != ENTRY_FREE) & (e_queue[e] == deq_req_queue)
                     & (deq_req_entry != ENTRY_BITS'(e));
    assign spare_entries[e] = (e_state[e] == ENTRY_NEXT) & e_cold[e] & (e_behind[e] | ~e_follow[e]) & ~drop_onehot[e];

    always_ff @(posedge clk) begin
      if (rst | alloc_onehot[e]) begin
        e_follow[e] <= 1'b0;
        e_cold[e] <= 1'b0;
      end else begin
        if (follows) begin
          e_follow[e] <= 1'b1;
        end else if (drop & (drop_queue == e_queue[e])) begin
          e_follow[e] <= 1'b0;
        end
        if (scan_now[e]) begin
          e_cold[e] <= scan_cold[e / SCAN_STEPS];
        end
      end
    end
  end

  assign spare_onehot = first_set_entry(spare_entries);

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      spare_entry <= '0;
    end else begin
      spare_valid <= |spare_onehot;
      spare_entry <= spare_onehot;
    end
  end

  always_comb begin
    spare_still = 1'b0;
    drop_slot = '0;
    for (int e = 0; e < BUFFERS; e++) begin
      spare_still = spare_still | (spare_entry[e] & (e_state[e] == ENTRY_NEXT) & (e_behind[e] | ~e_follow[e]));
      drop_slot = drop_slot | (spare_entry[e] ? e_slot[e] : 12'h0);
    end
  end

  always_comb begin
    spare_next_queue = '0;
    for (int e = 0; e < BUFFERS; e++) begin
      spare_next_queue = spare_next_queue | (spare_onehot[e] ? e_queue[e] : 7'h0);
    end
  end

  always_ff @(posedge clk) begin
    spare_queue <= spare_next_queue;
  end

  assign drop = spare_valid & (free_count < (ENTRY_BITS + 1)'(8)) & ~deq_req_valid & ~splice_held & ~direct
                & spare_still & ~(s2_valid & (s2_queue == spare_queue)) & ~(s1_pick & (s1_pick_queue == spare_queue))
                & ~(pick_valid & (pick_queue == spare_queue)) & ~rst;
  assign drop_onehot = drop ? spare_entry : '0;
  assign drop_queue = spare_queue;
  assign drop_hit = queue_hit(drop, drop_queue);
  assign spare_hit = queue_hit(spare_valid, spare_queue);

  // A packet is taken into use when S2 takes it as the next one, or when it arrives for a queue with none.
  logic [11:0] s2_next_slot;

  always_comb begin
    s2_next_slot = '0;
    for (int e = 0; e < BUFFERS; e++) begin
      s2_next_slot = s2_next_slot | (s2_next_hit[e] ? e_slot[e] : 12'h0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
      load_take_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      take_valid <= s2_valid & s2_from_next & s2_found;
      load_take_valid <= deq_resp_valid & resp_need;
      return_valid <= drop;
    end
  end

  always_ff @(posedge clk) begin
    take_slot <= s2_bypass ? deq_resp_slot : s2_next_slot;
    load_take_slot <= deq_resp_slot;
    return_queue <= drop_queue;
    return_slot <= drop_slot;
  end

  // HEAD TABLE WRITES
  for (genvar e = 0; e < BUFFERS; e++) begin : g_promote
    assign promote_cand[e] = (e_state[e] == ENTRY_CUR) & ~e_promoted[e] & ~(s2_valid & s2_from_next & s2_cur_hit[e]);
  end

  // A direct take is written a cycle after its enqueue from registers, so the port's select is early and
  // promotions wait only for direct takes. Its first pick reads the row one edge later at the soonest.
  assign promote_onehot = dw_valid ? '0 : first_set_entry(promote_cand);
  assign promote = |promote_onehot;

  always_comb begin
    promote_queue = '0;
    promote_data = '0;
    for (int e = 0; e < BUFFERS; e++) begin
      promote_queue = promote_queue | (promote_onehot[e] ? e_queue[e] : 7'h0);
      promote_data = promote_data | (promote_onehot[e] ? {e_len[e], e_tag[e], e_handle[e]} : 52'h0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dw_valid <= 1'b0;
    end else begin
      dw_valid <= direct;
    end
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      dw_queue <= enq_queue;
      dw_data <= {enq_len, enq_tag, enq_handle};
    end
  end

  assign rf_wr_en = dw_valid | promote;
  assign rf_wr_addr = dw_valid ? dw_queue : promote_queue;
  assign rf_wr_data = {12'h0, dw_valid ? dw_data : promote_data};

  // BUFFER ENTRY UPDATES
  for (genvar e = 0; e < BUFFERS; e++) begin : g_entry
    logic s2_last_hit;
    assign s2_last_hit = s2_valid & s2_from_next;

    always_ff @(posedge clk) begin
      if (rst) begin
        e_state[e] <= ENTRY_FREE;
        e_load[e] <= 1'b0;
        e_promoted[e] <= 1'b0;
      end else begin
        if (alloc_onehot[e]) begin
          e_state[e] <= ENTRY_WAIT;
        end else if (resp_hit[e]) begin
          e_state[e] <= (resp_need | s2_bypass) ? ENTRY_CUR : ENTRY_NEXT;
          e_load[e] <= resp_need;
          e_promoted[e] <= 1'b0;
        end else if (s2_last_hit & s2_next_hit[e]) begin
          e_state[e] <= ENTRY_CUR;
          e_promoted[e] <= 1'b0;
        end else if ((s2_last_hit & s2_cur_hit[e]) | ((e_state[e] == ENTRY_CUR) & e_promoted[e] & ~e_load[e])
                     | drop_onehot[e]) begin
          e_state[e] <= ENTRY_FREE;
        end
        if (ld_fill & load_pick[e]) begin
          e_load[e] <= 1'b0;
        end
        if (promote_onehot[e]) begin
          e_promoted[e] <= 1'b1;
        end
      end
    end

    // The queue and order flag of a new entry are written an edge after the entry, from the request registers,
    // which keeps the long choice of the fetch off the entries. In that first cycle the queue is read from the
    // request, and the order flag is read by no check. The queue's entry count then holds the new entry, and
    // the entry is behind another when the count is two: an entry that left the queue in the choice's cycle,
    // by S2 or by its answer, has already left the count. No entry of a queue being fetched goes back.
    logic written;
    logic behind_clear;
    assign written = deq_req_valid & (deq_req_entry == ENTRY_BITS'(e));
    assign e_queue_now[e] = written ? deq_req_queue : e_queue[e];
    assign behind_clear = (s2_last_hit & s2_found & s2_own_hit[e]) | (deq_resp_valid & resp_need & (e_queue_now[e] == deq_resp_queue));

    always_ff @(posedge clk) begin
      if (written) begin
        e_queue[e] <= deq_req_queue;
      end
      if (written) begin
        e_behind[e] <= q_own[deq_req_queue][1] & ~behind_clear;
      end else if (behind_clear) begin
        e_behind[e] <= 1'b0;
      end
      if (resp_hit[e]) begin
        e_len[e] <= deq_resp_len;
        e_handle[e] <= deq_resp_handle;
        e_tag[e] <= deq_resp_tag;
        e_slot[e] <= deq_resp_slot;
      end
    end
  end

  // POOL COUNTS
  // Enqueues use one adder; dequeues and splices share the other, so deq issue pauses while a splice waits.
  assign splice_apply = splice_held & ~deq_req_valid;
  assign dec_valid = deq_req_valid | splice_apply | drop;
  assign dec_queue = deq_req_valid ? deq_req_queue : (splice_apply ? splice_held_queue : drop_queue);
  assign dec_delta = deq_req_valid ? 12'hfff : (splice_apply ? splice_held_count : 12'h001);
  // An enqueue and a dequeue of one queue cancel, and an enqueue joins a splice of its queue. The merge
  // comes late, so it only selects between two sums formed from registers.
  assign dec_merged = dec_valid & enq_pool & (dec_queue == enq_queue);
  assign inc_value = q_pool[enq_queue] + 12'h1;
  assign dec_plain = q_pool[dec_queue] + dec_delta;
  assign dec_joined = dec_plain + 12'h1;
  assign dec_value = dec_merged ? dec_joined : dec_plain;

  always_ff @(posedge clk) begin
    if (rst) begin
      splice_held <= 1'b0;
    end else begin
      splice_held <= (splice_held & ~splice_apply) | splice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (splice_valid) begin
      splice_held_queue <= splice_queue;
      splice_held_count <= splice_count[11:0];
    end
  end

  // QUEUE STATE UPDATES
  assign direct_hit = queue_hit(direct, enq_queue);
  assign l1_hit = queue_hit(l1_valid, l1_queue);
  assign inc_hit = queue_hit(enq_pool & ~dec_merged, enq_queue);
  assign dec_hit = queue_hit(dec_valid & ~(dec_merged & deq_req_valid), dec_queue);
  assign s2_hit = queue_hit(s2_valid, s2_queue);
  assign resp_q_hit = queue_hit(deq_resp_valid, deq_resp_queue);
  assign issue_hit = deq_issue ? deq_onehot : '0;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic        rem_gclk;
    logic        pool_gclk;
    logic        rem_write;
    logic [13:0] rem_r;
    logic [1:0]  want_r;
    logic [11:0] pool_r;
    logic        cur_r;
    logic        deq_r;
    logic [1:0]  own_r;
    logic        own_up;
    logic        own_down;

    assign rem_write = l1_hit[q] | (s2_hit[q] & s2_src_ok);

    dps_clock_gate u_rem_gate (
      .clk         (clk),
      .enable      (rem_write),
      .test_enable (scan_en),
      .gclk        (rem_gclk)
    );

    always_ff @(posedge rem_gclk) begin
      rem_r <= l1_hit[q] ? l1_src : s2_src;
    end

    // The flags steer prefetches of a queue that holds a packet before its first cost, so they reset.
    always_ff @(posedge clk) begin
      if (rst) begin
        want_r <= '0;
      end else if (rem_write) begin
        want_r <= l1_hit[q] ? l1_want : s2_want;
      end
    end

    dps_clock_gate u_pool_gate (
      .clk         (clk),
      .enable      (rst | inc_hit[q] | dec_hit[q]),
      .test_enable (scan_en),
      .gclk        (pool_gclk)
    );

    // Whether the count is above zero is kept in a register of its own, as the fetch choice reads it first.
    logic pool_nz_r;
    always_ff @(posedge pool_gclk) begin
      if (rst) begin
        pool_r <= '0;
        pool_nz_r <= 1'b0;
      end else if (inc_hit[q]) begin
        pool_r <= inc_value;
        pool_nz_r <= inc_value != 12'h0;
      end else begin
        pool_r <= dec_value;
        pool_nz_r <= dec_value != 12'h0;
      end
    end

    // A packet behind the one that S2 takes counts as filling until S3 has compared it. One still on its way
    // counts as leaving room, so the pick asks for the packet after it. A wrong guess that it fills would ask a
    // turn late and leave the open queue a packet behind for the rest of its codeword, while a wrong guess the
    // other way only leaves an entry to go back to the pool.
    logic fills_r;
    always_ff @(posedge clk) begin
      if (rst) begin
        fills_r <= 1'b0;
      end else if (s2_hit[q] & s2_from_next & s2_found) begin
        fills_r <= s2_after_known;
      end else if (s3_after & (s3_queue == 7'(q))) begin
        fills_r <= s3_fills;
      end else if (resp_q_hit[q] & ~resp_need & ~resp_behind) begin
        fills_r <= resp_fills;
      end
    end
    assign q_fills[q] = fills_r;

    assign own_up = issue_hit[q];
    assign own_down = (resp_q_hit[q] & resp_need) | (s2_hit[q] & s2_from_next & s2_found) | drop_hit[q];

    always_ff @(posedge clk) begin
      if (rst) begin
        cur_r <= 1'b0;
        deq_r <= 1'b0;
        own_r <= '0;
      end else begin
        if (direct_hit[q] | (resp_q_hit[q] & resp_need)) begin
          cur_r <= 1'b1;
        end else if (s2_hit[q] & s2_from_next & ~s2_found) begin
          cur_r <= 1'b0;
        end
        if (issue_hit[q]) begin
          deq_r <= 1'b1;
        end else if (reply_hit[q]) begin
          deq_r <= 1'b0;
        end
        own_r <= own_r + {1'b0, own_up} - {1'b0, own_down};
      end
    end

    assign q_rem[q] = rem_r;
    assign q_want[q] = want_r;
    assign q_pool[q] = pool_r;
    assign q_pool_nz[q] = pool_nz_r;
    assign q_cur[q] = cur_r;
    assign q_deq[q] = deq_r;
    assign q_own[q] = own_r;
    assign q_own_nz[q] = own_r != 2'h0;
    assign factor[q] = cfg_factor[q];
  end

  for (genvar q = QUEUES; q < QUEUE_CODES; q++) begin : g_queue_fold
    assign q_rem[q] = q_rem[fold(q, QUEUES)];
    assign q_want[q] = q_want[fold(q, QUEUES)];
    assign q_pool[q] = q_pool[fold(q, QUEUES)];
    assign q_pool_nz[q] = q_pool_nz[fold(q, QUEUES)];
    assign q_cur[q] = q_cur[fold(q, QUEUES)];
    assign q_deq[q] = q_deq[fold(q, QUEUES)];
    assign q_own[q] = q_own[fold(q, QUEUES)];
    assign q_own_nz[q] = q_own_nz[fold(q, QUEUES)];
    assign q_fills[q] = q_fills[fold(q, QUEUES)];
    assign factor[q] = factor[fold(q, QUEUES)];
  end

  // CODEWORD FILL PER CHANNEL
  for (genvar c = 0; c < CHANNELS; c++) begin : g_fill
    logic [11:0] fill_r;
    logic        open_r;
    logic [3:0]  profile_r;
    logic [11:0] slack_r;
    always_ff @(posedge clk) begin
      if (rst) begin
        fill_r <= '0;
        open_r <= 1'b0;
        profile_r <= '0;
        slack_r <= '0;
      end else if (s1_sized & (s1_chan == 3'(c))) begin
        fill_r <= '0;
        open_r <= 1'b0;
        slack_r <= '0;
      end else if (s2_valid & ~s2_load & (s2_queue[6:4] == 3'(c))) begin
        fill_r <= s2_close ? 12'h0 : (cfg_cw_bytes - s2_room_after);
        open_r <= ~s2_close;
        profile_r <= s2_queue[3:0];
        slack_r <= s2_slack;
      end else if ((re_valid | ld_valid) & ld_cont & (ld_chan_any == 3'(c))) begin
        slack_r <= ld_slack;
      end
    end
    assign ch_fill[c] = fill_r;
    assign ch_cwo[c] = open_r;
    assign ch_cwp[c] = profile_r;
    assign slack_built[c] = slack_r;
  end

  // Read from a separate array, so that the entries past the last channel do not loop back on it.
  for (genvar c = 0; c < CHANNEL_CODES; c++) begin : g_slack
    assign ch_slack[c] = slack_built[fold(c, CHANNELS)];
  end

  for (genvar c = CHANNELS; c < CHANNEL_CODES; c++) begin : g_fill_fold
    assign ch_fill[c] = ch_fill[fold(c, CHANNELS)];
    assign ch_cwo[c] = ch_cwo[fold(c, CHANNELS)];
    assign ch_cwp[c] = ch_cwp[fold(c, CHANNELS)];
  end

  // CHANNEL STATUS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_arriving
    logic by_enq;
    logic by_splice;
    assign by_enq = enq_valid & (enq_queue[6:4] == 3'(c));
    assign by_splice = (splice_held & (splice_held_queue[6:4] == 3'(c))) | (splice_valid & (splice_queue[6:4] == 3'(c)));
    assign chan_arriving[c] = by_enq | by_splice;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_holds
    assign chan_holds[c] = |(q_cur[c*16 +: 16] | q_pool_nz[c*16 +: 16] | q_deq[c*16 +: 16] | q_own_nz[c*16 +: 16]);
  end

  for (genvar c = CHANNELS; c < CHANNEL_CODES; c++) begin : g_holds_fold
    assign chan_holds[c] = chan_holds[fold(c, CHANNELS)];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_r <= '0;
    end else begin
      pending_r <= chan_holds[CHANNELS-1:0] | chan_arriving;
    end
  end

  assign chan_pending = 8'(pending_r | inflight_chan[CHANNELS-1:0]);
  assign backlog = 128'(q_cur[QUEUES-1:0] | q_pool_nz[QUEUES-1:0]);

  // SEGMENT COMMAND QUEUE
  always_comb begin
    seg_push[0] = s1_command;
    seg_push[1] = sz_command;
    seg_push_count = {1'b0, s1_whole} + {1'b0, sz_push};
    if (!s1_whole) begin
      seg_push[0] = sz_command;
    end
  end

  assign seg_pop = seg_valid_q & seg_ready;
  assign seg_kept = seg_count - {2'h0, seg_pop};
  assign seg_count_next = seg_kept + {1'b0, seg_push_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_count <= '0;
      seg_valid_q <= 1'b0;
      cnt_seg <= 1'b0;
    end else begin
      seg_count <= seg_count_next;
      seg_valid_q <= seg_count_next != 3'h0;
      cnt_seg <= seg_pop;
    end
  end

  for (genvar i = 0; i < SEG_DEPTH; i++) begin : g_seg
    logic [2:0] slot;
    logic [SEG_BITS-1:0] above_entry;
    assign slot = 3'(i) - seg_kept;
    if (i + 1 < SEG_DEPTH) begin : g_shift
      assign above_entry = seg_entry[i + 1];
    end else begin : g_top
      assign above_entry = seg_entry[i];
    end
    always_ff @(posedge clk) begin
      if (3'(i) < seg_kept) begin
        if (seg_pop) begin
          seg_entry[i] <= above_entry;
        end
      end else if (slot < {1'b0, seg_push_count}) begin
        seg_entry[i] <= seg_push[slot[0]];
      end
    end
  end

  assign seg_valid = seg_valid_q;
  assign seg_data = {2'h0, seg_entry[0][91:58], 2'h0, seg_entry[0][57:0]};

  // PICK PERMISSION
  // Room is counted for every command that a pick already made may still queue. A load request that
  // has waited two cycles while stages S1 and L1 were busy, and that L1 is not seen to take in this cycle, gets
  // S1 next cycle by withholding one pick. At two cycles the pick is withheld only when next cycle's enqueue is
  // guessed to be a direct take, because an enqueue to a queue that holds packets leaves L1 to the load then and
  // the pick would be lost for nothing. That guess can only be wrong the other way. At three cycles the pick
  // is withheld whatever the enqueue, which bounds the wait of a load that another load keeps from L1.
  assign seg_claim = seg_count + {2'h0, pick_valid} + {2'h0, rp_valid} + {2'h0, sz_busy};
  assign ld_stays = ld_valid & (direct_soon | re_valid);
  assign re_stays = re_valid & direct_soon;
  assign load_waited = (ld_stays & (ld_age >= 2'h2)) | (re_stays & (re_age >= 2'h2));
  assign load_overdue = (ld_stays & (ld_age == 2'h3)) | (re_stays & (re_age == 2'h3));
  assign load_stall = ((load_waited & direct_next) | load_overdue) & (pick_valid | rp_valid);
  assign cut_ready = (seg_claim < 3'(SEG_DEPTH)) & ~load_stall;

endmodule
