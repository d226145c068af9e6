diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,66 +1,81 @@
 Nakara-CIR testbench
 ====================
 
-The testbench ``nakara_cir_tb`` instantiates ``nakara_cir`` once, as ``dut``, at its default ``LAG_ROWS``. It drives the sample stream, the delimiter strobes, the result port and the register ring, and it checks every cycle of ``res_data``, ``res_valid``, ``res_done`` and ``ring_out``. Expected results come from the reference model in ``model/nakara_model.py`` through the case files in ``tests/cases``. The model works on valid beats, so the testbench owns all cycle timing: when a frame starts, which beat carries ``sfd_found``, when the sweep may end and when a read must answer.
+The testbench ``nakara_cir_tb`` instantiates ``nakara_cir`` once, as ``dut``, at its default ``LAG_ROWS``. It drives the sample stream, the delimiter strobes, the result port and the register ring, and it checks every cycle of ``res_data``, ``res_valid``, ``res_done`` and ``ring_out``. Expected results come from the reference model in ``model/nakara_model.py`` through the case files that ``tests/gen_cases.py`` writes. The model works on valid beats, so the testbench owns all cycle timing: when a frame starts, which beat carries ``sfd_found``, when the sweep may end and when a read must answer.
 
 Running the testbench
 ---------------------
 
-You run every command from the repository root. The case files are generated and committed. After a change to the model or to ``tests/gen_cases.py``, write them again::
+You run every command from the repository root. Release 1.2 is built as a patched copy under ``build/eco/src``, and ``make eco-copy`` writes the copy's case files into ``build/eco/src/tests/cases`` with the patched model. The testbench reads its cases from there, and ``+cases=DIR`` points it at another folder, such as ``+cases=tests/cases`` for a copy laid out as the repository. After a change to a patch, write the copy and its cases again::
 
-    python3 tests/gen_cases.py
+    make eco-copy
 
 Build the testbench with Verilator and run one test at a time::
 
+    cd build/eco/src
     verilator --binary --timing -Wno-fatal -DFUNCTIONAL -Irtl rtl/cir_pkg.sv rtl/*.sv tb/nakara_cir_tb.sv \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
       --top-module nakara_cir_tb -Mdir build/bench/obj -o nakara_cir_tb
-    build/bench/obj/nakara_cir_tb +test=workload +period_ns=7.011
+    build/bench/obj/nakara_cir_tb +test=workload +cases=tests/cases +period_ns=7.011
 
-``+period_ns`` sets the ``clk`` period (7.011 ns when it is absent), and ``ring_clk`` always runs at 40 ns. Each run prints its progress and ends with ``BENCH PASS``. The first mismatch prints ``BENCH FAIL`` with the edge number and the expected and seen values, raises ``$error`` and stops the run. A run that is still going after 2 ms of simulated time fails on the watchdog. The eight runs take about 2.5 s together on the RTL.
+``+period_ns`` sets the ``clk`` period (7.011 ns when it is absent), and ``ring_clk`` always runs at 40 ns. Each run prints its progress and ends with ``BENCH PASS``. The first mismatch prints ``BENCH FAIL`` with the edge number and the expected and seen values, raises ``$error`` and stops the run. A run that is still going after 2 ms of simulated time fails on the watchdog. The twelve runs take about 5 s together on the RTL. ``flag_long`` folds two 512-symbol frames and simulates 1.05 ms (150,000 ``clk`` cycles), half of its watchdog, in about 1.5 s.
 
 Runs
 ----
 
-==============  ================================================================================================
-Run             What it covers
-==============  ================================================================================================
-``workload``    Valid beats 7 cycles in 8 for a whole 16-symbol frame, ``sfd_found`` in wait, every result word
-                and the status word read back. Prints ``FIGURE sweep_cycles`` and ``FIGURE fold_msps``.
-``full_rate``   Valid beats in every cycle. ``sfd_found`` on the edge that completes symbol 9 of a 512-symbol
-                frame and one edge after the end of symbol 4, so that the sweep follows the fold at once.
-                Length fields of 1023 and 3, which clamp to 512 and 16.
-``offsets``     Offsets 1019, 1016, 1015, 517 and 1023 with random gaps in the stream. A code with one nonzero
-                element makes every folded tap visible in the results.
-``saturation``  Results saturated at both limits with the peak at full scale (65,536 at lag 3, a tie over many
-                lags), rounding at a result shift of 7, and a tie of equal magnitudes at lags 17 and 900.
-``freq_loop``   A carrier offset of 300 NCO steps that the loop pulls in, a second frame after the stream has
-                run on in done, and a restart four beats after symbol 1 while its loop update is in flight.
-``strobes``     Each delimiter strobe in each state: ``sfd_sync`` before any load, in accumulate, drain, wait,
-                sweep (dropped flag) and done, ``sfd_found`` in idle, accumulate, drain, sweep and done, and
-                ``sfd_sync`` with ``sfd_found`` on one edge. Reads are in flight across the start in done.
-``ring``        Ring loads in idle, accumulate, drain, wait, sweep and done, a second load while the first is
-                pending (load-refused flag), and 16 loads followed by a refused load 4 edges and an accepted
-                load 8 edges later, at ``clk`` phases 0.51 ns apart. ``ring_rst_n`` at twelve points of a
-                transfer from 0.5 ns to 170 ns after the load, shift and load on the edges around the end of
-                ``ring_rst_n``, and a final frame.
-``clk_reset``   ``rst_n`` alone in mid-frame, reads on the edges around its end, ``sfd_sync`` in every cycle
-                until the configuration returns, then a frame without a new load. ``rst_n`` in done and in idle
-                with ``sfd_sync`` on the second and third edge after it, a load refused while ``rst_n`` is held,
-                and loads that race the configuration refetch.
-==============  ================================================================================================
+===================  ==========================================================================================
+Run                  What it covers
+===================  ==========================================================================================
+``workload``         Valid beats 7 cycles in 8 for a whole 16-symbol frame, ``sfd_found`` in wait, every result word
+                     and the status word read back. Prints ``FIGURE sweep_cycles`` and ``FIGURE fold_msps``.
+``full_rate``        Valid beats in every cycle. ``sfd_found`` on the edge that completes symbol 9 of a 512-symbol
+                     frame and one edge after the end of symbol 4, so that the sweep follows the fold at once.
+                     Length fields of 1023 and 3, which clamp to 512 and 16.
+``offsets``          Offsets 1019, 1016, 1015, 517 and 1023 with random gaps in the stream. A code with one nonzero
+                     element makes every folded tap visible in the results.
+``saturation``       Results saturated at both limits with the peak at full scale (65,536 at lag 3, a tie over many
+                     lags), rounding at a result shift of 7, and a tie of equal magnitudes at lags 17 and 900.
+``freq_loop``        A carrier offset of 300 NCO steps that the loop pulls in, a second frame after the stream has
+                     run on in done, and a restart four beats after symbol 1 while its loop update is in flight.
+``strobes``          Each delimiter strobe in each state: ``sfd_sync`` before any load, in accumulate, drain, wait,
+                     sweep (dropped flag) and done, ``sfd_found`` in idle, accumulate, drain, sweep and done, and
+                     ``sfd_sync`` with ``sfd_found`` on one edge. Reads are in flight across the start in done.
+``ring``             Ring loads in idle, accumulate, drain, wait, sweep and done, a second load while the first is
+                     pending (load-refused flag), and 16 loads followed by a refused load 4 edges and an accepted
+                     load 8 edges later, at ``clk`` phases 0.51 ns apart. ``ring_rst_n`` at twelve points of a
+                     transfer from 0.5 ns to 170 ns after the load, shift and load on the edges around the end of
+                     ``ring_rst_n``, and a final frame.
+``clk_reset``        ``rst_n`` alone in mid-frame, reads on the edges around its end, ``sfd_sync`` in every cycle
+                     until the configuration returns, then a frame without a new load. ``rst_n`` in done and in idle
+                     with ``sfd_sync`` on the second and third edge after it, a load refused while ``rst_n`` is held,
+                     and loads that race the configuration refetch.
+``flag_clamp``       At a result shift of 0 only R\ :sub:`Q` of the lags 8q + 7 clamps, by less than twice full
+                     scale, and the same frame at shift 1 clamps nothing. A third frame clamps only R\ :sub:`I` of
+                     lag 80, below -32,768, so that no later write of its sweep clamps. ``sfd_sync`` is ignored twice
+                     in the first sweep, once in the second and on the edge at which the third sweep ends.
+``flag_full_scale``  Largest results exactly 32,767 and -32,768 at a result shift of 2 without a clamp (40 symbols,
+                     every code element +1), the same frame clamped at shift 1, then exactly full scale again.
+``flag_resets``      ``rst_n`` alone in the sweep after clamped writes and in done, ``ring_rst_n`` alone in the sweep
+                     and in done, each followed by a status read on the first edge after the reset, then a frame
+                     without a clamp.
+``flag_long``        512 symbols with every code element +1, in which the generator picks each sample of lane 2
+                     and lane 5 for the NCO angle that rotates it, with the loop turning freely (kp 0, ki 15). I of
+                     lane 2 and Q of lane 5 then gain about 35 a symbol, and their lag sums pass -2\ :sup:`21` and
+                     2\ :sup:`21`. At a result shift of 6 only bit 21 shows these clamps, and the same frame at
+                     shift 7 clamps nothing.
+===================  ==========================================================================================
 
-Every run except ``workload`` also issues a random read in about half of all cycles, one in eight of them at address 127, so reads are checked in every state.
+Every run except ``workload`` and the four ``flag_`` runs also issues a random read in about half of all cycles, one in eight of them at address 127, so reads are checked in every state. The ``flag_`` runs read the status word in every cycle that has no result read, in every state.
 
 Checks
 ------
 
 A read sampled at edge *n* must answer between edges *n* + 4 and *n* + 5. A result word answers with ``res_valid`` only when ``res_done`` was high before edge *n*, and must then equal the model's word. The status word always answers. In every other cycle ``res_valid`` and ``res_data`` must be 0, and they must also be 0 from the assertion of ``rst_n`` until the third edge after its release. Reads sampled before that edge are not taken.
 
-``res_done`` must be low from the edge of an accepted start until the sweep can begin, and high from its rise until the next accepted start. The workload run fails when the sweep takes more than 14,262 cycles or the fold rate falls below 998.4 MS/s. Bit 163 of the status word must equal ``res_done`` in the cycle before the answer.
+``res_done`` must be low from the edge of an accepted start until the sweep can begin, and high from its rise until the next accepted start. The workload run fails when the sweep takes more than 14,262 cycles or the fold rate falls below 998.4 MS/s. Bit 163 of the status word must equal ``res_done`` in the cycle before the answer. Bit 164, results saturated, must be 1 exactly when ``res_done`` was high in that cycle and the model flags the frame whose results are done. It is therefore compared on every edge: 0 in the sweep, 1 from the rise of ``res_done`` for a frame that clamped, and 0 from the first cycle after an accepted start or ``rst_n``. ``ring_rst_n`` leaves it as it was.
 
 A status read returns the fields held just before its answer edge. An accepted start clears the peak fields, symbols folded, the loop frequency and the dropped flag on its own edge, and an ignored ``sfd_sync`` sets the dropped flag on its own edge, so the next answer must already show the change. For the other fields the specification gives no edge. The testbench compares each of them from the answer cycle given below, counted from the event, and masks it before.
 
@@ -83,13 +98,17 @@
 Case files
 ----------
 
-``tests/gen_cases.py`` writes four files for each run, named after it: ``_frames.hex`` (a header and one record of sixteen 32-bit words for each frame), ``_stream.hex`` (one 64-bit ``s_axis_tdata`` word for each valid beat), ``_configs.hex`` (275-bit ring chains) and ``_results.hex`` (127 result words for each frame that is swept). Each file ends with the word ``4E414B41``, which the testbench checks, so that a missing or short file fails the run. A frame record holds the beat at which its stream segment starts, the raw ``sfd_offset``, the beat of ``sfd_found``, the configuration, the number of beats up to the stop, and the expected status fields. The testbench points the stream at the record's first beat on the edge after an accepted start, so a frame sees the same beats whatever the cycle timing.
+``tests/gen_cases.py`` writes four files for each run, named after it: ``_frames.hex`` (a header and one record of sixteen 32-bit words for each frame), ``_stream.hex`` (one 64-bit ``s_axis_tdata`` word for each valid beat), ``_configs.hex`` (275-bit ring chains) and ``_results.hex`` (127 result words for each frame that is swept). Each file ends with the word ``4E414B41``, which the testbench checks, so that a missing or short file fails the run. A frame record holds the beat at which its stream segment starts, the raw ``sfd_offset``, the beat of ``sfd_found``, the configuration, the number of beats up to the stop, and the expected status fields, with the results-saturated flag in its last word. The testbench points the stream at the record's first beat on the edge after an accepted start, so a frame sees the same beats whatever the cycle timing.
+
+For every swept frame the generator recomputes the results before ``sat16`` and stops when the model's flag disagrees with them. It also stops when a ``flag_`` frame loses what it is there for: a clamp in its one lane and part only, or at its one lag, and by less than twice full scale, no clamp where none is wanted, and the exact 32,767 and -32,768 of ``flag_full_scale``. In ``flag_long`` bits 22 and 21 must differ in exactly the I sums of lane 2, all negative, and the Q sums of lane 5, all positive, and at shift 6 these must be the only clamps.
 
 What is not checked
 -------------------
 
 The exact cycle at which a field of the table above changes is not checked. ``scan_out`` is not checked, because scan insertion connects it. A single instance is simulated, so the phase agreement of two instances over successive frames is checked only as agreement of each frame with a fresh model frame.
 
+The results-saturated flag is cleared at an accepted start and masked by ``res_done`` until the sweep that follows has ended, so its value after ``rst_n`` never reaches the ports, and a flag that resets to 1 cannot be told apart. The write-out rows of the last pass that write nothing hold lag word 0 again, so a flag that also took those rows shows no difference either. ``tests/flag_mutants.sh`` lists both as not catchable.
+
 Clock gate enables are checked only through the data. A gate that stays closed when its registers must load makes a result, a status field or ``ring_out`` go wrong. A gate that opens in more cycles than needed loads values that nothing reads, so the ports show no difference. Only the gate cells inside ``dut`` would show it, and sign-off does not allow a bench to look inside ``dut``. The mutant check therefore leaves these four enables as survivors:
 
 - ``read_pending`` stuck at 1, which opens the read-data gates in every cycle.
diff -ruN a/tb/nakara_cir_tb.sv b/tb/nakara_cir_tb.sv
--- a/tb/nakara_cir_tb.sv
+++ b/tb/nakara_cir_tb.sv
@@ -8,7 +8,7 @@
   localparam int HEADER_WORDS = 8;
   localparam int RECORD_WORDS = 16;
   localparam int MAX_FRAMES = 32;
-  localparam int MAX_BEATS = 16384;
+  localparam int MAX_BEATS = 65536;
   localparam int MAX_CONFIGS = 32;
   localparam int MAX_RESULTS = 2048;
   localparam logic [31:0] MAGIC = 32'h4E414B41;
@@ -30,6 +30,7 @@
   localparam int FIELD_RESULTS = 11;
   localparam int FIELD_PROBE_BEATS = 12;
   localparam int FIELD_PROBE_FREQUENCY = 13;
+  localparam int FIELD_SATURATED = 15;
 
   // Status fields whose update time inside the design is not fixed are compared only after these
   // many cycles, counted from the event to the cycle that shows the answer. A start or an ignored
@@ -43,6 +44,11 @@
   localparam int SWEEP_LIMIT = 14262;
   localparam int SWEEP_TIMEOUT = 20000;
 
+  // Sweep from sfd_found in wait to the edge that raises res_done, 126 ceil(127 / G) + 148 at G = 2,
+  // and a point in the sweep after the write-out of its first passes
+  localparam int SWEEP_CYCLES = 126 * 64 + 148;
+  localparam int SWEEP_CLAMPED = 2000;
+
   // status word fields
   localparam logic [255:0] PEAK_FIELDS = (256'h3FF) | (256'h1FFFF << 32) | (256'hFFFF_FFFF << 64);
   localparam logic [255:0] TALLY_FIELDS = (256'h3FF << 96) | (256'hFF_FFFF << 128);
@@ -133,6 +139,7 @@
 
   // Case data
   string test_name;
+  string cases_folder;
   logic [31:0] frame_words [0:HEADER_WORDS + MAX_FRAMES * RECORD_WORDS];
   logic [63:0] stream [0:MAX_BEATS];
   logic [279:0] chains [0:MAX_CONFIGS];
@@ -249,7 +256,7 @@
   task automatic load_cases();
     string base;
 
-    base = {"tests/cases/", test_name};
+    base = {cases_folder, "/", test_name};
     for (int index = 0; index <= HEADER_WORDS + MAX_FRAMES * RECORD_WORDS; index++) begin
       frame_words[index] = '0;
     end
@@ -352,10 +359,10 @@
   endfunction
 
   function automatic string status_text(logic [255:0] word);
-    return $sformatf("peak lag %0d magnitude %0d I %0d Q %0d, symbols %0d, frequency %0d, valid %0d dropped %0d refused %0d done %0d, other bits %0h",
+    return $sformatf("peak lag %0d magnitude %0d I %0d Q %0d, symbols %0d, frequency %0d, valid %0d dropped %0d refused %0d done %0d saturated %0d, other bits %0h",
                      word[9:0], word[48:32], $signed(word[79:64]), $signed(word[95:80]), word[105:96],
-                     $signed(word[151:128]), word[160], word[161], word[162], word[163],
-                     word & ~(PEAK_FIELDS | TALLY_FIELDS | (256'hF << 160)));
+                     $signed(word[151:128]), word[160], word[161], word[162], word[163], word[164],
+                     word & ~(PEAK_FIELDS | TALLY_FIELDS | (256'h1F << 160)));
   endfunction
 
   task automatic check_status(logic [255:0] seen);
@@ -396,6 +403,7 @@
       mask[162] = 1'b0;
     end
     expected[163] = done_previous;
+    expected[164] = done_previous && field(result_frame, FIELD_SATURATED) != 0;
 
     if ((seen & mask) !== (expected & mask)) begin
       note({"status expected ", status_text(expected & mask)});
@@ -1480,6 +1488,221 @@
     end
   endtask
 
+  // Results-saturated flag
+
+  task automatic expect_flag(bit saturated, string when);
+    logic [255:0] word;
+
+    read_status(word);
+    if (word[164] !== saturated) begin
+      fail($sformatf("results saturated %0b %s, expected %0b", word[164], when, saturated));
+    end
+    note($sformatf("results saturated %0b %s", saturated, when));
+  endtask
+
+  // Every status answer is already compared with the model. This makes sure that the read sampled
+  // at edge asked was taken and answered, so that a changed scenario cannot skip the moment.
+  task automatic expect_flag_answer(longint asked, bit saturated, string when);
+    if (edge_count > asked + 4) begin
+      fail({"scenario: the status read is already answered ", when});
+    end
+    while (edge_count < asked + 4) begin
+      cycle();
+    end
+    if (last_status_edge != asked + 4) begin
+      fail({"scenario: no status read answered ", when});
+    end
+    if (last_status[164] !== saturated) begin
+      fail($sformatf("results saturated %0b %s, expected %0b", last_status[164], when, saturated));
+    end
+    note($sformatf("results saturated %0b %s", saturated, when));
+  endtask
+
+  task automatic sweep_into(int cycles);
+    run_to_stop();
+    if (phase == DRAIN_WAIT) begin
+      run_cycles(40);
+      found_now();
+    end
+    while (phase == SWEEP && edge_count < sweep_start_edge + cycles) begin
+      cycle();
+    end
+    if (phase != SWEEP) begin
+      fail("scenario: sweep ended early");
+    end
+  endtask
+
+  task automatic sync_in_sweep();
+    sync_request = 1'b1;
+    sync_frame = frame;
+    cycle();
+  endtask
+
+  // sfd_sync on the edge at which res_done rises, which only a sweep from wait puts at a known edge
+  task automatic sync_at_sweep_end();
+    longint target;
+
+    target = sweep_start_edge + SWEEP_CYCLES;
+    while (phase == SWEEP && edge_count < target - 1) begin
+      cycle();
+    end
+    sync_in_sweep();
+    if (phase != DONE || done_edge != target) begin
+      fail($sformatf("scenario: res_done did not rise on the edge of sfd_sync (edge %0d)", target));
+    end
+  endtask
+
+  // Return at the first edge that takes a read after the release.
+  task automatic clk_reset_pulse();
+    clk_reset_assert();
+    run_cycles(6);
+    clk_reset_release();
+    while (release_edges < 3) begin
+      cycle();
+    end
+  endtask
+
+  // Assert ring_rst_n half a ring_clk period away from its edges, and return once its domain has left
+  // reset at the second ring_clk edge after the release.
+  task automatic ring_reset_alone();
+    @(posedge ring_clk);
+    #10;
+    ring_reset_assert();
+    note("ring_rst_n asserted alone");
+    repeat (2) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (2) @(posedge ring_clk);
+    note("ring_rst_n domain out of reset");
+  endtask
+
+  task automatic run_flag_clamp();
+    pattern = PATTERN_FULL;
+    reader = READ_STATUS;
+
+    // Q of lane 7 clamps at shift 0, with sfd_sync ignored twice in the sweep
+    load_config(0);
+    status_around_start();
+    start(0);
+    sweep_into(SWEEP_CLAMPED);
+    expect_flag(1'b0, "in the sweep after clamped writes");
+    sync_in_sweep();
+    run_cycles(1000);
+    sync_in_sweep();
+    wait_done();
+    expect_flag(1'b1, "in done after a clamp at shift 0");
+    read_all();
+
+    // the same frame at shift 1 clamps nothing, started in done
+    load_config(1);
+    status_around_start();
+    start(1);
+    expect_flag_answer(start_edge - 3, 1'b0, "in the first cycle after the start");
+    sweep_into(SWEEP_CLAMPED);
+    sync_in_sweep();
+    wait_done();
+    expect_flag(1'b0, "in done without a clamp at shift 1");
+    read_all();
+
+    // I of lag 80 alone clamps, with sfd_sync on the edge at which the sweep ends
+    load_config(2);
+    status_around_start();
+    start(2);
+    run_to_stop();
+    if (phase != DRAIN_WAIT) begin
+      fail("scenario: frame 2 must wait for sfd_found");
+    end
+    run_cycles(40);
+    found_now();
+    sync_at_sweep_end();
+    expect_flag(1'b1, "after sfd_sync on the edge at which res_done rose");
+    read_all();
+  endtask
+
+  task automatic run_flag_full_scale();
+    pattern = PATTERN_FULL;
+    reader = READ_STATUS;
+
+    // exactly full scale at shift 2, clamped at shift 1, exactly full scale again
+    load_config(0);
+    start(0);
+    finish_frame();
+    expect_flag(1'b0, "with results exactly at full scale");
+    load_config(1);
+    status_around_start();
+    start(1);
+    finish_frame();
+    expect_flag(1'b1, "with the same frame clamped at shift 1");
+    load_config(0);
+    status_around_start();
+    start(2);
+    expect_flag_answer(start_edge - 3, 1'b0, "in the first cycle after the start");
+    finish_frame();
+    expect_flag(1'b0, "with results exactly at full scale after a clamped frame");
+  endtask
+
+  task automatic run_flag_resets();
+    pattern = PATTERN_SEVEN;
+    reader = READ_STATUS;
+    load_config(0);
+
+    // rst_n in the sweep after clamped writes
+    start(0);
+    sweep_into(SWEEP_CLAMPED);
+    clk_reset_pulse();
+    expect_flag_answer(edge_count, 1'b0, "to the first read after rst_n in the sweep");
+    run_cycles(REFETCH_CYCLES + 20);
+
+    // rst_n in done
+    start(1);
+    finish_frame();
+    expect_flag(1'b1, "in done before rst_n");
+    clk_reset_pulse();
+    expect_flag_answer(edge_count, 1'b0, "to the first read after rst_n in done");
+    run_cycles(REFETCH_CYCLES + 20);
+
+    // ring_rst_n in the sweep, which runs on, then in done, where the results stay
+    start(2);
+    sweep_into(SWEEP_CLAMPED);
+    ring_reset_alone();
+    expect_flag_answer(edge_count + 1, 1'b0, "to the first read after ring_rst_n in the sweep");
+    wait_done();
+    expect_flag(1'b1, "in done after ring_rst_n in the sweep");
+    read_all();
+    ring_reset_alone();
+    expect_flag_answer(edge_count + 1, 1'b1, "to the first read after ring_rst_n in done");
+    read_all();
+
+    // a frame without a clamp after the ring resets
+    load_config(1);
+    status_around_start();
+    start(3);
+    expect_flag_answer(start_edge - 3, 1'b0, "in the first cycle after the start");
+    finish_frame();
+    expect_flag(1'b0, "in done without a clamp");
+  endtask
+
+  task automatic run_flag_long();
+    pattern = PATTERN_FULL;
+    reader = READ_STATUS;
+
+    // 512 symbols whose lag sums pass 2**21, so that at shift 6 only bit 21 shows the clamps
+    load_config(0);
+    start(0);
+    sweep_into(SWEEP_CLAMPED);
+    expect_flag(1'b0, "in the sweep after writes clamped by bit 21");
+    wait_done();
+    expect_flag(1'b1, "in done after clamps that only bit 21 shows");
+    read_all();
+
+    // the same frame at shift 7, where no sum can clamp
+    load_config(1);
+    status_around_start();
+    start(1);
+    expect_flag_answer(start_edge - 3, 1'b0, "in the first cycle after the start");
+    finish_frame();
+    expect_flag(1'b0, "in done with the same sums at shift 7");
+  endtask
+
   // Main
 
   initial begin
@@ -1531,6 +1754,9 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("cases=%s", cases_folder)) begin
+      cases_folder = "build/eco/src/tests/cases";
+    end
     load_cases();
     note($sformatf("clk period %0.3f ns, ring_clk period 40 ns", period_ns));
     reset_all();
@@ -1544,6 +1770,10 @@
       "strobes": run_strobes();
       "ring": run_ring();
       "clk_reset": run_clk_reset();
+      "flag_clamp": run_flag_clamp();
+      "flag_full_scale": run_flag_full_scale();
+      "flag_resets": run_flag_resets();
+      "flag_long": run_flag_long();
       default: fail({"unknown test ", test_name});
     endcase
 
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -58,7 +58,7 @@
             "first": first, "offset": offset, "found": found, "config": config,
             "stop": fold.completing_beats[-1] + 1, "symbols": fold.symbols_folded,
             "frequency": fold.frequency, "peak": (0, 0, 0, 0), "results": None,
-            "probe_beats": 0, "probe_frequency": 0, "fold": fold,
+            "probe_beats": 0, "probe_frequency": 0, "fold": fold, "saturated": 0,
         }
         if results:
             res_i, res_q = model.correlate(fold, cfg)
@@ -66,6 +66,18 @@
             record["results"] = len(self.results)
             record["res_i"] = res_i
             record["res_q"] = res_q
+
+            # check the model's flag against the results before sat16
+            scaled_i, scaled_q = unclamped(fold, cfg)
+            clamped = bool(np.any(clamps(scaled_i)) or np.any(clamps(scaled_q)))
+            record["saturated"] = model.saturated(fold, cfg)
+            record["scaled_i"] = scaled_i
+            record["scaled_q"] = scaled_q
+            expect(record["saturated"] == int(clamped),
+                   f"{self.name} frame {len(self.records)}: model flag {record['saturated']}, clamps {clamped}")
+            expect(np.array_equal(res_i, np.clip(scaled_i, -32768, 32767))
+                   and np.array_equal(res_q, np.clip(scaled_q, -32768, 32767)),
+                   f"{self.name} frame {len(self.records)}: results differ from the unclamped results")
             self.results.extend(model.result_word(res_i, res_q, q) for q in range(model.WORDS))
         self.records.append(record)
         return len(self.records) - 1
@@ -94,7 +106,7 @@
                 record["frequency"] & 0xFFFFFF, lag, magnitude, peak_i & 0xFFFF, peak_q & 0xFFFF,
                 NONE if record["results"] is None else record["results"],
                 record["probe_beats"], record["probe_frequency"] & 0xFFFFFF,
-                model.clamp_length(self.configs[record["config"]].length), 0,
+                model.clamp_length(self.configs[record["config"]].length), record["saturated"],
             ]
         words.append(MAGIC)
         write_hex(folder / f"{self.name}_frames.hex", words, 8)
@@ -112,7 +124,7 @@
             text = (f"  frame {index}: config {record['config']} offset {record['offset']}"
                     f" symbols {record['symbols']} frequency {record['frequency']}")
             if record["results"] is not None:
-                text += f" peak {record['peak']}"
+                text += f" peak {record['peak']} saturated {record['saturated']}"
             if record["probe_beats"]:
                 text += f" probe frequency {record['probe_frequency']}"
             lines.append(text)
@@ -159,6 +171,23 @@
         raise SystemExit(f"gen_cases: {message}")
 
 
+# Results before sat16
+
+_LAG_TAPS = (np.arange(model.TAPS)[:, None] + 8 * np.arange(model.CODE_LENGTH)[None, :]) % model.TAPS
+
+
+def unclamped(fold, cfg):
+    code = np.asarray(cfg.code, dtype=np.int64)
+    shift = cfg.result_shift & 7
+    half = (1 << shift) >> 1
+    return [(np.asarray(taps, dtype=np.int64)[_LAG_TAPS] @ code + half) >> shift
+            for taps in (fold.taps_i, fold.taps_q)]
+
+
+def clamps(scaled):
+    return (scaled > 32767) | (scaled < -32768)
+
+
 def loop_config(rng, code=None, length=16, kp=4, ki=8, shift=2):
     return model.Config(code=code if code is not None else ternary_code(rng), length=length,
                         kp_shift=kp, ki_shift=ki, result_shift=shift)
@@ -351,7 +380,253 @@
     return case
 
 
-RUNS = [workload, full_rate, offsets, saturation, freq_loop, strobes, ring, clk_reset]
+# Results-saturated flag
+
+def flag_code(rng):
+    # Mostly +1, so that one lane's folded taps add up past full scale.
+    code = np.ones(model.CODE_LENGTH, dtype=np.int64)
+    picked = rng.choice(model.CODE_LENGTH, size=18, replace=False)
+    code[picked[:12]] = 0
+    code[picked[12:]] = -1
+    return [int(value) for value in code]
+
+
+def one_sum_beats(rng, count, lane, part, values, rest=2):
+    """Beats in which only one part (0 for I, 1 for Q) of one lane is large."""
+    # Equal I and Q in the other lanes give loop terms of zero, and the large lane's
+    # terms are positive and below 2**15, so shifts of 15 keep the loop at zero.
+    common = rng.integers(-rest, rest + 1, size=(count, model.LANES))
+    beats = np.stack([common, common], axis=2)
+    beats[:, lane, :] = 0
+    beats[:, lane, part] = rng.choice(values, size=count)
+    return beats
+
+
+def exact_sum(rng, count, total, low, high):
+    values = rng.integers(low, high + 1, size=count)
+
+    # step random samples toward the total
+    while (excess := int(values.sum()) - total) != 0:
+        movable = np.flatnonzero(values > low if excess > 0 else values < high)
+        expect(movable.size > 0, f"samples cannot sum to {total}")
+        chosen = rng.choice(movable, size=min(abs(excess), movable.size), replace=False)
+        values[chosen] -= 1 if excess > 0 else -1
+    return values
+
+
+def matched_beats(rng, code, count, lane, part, value, word):
+    """Beats whose folded taps in one lane and part are the code times value, moved by word."""
+    beats = one_sum_beats(rng, count, lane, part, [0])
+    words = np.arange(count) % model.WORDS
+    beats[:, lane, part] = value * np.asarray(code)[(words - word) % model.CODE_LENGTH]
+    return beats
+
+
+def expect_clamps_only(record, lane, part, name, lags=None):
+    scaled = (record["scaled_i"], record["scaled_q"])
+    clamped = np.stack([clamps(scaled[0]), clamps(scaled[1])])
+    wanted = np.arange(model.TAPS) % 8 == lane if lags is None else np.isin(np.arange(model.TAPS), lags)
+    expect(np.all(clamped[part][wanted]) if lags is not None else np.any(clamped[part][wanted]),
+           f"{name}: no clamp in lane {lane}")
+    clamped[part][wanted] = False
+    expect(not np.any(clamped), f"{name}: clamps outside {'IQ'[part]} of lane {lane}")
+
+    # Keep every clamp within twice full scale, where only bit 15 of the sum shows it.
+    expect(np.all(np.abs(scaled[part]) <= 65535), f"{name}: a result is past twice full scale")
+    expect(record["saturated"] == 1, f"{name}: the model does not flag the clamp")
+
+
+def expect_no_clamp(record, name):
+    for scaled in (record["scaled_i"], record["scaled_q"]):
+        expect(not np.any(clamps(scaled)), f"{name}: a result clamps")
+    expect(record["saturated"] == 0, f"{name}: the model flags a clamp")
+
+
+def flag_clamp():
+    case = Case("flag_clamp", 19)
+    code = flag_code(case.rng)
+    clamping = case.config(model.Config(code=code, length=16, kp_shift=15, ki_shift=15, result_shift=0))
+    halved = case.config(model.Config(code=code, length=16, kp_shift=15, ki_shift=15, result_shift=1))
+    count = symbol_beats(16)
+
+    # A balanced code has small sidelobes, and a code sum of 0 or more keeps the lane 0 loop terms
+    # from turning the loop.
+    balanced = ternary_code(case.rng)
+    while not 0 <= sum(balanced) <= 8:
+        balanced = ternary_code(case.rng)
+    single = case.config(model.Config(code=balanced, length=16, kp_shift=15, ki_shift=15, result_shift=0))
+
+    # Q of lane 7 past +32,767 at shift 0, and the same frame at shift 1
+    first = case.segment(one_sum_beats(case.rng, count, 7, 1, [5, 6, 7]))
+    index = case.frame(clamping, first, 0)
+    expect_clamps_only(case.records[index], 7, 1, "flag_clamp frame 0")
+    index = case.frame(halved, first, 0)
+    expect_no_clamp(case.records[index], "flag_clamp frame 1")
+
+    # I of lag 80 alone past -32,768 at shift 0, so that the later writes clamp nothing
+    first = case.segment(matched_beats(case.rng, balanced, count, 0, 0, -7, 10))
+    index = case.frame(single, first, 0)
+    expect_clamps_only(case.records[index], 0, 0, "flag_clamp frame 2", lags=[80])
+    for index in range(3):
+        expect(case.records[index]["frequency"] == 0, f"flag_clamp frame {index} moves the loop")
+    return case
+
+
+def flag_full_scale():
+    case = Case("flag_full_scale", 20)
+    symbols = 40
+    exact = case.config(model.Config(code=[1] * model.CODE_LENGTH, length=symbols, kp_shift=4, ki_shift=8,
+                                     result_shift=2))
+    over = case.config(model.Config(code=[1] * model.CODE_LENGTH, length=symbols, kp_shift=4, ki_shift=8,
+                                    result_shift=1))
+    count = symbol_beats(symbols)
+    folded = symbols * model.WORDS
+
+    # At phase 0 a sample x folds as 4x, and with every code element +1 each lag of a lane sums all its
+    # taps. Lane sample sums of 32,767 and -32,768 then give 4 x 32,767 + 2 and 4 x -32,768 + 2 before
+    # the shift of 2, which are exactly full scale. Equal I and Q hold the loop at zero.
+    values = case.rng.integers(-3, 4, size=(count, model.LANES))
+    values[:folded, 0] = exact_sum(case.rng, folded, 32767, 4, 7)
+    values[:folded, 1] = exact_sum(case.rng, folded, -32768, -8, -5)
+    first = case.segment(np.stack([values, values], axis=2))
+
+    for config, name in ((exact, "frame 0"), (over, "frame 1"), (exact, "frame 2")):
+        index = case.frame(config, first, 0)
+        record = case.records[index]
+        expect(record["frequency"] == 0, f"flag_full_scale {name} moves the loop")
+        if config == over:
+            expect(record["saturated"] == 1, f"flag_full_scale {name} does not clamp at shift 1")
+            continue
+        expect_no_clamp(record, f"flag_full_scale {name}")
+        for res, scaled in ((record["res_i"], record["scaled_i"]), (record["res_q"], record["scaled_q"])):
+            expect(np.any(res == 32767) and np.any(res == -32768), f"flag_full_scale {name}: no exact full scale")
+            expect(scaled.max() == 32767 and scaled.min() == -32768,
+                   f"flag_full_scale {name}: largest results are not exactly full scale")
+    return case
+
+
+def flag_resets():
+    case = Case("flag_resets", 21)
+    code = flag_code(case.rng)
+    clamping = case.config(model.Config(code=code, length=16, kp_shift=15, ki_shift=15, result_shift=0))
+    halved = case.config(model.Config(code=code, length=16, kp_shift=15, ki_shift=15, result_shift=1))
+    count = symbol_beats(16)
+
+    # a frame cut by rst_n in the sweep, one reset in done, one under both ring resets, a last one unclamped
+    first = case.segment(one_sum_beats(case.rng, count, 7, 1, [5, 6, 7]))
+    for index in range(3):
+        case.frame(clamping, first, 0)
+        expect_clamps_only(case.records[index], 7, 1, f"flag_resets frame {index}")
+    index = case.frame(halved, first, 0)
+    expect_no_clamp(case.records[index], f"flag_resets frame {index}")
+    return case
+
+
+# Steered samples
+
+_SAMPLES = np.array([(i, q) for i in range(-8, 8) for q in range(-8, 8)], dtype=np.int64)
+
+
+def steering_table(part, direction):
+    """For each NCO angle, the sample whose rotated part goes furthest in direction."""
+    # Keep the other part at 0 or above, so that its stored tap never turns negative and the
+    # lane's loop terms stay positive.
+    table = np.zeros((64, 2), dtype=np.int64)
+    for angle in range(64):
+        rotated = model.rotate(_SAMPLES[:, 0], _SAMPLES[:, 1], angle << 18)
+        other = rotated[1 - part]
+        score = np.where(other >= 0, 64 * direction * rotated[part] - other, -(1 << 20))
+        table[angle] = _SAMPLES[np.argmax(score)]
+    return table
+
+
+def steered_beats(cfg, steering, symbols):
+    """Beats in which each steered lane meets the sample of its table at every angle."""
+    # Follow the model's NCO and loop one symbol ahead, so that each sample is picked for the
+    # angle at which the rotator will take it; fold_frame checks the outcome afterwards.
+    lane = np.arange(model.TAPS) % model.LANES
+    samples = np.zeros((symbols, model.TAPS, 2), dtype=np.int64)
+    taps_i = np.zeros(model.TAPS, dtype=np.int64)
+    taps_q = np.zeros(model.TAPS, dtype=np.int64)
+    phase, active, pending, integrator = 0, 0, None, 0
+    for symbol in range(symbols):
+        late = active if pending is None else pending
+        phases, phase = model._word_phases(phase, active, late)
+        active, pending = late, None
+
+        # pick each steered lane's samples by angle
+        angles = phases >> 18
+        for steered, table in steering.items():
+            samples[symbol, lane == steered] = table[angles[lane == steered]]
+        rotated_i, rotated_q = model.rotate(samples[symbol, :, 0], samples[symbol, :, 1], phases)
+
+        # fold and update the loop as the model does
+        if symbol == 0:
+            taps_i, taps_q = rotated_i, rotated_q
+            continue
+        error = int(np.sum(np.where(taps_i >= 0, 1, -1) * rotated_q - np.where(taps_q >= 0, 1, -1) * rotated_i))
+        taps_i = model.saturate16(taps_i + rotated_i)
+        taps_q = model.saturate16(taps_q + rotated_q)
+        integrator, pending = model.loop_filter(integrator, error, cfg.kp_shift, cfg.ki_shift)
+
+    beats = np.zeros((symbol_beats(symbols) * model.LANES, 2), dtype=np.int64)
+    beats[:symbols * model.TAPS] = samples.reshape(-1, 2)
+    return beats.reshape(-1, model.LANES, 2)
+
+
+def lag_sums(fold, cfg):
+    """Sums C + h of every lag before the shift, as the write-out holds them."""
+    code = np.asarray(cfg.code, dtype=np.int64)
+    half = (1 << (cfg.result_shift & 7)) >> 1
+    return [np.asarray(taps, dtype=np.int64)[_LAG_TAPS] @ code + half for taps in (fold.taps_i, fold.taps_q)]
+
+
+def flag_long():
+    case = Case("flag_long", 22)
+    symbols = 512
+    code = [1] * model.CODE_LENGTH
+    by_bit21 = case.config(model.Config(code=code, length=symbols, kp_shift=0, ki_shift=15, result_shift=6))
+    unclamped_at_7 = case.config(model.Config(code=code, length=symbols, kp_shift=0, ki_shift=15,
+                                              result_shift=7))
+    negative_lane, positive_lane = 2, 5
+
+    # A tap gains at most 32 a symbol at angle 0, and 127 x 512 x 32 falls short of 2**21. Steer
+    # I of lane 2 down and Q of lane 5 up at every angle, which gains about 35 a symbol. With kp 0
+    # and ki 15 the loop runs at the last symbol's error, several thousand steps a sample, so the
+    # taps meet every angle.
+    steering = {negative_lane: steering_table(0, -1), positive_lane: steering_table(1, 1)}
+    first = case.segment(steered_beats(case.configs[by_bit21], steering, symbols))
+
+    for config, name in ((by_bit21, "frame 0"), (unclamped_at_7, "frame 1")):
+        index = case.frame(config, first, 0)
+        record = case.records[index]
+        cfg = case.configs[config]
+        expect(record["symbols"] == symbols, f"flag_long {name} folds {record['symbols']} symbols")
+        sums_i, sums_q = lag_sums(record["fold"], cfg)
+        for sums in (sums_i, sums_q):
+            expect(np.all(np.abs(sums) < 1 << 22), f"flag_long {name}: a sum does not fit 23 bits")
+
+        # Bits [22:21] of a sum differ exactly when the sum lies in 2**21 to 2**22 - 1 or in
+        # -2**22 to -2**21 - 1.
+        bit21_i = (sums_i >> 21 == 1) | (sums_i >> 21 == -2)
+        bit21_q = (sums_q >> 21 == 1) | (sums_q >> 21 == -2)
+        lanes = np.arange(model.TAPS) % model.LANES
+        expect(np.array_equal(bit21_i, lanes == negative_lane) and np.all(sums_i[bit21_i] < 0),
+               f"flag_long {name}: bit 21 does not differ in exactly the I sums of lane {negative_lane}")
+        expect(np.array_equal(bit21_q, lanes == positive_lane) and np.all(sums_q[bit21_q] > 0),
+               f"flag_long {name}: bit 21 does not differ in exactly the Q sums of lane {positive_lane}")
+        if cfg.result_shift == 6:
+            clamped_i, clamped_q = clamps(record["scaled_i"]), clamps(record["scaled_q"])
+            expect(np.array_equal(clamped_i, bit21_i) and np.array_equal(clamped_q, bit21_q),
+                   f"flag_long {name}: the clamps at shift 6 are not those of bit 21")
+            expect(record["saturated"] == 1, f"flag_long {name}: the model does not flag bit 21")
+        else:
+            expect_no_clamp(record, f"flag_long {name}")
+    return case
+
+
+RUNS = [workload, full_rate, offsets, saturation, freq_loop, strobes, ring, clk_reset,
+        flag_clamp, flag_full_scale, flag_resets, flag_long]
 
 
 def main():
