// Fold bank read-modify-write

module cir_fold_bank (
  input  logic              clk,
  input  logic              first,
  input  logic [13:0]       sample,
  input  logic [31:0]       stored,
  output logic [31:0]       folded,
  output logic signed [8:0] term
);

  logic [13:0]        staged_sample;
  logic signed [6:0]  sample_i;
  logic signed [6:0]  sample_q;
  logic signed [15:0] stored_i;
  logic signed [15:0] stored_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [8:0]  part_i;
  logic signed [8:0]  part_q;

  // Register the sample at the bank, because the permute that feeds it sits
  // at the center of the bank row.
  always_ff @(posedge clk) begin
    staged_sample <= sample;
  end

  assign sample_i = staged_sample[6:0];
  assign sample_q = staged_sample[13:7];
  assign stored_i = stored[15:0];
  assign stored_q = stored[31:16];

  // Add and saturate
  assign sum_i = 17'(stored_i) + 17'(sample_i);
  assign sum_q = 17'(stored_q) + 17'(sample_q);

  // Select the new tap
  assign tap_i = first ? 16'(sample_i) :
                 (sum_i[16] == sum_i[15]) ? sum_i[15:0] :
                 sum_i[16] ? 16'sh8000 : 16'sh7fff;
  assign tap_q = first ? 16'(sample_q) :
                 (sum_q[16] == sum_q[15]) ? sum_q[15:0] :
                 sum_q[16] ? 16'sh8000 : 16'sh7fff;

  // Form the phase detector term from the stored tap
  assign part_q = stored_i[15] ? -9'(sample_q) : 9'(sample_q);
  assign part_i = stored_q[15] ? 9'(sample_i) : -9'(sample_i);

  always_ff @(posedge clk) begin
    folded <= {tap_q, tap_i};
    term <= part_q + part_i;
  end

endmodule
