typedef class dps_cap_queue;

`timescale 1ns/1ps

module dps_framer (
  input  logic        clk,
  output logic        cap_valid,
  input  logic        cap_ready,
  output logic [31:0] cap_data
);

  // REQUESTS WAITING TO BE OFFERED
  dps_cap_queue q;
  bit           taken;
  bit           offer;                 // what cap_valid holds after this edge
  logic [2:0]   offer_chan;
  longint       sent;

  initial begin
    q = new();
    cap_valid = 0;
    cap_data = '0;
    taken = 0;
    offer = 0;
    offer_chan = 0;
    sent = 0;
  end

  // Requests for the channel not yet taken by the slice.
  function automatic int pending(int chan);
    return q.waiting(chan) + ((offer && offer_chan == chan) ? 1 : 0);
  endfunction

  function automatic int outstanding();
    return q.items.size() + (offer ? 1 : 0);
  endfunction

  always @(posedge clk) begin
    taken = cap_valid && cap_ready;
    if (taken) sent++;
    if (taken || !cap_valid) begin
      offer = 0;
      if (q.items.size() > 0) begin
        if (q.gaps[0] > 0) begin
          q.gaps[0]--;
        end else begin
          offer_chan = q.items[0][2:0];
          cap_data <= q.items.pop_front();
          void'(q.gaps.pop_front());
          offer = 1;
        end
      end
      cap_valid <= offer;
    end
  end

endmodule
