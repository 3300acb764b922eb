# Bebhionn-IQE

Bebhionn-IQE is the blind joint transmit and receive IQ-imbalance estimator of
a 1.6T coherent optical DSP. It captures bursts of equalized symbols from the
equalizer's tap, forms second- and fourth-order moments of both polarizations
over a sliding window of up to 64 blocks, and runs a fixed-point Gauss-Newton
solver that returns a receive correction matrix to the equalizer exactly
1,024 cycles after each window close. Transmit estimates, status and
configuration are reached over AXI4-Lite. The block is hardened on ASAP7 as
one flat block with seven SRAM macros at 941 ps (SS, 0.63 V, 100 C).

The same RTL is built at four levels. The block `iqe` (`LANES` = 1)
reads a block of symbols in 1,024 cycles. The derivative `iqe_l2`
(`LANES` = 2) reads it in 512 cycles over two moment lanes, with the same
ports, pin order, clocks, modes, budgets and macros and an outline of its
own. The speed grade `iqe_1g2` (release 1.6) is the one-lane block closed at
833 ps (1.2 GHz), with `axi_clk` at 1,666 ps, `iqe`'s pins, pin order,
outline, macros, modes, absolute port budgets, spares and revision cells.
The cost-down derivative `iqe_h1` (release 1.7) is the one-lane block at
941 ps with its window history in one 256x256 SRAM macro in place of three
64x256 (`HISTORY_MACROS` = 1), five macros in all and an outline 9.9 %
smaller, cycle-exact with `iqe` at its ports.
Release 1.3 put spare cells and a metal-programmable revision field into the
base layers, so that a later change can be made in metal alone, release 1.4
traces and partly recovers the hold cost that came with them, release 1.5
stops the SRAM macros' clocks in the cycles that do not use them, which
takes the power from 49.44 to 34.10 mW at one lane, release 1.6 adds
the speed grade and holds the `clk` to `axi_clk` crossing window on both
sides at every level, release 1.7 adds the cost-down derivative, and
release 1.8 mends two defects of the register file at every level, and
release 1.8.1 builds `iqe_l2`, `iqe_1g2` and `iqe_h1` again to win back the
hold buffers and the hand-off timing check that the repair's layouts had
lost. The four hand-off sets carry the module name `iqe`, so only one can
sit in a library unless renamed.

<img src="doc/layout_routed.png" alt="Routed block iqe" width="140"> <img src="doc/layout_routed_l2.png" alt="Routed derivative iqe_l2" width="143"> <img src="doc/layout_routed_1g2.png" alt="Routed speed grade iqe_1g2" width="140"> <img src="doc/layout_routed_h1.png" alt="Routed cost-down derivative iqe_h1" width="133">

The pictures show, from the left, the routed `iqe` of release 1.8 (run 019)
and `iqe_l2`, `iqe_1g2` and `iqe_h1` of release 1.8.1 (run 020): capture
buffers in the west column,
history macros in the east column (one 256x256 at its north end at
`iqe_h1`), solver and register file in the south band, signal pins on the
west and south edges.

## Targets and results

The figures of `iqe` come from release 1.8 (run record 019, layout
commit 24b82d1, sign-off's record run at f4e27b4 on a layout that 24b82d1
builds again DEF for DEF), and those of `iqe_l2`, `iqe_1g2` and `iqe_h1`
from release 1.8.1 (run record 020, layout commit 753c51a, sign-off's
record run of each level on that layout), with the project's own checks
of the same builds, at four router threads; 753c51a builds `iqe`'s release
1.8 DEF as well. Timing through the SRAMs rests on their typical-only views and is
an estimate, and so are power and IR drop, which count the macros' stated
power only. Hold at FF is sign-off's, read by kind of end from its timing
table, and hold buffers are counted by `scripts/hold_buffers.py`.

| Target | Specification | `iqe` | `iqe_l2` | `iqe_1g2` | `iqe_h1` |
|---|---|---|---|---|---|
| Core clock `clk`, setup at SS with OCV | 941 ps (`iqe_1g2` 833 ps); every path at +80 ps at 941 ps (release 1.6) | +97.9 ps | +93.0 ps | +34.6 ps | +106.7 ps |
| Setup from a macro output and into a macro input at SS | `iqe_1g2` at least +80 and +25 ps | +118.2, +351.8 ps | +93.0, +392.2 ps | +231.2, +238.3 ps | +106.7, +226.4 ps |
| AXI clock `axi_clk` | 1,882 ps (`iqe_1g2` 1,666 ps) | met in `func` and `shift` | met in `func` and `shift` | met in `func` and `shift` | met in `func` and `shift` |
| Scan shift (`shift` mode) | 200 MHz | setup +364.7 ps at SS | setup +364.5 ps at SS | setup +215.0 ps at SS | setup +365.0 ps at SS |
| Hold at FF, every kind of end | 0 ps or more; +9.0 ps (release 1.6) | +9.25 ps (register data); scan +9.68, AXI +10.13, tap +10.85, macro +15.61 ps | +9.24 ps (register data); AXI +9.80, scan +9.88, tap +10.24, macro +15.24 ps | +9.01 ps (AXI); register data +9.18, scan +9.33, tap +11.76, macro +15.48 ps | +9.11 ps (macro); AXI +9.34, register data +9.59, scan +9.98, tap +10.41 ps |
| Asynchronous resets | `rst_n` one core period, `axi_rst_n` one AXI period | met | met | met | met |
| Size, synthesized cells (sign-off's count) | at most 1.5 times 50,000 (`iqe_l2` 58,479) | 52,531; 57,956 routed and 840 spares | 57,768; 63,961 routed and 768 spares | 53,050; 58,719 routed and 840 spares | 52,745; 58,214 routed and 936 spares |
| Outline, west edge 1.6 times north | `iqe` and `iqe_1g2` 30,770 to 30,780 um2; `iqe_l2` 31,500 to 36,000 um2; `iqe_h1` 26,000 to 28,500 um2 | 138.672 x 221.940 um, 30,776.9 um2 | 142.074 x 227.340 um, 32,299.1 um2 | `iqe`'s | 131.652 x 210.600 um, 27,725.9 um2 |
| Utilization | 54 % within 0.5 points at the floorplan | 54.06 % without spares, 54.43 % with (56.94 % routed) | 54.13 %, 54.45 % (57.15 % routed) | 54.32 %, 54.68 % (57.19 % routed) | 53.95 %, 54.40 % (57.26 % routed) |
| Signal routing M1 to M7, grid on M8 and M9 | | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass |
| Static IR drop per rail, feed points 50 um apart | 3 % | VDD 1.01 %, VSS 1.95 % | VDD 0.83 %, VSS 1.54 % | VDD 1.18 %, VSS 2.22 % | VDD 1.13 %, VSS 1.58 % |
| SLVT share | at most 32 % | 10.2 % without spares | 11.2 % | 7.5 % | 8.0 % |
| Registers of moment array and solver | at most 32 sinks | 32 | 32 | 32 | 32 |
| Hold buffers, spares apart | at most 909, 1,086 and 960 (release 1.6); `iqe_h1` no more than `iqe`'s 1,053 (release 1.7) | 962 (missed) | 1,047 | 1,035 (missed) | 963 |
| `clk` skew and latency at SS (sign-off) | at most 17.2, 17.3, 15.0 and 15.0 ps (releases 1.6 and 1.7) | 12.2 ps, 340.9 ps | 14.7 ps, 326.4 ps | 13.3 ps, 374.9 ps | 13.9 ps, 343.0 ps |
| Power at TT on the workload | at most 37.0, 33.0 and 40.0 mW (release 1.6); `iqe_h1` 32.0 mW (release 1.7) | 34.03 mW | 30.42 mW | 38.44 mW | 30.87 mW |
| of which macros, clock, other cells | | 18.81, 3.54, 11.68 mW | 16.00, 3.10, 11.32 mW | 21.15, 4.07, 13.22 mW | 15.56, 3.62, 11.69 mW |
| Macro clock edges with `ce_in` low, outside reset (`make macro-edges`) | 0 | 0 of 338,520 | 0 of 203,352 | 0 of 338,520 | 0 of 338,520 |
| Crossing window, `axi_clk` late and early (`make crossing-window`) | at least 30 ps late; early 45.9 ps (`iqe_l2` 48.3 ps) | 32.1 and 48.1 ps | 31.7 and 50.7 ps | 32.4 and 48.7 ps | 33.4 and 48.4 ps |
| Block read (`block_cycles`) | `iqe`, `iqe_1g2`, `iqe_h1` 1,024, `iqe_l2` 512 at most | 1,024 | 512 | 1,024 | 1,024 |
| Moment latency | at most 8 cycles | 8 | 8 | 8 | 8 |
| Update latency, min and max | exactly 1,024 | 1,024 and 1,024 | 1,024 and 1,024 | 1,024 and 1,024 | 1,024 and 1,024 |
| Update interval | at most 1,024 | 1,024 | 1,024 | 1,024 | 1,024 |
| Solver run | within 900 cycles of the window close | 691 | 691 | 691 | 691 |
| Mutants caught | 85 % of all, 70 % of control | 100 %, 90.0 % | 100 %, 95.0 % | 100 %, 90.0 % | 100 %, 90.0 % |
| Coverage | 90 % of lines and branches | 99.6 % lines, 98.6 % branches | 99.6 %, 98.6 % | 99.6 %, 98.6 % | 99.6 %, 98.6 % |
| `ID` | 0x49514501, [7:0] the metal revision | 0x49514501 | 0x49514501 | 0x49514501 | 0x49514501 |
| Spare groups, revision cells | about 25 um apart; 16 cells, 8 loaded | 35 groups, 16 and 8 | 32 groups, 16 and 8 | 35 groups, 16 and 8 | 39 groups, 16 and 8 |
| Liberty insertion delays against the level's previous release | within 10 ps, or given as an interface change | within 7.4 ps of release 1.7 (run 019) | within 8.2 ps of release 1.8 | within 2.0 ps of release 1.8 | within 10.9 ps of release 1.8 (`clk` shortest at SS), given as an interface change in section 4 of `doc/integration_h1.rst`; up to 30.3 ps earlier than release 1.7 |
| Cloning table, integration notes | from the release database | `doc/cloning.rst`, `doc/integration.rst` | `doc/cloning_l2.rst`, `doc/integration_l2.rst` | `doc/cloning_1g2.rst`, `doc/integration_1g2.rst` | `doc/cloning_h1.rst`, `doc/integration_h1.rst` |

The blocks are flat, so there is no timing across levels to run.

## Release 1.8.1

Release 1.8.1 builds `iqe_l2`, `iqe_1g2` and `iqe_h1` again. Release 1.8's
layouts of `iqe_h1` and `iqe_1g2` had taken the hold buffers past the
figures that the project gave before (1,664 against 1,067, and 1,184
against 1,141), and at `iqe_h1` the hand-off timing check failed, so that
`make signoff` stopped there. This release mends the causes in the clock
tree and ECO stages and restores the missed targets to `signoff/pending`
(run record 020). The RTL, testbench, constraints, outlines, pins, macros,
spare and revision cells are release 1.8's. `iqe` builds the same DEF as at
release 1.8, so its release 1.8 figures and sign-off stand.

Causes and mends:

- Gate groups. The tree stage hangs the clock gates of register copies
  that capture from one another on one clock net. At `iqe_h1` the anchor
  gate's leaf net, built for two or three gates, put the joined gates 6 to
  9 ps off their branches, the bound and the census undid every join, and
  the register file's copies took 611 hold buffers; at `iqe_l2` the
  register file's group was left apart too. At `iqe_l2`, `iqe_1g2` and
  `iqe_h1` a group now gets a leaf buffer of its own beside the anchor's,
  sized to the group's mean branch arrival at FF, with each gate sized to
  its branch before the move and an early gate delayed; the bound and the
  census judge as before. At `iqe_1g2` the moment lane's and lane total's
  gates still stay apart (joining them moved the lane's 1,336 registers),
  so the gate-size step also sizes the gates that stay apart, within the
  tree's register span, and their 143 lane-to-total copies no longer take
  a hold buffer each. At `iqe` the group's own leaf took 985 hold buffers
  against 962 in a trial, so `iqe` keeps the anchor's leaf net.
- Hand-off reference. The AXI registers behind the configuration gate came
  1.8 to 4.9 ps after the free ones on extracted wires in every layout
  read, so the mean arrival lay between the two groups, and the hand-off
  constraints' single reference register, chosen for both corners, could
  lie more than 1 ps from the block's own choice at each corner. At
  `iqe_1g2` and `iqe_h1` the ECO stage gives the AXI gate the size with the
  least such gap on extracted wires, where the gap is over 0.5 ps.
- Clock skew. On extracted wires at SS a joined or sized branch came out a
  few ps off the rest (16.6 and 16.8 ps of `clk` skew before the trim). At
  `iqe_1g2` and `iqe_h1` the ECO stage sizes the gate or group buffer of the
  earliest and latest registers while the skew at SS is over 13.0 ps, 2 ps
  under their target, at the least cost in register data hold at FF.
- Hold-end lists. Those of release 1.8 for `iqe_h1` and `iqe_1g2` named
  ends of those layouts and move to `flow/eco/release_1_8/` (they run at
  66815ea). `iqe_1g2` has a new list, made from its own sign-off runs (two
  capture macros and nine AXI inputs, 18 hold buffers); `iqe_l2` and
  `iqe_h1` read every kind of end at +9.0 ps or more at FF without one.

Figures (run 020; sign-off's record run of each level on its final layout,
layout commit 03f3ea2):

| Figure | `iqe_l2` 1.8 | `iqe_l2` 1.8.1 | `iqe_1g2` 1.8 | `iqe_1g2` 1.8.1 | `iqe_h1` 1.8 | `iqe_h1` 1.8.1 |
|---|---|---|---|---|---|---|
| Hold buffers, spares apart | 1,088 | 1,047 | 1,184 | 1,035 | 1,664 | 963 |
| of which tap, AXI, register data | 443, 179, 299 | 441, 179, 308 | 537, 186, 350 | 460, 186, 218 | 515, 182, 812 | 486, 182, 175 |
| Hand-off timing check, worst port | passes | passes, 0.45 ps | passes | passes, 0.46 ps | fails, 1.20 ps | passes, 0.42 ps |
| Setup at SS, `func` | +98.0 ps | +93.0 ps | +40.6 ps | +34.6 ps | +100.4 ps | +106.7 ps |
| Least hold at FF | +9.58 ps | +9.24 ps | +9.67 ps | +9.01 ps | +9.14 ps | +9.11 ps |
| `clk` skew at SS (sign-off) | 14.4 ps | 14.7 ps | 15.02 ps | 13.3 ps | 13.0 ps | 13.9 ps |
| Power at TT | 30.43 mW | 30.42 mW | 38.46 mW | 38.44 mW | 30.83 mW | 30.87 mW |
| Static drop VDD, VSS | 0.83, 1.55 % | 0.83, 1.54 % | 1.19, 2.22 % | 1.18, 2.22 % | 1.09, 1.58 % | 1.13, 1.58 % |
| Crossing window, late and early | 31.7, 50.7 ps | 31.7, 50.7 ps | 32.4, 48.7 ps | 32.4, 48.7 ps | 33.4, 48.4 ps | 33.4, 48.4 ps |

Met at the three levels: setup (+80 ps at 941 ps; `iqe_1g2` at 833 ps),
hold at FF of +9.0 ps on every kind of end, the crossing window, power,
drop, size, utilization, outline, SLVT, sinks, skew, no macro clock edge
with `ce_in` low, routing, DRC and LVS, the bench figures, mutants and
coverage, and the hand-off timing check, so that `make signoff` runs
through at every level. Met now, missed at release 1.8: the hold buffers
of `iqe_l2` (1,047 against 1,086) and `iqe_h1` (963 against 1,053), and the
`clk` skew of `iqe_1g2`. Still missed: the hold buffers of `iqe_1g2`
(1,035 against 960, below release 1.7's 1,141) and, unchanged, of `iqe`,
each with its row in `signoff/pending`. Setup and the least hold at FF are
lower than at release 1.8 at `iqe_l2` and `iqe_1g2`, and within their
targets.

The insertion delays are within 10.9 ps of release 1.8's views at
`iqe_h1` (`clk` shortest at SS, the macro pins), 8.2 ps at `iqe_l2` and
2.0 ps at `iqe_1g2`; each level's integration notes give the change as an
interface change. Against release 1.7's views `iqe_h1`'s are still up to
30.3 ps earlier (`axi_clk` at SS), as at release 1.8.

Sign-off: `signoff run ... --record` on each level's final layout, at most
two side by side at four jobs: `iqe_h1` at 0feef01, `iqe_l2` at 14674b3,
`iqe_1g2` at 03f3ea2, each **SIGNOFF OPEN (28 checks pass, `rtl` open)**
with only the levels' `tool:` rows open, tried again with the same items.
`iqe_1g2` was built at 03f3ea2; the commits after 14674b3 (`iqe_l2`) and
0feef01 (`iqe_h1`) change nothing that those levels' stages read, and a
build of `iqe_h1` at 753c51a gave its DEF again. `.ci/run` on a clean
checkout of 03f3ea2 (the later commits hold records and documents only)
with an empty `HOME` passed in 31 min 7 s. `signoff run ... --release` at
ef2588b, at `iqe_h1` and `iqe_1g2` side by side: **SIGNOFF FAIL (29 checks
pass, `lock` and `record` included; `rtl` fails alone)**, since the release
bars admit no open item, as at release 1.8; `iqe_l2` had no release run.

Release 1.8.1 builds from commit 03f3ea2 (the layouts), with its records
and documents in the commits after it. Release 1.8 builds from 24b82d1;
its views of `iqe_l2`, `iqe_1g2` and `iqe_h1` were built again from 66815ea
for the insertion delay comparison.

## Release 1.8

Release 1.8 mends two defects of the register file, which every level
shares, and takes the four levels through layout and sign-off again (run
record 019). The ports, pins and their order, outlines, macros, modes,
budgets, spare and revision cells are unchanged.

- A read of `REC_SEQ` at an unaligned address (0x041 to 0x043) got SLVERR
  but took the snapshot, so the other `REC_*` words showed the next record.
  The snapshot now needs address bits [1:0] at zero, the same check that
  makes the read unmapped.
- `STATUS.window_full` cleared one `clk` edge after a window restart, so a
  `STATUS` sampled in the cycle after a deferred restart read 0x25 in place
  of 0x24. The bit now clears at the restart edge, with the running k, the
  block count and the window sums.

The testbench's `axi` and `solver` runs check both cases to the cycle. They
fail at every level on the RTL before the repair (957cfc9) and pass after
it. The specification's new limits set `cells` to the planned size (50,000,
and 58,479 at `iqe_l2`), and every level is within 1.5 times it. The
interface, the specification and the solver chapter were corrected where a
reader had to guess, the solver chapter lists the program word by word, and
its accuracy statement is a figure that the model's self-test checks.

Layout (run 019, layout of 24b82d1). Each level was built again from
the mended RTL at four router threads and read by sign-off's slack check
before its record run:

- `iqe`: one tap input at +7.71 ps of hold at FF gets 2.3 ps of extra
  margin at the ECO stage (`flow/eco/hold_ends_iqe.tsv`).
- `iqe_l2`: setup read +74.3 ps from a history macro into the window sums,
  where the flow read +81.4 ps, since sign-off times the trunk into the
  east column's delay cell 8.9 ps later. The flow now times the macros'
  arcs 5 % later at this level: +98.0 ps.
- `iqe_1g2`: a capture macro's write data read +6.96 ps of hold at FF, where
  the flow, with the macro clock 6.8 ps earlier, read +13.79 ps.
  `scripts/hold_ends.py --macros --macro-extra 7` lists the macro, and the
  ECO stage pads its inputs: +9.92 ps.
- `iqe_h1`: its first build took a core 0.054 um narrower than release
  1.7's, because the derivative's core was not yet among the released ones.
  It is now, and the outline is release 1.7's. On that outline the tree
  stage left the register file's and the accumulator's clock gates on
  their own nets (run 019), so the hold buffers rose to 1,664, and one
  register end at +8.999 ps of hold at FF gets 1.0 ps of extra margin
  (`flow/eco/hold_ends_iqe_h1.tsv`, in `flow/eco/release_1_8/` since
  release 1.8.1).
- The hold-end lists of release 1.7 (`flow/eco/release_1_7/`, for `iqe_l2`
  and `iqe_h1`) named ends of that release's layouts. They stay outside the
  build and run at a06db93.

Met at every level: setup (+80 ps at 941 ps), hold at FF of +9.0 ps on every
kind of end, the crossing window, power, drop, utilization, SLVT, sinks, no
macro clock edge with `ce_in` low, the bench figures, routing, DRC, LVS,
mutants and coverage. Met now, missed before: the `clk` skew of
`iqe_h1` and the hold at FF of `iqe_l2`. Missed:

- Hold buffers at `iqe` (962 against 909), `iqe_l2` (1,088 against 1,086),
  `iqe_1g2` (1,184 against 960) and `iqe_h1` (1,664 against 1,053). At the
  first three most pad the port inputs, whose hold budget of 0 ps from the
  mean clock arrival needs some 25 ps on each short path; at `iqe_h1` 812
  pad register data, 611 of them in the register file. The `iqe_l2` layout
  without the macro guard took 1,058 and missed setup.
- The hand-off timing check at `iqe_h1`: the hand-off constraints, with one
  reference pin for `axi_clk` at both corners, read the AXI ports' slack up
  to 1.20 ps below the block's own constraints, against the check's 1 ps.
- The `clk` skew of `iqe_1g2` at SS, 15.02 ps at sign-off against 15.0 ps
  (13.0 ps by the clock tree check).
- The release 1.4 robustness band on register data, not measured again.

Sign-off of release 1.8 (run record 019): `signoff run ... --record` once
at each level, at most two side by side at four jobs. `iqe`, `iqe_l2` and
`iqe_1g2` ran at f4e27b4 on the layouts of 62f47cb, which the layout commit
24b82d1 builds again DEF for DEF, and `iqe_h1` at 24b82d1. Each ended
**SIGNOFF OPEN (28 checks pass, `rtl` open)** and wrote its level's rows of
`runs/signoff.csv`. The `rtl` items are the `tool:` rows of release 1.7,
tried again: the register pairing at every level, `s_axi_rresp[1]` at
`iqe`, `iqe_l2` and `iqe_1g2`, and the history macro's write data at
`iqe_h1`. `signoff run ... --release` at 7dc881e, at `iqe` and `iqe_h1`:
**SIGNOFF FAIL (29 checks pass, `lock` and `record` included; `rtl` fails
alone)**, since the release bars admit no open item, as at release 1.7.
`iqe_l2` and `iqe_1g2` had no release run. `.ci/run` on a clean checkout of 24b82d1
with an empty `HOME` passed in 27 min 40 s, beside a sign-off run.

The insertion delays of `iqe_h1` come up to 29.0 ps earlier than at
release 1.7 (`axi_clk` at SS, 13.6 ps for `clk`). Its `axi_clk` now
arrives 5.9 ps after `iqe`'s at FF, against 19.8 ps at release 1.7 (clock
tree check). A top level balanced to release 1.7's views
must take this release's (integration notes of `iqe_h1`, section 4).

`make lockstep` at `iqe_h1` on the mended RTL found no difference in
37,997,230 comparisons, and `make lockstep-fault` failed on both planted
faults. The ECO drills were not run on the new layouts.

Release 1.8 builds from commit 24b82d1 (the layout), with its records
and documents in the commits after it. Release 1.7 builds from a06db93,
release 1.6 from d70165b, release 1.5 from a1cf96a, release 1.4 from
4e5b6e0, release 1.3 from 18d4298, release 1.2.1 from 236d797 and release
1.1 from bbfbba7. Release 1.7's views were built again from a06db93 for the
insertion delay comparison of the integration notes; the older releases
were not built again.

## Release 1.7

Release 1.7 adds the cost-down derivative `iqe_h1`: the one-lane block at
941 ps with its sliding-window history in one `fakeram7_256x256` in place
of the three `fakeram7_64x256`, so five macros in place of seven and an
outline 9.9 % smaller, with everything at its ports that of `iqe`, cycle by
cycle (section 12 of the specification, run record 018). The pins and their
order, clocks, modes, port budgets, register map, `ID`, spare and revision
cells, testbench and constraints are `iqe`'s. `iqe`, `iqe_l2` and `iqe_1g2`
were rebuilt from the release's layout commit and their GDS is the same as
release 1.6's (below), so their release 1.6 sign-off stands.

What the trial found (the derivative's first RTL through the tree stage
with scan flops, clock gates on their pins, macro branches, OCV,
uncertainty and propagated clocks, before any routing; run 018 section 1):

- Synthesis: 53,382 cells and 13,532 um2 with the macros against 52,627
  and 15,124 um2 at `iqe`; the outline from the measured area, 131.652 x
  210.600 um (27,726 um2), inside the specification's 26,000 to
  28,500 um2.
- No setup end under +80 ps after the tree: the solver's Y datapath was
  worst at +87.0 ps, the single macro's outputs into the window sums
  +101.7 ps (`iqe`'s three +102.5 to +114.2 ps), the history gate enable
  +153.1 ps, the macro inputs +216.0 ps, and the staging flops and their
  gate enables over +450 ps.
- The staging flops' hold was the question the bins could not show: at the
  first routed builds the shift from one staged slice into the other took
  190 hold buffers, and the staging flops loading straight from the macro,
  whose typical-only clock-to-output does not grow at SS, took 407 at SS.

What changed:

- RTL: the parameter `HISTORY_MACROS` (3 at `iqe`, `iqe_l2` and `iqe_1g2`,
  1 at `iqe_h1`, any other value stops elaboration) and the wrapper
  `iqe_sram_256x256`. With 1, block n's slice s lies at word 3 (n mod 64) +
  s; the leaving block's first two slices are read in C - 3 and C - 2 into
  512 staging flops, each slice behind a clock gate of its own, and count
  only under a flag that a restart or core reset clears; the third slice
  is read as at `iqe`, and the new block's slices are written at the window
  close and the two cycles after from a captured address. Every address
  and enable comes from a flop. With 3, the netlists of the released levels
  are the same, byte for byte, as release 1.6's.
- The level `iqe_h1` (`LEVEL=iqe_h1`, `design_h1.json`,
  `signoff/iqe_h1.toml`, `build/iqe_h1/`, suffix `_h1`), the constraints'
  macro derate on every fakeram, and the history macro's views chosen by
  level in synthesis, the stages and the checks.
- The lockstep bench (`make lockstep`, `make lockstep-fault`) and the GDS
  comparison of rebuilt released levels (`make gds-compare`).
- Flow, at `iqe_h1` only: the history column set 40 ps ahead at the tree
  stage and trimmed to 60 ps (capture 52 ps) inside the released bands,
  joined clock gates judged at SS as well as FF, and the one register end
  that sign-off read under +9.0 ps of hold at FF padded at the ECO stage
  (`flow/eco/release_1_7/hold_ends_iqe_h1.tsv`).
- Hand-off: `views.txt` names `history_macros`, and the hand-off check
  holds it to the build and the netlist's history macros. `make test` runs
  the four levels two at a time, and `make signoff` runs at `SIGNOFF_JOBS`
  (4) jobs.

Figures of `iqe_h1` (run 018, layout of a06db93, sign-off of a clean
checkout of that commit) beside `iqe` (release 1.6, run 017; its GDS is the
same at this release). Hold at FF is sign-off's by kind of end, setup is at
SS, power is sign-off's at TT over the whole workload run.

| Figure | `iqe` 1.6 | `iqe_h1` 1.7 |
|---|---|---|
| Outline | 138.672 x 221.940 um, 30,776.9 um2 | 131.652 x 210.600 um, 27,725.9 um2 (9.9 % less) |
| Macros (Liberty area) | 4 x 256x64, 3 x 64x256 (7,477.3 um2) | 4 x 256x64, 1 x 256x256 (5,602.0 um2) |
| Synthesized cells; routed cells without spares | 52,620; 57,927 | 53,086; 58,568 |
| Utilization at the floorplan without and with spares; routed | 54.06, 54.42 %; 56.90 % | 53.99, 54.44 %; 57.34 % |
| Setup at SS, `func` and `shift` | +99.8, +388.0 ps | +116.4 ps (solver Y multiplier), +371.6 ps |
| Hold at FF, tap, AXI, register data, scan, macro input | +9.18, +10.44, +9.02, +10.02, +16.95 ps | +9.87, +10.68, +9.37, +10.09, +20.35 ps |
| Hold buffers (spares apart), tap, AXI, register data | 1,053: 380, 179, 356 | 1,067: 399, 285, 213 |
| `clk` skew, latency at SS (sign-off) | 12.1, 339.4 ps | 17.2, 373.7 ps |
| Crossing window, late and early | 32.3, 48.3 ps | 32.8, 48.7 ps |
| Power at TT on the workload | 33.95 mW | 31.05 mW |
| of which macros; without the macros' planning values | 18.81 mW; 23.15 mW (10.80 mW planned) | 15.55 mW; 23.25 mW (7.8 mW planned) |
| Static drop VDD, VSS | 0.95 %, 1.95 % | 1.20 %, 1.57 % |
| SLVT share without spares | 7.2 % | 8.7 % |
| Macro clock edges with `ce_in` low, outside reset | 0 of 338,520 | 0 of 338,520 (five macros) |
| Mutants, control mutants caught; coverage | 100 %, 90.0 %; 99.6 % lines, 98.6 % branches | 100 %, 90.0 %; 99.6 % lines, 98.6 % branches |

The area saved is 3,051 um2 of outline (9.9 %); the synthesized netlist
has 466 cells more (the staging flops and the write select) and 1,875 um2
less macro. The power saving of 2.90 mW is mostly the planning values
(10.80 to 7.8 mW); without them the derivative takes 0.10 mW more than
`iqe`, within the 23.5 mW bound. The macros' power is an estimate: the
256x256 is planned at 3.0 mW, derived in section 12.4 of the specification
from the two figures that the specification prices.

Lockstep: `make lockstep` runs `iqe` and `iqe_h1` side by side on one
stimulus and compares every output and every AXI read at both clocks'
edges, over the seven runs of the locked testbench and 144 directed cases
that land a `WINDOW` write, an `axi_rst_n` pulse and an `rst_n` pulse in
each cycle from C - 3 to C + 4 around the accumulator close, from k = 6 and
from k = 0, with the window full, newly full and filling: no difference in
37,895,996 comparisons. `make lockstep-fault` sees it fail with the
derivative's window close a cycle late and with the staged slices kept
across a restart. It covers the RTL only, moves k between 6 and 0 only in
the directed cases, and never resets both domains in one cycle.

Met: setup (every path at +80 ps or more in both modes), hold at FF of
+9.0 ps on every kind of end, the crossing window on both sides, power
within 32.0 mW and within 23.5 mW without the planning values, the static
drop, utilization at the floorplan, the outline goal, SLVT and sinks, no
macro clock edge with `ce_in` low outside reset, no lockstep difference,
the reset bounds, the bench figures (block 1,024 cycles, moment latency 8,
update latency exactly 1,024, interval 1,024), 0 router markers, DRC and
LVS, spares and revision cells with their check, the LEF's signal pins,
mutants and coverage. `make equiv` and `make equiv-clones` at `iqe_h1` pass
(749 clones mapped).

Missed, each with its row in `signoff/pending`:

- Hold buffers, 1,067 against `iqe`'s 1,053 (tap 399, AXI 285, register
  data 213, other 147). Tried: two staging gates in place of the shift
  (1,306, of which 407 on the staging flops), the history column set
  40 ps ahead at the tree stage (1,101), and the trim aims with joins
  judged at SS (1,066; 1,067 with the hold end padded). The joined clock
  gates hold some 850 buffers off: sending them back (a join bound of
  3 ps, or the tree's span) took the count to 1,882 and 1,950. The AXI
  inputs take 106 more than at `iqe`, with `axi_clk` 19.8 ps later at FF,
  balanced to a register tree that the builder made two levels deeper.
- `clk` skew at SS, 17.2 ps at sign-off (18.4 ps by the clock tree check)
  against 15.0 ps: the accumulator total gate's registers come early and
  the holding register's late, both joined to other gates' nets for hold.
  Tried: the joins judged at SS (20.3 to 18.4 ps by the check, kept), a
  join bound of 3 ps (15.9 ps) and the tree's span (12.4 ps), the last two
  not kept for their hold buffers.
- `iqe`'s own bound of 909 hold buffers and the other release 1.6 rows,
  which stand as they were, since the released layouts did not change.

Released levels: `iqe`, `iqe_l2` and `iqe_1g2` built from one checkout of
a06db93 at four threads were compared with the same levels built from
d70165b on the same machine (`make gds-compare GDS_REFERENCE=...`): every
record is the same apart from the library's and cells' dates, at all three
levels, so their release 1.6 figures and sign-off stand; `make
gds-compare-fault` failed on a moved coordinate as it must. The `rtl` rows
of the three were tried again (`signoff run ... --only rtl`): the same
items fail as at release 1.6 (`iqe`: `s_axi_rresp[1]` and the register
pairing; `iqe_l2` and `iqe_1g2`: `s_axi_rresp[1]`, `s_axi_bresp[1]` and
the pairing), so the rows stay.

Sign-off of release 1.7 (run record 018):

- `make signoff LEVEL=iqe_h1` on a clean checkout of a06db93 (`build/`
  empty, an empty `HOME`, 43 min 45 s): the flow, the project's layout
  checks, the macro clock edge check and the hand-off check passed, and
  sign-off ended **SIGNOFF FAIL (28 checks pass; `rtl` and `record`
  fail)**, since that commit had no `rtl` rows for the level and no
  recorded figures yet.
- The `rtl` items that fail at `iqe_h1` are the register pairing and the
  history macro's write data (256 of 567 macro inputs), whose select
  registers the clone stage copied 31 and 15 times. Both pass, 7 of 7
  items, on the derivative's netlist before cloning and with the clones
  folded back, so they are `tool:` rows of this level (120e7c8).
- `signoff run signoff/iqe_h1.toml --record` at 120e7c8, same layout:
  **SIGNOFF OPEN (28 checks pass, `rtl` open)**, which wrote the level's
  rows of `runs/signoff.csv` (7e2af26).
- `signoff run signoff/iqe_h1.toml --release`, once, at 7e2af26 (35 min
  47 s): **SIGNOFF FAIL (29 checks pass, `record` and `lock` included;
  `rtl` fails alone)**, since the release bars admit no open item, as at
  the released levels. Sign-off ran at most two at a time at `-j 4`.

ECO drills on the release base of `iqe_h1` (run 018), each started from a
copy of the release database: the revision drill 0x01 to 0x02 and the
spare drill (12 spares, 11 of group 23 and one of group 22) each left 0
router markers and passed `frozen` (no cell added, removed, resized or
moved; 2 and 16 nets rerouted), `slack` (+116.4 ps at SS, +9.37 and
+9.38 ps at FF), `equiv`, `routing` and `lvs`. Each passed `drc` on every
seed that the window search kept (seeds 1 and 4, and 1, 2, 3 and 23), and
`make eco-drill-cover` found every rerouted net inside the windows read;
`make eco-drill-cover-fault` failed on its two planted faults as it must.
No drill is released.

`.ci/run` on a clean checkout of ab6c434 (the release records) with an
empty `HOME` passed in 24 min 52 s, the four levels two at a time, the
lockstep bench and its faults at `iqe_h1` included.

Release 1.7 builds from commit a06db93 (the layout), with its records and
documents in the commits after it. Release 1.6 still builds from d70165b,
and was built again from it in this release for the comparison above.
Release 1.5 builds from commit a1cf96a (its records at d8d9f6e), release
1.4 from 4e5b6e0 (its records at e27f632), release 1.3 from 18d4298,
release 1.2.1 from 236d797 and release 1.1 from bbfbba7; these were not
built again in this release.

## Release 1.6

Release 1.6 adds the speed grade `iqe_1g2`, the one-lane block closed at
833 ps (1.2 GHz) with `axi_clk` at 1,666 ps, and holds the `clk` to
`axi_clk` crossing window on both sides at every level (run record 017).
`iqe` and `iqe_l2` are rebuilt and taken through sign-off again from the same
commit.
The pins and their order, modes, absolute port budgets, macros, spare and
revision cells, testbench and limits of the 941 ps levels are those of
release 1.5, and `iqe_1g2` takes them with `iqe`'s outline.

What the trial found (release 1.5's RTL taken through the tree stage at
833 ps with scan flops, clock gates on their pins, macro branches, OCV,
uncertainty and propagated clocks, run 017 section 1):

- The history column's clock gate enable missed setup by 3.1 ps. It was
  launched from the register tree into a gate on the clock pin, and since
  the repair works on the worst end first it held back every other path
  (solver multipliers at +3.0 ps, window sums at +9.7 ps).
- The window sums read from the history macros came at +23.1 ps, against
  the +80 ps that paths from a macro output must keep at SS because the
  macros have typical views only.
- No capture gate enable, macro input, crossing or moment multiplier was
  under +29.9 ps. The crossing from `axi_clk` to `clk`, with 117.7 ps of
  setup at 941 ps, would have been about +10 ps at 833 ps.
- Sign-off read the worst setup of each kind of end within -7.1 to +15.5
  ps of the flow's on release 1.5's layouts, which sets the speed grade's
  repair aim at +20 ps.

What changed:

- RTL, at every level: the history column's enable and address are
  registered a cycle ahead of the access (7 flops, section 4.3 of the
  specification). After the tree the worst path rose from -3.1 to
  +44.1 ps in the trial.
- One build variable, `LEVEL`, chooses the design file, configuration,
  limits, constraints, build folder and document suffix; `LANES` follows
  from it. The speed grade's constraints are generated from the block's
  with the periods changed (`make level-constraints`), its design file
  runs the bench and the power at 1.2 GHz, and CI runs all three levels.
- Flow settings by level (section 11 of the specification): at 833 ps a
  +20 ps repair aim, the macros' arcs timed 30 % later in the flow than
  in the constraints and their clock pins given 10 ps more setup uncertainty, so that paths from
  a macro keep +80 ps and paths into one +25 ps at sign-off, and the
  history column held 76 to 84 ps ahead at FF in place of 57 to 60 ps.
- Crossing window: defined on each side as the smaller of hold at FF and
  setup at SS over the crossings; `make crossing-window` reports both
  sides with the path that sets each. The ECO stage repairs both checks
  against 22 ps late and 38 ps early (40 ps at `iqe_l2`); the stages
  before it keep release 1.5's 18 and 22 ps, since the wider window there
  made the tree stage refuse every gate join (1,588 hold buffers at
  `iqe`).
- Tree and ECO stages, from the first builds' logs (run 017 section 3):
  each macro leaf that runs over 1 ps ahead of its column's latest macro
  is sized (the middle history leaf sat beside the spine, 3.3 ps ahead);
  each gate of a joined group is sized to the least hold shortfall at FF
  within the group's spread at FF and SS; and a joined gate more than
  5 ps before the group's earliest branch goes back to its own net, as
  one more than 5 ps after its latest did.
- `scripts/drc_windows.py` accepts shapes within half the layout's 1 nm
  grid step of a window edge, which the spare drill of release 1.5 needed,
  and `make drc-windows-grid` sees it refuse windows a step or more off.

Figures beside release 1.5 (runs 016 and 017). Hold at FF is sign-off's by
kind of end, setup is at SS, power at TT over the whole workload run, and
the crossing window is `make crossing-window`'s on the final database
(release 1.5's row gives hold at FF only, its definition then).

| Figure | `iqe` 1.5 | `iqe` 1.6 | `iqe_l2` 1.5 | `iqe_l2` 1.6 | `iqe_1g2` 1.6 |
|---|---|---|---|---|---|
| Setup at SS, `func` and `shift` | +107.1, +363.7 ps | +99.8, +388.0 ps | +96.4, +329.5 ps | +93.7, +349.1 ps | +41.6, +214.8 ps |
| Hold at FF, tap, AXI, register data, scan, macro input | +10.5, +10.2, +9.9, +10.1, +11.7 ps | +9.18, +10.44, +9.02, +10.02, +16.95 ps | +9.7, +10.0, +9.4, +10.1, +15.65 ps | +6.71, +10.00, +8.65, +10.29, +16.73 ps | +9.10, +12.41, +9.34, +9.88, +13.09 ps |
| Hold buffers, tap, AXI, register data | 890: 348, 189, 134 | 1,053: 380, 179, 356 | 1,060: 478, 195, 269 | 1,321: 492, 185, 517 | 1,141: 480, 314, 249 |
| `clk` skew, latency at SS | 12.0, 342.4 ps | 12.1, 339.4 ps | 17.3, 332.8 ps | 12.7, 329.9 ps | 24.5, 381.4 ps |
| Crossing window, late and early | 29.0, 42.8 ps (hold only) | 32.3, 48.3 ps | 28.1, 44.5 ps (hold only) | 34.9, 50.4 ps | 35.5, 48.3 ps |
| Power (macros, clock, other) | 34.10 mW (18.81, 3.65, 11.64) | 33.95 mW (18.81, 3.49, 11.65) | 30.31 mW (16.00, 3.18, 11.13) | 30.44 mW (16.00, 3.22, 11.22) | 38.88 mW (21.15, 4.37, 13.36) |
| Static drop VDD, VSS | 1.00 %, 1.95 % | 0.95 %, 1.95 % | 0.80 %, 1.55 % | 0.86 %, 1.55 % | 1.13 %, 2.21 % |
| SLVT share without spares | 8.9 % | 7.2 % | 9.7 % | 9.4 % | 10.6 % |
| Synthesized cells; routed cells without spares, utilization | 52,713; 58,030, 56.90 % | 52,620; 57,927, 56.90 % | 57,412; 63,443, 56.97 % | 57,671; 63,647, 57.21 % | 52,972; 59,039, 57.35 % |
| History macros ahead of the registers at FF | | 58.1 to 58.5 ps | | 56.3 to 56.7 ps | 83.2 to 83.6 ps |

Met: setup at every level (every path at +80 ps or more at 941 ps, and at
833 ps every path met with +116.3 ps from a macro output and +267.5 ps into
a macro input); the crossing window on both sides at every level, which
closes release 1.5's open crossing rows; power within 37.0, 33.0 and
40.0 mW; hold at FF of +9.0 ps on every kind of end at `iqe` and
`iqe_1g2`; the `clk` skew at `iqe` and `iqe_l2`, which also closes
release 1.5's open row on the derivative's skew (15.0 ps); utilization at
the floorplan within 54 ± 0.5 % at every level, with `iqe_1g2` in `iqe`'s
outline; no macro clock edge with `ce_in` low outside reset; the reset
bounds, bench figures, drop, SLVT and sink limits; 0 router markers, DRC
and LVS; spares and revision cells with their check; the outline goals and
the LEF's signal pins. The 941 ps levels' Liberty insertion delays lie
within 7.3 ps of release 1.5's, so no interface change; the speed grade's
notes give its outline, pins and insertion delays against `iqe`'s.

Missed, each with its row in `signoff/pending`:

- Hold buffers at every level: 1,053 against 909, 1,321 against 1,086 and
  1,141 against 960. Tried: the crossing window repaired at the ECO stage
  only (1,588 to 1,258 at `iqe`), the joined gates sized to the least hold
  shortfall (1,258 to 933 at `iqe`, 1,391 to 1,214 at `iqe_l2`), and the
  skew bounds on those sizes and on the joins, which took them back to
  1,053 and 1,321 for skews of 12.1 and 12.7 ps in place of 19.4 and
  31.0 ps. The rest lies in the register copies between gated branches
  and in the port inputs; at 833 ps every AXI input chain is of BUFx2
  cells (314 buffers for 65 ends, against 179 of mostly BUFx4 at `iqe`),
  which was seen but not changed.
- The speed grade's `clk` skew, 24.5 against 15.0 ps: the joined
  accumulator and holding-register branches come about 13 ps after the
  bulk of the registers at SS and the lane-total branch about 11 ps
  before it, while the joins are judged at FF, where they lie within 4 ps.
  A join bound at SS (7 ps from the mean) left the joins as they were and
  was not kept.
- Hold at FF at `iqe_l2`: tap input +6.71 ps and register data +8.65 ps
  against +9.0 ps. The ECO stage's list of hold ends
  (`scripts/hold_ends.py`) made from this run's sign-off is the known
  remedy; it was found on the release run and not applied in this release.
- The derivative's history column, 56.3 to 56.7 ps ahead at FF on the
  routes against the specification's 57 to 60 ps: the trim set 57.6 ps on
  its estimate, and the clock tree check holds each macro only to 25 to
  60 ps. Its inputs keep +16.73 ps of hold at FF.
- Release 1.4's open targets: 826 hold buffers at one lane (1,053) and the
  robustness band, not measured again.

Sign-off of release 1.6, from one clean checkout of d70165b with `build/`
empty and an empty `HOME` (run record 017):

- `make signoff` at each level, the three side by side: the flow, the
  project's layout checks, the macro clock edge check and the hand-off
  check passed at every level. The sign-off step itself was ended by the
  machine's out-of-memory killer with the three runs at `-j 8` (47 GB), and
  was run again on the same layouts, two at a time at `-j 4`, as below.
- `signoff run signoff/iqe_1g2.toml --record` at 6b5987d: **SIGNOFF OPEN
  (28 checks pass, `rtl` open)**, which wrote the speed grade's rows of
  `runs/signoff.csv` (1ad5844). `iqe` and `iqe_l2` were not recorded again:
  their release runs' `record` check passed against release 1.5's rows.
- `signoff run ... --release`, once at each level (`iqe` at 6b5987d,
  `iqe_l2` and `iqe_1g2` at 1ad5844): **SIGNOFF FAIL (29 checks pass,
  `record` included; `rtl` fails alone)** at each, in 42 min 56 s, 43 min
  2 s and 38 min 53 s, since the release bars admit no open item.
- The `rtl` rows are the sign-off command's fault with the clone stage's
  register clones (`signoff/pending`): at every level the AXI response
  outputs and the register pairing, while the equivalence proofs
  (`make equiv`, `make equiv-clones`, and sign-off's `equiv` of the final
  netlist against the synthesized one) and the gate-level bench runs pass.

ECO drills on the release 1.6 bases (run 017), each started from a copy of
its level's release database after the release runs: the revision drill
0x01 to 0x02 at every level and the spare drill (12 spares of group 21) on
`iqe` and `iqe_1g2`. Each left 0 router markers and passed `frozen` (no
cell added, removed, resized or moved; 2, 15, 2, 2 and 17 nets rerouted),
`slack` (setup at SS and hold at FF as released), `equiv`, `routing` and
`lvs`. Each passed `drc` on every seed that the window search kept (seeds
1 and 6, 1 and 2, 1, 2 and 6, 3 and 4, and 1, 6 and 7), and
`make eco-drill-cover` found every rerouted net inside the windows read,
so all five drills are DRC-clean on the windows that hold their patch;
`make eco-drill-cover-fault` failed on its two planted faults as it must.
No drill is released.

`.ci/run` on a clean checkout of 8e1b9bd with an empty `HOME` passed in
22 min 14 s, the three levels side by side. A first run on c8462db
stopped because the speed grade synthesized into `iqe`'s folder under
`make test`, which 8e1b9bd mends.

Release 1.6 builds from commit d70165b; its sign-off rows, records and
documents are in the commits after it. Release 1.5 still builds from
commit a1cf96a (its records at d8d9f6e): in
run 017 it was built again at both sizes through the hand-off views, which
passed their check and gave the integration notes their earlier figures.
Release 1.4 builds from 4e5b6e0 (its records at e27f632), release 1.3 from
18d4298, release 1.2.1 from 236d797 and release 1.1 from bbfbba7; these were
not built again in this release.

## Release 1.5

Release 1.5 stops each SRAM macro's clock in the cycles that do not use it,
and gates the other registers that the power trace shows clocked while they
hold (run record 016). It is an RTL release, and its reason is the power
table of release 1.4 (run 015). The outline, pins and their order, clocks,
modes, budgets, macros, limits, testbench, spare and revision cells are those
of release 1.4.

What the trace found, at TT on the workload over the whole run (the same
window for both releases):

- 20.0 mW of release 1.4's 49.44 mW at one lane (and of 48.13 mW at two) is
  the macros' clock pins. The kit's macro views charge 1.345 pJ on every
  edge of `clk` whatever `ce_in` says, 2.86 mW for each macro. The history
  macros are accessed in two cycles of each window close, and each capture
  buffer in 62 % of the cycles at one lane and 37 % at two.
- The solver's two register files (1,536 flops each) are clocked in every
  busy cycle while a word is written in few of them (1.98 mW), and the
  staged and released correction matrices in every cycle while they change
  once in each update (0.51 mW).
- The live record's counters (0.84 mW), the synchronous reset copies (0.34
  mW), the capture registers at two lanes (0.40 mW) and the window adders
  at two lanes (0.37 mW, combinational) were not gated.

What changed:

- RTL: one clock gate for each ping-pong index of the capture buffers and
  one for the history column, each enabled by its macros' own access, with
  `ce_in` as it was; one gate for each solver register file and one for the
  correction matrices. Every gate takes `scan_en` like the others. Section
  3.4 of the specification gives the gates and derives the enable's lead,
  section 4.3 the RTL freeze table and section 6.1 the power.
- Each macro branch now starts at its gate on the `clk` pin, in place of the
  trunk buffer, so that the branch and its delay chain stop with it: the
  history gate is an ICGx8DC driving its trunk, the capture gates are ICGx4
  with a BUFx12f behind each. The history column is held 57 to 60 ps ahead
  of the registers and the capture buffers 50 to 60 ps, and the ECO trim
  picks the chain-end and spine sizes as a pair.
- Gate groups are joined within one clock only, and a gate whose subtree
  comes more than 5 ps late after a join goes back to its own net.
- The ECO stage pads the register ends that sign-off read under +9.0 ps at
  FF further (`scripts/hold_ends.py`, `flow/eco/release_1_7/hold_ends_iqe_l2.tsv`).
- `make macro-edges` runs the workload on a netlist and allows no macro clock
  edge in a cycle with that macro's `ce_in` low, outside reset; it runs on
  the final netlist in the layout checks and on the placed one in CI, and
  `make macro-edges-fault` sees it fail with a gate held open and with an
  enable one cycle too long. `make power-trace` gives the power by unit and
  kind beside another release.

The saving is judged against the kit's macro views, which charge the clock
pin on every edge. A compiled SRAM whose own enable stops its internal clock
would save less.

Figures beside release 1.4 (runs 015 and 016). Hold at FF is sign-off's,
by kind of end, and power is at TT over the whole workload run.

| Figure | `iqe` 1.4 | 1.5 | `iqe_l2` 1.4 | 1.5 |
|---|---|---|---|---|
| Power (macros, clock, other) | 49.44 mW (31.75, 4.36, 13.33) | 34.10 mW (18.81, 3.65, 11.64) | 48.13 mW (31.75, 3.90, 12.48) | 30.31 mW (16.00, 3.18, 11.13) |
| of which macro clock pins | 20.01 mW | 7.07 mW | 20.01 mW | 4.27 mW |
| Hold buffers | 960 | 890 | 944 | 1,060 |
| of which tap, AXI, register data | 334, 205, 307 | 348, 189, 134 | 374, 190, 235 | 478, 195, 269 |
| Hold at FF, tap input | +10.9 ps | +10.5 ps | +10.3 ps | +9.7 ps |
| AXI input | +10.8 ps | +10.2 ps | +10.5 ps | +10.0 ps |
| register data | +9.3 ps | +9.9 ps | +9.1 ps | +9.4 ps |
| scan input | +9.0 ps | +10.1 ps | +10.2 ps | +10.1 ps |
| macro input | +7.8 ps | +11.7 ps | +7.65 ps | +15.65 ps |
| `clk` skew, latency at SS | 17.2, 327.7 ps | 12.0, 342.4 ps | 15.0, 332.8 ps | 17.3, 332.8 ps |
| Setup at SS | +87.9 ps | +107.1 ps | +80.5 ps | +96.4 ps |
| Crossing hold at FF, `clk` to `axi_clk` and back | 29.0, 45.9 ps | 29.0, 42.8 ps | 28.5, 48.3 ps | 28.1, 44.5 ps |
| Static drop VDD, VSS | 1.82 %, 2.61 % | 1.00 %, 1.95 % | 1.75 %, 2.58 % | 0.80 %, 1.55 % |
| SLVT share without spares | 12.9 % | 8.9 % | 8.5 % | 9.7 % |
| Routed cells without spares, utilization | 57,960, 57.35 % | 58,030, 56.90 % | 63,397, 57.23 % | 63,443, 56.97 % |

Met: power at both sizes (37.0 and 33.0 mW bounds); no macro clock edge
with `ce_in` low outside reset at either size; hold at FF of +9.0 ps or more
on tap, AXI, register data and scan ends and at least release 1.4's on macro
inputs (now above +9.0 ps too, which closes release 1.4's open target); the
one-lane hold buffers and skew within release 1.4's (and the skew within
release 1.2's 15.1 ps, which closes that open target); every path above the
setup repair's +80 ps aim; the drop, SLVT and sink limits; 0 router
markers, DRC and LVS; the outline, LEF signal pins, spares and revision
cells. The bench figures, the moment latency of 8 and the exact update
latency hold at both sizes on the RTL and at gate level, and the
equivalence proofs pass as in release 1.4.

Interface change: the `clk` insertion delay in the Liberty views moves by
more than 10 ps, because the macro branches now start at their gates. At
one lane it is 17.6 and 16.2 ps shorter at SS (shortest and longest path)
and 2.2 and 6.7 ps shorter at FF, and `axi_clk` 12.7 to 14.5 ps longer at
SS; at two lanes `clk` is 42.8 and 34.3 ps shorter at SS and 19.1 and 18.3
ps shorter at FF, and `axi_clk` within 2 ps. The integration notes give
both releases' figures.

Missed, each with its row in `signoff/pending`:

- The derivative's hold buffers, 1,060 against at most 944, and its skew,
  17.3 against at most 15.0 ps. The tap inputs are padded against a 0 ps
  budget from a reference register whose early arrival lies further below
  the mean than in release 1.4, and the register file's gate group keeps
  copies between branches whose shared net is slower once the other gates
  hang on it. Tried: gate joins judged by the shortfall in sum (worse), tap
  inputs repaired 1 ps rather than 2 ps beyond their budget (1,153), a late
  gate sent back to its own net (kept: 1,060 from 1,159 and 17.3 from 28.1
  ps), the shared net's driver resized (no size came nearer).
- The crossing window at FF from `axi_clk` to `clk`, 42.8 ps at one lane
  against 45.9 ps, and both ways at two lanes (28.1 and 44.5 ps against
  28.5 and 48.3 ps). The flow repairs the crossings against 28 and 32 ps.
  Repairing them at the ECO stage against 30 and 50 ps met both windows in
  a trial (30.7 and 50.8 ps, 30.9 and 49.9 ps) for 19 and 26 more hold
  buffers; the trial came after the release build had started and is not
  in release 1.5.
- Release 1.4's open targets of 826 hold buffers at one lane (890) and the
  robustness band on register data, which was not measured again.

ECO drills on the release 1.5 base (run 016), run alone after the release
runs. The revision drill 0x01 to 0x02 at both sizes and the spare drill on
`iqe` (12 spares of group 21) each left 0 router markers and passed
`frozen` (no cell added, removed, resized or moved; 2, 2 and 15 nets
rerouted), `slack` (setup +107.1 and +96.4 ps at SS, hold at FF as
released), `equiv`, `routing` and `lvs`. Their DRC was not run: the
window search found seeds 1, 2 and 6 covering the spare drill's patch, but
stopped on seed 3 for both one-lane drills, where `scripts/drc_windows.py`
rejects a window whose shapes start 0.04 nm outside a grid row (its
tolerance is 1e-6 um against the layout's 1 nm grid), and the DRC runs of
about 22 minutes each did not fit the time left in that release. So no drill counts as
DRC-clean on this base.

Sign-off of release 1.5, from a clean checkout of a1cf96a with `build/` empty
and an empty `HOME` (run record 016):

- `make signoff` at each size: **SIGNOFF FAIL**, on `record` (power and, at
  one lane, setup slack moved) and, at one lane, on `rtl`, whose comparison
  now also names `s_axi_rresp[1]` there while the derivative's no longer
  does; the pending rows were changed to match (222464b). The layout checks,
  the macro clock edge check and the hand-off check passed at both sizes.
- `signoff run ... --record` at each size (at 222464b, same layout):
  **SIGNOFF OPEN (28 checks pass, `rtl` open)**, which wrote the release 1.5
  rows of `runs/signoff.csv`.
- `signoff run ... --release`, once at each size (at d8d9f6e, same layout):
  **SIGNOFF FAIL (29 checks pass, `record` included; `rtl` fails alone)**.
- `.ci/run` on a clean checkout of 1562dd2 (the RTL, the check and CI) with
  an empty `HOME` passed in 18 min 45 s, and on a clean checkout of the
  records commit d8d9f6e in 19 min 10 s (a first run there stopped when the
  machine's disk filled, and passed when run again).

Release 1.4 still builds from commit 4e5b6e0 (its records at e27f632),
release 1.3 from 18d4298, release 1.2.1 from 236d797 and release 1.1 from
bbfbba7.

## Release 1.4

Release 1.4 traces the hold cost that release 1.3 brought and changes the
tree stage, the ports' budgets in the flow and the macro trim where the trace
put the causes (run record 015). It is a base-layer release: the RTL,
testbench, outline, pins and their order, clocks, modes, budgets, macros,
limits and spare and revision cells are those of release 1.3, and so is the
synthesized netlist of each size.

What the trace found:

- The rise was in register data between gated branches: shadow to snapshot,
  accumulators to their holding register, pending stamps to shadow and lane
  to lane total (at one lane 260 buffers in the register file against 119,
  115 in the holding register against 4).
- The tree builder had no bound on skew and reported 15.9 ps on the release
  1.3 netlist against 9.7 ps on release 1.2's. It sized four clock gates
  down to ICGx2 to ICGx5, hung gates that pass data to each other on
  branches one level apart and stretched one leaf cluster over 34 um. The
  registers did not move, and the release 1.2 netlist shows the same
  pattern through the fixed flow, so the cause is the builder's balance and
  not the placement around the revision row. The spares' share was not
  traced apart.
- The flow picked the register that the port budgets reference before any
  wire was estimated (mean `clk` arrival 142 ps against 199 ps with wires),
  so it padded the tap inputs against another edge than sign-off's.

What changed:

- The builder's skew is bounded at 10 ps (`tools/repair_options.tcl`), and
  clock gates below ICGx4 are barred while the tree is built.
- The tree, global route and ECO stages read the constraints after the wires
  are estimated or extracted. The flow repairs the tap and scan inputs
  against a budget 2 ps earlier than the SDC's, since sign-off read them up
  to 3 ps shorter.
- The tree stage aims the macro columns 50 ps ahead. The ECO trim brings
  each column 50 to 60 ps ahead, adds a first stage to a column left without
  a chain and sizes the port-end cell where a whole stage steps over the
  band.
- Gate pairs come from the register data ends within 20 ps, and gates that
  share a pair move as one group under the census guard.
- `make tree-trace` lists each clock gate's cell, net, depth, buffers and
  register arrivals at FF and SS from sign-off's tables, `make census-from`
  runs the flow from another netlist through the tree stage, and the hold
  census and `scripts/hold_buffers.py` count by kind of end.
- The drills' DRC counts only where the windows read cover every rerouted
  net (`make eco-drill-windows`, `make eco-drill-cover`), and the revision
  drill has a two-lane configuration.

Figures beside releases 1.2 and 1.3 (runs 012, 014 and 015). Hold at FF is
sign-off's, by kind of end.

| Figure | `iqe` 1.2 | 1.3 | 1.4 | `iqe_l2` 1.2 | 1.3 | 1.4 |
|---|---|---|---|---|---|---|
| Hold buffers | 826 | 1,252 | 960 | 1,009 | 1,158 | 944 |
| of which tap, AXI, register data | 356, 184, 200 | 332, 209, 480 | 334, 205, 307 | 425, 201, 180 | 447, 199, 306 | 374, 190, 235 |
| Hold at FF, tap input | +10.6 ps | +6.6 ps | +10.9 ps | +10.1 ps | +7.0 ps | +10.3 ps |
| AXI input | +11.7 ps | +9.8 ps | +10.8 ps | +10.7 ps | +10.6 ps | +10.5 ps |
| register data | +9.2 ps | +8.5 ps | +9.3 ps | +9.9 ps | +8.9 ps | +9.1 ps |
| scan input | +9.9 ps | +8.9 ps | +9.0 ps | +10.0 ps | +9.3 ps | +10.2 ps |
| macro input | +13.1 ps | +14.2 ps | +7.8 ps | +10.2 ps | +4.5 ps | +7.65 ps |
| `clk` skew at SS | 15.1 ps | 22.3 ps | 17.2 ps | 24.6 ps | 26.7 ps | 15.0 ps |
| Setup at SS | +109.6 ps | +107.7 ps | +87.9 ps | +107.9 ps | +101.3 ps | +80.5 ps |
| Power (macros, clock, other) | 48.82 mW | 48.87 mW | 49.44 mW (31.75, 4.36, 13.33) | 47.98 mW | 47.71 mW | 48.13 mW (31.75, 3.90, 12.48) |

Met: the derivative's hold buffers and skew; hold at FF of +9.0 ps or more
on tap, AXI, register and scan ends at both sizes; every path above the
setup repair's +80 ps aim (the derivative's history read into the window
sum at +80.5 ps); the drop, SLVT and sink limits; 0 router markers, DRC and
LVS; the outline, LEF signal pins, west port band, macro places, spares and
revision cells of release 1.3. The `clk` to `axi_clk` crossing window at FF
is 29.0 and 45.9 ps at one lane (release 1.3: 28.0 and 42.3 ps) and 28.5
and 48.3 ps at two (27.9 and 42.2 ps). The one-lane `clk` insertion delay in
the Liberty views is 14.0 to 23.1 ps shorter than in release 1.3, which the
integration notes give as an interface change; the derivative's moved by at
most 6.0 ps.

Missed, each with its row in `signoff/pending`:

- One-lane hold buffers, 960 against at most 826, and one-lane skew, 17.2
  against at most 15.1 ps (best 15.9 ps in trial G of run 015). What is left
  sits in the register file's gate group, whose joining the census guard
  refuses, and in subtree depths that sign-off's extraction reads later than
  the flow's estimates.
- Hold at FF on macro inputs, +7.8 and +7.65 ps against +9.0 ps: the history
  column's write data, with the column 54.7 and 53.8 ps ahead on the flow's
  extraction. The clock tree check bounds the advance at 60 ps.
- Power, 49.44 and 48.13 mW against 48.87 and 47.98 mW, from the bounded
  tree's clock power. No attempt to recover it was made.
- The robustness band on register data: from the release 1.2 netlist the
  census before repair has 165 and 203 register data ends against 120 and
  100 from the release 1.4 netlist (band 30), the excess in the register
  file's pending stamps to shadow copies. Scan, tap, AXI and macro input
  ends are within the band.
- Setup at SS fell by about 20 ps at both sizes, on the history macros' read
  into the window sum, as the history column came nearer the registers.

ECO drills on the release 1.4 base (run 015). A drill counts as DRC-clean
only where the windows that sign-off's DRC read cover every rerouted net of
the patch (`make eco-drill-windows`, `make eco-drill-cover`); the release
1.3 spare drill's 65 windows held none of its 16 rerouted nets, so its DRC
pass had not read the patch.

- Spare drill on `iqe`: `structure`, `frozen` (0 cells added, removed,
  resized or moved, 15 nets rerouted) and `drc` with seed 1 pass, and seed
  1's windows cover all 15 rerouted nets. `slack`, `equiv`, `lvs` and
  `routing` were not run on this base.
- Revision drill 0x01 to 0x02 on `iqe`: the ECO stage moved 2 bit nets with 0
  router markers and `frozen` passed; `slack` and `equiv` were stopped for
  memory, and no DRC windows were drawn.
- Revision drill on `iqe_l2` (new `signoff/iqe_l2_drill_revision.toml`): the
  ECO stage moved the same 2 nets with 0 router markers; no sign-off check
  ran on this base. On the release 1.3 base its `frozen`, `slack` and
  `equiv` pass.

Sign-off of release 1.4, from a clean checkout of 4e5b6e0 with `build/`
empty and an empty `HOME` (run record 015):

- `make signoff` at each size: **SIGNOFF FAIL (28 checks pass, `record`
  failed on the moved setup slack, `rtl` open)**; the hand-off check passed.
- `signoff run ... --record` at each size: **SIGNOFF OPEN (28 checks pass,
  `rtl` open)**, which wrote the release 1.4 rows of `runs/signoff.csv`.
- `signoff run ... --release`, once at each size: **SIGNOFF FAIL (29 checks
  pass, `record` included; `rtl` fails alone)**.
- The `rtl` rows ran again with signoff 1.6d and fail as before.
- `.ci/run` was not run on this release's commits; the last run passed on
  e8b2d47 (release 1.3). The changes since touch the layout from the tree
  stage on, scripts outside CI and documents, and CI runs the flow only to
  detailed placement.

Release 1.3 still builds from commit 18d4298 (its records at 9f26dd5),
release 1.2.1 from 236d797 and release 1.1 from bbfbba7.

## Release 1.3

Release 1.3 adds spare cells and revision cells to the base layers of both
sizes and shows on two drills that a change can then be made in metal
alone. The outline, pins and their order, clocks, modes, budgets, macros and
limits are those of release 1.2.

- `ID` [7:0] is the metal revision, 1 at release (interface, `ID`). It comes
  from eight pairs of a tie-high and a tie-low cell behind the wrapper
  `iqe_revision`, with each bit's net on one cell of its pair. The project
  define `IQE_REVISION` (make variable `REVISION`, 1 by default) gives the
  value to synthesis, the equivalence reference, the simulations and the
  testbench, which expects it. Both cells of each pair and their nets are
  kept and do-not-touch, and the floorplan stage fixes the pairs in the
  fifth row above the south edge, centred on the AXI pins. A design
  description without the define fails `make design-lanes`, and sign-off
  plants that fault at each size.
- The stage `2_3_spares`, after the scan flop swap, fixes groups of 24 LVT
  cells on a 25 um lattice over the standard-cell area, outside the macro
  halos and the port band east of the capture buffers: two `SDFHx1`, an
  `ICGx4`, 2-input NAND and NOR, AOI22, OAI22, XOR2, XNOR2, inverters and
  buffers of two drives, a tie-high and a tie-low. Inputs sit on the
  group's ties, outputs are open, the spare flops are on no chain and no
  tree, and the stitch stage, the tree stage, the chain trace and the
  floorplan check skip exactly the `spare_*` names. `make check-spares`
  (in CI) counts groups, kinds, distances and the revision pairs, and
  `make check-spares-fault` must see it fail on a moved spare flop and a
  split revision pair.
- The core M8 straps end at the core edge at both sizes, so both abstracts
  carry supply pins on M9 only. In release 1.2 both had M8 pin shapes at
  the west and east die edges.
- The tree stage keeps a clock gate pair move only if it leaves no more
  register data ends under 10 ps of hold. On the new netlist the one-lane
  tree met two further pairs in the register file, whose moves doubled
  those ends, raised the port skew of `clk` to 44.7 of 47.05 ps and the
  hold buffers to 1,848; both are now undone (run 014).
- `make integration-notes` writes the notes of both sizes from the release
  databases, with a section on the spare and revision cells, and
  `make spare-figures` gives the figures with and without the spares.
- RTL change after freeze: the revision cells (section "RTL freeze").

The figures that the spares move are listed below with and without them,
beside release 1.2 (runs 010 and 012, whose layouts release 1.2.1 kept).
Power is at TT on the workload, from sign-off; the spares draw 1.2 and
1.1 uW of leakage.

| Figure | `iqe` 1.2 | `iqe` 1.3 with | without | `iqe_l2` 1.2 | `iqe_l2` 1.3 with | without |
|---|---|---|---|---|---|---|
| Utilization at the floorplan | 53.97 % | 54.38 % | 54.02 % | 53.99 % | 54.36 % | 54.04 % |
| Utilization routed | 56.64 % | 57.22 % | 56.86 % | 56.83 % | 57.18 % | 56.87 % |
| Routed cells, no fill or taps | 57,385 | 59,028 | 58,188 | 63,498 | 64,149 | 63,381 |
| Hold buffers | 826 | 1,252 | 1,252 | 1,009 | 1,158 | 1,158 |
| SLVT share | 9.0 % | 11.7 % | 11.8 % | 7.9 % | 9.6 % | 9.7 % |
| Power | 48.82 mW | 48.87 mW | 48.87 mW | 47.98 mW | 47.71 mW | 47.71 mW |
| of which macros, clock, other | 31.75, 4.02, 13.05 | 31.75, 4.00, 13.13 | 31.75, 4.00, 13.12 | 31.75, 3.67, 12.57 | 31.75, 3.38, 12.58 | 31.75, 3.38, 12.58 |

Setup repair aims at +80 ps, and every path of both sizes is above it.
Hold at FF is met with less margin than in release 1.2 (+6.6 and +4.5 ps
against +9.2 and +9.9 ps), and the one-lane block takes 426 more hold
buffers, most of them in the register file and the accumulators' holding
register. The revision cells changed synthesis across the whole design
(52,113 cells against 51,947), and the cause of the rest was not traced.

ECO drills on `iqe`, on a copy of the release database, each with its own
sign-off configuration (`signoff/iqe_drill_revision.toml`,
`signoff/iqe_drill_spares.toml`) whose `[frozen]` holds the base layers,
pins, outline and the grid layers V7 to M9 to the release DEF. Neither is
released.

- Revision 0x01 to 0x02: bit 0's net moves to its tie-low cell and bit 1's
  to its tie-high cell, and 2 nets are rerouted. `frozen`, `slack`, `equiv`
  (against the synthesis at `REVISION` = 2) and `gatesim` (every run reads
  0x49514502) pass, with 0 cells added, removed, resized or moved. Setup and
  hold stay at +107.7 and +6.6 ps.
- One spare of each kind, a flop among them, in group 21, reading two
  register outputs and driving nothing live, with the flop and the clock gate
  on leaf nets of `clk`, 0.26 to 1.54 um from the centroids of their pins:
  `frozen` (0 cells added, removed, resized or moved, 16 nets rerouted),
  `structure`, `equiv`, `slack`, `routing` (0 router markers), `drc` and
  `lvs` pass. Setup stays at +107.7 ps and hold at FF is +6.7 ps.

Sign-off of release 1.3, from a clean checkout of 18d4298 with `build/`
empty and an empty `HOME` (run record 014):

- `make signoff` (`iqe`): **SIGNOFF OPEN (29 checks pass, `rtl` open)**.
- `make signoff LANES=2` (`iqe_l2`): **SIGNOFF OPEN (29 checks pass, `rtl`
  open)**.
- `signoff run ... --record` at each size, since the figures moved: **SIGNOFF
  OPEN (28 checks pass, `rtl` open)** at both, which wrote the release 1.3
  rows of `runs/signoff.csv`.
- `signoff run ... --release`, once at each size: **SIGNOFF FAIL (29 checks
  pass, `record` included; `rtl` fails alone, since the release bars admit
  no open item)** at both.
- `make handoff` at each size (inside `make signoff`): **PASS**, every port
  within 1 ps, with views of both sizes.
- `.ci/run` on a clean checkout of e8b2d47 with an empty `HOME`: passed in
  22 minutes 19 seconds, beside three running sign-offs.

Release 1.2.1 still builds from commit 236d797 (its records at fa45fdd),
and release 1.1 from bbfbba7.

## Release 1.2.1

Release 1.2.1 mends the testbench's reset trials, which failed at two
lanes, and changes no RTL, constraint or layout.

- The resets run started each trial block a fixed 1,024 x ((latency + 200) /
  1,024 + 1) cycles after the one before. Its checks after a core reset
  take up to 275 cycles, so at two lanes, where that rounds to 2,048, the
  next block was sent late (run 011). Each trial block now starts at the
  first whole 1,024-cycle spacing after the checks of the trial before
  have ended: 3,072 cycles at one lane, as before, and 3,072 or 2,048 at
  two, after a core reset or an AXI reset alone. At one lane the run is the
  same cycle for cycle, and every figure stays as in release 1.1.
- `signoff/iqe_l2.toml` plants the old spacing as a fault, which the bench
  fails ("block for edge 31813 sent late").
- The four pending rows of the testbench fault are removed, and the
  derivative's coverage and mutant checks run, in CI too.

Sign-off of release 1.2.1, from a clean checkout of 236d797 with `build/`
empty and an empty `HOME` (run record 013):

- `make signoff` (`iqe`): **SIGNOFF OPEN (28 checks pass, `rtl` open)**.
  Final DEF sha256 52bda5bb..., release 1.1's and 1.2's byte for byte.
- `make signoff LANES=2` (`iqe_l2`): **SIGNOFF OPEN (29 checks pass, `rtl`
  open)**. Final DEF sha256 26a0ca44..., release 1.2's byte for byte. The
  record matched, so no `--record` was run.
- `signoff run signoff/iqe_l2.toml --release`, once: **SIGNOFF FAIL (29
  checks pass, `record` included; `rtl` fails alone, since the release bars
  admit no open item)**.
- Both sizes' hand-off views, checks and notes are as in release 1.2.
- `.ci/run` on a clean checkout of 8be66a7 with an empty `HOME`: passed in
  18 minutes 35 seconds, with the derivative's coverage and mutant checks
  now in it, beside two running sign-offs.

Release 1.2 still builds from commit 2b1c6a5.

## Release 1.2

Release 1.2 adds the derivative `iqe_l2` and leaves `iqe` as released.

- One make variable, `LANES` (1 by default), carries the project define
  `IQE_LANES` into synthesis, the equivalence reference, the simulations and
  the hand-off, and names the build folder (`build/iqe_l2`) and the sign-off
  configuration (`signoff/iqe_l2.toml`, design description
  `design_l2.json`). The one-lane netlist and final DEF are unchanged, byte
  for byte (runs 011 and 012).
- The derivative's outline comes from its own synthesis by the block's
  floorplan stage. Its east macro column steps west until no M9 strap
  crosses its west halo strip or its east edge (3.308 um at two lanes), and
  row pieces narrower than the tap spacing are removed. Without this the
  first layouts broke M8.S.5, the VDD drop limit and M4.W.3 (run 011).
- The tree stage pairs clock gates by capturing gate (design review D4).
- The derivative's equivalence logs name both lanes, each hand-off set
  states its `LANES` and outline in `views.txt`, and two planted faults drop
  the define: in synthesis (caught by sign-off's `equiv`) and in the design
  description (caught by `make design-lanes`).
- `make lane-paths`, `make synth-units` and `make integration-notes` report
  the lane paths at placement, the cells by unit and the derivative's
  integration notes. CI tests both sizes (`make test`).
- The specification gains section 10 on the derivative and the design
  review D1 to D4. Its reset bounds now follow the constraints (finding I1).

Release 1.1 still builds from commit bbfbba7, and a build of 2b1c6a5 at
`LANES` = 1 gives the same final DEF.

Sign-off of release 1.2, from a clean checkout of 2b1c6a5 with `build/`
empty and an empty `HOME` (run record 012):

- `make signoff` (`iqe`): **SIGNOFF OPEN (28 checks pass, `rtl` open)**, the
  verdict of release 1.1 once recorded; the final DEF is release 1.1's, byte
  for byte, and its figures match `runs/signoff.csv`.
- `make signoff LANES=2` (`iqe_l2`): **SIGNOFF FAIL (24 checks pass; `record`
  fails, since `runs/signoff.csv` had no row for `iqe_l2`; `bench`,
  `coverage`, `mutants`, `gatesim` and `rtl` open)**.
- `signoff run signoff/iqe_l2.toml --record`: **SIGNOFF OPEN (24 checks pass;
  `bench`, `coverage`, `mutants`, `gatesim` and `rtl` open)**, which wrote the
  derivative's rows of `runs/signoff.csv`.
- `make handoff LANES=2` (inside `make signoff LANES=2`): **PASS**, every
  port within 0.49 ps of the derivative's own SDC at SS and FF in both
  modes, and `make handoff-check-mutant LANES=2` fails as it must.
- `signoff run signoff/iqe_l2.toml --release`, once: **SIGNOFF FAIL (25 checks pass, `record` included; `bench`, `coverage`,
  `mutants`, `gatesim` and `rtl` fail, since the release bars admit no open
  item)**
- `.ci/run` on a clean checkout of 1db5996 with an empty `HOME`: passed in
  15 minutes 56 seconds, beside a running sign-off.

Neither block is **signed off**, since only SIGNOFF PASS is. Open items
(`signoff/pending`, release 1.2.1):

| Pending row | Cause |
|---|---|
| `iqe:rtl:registers`, `iqe_l2:rtl:registers` | tool: the register-level comparison loses register pairs as soon as the clone stage's register clones are present, also for registers never cloned; it passes on the netlist before cloning and with the clones folded back (runs 006 and 011) |
| `iqe:rtl:macros`, `iqe_l2:rtl:macros` | tool: the history macros' addresses, driven by `u_window.block_index`, one of the registers unpaired above |

Standing in for `rtl`: the equivalence checker proves the RTL equal to the
global placement netlist and that netlist equal to the stitched netlist with
each clone mapped onto its source (`make equiv`, `make equiv-clones`, at each
size, in CI), the sign-off command's `equiv` proves the final netlist equal
to the synthesized one, and `gatesim` passes every run that passes on the
RTL, on both netlists.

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
Release 1.1's sign-off ran at commit 4f4cc4b on a clean build of c7f9b4a
(run 010): `make signoff` ended SIGNOFF FAIL on `record` alone (figures
moved from 1.0), `--record` SIGNOFF OPEN with 27 checks passing and `rtl`
open, and `--release` SIGNOFF FAIL on `rtl` alone, since the release bars
admit no open item.

## Status

No level is signed off: sign-off of the current layouts ends SIGNOFF OPEN
at every level on the `rtl` items, faults of the sign-off command listed as
`tool:` rows of `signoff/pending` (runs 019 and 020), and each release run
made (`--release` at `iqe` and `iqe_h1` in run 019, at `iqe_h1` and
`iqe_1g2` in run 020) ends SIGNOFF FAIL on them. Hand-off and release go
on from each level's best routed database.

Closed:

- Specification (`doc/plan.rst`, `doc/solver.rst`), interface agreement
  (`doc/interface.rst`), integration notes and cloning tables of the four
  levels and the design review table (R1 to R14, S1 to S6, I1, H1 to H5,
  D1 to D4, E1 to E5, T1 to T5, P1 to P5, the speed grade plan's S1 to
  S4 and the cost-down plan's C1 to C4).
- Bit-exact reference model with its self-test, the RTL at `LANES` = 1 and 2
  (any other value stops elaboration) with its revision cells, and the
  self-checking testbench (seven runs), which expects the revision that the
  define gives.
- Constraints for `func` and `shift` under the specification's one-period
  reset bounds, the speed grade's generated from them, synthesis, and the
  layout of the three levels from floorplan to GDS, with every path meeting
  setup and hold in both modes at every corner, clean routing, DRC and LVS,
  and the static drop within 3 % on both rails.
- Hand-off views of the three levels (`make handoff LEVEL=...`): merged
  GDS, final netlist, LEF abstract, Liberty at SS and FF, SPEF, both modes'
  stand-alone SDC, checked port by port against the block's own timing, the
  pin-order file and `views.txt`.
- The testbench's reset trials, with coverage and mutant checks at every
  level.
- Spare cells and revision cells in every layout, with their check, and
  the ECO drills with their DRC window cover (releases 1.3 to 1.6; five
  drills on the release 1.6 bases).
- The power trace by unit and kind (`make power-trace`), the macro clock
  gates with their check (`make macro-edges`) and the gating of the
  solver's register files and the correction matrices (release 1.5).
- The speed grade `iqe_1g2` at 833 ps, the level variable, and the
  crossing window on both sides at every level (release 1.6).
- The cost-down derivative `iqe_h1` with `HISTORY_MACROS` = 1, its
  lockstep bench against `iqe` with two planted faults, its hand-off set,
  notes and cloning table, its ECO drills, and the GDS comparison that
  shows the released levels unchanged (release 1.7).
- Release 1.6 targets met (its section), and release 1.5's open crossing
  window and the derivative's skew, now met.
- The register file repair of release 1.8 (the unaligned `REC_SEQ` read and
  `STATUS.window_full` at a restart) at every level, with its testbench
  checks, the layouts of the four levels again, and the specification's
  new size limits, met at every level (run 019).
- Release 1.8.1 (run 020): the gate groups joined on a leaf buffer of their
  own at `iqe_l2`, `iqe_1g2` and `iqe_h1`, the unjoined gates sized at
  `iqe_1g2`, the ECO stage's AXI gate and skew trims at `iqe_1g2` and
  `iqe_h1`, and those three levels laid out and taken through sign-off again
  (SIGNOFF OPEN on the `rtl` items alone): the hold buffers of `iqe_h1` and
  `iqe_l2` within their targets, those of `iqe_1g2` below release 1.7's
  figure, the `clk` skew of `iqe_1g2` within its target, and the hand-off
  timing check passing at every level, so that `make signoff` runs through
  at each. The missed targets are rows of `signoff/pending` again.

Open:

- The `rtl` rows of `signoff/pending` (faults of the sign-off command, run
  019): at every level the register pairing with the clone stage's clones
  in the netlist, at `iqe`, `iqe_l2` and `iqe_1g2` the AXI read response
  output `s_axi_rresp[1]`, and at `iqe_h1` the history macro's write data.
  Each passes before cloning and with the clones folded back.
- Release 1.6 targets missed, each a `targets:` row of `signoff/pending`:
  hold buffers at `iqe` (962 against 909, run 019; release 1.4's 826 with
  it) and at `iqe_1g2` (1,035 against 960, run 020).
- Release 1.4's robustness band on register data at `iqe` and `iqe_l2`,
  not measured since release 1.5 (`targets:` rows).

Known weaknesses:

- Four mutants survive at one lane that no port can show (section 9.2 of the
  specification): the X solver datapath's clock-gate enable stuck at one, a
  divider write redirected to a register-file word that the program never
  writes, `sum_valid` stuck at one, and a lost reset of the X datapath's
  output-stage flags, which the idle gate refills with zeros. At two lanes
  the run bursts catches `sum_valid`, and the other three survive (run 013).
  At release 1.5 the draw catches all 30 mutants at both sizes, and of the
  control draw `sum_valid` stuck at one (one lane) and the X datapath's lost
  output-stage reset (both sizes) survive (run 016).
- The solver accumulator's overflow bits cannot be raised by any input of
  the current program (section 6.3 of the solver chapter), so the
  saturation branch is never simulated.
- Many hold buffers delay the input paths of the symbol tap and the AXI
  port, whose hold budget of 0 ps from the mean clock arrival needs some
  25 ps on each short path (595 of 962 at `iqe` in run 019; 620 of 1,047,
  646 of 1,035 and 668 of 963 at `iqe_l2`, `iqe_1g2` and `iqe_h1` in run 020). The flow
  repairs the tap and scan inputs 2 ps beyond the budget, since sign-off
  reads them up to 3 ps shorter than the flow's extraction.
- The ECO stage's hold-end lists (`flow/eco/hold_ends_*.tsv`) name ends of
  one layout, read by a sign-off run of it. A layout that moves for another
  reason needs its lists made again from its own sign-off run. On a macro
  the list pads every input of the macro, and the extra margin includes
  the difference between the flow's and sign-off's clock arrival at the
  macro, read by hand (7 ps at `iqe_1g2`, run 019). At `iqe_1g2` an AXI
  input padded by 1.2 ps still read +8.96 ps at sign-off, and its list was
  made again from that run, keeping the earlier margins (run 020).
- The flow's extraction reads the long trunk wires into the macro columns'
  delay cells 6 to 9 ps faster than sign-off's (run 019). The macro guard
  at `iqe_l2` and `iqe_1g2` and the hold-end margin cover it; the other
  levels have no guard.
- The power saving is judged against the kit's macro views, which charge
  the clock pin on every edge. A compiled SRAM whose own enable stops its
  internal clock would save less. Power counts the specification's
  planning values of 10.8 mW for the macros whatever the activity.
- The hand-off timing check holds the port slacks to 1 ps without clock
  reconvergence pessimism removal. With it, output slacks of `iqe` differ by
  up to 20.3 ps, because the block's own SDC picks another register at each
  corner (integration notes, section 8.3).
- The first global routing pass overflows at the capture buffers' pin edge
  before rip-up clears it, at both sizes (runs 005 and 011).
- Sign-off's DRC reads 65 of the block's 322 windows and 69 of the
  derivative's 345 on each release run; the windows it did not draw were not
  checked (runs 012 and 015).
- The spare drill uses spares of one group only. After a drill that uses
  spares, `make check-spares` fails on the used spares by design, and the
  net names of moved revision bits no longer give their value.
- The tree stage's gate groups move only where the census guard allows,
  and a gate that comes out more than 5 ps late or early after a join goes
  back to its own net. At `iqe` the register file's group stays apart on
  the anchor's leaf net; the group's own leaf buffer took 985 hold buffers
  there against 962 and is not used (run 020). At `iqe_1g2` the moment
  lane's and lane total's gates and the accumulator's and holding
  register's stay apart, and at `iqe_h1` the correction gate and the moment
  lane's pair; which joins hold follows small changes of the layout.
- `LANES` = 3 is not implemented in the moment array.
- The lockstep bench runs on the RTL only. Its directed cases start from
  k = 6 or k = 0, so a window at k = 1 to 5 meets a restart or reset only
  in the testbench's runs, and no case resets both domains in one
  cycle (run 018).
- The history macro's views repeat the 64x256's timing at four times the
  depth, and its 3.0 mW is a planning value derived from the two macros
  that the specification prices, so the derivative's paths through it, its
  power and drop are estimates.
- The hand-off constraints name one reference register for both corners,
  and the block's own constraints the register nearest the mean at each.
  The check holds them within 1 ps only where some register lies near the
  mean at both corners. The ECO stage sizes the AXI gate for it at
  `iqe_1g2` and `iqe_h1`; nothing steers the `clk` reference, which a
  trial layout of `iqe_1g2` missed by 1.217 ps, and `iqe` and `iqe_l2`
  pass without the trim (run 020).
- The ECO stage's skew trim sizes clock gates and group buffers on
  extracted wires and leaves the hold repair after it to pay for what they
  move; it aims 2 ps under the 15.0 ps target, the largest difference seen
  between the flow's reading and sign-off's, which is not a bound
  (run 020).
- The macro trim judges a column on estimated wires for the cells it
  changes. At 833 ps the routes put the history column 2.4 to 4.7 ps
  further ahead than the estimate, which the speed grade's wider band
  (76 to 84 ps) absorbs, and at two lanes 0.3 to 1.3 ps behind it, under
  the band's 57 ps; a second trim on the routed database is not in the
  flow (run 017).
- The tree stage judges gate joins and gate sizes at FF, and sizes only
  within the group's spread at SS (the unjoined gates at `iqe_1g2` within
  the tree's span). The skew at SS is trimmed on extracted wires at
  `iqe_1g2` and `iqe_h1` only (run 020).
- The clock tree check holds each macro to 25 ps and the band's top, not
  to the band's least; the derivative's history column sits 0.3 to 0.7 ps
  under 57 ps (run 017).

## RTL freeze

RTL freeze is declared at commit 31d4730. The RTL changes since are the
elaboration check on `LANES` and the define `IQE_LANES` that sets it, with a
default of 1, which leave the one-lane synthesized netlist the same, byte
for byte (runs 007 and 011), the revision cells of release 1.3
(`rtl/iqe_revision.sv`, `ID` [7:0] from them, the define `IQE_REVISION`),
which change synthesis across the design (52,113 cells against 51,947 at
one lane), and the clock gates of release 1.5 on the macros, the solver's
register files and the correction matrices (52,713 cells at one lane),
whose reason is the power table of run 015 (section 4.3 of the
specification), and in release 1.6 the history column's enable and address
registered a cycle ahead of the access (7 flops, the same at every level),
whose reason is the speed grade's trial (run 017), where the history gate's
enable missed setup by 3.1 ps at 833 ps, and in release 1.7 the window
history in one 256x256 macro at `HISTORY_MACROS` = 1 (the read-ahead, the
512 staging flops behind two clock gates and the captured write address),
whose reason is the specification of the cost-down derivative (section 12)
and which leaves the netlists of the other levels the same, byte for byte,
and in release 1.8 the register file repair (the snapshot decoded with the
byte offset, and the restart strobe from the window to `STATUS`), whose
reason is the interface's rules for unmapped reads and for `window_full`
(run 019).
`make equiv` proves the netlist equal to the RTL at each level.
The outlines stay those of release 1.2; the floorplan stage reports the
slightly larger core that the new netlists would give and keeps the
released one. The outlines come from the synthesized and scan-inserted netlists at
54 % utilization:

| Quantity | `iqe` | `iqe_l2` |
|---|---|---|
| Cells, synthesized and scan-inserted | 8,626.0 um2 (51,954 cells) | 9,441.3 um2 (57,230 cells) |
| Taps | 90.2 um2 (3,094 cells) | 3,184 cells |
| Macros | 7,477.3 um2 | 7,477.3 um2 |
| Core | 136.512 x 219.780 um, 30,002.6 um2 | 139.914 x 225.180 um, 31,505.8 um2 |
| Die | 138.672 x 221.940 um, 30,776.9 um2 | 142.074 x 227.340 um, 32,299.1 um2 (run 011) |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `make ci` for each level (`iqe`, `iqe_l2`, `iqe_1g2` and `iqe_h1`),
two levels side by side so that no more than two sign-off runs share the
machine, each in its own build folder with four threads and its output kept
together: the model self-test, the check of the design description's lane
and revision defines and of its clock periods against the level's
constraints, the check that the speed grade's constraints are what their
generator makes of the block's, the DRC window grid test, the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL,
synthesis and the layout flow through detailed placement with the
floorplan and spare checks, the equivalence proofs (RTL to the global
placement netlist, and that netlist to the stitched one with its clones,
each log naming the lanes), the sign-off command's early checks on the
placed design, and the macro clock edge check on the placed netlist with
its two planted faults. At `iqe_h1` it also runs the lockstep bench and its
two planted faults (`make lockstep`, `make lockstep-fault`).

One variable, `LEVEL`, chooses what is built: `iqe` (the default, one lane
at 941 ps, in `build/`), `iqe_l2` (two lanes at 941 ps, in
`build/iqe_l2/`), `iqe_1g2` (one lane at 833 ps, in `build/iqe_1g2/`) or
`iqe_h1` (one lane at 941 ps with the history in one 256x256 macro, in
`build/iqe_h1/`). It sets the design file, sign-off configuration, limits,
constraints, build folder and the suffix of the generated documents, and
the lane count and `HISTORY_MACROS` follow from it; `LANES` on the command
line is refused. `make lockstep` runs `iqe` and `iqe_h1` side by side on one
stimulus over the testbench's seven runs and 144 directed cases around the
accumulator close and fails on any difference at the ports, and
`make lockstep-fault` must see it fail on two planted faults of the
derivative. `make gds-compare GDS_REFERENCE=FILE` compares a level's GDS
with another build record by record, allowing only the dates of the
library and its cells, and `make gds-compare-fault` must see it fail on a
moved coordinate. `make signoff` runs the sign-off command at
`SIGNOFF_JOBS` (4) jobs. `REVISION=N`
builds another metal revision. `make level-constraints` writes the speed
grade's constraints (`constraints/iqe_1g2_*.sdc`) from the block's.
`make signoff` rebuilds a level to GDS and hand-off views,
runs the project's own layout checks (sinks, SLVT share, clock trees,
utilization, scan flush, four-state reset outputs, macro clock edges) and
then the whole sign-off. `make macro-edges` runs the workload on the final
netlist (`MACRO_EDGES_NETLIST` names another) and fails on any macro clock
edge with `ce_in` low outside reset, and `make macro-edges-fault` must see
it fail with a gate held open and with an enable one cycle too long.
`make crossing-window` gives the `clk` to `axi_clk` crossing window on both
sides, with the path that sets each, and fails under the level's least;
`make crossing-window-fault` must see it fail.
`make power-trace` sums a sign-off run's power by unit and kind
(`POWER_REPORT`, and `POWER_REFERENCE` for another release over the same
window). `scripts/hold_ends.py` writes the ECO stage's list of register ends
that a sign-off run read under +9.0 ps of hold at FF, and with `--macros`
the worst input of each macro under it (`--macro-extra` adds the difference
by which the flow reads the macro's clock earlier). The lists of release
1.7's layouts stand in `flow/eco/release_1_7/`, outside the build; they run
at a06db93. `make handoff` builds
the views into the level's `handoff/` folder.
`make cloning-table RUN=NNN COMMIT=HASH` writes `doc/cloning.rst`
(`doc/cloning_l2.rst`, `doc/cloning_1g2.rst`, `doc/cloning_h1.rst`), and
`make integration-notes RUN=NNN COMMIT=HASH` writes `doc/integration.rst`
(`doc/integration_l2.rst`, `doc/integration_1g2.rst`,
`doc/integration_h1.rst`), both from the placed
and routed databases, after `make crossing-window`. `make spare-figures` gives routed cells, SLVT
share and power with and without the spares.
`make stage-cells`, `make crossing-window`, `make lane-paths`,
`make congestion-map` and `make synth-units` report cells by stage, the
crossing slack, the lane paths at placement, the first global routes and
cells by unit. `make tree-trace` lists each clock gate's cell, net, depth,
buffers and register arrivals from a whole sign-off run, and
`make census-from CENSUS_NETLIST=FILE` runs the flow from another
synthesized netlist through the tree stage in `build/census_from/` and gives
its hold census by kind of end. The build folder is `build/`; it can be a link to a cache
folder.

A metal-only change is a patch in `flow/eco/` applied to a copy of the
final database (section 8.1 of the specification):
`make eco-drill DRILL=revision` or `DRILL=spares` writes
`build/eco_drill/DRILL/`, `make eco-drill-check` reads and maps a patch
without edits, `make eco-drill-fault` must see the stage refuse a patch
with an input left out, and `make eco-drill-signoff DRILL=...` runs
sign-off with `signoff/BLOCK_drill_DRILL.toml` (`SEED=N` draws other DRC
windows into a folder of its own). `make eco-drill-windows` screens seeds
from the windows that sign-off cuts, `make eco-drill-cover` checks that the
windows of the passing DRC runs hold every rerouted net, and
`make eco-drill-cover-fault` must see it fail on a made-up net and on an
unread window. `ECO_START` names another start database. No drill is
released.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, Verilator, OpenROAD (for pictures), KLayout with its Python
module (GDS merge), GNU make and Python 3 with numpy. `tools/` holds every
tool-specific command and script.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` simulation models of macros, the clock gate cell and the tie cells |
| `model/` | reference model, solver program generator and its self-test |
| `tb/`, `tests/` | testbench and its expected-result files with their generator, planted faults, the lockstep bench of `iqe` and `iqe_h1` |
| `constraints/` | `func` and `shift` mode constraints of the block, and the speed grade's, generated from them |
| `flow/` | layout stages, from floorplan to GDS and views |
| `scripts/` | the project's own checks and layout reports |
| `signoff/` | sign-off configurations of the four levels and their drills, the specification's locked limits, pending items |
| `doc/` | specification, interface, integration notes and cloning tables of the four levels, design review |
| `runs/` | run table, records and recorded sign-off figures |
| `tools/` | tool commands, synthesis script, tool notes |
| `design.json`, `design_l2.json`, `design_1g2.json`, `design_h1.json` | sign-off design descriptions of `iqe`, `iqe_l2`, `iqe_1g2` and `iqe_h1` |
