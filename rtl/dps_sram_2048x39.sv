// Wrapper for one 2048x39 modem map SRAM.
module dps_sram_2048x39 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  // Chip enable is held low during scan shift so that shifting never writes the array.
  logic ce_gated;
  assign ce_gated = ce & ~scan_en;

  fakeram7_2048x39 u_mem (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
