#!/usr/bin/env python3
# ============================================================================
# check_design_lanes.py : lane, history and revision defines and clock
# periods of a level's design description
# ============================================================================

import argparse
import json
import re
import sys


def define_values(defines, name):
    return [entry.split("=", 1)[1] if "=" in entry else "" for entry in defines
            if entry.split("=", 1)[0] == name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--history-macros", type=int, required=True)
    parser.add_argument("--revision", type=int, required=True)
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        with open(args.sdc) as handle:
            sdc = handle.read()
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    defines = design.get("defines") or []

    failed = False

    # Lanes: the RTL builds one lane without the define
    lanes = define_values(defines, "IQE_LANES")
    found_lanes = lanes[-1] if lanes else "1"
    if len(lanes) > 1 or found_lanes != str(args.lanes) or (args.lanes != 1 and not lanes):
        print(f"FAIL: {args.design} sets no IQE_LANES={args.lanes} (defines: {defines or 'none'})")
        failed = True

    # History macros: the RTL builds three without the define
    history = define_values(defines, "IQE_HISTORY_MACROS")
    found_history = history[-1] if history else "3"
    if len(history) > 1 or found_history != str(args.history_macros) or (args.history_macros != 3 and not history):
        print(f"FAIL: {args.design} sets no IQE_HISTORY_MACROS={args.history_macros} "
              f"(defines: {defines or 'none'})")
        failed = True

    # Revision: stated at every value, so that the bench expects the same ID
    revisions = define_values(defines, "IQE_REVISION")
    if len(revisions) != 1 or revisions[0] != str(args.revision):
        print(f"FAIL: {args.design} sets no IQE_REVISION={args.revision} (defines: {defines or 'none'})")
        failed = True

    # Clocks: the workload, power and the bench run at the design file's
    # periods, which must be those of the level's constraints
    periods = {}
    for name, period in re.findall(r"^create_clock -name (\w+)\s+-period (\S+)", sdc, re.M):
        periods[name] = float(period) / 1000.0
    if sorted(periods) != ["axi_clk", "clk"]:
        print(f"FAIL: {args.sdc} creates the clocks {sorted(periods) or 'none'}, not clk and axi_clk")
        failed = True
    clocks = {clock.get("port"): clock for clock in design.get("clocks") or []}
    for name, period in sorted(periods.items()):
        clock = clocks.get(name, {})
        for key in ("period_ns", "target_ns"):
            if clock.get(key) is None or abs(float(clock[key]) - period) > 1e-9:
                print(f"FAIL: {args.design} gives {name} {key} = {clock.get(key)}, "
                      f"{args.sdc} a period of {period:g} ns")
                failed = True
    flow_sdc = (design.get("flow") or {}).get("sdc") or []
    if flow_sdc != [args.sdc]:
        print(f"FAIL: {args.design} names the constraints {flow_sdc}, not {args.sdc}")
        failed = True

    if failed:
        return 1
    print(f"Design lanes: {args.design} builds LANES = {found_lanes}, HISTORY_MACROS = {found_history}, "
          f"REVISION = {revisions[0]}, "
          f"clk {periods['clk']:g} ns and axi_clk {periods['axi_clk']:g} ns as {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
