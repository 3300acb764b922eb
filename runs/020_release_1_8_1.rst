.. ============================================================================
.. 020_release_1_8_1.rst : release 1.8.1, layouts of iqe_l2, iqe_1g2 and iqe_h1
.. ============================================================================

==================================
Run 020: release 1.8.1
==================================

Release 1.8's layouts of ``iqe_h1`` and ``iqe_1g2`` (run 019) left two
figures past those that the project had given before: the hold buffers
(``iqe_h1`` 1,664 against release 1.7's 1,067, ``iqe_1g2`` 1,184 against the
listed 1,141) and, at ``iqe_h1``, the hand-off timing check, which read the
AXI ports up to 1.20 ps off the block's own constraints against its 1 ps.
Release 1.8.1 mends the causes in the clock tree and ECO stages and builds
those two levels again, and ``iqe_l2`` with them, where the same cause had
left the register file's gate group apart. The RTL, testbench, constraints,
outlines, pins and macros are release 1.8's, and ``iqe`` builds the same DEF
as at release 1.8. Every trial below ran without hold-end lists, at four
router threads, from the release 1.8 netlists.

1. Gate groups at the derivative
================================

The tree stage hangs the clock gates of register copies that capture from
one another (pending stamps, shadow, snapshot and correction in the register
file; the accumulators and their holding register; the moment lane and the
lane total) on one clock net, so that their clock paths part late and the
derates leave the copies their hold. At release 1.8 the group moved onto the
anchor gate's own leaf net. That net was built for two or three gates: at
``iqe_h1`` the extra gates came 6 to 9 ps later and the correction gate 4 ps
earlier than their branches had been, the 5 ps bound sent the register
file's gates back, the census guard refused the accumulator group (519
register data ends under 10 ps against 499), and nothing was joined. Before
hold repair the tree stage then read 572 register data ends under 10 ps
(shadow to snapshot 344, pending stamps to shadow 154), against 114 at
release 1.7, and padded them with 1,440 hold buffers.

Trials at the tree stage of ``iqe_h1`` (register data ends under 10 ps at
FF before hold repair, and hold buffers that the stage inserted):

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Tree stage
     - Register data ends
     - Hold buffers
   * - Release 1.8 (bound and census undo every join)
     - 572
     - 1,440
   * - Every join kept on the anchor's leaf net
     - 337
     - 1,122
   * - Group leaf buffer of the anchor's leaf size, gates as they were
     - 225
     - 1,086
   * - Group leaf buffer, each gate sized to its branch before the move
     - 47
     - 877

The group now gets a leaf buffer of its own (``group_clock_N``), hung on the
same parent net as the anchor's leaf buffer and placed among the gates. The
buffer takes the size whose group mean branch arrival at FF is nearest the
mean before the move; each gate then takes the size (ICGx2 to ICGx8DC) that
brings its branch nearest that mean, at FF and, half weighted, at SS, and a
gate still more than the bound early gets delay cells ahead of its clock
pin. The bound and the census judge the result as before. A trial that chose
the buffer and gate sizes together by the least excess over the bound at
both corners joined fewer gates (1,175 hold buffers, 20.8 ps of skew by the
clock tree check) and was dropped.

The same method at the other levels, full layouts: ``iqe`` 985 hold buffers
against release 1.8's 962, and ``iqe_l2``, where release 1.8 had also left
the register file's group apart, 1,047 against 1,088 (hand-off timing check
passing, ``clk`` skew 15.3 ps by the clock tree check, against its 17.3 ps
target). It is set for ``iqe_l2``, ``iqe_1g2`` and ``iqe_h1`` (``group_leaf``
in ``flow/platform.tcl``); ``iqe`` keeps release 1.8's layout, whose
sign-off stands. With the AXI gate trim of section 3 as well, ``iqe_l2``
took 1,064 hold buffers; it passes the hand-off timing check without it,
so the trim is not set there.

2. The speed grade's gate groups
================================

At ``iqe_1g2`` the register file's group joins on its leaf buffer, but the
moment lane and lane total do not: on the group's buffer the total gate's
branch came 20 ps before the lane's, two delay cells brought it to the
mean, and the lane's branch, with 1,336 registers, then came 5.3 ps early and
went back (bound 5 ps). With the bound at 6 ps the two joined and the
register data ends under 10 ps rose from 190 to 443, so the census refused
it; a trial that left the anchor on its own leaf and hung only the others on
the group's buffer took 1,365 hold buffers, the group buffer's size having
moved the lane's branch by 5 ps through their shared parent net. Neither is
kept.

The 143 copies from the lane into the lane totals then lay at 6.4 to 10 ps
of hold at FF and took a hold buffer each. The tree stage's gate-size step,
which sizes the joined groups' gates to the least hold shortfall on register
data at FF, now also sizes the gates of the pair groups that stayed apart, at
the levels in ``size_unjoined`` (``iqe_1g2``), each held within the span of
the whole tree's register arrivals at FF and SS. The lane gate went from
ICGx4 to ICGx5 and the total gate from ICGx5 to ICGx4DC: the shortfall fell
from 938 to 751 ps, the register data ends before hold repair from 191 to 49,
and the level's hold buffers from 1,166 to 1,017.

3. AXI registers and the hand-off reference
===========================================

The AXI registers fall into two groups of about the same size, 110 behind
the configuration gate and some 130 free. On extracted wires the gated group
came later than the free one in every layout read, while the tree stage's
estimates put them together (mean arrivals, gated less free, from the
flow's extraction of each final database):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Layout
     - At SS
     - At FF
   * - ``iqe``, release 1.8
     - +2.74 ps
     - +1.81 ps
   * - ``iqe_l2``, release 1.8
     - +4.19 ps
     - +2.24 ps
   * - ``iqe_1g2``, release 1.8
     - +4.62 ps
     - +4.21 ps
   * - ``iqe_h1``, release 1.8
     - +3.09 ps
     - +2.75 ps
   * - ``iqe_1g2``, release 1.7 views (a06db93)
     - +4.82 ps
     - +3.07 ps
   * - ``iqe_h1``, release 1.7 views (a06db93)
     - +4.11 ps
     - +2.48 ps

The mean register arrival then lies between the two groups. The block's own
constraints count the AXI budgets from the register nearest the mean at the
corner timed, the hand-off constraints from one register for both corners,
the one whose early and late arrivals come nearest those of both corners'
choices. Where no register lies near the mean at both corners that register
is more than 1 ps off: 1.247 ps at release 1.8's ``iqe_h1``, and 1.151,
1.274 and 1.190 ps in trial layouts of this run (a trial of ``iqe_1g2`` also
failed on ``clk`` at 1.217 ps). A gate size chosen at the tree stage, on
estimated wires, left the groups as far apart on the routes.

The ECO stage now computes the same reference gap on extracted wires at
the levels in ``axi_gate_trim`` (``iqe_h1``, ``iqe_1g2``), and where it is over
0.5 ps, half the check's tolerance, gives the AXI gate the size with the
least gap: at ``iqe_h1`` ICGx5 to ICGx5p33DC, 0.931 to 0.479 ps, and at
``iqe_1g2`` ICGx4 to ICGx8DC, 0.554 to 0.392 ps. On the final views the
hand-off constraints' references lie within 0.416 ps (``clk``) and 0.328 ps
(``axi_clk``) of the corners' choices at ``iqe_h1`` and 0.380 and 0.464 ps at
``iqe_1g2``, and the hand-off timing check passes at both levels, every port
within 0.417 and 0.464 ps. Sizing for the least gap between the groups' means instead left the
gated group 1.25 ps early at SS and the reference 1.19 ps off, so the
criterion is the reference gap itself.

4. Clock skew at SS
===================

The joined groups are balanced at FF on estimated wires. On extracted wires
at SS a branch came out several ps off the rest: the ``clk`` skew by the
clock tree check was 16.9 ps in the first ``iqe_h1`` trial with joined
groups, set by the window gate's registers late and the accumulators' early,
against the derivative's 15.0 ps target, and 15.8 to 18.8 ps at ``iqe_1g2``
before any trim. At the levels in ``skew_trim_aims`` the ECO stage now takes,
while the skew at SS over the registers (macros apart) is over 13.0 ps, the
gate or group buffer of the earliest and of the latest register, and gives
it the size that lowers the skew at the least rise in register data hold
shortfall at FF under the repair's 10 ps margin. The aim is 2.0 ps under the
target, the most by which sign-off's reading exceeded the flow's at release
1.8 (``iqe_1g2``, 15.02 against 13.0 ps). A first form that trimmed the group
buffers at every skew took ``iqe_1g2`` from 12.9 to 11.2 ps for 27 more hold
buffers, and was dropped.

In the final layouts: ``iqe_h1`` 16.6 to 13.1 ps (window gate ICGx5 to ICGx2,
a history stage gate ICGx5 to ICGx3, the X datapath's file gate ICGx5 to
ICGx2, no rise in shortfall), and ``iqe_1g2`` 16.8 to 12.3 ps (the register
file's group buffer BUFx12f to BUFx6f through BUFx16f, the total gate back to
ICGx4, shortfall +3.7 ps).

5. Final layouts
================

The flow of this release is that of 03f3ea2 (``flow/`` and the ECO stage's
hold-end list of ``iqe_1g2``). ``iqe_1g2`` was built at 03f3ea2 and
``iqe_l2`` at 14674b3, after which nothing that its stages read changed.
Builds from the synthesized netlists in folders of their own gave the same
DEF: ``iqe_h1`` at 0feef01 and 753c51a, ``iqe`` (release 1.8's DEF)
at 0feef01, and ``iqe_l2`` (release 1.8's DEF, before ``group_leaf`` was set
there) at 0feef01. The stages' hold buffers, tree, global route and ECO:
``iqe_h1`` 898, 37 and 28, ``iqe_1g2`` 904, 81 and 50.

At ``iqe_1g2`` sign-off's first read of the new layout (record run at
3f4a715) found two capture macros' write data at +6.44 and +8.12 ps of hold
at FF and nine AXI inputs at +8.59 to +8.96 ps, where the flow read them
above its 10 ps margin. ``scripts/hold_ends.py --macros --macro-extra 7``
listed them (753c51a, 18 more hold buffers). The next read, stopped after
its timing checks, had three of those AXI inputs still at +8.96 to
+8.98 ps; the list made again with ``--keep`` gives them 1.0 ps more
(03f3ea2, the same 1,035 hold buffers). ``iqe_h1`` and ``iqe_l2`` read every
kind of end at +9.0 ps or more on their first sign-off and have no list.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - ``iqe_l2`` 1.8
     - ``iqe_l2`` 1.8.1
     - ``iqe_1g2`` 1.8
     - ``iqe_1g2`` 1.8.1
     - ``iqe_h1`` 1.8
     - ``iqe_h1`` 1.8.1
   * - Hold buffers (spares apart)
     - 1,088
     - 1,047
     - 1,184
     - 1,035
     - 1,664
     - 963
   * - of which tap, AXI, register data
     - 443, 179, 299
     - 441, 179, 308
     - 537, 186, 350
     - 460, 186, 218
     - 515, 182, 812
     - 486, 182, 175
   * - ``clk`` skew at SS, clock tree check
     - 15.0 ps
     - 15.3 ps
     - 13.0 ps
     - 12.1 ps
     - 14.2 ps
     - 13.5 ps
   * - Hand-off reference gap, ``clk`` and ``axi_clk``
     - 0.794, 0.416 ps
     - 0.355, 0.451 ps
     - 0.088, 0.607 ps
     - 0.463, 0.392 ps
     - 0.198, 1.247 ps
     - 0.416, 0.328 ps
   * - Crossing window, late and early
     - 31.7, 50.7 ps
     - 31.7, 50.7 ps
     - 32.4, 48.7 ps
     - 32.4, 48.7 ps
     - 33.4, 48.4 ps
     - 33.4, 48.4 ps
   * - Utilization routed; SLVT share
     - 57.17 %; 11.1 %
     - 57.15 %; 11.2 %
     - 57.19 %; 7.0 %
     - 57.19 %; 7.5 %
     - 57.40 %; 7.5 %
     - 57.26 %; 8.0 %

6. Sign-off
===========

Each rebuilt level ran ``signoff run signoff/LEVEL.toml --record`` on its
final layout, at most two side by side at four jobs, and wrote its rows of
``runs/signoff.csv``::

    iqe_h1   at 0feef01   SIGNOFF OPEN (28 checks pass; rtl open)
    iqe_l2   at 14674b3   SIGNOFF OPEN (28 checks pass; rtl open)
    iqe_1g2  at 03f3ea2   SIGNOFF OPEN (28 checks pass; rtl open)

An earlier record run of ``iqe_1g2`` at 3f4a715 ended SIGNOFF OPEN on the
layout before its hold-end list, and one at 753c51a was stopped after its
timing checks (section 5); the rows of the last run stand. The ``rtl``
items fail as at release 1.8 and stay ``tool:`` rows, tried again: the
register pairing at every level (``iqe_h1`` 11,219 of 12,086 next states,
384 RTL and 961 netlist registers without a partner), ``s_axi_rresp[1]`` at
``iqe_l2`` and ``iqe_1g2``, and the history macro's write data at ``iqe_h1``
(256 of 567 macro inputs).

Sign-off's figures (``report.json``)::

    level    setup func/shift SS    hold FF   clk skew, latency SS   power (macros, clock)      drop VDD/VSS
    iqe_l2   +93.0 / +364.5 ps     +9.24 ps  14.7, 326.4 ps         30.42 (16.00, 3.10) mW     0.83 / 1.54 %
    iqe_1g2  +34.6 / +215.0 ps     +9.01 ps  13.3, 374.9 ps         38.44 (21.15, 4.07) mW     1.18 / 2.22 %
    iqe_h1   +106.7 / +365.0 ps     +9.11 ps  13.9, 343.0 ps         30.87 (15.56, 3.62) mW     1.13 / 1.58 %

Hold at FF by kind of end, from sign-off's timing table::

    iqe_l2   register data +9.24, AXI +9.80, scan +9.88, tap +10.24, macro +15.24 ps
    iqe_1g2  AXI +9.01, register data +9.18, scan +9.33, tap +11.76, macro +15.48 ps
    iqe_h1   macro +9.11, AXI +9.34, register data +9.59, scan +9.98, tap +10.41 ps

The setup from a macro output and into a macro input is read from
sign-off's timing table of ``func`` at SS by ``scripts/path_bins.py`` at
every level in the README: ``iqe`` +118.2 and +351.8 ps (release 1.8's
layout; the README of release 1.8 gave +102.7 ps from a macro output, by a
reading that its records do not name), ``iqe_l2`` +93.0 and +392.2 ps, ``iqe_1g2`` +231.2 and +238.3 ps, and ``iqe_h1``
+106.7 and +226.4 ps.

7. Insertion delays
===================

The integration notes of the three levels compare their views with release
1.8's, built again from 66815ea (the layouts of 24b82d1; the ``iqe_h1``
build fails the hand-off timing check there with 422 items, as release 1.8
recorded). Against release 1.8: ``iqe_h1`` within 10.9 ps (``clk`` shortest
at SS, the macro pins), ``iqe_l2`` within 8.2 ps (``clk`` shortest at SS), ``iqe_1g2`` within 2.0 ps (``axi_clk`` longest at FF). Against release 1.7's views (a06db93),
``iqe_h1``'s insertion delays are still up to 30.3 ps earlier (``axi_clk`` at
SS; ``clk`` 15.9 ps), as at release 1.8. Each set of notes gives the change
against release 1.8 as an interface change.

``signoff run ... --release`` ran once at ``iqe_h1`` and at ``iqe_1g2``, at
ef2588b on the same layouts, side by side::

    iqe_h1   SIGNOFF FAIL (29 checks pass; rtl fails)   lock 3 of 3, record 20 of 20 pass
    iqe_1g2  SIGNOFF FAIL (29 checks pass; rtl fails)   lock 3 of 3, record 20 of 20 pass

The release bars admit no open item, so the ``rtl`` rows fail there, as at
release 1.8.

8. Continuous integration
=========================

``.ci/run`` on a clean checkout of 03f3ea2 with an empty ``HOME`` passed in
31 min 7 s (``make test``: the four levels two at a time, each through
placement, its flow checks, the equivalence proofs, sign-off's early and
function checks, the macro clock edges and, at ``iqe_h1``, the lockstep
bench). The commits after 03f3ea2 hold records and documents only.

9. Not run
==========

- The ECO drills (revision and spares) on the new layouts.
- The release 1.4 robustness band.
- ``signoff run ... --release`` at ``iqe_l2``.
- ``make lockstep`` and the equivalence proofs at placement ran in the CI
  run only; the RTL is release 1.8's.
