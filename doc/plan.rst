.. ============================================================================
.. plan.rst : Bebhionn-IQE specification
.. ============================================================================

==========================
Bebhionn-IQE specification
==========================

1 Design
========

Bebhionn-IQE estimates the transmit and receive IQ imbalance of both
polarizations from equalized symbols and returns a receive correction matrix
to the equalizer. It is one flat block on ASAP7 (level and top module ``iqe``)
with seven SRAM macros and about 52,000 standard cells, built with one moment
lane per polarization (``LANES`` = 1). The core clock
``clk`` has a period of 941 ps. Configuration, status and estimates are
reached over AXI4-Lite on ``axi_clk``, which has twice that period and comes
from the same source. Every result at the ports and registers matches the
reference model bit for bit.

1.1 Units
---------

Data flows one way through the units below, and the floorplan follows it.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Modules
     - Function
   * - Capture
     - ``iqe_capture``
     - Judges bursts on the symbol tap and writes accepted ones into four
       256x64 buffers (``iqe_sram_256x64``).
   * - Moment array
     - ``iqe_moment_*``
     - Reads a block back, ``LANES`` symbols per polarization per cycle, and
       forms the 24 moments in an 8-stage pipeline.
   * - Block accumulators
     - ``iqe_accum``
     - Sum the 24 moments of a block to 32 bits, one accumulate per cycle,
       and hold the closed sums for the window.
   * - Window
     - ``iqe_window``
     - Keeps the last 64 block sums in three 64x256 macros
       (``iqe_sram_64x256``) and the 24 sliding window sums.
   * - Solver
     - ``iqe_solver_*``
     - Runs two Gauss-Newton iterations per polarization on the window sums
       and forms the correction matrices.
   * - Correction output
     - ``iqe_correction``
     - Stages the matrices and releases them on ``corr_data`` 1,024 cycles
       after the window close.
   * - Register file
     - ``iqe_regs*``, ``iqe_revision``
     - AXI4-Lite slave with configuration, status, counters, records and
       estimates, and the revision cells of ``ID``.
   * - Resets and clock gates
     - ``iqe_reset_sync``, ``iqe_clock_gate``
     - One reset synchronizer per domain and the wrapper of the kit's
       integrated clock gate.

1.2 Number formats
------------------

Every rounding in the block is to nearest with ties away from zero, and every
narrowing saturates to the target range unless the table says the range
cannot be exceeded. The formats along the data path are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Quantity
     - Format
     - Note
   * - Symbol I and Q
     - 8-bit signed
     - Two's complement integers.
   * - Products a = I², b = Q², c = I·Q
     - 16-bit signed
     - Exact.
   * - Rounded products
     - 10-bit signed
     - r(v) = sign(v) · floor((\|v\| + 32) / 64), range -254 to 256.
   * - Fourth-order moments
     - 20-bit signed
     - Exact 10x10 products of rounded values.
   * - Block sums
     - 32-bit signed
     - Second order within ±2^18, fourth order within ±2^26.
   * - Window sums
     - 38-bit signed
     - At most 64 block sums.
   * - Solver operands
     - Q3.20
     - 24-bit signed, range -8 to 8.
   * - Solver accumulator
     - 48-bit signed
     - Products are rounded from Q6.40 to Q9.37 before they are added.
   * - Correction entries
     - Q2.14
     - 16-bit signed. The identity has m00 = m11 = 0x4000.

2 Operation
===========

2.1 Capture
-----------

A burst is 256 consecutive beats with ``sym_valid`` high, the first of them
carrying ``sym_first``. A beat holds four symbol times of both polarizations,
so one burst fills one buffer per polarization with a 1,024-symbol block. The
buffers are X ping (index 0), X pong (1), Y ping and Y pong, and X and Y of
one burst use the same index. Word w of a buffer holds beat w, with slot s at
bits [16s +: 16] and I in the upper byte.

A first beat is accepted when ``capture_en`` is 1 and the beat is either the
first accepted one since the core reset or comes at least 1,024 cycles after
the first beat of the last accepted burst. Bursts that were later aborted
count as accepted here. Otherwise the whole burst is dropped and counted
once, at its first beat. An aborted burst's buffer index is used again.

Acceptance needs no test of a free buffer. A block is read out within 1,282
cycles of its first beat. The indices alternate, so the next burst that
writes the same index is at least the second accepted one after it and
starts no earlier than 2,048 cycles after that beat. Under the 1,024-cycle
rule the next index is therefore always free.

``sym_first`` is only seen together with ``sym_valid``. A beat without
``sym_first`` while no burst is in progress is ignored and not counted.

An accepted burst is aborted by a cycle without ``sym_valid``, or by a beat
with ``sym_first``, before its 256th beat. The abort is counted and the index
becomes free again. A ``sym_first`` that aborts a burst is itself the first
beat of a new burst and is judged in the same cycle. It comes less than 256
cycles after the aborted burst's first beat, so it is always dropped. A burst
that reaches its 256th beat is counted as accepted and queued, and its read
starts only after that beat has been written. Clearing ``capture_en`` drops
later bursts but lets a burst in progress complete.

2.2 Moment array
----------------

For each symbol and polarization the lane forms a, b and c, rounds them to 10
bits and multiplies the rounded values into the fourth-order moments. Cross
moments pair the X and Y symbols of the same symbol time. The moment index
below is used by the accumulators, the window, the register map and the
solver alike.

.. list-table::
   :header-rows: 1
   :widths: 10 23 10 23 10 24

   * - Index
     - Moment
     - Index
     - Moment
     - Index
     - Moment
   * - 0
     - aX
     - 8
     - aY
     - 16
     - aX·aY
   * - 1
     - bX
     - 9
     - bY
     - 17
     - aX·bY
   * - 2
     - cX
     - 10
     - cY
     - 18
     - bX·aY
   * - 3
     - aX·aX
     - 11
     - aY·aY
     - 19
     - bX·bY
   * - 4
     - bX·bX
     - 12
     - bY·bY
     - 20
     - cX·aY
   * - 5
     - aX·bX
     - 13
     - aY·bY
     - 21
     - cX·bY
   * - 6
     - aX·cX
     - 14
     - aY·cY
     - 22
     - aX·cY
   * - 7
     - bX·cX
     - 15
     - bY·cY
     - 23
     - bX·cY

Each lane takes one X and one Y symbol per cycle, so a block takes
ceil(1,024 / ``LANES``) read cycles. The X and Y buffers are read with the
same address. At ``LANES`` = 1, the built size, every buffer word is read in
four consecutive cycles (slots 0 to 3), which gives 1,024 read cycles, and
blocks are read back to back. With ``LANES`` = 2 every word is read in two
consecutive cycles (slots 0 and 1, then 2 and 3), which gives 512.

``LANES`` = 3 is not implemented in the moment array. Its lane groups would
span two buffer words, which the gearbox does not handle, and the arithmetic
would have to fit in 7 stages. The RTL therefore accepts ``LANES`` = 1, the
block ``iqe``, and ``LANES`` = 2, the derivative ``iqe_l2`` of section 10.
Any other value stops elaboration with an error in ``iqe`` and in
``iqe_moment_array``.

The pipeline has exactly 8 stages. A word whose address the buffer samples at
edge E has its contribution in the accumulator register at edge E + 8. The
stages are balanced as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Step
   * - 1
     - Buffer read, data registered in the macro.
   * - 2
     - Ping-pong select and lane gearbox into the lane symbol register.
   * - 3
     - 8x8 products to 16 bits.
   * - 4
     - Rounding to 10 bits. This register feeds every fourth-order multiplier
       of its lane and is cloned in layout.
   * - 5
     - 10x10 partial products reduced to carry-save form.
   * - 6
     - Carry-propagate add to the 20-bit moments.
   * - 7
     - Sum over the lanes. Second-order values are delayed to arrive here
       with the rest.
   * - 8
     - 32-bit accumulate, closed in one cycle.

2.3 Block accumulators
----------------------

The 24 block sums accumulate in one cycle each and are cleared as a block
starts. The accumulator close is the edge that loads the last contribution
of a block. At ``LANES`` = 1 blocks run back to back and the accumulators
take the next block's first contribution in the cycle after the close, so
the closed sums are copied into a 768-bit holding register at the close and
the window takes them from there. With ``LANES`` = 2 the accumulators are
idle between blocks and the window takes the sums from them directly.

2.4 Window
----------

The window holds 2^k blocks, with k from 0 to 6. The history word of a block
is its 24 sums (768 bits) spread over the three macros. Macro m holds moments
8m to 8m + 7, moment 8m + j at bits [32j +: 32].
At the cost-down derivative ``iqe_h1`` the history is one 256x256 macro,
which holds the three macros' slices of a block in three consecutive words
and is read and written around each close as section 12.2 gives. The window
sums take the same values at the same edges.

Block n, counted from the last restart, is written at index n mod 64. The
block that leaves, n - 2^k, is read at index (n - 2^k) mod 64 in the cycle
before that write, and every window sum then takes W + new - old in one
cycle. While n < 2^k the old value is taken as zero, so the history contents
before the window fills are never used. The window close is the edge at
which the window sums take their new value. The close of block n has
``window_full`` set when n ≥ 2^k - 1.

The history column's enable (``history_ce``) and address are registered in
the cycle before each access, so that its clock gate and the macros take
them straight from a flop. The accumulators close at most once a block, at
least 512 cycles apart, so the block count, k and index are settled in the
cycle before every access. The macros therefore see the same enable and
address in the same cycles as with the enable and address formed in the
cycle of the access, and every result is unchanged. The registers were
added at release 1.6 (section 4.3) and cost seven flops.

The core runs the window with its own copy of k (6 after reset). When the
configured k differs from it, the window restarts: the sums, the block count
and the fill return to zero and the running k takes the configured value.
The block restarts at the first edge, from the one at which the core first
sees the new k, that is not the accumulator close, either of the two edges
after it, or an edge that ends cycles 1 to 691 of a solver run. A restart in
the middle of a run would hand the solver sums of two windows.
A block that is being accumulated at the restart becomes block 0 of the new
window. A release that is already counting still fires.

2.5 Solver
----------

The solver starts at a window close with ``window_full`` = 1 and
``solver_en`` = 1. Two identical datapaths, one per polarization, run in
lockstep under one sequencer. Each estimates the transmit gain and phase
(gt, pt) and the receive gain and phase (gr, pr) of its polarization with two
Gauss-Newton iterations, starting from the previous estimates (zero after a
core reset). The receive correction C = R^-1 of each polarization goes to the
staging register when the run ends. The program has 367 words and a fixed
length, and ``solver_done`` comes 691 cycles after the window close, within
the specification's 900.

A pivot whose magnitude is below ``THRESHOLD`` sets the sticky pivot bit of
its polarization, and that iteration makes no step and returns the
polarization's estimates to zero. This keeps a failed run from leaving the
solver at a low-rank point until reset. The fail flags behind this rule are
cleared at every solver start and again at the start of each pass. A
saturating accumulate sets the sticky overflow bit of its polarization.

The constellations are square QAM (QPSK, 16-QAM and 64-QAM). With a
symmetric transmit form and the receive imbalance on the Q branch, the four
derivatives at zero are independent whenever the normalized fourth moment
``KAPPA`` differs from 3. ``KAPPA`` must be set for the constellation in
use. A near-circular constellation gives pivots below the threshold, so it
sets the sticky bit and the estimates return to zero instead of drifting.

The features, the model and its Jacobian, the elimination, the correction
matrix, the program and its cycle schedule are given in the solver chapter,
which is part of this specification.

2.6 Correction release
----------------------

The staging register has the layout of ``corr_data`` and resets to the
identity. A release counter starts at every window close at which the
solver starts. At edge E + 1,024, where E is that close, ``corr_data`` takes
the staging register and ``corr_strobe`` is high for the one cycle after
that edge. The counter restarts in the cycle in which it fires when that
cycle is another start.

If ``update_hold`` is 1 at the firing edge, the strobe stays low,
``corr_data`` keeps its value and the sticky ``update_dropped`` bit is set.
That update is dropped and never issued later.

Accepted bursts are at least 1,024 cycles apart and every step from burst to
window close has a fixed length, so window closes are also at least 1,024
cycles apart. In steady state the release of block n falls on the close of
block n + 1. The run for block n + 1 writes the staging register only at its
end, 691 cycles later, so a release never sees a half-written matrix.

2.7 Records and timestamps
--------------------------

A free-running 32-bit cycle counter (``CYCLE``) counts ``clk`` cycles from
the end of a core reset and wraps. The timestamp of an event is the counter
value in the cycle that ends with the event's edge. The events of a block
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Timestamp
     - Cycle recorded
   * - First beat
     - The first beat of the accepted burst is on the port.
   * - First read
     - Its end edge samples the block's first buffer read address.
   * - Last read
     - Its end edge samples the block's last buffer read address.
   * - Accumulator close
     - Its end edge loads the block's last contribution.
   * - Window close
     - Its end edge loads the new window sums.
   * - Update
     - Its end edge loads ``corr_data`` and raises ``corr_strobe``.

The block figures follow from these. The block length is last read minus
first read plus one (1,024 at ``LANES`` = 1), the moment latency is
accumulator close minus last read (8), and the update latency is update
minus window close (1,024).

The capture events are decoded from the tap ports and registered once before
they reach the counters, sticky bits and stamps, so ``ACCEPTED``,
``DROPPED``, ``ABORTED`` and their sticky bits change one cycle after the
event. The first-beat stamp is corrected for that register and still names
the cycle of the beat.

Updates of one block and the timestamps of the next overlap in steady state,
so each record moves through three copies. At every window close at which the
solver starts, a sequence number (1 for the first) and the block's
timestamps move from the live record to the pending copy. At the update the
pending copy moves to the shadow with the update timestamp, and the shadow
takes the estimates and the staged matrix from the solver at the same edge.
The solver holds them from the end of the run until the next run, which
cannot start before this release, so they are the run's own results. A held
update does not move the record.

Reading ``REC_SEQ`` copies the whole shadow into a snapshot in one ``clk``
cycle, and the other record registers are read from the snapshot, so the
words of one read sequence always belong to one block.

2.8 Revision field
------------------

``ID`` [7:0] is the metal revision, 1 at release. Each bit comes from a pair
of kit cells in ``iqe_revision`` (instance ``u_regs.u_revision``), a
``TIEHIx1_ASAP7_75t_L`` and a ``TIELOx1_ASAP7_75t_L`` named ``g_bit[i].u_high``
and ``g_bit[i].u_low``, and the bit's net is taken from one of them. The
project define ``IQE_REVISION`` (default 1, set by the build's ``REVISION``)
chooses the cell for the RTL, and the testbench expects the same value. Both
cells of every pair and both of their nets are kept through synthesis, so the
netlist holds 16 revision cells of which 8 are loaded, and the read
multiplexer takes the bits from cell outputs rather than from constants. A
later revision then moves a bit's net to the other cell of its pair in metal
alone.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

``clk`` runs at 941 ps and ``axi_clk`` at 1,882 ps, divided by two from the
same source by the chip's clock controller. The speed grade ``iqe_1g2``
runs them at 833 and 1,666 ps (section 11.2). Every other rising edge of
``clk`` coincides with a rising edge of ``axi_clk``. The two trees are built
to the same insertion delay at the registers, within 20 ps, and the tree
builder's own skew is bounded at 10 ps. Clock gates are ICGx4 or larger,
since a smaller gate lets the builder hang a deeper subtree that sign-off's
extraction reads later than the flow's. The seven macro clock pins are
clocked ahead of the register tree at FF, the capture buffers 50 to 60 ps
and the history macros 57 to 60 ps (76 to 84 ps at ``iqe_1g2``, section
11.5), as near 55 and 58.5 ps as the delay stages and cell sizes allow.
Each macro must lie in its band, not only the column's mean: the ECO
stage first sizes each leaf buffer that runs more than 1 ps ahead of its
column's latest macro, since the history column's middle leaf stands beside
the spine and ran 3.3 ps ahead of the outer two (run 017).
This meets the macros' 50 ps hold requirement without hold buffers on their
1,088 inputs, with room for the long column
spines, which sign-off's extraction puts up to 8 ps later than the flow's,
at a small cost in write slack. The history macros get the larger advance
because their read sets setup and their write data the worst hold. Each
macro branch starts at its own clock gate on the ``clk`` pin (section 3.4),
which takes the place of the trunk buffer, so that the whole branch and its
delay chain stop with the gate. Where the registers of one clock gate capture
straight from those of another, the gates take their clock from one net, so
that the branches share their path down to the gates. The move is kept only
if it leaves no more register data endpoints under 10 ps of hold at FF,
since a subtree built for another place in the tree arrives early or late
after the move. Gates of different clocks are never joined, and a gate
whose branch comes more than 5 ps after the group's latest or before its
earliest once the group is joined goes back to its own net, since it would
set the clock skew (at two lanes the correction gate came 11.7 ps early and
set a skew of 31.0 ps, run 017). Once
the root delay, the tree balance and the scan order are in, each gate of a
joined group takes in turn the size from ICGx4 up to ICGx8DC that leaves
the least hold shortfall under 10 ps over the register data ends at FF,
with its branch kept within the group's spread at FF (2 ps either way)
and at SS, where a smaller gate on the accumulators set a skew of 19.4 ps
(run 017): the branches had drifted
up to 7 ps into the order that costs hold, and the sizing took the tree
stage's hold buffers from 1,093 to 818 at ``iqe`` (run 017).

3.2 Crossings
-------------

Every crossing between the domains is timed and has no synchronizer. A path
from ``clk`` to ``axi_clk``, or back, has one core period (941 ps, 833 ps at
``iqe_1g2``) for setup, because the nearest capture edge comes one core
period after the launch, and its hold check is at the shared edge. A
signal crosses as a level or a toggle, never as a one-cycle pulse, because
the core would see an AXI pulse
twice and the AXI side would miss half of the core's pulses. Every AXI port
is registered on ``axi_clk``, since the 940 ps port budget leaves no room for
logic or for a capture at the next ``clk`` edge. Two inputs are the exception.
``s_axi_bready`` and ``s_axi_rready`` each pass through one gate into their
valid register, because AXI requires the valid to fall at the edge that
completes the handshake. The ready and valid outputs pass through the reset
gate of section 3.3. The crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 34

   * - Signal
     - Direction
     - Kind
     - Use
   * - ``capture_en``, ``solver_en``, ``update_hold``, window k
     - to core
     - level
     - Configuration.
   * - ``THRESHOLD``, ``SCALE2``, ``SCALE4``, ``KAPPA``
     - to core
     - level
     - Solver constants.
   * - Sticky clear with its bit mask
     - to core
     - toggle
     - Write-one-to-clear of ``ERRORS``. The mask is held with the toggle.
   * - Snapshot request
     - to core
     - toggle
     - Read of ``REC_SEQ``.
   * - Core reset status
     - to AXI
     - level
     - Core ``rst_sync_n``, for ``CORE_STATE`` and the SLVERR rule.
   * - Status, sticky bits, counters, cycle counter, records, estimates,
       matrices, window sums
     - to AXI
     - level
     - Read data of the core registers.

The crossing window is how far the ``axi_clk`` tree may arrive late or early
against the ``clk`` tree before a crossing fails. On each side it is the
smaller of the hold slack at FF in one direction and the setup slack at SS
in the other. A late ``axi_clk`` is bounded by hold from ``clk`` to
``axi_clk`` and by setup from ``axi_clk`` to ``clk``, and an early one by
hold from ``axi_clk`` to ``clk`` and setup from ``clk`` to ``axi_clk``. The
window must be at least 30 ps late at every level, and at least 45.9 ps
early at ``iqe`` and ``iqe_1g2`` and 48.3 ps at ``iqe_l2``, the early
figures of release 1.4. The ECO stage repairs the crossings to the common
uncertainty (10 ps of hold, 30 ps of setup) plus 22 ps on the late side and
38 ps on the early side (40 ps at ``iqe_l2``), that is 32 and 48 ps of hold
and 52 and 68 ps of setup, so that sign-off finds the window above these
figures. The stages before it add 18 and 22 ps, as in release 1.5: a wider
window there counts crossing ends in the hold census by which the tree
stage judges its gate joins, and with 32 and 50 ps from the tree stage on
every join was refused and the hold buffers rose from 890 to 1,588 at
``iqe`` (run 017). The check
``make crossing-window`` reports both sides with the path that sets each
and fails below them.

3.3 Resets
----------

Each domain has an active-low reset (``rst_n`` for ``clk``, ``axi_rst_n`` for
``axi_clk``) that is asserted asynchronously. ``iqe_reset_sync`` clears two
flops at once when its reset falls and releases them through the two stages.
Its output ``rst_async_n`` gates the ports only: the AXI ``awready``,
``wready``, ``bvalid``, ``arready`` and ``rvalid`` outputs, and
``corr_strobe``. It then passes through two more plain flops without reset,
whose output ``rst_sync_n`` drives every synchronous reset, every clock-gate
enable and the reset status that crosses to the other domain. The plain
stages keep an asynchronous assertion from reaching the other, running domain
without passing a synchronizing flop. All other flops reset synchronously or,
where they hold data only, have no reset. ``scan_mode`` = 1 bypasses the
synchronizer so that the tester drives the reset directly.

The resets may be asserted at any time, in any order, alone or together. A
reset of one domain alone has the effects below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - Core alone
     - Every ``clk`` state returns to its reset value: capture idle,
       accumulators, window sums, block count and fill zero, running k 6,
       estimates zero, staging and ``corr_data`` the identity, release
       counter idle, counters, sticky bits, cycle counter and records zero.
       ``corr_strobe`` falls as ``rst_n`` falls, and ``corr_data`` is the
       identity from the third ``clk`` edge after it falls until the first
       update. AXI accesses to core registers end with SLVERR and have no
       effect while the AXI side sees the core in reset. The AXI side keeps
       its configuration.
   * - AXI alone
     - The configuration returns to its reset values (k to 6). The AXI ready
       and valid outputs fall at once and a transfer in progress is abandoned.
       The core keeps running, and it restarts the window at its next safe
       point if its running k differs from 6.

The minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 8 ``axi_clk``
cycles for ``axi_rst_n``. What each reset must clear, counted in edges of its
own clock after it falls, is shown below. The synchronizer stretches any
assertion to at least two edges at its output, so the length covers the
other steps.

.. list-table::
   :header-rows: 1
   :widths: 62 19 19

   * - Step
     - Core edges
     - AXI edges
   * - Synchronizer stages cleared, ports gated
     - 0
     - 0
   * - Two plain stages pass the reset to ``rst_sync_n``
     - 2
     - 2
   * - Clock-gate latch opens in the low phase, every flop with a reset
       takes it, gated or not
     - 3
     - 3
   * - Deepest pipeline cleared (moment array and solver datapaths hold data
       only, and their valid bits reset with the rest)
     - 3
     - none
   * - Other domain sees the reset (core status at the next ``axi_clk`` edge,
       AXI configuration at the next ``clk`` edge)
     - 4
     - 4
   * - Crossing handshakes settled (sticky clear and snapshot toggles reset
       with their mask, an access to a core register answered with SLVERR)
     - 4
     - 4
   * - Minimum length
     - 8
     - 8

After a reset port rises, ``rst_sync_n`` rises at the fourth edge of its clock
(one more if the rise falls inside the first stage's setup and hold window).
The first cycle after the reset ends is the one that ends with the next edge.

3.4 Modes and clock gates
-------------------------

The block has two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are 0.
In ``shift`` the tester drives both clock pins at 5.0 ns, holds ``scan_en``
and ``scan_mode`` at 1 and shifts 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]``. A chain holds flops of one domain only. Every flop is on a
chain except the four async-clear synchronizer stages and the spare flops of
section 5.1, whose clocks are tied off. The chains are
stitched by location in layout, after cloning, and ordered again along the
clock tree once it is built, so that neighbours on a chain share a leaf
clock net. The RTL therefore leaves ``scan_in`` unconnected and ties
``scan_out`` to 0.

Clock gates sit on each lane, the accumulators, the window sums, each solver
datapath and its register file, the correction matrices, the AXI
configuration registers and the SRAM macros. ``iqe_clock_gate``
instantiates the kit's ``ICGx4_ASAP7_75t_L``, and its SE pin is
``scan_en``, so every gate passes the clock in ``shift``. The enable of a
register gate is the functional enable ORed with the inverted
``rst_sync_n``, so flops behind a closed gate still see the edge that
resets them. The gates added at release 1.5 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Gate
     - Clocks
     - Enable
   * - ``u_capture.g_index[0].u_gate``
     - Capture buffers 0 and 2
     - ``macro_ce[0]``, the write or read of ping-pong index 0
   * - ``u_capture.g_index[1].u_gate``
     - Capture buffers 1 and 3
     - ``macro_ce[1]``, the write or read of ping-pong index 1
   * - ``u_window.u_history_gate``
     - The three history macros
     - ``history_ce``, the read of the leaving block and the write of the
       new one, registered a cycle ahead (section 2.4)
   * - ``u_solver.u_datapath_x.u_file_gate``, ``u_datapath_y.u_file_gate``
     - The datapath's 64-word register file
     - ``busy`` with any bit of ``write_select`` or ``reciprocal_select``
   * - ``u_solver.u_correction.u_gate``
     - ``staged_matrix`` and ``corr_data_reg``
     - ``out_valid`` or ``ev_update``

A macro gate's enable is the macros' own ``ce_in``, and the macros keep
``ce_in`` as before, so a macro sees a clock edge exactly in the cycles
that it is accessed. The macro gates need no reset term, since the
macros hold no reset state. The two buffers of one ping-pong index share
their enable, write and address, so one gate serves both. Each capture
buffer is read in every cycle of its block, as the moment latency is
counted from each symbol's own read (section 2.1).

The layout moves each macro gate to the ``clk`` pin, where it drives its
branch's trunk, and the tree stage builds the branch from the gate's
output. The gate's clock therefore arrives at the port's delay, while the
registers that launch its enable are clocked at the full register
insertion delay, which leads the macro pins by the branch and the advance.
At SS with OCV the gate's clock arrives about 19 ps after the edge at the
pin and the launching registers about 357 ps after it, so the enable has
one period less that lead of about 338 ps, less 30 ps of uncertainty and
the gate's setup of 59 ps (ICGx4) or 89 ps (ICGx8DC), that is about 515 ps
for an ICGx4 and 485 ps for the ICGx8DC. The enable paths are timed at SS
with OCV like any other path and held to the repair's setup aim (80 ps at
941 ps). In run 016 they keep 188 and 211 ps (capture gates) and 136 ps
(history gate) at one lane on the flow's extraction. At 833 ps the history
gate's enable, then formed through the block-count comparison, missed by
3.1 ps (run 017, section 11.4). From release 1.6 it comes straight from a
flop (section 2.4).

4 Size and outline
==================

4.1 Cell budget and lanes
-------------------------

The planning budget at ``LANES`` = 1 is set against trial synthesis below.
Trial synthesis kept the unit hierarchy so that cells could be counted per
unit, which gives more cells than the flat synthesis of the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Budget, ``LANES`` = 1
     - Trial, ``LANES`` = 1
     - Trial, ``LANES`` = 2
   * - Capture
     - 1,000
     - 908
     - 896
   * - Moment array
     - 10,500
     - 7,662
     - 15,213
   * - Accumulators and lane sums
     - 6,000
     - 7,159
     - 6,777
   * - Window
     - 6,000
     - 7,964
     - 7,939
   * - Solver and correction output
     - 16,000
     - 27,040
     - 27,224
   * - Register file
     - 2,500
     - 6,079
     - 6,051
   * - Resets and top level
     - in correction output
     - 47
     - 48
   * - Total, unit hierarchy kept
     - 42,000
     - 56,859
     - 64,148
   * - Total, flat synthesis of the flow
     -
     - 51,954
     - 58,479

A lane is smaller than planned, at about 7,600 cells. The solver is 1.7
times its budget, because each datapath's 64-word register file with its
read multiplexers takes about 9,900 cells. The register file is 2.4 times its
budget, with about 1,700 record, counter and snapshot flops behind an 85-word
read multiplexer. At ``LANES`` = 1 the holding register of section 2.3 adds
768 flops to the accumulators.

``LANES`` = 1 is chosen, because its flat count comes nearest the
50,000-cell target. A block then takes 1,024 read cycles, which exactly fills
the cadence of one block every 1,024 cycles. The count and the reasons are
recorded in the run record "Run 001: trial synthesis and LANES".

4.2 Outline
-----------

Utilization is counted at the floorplan as the scan-inserted cells plus taps
plus macros over the core area, and it is 54% there. The outline is a
rectangle whose west edge is 1.6 times its north edge, and the core lies
1.08 µm inside it on every side. The table below sets the planning estimate
at the 50,000-cell target beside the first placement run at ``LANES`` = 1.
Synthesis gave 51,954 cells and 15,099.5 µm² including the macros, that is
7,622.2 µm² of cells. The floorplan counts every flop at the area of the
scan flop that replaces it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - Planning estimate
     - First placement, ``LANES`` = 1
   * - Cells
     - 6,500.0 µm² (50,000 at 0.13 µm²)
     - 8,626.0 µm² (51,954 cells)
   * - Taps and end caps at 0.029 µm²
     - 150 µm²
     - 90.3 µm² (3,098 cells)
   * - ``fakeram_256x64``, 4 x 702.24 µm²
     - 2,809.0 µm²
     - 2,809.0 µm²
   * - ``fakeram7_64x256``, 3 x 1,556.1 µm²
     - 4,668.3 µm²
     - 4,668.3 µm²
   * - Placed total
     - 14,127.3 µm²
     - 16,193.6 µm²
   * - Core
     - 26,162 µm² at 54%
     - 30,002.6 µm² at 53.97%
   * - Core, north by west edge
     - 127.9 by 204.6 µm
     - 136.512 by 219.780 µm
   * - Outline, north by west edge
     -
     - 138.672 by 221.940 µm

The core edges are whole sites and rows, so the utilization lands just below
54%. Repair buffers and the clock tree add several points after the
floorplan, and the routed figure is reported beside the floorplan figure.
The outline is fixed from the synthesized area at RTL freeze, which has not
been declared, so the figures of the first placement run may still move.
At release 1.3 the revision cells change synthesis to 52,113 cells at one
lane and 57,425 at two. The outlines stay those of release 1.2, and the
utilization at the floorplan is 54.02 % and 54.04 % without the spares and
54.38 % and 54.36 % with them (run 014).

Once a block is released, the top level places its outline, so the
floorplan stage keeps the released core (136.512 by 219.780 µm for
``iqe``, 139.914 by 225.180 µm for ``iqe_l2``) and only reports the core
that the netlist's area would give. The revision cells of section 5.2 and
their read path add 13.1 µm² at one lane and 14.3 µm² at two, which would
widen both outlines by one site (54 nm) and take ``iqe`` to 30,788.8 µm²,
outside its goal of 30,770 to 30,780 µm².

Both macro columns fit the outline. The four buffers stack to 168.0 µm of
the 219.8 µm core height and are 16.7 µm wide. The three history macros
stack to 140.4 µm and are 33.3 µm wide, which leaves a standard-cell span of
86.5 µm between the columns.

4.3 RTL freeze
--------------

The RTL was frozen at commit 31d4730. A later change keeps the ports, the
pins and their order, the clocks, the modes, the budgets, the macros, the
limits and the testbench of every released level as released, and each
change and its reason are listed below. The define ``IQE_LANES`` and its
elaboration check leave the one-lane netlist the same, byte for byte, and
are not listed.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Release
     - Change
     - Reason
   * - 1.3
     - Revision cells and the ``ID`` [7:0] read path (sections 2.8 and 5.2)
     - A later metal revision moves a bit of ``ID`` in metal alone
   * - 1.5
     - Clock gates on the SRAM macros, the solver's register files and
       the correction matrices (section 3.4)
     - The power table of run 015: 20.0 mW of the 49.44 mW at one lane is
       the macros' clock pins, charged on every ``clk`` edge whatever
       ``ce_in`` says, and the register files and correction matrices are
       clocked in cycles where all their flops hold
   * - 1.6
     - The history column's enable and address registered a cycle ahead of
       the access (sections 2.4 and 11.4)
     - At 833 ps the history gate's enable, launched from the register tree
       into a gate on the ``clk`` pin, missed setup by 3.1 ps after the tree
       and held back the repair of every other path (run 017)
   * - 1.7
     - The window history in one 256x256 macro at ``HISTORY_MACROS`` = 1,
       with the read-ahead and the staging flops (section 12.2), and the
       define ``IQE_HISTORY_MACROS`` with its elaboration checks
     - The specification of the cost-down derivative ``iqe_h1`` (section
       12). The netlists of the released levels are unchanged

4.4 Pins
--------

The pin counts per edge are set against the outline of the first placement
run below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 14 40

   * - Edge
     - Pins
     - Edge length
     - Layer
     - Pitch
   * - West
     - 259
     - 221.9 µm
     - M6
     - 0.86 µm per pin, about 13 M6 tracks
   * - South
     - 144
     - 138.7 µm
     - M5
     - 0.96 µm per pin, about 20 M5 tracks

The west edge carries the symbol tap and the correction bus in the
equalizer's order, which the interface agreement records (Bebhionn-IQE
interface, section 2.3). Clocks, resets, AXI4-Lite and scan are on the south
edge.

5 Floorplan
===========

Tap and correction enter and leave on the west, the work moves east, and the
results return west along the south. The regions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Region
     - Contents
   * - West column, flush with the core edge
     - The four capture buffers, stacked and abutted, mirrored so that their
       pins face east.
   * - Band east of the buffers
     - Tap and correction port registers, buffer write and read data, buffer
       select.
   * - Centre
     - Moment array lanes.
   * - East of centre
     - Accumulators and window sums.
   * - East column, flush with the core edge, north
     - The three history macros, pins facing west.
   * - South band
     - Solver datapaths and sequencer, with the register file next to the
       south pins.

The west pins are on M6 and pass over the buffers, which block M1 to M4. The
south pins are on M5. Rows narrower than 14 µm beside a macro get a
placement blockage, because they would hold no tap.

5.1 Spare cells
---------------

The block carries groups of spare cells so that a later functional change
can be made in metal alone. The groups sit on a lattice of 25 µm in both
directions, centred on the core. A lattice point gets a group only where
the group's three rows have free sites around it, which keeps every group
out of the macro halos, and where the group stays out of the 5 µm band east
of the capture buffers' halo, which the tap and correction port registers
fill. Each row of a group may step over a tap within 1 µm. The layouts
carry the groups below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Block
     - Groups
     - Cells
     - Area
     - Utilization at the floorplan, with and without
   * - ``iqe``
     - 35
     - 840
     - 108.7 µm²
     - 54.34 %, 53.97 %
   * - ``iqe_l2``
     - 32
     - 768
     - 99.4 µm²
     - 54.31 %, 53.99 %

Every group holds the same 24 cells in three rows, listed below from south
to north. All are LVT, none is a size that synthesis bars, and the flop and
the clock gate are the kinds that the design itself uses.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Row
     - Cells
   * - 1
     - 2 ``SDFHx1``, 1 ``ICGx4``
   * - 2
     - 3 ``NAND2x1``, 2 ``NOR2x1``, 1 ``TIEHIx1``, 1 ``TIELOx1``, 2 ``BUFx4``,
       2 ``BUFx2``, 2 ``INVx4``
   * - 3
     - 2 ``INVx2``, 2 ``AOI22x1``, 2 ``OAI22x1``, 1 ``XOR2x2``, 1 ``XNOR2x2``

A spare is named ``spare_G_KIND_N``, where G is the group, KIND the cell
without its library suffix and N its number in the group. The group's
tie-high cell drives every input of its NAND2 and AOI22 cells on the net
``spare_G_tie_high``, and its tie-low cell every other input on
``spare_G_tie_low``, the flops' D, SI, SE and CLK and the clock gate's ENA,
SE and CLK included. No other output has a net. No spare is therefore on a
clock tree or a scan chain, and the chain stitching, the tree stage and the
floorplan check pass over exactly the names ``spare_*``.

The spares are added after the scan flop swap, which would rebuild them,
and before the power grid, so that the grid stage connects and checks
their supplies with every other cell. The grid does not depend on the
cells, and that of ``iqe`` is the same, shape for shape, as in release 1.2.
The cells are fixed on row sites and, with their tie nets, marked
dont_touch, so that no repair, buffer removal, resizing, cloning or tree
step changes them. Design repair reports each tie output as holding more
pins than it gives a tie cell and leaves it, and neither the Liberty views
nor the constraints set a limit on these nets.

The spare check (``make check-spares``, in ``make flow-check``, and on the
final layout in ``make layout-checks``) reads the DEF and counts the groups
and their cells by kind, and requires every spare to be fixed where the
spare stage placed it, its inputs on its own group's ties and its outputs
open, and no spare farther than one lattice diagonal (35.4 µm) from a live
register.
``make check-spares-fault`` plants a moved spare flop and then a split
revision pair, and the check must fail on each.

5.2 Revision cells
------------------

The metal revision ``ID`` [7:0] comes from eight pairs of revision cells,
each a tie-high and a tie-low cell with the bit's net on one of them. The
floorplan stage finds them by name (``u_revision``) and master and fixes
them in one row, the fifth above the south core edge, centred on the AXI
pins, below the register file that reads them. Bit 7 is westmost, the
tie-high cell of each pair is west of its tie-low cell, and two sites
separate the pairs. The cells and their nets are dont_touch, because design
repair would otherwise give each bit's load a tie cell of its own and leave
both cells of the pair without a load. The spare check requires 16
revision cells, 8 of them loaded, in abutted and fixed pairs.

6 Power grid
============

Signals use M1 to M7. The rails run on M1 and M2 along the rows, and the
grid's straps run on M8 and M9. Via stacks join the straps to the rails and
to the macros' M4 supply pins. The block is fed at points on its M9 straps,
at a 50 µm pitch for each rail, as a bump array above it would feed it
(about 3 by 4 points per rail on the outline). The static drop
limit is 3% of the supply on each rail, counting 1.2 mW for each
``fakeram_256x64`` and 2.0 mW for each ``fakeram7_64x256`` (10.8 mW for the
seven macros) with the standard cells at the power of the sustained workload.

6.1 Power
---------

Power is judged at TT on the sustained workload over the whole run of the
testbench (136,819 cycles of ``clk`` at one lane, 136,307 at two). The kit's
macro views charge 1.345 pJ on each edge of a macro's clock pin whatever
``ce_in`` says, 2.86 mW for each macro clocked in every cycle, and the
specification's planning values add 10.8 mW for the seven macros whatever
the activity. Each macro is therefore clocked only in its access cycles
(section 3.4). A capture buffer is accessed in 62 % of the cycles at one
lane and 37 % at two, and a history macro in 0.15 %, which leaves 7.1 mW
of clock-pin power at one lane and 4.3 mW at two against 20.0 mW. With the
register files and correction matrices gated as well, the targets are at
most 37.0 mW at one lane and 33.0 mW at two. The speed grade ``iqe_1g2``
has planning values and a target of its own at 1.2 GHz (section 11.6). The
saving is judged against the kit's views. A compiled SRAM whose own enable
stops its internal clock would save less.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power at TT, workload (run 016)
     - ``iqe``
     - ``iqe_l2``
   * - Total
     - 34.10 mW
     - 30.31 mW
   * - SRAM macros (planning values 10.80 mW)
     - 18.81 mW
     - 16.00 mW
   * - Clock network
     - 3.65 mW
     - 3.18 mW
   * - Other cells
     - 11.64 mW
     - 11.13 mW

7 Timing budgets
================

The specification's targets are listed below. Setup is checked at SS,
0.63 V, 100 °C with 5% OCV, and hold at SS and FF. They hold at every level,
except that the speed grade ``iqe_1g2`` has the clock periods, reset bounds
and internal budgets of section 11.2.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Target
     - Value
   * - ``clk`` period
     - 941 ps (1.06 GHz)
   * - ``axi_clk`` period
     - 1,882 ps (531 MHz), synchronous to ``clk``
   * - Shift period, both clocks
     - 5.0 ns (200 MHz)
   * - Uncertainty
     - 30 ps setup, 10 ps hold
   * - Input delay, ``sym_*``
     - 400 ps
   * - Output delay, ``corr_*``
     - 330 ps
   * - Input and output delay, ``s_axi_*``
     - 940 ps, 5 fF load
   * - Input and output delay, ``scan_*`` in ``shift``
     - 2.0 ns
   * - Other ports
     - Driven by ``BUFx2_ASAP7_75t_L``, 3 fF load
   * - Reset port to synchronizer
     - 941 ps from ``rst_n``, 1,882 ps from ``axi_rst_n``
   * - Utilization at the floorplan
     - 54%
   * - Outline
     - Rectangle, west edge 1.6 times the north edge
   * - Routing
     - Signals on M1 to M7, grid on M8 and M9
   * - Static IR drop
     - 3% per rail
   * - SLVT share
     - At most 32% of cells, LVT unrestricted
   * - Fanout in the moment array and solver
     - At most 32 sinks per register in the routed database
   * - Moment latency
     - At most 8 cycles from buffer read to accumulator
   * - Update latency
     - 1,024 cycles from window close to ``corr_strobe``
   * - Block cadence
     - One block per polarization every 1,024 cycles

Paths through the SRAM macros are timed with the PDK's typical-only macro
views, so their slack at SS and FF is an estimate. The internal budgets at
the ports follow from the targets. They are counted from
the mean clock arrival at the registers, before OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Arithmetic
     - Inside the block
   * - ``sym_*`` to first register
     - 941 - 400 - 30
     - 511 ps
   * - Register to ``corr_*``
     - 941 - 330 - 30
     - 581 ps
   * - ``s_axi_*`` to register, register to ``s_axi_*``
     - 1,882 - 940 - 30
     - 912 ps
   * - Crossing between the domains
     - 941 - 30
     - 911 ps

Each asynchronous arc from a reset port is bounded by one period of the
clock that it resets: 941 ps from ``rst_n`` and 1,882 ps from ``axi_rst_n``.
The arc from ``rst_n`` through the synchronizer's clear to ``corr_strobe``
is counted to the equalizer's flops, which leaves it 611 ps inside the
block. The arcs from ``axi_rst_n`` to the AXI ready and valid outputs are
bounded at 1,882 ps in the same way and keep 942 ps after their 940 ps output
budget. Sign-off's timing checks meet both bounds (run 010), which settles the conflict of
Bebhionn-IQE design review, finding I1.

8 Implementation flow
=====================

Synthesis maps to LVT and moves critical paths to SLVT within the 32% share.
The layout runs as the project's own stages in order: floorplan, scan flop
swap, spare cells, power grid, global placement, register cloning, chain stitching by
location, detailed placement, clock tree with the chain order along it,
routing and ECO. Hold is repaired only at the ends that miss the margin.
Register ends that a sign-off run of the same layout read under +9.0 ps of
hold at FF are listed for the ECO stage, which gives them the shortfall
and 1 ps as extra hold margin. Each stage saves
its database. The cloning stage reads the placed database and splits the
sinks of every register whose fanout limits timing or exceeds 32, by
location. A sink is a cell input reached from the register through buffers
and inverters only. The stage writes a table of each cloned register with
its sinks and its slack before and after. The stage-4 registers of the
moment array and the solver's operand registers are expected there.

The setup repair aim, the guard on the macro views, the macro clock advance
and the least crossing window depend on the level. They are set by level in
``flow/platform.tcl`` (sections 3.2 and 11.5).

8.1 Metal-only changes
----------------------

A functional change after release is made in metal alone, on the spares and
revision cells of sections 5.1 and 5.2. It is written as a gate-level patch
and applied by the ECO stage (``flow/metal_eco.tcl``) to a copy of the
filled final database. The stage runs no repair, resizing, buffering, fill
or placement step, so every cell keeps its master and place, and it stops
with an error if any cell was added, removed or moved. The patch is a text
file with one command a line, listed below. Names are written without the
database's escapes, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Effect
   * - ``cell NAME KIND``
     - Takes a free spare of the kind (``NAND2x1``, ``SDFHx1``) for the
       patch cell. A spare is free while its inputs are on its own group's
       tie nets and no output has a net. The spare nearest to the centroid
       of the pins that the cell connects to is taken, and cells with more
       known pins are mapped first.
   * - ``net NAME``
     - Creates a net, which must get exactly one driver and a load.
   * - ``pin NAME/PIN NET``
     - Connects a pin of a patch cell to a new net, an existing net, the
       net on an existing pin (``INST/PIN``), or ``tie_high`` or
       ``tie_low`` of the spare's own group. Every input must be given,
       and an output may drive a new net only.
   * - ``clock NAME/PIN DOMAIN``
     - Connects a clock pin to the nearest leaf net of ``clk`` or
       ``axi_clk``, a net driven by a clock tree buffer that already drives
       register clock pins. The log names the clock gate above the leaf,
       if there is one.
   * - ``move NET FROM/PIN TO/PIN``
     - Gives the net the driver ``TO`` in place of ``FROM``. The net that
       ``TO`` drove, which must have no load, moves to ``FROM``, so both
       cells of a revision pair keep a net.

The stage lifts dont_touch from the cells and nets that it edits and sets
it again, destroys the wires of every net whose pins changed, and routes
them by an incremental global route and a detailed route on M2 to M7.
Antenna faults are cured by metal bridges only, because a diode or
repeater would add a cell. It writes ``final.odb``, ``final.def``,
``final.v`` and ``final.spef`` as the release does, the GDS merge adds
``final.gds``, and the log lists each spare taken with its distance from
its pins, each clock and moved net, and the nets routed again.

A change is made with the commands below. ``ECO_START`` names the start
database and defaults to the flow's own ``final.odb``. Its views and the
synthesized netlist are copied to ``build/eco_drill/start/``, and the
result goes to ``build/eco_drill/NAME/`` for the patch
``flow/eco/NAME.eco``.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Command
     - Result
   * - ``make eco-drill DRILL=NAME``
     - Patched database, views and GDS
   * - ``make eco-drill-check DRILL=NAME``
     - The patch read and mapped on the start database, without edits
   * - ``make eco-drill-fault``
     - The spare patch with one input left out, which the stage must
       refuse
   * - ``make eco-drill-signoff DRILL=NAME``
     - Sign-off with ``signoff/iqe_drill_NAME.toml``, where ``ONLY``
       selects checks

Each patch has its own sign-off configuration with the specification's
limits. Its ``[frozen]`` table compares the result with the start DEF,
since sign-off's OpenROAD cannot read the router's database. It keeps the
base layers (cells and fill in their places), pins and outline, and holds
the grid layers V7 to M9. M1 cannot be held, because each via that reaches
a cell pin draws an M1 enclosure. A patch that changes the revision is
proved against the RTL synthesized at that revision (``REVISION``, in the
patch's own folder), and its gate-level simulation uses a copy of the
design description whose ``IQE_REVISION`` define gives the new value, so
that the testbench expects the new ``ID``. The released design
descriptions keep revision 1.

Two patches exercise the stage on the release database and are not
released. ``revision.eco`` moves the nets of bits 0 and 1 to the other cell
of their pairs, which changes ``ID`` from 0x49514501 to 0x49514502 without
taking a spare. ``spares.eco`` takes one spare of each kind but the ties,
whose group nets it uses, and wires them into a circuit that reads two
register outputs of the register file, holds a state in a spare flop
clocked from a leaf net and drives no live net.

9 Verification
==============

9.1 Testbench
-------------

The self-checking testbench drives the block at its ports only, with the
clock periods of section 3.1. It runs unchanged at both lane counts, and
section 10 gives its outcome at ``LANES`` = 2. Symbols come from
the generator of the interface agreement (Bebhionn-IQE interface, appendix
A). Every expected matrix, estimate, flag and window sum comes from the
reference model, through one expected-result file per run that its
generator writes. A run ends with ``BENCH PASS`` or lists its failures. The
sign-off command runs every run of the design description on the RTL and on
the netlists, within the limit of twelve runs and 40 s of simulation
together. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - Bursts every 1,024 cycles through a full 64-block window, 132 blocks,
       every record checked, and the latency and cadence figures printed.
   * - window_k3
     - k = 3 after four blocks at k = 6, then k = 0 while the solver runs,
       two writes of k and an AXI reset alone.
   * - window_k0
     - k = 0 over a full 64-block history.
   * - resets
     - Each reset alone and both in every cycle of an AXI access, a read
       held through an AXI reset, the synchronizer bypass in test mode, a
       core reset in mid-burst on a full window, and resets around a
       release with the results, record and flags read back after each
       core reset.
   * - bursts
     - Drops, aborts and stray beats on both phases of ``axi_clk``.
   * - axi
     - Reset values, illegal values and strobes, read-only and unmapped
       addresses, back-pressure, meeting accesses, ``update_hold`` and
       ``REC_SEQ`` swept across a release, and refused ``REC_SEQ``
       accesses (unaligned, aliases, a write) that must keep the snapshot.
   * - solver
     - Format extremes (largest tap level, scales and threshold), silent
       input, ``KAPPA`` = 3, QPSK, the solver switched off, and ``STATUS``
       read in the cycles around a window restart, deferred by a run or not.

The test-mode check repeats one core reset with ``scan_mode`` at 0 and at 1,
and ``scan_en`` at 0. With the synchronizer stages bypassed only the two
plain stages remain, so ``CYCLE`` reads two counts more at the same time
after the reset, and a read held through an AXI reset is taken at the third
edge after ``axi_rst_n`` rises instead of the fifth.

9.2 Faults that no port shows
-----------------------------

The mutation check of the sign-off command leaves four mutants that no run
catches. None of them changes a value at the ports or in the registers
under stimulus that meets this specification, so each stays a listed miss
and has no test. They are listed below with the place that the sign-off
command names.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Place
     - Change
     - Reason no port shows it
   * - ``rtl/iqe_clock_gate.sv:14``, gate of ``u_datapath_x``
     - Enable stuck at 1.
     - Between runs the sequencer fetches nothing, so the datapath issues
       NOPs and every valid flag of its pipeline stays 0. The register file,
       accumulator, fail flag and divider hold. The data flops that do load
       are reloaded at the first edge of the next run, before any valid
       flag uses them. Only the clock power between runs differs.
   * - Register file of ``u_datapath_y``
     - Bit 2 of the address of the divider's write into RF[58] inverted, so
       that write goes to RF[62].
     - The five DIV instructions of the program write RF[5], RF[14],
       RF[23], RF[37] and RF[49], so the divider never writes RF[58].
   * - ``rtl/iqe_accum.sv:29``
     - ``sum_valid`` stuck at 1.
     - At ``LANES`` = 1 the 1,024 contributions of a block come in
       consecutive cycles, the first one loads the accumulators, and the
       holding register copies them at the edge after the close. Adds
       between blocks change only accumulators that the next block
       reloads. The close then rests on the last-contribution flag alone,
       which is 1 only with a valid contribution, and a core reset of the
       minimum length flushes its eight stages before it ends. At
       ``LANES`` = 2 the window takes the sums from the accumulators
       directly, and the fault shows there (section 10).
   * - ``rtl/iqe_solver_datapath.sv:215``, ``out_stage`` of
       ``u_datapath_x``
     - Reset of the OUT stage flags lost.
     - During a core reset the datapath's clock gate is open and its
       instruction register is held at NOP, so zeros fill the four flags
       by the fifth edge of the reset. A reset of the minimum length keeps
       ``rst_sync_n`` low for at least ten edges.

9.3 Coverage points no input reaches
------------------------------------

Two places in the RTL cannot be reached by any input, and they stay
uncovered. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Place
     - Reason
   * - ``rtl/iqe_solver.sv:118``, ``THRESHOLD`` as a constant operand
     - No instruction of the program names constant entry 63 (solver
       chapter, section 5.3).
   * - ``rtl/iqe_solver_datapath.sv:347`` and ``348``, accumulator
       saturation
     - No sum of the program can reach the accumulator's range (solver
       chapter, section 6.3).

10 Two-lane derivative
======================

10.1 Configuration
------------------

The derivative ``iqe_l2`` is the same RTL at ``LANES`` = 2. It keeps the
ports, pin order, clocks, modes, port budgets, macros, layers and drop
limit of ``iqe``, reads a block in 512 cycles and has an outline of its own.
The block ``iqe`` stays as released.

The lane count is the project define ``IQE_LANES``, whose default is 1. The
make variable ``LANES`` sets it for synthesis, the equivalence reference,
the simulations and the hand-off, and names the build folder
(``build/iqe_l2``) and the sign-off configuration (``signoff/iqe_l2.toml``,
with its design description ``design_l2.json``). At ``LANES`` = 1 the
synthesized netlist and the final layout are the same, byte for byte, as
before the define was introduced. The derivative's equivalence proof names
the registers of both lanes in its log, and the sign-off configuration
plants two faults that drop the define, one in the design description and
one in synthesis.

Per lane, stages 3 to 6 are those of section 2.2. Stage 7 adds the two
lanes' moments and stage 8 keeps the one-cycle accumulate. The accumulators
are idle for about 500 cycles between blocks, so the window takes the block
sums from them directly and the holding register is not built. Lane L
takes slot 2g + L of each buffer word, so both lanes read all four buffers.

10.2 Outline and floorplan
--------------------------

The outline comes from the derivative's own synthesized and scan-inserted
area at 54 % utilization with the west edge 1.6 times the north edge, by
the floorplan stage of the block. The specification bounds its area to a
guard band of 31,500 to 36,000 µm², which the one-lane outline misses.

The topology is that of section 5. Both lanes sit side by side between the
buffer read registers and the lane sum by free placement. The history
column stands up to one M9 strap pitch inside the east core edge, stepped
west one site at a time until no M9 strap crosses the strip from its west
halo edge to its west edge, with 0.5 µm to spare, or its east edge, with
0.25 µm. A strap across the halo edge would leave the ends of the core's M8
straps closer to the rail drops' M8 pads than the M8 end-of-line spacing,
and a strap across a macro edge gets via stacks narrower than itself, whose
via the rail drops would then reuse with the wrong M4 pad. Row pieces
narrower than the tap spacing are removed, since east of the column they
cross no M9 strap. At ``LANES`` = 1 the column is flush with the core edge
and there are no such pieces. At ``LANES`` = 2 it stands 3.308 µm inside
(run 011), and the outline is 142.074 by 227.340 µm (32,299.1 µm²).

10.3 Clock tree
---------------

The tree stage groups clock gates by the register data endpoints within
20 ps of hold between them, 20 or more for a pair. Gates that share a pair
form one group, which takes the clock net of the gate that launches the most
of them (section 3.1). Release 1.4 finds the four register copies between
gated branches this way (shadow to snapshot, accumulators to the holding
register, lane to lane total, pending stamps to shadow). The guard keeps the
accumulators' group and refuses the register file's, whose subtrees come 4
to 12 ps apart after the move (run 015). Before release 1.4 the pairs were
taken from the endpoints under 10 ps, by capturing gate.
At one lane each capturing gate has one launching gate and the tree is
unchanged. At two lanes no gate captures from two gates at 20 endpoints or
more, because the lanes feed the lane sum, whose registers are not gated,
and the tree stage moves only the record snapshot gate onto the shadow
gate's net (run 011). At release 1.3 the one-lane tree also met two pairs
in the register file, the shadow gate after the pending stamps gate and the
snapshot gate after the shadow gate. Both moves raised the register data
endpoints under 10 ps, from 333 to 666 and 470, and both were undone
(run 014). At release 1.5 the two-lane tree joins the pending stamps, shadow and
correction gates on the shadow gate's net and sends the snapshot gate back
to its own, which took the clock skew from 28.1 to 17.3 ps and the hold
buffers from 1,159 to 1,060 (run 016).

10.4 Verification
-----------------

The testbench runs unchanged at ``LANES`` = 2, and every run passes on the
RTL and on both netlists, with ``block_cycles`` 512, a moment latency of 8
and an update latency of exactly 1,024.

The reset trials around a release start each block at the first whole
1,024-cycle spacing after the checks of the trial before have ended. Those
checks take up to 275 cycles from a core reset (253 without a window
write), and the release comes 2,315 cycles after the block's first beat at
one lane and 1,803 at two. At one lane every trial block stands 3,072
cycles after the one before, the spacing that the earlier fixed allowance
of 200 cycles gave, and the run is the same cycle for cycle. At two lanes a
block stands 3,072 cycles after a trial with a core reset and 2,048 after
one with an AXI reset alone, whose checks are short. The fixed allowance
gave 2,048 cycles after every trial there and sent the block after a core
reset late (run 011). The sign-off configuration of ``iqe_l2`` plants the old
allowance as a fault, which the bench must fail.

The coverage and mutant checks of the sign-off command give the figures
below (run 013). At two lanes the ``sum_valid`` mutant of section 9.2 is
caught by the run bursts, and the other three survivors of section 9.2
remain, for the reasons given there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``iqe``
     - ``iqe_l2``
   * - Lines covered
     - 99.60 % (738 of 741)
     - 99.59 % (728 of 731)
   * - Branches covered
     - 98.57 % (275 of 279)
     - 98.55 % (271 of 275)
   * - Mutants caught
     - 93.3 % (28 of 30)
     - 93.3 % (28 of 30)
   * - Control mutants caught
     - 90.0 % (18 of 20)
     - 95.0 % (19 of 20)

11 Speed grade
==============

11.1 Configuration
------------------

The speed grade ``iqe_1g2`` is the block ``iqe`` with ``clk`` at 833 ps
(1.2 GHz). It is the same RTL with the top module ``iqe`` at ``LANES`` = 1,
and it keeps the pins of ``iqe`` and their order, the macros, the modes, the
port budgets in absolute terms, the spare and revision cells, the testbench
and the outline (section 11.3). Every result at the ports and registers is
that of ``iqe``, cycle for cycle.

The level is chosen by one build variable, ``LEVEL``. It names the build
folder, the design description, the sign-off configuration, the constraints
and the suffix of the level's documents, and the lane count follows from
it. The lane count reaches synthesis, the equivalence reference, the
simulations and the hand-off as in section 10.1, but ``LANES`` cannot be
given on its own. The levels are listed below, with the cost-down
derivative ``iqe_h1`` of section 12.

.. list-table::
   :header-rows: 1
   :widths: 12 16 15 27 20 10

   * - ``LEVEL``
     - Lanes, ``clk``
     - Build folder
     - Design description, sign-off configuration
     - Constraints
     - Document suffix
   * - ``iqe``
     - 1, 941 ps
     - ``build/``
     - ``design.json``, ``signoff/iqe.toml``
     - ``constraints/iqe_*.sdc``
     - none
   * - ``iqe_l2``
     - 2, 941 ps
     - ``build/iqe_l2/``
     - ``design_l2.json``, ``signoff/iqe_l2.toml``
     - ``constraints/iqe_*.sdc``
     - ``_l2``
   * - ``iqe_1g2``
     - 1, 833 ps
     - ``build/iqe_1g2/``
     - ``design_1g2.json``, ``signoff/iqe_1g2.toml``
     - ``constraints/iqe_1g2_*.sdc``
     - ``_1g2``
   * - ``iqe_h1``
     - 1, 941 ps
     - ``build/iqe_h1/``
     - ``design_h1.json``, ``signoff/iqe_h1.toml``
     - ``constraints/iqe_*.sdc``
     - ``_h1``

The constraints of ``iqe_1g2`` are generated from those of ``iqe`` by
``scripts/level_constraints.py``, which changes only the two periods, the
reset bounds of one period and their comments. ``make level-constraints``
checks that the committed files are what the script makes. The testbench,
the coverage and mutant checks, the equivalence proofs and the macro clock
edge check run at every level.

11.2 Clocks and budgets
-----------------------

``clk`` runs at 833 ps (1.2 GHz) and ``axi_clk`` at 1,666 ps (600 MHz),
divided by two from the same source as in section 3.1. In ``shift`` both
clock pins run at 5.0 ns as at the other levels, and the uncertainty stays
30 ps for setup and 10 ps for hold. Setup is checked at SS with 5 % OCV,
and hold at SS and FF. The targets of section 7 that change with the period
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Target
     - ``iqe``, ``iqe_l2``
     - ``iqe_1g2``
   * - ``clk`` period
     - 941 ps (1.06 GHz)
     - 833 ps (1.2 GHz)
   * - ``axi_clk`` period
     - 1,882 ps (531 MHz)
     - 1,666 ps (600 MHz)
   * - ``rst_n`` to its registers and ``corr_strobe``
     - 941 ps
     - 833 ps
   * - ``axi_rst_n`` to its registers and the AXI ready and valid outputs
     - 1,882 ps
     - 1,666 ps

The port budgets stay those of ``iqe`` in picoseconds (400 ps on ``sym_*``
inputs, 330 ps on ``corr_*`` outputs, and 940 ps both ways with a 5 fF load
on ``s_axi_*``). Neither the equalizer's edge flops nor the fabric's AXI
bridge get faster with the core, so the whole shortening of the period
falls on the paths inside the block. Counted as in section 7, from the mean
clock arrival at the registers, those paths have the time below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Arithmetic
     - Inside the block
   * - ``sym_*`` to first register
     - 833 - 400 - 30
     - 403 ps
   * - Register to ``corr_*``
     - 833 - 330 - 30
     - 473 ps
   * - ``s_axi_*`` to register, register to ``s_axi_*``
     - 1,666 - 940 - 30
     - 696 ps
   * - Crossing between the domains
     - 833 - 30
     - 803 ps

Each reset arc is bounded by one period of the clock that it resets, as in
section 7. After the output budgets the arc from ``rst_n`` to
``corr_strobe`` keeps 503 ps inside the block (833 - 330), and the arcs
from ``axi_rst_n`` to the AXI ready and valid outputs keep 726 ps
(1,666 - 940).

11.3 Outline
------------

The speed grade takes the outline of ``iqe`` (138.672 by 221.940 µm, core
136.512 by 219.780 µm) if its netlist fills that core to within 0.5 points
of 54 %, counted without the spares as in section 4.2. Otherwise it gets a
54 % outline of its own, a rectangle with the west edge 1.6 times the north
edge and at most 33,000 µm² in area, with the pin names, layers, edges and
order of ``iqe``. The floorplan stage (``flow/2_1_floorplan.tcl``) makes the
choice and logs it.

In the trial of section 11.4 (run 017) the netlist at 833 ps fills the core
of ``iqe`` to 54.26 % without the spares and 54.62 % with them. Release
1.5 gives 54.06 % and 54.42 % at 941 ps (run 016), so synthesis at the
shorter period adds 0.20 points, about 60 µm², and stays 0.24 points inside
the band. The speed grade therefore takes the outline of ``iqe``.

11.4 Trial and RTL change
-------------------------

In the trial of run 017 the RTL of release 1.5 was taken through the tree
stage at 833 ps with scan flops, the clock gates on their pins, the macro
branches, OCV, uncertainty and propagated clocks. The setup ends under
80 ps were binned by unit and by kind of start and end
(``scripts/path_ends.tcl`` and ``scripts/path_bins.py``). There were 240 of
them, and the ends that set the result are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - End
     - Setup slack after the tree
   * - History column's gate enable
     - -3.1 ps
   * - Solver multipliers
     - +3.0 ps
   * - Window sums, from the history macros
     - +23.1 ps

The worst end is the enable of the history column's clock gate. It is
launched by the window's registers at about 377 ps of clock latency and
reaches a gate that sits on the ``clk`` pin, whose clock arrives at about
50 ps, through about ten cells of the block-count comparison. With the
gate's setup time of 92.7 ps that leaves 833 - (377 - 50) - 30 - 92.7 =
383 ps for the comparison, 3.1 ps less than it takes. The repair works from
the worst end, so this end also held back the repair of every other path.

Release 1.6 therefore registers the history column's enable and address a
cycle ahead of the access (section 2.4), so that the gate and the macros
take them straight from a flop. The change is made once in the RTL for
every level and is bit-exact. The solver gains no stage, so its program
still ends at cycle 691 and the update latency stays exactly 1,024 cycles.
The seven flops (the enable and six address bits) take about 2.6 µm². At
release 1.5 the upper edge of the band, 54.5 %, leaves about 130 µm² at
``iqe`` (54.06 % of 30,002.6 µm²) and about 140 µm² at ``iqe_l2`` (54.05 %
of 31,505.8 µm²), so the change fits every level's outline and needs no
parameter. With the change the worst end of the trial after the tree rose
from -3.1 to +44.1 ps, and the history macro inputs had over 120 ps of
setup slack (run 017).

11.5 Flow settings
------------------

Every level runs the stages of section 8. The settings that differ by level
are listed below, and their reasons follow the table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Setting
     - 941 ps (``iqe``, ``iqe_l2``)
     - 833 ps (``iqe_1g2``)
   * - Setup repair aim, from the tree stage on
     - 80 ps
     - 20 ps
   * - Late derate of the macro arcs in the flow
     - 1.10
     - 1.40
   * - Setup uncertainty at the macro clock pins in the flow
     - 30 ps
     - 40 ps
   * - Capture buffer clock advance at FF
     - 50 to 60 ps
     - 50 to 60 ps
   * - History column clock advance at FF, after the ECO stage
     - 57 to 60 ps
     - 76 to 84 ps
   * - History column clock advance set by the tree stage
     - 50 ps
     - 70 ps

The flow settings not listed are the same at every level. Registers are
cloned from the placed database, every register of the moment array and
the solver has at most 32 sinks, SLVT cells are at most 32 % of the cells,
and the block has at most 100,000 cells.

At 941 ps every path is repaired to +80 ps, as released. At 833 ps the aim
only has to cover the amount by which sign-off can read a path worse than
the flow. That difference was measured on the routed databases of release
1.5 (run 016) by kind of end, with the flow's worst slack taken from the
extracted final database under the flow's constraints and sign-off's from
its timing table at SS. The figures, in ps, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Kind of end
     - ``iqe`` flow
     - ``iqe`` sign-off
     - Difference
     - ``iqe_l2`` flow
     - ``iqe_l2`` sign-off
     - Difference
   * - Clock gate enable
     - +136.3
     - +129.2
     - -7.1
     - +131.1
     - +126.7
     - -4.4
   * - Crossing ``axi_clk`` to ``clk``
     - +117.7
     - +131.8
     - +14.0
     - +143.0
     - +158.6
     - +15.5
   * - Macro input
     - +177.1
     - +183.6
     - +6.5
     - +159.6
     - +165.7
     - +6.0
   * - Register
     - +91.6
     - +107.1
     - +15.5
     - +92.6
     - +96.4
     - +3.9
   * - Register, path from a macro output
     - +114.4
     - +115.2
     - +0.8
     - +111.2
     - +108.3
     - -2.9

Sign-off read the gate enables up to 7.1 ps worse than the flow. The
differences on register ends at the two levels (+15.5 and +3.9 ps) lie
11.6 ps apart, which is how far a difference measured at one level can be
off at another. Together they come to 18.7 ps, and the aim is 20 ps.

The SRAM views are typical only. They give a 218 ps access and a 50 ps
setup at every corner, while the standard cells are timed at SS. The
constraints derate the macros 10 % late, 22 ps of the access. The kit's
ratio of SS to TT delay on standard cells is about 1.45, which on the
access would add about 76 ps more (218 × 1.45 - 218 × 1.10). Paths that
start at a macro output must therefore keep at least +80 ps at SS in
sign-off, and paths that end at a macro input at least +25 ps, since the
50 ps setup would grow by about 23 ps at the same ratio. At 941 ps the 80 ps
aim covers both. At 833 ps the flow times the macro arcs 30 % later than the
constraints do, 65 ps of the access, so that with the 20 ps aim a path from
a macro output is repaired to +85 ps. The flow also gives the macro clock
pins 10 ps more setup uncertainty, so that a path into a macro input is
repaired to +30 ps. Sign-off uses the constraints alone.

The macro clock pins are clocked ahead of the register tree at FF as in
section 3.1. The history column's read into the window sums is the slowest
path from a macro, and at 833 ps the column is held 20 ps further ahead,
which gives that read 20 ps more and takes as much from the macro inputs.
Registered a cycle ahead, those inputs had over 120 ps of setup slack in
the trial (run 017), so the move costs them little. The tree stage sets the
column at 70 ps and the ECO stage trims it into the band. The band is 76 to
84 ps around the aim of 78.5 ps, because the ECO stage's routes put the
column 2.4 to 4.7 ps further ahead than the trim's estimate at 833 ps
(three builds, run 017), against 0.4 ps at 941 ps: with the band ending
1.5 ps above the aim the routed column failed the clock tree check at
80.6 ps, and with it ending at 82 ps the trim took a whole stage off and
the routed column came to 85.0 ps. With 76 to 84 ps the trim set 78.5 ps
and the routes 83.2 to 83.6 ps.

The crossings are repaired as in section 3.2 at every level, and at
``iqe_1g2`` the window must be at least 30 ps late and 45.9 ps early, as at
``iqe``. At 941 ps the crossing from ``axi_clk`` to ``clk`` had 117.7 ps of
setup slack at SS on the flow's extraction (run 016). A period 108 ps
shorter would leave it about +10 ps at 833 ps before repair. At 1.2 GHz the
top level's clock distribution to the two pins is covered by the 30 ps setup
uncertainty and the crossing window alone, whereas at 941 ps the 80 ps aim
also kept margin for it.

11.6 Power
----------

The specification's planning values for the macros scale with the clock.
At 1.2 GHz they are 1.36 mW for each ``fakeram_256x64`` and 2.26 mW for
each ``fakeram7_64x256`` (1.2 and 2.0 mW times 941 / 833), 12.2 mW for the
seven, and they count in the power limits and in the static drop. The drop
limit stays 3 % per rail. Power at TT on the workload must be at most
40.0 mW. The target is derived from release 1.5 as below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Term
     - ``iqe`` at 1.06 GHz (run 016)
     - ``iqe_1g2`` at 1.2 GHz
   * - Macro planning values
     - 10.80 mW
     - 12.2 mW
   * - Leakage, macros and cells
     - 1.1 mW
     - 1.1 mW
   * - Power that scales with the clock
     - 22.2 mW
     - 25.1 mW
   * - Total at TT, workload
     - 34.10 mW
     - 38.4 mW
   * - Target
     - 37.0 mW
     - 40.0 mW

The power that scales with the clock is release 1.5's total less the
planning values and the leakage. Scaled by 941 / 833 and added to the
scaled planning values and the leakage, it gives 38.4 mW for the cells of
release 1.5 at 833 ps. The remaining 1.6 mW of the target is left for the
faster cells that synthesis and repair choose at the shorter period.

11.7 Clock tree and hold
------------------------

At ``iqe_1g2`` the ``clk`` skew at SS must be at most 15.0 ps, hold at FF at
least +9.0 ps on every kind of end, and the hold buffers at most 960, the
spares apart. The buffer bound is release 1.5's bound at ``iqe`` and the
skew bound release 1.5's bound at ``iqe_l2``. ``iqe`` met both at release
1.5 with 890 buffers and 12.0 ps (run 016).

Release 1.6 also holds ``iqe`` and ``iqe_l2`` to the figures of release
1.5. The limits of the three levels are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``iqe``
     - ``iqe_l2``
     - ``iqe_1g2``
   * - Setup at SS
     - +80 ps or more on every path
     - +80 ps or more on every path
     - 0 ps or more on every path, +80 ps from a macro output and +25 ps
       into a macro input
   * - Hold at FF, every kind of end
     - +9.0 ps or more
     - +9.0 ps or more
     - +9.0 ps or more
   * - Hold buffers, spares apart
     - At most 909
     - At most 1,086
     - At most 960
   * - ``clk`` skew at SS
     - At most 17.2 ps
     - At most 17.3 ps
     - At most 15.0 ps
   * - Power at TT, workload
     - At most 37.0 mW
     - At most 33.0 mW
     - At most 40.0 mW
   * - Liberty insertion delays
     - Within 10 ps of release 1.5's
     - Within 10 ps of release 1.5's
     - No earlier release

The buffer bounds of ``iqe`` and ``iqe_l2`` are release 1.5's 890 and 1,060
with the 19 and 26 buffers that a repair of the crossings at the ECO stage
added in a trial on the release 1.5 layouts (run 016). The skew bounds are
release 1.5's bound at ``iqe``, the 17.2 ps of release 1.4, and the 17.3 ps
that ``iqe_l2`` reached at release 1.5 (run 016). An insertion delay that
moves by more than 10 ps is given as an interface change in the
Bebhionn-IQE integration notes.

12 Cost-down derivative
=======================

12.1 Configuration
------------------

The cost-down derivative ``iqe_h1`` is the block ``iqe`` with its window
history in one ``fakeram7_256x256`` in place of the three
``fakeram7_64x256``, so it carries five macros and has a smaller outline.
It is the same RTL at ``LANES`` = 1, with ``clk`` at 941 ps and the
constraints of ``iqe``. It keeps the pins and their order, the clocks, the
modes, the port budgets, the register map, the spare and revision cells and
the testbench of ``iqe``, and every result at the ports and registers is
that of ``iqe``, cycle for cycle. The level is chosen by ``LEVEL``, and the
table of section 11.1 gives its build folder, design description, sign-off
configuration and document suffix.

The history macro count is the parameter ``HISTORY_MACROS`` of ``iqe``,
which passes it to ``iqe_window``. Its value comes from the project define
``IQE_HISTORY_MACROS``, whose default is 3. ``LEVEL`` sets it to 1 at
``iqe_h1`` and to 3 at the other levels, and it reaches synthesis, the
equivalence reference, the simulations and the hand-off as the lane count
does (section 10.1). Elaboration stops with an error in ``iqe`` for any
value but 3 and 1, and for 1 with ``LANES`` other than 1. The trailing
writes of section 12.2 take the new block from the one-lane holding register
of section 2.3, which the two-lane block does not build.

With ``HISTORY_MACROS`` = 3 the instance names stay those of release 1.6
(``u_window.g_history[*]``), which the constraints and checks query. With 1
the macro is ``u_window.g_history_deep.u_history``, clocked through the same
gate ``u_window.u_history_gate``, and the two staged slices are clocked through
``u_window.g_history_deep.g_stage[0].u_stage_gate`` and
``u_window.g_history_deep.g_stage[1].u_stage_gate``. Synthesis of commit b387a41 at
``iqe``, ``iqe_l2`` and ``iqe_1g2`` gives netlists that are the same, byte
for byte, as those of release 1.6. A released level whose GDS from this
release differs from its release 1.6 build goes through sign-off again and must hold
its release 1.6 figures, because a change to a shared flow script can move a
layout whose netlist is unchanged.

The top module is ``iqe`` and ``ID`` reads as at ``iqe``, because the ports
must match. The hand-off views and the integration notes of ``iqe_h1``
therefore name the level, ``HISTORY_MACROS`` and the outline, so that they
are not taken for those of ``iqe``.

The targets of section 7 hold as at ``iqe``. Every path must keep +80 ps of
setup at SS in both modes. Paths through the history macro are estimates,
because its views repeat the timing of the 64x256 at four times the depth.
Hold at FF must be at least +9.0 ps on every kind of end, with no more hold
buffers than the 1,053 of ``iqe`` at release 1.6, the spares apart, while
the bound of 909 at ``iqe`` stays open. The ``clk`` skew at SS must be at
most 15.0 ps and the crossing window at least 30 ps late and 45.9 ps early.
The history macro is clocked ahead of the register tree in the band of
``iqe``, 57 to 60 ps at FF.

12.2 History memory map and access schedule
-------------------------------------------

The macro has 256 words of 256 bits. Block n, counted from the last restart,
takes three words. Its slice s (0 to 2) holds sums 8s to 8s + 7, sum 8s + j
at bits [32j +: 32], which is what macro s holds at ``iqe``, and lies at word
3 (n mod 64) + s. The longest window uses words 0 to 191, and words 192 to
255 are never addressed.

``iqe`` reads the leaving block and writes the new one in the two cycles
after the accumulator close, which a single port cannot do for three words
each. The macro is idle through the rest of the block, so the first two
slices of the leaving block are read ahead of the close into 512 staging
flops. The third slice is read in the cycle in which ``iqe`` reads, and the
new block's three slices are written in the window close and the two cycles
after it. The window sums take W + new - old at the same edge as at
``iqe``, with sums 0 to 15 of the old block from the staging flops and sums
16 to 23 from the macro's read.

The read-ahead starts from ``close_ahead`` of the moment array, the valid
and last flags of stage 3. These flags reach ``ev_acc_close`` through four
registers (the flags of stages 4 to 6 and the accumulators' ``sum_valid``),
so ``close_ahead`` is high in C - 4, where C is the cycle that ends with the
accumulator close edge. A core reset in between clears those flags, so no
close follows, and it clears the read-ahead state with them. At
``HISTORY_MACROS`` = 3 ``close_ahead`` is tied low.

The schedule of one close with a full window and no restart is listed
below. A signal is given as it stands in the cycle, and the macro and the
staging flops act at the edge that ends the cycle. The leaving block has
index m = (n - 2^k) mod 64, and n stands for n mod 64. The macro's read data
appears in the next cycle and holds while the macro is not clocked.

.. list-table::
   :header-rows: 1
   :widths: 8 9 9 9 8 8 15 9 9 16

   * - Cycle
     - ``close_ahead``
     - ``history_ce``
     - ``history_we``
     - Address
     - ``stage_ce[1:0]``
     - Staging flops
     - ``staged_valid``
     - Window sums
     - Macro
   * - C - 4
     - 1
     - 0
     - 0
     - held
     - 00
     -
     - held
     -
     -
   * - C - 3
     - 0
     - 1
     - 0
     - 3m
     - 00
     -
     - held
     -
     - Reads slice 0 of m
   * - C - 2
     - 0
     - 1
     - 0
     - 3m + 1
     - 01
     - ``staged[0]`` takes slice 0
     - held
     -
     - Reads slice 1 of m
   * - C - 1
     - 0
     - 0
     - 0
     - 3m + 1
     - 10
     - ``staged[1]`` takes slice 1
     - held
     -
     -
   * - C
     - 0
     - 0
     - 0
     - 3m + 1
     - 00
     -
     - 1
     -
     -
   * - C + 1
     - 0
     - 1
     - 0
     - 3m + 2
     - 00
     -
     - 1
     -
     - Reads slice 2 of m
   * - C + 2
     - 0
     - 1
     - 1
     - 3n
     - 00
     -
     - 1
     - W + new - old
     - Writes slice 0 of n
   * - C + 3
     - 0
     - 1
     - 1
     - 3n + 1
     - 00
     -
     - 1
     -
     - Writes slice 1 of n
   * - C + 4
     - 0
     - 1
     - 1
     - 3n + 2
     - 00
     -
     - 1
     -
     - Writes slice 2 of n

``staged_valid`` is set at the edge that ends C - 1 and otherwise holds, so
with a full window it stays 1 from close to close. While the window fills,
``old_valid`` is 0 at C - 4, no read-ahead starts, the macro is read neither
ahead nor at C + 1, and only the three writes are made. At k = 6 the
leaving and the new block share an index, so the words are read before they
are written over, and each read returns the old block.

The count, k and block index of ``iqe`` are settled only from C to C + 2,
while ``window_busy`` holds off a restart. A restart can come in any cycle
up to C - 1 and again from C + 3, and a reset of either domain at any time,
so the read-ahead and the trailing writes fall in cycles where the index and
the fill can change. The rules below keep every port that of ``iqe``.

The read-ahead is requested in C - 4 only where ``old_valid`` holds and no
restart is taken in that cycle. Three flags carry the request to the edge
that ends C - 1, a restart on the way stops them, and the last of them sets
``staged_valid``. Any restart or core reset clears ``staged_valid``.
``old_valid`` changes only at a window close, a restart or a reset, and
window closes are at least 1,024 cycles apart, so ``staged_valid`` at every
close equals the condition under which ``iqe`` reads the old block at that
close. After a restart from C - 4 to C - 1 both levels take the leaving
block as zero. The staged slices count under ``staged_valid``, and the third
slice under ``old_read`` of ``iqe``. A read that a restart overtakes still
takes place, and its data is not used.

The address of the slice 2 read is set in C from the block index and k, and
that of the first write in C + 1 from the block index, both settled then.
The two trailing writes step on from that address, so a restart at C + 3,
which clears the block index, does not move them. Words written after a
restart are overwritten before the new window reads them. The write data's
three-way select is made from ``write_phase`` and its delayed copy
``write_trail``, both flops, and the data comes from the holding register,
which keeps the block for the next 1,024 cycles. A core reset clears
``history_ce``, ``history_we`` and ``write_trail`` and so stops the
trailing writes, and the window that follows starts empty. A reset of the
AXI domain alone acts on the window only through the restart that the
change of k to 6 brings, as at ``iqe``.

With a full window the macro takes six clock edges per close (three while
the window fills), and each staged slice is clocked at one edge per block
(none while the window fills). Every address and enable (``history_ce``,
``history_we``, the address and ``stage_ce``) comes from a flop, as the
history gate's enable does at every level since release 1.6 (section 2.4).

12.3 Outline and floorplan
--------------------------

The outline follows from the floorplan figures of ``iqe`` at release 1.6,
where 16,220 µm² are placed at 54.06 % of a 30,002.6 µm² core. The
256x256 macro is 33.25 by 84.0 µm (2,793 µm²) against 4,668 µm² for the
three 64x256, which saves 1,875 µm². The read-ahead adds its 512 staging
flops and the write data's select, the two staging gates and the read-ahead
control. The estimate is derived below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - ``iqe``, release 1.6 floorplan
     - ``iqe_h1``, estimate
   * - History macros
     - 4,668.3 µm² (3 x 1,556.1 µm²)
     - 2,793.0 µm² (1 x 33.25 by 84.0 µm)
   * - Staging flops
     -
     - about 187 µm² (512 flops)
   * - Write select, staging gates, control
     -
     - about 55 µm²
   * - Placed total
     - 16,220 µm²
     - about 14,600 µm²
   * - Core
     - 30,002.6 µm² at 54.06 %
     - about 27,000 µm² at 54 %
   * - Core, north by west edge
     - 136.512 by 219.780 µm
     - about 130 by 208 µm
   * - Outline
     - 30,777 µm² (138.672 by 221.940 µm)
     - about 27,700 µm²

The outline is about 10 % under that of ``iqe`` and inside the
specification's band of 26,000 to 28,500 µm². Synthesis of commit b387a41
at ``iqe_h1`` gives 53,382 cells, the five macros among them, and
13,532 µm² with the macros, against 52,627 cells and 15,124 µm² at ``iqe``.
Synthesis counts the macros at their Liberty areas (2,751.9 µm² for the
256x256 and 4,552.2 µm² for the three 64x256), so the difference of
1,592 µm² is the 1,800 µm² saved there less 208 µm² of added cells. The
floorplan stage sets the outline from the measured scan-inserted area at
54 % with the west edge 1.6 times the north edge, as for ``iqe_l2``
(section 10.2). The RTL of commit 78f5854, with the two staging gates,
synthesizes to 53,091 cells and 13,523.5 µm², and the floorplan stage gives
it a core of 129.492 by 208.440 µm and a die of 131.652 by 210.600 µm
(27,726 µm², 9.9 % under ``iqe``'s 30,777 µm²) at 53.99 % without the
spares and 54.44 % with them (run 018). That core is the derivative's
released one, which the floorplan stage keeps. The RTL of release 1.8 fills
it to 53.95 % and 54.40 % (run 019). The macro steps 3.686 µm west of the
core edge to clear the M9 straps.

The floorplan is that of section 5. The capture buffers stand in the west
column, where they take 168.0 µm of a core about 208 µm high. The history
macro stands at the north end of the east core edge, with its pins facing
west toward the window sums, and the solver and register file take the
south band. The macro's 512 data pins lie at a 0.144 µm pitch over 77 µm,
where each 64x256 has them at 0.048 µm. Its place keeps the pin grid of the
released floorplan, with its lower edge on the 0.048 µm M4 pitch, and the
strap rule of section 10.2, which leaves it flush with the core edge or
steps it west until no M9 strap crosses its west halo edge or its east
edge. The pins keep the names, layers, edges and order of ``iqe`` (section
4.4), on a west edge of about 208 µm (259 pins, about 0.80 µm each) and a
south edge of about 130 µm (144 pins, about 0.90 µm each).

12.4 Power
----------

The specification counts a planning value for each macro whatever its
activity, and prices only the 256x64 (1.2 mW) and the 64x256 (2.0 mW). A
value that grows linearly with the rows and with the columns, about 2.92 µW
a row and 7.08 µW a column, fits both figures and gives 2.56 mW for 256 rows
of 256 columns. Four 256x64 side by side would give 4.8 mW, but that counts
four peripheries. The 256x256 is planned at 3.0 mW for margin, which is an
estimate until a compiled macro's figure exists. The five macros then count
7.8 mW against 10.8 mW at ``iqe``, and the limits and the static drop use
3.0 mW for the history macro. The drop limit stays 3 % per rail.

Power at TT on the workload must be at most 32.0 mW, and at most 23.5 mW
without the macros' planning values, a bound that holds whatever figure
replaces the 3.0 mW. The second bound is derived from release 1.6 below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Term
     - ``iqe``, release 1.6 (run 017)
     - ``iqe_h1``, bound
   * - Total at TT, workload
     - 33.95 mW
     - 32.0 mW
   * - Macro planning values
     - 10.80 mW
     - 7.8 mW
   * - Without the planning values
     - 23.15 mW
     - 23.5 mW

The kit's views give the 256x256 the clock-pin energy of a 64x256 (1.345 pJ
an edge), and the macro takes six clock edges per close, as the three
macros of ``iqe`` do together. The 0.35 mW above ``iqe`` is therefore left
for the staging flops and their gate. The two macros fewer also drop
0.26 mW of leakage (128.9 µW each in the kit's views), which the bound
keeps as margin. The derivative's power is judged from sign-off's power at
TT on the workload, with the trace by unit and kind beside that of ``iqe``.

12.5 Verification
-----------------

The testbench runs unchanged at ``iqe_h1``, every run on the RTL and
at gate level. Its runs do not place a restart and each reset in each of the
cycles around a close in which the two schedules differ, so a lockstep bench in
``tests/`` covers them. It runs ``iqe`` and ``iqe_h1`` side by side on one
stimulus and compares every output of the two in every cycle.
``make lockstep`` runs it over the stimulus of the testbench's runs
and over directed cases that land a ``WINDOW`` write, an ``axi_rst_n``
pulse and an ``rst_n`` pulse in each cycle from C - 3 to C + 4, for k
stepped from 6 to 0 and from 0 to 6, with a full window and while it fills.
``make lockstep-fault`` builds the derivative twice with a fault, once with
the window close one cycle late and once with the staged slices kept across
a restart and counted, and the bench must fail on each.

On the RTL of release 1.8 ``make lockstep`` ran the seven runs of the
testbench through the pair and the 144 directed cases (three events, eight
cycles, k from 6 and from 0, a window full, newly full and filling) with no
difference in 37,997,230 comparisons, and ``make lockstep-fault`` saw the
bench fail on each of its two faults (run 019). The bench has these limits, which no other
test makes up for. A window at k = 1 to 5 meets a restart or a reset only
through the runs of the testbench, since the directed cases start
from k = 6 or k = 0 and a ``WINDOW`` write moves k between those two. No case
resets both domains in one cycle. The pair runs on the RTL only; the
derivative's netlists run the testbench alone, and the equivalence
proofs tie them to the RTL.
