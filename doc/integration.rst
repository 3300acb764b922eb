.. ============================================================================
.. integration.rst : Bebhionn-IQE notes for chip integration
.. ============================================================================

==================================
Bebhionn-IQE integration notes
==================================

1 Block
=======

The DSP carries one instance of ``iqe``, a flat hard block on ASAP7 placed
against the equalizer partition. The symbol tap and the correction bus sit on
the west edge, and clocks, resets, AXI4-Lite and scan on the south edge. Its
main figures are listed below. They come from the flow's first synthesis
and placement at the built size and may still change before RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Outline
     - 138.672 by 221.940 µm (north by west), from the first placement run
       at ``LANES`` = 1. The outline is fixed at RTL freeze, which has not
       been declared.
   * - Macros
     - Four ``fakeram_256x64`` and three ``fakeram7_64x256``
   * - Standard cells
     - 51,954 after synthesis at ``LANES`` = 1, before scan, repair and
       clock tree buffers
   * - Signal routing
     - M1 to M7
   * - Supply
     - VDD and VSS on M8 and M9, pins on M9

2 Views handed off
==================

The Makefile builds the views below from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Merged layout of the block. The PDK provides the SRAM macros as
       abstracts only, and the GDS carries them as such.
   * - LEF
     - Abstract with the outline, pins, routing obstructions on M1 to M7
       and supply pins on M9.
   * - Liberty
     - Timing model of the block at SS and FF.
   * - Netlist
     - Verilog gate netlist with the scan chains stitched.
   * - SPEF
     - Parasitics of the routed database.
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes.
   * - Pin order
     - The pin-order file ``doc/pin_order.txt``, one range per line in edge
       order.

The timing of paths through the SRAM macros rests on the PDK's typical-only
macro views, so every timing figure that includes them is an estimate.

3 Pins
======

The west edge follows the equalizer's order, which interleaves both buses and
both polarizations. It is recorded as the interface agreement in the
interface document, section 2.3, and its pins are on M6. The south edge is on
M5 and runs from west to east in the order below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Pins
     - Count
     - Group
   * - ``scan_in[15:0]``, ``scan_en``, ``scan_mode``
     - 18
     - Scan inputs
   * - ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``
     - 4
     - Clocks and resets
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 56
     - AXI write channels
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 50
     - AXI read channels
   * - ``scan_out[15:0]``
     - 16
     - Scan outputs

4 Clocks
========

``clk`` (941 ps) and ``axi_clk`` (1,882 ps) must come from the same source,
with every rising edge of ``axi_clk`` on a rising edge of ``clk``. The block
times every crossing between them as a single core period and has no
synchronizer on data, so ``axi_clk`` must reach its pin as the divided clock
itself, not as ``clk`` with a multicycle constraint. Skew between the two
pins adds to the crossing paths, which the block signs off with the pins
aligned, and must be held within the crossing slack that the sign-off run
reports. Inside the block both trees are built to one insertion delay within
20 ps, and the macro clock pins run about 40 ps early. The insertion delays
at the pins are given in the Liberty view. In ``shift`` both pins are driven
at 5.0 ns.

5 Resets
========

``rst_n`` and ``axi_rst_n`` are active low, asserted asynchronously and
released through synchronizers inside the block. They may be asserted at any
time, in any order, alone or together. Each must stay low for at least 8
cycles of its own clock (8 ``clk`` cycles, 8 ``axi_clk`` cycles). The path
from each reset pin to its synchronizer is bounded at 0.941 ns. The AXI
ready and valid outputs also fall through the synchronizer's clear, but that
arc is left unbounded, because the 940 ps output budget leaves it 1 ps of the
0.941 ns bound. Its delay is therefore not signed off, and it is listed as an
open sign-off item.

What a reset of one domain alone does is given in the specification, section
3.3. While the core is in reset, AXI accesses to core registers end with
SLVERR and ``corr_strobe`` stays low, so the equalizer needs no reset
ordering.

6 Port timing budgets
=====================

The block is signed off against the port budgets below, counted from the
clock at the block's registers. The chip's paths to and from these ports must
fit in the remainder of the period. Every input, clocks and resets included,
is driven by ``BUFx2_ASAP7_75t_L`` in every mode, and every output carries
3 fF except the AXI outputs, which carry 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``sym_*``
     - ``func``
     - ``clk``
     - 400 ps
     -
   * - ``corr_*``
     - ``func``
     - ``clk``
     -
     - 330 ps
   * - ``s_axi_*``
     - ``func``
     - ``axi_clk``
     - 940 ps
     - 940 ps
   * - ``scan_*``
     - ``shift``
     - both
     - 2.0 ns
     - 2.0 ns

Setup is signed off at SS, 0.63 V, 100 °C with 5% OCV and 30 ps
uncertainty, and hold at SS and FF with 10 ps.

7 Power
=======

The power figures are listed below. The macro figures are the specification's
planning values, and the rest is to be measured on the routed database with
the activity of the sustained workload run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Power
   * - ``fakeram_256x64``, 4 x 1.2 mW
     - 4.8 mW, estimate
   * - ``fakeram7_64x256``, 3 x 2.0 mW
     - 6.0 mW, estimate
   * - Standard cells and clock trees
     - To be measured
   * - Total
     - To be measured

The block is fed at points on its M9 straps at a 50 µm pitch for each rail,
and its static drop is held to 3% of the supply per rail from those points.
That 3% is the block's own share. The drop of the chip's grid down to the
feed points adds to it and must fit the chip's budget.

8 Scan
======

The scan interface is listed below. Functional use holds ``scan_en`` and
``scan_mode`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Use in test
   * - ``scan_en``
     - 1 during shift. Also drives the SE pin of every clock gate.
   * - ``scan_mode``
     - 1 throughout test. Bypasses both reset synchronizers, so the reset
       pins act directly.
   * - ``scan_in[15:0]``
     - Chain inputs, shifted at 5.0 ns.
   * - ``scan_out[15:0]``
     - Chain outputs.

Each of the 16 chains holds flops of one clock domain only. Every flop is on
a chain except the four asynchronously cleared synchronizer stages. The
chains are stitched by location after register cloning, and their lengths
are to be reported from the routed netlist.
