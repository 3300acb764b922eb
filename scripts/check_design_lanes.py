#!/usr/bin/env python3
# ============================================================================
# check_design_lanes.py : lane define of a sign-off design description
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--lanes", type=int, required=True)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            defines = json.load(handle).get("defines") or []
    except (OSError, ValueError) as error:
        print(f"FAIL: {args.design} could not be read ({error})")
        return 1

    values = [entry.split("=", 1)[1] if "=" in entry else "" for entry in defines
              if entry.split("=", 1)[0] == "IQE_LANES"]

    # The RTL builds one lane without the define
    found = values[-1] if values else "1"
    if len(values) > 1 or found != str(args.lanes) or (args.lanes != 1 and not values):
        print(f"FAIL: {args.design} sets no IQE_LANES={args.lanes} (defines: {defines or 'none'})")
        return 1
    print(f"Design lanes: {args.design} builds LANES = {found}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
