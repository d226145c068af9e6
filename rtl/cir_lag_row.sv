// Lag row

module cir_lag_row (
  input  logic             clk,
  input  logic             test_enable,

  input  logic             accumulate,
  input  logic             first_step,
  input  logic [22:0]      initial_value,
  input  logic [1:0]       code,
  input  logic [7:0][31:0] taps,

  output logic [7:0][22:0] sum_i,
  output logic [7:0][22:0] sum_q
);

  logic row_clk;
  logic nonzero;
  logic negative;

  cir_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  // code element: bit 0 nonzero, bit 1 negative
  assign nonzero = code[0];
  assign negative = code[0] && code[1];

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
    assign operand_i = nonzero ? (tap_i ^ {23{negative}}) : 23'd0;
    assign operand_q = nonzero ? (tap_q ^ {23{negative}}) : 23'd0;

    always_ff @(posedge row_clk) begin
      sum_i[lane] <= base_i + operand_i + 23'(negative);
      sum_q[lane] <= base_q + operand_q + 23'(negative);
    end
  end

endmodule
