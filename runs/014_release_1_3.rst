.. ============================================================================
.. 014_release_1_3.rst : release 1.3, spare and revision cells, ECO drills
.. ============================================================================

=========================
Run 014: release 1.3
=========================

This run builds release 1.3 from a clean checkout of commit 18d4298 with an
empty build folder and an empty ``HOME``, runs sign-off at both sizes, and
runs the
two ECO drills on ``iqe``. Release 1.3 adds spare cells and revision cells
to the base layers of both sizes (specification, sections 2.8, 5.1 and 5.2)
and ends the core M8 straps at the core edge.

1. Builds
=========

Both layouts were built twice, once from the working tree and once from the
clean checkout, and gave the same final DEFs::

    49a6693abf9eb0f298c22c88ab8c579cb57ba8ab2347505c1eff80a64e2b35e3  build/flow/final.def
    07619250a8efe1bdc74b9c7a5866a0f5585930c7de7fc4c705ecac43165a7eec  build/iqe_l2/flow/final.def

The stage logs report the new cells::

    Revision: 8 pairs, 16 cells, fixed on row 4 from x 70.470 to 73.818 um, centred on the AXI pins
    Spares: 35 groups, 840 cells, 108.7 um2, 19 lattice points without a group
    Utilization: 54.38 % with the spares, 54.02 % without
    Spares: 32 groups, 768 cells, 99.4 um2, 28 lattice points without a group      (iqe_l2)

and the spare check on the final DEF of ``iqe``::

    kinds: AOI22x1 70, BUFx2 70, BUFx4 70, ICGx4 35, INVx2 70, INVx4 70, NAND2x1 105, NOR2x1 70, OAI22x1 70, SDFHx1 70, TIEHIx1 35, TIELOx1 35, XNOR2x2 35, XOR2x2 35
    pins: 1715 spare inputs on their group's ties, spare outputs open
    distance: 21.8 um at most from a spare to a live register (spare_5_INVx4_1), limit 35.4 um
    revision: 16 cells, 8 loaded, 8 pairs abutted and fixed

At two lanes the largest distance is 11.4 um. The scan shift simulation on
both routed netlists passed every chain, with 70 and 64 spare flops off the
chains. The constraint check of unconstrained endpoints passed in both
modes on the placed databases with spares (``make flow-check``). Both
abstracts now carry supply pins on M9 only, and their signal pins and die
are those of release 1.2, shape for shape.

2. Clock gate pairs
===================

The first build of the new netlist took 1,848 hold buffers at one lane, and
sign-off's port skew of ``clk`` at SS was 44.7 ps against a limit of
47.05 ps. The tree stage had moved two more clock gates of the register
file, which the census of the new netlist showed capturing from another
gate at 20 ends or more::

    Gate pairs: u_regs.u_core.u_shadow_gate.u_icg captures from u_regs.u_core.u_pending_stamps_gate.u_icg at 49 ends, now on its clock net; branches at fast 156.4 and 175.7 ps, were 154.4 and 153.1 ps
    Gate pairs: u_regs.u_core.u_snapshot_gate.u_icg captures from u_regs.u_core.u_shadow_gate.u_icg at 37 ends, now on its clock net; branches at fast 179.6 and 169.8 ps, were 175.7 and 153.8 ps
    Hold census with the gates paired: 2885 endpoints under 10 ps at fast (scan input 1797, register data 1088, macro input 0, other 0)

The shadow gate's subtree is deeper than that of the pending stamps gate,
so after the move its registers were clocked 19 ps late, and every path into
them lost hold. A move is now kept only if it leaves no more register data
ends under 10 ps::

    Gate pairs: u_accum.u_total_gate.u_icg captures from u_moment_array.g_lane\[0\].u_lane.u_gate.u_icg at 224 ends, now on its clock net; ...
    Gate pairs: u_regs.u_core.u_shadow_gate.u_icg captures from u_regs.u_core.u_pending_stamps_gate.u_icg at 49 ends, left on its own clock net; ... and 666 register data ends under 10 ps against 333
    Gate pairs: u_regs.u_core.u_snapshot_gate.u_icg captures from u_regs.u_core.u_shadow_gate.u_icg at 37 ends, left on its own clock net; ... and 470 register data ends under 10 ps against 333

The hold buffers fell to 1,252 and the port skew to 6.9 ps. The derivative
keeps its one move (snapshot onto shadow, 495 to 437 ends), and its final
DEF did not change.

3. Sign-off
===========

``make signoff`` (``iqe``)::

    PASS  faults       1 of 1 items passed, 1 s
    OPEN  rtl          4 of 6 items passed, 1875 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN iqe (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels

``make signoff LANES=2`` (``iqe_l2``)::

    OPEN  rtl          3 of 6 items passed, 1929 s
    PASS  faults       4 of 4 items passed, 215 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN iqe_l2 (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels

The faults include the new design descriptions without ``IQE_REVISION``
(``sets no IQE_REVISION=1``). ``structure`` passed at both sizes with no
entry for the spares. At two lanes ``rtl`` also reported an output::

    fail outputs: 1 of 170 outputs differ from the RTL: s_axi_rresp[1]
    note: 386 registers of the RTL have no partner: s_axi_rresp[0], u_regs.clear_mask[5], ...

The check was repeated alone on copies of the configuration naming the
global placement DEF and the clone-stage DEF with the clones folded back
(``scripts/clone_variants.py``), as in runs 006 and 011::

    PASS  rtl          7 of 7 items passed, 507 s      (3_1 global placement)
    PASS  rtl          7 of 7 items passed, 502 s      (3_2 with clones folded back)

So the output is a further case of the diagnosed fault, and it stands in
``signoff/pending`` as ``iqe_l2:rtl:outputs`` with a ``tool:`` reason.

The figures moved, so ``--record`` was run at each size and wrote the
release 1.3 rows of ``runs/signoff.csv``::

    SIGNOFF OPEN iqe (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN iqe_l2 (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, record

``--release``, once at each size::

    SIGNOFF FAIL iqe (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL iqe_l2 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels

The release bars admit no open item, so the ``tool:`` rows of ``rtl`` count
as failures, and nothing else failed. The first ``--release`` run of
``iqe`` was stopped by the machine running out of memory with four runs
side by side, and was run again alone. ``make handoff`` passed at both
sizes inside ``make signoff``, every port within 1 ps, and the cloning
tables, integration notes and pictures were written from these databases.

4. Figures
==========

The figures are listed below beside release 1.2 (runs 010 and 012), with
and without the spares (``make spare-figures``, ``make signoff``'s layout
checks and ``scripts/hold_buffers.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iqe`` 1.2
     - ``iqe`` 1.3
     - ``iqe_l2`` 1.2
     - ``iqe_l2`` 1.3
   * - Setup at SS, ``func`` and ``shift``
     - +109.6, +372.9 ps
     - +107.7, +370.0 ps
     - +107.9, +413.7 ps
     - +101.3, +373.5 ps
   * - Hold at FF
     - +9.2 ps
     - +6.6 ps
     - +9.9 ps
     - +4.5 ps
   * - Static drop VDD, VSS
     - 1.81 %, 2.61 %
     - 1.81 %, 2.60 %
     - 1.75 %, 2.58 %
     - 1.75 %, 2.57 %
   * - Utilization at the floorplan, with and without spares
     - 53.97 %
     - 54.38 %, 54.02 %
     - 53.99 %
     - 54.36 %, 54.04 %
   * - Utilization routed, with and without spares
     - 56.64 %
     - 57.22 %, 56.86 %
     - 56.83 %
     - 57.18 %, 56.87 %
   * - Routed cells, with and without spares
     - 57,385
     - 59,028, 58,188
     - 63,498
     - 64,149, 63,381
   * - Hold buffers
     - 826
     - 1,252
     - 1,009
     - 1,158
   * - SLVT share, with and without spares
     - 9.0 %
     - 11.7 %, 11.8 %
     - 7.9 %
     - 9.6 %, 9.7 %
   * - Power at TT, with and without spares
     - 48.82 mW
     - 48.871, 48.870 mW
     - 47.98 mW
     - 47.714, 47.713 mW
   * - of which macros, clock, other cells (with spares)
     - 31.75, 4.02, 13.05 mW
     - 31.75, 4.00, 13.13 mW
     - 31.75, 3.67, 12.57 mW
     - 31.75, 3.38, 12.58 mW
   * - Clock skew, latency at SS
     - 15.1, 326.7 ps
     - 22.3, 341.8 ps
     - 24.6, 346.2 ps
     - 26.7, 344.4 ps
   * - Sinks per register, router markers, DRC, LVS
     - 32, 0, pass, pass
     - 32, 0, pass, pass
     - 32, 0, pass, pass
     - 32, 0, pass, pass

The spares draw 1.2 and 1.1 uW, all of it leakage. Every path meets the
+80 ps that setup repair aims at. The one-lane hold buffers rose by 426,
most of them into the register file (260 against 119) and the accumulators'
holding register. Synthesis of the RTL with the revision cells gave 52,113
cells against 51,947, and the tree stage's census before hold repair found
385 register data ends under 10 ps against 296 in release 1.2. The cause
past that was not traced. The root of the ``clk`` tree is 7 ps longer at FF
than in release 1.2, and the clock latency at SS 15 ps longer, which the
integration notes give to the top level.

5. ECO drills
=============

Both drills start from a copy of this build's final database and its
synthesis (``make eco-drill``), and go through sign-off with their own
configurations against the release DEF. Neither is released.

The revision drill moves two bit nets::

    Move: u_regs.u_revision.g_bit\[0\].high from u_regs.u_revision.g_bit[0].u_high/H to u_regs.u_revision.g_bit[0].u_low/L, 28.40 um from the centroid of its 1 loads
    Move: u_regs.u_revision.g_bit\[1\].low from u_regs.u_revision.g_bit[1].u_low/L to u_regs.u_revision.g_bit[1].u_high/H, 25.19 um from the centroid of its 1 loads
    ECO: 0 spares used, 2 nets moved, 4 nets to route
    PASS  frozen       7 of 7 items passed, 231 s
    PASS  slack        42 of 42 items passed, 592 s
    PASS  equiv        6 of 6 items passed, 704 s
    PASS  gatesim      14 of 14 items passed, 977 s

``frozen`` gave 0 cells added, removed, resized or moved and 2 nets
rerouted, with the base layers, pins, outline and V7 to M9 unchanged.
``equiv`` proved the netlist against the synthesis at ``REVISION`` = 2, and
every gatesim run, whose design description gives ``IQE_REVISION=2``, read
0x49514502. Setup at SS and hold at FF stayed at +107.7 and +6.6 ps.

The spare drill maps one spare of each kind in group 21, the flop and the
clock gate on leaf nets of ``clk``, reading
``u_regs.u_core.pending_stamps[111]`` and ``[98]`` and driving nothing
live:

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Spare
     - From the centroid of its pins, farthest pin
   * - inverter
     - ``spare_21_INVx2_1``
     - 1.38 um, 3.29 um
   * - buffer
     - ``spare_21_BUFx2_0``
     - 1.52 um, 2.59 um
   * - NOR2
     - ``spare_21_NOR2x1_1``
     - 0.69 um, 2.48 um
   * - NAND2
     - ``spare_21_NAND2x1_2``
     - 0.94 um, 2.02 um
   * - OAI22
     - ``spare_21_OAI22x1_0``
     - 0.26 um, 1.30 um
   * - AOI22
     - ``spare_21_AOI22x1_1``
     - 0.64 um, 2.24 um
   * - XOR2
     - ``spare_21_XOR2x2_0``
     - 0.69 um, 1.65 um
   * - XNOR2
     - ``spare_21_XNOR2x2_0``
     - 1.54 um, 2.24 um
   * - scan flop
     - ``spare_21_SDFHx1_1``
     - 1.02 um, 2.00 um
   * - buffer x4
     - ``spare_21_BUFx4_0``
     - 0.51 um, 1.67 um
   * - clock gate
     - ``spare_21_ICGx4_0``
     - 0.62 um, 0.92 um
   * - inverter x4
     - ``spare_21_INVx4_0``
     - 1.27 um, 1.27 um

::

    ECO: 12 spares used, 0 nets moved, 16 nets to route
    Route: 0 violations left
    PASS  structure    6 of 6 items passed, 60 s
    PASS  frozen       7 of 7 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 332 s
    PASS  slack        42 of 42 items passed, 558 s
    PASS  equiv        6 of 6 items passed, 637 s
    PASS  routing      6 of 6 items passed, 871 s
    PASS  drc          3 of 3 items passed, 1486 s
    SIGNOFF PARTIAL iqe_drill_spares (not signed off): 7 passed; ...

``frozen`` gave 0 cells added, removed, resized or moved and 16 nets
rerouted. Setup at SS stays at +107.7 ps, and hold at FF is +6.7 ps
against +6.6 ps, on the same tap input path, away from the patch. The
structure check lists nothing for the new logic, and ``equiv`` still proves
every register, so the spare flop, which drives nothing that the synthesized
netlist has, is not compared. The DRC deck read 65 of the die's 322
windows.

6. Not checked
==============

The spare drill ran only the checks named above; neither drill ran lock,
design, bench, coverage, mutants, rtl, crossings, power, ir or record. The
DRC windows of the spare drill were not checked for covering group 21. The
one-lane rise in hold buffers was not traced past the census above.
``.ci/run`` on a clean checkout of e8b2d47 passed in 22 minutes 19 seconds
with three sign-off runs beside it.
