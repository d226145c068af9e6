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
     - Lane-to-bank rotation of the eight rotated samples (14 bits each). It is placed centrally so that
       every bank receives only its own 14 bits.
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
   * - ``cir_peak``
     - Running maximum of the result magnitude.
   * - ``cir_result_port``
     - Five-stage read pipeline and the status word.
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
later symbol reads the stored word on port A and writes sat16(stored + r) for I and Q on port B three or four
cycles after the read, where sat16 clamps to -32,768 to 32,767. Word w is read again 127 beats later, so
the two ports never meet on one address. On a restart, fold reads and writes of the old frame that are still
in the pipeline are discarded.

Fold saturation cannot be reached. Even at the 7-bit extremes, 512 symbols span only -32,768 to 32,256. It
is kept because the customer's requirements ask for it, and its branches carry a coverage exclusion that
gives this arithmetic as the reason.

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

A pass is 127 reads plus fill and drain, about 136 cycles. From the start of the sweep to ``res_done`` the
sweep must take at most 140 ceil(127 / G) cycles.

.. list-table::
   :header-rows: 1

   * - G
     - Passes
     - Sweep at 136 cycles a pass
     - Bound at 140 cycles a pass
   * - 2
     - 64
     - 8,704 cycles (61.0 us)
     - 8,960 cycles
   * - 3
     - 43
     - 5,848 cycles (41.0 us)
     - 6,020 cycles
   * - 4
     - 32
     - 4,352 cycles (30.5 us)
     - 4,480 cycles
   * - 5
     - 26
     - 3,536 cycles (24.8 us)
     - 3,640 cycles
   * - 6
     - 22
     - 2,992 cycles (21.0 us)
     - 3,080 cycles

Every value is inside the firmware's 100 us, which is the specification's limit of 14,262 cycles.

Peak
~~~~

The magnitude of a result is M = \|R\ :sub:`I`\| + \|R\ :sub:`Q`\|, kept in 17 bits because it reaches
65,536. The peak is the lag with the largest M over all 1,016 lags, and the lowest lag wins a tie. The peak
fields are cleared at an accepted start.

Frame control
-------------

``cir_control`` has six states: idle, accumulate, drain, wait, sweep and done. ``rst_n`` puts it in idle.
Every strobe is judged by the state in force at the edge that samples it. A start accepted at edge E puts
the block in accumulate for every later edge, while ``res_done`` and the status fields show the change from
edge E + 1 because the strobes are registered at the pins.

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
     - last fold write issued, ``sfd_found`` recorded
     - sweep
   * - drain
     - last fold write issued, ``sfd_found`` not recorded
     - wait
   * - wait
     - ``sfd_found`` recorded
     - sweep
   * - sweep
     - last result and peak written
     - done
   * - sweep
     - ``sfd_sync``
     - sweep, dropped-frame flag set
   * - done
     - ``sfd_sync``
     - accumulate (start), ``res_done`` falls

A restart takes precedence over every other event at the same edge. ``sfd_found`` is recorded only in
accumulate, drain and wait, and an accepted start clears the record. The configuration can be invalid only
in idle, because only ``rst_n`` clears it and ``rst_n`` also returns the state to idle. The outcome of
every strobe in every state, as you see it at the ports, is tabled in the interface specification.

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
firmware must load again when it reads it set.

The handshake is four-phase through two-flop ``cir_sync`` synchronizers. When the ``clk`` side sees the
request high and its acknowledge low, it copies the hold register into the active configuration, sets
configuration valid and raises the acknowledge. The ring side drops the request when it sees the
acknowledge, and the ``clk`` side drops the acknowledge when it sees the request low. The ring side's
acknowledge synchronizer has no reset, so it shows the true level as soon as ``ring_rst_n`` ends.

After ``rst_n`` the ``clk`` side raises ``need``, which is synchronized into the ring domain. When the ring
side sees ``need`` high, its valid flag set and no request pending, it raises a request by itself. ``need``
falls when a copy completes. The configuration therefore returns after a reset of ``clk`` alone without
firmware action.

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

``cir_clock_gate`` wraps ``sg13g2_slgcp_1``, and its test enable comes from ``scan_en``. Clock gates cover the
rotator and fold pipeline, the lag rows, the result port registers, the configuration registers and the
read-data registers. The read-data registers serve the fold, the correlator and the result port, so their
enable is the OR of all three.

SRAM use
--------

Every bank is an RM_IHPSG13_2P_256x32_c2_bm_bist behind ``cir_sram_bank``. Port A only reads and port B only
writes. The unused pins are tied as follows:

- Port A: ``A_WEN``, ``A_DIN`` and ``A_BM`` at 0, ``A_MEN`` driven with ``A_REN``.
- Port B: ``B_REN`` at 0, ``B_BM`` at all ones, ``B_MEN`` driven with ``B_WEN``.
- Both ports: every BIST pin at 0, ``A_DLY`` and ``B_DLY`` at 1.

All banks share one address on each port, and each port has exactly one requester in any cycle.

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

Assertions in ``nakara_cir`` check in every cycle of every bench run that each port has at most one
requester and that the two ports never access the same address.

Result port pipeline
--------------------

A read passes five registers, placed along the data flow:

.. list-table::
   :header-rows: 1

   * - Edge after ``res_rd`` is driven
     - Stage
     - Place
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

The latency is the same in every state. What a read returns in each state is specified in the interface specification.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.25:1 rectangle less a north-east keep-out of 22% of the width by 28% of the height. The
keep-out is for the chip's trim fuse bank and takes no cells, signal routing or power grid. The starting
utilization U is 46%, counted by the project's own floorplan check as synthesized cell area with scan
flops plus macro area, over the core area outside the keep-out. The outline is fixed at RTL freeze.

With a core of width W = 1.25 H, the area outside the keep-out is (1 - 0.22 x 0.28) W H = 0.9384 W H, so

- H = sqrt((A\ :sub:`cells` + A\ :sub:`macros`) / (0.46 x 0.9384 x 1.25))
- W = 1.25 H

The eight macros take 8 x 702.83 um x 136.97 um = 0.770 mm\ :sup:`2`. The derivation takes the core as the
die, and the core margin that the floorplan script sets is added around it.

.. list-table::
   :header-rows: 1

   * - Cell area
     - Die (W x H)
     - Keep-out (wide x tall)
     - North-row clearance
     - Band height
   * - 0.42 mm\ :sup:`2`
     - 1.856 x 1.485 mm
     - 408 x 416 um
     - 22 um
     - 429 um
   * - 0.60 mm\ :sup:`2`
     - 1.992 x 1.593 mm
     - 438 x 446 um
     - 128 um
     - 483 um

Sign-off's ``utilisation_pct`` counts the whole core, so at the same contents it reads 46% x 0.9384, about
43%.

Macro rows
~~~~~~~~~~

Each SRAM is 702.83 um by 136.97 um. Every signal pin sits on one long edge on Metal2 (the south edge in
R0), and the supply straps are on Metal4. The macros block Metal1 to Metal4 and Metal5 carries the grid, so
every pin edge must face open logic area. The macros are placed in three rows:

.. list-table::
   :header-rows: 1

   * - Row
     - Banks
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
     - mid-height, back to back with the lower half
     - north band
     - MX
   * - center bar, lower
     - 2, 3
     - mid-height
     - south band
     - R0
   * - south
     - 0, 1
     - flush with the south and west core edges
     - south band
     - MX

Every macro has a halo of 20 um. The band between two rows is H / 2 - 2 x 136.97 um - 2 x 20 um tall, so
every pin edge faces an open band and no pin channel is needed. The center bar is split into a west and an
east column by a gap of about 200 um at the die's center. The unpermute and the correlator input register
sit in that gap, where both bands meet. The lag rows and the result port fill the east ends of the bands
under the keep-out, and the input, rotator and permute fill the west ends.

The abutted north row and its halo end 2 x 702.83 + 20 = 1,426 um from the west core edge, while the
keep-out begins at 0.78 W. The north row therefore clears the keep-out for any core width of 1,828 um or
more. If the final width is smaller, the north-east bank moves and the bar shifts to keep a band in front of
it.

Pins
~~~~

The sample input is on the west edge, in front of the bands. The result port is on the lower east edge
below the keep-out, which offers 0.72 H (1,069 um or more). Its 267 pins on Metal3 need about 510 um there at
four tracks (1.92 um) a pin. The
delimiter, the ring, the test pins and the clocks and resets are on the south edge, east of the south
macro row.

Measured figures
~~~~~~~~~~~~~~~~

The figures below come from the synthesis and floorplan of commit ``d8f2862`` (runs 01 and 03 in runs/).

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
   * - Cell area with scan flops
     - 0.723 mm2
   * - Core W x H
     - 2082.72 x 1659.42 um
   * - Die W x H
     - 2101.92 x 1682.10 um
   * - Keep-out, wide x tall
     - 462.72 x 472.50 um
   * - North-row clearance to the keep-out
     - 223.94 um
   * - Utilization outside the keep-out (own check)
     - 46.0%
   * - Sign-off ``utilisation_pct`` of the routed block (run 07)
     - 47.8%

RTL freeze
~~~~~~~~~~

The RTL is frozen at the state of commit ``d8f2862``, the last commit that changed ``rtl/``. The frozen RTL
synthesizes to 39,860 cells and 633,097 um2 of logic, or 722,946 um2 with scan flops, beside 770,133 um2 of
macros. At 46% utilization that gives the outline below, which is the one delivered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, width x height
     - 2101.92 x 1682.10 um
   * - Core, width x height
     - 2082.72 x 1659.42 um
   * - Keep-out, width x height
     - 462.72 x 472.50 um, from (1639.20, 1209.60) um to the north-east corner

After the freeze, an RTL change needs a reason from a report, a review or a failing test, and the outline
is derived again from the new synthesis.

Power grid
----------

The grid uses Metal1 rails along the cell rows, Metal5 straps that run horizontally across the macros and
connect to their vertical Metal4 straps, and vertical TopMetal1 straps, which are the block's supply pins.
TopMetal2 is left to the chip. Rows, rails, straps, fill and IR-drop feed points all end at the keep-out
boundary, because the chip's fuse bank has metal of its own in that corner. A placement or routing blockage
does not stop power straps, so the power grid script cuts them out itself and the own floorplan check looks
for grid shapes in the corner. The delivered LEF describes the outline without the corner.

Static IR drop must stay under 3% per rail. It is measured from feed points where the chip's TopMetal2 straps
are assumed to cross the TopMetal1 straps, at the pitch stated in the integration notes. The 3% is the
block's share, because the chip's own drop down to those crossings adds to it.

Timing that shapes the RTL
--------------------------

The SRAM clock-to-data time is 5.3 to 5.5 ns at the slow corner. Against 7.011 ns less 0.24 ns of
uncertainty and 5% derate, 7.011 - 0.24 - 1.05 x 5.5 = 1.0 ns remain for the wire and the setup of the next
register. The read data therefore goes straight into a register at the bank's pins with no logic in between.

The SRAM input hold time is 1.03 ns at the slow corner and 0.40 ns at the fast corner on the data pins, and
0.85 and 0.34 ns on the address pins. About 420 inputs switch (addresses, enables and port B data). The
clock tree must bring the macro clock earlier than the clock of the registers that drive it, by an amount
sized from 1.03 ns plus the hold uncertainty. That advance also helps the read path. Where the advance
cannot be built, hold buffers on those inputs must be budgeted in the area.

The result port's fixed latency leaves one whole cycle for the unpermute and its wire from the read-data
registers to the east-edge output register. The broadcast of eight samples to every lag row and the
eight-lane sum of the frequency loop also cross the center, and both are pipelined because their latency is
free. Every port register sits at its pin, because the port budgets leave 3.17 ns inside the block for the
sample and delimiter inputs, 3.57 ns for the result port inputs and 3.27 ns for its outputs.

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
and the peak, which it left out. At G = 2 a sweep takes 8,212 cycles (57.6 us).

Verification
------------

The NumPy reference model (``model/nakara_model.py``) comes before the RTL and is bit-exact at the ports. It
knows beats, never cycles, and its self-test checks it against small independent computations.

The self-checking testbench is written from this specification and the interface specification by someone other than
the RTL's author. It checks every result and status word against the model. It has eight runs, which
together take under 40 seconds, and it holds one instance of the design at the chosen ``LAG_ROWS``.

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
   * - ``ring``
     - Ring loads in every state, a second load while one is pending, the load-refused flag, and
       ``ring_rst_n`` alone at twelve points of a transfer with shifts and loads on the edges around its end.
   * - ``clk_reset``
     - ``rst_n`` alone in mid-frame, reads on the edges around its end, ``sfd_sync`` on every cycle until the
       configuration returns, a load during the refetch, and a frame without a new load.

Every run except ``workload`` also issues a random read in about half of all cycles, so reads are checked in
every state and at address 127.

The workload counts ``sweep_cycles`` from the edge that samples ``sfd_found``, driven 64 cycles after the beat
that completes the last symbol, to the first edge at which ``res_done`` is high. ``fold_msps`` is 8 B / (C T),
where B is the number of valid beats from beat 0 to the beat that completes the last folded word, C the
number of cycles over the same edges counted inclusively, and T the bench's clock period of 7.011 ns. The specification's
limits are at most 14,262 sweep cycles and at least 998.4 MS/s.

Outside the testbench, the project's own scripts simulate a scan shift through every chain and run a short
four-state simulation (Icarus) in which no control output is unknown after reset.
