// Lag row

module cir_lag_row (
  input  logic             clk,
  input  logic             test_enable,

  input  logic             accumulate,
  input  logic             first_step,
  input  logic [22:0]      initial_value,
  input  logic             positive,
  input  logic             negative,
  input  logic [7:0][31:0] taps,

  output logic [7:0][22:0] sum_i,
  output logic [7:0][22:0] sum_q
);

  logic row_clk;
  logic row_load;

  // Skip the steps whose code element is zero unless they load the initial value, since
  // the sums then keep their values
  assign row_load = accumulate && (first_step || positive || negative);

  cir_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  // Subtract as an add of the inverted tap with a carry in, so that each
  // accumulator keeps a single 23-bit adder.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [22:0] tap_i;
    logic [22:0] tap_q;
    logic [22:0] base_i;
    logic [22:0] base_q;
    logic [22:0] operand_i;
    logic [22:0] operand_q;

    assign tap_i = 23'($signed(taps[lane][15:0]));
    assign tap_q = 23'($signed(taps[lane][31:16]));
    assign base_i = first_step ? initial_value : sum_i[lane];
    assign base_q = first_step ? initial_value : sum_q[lane];
    assign operand_i = (tap_i & {23{positive}}) | (~tap_i & {23{negative}});
    assign operand_q = (tap_q & {23{positive}}) | (~tap_q & {23{negative}});

    always_ff @(posedge row_clk) begin
      sum_i[lane] <= base_i + operand_i + 23'(negative);
      sum_q[lane] <= base_q + operand_q + 23'(negative);
    end
  end

endmodule
