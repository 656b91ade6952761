// Random reads and writes on the descriptor pool, checked against a reference memory.
`timescale 1ns / 1ps
module pool_tb;

  localparam int SLOTS = 4096;
  localparam int SETTLE = 16;       // cycles from a slot's last write before its reads are compared
  localparam int PHASE = 256;       // cycles between changes of the hot banks
  localparam int HOT = 3;
  localparam int RECENT = 64;       // settled writes kept for reads
  localparam int IDLE = 32;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rd_valid = 1'b0;
  logic [11:0] rd_slot = '0;
  logic        wr_valid = 1'b0;
  logic [11:0] wr_slot = '0;
  logic [63:0] wr_data = '0;
  wire  [11:0] rd_next;
  wire  [63:0] rd_data;
  wire         wr_room;
  wire         wr_ok;

  always #5 clk = ~clk;

  // DEVICE
  dps_pool dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .rd_valid (rd_valid),
    .rd_slot  (rd_slot),
    .rd_next  (rd_next),
    .rd_data  (rd_data),
    .wr_valid (wr_valid),
    .wr_slot  (wr_slot),
    .wr_data  (wr_data),
    .wr_room  (wr_room),
    .wr_ok    (wr_ok)
  );

  // REFERENCE MEMORY
  logic [63:0] memory [SLOTS];
  int          written_at [SLOTS];   // cycle of the slot's last write, -1 before any
  bit          checked [SLOTS];      // the last write has been read back

  // BENCH STATE
  int seed = 1;
  int cycles = 200000;
  int cycle = 0;
  int failures = 0;
  int writes = 0;
  int writes_checked = 0;
  int reads_compared = 0;
  int hot_bank [HOT];
  int recent_slot [$];
  int pending_slot [$];              // writes not yet settled
  int pending_cycle [$];
  bit granted [2];                   // descriptor writes due one and two cycles on

  // Outstanding reads by request cycle modulo 8
  bit          request_valid [8];
  logic [11:0] request_slot [8];
  int          request_cycle [8];

  function automatic void fail(string msg);
    failures++;
    if (failures <= REPORT_LIMIT) $display("BENCH FAIL: cycle %0d: %s", cycle, msg);
  endfunction

  function automatic logic [11:0] hot_slot();
    return {8'($urandom_range(255)), 4'(hot_bank[$urandom_range(HOT - 1)])};
  endfunction

  // OFFERED WRITES
  function automatic void offer_write();
    logic [11:0] slot;
    slot = $urandom_range(3) != 0 ? hot_slot() : 12'($urandom_range(SLOTS - 1));
    if (!wr_ok) fail($sformatf("write to slot %0d offered with no free buffer entry", slot));
    wr_valid = 1'b1;
    wr_slot = slot;
    wr_data = {$urandom, $urandom};
    memory[slot] = wr_data;
    written_at[slot] = cycle;
    checked[slot] = 1'b0;
    pending_slot.push_back(int'(slot));
    pending_cycle.push_back(cycle);
    writes++;
  endfunction

  // READ CHECKS
  function automatic void compare(int lag);
    int          index;
    logic [11:0] slot;
    if (cycle < lag) return;
    index = (cycle - lag) % 8;
    if (!request_valid[index] || request_cycle[index] != cycle - lag) return;
    slot = request_slot[index];
    if (written_at[slot] < 0 || written_at[slot] > request_cycle[index] - SETTLE) return;
    if (lag == 3 && rd_next !== memory[slot][63:52]) begin
      fail($sformatf("slot %0d read at cycle %0d: rd_next %03h, expected %03h (written at cycle %0d)",
                     slot, request_cycle[index], rd_next, memory[slot][63:52], written_at[slot]));
    end
    if (lag == 4) begin
      if (rd_data !== memory[slot]) begin
        fail($sformatf("slot %0d read at cycle %0d: rd_data %016h, expected %016h (written at cycle %0d)",
                       slot, request_cycle[index], rd_data, memory[slot], written_at[slot]));
      end
      reads_compared++;
      if (!checked[slot]) begin
        checked[slot] = 1'b1;
        writes_checked++;
      end
    end
  endfunction

  function automatic void request_read(logic [11:0] slot);
    int index;
    index = cycle % 8;
    rd_valid = 1'b1;
    rd_slot = slot;
    request_valid[index] = 1'b1;
    request_slot[index] = slot;
    request_cycle[index] = cycle;
  endfunction

  // Inputs change at the falling edge
  task automatic step();
    @(negedge clk);
    cycle++;
    compare(3);
    compare(4);
    request_valid[cycle % 8] = 1'b0;
    rd_valid = 1'b0;
    wr_valid = 1'b0;
  endtask

  initial begin
    bit want;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    void'($urandom(seed));
    for (int s = 0; s < SLOTS; s++) written_at[s] = -1;
    $display("pool bench: seed %0d, %0d cycles", seed, cycles);

    // RESET
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // RANDOM TRAFFIC
    // Writes follow the queue manager: a descriptor write goes two cycles after wr_room, and a copy or spill
    // write only in a cycle without one, when wr_ok holds. Most traffic meets a few hot banks, so that reads
    // keep writes waiting at their pairs and the buffer fills.
    while (cycle < cycles) begin
      step();

      if (cycle % PHASE == 1) begin
        for (int h = 0; h < HOT; h++) hot_bank[h] = $urandom_range(15);
      end

      while (pending_cycle.size() != 0 && pending_cycle[0] <= cycle - SETTLE) begin
        recent_slot.push_back(pending_slot.pop_front());
        void'(pending_cycle.pop_front());
        if (recent_slot.size() > RECENT) void'(recent_slot.pop_front());
      end

      if (granted[0]) begin
        offer_write();
      end else if (wr_ok && $urandom_range(99) < 30) begin
        offer_write();
      end

      // A read to the bank of this cycle's write holds that write at its pair on the next edge, and the writes
      // behind it to the same pair then wait in the buffer.
      case ($urandom_range(9))
        0:          ;
        1, 2:       if (recent_slot.size() != 0)
                      request_read(12'(recent_slot[$urandom_range(recent_slot.size() - 1)]));
        3, 4, 5, 6: request_read({8'($urandom_range(255)), wr_valid ? wr_slot[3:0] : 4'(hot_bank[0])});
        default:    request_read(hot_slot());
      endcase

      // wr_room depends on this cycle's write, so it is sampled after the drive.
      #1;
      want = $urandom_range(99) < 70;
      granted[0] = granted[1];
      granted[1] = want && wr_room;
    end

    // IDLE GAP
    repeat (IDLE) step();

    // READ BACK
    for (int s = 0; s < SLOTS; s++) begin
      if (written_at[s] >= 0) begin
        step();
        request_read(12'(s));
      end
    end
    repeat (8) step();

    $display("pool bench: %0d writes, %0d of them checked by %0d reads", writes, writes_checked, reads_compared);
    if (writes_checked == 0) fail("no write was checked");
    if (failures != 0) $display("BENCH FAIL: %0d checks failed", failures);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
