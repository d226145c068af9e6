// Nakara-CIR testbench

`timescale 1ns / 1ps

module nakara_cir_tb;

  localparam int CHAIN_BITS = 275;
  localparam int HEADER_WORDS = 8;
  localparam int RECORD_WORDS = 16;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_CONFIGS = 32;
  localparam int MAX_RESULTS = 2048;
  localparam logic [31:0] MAGIC = 32'h4E414B41;
  localparam logic [31:0] NONE = 32'hFFFFFFFF;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // frame record fields
  localparam int FIELD_FIRST = 0;
  localparam int FIELD_OFFSET = 1;
  localparam int FIELD_FOUND = 2;
  localparam int FIELD_CONFIG = 3;
  localparam int FIELD_STOP = 4;
  localparam int FIELD_SYMBOLS = 5;
  localparam int FIELD_FREQUENCY = 6;
  localparam int FIELD_PEAK_LAG = 7;
  localparam int FIELD_PEAK_MAGNITUDE = 8;
  localparam int FIELD_PEAK_I = 9;
  localparam int FIELD_PEAK_Q = 10;
  localparam int FIELD_RESULTS = 11;
  localparam int FIELD_PROBE_BEATS = 12;
  localparam int FIELD_PROBE_FREQUENCY = 13;

  // Status fields whose update time inside the design is not fixed are compared only after these
  // many cycles, counted from the event to the cycle that shows the answer. A start or an ignored
  // sfd_sync changes its fields on its own edge, so the next answer must show them.
  localparam int SETTLE_START = 1;
  localparam int SETTLE_TAIL = 64;
  localparam int SETTLE_FLAG = 40;
  localparam int SETTLE_LOAD = 100;
  localparam int REFETCH_CYCLES = 250;
  localparam int REFETCH_EARLIEST = 3;
  localparam int SWEEP_LIMIT = 14262;
  localparam int SWEEP_TIMEOUT = 20000;

  // status word fields
  localparam logic [255:0] PEAK_FIELDS = (256'h3FF) | (256'h1FFFF << 32) | (256'hFFFF_FFFF << 64);
  localparam logic [255:0] TALLY_FIELDS = (256'h3FF << 96) | (256'hFF_FFFF << 128);

  typedef enum int {
    IDLE,
    ACCUMULATE,
    DRAIN_WAIT,
    SWEEP,
    DONE
  } frame_phase_t;

  typedef enum int {
    PATTERN_FULL,
    PATTERN_SEVEN,
    PATTERN_RANDOM
  } pattern_t;

  typedef enum int {
    READ_OFF,
    READ_RANDOM,
    READ_STATUS
  } reader_t;

  typedef enum int {
    RING_SHIFT,
    RING_BITS,
    RING_LOAD,
    RING_RESET_AFTER,
    RING_IDLE,
    RING_EDGE_TEST
  } ring_command_t;

  typedef enum int {
    LOAD_ACCEPT,
    LOAD_REFUSE,
    LOAD_EITHER
  } load_outcome_t;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [63:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         sfd_sync;
  logic         sfd_found;
  logic [9:0]   sfd_offset;
  logic         res_rd;
  logic [6:0]   res_addr;
  logic [255:0] res_data;
  logic         res_valid;
  logic         res_done;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_load;
  logic         ring_out;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  nakara_cir dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .sfd_sync      (sfd_sync),
    .sfd_found     (sfd_found),
    .sfd_offset    (sfd_offset),
    .res_rd        (res_rd),
    .res_addr      (res_addr),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_done      (res_done),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_load     (ring_load),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case data
  string test_name;
  logic [31:0] frame_words [0:HEADER_WORDS + MAX_FRAMES * RECORD_WORDS];
  logic [63:0] stream [0:MAX_BEATS];
  logic [279:0] chains [0:MAX_CONFIGS];
  logic [255:0] results [0:MAX_RESULTS];
  int frame_count;
  int stream_length;
  int config_count;
  int result_count;

  // Clock periods
  real period_ns;
  real clk_high_ns;

  // Clock domain bookkeeping
  longint edge_count;
  int release_edges;
  bit checking;
  frame_phase_t phase;
  pattern_t pattern;
  reader_t reader;
  int frame;
  int frame_beat;
  int found_beat;
  int beat_pointer;
  bit found_recorded;
  longint start_edge;
  longint sweep_start_edge;
  longint done_edge;
  int result_frame;
  bit probing;
  bit sync_maybe;
  logic [31:0] random_state;

  // requests for the next edge
  bit sync_request;
  int sync_frame;
  bit found_request;
  int read_queue [$];
  event cycle_checked;

  // result port pipeline, indexed by the sampling edge
  bit pipe_read [0:7];
  logic [6:0] pipe_address [0:7];
  bit pipe_done [0:7];
  int pipe_frame [0:7];
  longint pipe_edge [0:7];
  bit done_in_cycle;
  bit done_previous;
  logic [255:0] last_status;
  longint last_status_edge;
  int valid_answers;

  // expected status word
  logic [255:0] peak_word;
  longint peak_from;
  logic [255:0] tally_word;
  longint tally_from;
  bit config_valid_expected;
  longint config_valid_from;
  longint config_zero_until;
  bit dropped_expected;
  longint dropped_from;
  bit refused_expected;
  longint refused_from;
  int active_config;
  longint active_from;

  // workload figures
  longint first_beat_edge;
  real first_beat_time;
  real group_time;
  int group_beats;

  // Ring domain bookkeeping
  logic [CHAIN_BITS-1:0] shadow;
  int ring_edges;
  bit ring_checking;
  bit ring_busy;
  int ring_commands [$];
  int ring_arguments [$];
  int ring_bit;
  int chain_config;
  int hold_config;
  bit ring_valid_flag;
  load_outcome_t load_expected;
  int load_config_expected;
  int loads_taken;

  // Messages

  task automatic fail(string message);
    $display("BENCH FAIL: %s (test %s, edge %0d, %0.3f ns)", message, test_name, edge_count, $realtime);
    $error("%s", message);
    $finish;
  endtask

  task automatic note(string message);
    $display("[%0s %8d] %s", test_name, edge_count, message);
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Case files

  function automatic logic [31:0] field(int index, int position);
    return frame_words[HEADER_WORDS + index * RECORD_WORDS + position];
  endfunction

  task automatic load_cases();
    string base;

    base = {"tests/cases/", test_name};
    for (int index = 0; index <= HEADER_WORDS + MAX_FRAMES * RECORD_WORDS; index++) begin
      frame_words[index] = '0;
    end
    $readmemh({base, "_frames.hex"}, frame_words);
    if (frame_words[0] !== MAGIC) begin
      fail({"missing or unreadable ", base, "_frames.hex"});
    end
    frame_count = frame_words[1];
    stream_length = frame_words[2];
    config_count = frame_words[3];
    result_count = frame_words[4];
    if (frame_count > MAX_FRAMES || stream_length > MAX_BEATS || config_count > MAX_CONFIGS
        || result_count > MAX_RESULTS) begin
      fail("case files larger than the testbench memories");
    end
    if (frame_words[HEADER_WORDS + frame_count * RECORD_WORDS] !== MAGIC) begin
      fail({"truncated ", base, "_frames.hex"});
    end

    // read the other case files, each closed by the magic word
    stream[stream_length] = '0;
    chains[config_count] = '0;
    results[result_count] = '0;
    $readmemh({base, "_stream.hex"}, stream);
    $readmemh({base, "_configs.hex"}, chains);
    $readmemh({base, "_results.hex"}, results);
    if (stream[stream_length] !== 64'(MAGIC) || chains[config_count] !== 280'(MAGIC)
        || results[result_count] !== 256'(MAGIC)) begin
      fail({"missing or truncated stream, configuration or result file for ", base});
    end
    note($sformatf("loaded %0d frames, %0d beats, %0d configurations, %0d result words",
                   frame_count, stream_length, config_count, result_count));
  endtask

  // Clocks

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.011;
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    #1;
    forever begin
      #(clk_high_ns) clk = 1'b1;
      #(period_ns - clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3;
    forever begin
      #20 ring_clk = ~ring_clk;
    end
  end

  // Stimulus pattern

  function automatic bit pattern_valid(longint edge_number);
    logic [31:0] draw;

    case (pattern)
      PATTERN_FULL: return 1'b1;
      PATTERN_SEVEN: return (edge_number % 8) != 7;
      default: begin
        draw = next_random();
        return draw[1:0] != 2'b00;
      end
    endcase
  endfunction

  function automatic int completing_beat(int offset, int symbol);
    int aligned;

    aligned = (offset >= 1016) ? offset - 1016 : offset;
    return (aligned + 8 * (127 * symbol + 126) + 7) / 8;
  endfunction

  // Status expectation

  function automatic logic [255:0] peak_fields(int index);
    logic [255:0] word;

    word = '0;
    word[9:0] = field(index, FIELD_PEAK_LAG);
    word[48:32] = field(index, FIELD_PEAK_MAGNITUDE);
    word[79:64] = field(index, FIELD_PEAK_I);
    word[95:80] = field(index, FIELD_PEAK_Q);
    return word;
  endfunction

  function automatic logic [255:0] tally_fields(int index);
    logic [255:0] word;

    word = '0;
    word[105:96] = field(index, FIELD_SYMBOLS);
    word[151:128] = field(index, FIELD_FREQUENCY);
    return word;
  endfunction

  function automatic string status_text(logic [255:0] word);
    return $sformatf("peak lag %0d magnitude %0d I %0d Q %0d, symbols %0d, frequency %0d, valid %0d dropped %0d refused %0d done %0d, other bits %0h",
                     word[9:0], word[48:32], $signed(word[79:64]), $signed(word[95:80]), word[105:96],
                     $signed(word[151:128]), word[160], word[161], word[162], word[163],
                     word & ~(PEAK_FIELDS | TALLY_FIELDS | (256'hF << 160)));
  endfunction

  task automatic check_status(logic [255:0] seen);
    logic [255:0] expected;
    logic [255:0] mask;
    longint now;

    now = edge_count;
    expected = '0;
    mask = '1;
    if (now >= peak_from) begin
      expected = expected | peak_word;
    end else begin
      mask = mask & ~PEAK_FIELDS;
    end
    if (now >= tally_from) begin
      expected = expected | tally_word;
    end else begin
      mask = mask & ~TALLY_FIELDS;
    end

    // configuration valid is 0 until a refetch can have finished
    if (now <= config_zero_until) begin
      expected[160] = 1'b0;
    end else if (now >= config_valid_from) begin
      expected[160] = config_valid_expected;
    end else begin
      mask[160] = 1'b0;
    end
    if (now >= dropped_from) begin
      expected[161] = dropped_expected;
    end else begin
      mask[161] = 1'b0;
    end
    if (now >= refused_from) begin
      expected[162] = refused_expected;
    end else begin
      mask[162] = 1'b0;
    end
    expected[163] = done_previous;

    if ((seen & mask) !== (expected & mask)) begin
      note({"status expected ", status_text(expected & mask)});
      note({"status seen     ", status_text(seen & mask)});
      fail("status word mismatch");
    end
  endtask

  // Result port and res_done check, once per cycle after the edge

  task automatic check_outputs();
    int slot;
    logic [31:0] base;

    done_previous = done_in_cycle;
    done_in_cycle = res_done;
    if (!checking) begin
      return;
    end

    // check outputs in reset
    if (release_edges < 3) begin
      if (res_valid !== 1'b0 || res_data !== '0 || res_done !== 1'b0) begin
        fail("result port outputs not 0 while rst_n's domain is in reset");
      end
      return;
    end

    // check the read sampled four edges ago
    slot = int'((edge_count - 4) & 7);
    if (pipe_edge[slot] == edge_count - 4 && pipe_read[slot]) begin
      if (pipe_address[slot] == 7'd127) begin
        if (res_valid !== 1'b1) begin
          fail("status read without res_valid");
        end
        check_status(res_data);
        last_status = res_data;
        last_status_edge = edge_count;
      end else if (pipe_done[slot]) begin
        base = field(pipe_frame[slot], FIELD_RESULTS);
        if (base == NONE) begin
          fail("scenario: results read from a frame without expected results");
        end
        if (res_valid !== 1'b1) begin
          fail($sformatf("read of word %0d in done without res_valid", pipe_address[slot]));
        end
        if (res_data !== results[base + pipe_address[slot]]) begin
          note($sformatf("expected %h", results[base + pipe_address[slot]]));
          note($sformatf("seen     %h", res_data));
          fail($sformatf("result word %0d of frame %0d mismatch", pipe_address[slot], pipe_frame[slot]));
        end
        valid_answers++;
      end else if (res_valid !== 1'b0 || res_data !== '0) begin
        fail($sformatf("read of word %0d outside done returned res_valid %0b data %h", pipe_address[slot],
                       res_valid, res_data));
      end
    end else if (res_valid !== 1'b0 || res_data !== '0) begin
      fail($sformatf("res_valid %0b or res_data %h without a read five cycles before", res_valid, res_data));
    end

    // check res_done against the frame state
    case (phase)
      SWEEP: begin
        if (res_done) begin
          phase = DONE;
          done_edge = edge_count;
          result_frame = frame;
          peak_word = peak_fields(frame);
          peak_from = edge_count + 1;
          note($sformatf("res_done after %0d cycles of sweep (frame %0d)", edge_count - sweep_start_edge, frame));
        end else if (edge_count - sweep_start_edge > SWEEP_TIMEOUT) begin
          fail("res_done did not rise after the sweep");
        end
      end
      DONE: begin
        if (!res_done) begin
          fail("res_done fell without an accepted start");
        end
      end
      default: begin
        if (res_done) begin
          fail($sformatf("res_done high in state %s", phase.name()));
        end
      end
    endcase
  endtask

  // Frame bookkeeping at an edge

  task automatic accept_start(int index);
    if (!probing && !sync_maybe
        && (field(index, FIELD_CONFIG) != active_config || edge_count < active_from)) begin
      fail($sformatf("scenario: frame %0d needs configuration %0d, active is %0d", index,
                     field(index, FIELD_CONFIG), active_config));
    end
    phase = ACCUMULATE;
    frame = index;
    frame_beat = 0;
    found_beat = field(index, FIELD_FOUND);
    found_recorded = 1'b0;
    beat_pointer = field(index, FIELD_FIRST);
    start_edge = edge_count;
    peak_word = '0;
    peak_from = edge_count + SETTLE_START;
    tally_from = NEVER;
    if (!sync_maybe) begin
      dropped_expected = 1'b0;
      dropped_from = edge_count + SETTLE_START;
    end
  endtask

  task automatic take_sync();
    if (sync_maybe) begin
      accept_start(sync_frame);
    end else if (edge_count <= config_zero_until
                 || (edge_count >= config_valid_from && !config_valid_expected)) begin
      dropped_expected = 1'b1;
      dropped_from = edge_count + SETTLE_START;
      note("sfd_sync ignored, configuration not valid");
    end else if (edge_count < config_valid_from) begin
      fail("scenario: sfd_sync while the configuration may be returning");
    end else if (phase == SWEEP) begin
      dropped_expected = 1'b1;
      dropped_from = edge_count + SETTLE_START;
      note("sfd_sync ignored in sweep");
    end else begin
      if (phase == DONE) begin
        note($sformatf("start of frame %0d in done", sync_frame));
      end else if (phase != IDLE) begin
        note($sformatf("restart with frame %0d in %s", sync_frame, phase.name()));
      end else begin
        note($sformatf("start of frame %0d", sync_frame));
      end
      accept_start(sync_frame);
    end
  endtask

  task automatic end_accumulation();
    tally_word = tally_fields(frame);
    tally_from = edge_count + SETTLE_TAIL;
    if (found_recorded) begin
      phase = SWEEP;
      sweep_start_edge = edge_count;
      peak_from = NEVER;
      note($sformatf("frame %0d stops after %0d beats, sweep follows", frame, frame_beat));
    end else begin
      phase = DRAIN_WAIT;
      note($sformatf("frame %0d stops after %0d beats, waiting for sfd_found", frame, frame_beat));
    end
  endtask

  task automatic take_edge(bit valid_now);
    int slot;
    bit accepted;

    edge_count++;
    if (!rst_n) begin
      release_edges = 0;
    end else if (release_edges < 3) begin
      release_edges++;
    end
    accepted = rst_n && release_edges >= 3;

    // record the read sampled at this edge
    slot = int'(edge_count & 7);
    pipe_edge[slot] = edge_count;
    pipe_read[slot] = accepted && res_rd;
    pipe_address[slot] = res_addr;
    pipe_done[slot] = done_in_cycle;
    pipe_frame[slot] = result_frame;

    if (valid_now) begin
      beat_pointer = (beat_pointer + 1) % stream_length;
    end
    if (!accepted) begin
      return;
    end

    // take strobes, then the beat
    if (sfd_sync) begin
      take_sync();
      return;
    end
    if (sfd_found && (phase == ACCUMULATE || phase == DRAIN_WAIT)) begin
      found_recorded = 1'b1;
      if (phase == DRAIN_WAIT) begin
        phase = SWEEP;
        sweep_start_edge = edge_count;
        peak_from = NEVER;
        note("sfd_found after the last beat, sweep follows");
      end
    end else if (sfd_found) begin
      note($sformatf("sfd_found ignored in %s", phase.name()));
    end
    if (valid_now && phase == ACCUMULATE) begin
      if (frame_beat == 0) begin
        first_beat_edge = edge_count;
        first_beat_time = $realtime;
        group_beats = 0;
        group_time = $realtime;
      end else if ((edge_count - first_beat_edge) % 8 == 0) begin
        group_beats = frame_beat;
        group_time = $realtime;
      end
      frame_beat++;
      if (frame_beat == int'(field(frame, FIELD_STOP))) begin
        end_accumulation();
      end
    end
  endtask

  // Per-cycle sampling, checking and driving

  task automatic drive_inputs();
    bit valid_now;
    logic [31:0] draw;

    valid_now = pattern_valid(edge_count + 1);
    s_axis_tvalid = valid_now;
    if (valid_now) begin
      s_axis_tdata = stream[beat_pointer];
    end else begin
      s_axis_tdata = {next_random(), next_random()};
    end
    sfd_sync = sync_request;
    draw = next_random();
    sfd_offset = sync_request ? 10'(field(sync_frame, FIELD_OFFSET)) : draw[9:0];
    sfd_found = found_request
                || (phase == ACCUMULATE && valid_now && found_beat == frame_beat && !sync_request);
    sync_request = 1'b0;
    found_request = 1'b0;

    // drive reads
    draw = next_random();
    if (read_queue.size() > 0) begin
      res_rd = 1'b1;
      res_addr = 7'(read_queue.pop_front());
    end else if (reader == READ_RANDOM) begin
      res_rd = draw[0];
      res_addr = (draw[3:1] == 3'd0) ? 7'd127 : draw[10:4];
    end else if (reader == READ_STATUS) begin
      res_rd = 1'b1;
      res_addr = 7'd127;
    end else begin
      res_rd = 1'b0;
      res_addr = draw[10:4];
    end
  endtask

  always @(posedge clk) begin
    take_edge(s_axis_tvalid);
  end

  // The scenario runs on cycle_checked and sets its requests at once, so drive half a nanosecond later.
  always @(negedge clk) begin
    check_outputs();
    -> cycle_checked;
    #0.5;
    drive_inputs();
  end

  task automatic cycle();
    @(cycle_checked);
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      cycle();
    end
  endtask

  // Clock domain resets

  task automatic clk_reset_assert();
    #(period_ns / 5.0);
    rst_n = 1'b0;
    release_edges = 0;
    for (int slot = 0; slot < 8; slot++) begin
      pipe_read[slot] = 1'b0;
    end
    phase = IDLE;
    found_recorded = 1'b0;
    found_beat = -1;
    peak_word = '0;
    peak_from = edge_count;
    tally_word = '0;
    tally_from = edge_count;
    dropped_expected = 1'b0;
    dropped_from = edge_count;
    config_valid_from = NEVER;
    refused_from = NEVER;
    active_config = -1;
    active_from = NEVER;
    note("rst_n asserted");
  endtask

  task automatic clk_reset_release();
    rst_n = 1'b1;
    config_zero_until = edge_count + REFETCH_EARLIEST;
    config_valid_expected = ring_valid_flag;
    config_valid_from = ring_valid_flag ? edge_count + REFETCH_CYCLES : edge_count;
    refused_from = edge_count + SETTLE_FLAG;
    active_config = ring_valid_flag ? hold_config : -1;
    active_from = ring_valid_flag ? edge_count + REFETCH_CYCLES : NEVER;
    note("rst_n released");
  endtask

  // Ring domain: shadow chain and ring_out

  task automatic ring_load_taken();
    loads_taken++;
    case (load_expected)
      LOAD_ACCEPT: begin
        if (chain_config < 0 || chain_config != load_config_expected) begin
          fail("scenario: ring load expected to be accepted, but the chain holds no configuration");
        end
        hold_config = chain_config;
        ring_valid_flag = 1'b1;
        refused_expected = 1'b0;
        refused_from = edge_count + SETTLE_FLAG;
        active_config = chain_config;
        if (rst_n) begin
          active_from = edge_count + SETTLE_LOAD;
          if (!config_valid_expected) begin
            config_valid_expected = 1'b1;
            config_valid_from = edge_count + SETTLE_LOAD;
          end
        end else begin
          config_valid_expected = 1'b1;
        end
        note($sformatf("ring load of configuration %0d", chain_config));
      end
      LOAD_REFUSE: begin
        refused_expected = 1'b1;
        refused_from = edge_count + SETTLE_FLAG;
        note("ring load while a transfer is pending, refused");
      end
      default: begin
        refused_from = NEVER;
        active_from = NEVER;
        note($sformatf("ring load of configuration %0d, accepted or refused", chain_config));
      end
    endcase
  endtask

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow = '0;
      ring_edges = 0;
    end else begin
      if (ring_edges < 3) begin
        ring_edges = ring_edges + 1;
      end
      if (ring_edges >= 3) begin
        if (ring_load) begin
          ring_load_taken();
        end
        if (ring_shift) begin
          shadow = {ring_in, shadow[CHAIN_BITS-1:1]};
        end
      end
    end
  end

  // Ring resets are never asserted on a ring_clk edge, so this check cannot race the reset.
  always @(negedge ring_clk) begin
    if (ring_checking && ring_out !== shadow[0]) begin
      fail($sformatf("ring_out %b, expected %b", ring_out, shadow[0]));
    end
  end

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_valid_flag = 1'b0;
    chain_config = -1;
    refused_expected = 1'b0;
    refused_from = edge_count + SETTLE_FLAG;
  endtask

  task automatic ring_reset_pulse(int delay_ps);
    @(posedge ring_clk);
    #0.1;
    ring_load = 1'b0;
    ring_shift = 1'b0;
    #((delay_ps - 100) / 1000.0);
    ring_reset_assert();
    note($sformatf("ring_rst_n asserted %0d ps after the load edge", delay_ps));
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Ring command driver

  task automatic ring_pop();
    void'(ring_commands.pop_front());
    void'(ring_arguments.pop_front());
  endtask

  task automatic ring_edge_test(int zero_config);
    // shift and load on release edges 1 to 3
    #7;
    ring_reset_assert();
    note("ring_rst_n asserted for the release edge test");
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int step = 1; step <= 3; step++) begin
      ring_shift = 1'b1;
      ring_in = 1'b1;
      ring_load = 1'b1;
      if (step == 3) begin
        load_expected = LOAD_ACCEPT;
        load_config_expected = zero_config;
        chain_config = zero_config;
      end
      @(negedge ring_clk);
    end
    chain_config = -1;
    ring_shift = 1'b0;
    ring_load = 1'b0;
  endtask

  initial begin : ring_driver
    int argument;
    logic [31:0] draw;

    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_load = 1'b0;
    ring_bit = 0;
    forever begin
      @(negedge ring_clk);
      draw = next_random();
      ring_in = draw[0];
      ring_shift = 1'b0;
      ring_load = 1'b0;
      if (ring_commands.size() == 0) begin
        ring_busy = 1'b0;
      end else begin
        ring_busy = 1'b1;
        argument = ring_arguments[0];
        case (ring_command_t'(ring_commands[0]))
          RING_SHIFT: begin
            ring_shift = 1'b1;
            ring_in = chains[argument][ring_bit];
            ring_bit++;
            if (ring_bit == CHAIN_BITS) begin
              ring_bit = 0;
              chain_config = argument;
              ring_pop();
            end
          end
          RING_BITS: begin
            ring_shift = 1'b1;
            chain_config = -1;
            ring_bit++;
            if (ring_bit == argument) begin
              ring_bit = 0;
              ring_pop();
            end
          end
          RING_LOAD: begin
            ring_load = 1'b1;
            load_expected = load_outcome_t'(argument);
            load_config_expected = chain_config;
            ring_pop();
            if (ring_commands.size() > 0 && ring_command_t'(ring_commands[0]) == RING_RESET_AFTER) begin
              argument = ring_arguments[0];
              ring_pop();
              ring_reset_pulse(argument);
            end
          end
          RING_IDLE: begin
            ring_bit++;
            if (ring_bit >= argument) begin
              ring_bit = 0;
              ring_pop();
            end
          end
          RING_EDGE_TEST: begin
            ring_pop();
            ring_edge_test(argument);
          end
          default: begin
            fail("scenario: unknown ring command");
          end
        endcase
      end
    end
  end

  task automatic ring_push(ring_command_t command, int argument);
    ring_commands.push_back(int'(command));
    ring_arguments.push_back(argument);
    ring_busy = 1'b1;
  endtask

  task automatic wait_ring();
    int cycles;

    cycles = 0;
    while (ring_busy || ring_commands.size() > 0) begin
      cycle();
      cycles++;
      if (cycles > 20000) begin
        fail("ring commands did not finish");
      end
    end
  endtask

  // Scenario steps

  task automatic load_config(int index);
    ring_push(RING_SHIFT, index);
    ring_push(RING_LOAD, int'(LOAD_ACCEPT));
    wait_ring();
    run_cycles(SETTLE_LOAD);
  endtask

  task automatic start(int index);
    sync_request = 1'b1;
    sync_frame = index;
    cycle();
  endtask

  task automatic status_around_start();
    for (int count = 0; count < 5; count++) begin
      read_queue.push_back(127);
    end
    run_cycles(3);
  endtask

  task automatic start_in_group(int index);
    while ((edge_count + 1) % 8 != 7) begin
      cycle();
    end
    start(index);
  endtask

  task automatic found_now();
    found_request = 1'b1;
    cycle();
  endtask

  task automatic run_to_beat(int beat);
    int cycles;

    cycles = 0;
    while (phase == ACCUMULATE && frame_beat < beat) begin
      cycle();
      cycles++;
      if (cycles > 100000) begin
        fail("beats did not arrive");
      end
    end
  endtask

  task automatic run_to_stop();
    run_to_beat(MAX_BEATS * 4);
    if (phase == ACCUMULATE) begin
      fail("frame did not stop");
    end
  endtask

  task automatic wait_done();
    while (phase == SWEEP) begin
      cycle();
    end
    if (phase != DONE) begin
      fail($sformatf("scenario: waiting for res_done in state %s", phase.name()));
    end
  endtask

  task automatic read_all();
    int answered;

    if (phase != DONE) begin
      fail("scenario: reading results outside done");
    end
    answered = valid_answers;
    for (int address = 0; address < 128; address++) begin
      read_queue.push_back(address);
    end
    while (read_queue.size() > 0) begin
      cycle();
    end
    run_cycles(5);
    if (valid_answers - answered < 127) begin
      fail("not every result word was answered");
    end
    note($sformatf("read every result word and the status word of frame %0d", result_frame));
  endtask

  task automatic read_status(output logic [255:0] word);
    longint asked;

    asked = edge_count + 1;
    read_queue.push_back(127);
    while (read_queue.size() > 0 || last_status_edge < asked + 4) begin
      cycle();
    end
    word = last_status;
  endtask

  task automatic finish_frame();
    run_to_stop();
    if (phase == DRAIN_WAIT) begin
      run_cycles(40);
      found_now();
    end
    wait_done();
    read_all();
  endtask

  // The loop output after symbol 1 tells which configuration a probe frame took.

  task automatic probe(int probe_base, int old_config, int new_config, bit new_required, output int outcome);
    logic [255:0] word;
    logic [23:0] frequency;
    int old_record;
    int new_record;

    old_record = probe_base + old_config;
    new_record = probe_base + new_config;
    probing = 1'b1;
    start(old_record);
    probing = 1'b0;
    run_to_beat(int'(field(old_record, FIELD_PROBE_BEATS)) + 60);
    read_status(word);
    frequency = word[151:128];
    if (frequency == field(new_record, FIELD_PROBE_FREQUENCY)) begin
      outcome = new_config;
    end else if (frequency == field(old_record, FIELD_PROBE_FREQUENCY) && !new_required) begin
      outcome = old_config;
    end else begin
      fail($sformatf("probe frequency %0d matches neither configuration %0d (%0d) nor %0d (%0d)%s",
                     $signed(frequency), new_config, $signed(24'(field(new_record, FIELD_PROBE_FREQUENCY))),
                     old_config, $signed(24'(field(old_record, FIELD_PROBE_FREQUENCY))),
                     new_required ? ", the new one is required" : ""));
    end
    frame = probe_base + outcome;
    active_config = outcome;
    active_from = edge_count;
    note($sformatf("probe frame runs with configuration %0d", outcome));
  endtask

  // Runs

  task automatic reset_all();
    // Pulse both resets so that their falling edges reach every flip-flop from any start state.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    sfd_sync = 1'b0;
    sfd_found = 1'b0;
    sfd_offset = '0;
    res_rd = 1'b0;
    res_addr = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    chain_config = -1;
    hold_config = -1;
    ring_valid_flag = 1'b0;
    refused_expected = 1'b0;
    refused_from = 0;
    config_valid_expected = 1'b0;
    config_valid_from = 0;
    config_zero_until = -1;
    dropped_expected = 1'b0;
    dropped_from = 0;
    peak_word = '0;
    peak_from = 0;
    tally_word = '0;
    tally_from = 0;
    active_config = -1;
    active_from = NEVER;

    // judge outputs only once both resets have acted
    repeat (4) @(negedge clk);
    checking = 1'b1;
    ring_checking = 1'b1;
    run_cycles(4);
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join_none
    run_cycles(8);
    clk_reset_release();
    run_cycles(20);
    note("both resets released");
  endtask

  task automatic run_workload();
    real msps;

    pattern = PATTERN_SEVEN;
    reader = READ_OFF;
    load_config(0);
    start_in_group(0);
    run_to_stop();
    msps = 8.0 * group_beats / ((group_time - first_beat_time) / 1000.0);
    run_cycles(SETTLE_TAIL + 8);
    found_now();
    wait_done();
    read_all();
    if (done_edge - sweep_start_edge > SWEEP_LIMIT) begin
      fail($sformatf("sweep took %0d cycles, more than %0d", done_edge - sweep_start_edge, SWEEP_LIMIT));
    end
    if (msps < 998.4) begin
      fail($sformatf("fold rate %0.3f MS/s below 998.4", msps));
    end
    $display("FIGURE sweep_cycles %0d", done_edge - sweep_start_edge);
    $display("FIGURE fold_msps %0.3f", msps);
  endtask

  task automatic run_full_rate();
    pattern = PATTERN_FULL;
    reader = READ_RANDOM;

    // sfd_found on the edge that ends symbol 9 of a 512-symbol frame
    load_config(0);
    start(0);
    finish_frame();

    // sfd_found one edge after symbol 4, length field above 512
    load_config(1);
    start(1);
    finish_frame();

    // length field below 16
    load_config(2);
    start(2);
    finish_frame();
  endtask

  task automatic run_offsets();
    pattern = PATTERN_RANDOM;
    reader = READ_RANDOM;
    load_config(0);
    for (int index = 0; index < 3; index++) begin
      start(index);
      finish_frame();
    end
    load_config(1);
    for (int index = 3; index < 5; index++) begin
      start(index);
      finish_frame();
    end
  endtask

  task automatic run_saturation();
    pattern = PATTERN_FULL;
    reader = READ_RANDOM;
    for (int index = 0; index < 3; index++) begin
      load_config(index);
      start(index);
      finish_frame();
    end
  endtask

  task automatic run_freq_loop();
    pattern = PATTERN_FULL;
    reader = READ_RANDOM;
    load_config(0);
    start(0);
    finish_frame();

    // a second frame after the stream has run on in done
    run_cycles(600);
    status_around_start();
    start(1);
    finish_frame();

    // restart four beats after symbol 1, while its loop update is in flight
    run_cycles(300);
    start(2);
    run_to_beat(completing_beat(int'(field(2, FIELD_OFFSET)), 1) + 4);
    start(3);
    finish_frame();
  endtask

  task automatic run_strobes();
    pattern = PATTERN_SEVEN;
    reader = READ_RANDOM;

    // sfd_sync before any load, sfd_found in idle
    status_around_start();
    start(0);
    run_cycles(20);
    found_now();
    load_config(0);
    found_now();
    run_cycles(20);

    // start, restart in accumulate
    status_around_start();
    start(0);
    run_to_beat(300);
    status_around_start();
    start(1);

    // restart in drain together with sfd_found, which the restart clears
    run_to_stop();
    found_request = 1'b1;
    start(2);

    // restart in wait
    run_to_stop();
    run_cycles(SETTLE_TAIL + 40);
    status_around_start();
    start(3);

    // sfd_found in symbol 5, then sfd_sync and sfd_found in sweep
    run_to_stop();
    if (phase != SWEEP) begin
      fail("frame 3 should stop at sfd_found");
    end
    run_cycles(200);
    status_around_start();
    start(4);
    run_cycles(100);
    found_now();
    wait_done();
    read_all();

    // sfd_found in done, then a start in done with reads in flight
    found_now();
    run_cycles(40);
    for (int address = 120; address < 128; address++) begin
      read_queue.push_back(address);
    end
    run_cycles(3);
    start(4);

    // sfd_found in drain
    run_to_stop();
    found_now();
    wait_done();
    read_all();
  endtask

  task automatic run_ring();
    logic [255:0] word;
    int outcome;
    int previous;
    int loads_before;
    int delays [12] = '{500, 4000, 8000, 12000, 16000, 19000, 25000, 30000, 50000, 90000, 130000, 170000};

    pattern = PATTERN_SEVEN;
    reader = READ_RANDOM;

    // sfd_sync before any load, load in idle
    start(0);
    run_cycles(20);
    load_config(0);

    // load every 24 edges, again 4 edges later (refused) and 8 edges later (accepted)
    // A transfer that ends late shows only at some clk phases. Each try moves the clk phase by
    // 0.51 ns, so the 16 tries cover a whole clk period.
    loads_before = loads_taken;
    for (int step = 0; step < 16; step++) begin
      ring_push(RING_LOAD, int'(LOAD_ACCEPT));
      ring_push(RING_IDLE, 3);
      ring_push(RING_LOAD, int'(LOAD_REFUSE));
      ring_push(RING_IDLE, 3);
      ring_push(RING_LOAD, int'(LOAD_ACCEPT));
      ring_push(RING_IDLE, 15);
    end

    // read the load-refused flag after each third load
    for (int step = 1; step <= 16; step++) begin
      while (loads_taken < loads_before + 3 * step) begin
        cycle();
      end
      run_cycles(SETTLE_FLAG);
      read_status(word);
      if (word[162] !== 1'b0) begin
        fail("load 8 ring_clk edges after an accepted load was refused");
      end
    end
    wait_ring();
    note("loads 8 ring_clk edges after an accepted load taken at 16 clock phases");

    // load in accumulate, then a second load while the first is pending
    ring_push(RING_SHIFT, 1);
    wait_ring();
    start(0);
    run_to_beat(20);
    ring_push(RING_LOAD, int'(LOAD_ACCEPT));
    ring_push(RING_BITS, 3);
    ring_push(RING_LOAD, int'(LOAD_REFUSE));
    ring_push(RING_SHIFT, 2);
    wait_ring();
    if (phase != ACCUMULATE) begin
      fail("scenario: frame 0 ended before the loads");
    end

    // load in drain, then in wait
    run_to_stop();
    ring_push(RING_LOAD, int'(LOAD_ACCEPT));
    ring_push(RING_SHIFT, 3);
    ring_push(RING_LOAD, int'(LOAD_ACCEPT));
    wait_ring();
    run_cycles(SETTLE_LOAD);
    start(1);

    // load in sweep, then in done
    ring_push(RING_SHIFT, 4);
    run_to_stop();
    run_cycles(40);
    found_now();
    wait_ring();
    ring_push(RING_LOAD, int'(LOAD_ACCEPT));
    ring_push(RING_SHIFT, 5);
    wait_ring();
    if (phase != SWEEP) begin
      fail("scenario: sweep ended before the load");
    end
    wait_done();
    read_all();
    ring_push(RING_LOAD, int'(LOAD_ACCEPT));
    wait_ring();
    run_cycles(SETTLE_LOAD);
    start(2);
    finish_frame();

    // ring_rst_n at each phase of a transfer
    for (int step = 0; step < 12; step++) begin
      previous = active_config;
      ring_push(RING_SHIFT, 6 + step);
      ring_push(RING_LOAD, int'(LOAD_ACCEPT));
      ring_push(RING_RESET_AFTER, delays[step]);
      ring_push(RING_IDLE, 4);
      wait_ring();
      run_cycles(SETTLE_LOAD);
      probe(3, previous, 6 + step, delays[step] >= 40000, outcome);
    end

    // shift and load on the edges around the end of ring_rst_n
    previous = active_config;
    ring_push(RING_EDGE_TEST, 18);
    ring_push(RING_IDLE, 4);
    wait_ring();
    run_cycles(SETTLE_LOAD);
    probe(3, previous, 18, 1'b1, outcome);

    // final frame after every reset
    load_config(19);
    start(23);
    finish_frame();
  endtask

  task automatic run_clk_reset();
    logic [255:0] word;
    int outcome;
    longint first_sync;
    longint valid_seen;

    pattern = PATTERN_SEVEN;
    reader = READ_RANDOM;
    load_config(0);

    // rst_n alone in mid-frame, with the ring shifting
    ring_push(RING_SHIFT, 1);
    start(0);
    run_to_beat(600);
    clk_reset_assert();
    run_cycles(6);
    clk_reset_release();

    // reads on edges 1, 2 and 3 after the release, sfd_sync from edge 2 until the configuration returns
    reader = READ_STATUS;
    sync_maybe = 1'b1;
    dropped_from = NEVER;
    first_sync = edge_count + 3;
    valid_seen = NEVER;
    while (edge_count < valid_seen + 12) begin
      sync_request = 1'b1;
      sync_frame = 1;
      cycle();
      if (last_status_edge == edge_count && edge_count >= first_sync + SETTLE_START) begin
        if (!last_status[160] && !last_status[161]) begin
          fail("sfd_sync before the configuration returned did not set the dropped flag");
        end
        if (last_status[160] && valid_seen == NEVER) begin
          valid_seen = edge_count;
          note("configuration valid again");
        end
        if (!last_status[160] && valid_seen != NEVER) begin
          fail("configuration valid fell again");
        end
        if (valid_seen != NEVER && edge_count >= valid_seen + SETTLE_START && last_status[161]) begin
          fail("accepted sfd_sync did not clear the dropped flag");
        end
      end
      if (edge_count > first_sync + 2000) begin
        fail("configuration did not return after rst_n");
      end
    end
    sync_maybe = 1'b0;
    active_config = 0;
    active_from = edge_count;
    config_valid_from = edge_count;
    config_zero_until = -1;
    sync_request = 1'b1;
    sync_frame = 1;
    cycle();
    reader = READ_RANDOM;
    finish_frame();

    // rst_n in done, sfd_sync on the edge at which the reset ends
    clk_reset_assert();
    run_cycles(5);
    clk_reset_release();
    cycle();
    sync_request = 1'b1;
    sync_frame = 1;
    cycle();
    run_cycles(REFETCH_CYCLES + 20);
    read_status(word);

    // rst_n in idle, sfd_sync on the first edge after the reset
    clk_reset_assert();
    run_cycles(5);
    clk_reset_release();
    run_cycles(2);
    sync_request = 1'b1;
    sync_frame = 1;
    cycle();
    run_cycles(REFETCH_CYCLES + 20);
    read_status(word);

    // a load and a refused load while rst_n is held
    ring_push(RING_SHIFT, 1);
    wait_ring();
    clk_reset_assert();
    ring_push(RING_LOAD, int'(LOAD_ACCEPT));
    ring_push(RING_BITS, 2);
    ring_push(RING_LOAD, int'(LOAD_REFUSE));
    ring_push(RING_IDLE, 6);
    wait_ring();
    clk_reset_release();
    run_cycles(REFETCH_CYCLES + 20);
    probe(2, 1, 1, 1'b1, outcome);

    // the reload clears the flag
    load_config(2);
    probe(2, 1, 2, 1'b1, outcome);

    // loads racing the refetch after a short rst_n
    for (int step = 0; step < 2; step++) begin
      ring_push(RING_SHIFT, 3 + step);
      wait_ring();
      clk_reset_assert();
      run_cycles(4);
      clk_reset_release();
      ring_push(RING_IDLE, 1 + 2 * step);
      ring_push(RING_LOAD, int'(LOAD_EITHER));
      wait_ring();
      run_cycles(REFETCH_CYCLES + 20);
      probe(2, active_config, 3 + step, 1'b0, outcome);
      read_status(word);
      if (word[162] != (outcome != 3 + step)) begin
        fail($sformatf("load-refused flag %0b does not match configuration %0d", word[162], outcome));
      end
      refused_expected = word[162];
      refused_from = edge_count;
      if (outcome == 3 + step) begin
        hold_config = outcome;
      end
      if (word[162]) begin
        note($sformatf("load %0d after rst_n was refused", step));
      end else begin
        note($sformatf("load %0d after rst_n was accepted", step));
      end
    end
  endtask

  // Main

  initial begin
    random_state = 32'h1234_5678;
    edge_count = 0;
    release_edges = 0;
    checking = 1'b0;
    ring_checking = 1'b0;
    ring_busy = 1'b0;
    phase = IDLE;
    pattern = PATTERN_SEVEN;
    reader = READ_OFF;
    frame = 0;
    frame_beat = 0;
    found_beat = -1;
    beat_pointer = 0;
    found_recorded = 1'b0;
    result_frame = 0;
    probing = 1'b0;
    sync_maybe = 1'b0;
    sync_request = 1'b0;
    sync_frame = 0;
    found_request = 1'b0;
    done_in_cycle = 1'b0;
    done_previous = 1'b0;
    last_status = '0;
    last_status_edge = -1;
    valid_answers = 0;
    start_edge = 0;
    sweep_start_edge = 0;
    done_edge = 0;
    group_beats = 0;
    group_time = 0.0;
    first_beat_time = 0.0;
    first_beat_edge = 0;
    load_expected = LOAD_ACCEPT;
    load_config_expected = -1;
    loads_taken = 0;
    shadow = '0;
    ring_edges = 0;
    for (int slot = 0; slot < 8; slot++) begin
      pipe_read[slot] = 1'b0;
      pipe_edge[slot] = -1;
      pipe_address[slot] = '0;
      pipe_done[slot] = 1'b0;
      pipe_frame[slot] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_cases();
    note($sformatf("clk period %0.3f ns, ring_clk period 40 ns", period_ns));
    reset_all();

    case (test_name)
      "workload": run_workload();
      "full_rate": run_full_rate();
      "offsets": run_offsets();
      "saturation": run_saturation();
      "freq_loop": run_freq_loop();
      "strobes": run_strobes();
      "ring": run_ring();
      "clk_reset": run_clk_reset();
      default: fail({"unknown test ", test_name});
    endcase

    run_cycles(20);
    note($sformatf("%0d result words checked", valid_answers));
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    fail("watchdog: run exceeded 2 ms of simulated time");
  end

endmodule
