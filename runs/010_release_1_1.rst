.. ============================================================================
.. 010_release_1_1.rst : release 1.1 build and sign-off
.. ============================================================================

======================================
Run 010: release 1.1
======================================

This run builds release 1.1 from a clean checkout with an empty build
folder and signs it off. The layout inputs are those of commit c7f9b4a,
which carries the chain order along the clock tree, the clock gate pairs,
hold repair of missed ends only, setup repair only where needed and the
crossing window (run 009). The sign-off runs at commit 4f4cc4b, whose
change since c7f9b4a touches only the hand-off SDC.

1. Build
========

``make signoff`` from a clean checkout of c7f9b4a, with ``build/`` empty
and an empty ``HOME``, built the block and its layout checks and then
stopped at the hand-off timing check::

    FAIL: func SS corr_data[0] setup: 295.484 ps with the hand-off constraints, 296.527 ps with the block's, -1.043 ps
    FAIL: hand-off timing, 1155 faults

The chosen ``clk`` register was 0.05 ps from the mean at SS, but its early
and late arrivals spread 2.2 ps wider than those of the register that the
block's constraints pick at SS, and the slacks of the ports follow the
early or the late arrival. Commit 4f4cc4b picks the register whose early
and late arrivals lie nearest those of each corner's own pick, and the
same build then passed::

    Reference: clk u_solver.u_datapath_x.write_select[8]$_SDFF_PP0__clone3/CLK, early and late arrivals within 0.243 ps of each corner's own choice
    Reference: axi_clk u_axi_reset.retimed_n[1]$_DFF_P__clone2/CLK, early and late arrivals within 0.165 ps of each corner's own choice
    func   SS       399       2   +0.212 ps scan_out[9] setup                     -20.275 ps corr_data[23] hold
    func   FF       399       2   +0.244 ps scan_in[2] setup                       -8.608 ps scan_out[7] setup
    PASS: hand-off timing, every port within 1 ps

With one ``sym_data`` budget raised by 10 ps (``make handoff-check-mutant``)
the check failed on the setup slack of the 128 ``sym_data`` ports alone, at
SS and FF. The last column gives the differences with clock reconvergence
pessimism removal, which one SDC per mode cannot match (integration notes,
section 8.3).

The stages reported the following::

    Gate pairs: u_accum.u_total_gate.u_icg captures from u_moment_array.g_lane\[0\].u_lane.u_gate.u_icg at 170 ends, ...
    Hold census with the placed scan order: 2306 endpoints under 10 ps at fast (scan input 2019, register data 286, macro input 1, other 0)
    Hold census with the tree scan order: 312 endpoints under 10 ps at fast (scan input 6, register data 305, macro input 1, other 0)
    Hold census before hold repair: 305 endpoints under 10 ps at fast (scan input 4, register data 296, macro input 5, other 0)
    Window path after the tree: setup slack at slow 102.9 ps to u_window.window_sum[303]$_SDFF_PP0_/D
    Window path on the global routes: setup slack at slow 132.0 ps to u_window.window_sum[569]$_SDFF_PP0_/D
    Window path on the final routes: setup slack at slow 121.6 ps to u_window.window_sum[569]$_SDFF_PP0_/D
    ECO: 20 instances added, 109 nets to route again
    Route: 0 violations left
    SLVT: 5167 of 57385 cells, 9.0 % (LVT 52218, other 0), limit 32 %
    Utilization: 56.66 % (cells 9427.3, ...)
    PASS: clock trees

The scan flush check passed on every chain in shift mode, and the reset
output check passed. The last global routing pass left 4 tracks of
overflow on 4 gcell edges (2 in run 008), which detailed routing cleared.

2. Sign-off
===========

``make signoff`` at 4f4cc4b on that build ended as follows::

    OPEN  rtl          4 of 6 items passed, 1431 s
    FAIL  record       17 of 20 items passed, 0 s
            fail cell_area_um2: 9427.3, recorded as 9748.3 (within 195)
            fail setup_slack_ns: 0.10962, recorded as 0.082547 (within 0.0188)
            fail wire_length_um: 4.2421e+05, recorded as 4.4633e+05 (within 8.93e+03)
    SIGNOFF FAIL iqe (not signed off): 27 passed; failed: record; open: rtl; not applicable:
          frozen, antenna, rebuilt, levels, faults

``signoff run signoff/iqe.toml --record`` on the same build wrote the new
figures into ``runs/signoff.csv`` (commit c949a5d) and ended as follows::

    OPEN  rtl          4 of 6 items passed, 1589 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN iqe (not signed off): 27 passed; open: rtl; not applicable: frozen,
          antenna, rebuilt, levels, faults, record

``signoff run signoff/iqe.toml --release`` at c949a5d on the same build
ended as follows, with ``record`` now passing::

    FAIL  rtl          4 of 6 items passed, 1326 s
    SIGNOFF FAIL iqe (not signed off): 28 passed; failed: rtl; not applicable: frozen,
          antenna, rebuilt, levels, faults

The ``rtl`` rows were tried again with sign-off 1.6d and fail as in run
006, on the registers that lose their partners once the clones are present.

3. Figures
==========

The following table compares the release figures with run 008. Cells and
hold buffers are counted on the final netlist by ``make stage-cells`` and
``scripts/hold_buffers.py``, and the rest is sign-off's.

==================================  ===========  ===========
Figure                              Run 008      Run 010
==================================  ===========  ===========
Routed cells                        61,580       57,385
Hold buffers                        5,029        826
Cell area                           9,748.3 um2  9,427.3 um2
Wire length                         446,330 um   424,208 um
Setup at SS, worst                  +82.5 ps     +109.6 ps
History read into window_sum, SS    +82.5 ps     +119.8 ps
Hold at FF                          +9.1 ps      +9.2 ps
Shift setup at SS                   +372.0 ps    +372.9 ps
Clock latency, skew at SS           327.5, 12.6  326.7, 15.1 ps
Crossing hold at FF, both ways      24.1, 28.0   28.1, 44.6 ps
Power at TT, workload               49.19 mW     48.82 mW
Macros, clock, other cells          31.75, 4.03, 13.41  31.75, 4.02, 13.05 mW
Static drop VDD, VSS                1.81, 2.61   1.81, 2.61 %
SLVT share                          7.5 %        9.0 %
==================================  ===========  ===========

The cells other than the macros draw 17.07 mW against 17.44 mW, a saving
of 0.37 mW, most of it from the hold buffers. The new worst setup path
runs inside the Y solver datapath, from ``select_a[49]`` to
``pivot_fail``.

Instances added by stage (``make stage-cells``) are listed below for both
runs. The tree stage's design repair and the clone stage are unchanged.

=====================  =======  =======
Added                  Run 008  Run 010
=====================  =======  =======
Clone stage            2,281    2,281
Tree stage, all        4,633    2,094
Hold, tree stage       3,336    764
Hold, global route     1,343    40
Hold, ECO              350      22
Setup repair, 4_1-6_1  140      225
=====================  =======  =======

4. Clock branches
=================

The mean register arrivals of the five largest branches, and of the
accumulator totals' branch that moved onto the moment lane's clock net, are
listed below (``scripts/clock_groups.tcl`` on the final databases with
their SPEF, in ps).

====================================  ===========  ===========  ===========  ===========
Branch                                008 SS       010 SS       008 FF       010 FF
====================================  ===========  ===========  ===========  ===========
``u_solver.u_datapath_x`` gate        326.7        325.9        192.0        191.4
``u_solver.u_datapath_y`` gate        324.9        324.6        190.8        190.7
moment lane gate                      323.7        328.5        191.0        194.2
``clk``, free branch                  323.4        323.7        190.3        190.3
``u_window`` gate                     325.4        323.4        192.5        191.2
accumulator totals' gate              321.5        318.5        190.4        188.2
====================================  ===========  ===========  ===========  ===========

The totals' branch now arrives 6.0 ps before the lane's at FF, where it
arrived 0.6 ps before it on a clock path that parted from the lane's near
the root. The lane to total transfer now keeps its hold without delay
cells.

5. Clock interface
==================

The clock tree paths of the Liberty views (rising edge, zero input
transition) moved as listed below. The shortest ``clk`` paths end at the
SRAM clock pins, which the ECO stage now puts 50 ps ahead of the registers
at FF in place of 40 ps. That move exceeds 10 ps, and the integration notes
state it as an interface change. The crossing window widened.

==========================  ========  ========  ========  ========
Path                        008 SS    010 SS    008 FF    010 FF
==========================  ========  ========  ========  ========
``clk``, shortest           224.85    206.22    141.10    130.34
``clk``, longest            328.47    329.21    195.44    196.47
``axi_clk``, shortest       307.24    307.25    177.03    176.75
``axi_clk``, longest        325.76    325.59    186.55    186.65
==========================  ========  ========  ========  ========

6. Not done
===========

The input ports' hold buffers were left (run 009). Only one clock gate pair
reached the threshold of 20 ends on this tree.
