// Handoff tracker: sixteen slots, finished packet counts and the release sequence.
module dps_handoff #(
  parameter int CHANNELS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // STAGES (from dps_classifier)
  input  logic        e1_valid,
  input  logic [11:0] e1_modem,
  input  logic [2:0]  e1_chan,
  input  logic        e1_adv,
  input  logic        e2_valid,
  input  logic [11:0] e2_modem,
  input  logic [2:0]  e2_chan,
  output logic        e2_slot_hit,    // the E2 descriptor's modem and channel have an open slot
  input  logic        e3_valid,
  input  logic [11:0] e3_modem,
  input  logic [2:0]  e3_chan,
  input  logic        e3_take,        // the E3 descriptor took a pending change
  input  logic        e3_first,       // first cycle in E3
  input  logic [6:0]  e3_old_queue,
  input  logic [6:0]  e3_queue,
  input  logic        e3_adv,
  output logic        e3_stall,
  output logic        e3_park,
  output logic [3:0]  e3_park_slot,
  output logic        hold,           // E0 to E3 hold for a release

  // TAIL ROW (from dps_queue_mgr)
  input  logic [11:0] row_count,

  // FINISHED PACKETS (from dps_cutter)
  input  logic        finish_valid,
  input  logic [6:0]  finish_queue,

  // SPLICE (to and from dps_queue_mgr)
  output logic        splice_req,
  output logic [3:0]  splice_slot,
  output logic [6:0]  splice_target,
  input  logic        splice_done,

  // STATUS
  output logic [4:0]  slots_busy,
  output logic [7:0]  slot_chan
);

  localparam int SLOTS = 16;
  localparam int QUEUES = CHANNELS * 16;

  // SLOT TABLE
  // Old and new queue share the channel, which the old queue number carries.
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0][11:0]  slot_modem;
  logic [SLOTS-1:0][6:0]   slot_old;
  logic [SLOTS-1:0][3:0]   slot_profile;   // new profile
  logic [SLOTS-1:0][11:0]  slot_last;      // old queue's finished count before its last packet to finish
  logic [SLOTS-1:0]        slot_done;      // that packet has finished

  // FINISHED COUNTS
  // One incrementer serves every queue, and each queue's count has its own clock gate. Queue numbers past the
  // last channel read as zero.
  logic [127:0][11:0] finished;
  logic [11:0]        finished_next;

  assign finished_next = rst ? '0 : finished[finish_queue] + 12'd1;

  for (genvar q = 0; q < 128; q++) begin : count
    if (q < QUEUES) begin : used
      logic        gclk;
      logic [11:0] value;

      dps_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || (finish_valid && finish_queue == 7'(q))),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        value <= finished_next;
      end

      assign finished[q] = value;
    end else begin : unused
      assign finished[q] = '0;
    end
  end

  // FREE SLOT
  logic       all_busy;
  logic [3:0] free_slot;

  always_comb begin
    all_busy = slot_valid == '1;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  // E3 COMPARE
  logic [SLOTS-1:0] e3_hit;
  logic [3:0]       e3_hit_slot;

  always_comb begin
    e3_hit_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      e3_hit[s] = slot_valid[s] && slot_modem[s] == e3_modem && slot_old[s][6:4] == e3_chan;
      if (e3_hit[s]) begin
        e3_hit_slot = e3_hit_slot | 4'(s);
      end
    end
  end

  // CHANGE IN E3
  // A change holds two cycles. The first writes the map back while the tail table reads the new queue's row. The
  // second takes the mark from the old queue's row and its finished count, and works out the packets left to
  // finish. From the third on the descriptor leaves, with a slot if packets are left.
  logic        finish_old;
  logic        marking;
  logic        waiting;
  logic [11:0] wait_left;
  logic [11:0] left;
  logic        none_left;
  logic        open;
  logic [SLOTS-1:0] open_vec;

  // The count stops at zero: packets spliced into the old queue while the change waits can finish before it leaves.
  assign finish_old = finish_valid && finish_queue == e3_old_queue;
  assign marking = e3_valid && e3_take && !e3_first && !waiting;
  assign none_left = wait_left == '0 || (wait_left == 12'd1 && finish_old);
  assign left = none_left ? '0 : wait_left - 12'(finish_old);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (e3_first || e3_adv) begin
      waiting <= 1'b0;
    end else if (marking) begin
      waiting <= 1'b1;
    end
    if (marking) begin
      wait_left <= row_count - finished[e3_old_queue] - 12'(finish_old);
    end else begin
      wait_left <= left;
    end
  end

  assign e3_stall = e3_valid && e3_take && (!waiting || (!none_left && all_busy));
  assign e3_park = e3_take ? !none_left : e3_hit != '0;
  assign e3_park_slot = e3_take ? free_slot : e3_hit_slot;
  assign open = e3_adv && e3_take && !none_left;
  assign open_vec = open ? SLOTS'(1) << free_slot : '0;

  // RELEASE
  // A slot is due once its old queue has finished every packet up to the mark. E0 to E3 hold while the queue
  // manager drains E4 and E5 and splices the park list.
  logic [SLOTS-1:0] due;
  logic             release_busy;
  logic [3:0]       release_slot;
  logic [3:0]       due_slot;
  logic [SLOTS-1:0] clear_vec;

  always_comb begin
    due_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      due[s] = slot_valid[s] && slot_done[s];
      if (due[s]) begin
        due_slot = 4'(s);
      end
    end
    clear_vec = release_busy && splice_done ? SLOTS'(1) << release_slot : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_busy <= 1'b0;
      release_slot <= '0;
    end else if (!release_busy && due != '0) begin
      release_busy <= 1'b1;
      release_slot <= due_slot;
    end else if (release_busy && splice_done) begin
      release_busy <= 1'b0;
    end
  end

  assign hold = release_busy;
  assign splice_req = release_busy;
  assign splice_slot = release_slot;
  assign splice_target = {slot_old[release_slot][6:4], slot_profile[release_slot]};

  // SLOT UPDATE
  // The old queue's count is compared before the increment, which keeps the incrementer off this path. Counts
  // wrap, and fewer than 4096 packets lie between a slot's opening and its last packet.
  logic [11:0] open_last;

  assign open_last = finished[e3_old_queue] + wait_left - 12'd1;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_valid[s] <= 1'b0;
      end else if (open_vec[s]) begin
        slot_valid[s] <= 1'b1;
      end else if (clear_vec[s]) begin
        slot_valid[s] <= 1'b0;
      end
      if (open_vec[s]) begin
        slot_done[s] <= 1'b0;
      end else if (finish_valid && finish_queue == slot_old[s] && finished[finish_queue] == slot_last[s]) begin
        slot_done[s] <= 1'b1;
      end
    end
  end

  // The fixed fields of a slot change only when it opens, so each slot has its own clock gate.
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic gclk;

    dps_clock_gate u_gate (
      .clk         (clk),
      .enable      (open_vec[s]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    logic [11:0] modem;
    logic [6:0]  old_queue;
    logic [3:0]  profile;
    logic [11:0] last;

    always_ff @(posedge gclk) begin
      modem <= e3_modem;
      old_queue <= e3_old_queue;
      profile <= e3_queue[3:0];
      last <= open_last;
    end

    assign slot_modem[s] = modem;
    assign slot_old[s] = old_queue;
    assign slot_profile[s] = profile;
    assign slot_last[s] = last;
  end

  // E2 SLOT HITS
  // Taken from the E1 compare and kept up to date as slots open and release, so that a second change for an
  // open slot stays in the map.
  logic [SLOTS-1:0] e1_hit;
  logic [SLOTS-1:0] e2_hit;
  logic             e1_opens;
  logic             e2_opens;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      e1_hit[s] = slot_valid[s] && slot_modem[s] == e1_modem && slot_old[s][6:4] == e1_chan;
    end
    e1_opens = e1_valid && e1_modem == e3_modem && e1_chan == e3_chan;
    e2_opens = e2_valid && e2_modem == e3_modem && e2_chan == e3_chan;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_hit <= '0;
    end else if (e1_adv) begin
      e2_hit <= (e1_hit & ~clear_vec) | (e1_opens ? open_vec : '0);
    end else begin
      e2_hit <= (e2_hit & ~clear_vec) | (e2_opens ? open_vec : '0);
    end
  end

  // A slot opening on this edge counts too, since the E2 descriptor may move on at the same edge.
  assign e2_slot_hit = e2_hit != '0 || (e2_opens && open);

  // STATUS
  logic [4:0] busy_count;
  logic [7:0] busy_chan;

  always_comb begin
    busy_count = '0;
    busy_chan = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s]) begin
        busy_count = busy_count + 5'd1;
        busy_chan = busy_chan | (8'd1 << slot_old[s][6:4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_busy <= '0;
      slot_chan <= '0;
    end else begin
      slots_busy <= busy_count;
      slot_chan <= busy_chan;
    end
  end

endmodule
