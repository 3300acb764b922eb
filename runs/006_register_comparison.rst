.. ============================================================================
.. 006_register_comparison.rst : register-level comparison and the clones
.. ============================================================================

=====================================================
Run 006: register-level comparison with the RTL
=====================================================

The whole sign-off of run 004 left the comparison of the final netlist with
the RTL (check ``rtl``) open. This run finds which step of the flow the
failure comes from. It reads the check's own output of run 004 and repeats
the check alone (``--only rtl``) on the netlists of earlier stages of the
same layout (commit 50f6bbe, synthesis unchanged since RTL freeze).

1. Failure
==========

The check paired 11,344 registers by clock and reset, but failed on their
next states and on 18 macro inputs::

    fail registers: 10704 of 11760 registers' next states differ from the RTL:
         u_solver.u_datapath_x.accumulator[0], ... and 10699 more
    fail macros: 18 of 1095 macro inputs differ from the RTL:
         u_window.g_history[2].u_history.u_macro/addr_in[0], ... and 13 more
    note: 376 registers of the RTL have no partner: u_regs.clear_mask[5], ...
    note: 901 registers of the final netlist have no partner:
         u_accum.g_moment[0].lane_total[9]$_DFF_P__clone1, ...

The check's list of points (``points.txt``) sorts the 376 registers that
lost their partner as follows. Only 182 of them are registers that the
clone stage cloned. The rest were never cloned.

==========================================================  =====  ========
RTL register                                                Bits   Cloned
==========================================================  =====  ========
``u_solver.u_datapath_{x,y}.select_a``, ``select_b``        256    yes
``u_solver.u_datapath_{x,y}.select_feature``                16     partly
``threshold``, ``scale2``, ``scale4`` (``u_regs.u_axi``)    72     no
``u_regs.clear_mask``                                       7      no
``u_window.block_index``                                    6      no
``u_solver.u_datapath_{x,y}.u_divider.step``                10     no
``u_moment_array.stage_valid``, ``moment_valid``            5      no
``u_capture.buffer_full``, reset synchronizer outputs       4      no
==========================================================  =====  ========

Every other failing register depends on one of these, or on one of the
901 clones, which the check leaves free. The history macros' address
inputs are ``u_window.block_index``.

2. Diagnosis
============

Synthesis keeps every register under its RTL name. Its register list
(``iqe_synth.registers.tsv``) gives 11,395 registers as kept and 42 as
removed for having no load, with the names that the RTL has, such as
``u_solver.u_datapath_x.select_a[0]`` as
``u_solver.u_datapath_x.select_a[0]$_DFF_P_``. Packed arrays such as
``accumulator`` and the unpacked register files keep the RTL's bit order.

The check was then run on the netlists of the floorplan, of global
placement (scan flops swapped in, before cloning) and of the clone stage.
The following table gives the outcome.

=====================================  ========  ==========================================
Netlist                                Clones    ``rtl``
=====================================  ========  ==========================================
2_1 floorplan (as synthesized)         0         pass, 7 of 7 items, 379 s
3_1 global placement, scan flops       0         pass, 7 of 7 items, 383 s
3_2 clone stage                        941       fail, as in run 004 (901 clones unpaired)
3_2 with clones renamed                941       fail, the same counts
3_2, clones named ``NAME_cloneN``       941       fail, the same counts
3_2, clones named ``NAME_copyN``        941       fail, the same counts
3_2 with clones folded back            0         pass, 7 of 7 items
=====================================  ========  ==========================================

Each row is ``signoff run`` with ``--only rtl`` on a copy of
``signoff/iqe.toml`` whose ``files.def`` names that netlist's DEF. The last
two DEFs were written from the clone stage's DEF by
``scripts/clone_variants.py`` (modes ``rename``, ``suffix:clone``,
``suffix:copy`` and ``fold``).

The renamed netlist gives each clone a name unrelated to its source
(``clone_reg_N``). The next two drop the cell-type suffix and append
``_cloneN`` or, as synthesis names its own register copies, ``_copyN`` to
the RTL name (``u_solver.u_datapath_x.select_a[5]_copy1``). The names of
the clones do not matter. The folded
netlist removes each clone and joins its output net to its source's, so
it differs from the failing one only by the clones. Each clone shares its
source's data, clock and scan enable nets, for example::

    SDFHx2_ASAP7_75t_L \u_solver.u_datapath_x.select_a[5]$_DFF_P_         (.CLK(_012423_), .D(_047120_) ...
    SDFHx2_ASAP7_75t_L \u_solver.u_datapath_x.select_a[5]$_DFF_P__clone1  (.CLK(_012423_), .D(_047120_) ...

The registers that were never cloned, such as
``u_regs.u_axi.threshold_q[0]`` and ``u_window.block_index[0]``, have the
same instance name, cell, clock and data net in the passing 3_1 netlist and
in the failing 3_2 netlist. They lose their partner only because clones of
other registers are present. The check's list of points names the same
register on both sides as having no partner::

    only in the final netlist: u_window.block_index[0]
    only in the RTL: u_window.block_index[0]

The 901 netlist registers without a partner are 525 clones and 376
registers that were never cloned, and the other 416 clones were paired. The check's documentation says that cloned
registers are handled without any setting.

3. Outcome
==========

The failure lies in the sign-off command's pairing of registers when clones
are present, not in the RTL, the synthesis naming or the layout. The two
``rtl`` rows in ``signoff/pending`` now start with ``tool:`` and say what was
seen. A ``[[retimed]]`` listing would not describe the design, since no
register was moved, and was not used.

The following stand in for the check:

* The equivalence checker proves the RTL equal to the global placement
  netlist (``make equiv``) and that netlist equal to the stitched netlist
  with each clone mapped onto its source (``make equiv-clones``).
* The sign-off command's own ``equiv`` check proves the final netlist equal
  to the synthesized one, clones included.
* The testbench passes every run on the synthesized and on the final
  netlist (``gatesim``).

Not done: the check was not run with fewer clones, and the pairing inside
the sign-off command was not read.
