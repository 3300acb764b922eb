# Bebhionn-IQE

Bebhionn-IQE is the blind joint transmit and receive IQ-imbalance estimator of
a 1.6T coherent optical DSP. It captures bursts of equalized symbols from the
equalizer's tap, forms second- and fourth-order moments of both polarizations
over a sliding window of up to 64 blocks, and runs a fixed-point Gauss-Newton
solver that returns a receive correction matrix to the equalizer exactly
1,024 cycles after each window close. Transmit estimates, status and
configuration are reached over AXI4-Lite. The block is hardened on ASAP7 as
one flat block with seven SRAM macros at 941 ps (SS, 0.63 V, 100 C).

<img src="doc/layout_placed.png" alt="Placed block" width="240">

The picture shows the placed block (run 002): capture buffers in the west
column, history macros in the east column, solver and register file in the
south band.

## Targets and results

Each figure names the run record under `runs/` and the commit it comes from.
Timing before the clock tree is setup at SS with ideal clocks and estimated
wires.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk` | 941 ps | placed WNS +58.4 ps | 002, bbf8c74 |
| AXI clock `axi_clk` | 1,882 ps | placed WNS +386.0 ps | 002, bbf8c74 |
| Size | about 50,000 cells | 51,954 cells synthesized, `LANES` = 1 | 001, 002 |
| Utilization at the floorplan | 54 % | 53.97 % | 002, bbf8c74 |
| Outline, west edge 1.6 times north | | 138.672 x 221.940 um | 002, bbf8c74 |
| Block read (`block_cycles`) | at most 1,024 | 1,024 | bench workload, f8dd265 |
| Moment latency | at most 8 cycles | 8 | bench workload, f8dd265 |
| Update latency, min and max | exactly 1,024 | 1,024 and 1,024 | bench workload, f8dd265 |
| Update interval | at most 1,024 | 1,024 | bench workload, f8dd265 |
| Registers of moment array and solver | at most 32 sinks | 32 (placed) | 002, bbf8c74 |
| SLVT share | at most 32 % | 8.9 % (synthesized) | 002 |
| Solver run | at most 900 cycles | 691 | model, bench solver |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off, 31d4730 |
| Coverage | 90 % lines and branches | 99.6 % lines, 98.2 % branches | sign-off, cd92972 |

Routing, hold at FF, static IR drop, DRC, LVS and the whole sign-off run are
not in this table yet.

## Status

The design is **not signed off**. Closed so far:

- Specification (`doc/plan.rst`, `doc/solver.rst`), interface agreement
  (`doc/interface.rst`), integration notes and the design review table.
- Bit-exact reference model with its self-test, the RTL at `LANES` = 1, and
  the self-checking testbench (seven runs, all passing on the RTL).
- Constraints for `func` and `shift`, synthesis, and the layout flow through
  floorplan, scan swap, power grid, placement, cloning, chain stitching and
  detailed placement, with placed timing met.

Open:

- The whole sign-off run on the routed block. Its misses stand in
  `signoff/pending` once it has run.
- The asynchronous reset arcs into the AXI ready and valid outputs cannot meet
  the specification's longest asynchronous bound of 0.941 ns, because the AXI
  output budget of 0.940 ns leaves 1 ps (finding I1 of the design review).
- Mutant survivors that no test reaches: a clock-gate enable stuck at one in
  the X solver datapath, a divider write redirected to a register-file word that
  the program never divides into, the accumulators' `sum_valid` stuck at one,
  and a lost reset of the solver's output stage.
- The equivalence checker pairs registers by name, so the stitched netlist
  with its clones is proved against the global placement netlist with hints
  that map each clone onto its source, and only that placement netlist is
  proved against the RTL directly.
- RTL freeze has not been declared.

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
