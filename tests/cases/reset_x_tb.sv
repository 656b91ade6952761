// Starts the netlist from unknown state and checks the control outputs after both resets.
`timescale 1ns / 1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 40;    // hclk cycles with both resets asserted
  localparam int SETTLE_CYCLES = 200;  // clk cycles after release before outputs must be known
  localparam int WATCH_CYCLES = 100;
  localparam int EARLY_CYCLES = 4;     // clk cycles after release with every valid and ready low

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  wire  desc_ready, cap_ready, crd_valid, seg_valid, ncp_valid, hreadyout, hresp;
  int   failures = 0;
  int   ready_cycle = -1;

  always #5 clk = ~clk;
  always #11 hclk = ~hclk;

  // DEVICE
  dps_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (),
    .desc_valid(1'b0),
    .desc_data ('0),
    .desc_ready(desc_ready),
    .cap_valid (1'b0),
    .cap_data  ('0),
    .cap_ready (cap_ready),
    .crd_valid (crd_valid),
    .crd_data  (),
    .seg_valid (seg_valid),
    .seg_ready (1'b1),
    .seg_data  (),
    .ncp_valid (ncp_valid),
    .ncp_ready (1'b1),
    .ncp_data  (),
    .hsel      (1'b0),
    .haddr     ('0),
    .hwrite    (1'b0),
    .htrans    ('0),
    .hsize     ('0),
    .hburst    ('0),
    .hprot     ('0),
    .hwdata    ('0),
    .hready    (1'b1),
    .hrdata    (),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  task automatic expect_low(string name, logic value, int cycle);
    if (value !== 1'b0) begin
      $display("cycle %0d after release: %s is %b, expected 0", cycle, name, value);
      failures++;
    end
  endtask

  task automatic expect_known(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      $display("cycle %0d after release: %s is unknown", cycle, name);
      failures++;
    end
  endtask

  // RESET
  initial begin
    repeat (RESET_CYCLES) @(negedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
  end

  // CHECKS
  initial begin
    @(posedge rst_n);
    for (int cycle = 0; cycle < SETTLE_CYCLES + WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle < EARLY_CYCLES) begin
        expect_low("crd_valid", crd_valid, cycle);
        expect_low("seg_valid", seg_valid, cycle);
        expect_low("ncp_valid", ncp_valid, cycle);
        expect_low("desc_ready", desc_ready, cycle);
        expect_low("cap_ready", cap_ready, cycle);
      end
      if (ready_cycle < 0 && desc_ready === 1'b1 && cap_ready === 1'b1)
        ready_cycle = cycle;
      if (cycle >= SETTLE_CYCLES) begin
        expect_known("desc_ready", desc_ready, cycle);
        expect_known("cap_ready", cap_ready, cycle);
        expect_known("crd_valid", crd_valid, cycle);
        expect_known("seg_valid", seg_valid, cycle);
        expect_known("ncp_valid", ncp_valid, cycle);
        expect_known("hreadyout", hreadyout, cycle);
        expect_known("hresp", hresp, cycle);
      end
    end

    $display("ready after %0d clk cycles; at the end desc_ready %b cap_ready %b crd_valid %b seg_valid %b ncp_valid %b hreadyout %b hresp %b",
             ready_cycle, desc_ready, cap_ready, crd_valid, seg_valid, ncp_valid, hreadyout, hresp);
    if (failures != 0) begin
      $display("RESET X FAIL");
      $error("%0d checks of the control outputs failed", failures);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
