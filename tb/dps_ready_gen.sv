`timescale 1ns/1ps

module dps_ready_gen (
  input  logic clk,
  output logic ready
);

  localparam int HIGH   = 0;
  localparam int RANDOM = 1;
  localparam int LOW    = 2;
  localparam int BURSTY = 3;      // random, with long low stretches now and then

  int mode;
  int percent;
  int low_left;

  initial begin
    ready = 1;
    mode = HIGH;
    percent = 100;
    low_left = 0;
  end

  function automatic void set(int new_mode, int new_percent);
    mode = new_mode;
    percent = new_percent;
    low_left = 0;
  endfunction

  always @(posedge clk) begin
    case (mode)
      HIGH: ready <= 1;
      LOW: ready <= 0;
      RANDOM: ready <= ($urandom % 100) < percent;
      default: begin
        if (low_left > 0) begin
          low_left--;
          ready <= 0;
        end else if ($urandom % 300 == 0) begin
          low_left = 20 + $urandom % 120;
          ready <= 0;
        end else begin
          ready <= ($urandom % 100) < percent;
        end
      end
    endcase
  end

endmodule
