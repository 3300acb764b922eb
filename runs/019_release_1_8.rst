.. ============================================================================
.. 019_release_1_8.rst : release 1.8, register file repair at every level
.. ============================================================================

============================
Run 019: release 1.8
============================

Release 1.8 mends two defects of the register file, which all four levels
share, and takes every level through layout and sign-off again. It also
copies the specification's new size limits and closes gaps in the
interface, the specification and the solver chapter. No feature is added.

1. Register file repair
=======================

A read of ``REC_SEQ`` at 0x041, 0x042 or 0x043 got SLVERR, as an unaligned
address must, but still took the snapshot, so every ``REC_*`` word then
showed the next record. The read channel decoded the snapshot toggle from
address bits [11:2] alone, while the same read's response treated the
address as unmapped. The toggle now also needs bits [1:0] at zero. The
write channel's effects already pass through the legality check, which
includes the byte offset, so no other side effect was decoded without it.

``STATUS.window_full`` cleared when ``running_k`` differed from its copy of
the previous cycle, one ``clk`` edge after the restart at which
``running_k``, the block count and the window sums change. A ``STATUS``
sampled in the cycle after a deferred restart read 0x25 in place of 0x24.
The window now passes its restart strobe to the register file, which clears
the bit at that edge, and the copy of ``running_k`` is gone. No other status
is derived from a delayed copy of a register. The RTL change is d444d43.

2. Testbench
============

The testbench (0711979) gained two groups of checks at the end of existing
runs, so the run list is unchanged:

- ``axi``: after a core reset and an update, reads of 0x041, 0x042 and 0x043
  (each after a further update), of the aliases 0x240, 0x440, 0x840 and
  0xC40, and a write to 0x040 must each get SLVERR and leave all 18
  ``REC_*`` words of the held snapshot unchanged, and the next ``REC_SEQ``
  read must return the next number.
- ``solver``: window restarts placed to the ``clk`` edge from the ``CYCLE``
  counter and the record stamps. ``STATUS`` must read 0x24 (``WINDOW`` = 2)
  and 0x14 (``WINDOW`` = 1) at window close + 693 after a deferred restart,
  with the ``WSUM`` words already zero, and 0x30 and 0x40 at window close
  + 2 with the solver off.

The values read on the RTL before the repair (957cfc9), the same in both
simulators used, are listed below. Both runs reported BENCH FAIL at every
level there, and pass at every level on the mended RTL, in the simulator
and in sign-off's bench check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Expected
     - Read before the repair
   * - ``REC_FIRST_BEAT`` after a read of 0x041
     - 0x0000002F
     - 0x00000A47 (16 of 18 words moved)
   * - ``STATUS``, deferred restart to k = 2, close + 693
     - 0x24
     - 0x25
   * - ``STATUS``, deferred restart to k = 1, close + 693
     - 0x14
     - 0x15
   * - ``STATUS``, solver off, k = 3 and 4, close + 2
     - 0x30, 0x40
     - 0x31, 0x41

3. Documents and limits
=======================

The limits files are the specification's new ones (957cfc9): ``cells`` is
the planned size, 50,000 at ``iqe``, ``iqe_1g2`` and ``iqe_h1`` and 58,479 at
``iqe_l2``. The locked pending list of the testbench now admits no row, so
the lock check refuses every row of ``signoff/pending`` that is not a
``tool:`` row. The project's missed targets left that file for the README
and this record (f4e27b4).

The interface, specification and solver chapter were corrected in
a663820. The solver chapter's accuracy statement is now a figure with its
conditions, checked by the model's self-test: QPSK and 16-QAM at RMS 32,
each parameter within ±0.06, a window of 16 blocks, and the fifth run's
estimates within 0.05 of the truth. Over the 16 corners and 24 seeded
points of the range per constellation the largest error is 0.0449
(16-QAM, pr) and 0.0272 for QPSK. With the bound set to 0.04 the self-test
fails on 16-QAM, as it must. The program listing (solver chapter, section
6.4) is written by the program generator, and the self-test fails on an
edited word.

4. Layout runs
==============

Each level was built at four router threads. The first build (d444d43 with
the new testbench) ran without any hold-end list, and sign-off's slack
check was read at each level::

    iqe      setup +97.9 ps   hold at FF +7.71 ps, tap input u_capture.write_data[107]
    iqe_l2   setup +74.3 ps   hold at FF +9.01 ps; hand-off timing check failed (1.335 ps on AXI inputs at FF)
    iqe_1g2  setup +40.6 ps   hold at FF +6.96 ps, macro input u_capture.g_buffer[2].u_buffer.u_macro/wd_in[26]
    iqe_h1   setup +116.1 ps  hold at FF +9.12 ps

At ``iqe_l2`` the two ends under +80 ps ran from a history macro into the
window sums. The flow read the same path at +81.4 ps. Sign-off timed the
wire from the history gate to the east column's delay cell 8.9 ps later
(106.7 against 97.8 ps through that cell), and the capture clock 2.8 ps
later. At ``iqe_1g2`` the flow read the macro input at +13.79 ps, with the
macro's clock 6.8 ps earlier than sign-off, again on the trunk into the
column's delay chain (48.6 against 54.4 ps through the first delay cell).

Fixes, in 62f47cb:

- ``iqe``: the one tap input gets 2.3 ps of extra hold margin at the ECO
  stage (``flow/eco/hold_ends_iqe.tsv``, from the first build's sign-off).
- ``iqe_l2``: the flow times the macros' arcs 5 % later (12 ps of the
  240 ps access), as the speed grade's guard does at 30 %.
- ``iqe_1g2``: ``scripts/hold_ends.py --macros`` lists the worst input of a
  macro, and ``--macro-extra 7`` adds the difference that the flow reads on
  the macro's clock. The ECO stage sets the 10.0 ps at the macro's clock
  pin. A list with 3.0 ps, without that difference, left the layout
  unchanged, since the flow already read +13.79 ps.
- ``iqe_h1``: no list at this point. The lists of release 1.7 for ``iqe_l2`` and
  ``iqe_h1`` named ends of that release's layouts, and move to
  ``flow/eco/release_1_7/``, outside the build. They run at a06db93.

The layouts of ``iqe`` and ``iqe_h1``, and of ``iqe_1g2`` with the 3.0 ps list,
came out the same, DEF for DEF, after the guard was added for ``iqe_l2``,
although every stage ran again.

The integration notes then showed that ``iqe_h1`` had taken a die 131.598
um wide, against release 1.7's 131.652 um: its core was still derived from
the netlist's area, which the repair had moved, although the top level has
placed the derivative since release 1.7. Its core joined the released ones
(e7d1811), and the other three layouts
came out the same again. With the released outline the tree stage made
other joins at ``iqe_h1``: the register file's pending-stamp and correction
gates went back to their own nets, being more than 5 ps outside their
group, and the accumulator group was left apart, since joining it raised
the register data ends under 10 ps from 499 to 519. The hold buffers rose
from 1,016 to 1,663 (register data 811, of them 611 in the register file).
A trial build with the joins judged at FF alone, as at the other levels,
took 1,296 hold buffers and a ``clk`` skew of 15.1 ps at SS by the clock
tree check, against 14.2 ps. It was not kept: both miss the hold buffer
target, and the trial also misses the skew target. The hand-off timing
check fails at this layout (below). Sign-off's first record run of this
layout read one register end at +8.999 ps of hold at FF
(``u_accum.g_hold.held_sum[241]``), which gets 1.0 ps of extra margin
(``flow/eco/hold_ends_iqe_h1.tsv``, 24b82d1, one more hold buffer). The
ECO stage gave the same DEF at four and at eight router threads.

The figures of the final layouts (``iqe_h1`` with its list, setup and hold
from its record run below):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Figure
     - ``iqe``
     - ``iqe_l2``
     - ``iqe_1g2``
     - ``iqe_h1``
   * - Setup at SS, func
     - +97.9 ps
     - +98.0 ps
     - +40.6 ps
     - +100.4 ps
   * - Least hold at FF
     - +9.25 ps (register data)
     - +9.58 ps (register data)
     - +9.67 ps (register data)
     - +9.14 ps (register data)
   * - Hold buffers
     - 962
     - 1,088
     - 1,184
     - 1,664
   * - ``clk`` skew at SS, clock tree check
     - 13.6 ps
     - 15.0 ps
     - 13.0 ps
     - 14.2 ps
   * - Crossing window, late and early
     - 32.1, 48.1 ps
     - 31.7, 50.7 ps
     - 32.4, 48.7 ps
     - 33.4, 48.4 ps

The sinks, SLVT, clock tree and utilization checks and the macro clock edge
check pass at every level, and the hand-off check at every level but
``iqe_h1``. There the hand-off constraints, with one reference pin for
``axi_clk`` at both corners (1.247 ps from each corner's own choice),
read the AXI ports' slack up to 1.20 ps below the block's own constraints,
against the check's 1 ps (422 items, the hand-off side always the
tighter). Against release 1.7 the hold buffers fell at ``iqe`` (1,053 to
962) and ``iqe_l2`` (1,321 to 1,088) and rose at ``iqe_1g2`` (1,141 to
1,184) and ``iqe_h1`` (1,067 to 1,664).

The lockstep bench at ``iqe_h1`` on the mended RTL: no difference in
37,997,230 comparisons over the seven bench runs and 144 directed cases,
and ``make lockstep-fault`` fails on both planted faults.

5. Sign-off
===========

Each level ran ``signoff run signoff/LEVEL.toml --record`` once, with at
most two runs side by side at four jobs: ``iqe``, ``iqe_l2`` and ``iqe_1g2``
at f4e27b4 on the layouts of 62f47cb, which the layout commit 24b82d1 builds
again DEF for DEF, and ``iqe_h1`` at 24b82d1. Each wrote its level's rows of
``runs/signoff.csv``::

    iqe      SIGNOFF OPEN (28 checks pass; rtl open)
    iqe_l2   SIGNOFF OPEN (28 checks pass; rtl open)
    iqe_1g2  SIGNOFF OPEN (28 checks pass; rtl open)
    iqe_h1   SIGNOFF OPEN (28 checks pass; rtl open)

The ``rtl`` items fail as at release 1.7 and stay ``tool:`` rows: the
register pairing at every level (10,694 of 11,514 next states at ``iqe``,
with 385 RTL and 902 netlist registers left without a partner), the read
response ``s_axi_rresp[1]`` at ``iqe``, ``iqe_l2`` and ``iqe_1g2`` (no
longer ``s_axi_bresp[1]``), and the history macro's write data at
``iqe_h1`` (256 of 567 macro inputs). The lock check passed once the
project's target rows had left ``signoff/pending``; the first attempt of
the record runs failed it on those five rows and was stopped.

Sign-off's figures (``report.json``)::

    level    setup func/shift SS   hold FF   clk skew, latency SS   power (macros, clock)      drop VDD/VSS
    iqe      +97.9 / +364.7 ps     +9.25 ps  12.2, 340.9 ps         34.03 (18.81, 3.54) mW     1.01 / 1.95 %
    iqe_l2   +98.0 / +370.2 ps     +9.58 ps  14.4, 324.6 ps         30.43 (16.00, 3.10) mW     0.83 / 1.55 %
    iqe_1g2  +40.6 / +225.0 ps     +9.67 ps  15.0, 375.8 ps         38.46 (21.15, 4.07) mW     1.19 / 2.22 %
    iqe_h1   +100.4 / +374.3 ps    +9.14 ps  13.0, 344.7 ps         30.83 (15.55, 3.60) mW     1.09 / 1.58 %

``signoff run --release`` ran once at ``iqe`` and at ``iqe_h1``, at 7dc881e
on the same layouts, side by side::

    iqe      SIGNOFF FAIL (29 checks pass; rtl fails)   lock 3 of 3, record 20 of 20 pass
    iqe_h1   SIGNOFF FAIL (29 checks pass; rtl fails)   lock 3 of 3, record 20 of 20 pass

The release bars admit no open item, so the ``rtl`` rows fail there, as at
release 1.7. ``iqe_l2`` and ``iqe_1g2`` had no release run.

The integration notes compare each level's views with release 1.7's, built
again from a06db93 for this. The insertion delays of ``iqe``, ``iqe_l2`` and
``iqe_1g2`` moved by at most 7.4, 7.2 and 8.2 ps. Those of ``iqe_h1`` came up
to 29.0 ps earlier (``axi_clk`` at SS; ``clk`` 13.6 ps), which its notes give
as an interface change.

``.ci/run`` on a clean checkout of 24b82d1 with an empty ``HOME`` passed in
27 min 40 s, beside the ``iqe_h1`` record run.

6. Not run
==========

- The ECO drills (revision and spares) were not run on the new layouts.
  Their scripts are unchanged and start from the release database.
- The release 1.4 robustness band was not measured again.
- No ``--release`` run at ``iqe_l2`` and ``iqe_1g2``.
- ``make equiv`` and ``make equiv-clones`` ran in the CI run only, at
  placement; sign-off's equiv passed on each final netlist.
