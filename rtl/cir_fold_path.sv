// Fold path

module cir_fold_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             frame_start,
  input  logic [9:0]       frame_offset,
  input  logic [9:0]       frame_symbols,
  input  logic [3:0]       frame_kp_shift,
  input  logic [3:0]       frame_ki_shift,
  input  logic             found_recorded,
  output logic             accum_end,
  output logic             drain_done,
  output logic [9:0]       symbols_folded,
  output logic [23:0]      loop_frequency,
  output logic             rd_en,
  output logic [6:0]       rd_addr,
  input  logic [7:0][31:0] rd_data,
  output logic             wr_en,
  output logic [6:0]       wr_addr,
  output logic [7:0][31:0] wr_data
);

  logic              frame_accum_end;
  logic              frame_settled;
  logic [9:0]        frame_symbols_folded;
  logic [23:0]       frame_frequency;

  logic              gate_enable;
  logic              pipeline_busy;
  logic              loop_busy;
  logic              main_clk;
  logic [7:0]        lane_clk;
  logic [7:0]        bank_clk;

  logic              active;
  logic              word_take;
  logic              word_switch;
  logic              word_switch_next;
  logic              word_valid;
  logic [63:0]       word_data;
  logic [6:0]        word_index;
  logic              word_first;
  logic              word_symbol_last;
  logic              word_frame_last;

  logic [23:0]       word_phase;
  logic [7:0][23:0]  lane_offset;
  logic              freq_update;

  logic [7:0][13:0]  lane_sample;
  logic [7:0][13:0]  bank_sample;
  logic [7:0][8:0]   term;

  // Stage tags (stage 1 holds the aligned word, stage 8 the fold write)
  logic [8:2]        stage_valid;
  logic [8:2]        stage_first;
  logic [8:2]        stage_symbol_last;
  logic [8:2]        stage_frame_last;
  logic [7:2][6:0]   stage_index;

  // Gate the pipeline clocks
  // The enable includes frame_start so that the restart clears the pipeline
  // and the input register catches the first beat after the start.
  assign pipeline_busy = word_valid | (|stage_valid) | rd_en | wr_en | frame_accum_end | loop_busy;
  assign gate_enable = frame_start | active | pipeline_busy;

  cir_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_gate
    cir_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_enable),
      .gated_clk   (lane_clk[lane])
    );
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_gate
    cir_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_enable),
      .gated_clk   (bank_clk[bank])
    );
  end

  // Align words and decide the stop
  cir_input u_input (
    .clk              (main_clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .frame_start      (frame_start),
    .frame_offset     (frame_offset),
    .frame_symbols    (frame_symbols),
    .found_recorded   (found_recorded),
    .active           (active),
    .word_take        (word_take),
    .word_switch      (word_switch),
    .word_switch_next (word_switch_next),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_index       (word_index),
    .word_first       (word_first),
    .word_symbol_last (word_symbol_last),
    .word_frame_last  (word_frame_last),
    .accum_end        (frame_accum_end),
    .symbols_folded   (frame_symbols_folded)
  );

  // Track the phase
  cir_nco u_nco (
    .clk              (main_clk),
    .rst_n            (rst_n),
    .frame_start      (frame_start),
    .word_take        (word_take),
    .word_switch      (word_switch),
    .word_switch_next (word_switch_next),
    .freq_update      (freq_update),
    .freq_value       (frame_frequency),
    .word_phase       (word_phase),
    .lane_offset      (lane_offset)
  );

  // Pass the tags down the pipeline
  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (frame_start) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:2], word_valid};
    end
  end

  always_ff @(posedge main_clk) begin
    stage_first <= {stage_first[7:2], word_first};
    stage_symbol_last <= {stage_symbol_last[7:2], word_symbol_last};
    stage_frame_last <= {stage_frame_last[7:2], word_frame_last};
    stage_index <= {stage_index[6:2], word_index};
  end

  // Rotate the eight lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_rotator
    cir_rotator_lane u_lane (
      .clk         (lane_clk[lane]),
      .word_phase  (word_phase),
      .lane_offset (lane_offset[lane]),
      .sample      (word_data[8*lane +: 8]),
      .rotated     (lane_sample[lane])
    );
  end

  // Move lanes to banks
  // The lanes, the permute and each bank register the sample in turn, so the
  // wires from the lanes to the center and on to the far banks each have a
  // cycle of their own.
  cir_permute u_permute (
    .clk         (main_clk),
    .word_lane   (stage_index[5][2:0]),
    .lane_sample (lane_sample),
    .bank_sample (bank_sample)
  );

  // Read the stored word
  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
    end else begin
      rd_en <= stage_valid[3] & ~stage_first[3] & ~frame_start;
      if (stage_valid[3]) begin
        rd_addr <= stage_index[3];
      end
    end
  end

  // Fold into the banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    cir_fold_bank u_bank (
      .clk    (bank_clk[bank]),
      .first  (stage_first[7]),
      .sample (bank_sample[bank]),
      .stored (rd_data[bank]),
      .folded (wr_data[bank]),
      .term   (term[bank])
    );
  end

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_addr <= '0;
    end else begin
      wr_en <= stage_valid[7] & ~frame_start;
      if (stage_valid[7]) begin
        wr_addr <= stage_index[7];
      end
    end
  end

  // Close the frequency loop
  cir_freq_loop u_freq_loop (
    .clk              (main_clk),
    .rst_n            (rst_n),
    .frame_start      (frame_start),
    .frame_kp_shift   (frame_kp_shift),
    .frame_ki_shift   (frame_ki_shift),
    .word_valid       (stage_valid[8]),
    .word_first       (stage_first[8]),
    .word_symbol_last (stage_symbol_last[8]),
    .word_frame_last  (stage_frame_last[8]),
    .term             (term),
    .busy             (loop_busy),
    .settled          (frame_settled),
    .freq_update      (freq_update),
    .loop_frequency   (frame_frequency)
  );

  // Hide the old frame in the frame_start cycle
  // The start is accepted one edge before frame_start is seen here, so the
  // flags and status fields of the old frame are masked for that one cycle.
  assign accum_end = frame_accum_end & ~frame_start;
  assign drain_done = frame_settled & ~frame_start;
  assign symbols_folded = frame_start ? 10'd0 : frame_symbols_folded;
  assign loop_frequency = frame_start ? 24'd0 : frame_frequency;

endmodule
