.. ============================================================================
.. 001_trial_synthesis.rst : cell count per unit and the lane count
.. ============================================================================

==================================
Run 001: trial synthesis and LANES
==================================

The whole block was synthesized at the slow corner (SS, 0.63 V, 100 C, LVT
with SLVT allowed, 941 ps) with the project's synthesis script, once for each
lane count, with the unit hierarchy kept so that cells can be counted per
unit. The RTL was that of commit ``6169de5``. Flat synthesis, as the flow runs
it, gave 58,479 cells at ``LANES`` = 2.

Cells per unit
==============

The table compares the kept-hierarchy counts with the unit budget of the
architecture.

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget
     - LANES = 2
     - LANES = 1
   * - Capture
     - 1,000
     - 896
     - 908
   * - Moment array
     - 10,500 a lane
     - 15,213
     - 7,662
   * - Block accumulators and lane sums
     - 6,000
     - 6,777
     - 7,159
   * - Window
     - 6,000
     - 7,939
     - 7,964
   * - Solver and correction output
     - 15,000 and 1,000
     - 27,224
     - 27,040
   * - Register file
     - 2,500
     - 6,051
     - 6,079
   * - Resets, top level
     - in correction output
     - 48
     - 47
   * - Total
     - 52,500 (2 lanes)
     - 64,148
     - 56,859

Diagnosis
=========

A lane came out at 7,600 cells against 10,500 planned, so the moment array is
smaller than budgeted. The solver is 1.7 times its budget. Its two 64-word
register files with their read multiplexers take 9,900 cells a datapath, and
the program store, divider and multiplier the rest. The register file is 2.4
times its budget, because the register map holds about 1,700 record, counter
and snapshot flops behind an 85-word read multiplexer. The holding register
of the single-lane build adds 768 flops to the accumulators.

Decision
========

The lane count is set to the one whose size comes nearest the planned
50,000 cells. Scaled to the flat count, ``LANES`` = 1 gives about 51,800
cells and ``LANES`` = 2 gives 58,479, so ``LANES`` = 1 is chosen. A block
then takes 1,024 read cycles, which exactly fills the cadence of one block
every 1,024 cycles, and blocks are read back to back through the holding
register. No function was added or removed to reach the number.

Not checked in this run: timing after placement at ``LANES`` = 1, which the
first layout run records.
