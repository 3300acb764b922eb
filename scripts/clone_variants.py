#!/usr/bin/env python3
# ============================================================================
# clone_variants.py : clone-stage DEF with clones renamed or folded
# ============================================================================

import re
import sys

CLONE = re.compile(r"^(.*)_clone(\d+)$")
PIN   = re.compile(r"\( (\S+) (\S+) \)")
NET   = re.compile(r"(\s*- )(\S+)(.*)$", re.S)


def split_def(text):
    head, rest = text.split("\nCOMPONENTS", 1)
    components, rest = rest.split("END COMPONENTS", 1)
    middle, rest = rest.split("\nNETS", 1)
    nets, tail = rest.split("END NETS", 1)
    return head, components, middle, nets, tail


def register_clones(components):
    clones = []
    for line in components.split("\n"):
        fields = line.split()
        if len(fields) > 2 and fields[0] == "-" and fields[2].startswith("SDFH") and CLONE.match(fields[1]):
            clones.append(fields[1])
    return clones


# Clone, its inverter and their nets get names unrelated to the source,
# or the RTL name of the source with WORD and the clone's number appended
def rename(components, nets, clones, word=None):
    names = {}
    for index, clone in enumerate(clones):
        if word:
            base, number = CLONE.match(clone).groups()
            new = re.sub(r"\$_[A-Z0-9_]*_$", "", base) + f"_{word}{number}"
        else:
            new = f"clone_reg_{index}"
        names[clone] = new
        names[clone + "_inv"] = new + "_inv"
    lines = []
    for line in components.split("\n"):
        fields = line.split()
        if len(fields) > 1 and fields[0] == "-" and fields[1] in names:
            line = line.replace(f"- {fields[1]} ", f"- {names[fields[1]]} ", 1)
        lines.append(line)

    def net_name(net):
        for suffix in ("_q", "_qn"):
            base = net[: -len(suffix)]
            if net.endswith(suffix) and base in names:
                return names[base] + suffix
        return net

    statements = []
    for statement in nets.split(";"):
        match = NET.match(statement)
        if match:
            body = PIN.sub(lambda pin: f"( {names.get(pin.group(1), pin.group(1))} {pin.group(2)} )", match.group(3))
            statement = match.group(1) + net_name(match.group(2)) + body
        statements.append(statement)
    return "\n".join(lines), ";".join(statements)


# Each clone is removed and the loads of its output join its source's output
def fold(components, nets, clones):
    clone_set = set(clones)
    source = {clone: CLONE.match(clone).group(1) for clone in clones}
    parsed = []
    output_of = {}
    for statement in nets.split(";"):
        match = NET.match(statement)
        pins = PIN.findall(match.group(3)) if match else []
        parsed.append((match.group(2) if match else None, statement, pins))
        for instance, pin in pins:
            if pin == "QN":
                output_of[instance] = match.group(2)

    moved = {}
    kept = []
    for name, statement, pins in parsed:
        drivers = [instance for instance, pin in pins if pin == "QN"]
        if name is not None and drivers and drivers[0] in clone_set:
            target = output_of[source[drivers[0]]]
            moved.setdefault(target, []).extend(p for p in pins if p[0] not in clone_set)
            continue
        kept.append(statement)

    statements = []
    for statement in kept:
        match = NET.match(statement)
        if match:
            extra = " ".join(f"( {instance} {pin} )" for instance, pin in moved.get(match.group(2), []))
            statement = match.group(1) + match.group(2) + (" " + extra if extra else "") + match.group(3)
            statement = PIN.sub(lambda pin: "" if pin.group(1) in clone_set else pin.group(0), statement)
        statements.append(statement)

    lines = [line for line in components.split("\n")
             if not (line.split()[:1] == ["-"] and line.split()[1] in clone_set)]
    count = sum(1 for line in lines if line.split()[:1] == ["-"])
    components = re.sub(r"^ (\d+) ;", f" {count} ;", "\n".join(lines), count=1)
    return components, ";".join(statements)


def main():
    modes = ("rename", "fold", "suffix:clone", "suffix:copy")
    if len(sys.argv) != 4 or sys.argv[3] not in modes:
        print("usage: clone_variants.py CLONE_DEF OUT_DEF rename|fold|suffix:clone|suffix:copy")
        return 2
    source, target, mode = sys.argv[1:]
    head, components, middle, nets, tail = split_def(open(source).read())
    clones = register_clones(components)
    if not clones:
        print(f"clone_variants.py: no register clones in {source}")
        return 1
    if mode.startswith("suffix:"):
        components, nets = rename(components, nets, clones, mode.split(":")[1])
    elif mode == "rename":
        components, nets = rename(components, nets, clones)
    else:
        components, nets = fold(components, nets, clones)
    with open(target, "w") as handle:
        handle.write(head + "\nCOMPONENTS" + components + "END COMPONENTS" + middle + "\nNETS" + nets + "END NETS" + tail)
    print(f"{mode}: {len(clones)} register clones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
