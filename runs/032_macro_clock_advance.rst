Macro clock advance and tree balance
====================================

The seven SRAM clock pins must see the clock edge about 40 ps before the
mean register arrival at the fast corner, and the two register trees must
arrive within 20 ps of each other. The tree builder balances every sink of
a clock it is given and ignores latencies set on pins, so both figures are
set by the clock tree stage after the trees are built. Four arrangements
were tried on trial databases of the current RTL.

Trials
------

Hanging each macro on a tree net, through a buffer at the macro pin and a
net chosen by its arrival, gave 11 to 30 ps of advance. Where the choice
fell on the upper nets of the tree, their long new wires slowed the whole
core tree, whose mean arrival at the slow corner rose from 269 to 346 ps.

One net per column from the clock port, with a buffer in the middle of the
column, put the four capture buffers 33 ps apart. Each SRAM clock pin takes
25 fF, and the far pins of a shared column net lag. Driving that net from
the column end also loaded the port net, and the core tree rose from 266 to
379 ps.

A tap buffer beside the driver of a tree net, feeding a spine buffer and
one buffer per macro, left the far (history) column 1 to 4 ps behind the
registers at best::

    Macro clocks: east column on clknet_2_1__f_clk (79.4 ps, 74 um) reaches 162.0 ps
    Macro clocks: u_window.g_history\[1\].u_history.u_macro/clk at 160.2 ps, -1.2 ps ahead of the registers at fast

The branch from any tree net to that column costs 80 to 100 ps, more than
the tree leaves between its upper levels and its registers.

Arrangement kept
----------------

Each column has a branch of its own from the clock port: a buffer at the
port, a trunk to a spine buffer in the middle of the column, and a buffer
beside each macro pin. The core tree is then delayed at its root until the
later column leads it by the full advance plus 20 ps, and each column's
chain of BUFx2 cells is set against the live register arrival. The AXI tree
is delayed at its root until the two trees agree at the slow corner, in
BUFx2 steps and then BUFx4 steps. On extracted wires the ECO stage adds or
removes whole chain stages, since the long trunks come out up to 15 ps off
the placement estimate.

The following table gives the routed and extracted figures of the final
trial, at the fast corner unless stated.

==================================  ==================  ==================
Figure                              At the tree stage   After the ECO
==================================  ==================  ==================
Capture buffers ahead               41 to 44 ps         37 to 39 ps
History macros ahead                42 to 45 ps         43 to 46 ps
Trees apart, slow corner            -4.4 ps             -7.5 ps
Trees apart, fast corner            7.6 ps              5.3 ps
Core tree insertion, slow / fast    343 / 204 ps        331 / 196 ps
Core tree skew, slow / fast         n/a                 16.2 / 15.3 ps
AXI tree skew, slow / fast          n/a                 8.0 / 5.2 ps
Macro inputs behind hold buffers    n/a                 139 of 1,088
==================================  ==================  ==================

The root delay adds about 45 ps of insertion at the fast corner and 80 ps
at the slow one. The chains scale less than a tree from slow to fast, so
the advance at the slow corner is 58 to 90 ps, which the write and address
paths into the macros have paid without a setup miss (worst slack at the
slow corner +39 ps). An earlier trial without the spine buffers left 223
macro inputs behind 405 hold buffers. The figures come from the trial
placement of the same RTL, not yet from the team's placed database, whose
detailed routing stops on the macro pin access fault.
