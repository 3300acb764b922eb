#!/usr/bin/env python3
# ============================================================================
# spare_figures.py : layout figures with and without the spare cells
# ============================================================================

import argparse
import csv
import json
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print("spare figures: %s" % message)
    sys.exit(1)


def read_cells(path):
    text = open(path).read()
    if "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
        fail("%s has no COMPONENTS section" % path)
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    cells = {}
    for line in section.split(";"):
        match = COMPONENT.match(line)
        if match:
            cells[match.group(1)] = match.group(2)
    if not cells:
        fail("%s lists no component" % path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    arguments = parser.parse_args()

    # Routed cells
    cells = read_cells(arguments.layout)
    macros = {name for name, master in cells.items() if master.startswith("fakeram")}
    logic = {name for name, master in cells.items()
             if name not in macros and not NOT_LOGIC.match(master)}
    spares = {name for name in logic if name.startswith("spare_")}
    if not spares:
        fail("%s holds no spare_* cell" % arguments.layout)
    slvt = {name for name in logic if cells[name].endswith("_SL")}

    # Power at the sign-off corner
    figures = json.load(open(arguments.report))["checks"]["power"]["figures"]
    try:
        total = figures["power_mw"]["value"]
        macro = figures["macro_power_mw"]["value"]
        clock = figures["clock_power_mw"]["value"]
    except KeyError as missing:
        fail("the power check of %s has no figure %s" % (arguments.report, missing))
    spare_mw = 0.0
    seen = 0
    with open(arguments.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["instance"] in spares:
                spare_mw += float(row["total_w"]) * 1e3
                seen += 1
    if seen != len(spares):
        fail("%d of %d spares have a power row" % (seen, len(spares)))

    print("%-34s %12s %12s" % ("Figure", "with", "without"))
    print("%-34s %12d %12d" % ("Routed cells, no fill or taps", len(logic), len(logic) - len(spares)))
    print("%-34s %11.2f%% %11.2f%%" % ("SLVT share", 100.0 * len(slvt) / len(logic),
                                       100.0 * len(slvt) / (len(logic) - len(spares))))
    print("%-34s %12.3f %12.3f" % ("Power at TT, mW", total, total - spare_mw))
    print("%-34s %12.3f %12.3f" % ("  macros, mW", macro, macro))
    print("%-34s %12.3f %12.3f" % ("  clock, mW", clock, clock))
    print("%-34s %12.3f %12.3f" % ("  other cells, mW", total - macro - clock, total - macro - clock - spare_mw))
    print("spare cells: %d, %.4f mW" % (len(spares), spare_mw))
    return 0


if __name__ == "__main__":
    sys.exit(main())
