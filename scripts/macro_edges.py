#!/usr/bin/env python3
# ============================================================================
# macro_edges.py : macro pins and verdict of the clock edge check
# ============================================================================

import argparse
import re
import sys

CAPTURE = [f"u_capture.g_buffer[{buffer}].u_buffer.u_macro" for buffer in range(4)]
MACRO_CELLS = ("fakeram_256x64", "fakeram7_64x256", "fakeram7_256x256")

# The window history by its macro count: three 64x256, or one 256x256
HISTORY = {
    3: [f"u_window.g_history[{bank}].u_history.u_macro" for bank in range(3)],
    1: ["u_window.g_history_deep.u_history.u_macro"],
}

BENCH = "bench.dut"


def escaped(name):
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()

    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    instance = re.compile(r"^\s*(\w+)\s+(" + identifier + r")\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    connection = re.compile(r"\.(\w+)\(\s*(" + identifier + r")\s*\)")
    assignment = re.compile(r"^\s*assign\s+(" + identifier + r")\s*=\s*(" + identifier + r")\s*;", re.MULTILINE)

    cells = {}
    for found in instance.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        cells[name.lstrip("\\")] = (cell, dict(connection.findall(body)))
    aliases = {left.strip(): right.strip() for left, right in assignment.findall(text)}
    return cells, aliases


def trace_gate(net, cells, drivers, aliases):
    """Clock gate reached from a macro clock net through buffers and inverters."""
    chain = []
    for _ in range(64):
        net = aliases.get(net, net)
        if net == "clk":
            return None, chain, "from the clk port"
        if net not in drivers:
            return None, chain, f"net {net} has no driver in the netlist"
        name = drivers[net]
        cell, pins = cells[name]
        if cell.startswith("ICG"):
            return name, chain, None
        if re.match(r"^(BUF|HB|INV|CKINV)", cell) and "A" in pins:
            chain.append(name)
            net = pins["A"]
            continue
        return None, chain, f"{name} ({cell}) drives the clock"
    return None, chain, "no gate within 64 stages"


def write_pins(args):
    macros = CAPTURE + HISTORY[args.history_macros]
    cells, aliases = read_netlist(args.netlist)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name

    errors = []
    gates = {}
    for macro in macros:
        if macro not in cells:
            errors.append(f"no macro {macro} in {args.netlist}")
            continue
        cell, pins = cells[macro]
        if cell not in MACRO_CELLS or "clk" not in pins or "ce_in" not in pins:
            errors.append(f"{macro} is a {cell} without clk and ce_in")
            continue
        gate, chain, reason = trace_gate(pins["clk"], cells, drivers, aliases)
        gates[macro] = gate
        if gate:
            print(f"macro {macro}: {cell}, clock from gate {gate} ({cells[gate][0]}) "
                  f"through {len(chain)} buffers")
        else:
            print(f"macro {macro}: {cell}, no clock gate ({reason})")

    extra = sorted(name for name, (cell, pins) in cells.items() if cell in MACRO_CELLS and name not in macros)
    if extra:
        errors.append(f"macros outside the list: {', '.join(extra)}")
    if errors:
        for error in errors:
            print("error: " + error)
        sys.exit(1)

    lines = [f"// Written by scripts/macro_edges.py from {args.netlist}", ""]
    lines.append(f"localparam int MACROS = {len(macros)};")
    lines.append("localparam string MACRO_NAME [MACROS] = '{%s};" % ", ".join(f'"{m}"' for m in macros))
    lines.append("")
    lines.append("wire [MACROS-1:0] macro_clk;")
    lines.append("wire [MACROS-1:0] macro_ce;")
    lines.append("")
    for index, macro in enumerate(macros):
        lines.append(f"assign macro_clk[{index}] = {BENCH}.{escaped(macro)}.clk;")
        lines.append(f"assign macro_ce[{index}]  = {BENCH}.{escaped(macro)}.ce_in;")
    lines.append("")

    # Macros whose gate takes each planted fault
    faulted = {"open": CAPTURE[1], "wide": HISTORY[args.history_macros][0]}

    # The force goes on the cell model's own copy of ENA. ENA shares its
    # net with the macros' ce_in, and a force on the pin would move ce_in
    # with it.
    open_gate = gates[faulted["open"]]
    wide_gate = gates[faulted["wide"]]
    lines.append(f'localparam string OPEN_GATE = "{open_gate or "none"}";')
    lines.append(f'localparam string WIDE_GATE = "{wide_gate or "none"}";')
    if wide_gate:
        lines.append(f"wire wide_enable = {BENCH}.{escaped(wide_gate)}.ENA;")
    else:
        lines.append("wire wide_enable = 1'b0;")
    lines.append("")
    lines.append("task automatic plant_open_gate();")
    if open_gate:
        lines.append(f"  force {BENCH}.{escaped(open_gate)}.delayed_ENA = 1'b1;")
    else:
        lines.append(f'  $fatal(1, "macro edges: no clock gate drives {faulted["open"]}");')
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic plant_wide_enable();")
    if wide_gate:
        lines.append(f"  force {BENCH}.{escaped(wide_gate)}.delayed_ENA = wide_enable | wide_enable_late;")
    else:
        lines.append(f'  $fatal(1, "macro edges: no clock gate drives {faulted["wide"]}");')
    lines.append("endtask")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"macro pins: {len(macros)} macros, {len(set(filter(None, gates.values())))} clock gates, "
          f"written to {args.output}")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

FIGURES = ("edges", "ce_in high", "ce_in low", "in reset", "reset cycles", "cycles judged")


def verdict(args):
    """Exit 0 on a clean count, 1 on edges with ce_in low, 2 where the run can't be read."""
    macros = CAPTURE + HISTORY[args.history_macros]
    try:
        with open(args.log, errors="replace") as log:
            text = log.read()
    except OSError as error:
        print(f"ERROR macro edges: {error}")
        sys.exit(2)

    problems = []
    pattern = re.compile(r"^macro (\S+)\s+" + r"\s+".join(re.escape(f) + r"\s+(\d+)" for f in FIGURES) + r"\s*$",
                         re.MULTILINE)
    rows = {}
    for found in pattern.finditer(text):
        rows[found.group(1)] = [int(value) for value in found.groups()[1:]]

    for macro in macros:
        if macro not in rows:
            problems.append(f"no count for {macro}")
    if "BENCH PASS" not in text.splitlines():
        bench = re.search(r"^BENCH FAIL.*$", text, re.MULTILINE)
        problems.append("the workload did not finish: " + (bench.group(0) if bench else "no BENCH PASS line"))
    if not re.search(r"^macro edges: (PASS|FAIL)", text, re.MULTILINE):
        problems.append("no verdict from the testbench")

    faults = []
    for macro, (edges, high, low, in_reset, reset_cycles, judged) in rows.items():
        if edges == 0:
            problems.append(f"{macro} counted no edges")
        if judged == 0:
            problems.append(f"{macro} judged no cycles")
        if edges != high + low + in_reset:
            problems.append(f"{macro}: {edges} edges but {high} + {low} + {in_reset} classed")
        if low:
            faults.append(f"{macro} {low} edges with ce_in low")

    if args.netlist:
        print("netlist: " + args.netlist)
    fault = re.search(r"^macro edges: planted fault (.*)$", text, re.MULTILINE)
    if fault:
        print("planted: " + fault.group(1))
    header = "macro " + " " * 43 + "".join(f"{figure:>15}" for figure in FIGURES)
    print(header)
    for macro in macros:
        if macro in rows:
            print(f"macro {macro:43s}" + "".join(f"{value:15d}" for value in rows[macro]))

    if problems:
        for problem in problems:
            print("ERROR macro edges: " + problem)
        sys.exit(2)
    if faults:
        print("FAIL macro edges: " + "; ".join(faults))
        sys.exit(1)
    print(f"PASS macro edges: {sum(row[0] for row in rows.values())} edges on {len(rows)} macros, "
          f"none with ce_in low outside reset")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
pins_command = commands.add_parser("pins")
pins_command.add_argument("netlist")
pins_command.add_argument("output")
pins_command.set_defaults(run=write_pins)
verdict_command = commands.add_parser("verdict")
verdict_command.add_argument("log")
verdict_command.add_argument("--netlist")
verdict_command.set_defaults(run=verdict)
for command in (pins_command, verdict_command):
    command.add_argument("--history-macros", type=int, choices=sorted(HISTORY), default=3)
arguments = parser.parse_args()
arguments.run(arguments)
