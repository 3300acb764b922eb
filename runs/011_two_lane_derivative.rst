.. ============================================================================
.. 011_two_lane_derivative.rst : first builds of the derivative iqe_l2
.. ============================================================================

=======================================
Run 011: the two-lane derivative
=======================================

This run takes the derivative ``iqe_l2`` (``LANES`` = 2) from its first
synthesis to a layout taken through sign-off in three layout builds, and checks that the
block ``iqe`` stays as released. Each build ran from the synthesized netlist
with ``make ... LANES=2`` in ``build/iqe_l2``, and each sign-off was the
whole ``make signoff LANES=2``. The commits are named with each build.

1. The block stays as it was
============================

The lane count now comes from the define ``IQE_LANES``. At ``LANES`` = 1 the
synthesized netlist was the same, byte for byte, as that of a clean build of
release 1.1 (commit bbfbba7), and the final DEF of a build with the clock
gate grouping of section 5 (commit dab0ebd) was the same too
(SHA-256 ``52bda5bb...``). After each later flow change the one-lane
floorplan database was compared again and stayed the same, so no later
stage reran.

2. Synthesis
============

Flat synthesis at ``LANES`` = 2 gave 57,230 cells, 11,867 of them registers,
and 15,880.6 µm², against 58,479 cells in the trial of run 001. The count by
unit comes from ``make synth-units``, which keeps the units apart as the
trial did. It is listed below with the trial and with the block.

.. list-table::
   :header-rows: 1

   * - Unit
     - Trial, ``LANES`` = 2
     - ``iqe_l2``
     - ``iqe``
   * - Capture
     - 896
     - 894
     - 909
   * - Moment array (both lanes)
     - 15,213
     - 14,326
     - 7,222
   * - Block accumulators and lane sums
     - 6,777
     - 6,948
     - 7,299
   * - Window
     - 7,939
     - 8,039
     - 8,007
   * - Solver and correction output
     - 27,224
     - 24,623
     - 25,018
   * - Register file
     - 6,051
     - 6,038
     - 5,915
   * - Resets, top level
     - 48
     - 56
     - 57
   * - Total, units kept
     - 64,148
     - 60,924
     - 54,427
   * - Total, flat
     - 58,479
     - 57,230
     - 51,954

A lane takes 7,119 and 7,107 cells, as the one lane of ``iqe`` does. The
accumulators lose the 768-flop holding register and gain the lane sum, so
they are 351 cells smaller. The solver and correction output come out
smaller than in the trial at both lane counts; the cause was not looked
into.

3. Outline and floorplan
========================

The floorplan stage sized the derivative from its scan-inserted cell area
(9,441.3 µm²) at 54 % and the west edge 1.6 times the north edge::

    Outline: die 142.074 x 227.340 um, core 139.914 x 225.180 um
    Utilization: 53.99 % (cells 9441.3, taps 3184, macros 7477.3, core 31505.8 um2)

The die area of 32,299.1 µm² lies in the guard band of 31,500 to
36,000 µm². The first build placed the history column flush with the east
core edge, as at one lane. Its sign-off (layout of commit dab0ebd) failed two checks
that pass at one lane::

    fail rule/M8.S.5: 24 of 'Min. spacing between two M8' edges, ... : 80nm' at (105.67, 136.41) ...
    fail drop/VDD: 3.3611 % (at most 3), 23.5 mV at u_window.g_history[0].u_history.u_macro (124.369, 202.896)

The column's west halo edge (105.80 µm) fell under the M9 strap at 105.58
to 107.18 µm. The core's M8 straps ended at the halo edge, 75 nm from the M8
pads of the rail drops on that strap. The drop at the history macro was not
traced further; it fell to 1.78 % once the column stood clear of the strap.
At one lane the halo edge lies 0.62 µm clear of a strap.

The first fix moved the column 0.77 µm west, until its halo edge was
0.5 µm clear of that strap. The power grid stage then stopped with rails
cut off in rows between the columns. The strap now crossed the macro's own
west edge, the macro grid made narrow via stacks there with small M8 fill
pads, and the grid stage's M8 extension took those pads for strap pieces
and ran them west over the rails, which kept the rail drops out of those
rows. The second fix asks the whole strip from the halo edge to the macro
edge to lie 0.5 µm clear, which moved the column 2.714 µm. The rows left
east of the column, 0.77 µm wide, cross no M9 strap and were cut off too;
they are now removed with the other row pieces narrower than the tap
spacing (none exist at one lane). The second build
(commit 4ceacab) passed the drop, VDD 1.78 % and
VSS 2.58 %, but its DRC windows found::

    fail rule/M4.W.3: 4292 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (52.48, 54.81) ...

The macro's east edge now lay under the strap at 137.98 µm. The grid's
first pass made a via for the narrow stacks there and named it
``VIA45_1_2_114_114_v1``, and its second pass, which drops the rails, took
that name for its own via and reused the first one's 204 x 96 nm M4 pad at
8,252 rail drops. At one lane the name belongs to the rail drops' own via,
with a 160 x 24 nm pad. The floorplan now steps the column west one site at
a time until its west halo strip is 0.5 µm and its east edge 0.25 µm clear
of every strap, which moved it 3.308 µm (commit a1bcbf3). The via table of
that build's grid differs from the block's only in the rail lengths, and
``make flow-check`` tests both edges; it failed on the second build's
column. The third build is the one recorded below.

4. Placement and lanes
======================

``make lane-paths LANES=2`` reads the placed database at SS with the flow's
constraints, scan pins free, the clock gates, derates and uncertainty, and
ideal clocks::

    Lane path: read word to lane 0     35 ends, worst setup slack at slow 739.0 ps (..., 38.5 um), wire mean 12.7 um, longest 38.5 um
    Lane path: lane 0 to lane sum     450 ends, worst setup slack at slow   4.3 ps (..., 15.0 um), wire mean 12.3 um, longest 49.7 um
    Lane path: read word to lane 1     36 ends, worst setup slack at slow 739.3 ps (..., 34.4 um), wire mean  9.8 um, longest 34.4 um
    Lane path: lane 1 to lane sum     450 ends, worst setup slack at slow   3.9 ps (..., 14.5 um), wire mean 12.2 um, longest 50.4 um
    Lane path: worst setup slack of the placed block at slow 3.9 ps

The lanes sit side by side between the read registers and the lane sum,
and the lane-to-sum adds (stage 7) are the block's worst placed paths. The
tree stage and repair take the block to +98 ps at SS.
``make congestion-map LANES=2`` routes the tree database and stops after the
first routes: 14,450 tracks of overflow, 97 % on vertical edges, of which
13,564 lie in the two gcell columns at the capture buffers' pin edge
(x 17.67 to 18.24 and 19.95 to 20.52 µm), as at one lane (run 005). The
global route stage ends with no overflow.

5. Clock tree and hold
======================

The tree stage groups clock gate pairs by capturing gate. In this build one
gate moved, the record snapshot gate onto the shadow gate's net (249 ends),
and no gate captured from two gates. At two lanes the lanes feed the lane
sum, whose registers are not gated, so the accumulators' gate captures only
from the lane sum. The census before hold repair, in
``reports/4_1_hold_before.tsv``, has no end launched by a lane and captured
in the accumulators::

    Hold census before hold repair: 334 endpoints under 10 ps at fast (scan input 13, register data 296, macro input 25, other 0)

The routed netlist holds 1,009 hold buffers (``scripts/hold_buffers.py``),
425 of them on the symbol tap's write data and 224 on the AXI inputs, which
have a hold budget of 0 ps from the mean arrival.

6. Testbench at two lanes
=========================

The locked testbench runs on the RTL, the synthesized and the final netlist.
Six runs pass, with ``block_cycles`` 512, a moment latency of 8 and an
update latency of 1,024 in every run. The run resets fails::

    BENCH FAIL cycle 31821 resets: block for edge 31813 sent late

The trials around a release are spaced by ``trial_spacing``, which allows
200 cycles after the predicted release. A copy of the testbench outside the
project, with a display at each step, gave the cycles of each trial step:

.. list-table::
   :header-rows: 1

   * - Step
     - ``LANES`` = 1
     - ``LANES`` = 2
   * - Latency, first beat to strobe
     - 2,315
     - 1,803
   * - Spacing of the trial blocks
     - 3,072
     - 2,048
   * - Cycles left after the release
     - 757
     - 245
   * - Reset pulse, idle cycles, core ready
     - 8, 8, 12
     - 8, 8, 12
   * - Result reads after the reset (19 reads)
     - 228
     - 228
   * - Predicted release to checks done
     - 253
     - 253

The first trial released at 31,573 and finished its checks at 31,821, past
the next block's edge of 31,813, and each later block starts from the delay
of the one before. The block meets its specification at two lanes. The run
stays a listed miss of the locked testbench. With it failing, the sign-off
command's coverage and mutant checks do not run. With the allowance raised
from 200 to 300 cycles in that copy, every run passed at both lane counts,
coverage reached 99.59 % of lines and 98.55 % of branches, and 28 of 30
mutants and 19 of 20 in control logic were caught. The ``sum_valid`` mutant
of the one-lane block was caught by the run bursts, and the other three
survivors of the block remained. These figures come from that copy and are
not project results.

7. Register-level comparison
============================

The sign-off command's ``rtl`` check failed on the derivative as on the
block::

    fail registers: 11177 of 12267 registers' next states differ from the RTL
    fail macros: 18 of 1095 macro inputs differ from the RTL

As in run 006, it was repeated alone (``--only rtl``) on copies of
``signoff/iqe_l2.toml`` naming earlier DEFs of the second build:

=====================================  ========  ========================
Netlist                                Clones    ``rtl``
=====================================  ========  ========================
3_1 global placement, scan flops       0         pass, 7 of 7 items, 543 s
3_2 with clones folded back            0         pass, 7 of 7 items, 544 s
final                                  1,044     fail, as above
=====================================  ========  ========================

Both passing runs note that 29 and 30 of 36,866 compare points (lane
products) rest on 20,000 random cycles rather than a proof. The two
``iqe_l2:rtl`` rows of ``signoff/pending`` start with ``tool:``, and the
stand-ins are those of the block: ``make equiv LANES=2`` and
``make equiv-clones LANES=2``, whose logs name both lanes, sign-off's
``equiv`` and the passing gatesim runs.

8. Faults of the lane define
============================

Sign-off plants two faults. Synthesis without the define leaves a one-lane
netlist in ``build/iqe_l2/synth``, and ``equiv`` catches it::

    caught by equiv:registers: 1894 of 11872 registers' next states differ from the synthesised netlist

A design description without the define passes every sign-off item on the
one-lane RTL, so ``fails = "goals"`` was refused as a check that cannot
catch a fault. The project's own check of the design description,
``make design-lanes LANES=2`` (in CI), now catches it.

9. Third build
==============

The third build (commit a1bcbf3) reported, at each stage::

    Macros: east column moved 3.308 um west, its edges clear of the M9 straps
    Rows: 526 narrow row pieces removed
    Window path after the tree: setup slack at slow 98.2 ps to u_window.window_sum[302]$_SDFF_PP0_/D
    slow   setup  worst slack    104.66 ps
    fast   hold   worst slack      9.69 ps
    ECO: 33 instances added, 121 nets to route again
    Route: 0 violations left

Its sign-off is recorded with release 1.2 (run 012), which rebuilds it from
a clean checkout. Not done in this run: DRC beyond the sign-off command's
windows, and a layout of the derivative with the testbench fault mended.
