// AHB-Lite front end that hands each word access to the core domain.
module dps_ahb_slave (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        scan_en,

  // AHB-LITE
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

  // REQUEST TO THE CORE
  output logic        req_level,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,

  // ANSWER FROM THE CORE
  input  logic        ack_level,
  input  logic        ack_error,       // unused, no access fails once it reaches the core
  input  logic [31:0] ack_rdata,
  input  logic        core_in_reset
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        reset_held;      // hrst at the last edge
  logic        early_take;      // transfer taken at the last edge, in reset
  logic        ack_seen;
  logic        in_reset_seen;
  logic [1:0]  settle;
  logic        settled;
  logic        take;
  logic        word;
  logic        raise;
  logic        read_done;
  logic        address_load;
  logic        wdata_load;
  logic        rdata_load;
  logic        address_clock;
  logic        wdata_clock;
  logic        rdata_clock;
  logic [15:2] address;
  logic        write;

  // SYNCHRONIZERS
  dps_sync u_ack_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (ack_level),
    .q   (ack_seen)
  );

  dps_sync u_in_reset_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (core_in_reset),
    .q   (in_reset_seen)
  );

  // Both synchronizers restart from 0 with the fabric reset, so their outputs are trusted two cycles later.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // TRANSFER DECODE
  assign take = hsel & hready & htrans[1] & hreadyout;
  assign word = hsize == 3'b010;

  // HANDSHAKE
  // A request is raised only once the acknowledge of the previous one has fallen.
  assign raise = state == WAIT & settled & ~in_reset_seen & ~ack_seen;
  assign read_done = state == REQUEST & ack_seen & ~in_reset_seen & ~write;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (take & word) begin
          state_next = WAIT;
        end else if (take) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      WAIT: begin
        if (settled & in_reset_seen) begin
          state_next = ERROR_FIRST;
        end else if (raise) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (in_reset_seen) begin
          state_next = ERROR_FIRST;
        end else if (ack_seen) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    // The master may start a transfer in the first cycle after hresetn rises, while the reset synchronizer
    // still holds hrst for two more edges. Transfers are therefore taken in reset, and a state entered at one
    // reset edge is kept through the next. The first reset edge takes nothing, because the master has
    // abandoned the address phase then on the bus.
    if (hrst & ~(reset_held & (take | early_take))) begin
      state_next = IDLE;
    end
  end

  // No request is raised in reset, because settled is low.
  always_ff @(posedge hclk) begin
    reset_held <= hrst;
    early_take <= hrst & reset_held & take;
    state <= state_next;
    hreadyout <= state_next == IDLE | state_next == ERROR_SECOND;
    hresp <= state_next == ERROR_FIRST | state_next == ERROR_SECOND;
    req_level <= state_next == REQUEST;
  end

  // REQUEST BUNDLE
  assign address_load = take & word;
  assign wdata_load = raise & write;

  dps_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gclk        (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address <= haddr[15:2];
    write <= hwrite;
  end

  dps_clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gclk        (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    req_wdata <= hwdata;
  end

  assign req_write = write;
  assign req_addr = {address, 2'b00};

  // READ DATA
  assign rdata_load = hrst | read_done;

  dps_clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gclk        (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (hrst) begin
      hrdata <= '0;
    end else begin
      hrdata <= ack_rdata;
    end
  end

endmodule
