#!/usr/bin/env python3
# ============================================================================
# lane_names.py : lanes of the moment array named in netlists
# ============================================================================

import argparse
import re
import sys

LANE = re.compile(r"u_moment_array\.g_lane\[(\d+)\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.netlists:
        counts = {}
        try:
            with open(path) as handle:
                for line in handle:
                    for lane in LANE.findall(line):
                        counts[int(lane)] = counts.get(int(lane), 0) + 1
        except OSError as error:
            print(f"Lanes: {path} could not be read ({error.strerror})")
            failed = True
            continue
        found = ", ".join(f"g_lane[{lane}] {counts[lane]} names" for lane in sorted(counts)) or "no lane"
        print(f"Lanes: {path}: {found}")
        if sorted(counts) != list(range(args.lanes)):
            print(f"Lanes: {path} holds {len(counts)} lanes, the build has {args.lanes}")
            failed = True

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
