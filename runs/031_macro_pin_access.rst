Macro pin access at detailed routing
====================================

A trial netlist of the current RTL was taken through the floorplan, scan
swap and grid stages, a plain placement, and the clock tree and routing
stages. Detailed routing stopped before its first pass, because no pin of
the seven SRAMs could be reached::

    [ERROR DRT-0073] No access point for u_window.g_history\[0\].u_history.u_macro/rd_out[0]
    (fakeram7_64x256). 2119 pins have none ... 2119 pins of blocks lie on no
    track of their layer

Cause
-----

The macro pins are M4 bars whose centres lie 0.012 um above a multiple of
0.048 um in the macro, and the M4 tracks lie at 0.012 um plus multiples of
0.048 um. A macro is therefore on the track grid only when its lower edge is
a multiple of 0.048 um. The floorplan stacks each column from the core's top
edge, which is 1.08 um plus a whole number of 0.27 um rows, so every macro
lands off the grid.

Once the macros were snapped down to the grid, routing ran to 5 markers, all
M4 spacing at the clock pin of a macro that has another macro abutted above
it. The clock pin sits at the very top edge of both SRAM types, and the
obstruction of the macro above leaves it no legal way in::

    Violations left: 5 Metal Spacing on M4.
      1 at ( 17.78 101.86 ) - ( 17.80 101.90 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 108.77 134.26 ) - ( 108.81 134.30 ): pins or wires hemmed in by obstructions or supply wires

Fix
---

In the trial, each macro's lower edge was rounded down to a multiple of
0.048 um, and the next macro of the column was started 0.48 um (ten M4
pitches) below it. Routing then closed with no marker, and the GDS passed
the sign-off LVS check. The change belongs in the floorplan stage, which
places the columns.

The following table compares the trial runs.

============================  ==============  ============  =============
Floorplan                     Route markers   Setup (ps)    Hold (ps)
============================  ==============  ============  =============
As committed                  stopped         n/a           n/a
Snapped to the M4 grid        5               +27.6         +8.8
Snapped, 0.48 um between      0               +33.5         +7.8
============================  ==============  ============  =============

Setup is the worst slack at the slow corner and hold at the fast corner, on
extracted parasitics after the ECO stage.

The team's placed database, built with the committed floorplan, went
through the clock tree and global routing stages (setup +27.1 ps, hold
+8.2 ps on global route estimates, no overflow, 620,541 um of wire), and its
detailed routing stopped on the same fault. The trial placement had no
cloning and its own chain order, so its sink counts and chains say nothing
about the real design. DRC of the trial GDS was not run to the end.
