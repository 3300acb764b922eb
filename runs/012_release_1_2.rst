.. ============================================================================
.. 012_release_1_2.rst : release 1.2 build and sign-off of both sizes
.. ============================================================================

======================================
Run 012: release 1.2
======================================

This run builds release 1.2 from a clean checkout of commit 2b1c6a5 with an
empty build folder and an empty ``HOME``, and runs sign-off at both sizes: the
block ``iqe``, which must stay as released in 1.1, and the derivative
``iqe_l2``. The layout inputs of ``iqe_l2`` are those of the third build of
run 011.

1. Builds
=========

Both final DEFs are the same, byte for byte, as the ones they must equal::

    52bda5bba091b003ea7cce4086dcba8704bce53dbb0f77425523a4731d8e716e  build/flow/final.def           (release 1.1, bbfbba7)
    26a0ca44b909125075ab5160193c0bf4090a197286af303016a1081b4d3fd928  build/iqe_l2/flow/final.def    (run 011, third build)

So the figures of ``iqe`` in ``runs/signoff.csv`` (run 010) still hold, and
its hand-off views and notes stay as in release 1.1.

2. Sign-off of iqe
==================

``make signoff`` rebuilt the block to GDS, its hand-off views and layout
checks, and ran the whole sign-off::

    PASS  record       20 of 20 items passed, 0 s
    OPEN  rtl          4 of 6 items passed
            fail registers: 10705 of 11755 registers' next states differ from the RTL
            fail macros: 18 of 1095 macro inputs differ from the RTL
    SIGNOFF OPEN iqe (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

This is the verdict that release 1.1 reached once its figures were
recorded (run 010): the figures match ``runs/signoff.csv`` and only the two
``tool:`` rows of ``rtl`` are open. The hand-off check passed with every
port within 0.25 ps, as in run 010.

3. Sign-off of iqe_l2
=====================

``make signoff LANES=2`` rebuilt the derivative's views and layout checks
and ran the whole sign-off::

    OPEN  bench        10 of 11 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      12 of 14 items passed
    PASS  ir           2 of 2 items passed     (VDD 1.7459 %, VSS 2.5806 %)
    PASS  drc          3 of 3 items passed     (69 of 345 windows)
    OPEN  rtl          4 of 6 items passed
    PASS  faults       2 of 2 items passed
    ERROR record       0 of 1 items passed: runs/signoff.csv has no row for iqe_l2
    SIGNOFF FAIL iqe_l2 (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim, rtl

The workload run printed ``FIGURE block_cycles 512`` on the synthesized and
on the final netlist from every start state of ``gatesim``, so neither
netlist is a one-lane block. Every open item stands in ``signoff/pending``:
the testbench's reset trials
(bench, coverage, mutants and gatesim, run 011) and the two ``tool:`` rows
of ``rtl``. The only failure is the missing record.
``signoff run signoff/iqe_l2.toml --record`` then gave:

::

    SIGNOFF OPEN iqe_l2 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, rtl; not applicable: frozen, antenna, rebuilt, levels, record

It wrote the derivative's rows of ``runs/signoff.csv``, with the same
figures as the whole run before it.

and ``signoff run signoff/iqe_l2.toml --release``, run once:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL iqe_l2 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, rtl; not applicable: frozen, antenna, rebuilt, levels

The release bars admit no open item, so the pending rows count as failures.
The record now matches, and nothing else failed.

4. Hand-off of iqe_l2
=====================

``make signoff LANES=2`` built the views into ``build/iqe_l2/handoff``. Its
checks reported::

    Abstract: 403 signal pins in edge order, 78 supply shapes on M9, 27 M9 blockages
    Liberty: 372 clock-to-output arcs, fast at 0.54 to 0.61 of slow
    PASS: hand-off
    Reference: clk u_solver.u_datapath_y.registers[52][6]$_DFFE_PP_/CLK, early and late arrivals within 0.484 ps of each corner's own choice
    Reference: axi_clk u_regs.u_axi.read_word_q[3]$_DFFE_PP__clone1/CLK, early and late arrivals within 0.484 ps of each corner's own choice
    func   SS       399       2   +0.177 ps corr_data[0] hold          +0.177 ps corr_data[6] hold
    func   FF       399       2   -0.485 ps scan_in[1] setup          -10.370 ps scan_out[5] hold
    PASS: hand-off timing, every port within 1 ps

``views.txt`` states ``module iqe``, ``block iqe_l2``, ``lanes 2`` and
``outline 142.074 x 227.340 um``. ``make handoff-check-mutant LANES=2``
failed on the setup slack of the 128 ``sym_data`` ports alone, at SS and
FF, as it must. The last column gives the differences with clock
reconvergence pessimism removal, up to 10.4 ps here.

``make crossing-window LANES=2`` gave hold at FF of 28.2 ps from ``clk`` to
``axi_clk`` and 36.2 ps back, and setup at SS of 462.3 and 113.2 ps. The
cloning table (``make cloning-table LANES=2 RUN=012 COMMIT=2b1c6a5``), the
integration notes (``make integration-notes LANES=2 RUN=012 COMMIT=2b1c6a5
SIGNOFF_REPORT=build/signoff/iqe_l2/report.json``) and the picture
(``make doc-picture LANES=2``) were written from this build, as
``doc/cloning_l2.rst``, ``doc/integration_l2.rst`` and
``doc/layout_routed_l2.png``. The Liberty insertion delays of ``clk`` are
22.2 ps longer at SS and 13.6 ps at FF than the block's on the shortest
path, and 21.0 and 10.9 ps on the longest. The integration notes of
``iqe_l2`` give the derivative's own figures for a top level that balances
its clocks to them.

5. Targets of the derivative
============================

The targets of the derivative are listed below beside release 1.1. The
hold buffers come from ``scripts/hold_buffers.py`` on the final netlist,
the SLVT share, sinks and utilization from ``make signoff``'s layout checks,
and the rest from sign-off.

.. list-table::
   :header-rows: 1

   * - Target
     - ``iqe``, run 010
     - ``iqe_l2``, run 012
     - Bound
   * - Setup at SS, both modes
     - +109.6 ps
     - +107.9 ps (``func``), +413.7 ps (``shift``)
     - met, +80 ps aimed at
   * - Hold at FF
     - +9.2 ps
     - +9.9 ps
     - met
   * - ``block_cycles``, moment latency
     - 1,024, 8
     - 512, 8
     - 512 at most, 8 at most
   * - Update latency, update interval
     - 1,024, 1,024
     - 1,024, 1,024
     - exactly 1,024, 1,024 at most
   * - Static drop VDD, VSS
     - 1.81 %, 2.61 %
     - 1.75 %, 2.58 %
     - 3 % per rail
   * - SLVT share
     - 9.0 %
     - 7.9 %
     - 32 %
   * - Sinks per register, moment array and solver
     - 32
     - 32
     - 32
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - clean
   * - Pins
     - west and south, in order
     - west and south, in order
     - interface agreement
   * - Routed cells without fill and taps
     - 57,385
     - 63,498
     -
   * - Hold buffers
     - 826
     - 1,009
     -
   * - Power at TT on the workload
     - 48.82 mW
     - 47.98 mW
     -
   * - of which macros, clock, other cells
     - 31.75, 4.02, 13.05 mW
     - 31.75, 3.67, 12.57 mW
     -

Every path of the derivative meets the +80 ps that setup repair aims at.
The worst, +107.9 ps at SS, runs from the fourth moment of lane 1 into the
lane sum (``u_accum.g_moment[11].lane_total[19]``). The derivative draws
0.84 mW less than the block on the same workload, 0.35 mW of it in the
clock. Its accumulators hold no copy of the block sums, which saves 768
flops; the rest of the difference was not analyzed.

Sign-off's DRC reads 69 of the die's 345 windows. Three more draws on the
same layout (``--only drc --seed 2``, ``--seed 3`` and ``--seed 4``, run on
the identical DEF of run 011's third build) passed as well. How far the four
draws overlap was not counted, so at least 69 and at most 276 windows were
read, and the rest were not checked.
