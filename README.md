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

The picture shows the routed block of release 1.0 (run 008): capture buffers
in the west column, history macros in the east column, solver and register
file in the south band, signal pins on the west and south edges.

## Targets and results

Each figure names its run record under `runs/` and the commit that built it.
Sign-off figures come from the sign-off command's whole run on the routed
block of release 1.0 (run 008, layout built at commit 0b61a1f, sign-off at
commit 6827c79). Timing through the SRAMs rests on their typical-only views
and is an estimate, and so are power and IR drop, which count the macros'
stated power only.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock `clk`, setup at SS with OCV | 941 ps | +82.5 ps (history read into `window_sum`, estimate), +113.9 ps between registers | 008, 0b61a1f |
| AXI clock `axi_clk` | 1,882 ps | met in `func` and `shift` | 008, 0b61a1f |
| Scan shift (`shift` mode) | 200 MHz | setup +372.0 ps at SS, hold as in `func` | 008, 0b61a1f |
| Hold at FF | 0 ps or more | +9.1 ps | 008, 0b61a1f |
| Asynchronous resets | `rst_n` 0.941 ns, `axi_rst_n` 1.882 ns | met; 372.5 ps to spare at `corr_strobe`, 727.3 ps or more at the AXI ready and valid outputs | 008, 0b61a1f |
| Size | about 50,000 cells | 51,947 synthesized, 61,580 routed, `LANES` = 1 | 001, 008 |
| Utilization | 54 % at the floorplan | 53.97 % (57.71 % routed) | 008, 0b61a1f |
| Outline, west edge 1.6 times north | 30,770 to 30,780 um2 | 138.672 x 221.940 um, 30,776.9 um2 | 008, 0b61a1f |
| Signal routing M1 to M7, grid on M8 and M9 | | 0 router markers, DRC and LVS pass | 008, 0b61a1f |
| Static IR drop per rail, feed points 50 um apart | 3 % | VDD 1.81 %, VSS 2.61 % (estimate) | 008, 0b61a1f |
| SLVT share | at most 32 % | 7.5 % (4,622 of 61,580 cells) | 008, 0b61a1f |
| Registers of moment array and solver | at most 32 sinks | 32 (routed) | 008, 0b61a1f |
| Cloning table | from the placed database | `doc/cloning.rst` | 008, 0b61a1f |
| Clock skew, latency at SS | | 12.6 ps, 327.5 ps | 008, 0b61a1f |
| Block read (`block_cycles`) | at most 1,024 | 1,024 | 008 bench workload |
| Moment latency | at most 8 cycles | 8 | 008 bench workload |
| Update latency, min and max | exactly 1,024 | 1,024 and 1,024 | 008 bench workload |
| Update interval | at most 1,024 | 1,024 | 008 bench workload |
| Solver run | within 900 cycles of the window close | 691 | bench solver, model self-test |
| Mutants caught | 85 % of all, 70 % of control | 93.3 %, 90.0 % | 008 |
| Coverage | 90 % of lines and branches | 99.6 % lines, 98.6 % branches | 008 |
| Power, typical corner, workload | | 49.19 mW (estimate) | 008, 0b61a1f |

The block is flat, so there is no timing across levels to run.

## Release 1.0

Release 1.0 is the layout built from a clean checkout of commit 0b61a1f with
an empty build folder, and signed off at commit 6827c79, whose changes since
0b61a1f touch no input of the build. Two clean builds of it gave the same
final DEF, byte for byte. `make signoff` from a clean checkout of 6827c79,
with `build/` empty, ended in **SIGNOFF OPEN (28 checks pass, `rtl` open)**, and `signoff run
signoff/iqe.toml --release` on that build in **SIGNOFF FAIL (28 checks pass; `rtl` fails, since the release bars admit no open item)** (run record 008).

CI (`.ci/run`) passed on a clean checkout with an empty `HOME` in under
eight minutes (run record 008).

The block is **not signed off**, since only SIGNOFF PASS is. Every check of
the sign-off command passes except the register-level comparison with the
RTL (`rtl`), which stands in `signoff/pending` as a fault of the command:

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
  Liberty at SS and FF, SPEF, both modes' SDC and the pin-order file.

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
- 4,696 hold buffers in run 004 sat mostly on scan links and register copies
  between gated and free clock branches, and the first global routing pass
  overflows at the capture buffers' pin edge before rip-up clears it
  (run 005). Neither needs a layout change for sign-off.
- The hand-off SDC sources the sign-off command's helper, so the top level
  needs the same installation to read it.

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
