.. ============================================================================
.. integration.rst : Bebhionn-IQE notes for chip integration
.. ============================================================================

==================================
Bebhionn-IQE integration notes
==================================

1 Block
=======

The DSP carries one instance of ``iqe``, a flat hard block on ASAP7 with
seven SRAM macros, placed against the equalizer partition. The symbol tap
and the correction bus leave on the west edge, and clocks, resets,
AXI4-Lite and scan on the south edge. The main figures are listed below.
Where a figure is measured, it names its run record and the commit that
built the run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Outline
     - 138.672 by 221.940 µm (north edge by west edge), 30,776.9 µm².
       Fixed at RTL freeze (commit 31d4730).
   * - Core
     - 136.512 by 219.780 µm, 1.08 µm inside the outline on every side
   * - Macros
     - Four ``fakeram_256x64`` in the west column, three ``fakeram7_64x256``
       in the east column
   * - Standard cells
     - 57,385 in the routed database without fill and taps, 56.64 %
       utilization (run 010, layout of commit c7f9b4a)
   * - Layers kept by the block
     - Signals on M1 to M7, power grid on M8 and M9
   * - Supplies
     - ``VDD`` and ``VSS``, pins on M9
   * - Clocks
     - ``clk`` at 941 ps, ``axi_clk`` at 1,882 ps from the same source

2 Placement
===========

The block is placed unrotated and unmirrored (orientation R0), with its
west edge facing the equalizer partition. A mirror or a rotation would take
the pins off the edges and out of the order that the equalizer expects.

The block keeps every routing layer over its outline. Its abstract blocks
M1 to M8 over the whole die and M9 everywhere except its supply straps, so
no top-level wire may cross the block. The signal pins sit on the west and
south edges and are reached from outside the outline on their own layer.

3 Pins
======

3.1 Edges
---------

The signal pins are listed below by edge, as the abstract of run 010
(layout of commit c7f9b4a) places them. The positions are those of run 008
(commit 0b61a1f), unchanged. Positions count from the lower left corner of
the outline.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 38 30

   * - Edge
     - Pins
     - Layer
     - Span
     - Pitch and shape
   * - West
     - 259
     - M6
     - y = 220.496 µm (first pin) down to 51.728 µm
     - 0.64 to 0.70 µm, 0.070 by 0.032 µm
   * - South
     - 144
     - M5
     - x = 1.548 µm (first pin) to 137.100 µm
     - 0.91 to 0.96 µm, 0.024 by 0.084 µm

3.2 Order
---------

The order on both edges is given by the pin-order file of the interface
agreement, which is handed off with the views. The west edge runs from
north to south in the equalizer's order, which interleaves both buses and
both polarizations (Bebhionn-IQE interface, section 2.3). Every range is
placed most significant bit first. The south edge runs from west to east in
the groups below.

.. list-table::
   :header-rows: 1
   :widths: 46 12 42

   * - Pins
     - Count
     - Group
   * - ``scan_in[15:0]``, ``scan_en``, ``scan_mode``
     - 18
     - Scan inputs
   * - ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``
     - 4
     - Clocks and resets
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 56
     - AXI write channels
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 50
     - AXI read channels
   * - ``scan_out[15:0]``
     - 16
     - Scan outputs

4 Clocks
========

``clk`` (941 ps) and ``axi_clk`` (1,882 ps) must come from the same source.
``axi_clk`` is ``clk``'s source divided by two in the chip's clock
controller, and its phase is fixed so that every rising edge of
``axi_clk`` falls on a rising edge of ``clk``. The constraints define both
clocks at their pins with a rising edge at time 0, and ``axi_clk`` high for
941 ps. The block has no synchronizer on data between the domains and times
every crossing as one core period, with its hold check at the shared edge.
``axi_clk`` must therefore reach its pin as the divided clock with that
phase, not as ``clk`` under a multicycle constraint.

Inside the block both trees are built to one insertion delay at the
registers, 2.1 ps apart at SS and 6.5 ps apart at FF. The SRAM macros need
their clock ahead of the registers, and the ECO stage aims each macro column
50 ps ahead of the mean register arrival at FF (40 ps in run 008). The
macro clock pins run 84 to 106 ps early at SS and 50 to 55 ps early at FF
(run 010, layout of commit c7f9b4a, clock tree check of the final
database). The Liberty views give the insertion delay of each clock pin as
clock tree paths. For a rising edge at zero input transition they are
listed below (run 010, layout of commit c7f9b4a). The shortest ``clk``
paths end at the clock pins of the SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock pin
     - SS, shortest
     - SS, longest
     - FF, shortest
     - FF, longest
   * - ``clk``
     - 206.2 ps
     - 329.2 ps
     - 130.3 ps
     - 196.5 ps
   * - ``axi_clk``
     - 307.2 ps
     - 325.6 ps
     - 176.8 ps
     - 186.7 ps

Against release 1.0 (run 008, commit 0b61a1f) the shortest ``clk`` path
is 18.6 ps shorter at SS and 10.8 ps shorter at FF, because the macro
clocks are now aimed further ahead. This is an interface change: a top
level that balances its clock to the block's shortest insertion delay must
be updated. The longest ``clk`` path and both ``axi_clk`` paths moved by
about 1 ps or less. The changes from run 008 to run 010 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock pin
     - SS, shortest
     - SS, longest
     - FF, shortest
     - FF, longest
   * - ``clk``
     - -18.6 ps
     - +0.7 ps
     - -10.8 ps
     - +1.0 ps
   * - ``axi_clk``
     - +0.0 ps
     - -0.2 ps
     - -0.3 ps
     - +0.1 ps

Skew between the two clock pins adds to the crossing paths, which the block
signs off with the pins aligned. The clock tree and later stages repair the
crossing paths against a hold uncertainty of 28 ps from ``clk`` to
``axi_clk`` and 32 ps from ``axi_clk`` to ``clk``, in place of the common
10 ps, so that the window is kept at least as wide as in release 1.0. On
the final database of run 010 (layout of commit c7f9b4a, extraction of the
routed database) the worst crossing hold slack at FF is 28.1 ps from
``clk`` to ``axi_clk`` and 44.6 ps from ``axi_clk`` to ``clk`` (24.1 ps and
28.0 ps in run 008). ``axi_clk`` may therefore arrive at most 28 ps after
``clk`` and at most 44 ps before it. The setup slack of the crossings at SS
(484.7 ps and 151.0 ps, against 462.3 ps and 147.0 ps in run 008) is wider.
In the whole sign-off of run 010 every crossing path meets setup and hold in
both modes at every corner.

In ``shift`` the tester drives both clock pins at 5.0 ns with aligned edges.

5 Resets
========

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk``
domain. Both are active low, asserted asynchronously and released through
synchronizers inside the block. They may be asserted at any time, in any
order, alone or together, and need no ordering against the clocks. Each
must stay low for at least 8 cycles of its own clock, as the table below
gives. What a reset of one domain alone does is given in the specification
(Bebhionn-IQE specification, section 3.3) and at the ports and registers in
the interface document (Bebhionn-IQE interface, section 5.6).

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Reset
     - Minimum length
     - Bound from the pin
     - Arcs bounded
   * - ``rst_n``
     - 8 ``clk`` cycles (7.528 ns)
     - 0.941 ns
     - Every register, and ``corr_strobe``
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles (15.056 ns)
     - 1.882 ns
     - Every register, and ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``

The bound to an output counts to the partner's flops, so the port's output
budget is part of it. The arc from ``rst_n`` to ``corr_strobe`` has 611 ps
inside the block, and the arcs from ``axi_rst_n`` to the AXI ready and valid
outputs have 942 ps. The chip's path from the output pin to its flop must
fit the output budget of section 6, as for the functional paths. The slack
at SS in run 010 (layout of commit c7f9b4a) is 373.3 ps from ``rst_n`` to
``corr_strobe``, and every path into the five AXI outputs has 725.2 ps or
more. Run 004 was timed against the former bound of 0.941 ns for both
resets, under which the AXI arcs missed by 138.7 ps (Bebhionn-IQE design
review, finding I1).

While the core is in reset, AXI accesses to core registers end with SLVERR
and ``corr_strobe`` stays low, so the equalizer needs no reset ordering.
In ``shift`` ``scan_mode`` bypasses both synchronizers, and the tester
drives the resets directly.

6 Port budgets
==============

The block is signed off against the port budgets of its constraints,
listed below. Each budget is the delay outside the block, counted from the
mean clock arrival at the block's registers. In the hand-off constraints it
counts from the clock pin of one register at that mean (section 8.2). The
chip's clock should reach the partner flops at the insertion delay of
section 4, and the chip's paths to and from these ports must fit the
budget. Every input, clocks and
resets included, is driven by ``BUFx2_ASAP7_75t_L`` in the block's
sign-off. Every output carries 3 fF except the AXI outputs, which carry
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - Ports
     - Mode
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``sym_valid``, ``sym_first``, ``sym_data``
     - both
     - ``clk``
     - 400 ps, 0 ps
     -
   * - ``corr_strobe``, ``corr_data``
     - both
     - ``clk``
     -
     - 330 ps, 0 ps
   * - ``s_axi_*``
     - both
     - ``axi_clk``
     - 940 ps, 0 ps
     - 940 ps, 0 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``func``
     - ``clk``
     - 100 ps, 0 ps
     - 100 ps, 0 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``func``
     - ``axi_clk``
     - 100 ps, 0 ps
     - 100 ps, 0 ps
   * - ``scan_en``, ``scan_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``shift``
     - ``clk``
     - 2.0 ns, 0 ps
     - 2.0 ns, 0 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``shift``
     - ``axi_clk``
     - 2.0 ns, 0 ps
     - 2.0 ns, 0 ps

In ``func`` the scan ports are quiet and carry a nominal budget only.
Setup is signed off at SS, 0.63 V, 100 °C with 5 % OCV (10 % on the SRAM
macros) and 30 ps uncertainty, and hold at SS and FF with 10 ps.

7 Power
=======

The block is fed at points on its M9 straps, as a bump array above it
would feed it. Each rail has its points 50 µm apart, the two rails are
interleaved, and each point lands on the nearest M9 strap of its own rail.
The points of the block's sign-off are listed below, in µm from the lower
left corner of the outline.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Rail
     - Points
     - x
     - y
   * - ``VDD``
     - 15
     - 9.180, 52.380, 106.380
     - 10.970, 60.970, 110.970, 160.970, 210.970
   * - ``VSS``
     - 12
     - 36.180, 79.380, 133.380
     - 35.970, 85.970, 135.970, 185.970

The supply pins are the M9 straps, 1.6 µm wide, each rail every 10.8 µm
and the rails 5.4 µm apart (12 ``VDD`` and 13 ``VSS`` straps over the full
height). The supply pins also hold the ends of the M8 straps on the east
and west edges, which are not connection points. The chip must connect at
the M9 points above.

The specification's static drop limit is 3 % of the supply on each rail,
and that 3 % is the block's share, counted from the feed points into the
block. The drop of the chip's grid from its supply down to the feed points
adds to it and must fit the rest of the chip's limit. The block's own
figures are listed below, with the layout commit of each run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run, commit
   * - Static drop, ``VDD``
     - 1.81 % (12.7 mV), estimate
     - 010, c7f9b4a
   * - Static drop, ``VSS``
     - 2.61 % (18.2 mV), estimate
     - 010, c7f9b4a
   * - Power, typical corner, sustained workload
     - 48.82 mW, estimate
     - 010, c7f9b4a
   * - SRAM macros, same workload
     - 31.75 mW, estimate
     - 010, c7f9b4a
   * - Cells other than the SRAM macros, same workload
     - 17.07 mW, estimate
     - 010, c7f9b4a
   * - Clock network, part of the line above
     - 4.02 mW, estimate
     - 010, c7f9b4a
   * - SRAM macros, planning values
     - 4 x 1.2 mW and 3 x 2.0 mW, 10.8 mW
     - specification

8 Hand-off views
================

8.1 Files
---------

``make handoff`` builds the views below into ``build/handoff`` from the
final database, and ``make signoff`` builds them as part of the back end.
The netlist, GDS and SPEF are copies of the final database's own. The
Liberty views are written from the functional constraints without driving
cells, each corner in a router session of its own, because a driving cell
on the clock port is counted into every arc and a session with both
corners loaded can give the fast view the slow clock-to-output. The views
carry no OCV derate, so the chip applies its own.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``iqe.gds``
     - Merged layout of the block, with the kit's cell layouts in place.
       The PDK gives no layout for the SRAM macros, which stay empty cells
       under their own names.
   * - ``iqe.v``
     - Final gate netlist with the scan chains stitched, without fill and
       tap cells.
   * - ``iqe.lef``
     - Abstract with the outline, the signal pins on their edges and
       layers, the supply straps as pins on M9, M1 to M8 blocked over the
       whole die and M9 blocked outside the supply straps.
   * - ``iqe_slow.lib``
     - Timing model at SS, 0.63 V, 100 °C, in the ``func`` mode.
   * - ``iqe_fast.lib``
     - Timing model at FF, 0.77 V, in the ``func`` mode.
   * - ``iqe.spef``
     - Parasitics of the final database.
   * - ``iqe_func.sdc``, ``iqe_shift.sdc``
     - Constraints of each mode as the chip applies them, in plain SDC that
       stands alone (section 8.2). They set no driving cell, because the
       chip drives the pins with its own cells.
   * - ``pin_order.txt``
     - Pin-order file of the interface agreement, one range per line in
       edge order.
   * - ``views.txt``
     - Module name, block name, ``LANES`` and outline of the set.
   * - ``checksums.sha256``
     - SHA-256 sum of each view.

The two-lane derivative ``iqe_l2`` has a set of the same files in
``build/iqe_l2/handoff`` (``make handoff LANES=2``), with its own notes in
the Bebhionn-IQE integration notes of ``iqe_l2``. Both sets carry the module
name ``iqe``, so only one of them can sit in a library unless the other is
renamed. ``views.txt`` states which block a set is (``lanes 1`` and the
outline 138.672 x 221.940 um for ``iqe``), and the chip's flow should check
it before it takes the views.

The target ends with two checks. The first, whose report is
``build/handoff/work/check.log``, holds the abstract to the die of the final
DEF, to the pin-order file (edge, layer and order of every pin) and to the
blocking rules above, and ``views.txt`` to the build's ``LANES`` and to the
outline of the final DEF. It requires every clock-to-output arc of the fast
view to be well below the slow one (0.55 to 0.60 of it on run 010, layout
of commit c7f9b4a), and the arcs of six outputs in each view to equal,
within 3 ps or 2 %, the arrivals that the writing session itself reports
without derates.
A fast view that holds the slow delays fails both Liberty checks. It also
requires the constraint files to be plain SDC, with the clocks propagated
and a reference pin in every port budget. The second check times the
constraints (section 8.3).

8.2 Constraints
---------------

The hand-off constraints are written from the block's own by ``make
handoff``, on the final database and its SPEF. They keep the block's
clocks, uncertainty, case analysis, loads, derates and exceptions with
their comments, and they are plain SDC: no file is sourced and no Tcl
variable or procedure is used. The clocks are propagated in any case.

The port budgets of section 6 count from the mean register arrival of
their clock, which moves by about 134 ps between SS and FF (run 010), so a
budget written as one number would be wrong at one corner at least. Each
budget is therefore written with ``-reference_pin`` at the clock pin of
one register, and the timer adds that pin's arrival at whichever corner it
times.

The block's own constraints take, at each corner on its own, the register
whose arrival midway between early and late is nearest the mean. A
register at the mean whose early and late arrivals spread wider than those
of that choice still times the ports differently, by up to 1.14 ps on the
layout of run 010. For each clock the hand-off pin is therefore taken among
the registers within 2 ps of the mean at both SS and FF, as the one whose
early and late arrivals come nearest those of both corners' choices. Both
corners are timed in one router session for the choice, so both arrivals
come from the same registers and parasitics. The pins are chosen again for
each layout, and ``build/handoff/work/reference_pins_func.tsv`` and
``_shift.tsv`` list them. The pins of run 010 (layout of commit c7f9b4a,
views of commit 4f4cc4b) are listed below, with their arrivals midway
between early and late. They are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Clock
     - Reference pin
     - SS arrival
     - SS mean
     - FF arrival
     - FF mean
   * - ``clk``
     - ``u_solver.u_datapath_x.write_select[8]$_SDFF_PP0__clone3/CLK``
     - 324.80 ps
     - 324.65 ps
     - 190.98 ps
     - 191.02 ps
   * - ``axi_clk``
     - ``u_axi_reset.retimed_n[1]$_DFF_P__clone2/CLK``
     - 322.56 ps
     - 322.62 ps
     - 184.70 ps
     - 184.53 ps

The early and late arrivals of the ``clk`` pin lie within 0.24 ps of those
of each corner's own choice, and those of the ``axi_clk`` pin within
0.17 ps (run 010).

8.3 Timing of the constraints
-----------------------------

``make handoff`` (or ``make handoff-check`` alone) times the final database
with its SPEF twice for each mode at SS and at FF, each time in a router
session of its own: once with the block's own constraints, and once with
the hand-off constraints and the block's driving cells
(``BUFx2_ASAP7_75t_L`` at every input, as in sign-off). Each session
reports the worst setup and hold slack of every port except the clock
ports, over the paths that start at an input and over those that end at an
output, the reset arcs included. Every slack must agree within 1 ps. A port
timed in one session only, a missing or unreadable report or a failed
session fails the check as well. ``make handoff-check-mutant`` raises the
``sym_data`` input budget of a copy of ``iqe_func.sdc`` by 10 ps and passes
only if the check then fails on the setup slack of every ``sym_data`` port
and nothing else.

The slacks are compared without clock reconvergence pessimism removal
(CRPR). A reference pin shares part of its clock path with the registers
at the ports, and the credit for that shared part depends on where the pin
sits in the tree, not on its arrival. The block's own constraints choose
their register for each corner apart, and sign-off, which times each
corner in a session of its own, chooses on its own extraction, so that
credit is no property of the constraints. With CRPR the output slacks
differ by up to the amounts in the last column, at the correction outputs
(``corr_data`` and ``corr_strobe``) and the scan outputs, whose registers
share clock buffers with the reference pin of ``clk``. A timer that reads
the hand-off constraints with the block's netlist and SPEF grants the same
credit. The results of run 010 (layout of commit c7f9b4a, views of commit
4f4cc4b) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 30 30

   * - Mode
     - Corner
     - Ports compared
     - Largest difference
     - Largest difference with CRPR
   * - ``func``
     - SS
     - 399
     - 0.21 ps (``scan_out[9]``, setup)
     - 20.3 ps (``corr_data[23]``, hold)
   * - ``func``
     - FF
     - 399
     - 0.24 ps (``scan_in[2]``, setup)
     - 8.6 ps (``scan_out[7]``, setup)
   * - ``shift``
     - SS
     - 399
     - 0.21 ps (``corr_data[0]``, setup)
     - 20.3 ps (``corr_data[23]``, hold)
   * - ``shift``
     - FF
     - 399
     - 0.24 ps (``sym_data[2]``, setup)
     - 8.6 ps (``scan_out[7]``, setup)

``scan_en`` and ``scan_mode`` are constant in both modes and have no timed
path. The differences without CRPR are the gaps between the early and late
arrivals of the reference pin of ``clk`` and those of the registers that
the block's own constraints choose (section 8.2).

9 Scan
======

Functional use holds ``scan_en`` and ``scan_mode`` at 0. In test,
``scan_en`` is 1 during shift and also drives the SE pin of every clock
gate, and ``scan_mode`` is 1 throughout and bypasses both reset
synchronizers. Each of the 16 chains holds flops of one clock domain.
Every flop is on a chain except the four asynchronously cleared
synchronizer stages. The chains are first stitched by location after
register cloning, and are ordered again once the clock trees are built.
Each domain's flops are then taken depth first through its tree, the loads
of every clock net nearest first, and cut into chains of equal length, so
consecutive flops hang on one leaf clock net wherever a leaf allows. In run
010 (layout of commit c7f9b4a, chain list of the clock tree stage) 11,628
of the 12,310 links join two flops on one leaf clock net. The order of the
flops on each chain therefore differs from that of release 1.0, with the
same lengths, and test patterns must be generated from the hand-off
netlist of this release. The chains of the routed netlist are listed below
(run 010, layout of commit c7f9b4a). The scan flops have inverting
outputs, so a chain of an odd number of flops returns the complement of
what was shifted in.

.. list-table::
   :header-rows: 1
   :widths: 25 15 25 35

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 0 to 13
     - ``clk``
     - 806
     - True
   * - 14
     - ``clk``
     - 804
     - True
   * - 15
     - ``axi_clk``
     - 238
     - True

10 Estimates
============

The SRAM macros are timed with typical-only Liberty, the 64x256 macros are
simulated with the project's own model because the PDK gives none, and the
macro powers are the specification's planning values. The figures below
rest on them and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Basis
   * - Slack of every path that starts or ends at an SRAM macro, at SS and
       FF
     - Typical-only Liberty of both macros, with a doubled derate
   * - Macro clock advance and the shortest ``clk`` insertion delay of the
       Liberty views
     - Hold requirement of the typical-only macro Liberty
   * - Static drop on both rails
     - Planning powers of the macros
   * - Power at the typical corner
     - Planning powers of the macros, and the workload's activity through
       the project's model of the 64x256 macros

The register figures of the cloning table (Bebhionn-IQE register cloning,
section 1) do not rest on the macros, because no worst path through a
cloned register starts or ends at one.
