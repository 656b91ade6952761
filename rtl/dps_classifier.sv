// Classifier: descriptor port, modem map lookup and enqueue stages E0 to E3.
module dps_classifier #(
  parameter int CHANNELS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // DESCRIPTORS (port, north edge)
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [79:0] desc_data,
  input  logic        port_open,      // tables written and restart credit sent
  output logic        drop,           // descriptor discarded at E0
  output logic [7:0]  front_chan,     // channels with a descriptor in E0 to E3

  // MAP ACCESS (from dps_regs)
  input  logic        map_req,
  input  logic        map_write,
  input  logic [11:0] map_modem,
  input  logic        map_pend,
  input  logic [31:0] map_wdata,
  output logic        map_done,
  output logic [31:0] map_rdata,

  // STAGES (to dps_handoff and dps_queue_mgr)
  output logic        e1_valid,
  output logic [11:0] e1_modem,
  output logic [2:0]  e1_chan,
  output logic        e1_adv,
  output logic        e2_valid,
  output logic [11:0] e2_modem,
  output logic [2:0]  e2_chan,
  output logic [6:0]  e2_old_queue,
  input  logic        e2_slot_hit,
  output logic        e3_valid,
  output logic [11:0] e3_modem,
  output logic [2:0]  e3_chan,
  output logic [13:0] e3_len,
  output logic [31:0] e3_handle,
  output logic [5:0]  e3_tag,
  output logic        e3_take,
  output logic        e3_first,
  output logic [6:0]  e3_old_queue,
  output logic [6:0]  e3_queue,
  output logic        e3_adv,
  input  logic        e3_stall,
  input  logic        hold,
  input  logic        accept
);

  localparam int DESC_BITS = 67;     // modem, channel, length, handle and tag

  // INPUT REGISTERS
  // Two entries loaded straight from the pins. Ready is registered, so one more descriptor may arrive after the
  // pipeline stops.
  logic [1:0]                 in_valid;
  logic [1:0][DESC_BITS-1:0]  in_data;
  logic                       in_wr;
  logic                       in_rd;
  logic                       in_take;
  logic                       in_leave;
  logic [1:0]                 in_count_next;

  assign in_take = desc_valid && desc_ready;

  // E0
  logic                 e0_valid;
  logic [DESC_BITS-1:0] e0;
  logic                 e0_discard;
  logic                 e0_adv;

  assign e0_valid = in_valid[in_rd];
  assign e0 = in_data[in_rd];
  assign e0_discard = {1'b0, e0[14:12]} >= 4'(CHANNELS) || e0[28:15] == '0;
  assign drop = e0_valid && e0_discard;
  assign in_leave = drop || e0_adv;

  always_comb begin
    in_count_next = 2'(in_valid[0]) + 2'(in_valid[1]) + 2'(in_take) - 2'(in_leave);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
      in_wr <= 1'b0;
      in_rd <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      if (in_take) begin
        in_valid[in_wr] <= 1'b1;
        in_wr <= !in_wr;
      end
      if (in_leave) begin
        in_valid[in_rd] <= 1'b0;
        in_rd <= !in_rd;
      end
      desc_ready <= port_open && in_count_next <= 2'd1;
    end
    if (in_take) begin
      in_data[in_wr] <= desc_data[DESC_BITS-1:0];
    end
  end

  // MAP PORT
  // Map word: current profile of channel c in bits 4c+3:4c, pending change channel in 34:32, profile in 38:35.
  // One operation per edge: the write-back of a change taken in E3, then an access from the registers, then the
  // read for the descriptor in E0, which enters E1 only on an edge that reads for it.
  typedef enum logic [2:0] {
    MAP_IDLE,
    MAP_READ,
    MAP_CAPTURE,
    MAP_WRITE,
    MAP_DONE
  } map_state_t;

  map_state_t  map_state;
  logic [38:0] back_word;      // write-back of a taken change, to the E3 modem
  logic        back_now;
  logic        reg_read_now;
  logic        reg_write_now;
  logic [38:0] reg_word;
  logic [38:0] reg_merged;
  logic [3:0]  reg_pend_profile;  // pending profile after a MAP_CUR write
  logic        port_free;
  logic        write_now;
  logic [11:0] write_modem;
  logic [38:0] write_word;
  logic [11:0] port_modem;
  logic        port_enable;
  logic [38:0] map0_rdata;
  logic [38:0] map1_rdata;

  assign back_now = e3_valid && e3_take && e3_first;
  assign reg_read_now = map_state == MAP_READ && !back_now;
  assign reg_write_now = map_state == MAP_WRITE && !back_now;
  assign port_free = !back_now && !reg_read_now && !reg_write_now;
  assign write_now = back_now || reg_write_now;
  assign write_modem = back_now ? e3_modem : map_modem;
  assign reg_merged = map_pend ? {map_wdata[7:4], map_wdata[2:0], reg_word[31:0]}
                                : {reg_pend_profile, reg_word[34:32], map_wdata};
  assign write_word = back_now ? back_word : reg_merged;

  // No change is pending while the pending profile equals the current one of its channel. A MAP_CUR write
  // moves such a profile along with the channel's new one, so that the write never makes a change.
  always_comb begin
    reg_pend_profile = reg_word[38:35];
    for (int c = 0; c < 8; c++) begin
      if (reg_word[34:32] == 3'(c) && reg_word[38:35] == reg_word[4 * c +: 4]) begin
        reg_pend_profile = map_wdata[4 * c +: 4];
      end
    end
  end

  always_comb begin
    if (back_now) begin
      port_modem = e3_modem;
    end else if (reg_read_now || reg_write_now) begin
      port_modem = map_modem;
    end else begin
      port_modem = e0[11:0];
    end
    port_enable = !port_free || (e0_valid && !e0_discard);
  end

  dps_sram_2048x39 u_map0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_enable && !port_modem[0]),
    .we      (write_now),
    .addr    (port_modem[11:1]),
    .wdata   (write_word),
    .rdata   (map0_rdata)
  );

  dps_sram_2048x39 u_map1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_enable && port_modem[0]),
    .we      (write_now),
    .addr    (port_modem[11:1]),
    .wdata   (write_word),
    .rdata   (map1_rdata)
  );

  // FORWARDING
  // Every holder of a map word takes a write to its modem on the edge the write is made.
  logic e1_written;
  logic e2_written;
  logic reg_written;

  assign e1_written = write_now && write_modem == e1_modem;
  assign e2_written = write_now && write_modem == e2_modem;
  assign reg_written = write_now && write_modem == map_modem;

  // STAGE CONTROL
  logic        e1_read;        // the map output in this cycle is the E1 descriptor's word
  logic        e1_kept;        // the word has been registered in e1_word
  logic [38:0] e1_word;
  logic [38:0] e1_map;
  logic [DESC_BITS-1:0] e1;
  logic [DESC_BITS-1:0] e2;
  logic [38:0] e2_word;
  logic        e2_adv;
  logic        e2_reg_hold;

  // A write from the registers holds a descriptor of its modem in E2 for that edge, so that its decision is
  // made again on the new word.
  assign e2_reg_hold = reg_write_now && e2_valid && e2_modem == map_modem;

  assign e3_adv = e3_valid && !hold && !e3_stall && accept;
  assign e2_adv = e2_valid && !hold && !e2_reg_hold && (!e3_valid || e3_adv);
  assign e1_adv = e1_valid && !hold && (!e2_valid || e2_adv);
  assign e0_adv = e0_valid && !e0_discard && port_free && !hold && (!e1_valid || e1_adv);

  assign e1_map = e1_modem[0] ? map1_rdata : map0_rdata;

  // E1
  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e1_read <= 1'b0;
      e1_kept <= 1'b0;
    end else if (e0_adv) begin
      e1_valid <= 1'b1;
      e1_read <= 1'b1;
      e1_kept <= 1'b0;
    end else if (e1_adv) begin
      e1_valid <= 1'b0;
      e1_read <= 1'b0;
      e1_kept <= 1'b0;
    end else if (e1_read) begin
      e1_read <= 1'b0;
      e1_kept <= 1'b1;
    end
    if (e0_adv) begin
      e1 <= e0;
    end
    if (e1_written) begin
      e1_word <= write_word;
    end else if (e1_read) begin
      e1_word <= e1_map;
    end
  end

  assign e1_modem = e1[11:0];
  assign e1_chan = e1[14:12];

  // E2
  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
    end else if (e1_adv) begin
      e2_valid <= 1'b1;
    end else if (e2_adv) begin
      e2_valid <= 1'b0;
    end
    if (e1_adv) begin
      e2 <= e1;
    end
    if (e1_adv && e1_written) begin
      e2_word <= write_word;
    end else if (e1_adv) begin
      e2_word <= e1_kept ? e1_word : e1_map;
    end else if (e2_written) begin
      e2_word <= write_word;
    end
  end

  assign e2_modem = e2[11:0];
  assign e2_chan = e2[14:12];

  // CHANGE CHECK
  logic [3:0] e2_current;
  logic [2:0] e2_pend_chan;
  logic [3:0] e2_pend_profile;
  logic       e2_take;
  logic [38:0] e2_taken_word;

  // The channel's field is chosen by constant slices. A variable part-select write here became a shift past
  // bit 0 in the netlist reading of the RTL, which Verilator zeroes, so the new profile was lost.
  always_comb begin
    e2_pend_chan = e2_word[34:32];
    e2_pend_profile = e2_word[38:35];
    e2_current = '0;
    e2_taken_word = e2_word;
    for (int c = 0; c < 8; c++) begin
      if (e2_chan == 3'(c)) begin
        e2_current = e2_word[4 * c +: 4];
        e2_taken_word[4 * c +: 4] = e2_pend_profile;
      end
    end
    e2_take = e2_pend_chan == e2_chan && e2_pend_profile != e2_current && !e2_slot_hit;
    e2_old_queue = {e2_chan, e2_current};
  end

  // E3
  // Both queue numbers carry the channel in their upper bits, so only the profiles are kept.
  logic [3:0] e3_old_profile;
  logic [3:0] e3_profile;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
      e3_first <= 1'b0;
    end else if (e2_adv) begin
      e3_valid <= 1'b1;
      e3_first <= 1'b1;
    end else begin
      e3_first <= 1'b0;
      if (e3_adv) begin
        e3_valid <= 1'b0;
      end
    end
    if (e2_adv) begin
      e3_modem <= e2_modem;
      e3_chan <= e2_chan;
      e3_len <= e2[28:15];
      e3_handle <= e2[60:29];
      e3_tag <= e2[66:61];
      e3_take <= e2_take;
      e3_old_profile <= e2_current;
      e3_profile <= e2_take ? e2_pend_profile : e2_current;
    end
    if (e2_adv && e2_take) begin
      back_word <= e2_taken_word;
    end
  end

  assign e3_old_queue = {e3_chan, e3_old_profile};
  assign e3_queue = {e3_chan, e3_profile};

  // ACCESS FROM THE REGISTERS
  // The word is read, merged and written back. A write-back of a change to the same modem meanwhile reaches
  // the held copy, so the access never undoes a change. The read data is taken from the held copy in the cycle
  // of map_done.
  logic [38:0] reg_read_word;

  assign reg_read_word = reg_written ? write_word : (map_modem[0] ? map1_rdata : map0_rdata);

  always_ff @(posedge clk) begin
    if (rst) begin
      map_state <= MAP_IDLE;
      map_done <= 1'b0;
    end else begin
      map_done <= 1'b0;
      case (map_state)
        MAP_IDLE: begin
          if (map_req) begin
            map_state <= MAP_READ;
          end
        end
        MAP_READ: begin
          if (!back_now) begin
            map_state <= MAP_CAPTURE;
          end
        end
        MAP_CAPTURE: begin
          if (map_write) begin
            map_state <= MAP_WRITE;
          end else begin
            map_state <= MAP_DONE;
            map_done <= 1'b1;
          end
        end
        MAP_WRITE: begin
          if (!back_now) begin
            map_state <= MAP_DONE;
            map_done <= 1'b1;
          end
        end
        default: begin
          if (!map_req) begin
            map_state <= MAP_IDLE;
          end
        end
      endcase
    end
    if (map_state == MAP_CAPTURE) begin
      reg_word <= reg_read_word;
    end else if (map_state == MAP_WRITE && reg_written) begin
      reg_word <= write_word;
    end
  end

  assign map_rdata = map_pend ? {24'b0, reg_word[38:35], 1'b0, reg_word[34:32]} : reg_word[31:0];

  // CHANNELS IN FLIGHT
  always_comb begin
    front_chan = '0;
    for (int i = 0; i < 2; i++) begin
      if (in_valid[i] && {1'b0, in_data[i][14:12]} < 4'(CHANNELS) && in_data[i][28:15] != '0) begin
        front_chan[in_data[i][14:12]] = 1'b1;
      end
    end
    if (e1_valid) begin
      front_chan[e1_chan] = 1'b1;
    end
    if (e2_valid) begin
      front_chan[e2_chan] = 1'b1;
    end
    if (e3_valid) begin
      front_chan[e3_chan] = 1'b1;
    end
  end

endmodule
