// Frame state machine

module cir_control
  import cir_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic       sfd_sync,
  input  logic       sfd_found,
  input  logic [9:0] sfd_offset,

  input  logic                   config_valid,
  input  logic [LENGTH_BITS-1:0] config_length,
  input  logic [3:0]             config_kp_shift,
  input  logic [3:0]             config_ki_shift,
  input  logic [2:0]             config_result_shift,

  input  logic       accum_end,
  input  logic       drain_done,
  input  logic       sweep_done,

  output logic       frame_start,
  output logic [9:0] frame_offset,
  output logic [9:0] frame_symbols,
  output logic [3:0] frame_kp_shift,
  output logic [3:0] frame_ki_shift,
  output logic [2:0] frame_result_shift,
  output logic       found_recorded,
  output logic       sweep_start,
  output logic       res_done,
  output logic       dropped_frame
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCUMULATE,
    STATE_DRAIN,
    STATE_WAIT,
    STATE_SWEEP,
    STATE_DONE
  } state_t;

  state_t state;
  state_t state_run;
  state_t state_next;
  logic frame_load;
  logic in_frame;
  logic copy_clk;
  logic [9:0] length_clamped;

  // Decide on the strobe pins directly, so that a strobe meets the state from
  // before its own sampling edge, which is the state seen at the ports.
  assign frame_load = sfd_sync && config_valid && (state != STATE_SWEEP);
  assign in_frame = (state == STATE_ACCUMULATE) || (state == STATE_DRAIN) || (state == STATE_WAIT);

  // next state without a start
  always_comb begin
    state_run = state;
    case (state)
      STATE_ACCUMULATE: begin
        if (accum_end) begin
          state_run = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drain_done && found_recorded) begin
          state_run = STATE_SWEEP;
        end else if (drain_done) begin
          state_run = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (found_recorded) begin
          state_run = STATE_SWEEP;
        end
      end
      STATE_SWEEP: begin
        if (sweep_done) begin
          state_run = STATE_DONE;
        end
      end
      default: begin
        state_run = state;
      end
    endcase
  end

  // A start overrides the rest, so the strobe pin only gates the last step.
  always_comb begin
    if (frame_load) begin
      state_next = STATE_ACCUMULATE;
    end else begin
      state_next = state_run;
    end
  end

  // state and strobe flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      frame_start <= 1'b0;
      sweep_start <= 1'b0;
      res_done <= 1'b0;
      found_recorded <= 1'b0;
      dropped_frame <= 1'b0;
    end else begin
      state <= state_next;
      frame_start <= frame_load;
      sweep_start <= !frame_load && (state_run == STATE_SWEEP) && (state != STATE_SWEEP);
      res_done <= !frame_load && (state_run == STATE_DONE);
      if (frame_load) begin
        found_recorded <= 1'b0;
      end else if (sfd_found && in_frame) begin
        found_recorded <= 1'b1;
      end
      if (frame_load) begin
        dropped_frame <= 1'b0;
      end else if (sfd_sync) begin
        dropped_frame <= 1'b1;
      end
    end
  end

  // Sample the offset at every edge, so that the fold path finds the value
  // from the start edge in the frame_start cycle.
  always_ff @(posedge clk) begin
    frame_offset <= sfd_offset;
  end

  // Take the frame copy one edge after the start, on frame_start, to keep the
  // strobe pin off the load enable. The configuration lands in the active
  // register one cycle late as well, so the copy still sees it as it was at
  // the start edge.
  cir_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    frame_symbols <= length_clamped;
    frame_kp_shift <= config_kp_shift;
    frame_ki_shift <= config_ki_shift;
    frame_result_shift <= config_result_shift;
  end

  // clamp the length
  always_comb begin
    if (config_length < LENGTH_BITS'(MIN_SYMBOLS)) begin
      length_clamped = 10'(MIN_SYMBOLS);
    end else if (config_length > LENGTH_BITS'(MAX_SYMBOLS)) begin
      length_clamped = 10'(MAX_SYMBOLS);
    end else begin
      length_clamped = config_length;
    end
  end

endmodule
