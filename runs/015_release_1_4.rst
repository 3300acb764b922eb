.. ============================================================================
.. 015_release_1_4.rst : release 1.4, hold cost of release 1.3 traced
.. ============================================================================

==========================
Run 015: release 1.4
==========================

Release 1.3 came back with 1,252 hold buffers at one lane against 826 in
release 1.2, hold at FF of +6.6 ps against +9.2 ps and ``clk`` skew at SS of
22.3 ps against 15.1 ps. The derivative took 1,158 buffers against 1,009 and
its hold at FF fell from +9.9 to +4.5 ps. This run traces the rise, fixes it
in the stages that hold the causes and builds release 1.4 from a clean
checkout of commit 4e5b6e0. The RTL, testbench, outline, pins, clocks,
modes, budgets, macros and limits are those of release 1.3, so the
synthesized netlists are those of release 1.3.

1. Trace
========

The trace compares the release 1.2 and 1.3 builds of each size (runs 012
and 014). ``scripts/tree_trace.py`` (``make tree-trace``) walks each clock
tree from its port through buffers and clock gates and gives, for each gate,
its cell, the net it hangs on, its depth, the buffers of its subtree and the
arrivals of its registers at FF and SS from sign-off's timing tables. The
hold census of the layout stages (``scripts/hold_census.tcl``) now counts
ends by kind: scan input, tap input, AXI input, register data and macro
input.

1.1 Where the buffers went in
-----------------------------

The table below gives the hold buffers that each stage added at one lane.

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.2
     - 1.3
   * - Tree stage
     - 764
     - 967
   * - Global routes
     - 40
     - 159
   * - ECO stage
     - 22
     - 126
   * - Total
     - 826
     - 1,252

The census before each repair shows that the rise is in register data, and
that it comes from four register copies between gated branches::

    1.2  tree stage    305 ends: scan input 4, tap input 114, AXI input 65, register data 117, macro input 5
    1.3  tree stage    403 ends: scan input 11, tap input 120, AXI input 65, register data 200, macro input 7
    1.3  shadow gate to snapshot gate          79 ends (1.2: 2)
    1.3  accumulator gate to holding gate      31 ends (1.2: 4)
    1.3  pending stamps gate to shadow gate    17 ends (1.2: 0)
    1.3  global routes: pending stamps to shadow 67, lane 0 to lane total 36 (1.2: 1 and 0)
    1.3  ECO stage: accumulator to holding 71, shadow to snapshot 18 (1.2: 0 and 0)

By unit the register file took 260 buffers against 119 and the holding
register 115 against 4. The tap and AXI inputs took about as many as in
release 1.2 (332 and 209 against 356 and 184).

1.2 The tree
------------

The tree builder reported its own skew as 15.9 ps on the release 1.3
netlist against 9.7 ps on release 1.2's::

    1.2  CTS-0901  Latency 261.5 - 271.2 ps, skew 9.7 ps, largest slew at a register 32.6 ps, wire 18924 um
    1.3  CTS-0901  Latency 254.4 - 270.3 ps, skew 15.9 ps, largest slew at a register 33.0 ps, wire 19057 um

The gate-by-gate trace shows what the builder did with that skew. In release
1.2 ten of the eleven gates were ICGx8DC with two levels of buffers below
them, and the gates that pass data to each other hung on one net: shadow and
snapshot on one, accumulator and holding register on another. In release 1.3
the builder sized four gates down (the solver datapaths to ICGx2 and ICGx3,
the holding register to ICGx2, shadow to ICGx5) and built three levels
behind them. It hung shadow at depth 9 and snapshot at depth 10 on different
nets, and the accumulator and holding gates on different nets. One leaf of
the solver's x datapath spread over 34 um (y 123 to 157 um) behind a buffer
placed 20 um from most of its registers, and it set the skew at SS:

.. list-table::
   :header-rows: 1

   * - Gate (``iqe``)
     - 1.2 cell, net, levels
     - 1.2 FF mean, SS range
     - 1.3 cell, net, levels
     - 1.3 FF mean, SS range
   * - shadow
     - ICGx8DC, leaf 2, 2
     - 189.5, 320.6 to 328.5 ps
     - ICGx5, leaf 1, 2
     - 200.7, 334.8 to 348.7 ps
   * - snapshot
     - ICGx8DC, leaf 2, 2
     - 190.5, 322.3 to 326.7 ps
     - ICGx8DC, leaf 5, 2
     - 203.3, 341.8 to 350.6 ps
   * - pending stamps
     - ICGx8DC, leaf 5, 1
     - 195.3, 327.5 to 333.8 ps
     - ICGx8DC, leaf 6, 1
     - 200.9, 341.2 to 345.8 ps
   * - accumulators
     - ICGx8DC, leaf 3, 2
     - 193.2, 321.9 to 330.1 ps
     - ICGx8DC, leaf 4, 2
     - 202.6, 339.3 to 348.3 ps
   * - holding register
     - ICGx8DC, leaf 3, 2
     - 192.9, 321.5 to 331.1 ps
     - ICGx2, leaf 3, 3
     - 204.1, 341.3 to 353.0 ps
   * - solver datapath x
     - ICGx4, leaf 0, 3
     - 192.7, 323.3 to 332.3 ps
     - ICGx2, leaf 0, 3
     - 199.4, 337.4 to 355.8 ps

The registers themselves did not move: a register of that stretched leaf
(``u_solver.u_datapath_x.feature[35]``) sits at 78.2, 123.1 um in both
releases. The gates moved by a few microns. The cause is therefore the
builder's balance, which had no bound and kept what its clusters gave, not
the placement around the revision row or the spares. The release 1.2
netlist, which has no revision cells, shows the same pattern through the
fixed flow (section 3), and the effect of the spares was not traced apart.

1.3 The ports
-------------

The flow picked the register that the port budgets reference when it read
the constraints, before any wire was estimated. At that point the mean
arrival of ``clk`` at fast was 142.4 ps against 198.9 ps with the wires, so
the flow and sign-off referenced different registers::

    flow   reference u_moment_array.g_lane[0].u_lane.fourth_carry[75]/CLK, sym_data[57] hold +8.9 ps
    sign-off (FF)  reference u_regs.u_core.snapshot[296]/CLK,             sym_data[57] hold +6.6 ps

With the wires read first, the flow's and sign-off's references agree to a
few picoseconds, but the tap inputs still came out up to 3 ps shorter of hold
at sign-off than on the flow's extraction, with the capture register's clock
about 3 ps later at sign-off (run 015 trial B below).

2. Fixes
========

Each change was tried on the release 1.3 databases of both sizes, the tree
stage alone first and then through the ECO stage and sign-off's ``slack``
check. The table gives the trials in order.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``iqe`` buffers, worst hold kind, skew
     - ``iqe_l2`` buffers, worst hold kind, skew
     - Kept
   * - A
     - builder skew bounded at 10 ps
     - 860, tap +7.5 ps, 17.8 ps
     - 765, tap +1.6 ps, 16.1 ps
     - yes
   * - B
     - A and port budgets read after the wires
     - 889, tap +9.0 ps, 18.4 ps
     - 829, tap +7.3 ps, 15.8 ps
     - yes
   * - C
     - clock gates resized at the ECO stage toward the mean
     - holding subtree moved 0.3 ps, 49 more ECO ends
     - not run
     - no
   * - D
     - via resistance in the flow's extraction
     - 900, tap +8.3 ps
     - 808, tap +7.8 ps
     - no
   * - E
     - gate groups placed side by side before the tree; subtrees rebuilt after joining them
     - tree unchanged; census 1,189 ends
     - not run
     - no
   * - F
     - B, macro columns aimed 50 ps ahead at the tree stage, tap inputs repaired 2 ps earlier
     - 1,004, all kinds +9.3 ps or more, 20.4 ps
     - 892, macro input +8.8 ps, 16.5 ps
     - yes
   * - G
     - F, ICGx1 to ICGx3 barred while the tree is built, ECO trim never short of its aim
     - 935, all kinds +9.1 ps or more, 15.9 ps
     - 932, scan port +7.7 ps, 15.5 ps
     - yes
   * - H
     - G with an ECO hold margin of 11 ps
     - 1,096
     - 1,039
     - no

Kept, in the flow of release 1.4:

- The tree builder's skew is bounded at 10 ps, its own figure for the release
  1.2 tree. The census before repair fell from 403 to 247 ends on the release
  1.3 netlist, with 7 shadow to snapshot ends against 79 and none from the
  accumulators to the holding register.
- The smaller clock gates (ICGx1 to ICGx3) are barred while the tree is
  built. With only the skew bound, the builder still sized the accumulators'
  gate down to ICGx2 with four levels behind it, and that subtree came 9 ps
  after the rest at SS at sign-off, which set 20.4 ps of skew.
- The constraints are read after the wires are estimated or extracted at the
  tree, global route and ECO stages, so that the ports' reference register is
  picked as sign-off picks it.
- The tap inputs and scan inputs, which meet hold against a 0 ps budget, are
  repaired against a budget 2 ps earlier in the flow only.
- The tree stage aims the macro columns 50 ps ahead, the advance the ECO
  stage trims them to, so that it no longer pads 16 macro inputs that the
  trim then covers. The ECO trim brings each column 50 to 60 ps ahead, adds a
  first stage to a column left without a chain and sizes the cell at the port
  end where a whole stage steps over the band.
- Gate pairs are taken from the register data ends within 20 ps, and gates
  that share a pair are moved as one group under the census guard. On both
  netlists the guard refused the register file's group, since the moved
  subtrees came 4 to 12 ps apart. The change moves no gate that the old rule
  did not.

Not kept: resizing the gates at the ECO stage moves a four-level subtree by
0.3 ps. The via resistance of the platform's RC table in the flow's
extraction left the tap inputs as far from sign-off as before. Placing the
gates of a group side by side before the tree left the tree unchanged, and
rebuilding the subtrees after joining them raised the census to 1,189 ends.
A hold margin of 11 ps at the ECO stage cost 160 to 250 buffers.

3. Robustness
=============

``make census-from`` runs the fixed flow from another synthesized netlist
through the tree stage. From the release 1.2 netlists (no revision cells,
spares added as in release 1.3) against the release 1.4 netlists of the
same size, the census before hold repair is:

.. list-table::
   :header-rows: 1

   * - Kind of end
     - ``iqe`` 1.2 netlist
     - ``iqe`` 1.4 netlist
     - ``iqe_l2`` 1.2 netlist
     - ``iqe_l2`` 1.4 netlist
     - Band (10 % or 30)
   * - Scan input
     - 11
     - 13
     - 9
     - 8
     - within
   * - Tap input
     - 120
     - 111
     - 129
     - 135
     - within
   * - AXI input
     - 65
     - 64
     - 64
     - 64
     - within
   * - Register data
     - 165
     - 120
     - 203
     - 100
     - outside at both sizes
   * - Macro input
     - 2
     - 0
     - 2
     - 0
     - within

The register data ends outside the band are the register file's pending
stamps to shadow copies (98 at one lane, 131 at two), whose gates the builder
hung on different nets with the release 1.2 netlist. The group guard refused
to join them because the moved subtrees arrive 4 to 12 ps apart. The
robustness target is missed on register data at both sizes.

4. Release build
================

The release was built from a clean checkout of commit 4e5b6e0 with an empty
build folder and an empty ``HOME``, both sizes side by side. The one-lane
final DEF is the same, byte for byte, as that of the working build of the
same flow. The first clean build, of commit 6a23cad, stopped in the clock
tree check: the history column had no delay chain and stayed 64.6 ps ahead,
over the check's 60 ps::

    Fault: u_window.g_history\[0\].u_history.u_macro clocked 63.70892458471735 ps ahead at fast

Commit 4e5b6e0 lets the ECO trim add a first stage (section 2)::

    Trim: west column -2 stages of 11.7 ps, 57.4 ps ahead
    Trim: east column 64.6 ps ahead without a chain, 54.7 ps with a first stage

The hold buffers by stage and the census before each repair, at one lane:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.2
     - 1.3
     - 1.4
   * - Tree stage, census before repair
     - 305
     - 403
     - 308
   * - Tree stage, buffers
     - 764
     - 967
     - 767
   * - Global routes, buffers
     - 40
     - 159
     - 79
   * - ECO stage, buffers
     - 22
     - 126
     - 114
   * - Total
     - 826
     - 1,252
     - 960

``make signoff`` at each size: SIGNOFF FAIL, 28 checks pass, ``record``
failed and ``rtl`` open. The record failed on setup slack alone, which moved
by more than its tolerance (+87.9 ps recorded as +107.7 ps, +80.5 ps as
+101.3 ps). ``--record`` then wrote the release 1.4 rows of
``runs/signoff.csv``::

    SIGNOFF OPEN iqe (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN iqe_l2 (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, record

The ``rtl`` rows, run again with signoff 1.6d, fail as in release 1.3, and
the handoff check passed at both sizes inside ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iqe`` 1.3
     - ``iqe`` 1.4
     - ``iqe_l2`` 1.3
     - ``iqe_l2`` 1.4
   * - Setup at SS, ``func`` and ``shift``
     - +107.7, +370.0 ps
     - +87.9, +339.8 ps
     - +101.3, +373.5 ps
     - +80.5, +372.1 ps
   * - Hold at FF, worst kind
     - +6.6 ps, tap input
     - +7.8 ps, macro input
     - +4.5 ps, macro input
     - +7.65 ps, macro input
   * - Hold at FF, tap, AXI, register data, scan input
     - +6.6, +9.8, +8.5, +8.9 ps
     - +10.9, +10.8, +9.3, +9.0 ps
     - +7.0, +10.6, +8.9, +9.3 ps
     - +10.3, +10.5, +9.1, +10.2 ps
   * - Hold buffers, tap, AXI, register data
     - 1,252: 332, 209, 480
     - 960: 334, 205, 307
     - 1,158: 447, 199, 306
     - 944: 374, 190, 235
   * - ``clk`` skew, latency at SS
     - 22.3, 341.8 ps
     - 17.2, 327.7 ps
     - 26.7, 344.4 ps
     - 15.0, 332.8 ps
   * - Power (macros, clock, other)
     - 48.87 mW (31.75, 4.00, 13.13)
     - 49.44 mW (31.75, 4.36, 13.33)
     - 47.71 mW (31.75, 3.38, 12.58)
     - 48.13 mW (31.75, 3.90, 12.48)
   * - Static drop VDD, VSS
     - 1.81 %, 2.60 %
     - 1.82 %, 2.61 %
     - 1.75 %, 2.57 %
     - 1.75 %, 2.58 %
   * - SLVT share without spares
     - 11.8 %
     - 12.9 %
     - 9.7 %
     - 8.5 %
   * - Routed cells without spares, utilization
     - 58,188, 57.22 %
     - 57,960, 57.35 %
     - 63,381, 57.18 %
     - 63,397, 57.23 %
   * - Crossing hold at FF, ``clk`` to ``axi_clk`` and back
     - 28.0, 42.3 ps
     - 29.0, 45.9 ps
     - 27.9, 42.2 ps
     - 28.5, 48.3 ps

Sinks per register stay at 32, there are 0 router markers, and DRC and LVS
pass at both sizes. The outline and the LEF's signal pins are those of
release 1.3. The one-lane ``clk`` insertion delay in the Liberty views is
14.0 to 23.1 ps shorter than in release 1.3, and the integration notes give
the change; the derivative's moved by at most 6.0 ps. Setup at SS lost about
20 ps at both sizes on the history macros' read into the window sum, since
the history column now sits 54 ps ahead of the registers in place of 64 ps.
The derivative's path is +80.5 ps, just above the repair's aim.

Targets missed, each listed in ``signoff/pending``: the one-lane hold
buffers (960 against 826) and skew (17.2 against 15.1 ps), hold at FF on the
macro inputs at both sizes (+7.8 and +7.65 ps against +9.0 ps), power at
both sizes (49.44 and 48.13 mW against 48.87 and 47.98 mW) and the
robustness band on register data (section 3). No attempt was made on power.

``--release``, once at each size, on the recorded figures::

    SIGNOFF FAIL iqe (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL iqe_l2 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels

The release bars admit no open item, so the ``tool:`` rows of ``rtl`` count
as failures, and nothing else failed.

5. ECO drills
=============

The drills start from a copy of the release 1.4 database of each size
(``make eco-drill``). Sign-off's DRC reads a draw of 10 um windows, so a
drill counts as DRC-clean only where the windows of a passing run hold every
rerouted net of its patch (``make eco-drill-cover``). The rerouted nets are
those whose wiring differs from the start DEF, and their count must equal
the one that ``frozen`` gives.

The release 1.3 spare drill does not meet that rule. Its 65 windows of 322
read only one of the three grid cells that hold the patch, so none of its 16
rerouted nets lay wholly inside them; seed 1 reads all three, and its DRC
passes. Its DRC pass of release 1.3 therefore did not read the patch.

Spare drill on ``iqe`` (one spare of each kind in group 21)::

    ECO: 12 spares used, 0 nets moved, 15 nets to route
    Route: 0 violations left
    Seed 1     65 windows in 115 s, cells of the patch read: (5,10) (5,11) (6,10)
    PASS  structure    6 of 6 items passed, 57 s
    PASS  frozen       7 of 7 items passed, 115 s
    Rerouted nets: 15, wiring changed against build/eco_drill/start/final.def, as many as the frozen check counted
    PASS every one of the 15 rerouted nets lies inside the windows read

``frozen`` gave 0 cells added, removed, resized or moved and 15 rerouted
nets, with the base layers, pins, outline and V7 to M9 unchanged. ``drc``
with seed 1 passed, and its windows cover every rerouted net (cells 5,10,
5,11 and 6,10 of the 14 by 23 grid). ``make eco-drill-cover-fault`` fails
on a made-up net (``the drill DEF has no net planted_unknown_net``) and on
the windows of cell 5,11 left out (``FAIL 15 of 15 rerouted nets``).

Revision drill, 0x01 to 0x02, on ``iqe``: the ECO stage moved 2 bit nets
with 0 router markers, and ``frozen`` passed, 7 of 7 items. Its ``slack``
and ``equiv`` run was stopped, with the two release runs beside it, when the
machine's free memory fell to 4 GB. At two lanes the ECO stage moved the same
2 bit nets with 0 router markers (``signoff/iqe_l2_drill_revision.toml``);
on the release 1.3 base of two lanes its ``frozen``, ``slack`` and ``equiv``
passed (0 cells changed, 2 nets rerouted, hold at FF +4.5 ps as released).
The revision drills' DRC windows were not drawn on the 1.4 base, so neither
revision drill counts as DRC-clean.

6. Not checked
==============

The spares' share of the release 1.3 rise was not traced apart from the
tree's. The trial builds of section 2 ran sign-off's ``slack`` check only.
On the release 1.4 base the spare drill ran ``structure``, ``frozen`` and
``drc`` only (not ``slack``, ``equiv``, ``lvs`` or ``routing``), the
one-lane revision drill ``frozen`` only, and the two-lane revision drill no
sign-off check. No attempt was made to recover power.
