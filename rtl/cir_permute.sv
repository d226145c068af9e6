// Lane to bank permute

module cir_permute (
  input  logic             clk,
  input  logic [2:0]       word_lane,
  input  logic [7:0][13:0] lane_sample,
  output logic [7:0][13:0] bank_sample
);

  logic [7:0][13:0] shift_one;
  logic [7:0][13:0] shift_two;
  logic [7:0][13:0] shift_four;

  // Rotate lane l to bank (l + w) mod 8
  assign shift_one = word_lane[0] ? {lane_sample[6:0], lane_sample[7]} : lane_sample;
  assign shift_two = word_lane[1] ? {shift_one[5:0], shift_one[7:6]} : shift_one;
  assign shift_four = word_lane[2] ? {shift_two[3:0], shift_two[7:4]} : shift_two;

  always_ff @(posedge clk) begin
    bank_sample <= shift_four;
  end

endmodule
