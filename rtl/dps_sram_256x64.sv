// Wrapper for one 256x64 descriptor pool bank.
module dps_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Chip enable is held low during scan shift so that shifting never writes the array.
  logic ce_gated;
  assign ce_gated = ce & ~scan_en;

  fakeram_256x64 u_mem (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
