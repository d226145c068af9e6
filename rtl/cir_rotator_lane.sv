// Rotator lane

module cir_rotator_lane (
  input  logic        clk,
  input  logic [23:0] word_phase,
  input  logic [23:0] lane_offset,
  input  logic [7:0]  sample,
  output logic [13:0] rotated
);

  // Quarter wave of round(127 * sin(2 pi a / 64)), a = 0 to 16
  function automatic logic signed [7:0] quarter_sine(input logic [4:0] index);
    case (index)
      5'd0:    quarter_sine = 8'sd0;
      5'd1:    quarter_sine = 8'sd12;
      5'd2:    quarter_sine = 8'sd25;
      5'd3:    quarter_sine = 8'sd37;
      5'd4:    quarter_sine = 8'sd49;
      5'd5:    quarter_sine = 8'sd60;
      5'd6:    quarter_sine = 8'sd71;
      5'd7:    quarter_sine = 8'sd81;
      5'd8:    quarter_sine = 8'sd90;
      5'd9:    quarter_sine = 8'sd98;
      5'd10:   quarter_sine = 8'sd106;
      5'd11:   quarter_sine = 8'sd112;
      5'd12:   quarter_sine = 8'sd117;
      5'd13:   quarter_sine = 8'sd122;
      5'd14:   quarter_sine = 8'sd125;
      5'd15:   quarter_sine = 8'sd126;
      default: quarter_sine = 8'sd127;
    endcase
  endfunction

  // Unfold the quarter wave over the four quadrants
  function automatic logic signed [7:0] lookup_sine(input logic [5:0] index);
    logic [4:0] forward;
    logic [4:0] backward;
    forward = {1'b0, index[3:0]};
    backward = 5'd16 - forward;
    case (index[5:4])
      2'd0:    lookup_sine = quarter_sine(forward);
      2'd1:    lookup_sine = quarter_sine(backward);
      2'd2:    lookup_sine = -quarter_sine(forward);
      default: lookup_sine = -quarter_sine(backward);
    endcase
  endfunction

  logic [5:0]        angle;
  logic [7:0]        sample_angle;
  logic signed [7:0] cosine;
  logic signed [7:0] sine;
  logic [7:0]        sample_table;
  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;
  logic signed [11:0] product_ic;
  logic signed [11:0] product_qs;
  logic signed [11:0] product_qc;
  logic signed [11:0] product_is;
  logic signed [12:0] sum_i;
  logic signed [12:0] sum_q;
  logic [18:0]       low_sum;
  logic              low_carry;
  logic [5:0]        high_sum;

  // Add the lane offset to the word phase
  // Only the top six bits are used, so the add is split at bit 18 and finished
  // in the next stage.
  assign low_sum = {1'b0, word_phase[17:0]} + {1'b0, lane_offset[17:0]};

  always_ff @(posedge clk) begin
    low_carry <= 1'(low_sum >> 18);
    high_sum <= word_phase[23:18] + lane_offset[23:18];
    sample_angle <= sample;
  end

  // Look up cosine and sine
  assign angle = high_sum + {5'd0, low_carry};

  always_ff @(posedge clk) begin
    cosine <= lookup_sine(angle + 6'd16);
    sine <= lookup_sine(angle);
    sample_table <= sample_angle;
  end

  // Multiply
  assign sample_i = sample_table[3:0];
  assign sample_q = sample_table[7:4];

  always_ff @(posedge clk) begin
    product_ic <= sample_i * cosine;
    product_qs <= sample_q * sine;
    product_qc <= sample_q * cosine;
    product_is <= sample_i * sine;
  end

  // Derotate and round half up
  // The table keeps every derotated value within 1440, so bits 11 to 5 of the
  // sum hold the rounded result without wrap.
  assign sum_i = 13'(product_ic) + 13'(product_qs) + 13'sd16;
  assign sum_q = 13'(product_qc) - 13'(product_is) + 13'sd16;

  // Register the rounded sample in the lane, because the lanes sit at the
  // west end of the die and the permute at its center.
  always_ff @(posedge clk) begin
    rotated[6:0] <= 7'(sum_i >>> 5);
    rotated[13:7] <= 7'(sum_q >>> 5);
  end

endmodule
