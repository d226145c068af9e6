// Sample input and word alignment

module cir_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        frame_start,
  input  logic [9:0]  frame_offset,
  input  logic [9:0]  frame_symbols,
  input  logic        found_recorded,
  output logic        active,
  output logic        word_take,
  output logic        word_switch,
  output logic        word_switch_next,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [6:0]  word_index,
  output logic        word_first,
  output logic        word_symbol_last,
  output logic        word_frame_last,
  output logic        accum_end,
  output logic [9:0]  symbols_folded
);

  localparam logic [6:0] LastWord = 7'd126;
  localparam logic [6:0] SwitchWord = 7'd32;

  logic [63:0] beat_data;
  logic        beat_valid;
  logic [63:0] previous_data;
  logic [2:0]  lane_shift;
  logic [8:0]  last_symbol;
  logic [6:0]  skip_count;
  logic [6:0]  word_count;
  logic [8:0]  symbol_count;
  logic [6:0]  offset_word;
  logic [6:0]  skip_load;
  logic        beat_used;
  logic        symbol_end;
  logic        frame_end;
  logic [63:0] aligned_data;

  // Register the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
  end

  // Decode the offset
  // Offsets 1016 to 1023 are taken modulo 1016, so they start in word 0.
  always_comb begin
    offset_word = (frame_offset[9:3] == 7'd127) ? 7'd0 : frame_offset[9:3];
    skip_load = offset_word + {6'd0, frame_offset[2:0] != 3'd0};
  end

  // Select beats and words
  // Control holds the frame length from the cycle after frame_start on, which
  // is before the first word can be taken.
  assign last_symbol = 9'(frame_symbols - 10'd1);
  assign beat_used = active & beat_valid;
  assign word_take = beat_used & (skip_count == 7'd0);
  assign symbol_end = (word_count == LastWord);
  assign frame_end = symbol_end & ((symbol_count == last_symbol) | found_recorded);
  assign word_switch = (word_count == SwitchWord);
  assign word_switch_next = word_take ? (word_count == SwitchWord - 7'd1) : word_switch;

  // Count skipped beats, words and symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      skip_count <= 7'd0;
      word_count <= 7'd0;
      symbol_count <= 9'd0;
      accum_end <= 1'b0;
      symbols_folded <= 10'd0;
    end else if (frame_start) begin
      active <= 1'b1;
      skip_count <= skip_load;
      word_count <= 7'd0;
      symbol_count <= 9'd0;
      accum_end <= 1'b0;
      symbols_folded <= 10'd0;
    end else begin
      accum_end <= word_take & frame_end;
      if (beat_used && skip_count != 7'd0) begin
        skip_count <= skip_count - 7'd1;
      end
      if (word_take) begin
        word_count <= symbol_end ? 7'd0 : word_count + 7'd1;
        if (symbol_end) begin
          symbol_count <= symbol_count + 9'd1;
        end
        if (frame_end) begin
          active <= 1'b0;
          symbols_folded <= {1'b0, symbol_count} + 10'd1;
        end
      end
    end
  end

  // Keep the lane shift
  always_ff @(posedge clk) begin
    if (frame_start) begin
      lane_shift <= frame_offset[2:0];
    end
  end

  // Hold the previous beat
  always_ff @(posedge clk) begin
    if (beat_used) begin
      previous_data <= beat_data;
    end
  end

  // Combine two beats into one word
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [3:0] source;
      source = 4'(lane) + {1'b0, lane_shift};
      if (lane_shift != 3'd0 && !source[3]) begin
        aligned_data[8*lane +: 8] = previous_data[8*source[2:0] +: 8];
      end else begin
        aligned_data[8*lane +: 8] = beat_data[8*source[2:0] +: 8];
      end
    end
  end

  // Register the aligned word
  // A word that completes in the frame_start cycle belongs to the old frame and is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_take & ~frame_start;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= aligned_data;
    word_index <= word_count;
    word_first <= (symbol_count == 9'd0);
    word_symbol_last <= symbol_end;
    word_frame_last <= frame_end;
  end

endmodule
