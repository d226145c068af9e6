Nakara-CIR specification
========================

Nakara-CIR folds the preamble of an IEEE 802.15.4z HRP frame (64 MHz PRF, length-127 Ipatov code) into one
1,016-sample symbol, correlates the folded symbol with the frame's code and hands the channel impulse
response to the time-of-arrival engine. The anchor has two receive chains for angle of arrival, and each chain
has one instance of the block between the receiver's digital front end and the time-of-arrival engine.

The block is one flat level, ``nakara_cir``, in IHP SG13G2 at 142.6 MHz (998.4 MHz / 7). The customer's estimate was about
33,000 cells, and the block contains about 40,000 (see Size) and eight RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs. Its one parameter is ``LAG_ROWS`` (G), legal
from 2 to 6 and set to 2. The block is kept flat because 40,000 cells and eight macros route in a few
hours on one machine, while a partition would add boundary budgets, abstracts and antenna work without
saving a run that matters.

Where this specification and the customer's requirements disagree, the requirements stand. The ports, the
register ring's field map, the status word and every outcome that you can see at the ports are specified in
the interface specification. All arithmetic is two's complement and bit-exact to the reference model.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``cir_input``
     - Registers the beat, realigns the lanes by the offset with a one-beat delay, and counts words
       (0 to 126) and symbols.
   * - ``cir_nco``
     - 24-bit phase accumulator with one phase per lane, advanced only on aligned words of the current frame.
   * - ``cir_rotator_lane`` (x8)
     - Sine and cosine table, complex multiply and rounding to 7-bit I and Q.
   * - ``cir_permute``
     - Lane-to-bank rotation of the eight rotated samples (14 bits each), registered once before the
       banks, so that every bank receives only its own 14 bits.
   * - ``cir_fold_bank`` (x8)
     - Read-modify-write with 16-bit saturating I and Q, and the frequency loop term of its bank's sample.
   * - ``cir_freq_loop``
     - Pipelined eight-lane sum, symbol sum, PI filter and the new NCO frequency once per symbol.
   * - ``cir_fold_path``
     - Groups the units above, which form the fold path.
   * - ``cir_unpermute``
     - Bank-to-lane rotation of the 256 read bits, shared by the correlator and the result port.
   * - ``cir_correlator``, ``cir_lag_row`` (xG)
     - Rotating code register, G rows of eight lag accumulators, rounding shift, saturation and write-back
       permute.
   * - ``cir_saturation_flag``, ``cir_clamp_detect`` (x16)
     - Results-saturated flag of the status word, with one clamp detect for each sum of the written lag word.
   * - ``cir_peak``
     - Running maximum of the result magnitude, and the I and Q of the peak from a read-back of its word.
   * - ``cir_result_port``
     - Five-stage read pipeline, which returns a result word or the status word that ``nakara_cir``
       assembles.
   * - ``cir_ring``, ``cir_config``
     - Shift chain and hold register on ``ring_clk``, the request and acknowledge handshake, and the active
       configuration on ``clk``.
   * - ``cir_control``
     - Frame state machine and port ownership.
   * - ``cir_sram_bank``, ``cir_clock_gate``, ``cir_sync``, ``cir_reset_sync``
     - Wrappers for the SRAM macro, the clock gate cell ``sg13g2_slgcp_1``, the two-flop synchronizer and
       the reset synchronizer.

Function
--------

Sample input and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~

The input is a 64-bit AXI4-Stream without back-pressure that carries eight complex 4-bit samples per beat.
At 998.4 MS/s the stream is valid seven cycles in eight, which delivers one 1,016-sample preamble symbol
every 127 beats. The fold must also keep up with a beat on every cycle. A beat is a ``clk`` edge that samples
``s_axis_tvalid`` high. Beats are used only while a frame accumulates.

A frame begins at an accepted start, which is an edge E that samples ``sfd_sync`` high in a state that allows
it (see `Frame control`_). Edge E also samples ``sfd_offset`` and takes the frame copy of the active
configuration, so a ring load during a frame applies to the next one. Beat b = 0 is the first valid beat
sampled strictly after E, and stream sample n = 8b + l is lane l of beat b. A beat sampled at E itself is not
used.

The offset o equals ``sfd_offset``, less 1,016 when ``sfd_offset`` is 1,016 or more (so 1,016 to 1,023 map
to 0 to 7). Aligned sample m is stream sample o + m, and stream samples before o are discarded. Aligned word
k holds aligned samples 8k to 8k + 7 in lanes 0 to 7. It belongs to symbol s = k div 127 as word
w = k mod 127, and its lane l carries tap 8w + l (0 to 1,015). Word k is complete at the edge that samples
beat b\ :sub:`k` = floor((o + 8k + 7) / 8). In the RTL, ``cir_input`` skips o div 8 beats and, when o is not
a multiple of 8, joins two consecutive beats into one word. Every fold access is therefore a whole aligned
word.

NCO and rotator
~~~~~~~~~~~~~~~

The frequency f is a 24-bit signed phase increment per sample in units of 2\ :sup:`-24` turn. The phase
register P has 24 bits and wraps. For aligned word k the phase of lane l is (P\ :sub:`k` + l f\ :sub:`k`) mod
2\ :sup:`24`, with P\ :sub:`0` = 0 and P\ :sub:`k+1` = (P\ :sub:`k` + 8 f\ :sub:`k`) mod 2\ :sup:`24`, where
f\ :sub:`k` is the frequency in effect for word k. The NCO advances only on aligned words of the current
frame.

Every accepted start (a start or a restart) sets P, f, the PI integrator and the symbol sum to 0, and
discards every loop term and frequency update still in flight from the old frame. Both instances of the
anchor then begin each frame from the same state, which angle of arrival needs.

The angle index a is bits [23:18] of the lane phase. The tables hold COS[a] = round(127 cos(2 pi a / 64)) and
SIN[a] = round(127 sin(2 pi a / 64)) for a = 0 to 63 as 8-bit signed values. No entry is a tie, so the
rounding rule of the table does not matter. A sample x = (x\ :sub:`I`, x\ :sub:`Q`) is derotated exactly:

- y\ :sub:`I` = x\ :sub:`I` COS[a] + x\ :sub:`Q` SIN[a]
- y\ :sub:`Q` = x\ :sub:`Q` COS[a] - x\ :sub:`I` SIN[a]

Each output is rounded half up to 7 bits as r = (y + 16) >>> 5, an arithmetic shift that equals
floor((y + 16) / 32). Because \|y\| is at most 1,440, r lies in -45 to 45 and never wraps.

Fold
~~~~

The lower half of each bank holds folded taps and the upper half holds results. Tap n and lag k are placed as
follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Word
     - Lane
     - Bank
     - Address
   * - tap n (0 to 1,015)
     - w = n div 8
     - l = n mod 8
     - (l + w) mod 8
     - w
   * - lag k (0 to 1,015)
     - q = k div 8
     - i = k mod 8
     - (i + q) mod 8
     - 128 + q

An aligned word therefore uses every bank once, and so do eight samples one chip group apart, except where
they wrap past word 126. Words 127 and 255 are never written. A bank word holds I in bits [15:0] and Q in
bits [31:16], each 16-bit signed.

Symbol 0 of a frame writes every tap as the rotated sample sign-extended to 16 bits and reads nothing. Every
later symbol reads the stored word on port A and writes sat16(stored + r) for I and Q on port B, where sat16
clamps to -32,768 to 32,767. The write reaches the banks three cycles after the read. Word w is read again
127 beats later, so the two ports never meet on one address.

On a restart the fold pipeline is cleared at the edge after the start edge E. Accesses of the old frame that
were already issued still reach the banks, which is at most one write at edge E + 1 and reads at edges E + 1
and E + 2, all in the lower half. Symbol 0 of the new frame rewrites every tap before symbol 1 reads one, so
these accesses leave no trace.

Fold saturation cannot be reached. Even at the 7-bit extremes, 512 symbols span only -32,768 to 32,256. It
is kept because the customer's requirements ask for it. Its branches carry no coverage exclusion, and
coverage counts them as missed.

Frequency loop
~~~~~~~~~~~~~~

From symbol 1 on, every aligned sample gives the term t = sgn(S\ :sub:`I`) x\ :sub:`Q` - sgn(S\ :sub:`Q`)
x\ :sub:`I`. Here S is the stored tap before the add, x is the new rotated sample, and sgn(v) is +1 for
v >= 0 and -1 otherwise. Symbol 0 gives no term. A term is at most 90 in magnitude, and the symbol sum
E\ :sub:`s` of all 1,016 terms fits 18 bits signed (at most 91,440).

After symbol s >= 1 completes, the PI filter updates with the shift fields kp and ki of the frame copy, in
this order:

- integ = (integ + (E\ :sub:`s` >>> ki)) mod 2\ :sup:`24`
- freq_new = (integ + (E\ :sub:`s` >>> kp)) mod 2\ :sup:`24`

Here >>> is an arithmetic shift (floor division) and both values wrap as 24-bit signed numbers. freq_new
takes effect for aligned words k >= 127 (s + 1) + 32, that is, from word 32 of the following symbol. The
update is defined in beats, never in cycles, so that the model stays bit-exact under any valid pattern.
The last term of the symbol, the eight-lane sum, the PI filter and the NCO must therefore settle within 32
beats at a valid beat on every cycle. The status word reports the latest freq_new of the frame (0 before the
first update), even when the frame ends before it takes effect.

Stop rule
~~~~~~~~~

The frame copy's length is N = clamp(length field, 16, 512). Accumulation stops after symbol s when
s = N - 1, or when ``sfd_found`` was recorded at an edge at or before the edge that completes the last word
of symbol s (the edge that samples beat b\ :sub:`k` for k = 127 s + 126). At least one symbol is always
folded, and the symbols folded are s + 1. The firmware must set the length no longer than the preamble left
after ``sfd_sync``, because folded symbols of the delimiter corrupt the fold.

Correlator
~~~~~~~~~~

For every lag k from 0 to 1,015 the correlator computes C[k] = sum over j = 0 to 126 of c[j] F[(k + 8j) mod
1016], separately for I and Q, where c is the ternary code of the frame copy and F the folded taps. The lag
accumulators are 23 bits signed, which holds 127 x 32,768.

A sweep runs ceil(127 / G) passes. In pass p, row g owns lag word q = pG + g. At step s = 0 to 126 every
row receives the same broadcast word (pG + s) mod 127, read from the lower half and unpermuted, and row g
applies c[(s - g) mod 127], which is tap g of the rotating code register. Rows whose q exceeds 126 in the
last pass write nothing. The other rows write lag word q to address 128 + q through the write-back permute,
with the lag bank mapping. The correlator reads the lower half on port A while it writes the upper half on
port B.

Each result is R = sat16((C + h) >>> sh), where sh is the 3-bit result shift of the frame copy and
h = 2\ :sup:`sh-1` for sh >= 1, else 0. This rounds half up and then saturates to 16 bits. Result
saturation is reachable.

A pass issues its 127 reads on consecutive cycles, and G - 1 idle cycles separate two passes, so the
write-out of one pass overlaps the reads of the next. After the last write the peak word is read back (see
`Peak`_). The sweep starts at the edge that samples ``sfd_found`` in wait, or at the last edge of the
drain when ``sfd_found`` was recorded before that edge or is sampled at it. Counted from that edge to the
edge that sets ``res_done``, a sweep takes exactly 126 ceil(127 / G) + 147 cycles. The bound is
140 ceil(127 / G) cycles.

.. list-table::
   :header-rows: 1

   * - G
     - Passes
     - Sweep
     - Bound
   * - 2
     - 64
     - 8,211 cycles (57.6 us)
     - 8,960 cycles
   * - 3
     - 43
     - 5,565 cycles (39.0 us)
     - 6,020 cycles
   * - 4
     - 32
     - 4,179 cycles (29.3 us)
     - 4,480 cycles
   * - 5
     - 26
     - 3,423 cycles (24.0 us)
     - 3,640 cycles
   * - 6
     - 22
     - 2,919 cycles (20.5 us)
     - 3,080 cycles

Every value is inside the firmware's 100 us, which is the specification's limit of 14,262 cycles.

Results-saturated flag
~~~~~~~~~~~~~~~~~~~~~~

Bit 164 of the status word tells you whether the frame's results were clamped. What it shows at the port is
specified in the interface specification, section Status word. The correlator derives it from the
write-out, which holds the sums C + h of one lag word in its select stage together with its own copy of the
result shift sh. sat16 clamps a sum exactly when bits [22:15 + sh] of the sum are not all equal.

One ``cir_clamp_detect`` for each of the sixteen sums of the selected word reads bits [22:15]. It drops the
bits below 15 + sh and reports a clamp when any bit left differs from bit 22, the sign. ``cir_saturation_flag``
ORs the sixteen detects into one register:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Set
     - Cleared
     - Reset
   * - ``u_correlator.u_saturation.saturated`` (``results_saturated``)
     - ``clk``, ungated
     - at an edge with ``select_write`` high and a clamp in any detect
     - by ``frame_start``
     - 0 at ``rst_n``

``select_write`` is high only for rows that write a lag word, so the row of the last pass whose word would
exceed 126 is left out. The last write of a sweep comes before the peak read-back, so the register holds
its final value by the edge at which ``res_done`` rises. ``nakara_cir`` sets bit 164 to ``res_done`` AND
``results_saturated``, which hides the register during the sweep and in the cycle before the clear.

Both modules carry ``keep_hierarchy``. Flattened, synthesis would share the detects with the saturation,
whose cells the ECO leaves as release 1.1 placed them, so the flag keeps cells of its own.

Peak
~~~~

The magnitude of a result is M = \|R\ :sub:`I`\| + \|R\ :sub:`Q`\|, kept in 17 bits because it reaches
65,536. The peak is the lag with the largest M over all 1,016 lags, and the lowest lag wins a tie. The peak
fields are cleared at an accepted start.

The search keeps only the lag and M, which follow the running maximum during the sweep. Once the last word
has passed the search, the correlator reads the peak word back on port A and takes R\ :sub:`I` and
R\ :sub:`Q` of the peak from it. ``res_done`` rises at the edge that stores them.

Frame control
-------------

``cir_control`` has six states: idle, accumulate, drain, wait, sweep and done. ``rst_n`` puts it in idle.
Every strobe is judged by the state in force at the edge that samples it, because the strobes go from the
pins through a few gates straight into the state register. A start accepted at edge E puts the block in
accumulate for every later edge. ``res_done`` and the status fields are register outputs updated at edge E,
so they show the change from edge E + 1.

.. list-table::
   :header-rows: 1

   * - State
     - Event at the edge
     - Next state
   * - idle
     - ``sfd_sync`` with the configuration valid
     - accumulate (start)
   * - idle
     - ``sfd_sync`` with the configuration not valid
     - idle, dropped-frame flag set
   * - accumulate, drain, wait
     - ``sfd_sync``
     - accumulate (restart, the old frame is abandoned)
   * - accumulate
     - stop rule met
     - drain
   * - drain
     - fold and loop settled, ``sfd_found`` recorded before or sampled at that edge
     - sweep
   * - drain
     - fold and loop settled, no ``sfd_found``
     - wait
   * - wait
     - ``sfd_found``
     - sweep
   * - sweep
     - last result and peak written
     - done
   * - sweep
     - ``sfd_sync``
     - sweep (done if the sweep ends at that edge), dropped-frame flag set
   * - done
     - ``sfd_sync``
     - accumulate (start), ``res_done`` falls

The fold and loop have settled seven cycles after the last fold write, by which time the frequency update of
the last symbol is also done. The drain ends at the 16th edge after the edge that completes the frame's last
word. The state at that edge is still drain, so an ``sfd_sync`` sampled there restarts the frame, and without
one the state after that edge is wait or sweep. A restart takes precedence over every other event at the same
edge. ``sfd_found`` is recorded only in accumulate, drain and wait, and an accepted start clears the record.
``frame_start`` is high in the cycle after an accepted start. It opens the gate of the frame copy and clears
the results-saturated flag at edge E + 1, one edge after ``res_done`` has fallen. The configuration can be
invalid only in idle, because only ``rst_n`` clears it and ``rst_n`` also returns the state to idle. The
outcome of every strobe in every state, as you see it at the ports, is tabled in the interface specification.

Register ring and handshake
---------------------------

``cir_ring`` on ``ring_clk`` holds the 275-bit shift chain, the hold register, its valid flag, the request
and the load-refused flag. ``cir_config`` on ``clk`` holds the active configuration, the configuration-valid
flag, the acknowledge and the refetch request (``need``). The chain, the hold register and the active
configuration share one field map.

``ring_load`` copies the chain into the hold register, sets the valid flag and raises the request, unless a
request is pending. A request is pending while the request is high or the acknowledge is still seen high on
the ring side. The hold register has no reset and never changes while a request is pending, so a load in
that time is refused and sets the load-refused flag. That flag is synchronized into the status word, and the
firmware must load again when it reads it set. A ``ring_load`` while the ring domain is in reset, up to
and including the second ``ring_clk`` edge after ``ring_rst_n`` rises, is ignored. The hold register keeps
its value, and the request, the valid flag and the load-refused flag ignore it.

The handshake is four-phase through two-flop ``cir_sync`` synchronizers. When the ``clk`` side sees the
request high and its acknowledge low, it raises the acknowledge and sets configuration valid, and at the
next edge it copies the hold register into the active configuration. The copy is one edge late because the
frame copy is taken one edge after the start, so a start accepted at the edge that raises the acknowledge
still takes the old configuration. The ring side drops the request when it sees the acknowledge, and the
``clk`` side drops the acknowledge when it sees the request low. With ``clk`` at 7.011 ns and ``ring_clk``
at 40 ns, a load sampled at any of the five ``ring_clk`` edges after an accepted load is refused. The ring
side's acknowledge synchronizer has no reset, so it shows the true level as soon as ``ring_rst_n`` ends.

From the assertion of ``rst_n`` the ``clk`` side raises ``need``, which is synchronized into the ring domain.
When the ring side sees ``need`` high, its valid flag set and no request pending, it raises a request by
itself. ``need`` falls when a copy completes. The configuration therefore returns after a reset of ``clk``
alone without firmware action.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - ``clk``
     - 7.011 ns, setup uncertainty 0.24 ns, hold uncertainty 0.05 ns
     - 40 ns, setup uncertainty 1.2 ns, hold uncertainty 0.05 ns
   * - ``ring_clk``
     - 40 ns, setup uncertainty 1.2 ns, hold uncertainty 0.05 ns
     - same as func

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the slow and fast corners. The
clocks are asynchronous and never timed together. The crossings are the request, the acknowledge, ``need``
and the load-refused flag (each through ``cir_sync``), and the hold register, which is qualified by the
synchronized request. Each crossing, and each asynchronous reset input, is bounded by
``set_max_delay -ignore_clock_latency`` of 7.0 ns with ``set_false_path -hold``. Clock groups are not used
because they would remove that bound.

Each reset is active low, asserts asynchronously and is released through ``cir_reset_sync`` (two flops). A
reset ends at the second edge of its clock after the pin rises. The block has two modes:

- ``func``, with ``scan_mode`` and ``scan_en`` low.
- ``shift``, with ``scan_mode`` and ``scan_en`` high and both clocks at 25 MHz from the tester. Each domain
  shifts on its own clock port, so no clock mux is needed.

The flow inserts full scan with nine chains. Chains 0 to 7 run on ``clk`` and chain 8 on ``ring_clk``, on
``scan_in[8:0]`` and ``scan_out[8:0]``. The RTL leaves ``scan_in`` unused and ties ``scan_out`` to 0. In
``scan_mode`` every reset synchronizer is bypassed, so the reset pin drives the internal reset directly.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``cir_clock_gate``, which wraps the latch-based ``sg13g2_slgcp_1``. Its test enable
``SCE`` is driven by ``scan_en`` in every gate, so in ``shift`` every gate is open, and in ``func`` (with
``scan_en`` low) each gate passes the clock only in cycles where its enable was high. The RTL has 37 + G
gates, 39 at G = 2:

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Gate
     - Clock
     - Enable
     - Registers gated
   * - ``u_ring.u_chain_gate``
     - ``ring_clk``
     - ``ring_shift``
     - shift chain
   * - ``u_ring.u_hold_gate``
     - ``ring_clk``
     - a load outside the ring reset that finds no request pending
     - hold register
   * - ``u_config.u_active_gate``
     - ``clk``
     - one edge after a copy
     - active configuration
   * - ``u_control.u_copy_gate``
     - ``clk``
     - cycle after an accepted start
     - frame copy of the length and the kp, ki and result shifts
   * - ``u_fold_path``: ``u_main_gate``, eight lane gates and eight bank gates, on one enable
     - ``clk``
     - cycle after a start, a frame accumulating, or a word, access or loop update in flight
     - input, NCO, pipeline tags, permute, fold port registers and frequency loop; rotator lanes; fold
       banks
   * - ``g_bank[0:7].u_read_gate``
     - ``clk``
     - port A enabled in the cycle before, by the fold, the correlator or the result port
     - read-data register of the bank
   * - ``u_correlator.u_code_gate``
     - ``clk``
     - cycle after a start, or a row step
     - rotating code register and the rows' code decode
   * - ``u_correlator.u_broadcast_gate``
     - ``clk``
     - a swept word or the peak word in the read-data registers
     - broadcast register
   * - ``u_correlator.u_row_input_gate``
     - ``clk``
     - a swept word in the broadcast register
     - row input register
   * - ``u_correlator.g_row[0:G-1].u_row.u_row_gate``
     - ``clk``
     - a row step whose code element is nonzero, or the row's first step of a pass
     - lag accumulators of the row
   * - ``u_correlator.u_select_gate``, ``u_correlator.u_write_gate``
     - ``clk``
     - write-out of a row, then its select stage
     - selected sums, then the write data and address
   * - ``u_peak.u_tree_gate``
     - ``clk``
     - a word in the compare tree
     - magnitude keys and compare tree
   * - ``u_result_port.u_address_gate``
     - ``clk``
     - ``res_rd``
     - read address register
   * - ``u_result_port.u_output_gate``
     - ``clk``
     - an answer due at edge 5 of its read, or ``res_valid`` high (to return to zeros)
     - ``res_data``

The flow keeps every gate, and the final netlist of run 09 holds the same 39.

The results-saturated flag has no gate of its own. Its register sits on the ungated ``clk`` beside the
write-out, because it changes at a start as well as in the write-out, so the count of gates stays 37 + G.

SRAM use
--------

Every bank is an RM_IHPSG13_2P_256x32_c2_bm_bist behind ``cir_sram_bank``. Port A only reads and port B only
writes. The unused pins are tied as follows:

- Port A: ``A_WEN``, ``A_DIN`` and ``A_BM`` at 0, ``A_MEN`` driven with ``A_REN``.
- Port B: ``B_REN`` at 0, ``B_BM`` at all ones, ``B_MEN`` driven with ``B_WEN``.
- Both ports: every BIST pin at 0, ``A_DLY`` and ``B_DLY`` at 1.
- ``A_CLK`` and ``B_CLK`` on ``clk``. The flow moves both to a clock branch of their own (see `Clock
  tree`_).

All banks share one address on each port, and each port has at most one requester in any cycle.

The read-data registers feed both the fold banks and the unpermute. A flag loaded with them records whether
they hold a fold read, and each reader sees them through an AND with its side of the flag, which is 512 AND
gates in all. The fold banks' adders then stay still while the sweep reads, and the unpermute while the fold
reads. Each reader takes the data only in the cycle after its own read, so no result changes. In run 12 the
logic behind the fold banks' registers took 2.2 mW and the unpermute 4.6 mW of the workload's 74.2 mW, both
following every read.

.. list-table::
   :header-rows: 1

   * - State
     - Port A (read)
     - Port B (write)
   * - accumulate, drain
     - fold
     - fold
   * - sweep
     - correlator
     - correlator write-back
   * - done
     - result port
     - none
   * - idle, wait
     - none
     - none

Every access in the workload run is needed, so no enable is held back further. Port A reads in 10,161
cycles of the run, as the gate activity check counts them: the 8,128 swept words and the peak word, the 128
words of the read-back, and the fold's reads of every word after symbol 0, which the fold writes without a
read. Every bank's lane of a swept, folded or read-back word is used. Port B writes the 2,032 folded words
and the 127 result words, and a fold write can't be skipped before its read has shown the sum. Only the
peak word's read fetches eight lanes where one is used, once a frame. An idle port costs nothing, because
the macro's clock pin draws no power while its port's enable is low.

Port A serves its requesters through the registered OR of their enables and addresses, and port B takes
the OR of the fold's and the correlator's write registers, so nothing arbitrates between requesters and
the states alone keep them apart. Across a start, accesses of the old frame can still arrive (see `Fold`_),
and a result read sampled at the start edge in done still uses port A, which symbol 0 of the new frame
leaves free.

The two ports never access one address in the same cycle. The fold writes word w three cycles after it
reads it and reads it again no sooner than 127 cycles later, and the correlator reads the lower half while
it writes the upper half. The macro has no conflict handling, so a read and a write of one address in one
cycle would return undefined data. The RTL never issues one, and assertions in ``nakara_cir`` check in every
cycle of every bench run that each port has at most one requester and that the two ports never access the
same address.

Result port pipeline
--------------------

A read passes five registers, planned along the data flow:

.. list-table::
   :header-rows: 1

   * - Edge after ``res_rd`` is driven
     - Stage
     - Planned place
   * - 1
     - address register
     - east edge
   * - 2
     - port A address register
     - beside the bank address mux
   * - 3
     - SRAM access
     - banks
   * - 4
     - read-data register
     - at each bank's pins
   * - 5
     - unpermute and output register
     - east edge

No region holds these registers, and in run 09 the placer put some of them a few hundred microns from the
planned place, with the read path still meeting setup. The status word that ``nakara_cir`` assembles enters
the output register at edge 5 in place of the unpermuted word, bit 164 included, so the flag adds no stage.
The latency is the same in every state. What a read returns in each state is specified in the interface
specification.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.25:1 rectangle less a north-east keep-out of 22% of the die's width by 28% of its
height. The keep-out is for the chip's trim fuse bank and takes no cells, rows, signal routing or power grid.
The die is sized so that the synthesized cell area with scan flops plus the macro area fills 46% of the core
area outside the keep-out, which is the utilization that the own floorplan check holds. The outline is
fixed at RTL freeze.

The flow's die-size step, which runs before the floorplan, takes a die of width W = 1.25 H, a core margin
of 9.6 um on the west and east and 11.34 um on the south and north, and the keep-out measured from the die's
corner. It solves

- (W - 19.2 um) (H - 22.68 um) - (0.22 W - 9.6 um) (0.28 H - 11.34 um) = (A\ :sub:`cells` +
  A\ :sub:`macros`) / 0.46

for H by bisection and rounds the core up to whole sites (0.48 um) and rows (3.78 um). The floorplan script
then moves the keep-out's west and south edges outward onto the site and row grid. The eight macros take
8 x 702.83 um x 136.97 um = 0.770 mm\ :sup:`2`.

From release 1.1 the flow keeps the frozen outline of 2101.92 x 1682.10 um (``CIR_DIE_UM``) instead of
solving it again, because the outline is part of the block's interface. Release 1.1's cells need 46.1% of
the core outside the keep-out, within the own floorplan check's 1.5 points of 46%.

Sign-off's ``utilisation_pct`` counts the whole core, and the keep-out takes 6% of it, so at the same
contents it reads about 43%.

Macro rows
~~~~~~~~~~

Each SRAM is 702.83 um by 136.97 um. Every signal pin sits on one long edge on Metal2 (the south edge in
R0), and the supply straps are vertical on Metal4. The macros block Metal1 to Metal4 and Metal5 carries the
grid, so every pin edge must face open logic area. The macro script places the banks in three rows and fixes
them:

.. list-table::
   :header-rows: 1

   * - Row
     - Banks, west to east
     - Place
     - Pins face
     - Orientation
   * - north
     - 6, 7
     - abutted, flush with the north and west core edges
     - north band
     - R0
   * - center bar, upper
     - 4, 5
     - lower edge one row (3.78 um) above the die's center line
     - north band
     - MX
   * - center bar, lower
     - 2, 3
     - upper edge on the die's center line
     - south band
     - R0
   * - south
     - 0, 1
     - abutted, flush with the south and west core edges
     - south band
     - MX

The center line is the die's mid-height rounded down to the row grid. The bar is split into a west column
(banks 2 and 4) and an east column (banks 3 and 5) by a gap of 200 um, plus site rounding, centered on the
die. The bar's two rows face each other with their upper edges, where each bank's own N-well reaches the edge
and its Metal2 comes within 0.03 um of it, so the kit's NW.b and M2.b need the row of space between them.
Every bank has a halo of 20 um, in which the rows are cut, so no cell sits there. Each pin edge faces
an open band, and no pin channel is needed. No region holds any logic, and the timing-driven placer puts
every cell. In run 09 it put the input and the rotator lanes at the west end, the permute west of the gap,
and the lag rows, the broadcast register, the unpermute selects and the result port at the east end, below
the keep-out.

The abutted north row ends 2 x 702.83 um from the west core edge. The macro script measures its clearance
to the keep-out and stops with an error when it is less than the 20 um halo.

Pins
~~~~

The floorplan script places every signal pin from the committed pin order. Each group is spread evenly
between two fractions of its edge's length, counted from the south or west end. Pins on the west and east
edges are on Metal3, pins on the south edge on Metal2, and no pin is on the north edge. The supply pins are
the TopMetal1 straps (see `Power grid`_).

- The sample input (65 pins) is on the west edge from 0.30 to 0.70 of its height, facing the open area west
  of the center bar where both bands meet.
- The result port (266 pins) is on the lower east edge below the keep-out: ``res_rd`` and ``res_addr``
  from 0.04 to 0.06 of its height, and ``res_valid``, ``res_done`` and ``res_data`` from 0.07 to 0.56,
  about 3.2 um apart.
- The delimiter, the clocks and resets, the ring and the test pins (40 pins) are on the south edge from
  0.800 to 0.980 of its width, east of the south macro row.

The order of every pin is tabled in the integration notes, section Pins.

Delivered outline
~~~~~~~~~~~~~~~~~

The RTL is frozen at the state of commit ``d8f2862``, the last commit that changed ``rtl/``. The figures
below come from its synthesis and floorplan, except the last row and the bar's upper bank row and the
north band, which are those of the floorplan of release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``LAG_ROWS`` chosen
     - 2
   * - Synthesized cells (ABC buffers and tie cells left out)
     - 39,860
   * - Flip-flops
     - 6,190
   * - Cell area, without and with scan flops
     - 633,097 and 722,946 um\ :sup:`2`
   * - Macro area
     - 770,133 um\ :sup:`2`
   * - Die, width x height
     - 2101.92 x 1682.10 um
   * - Core, width x height
     - 2082.72 x 1659.42 um, from (9.60, 11.34) um
   * - Keep-out, width x height
     - 462.72 x 472.50 um, from (1639.20, 1209.60) um to the north-east corner
   * - Bank rows, lower edges
     - south 11.34 um, bar 702.19 and 842.94 um, north 1533.79 um
   * - Bar columns, west edges
     - 247.68 and 1151.04 um (gap 200.53 um)
   * - Bands between the macro edges
     - south 553.88 um, north 553.88 um
   * - North-row clearance to the keep-out
     - 223.94 um
   * - Utilization outside the keep-out (own check)
     - 46.0%
   * - Sign-off ``utilisation_pct`` of the routed block (run 07)
     - 47.8%

After the freeze, an RTL change needs a reason from a report, a review or a failing test, and the outline
is derived again from the new synthesis.

Power grid
----------

The grid uses Metal1 rails 0.44 um wide along the cell rows, Metal5 straps 2.2 um wide at a 20 um pitch that
run horizontally across each bank and connect to its vertical Metal4 straps, and vertical TopMetal1 straps
2.2 um wide at a 75.6 um pitch, which are the block's supply pins. The rails connect to TopMetal1, and
TopMetal1 connects to Metal5 over the banks. TopMetal2 is left to the chip.

Rows, rails, straps, fill and IR-drop feed points all end at the keep-out boundary, because the chip's fuse
bank has metal of its own in that corner. The floorplan script puts a placement blockage and routing
obstructions on Metal1 to TopMetal1 over the keep-out, and the grid generator stops the straps at the
obstructions. The rows end one site short of the keep-out, and the row just below it is trimmed as well,
because a row's rail straddles its top edge. The own floorplan check looks for grid shapes in the corner,
and a GDS check looks for any shape there. The delivered LEF gives the outline without the corner on its
``OVERLAP`` layer.

Static IR drop must stay under 3% per rail. It is measured from feed points where the chip's TopMetal2 straps
are assumed to cross the TopMetal1 straps, at the pitch stated in the integration notes. The 3% is the
block's share, because the chip's own drop down to those crossings adds to it.

Clock tree
----------

The flow builds the ``clk`` tree in three steps, and ``ring_clk`` gets its tree in the same run.

1. Before the tree, both clock pins of every bank (16 pins) are moved from ``clk`` to a net of their own, so
   that the tree builder balances only the registers and the clock gates.
2. The tree builder builds both trees from ``sg13g2_buf_8`` with ``sg13g2_buf_4`` leaves, each leaf taking
   up to 16 sinks within 80 um, with buffers every 100 um and no dummy loads. Its own repair after the
   tree is skipped.
3. After the tree, a script stacks the delay chains that cross the banks on their drivers, moves tree
   buffers back to the side of the banks where their driver and loads lie, splits the clock nets that cross a macro row, hangs the banks on a branch of their own,
   brings the registers on port paths to within 0.25 ns of the mean register, and then repairs setup
   and hold.

Release 1.0 built every level from ``sg13g2_buf_16`` with clusters of 8 sinks, and its tree took 19.0 mW of
the workload's 74.2 mW (run 12). The buf_8 trunk with buf_4 leaves drives the same sinks within the 150 ps
clock-pin slew limit at the typical corner. Sizing every buffer down to its load as well, to 0.16 ns of
slew at the slow corner, took the tree to 6.5 mW, but it also slowed the chains of delay buffers that
balance the ungated registers against the gated trees. The mean register latency at the slow corner rose
to 4.09 ns, and the registers on port paths spread to within 0.499 ns of their mean arrival against
sign-off's 0.5 ns (run 14). That step is therefore not taken.

Sign-off holds the registers on port paths within 0.5 ns of the mean register at every corner, and the
ports' budgets count from that mean. The smaller buffers leave the gated trees less evenly balanced than
release 1.0's: in run 18 the sample input registers beside the fold path's gate came out of the tree
0.475 ns early at the slow corner, and the result port's address registers 0.433 ns late, on the
placement's estimate. The script therefore puts a ``sg13g2_buf_2`` in front of each tree buffer that clocks
a port register more than 0.25 ns early, one a round, and takes out the delay buffer nearest to each port
register more than 0.25 ns late, upsizing the buffer above it, which then drives the removed buffer's
loads.

The tree builder puts branch points inside the center bar, and legalizing moves each to the nearer edge
of it, from which it reaches loads on the far side round the banks. The placement's estimate takes such a
crossing as a straight wire, while the global router goes round the bank row: in run 19 crossings of
about 0.3 mm were routed in 1.9 to 2.3 mm. The tree builder's delay buffers, which it adds to balance the
branches, come in chains of buffers that each drive the next; legalizing put the links of one chain on
alternate edges, and the chain in front of fold bank 4's gate clocked its registers 0.8 ns later at the
fast corner after global routing than the tree stage had estimated. The script therefore stacks every
chain of delay buffers that crosses a bank anywhere between its driver and its last buffer on its
driver, the branch point that it delays, and repeats until no chain moves. It then moves every other tree
buffer whose driver and loads all lie across a bank from it, and on one side, to their center (or, where
that center falls inside a bank, to the nearest of them).

A clock net is then split when its driver is a tree buffer (a clock or delay buffer) and a bank lies
between the driver and some of its sinks. A copy of the driver is placed at the center of the far sinks
and drives them. It is fed from the driver's input net, or from the driver's output when the input net
already has 8 loads. Where every sink is across, the driver itself moves to them instead. The split took
the clock-pin slew at the typical corner from 419 ps in run 06 to 90.6 ps in run 07.

The bank branch has one ``sg13g2_buf_16`` at the die center, one ``sg13g2_buf_8`` for each pair of banks
that face the same band, and one ``sg13g2_buf_4`` 25 um in front of each bank's clock pins, which drives
``A_CLK`` and ``B_CLK``. Pairs are formed nearest first, which pairs the two banks of each row. The
branch is first hung on the ``clk`` port net. The script then measures how far the banks' clock leads the
mean register at the slow corner. When the lead exceeds the 1.2 ns target by more than 0.05 ns, the branch
is moved to the tree net whose arrival comes closest to taking up the excess, with a small penalty for
distance from the die center. Only nets that are reached from the port through buffers alone and have fewer
than 8 loads qualify, because a net behind a clock gate would stop the banks.

The 1.2 ns target covers the banks' 1.03 ns input hold less a fold register's 0.32 ns clock-to-output with
margin, and gives the read path the same time. In run 07 the lead was 1.615 ns on the port net, 1.323 ns
after the move and 1.453 ns after routing, which is over the target. The latency of the registers and the
port skew are given in the integration notes, section Results.

Timing that shapes the RTL
--------------------------

The SRAM clock-to-data time is 5.3 to 5.5 ns at the slow corner. Against 7.011 ns less 0.24 ns of
uncertainty and 5% derate, 7.011 - 0.24 - 1.05 x 5.5 = 1.0 ns remain for the wire and the setup of the next
register, before the banks' clock lead is added. The read data therefore goes straight into a read-data
register of its own bank with no logic in between.

The SRAM input hold time is 1.03 ns at the slow corner and 0.40 ns at the fast corner on the data pins, and
0.85 and 0.34 ns on the address pins. About 420 inputs switch (addresses, enables and port B data). The
banks' clock therefore arrives ahead of the clock of the registers that drive them, as described under
`Clock tree`_.

The result port's fixed latency leaves one whole cycle for the unpermute and its wire from the read-data
registers to the east-edge output register. The broadcast of eight samples to every lag row and the
eight-lane sum of the frequency loop also cross the center, and both are pipelined because their latency is
free. Every input on ``clk`` goes straight into a register or a clock-gate enable, and every output comes
from a register, because the port budgets leave 3.17 ns inside the block for the sample and delimiter
inputs, 3.57 ns for the result port inputs and 3.27 ns for its outputs. The exceptions are ``sfd_sync`` and
``sfd_found``, which pass a few gates of the state decode before their registers, within the same 3.17 ns.

Size
----

The first estimate is 12,800 + 2,600 G cells before the flow's buffers (23,200 at G = 4). It is made up of
the lag rows at 2,600 each, the rotator lanes at 600 each, the fold banks at 400 each, the permutes at
1,600, the ring and configuration at 700 and the rest at 2,500. Scan adds 11 to 13% of area, and the clock
tree and repair another 15 to 20%.

The cells are counted at the first synthesis, and ``LAG_ROWS`` is then set within 2 to 6 to the value whose
count comes nearest 33,000. Every value in that range is full function, and more rows only shorten the
sweep. If the count is still off 33,000, the planned size is corrected, and no logic is added or removed
to reach it.

The first synthesis gave 47,397 cells at G = 4 and 39,243 at G = 2 (run 01), so ``LAG_ROWS`` is 2 and the
planned size is corrected to about 40,000 cells. The estimate above was low mainly in the rotator lanes
(about 1,050 cells each), the lag rows (about 3,400 each), and the correlator's own control and write-out
and the peak, which it left out. At G = 2 a sweep takes 8,211 cycles (57.6 us).

Verification
------------

The NumPy reference model (``model/nakara_model.py``) comes before the RTL and is bit-exact at the ports. It
knows beats, never cycles, and its self-test checks it against small independent computations.

The self-checking testbench is written from this specification and the interface specification, not from
the RTL. It checks every result and status word against the model, and every sweep's length against the
exact count under `Correlator`_. It has fourteen tests in twelve runs, which together take under 40 seconds,
and it holds one instance of the design at the chosen ``LAG_ROWS``. ``sweep_start`` runs after ``strobes``
and ``ring_load_reset`` after ``ring`` in one simulation each, after a reset of both domains. Release 1.1's
testbench had the first eight tests, and release 1.2 adds the four ``flag_`` runs and those two tests.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it drives and checks
   * - ``workload``
     - Valid on 7 cycles in 8 for whole symbols. It prints ``FIGURE sweep_cycles`` and
       ``FIGURE fold_msps``, and its activity gives the power estimate.
   * - ``full_rate``
     - A valid beat on every cycle, with ``sfd_found`` before the last symbol, and length fields that clamp.
   * - ``offsets``
     - Offsets that are not a multiple of 8, and offsets 1,016 to 1,023, with gaps in the stream.
   * - ``saturation``
     - Result saturation and the peak at full scale, with ties.
   * - ``freq_loop``
     - A frequency offset that the loop must pull in, a second frame after the stream has run on, and a
       restart while a loop update is in flight. Every frame must match the model started from the fixed
       state, which is what two instances must agree on.
   * - ``strobes``
     - Each delimiter strobe in each state, both strobes on one edge, and reads in flight across a start.
   * - ``sweep_start``
     - Three 16-symbol frames that stop on their length at edge X, with ``sfd_found`` in wait at X + 21, at
       the drain's last edge X + 16 and in the drain at X + 15, each followed by ``sfd_sync`` on the first
       edge of the sweep, which must only set the dropped-frame flag. ``res_done`` must rise exactly at the
       sweep count after the start, with the frame's results, peak and status.
   * - ``ring``
     - Ring loads in every state, a second load while one is pending, the load-refused flag, and
       ``ring_rst_n`` alone at twelve points of a transfer with shifts and loads on the edges around its end.
   * - ``ring_load_reset``
     - A load accepted while ``rst_n`` holds the ``clk`` side, then ``ring_rst_n`` after ``clk`` edge 3 of the
       release and ``ring_load`` in the ring reset, or at ``ring_clk`` edge 1 or 2 after it, before the
       ``clk`` side copies the hold register. The frame that follows must give the loaded configuration's
       results. For the loads at edges 1 and 2 the bench runs ``clk`` at 100 ns around the release, because
       edges 3 to 6 span only 21 ns at its stated period.
   * - ``clk_reset``
     - ``rst_n`` alone in mid-frame, reads on the edges around its end, ``sfd_sync`` on every cycle until the
       configuration returns, a load during the refetch, and a frame without a new load.
   * - ``flag_clamp``
     - A frame in which only R\ :sub:`Q` of the lags 8q + 7 clamps at a result shift of 0, by less than
       twice full scale, and the same frame at a shift of 1 without a clamp. A third frame clamps only
       R\ :sub:`I` of lag 80, so that no later write of its sweep clamps. ``sfd_sync`` is ignored in the
       sweeps, once on the edge at which the sweep ends. The first two frames are the one-sum pair of
       Q of lane 7, and pairs for I and Q of lanes 0 and 1 and I of lane 2 follow. A last frame of 150
       symbols puts the lag sums of lane 0 between -2\ :sup:`20` and -2\ :sup:`19` at a shift of 5, where
       nothing clamps.
   * - ``flag_full_scale``
     - Largest results of exactly 32,767 and -32,768 without a clamp at a shift of 2, the same frame clamped
       at a shift of 1, and exactly full scale again, then one-sum pairs for Q of lane 2 and I and Q of
       lanes 3 and 4, and the full-scale frame at a shift of 3, where the sums of lane 0 reach
       2\ :sup:`17` without a clamp.
   * - ``flag_resets``
     - ``rst_n`` alone in the sweep after clamped writes and in done, ``ring_rst_n`` alone in the sweep and
       in done, each with a status read on the first edge after the reset, then a frame without a clamp,
       then one-sum pairs for I and Q of lanes 5 and 6 and I of lane 7.
   * - ``flag_long``
     - A 512-symbol frame whose lag sums reach 2\ :sup:`21` or more, negative in I of lane 2 and positive in
       Q of lane 5, so that at a result shift of 6 only bit 21 shows their clamps, and the same frame at a
       shift of 7 without a clamp. Since a tap gains at most 32 in a symbol at angle 0, and 127 x 512 x 32
       is less than 2\ :sup:`21`, the loop turns freely and each sample of the two lanes is picked for the
       angle that rotates it. The run simulates about 1 ms, the longest of all.

Every test except ``workload``, the ``flag_`` runs, ``sweep_start`` and ``ring_load_reset`` also issues a
random read in about half of all cycles, so reads are checked in every state and at address 127. The
``flag_`` runs, ``sweep_start`` and ``ring_load_reset`` read the status word in every cycle that has no
result read, which compares bit 164 and the strobes' outcomes with the model on every edge of every state.

Each of the sixteen clamp detects needs a frame in which it alone fires, since the OR of the detects hides a
detect that never fires whenever another sum clamps with it. A one-sum pair is two 16-symbol frames on the
same beats. At a result shift of 0 only one sum of the selected word clamps, in the lags of its lane and by
less than twice full scale, so the flag must be set. At a shift of 1 that sum still lies between
2\ :sup:`15` and 2\ :sup:`16` in magnitude and nothing clamps, so the flag must stay clear. A detect stuck
at 0 fails the first frame, and a detect whose mask belongs to the shift below fails the second. The
sixteen pairs cover every sum once, but they test a mask error that reaches one detect only at shifts 0 and 1.

The detects share one mask. A mask bit set one shift too early fails at shifts 1, 2, 3, 5 and 7, where some
frame has a sum just below its limit without a clamp, and not at shifts 4 and 6. A mask bit cleared one shift
too early fails at shifts 0, 1 and 6 only, since no frame clamps by bit 17, 18, 19 or 20 alone.

The case generator checks the model's flag against the results before sat16. It also stops when a ``flag_``
frame loses what it is there for, such as the one clamped lane or lag, the exact full scale, or the sums of
``flag_long`` whose bits 22 and 21 differ. For a one-sum pair it applies the detects' rule to the 23-bit sums
of the model's fold: in both frames bits [22:15] differ only in the pair's sum and bits [22:16] differ in
none. It also stops when the pairs do not cover each of the sixteen sums once, and when the last frames of
``flag_clamp`` and ``flag_full_scale`` clamp, or have no sum whose bit 14 + shift differs from its sign.

A mutant check builds the testbench on twenty-one altered copies of the flag's RTL and runs ``flag_clamp``,
``flag_full_scale``, ``flag_resets``, ``saturation`` and ``flag_long`` on each. The alterations are the
clamp bit off by one, the shift ignored, the shift taken one less, the sign ignored in the detect, the two
arms of the detect's sign test swapped, bit 21 never tested, the top bits taken one place low, the clear
removed, I of lane 0 or Q of lane 7 left out of the OR, the detect of I of lane 2 or of Q of lane 5 stuck
at 0, the mask of the detect of I of lane 0 taken with bit 0 of the shift at 0, the mask of the detect of
Q of lane 6 taken for the next shift up, mask bit 2 or mask bit 4 of all detects taken with bit 0 of the
shift at 0, the write qualifier ignored, a flag that is not sticky, bit 164 not masked by ``res_done``,
``select_active`` in place of ``select_write``, and a reset value of 1.
Every one must fail a run except the last two, which no port can show. A reset value of 1 is cleared at the
start that every sweep needs and hidden by ``res_done`` until that sweep ends. The row of the last pass that
writes nothing holds lag word 0 again, so counting it adds no clamp that word 0 has not shown. The check
fails when any other alteration survives or cannot be built.

The workload counts ``sweep_cycles`` from the edge that samples ``sfd_found`` in wait, driven 64 cycles after
the beat that completes the last symbol, to the edge that sets ``res_done``. ``fold_msps`` is 8 B / (C T),
where B is the number of valid beats from beat 0 to the beat that completes the last folded word, C the
number of cycles over the same edges counted inclusively, and T the bench's clock period of 7.011 ns. The specification's
limits are at most 14,262 sweep cycles and at least 998.4 MS/s.

Outside the testbench, the project's own scripts simulate a scan shift through every chain and run a short
four-state simulation (Icarus) in which no control output is unknown after reset.
