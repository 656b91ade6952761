// Core-domain registers, counters and the fabric's path to the modem map.
module dps_regs #(
  parameter int CHANNELS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // REQUEST FROM THE FABRIC
  input  logic        req_level,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,

  // ANSWER TO THE FABRIC
  output logic        ack_level,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        core_in_reset,

  // MAP ACCESS
  output logic        map_req,
  output logic        map_write,
  output logic [11:0] map_modem,
  output logic        map_pend,
  output logic [31:0] map_wdata,
  input  logic        map_done,
  input  logic [31:0] map_rdata,

  // STATUS AND COUNTERS
  input  logic        init_done,
  input  logic [4:0]  slots_busy,
  input  logic        cnt_drop,
  input  logic        cnt_enq,
  input  logic        cnt_seg,
  input  logic        cnt_cap_drop,

  // CONFIGURATION
  output logic                                  cfg_enable,
  output logic [dps_pkg::CW_BITS-1:0]           cfg_cw_bytes,
  output logic [dps_pkg::CW_BITS-1:0]           cfg_cw_overhead,
  output logic [127:0][dps_pkg::WEIGHT_BITS-1:0] cfg_weight,
  output logic [127:0][dps_pkg::FACTOR_BITS-1:0] cfg_factor
);

  localparam int ENTRIES = CHANNELS * dps_pkg::PROFILES;
  localparam int WB = dps_pkg::WEIGHT_BITS;
  localparam int FB = dps_pkg::FACTOR_BITS;
  localparam int CB = dps_pkg::CW_BITS;

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    EXECUTE,
    MAP,
    ANSWER
  } state_t;

  state_t               state;
  state_t               state_next;
  logic                 request_seen;
  logic                 withdrawn;
  logic                 answer;
  logic                 capture;
  logic                 capture_clock;
  logic [15:2]          request_address;
  logic                 request_write;
  logic [31:0]          request_wdata;
  logic                 core_hit;
  logic                 sched_hit;
  logic                 map_hit;
  logic                 register_write;
  logic                 entry_write;
  logic                 answer_load;
  logic                 answer_clock;
  logic [31:0]          core_read;
  logic [31:0]          register_read;
  logic                 init_done_q;     // status and event inputs, registered at the unit edge
  logic [4:0]           slots_busy_q;
  logic                 drop_q;
  logic                 enq_q;
  logic                 seg_q;
  logic                 cap_drop_q;
  logic                 enable;
  logic [CB-1:0]        cw_bytes;
  logic [CB-1:0]        cw_overhead;
  logic [15:0]          drops;
  logic [15:0]          cap_drops;
  logic [31:0]          enqueues;
  logic [31:0]          segments;
  logic [WB-1:0]        weight_next;
  logic [FB-1:0]        factor_next;
  logic [127:0][WB-1:0] weight_value;
  logic [127:0][FB-1:0] factor_value;

  // REQUEST SYNCHRONIZER
  dps_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_level),
    .q   (request_seen)
  );

  // ACCESS SEQUENCE
  // After a reset a request is taken only once the tables are written and the request line has been seen low.
  // core_in_reset outlasts the reset by two cycles, so the synchronizer holds real samples by then.
  // A request that falls before it is answered (fabric reset) is finished without an answer.
  assign answer = ~withdrawn & request_seen;

  always_comb begin
    state_next = state;
    case (state)
      ARM: begin
        if (~core_in_reset & ~request_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_seen) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (map_hit) begin
          state_next = MAP;
        end else if (answer) begin
          state_next = ANSWER;
        end else begin
          state_next = IDLE;
        end
      end
      MAP: begin
        if (map_done & answer) begin
          state_next = ANSWER;
        end else if (map_done) begin
          state_next = IDLE;
        end
      end
      ANSWER: begin
        if (~request_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = ARM;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ARM;
      withdrawn <= 1'b0;
      ack_level <= 1'b0;
      map_req <= 1'b0;
    end else begin
      state <= state_next;
      withdrawn <= state != IDLE & (withdrawn | ~request_seen);
      ack_level <= state_next == ANSWER;
      map_req <= state_next == MAP;
    end
  end

  // No access through this port can fail once it reaches the core.
  assign ack_error = 1'b0;

  // CORE STATE FOR THE FABRIC
  always_ff @(posedge clk) begin
    if (rst) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= ~init_done_q;
    end
  end

  // REQUEST CAPTURE
  assign capture = state == IDLE & request_seen;

  dps_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    request_address <= req_addr[15:2];
    request_write <= req_write;
    request_wdata <= req_wdata;
  end

  // ADDRESS DECODE
  assign core_hit = request_address[15:5] == '0;
  assign sched_hit = request_address[15:9] == 7'd2;
  assign map_hit = request_address[15];
  assign register_write = state == EXECUTE & request_write & core_hit;
  assign entry_write = state == EXECUTE & request_write & sched_hit;

  assign map_write = request_write;
  assign map_modem = request_address[14:3];
  assign map_pend = request_address[2];
  assign map_wdata = request_wdata;

  // STATUS AND EVENT INPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done_q <= 1'b0;
      slots_busy_q <= '0;
      drop_q <= 1'b0;
      enq_q <= 1'b0;
      seg_q <= 1'b0;
      cap_drop_q <= 1'b0;
    end else begin
      init_done_q <= init_done;
      slots_busy_q <= slots_busy;
      drop_q <= cnt_drop;
      enq_q <= cnt_enq;
      seg_q <= cnt_seg;
      cap_drop_q <= cnt_cap_drop;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= '0;
      cap_drops <= '0;
      enqueues <= '0;
      segments <= '0;
    end else begin
      if (drop_q & ~&drops) begin
        drops <= drops + 16'd1;
      end
      if (cap_drop_q & ~&cap_drops) begin
        cap_drops <= cap_drops + 16'd1;
      end
      if (enq_q) begin
        enqueues <= enqueues + 32'd1;
      end
      if (seg_q) begin
        segments <= segments + 32'd1;
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b1;
      cw_bytes <= CB'(1800);
      cw_overhead <= CB'(64);
    end else if (register_write) begin
      case (request_address[4:2])
        3'd0: enable <= request_wdata[0];
        3'd2: cw_bytes <= request_wdata[CB-1:0];
        3'd3: cw_overhead <= request_wdata[CB-1:0];
        default: ;
      endcase
    end
  end

  // SCHEDULING REGISTER FILE
  // Every entry has its own clock gate, which also opens in reset, so the entries need no load multiplexer.
  assign weight_next = rst ? WB'(1) : request_wdata[WB-1:0];
  assign factor_next = rst ? FB'(16) : request_wdata[16+FB-1:16];

  for (genvar i = 0; i < 128; i++) begin : sched
    if (i < ENTRIES) begin : stored
      logic          load;
      logic          entry_clock;
      logic [WB-1:0] weight;
      logic [FB-1:0] factor;

      assign load = rst | entry_write & request_address[8:2] == 7'(i);

      dps_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        weight <= weight_next;
        factor <= factor_next;
      end

      assign weight_value[i] = weight;
      assign factor_value[i] = factor;
    end else begin : absent
      assign weight_value[i] = '0;
      assign factor_value[i] = '0;
    end
  end

  // CONFIGURATION OUTPUTS
  // A stored 0 is passed on as 1. Only bit 0 changes, so the other bits come straight from the flops.
  assign cfg_enable = enable;
  assign cfg_cw_bytes = {cw_bytes[CB-1:1], cw_bytes[0] | ~|cw_bytes[CB-1:1]};
  assign cfg_cw_overhead = cw_overhead;

  for (genvar i = 0; i < 128; i++) begin : zero_map
    assign cfg_weight[i] = {weight_value[i][WB-1:1], weight_value[i][0] | ~|weight_value[i][WB-1:1]};
    assign cfg_factor[i] = {factor_value[i][FB-1:1], factor_value[i][0] | ~|factor_value[i][FB-1:1]};
  end

  // READ DATA
  always_comb begin
    core_read = '0;
    case (request_address[4:2])
      3'd0: core_read[0] = enable;
      3'd1: core_read = {11'd0, slots_busy_q, 15'd0, init_done_q};
      3'd2: core_read[CB-1:0] = cw_bytes;
      3'd3: core_read[CB-1:0] = cw_overhead;
      3'd4: core_read[15:0] = drops;
      3'd5: core_read[15:0] = cap_drops;
      3'd6: core_read = enqueues;
      default: core_read = segments;
    endcase
  end

  always_comb begin
    register_read = '0;
    if (core_hit) begin
      register_read = core_read;
    end else if (sched_hit) begin
      register_read[WB-1:0] = weight_value[request_address[8:2]];
      register_read[16+FB-1:16] = factor_value[request_address[8:2]];
    end
  end

  // ANSWER DATA
  assign answer_load = ~request_write & (state == EXECUTE & ~map_hit | state == MAP & map_done);

  dps_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gclk        (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (state == MAP) begin
      ack_rdata <= map_rdata;
    end else begin
      ack_rdata <= register_read;
    end
  end

endmodule
