.. ============================================================================
.. 007_closure_clean_checkout.rst : first closure run under the new bounds
.. ============================================================================

==================================================
Run 007: closure run from a clean checkout
==================================================

The specification's asynchronous bounds changed to one period of the clock
that each reset resets (``rst_n`` 0.941 ns, ``axi_rst_n`` 1.882 ns). This run
rebuilds the block from a clean checkout with an empty build folder
(``make backend``, then ``make signoff``, commit 873322c for the layout and
9caa7f1 for the sign-off configuration) and burns down what the whole
sign-off shows.

1. Result
=========

Synthesis gave the same netlist as at RTL freeze, byte for byte, so the new
bounds and the elaboration check on ``LANES`` change no gate. The layout
differs from run 004, because every stage times with the new constraints.
The whole run ended as follows::

    FAIL  slack        42 of 48 items passed
          fail pending/output_setup/func/SS: nothing fails under the pending row
               iqe:slack:output_setup/func/SS: remove the row
    OPEN  rtl          4 of 6 items passed
    FAIL  record       17 of 20 items passed
          fail setup_slack_ns: 0.044433, recorded as -0.13867 (within 0.0188)
    SIGNOFF FAIL iqe (not signed off): 25 passed; failed: slack, record; open: rtl

Every path meets in both modes at every corner, so the six pending rows of
the AXI reset arcs were removed. At SS every path into the five AXI ready
and valid outputs now has 0.72 ns or more, and the core reset reaches
``corr_strobe`` with 0.367 ns. The register-level comparison
is the tool fault of run 006. The record differs because the figures moved.

2. Margin
=========

Setup at SS came out at +44.4 ps, against +76.3 ps in run 004. The five
worst paths run from the history macros' read data into ``window_sum``
(typical-only macro view, so an estimate), and the worst path between
registers had +66.5 ps. The flow repaired setup only to 10, 5 and 0 ps in
the tree, global route and ECO stages, so the slack above that was what the
placement left, and the new constraints changed the placement.

The repair stages now aim at 80 ps of setup. The first trial lifted setup to
+84.5 ps at SS, but the tree stage's repair rebuilt 177 cones of logic, and a
rebuilt cone read ``u_solver.u_datapath_y.mean_stage[4]`` from 40 sinks::

    Sinks: 6984 registers of the moment array and solver, largest 40
           (u_solver.u_datapath_y.mean_stage\[4\]$_DFF_P__clone1), limit 32
    FAIL: sinks

The placed database had 32 at most, and the tree database already 40, so the
setup repairs after cloning now run with ``-skip_remap``. The second trial
(commit 0b61a1f, sign-off ``--only slack,electrical,equiv``) gave the
following figures.

==============================  ==========  ==========  ==========
Figure                          Run 004     Run 007     Trial 2
==============================  ==========  ==========  ==========
Setup at SS, all paths          +76.3 ps    +44.4 ps    +82.5 ps
Hold at FF                      +8.3 ps     +8.4 ps     +9.1 ps
Largest sink count              32          32          32
SLVT share                      7.1 %       1.2 %       7.5 %
Utilization, routed             57.77 %     57.69 %     57.71 %
==============================  ==========  ==========  ==========

The margin costs about 3,900 threshold swaps to SLVT and no area to speak
of. Run 008 repeats the whole build with it from a clean checkout.

3. Other classes
================

Electrical, clocks, grid and drop (VDD 1.81 %, VSS 2.61 %), DRC, LVS,
routing, placement, macros, crossings, power (49.07 mW), gatesim, equiv,
coverage and mutants passed in this run, and so did the project's own
layout checks, the scan flush and the four-state reset check. The ECO stage
added 322 cells and left no router marker. The hold buffers are those of
run 005, and the layout was not changed for them.
