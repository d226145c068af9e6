// Bank-to-lane rotation

module cir_unpermute (
  input  logic [7:0][31:0] bank_data,
  input  logic [2:0]       rotation,
  output logic [7:0][31:0] lane_data
);

  logic [2:0] source;

  // lane i of word w sits in bank (i + w) mod 8
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      source = 3'(lane) + rotation;
      lane_data[lane] = bank_data[source];
    end
  end

endmodule
