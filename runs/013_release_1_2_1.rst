.. ============================================================================
.. 013_release_1_2_1.rst : release 1.2.1, reset trials mended at two lanes
.. ============================================================================

=============================
Run 013: release 1.2.1
=============================

This run builds release 1.2.1 from a clean checkout of commit 236d797 with
an empty build folder and an empty ``HOME``, and runs sign-off at both
sizes. The
release changes the testbench alone, so both layouts must stay those of
release 1.2.

1. Cause
========

The resets run spaced the blocks of its seven trials around a release by
1,024 x ((latency + 200) / 1,024 + 1) cycles, an allowance of 200 cycles
after the predicted release. The checks after a core reset (wait for the
core to come out of reset, read back the cleared results, record and flags,
and rewrite the window length after an AXI reset) take up to 275 cycles.
At one lane the latency of 2,315 cycles rounded up to 3,072 and left 757
cycles. At two lanes 1,803 rounded up to 2,048 and left 245, so the block
after a core reset was sent late (run 011)::

    BENCH FAIL cycle 31821 resets: block for edge 31813 sent late

2. Fix
======

Each trial block now starts at the first whole 1,024-cycle spacing,
counted from the first block of the trials, after the checks of the trial
before have ended. The spacing follows from the length of those checks as
the bench runs them, and no allowance is chosen by hand. The run prints
what it used::

    iqe     resets: trial blocks 3072 to 3072 cycles apart, checks after a reset up to 275 cycles
    iqe_l2  resets: trial blocks 2048 to 3072 cycles apart, checks after a reset up to 275 cycles

At two lanes the trials with an AXI reset alone end their checks within
2,048 cycles of their block, and the others within 3,072. The trials, their
offsets and every check are as before, and ``tests/cases/`` is unchanged.
The update-hold and ``REC_SEQ`` trials of the run axi keep their fixed
spacing, since their checks end 40 cycles after the release.

``signoff/iqe_l2.toml`` plants the old spacing
(``tests/faults/reset_spacing_allowance.patch``) and the bench must fail
it. The four pending rows of the fault (bench, coverage, mutants and
gatesim of ``iqe_l2``) are removed.

3. Builds and verdicts
======================

Both final DEFs are those of release 1.2, byte for byte::

    52bda5bba091b003ea7cce4086dcba8704bce53dbb0f77425523a4731d8e716e  build/flow/final.def
    26a0ca44b909125075ab5160193c0bf4090a197286af303016a1081b4d3fd928  build/iqe_l2/flow/final.def

``make signoff`` (``iqe``)::

    PASS  bench        11 of 11 items passed, 436 s
    PASS  coverage     3 of 3 items passed, 590 s
    PASS  gatesim      14 of 14 items passed, 1172 s
    PASS  mutants      2 of 2 items passed, 1252 s
    OPEN  rtl          4 of 6 items passed, 1372 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN iqe (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff LANES=2`` (``iqe_l2``)::

    PASS  bench        11 of 11 items passed, 324 s
    PASS  coverage     3 of 3 items passed, 548 s
    PASS  gatesim      14 of 14 items passed, 973 s
    PASS  mutants      2 of 2 items passed, 1219 s
    OPEN  rtl          4 of 6 items passed, 1253 s
    PASS  faults       3 of 3 items passed, 166 s
            reset_spacing_allowance: caught by bench:run/test=resets,verilator+rand+reset+2:
            BENCH FAIL cycle 31821 resets: block for edge 31813 sent late
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN iqe_l2 (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels

Both records matched ``runs/signoff.csv``, so no ``--record`` was run.
gatesim passed every run from three random start states and from all ones
on the synthesized and the final netlist, and the workload run printed
``FIGURE block_cycles 512`` on each netlist of ``iqe_l2``. Only the
diagnosed ``tool:`` rows of ``rtl`` stay open at both sizes. They were
tried again on the release 1.2 build with the same sign-off version (1.6d)
and failed as before (10,705 of 11,755 next states differ, and 18 of 1,095
macro inputs).

``signoff run signoff/iqe_l2.toml --release``, run once::

    FAIL  rtl          4 of 6 items passed, 1719 s
    PASS  faults       3 of 3 items passed, 188 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL iqe_l2 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels

The release bars admit no open item, so the two ``tool:`` rows of ``rtl``
count as failures, and nothing else failed.

``make handoff LANES=2`` ran inside ``make signoff LANES=2`` and passed as
in release 1.2 (every port within 1 ps). The views, cloning tables and
integration notes of both sizes come from unchanged databases and stay as
released.

4. Figures
==========

The one-lane bench figures are those of release 1.1: a block read of 1,024
cycles, a moment latency of 8, update latency and interval of 1,024 and a
solver run of 691 cycles. The verification figures are listed below before
and after the fix. The one-lane figures before come from the same sign-off
version on release 1.2 (run 012), whose one-lane runs are those of release
1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iqe``, run 012
     - ``iqe``, run 013
     - ``iqe_l2``, run 012
     - ``iqe_l2``, run 013
   * - Bench runs passing
     - 7 of 7
     - 7 of 7
     - 6 of 7
     - 7 of 7
   * - Lines covered
     - 99.595 % (738 of 741)
     - 99.595 % (738 of 741)
     - not run
     - 99.59 % (728 of 731)
   * - Branches covered
     - 98.566 % (275 of 279)
     - 98.566 % (275 of 279)
     - not run
     - 98.545 % (271 of 275)
   * - Mutants caught, all
     - 93.3 % (28 of 30)
     - 93.3 % (28 of 30)
     - not run
     - 93.3 % (28 of 30)
   * - Mutants caught, control
     - 90 % (18 of 20)
     - 90 % (18 of 20)
     - not run
     - 95 % (19 of 20)
   * - gatesim runs passing, both netlists
     - 14 of 14
     - 14 of 14
     - 12 of 14
     - 14 of 14

The survivors at one lane are mutants 16 (clock-gate enable of the X
solver datapath stuck at 1), 32 (address bit 2 of a register-file write of
the Y datapath), 90 (``sum_valid`` stuck at 1) and 97 (reset of the X
datapath's output-stage flags lost). At two lanes the run bursts catches
mutant 90, and 16, 32 and 97 survive. The specification gives the reason
that no port shows each of them (section 9.2). The uncovered lines are the
two of section 9.3 at both sizes.

5. Not checked
==============

The spacing at two lanes was read from the bench's own line and the
trial logic, not traced trial by trial in a waveform. ``.ci/run`` on a clean
checkout of 8be66a7, which adds the derivative's coverage and mutant checks
to ``make test``, passed in 18 minutes 35 seconds with two sign-off runs
beside it (15 minutes 56 seconds without those checks in release 1.2).
