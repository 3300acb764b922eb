#!/usr/bin/env python3
# ============================================================================
# check_design_lanes.py : lane and revision defines of a design description
# ============================================================================

import argparse
import json
import sys


def define_values(defines, name):
    return [entry.split("=", 1)[1] if "=" in entry else "" for entry in defines
            if entry.split("=", 1)[0] == name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--revision", type=int, required=True)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            defines = json.load(handle).get("defines") or []
    except (OSError, ValueError) as error:
        print(f"FAIL: {args.design} could not be read ({error})")
        return 1

    failed = False

    # Lanes: the RTL builds one lane without the define
    lanes = define_values(defines, "IQE_LANES")
    found_lanes = lanes[-1] if lanes else "1"
    if len(lanes) > 1 or found_lanes != str(args.lanes) or (args.lanes != 1 and not lanes):
        print(f"FAIL: {args.design} sets no IQE_LANES={args.lanes} (defines: {defines or 'none'})")
        failed = True

    # Revision: stated at every value, so that the bench expects the same ID
    revisions = define_values(defines, "IQE_REVISION")
    if len(revisions) != 1 or revisions[0] != str(args.revision):
        print(f"FAIL: {args.design} sets no IQE_REVISION={args.revision} (defines: {defines or 'none'})")
        failed = True

    if failed:
        return 1
    print(f"Design lanes: {args.design} builds LANES = {found_lanes}, REVISION = {revisions[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
