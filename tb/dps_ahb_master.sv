typedef class dps_ahb_ops;

`timescale 1ns/1ps

module dps_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int TIMEOUT = 4000;      // hclk edges in one data phase

  // TRANSFERS BY NUMBER
  // Callers post transfers to ops and poll its done[]. One process drives the
  // bus, so a posted transfer goes out back to back with the one before it.
  dps_ahb_ops  ops;
  int          next_op;
  int          address_op;             // transfer in its address phase
  int          data_op;                // transfer in its data phase
  int          reset_left;             // edges left in a fabric reset
  bit          in_reset;
  bit          checks_on;
  int          failures;
  longint      edges;
  int          reset_edges;
  int          waits;
  bit          slave_data_phase;
  bit          prev_resp;
  bit          prev_ready;

  initial begin
    hresetn = 0;
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    next_op = 0;
    address_op = -1;
    data_op = -1;
    reset_left = 0;
    in_reset = 1;
    checks_on = 0;
    failures = 0;
    edges = 0;
    reset_edges = 0;
    waits = 0;
    slave_data_phase = 0;
    prev_resp = 0;
    prev_ready = 1;
  end

  function automatic void fail(string msg);
    failures++;
    $display("BENCH FAIL: hclk edge %0d: %s", edges, msg);
    $error("%s", msg);
  endfunction

  // Holds hresetn low for the given number of cycles. A transfer posted
  // meanwhile goes out in the first cycle after the release.
  function automatic void fabric_reset(int cycles);
    reset_left = cycles;
    in_reset = 1;
    hresetn = 0;
  endfunction

  function automatic void drop(int id);
    if (id >= 0 && !ops.done[id]) begin
      ops.aborted[id] = 1;
      ops.done[id] = 1;
      ops.done_time[id] = $realtime;
    end
  endfunction

  // RISING EDGE
  // Results and the slave's protocol are judged on values from before the
  // edge. The bus is then driven for the next cycle, just after the edge.
  always @(posedge hclk) begin
    edges++;
    if (!hresetn) begin
      if (checks_on && reset_edges >= 1 && !hreadyout) fail("hreadyout low during the fabric reset");
      reset_edges++;
      slave_data_phase = 0;
      drop(data_op);
      drop(address_op);
      data_op = -1;
      address_op = -1;
    end else begin
      reset_edges = 0;
      if (checks_on) begin
        if (!slave_data_phase && !hreadyout) fail("wait state with no transfer in its data phase");
        if (!slave_data_phase && hresp) fail("ERROR with no transfer in its data phase");
        if (hresp && hreadyout && !(prev_resp && !prev_ready)) fail("ERROR response without its first cycle");
        if (prev_resp && !prev_ready && !(hresp && hreadyout)) fail("ERROR response not completed in its second cycle");
      end
      if (hreadyout) begin
        slave_data_phase = hsel && htrans[1];
        if (data_op >= 0) begin
          ops.rdata[data_op] = hrdata;
          ops.err[data_op] = hresp;
          ops.done[data_op] = 1;
          ops.done_time[data_op] = $realtime;
        end
        data_op = address_op;
        address_op = -1;
        waits = 0;
      end else if (data_op >= 0) begin
        waits++;
        if (waits == TIMEOUT) fail($sformatf("AHB access to %04h never completed", ops.addr[data_op]));
      end
    end
    prev_resp = hresp;
    prev_ready = hreadyout;

    // next cycle
    if (reset_left > 0) begin
      reset_left--;
      hresetn <= (reset_left == 0);
      in_reset = (reset_left != 0);
    end
    if (in_reset) begin
      hsel <= 0;
      htrans <= 2'b00;
      hwrite <= 0;
    end else begin
      if (address_op < 0 && ops != null && next_op < ops.write.size()) begin
        address_op = next_op;
        next_op++;
      end
      if (address_op >= 0) begin
        hsel <= 1;
        htrans <= 2'b10;
        haddr <= 16'(ops.addr[address_op]);
        hwrite <= ops.write[address_op];
        hsize <= 3'(ops.size[address_op]);
        hburst <= 3'd0;
        hprot <= 4'b0011;
      end else begin
        hsel <= 0;
        htrans <= 2'b00;
        hwrite <= 0;
      end
      if (data_op >= 0) hwdata <= ops.write[data_op] ? ops.wdata[data_op] : $urandom;
    end
  end

endmodule
