Nakara-CIR interface
====================

You feed Nakara-CIR samples on the west edge, mark the frame with the delimiter strobes on the south edge and
read the results on the lower east edge. The configuration arrives through a register ring on its own
25 MHz clock. Everything except the ring and the test pins runs on ``clk``. The function behind these ports
is described in the specification. Release 1.2 changes three things at the ports. Bit 164 of the status
word, which always read 0 in release 1.1, tells you whether the frame's results were clamped. The sweep
starts at the edge that samples ``sfd_found`` in wait or at the end of the drain, and a ``ring_load`` while
the ring domain is in reset is ignored. Every port, pin, budget, ring bit and other status field is as in
release 1.1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget in ``func``
   * - ``clk``
     - in
     - 1
     -
     - south
     - 7.011 ns period
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - 7.0 ns maximum delay to its synchronizer
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - 40 ns period
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - 7.0 ns maximum delay to its synchronizer
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - west
     - input 3.6 ns
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - input 3.6 ns
   * - ``sfd_sync``, ``sfd_found``
     - in
     - 1 each
     - ``clk``
     - south
     - input 3.6 ns
   * - ``sfd_offset``
     - in
     - 10
     - ``clk``
     - south
     - input 3.6 ns
   * - ``res_rd``
     - in
     - 1
     - ``clk``
     - lower east
     - input 3.2 ns
   * - ``res_addr``
     - in
     - 7
     - ``clk``
     - lower east
     - input 3.2 ns
   * - ``res_data``
     - out
     - 256
     - ``clk``
     - lower east
     - output 3.5 ns
   * - ``res_valid``, ``res_done``
     - out
     - 1 each
     - ``clk``
     - lower east
     - output 3.5 ns
   * - ``ring_in``, ``ring_shift``, ``ring_load``
     - in
     - 1 each
     - ``ring_clk``
     - south
     - input 16 ns
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - south
     - output 16 ns
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static in ``func``
     - south
     - low in ``func``
   * - ``scan_in``
     - in
     - 9
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
     - south
     - input 3.6 ns on ``clk``, 16 ns on ``ring_clk``, used in ``shift`` only
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``
     - south
     - output 3.5 ns on ``clk``, 16 ns on ``ring_clk``, used in ``shift`` only

An input budget is the external delay before the capturing edge and an output budget the external delay
after the launching edge, each with a minimum of 0 ns. The ring ports have the same budget in both modes.
In ``shift`` every port has 16 ns in and out of the 40 ns tester clock. Every input is driven by
``sg13g2_buf_2`` and every output carries 20 fF. Every output comes straight from a flip-flop.

Samples
-------

A beat carries eight complex samples, with lane 0 the earliest. Every value is a 4-bit two's complement
number from -8 to 7.

.. list-table::
   :header-rows: 1

   * - Bits of ``s_axis_tdata``
     - Content
   * - [8l+3:8l]
     - I of lane l
   * - [8l+7:8l+4]
     - Q of lane l

``s_axis_tvalid`` marks a beat, and there is no ``tready``. Beats that arrive while no frame accumulates are
dropped. The block accepts a beat on every cycle.

Delimiter strobes
-----------------

``sfd_sync`` and ``sfd_found`` are levels sampled at every ``clk`` edge, and a strobe is one cycle high. A
strobe held high for several cycles acts at each of those edges. ``sfd_offset`` is sampled at every edge that
samples ``sfd_sync`` high and is used when the start is accepted. The first valid beat after the accepted
edge is beat 0, and the sample that comes ``sfd_offset`` samples after its first sample becomes tap 0, as
specified under Sample input and alignment in the specification.

Each strobe acts according to the state in force at the edge that samples it:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Strobe
     - idle
     - accumulate
     - drain
     - wait
     - sweep
     - done
   * - ``sfd_sync``, configuration valid
     - start
     - restart
     - restart
     - restart
     - ignored, dropped frame set
     - start, ``res_done`` falls
   * - ``sfd_sync``, configuration not valid
     - ignored, dropped frame set
     - cannot occur
     - cannot occur
     - cannot occur
     - cannot occur
     - cannot occur
   * - ``sfd_found``
     - ignored
     - recorded
     - recorded, sweep starts if the drain ends at that edge
     - sweep starts
     - ignored
     - ignored

A start or restart abandons any frame in progress. It clears the recorded ``sfd_found``, the dropped-frame
flag, the peak fields, the symbols folded and the frequency. A recorded ``sfd_found`` ends accumulation
after the current symbol, and the sweep starts once the fold has drained. A start accepted at edge E shows at
the ports from edge E + 1, where ``res_done`` falls and the status fields change.

Results
-------

A read is an edge that samples ``res_rd`` high, with ``res_addr`` = A. Addresses 0 to 126 return lag word
q = A, and address 127 returns the status word. You can issue a read on every cycle.

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data`` for A = q
     - Content
   * - [32i+15:32i]
     - R\ :sub:`I` of lag 8q + i, 16-bit signed
   * - [32i+31:32i+16]
     - R\ :sub:`Q` of lag 8q + i, 16-bit signed

Read timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle or edge
     - Event
   * - cycle 0
     - you drive ``res_rd`` and ``res_addr``
   * - edge 1
     - the address register samples them
   * - edges 2 to 4
     - port A address register, SRAM access, read-data register
   * - edge 5
     - the unpermute result enters the output register
   * - cycle 5 (between edges 5 and 6)
     - ``res_data`` and ``res_valid`` hold the answer

The latency is fixed in every state. In every cycle that carries no answer, ``res_valid`` and ``res_data``
are 0. The status word carries the fields held just before edge 5.

.. list-table::
   :header-rows: 1

   * - ``res_done`` at edge 1
     - A = 0 to 126
     - A = 127
   * - 0
     - ``res_data`` 0, ``res_valid`` 0
     - status word, ``res_valid`` 1
   * - 1
     - result word, ``res_valid`` 1
     - status word, ``res_valid`` 1
   * - ``clk`` domain in reset
     - not accepted, every output 0
     - not accepted, every output 0

``res_done`` is high from the edge after the last result and the peak are written until the next accepted
start or ``rst_n``. The results stay in the SRAMs until the next sweep overwrites them.

Status word
~~~~~~~~~~~

Bits that are not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 8 44 18 18

   * - Bits
     - Width
     - Field
     - After ``rst_n``
     - At an accepted start
   * - [9:0]
     - 10
     - peak lag (0 to 1,015), unsigned
     - 0
     - 0
   * - [48:32]
     - 17
     - peak magnitude \|R\ :sub:`I`\| + \|R\ :sub:`Q`\|, unsigned
     - 0
     - 0
   * - [79:64]
     - 16
     - peak R\ :sub:`I`, signed
     - 0
     - 0
   * - [95:80]
     - 16
     - peak R\ :sub:`Q`, signed
     - 0
     - 0
   * - [105:96]
     - 10
     - symbols folded in the frame (1 to 512), unsigned
     - 0
     - 0
   * - [151:128]
     - 24
     - latest PI frequency output of the frame, signed
     - 0
     - 0
   * - [160]
     - 1
     - configuration valid
     - 0
     - kept
   * - [161]
     - 1
     - dropped frame
     - 0
     - 0
   * - [162]
     - 1
     - load refused, the ring's flag through a two-flop synchronizer
     - 0, then the ring's flag two edges after the reset ends
     - kept
   * - [163]
     - 1
     - ``res_done``
     - 0
     - 0
   * - [164]
     - 1
     - results saturated
     - 0
     - 0

The fields change as follows between those points:

- Peak lag and magnitude follow the running maximum during the sweep, over the lag words in increasing
  order, at edges that are free. Peak R\ :sub:`I` and R\ :sub:`Q` read 0 until the edge at which
  ``res_done`` rises, where all four hold the final peak.
- Symbols folded read 0 until accumulation stops. They take the count one edge after the edge that samples
  the beat completing the frame's last word.
- The frequency takes each PI update of the frame, the last one before the frame reaches the sweep. It
  takes an update at the 15th edge after the edge that completes the last word of the update's symbol, so
  a status read sampled 12 edges after that edge is the first to show it.
- Configuration valid rises at the edge at which the ``clk`` side takes a load (see `Loading`_) and falls
  only at ``rst_n``.
- Dropped frame is set at every edge that samples ``sfd_sync`` high without accepting a start, and stays set
  until the next accepted start or ``rst_n``. Read it before you start the next frame.
- Load refused follows the ring's flag, which is set by a refused load, cleared by an accepted load and
  cleared by ``ring_rst_n``.
- Results saturated tells you whether the result shift and 16-bit saturation (sat16 in the specification)
  clamped R\ :sub:`I` or R\ :sub:`Q` of at least one lag that the frame's sweep wrote. It reads 0 until the edge at which
  ``res_done`` rises, shows the frame's value from that edge, and holds until the next accepted start or
  ``rst_n``. A result of exactly 32,767 or -32,768 that needed no clamp does not set it, and an
  ``sfd_sync`` ignored in the sweep changes nothing. ``ring_rst_n`` alone keeps it, as it keeps the
  results.

Register ring
-------------

The ring carries the configuration in a 275-bit shift chain R. At a ``ring_clk`` edge that samples
``ring_shift`` high, R takes {``ring_in``, R[274:1]}, and ``ring_out`` is R[0]. You shift bit 0 of the chain
in first and bit 274 last, 275 shifts in all. The chain, the hold register and the active configuration
share this map:

.. list-table::
   :header-rows: 1
   :widths: 12 8 56 24

   * - Bits
     - Width
     - Field
     - Active configuration after ``rst_n``
   * - [253:0]
     - 254
     - code, element j (0 to 126) in [2j+1:2j]
     - 0 (every element 0)
   * - [263:254]
     - 10
     - accumulation length in symbols, unsigned, used clamped to 16 to 512
     - 16
   * - [267:264]
     - 4
     - kp shift (0 to 15), the right shift of the symbol sum in the proportional term
     - 0
   * - [271:268]
     - 4
     - ki shift (0 to 15), the right shift of the symbol sum in the integral term
     - 0
   * - [274:272]
     - 3
     - result shift (0 to 7)
     - 0

In a code element, bit 2j means nonzero and bit 2j+1 means negative. An element is +1 when only bit 2j is
set, -1 when both are set and 0 when bit 2j is clear.

The ring side and the ``clk`` side keep these registers and flags:

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 52

   * - Register
     - Width
     - Clock
     - Reset
   * - shift chain R
     - 275
     - ``ring_clk``
     - all 0 at ``ring_rst_n``
   * - hold register
     - 275
     - ``ring_clk``
     - none, unknown until the first accepted load
   * - valid flag of the hold register
     - 1
     - ``ring_clk``
     - 0 at ``ring_rst_n``, set by an accepted load
   * - load-refused flag
     - 1
     - ``ring_clk``
     - 0 at ``ring_rst_n``
   * - active configuration
     - 275
     - ``clk``
     - the values in the table above at ``rst_n``
   * - configuration valid
     - 1
     - ``clk``
     - 0 at ``rst_n``

Loading
~~~~~~~

At a ``ring_clk`` edge that samples ``ring_load`` high with no request pending, the hold register takes R
as it was before that edge, the valid flag is set, a request is raised and the load-refused flag is cleared.
A shift at the same edge still takes place. The ``clk`` side takes the load at the third ``clk`` edge after
that ``ring_clk`` edge, or at the fourth when its synchronizer resolves late. It sets configuration valid at
that edge and copies the hold register into the active configuration one edge after it. A frame uses the
configuration copied at its start, so a load during a frame applies to the next one. A start accepted at or
before the edge at which the ``clk`` side takes the load still uses the old configuration, and a start at a
later edge uses the new one.

A request is pending from the accepted load until both the request and the acknowledge are low again on the
ring side. With ``clk`` running at its period and out of reset, a load sampled at any of the five
``ring_clk`` edges after an accepted load is refused, and a load sampled at the sixth edge or later is
accepted. A refused load leaves the hold register as it was and sets the load-refused flag until the next
accepted load. After every load you must check the load-refused flag in the status word and load again when
it is set.

The length must be no longer than the preamble that is left after ``sfd_sync``, because folded symbols of
the delimiter corrupt the fold.

Resets
------

Each reset pin is active low and asserts asynchronously. While a domain is in reset its port accepts no
transfer and its outputs are 0 (``res_data``, ``res_valid`` and ``res_done`` for ``clk``, ``ring_out`` for
``ring_clk``).

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset alone
     - Clears
     - Keeps
     - Afterwards
   * - ``rst_n``
     - frame state (to idle), active configuration (to reset values), configuration valid, status fields,
       ``res_done``, reads in flight
     - SRAM contents, shift chain, hold register, valid flag, load-refused flag
     - From the assertion of ``rst_n``, the ``clk`` side asks for the hold register again, and the ring
       side sends it if its valid flag is set. With the valid flag set, the refetch becomes pending during
       the reset, and a ``ring_load`` while it is pending is refused and sets the load-refused flag. Until
       the copy completes, ``sfd_sync`` is ignored and sets the dropped-frame flag. Old results cannot be
       read, because the state is idle.
   * - ``ring_rst_n``
     - shift chain, valid flag, request, load-refused flag
     - hold register, active configuration, configuration valid, the frame in progress, results
     - A request that has reached the ``clk`` side completes with the loaded values. One that has not is
       lost and must be loaded again. With the valid flag clear, a later ``rst_n`` leaves the configuration
       at its reset values until you load it.

Counting the edges of a domain's own clock from the pin's rising edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - ``clk`` domain
     - ``ring_clk`` domain
   * - 1
     - still in reset
     - still in reset
   * - 2
     - reset ends, inputs sampled here are ignored
     - reset ends, inputs sampled here are ignored
   * - 3
     - first edge that takes ``res_rd``, the strobes and beats, and ``sfd_sync`` is ignored with the
       configuration not yet valid
     - first edge that takes ``ring_shift`` and ``ring_load``, with R all 0
   * - 7
     - earliest edge after which ``res_valid`` can be high (a read sampled at edge 3)
     -

In ``scan_mode`` the reset synchronizers are bypassed, and the pins act directly.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``ring_load`` and ``ring_shift`` at one edge
     - The load takes R from before the edge, and the shift happens.
   * - ``ring_load`` within five ``ring_clk`` edges of an accepted load, or while any other request is
       pending, including the refetch after ``rst_n`` and a request waiting for ``clk`` to leave reset
     - Refused. The hold register is unchanged, and the load-refused flag is set.
   * - ``ring_load`` at the edge at which the ring side would start the refetch after ``rst_n``
     - Accepted. The request carries the new chain.
   * - ``ring_load`` while ``clk`` is in reset and no request is pending
     - Accepted. The copy takes place once the ``clk`` reset has ended.
   * - ``ring_load`` while a frame runs
     - Accepted if no request is pending. It applies to the next frame.
   * - A start accepted within a few ``clk`` cycles after an accepted load
     - The frame takes the old configuration if it starts at or before the edge at which the ``clk`` side
       takes the load, and the new one after it, never a mix. After the first load ever, the configuration
       is not yet valid at that edge, so ``sfd_sync`` there is ignored and sets the dropped-frame flag.
   * - ``ring_load`` while the ring domain is in reset, up to and including the second edge after
       ``ring_rst_n`` rises
     - Ignored. The hold register is unchanged, and the request, the valid flag and the load-refused flag
       are not affected.
   * - ``ring_rst_n`` within a few ``clk`` cycles of an accepted load
     - Either outcome of the reset table can occur. The active configuration holds the old or the new
       values in full, never a mix.
   * - ``rst_n`` while a ring transfer is in flight
     - The transfer is repeated or refetched after the reset, and the configuration returns with the values
       of the last accepted load.
   * - ``sfd_sync`` high on several edges
     - Each edge acts alone. In idle (configuration valid), accumulate, drain, wait and done every edge
       starts the frame again, so the frame begins at the last edge. In sweep every edge sets the
       dropped-frame flag, and once the sweep has ended the next edge starts a frame, which clears the
       flag again.
   * - ``sfd_sync`` and ``sfd_found`` at one edge, in accumulate, drain or wait
     - Restart. ``sfd_found`` is not recorded for the new frame.
   * - ``sfd_sync`` and ``sfd_found`` at one edge, in idle or done, with the configuration valid
     - Start. ``sfd_found`` is ignored.
   * - ``sfd_sync`` and ``sfd_found`` at one edge, in sweep
     - Both ignored, and the dropped-frame flag is set.
   * - ``sfd_sync`` while the configuration is not valid
     - Ignored, and the dropped-frame flag is set.
   * - ``sfd_sync`` when the stop rule or the end of the drain falls on the same edge
     - Restart.
   * - ``sfd_sync`` one edge after the ``sfd_found`` that starts the sweep, in wait or at the end of the
       drain
     - Ignored, because the state is already sweep, and the dropped-frame flag is set.
   * - ``sfd_sync`` at the edge at which the sweep ends
     - Ignored, and the dropped-frame flag is set. ``res_done`` rises.
   * - A result read in flight when a start is accepted
     - It completes with its fixed latency. A read sampled at the start edge E, where ``res_done`` is still 1,
       returns the old results with ``res_valid`` high, because symbol 0 of the new frame never reads port A.
       A read sampled at E + 1 or later returns zeros with ``res_valid`` low.
   * - A result read during the sweep, when the correlator owns port A and writes port B
     - Zeros with ``res_valid`` low, at the fixed latency. A read sampled at the edge at which ``res_done``
       rises still returns zeros, and a read at the next edge returns the results.
   * - ``res_rd`` held high, or reads on consecutive cycles
     - Every edge that samples ``res_rd`` high is one read with the address sampled at that edge. Each is
       answered in order, five cycles after it was driven.
   * - A status read on the edge of an event
     - The status word carries the fields held just before edge 5 of the read, so a field that changes at
       or before edge 4 of the read shows its new value.
   * - A read and a write of one SRAM address in one cycle
     - Never issued. The fold writes a word three cycles after reading it and reads it again 127 beats later,
       the sweep reads the lower half and writes the upper half, and result reads leave port B idle. The
       macro has no conflict handling, so the data would be undefined. Assertions check this in every bench
       run.
   * - A result read in flight when ``rst_n`` asserts
     - Lost. Every output is 0 from the assertion.
   * - ``rst_n`` alone during a frame or a sweep
     - The frame is abandoned and the state returns to idle. The SRAMs keep what was written, but no result
       can be read until a new sweep has ended.
   * - ``ring_rst_n`` alone during a frame
     - The frame runs on with the configuration it copied at its start.
