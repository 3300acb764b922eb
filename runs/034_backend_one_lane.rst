Back end of the one-lane build
==============================

The one-lane RTL, with the placement stages that keep every register of
the moment array and solver within 32 sinks, was taken from synthesis to
GDS and hand-off views. The floorplan again carried the change of the run
on macro pin access (macros on the M4 grid, 0.48 um apart), without which
detailed routing stops. Synthesis to views took 4 minutes.

Results
-------

The following table gives the worst slack at each stage, setup at the slow
corner and hold at the fast one.

=======================  ==========  ========  ===================================
Stage                    Setup (ps)  Hold (ps) Note
=======================  ==========  ========  ===================================
Clock tree               -159.4      +10.0     hold buffers added
Global route, repaired   -146.1      +8.9      overflow 0, 568,742 um
Detailed route           -142.3      -2.5      extracted, 0 markers, 438,968 um
ECO                      -142.3      +8.3      0 markers, 439,438 um
=======================  ==========  ========  ===================================

Every setup miss is one of the AXI handshake outputs, whose reset arc the
constraints bound to 941 ps while the output budget takes 940 of them. All
register paths meet::

    s_axi_arready (output)                  1.00  143.27 -142.27 (VIOLATED)
    u_solver.constant_operand[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1245.05 1183.96   61.09 (MET)
    u_regs.u_axi.rdata_q[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2140.64 1676.28  464.36 (MET)

Hold on extracted wires missed by 2.5 ps before the ECO, which repaired it
and trimmed both macro clock chains::

    Trim: west column 25.2 ps ahead, stage 10.7 ps, -1 stages
    Trim: east column 47.0 ps ahead, stage 10.9 ps, +1 stages

The following table gives the project's checks on the final database.

==========================  ============================  ==============
Check                       Figure                        Result
==========================  ============================  ==============
Register sinks              32 at most, 6,990 registers   pass
SLVT share                  7.1 % of 61,791 cells         pass
Utilization                 57.76 % routed, 53.97 % plan  pass
Core tree, slow / fast      339 / 197 ps, skew 18 / 16    pass
AXI tree, slow / fast       337 / 191 ps, skew 6 / 4      pass
Trees apart, slow / fast    +1.2 / +6.0 ps                pass
Macro advance, fast         37 to 41 ps                   pass
Macro inputs padded         74 of 1,088, 109 buffers      recorded
Scan flush                  16 chains, 807 flops longest  pass
Reset outputs, RTL          400 cycles known              pass
==========================  ============================  ==============

About 4,700 hold buffers were added over the three repairing stages. The
views (LEF, Liberty at both corners, netlist, SPEF, constraints, GDS and
pin order) were written.

The sign-off command's slack, clocks and electrical groups were run on this
layout. Clocks and electrical passed, and slack failed on the same five
reset arcs alone, with hold met::

    fail output_setup/func/SS: -0.13867 ns (at least 0), axi_rst_n to s_axi_arready; 5 of 186 endpoints miss, by 0.6501 ns in all
    PASS  clocks       16 of 16 items passed, 875 s
    figures: period_ns=0.941 setup_slack_ns=-0.13867 hold_slack_ns=0.008325

DRC and LVS were not run on this GDS, and the committed floorplan still
stops detailed routing.
