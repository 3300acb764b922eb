#!/usr/bin/env python3
# ============================================================================
# check_handoff_timing.py : hand-off constraints timed against the block's own
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}
ROLES = ["block", "handoff"]
SESSION = "scripts/handoff_timing.tcl"
TOLERANCE_PS = 1.0

HEADER = "port\tdirection\tcheck\tslack_ps\tslack_without_crpr_ps\tother_end"
LINE = re.compile(r"^(\S+)\t(input|output)\t(setup|hold)\t(none|-?\d+\.\d+)\t(none|-?\d+\.\d+)\t(\S+)$")
END = re.compile(r"^end\t(\d+)$")

# The mutant raises one budget of the functional hand-off constraints.
MUTANT_PORTS = "sym_data[*]"
MUTANT_CHANGE_PS = 10.0

# Faults beyond these are only written to the fault list in the work folder.
SHOWN_FAULTS = 8

faults = []


def fault(message):
    faults.append(message)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def show_faults(messages, label, work):
    path = os.path.join(work, "faults.txt")
    with open(path, "w") as handle:
        handle.write("".join(f"{message}\n" for message in messages))
    for message in messages[:SHOWN_FAULTS]:
        print(f"{label}: {message}")
    if len(messages) > SHOWN_FAULTS:
        print(f"{label}: {len(messages) - SHOWN_FAULTS} more in {path}")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(router, layout, work, session, timeout):
    name, corner, sdc, drivers = session
    report = os.path.join(work, f"{name}.tsv")
    log = os.path.join(work, f"{name}.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    if not os.path.isfile(sdc):
        return f"{name}: no constraints {sdc}"
    environment = dict(os.environ, LAYOUT_DIR=layout, TIMING_CORNER=corner, TIMING_SDC=sdc,
                       TIMING_DRIVERS=drivers, TIMING_REPORT=report)
    command = shlex.split(router) + ["-log", log, SESSION]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{name}: no result within {timeout} s"
    except OSError as error:
        return f"{name}: the router did not start: {error}"
    if result.returncode != 0:
        return f"{name}: the session ended with code {result.returncode}, see {log}"
    return None


def run_sessions(args, sessions):
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda session: run_session(args.router, args.layout, args.work, session,
                                                       args.timeout), sessions)
        for message in results:
            if message:
                fault(message)


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def number(text):
    return None if text == "none" else float(text)


def read_report(path):
    """{(port, check): (slack, slack without CRPR, other end)}, or None."""
    if not os.path.isfile(path):
        fault(f"{path}: no report")
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        fault(f"{path}: no header line")
        return None
    end = END.match(lines[-1]) if len(lines) > 1 else None
    if not end or int(end.group(1)) != len(lines) - 2:
        fault(f"{path}: the report is cut short")
        return None
    slacks = {}
    for index, line in enumerate(lines[1:-1], 2):
        match = LINE.match(line)
        if not match:
            fault(f"{path}:{index}: unparsed line: {line}")
            continue
        port, _, check, slack, plain, other = match.groups()
        if (slack == "none") != (plain == "none"):
            fault(f"{path}:{index}: {port} {check} is timed in one pass only")
        slacks[(port, check)] = (number(slack), number(plain), other)
    if not slacks:
        fault(f"{path}: no port")
    return slacks


def compare(mode, corner, block, handoff, column):
    """One row of the table: the ports, the largest difference in the column
    that is held to the tolerance and in the other one."""
    row = {"mode": mode, "corner": CORNERS[corner], "ports": 0, "untimed": 0,
           "held": (0.0, "-"), "other": (0.0, "-"), "faults": []}
    other_column = 1 - column
    ports = {}
    for key in sorted(set(block) | set(handoff), key=lambda key: (natural(key[0]), key[1])):
        name = f"{mode} {CORNERS[corner]} {key[0]} {key[1]}"
        if key not in block or key not in handoff:
            row["faults"].append(f"{name}: in one report only")
            continue
        first, second = block[key], handoff[key]
        timed = first[column] is not None, second[column] is not None
        if timed[0] != timed[1]:
            which = "the block's" if timed[0] else "the hand-off"
            row["faults"].append(f"{name}: timed only with {which} constraints")
            ports[key[0]] = True
            continue
        ports.setdefault(key[0], False)
        if not timed[0]:
            continue
        ports[key[0]] = True
        for field, index in (("held", column), ("other", other_column)):
            difference = second[index] - first[index]
            if abs(difference) > abs(row[field][0]):
                row[field] = (difference, f"{key[0]} {key[1]}")
        difference = second[column] - first[column]
        if abs(difference) > TOLERANCE_PS:
            row["faults"].append(f"{name}: {second[column]:.3f} ps with the hand-off constraints, "
                                 f"{first[column]:.3f} ps with the block's, {difference:+.3f} ps")
    row["ports"] = sum(ports.values())
    row["untimed"] = len(ports) - row["ports"]
    return row


def print_table(rows, with_crpr):
    held, other = ("with CRPR", "without CRPR") if with_crpr else ("without CRPR", "with CRPR")
    print(f"{'mode':<6} {'corner':<6} {'ports':>5} {'untimed':>7}  "
          f"{'largest difference ' + held:<48} {other}")
    for row in rows:
        cells = []
        for field in ("held", "other"):
            difference, where = row[field]
            cells.append(f"{difference:+7.3f} ps {where}")
        print(f"{row['mode']:<6} {row['corner']:<6} {row['ports']:>5} {row['untimed']:>7}  "
              f"{cells[0]:<48} {cells[1]}")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(args, modes, handoff_sdc):
    os.makedirs(args.work, exist_ok=True)
    sessions = []
    for mode in modes:
        block_sdc = os.path.join(args.constraints, f"{args.level_sdc}_{mode}.sdc")
        for corner in CORNERS:
            sessions.append((f"{mode}_{corner}_block", corner, block_sdc, ""))
            sessions.append((f"{mode}_{corner}_handoff", corner, handoff_sdc[mode], block_sdc))
    run_sessions(args, sessions)

    column = 0 if args.with_crpr else 1
    rows = []
    for mode in modes:
        for corner in CORNERS:
            reports = [read_report(os.path.join(args.work, f"{mode}_{corner}_{role}.tsv")) for role in ROLES]
            if None in reports:
                continue
            rows.append(compare(mode, corner, *reports, column))
    print_table(rows, args.with_crpr)
    return rows


def make_mutant(source, target):
    """Copies the hand-off constraints with the -max budget of the mutant's
    ports raised, on a line of their own."""
    pattern = re.compile(r"^(set_input_delay\s.*-max )(\S+) (\[get_ports \{)([^}]*)(\}\])$")
    lines, changed = [], 0
    with open(source) as handle:
        for line in handle.read().splitlines():
            match = pattern.match(line)
            if match and MUTANT_PORTS in match.group(4).split():
                head, budget, opening, names, closing = match.groups()
                others = [name for name in names.split() if name != MUTANT_PORTS]
                if others:
                    lines.append(f"{head}{budget} {opening}{' '.join(others)}{closing}")
                raised = float(budget) + MUTANT_CHANGE_PS
                lines.append(f"{head}{raised:g} {opening}{MUTANT_PORTS}{closing}")
                changed += 1
            else:
                lines.append(line)
    if changed != 1:
        raise SystemExit(f"FAIL: {source} has {changed} -max budgets of {MUTANT_PORTS}, not one")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def mutant_verdict(rows, work):
    """The check must fail on the setup slack of every mutated port at each
    corner, by the change, and on nothing else."""
    bits = re.escape(MUTANT_PORTS).replace(r"\*", r"\d+")
    expected = re.compile(r"^func (SS|FF) (" + bits + r") setup: .* ([-+]\d+\.\d+) ps$")
    block = read_report(os.path.join(work, "func_slow_block.tsv")) or {}
    wanted = {(corner, port) for corner in CORNERS.values() for port, _ in block
              if re.fullmatch(bits, port)}
    problems, failed = [], set()
    for row in rows:
        for message in row["faults"]:
            match = expected.match(message)
            if not match:
                problems.append(f"unexpected fault: {message}")
            elif abs(abs(float(match.group(3))) - MUTANT_CHANGE_PS) > TOLERANCE_PS:
                problems.append(f"the difference is not the change: {message}")
            else:
                failed.add((match.group(1), match.group(2)))
    if faults:
        problems += [f"the check could not run: {message}" for message in faults]
    if not wanted:
        problems.append(f"no port of {MUTANT_PORTS} in the block's report")
    for corner, port in sorted(wanted - failed):
        problems.append(f"{port} did not fail at {corner}")
    return failed, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="command line of a router session")
    parser.add_argument("--layout", required=True, help="folder of final.odb and final.spef")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off constraints")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--level-sdc", default="iqe", help="prefix of the level's constraints, iqe or iqe_1g2")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--with-crpr", action="store_true",
                        help="hold the slack with CRPR to the tolerance")
    parser.add_argument("--mutant", action="store_true",
                        help=f"raise the -max budget of {MUTANT_PORTS} by {MUTANT_CHANGE_PS:g} ps "
                             "and require the check to fail there alone")
    args = parser.parse_args()

    if args.mutant:
        mutant = os.path.join(args.work, "iqe_func.sdc")
        make_mutant(os.path.join(args.handoff, "iqe_func.sdc"), mutant)
        rows = check(args, ["func"], {"func": mutant})
        show_faults(faults + [message for row in rows for message in row["faults"]], "Fault", args.work)
        failed, problems = mutant_verdict(rows, args.work)
        for problem in problems:
            print(f"FAIL: {problem}")
        if problems:
            print("FAIL: the check did not fail as the mutant requires")
            sys.exit(1)
        ports = sorted({port for _, port in failed})
        print(f"PASS: the check failed on the setup slack of {len(ports)} ports of {MUTANT_PORTS} "
              f"alone, at {' and '.join(sorted({corner for corner, _ in failed}))}")
        return

    rows = check(args, MODES, {mode: os.path.join(args.handoff, f"iqe_{mode}.sdc") for mode in MODES})
    for row in rows:
        faults.extend(row["faults"])
    show_faults(faults, "FAIL", args.work)
    if faults or len(rows) != len(MODES) * len(CORNERS):
        print(f"FAIL: hand-off timing, {len(faults)} faults")
        sys.exit(1)
    print(f"PASS: hand-off timing, every port within {TOLERANCE_PS:g} ps")


if __name__ == "__main__":
    main()
