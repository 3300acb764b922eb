.. ============================================================================
.. 002_placement_lanes1.rst : placed timing and sink counts at one lane
.. ============================================================================

=================================================
Run 002: placement at LANES = 1, read select path
=================================================

The one-lane netlist (51,954 cells) was taken through the floorplan, scan
swap, grid, placement, cloning, stitching and detailed placement stages.
The outline is 138.672 x 221.940 um at 53.97 % utilization, with 16 chains
(15 on ``clk``, 1 on ``axi_clk``). Timing is setup at SS with ideal clocks
and estimated wires.

1. Read select path
===================

The previous placement missed ``clk`` by 21.2 ps on the crossing from the AXI
side's read word register into the core's read data register. The address
bit went through four gates of decode and a heavily loaded buffer before a
chain of range compares in the core's read multiplexer::

    Startpoint: u_regs.u_axi.read_word_q[3]$_DFFE_PP_ (... clocked by axi_clk)
    Endpoint: u_regs.u_core.read_data[23]$_DFF_P_ (... clocked by clk)
        34   23.4  102.0   76.6  480.6 ^ rebuffer3236/Y (BUFx3_ASAP7_75t_L)
                             -21.2   slack (VIOLATED)

The word address cannot be decoded a register earlier from the core side,
since the AXI side loads it from the handshake address on the edge that
also starts the crossing, and the read latency must stay as it is. The core
now selects its read word from one flat 128-word table indexed by the word
address, which gives synthesis a balanced select of 7 levels in place of
the compare chain. The register map and the read timing at the ports are
unchanged, and the testbench passed on the new RTL (design 14 of 14, bench
11 of 11, every workload figure at its goal).

2. Sink limit
=============

Registers of the moment array and solver reached 33 and 34 sinks after
cloning, for three reasons. Timing repair after cloning copied gates that
a cloned register drives. Each clone of a register adds a data input to the
register in front of it (each copy of ``u_accum.sum_first`` loads
``u_moment_array.stage_first[6]`` once more). Stitching gives every register
one chain input to drive, and the first group of a split register had
none before it.

The cloning stage now leaves the chain input out of the groups and keeps
one input of every group free for it. A clone drives its own chain input
until stitching. After repair the sinks of every register are counted
again, any register over 32 is split once more (two were, in one extra
pass), and the stage fails if a register of the moment array or solver is
still over the limit. Registers with failing paths and more than 16 sinks
are cloned into groups of 16, whatever their name. The table of clones is
``build/flow/3_2_clone.tsv`` (407 registers, 28 of them for timing)::

    Cloning: 405 registers to clone
    Cloning: pass 1 after repair, 2 registers over 32 sinks
    Cloning: pass 2 after repair, 0 registers over 32 sinks
    Cloning: 0 registers of the limited units over 32 sinks

The registers cloned for timing with the worst slack before cloning are
listed below, with their sinks and copies.

================================================  =====  ======  ===========  ==========
Register                                          Sinks  Copies  Before (ps)  After (ps)
================================================  =====  ======  ===========  ==========
``u_solver.u_datapath_x.select_a[48]``            40     2       -46.9        +112.0
``u_solver.u_datapath_x.select_a[52]``            38     2       -44.0        +117.4
``u_solver.u_datapath_y.select_a[47]``            31     2       -42.9        +141.0
``u_solver.u_datapath_x.select_a[55]``            25     2       -41.3        +99.9
``u_accum.sum_first``                             908    32      -2.2         +65.4
================================================  =====  ======  ===========  ==========

3. Results
==========

The table compares the last placement of the previous floorplan run with
this one. Sinks are counted through buffers and inverters on the detailed
placement.

================================  ==============  ==============
Figure                            Before          After
================================  ==============  ==============
Setup WNS, ``clk``                -21.2 ps        +58.4 ps
Setup WNS, ``axi_clk``            met             +386.0 ps
Read word to read data            -21.2 ps        +59.3 ps
Registers cloned                  412             407
Array and solver over 32 sinks    27              0
Largest sink count there          34              32
Cell area, placed                 9,121.7 um²     9,230.2 um²
================================  ==============  ==============

4. Reset arcs of the AXI handshake outputs
==========================================

The reset arcs from ``axi_rst_n`` to the five AXI ready and valid outputs
are now bounded to 941 ps, as the one to ``corr_strobe`` is. Their output
budget of 940 ps leaves 1 ps, so all five fail by up to 164.3 ps, which is
the total negative slack of -735.0 ps of this placement::

    Startpoint: axi_rst_n (input port)
    Endpoint: s_axi_rvalid (output port clocked by axi_clk)
      36.4  164.8 v output368/Y (BUFx6f_ASAP7_75t_SL)
           -164.3   slack (VIOLATED)

This is a conflict between two of the specification's limits and cannot
be met by layout. The early sign-off run on the detailed placement passed
every item it judges (lock, placement, sdc, constrained and exceptions).
Before the chain ports got a positive delay in functional mode, sdc failed
on them with ``[0, 0] ns as written at SS (max above 0)``.

5. Equivalence
==============

The global placement netlist is proved equal to the RTL. The stitched
netlist was not, because the equivalence checker pairs registers by name
and finds no partner for the 942 clones (983 registers without partner in
all). It stopped with no answer in mode replace, also with the clones
renamed as the synthesis names its own register copies, and reported a
difference resting on unpaired registers when registers were allowed to be
copied.

The cloned netlist is now proved against the global placement netlist in
a second job, with hints that map every clone onto its source and the
cloned netlist as the golden. This proof passed in under two minutes, and
holds as long as every clone powers up like its source. On a copy in which
one clone's data input was tied to its own output it found no relation
and ended with no answer, so the target failed.

6. Not checked
==============

Hold, routing and the later stages were not run on this placement. The
sink counts after the clock tree and routing stages, which may add
repeaters but not sinks, are left to those stages' own check.
