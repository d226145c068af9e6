// Frequency loop

module cir_freq_loop (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  frame_start,
  input  logic [3:0]            frame_kp_shift,
  input  logic [3:0]            frame_ki_shift,
  input  logic                  word_valid,
  input  logic                  word_first,
  input  logic                  word_symbol_last,
  input  logic                  word_frame_last,
  input  logic [7:0][8:0]       term,
  output logic                  busy,
  output logic                  settled,
  output logic                  freq_update,
  output logic [23:0]           loop_frequency
);

  logic [3:0][9:0]         pair_sum;
  logic [1:0][10:0]        quad_sum;
  logic [11:0]             word_sum;
  logic [17:0]             symbol_acc;
  logic [17:0]             symbol_sum;
  logic [17:0]             ki_part;
  logic [17:0]             kp_part;
  logic [23:0]             integrator;
  logic [3:1]              sum_valid;
  logic [3:1]              sum_last;
  logic                    symbol_ready;
  logic                    ki_ready;
  logic                    integral_ready;
  logic [7:1]              frame_marker;
  logic                    term_valid;

  assign term_valid = word_valid & ~word_first;

  // Sum the eight lanes
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] <= 10'($signed(term[2*pair])) + 10'($signed(term[2*pair+1]));
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_sum[quad] <= 11'($signed(pair_sum[2*quad])) + 11'($signed(pair_sum[2*quad+1]));
    end
    word_sum <= 12'($signed(quad_sum[0])) + 12'($signed(quad_sum[1]));
  end

  // Track words and the frame end through the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= '0;
      sum_last <= '0;
      symbol_ready <= 1'b0;
      ki_ready <= 1'b0;
      integral_ready <= 1'b0;
      freq_update <= 1'b0;
      frame_marker <= '0;
    end else if (frame_start) begin
      sum_valid <= '0;
      sum_last <= '0;
      symbol_ready <= 1'b0;
      ki_ready <= 1'b0;
      integral_ready <= 1'b0;
      freq_update <= 1'b0;
      frame_marker <= '0;
    end else begin
      sum_valid <= {sum_valid[2:1], term_valid};
      sum_last <= {sum_last[2:1], word_symbol_last};
      symbol_ready <= sum_valid[3] & sum_last[3];
      ki_ready <= symbol_ready;
      integral_ready <= ki_ready;
      freq_update <= integral_ready;
      frame_marker <= {frame_marker[6:1], word_valid & word_frame_last};
    end
  end

  assign settled = frame_marker[7];
  assign busy = (|sum_valid) | symbol_ready | ki_ready | integral_ready | freq_update | (|frame_marker);

  // Accumulate the symbol
  always_ff @(posedge clk) begin
    if (frame_start) begin
      symbol_acc <= '0;
    end else if (sum_valid[3]) begin
      if (sum_last[3]) begin
        symbol_acc <= '0;
      end else begin
        symbol_acc <= symbol_acc + 18'($signed(word_sum));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid[3] && sum_last[3]) begin
      symbol_sum <= symbol_acc + 18'($signed(word_sum));
    end
  end

  // Scale by the loop gains
  // Control holds the gains for the whole frame, so they are not copied here.
  always_ff @(posedge clk) begin
    if (symbol_ready) begin
      ki_part <= $signed(symbol_sum) >>> frame_ki_shift;
      kp_part <= $signed(symbol_sum) >>> frame_kp_shift;
    end
  end

  // Update the integrator and the frequency
  always_ff @(posedge clk) begin
    if (frame_start) begin
      integrator <= '0;
    end else if (ki_ready) begin
      integrator <= integrator + 24'($signed(ki_part));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_frequency <= '0;
    end else if (frame_start) begin
      loop_frequency <= '0;
    end else if (integral_ready) begin
      loop_frequency <= integrator + 24'($signed(kp_part));
    end
  end

endmodule
