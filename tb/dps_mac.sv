typedef class dps_desc_queue;

`timescale 1ns/1ps

module dps_mac (
  input  logic        clk,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [79:0] desc_data,
  input  logic        crd_valid,
  input  logic [15:0] crd_data
);

  // DESCRIPTORS WAITING TO BE OFFERED
  dps_desc_queue q;
  int            credits;
  bit            taken;
  bit            offer;                // what desc_valid holds after this edge
  longint        sent;

  initial begin
    q = new();
    desc_valid = 0;
    desc_data = '0;
    credits = 0;
    taken = 0;
    offer = 0;
    sent = 0;
  end

  function automatic int outstanding();
    return q.size() + (offer ? 1 : 0);
  endfunction

  // TRANSFERS, CREDITS AND THE NEXT OFFER
  // Inputs change just after the rising edge, so the slice samples them a
  // whole cycle later. A restart replaces the count; a descriptor already
  // offered then still needs one of the new credits.
  always @(posedge clk) begin
    taken = desc_valid && desc_ready;
    if (taken) sent++;
    if (crd_valid === 1'b1) begin
      if (crd_data[15]) credits = int'(crd_data[12:0]) - ((desc_valid && !taken) ? 1 : 0);
      else credits += int'(crd_data[12:0]);
    end
    if (taken || !desc_valid) begin
      offer = 0;
      if (q.urgent.size() > 0 && credits > 0) begin
        desc_data <= q.urgent.pop_front();
        offer = 1;
        credits--;
      end else if (q.items.size() > 0) begin
        if (q.gaps[0] > 0) begin
          q.gaps[0]--;
        end else if (credits > 0) begin
          desc_data <= q.items.pop_front();
          void'(q.gaps.pop_front());
          offer = 1;
          credits--;
        end
      end
      desc_valid <= offer;
    end
  end

endmodule
