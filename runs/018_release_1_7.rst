.. ============================================================================
.. 018_release_1_7.rst : release 1.7, the cost-down derivative iqe_h1
.. ============================================================================

==========================
Run 018: release 1.7
==========================

A lower-cost part of the DSP keeps the block's function and interface and
gives up area. Release 1.7 adds the level ``iqe_h1``: the one-lane block at
941 ps with its window history in one ``fakeram7_256x256`` in place of the
three ``fakeram7_64x256``, five macros in place of seven, and everything at
its ports that of ``iqe``, cycle by cycle (section 12 of the
specification). ``iqe``, ``iqe_l2`` and ``iqe_1g2`` are rebuilt from the
release's layout commit and compared with builds of release 1.6.

1. Trial
========

The derivative's first RTL (commit b387a41: ``HISTORY_MACROS`` = 1, one
gate for both staged slices, the second slice shifted out of the first)
was synthesized and taken through the tree stage at 941 ps with scan flops,
the clock gates on their pins, the macro branches, 5 % OCV, 30 ps setup
uncertainty and propagated clocks, before any routing.

- Synthesis: 53,382 cells and 13,532 µm² with the five macros, against
  52,627 cells and 15,124 µm² for ``iqe`` at the same commit. The macros
  count at their Liberty areas (2,751.9 µm² for the 256x256 against
  4,552.2 µm² for the three 64x256), so the 1,592 µm² saved is 1,800 µm²
  of macro less 208 µm² of added cells.
- Outline, from the measured scan-inserted area at 54 % with the west edge
  1.6 times the north edge: core 129.492 by 208.440 µm, die 131.652 by
  210.600 µm, 27,726 µm², 9.9 % under ``iqe``'s 30,777 µm² and inside the
  specification's 26,000 to 28,500 µm². The history macro steps 3.686 µm
  west of the east core edge, so that no M9 strap crosses its edges.
- After the tree (``4_1_cts.rpt``)::

      slow   setup  worst slack     86.95 ps
      slow   hold   worst slack     15.44 ps
      fast   hold   worst slack     10.03 ps

``scripts/path_ends.tcl`` wrote every setup end under 250 ps, and again
under 450 ps, on the tree stage's database, and ``scripts/path_bins.py``
binned them by unit and by kind of start and end, with the history macro's
outputs and inputs, the staging flops and the gate enables as kinds of
their own. The worst end of each bin, at SS, against ``iqe``'s tree stage
of release 1.6::

    bin                                                   iqe_h1     iqe 1.6
    solver Y datapath, register to register               +87.0
    solver X datapath, register to register               +93.4      +83.3
    solver sequencer                                      +94.5
    accumulators                                          +96.8
    moment lane                                           +97.3
    holding register to window sums                       +99.1
    history macro output to window sums                  +101.7      +102.5, +105.4, +114.2 (three macros)
    history gate enable                                  +153.1      +202.0
    history macro inputs (address, enables, write data)  +216.0
    staging flops (data from the macro)                  over +450
    staging gate enable                                  over +450

No end was under the +80 ps aim. The single macro's output paths, which
the macro guard binds, are within 1 ps of the nearest of ``iqe``'s three,
and the history gate's enable, which now also rises four cycles ahead of
the close, keeps +153.1 ps. The staging flops load the macro's word with no
logic between, so their setup is large and their hold at SS is the
question (section 3).

2. Fixes that the bins call for
===============================

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Bin
     - Cause
     - Fix
   * - Every bin above +80 ps
     - The history access moves to the idle cycles before the close, and
       every address and enable comes from a flop
     - None to the RTL for setup
   * - Staging flops
     - The first RTL shifts the second staged slice out of the first, a
       flop-to-flop path of 256 bits with no logic, which hold repair pads
       (190 of the 1,250 hold buffers of the first routed build lay in
       ``g_history_deep``)
     - RTL: each staged slice has a gate of its own and loads straight
       from the macro (commit 78f5854); the lockstep bench and its faults
       pass as before
   * - Gate enables, macro inputs
     - Well above the aim
     - None

3. Flow runs
============

Each run is a full build of ``iqe_h1`` at eight threads from the commit's
files, read at the routed and filled database: ``scripts/hold_buffers.py``
on the final netlist, ``scripts/check_clock_trees.tcl`` and
``make crossing-window``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Change
     - Result
     - Cause read
   * - 1
     - First RTL, the flow of release 1.6 with the derivative's history
       macro view
     - Setup +90.3 ps; 1,250 hold buffers, 190 of them in
       ``g_history_deep``; skew at SS 20.5 ps
     - The shift between the staged slices
   * - 2
     - Two staging gates (commit 78f5854)
     - Setup +97.2 ps; 1,306 hold buffers, 407 on the staging flops' D
       pins, inserted at global route; crossing window 32.3 and 48.6 ps;
       skew at SS 20.5 ps
     - The macro's typical-only clock-to-output (196 ps) does not grow at
       SS while the tree does, so the staging flops' hold at SS is the
       macro's advance there, and the column, 47 ps ahead at FF on the
       global routes, left them +0.1 ps. The routed database without
       those buffers reads +18.65 ps. The correction gate's registers
       (366.5 to 369.6 ps) and the accumulator total gate's (348.9 to
       354.5 ps) set the skew
   * - 3
     - History column set 40 ps ahead at the tree stage in place of 50 ps
     - Setup +89.4 ps; 1,101 hold buffers (tap 383, AXI 285, register
       data 250, other 154, scan 25, macro inputs 4, staging 0); skew at
       SS 20.3 ps; the clock tree check failed: capture column 60.3 and
       60.8 ps ahead at FF against a band top of 60 ps, the trim having
       estimated 55.0 ps
     - The ECO stage's routes put the capture column 5.5 ps further ahead
       than the trim's estimate and the history column 2.2 ps behind it
   * - 4
     - Trim aims 52 ps (capture) and 60 ps (history) inside the same
       bands; joined clock gates judged at SS as well as FF (commit
       3fb5a30)
     - Setup +101.6 ps in the flow; 1,066 hold buffers (tap 398, AXI 285,
       register data 213, other 147, scan 19, macro inputs 4); skew at SS
       18.4 ps; clock trees pass (capture 54.2 to 55.7 ps, history
       59.1 ps ahead at FF); crossing window 32.8 and 48.7 ps
     - The correction gate goes back to its own net; the total gate's
       registers (348.3 ps) and the holding register's (366.7 ps) set the
       skew
   * - 4a
     - As 4, with a join bound of 3 ps at the derivative
     - Skew at SS 15.9 ps; 1,882 hold buffers (register data 1,035)
     - The accumulator total, holding-register and snapshot gates went
       back to their own nets, and the register copies between the
       branches took the buffers
   * - 4b
     - As 4, with a joined gate held to the span of the whole tree's
       register arrivals before the joins
     - Skew at SS 12.4 ps; 1,950 hold buffers (register data 1,024)
     - As 4a, with the register file's pending stamps gate sent back too

Run 4 is the release layout: of the two targets that pull against each
other, its hold buffers lie 13 over the bound and its skew 3.4 ps over,
while each of 4a and 4b meets the skew for some 850 more buffers. Neither
setting was kept (``flow/platform.tcl`` holds both as level settings,
unchanged from release 1.6 at every level).

The derivative's register tree is also longer than ``iqe``'s: the tree
builder made ten levels in place of eight (latency 344.9 to 349.6 ps
against 292.1 to 298.1 ps on ``iqe``'s release 1.6 netlist, 900 buffers
against 774), and the gates' own subtrees are no deeper, so the extra
levels lie above the gates. On the routed databases the mean register
arrival of ``clk`` is 358.2 ps at SS against 329.2 ps at ``iqe``, and the
AXI tree, balanced to it at SS, puts ``axi_clk`` at 215.0 ps at FF against
195.2 ps (the clock tree check on both release databases). The later AXI
capture is the likely cause of the 106 more AXI input hold buffers (285
against 179). This was seen at the end of the runs and not changed.

The first sign-off of the run 4 layout, on a clean checkout of commit
12dcf1f, read hold at FF of +7.51 ps on one tap input
(``u_capture.write_data[17]``, from ``sym_data[17]``) and at least +9.37 ps
on every other end. ``scripts/hold_ends.py`` wrote that end to
``flow/eco/hold_ends_iqe_h1.tsv`` with 2.5 ps of extra margin, and the ECO
stage padded it (commit a06db93, run 5): one more hold buffer (1,067), the
rest of the layout as run 4. That layout is the release's.

4. Release build and sign-off
=============================

A clean checkout of a06db93 (``build/`` empty, an empty ``HOME``) ran
``make signoff LEVEL=iqe_h1`` at eight router threads and four sign-off jobs
in 43 min 45 s. The flow, the project's layout checks, the macro clock edge
check and the hand-off check passed::

    PASS: hand-off
    PASS: hand-off timing, every port within 1 ps
    PASS: sinks
    PASS: slvt
    PASS: clock trees
    PASS: utilization
    PASS macro edges: 338520 edges on 5 macros, none with ce_in low outside reset
    SIGNOFF FAIL iqe_h1 (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, antenna, rebuilt, levels

That commit had neither the level's ``rtl`` rows nor its recorded figures.
The ``rtl`` items were diagnosed at this level: the register pairing fails
as at the other levels (11,222 of 12,087 next states, 749 clones), and the
macros item names the history macro's write data::

    fail macros: 256 of 567 macro inputs differ from the RTL: u_window.g_history_deep.u_history.u_macro/wd_in[0], ...

The write data pass through the select of ``u_window.write_phase`` and
``u_window.write_trail``, which the clone stage copied 31 and 15 times. The
same check, ``signoff run --only rtl`` on a copy of ``signoff/iqe_h1.toml``
whose ``files.def`` names the DEF, passed on both netlists without clones::

    3_1 global placement, before cloning           PASS  rtl  7 of 7 items passed, 538 s
    3_2 clone stage, clones folded back (749)      PASS  rtl  7 of 7 items passed, 554 s

``make equiv LEVEL=iqe_h1`` and ``make equiv-clones LEVEL=iqe_h1`` (749
clones mapped onto their sources) were both equivalent. The two ``tool:``
rows went in at 120e7c8, and on a checkout of that commit, on the same
layout::

    signoff run signoff/iqe_h1.toml --record     SIGNOFF OPEN iqe_h1 (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, record    (37 min 25 s)

which wrote the level's rows of ``runs/signoff.csv`` (7e2af26). The release
run followed at 7e2af26 (section 4.1).

Sign-off's figures of the release layout (``report.json``), and hold at FF
by kind of end from its timing table::

    setup_slack_func_SS_ns   0.116438   (u_solver.u_datapath_y.u_multiplier.sum_row[20])
    setup_slack_shift_SS_ns  0.371648
    hold_slack_func_FF_ns    0.009373
    clock_skew_ns            0.017218
    power_mw                 31.0497   (macro_power_mw 15.5545, clock_power_mw 3.7874)
    ir_drop_pct              1.5719    (VDD 1.20 %, VSS 1.57 %)
    synth_cells 53086, placed_cells 59504, utilisation_pct 57.34, die_area_um2 27725.9
    router_violations 0, drc_violations 0 (62 of 308 windows)

    register data      +9.37 ps  u_regs.u_core.shadow[447]/D from u_regs.u_core.pending_stamps[95]
    tap input          +9.87 ps  u_capture.write_data[79]/D from sym_data[79]
    scan input        +10.09 ps  u_moment_array.g_lane[0].u_lane.rounded[59]/SI
    AXI input         +10.68 ps  u_regs.u_axi.araddr_q[5]/D from s_axi_araddr[5]
    macro input       +20.35 ps  u_capture.g_buffer[2].u_buffer.u_macro/wd_in[22]

The worst path into the history macro is its write data from a copy of
``write_phase``, +215.8 ps. Sign-off's table keeps the worst path of each
end only, and no end's worst path starts at the history macro's outputs, so
their slack at SS was not read from it; the trial gave +101.7 ps after the
tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``iqe`` 1.6 (run 017)
     - ``iqe_h1`` 1.7 (run 018)
   * - Outline
     - 138.672 by 221.940 µm, 30,776.9 µm²
     - 131.652 by 210.600 µm, 27,725.9 µm²
   * - Macros, Liberty area
     - 7, 7,477.3 µm²
     - 5, 5,602.0 µm²
   * - Synthesized cells; routed cells without spares
     - 52,620; 57,927
     - 53,086; 58,568
   * - Utilization at the floorplan without spares; routed with spares
     - 54.06 %; 56.90 %
     - 53.99 %; 57.34 %
   * - Setup at SS, ``func`` and ``shift``
     - +99.8, +388.0 ps
     - +116.4, +371.6 ps
   * - Hold at FF, tap, AXI, register data, scan, macro input
     - +9.18, +10.44, +9.02, +10.02, +16.95 ps
     - +9.87, +10.68, +9.37, +10.09, +20.35 ps
   * - Hold buffers, tap, AXI, register data
     - 1,053: 380, 179, 356
     - 1,067: 399, 285, 213
   * - ``clk`` skew, latency at SS
     - 12.1, 339.4 ps
     - 17.2, 373.7 ps
   * - Crossing window, late and early
     - 32.3, 48.3 ps
     - 32.8, 48.7 ps
   * - Power at TT; macros; without planning values
     - 33.95; 18.81; 23.15 mW
     - 31.05; 15.55; 23.25 mW
   * - Static drop VDD, VSS
     - 0.95 %, 1.95 %
     - 1.20 %, 1.57 %
   * - SLVT share without spares
     - 7.2 %
     - 8.7 %

5. Released levels
==================

Release 1.6 was built again on this machine from a clean checkout of its
layout commit d70165b, each level at four router threads, and the released
levels were then built from a clean checkout of a06db93 at four threads and
compared with those builds, record by record
(``make gds-compare GDS_REFERENCE=...``, the library's and cells' dates
allowed)::

    iqe      GDS compare: 11763815 records in both; PASS, every record is the same apart from the dates of the library and its cells
    iqe_l2   GDS compare: 12452071 records in both; PASS, every record is the same apart from the dates of the library and its cells
    iqe_1g2  GDS compare: 11759634 records in both; PASS, every record is the same apart from the dates of the library and its cells
    make gds-compare-fault:  GDS compare: FAIL, 1 records differ  ->  PASS: the comparison fails on a moved coordinate

The same held for the builds of 12dcf1f, so the release 1.6 figures and
sign-off of the three levels stand, and none of them went through sign-off
again.
The comparison is against a rebuild of release 1.6, not against the files
of run 017, which are not on this machine; it shows that this release's
flow gives the released levels the layout that the release 1.6 flow gives.

The ``rtl`` rows of the released levels were tried again on the rebuilt
layouts (``signoff run ... --only rtl``)::

    iqe      OPEN  rtl  4 of 6 items passed: outputs (s_axi_rresp[1]), registers (10,711 of 11,513)
    iqe_l2   OPEN  rtl  4 of 6 items passed: outputs (s_axi_bresp[1], s_axi_rresp[1]), registers (11,204 of 12,052)
    iqe_1g2  OPEN  rtl  4 of 6 items passed: outputs (s_axi_rresp[1], s_axi_bresp[1]), registers (10,700 of 11,600)

The same items fail as at release 1.6, so the rows stay.

4.1 Release run
---------------

On a checkout of 7e2af26 (the recorded rows), same layout::

    signoff run signoff/iqe_h1.toml --release    SIGNOFF FAIL iqe_h1 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels    (35 min 47 s)
    PASS  lock         3 of 3 items passed
    PASS  record       20 of 20 items passed

Under the release bars an open item fails, so ``rtl`` (the two ``tool:``
rows) fails alone, as at the released levels in release 1.6. No more than
two sign-off runs shared the machine at any time, each at ``-j 4``.

4.2 Power beside ``iqe``
------------------------

Sign-off's power of ``iqe_h1`` at TT over the whole workload run, traced by
kind and unit beside ``iqe``'s (``make power-trace
POWER_REFERENCE=build/signoff-power/iqe
POWER_REFERENCE_LIMITS=signoff/iqe.limits.toml``; the reference is
``signoff run signoff/iqe.toml --only power`` on ``iqe``'s layout of this
release, the same GDS as release 1.6's, 33.952 mW as at run 017), in mW::

    By kind                                       iqe       iqe_h1     change
      macro clock pin                                 7.073      7.073     -0.000
      macro other pins                                0.036      0.037     +0.001
      macro leakage                                   0.902      0.644     -0.258
      macro planning                                 10.800      7.800     -3.000
      clock tree                                      3.491      3.784     +0.293
      registers                                       8.066      8.098     +0.032
      combinational                                   3.384      3.425     +0.041
      hold buffers                                    0.078      0.058     -0.021
      leakage L, SL                                   0.121      0.131     +0.010
      total                                          33.952     31.050     -2.903

    By unit: u_window 6.512 to 3.387 (-3.125), clock tree rows +0.108, every other unit within +0.05
    Clock tree by branch: clk ungated +0.104, clk trunk +0.057, accumulator gate +0.069,
                          the two staging gates +0.014 (0.009 and 0.005)

Without the planning values the derivative takes 23.250 mW against
23.152 mW, 0.10 mW more, inside the 23.5 mW bound. The single macro is
clocked at the same six edges per close as ``iqe``'s three together, so
its clock pin power is the same; its leakage (the kit's views) is 0.258 mW
less; the staging flops and their gates add 0.014 mW of clock tree. The
rest of the clock tree's 0.293 mW is the longer register tree of section 3.
The static drop with 3.0 mW for the history macro is 1.20 % on ``VDD`` and
1.57 % on ``VSS``.

6. ECO drills
=============

The drills start from a copy of ``iqe_h1``'s release database
(``ECO_START`` and ``ECO_START_SYNTH`` naming the copies), in the clean
checkout of a06db93: ``make eco-drill``, then ``make eco-drill-signoff
ONLY=frozen,slack,equiv,routing,lvs``, the window search (``make
eco-drill-windows``), one DRC run for each seed it keeps (``make
eco-drill-signoff ONLY=drc SEED=N``) and ``make eco-drill-cover``::

    revision:  ECO: 0 spares used, 2 nets moved, 4 nets to route; Route: 0 violations left; Base: 436671 cells, none added, removed or moved
    spares:    ECO: 12 spares used, 0 nets moved, 16 nets to route; Route: 0 violations left; Base: 436671 cells, none added, removed or moved
               (11 spares of group 23 and one BUFx2 of group 22, the nearest to the patch's pins)

.. list-table::
   :header-rows: 1

   * - Check
     - Revision drill, 0x01 to 0x02
     - Spare drill, 12 spares
   * - ``frozen``
     - PASS 7 of 7
     - PASS 7 of 7
   * - ``slack``, setup at SS and hold at FF
     - PASS, +116.4 and +9.37 ps
     - PASS, +116.4 and +9.38 ps
   * - ``equiv``, ``routing``, ``lvs``
     - PASS 6, 6 and 7 of each
     - PASS 6, 6 and 7 of each

The window search kept the fewest seeds whose DRC windows read every grid
cell of each patch::

    revision:  Patch: 2 rerouted nets in the cells (7,0) (7,1) (7,2) (7,3) (7,4); seeds 1 4
    spares:    Patch: 16 rerouted nets in the cells (2,10) (2,11) (3,10) (3,11) (3,12) (4,11) (5,10) (5,11) (6,10) (6,11); seeds 1 2 3 23

Each of those seeds' DRC runs passed (10 to 11 minutes each, two at a
time), and ``make eco-drill-cover`` found every rerouted net inside the
windows read::

    PASS  drc          3 of 3 items passed          (revision seeds 1 and 4, spare seeds 1, 2, 3 and 23)
    revision:  Cells of the patch not read: none; PASS every one of the 2 rerouted nets lies inside the windows read
    spares:    Cells of the patch not read: none; PASS every one of the 16 rerouted nets lies inside the windows read

``make eco-drill-cover-fault`` on the revision drill failed on its made-up
net and on an unread window, as it must. Both drills are DRC-clean on the
windows that hold their patch; the rest of the die was not drawn in these
runs. No drill is released.

7. Not checked
==============

The robustness band of release 1.4 (``make census-from``) was not run
again. The flow runs of section 3 were judged on the flow's own figures,
``scripts/hold_buffers.py`` and the clock tree check; only the layouts of
12dcf1f and a06db93 went through sign-off. The paths from the history
macro's outputs were timed after the tree in the trial, not in sign-off's
table, which keeps each end's worst path only. The deeper register tree of
``iqe_h1`` and the later ``axi_clk`` it brings were seen and not traced to
the tree builder's choices. The lockstep bench ran on the RTL, not on the
derivative's netlists. The released levels were compared with a rebuild of
release 1.6, not with the files of run 017. Release 1.5, 1.4, 1.3, 1.2.1
and 1.1 were not built again. Power and drop rest on the kit's typical
macro views and the planning values, 3.0 mW for the 256x256.

8. Continuous integration
=========================

``.ci/run`` on a clean checkout of ab6c434 (``build/`` empty, an empty
``HOME``) passed in 24 min 52 s (1,492 s). ``make test`` ran the four
levels two at a time, at four threads each, and at ``iqe_h1`` the lockstep
bench and its faults::

    PASS: the derivative matches the block at every port over every run
    PASS: the lockstep runs fail on a late window close and on staged slices kept across a restart
