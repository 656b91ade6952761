// Simulation model of the kit's inverter cell.
module INVx1_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
