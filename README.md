# Bebhionn-IQE

Bebhionn-IQE is the blind joint transmit and receive IQ-imbalance estimator of
a 1.6T coherent optical DSP. It captures bursts of equalized symbols from the
equalizer's tap, forms second- and fourth-order moments of both polarizations
over a sliding window of up to 64 blocks, and runs a fixed-point Gauss-Newton
solver that returns a receive correction matrix to the equalizer exactly
1,024 cycles after each window close. Transmit estimates, status and
configuration are reached over AXI4-Lite. The block is hardened on ASAP7 as
one flat block with seven SRAM macros at 941 ps (SS, 0.63 V, 100 C).

<img src="doc/layout_routed.png" alt="Routed block" width="190">

The picture shows the routed block of release 1.1 (run 010): capture
buffers in the west column, history macros in the east column, solver and
register file in the south band, signal pins on the west and south edges.

## Targets and results

Each figure names its run record under `runs/` and the commit that built it.
Sign-off figures come from the sign-off command's whole run on the routed
block of release 1.1 (run 010, layout built at commit c7f9b4a, sign-off at
commit 4f4cc4b). Timing through the SRAMs rests on their typical-only views
and is an estimate, and so are power and IR drop, which count the macros'
stated power only.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk`, setup at SS with OCV | 941 ps | +109.6 ps (solver pivot flag), +119.8 ps on the history read into `window_sum` (estimate) | 010, c7f9b4a |
| AXI clock `axi_clk` | 1,882 ps | met in `func` and `shift` | 010, c7f9b4a |
| Scan shift (`shift` mode) | 200 MHz | setup +372.9 ps at SS, hold as in `func` | 010, c7f9b4a |
| Hold at FF | 0 ps or more | +9.2 ps | 010, c7f9b4a |
| Asynchronous resets | `rst_n` 0.941 ns, `axi_rst_n` 1.882 ns | met; 372.9 ps to spare at `corr_strobe` | 010, c7f9b4a |
| Size | about 50,000 cells | 51,947 synthesized, 57,385 routed, `LANES` = 1 | 001, 010 |
| Utilization | 54 % at the floorplan | 53.97 % (56.64 % routed) | 010, c7f9b4a |
| Outline, west edge 1.6 times north | 30,770 to 30,780 um2 | 138.672 x 221.940 um, 30,776.9 um2 | 010, c7f9b4a |
| Signal routing M1 to M7, grid on M8 and M9 | | 0 router markers, DRC and LVS pass | 010, c7f9b4a |
| Static IR drop per rail, feed points 50 um apart | 3 % | VDD 1.81 %, VSS 2.61 % (estimate) | 010, c7f9b4a |
| SLVT share | at most 32 % | 9.0 % (5,167 of 57,385 cells) | 010, c7f9b4a |
| Registers of moment array and solver | at most 32 sinks | 32 (routed) | 010, c7f9b4a |
| Cloning table | from the placed database | `doc/cloning.rst` | 010, c7f9b4a |
| Clock skew, latency at SS | | 15.1 ps, 326.7 ps | 010, c7f9b4a |
| Block read (`block_cycles`) | at most 1,024 | 1,024 | 010 bench workload |
| Moment latency | at most 8 cycles | 8 | 010 bench workload |
| Update latency, min and max | exactly 1,024 | 1,024 and 1,024 | 010 bench workload |
| Update interval | at most 1,024 | 1,024 | 010 bench workload |
| Solver run | within 900 cycles of the window close | 691 | bench solver, model self-test |
| Mutants caught | 85 % of all, 70 % of control | 93.3 %, 90.0 % | 010 |
| Coverage | 90 % of lines and branches | 99.6 % lines, 98.6 % branches | 010 |
| Power, typical corner, workload | | 48.82 mW (estimate): macros 31.75, clock 4.02, other cells 13.05 | 010, c7f9b4a |

The block is flat, so there is no timing across levels to run.

## Release 1.1

Release 1.1 removes the hold buffers of 1.0 at their cause and gives the
top level a hand-off SDC that stands alone. Its targets, measured on the
routed database of run 010 by the project's scripts and by sign-off, are
listed below against 1.0 (run 008).

| Target of 1.1 | 1.0 | 1.1 | Limit |
|---|---|---|---|
| Hold buffers (`scripts/hold_buffers.py`) | 5,029 | 826 | at most 1,500 |
| Routed cells, without fill and taps | 61,580 | 57,385 | at most 58,500 |
| Clock power at TT on the workload | 4.033 mW | 4.023 mW | no higher than 4.03 mW |
| Cells other than the macros at TT | 17.44 mW | 17.07 mW (0.37 mW saved) | below 17.44 mW |
| Crossing hold at FF, `clk` to `axi_clk` and back | 24.1, 28.0 ps | 28.1, 44.6 ps | kept or widened |
| Clock insertion of the Liberty views, `clk` shortest at SS and FF (SRAM clock pins) | 224.9, 141.1 ps | 206.2, 130.3 ps, an interface change stated in the integration notes | within 10 ps of 1.0 |
| Clock insertion of the Liberty views, `clk` longest and `axi_clk` | | within 1.1 ps of 1.0 | within 10 ps of 1.0 |
| Setup at SS, hold at FF | +82.5, +9.1 ps | +109.6, +9.2 ps | +80, +9 ps or more |
| Sinks per register, SLVT share | 32, 7.5 % | 32, 9.0 % | 32, 32 % |
| IR drop VDD, VSS | 1.81, 2.61 % | 1.81, 2.61 % | no worse |
| Router markers, DRC, LVS, outline, pin order | clean, same | clean, same | unchanged |

What changed since 1.0 (run records 009 and 010):

- The clock tree stage reorders every scan chain depth first through the
  built clock tree, so that neighbours share a leaf clock net. Hold ends
  on scan inputs under the 10 ps margin at FF fell from 2,019 to 4 at that
  stage, and the chain lengths (806, 804, 238) stay.
- Where 20 or more register ends miss hold between two clock gates, the
  capturing gate hangs on the clock net of the launching gate. On this
  tree that moved the accumulator totals' gate onto the moment lane's net
  (170 ends).
- Hold repair pads only the ends that miss its margin, and never takes a
  path below the setup margin. The default had padded ends that met the
  margin narrowly, some 1,900 of 1.0's buffers. Setup repair at global
  route and ECO runs only where a path is under its margin.
- The ECO stage aims the macro clocks 50 ps ahead of the registers at FF
  (40 ps in 1.0), because sign-off puts the column spines up to 8 ps later
  than the flow's extraction. The crossings are repaired against the top
  level's clock window.
- The hand-off SDC of each mode is plain SDC with every port budget on a
  named reference pin (H1, H2 of the design review), and `make handoff`
  compares every port's slack with the block's own SDC at SS and FF.
- `make stage-cells` counts what each stage adds, `make crossing-window`
  gives the crossing slack, and each stage from the tree on logs a hold
  census and the slack of 1.0's worst path.

Release 1.0 still builds from commit 0b61a1f (its sign-off at 6827c79).

Sign-off of release 1.1, from a clean checkout with `build/` empty (run
record 010):

- `make signoff` at c7f9b4a stopped at the project's hand-off timing check,
  which found 1,155 port slacks up to 1.14 ps apart from the block's own
  SDC. Commit 4f4cc4b picks the reference pin by its early and late
  arrivals, which touches no layout input, and brings every port within
  0.25 ps.
- `make signoff` at 4f4cc4b on that build: **SIGNOFF FAIL (27 checks pass; `record` fails, since area, wire length and setup slack moved from 1.0's record; `rtl` open)**.
- `signoff run signoff/iqe.toml --record`: **SIGNOFF OPEN (27 checks pass, `rtl` open)**, which wrote
  `runs/signoff.csv` (commit c949a5d).
- `signoff run signoff/iqe.toml --release`: **SIGNOFF FAIL (28 checks pass; `rtl` fails, since the release bars admit no open item)**, as for 1.0.
- `.ci/run` on a clean checkout of bbfbba7 with an empty `HOME`: passed in
  8 minutes 8 seconds.

The block is **not signed off**, since only SIGNOFF PASS is. Every check of
the sign-off command passes except the register-level comparison with the
RTL (`rtl`), which stands in `signoff/pending` as a fault of the command.
It was tried again with sign-off 1.6d on the release build and failed in
the same way:

| Pending row | Figure | Cause |
|---|---|---|
| `iqe:rtl:registers` | 10,705 of 11,755 next states differ; 376 RTL registers unpaired | tool: the check loses register pairs as soon as the clone stage's register clones are present, also for registers never cloned, and names `u_window.block_index[0]` unpaired on both sides; it passes on the netlist before cloning and with the clones folded back (run 006) |
| `iqe:rtl:macros` | 18 of 1,095 macro inputs differ | tool: the history macros' addresses, driven by `u_window.block_index`, one of the registers unpaired above |

Standing in for `rtl`: the equivalence checker proves the RTL equal to the
global placement netlist and that netlist equal to the stitched netlist with
each clone mapped onto its source (`make equiv`, `make equiv-clones`, both in
CI), the sign-off command's `equiv` proves the final netlist equal to the
synthesized one, and `gatesim` passes every bench run on both netlists.

## Status

Closed:

- Specification (`doc/plan.rst`, `doc/solver.rst`), interface agreement
  (`doc/interface.rst`), integration notes (`doc/integration.rst`), cloning
  table (`doc/cloning.rst`) and the design review table.
- Bit-exact reference model with its self-test, the RTL at `LANES` = 1 (any
  value but 1 or 2 stops elaboration), and the self-checking testbench
  (seven runs, 2.0 s of simulation in sign-off).
- Constraints for `func` and `shift` under the specification's one-period
  reset bounds, synthesis, and the layout from floorplan to GDS, with every
  path meeting setup and hold in both modes at every corner, clean routing,
  DRC and LVS, and the static drop within 3 % on both rails.
- Hand-off views (`make handoff`): merged GDS, final netlist, LEF abstract,
  Liberty at SS and FF, SPEF, both modes' stand-alone SDC, checked port by
  port against the block's own timing, and the pin-order file.
- Release 1.1 targets: hold buffers, routed cells, clock and cell power,
  crossing window and the margins of 1.0 (table above).

Open:

- The two `rtl` rows above (fault of the sign-off command).

Known weaknesses:

- Four mutants survive that no port can show (section 9.2 of the
  specification): the X solver datapath's clock-gate enable stuck at one, a
  divider write redirected to a register-file word that the program never
  writes, `sum_valid` stuck at one, which shows only with two lanes, and a
  lost reset of the X datapath's output-stage flags, which the idle gate
  refills with zeros.
- The solver accumulator's overflow bits cannot be raised by any input of
  the current program (section 6.3 of the solver chapter), so the
  saturation branch is never simulated.
- `LANES` = 2 was synthesized in the trial but is never simulated.
- About 550 of the 826 hold buffers delay the input paths of the symbol
  tap and the AXI port, whose hold budget of 0 ps from the mean clock
  arrival needs some 25 ps on each short path. Clocking those capture
  registers early would remove them, but moves the pin timing of the views
  (run 009).
- The hand-off timing check holds the port slacks to 1 ps without clock
  reconvergence pessimism removal. With it, output slacks differ by up to
  20.3 ps, because the credit for the clock path that a reference pin
  shares with a port's register depends on where the pin sits in the tree,
  and the block's own SDC picks another register at each corner. One SDC
  per mode cannot name both (integration notes, section 8.3).
- The first global routing pass overflows at the capture buffers' pin edge
  before rip-up clears it (run 005), which needs no layout change for
  sign-off.

## RTL freeze

RTL freeze is declared at commit 31d4730. The only RTL change since is the
elaboration check on `LANES`, which leaves the synthesized netlist the same,
byte for byte (run 007), and which `make equiv` proves equal to the RTL. The
outline at freeze comes from the synthesized and scan-inserted netlist at
54 % utilization:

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

It runs the model self-test, the sign-off command's lock, design, bench,
coverage and mutant checks on the RTL, synthesis and the layout flow through
detailed placement with the constraint and floorplan checks, the equivalence
proofs (RTL to the global placement netlist, and that netlist to the
stitched one with its clones), and the sign-off command's early checks on
the placed design.

`make stage-cells` counts the instances that each layout stage adds and
removes, and `make crossing-window` gives the crossing slack in both
directions, both on `LAYOUT_DIR` (the flow's folder by default).
`make signoff` rebuilds the block to GDS and hand-off views, runs the
project's own layout checks (sinks, SLVT share, clock trees, utilization,
scan flush, four-state reset outputs) and then the whole sign-off.
`make handoff` builds the views into `build/handoff/`, and
`make cloning-table RUN=NNN COMMIT=HASH` writes `doc/cloning.rst` from the
placed and routed databases. The build folder is `build/`; it can be a link
to a cache folder.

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
| `scripts/` | the project's own checks and layout reports |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, integration notes, cloning table, design review |
| `runs/` | run table, records and recorded sign-off figures |
| `tools/` | tool commands, synthesis script, tool notes |
