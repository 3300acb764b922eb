.. ============================================================================
.. design_review.rst : Bebhionn-IQE design review findings
.. ============================================================================

==========================
Bebhionn-IQE design review
==========================

1 Findings
==========

The plan was reviewed twice by working concrete cases through it. The first
review gave findings R1 to R14 and the review of the revised plan gave cases
S1 to S6. Finding I1 was a conflict between two of the specification's limits
that appeared when the constraints were written, and closed when the limits
changed. Every finding comes with a failing case, and the specification was
changed where a fix is given. The plan of release 1.1 was reviewed in
the same way and gave findings H1 to H5, and the plan of the two-lane
derivative ``iqe_l2`` gave findings D1 to D4. The plan of release 1.3 (spare
cells, revision cells and an ECO drill) gave findings E1 to E5, and the plan
of release 1.4 (tracing and recovering the hold cost of release 1.3) gave
findings T1 to T5. The plan of release 1.5 (stopping the macros' clocks in
the cycles that do not use them, section 3.4 of the specification) gave
findings P1 to P5. The plan of release 1.6 (the speed grade ``iqe_1g2`` at
833 ps and the crossing window at every level, section 11 of the
specification) gave findings S1 to S4 of its own, listed in section 3 apart
from the first review's S1 to S6. The plan of release 1.7 (the cost-down
derivative ``iqe_h1``, section 12 of the specification) gave findings C1 to
C4, listed in section 4.

The covering tests are the runs of the top-level testbench (workload,
window_k3, window_k0, resets, bursts, axi and solver), the self-test of the
reference model, and the run records named by title. The testbench runs at
both lane counts. The layout records "First full layout and sign-off run"
and "M8 straps across the macro columns", which follows it, are of
``LANES`` = 1. Findings D1 to D4 are covered at ``LANES`` = 2 by the run
records "The two-lane derivative", "Release 1.2" and "Release 1.2.1", and
E1 to E5 at both lane counts by the run record "Release 1.3", and T1 to T5
by the run record "Release 1.4". The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At k = 3, block 8 must remove block 0 from index 0, but the leaving
       block was read from index 8, which holds stale or unwritten data.
       Every k below 6 drifts.
     - high
     - The leaving block n - 2^k is read from index (n - 2^k) mod 64 in the
       cycle before block n is written at n mod 64.
     - Bench runs window_k3 (k = 3, 73 blocks after 4 at k = 6), window_k0
       (k = 0, 66 blocks after a full 64-block history) and workload (k = 6,
       132 blocks), each against the model.
   * - R2
     - k is written to 3 and then to 4, so a toggle crossing ends at 0. An
       AXI reset alone then returns k to 6 without a restart, and the window
       subtracts blocks that were never added.
     - high
     - The core keeps the running k and restarts whenever the configured k,
       crossed as a level, differs from it.
     - Bench run window_k3, which writes k = 3 and then 4 and resets the AXI
       domain alone in mid-stream.
   * - R3
     - A flop behind a closed clock gate never sees its synchronous reset.
       After a core reset alone the window sums keep the old total and the
       first update is twice the true value.
     - high
     - Every gate enable is ORed with its domain's inverted synchronized
       reset, and the minimum reset length counts the gate's latch.
     - Bench run resets, with a core reset alone in mid-burst on a full
       8-block window and the window sums checked against the model after
       it, and the record, estimates and flags read back after each core
       reset around a release.
   * - R4
     - A Q3.20 product is Q6.40 and fills 48 bits, so two products near 64
       wrap the accumulator to a negative pivot.
     - high
     - Products are rounded to Q9.37 before a saturating 48-bit accumulate
       with a sticky overflow bit. Normal-system entries are means over 8
       rows, and the pivot threshold is at least 1/8.
     - Bench run solver at the format extremes (largest tap level, scales
       and threshold) against the model, and the model self-test, which
       bounds every sum of the program at half the accumulator's range
       (solver chapter, section 6.3). No input can raise the overflow bit,
       so its setting is not simulated.
   * - R5
     - ``arready`` is high as ``axi_rst_n`` falls and, reset synchronously,
       stays high to the next edge, so the bridge completes a read that is
       then lost. ``corr_strobe`` can pulse in the first core cycle of a
       reset.
     - high
     - The AXI ready and valid outputs and ``corr_strobe`` are gated by the
       asynchronously asserted synchronizer output, and those arcs are
       constrained as asynchronous paths.
     - Bench run resets, with each reset alone and both together in every
       cycle of an AXI access and around a release, and an access in the
       first cycle after each reset.
   * - R6
     - One-cycle core events counted on ``axi_clk`` are lost when they fall
       between its edges, which is half of them.
     - medium
     - Counters, sticky bits, the cycle counter and the timestamps stay on
       ``clk``, and every crossing is a level or a toggle.
     - Bench run bursts, with drops and aborts offered on both phases of
       ``axi_clk``.
   * - R7
     - With bursts every 1,024 cycles, update n falls on the close of block
       n + 1, so single timestamps mix two blocks and the measured update
       latency reads 0.
     - medium
     - Each block's record moves to a pending copy at its window close and
       to a shadow at its update, with a sequence number.
     - Bench run workload, which prints the latency and cadence figures
       from the records.
   * - R8
     - The macro inputs need about 37 ps more hold at FF (50 ps hold, 10%
       derate on a typical-only view). Buffering 1,088 inputs costs about
       4,000 cells crowded on the macro faces.
     - medium
     - The macro clock pins are clocked about 40 ps ahead of the register
       tree.
     - Run record "First full layout and sign-off run", with hold at FF of
       +8.3 ps at sign-off, a macro clock advance of 36.7 to 40.5 ps and 74 of
       1,088 macro inputs behind 109 hold buffers.
   * - R9
     - Cloning after chain stitching leaves 200 or more cloned flops on no
       chain.
     - medium
     - Chains are stitched by location after cloning.
     - Run record "First full layout and sign-off run", with the scan shift
       simulation through all 16 chains of the routed netlist (12,332 flops,
       clones included), and the chain check in CI.
   * - R10
     - Taps and layout growth were left out of the 54% sum, and 50,000 x
       0.13 µm² was miscounted.
     - medium
     - Utilization is defined at the floorplan on the scan netlist with taps
       and macros, the routed figure is reported beside it, and the outline
       is fixed at RTL freeze.
     - Run record "First full layout and sign-off run", with the utilization
       script on the floorplan and routed databases (53.97 % and 57.76 %).
   * - R11
     - The locked ceiling of 100,000 cells would pass a netlist far above the
       50,000-cell size.
     - medium
     - None. The ceiling guards against a runaway netlist and is twice the
       estimate, because synthesis settings alone move the count by half.
       The size is held by the choice of ``LANES`` and reported against
       50,000.
     - Run record "Run 001: trial synthesis and LANES", with the count per
       unit and the ``LANES`` decision.
   * - R12
     - A 32-word solver register file cannot hold the Jacobian (32 words)
       together with the features, parameters and normal system.
     - medium
     - 64 words per datapath.
     - Schedule in the solver chapter, the model self-test, and the bench
       run solver, which checks that no run is busy for more than 900
       cycles.
   * - R13
     - An AXI input captured at the next ``clk`` edge has
       941 - 940 - 30 = -29 ps, and a combinational AXI input-to-output
       path has -28 ps.
     - medium
     - Every AXI port is registered on ``axi_clk``.
     - Port timing in ``func`` at SS, in the early sign-off run on the
       placed design and in the later full sign-off runs.
   * - R14
     - With ``LANES`` = 1 blocks run back to back, and the accumulators
       reload in the cycle after they close.
     - medium
     - A 768-bit holding register, for ``LANES`` = 1 only. ``LANES`` = 1 is
       the built size, so it applies.
     - Bench run workload, with bursts offered every 1,024 cycles and blocks
       read back to back.
   * - S1
     - The plan did not say whether the tap is taken before or after the
       receive correction. With a corrected tap the estimate oscillates at
       k = 0 and settles at half the imbalance at k = 6.
     - high
     - The tap is taken ahead of the correction, as the interface agreement
       states.
     - Model self-test, closed loop with the correction applied downstream.
   * - S2
     - After a pivot failure the solver can stay at a low-rank point until
       the next reset.
     - high
     - A failed iteration makes no step and returns that polarization's
       estimates to zero.
     - Bench run solver and the model self-test, with loss and return of
       signal.
   * - S3
     - No full-rank Jacobian exists for a circular constellation, so the
       estimates could never leave zero.
     - high
     - The constellations are square QAM (QPSK, 16-QAM, 64-QAM). The
       transmit form is symmetric and the receive form acts on the Q branch,
       so the four derivatives at zero are independent when ``KAPPA``
       differs from 3. A near-circular constellation fails the pivot check
       and sets the sticky bit.
     - Model self-test, which shows every pivot above the threshold at zero
       and the sticky bit for ``KAPPA`` = 3, and the bench run solver with
       ``KAPPA`` = 3.
   * - S4
     - A window restart during a solver run changes the sums under it, and
       the released matrix is wrong.
     - high
     - The restart waits until no window update is in progress and the
       solver is idle.
     - Bench run window_k3, with k written while the solver runs.
   * - S5
     - The asynchronous assertion of one domain's reset reaches flops of the
       other, running domain without a synchronizing flop, through the
       reset status and the gate enables.
     - high
     - Two plain flops after each synchronizer drive the synchronous resets,
       the gate enables and the reset status. The direct output only gates
       ports.
     - Bench run resets, with each reset alone and both together in every
       cycle of an AXI access.
   * - S6
     - AXI reads of one record can return words of two blocks when an update
       falls between them.
     - medium
     - Reading ``REC_SEQ`` copies the whole shadow into a snapshot in one
       cycle, and the other record words are read from the snapshot.
     - Bench run axi, with ``REC_SEQ`` reads swept across a release.
   * - I1
     - The AXI ready and valid outputs fall through the asynchronous clear
       of the AXI synchronizer. That arc is bounded at 941 ps, the
       specification's longest asynchronous bound, but the 940 ps output
       budget leaves 1 ps for the clear and the gates inside the block.
     - medium
     - The specification now bounds each asynchronous reset by one period
       of the clock that it resets. ``axi_rst_n`` is bounded at 1,882 ps to
       its registers and the five outputs, which leaves the arc 942 ps
       beside the output budget, and ``rst_n`` stays at 941 ps.
     - Sign-off slack in both modes at every corner, run record "Closure
       run from a clean checkout".
   * - H1
     - Port budgets count from the mean register clock arrival, about
       328 ps at SS and 195 ps at FF, so one number per port in the
       hand-off SDC is about 133 ps wrong at one corner.
     - high
     - The hand-off SDC gives every budget against a named register clock
       pin whose arrival is the mean at SS and FF. The integration notes
       name the pins and their arrivals.
     - The hand-off timing check (``make handoff-check``) in both modes at
       SS and FF, run record "Release 1.1".
   * - H2
     - Timing the hand-off SDC alone drops the driving cells and leaves
       clocks ideal, and a check that compares the SDC's text with the
       block's fails a correct stand-alone SDC.
     - high
     - The check applies the block's driving cells, the hand-off SDC
       propagates its clocks, and every port's worst setup and hold slack
       is compared with the block's own SDC within 1 ps.
     - The check on the release build, and ``make handoff-check-mutant``
       with one budget raised by 10 ps, run record "Release 1.1".
   * - H3
     - Removing some 4,000 hold buffers saves under 1 mW, and a balanced
       tree can add clock buffers that take it back, while the total still
       passes the bound of 1.0.
     - medium
     - Clock power is held at 4.03 mW and the cells other than the macros
       below 17.44 mW, each reported apart.
     - Sign-off power at TT on the workload, run records "Causes of the
       hold buffers" and "Release 1.1".
   * - H4
     - Rebalancing the gated branches moves the clock window between
       ``clk`` and ``axi_clk`` and the insertion delays given to the top
       level.
     - medium
     - The crossings are repaired against the window of 1.0, and the
       insertion delays of the Liberty views are compared with 1.0.
     - ``make crossing-window`` and the Liberty views, run record
       "Release 1.1".
   * - H5
     - The worst path of 1.0, the history macro read into ``window_sum``
       at +82.5 ps, is clocked through a gated branch that the changes
       move.
     - medium
     - Each stage from the tree on reports that path's setup slack, and
       each trial's record gives it.
     - Run records "Causes of the hold buffers" and "Release 1.1".
   * - D1
     - The define that selects ``LANES`` reached only the sign-off design
       description. Synthesis, the equivalence reference and the build
       folders read the RTL without it, so the flow builds a one-lane
       netlist, sizes its outline from it, and every check passes on a
       one-lane GDS handed over as the two-lane block.
     - high
     - One make variable, ``LANES``, carries the define ``IQE_LANES`` into
       synthesis, the equivalence reference, the simulations and the
       hand-off, and names the build folder. The equivalence logs must
       name as many lanes as ``LANES``, each hand-off set states its lane
       count and outline in ``views.txt``, and the specification's guard
       band on the outline excludes the one-lane outline.
     - Two planted faults of ``signoff/iqe_l2.toml``: a design description
       without the define (caught by ``goals``, 1,024-cycle block read) and
       synthesis without it (caught by ``equiv``). ``make equiv LANES=2``
       names both lanes, and gatesim's workload run prints
       ``block_cycles`` 512. Run records "The two-lane derivative" and
       "Release 1.2".
   * - D2
     - The locked ``cells`` setting of 117,000 admits 175,500 synthesized
       cells, three times the trial.
     - medium
     - None in the limits. The derivative's own synthesis count is
       reported against the 58,479 cells of the trial, and the outline
       holds the size.
     - 57,230 cells by flat synthesis and 60,924 with the units kept,
       against 58,479 and 64,148 in the trial, run record "The two-lane
       derivative".
   * - D3
     - Lanes stacked north to south would each reach across 85 to 125 µm
       of the capture column, since both lanes read all four buffers.
     - medium
     - Both lanes sit side by side between the buffer read registers and
       the lane sum, by free placement.
     - ``make lane-paths LANES=2`` on the placed database (slack and wire
       length into and out of each lane), ``make congestion-map LANES=2``
       at the capture buffers' pin edge, run record "The two-lane
       derivative".
   * - D4
     - The tree stage moves one capturing clock gate per pair. At two
       lanes a gate that captures from both lanes' gates would be moved
       twice, the second move undoing the first.
     - medium
     - Gates are paired by capturing gate, and all launching gates of one
       capturing gate join one clock net.
     - The derivative's tree-stage hold census (no lane-to-accumulator end
       under 10 ps) and its 1,009 hold buffers, run record "The two-lane
       derivative". In that layout no gate captures from two gates at 20
       ends or more, since the lanes feed the ungated lane sum, so the
       grouping of several launching gates was not exercised.
   * - E1
     - About 72 spare flops with their clocks tied off stop the stitch
       stage, then the tree stage's count of scan flops reached, and fail
       the floorplan check's rule that only the four synchronizer stages are
       off the chains. Added before the scan flop swap, they would be
       rebuilt, lose their fixed places and get ``scan_en``.
     - high
     - Spares are added after the scan flop swap, fixed and do-not-touch,
       and named ``spare_*``. The stitch stage, the tree stage, the
       floorplan check and the chain trace skip exactly those names, and
       the specification's chain rule names the spare flops.
     - ``make test`` (both sizes through detailed placement with the
       floorplan and spare checks), both whole builds, and the scan shift
       simulation on both routed netlists (every chain passed, 70 and 64
       spare flops apart). Run record "Release 1.3".
   * - E2
     - Synthesis removes a cell whose output loads nothing, so the unloaded
       tie of each revision pair would go and 8 lone ties remain. Flipping
       a bit would then need an added cell, which ``[frozen]`` base layers
       fails.
     - high
     - Both cells of each pair and both nets are kept through synthesis,
       and made do-not-touch in the floorplan stage, since design repair
       otherwise gives the bit's load a tie cell of its own.
     - ``make check-spares`` on the placed and final DEFs (16 revision
       cells, 8 loaded, each pair abutted and fixed) at both sizes, and the
       first drill's ``[frozen]`` with no cell added. Run record
       "Release 1.3".
   * - E3
     - The testbench held ``ID`` as the constant 0x49514501, so a netlist at
       revision 2 would fail every run that reads it.
     - medium
     - The interface gives ``ID`` [7:0] as the metal revision, 1 at release,
       and the testbench expects the value of the define ``IQE_REVISION``,
       which the make variable ``REVISION`` gives to the RTL, synthesis,
       the equivalence reference and the simulations.
     - Planted faults at both sizes that drop the define from the design
       description fail ``make design-lanes``; the first drill's gate-level
       runs read 0x49514502. Run record "Release 1.3".
   * - E4
     - A drill that only moves bit nets between tie pairs maps no spare, so
       it would pass without showing that a spare cell can be wired in
       metal.
     - medium
     - A second drill wires one spare of each kind, a flop among them,
       with its clock from a leaf net and its outputs reaching nothing
       live.
     - The second drill's ``[frozen]``, hold at FF, routing, DRC and LVS.
       Run record "Release 1.3".
   * - E5
     - The structure check reports none of tie-driven inputs or open
       outputs, so an allowance for ``spare_*`` would match nothing and
       fail, as would a ``[frozen]`` exception that no change matches.
     - medium
     - Nothing is listed for the spares unless a check reports them.
     - ``structure`` passes on the release 1.3 final netlists of both sizes
       with no entry for the spares; the drills' ``[frozen]``. Run record
       "Release 1.3".
   * - T1
     - The worst hold at FF is a tap input at one lane and the capture
       buffers' write data at two. The inputs are padded against a 0 ps
       budget and the write data rests on the macro trim, so a balanced
       tree alone moves neither.
     - high
     - Hold at FF is a target on every kind of end, and hold repair and the
       macro trim are in scope where the trace puts the cause there.
     - Sign-off's hold at FF by kind of end at both sizes, with
       ``scripts/hold_buffers.py`` by unit and kind of end, beside releases
       1.2 and 1.3. Run record "Release 1.4".
   * - T2
     - Holding the derivative to release 1.3's power while asking for
       release 1.2's tree could fail on clock power alone.
     - medium
     - Power at each size is bounded by the higher of releases 1.2 and 1.3
       (48.87 and 47.98 mW), with clock and other cells given apart.
     - Sign-off's power at TT on the workload at both sizes. Run record
       "Release 1.4".
   * - T3
     - A return to release 1.2's tree moves the ``clk`` insertion delay and
       the crossing window that the top level was given with release 1.3.
     - high
     - Each clock pin's insertion delay in the hand-off Liberty stays within
       10 ps of release 1.3 at SS and FF, or the integration notes give the
       change; the crossing window at FF is no narrower than in 1.3.
     - The hand-off check, ``make crossing-window`` and the regenerated
       integration notes at both sizes. Run record "Release 1.4".
   * - T4
     - Sign-off's DRC reads a draw of windows, and nothing showed that the
       draw of the release 1.3 spare drill covered the patched metal. It did
       not: its 65 windows held none of the 16 rerouted nets.
     - medium
     - A drill counts as DRC-clean only where the windows read cover every
       rerouted net of its patch, and further seeds are drawn until they do.
     - ``make eco-drill-cover`` and its fault target on the drills of the
       release 1.4 base, with the windows listed against the nets. Run
       record "Release 1.4".
   * - T5
     - Most of the one-lane rise sat in the register file beside the
       revision row, so a plan that allowed fixes in the tree stage alone
       could leave a placement cause unfixed.
     - medium
     - A cause is fixed in whichever stage holds it, and a moved spare group
       or revision row keeps its mix, counts and check.
     - The trace and the trials in run record "Release 1.4";
       ``make check-spares`` and the drills on the release 1.4 base.
   * - P1
     - Reading each capture row once and holding it breaks the moment
       latency: at one lane row 255 is read in cycle 1,020 of a block and its
       fourth symbol reaches the accumulator 11 cycles after that read (9 at
       two lanes), against the bound of 8 counted from the edge that samples
       the buffer address.
     - high
     - Dropped. A capture buffer is read in every cycle of its block, and
       only cycles without an access lose their clock edge.
     - The locked testbench's moment latency of 8 at both sizes, on the RTL
       (sign-off's bench) and at gate level (sign-off's gatesim). Run record
       "Release 1.5".
   * - P2
     - The power targets were not derived: gating alone leaves the one-lane
       block near 36.6 mW, so a 34.0 mW bound was out of reach, while 33.0
       mW at two lanes asked for nothing beyond gating.
     - high
     - The targets follow from the macros' clock-pin energy with each macro
       clocked only in its access cycles: at most 37.0 mW at one lane and
       33.0 mW at two (section 6.1).
     - Sign-off's power at TT on the workload at both sizes, with
       ``make power-trace`` by unit and kind beside release 1.4 over the same
       window. Run record "Release 1.5".
   * - P3
     - A gate at the root of the history branch adds about 15 ps at FF and
       25 ps at SS to a column that had no chain stage to give up, so the
       column falls nearer the registers, setup and macro-input hold drop,
       or the register root is delayed and every input padded against a
       0 ps budget takes more hold buffers.
     - high
     - The gate takes the trunk buffer's place at the branch root, an
       ICGx8DC on the history trunk and an ICGx4 with a BUFx12f behind it
       on the capture trunks; the history column is held 57 to 60 ps ahead
       and the capture buffers 50 to 60 ps; the tree stage builds each
       branch from its gate.
     - Sign-off's setup at SS and hold at FF by kind of end at both sizes;
       the ECO stage's trim of each branch; the Liberty insertion delays
       against release 1.4 in the integration notes. Run record
       "Release 1.5".
   * - P4
     - An edge count that allows one extra edge per run of accesses passes
       a gate left open for a whole read at two lanes, sign-off sets aside a
       mutant that changes only a RAM's pins while idle, and a testbench may
       not reach inside the design.
     - high
     - The project's own check runs the workload on a netlist and allows no
       macro clock edge in a cycle with that macro's ``ce_in`` low, outside
       reset, counting the reset cycles apart. It is seen to fail with a
       gate held open and with an enable one cycle too long.
     - ``make macro-edges`` on the final netlists of both sizes (in the
       layout checks) and on the placed netlists in CI, with
       ``make macro-edges-fault``. Run record "Release 1.5".
   * - P5
     - Holding every kind of end only to +7.65 ps, and buffers and skew to
       release 1.4's plus 5 % and plus 1 ps, would let tap, AXI, register
       data and scan ends fall below +9.0 ps and quietly replace release
       1.4's open targets of 826 buffers and 15.1 ps.
     - medium
     - Hold at FF at least +9.0 ps on tap, AXI, register data and scan ends
       and at least release 1.4's figure on macro inputs; hold buffers and
       skew no more than release 1.4's; the open targets stay listed.
     - Sign-off's hold at FF by kind of end, ``scripts/hold_buffers.py`` and
       sign-off's clock skew at both sizes, beside release 1.4, and the rows
       of ``signoff/pending``. Run record "Release 1.5".

2 Lesser points
===============

Several smaller points were folded into the specification without a failing
case of their own. A new ``sym_first`` in mid-burst aborts the burst, k
above 6 gets SLVERR, a held update is dropped and never issued late, and the
release counter restarts in the cycle in which it fires. ``LANES`` = 3 would
need the moment arithmetic in 7 stages, and it is not implemented in the
moment array, so elaboration stops for any ``LANES`` other than 1 or 2.
The solver schedule is counted from the reference model before the RTL. The 3% drop limit is the block's own
share of the chip's budget, and the grid is fed at points at a 50 µm pitch
per rail, as a bump array would feed it, rather than along whole straps.

The review of the derivative's plan read the testbench as sound at two
lanes, and it was not. Its reset trials allowed 200 cycles after a
predicted release for checks that take up to 275, which only the one-lane
latency's rounding had left room for, so at two lanes a trial block was
sent late (run record "The two-lane derivative"). The trials now start each
block at the first whole block spacing after the checks of the trial
before. The covering tests are the run resets at both lane counts, which
passes, and the sign-off fault of ``iqe_l2`` that puts back the fixed
allowance, which the bench fails (run record "Release 1.2.1").

The review of release 1.3 folded several points into the plan. The spares
take about 110 µm² at one lane, 0.4 points of utilization. The design's
flops have no reset pin, so a resettable register made in an ECO needs a
spare gate as well. The tree stage removes unloaded buffers and inverters,
so spare outputs carry no net and the spares are do-not-touch. The spare
mix avoids the cell sizes that synthesis bars for pin access. The
constraint check of unconstrained endpoints runs on a placed database with
spares (``make flow-check``, in CI at both sizes). The drill starts from the
filled final database and runs no repair or filler step, and both sizes
still read 0x49514501 at release 1.3.

The review of release 1.5 folded several points into the plan. The two
capture buffers of one ping-pong index share their enable, write and
address, so two gates serve the capture column exactly and one gate the
history column. The tree stage builds every macro branch from the clock pin
itself and must keep the gate as the branch's root. The enable leads by the
whole branch and the advance, and its path is derived with that lead and
timed at SS with OCV (section 3.4 of the specification). Reset cycles, in
which the design's gates may be held open, are left out of the edge count
and counted apart. An ICGx4 alone is slow on a column trunk at SS.

3 Speed grade plan
==================

The findings on the plan of release 1.6 are listed below, each with the
check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - ``iqe`` sits at about 54.06 % at the floorplan without spares, so
       its outline has about 130 µm² left in the 54 ± 0.5 % band. A
       register on the history read (768 flops, about 280 µm²) in the one
       RTL would take ``iqe`` to about 55.0 % and ``iqe_l2`` to about
       54.9 %, and a synthesis at 833 ps draws on the same room.
     - high
     - Utilization 54 % within 0.5 points at the floorplan binds every
       level. ``iqe_1g2`` takes ``iqe``'s outline only if its netlist fits
       the band there, otherwise a 54 % rectangle of its own of at most
       33,000 µm² with the same pins. A change that costs more than the
       released levels' room stands behind a parameter that they leave
       off. The one RTL change of release 1.6 costs 7 flops and needs none.
     - The floorplan check (``make flow-check``) at every level in the
       release build, and the outline goal on ``die_area_um2`` in each
       level's limits. In run 017 the floorplan stage read 54.06, 54.11
       and 54.26 % without the spares and 54.42, 54.43 and 54.62 % with
       them at ``iqe``, ``iqe_l2`` and ``iqe_1g2``, the last in ``iqe``'s
       outline.
   * - S2
     - The ``axi_clk`` to ``clk`` crossing has 117.7 ps of setup at SS at
       941 ps, so about +10 ps at 833 ps, while the top level may bring
       ``axi_clk`` up to 24 ps late. A window read from hold at FF alone,
       and repaired by padding hold ends, would still promise about 30 ps
       late.
     - high
     - The window on each side is the smaller of hold at FF in one
       direction and setup at SS in the other, at least 30 ps late at every
       level and early at least 45.9 ps at ``iqe`` and ``iqe_1g2`` and
       48.3 ps at ``iqe_l2``. The ECO stage repairs both checks against it.
     - ``make crossing-window`` (both sides, the path that sets each, and a
       failure under the least) at all three levels on the release
       databases, with ``make crossing-window-fault``, and the integration
       notes regenerated from them. In run 017 the windows were 32.3 and
       48.3 ps at ``iqe``, 34.9 and 50.4 ps at ``iqe_l2`` and 35.5 and
       48.3 ps at ``iqe_1g2``, late and early.
   * - S3
     - A trial stopped at placement times ideal clocks with the macro
       gates off the ``clk`` pin. The history gate's enable would read
       about +366 ps there against about +28 ps at 833 ps, and the macro
       paths would be off by the columns' advance, so the bins would steer
       the RTL changes to the wrong paths.
     - medium
     - The trial runs through the tree stage with propagated clocks, gates
       on their pins and the macro branches built, and bins clock gate
       enables and crossings as kinds of end.
     - The trial's bins in run record "Release 1.6" (section 1), made by
       ``scripts/path_ends.tcl`` and ``scripts/path_bins.py`` on the tree
       stage's database. They put the history gate's enable first, at
       -3.1 ps, which set the one RTL change.
   * - S4
     - The build picked a size by ``LANES`` alone, so a third level at one
       lane would build into ``iqe``'s folder with ``iqe``'s design file at
       941 ps and overwrite its cloning table and integration notes.
     - medium
     - One variable, ``LEVEL``, chooses the design file, configuration,
       limits, constraints, build folder and document suffix, and ``LANES``
       follows from it. ``iqe_1g2``'s design file carries 0.833 and
       1.666 ns, so the workload and power run at 1.2 GHz.
     - ``make design-lanes`` holds each design file's periods to its
       level's constraints (and its sign-off fault with a design file at
       941 ps), ``make level-constraints`` holds the generated constraints
       to the block's, CI runs all three levels side by side, and
       ``make signoff`` runs for each level from a clean checkout with the
       hand-off documents generated side by side. Run record 017 builds
       the three levels from one clean checkout, each in its own folder.

The review folded smaller points into the plan. The constraints already
derate the macros 10 % late, so the kit's SS-to-TT ratio leaves about
76 ps, which the +80 ps guard on paths from a macro covers. The difference
between the flow's and sign-off's worst slack is measured by kind of end,
since no earlier record gives the flow's worst setup. At 1.2 GHz the top
level's clock is covered by the 30 ps setup uncertainty and the crossing
window, and the notes say so. A solver stage would move the run length in
the specification, the interface and the bench's printed figure; none was
added. ``iqe`` and ``iqe_l2`` are rebuilt and taken through sign-off again in
release 1.6, and run record "Release 1.6" sets their figures beside release 1.5's.


4 Cost-down derivative plan
===========================

The findings on the plan of release 1.7 (the level ``iqe_h1``, the one-lane
block at 941 ps with its window history in one ``fakeram7_256x256``,
section 12 of the specification) are listed below, each with the check or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - With k = 6, a full window and the solver idle, a ``WINDOW`` write to
       0 or an ``axi_rst_n`` pulse alone restarts the window in cycle
       C - 1 or C - 2 before the accumulator close C, after the first two
       slices of the leaving block were read ahead. ``iqe`` takes the old
       block as zero at C, so a staged slice that is used corrupts
       ``WSUM``, the estimates and the correction bus. The trailing writes
       at C + 3 and C + 4 fall after ``window_busy`` ends, when the block
       index has moved and a new restart is allowed. The locked testbench
       lands no restart in those cycles, so a comparison over its runs
       alone would pass the fault.
     - high
     - The staged slices count only under ``staged_valid``, which a
       request carries to the close only while no restart comes and which
       any restart or core reset clears, so it equals ``iqe``'s close-time
       condition for reading the old block. The slice 2 read and the first
       write take their address at the close, the trailing writes step on
       from it, and the block comes from the holding register (section
       12.2 of the specification).
     - ``make lockstep``: ``iqe`` and ``iqe_h1`` side by side on one
       stimulus, every output compared in every cycle, over the seven runs
       of the locked testbench and 144 directed cases that land a
       ``WINDOW`` write, an ``axi_rst_n`` pulse and an ``rst_n`` pulse in
       each cycle from C - 3 to C + 4, from k = 6 and from k = 0, with the
       window full, newly full and filling: no difference in 37,895,996
       comparisons. ``make lockstep-fault`` sees it fail with the window
       close one cycle late and with a staged slice kept across a restart.
       Run record "Release 1.7", section 1 and specification section 12.5,
       which lists what the bench does not cover.
   * - C2
     - The specification prices only the 256x64 (1.2 mW) and the 64x256
       (2.0 mW). A planning value of 1.5 times the 64x256's for four times
       the rows follows from neither, and four 256x64 side by side would
       give 4.8 mW and about 32.5 mW in all, over the 32.0 mW bound, so the
       bound rested on a guess.
     - medium
     - The planning value is derived from both figures, linear in rows and
       columns (2.56 mW), taken up to 3.0 mW for margin and stated as an
       estimate, and the power bound is also given without the planning
       values: at most 23.5 mW against ``iqe``'s 23.15 mW (specification
       section 12.4). The comment on the 256x256's value in the locked
       limits still gives the 1.5 times reasoning; the value there is
       3.0 mW.
     - Sign-off's power at TT on the workload and its static drop with
       3.0 mW for the history macro, and the power trace by unit and kind
       beside ``iqe`` (run record "Release 1.7", section 4.2): 31.05 mW
       against 33.95 mW, 23.25 mW without the planning values against
       23.15 mW, with the staging gates at 0.014 mW and the history
       macro's clock pin as for the three; drop 1.20 and 1.57 %.
   * - C3
     - The released levels' netlists are unchanged, but the derivative
       changes shared flow scripts (floorplan, power grid, macro branches
       and trim, spare lattice, macro edge check), any of which can move
       ``iqe``'s layout with its netlist the same, and a generate scope
       around the history macros would rename ``u_window.g_history[*]``,
       which constraints and checks query.
     - medium
     - With ``HISTORY_MACROS`` = 3 the instance names stay those of
       release 1.6, and the new flow settings are set by level. A released
       level whose GDS from the release is not the same, record for
       record, as its release 1.6 build goes through sign-off again and holds its
       release 1.6 figures.
     - ``make gds-compare`` of ``iqe``, ``iqe_l2`` and ``iqe_1g2`` built
       from the release's layout commit against the same levels built from
       d70165b on the same machine: every record is the same apart from
       the library's and cells' dates, at every level; ``make
       gds-compare-fault`` sees the comparison fail on a moved coordinate
       (run record "Release 1.7", section 5).
   * - C4
     - A trial that stops at placement times ideal clocks. The history
       macro's advance, which sets the macro output and input guards and
       hold at the macro and the staging flops, and the gate enables, timed
       against a gate clock some 338 ps early, do not exist yet. Release
       1.6's deciding end, the history gate enable at -3.1 ps, showed only
       after the tree stage.
     - medium
     - The trial runs through the tree stage with the gates on their pins,
       the macro branches and propagated clocks, and bins the macro,
       staging and gate enable ends apart.
     - The trial's bins in run record "Release 1.7", section 1, made by
       ``scripts/path_ends.tcl`` and ``scripts/path_bins.py`` on the tree
       stage's database before any routing: no end under +80 ps, the
       staging flops and their gate enable over +450 ps. The hold of the
       staging flops at SS, which the bins of setup could not show, came
       out at the first routed builds (section 3 of the same record).

The review folded smaller points into the plan. The read-ahead costs about
240 µm² with the write data's three-way select, which the outline estimate
uses. The derivative's hold buffers are held to ``iqe``'s release 1.6 figure
of 1,053 while ``iqe``'s own bound of 909 stays open. The derivative carries
``iqe``'s module name and ``ID``, because its ports must match, so its views
and notes name the level, ``HISTORY_MACROS`` and the outline. The signal
pins lie on the west and south edges, each shorter than ``iqe``'s. The
history macro's views repeat the 64x256's timing at four times the depth,
so paths through it are estimates. The macro's place keeps the grid's strap
rule and pin grid. The staging flops take one gate each for the two slices,
and the derivative's row of the history access timing is in the interface.
