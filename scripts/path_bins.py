#!/usr/bin/env python3
# ============================================================================
# path_bins.py : setup ends binned by unit and kind of start and end
# ============================================================================

import argparse
import collections
import sys

AXI_UNITS = ("u_regs.u_axi.", "u_axi_reset.")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit(pin):
    if "/" not in pin:
        return "ports"
    parts = instance(pin).split(".")
    if len(parts) > 2 and parts[1].startswith(("u_", "g_")):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def start_kind(pin):
    if "/" not in pin:
        return "input port"
    if ".u_macro/" in pin:
        return "macro output"
    return "register"


def end_kind(pin):
    if "/" not in pin:
        return "output port"
    if ".u_macro/" in pin:
        return "macro input"
    if pin.endswith("/ENA"):
        return "clock gate enable"
    return "register"


def domain(pin):
    if "/" not in pin:
        return "axi_clk" if pin.startswith("s_axi_") else "clk"
    return "axi_clk" if pin.startswith(AXI_UNITS) else "clk"


def read_flow(path):
    ends = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}: unreadable line {line.strip()}")
            end, start, source, target, slack = fields
            ends.append((end, start, source, target, float(slack)))
    return ends


def read_signoff(path, bound):
    """Setup rows of sign-off's timing table, in ns, taken to ps."""
    ends = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\tmax\tsetup\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}: unreadable line {line.strip()}")
            slack = 1000.0 * float(fields[4])
            if slack < bound:
                end, start = fields[5], fields[6]
                ends.append((end, start, domain(start), domain(end), slack))
    if not ends:
        raise ValueError(f"{path}: no setup slack under {bound:g} ps")
    return ends


def kind_of_end(entry):
    end, start, source, target, _ = entry
    if source and target and source != target:
        return f"crossing {source} to {target}"
    return end_kind(end)


def bins(ends):
    grouped = collections.defaultdict(list)
    for entry in ends:
        end, start, _, _, slack = entry
        grouped[(unit(start), start_kind(start), unit(end), kind_of_end(entry))].append(slack)
    return grouped


def print_bins(title, ends):
    print(f"{title}: {len(ends)} ends")
    print(f"  {'ends':>5} {'worst':>8}  {'start unit':<26} {'start kind':<13} {'end unit':<26} end kind")
    rows = sorted(bins(ends).items(), key=lambda item: min(item[1]))
    for (start_unit, start, end_unit, end), slacks in rows:
        print(f"  {len(slacks):5d} {min(slacks):+8.1f}  {start_unit:<26} {start:<13} {end_unit:<26} {end}")


def worst_by_kind(ends):
    """Worst slack by kind of end, with the ends of paths from a macro
    output apart, since the macro guard is set on them."""
    worst = {}
    for entry in ends:
        kind = kind_of_end(entry)
        if start_kind(entry[1]) == "macro output":
            kind = f"{kind} from a macro output"
        worst[kind] = min(worst.get(kind, entry[4]), entry[4])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="ends written by scripts/path_ends.tcl")
    parser.add_argument("--signoff", help="sign-off's timing table (timing/func/SS/sta.tsv) of the same layout")
    parser.add_argument("--bound", type=float, default=1e9, help="ends under this slack in ps")
    parser.add_argument("--title", default="Flow")
    args = parser.parse_args()

    try:
        flow = [entry for entry in read_flow(args.flow) if entry[4] < args.bound]
        signoff = read_signoff(args.signoff, args.bound) if args.signoff else None
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not flow:
        print(f"FAIL: {args.flow} has no end under {args.bound:g} ps")
        return 1

    print_bins(args.title, flow)
    if signoff is None:
        return 0

    # The flow's crossings come from its clocks, sign-off's from the units'
    # domains; both must agree on the ends they share.
    flow_kinds = {entry[0]: kind_of_end(entry) for entry in flow}
    disagree = [entry[0] for entry in signoff if entry[0] in flow_kinds and flow_kinds[entry[0]] != kind_of_end(entry)]
    if disagree:
        print(f"FAIL: {len(disagree)} ends have another kind in sign-off's table, such as {disagree[0]}")
        return 1

    print()
    print("Worst setup slack by kind of end, flow and sign-off, in ps:")
    flow_worst = worst_by_kind(flow)
    signoff_worst = worst_by_kind(signoff)
    for kind in sorted(set(flow_worst) | set(signoff_worst)):
        first = flow_worst.get(kind)
        second = signoff_worst.get(kind)
        if first is None or second is None:
            print(f"  {kind:<28} flow {first if first is not None else '-':>8}  sign-off "
                  f"{second if second is not None else '-':>8}  one side only")
            continue
        print(f"  {kind:<28} flow {first:+8.1f}  sign-off {second:+8.1f}  difference {second - first:+6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
