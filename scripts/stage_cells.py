#!/usr/bin/env python3
# ============================================================================
# stage_cells.py : cells added and removed by each layout stage
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

STAGES = [
    ("2_1", "2_1_floorplan"),
    ("2_2", "2_2_scan_swap"),
    ("2_3", "2_3_spares"),
    ("2_4", "2_4_power_grid"),
    ("3_1", "3_1_place"),
    ("3_2", "3_2_clone"),
    ("3_3", "3_3_stitch"),
    ("3_4", "3_4_detail"),
    ("4_1", "4_1_cts"),
    ("5_1", "5_1_global_route"),
    ("5_2", "5_2_detail_route"),
    ("6_1", "final"),
]

# Fill, taps and decaps carry no logic and are left out of every count.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FLAVOUR       = re.compile(r"_(L|SL|R)$")

# The router names the buffers of design repair and of setup repair alike
# (rebufferN), so a stage's own repair steps decide which one placed them.
# The clone stage runs both, and its rebuffers are counted as setup repair.
REBUFFER_CLASS = {
    "3_1_place":        "design repair buffer",
    "3_2_clone":        "setup repair buffer",
    "3_3_stitch":       "design repair buffer",
    "4_1_cts":          "setup repair buffer",
    "5_1_global_route": "setup repair buffer",
    "final":            "setup repair buffer",
}

CLASSES = [
    "synthesized",
    "spare cell",
    "port buffer",
    "tie cell",
    "design repair buffer",
    "clone register",
    "clone inverter",
    "setup repair buffer",
    "setup repair logic",
    "scan enable buffer",
    "clock tree buffer",
    "macro clock branch",
    "clock delay chain",
    "hold buffer",
]

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
IDENTIFIER = re.compile(r"\\\S+$|[A-Za-z_][\w$]*$")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def read_instances(path):
    """Instance name to master of the one module of a netlist."""
    text = path.read_text()
    instances = {}
    modules = 0
    statement = []
    start = 0

    def line_of(offset):
        return text.count("\n", 0, offset) + 1

    def close(statement, start):
        nonlocal modules
        head = statement[0]
        if head == "module":
            modules += 1
            return
        if head in KEYWORDS:
            return
        if (len(statement) >= 4 and IDENTIFIER.match(head) and IDENTIFIER.match(statement[1])
                and statement[2] == "(" and statement[-1] == ")"):
            name = statement[1].lstrip("\\")
            if name in instances:
                raise NetlistError(f"{path}:{line_of(start)}: instance {name} appears twice")
            instances[name] = head
            return
        raise NetlistError(f"{path}:{line_of(start)}: statement not understood: "
                           f"{' '.join(statement)[:100]}")

    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*")):
            continue
        if token == "endmodule" and not statement:
            continue
        if token == ";":
            if not statement:
                raise NetlistError(f"{path}:{line_of(match.start())}: empty statement")
            close(statement, start)
            statement = []
            continue
        if not statement:
            start = match.start()
        statement.append(token)

    if statement:
        raise NetlistError(f"{path}:{line_of(start)}: statement without its ';'")
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, expected one")
    if not instances:
        raise NetlistError(f"{path}: no instances")
    return instances


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------


def base_is(instances, base, pattern):
    return base in instances and re.match(pattern, instances[base]) is not None


def classify(name, master, stage, instances):
    """Class of an instance that a stage added, or None."""
    if re.fullmatch(r"spare_\d+_[A-Za-z0-9]+_\d+", name):
        return "spare cell"
    if re.fullmatch(r"(input|output)\d+|scan_out_driver_\d+", name):
        return "port buffer"
    if re.fullmatch(r"load_slew\d+", name):
        return "design repair buffer"
    if re.fullmatch(r"rebuffer\d+", name):
        return REBUFFER_CLASS.get(stage)
    if re.fullmatch(r"remap\d+", name):
        return "setup repair logic"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffer"
    if re.fullmatch(r"clkbuf_\w+", name):
        return "clock tree buffer"
    if re.fullmatch(r"scan_enable_\d+_\d+_\d+", name):
        return "scan enable buffer"
    if re.fullmatch(r"macro_clock_(west|east)(_\d)?_(spine|trunk)", name):
        return "macro clock branch"
    if re.fullmatch(r"macro_clock_(west|east)(_\d)?_delay_\d+|clk_root_delay_\d+|(axi_clk|clk)_(balance|trim)_\d+",
                    name):
        return "clock delay chain"

    # Names that extend an existing instance
    match = re.fullmatch(r"(.+)_clock", name)
    if match and base_is(instances, match.group(1), r"(?!.*_ASAP7_75t_)"):
        return "macro clock branch"
    match = re.fullmatch(r"(.+)_clone\d+", name)
    if match and master.startswith("SDF") and base_is(instances, match.group(1), r"SDF"):
        return "clone register"
    match = re.fullmatch(r"(.+)_inv\d*", name)
    if match and master.startswith("INV") and base_is(instances, match.group(1), r"SDF"):
        return "clone inverter"
    match = re.fullmatch(r"(.+)_\d+", name)
    if match and master.startswith("TIE") and match.group(1) in instances:
        return "tie cell"
    return None


def change_kind(before, after):
    if before.startswith("DFF") and after.startswith("SDF"):
        return "scan flop swap"
    if FLAVOUR.sub("", before) == FLAVOUR.sub("", after):
        return "threshold swap"
    return "resized"


# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------


def account(folder):
    rows = []
    unknown = []
    origin = {}
    previous = None
    for short, stage in STAGES:
        path = folder / f"{stage}.v"
        if not path.is_file():
            raise NetlistError(f"{path}: missing")
        every = read_instances(path)
        physical = {name for name, master in every.items() if PHYSICAL_ONLY.match(master)}
        logic = {name: master for name, master in every.items() if name not in physical}
        macros = sum(1 for master in logic.values() if not STANDARD_CELL.search(master))

        added = collections.Counter()
        removed = collections.Counter()
        changed = collections.Counter()
        if previous is None:
            for name in logic:
                origin[name] = "synthesized"
            added_names = []
        else:
            added_names = [name for name in logic if name not in previous]
            for name in added_names:
                kind = classify(name, logic[name], stage, logic)
                if kind is None:
                    unknown.append((stage, name, logic[name]))
                    continue
                origin[name] = kind
                added[kind] += 1
            for name in previous:
                if name not in logic:
                    removed[origin.get(name, "synthesized")] += 1
            for name, master in logic.items():
                if name in previous and previous[name] != master:
                    changed[change_kind(previous[name], master)] += 1

        rows.append({
            "short": short,
            "stage": stage,
            "cells": len(logic) - macros,
            "macros": macros,
            "physical": len(physical),
            "added": added,
            "removed": removed,
            "changed": changed,
        })
        previous = logic
    return rows, unknown


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def matrix(rows, key, kinds, title):
    lines = [title, f"  {'':28s}" + "".join(f"{row['short']:>7s}" for row in rows[1:]) + f"{'total':>8s}"]
    for kind in kinds:
        counts = [row[key][kind] for row in rows[1:]]
        if not any(counts):
            continue
        cells = "".join(f"{count:7d}" if count else f"{'.':>7s}" for count in counts)
        lines.append(f"  {kind:28s}{cells}{sum(counts):8d}")
    totals = [sum(row[key].values()) for row in rows[1:]]
    lines.append(f"  {'all':28s}" + "".join(f"{count:7d}" for count in totals) + f"{sum(totals):8d}")
    return lines


def report(folder, rows):
    first = rows[0]
    last = rows[-1]
    lines = [f"Stage cells of {folder}",
             f"Standard cells from {first['cells']:,} ({first['stage']}) to {last['cells']:,} "
             f"({last['stage']}), {last['macros']} macros; fill, tap and decap cells excluded",
             "",
             f"  {'stage':18s}{'cells':>8s}{'added':>8s}{'removed':>8s}{'changed':>9s}{'physical':>10s}"]
    for row in rows:
        lines.append(f"  {row['stage']:18s}{row['cells']:8d}{sum(row['added'].values()):8d}"
                     f"{sum(row['removed'].values()):8d}{sum(row['changed'].values()):9d}{row['physical']:10d}")
    lines.append("")
    lines += matrix(rows, "added", CLASSES, "Instances added, by class")
    lines.append("")
    lines += matrix(rows, "removed", CLASSES, "Instances removed, by the class they were added as")
    lines.append("")
    lines += matrix(rows, "changed", ["scan flop swap", "threshold swap", "resized"],
                    "Instances kept with another master")
    return "\n".join(lines)


def write_tsv(path, rows):
    with open(path, "w") as out:
        out.write("stage\tkind\tclass\tcount\n")
        for row in rows:
            out.write(f"{row['stage']}\tcells\tstandard\t{row['cells']}\n")
            out.write(f"{row['stage']}\tcells\tmacro\t{row['macros']}\n")
            out.write(f"{row['stage']}\tcells\tphysical only\t{row['physical']}\n")
            for key in ("added", "removed", "changed"):
                for kind, count in sorted(row[key].items()):
                    out.write(f"{row['stage']}\t{key}\t{kind}\t{count}\n")


def main():
    parser = argparse.ArgumentParser(description="Cells added and removed by each layout stage.")
    parser.add_argument("folder", type=Path, help="flow folder with the stage netlists")
    parser.add_argument("--tsv", type=Path, help="also write the counts as TSV")
    args = parser.parse_args()

    try:
        rows, unknown = account(args.folder)
    except (NetlistError, OSError) as error:
        print(f"stage_cells.py: {error}")
        return 1
    if unknown:
        print(f"stage_cells.py: {len(unknown)} added instances match no class")
        for stage, name, master in unknown[:20]:
            print(f"  {stage}: {name} ({master})")
        return 1

    print(report(args.folder, rows))
    if args.tsv:
        write_tsv(args.tsv, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
