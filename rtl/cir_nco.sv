// Numerically controlled oscillator

module cir_nco (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            frame_start,
  input  logic            word_take,
  input  logic            word_switch,
  input  logic            word_switch_next,
  input  logic            freq_update,
  input  logic [23:0]     freq_value,
  output logic [23:0]     word_phase,
  output logic [7:0][23:0] lane_offset
);

  logic [23:0] phase;
  logic [20:0] step;
  logic        pending;
  logic        switch_now;

  // Odd multiples of the frequency (1, 3, 5, 7)
  logic [3:0][23:0] multiple;
  logic [3:0][23:0] multiple_next;

  // Schedule the new frequency
  // The new multiples wait in multiple_next until word 32 of a symbol is taken,
  // so the switch point depends on the word count and never on the cycle count.
  assign switch_now = word_take & word_switch & pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (frame_start) begin
      pending <= 1'b0;
    end else if (freq_update) begin
      pending <= 1'b1;
    end else if (switch_now) begin
      pending <= 1'b0;
    end
  end

  // Form the multiples of the new frequency
  always_ff @(posedge clk) begin
    if (freq_update) begin
      multiple_next[0] <= freq_value;
      multiple_next[1] <= {freq_value[22:0], 1'b0} + freq_value;
      multiple_next[2] <= {freq_value[21:0], 2'b0} + freq_value;
      multiple_next[3] <= {freq_value[20:0], 3'b0} - freq_value;
    end
  end

  // Select the step for the next word
  // The step is a register so that the phase loop is a bare 24-bit add. It
  // relies on pending being set at least one cycle before word 31 is taken.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      step <= 21'd0;
    end else if (switch_now || (pending && word_switch_next)) begin
      step <= multiple_next[0][20:0];
    end else begin
      step <= multiple[0][20:0];
    end
  end

  // Advance the phase by eight samples per word
  always_ff @(posedge clk) begin
    if (frame_start) begin
      phase <= 24'd0;
      multiple <= '0;
    end else begin
      if (word_take) begin
        phase <= phase + {step, 3'b0};
      end
      if (switch_now) begin
        multiple <= multiple_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_phase <= phase;
  end

  // Spread the lane offsets
  assign lane_offset[0] = 24'd0;
  assign lane_offset[1] = multiple[0];
  assign lane_offset[2] = {multiple[0][22:0], 1'b0};
  assign lane_offset[3] = multiple[1];
  assign lane_offset[4] = {multiple[0][21:0], 2'b0};
  assign lane_offset[5] = multiple[2];
  assign lane_offset[6] = {multiple[1][22:0], 1'b0};
  assign lane_offset[7] = multiple[3];

endmodule
