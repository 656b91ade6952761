// Queue manager: tail table, heads, free slots, dequeue and credit returns.
module dps_queue_mgr #(
  parameter int CHANNELS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ENQUEUE PIPELINE (from dps_classifier and dps_handoff)
  input  logic        e2_valid,
  input  logic [6:0]  e2_old_queue,
  input  logic        e3_valid,
  input  logic        e3_adv,
  input  logic [6:0]  e3_queue,
  input  logic [13:0] e3_len,
  input  logic [31:0] e3_handle,
  input  logic [5:0]  e3_tag,
  input  logic        e3_park,
  input  logic [3:0]  e3_park_slot,
  output logic        accept,        // E3 may move on at the coming edge
  output logic [11:0] row_count,     // enqueue count of the tail row in the row register, forwarded
  input  logic        drop,          // descriptor discarded at E0
  input  logic [7:0]  front_chan,
  input  logic [7:0]  slot_chan,

  // SPLICE (from dps_handoff)
  input  logic        splice_req,
  input  logic [3:0]  splice_slot,
  input  logic [6:0]  splice_target,
  output logic        splice_done,

  // CUTTER
  output logic        enq_valid,
  output logic [6:0]  enq_queue,
  output logic [13:0] enq_len,
  output logic [31:0] enq_handle,
  output logic [5:0]  enq_tag,
  output logic        enq_soon_valid,
  output logic [6:0]  enq_soon_queue,
  output logic        splice_valid,
  output logic [6:0]  splice_queue,
  output logic [12:0] splice_count,
  output logic [7:0]  inflight_chan,
  input  logic        direct_valid,
  input  logic [6:0]  direct_queue,
  input  logic        deq_req_valid,
  input  logic [6:0]  deq_req_queue,
  output logic        deq_resp_valid,
  output logic [6:0]  deq_resp_queue,
  output logic [13:0] deq_resp_len,
  output logic [13:0] deq_soon_len,  // length of the response due next cycle
  output logic [31:0] deq_resp_handle,
  output logic [5:0]  deq_resp_tag,
  output logic [11:0] deq_resp_slot,
  input  logic        take_valid,
  input  logic [11:0] take_slot,
  input  logic        load_take_valid,
  input  logic [11:0] load_take_slot,
  input  logic        return_valid,
  input  logic [6:0]  return_queue,
  input  logic [11:0] return_slot,

  // POOL
  output logic        pool_rd_valid,
  output logic [11:0] pool_rd_slot,
  input  logic [11:0] pool_rd_next,
  input  logic [13:0] pool_rd_len,
  input  logic [63:0] pool_rd_data,
  output logic        pool_wr_valid,
  output logic [11:0] pool_wr_slot,
  output logic [63:0] pool_wr_data,
  input  logic        pool_wr_room,
  input  logic        pool_wr_ok,

  // CREDITS (port, north edge)
  output logic        crd_valid,
  output logic [15:0] crd_data,

  // STATUS
  output logic        init_done,
  output logic        port_open,
  output logic        cnt_enq
);

  import dps_pkg::*;

  localparam int QUEUES = CHANNELS * 16;
  localparam int FIFO_DEPTH = 16;
  localparam int SPILL_LEVEL = 2;
  localparam int FORCE_LEVEL = 12;
  localparam logic [11:0] PARK_BASE = 12'd128;
  localparam logic [11:0] FREE_SPARE = 12'd144;
  localparam logic [12:0] FIRST_FRESH = 13'd145;

  localparam logic [1:0] READ_DEQ = 2'd1;
  localparam logic [1:0] READ_REFILL = 2'd2;
  localparam logic [1:0] READ_COPY = 2'd3;

  // INITIALIZATION PASS
  // Queue q gets slot q as its spare. Park list s keeps slot 128 + s as its first slot for good, and the free
  // list starts on slot 144.
  logic       init_busy;
  logic [6:0] init_row;
  logic       restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
      restart <= 1'b0;
      port_open <= 1'b0;
    end else begin
      restart <= 1'b0;
      if (init_busy) begin
        init_row <= init_row + 7'd1;
        if (init_row == 7'd127) begin
          init_busy <= 1'b0;
          init_done <= 1'b1;
          restart <= 1'b1;
        end
      end
      if (restart) begin
        port_open <= 1'b1;
      end
    end
  end

  // TAIL TABLE
  // Row: spare slot in bits 11:0, packets enqueued in bits 23:12.
  logic        table_rd_en;
  logic [6:0]  table_rd_addr;
  logic [63:0] table_rd_data;
  logic        table_wr_en;
  logic [6:0]  table_wr_addr;
  logic [63:0] table_wr_data;

  dps_rf_128x64 u_tail_table (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (table_rd_en),
    .rd_addr (table_rd_addr),
    .rd_data (table_rd_data),
    .wr_en   (table_wr_en),
    .wr_addr (table_wr_addr),
    .wr_data (table_wr_data),
    .wr_mask ({40'b0, 24'hFFFFFF})
  );

  // SPLICE STATES
  typedef enum logic [2:0] {
    SPLICE_IDLE,
    SPLICE_ROW,
    SPLICE_WRITE,
    SPLICE_COPY
  } splice_state_t;

  splice_state_t splice_state;
  logic          splice_start;
  logic          copy_read_wait;   // the first parked slot still has to be read
  logic          copy_valid;       // its contents are waiting for the write port
  logic [63:0]   copy_data;
  logic [11:0]   copy_spare;       // the target queue's spare slot
  logic [3:0]    splice_slot_q;
  logic [6:0]    splice_target_q;
  logic [11:0]   splice_parked;    // the park list's count, still from the first splice cycle on
  logic          copy_go;

  // Row reads follow the descriptor that sits in E3 after the edge, unless a splice needs the port.
  logic [6:0] read_addr_q;
  logic       read_q;

  always_comb begin
    table_rd_en = splice_start || e3_valid || e2_valid;
    if (splice_start) begin
      table_rd_addr = splice_target;
    end else if (e3_valid && !e3_adv) begin
      table_rd_addr = e3_queue;
    end else begin
      table_rd_addr = e2_old_queue;
    end
  end

  // ROW REGISTER
  logic [23:0] row_data;
  logic [6:0]  row_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= table_rd_en;
    end
    read_addr_q <= table_rd_addr;
    row_queue <= read_addr_q;
    if (read_q) begin
      row_data <= table_rd_data[23:0];
    end
  end

  // E4, E5 AND E6
  logic        e4_valid;
  logic        e4_park;
  logic [3:0]  e4_slot;
  logic [6:0]  e4_queue;
  logic [13:0] e4_len;
  logic [31:0] e4_handle;
  logic [5:0]  e4_tag;

  logic        e5_valid;
  logic        e5_park;
  logic [6:0]  e5_queue;
  logic [11:0] e5_spare;
  logic [11:0] e5_next;
  logic [11:0] e5_count;
  logic [13:0] e5_len;
  logic [31:0] e5_handle;
  logic [5:0]  e5_tag;

  logic        e6_valid;
  logic        e6_park;
  logic [6:0]  e6_queue;
  logic [11:0] e6_spare;
  logic [11:0] e6_next;
  logic [11:0] e6_count;

  // TAIL ROW FORWARDING
  // The row register misses the tail writes made on its read edge and on the edge after, which belong to the
  // descriptors now in E6 and E5. Each count is incremented before the choice, to keep the adder off the
  // forwarding path into the tail table.
  logic [11:0] row_spare;
  logic [11:0] row_count_up;

  always_comb begin
    if (e5_valid && !e5_park && e5_queue == row_queue) begin
      row_spare = e5_next;
      row_count = e5_count;
      row_count_up = e5_count + 12'd1;
    end else if (e6_valid && !e6_park && e6_queue == row_queue) begin
      row_spare = e6_next;
      row_count = e6_count;
      row_count_up = e6_count + 12'd1;
    end else begin
      row_spare = row_data[11:0];
      row_count = row_data[23:12];
      row_count_up = row_data[23:12] + 12'd1;
    end
  end

  // PARK LISTS
  logic [15:0][11:0] park_tail;
  logic [15:0][11:0] park_count;

  // ALLOCATION
  logic [11:0] alloc_slot;
  logic        alloc_take;

  assign alloc_take = e4_valid;

  // E4 to E6 never stall, so their fields load on every edge and only the valid bits say what they hold.
  always_ff @(posedge clk) begin
    if (rst) begin
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
    end else begin
      e4_valid <= e3_adv;
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
    end
    e4_park <= e3_park;
    e4_slot <= e3_park_slot;
    e4_queue <= e3_queue;
    e4_len <= e3_len;
    e4_handle <= e3_handle;
    e4_tag <= e3_tag;
    e5_park <= e4_park;
    e5_queue <= e4_queue;
    e5_spare <= e4_park ? park_tail[e4_slot] : row_spare;
    e5_next <= alloc_slot;
    e5_count <= row_count_up;
    e5_len <= e4_len;
    e5_handle <= e4_handle;
    e5_tag <= e4_tag;
    e6_park <= e5_park;
    e6_queue <= e5_queue;
    e6_spare <= e5_spare;
    e6_next <= e5_next;
    e6_count <= e5_count;
  end

  // Park lists grow as their descriptors leave E4, and a splice empties them back to their first slot. Each list
  // has its own clock gate.
  logic [11:0] park_count_next;

  assign park_count_next = park_count[e4_slot] + 12'd1;

  for (genvar s = 0; s < 16; s++) begin : park
    logic        gclk;
    logic        empty;
    logic [11:0] tail;
    logic [11:0] count;

    assign empty = rst || (copy_go && splice_slot_q == 4'(s));

    dps_clock_gate u_gate (
      .clk         (clk),
      .enable      (empty || (e4_valid && e4_park && e4_slot == 4'(s))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (empty) begin
        tail <= PARK_BASE + 12'(s);
        count <= '0;
      end else begin
        tail <= alloc_slot;
        count <= park_count_next;
      end
    end

    assign park_tail[s] = tail;
    assign park_count[s] = count;
  end

  // TAIL TABLE WRITES
  always_comb begin
    table_wr_en = 1'b0;
    table_wr_addr = e4_queue;
    table_wr_data = {40'b0, row_count_up, alloc_slot};
    if (init_busy) begin
      table_wr_en = 1'b1;
      table_wr_addr = init_row;
      table_wr_data = {57'b0, init_row};
    end else if (splice_state == SPLICE_WRITE) begin
      table_wr_en = 1'b1;
      table_wr_addr = splice_target_q;
      table_wr_data = {40'b0, row_count + splice_parked, park_tail[splice_slot_q]};
    end else if (e4_valid && !e4_park) begin
      table_wr_en = 1'b1;
    end
  end

  // ENQUEUE EVENTS
  assign enq_valid = e5_valid && !e5_park;
  assign enq_queue = e5_queue;
  assign enq_len = e5_len;
  assign enq_handle = e5_handle;
  assign enq_tag = e5_tag;
  assign enq_soon_valid = e4_valid && !e4_park;
  assign enq_soon_queue = e4_queue;
  assign cnt_enq = e5_valid;

  // HEADS
  // Queue numbers past the last channel read as zero.
  logic [127:0][11:0] head;
  logic [11:0]        head_slot;

  assign head_slot = head[deq_req_queue];

  // READ TAGS
  logic [1:0] read1_kind;
  logic [1:0] read2_kind;
  logic [1:0] read3_kind;
  logic [1:0] read4_kind;
  logic [6:0] read1_queue;
  logic [6:0] read2_queue;
  logic [6:0] read3_queue;
  logic [6:0] read4_queue;
  logic [11:0] read1_slot;
  logic [11:0] read2_slot;
  logic [11:0] read3_slot;
  logic [11:0] read4_slot;

  // A dequeue moves its head to the next pointer three cycles after the request, a direct take to the spare
  // behind the taken slot, and a returned packet moves it back to that packet's slot. No two of them meet on one
  // queue, and the cutter sends no return in the cycle of a direct take, so those two share one bus. Each head
  // has its own clock gate.
  logic [11:0] moved_head;

  assign moved_head = return_valid ? return_slot : e6_next;

  for (genvar q = 0; q < 128; q++) begin : queue
    if (q < QUEUES) begin : used
      logic        gclk;
      logic        chase;
      logic        direct;
      logic        back;
      logic [11:0] value;

      assign chase = read3_kind == READ_DEQ && read3_queue == 7'(q);
      assign direct = direct_valid && direct_queue == 7'(q);
      assign back = return_valid && return_queue == 7'(q);

      dps_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || chase || direct || back),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        if (rst) begin
          value <= 12'(q);
        end else if (chase) begin
          value <= pool_rd_next;
        end else begin
          value <= moved_head;
        end
      end

      assign head[q] = value;
    end else begin : unused
      assign head[q] = '0;
    end
  end

  // FREE SLOT FIFO
  logic [FIFO_DEPTH-1:0][11:0] fifo;
  logic [3:0]                  fifo_rd;
  logic [3:0]                  fifo_wr;
  logic [4:0]                  fifo_count;
  logic                        fifo_alloc;
  logic                        fifo_spill;
  logic [11:0]                 spill_in;
  logic [1:0]                  fifo_pushes;
  logic [11:0]                 push_slot [3];
  logic [1:0]                  fifo_pops;

  // FREE LIST IN THE POOL
  // A group is one slot holding four free slot numbers and the link to the next group. The list always ends in
  // an empty spare, so it is empty when head and spare meet.
  logic [11:0] list_head;
  logic [11:0] list_spare;

  // SPILL
  // Freed slots gather five at a time. A full set moves into an empty group register, or else is written into
  // the list spare with the fifth slot as its link. Until then its slots can still be allocated.
  logic [4:0][11:0] spill;
  logic [2:0]       spill_count;
  logic             spill_full;
  logic             spill_alloc;
  logic             spill_move;
  logic             spill_go;
  logic             spill_empty;     // the set leaves on the coming edge

  // GROUP REGISTERS
  logic [1:0][4:0][11:0] group;
  logic [1:0][2:0]       group_count;
  logic [1:0]            group_empty;
  logic [1:0]            group_open;      // empty and not awaited by a refill
  logic [1:0]            refill_room;     // open and not taken by a move
  logic                  group_pick;      // register that allocation takes from
  logic                  group_alloc;
  logic                  move_target;

  // REFILL
  logic refill_busy;
  logic refill_target;
  logic refill_want;
  logic refill_go;
  logic refill_land;

  // FRESH SLOTS
  logic [12:0] fresh;
  logic        fresh_left;
  logic        fresh_alloc;

  assign fresh_left = fresh != 13'd4096;

  // ALLOCATION ORDER
  logic [11:0] spill_last;

  always_comb begin
    case (spill_count)
      3'd2: spill_last = spill[1];
      3'd3: spill_last = spill[2];
      3'd4: spill_last = spill[3];
      3'd5: spill_last = spill[4];
      default: spill_last = spill[0];
    endcase
  end

  // The group register with fewer slots is used first, so that it empties and is refilled while the other is
  // still full. Taking from the same register each time left the other holding one slot, which was never
  // refilled and could not cover the five cycles of the next refill.
  always_comb begin
    fifo_alloc = 1'b0;
    fresh_alloc = 1'b0;
    group_alloc = 1'b0;
    spill_alloc = 1'b0;
    group_pick = group_empty[0] || (!group_empty[1] && group_count[1] < group_count[0]);
    if (fifo_count != '0) begin
      alloc_slot = fifo[fifo_rd];
      fifo_alloc = alloc_take;
    end else if (fresh_left) begin
      alloc_slot = fresh[11:0];
      fresh_alloc = alloc_take;
    end else if (group_empty != 2'b11) begin
      alloc_slot = group[group_pick][0];
      group_alloc = alloc_take;
    end else begin
      alloc_slot = spill_last;
      spill_alloc = alloc_take;
    end
  end

  // SPILL AND MOVE
  // The FIFO is kept nearly empty, because slots in the spill set and the group registers serve allocation just
  // as well, and only the FIFO is short of room when frees outrun a burst. The set is written to the list only
  // while both group registers hold slots or the FIFO holds two, so that writing it never leaves E4 without one.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_empty[g] = group_count[g] == '0;
      group_open[g] = group_empty[g] && !(refill_busy && refill_target == 1'(g));
    end
    spill_full = spill_count == 3'd5;
    move_target = !group_open[0];
    spill_move = spill_full && !spill_alloc && group_open != '0;
    spill_go = spill_full && !spill_move && (group_empty == '0 || fifo_count >= 5'd2) && !e5_valid && !copy_go
      && pool_wr_ok;
    spill_empty = spill_move || spill_go;
    for (int g = 0; g < 2; g++) begin
      refill_room[g] = group_open[g] && !(spill_move && move_target == 1'(g));
    end
  end

  // A slot is freed when its packet is taken into use, not when it is fetched, since a fetched packet can still go
  // back to the head of its queue.
  always_comb begin
    push_slot[0] = e6_spare;
    push_slot[1] = e6_spare;
    push_slot[2] = e6_spare;
    if (take_valid) begin
      push_slot[0] = take_slot;
      push_slot[1] = load_take_valid ? load_take_slot : e6_spare;
    end else if (load_take_valid) begin
      push_slot[0] = load_take_slot;
    end
  end

  assign fifo_spill = fifo_count >= 5'(SPILL_LEVEL) && (!spill_full || spill_empty);
  assign spill_in = fifo_alloc ? fifo[fifo_rd + 4'd1] : fifo[fifo_rd];
  assign fifo_pushes = 2'(take_valid) + 2'(load_take_valid) + 2'(direct_valid);
  assign fifo_pops = 2'(fifo_alloc) + 2'(fifo_spill);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_rd <= '0;
      fifo_wr <= '0;
      fifo_count <= '0;
    end else begin
      fifo_rd <= fifo_rd + 4'(fifo_pops);
      fifo_wr <= fifo_wr + 4'(fifo_pushes);
      fifo_count <= fifo_count + 5'(fifo_pushes) - 5'(fifo_pops);
    end
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < fifo_pushes) begin
        fifo[fifo_wr + 4'(k)] <= push_slot[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= FIRST_FRESH;
    end else if (fresh_alloc) begin
      fresh <= fresh + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_count <= '0;
      list_spare <= FREE_SPARE;
    end else begin
      if (spill_empty) begin
        spill_count <= 3'(fifo_spill);
      end else if (fifo_spill) begin
        spill_count <= spill_count + 3'd1;
      end else if (spill_alloc) begin
        spill_count <= spill_count - 3'd1;
      end
      if (spill_go) begin
        list_spare <= spill[4];
      end
    end
    if (fifo_spill) begin
      spill[spill_empty ? 3'd0 : spill_count] <= spill_in;
    end
  end

  // REFILL FROM THE LIST
  // A refill is asked for as soon as a group register is open, not when the FIFO runs low, because a read takes
  // five cycles to land and yields five slots. It yields the group's four numbers and the group slot itself.
  assign refill_want = list_head != list_spare && !refill_busy && refill_room != '0;
  assign refill_go = refill_want && !deq_req_valid && !copy_read_wait;
  assign refill_land = read4_kind == READ_REFILL;

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_busy <= 1'b0;
      list_head <= FREE_SPARE;
    end else begin
      if (refill_go) begin
        refill_busy <= 1'b1;
      end else if (refill_land) begin
        refill_busy <= 1'b0;
      end
      if (refill_land) begin
        list_head <= pool_rd_data[63:52];
      end
    end
    if (refill_go) begin
      refill_target <= !refill_room[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (rst) begin
        group_count[g] <= '0;
      end else if (refill_land && refill_target == 1'(g)) begin
        group_count[g] <= 3'd5;
      end else if (spill_move && move_target == 1'(g)) begin
        group_count[g] <= 3'd5;
      end else if (group_alloc && group_pick == 1'(g)) begin
        group_count[g] <= group_count[g] - 3'd1;
      end
      if (refill_land && refill_target == 1'(g)) begin
        group[g] <= {list_head, pool_rd_data[47:36], pool_rd_data[35:24], pool_rd_data[23:12], pool_rd_data[11:0]};
      end else if (spill_move && move_target == 1'(g)) begin
        group[g] <= spill;
      end else if (group_alloc && group_pick == 1'(g)) begin
        group[g] <= {12'b0, group[g][4:1]};
      end
    end
  end

  // ADMISSION
  // E3 moves on only if E4 will find a slot and the pool buffer has room. A full spill set takes the write port
  // only when E5 leaves it free. Once the FIFO is nearly full, one descriptor is held back to make that gap, and
  // only while E4 is busy, since an empty E4 already leaves E5 free on the next edge.
  logic [5:0] alloc_avail;
  logic       spill_due;

  always_comb begin
    alloc_avail = 6'(fifo_count) + 6'(group_count[0]) + 6'(group_count[1]) + 6'(spill_count);
    if (fresh < 13'd4095) begin
      alloc_avail = alloc_avail + 6'd2;
    end else if (fresh_left) begin
      alloc_avail = alloc_avail + 6'd1;
    end
    if (refill_land) begin
      alloc_avail = alloc_avail + 6'd5;
    end
  end

  assign spill_due = spill_full && fifo_count >= 5'(FORCE_LEVEL) && e4_valid;
  assign accept = !init_busy && pool_wr_room && !spill_due && alloc_avail > 6'(e4_valid);

  // POOL READS
  // A dequeue always has the port. Splice copies and refills take the cycles it leaves.
  logic [11:0] list_read_slot;

  assign list_read_slot = copy_read_wait ? PARK_BASE + 12'(splice_slot_q) : list_head;
  assign pool_rd_valid = deq_req_valid || copy_read_wait || refill_want;
  assign pool_rd_slot = deq_req_valid ? head_slot : list_read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_kind <= '0;
      read2_kind <= '0;
      read3_kind <= '0;
      read4_kind <= '0;
    end else begin
      if (deq_req_valid) begin
        read1_kind <= READ_DEQ;
      end else if (copy_read_wait) begin
        read1_kind <= READ_COPY;
      end else if (refill_want) begin
        read1_kind <= READ_REFILL;
      end else begin
        read1_kind <= '0;
      end
      read2_kind <= read1_kind;
      read3_kind <= read2_kind;
      read4_kind <= read3_kind;
    end
    read1_queue <= deq_req_queue;
    read2_queue <= read1_queue;
    read3_queue <= read2_queue;
    read4_queue <= read3_queue;
    read1_slot <= head_slot;
    read2_slot <= read1_slot;
    read3_slot <= read2_slot;
    read4_slot <= read3_slot;
  end

  // DEQUEUE RESPONSES
  // The data comes from the last level of the pool's mux tree, one mux behind its registers.
  assign deq_resp_valid = read4_kind == READ_DEQ;
  assign deq_resp_queue = read4_queue;
  assign deq_resp_len = pool_rd_data[51:38];
  assign deq_soon_len = pool_rd_len;
  assign deq_resp_handle = pool_rd_data[37:6];
  assign deq_resp_tag = pool_rd_data[5:0];
  assign deq_resp_slot = read4_slot;

  // SPLICE
  // E4 and E5 are drained first. The target queue's row is read and rewritten to end in the park list's spare,
  // and the first parked slot is copied into the queue's old spare, which frees it to be the park list's spare.
  assign splice_start = splice_state == SPLICE_IDLE && splice_req && !e4_valid && !e5_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      splice_state <= SPLICE_IDLE;
      copy_read_wait <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      case (splice_state)
        SPLICE_IDLE: begin
          if (splice_start) begin
            splice_state <= SPLICE_ROW;
            copy_read_wait <= 1'b1;
          end
        end
        SPLICE_ROW: begin
          splice_state <= SPLICE_WRITE;
        end
        SPLICE_WRITE: begin
          splice_state <= SPLICE_COPY;
        end
        default: begin
          if (copy_go) begin
            splice_state <= SPLICE_IDLE;
          end
        end
      endcase
      if (copy_read_wait && !deq_req_valid) begin
        copy_read_wait <= 1'b0;
      end
      if (read4_kind == READ_COPY) begin
        copy_valid <= 1'b1;
      end else if (copy_go) begin
        copy_valid <= 1'b0;
      end
    end
    if (splice_start) begin
      splice_slot_q <= splice_slot;
      splice_target_q <= splice_target;
    end
    if (splice_state == SPLICE_ROW) begin
      splice_parked <= park_count[splice_slot_q];
    end
    if (splice_state == SPLICE_WRITE) begin
      copy_spare <= row_spare;
    end
  end

  logic copy_gclk;

  dps_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (read4_kind == READ_COPY),
    .test_enable (scan_en),
    .gclk        (copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    copy_data <= pool_rd_data;
  end

  assign copy_go = splice_state == SPLICE_COPY && copy_valid && !e5_valid && pool_wr_ok;
  assign splice_done = copy_go;
  assign splice_valid = copy_go;
  assign splice_queue = splice_target_q;
  assign splice_count = {1'b0, splice_parked};

  // POOL WRITES
  // One write a cycle: the descriptor leaving E5 first, then a splice copy, then a spilled group.
  always_comb begin
    pool_wr_valid = e5_valid || copy_go || spill_go;
    if (e5_valid) begin
      pool_wr_slot = e5_spare;
      pool_wr_data = {e5_next, e5_len, e5_handle, e5_tag};
    end else if (copy_go) begin
      pool_wr_slot = copy_spare;
      pool_wr_data = copy_data;
    end else begin
      pool_wr_slot = list_spare;
      pool_wr_data = {spill[4], 4'b0, spill[3], spill[2], spill[1], spill[0]};
    end
  end

  // CREDITS
  // One credit for every slot freed and every descriptor discarded, two at most in one return.
  logic [12:0] credit_owed;
  logic [12:0] credit_total;
  logic [1:0]  credit_send;

  always_comb begin
    credit_total = credit_owed + 13'(take_valid) + 13'(load_take_valid) + 13'(direct_valid) + 13'(drop);
    credit_send = credit_total >= 13'd2 ? 2'd2 : credit_total[1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_owed <= '0;
      crd_valid <= 1'b0;
      crd_data <= '0;
    end else if (restart) begin
      crd_valid <= 1'b1;
      crd_data <= {1'b1, 2'b00, 13'(START_CREDITS)};
    end else begin
      credit_owed <= credit_total - 13'(credit_send);
      crd_valid <= credit_send != '0;
      crd_data <= {14'b0, credit_send};
    end
  end

  // CHANNELS IN FLIGHT
  // E0 to E3 are passed on as they stand, so that a descriptor taken on the edge before a decision keeps its
  // channel's symbol open. E4, E5 and the slots come from the register, which saw their descriptors a stage earlier.
  logic [7:0] back_chan;
  logic [7:0] back_r;

  always_comb begin
    back_chan = front_chan | slot_chan;
    if (e4_valid) begin
      back_chan[e4_queue[6:4]] = 1'b1;
    end
    if (e5_valid) begin
      back_chan[e5_queue[6:4]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      back_r <= '0;
    end else begin
      back_r <= back_chan;
    end
  end

  assign inflight_chan = back_r | front_chan;

endmodule
