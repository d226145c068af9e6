// Peak search

module cir_peak (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             clear,

  input  logic             word_valid,
  input  logic             word_last,
  input  logic [6:0]       word_index,
  input  logic [7:0][31:0] word_banks,

  input  logic             capture,
  input  logic [7:0][31:0] capture_word,

  output logic             peak_final,
  output logic [9:0]       peak_lag,
  output logic [16:0]      peak_magnitude,
  output logic [15:0]      peak_i,
  output logic [15:0]      peak_q
);

  // A key is the magnitude followed by the inverted lane, so that a plain
  // compare picks the lowest lag of a word on a tie. Keys of one word never tie.
  logic [7:0][2:0] bank_lane;
  logic [7:0][19:0] magnitude_key;
  logic [3:0][19:0] pair_key;
  logic [1:0][19:0] quad_key;
  logic [19:0] word_key;
  logic [3:0] stage_valid;
  logic [3:0] stage_last;
  logic [3:0][6:0] stage_index;
  logic tree_clk;
  logic [31:0] capture_lane;

  // run the tree only while a word is in it
  cir_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (word_valid || (stage_valid[2:0] != 3'd0)),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  // magnitudes, with the lane that each bank holds
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_lane[bank] = 3'(bank) - word_index[2:0];
    end
  end

  always_ff @(posedge tree_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      magnitude_key[bank] <= {magnitude(word_banks[bank]), ~bank_lane[bank]};
    end
  end

  // compare tree
  always_ff @(posedge tree_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_key[pair] <= larger(magnitude_key[2 * pair], magnitude_key[2 * pair + 1]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_key[quad] <= larger(pair_key[2 * quad], pair_key[2 * quad + 1]);
    end
    word_key <= larger(quad_key[0], quad_key[1]);
  end

  // valid and word index alongside the tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_index <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], word_valid};
      stage_last <= {stage_last[2:0], word_valid && word_last};
      stage_index <= {stage_index[2:0], word_index};
    end
  end

  assign capture_lane = capture_word[peak_lag[2:0]];

  // Words arrive in increasing lag order, so a later word wins only when it is larger.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_final <= 1'b0;
      peak_lag <= 10'd0;
      peak_magnitude <= 17'd0;
      peak_i <= 16'd0;
      peak_q <= 16'd0;
    end else if (clear) begin
      peak_final <= 1'b0;
      peak_lag <= 10'd0;
      peak_magnitude <= 17'd0;
      peak_i <= 16'd0;
      peak_q <= 16'd0;
    end else begin
      peak_final <= stage_last[3];
      if (stage_valid[3] && (word_key[19:3] > peak_magnitude)) begin
        peak_magnitude <= word_key[19:3];
        peak_lag <= {stage_index[3], ~word_key[2:0]};
      end
      if (capture) begin
        peak_i <= capture_lane[15:0];
        peak_q <= capture_lane[31:16];
      end
    end
  end

  function automatic logic [16:0] magnitude(input logic [31:0] value);
    logic [16:0] ones_i;
    logic [16:0] ones_q;
    ones_i = {1'b0, value[15:0] ^ {16{value[15]}}};
    ones_q = {1'b0, value[31:16] ^ {16{value[31]}}};
    return ones_i + ones_q + 17'(value[15]) + 17'(value[31]);
  endfunction

  function automatic logic [19:0] larger(input logic [19:0] left, input logic [19:0] right);
    return (left > right) ? left : right;
  endfunction

endmodule
