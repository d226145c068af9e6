// Correlator

module cir_correlator
  import cir_pkg::*;
#(
  parameter int LAG_ROWS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 frame_start,
  input  logic [CODE_BITS-1:0] config_code,
  input  logic [2:0]           result_shift,
  input  logic                 sweep_start,
  output logic                 sweep_done,

  output logic                 rd_en,
  output logic [7:0]           rd_addr,
  input  logic [7:0][31:0]     rd_lanes,

  output logic                 wr_en,
  output logic [7:0]           wr_addr,
  output logic [7:0][31:0]     wr_data,
  output logic                 wr_last,

  input  logic                 peak_final,
  input  logic [6:0]           peak_word,
  output logic                 capture,
  output logic [7:0][31:0]     capture_word
);

  localparam int PASSES = (CODE_LENGTH + LAG_ROWS - 1) / LAG_ROWS;
  localparam logic [6:0] LAST_BASE = 7'((PASSES - 1) * LAG_ROWS);
  localparam logic [6:0] LAST_STEP = 7'(CODE_LENGTH - 1);
  localparam logic [2:0] GAP_CYCLES = 3'(LAG_ROWS - 1);

  logic [CODE_LENGTH-1:0][1:0] code;
  logic [CODE_LENGTH-1:0][1:0] code_next;
  logic code_clk;
  logic accumulate;

  logic running;
  logic [6:0] pass_base;
  logic [6:0] step;
  logic [6:0] word;
  logic [2:0] gap;
  logic issue;

  logic [5:0] step_valid;
  logic [5:0] step_last;
  logic [4:0] reread;

  logic broadcast_clk;
  logic [7:0][31:0] broadcast;
  logic row_input_clk;
  logic [7:0][31:0] row_input;
  logic [6:0] round_half;
  logic [LAG_ROWS-1:0] row_first;
  logic [LAG_ROWS-1:0] row_first_set;

  logic [LAG_ROWS-1:0][7:0][22:0] row_sum_i;
  logic [LAG_ROWS-1:0][7:0][22:0] row_sum_q;

  logic out_active;
  logic [LAG_ROWS-1:0] out_row;
  logic [7:0] out_word;
  logic [7:0][22:0] out_sum_i;
  logic [7:0][22:0] out_sum_q;
  logic select_clk;
  logic select_active;
  logic select_write;
  logic select_last;
  logic [6:0] select_word;
  logic [2:0] select_shift;
  logic [7:0][22:0] select_sum_i;
  logic [7:0][22:0] select_sum_q;
  logic [7:0][31:0] out_lanes;
  logic [2:0] out_source;
  logic [7:0][31:0] out_banks;
  logic write_clk;

  assign accumulate = step_valid[5];

  // Rotating code, tap g holds element (s - g) mod 127 at step s. A pass
  // makes exactly 127 rotations, so the register is back at its loaded state
  // after every pass and serves as the frame copy of the code.
  cir_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (frame_start || accumulate),
    .test_enable (test_enable),
    .gated_clk   (code_clk)
  );

  always_comb begin
    if (frame_start) begin
      for (int tap = 0; tap < CODE_LENGTH; tap++) begin
        code_next[tap] = config_code[2 * ((CODE_LENGTH - tap) % CODE_LENGTH) +: 2];
      end
    end else begin
      code_next = {code[CODE_LENGTH-2:0], code[CODE_LENGTH-1]};
    end
  end

  always_ff @(posedge code_clk) begin
    code <= code_next;
  end

  // Leave LAG_ROWS - 1 idle cycles between passes, so that the write-out has
  // taken every row before the first step of the next pass reloads the rows.
  assign issue = running && (gap == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass_base <= 7'd0;
      step <= 7'd0;
      word <= 7'd0;
      gap <= 3'd0;
    end else if (sweep_start) begin
      running <= 1'b1;
      pass_base <= 7'd0;
      step <= 7'd0;
      word <= 7'd0;
      gap <= 3'd0;
    end else if (running) begin
      if (gap != 3'd0) begin
        gap <= gap - 3'd1;
      end else if (step == LAST_STEP) begin
        if (pass_base == LAST_BASE) begin
          running <= 1'b0;
        end else begin
          pass_base <= pass_base + 7'(LAG_ROWS);
          word <= pass_base + 7'(LAG_ROWS);
          step <= 7'd0;
          gap <= GAP_CYCLES;
        end
      end else begin
        step <= step + 7'd1;
        word <= (word == LAST_STEP) ? 7'd0 : word + 7'd1;
      end
    end
  end

  // The peak search keeps only magnitudes, so read the peak word back once
  // the peak is final and take its I and Q from the broadcast register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= 8'd0;
      step_valid <= '0;
      step_last <= '0;
      reread <= '0;
    end else begin
      rd_en <= issue || peak_final;
      rd_addr <= peak_final ? {1'b1, peak_word} : {1'b0, word};
      step_valid <= {step_valid[4:0], issue};
      step_last <= {step_last[4:0], issue && (step == LAST_STEP)};
      reread <= {reread[3:0], peak_final};
    end
  end

  // broadcast register at the unpermute
  cir_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (step_valid[3] || reread[3]),
    .test_enable (test_enable),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast <= rd_lanes;
  end

  assign capture = reread[4];
  assign capture_word = broadcast;
  assign sweep_done = reread[4];

  // Register the broadcast again beside the rows, because the rows sit at the
  // far end of the band from the unpermute.
  cir_clock_gate u_row_input_gate (
    .clk         (clk),
    .enable      (step_valid[4]),
    .test_enable (test_enable),
    .gated_clk   (row_input_clk)
  );

  always_ff @(posedge row_input_clk) begin
    row_input <= broadcast;
  end

  // Start each lag at half an output step, so that the rows also do the rounding
  // add. The value is registered to keep the decode out of the accumulator path.
  always_ff @(posedge clk) begin
    round_half <= (result_shift == 3'd0) ? 7'd0 : (7'd1 << (result_shift - 3'd1));
  end

  // Flag the first step of each row in a register of its own, so that no
  // single register selects the initial value in every accumulator. Row g is
  // flagged once the write-out has moved past row g - 1 (row 0 after the last
  // step), which is no later than the first step of the next pass.
  assign row_first_set = {out_row[LAG_ROWS-2:0], step_last[5]} | {LAG_ROWS{sweep_start}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_first <= '0;
    end else begin
      for (int row = 0; row < LAG_ROWS; row++) begin
        if (row_first_set[row]) begin
          row_first[row] <= 1'b1;
        end else if (accumulate) begin
          row_first[row] <= 1'b0;
        end
      end
    end
  end

  // lag rows
  for (genvar row = 0; row < LAG_ROWS; row++) begin : g_row
    logic positive;
    logic negative;

    // Decode the row's element from the next code tap, so that the operand
    // select starts from a register beside the row. Plus and minus are kept
    // rather than nonzero and negative, because a nonzero flop would have the
    // same input as the code flop and synthesis would merge the two.
    always_ff @(posedge code_clk) begin
      positive <= code_next[row][0] && !code_next[row][1];
      negative <= code_next[row][0] && code_next[row][1];
    end

    cir_lag_row u_row (
      .clk           (clk),
      .test_enable   (test_enable),
      .accumulate    (accumulate),
      .first_step    (row_first[row]),
      .initial_value (23'(round_half)),
      .positive      (positive),
      .negative      (negative),
      .taps          (row_input),
      .sum_i         (row_sum_i[row]),
      .sum_q         (row_sum_q[row])
    );
  end

  // write-out, one row per cycle after the last step of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_row <= '0;
      out_word <= 8'd0;
    end else begin
      if (step_last[5]) begin
        out_active <= 1'b1;
        out_row <= LAG_ROWS'(1);
      end else if (out_active) begin
        out_active <= !out_row[LAG_ROWS-1];
        out_row <= out_row << 1;
      end

      if (sweep_start) begin
        out_word <= 8'd0;
      end else if (out_active) begin
        out_word <= out_word + 8'd1;
      end
    end
  end

  // select the row
  always_comb begin
    out_sum_i = '0;
    out_sum_q = '0;
    for (int row = 0; row < LAG_ROWS; row++) begin
      out_sum_i = out_sum_i | (row_sum_i[row] & {8 * 23{out_row[row]}});
      out_sum_q = out_sum_q | (row_sum_q[row] & {8 * 23{out_row[row]}});
    end
  end

  // Register the selected sums, so that the row select and the shift and
  // saturation take a cycle each. The write-out keeps its own copy of the
  // result shift beside the saturation, away from the frame copy in control.
  cir_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (out_active),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_sum_i <= out_sum_i;
    select_sum_q <= out_sum_q;
    select_word <= out_word[6:0];
    select_shift <= result_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_active <= 1'b0;
      select_write <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_active <= out_active;
      select_write <= out_active && (out_word <= 8'(CODE_LENGTH - 1));
      select_last <= out_active && (out_word == 8'(CODE_LENGTH - 1));
    end
  end

  // shift and saturate
  for (genvar lane = 0; lane < 8; lane++) begin : g_result
    assign out_lanes[lane] = {saturate(select_sum_q[lane], select_shift), saturate(select_sum_i[lane], select_shift)};
  end

  // permute lanes to banks, lane i of word q goes to bank (i + q) mod 8
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      out_source = 3'(bank) - select_word[2:0];
      out_banks[bank] = out_lanes[out_source];
    end
  end

  // write register
  cir_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (select_active),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data <= out_banks;
    wr_addr <= {1'b1, select_word};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_last <= 1'b0;
    end else begin
      wr_en <= select_write;
      wr_last <= select_last;
    end
  end

  function automatic logic [15:0] saturate(input logic [22:0] sum, input logic [2:0] shift);
    logic [22:0] scaled;
    scaled = 23'($signed(sum) >>> shift);
    if (scaled[22:15] == {8{scaled[22]}}) begin
      return scaled[15:0];
    end
    return scaled[22] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
