// Shifts a walking pattern and its complement through every scan chain of the netlist.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;   // pattern bits beyond the chain length

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int   finished = 0;
  int   failures = 0;

  always #5 clk = ~clk;
  always #11 hclk = ~hclk;

  // DEVICE
  dps_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .desc_valid(1'b0),
    .desc_data ('0),
    .desc_ready(),
    .cap_valid (1'b0),
    .cap_data  ('0),
    .cap_ready (),
    .crd_valid (),
    .crd_data  (),
    .seg_valid (),
    .seg_ready (1'b0),
    .seg_data  (),
    .ncp_valid (),
    .ncp_ready (1'b0),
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
    .hreadyout (),
    .hresp     ()
  );

  // Walking one in blocks of eight, offset by chain, then its complement
  function automatic logic pattern(int chain, int index, int half);
    logic walk;
    walk = (index % 8) == ((index / 8 + chain) % 8);
    return index < half ? walk : ~walk;
  endfunction

  // ONE SHIFT PROCESS A CHAIN
  for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
    initial begin
      int length;
      int on_hclk;
      int bits;
      int mismatches;
      logic expected;

      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("hclk%0d=%%d", chain), on_hclk) || length < 1)
        $fatal(1, "chain %0d: +length%0d and +hclk%0d are needed", chain, chain, chain);
      bits = length + MARGIN;
      mismatches = 0;

      // Sampled and driven on the falling edge. After step posedges, scan_out holds bit step-length,
      // inverted once for every stage.
      for (int step = 0; step < bits + length; step++) begin
        if (on_hclk)
          @(negedge hclk);
        else
          @(negedge clk);
        if (step >= length) begin
          expected = pattern(chain, step - length, bits / 2) ^ logic'(length % 2);
          if (scan_out[chain] !== expected) begin
            if (mismatches < 5)
              $display("chain %0d: bit %0d came out %b, expected %b", chain, step - length, scan_out[chain],
                       expected);
            mismatches++;
          end
        end
        scan_in[chain] = step < bits ? pattern(chain, step, bits / 2) : 1'b0;
      end

      if (mismatches == 0)
        $display("chain %0d: PASS, %0d stages on %s, %0d bits", chain, length, on_hclk ? "hclk" : "clk", bits);
      else
        $display("chain %0d: FAIL, %0d stages on %s, %0d of %0d bits wrong", chain, length,
                 on_hclk ? "hclk" : "clk", mismatches, bits);
      failures += mismatches != 0;
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    if (failures != 0) begin
      $display("SCAN FAIL");
      $error("%0d of %0d scan chains failed", failures, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
