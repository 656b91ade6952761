// Wrapper for one 128x64 two-port register file (one read, one masked write).
module dps_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // Both enables are held low during scan shift.
  logic rd_en_gated;
  logic wr_en_gated;
  assign rd_en_gated = rd_en & ~scan_en;
  assign wr_en_gated = wr_en & ~scan_en;

  fakeregfile_128x64 u_mem (
    .rclk      (clk),
    .ren_in    (rd_en_gated),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en_gated),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
