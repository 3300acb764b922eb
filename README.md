# Bebhionn-IQE

Bebhionn-IQE is the blind joint transmit and receive IQ-imbalance estimator of
a 1.6T coherent optical DSP. It captures bursts of equalized symbols from the
equalizer's tap, forms second- and fourth-order moments of both polarizations
over a sliding window of up to 64 blocks, and runs a fixed-point Gauss-Newton
solver that returns a receive correction matrix to the equalizer exactly
1,024 cycles after each window close. Transmit estimates, status and
configuration are reached over AXI4-Lite. The block is hardened on ASAP7 as
one flat block with seven SRAM macros at 941 ps (SS, 0.63 V, 100 C).

<img src="doc/layout_routed.png" alt="Routed block" width="240">

The picture shows the routed block (run 003): capture buffers in the west
column, history macros in the east column, solver and register file in the
south band.

## Targets and results

Each figure names the run record under `runs/` and the commit of the design
it comes from. Sign-off figures are from the sign-off command's whole run on
the routed block.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk`, setup at SS with OCV | 941 ps | register paths +76.3 ps | 004, 50f6bbe |
| AXI clock `axi_clk` | 1,882 ps | met (register paths) | 004, 50f6bbe |
| Hold at FF | 0 ps or more | +8.3 ps | 004, 50f6bbe |
| Asynchronous reset arcs, longest bound | 0.941 ns | AXI ready and valid arcs -138.7 ps (open, see below) | 004, 50f6bbe |
| Size | about 50,000 cells | 51,947 synthesized (sign-off count), 61,792 routed, `LANES` = 1 | 001, 004 |
| Utilization | 54 % at the floorplan | 53.97 % (57.77 % routed) | 004, 50f6bbe |
| Outline, west edge 1.6 times north | | 138.672 x 221.940 um | 004, 50f6bbe |
| Signal routing M1 to M7, grid on M8 and M9 | | 0 router markers, DRC and LVS clean | 004, 50f6bbe |
| Static IR drop per rail, feed points 50 um apart | 3 % | VDD 1.81 %, VSS 2.61 % | 004, 50f6bbe |
| SLVT share | at most 32 % | 7.1 % | 004, 50f6bbe |
| Registers of moment array and solver | at most 32 sinks | 32 (routed) | 004, 50f6bbe |
| Clock trees apart at the registers | within 20 ps | 1.2 ps slow, 6.0 ps fast | 003, 31d4730 |
| Macro clock advance | about 40 ps | 36.7 to 40.5 ps at FF | 003, 31d4730 |
| Block read (`block_cycles`) | at most 1,024 | 1,024 | bench workload, 31d4730 |
| Moment latency | at most 8 cycles | 8 | bench workload, 31d4730 |
| Update latency, min and max | exactly 1,024 | 1,024 and 1,024 | bench workload, 31d4730 |
| Update interval | at most 1,024 | 1,024 | bench workload, 31d4730 |
| Solver run | within 900 cycles of the window close | 691 | bench solver, model self-test |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off, 31d4730 |
| Coverage | 90 % of lines and branches | 99.6 % lines, 98.2 % branches | sign-off, 31d4730 |
| Power, typical corner, workload | | 48.99 mW | 004, 50f6bbe |

The block is flat, so there is no timing across levels to run.

## Status

The design is **not signed off**. The whole sign-off run on the routed block
of commit 50f6bbe (run 004) ends in SIGNOFF OPEN: 26 checks pass, and the
two that fail (slack on the AXI reset arcs, and the register-level
comparison with the RTL) stand in `signoff/pending` with their figures. RTL
freeze is declared at commit 31d4730 (section below). The clock tree and
layout figures of runs 003 and 004 are the same except for the grid.

Closed:

- Specification (`doc/plan.rst`, `doc/solver.rst`), interface agreement
  (`doc/interface.rst`), integration notes and the design review table.
- Bit-exact reference model with its self-test, the RTL at `LANES` = 1, and
  the self-checking testbench (seven runs).
- Constraints for `func` and `shift`, synthesis, and the layout flow from
  floorplan to GDS and hand-off views, with every register path meeting
  setup and hold, clean routing, DRC and LVS, and the static drop within
  3 % on both rails.

Open:

- The asynchronous reset arcs into the AXI ready and valid outputs cannot meet
  the specification's longest asynchronous bound of 0.941 ns, because the AXI
  output budget of 0.940 ns leaves 1 ps (finding I1 of the design review).
- The sign-off command's register-level comparison with the RTL (`rtl`)
  reports next states that differ, mostly in the solver datapaths, with
  thousands of registers unpaired by name. The equivalence checker proves the
  RTL equal to the global placement netlist and that netlist equal to the
  stitched one with its clones, the sign-off command proves the final netlist
  equal to the synthesized one, and the testbench passes on both netlists.
  The cause is not found.
- Mutant survivors that no test reaches: a clock-gate enable stuck at one in
  the X solver datapath, a divider write redirected to a register-file word that
  the program never divides into, the accumulators' `sum_valid` stuck at one,
  and a lost reset of the solver's output stage. No input tried raises the
  solver's accumulator overflow flag.
- The figures of run 004 are recorded in `runs/signoff.csv`.

## RTL freeze

RTL freeze is declared at commit 31d4730. Later RTL changes need a reason
from a report, a review or a failing test. The outline at freeze comes from
the synthesized and scan-inserted netlist at 54 % utilization:

| Quantity | Value |
|---|---|
| Cells, synthesized and scan-inserted | 8,626.0 um2 (51,954 cells in the synthesis report) |
| Taps | 90.2 um2 (3,094 cells) |
| Macros | 7,477.3 um2 (4 x 702.2 and 3 x 1,556.1) |
| Core | 136.512 x 219.780 um, 30,002.6 um2 |
| Die | 138.672 x 221.940 um, 30,776.9 um2 |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, synthesis and the layout flow through detailed
placement with the constraint and floorplan checks, the equivalence proofs
(RTL to the global placement netlist, and that netlist to the stitched one
with its clones), and the sign-off command's
early checks on the placed design. `make signoff` rebuilds the block to GDS
and hand-off views and runs the whole sign-off and the project's own layout
checks.

The build folder is `build/`. It can be a link to a cache folder.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, Verilator, OpenROAD (for pictures), KLayout with its Python
module (GDS merge), GNU make and Python 3 with numpy. `tools/` holds every
tool-specific command and script.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` simulation models of macros and the clock gate cell |
| `model/` | reference model, solver program generator and its self-test |
| `tb/`, `tests/` | testbench and its expected-result files with their generator |
| `constraints/` | `func` and `shift` mode constraints |
| `flow/` | layout stages, from floorplan to GDS and views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, tool notes |
