.. ============================================================================
.. 003_first_full_layout.rst : first full layout from the committed flow
.. ============================================================================

=============================================
Run 003: first full layout and sign-off run
=============================================

The one-lane RTL was taken from synthesis to GDS and hand-off views by the
committed flow alone, with ``make detail flow-check`` and then ``make
backend`` on eight threads. Synthesis gave 51,954 cells, and the final
database holds 61,791. Synthesis to views took about six minutes. The whole
sign-off command was then run once on the result.

1. Macro placement
==================

Until this run, the committed floorplan stacked each macro column from the
core's top edge with the macros abutted. Every macro then lay off the M4
track grid, and detailed routing stopped before its first pass::

    [ERROR DRT-0073] No access point for u_window.g_history\[0\].u_history.u_macro/rd_out[0]
    (fakeram7_64x256). 2119 pins have none

The floorplan stage now rounds the lower edge of each macro down to a
multiple of the 0.048 um M4 pitch and starts the next macro of the column
0.48 um below it, so that the clock pin at the top edge of the lower macro
can be reached. The outline and the utilization at the floorplan are
unchanged. The lower edges of the macros are listed below.

=================  ==========================  ==========================
Column             Abutted (um)                On the grid (um)
=================  ==========================  ==========================
Capture buffers    178.860, 136.860, 94.860,   178.848, 136.368, 93.888,
                   52.860                      51.408
History macros     174.060, 127.260, 80.460    174.048, 126.768, 79.488
=================  ==========================  ==========================

The floorplan check now requires each lower edge to be on the grid and at
the highest grid point 0.48 um below the macro above. It was run on the
abutted floorplan first and failed on all seven macros::

    FAIL capture buffers: u_capture.g_buffer\[0\].u_buffer.u_macro has its lower edge at 178.860 um, off the 0.048 um M4 grid
    FAIL history macros: u_window.g_history\[1\].u_history.u_macro is at 127.260 um, expected 126.768 um, the highest grid point 0.48 um below the macro above
    4 passed, 1 failed

On the new floorplan all five parts of the check pass.

2. Stages
=========

The following table gives the worst slack at each stage, setup at the slow
corner and hold at the fast one. Up to global routing the wires are
estimated, after it they are extracted. Total negative slack is taken over
both corners from the clock tree on.

==========================  ==========  ==========  =========  ==========================
Stage                       WNS (ps)    TNS (ps)    Hold (ps)  Note
==========================  ==========  ==========  =========  ==========================
Detailed placement          -163.3      -734.2      n/a        ideal clocks
Clock tree                  -159.4      -738.2      +10.0      3,071 hold buffers
Global route                -149.8      -708.7      -8.9       before repair
Global route, repaired      -146.1      -683.5      +8.9       overflow 0, 568,742 um
Detailed route              -142.3      -664.7      -2.5       0 markers, 438,968 um
ECO                         -142.3      -664.7      +8.3       0 markers, 439,438 um
==========================  ==========  ==========  =========  ==========================

Every setup miss is one of the five reset arcs from ``axi_rst_n`` to the
AXI ready and valid outputs. The constraints bound these arcs to the
specification's longest asynchronous delay of 0.941 ns, and the 0.940 ns
output budget leaves 1 ps of it. All register paths meet, the worst by
41.8 ps at detailed placement. Global routing cleared its overflow in three
extra passes (13,644 tracks short at the first routes). Global routing and
the ECO added 1,285 and 339 hold buffers, 4,695 in all with the tree's.
The ECO also trimmed the macro clock chains::

    Trim: west column 25.2 ps ahead, stage 10.7 ps, -1 stages
    Trim: east column 47.0 ps ahead, stage 10.9 ps, +1 stages
    ECO: 339 instances added, 1835 nets to route again
    Route: 0 violations left

Every figure equals that of the one-lane back-end trial, whose floorplan
carried the same macro placement, so the flow repeats exactly.

3. Layout checks
================

The project's own checks gave the following figures on the final database
and its netlist.

==================================  ==================================  ======
Check                               Figure                              Result
==================================  ==================================  ======
Utilization at the floorplan        53.97 %                             pass
Utilization, routed                 57.76 % (cells 9,763.5 um²)         pass
Cells, routed                       61,791                              \-
SLVT share                          7.1 % (4,359 cells)                 pass
Register sinks, array and solver    32 at most, 6,990 registers         pass
``clk`` tree, slow / fast           338.6 / 197.3 ps, skew 17.7 / 16.1  pass
``axi_clk`` tree, slow / fast       337.4 / 191.3 ps, skew 6.2 / 4.3    pass
Trees apart, slow / fast            1.2 / 6.0 ps                        pass
Macro clock advance, fast           36.7 to 40.5 ps                     pass
Macro clock advance, slow           64.3 to 82.0 ps                     \-
Macro inputs behind hold buffers    74 of 1,088 pins, 109 buffers       \-
Scan flush, routed netlist          16 chains, 12,332 flops             pass
Reset outputs, RTL                  400 cycles known                    pass
==================================  ==================================  ======

Insertion delay is the mean arrival at the registers and skew the spread
of arrivals. The macro clock advance keeps the hold buffers in front of
the SRAM inputs to 109, against about 4,000 cells for all 1,088 inputs
without it. The scan flush shifted a pattern through each of the 16 chains
of the routed netlist (807 flops on chains 0 to 13, 796 on chain 14 and
238 on chain 15, the only ``axi_clk`` chain), so every flop and clone is on
a chain. The routed utilization is 3.8 points above the floorplan figure,
mostly from hold buffers and the clock trees.

4. Sign-off
===========

The whole sign-off command ran once on the final database, GDS and
synthesized netlist, in 27 minutes on eight threads. The IR drop was
computed with the block fed as a bump array above it would feed it. Each
rail has feed points at a 50 um pitch, the two rails interleaved, and each
point sits on the nearest M9 strap of its rail (15 for VDD, 12 for VSS).
The main lines of the report follow::

    PASS  routing      6 of 6 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1196 s
    PASS  lvs          7 of 7 items passed, 237 s
    PASS  clocks       16 of 16 items passed, 1069 s
    FAIL  slack        36 of 42 items passed, 226 s
            fail output_setup/func/SS: -0.13867 ns (at least 0), axi_rst_n to s_axi_arready; 5 of 186 endpoints miss, by 0.6501 ns in all
    FAIL  ir           1 of 2 items passed, 1208 s
            fail drop/VSS: 102.12 % (at most 3), 715 mV at u_capture.g_buffer[3].u_buffer.u_macro (9.44, 72.192)
    FAIL  rtl          4 of 6 items passed, 1360 s
            fail registers: 10704 of 11760 registers' next states differ from the RTL: u_solver.u_datapath_x.accumulator[0], ...
            fail macros: 18 of 1095 macro inputs differ from the RTL: u_window.g_history[2].u_history.u_macro/addr_in[0], ...
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL iqe (not signed off): 25 passed; failed: rtl, ir, slack, record

The following table compares the flow's own figures on the final database
with the sign-off command's.

==========================  ========================  ========================
Figure                      Flow                      Sign-off
==========================  ========================  ========================
Setup, registers, SS        n/a                       +76.3 ps
Setup, reset arcs, SS       -142.3 ps                 -138.7 ps
Hold, FF                    +8.3 ps                   +8.3 ps
Wire length                 439,438 um                439,438 um
Router markers              0                         0
Utilization                 57.76 %                   57.76 %
``clk`` insertion, SS       338.6 ps                  340.4 ps
Clock skew                  17.7 ps                   17.4 ps
Power, TT                   n/a                       48.99 mW
IR drop, VDD / VSS          n/a                       2.76 % / 102.12 %
==========================  ========================  ========================

Design, bench, coverage, mutants, gatesim, size, structure, crossings,
equiv, placement, macros, grid, power, DRC, LVS, corners, parasitics,
clocks, electrical, sdc, constrained, exceptions and goals passed. Every
workload figure is at its goal (1,024 block cycles, a moment latency of
8 and an update latency of exactly 1,024).

The slack misses are the five AXI reset arcs alone, at every corner and in
both modes. The ground drop comes from the grid, not from the feed
points. The M8 straps stop short of both macro columns, so the two VSS
straps over the capture buffers (M9 at x 3.78 and 14.58 um) join the mesh
only at the ends of the column, and no VSS feed point lands on them. One
of them carries 12.1 mA over 170 um. The VDD strap over the same column
(x 9.18 um) carries five feed points, and VDD drops 2.76 %. Running the M8
straps across the macros, which block only M1 to M4, would join those
straps to the mesh along their length. The rtl check finds 376 registers
of the RTL without a partner in the netlist (``u_regs.clear_mask`` first)
and 901 netlist registers without one (the register clones). The final
netlist is proved equal to the synthesized one, so the difference lies
between the RTL and synthesis. The record check has no recorded figures
to compare with yet. Each miss is listed in the pending list with its
figure.

5. Not checked
==============

The feed points were derived from this run's grid and were not moved to
test how the drop depends on where the bumps fall. No change was made to
the grid, so the VSS drop has not been measured with the M8 straps across
the macros. The equivalence checker's own proof of the stitched netlist
was not rerun on this layout.
