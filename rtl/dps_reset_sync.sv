// Reset synchronizer: asynchronous assert, synchronous release, bypassed in test mode.
module dps_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic functional;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the reset from the pin while test_mode is high. The bypass is built from kit cells,
  // because a synthesized mux kept a redundant term that joins the raw reset to the output with test_mode low.
  INVx1_ASAP7_75t_L u_mode_inv (
    .A  (test_mode),
    .Y  (functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
