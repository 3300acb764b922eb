.. ============================================================================
.. 009_hold_buffer_causes.rst : where the hold buffers of release 1.0 came from
.. ============================================================================

=================================================
Run 009: causes of the hold buffers, four trials
=================================================

Release 1.0 (run 008) routed 61,580 cells, 5,029 of them hold buffers:
3,336 from the clock tree stage, 1,343 from the repair at global route and
350 from the ECO stage. The trials below started from run 008's placed
database (``3_4_detail``, layout inputs of commit 0b61a1f) and changed only
the stages named. Each was judged at the clock tree stage and at global
route before it was routed. The stage scripts of the last trial are those
of commit f264676.

1. Census at the clock tree stage
=================================

A census of every endpoint under the 10 ps hold margin at FF was added to
the tree stage, ahead of hold repair (``scripts/hold_census.tcl``). On run
008's own tree it read::

    Hold census before repair: 2509 endpoints under 10 ps at fast (scan input 2100,
        register data 401, macro input 8, other 0)
    Hold census before repair: 2235 register endpoints launched from the other branch

A scan link has only a clock-to-output (29 ps at FF) ahead of the next
flop. The chains of 1.0 were stitched by location in horizontal bands, so
most links joined flops under different subtrees of the clock tree. Such a
pair shares only the first two levels of the tree. The derates on the two
long halves then cost 12.9 ps less pessimism removal than a pair on one
leaf net, and the subtrees themselves sat up to 10 ps apart. One such
link, from ``u_capture.read_word_y[28]`` to ``read_word_y[30]``, missed by
2.9 ps::

    183.6   launch clock, early, through clkbuf_leaf_2 and clkbuf_3_6_0
    212.8   capture clock, late, through clkbuf_leaf_1 and clkbuf_3_1_0
    -12.9   clock reconvergence pessimism
      5.6   library hold time
     -2.9   slack (VIOLATED)

The register ends that missed were mostly between two clock gates. The
moment lane's registers feed the accumulator totals, whose gate the tree
builder had hung 16 ps deeper in the tree than the lane's gate, and the
shadow of the record feeds its snapshot in the same way. The rest came from
the input ports, whose hold budget of 0 ps from the mean clock arrival
needs about 25 ps of delay on each short input path.

2. Trials
=========

Trial 1 reordered the chains after the tree in a copy of the tree stage.
Each domain's flops were taken depth first through its clock tree, the
loads of every clock net nearest first, and cut into chains of equal
length. On run 008's tree the scan inputs under the margin fell from 2,100
to 7, with chain lengths unchanged (806, 804 and 238 flops).

Trial 2 also grouped the flops by clock gate in the stitch stage, before
the tree. That changed the tree itself: the builder, which weighs the data
paths, made a deeper tree of 643 buffers (741 in 1.0), whose insertion
delay at SS rose by 12.3 ps. Its register ends under the margin rose to
929, from 346 on the shadow to snapshot transfer and 331 on the lane to
total transfer. At global route the repair found 51 ends under the 8 ps
margin and added 783 hold buffers, because by default it also pads the
ends that meet the margin narrowly.

Trial 3 added two changes. Where 20 or more register ends missed hold
between two clock gates, the capturing gate was moved onto the clock net
of the launching gate, so that the two branches share their path down to
the gates. Every hold repair was limited to the ends that miss the margin
(``-hold_missed_only``), with 10 ps at the ECO stage in place of 3 ps. Sign-off
on this layout passed setup (+93.8 ps) but hold at FF fell to +2.7 ps, on the
write data into a capture macro. Sign-off's extraction puts the west
column's spine buffer 7.5 ps later than the flow's (60.0 ps against
52.5 ps), which the padding of 1.0 had covered.

Trial 4 kept the stitch stage of 1.0, so that the tree is that of run 008,
and took the chain order, the gate pairs and the repair limit of trial 3.
The ECO stage aims the macro columns 50 ps ahead of the registers in place
of 40 ps, since the inputs of the macros then absorb the later spine. Only
the lane to total pair qualified on this tree::

    Gate pairs: u_accum.u_total_gate.u_icg captures from u_moment_array.g_lane\[0\].u_lane.u_gate.u_icg
        at 170 ends, now on its clock net; branches at fast 160.7 and 155.6 ps, were 156.8 and 156.6 ps
    Hold census with the placed scan order: 2275 endpoints under 10 ps at fast (scan input 2019, ...)
    Hold census before repair: 278 endpoints under 10 ps at fast (scan input 7,
        register data 268, macro input 3, other 0)

Of the 268 register ends, 184 come from input ports and 47 from the free
branch into the pending stamps.

3. Results
==========

The following table gives each trial's figures. Setup and hold are
sign-off's where a sign-off of slack, clocks, power and drop was run, and
the flow's otherwise. The window path is the history macro read into
``window_sum``, the worst path of 1.0.

===============================  ========  ========  ========  ========  ========
Figure                           1.0       Trial 2   Trial 3   Trial 4   Target
===============================  ========  ========  ========  ========  ========
Hold ends at the tree stage      2,509     951       309       278
Hold buffers, routed             5,029     2,408 *   809       755       1,500
Cells, routed                    61,580    ..        57,330    57,376    58,500
Setup at SS, sign-off            +82.5     ..        +93.8     +118.2    +80
Window path at SS, flow, routed  +84.3     ..        +96.0     +126.2
Hold at FF, sign-off             +9.1      ..        +2.7      +9.3      +9
Clock power, mW                  4.033     ..        3.778     4.026     4.03
Cells other than macros, mW      17.44     ..        16.84     17.14     17.44
Clock latency at SS, ps          327.5     ..        340.8     328.5
Crossing hold at FF, ps          24.1/28.0 ..        ..        12.3/20.2 24.1/28.0
===============================  ========  ========  ========  ========  ========

\* after global route; trial 2 was not routed.

Trial 4 met every target but the crossing window. Without the padding, the
crossing paths kept only the 10 ps hold margin of the repair, which narrows
the window that the integration notes give the top level
(``make crossing-window``). The tree and later stages therefore repair the
crossings against a hold uncertainty of 28 ps from ``clk`` to ``axi_clk``
and 32 ps back, in place of the common 10 ps. On trial 4 that concerned 29
ends. The release build (run 010) carries this change.

4. Clean build
==============

A clean checkout of commit 0124809, which carries trial 4 and the crossing
window, was built and taken through ``make signoff``. Every check passed
but ``record``, whose recorded area and wire length are those of 1.0, and
``rtl``, which stays open as in 1.0. It routed 57,359 cells with 827 hold
buffers, setup at SS was +91.2 ps and hold at FF +9.3 ps, and power was
48.88 mW. At global route two hold buffers had taken
``u_solver.u_datapath_y.fail_flag`` from 100.2 to 38.4 ps of setup at SS,
which the ECO stage won back to 91 ps by resizing. A replay of that stage
kept 85.1 ps with the setup margin given to the hold repair as well. A
replay of run 008's global route showed that its setup repair, which had
no path under the margin, still resized 511 cells, and that final setup was
104.6 ps without that call against 84.3 ps with it. Commit 75536f9 takes
both changes, and the release build (run 010) starts from it.

5. Not done
===========

The input ports' hold buffers (about 550 of the 755, on the capture write
data and the AXI registers) were left. Clocking the
capture registers early would remove them within the port skew that
sign-off allows, but it moves the pin timing of the views. DRC, LVS and the
function checks were not run on the trials.
