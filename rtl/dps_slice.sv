// Downstream profile scheduler slice: top level.
module dps_slice #(
  parameter int CHANNELS = 6
) (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // DESCRIPTORS AND CREDITS (NORTH)
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [79:0] desc_data,
  output logic        crd_valid,
  output logic [15:0] crd_data,

  // SEGMENT COMMANDS (SOUTH)
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [95:0] seg_data,

  // PHY FRAMER (EAST)
  input  logic        cap_valid,
  output logic        cap_ready,
  input  logic [31:0] cap_data,
  output logic        ncp_valid,
  input  logic        ncp_ready,
  output logic [63:0] ncp_data,

  // AHB-LITE (WEST)
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // TEST (WEST)
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic fabric_rst_n;
  logic rst;
  logic hrst;

  dps_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dps_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  assign rst = !core_rst_n;
  assign hrst = !fabric_rst_n;

  // PORT GATING
  // These port registers reset synchronously and would still be live at the first edge of a reset, so the
  // core ports are gated with the core synchronizer's output, which clears at once. hreadyout is forced high
  // by hresetn itself instead, because the front end takes a transfer in the first cycle after hresetn rises
  // while its synchronizer still holds the reset, and the wait states of that transfer must reach the bus.
  logic desc_ready_q;
  logic crd_valid_q;
  logic seg_valid_q;
  logic cap_ready_q;
  logic ncp_valid_q;
  logic hreadyout_q;

  assign desc_ready = desc_ready_q & core_rst_n;
  assign crd_valid = crd_valid_q & core_rst_n;
  assign seg_valid = seg_valid_q & core_rst_n;
  assign cap_ready = cap_ready_q & core_rst_n;
  assign ncp_valid = ncp_valid_q & core_rst_n;
  assign hreadyout = hreadyout_q | !hresetn;

  // FABRIC TO CORE
  logic        req_level;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        core_in_reset;

  // CONFIGURATION AND STATUS
  logic                  cfg_enable;
  logic [11:0]           cfg_cw_bytes;
  logic [11:0]           cfg_cw_overhead;
  logic [127:0][7:0]     cfg_weight;
  logic [127:0][11:0]    cfg_factor;
  logic                  init_done;
  logic [4:0]            slots_busy;
  logic                  cnt_drop;
  logic                  cnt_enq;
  logic                  cnt_seg;
  logic                  cnt_cap_drop;

  // MAP ACCESS
  logic        map_req;
  logic        map_write;
  logic [11:0] map_modem;
  logic        map_pend;
  logic [31:0] map_wdata;
  logic        map_done;
  logic [31:0] map_rdata;

  // ENQUEUE STAGES
  logic        port_open;
  logic [7:0]  front_chan;
  logic [7:0]  slot_chan;
  logic        e1_valid;
  logic [11:0] e1_modem;
  logic [2:0]  e1_chan;
  logic        e1_adv;
  logic        e2_valid;
  logic [11:0] e2_modem;
  logic [2:0]  e2_chan;
  logic [6:0]  e2_old_queue;
  logic        e2_slot_hit;
  logic        e3_valid;
  logic [11:0] e3_modem;
  logic [2:0]  e3_chan;
  logic [13:0] e3_len;
  logic [31:0] e3_handle;
  logic [5:0]  e3_tag;
  logic        e3_take;
  logic        e3_first;
  logic [6:0]  e3_old_queue;
  logic [6:0]  e3_queue;
  logic        e3_adv;
  logic        e3_stall;
  logic        e3_park;
  logic [3:0]  e3_park_slot;
  logic        hold;
  logic        accept;
  logic [11:0] row_count;

  // HANDOFF RELEASE
  logic        splice_req;
  logic [3:0]  splice_slot;
  logic [6:0]  splice_target;
  logic        splice_done;

  // POOL
  logic        pool_rd_valid;
  logic [11:0] pool_rd_slot;
  logic [11:0] pool_rd_next;
  logic [13:0] pool_rd_len;
  logic [63:0] pool_rd_data;
  logic        pool_wr_valid;
  logic [11:0] pool_wr_slot;
  logic [63:0] pool_wr_data;
  logic        pool_wr_room;
  logic        pool_wr_ok;

  // QUEUES TO CUTTER
  logic        enq_valid;
  logic [6:0]  enq_queue;
  logic [13:0] enq_len;
  logic [31:0] enq_handle;
  logic [5:0]  enq_tag;
  logic        enq_soon_valid;
  logic [6:0]  enq_soon_queue;
  logic        splice_valid;
  logic [6:0]  splice_queue;
  logic [12:0] splice_count;
  logic [7:0]  inflight_chan;
  logic        direct_valid;
  logic [6:0]  direct_queue;
  logic        deq_req_valid;
  logic [6:0]  deq_req_queue;
  logic        deq_resp_valid;
  logic [6:0]  deq_resp_queue;
  logic [13:0] deq_resp_len;
  logic [13:0] deq_soon_len;
  logic [31:0] deq_resp_handle;
  logic [5:0]  deq_resp_tag;
  logic [11:0] deq_resp_slot;
  logic        take_valid;
  logic [11:0] take_slot;
  logic        load_take_valid;
  logic [11:0] load_take_slot;
  logic        return_valid;
  logic [6:0]  return_queue;
  logic [11:0] return_slot;
  logic        finish_valid;
  logic [6:0]  finish_queue;

  // CUTTER AND FILLER
  logic        pick_valid;
  logic [6:0]  pick_queue;
  logic [1:0]  pick_kind;
  logic        pick_open;
  logic        pick_close;
  logic [19:0] pick_avail;
  logic [15:0] pick_symbol;
  logic        spec_valid;
  logic [6:0]  spec_queue;
  logic        next_cost_valid;
  logic [6:0]  next_cost_queue;
  logic [20:0] next_cost_value;
  logic        next_cost_close;
  logic        load_cost_valid;
  logic [6:0]  load_cost_queue;
  logic [20:0] load_cost_value;
  logic        load_cost_close;
  logic        next_soon_valid;
  logic [6:0]  next_soon_queue;
  logic        load_soon_valid;
  logic [6:0]  load_soon_queue;
  logic        load_soon_first;
  logic [7:0]  chan_pending;
  logic [127:0] backlog;
  logic [127:0] hot;
  logic [127:0] opener;
  logic        cut_ready;
  logic        size_valid;
  logic        size_zero;

  // AHB FRONT END
  dps_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hrst          (hrst),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout_q),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .req_level     (req_level),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_level     (ack_level),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .core_in_reset (core_in_reset)
  );

  // REGISTERS
  dps_regs #(
    .CHANNELS (CHANNELS)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .req_level       (req_level),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_level       (ack_level),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .core_in_reset   (core_in_reset),
    .map_req         (map_req),
    .map_write       (map_write),
    .map_modem       (map_modem),
    .map_pend        (map_pend),
    .map_wdata       (map_wdata),
    .map_done        (map_done),
    .map_rdata       (map_rdata),
    .init_done       (init_done),
    .slots_busy      (slots_busy),
    .cnt_drop        (cnt_drop),
    .cnt_enq         (cnt_enq),
    .cnt_seg         (cnt_seg),
    .cnt_cap_drop    (cnt_cap_drop),
    .cfg_enable      (cfg_enable),
    .cfg_cw_bytes    (cfg_cw_bytes),
    .cfg_cw_overhead (cfg_cw_overhead),
    .cfg_weight      (cfg_weight),
    .cfg_factor      (cfg_factor)
  );

  // CLASSIFIER
  dps_classifier #(
    .CHANNELS (CHANNELS)
  ) u_classifier (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready_q),
    .desc_data    (desc_data),
    .port_open    (port_open),
    .drop         (cnt_drop),
    .front_chan   (front_chan),
    .map_req      (map_req),
    .map_write    (map_write),
    .map_modem    (map_modem),
    .map_pend     (map_pend),
    .map_wdata    (map_wdata),
    .map_done     (map_done),
    .map_rdata    (map_rdata),
    .e1_valid     (e1_valid),
    .e1_modem     (e1_modem),
    .e1_chan      (e1_chan),
    .e1_adv       (e1_adv),
    .e2_valid     (e2_valid),
    .e2_modem     (e2_modem),
    .e2_chan      (e2_chan),
    .e2_old_queue (e2_old_queue),
    .e2_slot_hit  (e2_slot_hit),
    .e3_valid     (e3_valid),
    .e3_modem     (e3_modem),
    .e3_chan      (e3_chan),
    .e3_len       (e3_len),
    .e3_handle    (e3_handle),
    .e3_tag       (e3_tag),
    .e3_take      (e3_take),
    .e3_first     (e3_first),
    .e3_old_queue (e3_old_queue),
    .e3_queue     (e3_queue),
    .e3_adv       (e3_adv),
    .e3_stall     (e3_stall),
    .hold         (hold),
    .accept       (accept)
  );

  // HANDOFF TRACKER
  dps_handoff #(
    .CHANNELS (CHANNELS)
  ) u_handoff (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .e1_valid      (e1_valid),
    .e1_modem      (e1_modem),
    .e1_chan       (e1_chan),
    .e1_adv        (e1_adv),
    .e2_valid      (e2_valid),
    .e2_modem      (e2_modem),
    .e2_chan       (e2_chan),
    .e2_slot_hit   (e2_slot_hit),
    .e3_valid      (e3_valid),
    .e3_modem      (e3_modem),
    .e3_chan       (e3_chan),
    .e3_take       (e3_take),
    .e3_first      (e3_first),
    .e3_old_queue  (e3_old_queue),
    .e3_queue      (e3_queue),
    .e3_adv        (e3_adv),
    .e3_stall      (e3_stall),
    .e3_park       (e3_park),
    .e3_park_slot  (e3_park_slot),
    .hold          (hold),
    .row_count     (row_count),
    .finish_valid  (finish_valid),
    .finish_queue  (finish_queue),
    .splice_req    (splice_req),
    .splice_slot   (splice_slot),
    .splice_target (splice_target),
    .splice_done   (splice_done),
    .slots_busy    (slots_busy),
    .slot_chan     (slot_chan)
  );

  // QUEUE MANAGER
  dps_queue_mgr #(
    .CHANNELS (CHANNELS)
  ) u_queue_mgr (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .e2_valid        (e2_valid),
    .e2_old_queue    (e2_old_queue),
    .e3_valid        (e3_valid),
    .e3_adv          (e3_adv),
    .e3_queue        (e3_queue),
    .e3_len          (e3_len),
    .e3_handle       (e3_handle),
    .e3_tag          (e3_tag),
    .e3_park         (e3_park),
    .e3_park_slot    (e3_park_slot),
    .accept          (accept),
    .row_count       (row_count),
    .drop            (cnt_drop),
    .front_chan      (front_chan),
    .slot_chan       (slot_chan),
    .splice_req      (splice_req),
    .splice_slot     (splice_slot),
    .splice_target   (splice_target),
    .splice_done     (splice_done),
    .enq_valid       (enq_valid),
    .enq_queue       (enq_queue),
    .enq_len         (enq_len),
    .enq_handle      (enq_handle),
    .enq_tag         (enq_tag),
    .enq_soon_valid  (enq_soon_valid),
    .enq_soon_queue  (enq_soon_queue),
    .splice_valid    (splice_valid),
    .splice_queue    (splice_queue),
    .splice_count    (splice_count),
    .inflight_chan   (inflight_chan),
    .direct_valid    (direct_valid),
    .direct_queue    (direct_queue),
    .deq_req_valid   (deq_req_valid),
    .deq_req_queue   (deq_req_queue),
    .deq_resp_valid  (deq_resp_valid),
    .deq_resp_queue  (deq_resp_queue),
    .deq_resp_len    (deq_resp_len),
    .deq_soon_len    (deq_soon_len),
    .deq_resp_handle (deq_resp_handle),
    .deq_resp_tag    (deq_resp_tag),
    .deq_resp_slot   (deq_resp_slot),
    .take_valid      (take_valid),
    .take_slot       (take_slot),
    .load_take_valid (load_take_valid),
    .load_take_slot  (load_take_slot),
    .return_valid    (return_valid),
    .return_queue    (return_queue),
    .return_slot     (return_slot),
    .pool_rd_valid   (pool_rd_valid),
    .pool_rd_slot    (pool_rd_slot),
    .pool_rd_next    (pool_rd_next),
    .pool_rd_len     (pool_rd_len),
    .pool_rd_data    (pool_rd_data),
    .pool_wr_valid   (pool_wr_valid),
    .pool_wr_slot    (pool_wr_slot),
    .pool_wr_data    (pool_wr_data),
    .pool_wr_room    (pool_wr_room),
    .pool_wr_ok      (pool_wr_ok),
    .crd_valid       (crd_valid_q),
    .crd_data        (crd_data),
    .init_done       (init_done),
    .port_open       (port_open),
    .cnt_enq         (cnt_enq)
  );

  // POOL
  dps_pool u_pool (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .rd_valid (pool_rd_valid),
    .rd_slot  (pool_rd_slot),
    .rd_next  (pool_rd_next),
    .rd_len   (pool_rd_len),
    .rd_data  (pool_rd_data),
    .wr_valid (pool_wr_valid),
    .wr_slot  (pool_wr_slot),
    .wr_data  (pool_wr_data),
    .wr_room  (pool_wr_room),
    .wr_ok    (pool_wr_ok)
  );

  // SEGMENT CUTTER
  dps_cutter #(
    .CHANNELS (CHANNELS)
  ) u_cutter (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_cw_bytes    (cfg_cw_bytes),
    .cfg_cw_overhead (cfg_cw_overhead),
    .cfg_factor      (cfg_factor),
    .enq_valid       (enq_valid),
    .enq_queue       (enq_queue),
    .enq_len         (enq_len),
    .enq_handle      (enq_handle),
    .enq_tag         (enq_tag),
    .enq_soon_valid  (enq_soon_valid),
    .enq_soon_queue  (enq_soon_queue),
    .splice_valid    (splice_valid),
    .splice_queue    (splice_queue),
    .splice_count    (splice_count),
    .inflight_chan   (inflight_chan),
    .direct_valid    (direct_valid),
    .direct_queue    (direct_queue),
    .deq_req_valid   (deq_req_valid),
    .deq_req_queue   (deq_req_queue),
    .deq_resp_valid  (deq_resp_valid),
    .deq_resp_queue  (deq_resp_queue),
    .deq_resp_len    (deq_resp_len),
    .deq_soon_len    (deq_soon_len),
    .deq_resp_handle (deq_resp_handle),
    .deq_resp_tag    (deq_resp_tag),
    .deq_resp_slot   (deq_resp_slot),
    .take_valid      (take_valid),
    .take_slot       (take_slot),
    .load_take_valid (load_take_valid),
    .load_take_slot  (load_take_slot),
    .return_valid    (return_valid),
    .return_queue    (return_queue),
    .return_slot     (return_slot),
    .finish_valid    (finish_valid),
    .finish_queue    (finish_queue),
    .pick_valid      (pick_valid),
    .pick_queue      (pick_queue),
    .pick_kind       (pick_kind),
    .pick_open       (pick_open),
    .pick_close      (pick_close),
    .pick_avail      (pick_avail),
    .pick_symbol     (pick_symbol),
    .spec_valid      (spec_valid),
    .spec_queue      (spec_queue),
    .hot             (hot),
    .opener          (opener),
    .next_cost_valid (next_cost_valid),
    .next_cost_queue (next_cost_queue),
    .next_cost_value (next_cost_value),
    .next_cost_close (next_cost_close),
    .load_cost_valid (load_cost_valid),
    .load_cost_queue (load_cost_queue),
    .load_cost_value (load_cost_value),
    .load_cost_close (load_cost_close),
    .next_soon_valid (next_soon_valid),
    .next_soon_queue (next_soon_queue),
    .load_soon_valid (load_soon_valid),
    .load_soon_queue (load_soon_queue),
    .load_soon_first (load_soon_first),
    .chan_pending    (chan_pending),
    .backlog         (backlog),
    .cut_ready       (cut_ready),
    .size_valid      (size_valid),
    .size_zero       (size_zero),
    .seg_valid       (seg_valid_q),
    .seg_ready       (seg_ready),
    .seg_data        (seg_data),
    .cnt_seg         (cnt_seg)
  );

  // SYMBOL FILLER
  dps_filler #(
    .CHANNELS (CHANNELS)
  ) u_filler (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_cw_overhead (cfg_cw_overhead),
    .cfg_weight      (cfg_weight),
    .init_done       (init_done),
    .cap_valid       (cap_valid),
    .cap_ready       (cap_ready_q),
    .cap_data        (cap_data),
    .ncp_valid       (ncp_valid_q),
    .ncp_ready       (ncp_ready),
    .ncp_data        (ncp_data),
    .next_cost_valid (next_cost_valid),
    .next_cost_queue (next_cost_queue),
    .next_cost_value (next_cost_value),
    .next_cost_close (next_cost_close),
    .load_cost_valid (load_cost_valid),
    .load_cost_queue (load_cost_queue),
    .load_cost_value (load_cost_value),
    .load_cost_close (load_cost_close),
    .next_soon_valid (next_soon_valid),
    .next_soon_queue (next_soon_queue),
    .load_soon_valid (load_soon_valid),
    .load_soon_queue (load_soon_queue),
    .load_soon_first (load_soon_first),
    .chan_pending    (chan_pending),
    .backlog         (backlog),
    .cut_ready       (cut_ready),
    .size_valid      (size_valid),
    .size_zero       (size_zero),
    .pick_valid      (pick_valid),
    .pick_queue      (pick_queue),
    .pick_kind       (pick_kind),
    .pick_open       (pick_open),
    .pick_close      (pick_close),
    .pick_avail      (pick_avail),
    .pick_symbol     (pick_symbol),
    .spec_valid      (spec_valid),
    .spec_queue      (spec_queue),
    .hot             (hot),
    .opener          (opener),
    .cnt_cap_drop    (cnt_cap_drop)
  );

  // SCAN
  // Chains are stitched after placement; the outputs are driven by the last flop of each chain.
  assign scan_out = 8'b0;

endmodule
