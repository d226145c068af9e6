// Clock gate model for the scan shift bench

// Yosys builds no model of sg13g2_slgcp_1 from the Liberty file, because the cell is
// described by a state table. The latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
