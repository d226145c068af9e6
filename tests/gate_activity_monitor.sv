// Clock gate activity monitor

`timescale 1ns / 1ps

module gate_activity_monitor #(
  parameter int FIRST = 0,
  parameter int CHANNELS = 1
) (
  input logic                clock,
  input logic                run,
  input logic [CHANNELS-1:0] gated,
  input logic [CHANNELS-1:0] change
);

  longint cycles = 0;
  longint opened [CHANNELS];
  longint changed [CHANNELS];
  longint excess [CHANNELS];
  longint held [CHANNELS];
  logic [CHANNELS-1:0] change_now;
  logic counted;

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      opened[channel] = 0;
      changed[channel] = 0;
      excess[channel] = 0;
      held[channel] = 0;
    end
  end

  // Sample the registers before the edge, then the gated clocks after it
  // The registers take this edge through nonblocking assignments, so D and Q
  // still hold their old values here. A gated clock is high 100 ps after the
  // edge exactly when its gate let the edge through.
  always @(posedge clock) begin
    counted = run;
    change_now = change;
    #0.1;
    if (counted) begin
      cycles++;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        opened[channel] += longint'(gated[channel]);
        changed[channel] += longint'(change_now[channel]);
        excess[channel] += longint'(gated[channel] && !change_now[channel]);
        held[channel] += longint'(change_now[channel] && !gated[channel]);
      end
    end
  end

  final begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("gate_activity: channel %0d cycles %0d open %0d change %0d excess %0d held %0d",
               FIRST + channel, cycles, opened[channel], changed[channel], excess[channel], held[channel]);
    end
  end

endmodule

// Frame phase of the bench

module gate_activity_frame (
  input  logic clk,
  output logic accumulating
);

  // Take the bench's phase in the low phase of clk
  // The bench moves its phase on the rising edge, in the same time step in
  // which the block samples its inputs, so a direct read would race.
  always @(negedge clk) begin
    accumulating <= nakara_cir_tb.phase == nakara_cir_tb.ACCUMULATE;
  end

endmodule
