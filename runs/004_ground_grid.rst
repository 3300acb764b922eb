.. ============================================================================
.. 004_ground_grid.rst : M8 straps carried across the macro columns
.. ============================================================================

=================================================
Run 004: M8 straps across the macro columns
=================================================

Run 003 failed the static drop on VSS at 102.12 % (715 mV), at the ground
pins of the four capture buffers. This run carries the M8 straps across
both macro columns and repeats the layout and the sign-off.

1. Cause
========

The macro grids of the power grid stage cut every core strap on M8 back
to the halo of each macro column. The M9 straps over a column then met the
mesh only at the ends of the column. The two VSS straps over the capture
buffers (x 3.78 and 14.58 um) carry no feed point, so the ground current
of the buffers ran up to 170 um along them to the rows below the column.
The VDD strap over the same column (x 9.18 um) carries five feed points,
which is why VDD passed at 2.76 %::

    fail drop/VSS: 102.12 % (at most 3), 715 mV at u_capture.g_buffer[3].u_buffer.u_macro (9.44, 72.192)

The grid's M8 straps lie every 0.27 um with the two nets taking turns. The
macros' via stacks from their M4 bars to M9 keep an M8 pad at every bar,
and the bars repeat every 0.384 um. A full strap over a column would run
into the pads of the other net. Building the core straps over the macros
first and the macro stacks after them was tried, and the generator then
kept only 3 to 5 of the 55 bars of each net on a capture buffer. An IR
drop estimate of that grid, on the placed database with the power of run
003, gave 8.96 % on VDD and 9.71 % on VSS at the buffers.

2. Fix
======

The power grid stage keeps the macro grids and their stacks as before.
After the first pass it runs each cut M8 strap on from its core piece
across the column, as far as the strap keeps 0.06 um from every M8 pad of
the stacks. A strap that can't cross the whole column ends on the last M9
strap of its own net that it reaches. The second pass of the stage, which
already added the rail drops, now also adds V8 arrays at the old cut pitch
of 0.114 um wherever an extension crosses an M9 strap of its own net. The
0.06 um clearance is wider than the 0.057 um V8 cut spacing, so the new
cut arrays can't crowd the cuts of the stacks. With only the straps that
cross a column whole, the same estimate gave 3.41 % on VSS, so the partial
extensions were added. With them it gave 2.42 %.

The following table lists the M8 extensions that the stage added.

=====================  =====  =====================  ====================
Column                 Net    Across the column      To the nearest strap
=====================  =====  =====================  ====================
Capture buffers        VDD    93                     0
Capture buffers        VSS    92                     111 (M9 at 14.58 um)
History macros         VDD    77                     93 (M9 at 106.38 um)
History macros         VSS    78                     0
=====================  =====  =====================  ====================

The stage reports ``Grid: 544 M8 extensions across the macro columns``,
and check_power_grid finds every shape of both nets connected. The
routed database holds 417 more V8 arrays on VDD and 529 more on VSS than
run 003. The macro stacks are unchanged (54 or 55 bars of each net on a
capture buffer, 60 or 61 on a history macro). The M9 straps did not move,
so the feed points in the sign-off configuration are unchanged.

3. Layout
=========

``make detail flow-check`` and ``make backend`` were run again on eight
threads. The M8 extensions lie above every signal layer. Setup at every
stage equals that of run 003, and hold differs by at most 0.5 ps, as the
following table shows.

==========================  ==========  ==========  =========  ==========================
Stage                       WNS (ps)    TNS (ps)    Hold (ps)  Note
==========================  ==========  ==========  =========  ==========================
Detailed placement          -163.3      n/a         n/a        ideal clocks
Clock tree                  -159.4      -738.2      +10.0      3,071 hold buffers
Global route, repaired      -146.1      -683.5      +8.9       overflow 0, 1,230 hold buffers
Detailed route              -142.3      -664.7      -3.0       0 markers, 438,968 um
ECO                         -142.3      -664.7      +8.3       0 markers, 439,455 um
==========================  ==========  ==========  =========  ==========================

Every setup miss is still one of the five AXI reset arcs, and hold is met
at the fast corner after the ECO. The ECO added 340 hold buffers (339 in
run 003), and the final database holds 61,792 cells. The layout checks
pass with 57.77 % routed utilization, 7.1 % SLVT, 32 sinks at most, and
the trees 1.2 ps apart at the slow corner and 6.0 ps at the fast one. The
scan flush and the reset check pass as before.

4. Sign-off
===========

The grid and drop checks were run first on the new layout, with the same
workload power (48.99 mW at the typical corner) and the same feed points::

    PASS  grid         7 of 7 items passed, 93 s
    FAIL  ir           2 of 3 items passed, 523 s
            fail pending/drop/VSS: nothing fails under the pending row iqe:ir:drop/VSS: remove the row

Both rails now pass, and the only failure was the stale row of the
pending list, which was then removed. The worst ground drop is still at
the top capture buffer, now 18.3 mV, and the largest current in one VSS
segment fell from 12.1 to 5.4 mA. The following table compares the drop
checks of the two runs.

==========  =====================  =====================  =========================
Rail        Run 003                Run 004                Worst point, run 004
==========  =====================  =====================  =========================
VDD         2.76 % (19.3 mV)       1.81 % (12.7 mV)       ``g_history[0]``, (120.97, 197.52)
VSS         102.12 % (715 mV)      2.61 % (18.3 mV)       ``g_buffer[0]``, (9.44, 199.63)
==========  =====================  =====================  =========================

The whole sign-off command then ran with ``--record`` on the same
database, GDS and synthesized netlist, in 18 minutes on eight threads.
The pending row of the record check was removed before it, since a run
that records has nothing to compare. The main lines of the report follow::

    PASS  drc          3 of 3 items passed, 938 s
    PASS  routing      6 of 6 items passed, 870 s
    OPEN  slack        36 of 42 items passed, 187 s
    OPEN  rtl          4 of 6 items passed, 1049 s
    PASS  ir           2 of 2 items passed, 1057 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN iqe (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item that fails is a row of the pending list. These are the five
AXI reset arcs at every corner in both modes (-138.7 ps at SS) and the
register-level comparison with the RTL, both with the figures of run 003.
DRC found no violation beyond the stock markers, so the M8 extensions and
their V8 arrays keep the kit's rules. The following table compares the
sign-off figures of the two runs.

==========================  ========================  ========================
Figure                      Run 003                   Run 004
==========================  ========================  ========================
Setup, reset arcs, SS       -138.7 ps                 -138.7 ps
Hold, FF                    +8.3 ps                   +8.3 ps
Wire length                 439,438 um                439,455 um
Router markers              0                         0
DRC violations              0                         0
Power, TT                   48.99 mW                  48.99 mW
IR drop, VDD                2.76 %                    1.81 %
IR drop, VSS                102.12 %                  2.61 %
Groups passed               25                        26
==========================  ========================  ========================

5. Not checked
==============

The alternative grid with the core straps built before the macro stacks
was judged from a drop estimate on the placed database alone, with the
cell power of run 003 and without the clock tree and repair buffers, and
was never routed. The drop was not measured with other clearances than
0.06 um. The equivalence checker's own proof of the stitched netlist was
not rerun on this layout. The picture of the routed layout was not
renewed, because it leaves out the supply nets and the signal routing
did not change beyond the ECO's one extra buffer.
