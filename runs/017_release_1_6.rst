.. ============================================================================
.. 017_release_1_6.rst : release 1.6, the speed grade iqe_1g2
.. ============================================================================

==========================
Run 017: release 1.6
==========================

The DSP's faster grade runs its core at 1.2 GHz. Release 1.6 adds the level
``iqe_1g2``, the one-lane block closed at 833 ps with ``axi_clk`` at
1,666 ps, and repairs the crossing window at every level against hold at FF
and setup at SS. ``iqe`` and ``iqe_l2`` are rebuilt from the same commit.
The trial came first, and its bins set the one RTL change and the speed
grade's flow settings.

1. Trial
========

Release 1.5's RTL (commit 32581f3) was taken through the tree stage at
833 ps with release 1.5's flow: scan flops, the clock gates on their pins,
the macro branches, 5 % OCV, 30 ps setup uncertainty, propagated clocks and
the +80 ps repair aim. Synthesis gave 53,447 cells, 54.33 % of ``iqe``'s
core at the floorplan without the spares. After the tree the worst setup
slack at SS was -3.07 ps (``4_1_cts.rpt``)::

    slow   setup  worst slack     -3.07 ps
    slow   hold   worst slack     11.74 ps
    fast   hold   worst slack     10.02 ps
    The worst path runs from u_window.blocks_held\[1\]$_SDFFE_PP0P_/CLK to
    u_window.u_history_gate.u_icg/ENA, with slack -3.070.

``scripts/path_ends.tcl`` wrote every setup end under 80 ps on the tree
stage's database, and ``scripts/path_bins.py`` binned them by unit and by
kind of start and end. A gate enable and a crossing count as kinds of end::

    Trial, release 1.5 RTL: 240 ends
       ends    worst  start unit              start kind    end unit                  end kind
          1     -3.1  u_window                register      u_window.u_history_gate   clock gate enable
         42     +3.0  u_solver.u_datapath_x   register      u_solver.u_datapath_x     register
         68     +9.7  u_accum.g_hold          register      u_window                  register
         16    +23.1  u_window.g_history[0]   macro output  u_window                  register
         12    +25.1  u_window.g_history[2]   macro output  u_window                  register
         34    +26.1  u_window.g_history[1]   macro output  u_window                  register
          6    +29.9  u_moment_array.g_lane[0] register     u_moment_array.g_lane[0]  register
         44    +40.4  u_solver.u_datapath_y   register      u_solver.u_datapath_y     register
          2    +64.2  u_accum.g_moment[17]    register      u_accum                   register
          8    +68.1  ports                   input port    u_capture                 register
          5    +70.0  u_accum                 register      u_accum                   register
          1    +75.9  u_accum.g_moment[19]    register      u_accum                   register
          1    +76.0  u_regs.u_core           register      u_regs.u_core             register

The history gate's enable is launched by the window's registers at about
377 ps of clock latency and captured by a gate on the ``clk`` pin, whose
clock arrives at about 50 ps, with a 92.7 ps setup time at SS. Between them
lie some ten cells of the block-count comparison. The repair works on the
worst end first, so this one end also held back every other path: the
solver multipliers stopped at +3.0 ps and the window sums at +9.7 ps. The
paths from the history macros into the window sums, at +23.1 ps, are the
ones that the macro guard of +80 ps binds. No capture gate enable, macro
input, crossing or moment multiplier was under +29.9 ps, and the history
macro inputs had +82.7 ps.

The same trial with the history column's enable and address registered a
cycle ahead (commit 0f3ee2a) and the flow unchanged gave -3.07 to +44.14 ps
after the tree, with 221 ends under 80 ps::

    Trial, history control registered: 221 ends
       ends    worst  start unit              start kind    end unit                  end kind
         54    +44.1  u_solver.u_datapath_y   register      u_solver.u_datapath_y     register
         37    +50.8  u_solver.u_datapath_x   register      u_solver.u_datapath_x     register
          3    +52.2  u_moment_array.g_lane[0] register     u_moment_array.g_lane[0]  register
         30    +53.0  u_accum                 register      u_accum                   register
         14    +53.1  u_window.g_history[0]   macro output  u_window                  register
         32    +53.5  u_accum.g_hold          register      u_window                  register
         11    +61.6  u_window.g_history[2]   macro output  u_window                  register
          8    +64.5  u_window.g_history[1]   macro output  u_window                  register

and over 120 ps on every history macro input. Synthesis gave 52,979 cells,
54.26 % of ``iqe``'s core.

The difference between the flow's and sign-off's worst setup slack by kind
of end, measured on release 1.5's routed databases (the flow's timing of
``final.odb`` with its extraction and constraints, against sign-off's
timing table at SS), sets the speed grade's repair aim::

    Worst setup slack by kind of end, flow and sign-off, in ps (iqe):
      clock gate enable            flow   +136.3  sign-off   +129.2  difference   -7.1
      crossing axi_clk to clk      flow   +117.7  sign-off   +131.8  difference  +14.0
      macro input                  flow   +177.1  sign-off   +183.6  difference   +6.5
      register                     flow    +91.6  sign-off   +107.1  difference  +15.5
      register from a macro output flow   +114.4  sign-off   +115.2  difference   +0.8
    Worst setup slack by kind of end, flow and sign-off, in ps (iqe_l2):
      clock gate enable            flow   +131.1  sign-off   +126.7  difference   -4.4
      crossing axi_clk to clk      flow   +143.0  sign-off   +158.6  difference  +15.5
      macro input                  flow   +159.6  sign-off   +165.7  difference   +6.0
      register                     flow    +92.6  sign-off    +96.4  difference   +3.9
      register from a macro output flow   +111.2  sign-off   +108.3  difference   -2.9

2. Fixes that the bins call for
===============================

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Bin
     - Cause
     - Fix
   * - History gate enable, -3.1 ps
     - The enable passes the block-count comparison after a register on
       the late register tree, into a gate on the clock pin
     - RTL: the history column's enable and address registered a cycle
       ahead of the access (commit 0f3ee2a, specification sections 2.4
       and 4.3), 7 flops, the same at every level
   * - Window sums from the history macros, +23.1 ps
     - The macros' read (218 ps, typical only) and a 38-bit three-input
       sum; the guard asks for +80 ps at SS
     - Flow: the history column held 77 to 80 ps ahead at FF in place of
       57 to 60 ps, since its inputs now have over 120 ps; the macros'
       arcs timed 30 % later in the flow than in the constraints, so
       that the repair holds paths from a macro output at +85 ps
   * - Solver, window and moment registers, +3.0 to +29.9 ps
     - Held back by the gate enable's miss
     - None beyond the RTL change; the repair aim at 833 ps is 20 ps,
       from the largest shortfall of sign-off behind the flow (gate
       enables, -7.1 ps) and the 11.6 ps between the levels' register
       differences
   * - Crossing from ``axi_clk`` to ``clk``, 117.7 ps of setup at 941 ps
     - Would be about +10 ps at 833 ps, short of a late ``axi_clk``
     - Flow, every level: the crossings repaired against the common
       uncertainty plus 32 ps late and 50 ps early, on hold and setup
