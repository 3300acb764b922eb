Back end to GDS on a trial floorplan
====================================

The current RTL was synthesized and taken through the team's floorplan,
scan, grid, placement, cloning, stitching and detailed placement stages,
with one change to the floorplan: the macros were snapped to the M4 track
grid and stacked 0.48 um apart, as the run on macro pin access describes.
The clock tree, routing, ECO, GDS and view stages then ran as committed,
followed by the project's own layout checks. The whole back end took under
three minutes on four threads.

Results
-------

The following table gives the worst slack at each stage, setup at the slow
corner and hold at the fast one. Up to global routing the wires are
estimated, after it they are extracted.

=======================  ==========  ========  ==============================
Stage                    Setup (ps)  Hold (ps) Note
=======================  ==========  ========  ==============================
Detailed placement       +31.1       n/a       ideal clocks
Clock tree               +34.2       +10.0     3,787 hold buffers
Global route, repaired   +44.1       +8.4      overflow 0, 622,364 um
Detailed route           +46.3       +6.8      0 markers, 476,376 um
ECO                      +39.2       +8.9      0 markers, 476,969 um
=======================  ==========  ========  ==============================

Total negative slack is zero at both corners after the clock tree stage.
The ECO added 331 hold buffers and one stage to the history macros' clock
chain::

    Trim: west column 39.4 ps ahead, stage 10.8 ps, +0 stages
    Trim: east column 55.1 ps ahead, stage 13.5 ps, +1 stages
    ECO: 332 instances added, 2416 nets to route again
    Route: 0 violations left

The project's checks gave the following figures on the final database.

==========================  ===================  =========================
Check                       Figure               Result
==========================  ===================  =========================
Utilization, routed         57.67 %              53.99 % at the floorplan
SLVT share                  3.5 % of 68,742      pass, limit 32 %
Trees apart, slow / fast    -7.5 / +5.3 ps       pass, limit 20 ps
Macro advance, fast         37 to 46 ps          pass
Scan flush                  16 chains, 12,762    pass, every chain inverts
Reset outputs, RTL          400 cycles known     pass
Register sinks              34 at most           fail, limit 32
==========================  ===================  =========================

The sink check fails on the placed database already: 27 registers of the
moment array and solver reach 33 or 34 sinks there, and the later stages
leave their counts as they are::

    Sinks: 8172 registers of the moment array and solver, largest 34 (u_moment_array.stage_first\[6\]$_DFF_P_), limit 32

Checks seen to fail
-------------------

Each check of the project was run once on an input that must fail. The
sink check failed on a placement without cloning (up to 1,025 sinks). The
clock tree check failed on a database whose trees were balanced on the
average of both corners (20.7 ps apart at the slow corner). The scan flush
failed with one chain length stated one flop short (116 bits wrong), and
the chain tracer failed on a netlist with one chain link cut (chain 13
broken after 615 flops, 220 flops on no chain). The reset check failed with
the resets never asserted (400 of 400 cycles unknown). The utilization
check failed on the placed database (69,822 unrouted nets), and the SLVT
check with its limit set to 2 %.

Sign-off
--------

The sign-off command's timing groups were run on this trial layout. Slack,
clocks, electrical, constrained and exceptions passed, with figures close
to the ECO stage's own::

    PASS  slack        42 of 42 items passed, 383 s
    PASS  clocks       16 of 16 items passed, 754 s
    figures: period_ns=0.941 setup_slack_ns=0.037224 hold_slack_ns=0.006908 timed_endpoints=53418

The sdc group failed on the constraints alone: the scan ports have no
budget in the functional mode, nor the functional ports in the shift mode.
DRC of this GDS was not run. An earlier GDS of the same flow passed the
sign-off routing, DRC and LVS checks.

Not checked
-----------

The hold buffers number about 5,200 for 12,762 flops, most of them on chain
links, because the tree and global route stages repair hold with 10 and
8 ps of margin, and sign-off still found 6.9 ps in hand. Smaller margins
were not tried. The trial placement comes from the team's stages with the
floorplan change, not from the committed floorplan.
