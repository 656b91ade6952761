// Descriptor pool of sixteen banks with a write buffer and a registered read tree.
module dps_pool (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // READ PORT
  input  logic        rd_valid,
  input  logic [11:0] rd_slot,
  output logic [11:0] rd_next,      // next pointer, three cycles after the request
  output logic [13:0] rd_len,       // length field, three cycles after the request
  output logic [63:0] rd_data,      // whole slot, four cycles after the request

  // WRITE PORT
  input  logic        wr_valid,
  input  logic [11:0] wr_slot,
  input  logic [63:0] wr_data,
  output logic        wr_room,      // a write offered two cycles on will find an entry
  output logic        wr_ok         // buffer holds at most three writes
);

  localparam int PAIRS = 8;
  localparam int DEPTH = 4;

  // Slot number: bank in bits 3:0 (pair in 3:1), row in bits 11:4.

  // READ ADDRESS AT THE PAIRS
  logic [PAIRS-1:0]      pair_rd;
  logic [PAIRS-1:0]      pair_rd_bank;
  logic [PAIRS-1:0][7:0] pair_rd_row;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (rst) begin
        pair_rd[p] <= 1'b0;
      end else begin
        pair_rd[p] <= rd_valid && rd_slot[3:1] == 3'(p);
      end
      pair_rd_bank[p] <= rd_slot[0];
      pair_rd_row[p] <= rd_slot[11:4];
    end
  end

  // WRITE REGISTERS AT THE PAIRS
  logic [PAIRS-1:0]       pair_wr;
  logic [PAIRS-1:0]       pair_wr_bank;
  logic [PAIRS-1:0][7:0]  pair_wr_row;
  logic [PAIRS-1:0][63:0] pair_wr_data;
  logic [PAIRS-1:0]       pair_wr_done;   // the write reaches its bank on the coming edge
  logic [PAIRS-1:0]       pair_free;

  // A read always wins its bank, and the write then waits in its register.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_wr_done[p] = pair_wr[p] && !(pair_rd[p] && pair_rd_bank[p] == pair_wr_bank[p]);
    end
  end

  // The issue logic keeps its own copy of each pair's write state beside the buffer, so that its decision does
  // not wait for wires from the far pairs.
  logic [PAIRS-1:0] held;
  logic [PAIRS-1:0] held_bank;
  logic             read1_valid;
  logic [11:0]      read1_slot;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_free[p] = !held[p] || !(read1_valid && read1_slot[3:1] == 3'(p) && read1_slot[0] == held_bank[p]);
    end
  end

  // BANKS
  // The banks hold every slot inverted. The flops have only an inverting output, so this way the write registers
  // and the output registers meet the bank pins without an inverter on each bit.
  logic [15:0][63:0] bank_rdata;    // inverted

  for (genvar n = 0; n < 16; n++) begin : bank
    logic       read;
    logic       write;
    logic [7:0] addr;

    assign read = pair_rd[n / 2] && pair_rd_bank[n / 2] == 1'(n % 2);
    assign write = pair_wr[n / 2] && pair_wr_bank[n / 2] == 1'(n % 2) && !read;
    assign addr = read ? pair_rd_row[n / 2] : pair_wr_row[n / 2];

    dps_sram_256x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read || write),
      .we      (write),
      .addr    (addr),
      .wdata   (~pair_wr_data[n / 2]),
      .rdata   (bank_rdata[n])
    );
  end

  // WRITE BUFFER
  logic [DEPTH-1:0]            buf_valid;
  logic [DEPTH-1:0][11:0]      buf_slot;
  logic [DEPTH-1:0][63:0]      buf_data;
  logic [DEPTH-1:0][DEPTH-1:0] buf_older;   // [i][j]: entry i is older than entry j

  // Candidates in age order: the buffer entries, then the new write.
  logic [DEPTH-1:0] buf_ready;
  logic             new_ready;
  logic [DEPTH-1:0] buf_first;
  logic [DEPTH-1:0] buf_second;
  logic             new_first;
  logic             new_second;
  logic             new_goes;       // offered write takes a bus

  // Only the oldest write of each pair may go, so writes to one bank stay in order.
  always_comb begin
    logic blocked;
    for (int i = 0; i < DEPTH; i++) begin
      blocked = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (buf_valid[j] && buf_older[j][i] && buf_slot[j][3:1] == buf_slot[i][3:1]) begin
          blocked = 1'b1;
        end
      end
      buf_ready[i] = buf_valid[i] && pair_free[buf_slot[i][3:1]] && !blocked;
    end
    blocked = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      if (buf_valid[j] && buf_slot[j][3:1] == wr_slot[3:1]) begin
        blocked = 1'b1;
      end
    end
    new_ready = wr_valid && pair_free[wr_slot[3:1]] && !blocked;
  end

  // Two writes at most leave each cycle, the oldest ready ones.
  always_comb begin
    logic older_ready;
    for (int i = 0; i < DEPTH; i++) begin
      older_ready = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (buf_ready[j] && buf_older[j][i]) begin
          older_ready = 1'b1;
        end
      end
      buf_first[i] = buf_ready[i] && !older_ready;
    end
    for (int i = 0; i < DEPTH; i++) begin
      older_ready = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (buf_ready[j] && !buf_first[j] && buf_older[j][i]) begin
          older_ready = 1'b1;
        end
      end
      buf_second[i] = buf_ready[i] && !buf_first[i] && !older_ready;
    end
    new_first = new_ready && buf_ready == '0;
    new_second = new_ready && !new_first && (buf_ready & ~buf_first) == '0;
    new_goes = new_first || new_second;
  end

  // ISSUE BUSES
  logic        bus1_valid;
  logic [11:0] bus1_slot;
  logic [63:0] bus1_data;
  logic        bus2_valid;
  logic [11:0] bus2_slot;
  logic [63:0] bus2_data;

  always_comb begin
    bus1_valid = new_first;
    bus1_slot = new_first ? wr_slot : '0;
    bus1_data = new_first ? wr_data : '0;
    bus2_valid = new_second;
    bus2_slot = new_second ? wr_slot : '0;
    bus2_data = new_second ? wr_data : '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (buf_first[i]) begin
        bus1_valid = 1'b1;
        bus1_slot = bus1_slot | buf_slot[i];
        bus1_data = bus1_data | buf_data[i];
      end
      if (buf_second[i]) begin
        bus2_valid = 1'b1;
        bus2_slot = bus2_slot | buf_slot[i];
        bus2_data = bus2_data | buf_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (bus1_valid && bus1_slot[3:1] == 3'(p)) begin
        pair_wr_bank[p] <= bus1_slot[0];
        pair_wr_row[p] <= bus1_slot[11:4];
        pair_wr_data[p] <= bus1_data;
      end else if (bus2_valid && bus2_slot[3:1] == 3'(p)) begin
        pair_wr_bank[p] <= bus2_slot[0];
        pair_wr_row[p] <= bus2_slot[11:4];
        pair_wr_data[p] <= bus2_data;
      end
      if (rst) begin
        pair_wr[p] <= 1'b0;
        held[p] <= 1'b0;
      end else if ((bus1_valid && bus1_slot[3:1] == 3'(p)) || (bus2_valid && bus2_slot[3:1] == 3'(p))) begin
        pair_wr[p] <= 1'b1;
        held[p] <= 1'b1;
      end else begin
        if (pair_wr_done[p]) begin
          pair_wr[p] <= 1'b0;
        end
        if (pair_free[p]) begin
          held[p] <= 1'b0;
        end
      end
      if (bus1_valid && bus1_slot[3:1] == 3'(p)) begin
        held_bank[p] <= bus1_slot[0];
      end else if (bus2_valid && bus2_slot[3:1] == 3'(p)) begin
        held_bank[p] <= bus2_slot[0];
      end
    end
  end

  // BUFFER UPDATE
  // A write that cannot leave takes the lowest free entry. The queue manager keeps three writes or fewer in the
  // buffer whenever it offers one, so an entry is always free.
  logic [DEPTH-1:0] buf_free_pick;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      buf_free_pick[i] = !buf_valid[i] && !found;
      if (!buf_valid[i]) begin
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst) begin
        buf_valid[i] <= 1'b0;
      end else if (wr_valid && !new_goes && buf_free_pick[i]) begin
        buf_valid[i] <= 1'b1;
      end else if (buf_first[i] || buf_second[i]) begin
        buf_valid[i] <= 1'b0;
      end
      if (wr_valid && !new_goes && buf_free_pick[i]) begin
        for (int j = 0; j < DEPTH; j++) begin
          buf_older[i][j] <= 1'b0;
          if (j != i) begin
            buf_older[j][i] <= 1'b1;
          end
        end
      end
    end
  end

  // A free entry takes every offered write and keeps the one that stays, so its clock gate needs only the
  // entry's valid bit and stays off the late issue decision.
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic        gclk;
    logic [11:0] slot;
    logic [63:0] data;

    dps_clock_gate u_gate (
      .clk         (clk),
      .enable      (!buf_valid[i]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      slot <= wr_slot;
      data <= wr_data;
    end

    assign buf_slot[i] = slot;
    assign buf_data[i] = data;
  end

  logic [2:0] buf_count;

  always_comb begin
    buf_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      buf_count = buf_count + 3'(buf_valid[i]);
    end
  end

  // Two more writes may join the buffer before the write that room is given for, so room needs at most two
  // entries after this edge. An entry leaves when any is ready, as the oldest ready one always does, and two
  // leave when two are ready. The offered write leaves too when it is ready and a bus is left for it.
  logic buf_one_ready;
  logic buf_two_ready;
  logic new_leaves;

  always_comb begin
    buf_one_ready = buf_ready != '0;
    buf_two_ready = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (buf_ready[i] && buf_ready[j]) begin
          buf_two_ready = 1'b1;
        end
      end
    end
    new_leaves = !wr_valid || new_goes;
  end

  assign wr_room = buf_count <= 3'd1 || (buf_count == 3'd2 && (buf_one_ready || new_leaves))
    || (buf_count == 3'd3 && (buf_two_ready || (buf_one_ready && new_leaves)));
  assign wr_ok = buf_count <= 3'd3;

  // READ PIPELINE
  logic        read2_valid;
  logic [2:0]  read2_pair;
  logic        read3_valid;
  logic [2:0]  read3_pair;
  logic        read4_east;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
    end else begin
      read1_valid <= rd_valid;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
    end
    read1_slot <= rd_slot;
    read2_pair <= read1_slot[3:1];
    read3_pair <= read2_pair;
    if (read3_valid) begin
      read4_east <= read3_pair[2];
    end
  end

  // BUFFER SEARCH
  // A read searches the buffer one cycle after its request. Writes that left for the pairs by then are caught at
  // the pair, and a buffered write is younger than any write in a pair register.
  logic        search_hit;
  logic [63:0] search_data;

  always_comb begin
    logic [DEPTH-1:0] hit;
    logic             younger_hit;
    hit = '0;
    for (int i = 0; i < DEPTH; i++) begin
      hit[i] = buf_valid[i] && buf_slot[i] == read1_slot;
    end
    search_hit = read1_valid && hit != '0;
    search_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      younger_hit = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (hit[j] && buf_older[i][j]) begin
          younger_hit = 1'b1;
        end
      end
      if (hit[i] && !younger_hit) begin
        search_data = search_data | buf_data[i];
      end
    end
  end

  logic        found2_hit;
  logic [63:0] found2_data;
  logic        found3_hit;
  logic [63:0] found3_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      found2_hit <= 1'b0;
      found3_hit <= 1'b0;
    end else begin
      found2_hit <= search_hit;
      found3_hit <= found2_hit;
    end
    found2_data <= search_data;
    found3_data <= found2_data;
  end

  // PAIR OUTPUT REGISTERS
  // A read that meets the held write of its own slot takes that write's data instead of the bank's.
  logic [PAIRS-1:0]       pair_read2;
  logic [PAIRS-1:0]       pair_bank2;
  logic [PAIRS-1:0]       pair_hit2;
  logic [PAIRS-1:0][63:0] pair_out;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (rst) begin
        pair_read2[p] <= 1'b0;
      end else begin
        pair_read2[p] <= pair_rd[p];
      end
      pair_bank2[p] <= pair_rd_bank[p];
      pair_hit2[p] <= pair_wr[p] && pair_wr_bank[p] == pair_rd_bank[p] && pair_wr_row[p] == pair_rd_row[p];
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : pair
    logic gclk;

    dps_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_read2[p]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    logic [63:0] out_inverted;

    always_ff @(posedge gclk) begin
      if (pair_hit2[p]) begin
        out_inverted <= ~pair_wr_data[p];
      end else if (pair_bank2[p]) begin
        out_inverted <= bank_rdata[2 * p + 1];
      end else begin
        out_inverted <= bank_rdata[2 * p];
      end
    end

    assign pair_out[p] = ~out_inverted;
  end

  // NEXT POINTER
  assign rd_next = found3_hit ? found3_data[63:52] : pair_out[read3_pair][63:52];
  assign rd_len = found3_hit ? found3_data[51:38] : pair_out[read3_pair][51:38];

  // MUX TREE
  logic        west_gclk;
  logic        east_gclk;
  logic [63:0] west_out;
  logic [63:0] east_out;

  dps_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (read3_valid && !read3_pair[2]),
    .test_enable (scan_en),
    .gclk        (west_gclk)
  );

  dps_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (read3_valid && read3_pair[2]),
    .test_enable (scan_en),
    .gclk        (east_gclk)
  );

  always_ff @(posedge west_gclk) begin
    west_out <= found3_hit ? found3_data : pair_out[{1'b0, read3_pair[1:0]}];
  end

  always_ff @(posedge east_gclk) begin
    east_out <= found3_hit ? found3_data : pair_out[{1'b1, read3_pair[1:0]}];
  end

  assign rd_data = read4_east ? east_out : west_out;

endmodule
