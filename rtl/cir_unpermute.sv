// Bank-to-lane rotation

module cir_unpermute (
  input  logic [7:0][31:0] bank_data,
  input  logic [7:0][2:0]  lane_source,
  output logic [7:0][31:0] lane_data
);

  // Select on the top source bit first, because only that bit is different
  // in every lane. Lanes that share a lower bit share its flop after
  // synthesis, so the lower bits drive the narrower levels.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [3:0][31:0] half;
    logic [1:0][31:0] quarter;

    for (genvar bank = 0; bank < 4; bank++) begin : g_half
      assign half[bank] = lane_source[lane][2] ? bank_data[bank + 4] : bank_data[bank];
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_quarter
      assign quarter[bank] = lane_source[lane][1] ? half[bank + 2] : half[bank];
    end

    assign lane_data[lane] = lane_source[lane][0] ? quarter[1] : quarter[0];
  end

endmodule
