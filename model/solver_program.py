#!/usr/bin/env python3
# ============================================================================
# solver_program.py : solver microcode generator and instruction simulator
# ============================================================================
"""Solver microcode: model derivation, scheduler, assembler and simulator.

Running the file writes rtl/iqe_solver_program_pkg.sv. ``run_solver`` runs
the program bit-exactly for both polarizations and is the entry point used
by the block model and by RTL comparison harnesses.
"""

import argparse
import os
import sys
from fractions import Fraction
from math import comb

# ============================================================================
# Formats
# ============================================================================

FRACTION_BITS    = 20
WORD_BITS        = 24
ACCUMULATOR_BITS = 48
MATRIX_BITS      = 16
REGISTER_WORDS   = 64
ESTIMATE_WORDS   = 4
TABLE_ENTRIES    = 60
ONE              = 1 << FRACTION_BITS

CONST_SCALE2    = 60
CONST_SCALE4    = 61
CONST_KAPPA     = 62
CONST_THRESHOLD = 63

DIV_LATENCY   = 28
WRITE_LATENCY = 4
START_OFFSET  = 2
DONE_DELAY    = 5
CYCLE_LIMIT   = 900

OP_NOP    = 0
OP_MAC    = 1
OP_LOADF  = 2
OP_DIV    = 3
OP_COMMIT = 4
OP_OUT    = 5
OP_CLRF   = 6
OP_LOOP   = 7
OP_END    = 8

OP_NAMES = {OP_NOP: "NOP", OP_MAC: "MAC", OP_LOADF: "LOADF", OP_DIV: "DIV",
            OP_COMMIT: "COMMIT", OP_OUT: "OUT", OP_CLRF: "CLRF",
            OP_LOOP: "LOOP", OP_END: "END"}

ACC_LOAD    = 0
ACC_LOADNEG = 1
ACC_ADD     = 2
ACC_SUB     = 3

PARAMETERS = ("gt", "pt", "gr", "pr")
FEATURES   = ("a", "b", "c", "aa", "bb", "ab", "ac", "bc")

# Row weights. The fourth-order gain rows are quartered so that N stays
# inside Q3.20 up to KAPPA = 3, and the ac and bc rows are cut to 3/4 so the
# phase block cannot saturate there and fails the pivot check cleanly.
WEIGHTS = {"a": Fraction(1), "b": Fraction(1), "c": Fraction(1),
           "aa": Fraction(1, 4), "bb": Fraction(1, 4), "ab": Fraction(1),
           "ac": Fraction(3, 4), "bc": Fraction(3, 4)}

# Elimination order by parameter index (gt, gr, pr, pt)
PIVOT_ORDER = (0, 2, 3, 1)


def round_shift(value, shift):
    """Shift right by ``shift`` bits, rounding half away from zero."""
    if shift <= 0:
        return value << -shift
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_fixed(value):
    """Exact Q3.20 code of a dyadic rational."""
    scaled = Fraction(value) * ONE
    if scaled.denominator != 1:
        raise ValueError(f"{value} is not exact in Q3.20")
    code = int(scaled)
    if saturate(code, WORD_BITS) != code:
        raise ValueError(f"{value} is outside Q3.20")
    return code


def to_signed(code, bits):
    code &= (1 << bits) - 1
    return code - (1 << bits) if code >> (bits - 1) else code


# ============================================================================
# Model derivation
# ============================================================================
# A polynomial is a dict from exponent tuples (gt, pt, gr, pr, K) to
# Fractions. Terms above degree two in the parameters are dropped.

def _poly_var(index):
    exponent = [0] * 5
    exponent[index] = 1
    return {tuple(exponent): Fraction(1)}


_UNIT = {(0, 0, 0, 0, 0): Fraction(1)}


def _poly_add(*polys):
    total = {}
    for poly in polys:
        for exponent, coefficient in poly.items():
            total[exponent] = total.get(exponent, 0) + coefficient
    return {e: c for e, c in total.items() if c != 0}


def _poly_scale(poly, factor):
    return {e: c * factor for e, c in poly.items() if c * factor != 0}


def _poly_mul(left, right, degree=2):
    total = {}
    for exponent_left, coefficient_left in left.items():
        for exponent_right, coefficient_right in right.items():
            exponent = tuple(x + y for x, y in zip(exponent_left, exponent_right))
            if sum(exponent[:4]) > degree:
                continue
            total[exponent] = total.get(exponent, 0) + coefficient_left * coefficient_right
    return {e: c for e, c in total.items() if c != 0}


def _symbol_moment(power_i, power_q):
    """E[I^i Q^j] of the normalised square constellation."""
    if power_i % 2 or power_q % 2:
        return {}
    if (power_i, power_q) in ((4, 0), (0, 4)):
        return _poly_var(4)
    return dict(_UNIT)


def derive_model():
    """Weighted degree-2 model of the eight features, keyed by name."""
    gt, pt, gr, pr = (_poly_var(index) for index in range(4))
    transmit = [[_poly_add(_UNIT, gt), pt], [pt, _poly_add(_UNIT, _poly_scale(gt, -1))]]
    receive = [[_UNIT, {}], [pr, _poly_add(_UNIT, gr)]]
    mixing = [[_poly_add(_poly_mul(receive[row][0], transmit[0][col], 4),
                         _poly_mul(receive[row][1], transmit[1][col], 4))
               for col in range(2)] for row in range(2)]

    def moment(power_i, power_q):
        total = {}
        for take_i in range(power_i + 1):
            for take_q in range(power_q + 1):
                symbol = _symbol_moment(take_i + take_q, power_i - take_i + power_q - take_q)
                if not symbol:
                    continue
                term = _poly_scale(symbol, Fraction(comb(power_i, take_i) * comb(power_q, take_q)))
                factors = ([mixing[0][0]] * take_i + [mixing[0][1]] * (power_i - take_i)
                           + [mixing[1][0]] * take_q + [mixing[1][1]] * (power_q - take_q))
                for factor in factors:
                    term = _poly_mul(term, factor)
                total = _poly_add(total, term)
        return total

    powers = {"a": (2, 0), "b": (0, 2), "c": (1, 1), "aa": (4, 0),
              "bb": (0, 4), "ab": (2, 2), "ac": (3, 1), "bc": (1, 3)}
    return {name: _poly_scale(moment(*powers[name]), WEIGHTS[name]) for name in FEATURES}


def split_kappa(poly):
    """Group a polynomial as {parameter exponent: (alpha, beta)} for alpha + beta K."""
    grouped = {}
    for exponent, coefficient in poly.items():
        alpha, beta = grouped.get(exponent[:4], (Fraction(0), Fraction(0)))
        if exponent[4] == 0:
            alpha += coefficient
        else:
            beta += coefficient
        grouped[exponent[:4]] = (alpha, beta)
    return grouped


def derivative(poly, index):
    result = {}
    for exponent, coefficient in poly.items():
        if exponent[index] == 0:
            continue
        lowered = list(exponent)
        lowered[index] -= 1
        result[tuple(lowered)] = coefficient * exponent[index]
    return result


def evaluate(poly, parameters, kappa):
    total = 0.0
    for exponent, coefficient in poly.items():
        term = float(coefficient) * kappa ** exponent[4]
        for value, power in zip(parameters, exponent[:4]):
            term *= value ** power
        total += term
    return total


MODEL = derive_model()
JACOBIAN = {(name, index): derivative(MODEL[name], index)
            for name in FEATURES for index in range(4)}

# ============================================================================
# Program description
# ============================================================================
# Values are named strings. RF[0..3] hold the estimates under their own
# names. A chain is a list of terms (negate, operand A, operand B) where
# operand B is ("const", Fraction) or ("value", name).


class Node:
    def __init__(self, kind, result=None, sources=(), **fields):
        self.kind = kind
        self.result = result
        self.sources = list(sources)
        self.fields = fields
        self.issue = None
        self.priority = 0
        self.successors = []

    @property
    def terms(self):
        return self.fields.get("terms", [])

    def duration(self):
        return len(self.terms) if self.kind == "chain" else 1


class Section:
    def __init__(self, name):
        self.name = name
        self.nodes = []

    def chain(self, result, terms, mean=False, early=False):
        sources = [term[1] for term in terms]
        sources += [term[2][1] for term in terms if term[2][0] == "value"]
        self.nodes.append(Node("chain", result, sources, terms=terms, mean=mean, early=early))

    def add(self, kind, result=None, sources=(), **fields):
        self.nodes.append(Node(kind, result, sources, **fields))


def _const(value):
    return ("const", Fraction(value))


def _value(name):
    return ("value", name)


def _scaled_terms(coefficient, operand, kappa_operand, factor=Fraction(1)):
    """Terms of (alpha + beta K) * operand with K folded into kappa_operand."""
    alpha, beta = coefficient
    terms = []
    for part, source in ((alpha * factor, operand), (beta * factor, kappa_operand)):
        if part == 0:
            continue
        pieces = 1
        while abs(part) / pieces >= 8:
            pieces *= 2
        for _ in range(pieces):
            terms.append((part < 0, source, _const(abs(part) / pieces)))
    return terms


def build_program():
    """Preamble, loop body and tail of the solver program."""
    preamble = Section("preamble")
    body = Section("body")
    tail = Section("tail")

    # Constants and scales
    preamble.add("const", "one", index=("fraction", Fraction(1)))
    preamble.add("const", "kappa", index=("table", CONST_KAPPA))
    preamble.add("const", "scale4", index=("table", CONST_SCALE4))
    row_scale = {}
    for weight in sorted({WEIGHTS[name] for name in FEATURES[3:]}):
        if weight == 1:
            row_scale[weight] = ("table", CONST_SCALE4)
            continue
        name = f"scale4_w{weight.numerator}_{weight.denominator}"
        preamble.chain(name, [(False, "scale4", _const(weight))])
        row_scale[weight] = ("value", name)

    # Iteration start
    body.add("clrf")
    for parameter in PARAMETERS:
        body.chain(f"kappa_{parameter}", [(False, parameter, ("table", CONST_KAPPA))])
        body.chain(f"half_{parameter}", [(False, parameter, _const(Fraction(1, 2)))])

    # Jacobian, sharing entries that are equal up to sign
    jacobian_value = {}
    known = {}
    for name in FEATURES:
        for index in range(4):
            poly = JACOBIAN[(name, index)]
            if not poly:
                continue
            key = tuple(sorted(poly.items()))
            negated = tuple(sorted(_poly_scale(poly, -1).items()))
            if key in known:
                jacobian_value[(name, index)] = (known[key], False)
                continue
            if negated in known:
                jacobian_value[(name, index)] = (known[negated], True)
                continue
            result = f"j_{name}_{PARAMETERS[index]}"
            terms = []
            for exponent, coefficient in sorted(split_kappa(poly).items(), reverse=True):
                if sum(exponent) == 0:
                    terms += _scaled_terms(coefficient, "one", "kappa")
                else:
                    parameter = PARAMETERS[exponent.index(1)]
                    terms += _scaled_terms(coefficient, parameter, f"kappa_{parameter}")
            body.chain(result, terms)
            known[key] = result
            jacobian_value[(name, index)] = (result, False)

    # Residuals by the midpoint rule, exact for a quadratic model. The
    # features are loaded again in every pass rather than held, because the
    # register file cannot keep them beside the Jacobian.
    for fsel, name in enumerate(FEATURES):
        raw = f"raw_{name}"
        body.add("loadf", raw, fsel=fsel, early=True)
        if fsel < 3:
            terms = [(False, raw, ("table", CONST_SCALE2))]
        elif row_scale[WEIGHTS[name]][0] == "table":
            terms = [(False, raw, row_scale[WEIGHTS[name]])]
        else:
            terms = [(False, raw, _value(row_scale[WEIGHTS[name]][1]))]
        alpha, beta = split_kappa(MODEL[name]).get((0, 0, 0, 0), (0, 0))
        terms += [(not t[0], t[1], t[2]) for t in _scaled_terms((alpha, beta), "one", "kappa")]
        for index in range(4):
            parameter = PARAMETERS[index]
            at_zero = split_kappa(JACOBIAN[(name, index)]).get((0, 0, 0, 0))
            if at_zero:
                terms += [(not t[0], t[1], t[2])
                          for t in _scaled_terms(at_zero, parameter, f"kappa_{parameter}", Fraction(1, 2))]
            if (name, index) in jacobian_value:
                source, negated = jacobian_value[(name, index)]
                terms.append((not negated, f"half_{parameter}", _value(source)))
        body.chain(f"r_{name}", terms, early=True)

    # Normal system and right-hand side, as means over the rows
    def column(index):
        return [(name, jacobian_value[(name, index)]) for name in FEATURES if (name, index) in jacobian_value]

    normal = {}
    for row in range(4):
        for col in range(row, 4):
            terms = []
            left = dict(column(row))
            for name, (source_right, negated_right) in column(col):
                if name not in left:
                    continue
                source_left, negated_left = left[name]
                terms.append((negated_left ^ negated_right, source_left, _value(source_right)))
            result = f"n_{PARAMETERS[row]}_{PARAMETERS[col]}"
            body.chain(result, terms, mean=True)
            normal[(row, col)] = normal[(col, row)] = result
    rhs = {}
    for index in range(4):
        terms = [(negated, source, _value(f"r_{name}")) for name, (source, negated) in column(index)]
        rhs[index] = f"g_{PARAMETERS[index]}"
        body.chain(rhs[index], terms, mean=True)

    # Elimination with reciprocal pivots
    remaining = list(PIVOT_ORDER)
    normalised = {}
    for stage, pivot in enumerate(PIVOT_ORDER):
        remaining.remove(pivot)
        tag = PARAMETERS[pivot]
        reciprocal = f"inv_{tag}"
        body.add("div", reciprocal, [normal[(pivot, pivot)]], chk=True)
        for col in remaining:
            result = f"u{stage}_{tag}_{PARAMETERS[col]}"
            body.chain(result, [(False, normal[(pivot, col)], _value(reciprocal))])
            normalised[(pivot, col)] = result
        result = f"u{stage}_{tag}_g"
        body.chain(result, [(False, rhs[pivot], _value(reciprocal))])
        normalised[(pivot, "g")] = result
        for position, row in enumerate(remaining):
            for col in remaining[position:]:
                result = f"n{stage + 1}_{PARAMETERS[row]}_{PARAMETERS[col]}"
                body.chain(result, [(False, normal[(row, col)], _const(1)),
                                    (True, normal[(row, pivot)], _value(normalised[(pivot, col)]))])
                normal[(row, col)] = normal[(col, row)] = result
            result = f"g{stage + 1}_{PARAMETERS[row]}"
            body.chain(result, [(False, rhs[row], _const(1)),
                                (True, normal[(row, pivot)], _value(normalised[(pivot, "g")]))])
            rhs[row] = result

    # Back substitution and new estimates. The first pivot's step is folded
    # into its new estimate, since nothing else reads it.
    step = {}
    last = PIVOT_ORDER[-1]
    step[last] = normalised[(last, "g")]
    candidate = {}
    for stage in range(len(PIVOT_ORDER) - 2, -1, -1):
        pivot = PIVOT_ORDER[stage]
        later = PIVOT_ORDER[stage + 1:]
        terms = [(False, normalised[(pivot, "g")], _const(1))]
        terms += [(True, step[col], _value(normalised[(pivot, col)])) for col in later]
        if stage == 0:
            terms.insert(0, (False, PARAMETERS[pivot], _const(1)))
            result = f"next_{PARAMETERS[pivot]}"
            candidate[pivot] = result
        else:
            result = f"s_{PARAMETERS[pivot]}"
            step[pivot] = result
        body.chain(result, terms)
    last_div = f"inv_{PARAMETERS[PIVOT_ORDER[-1]]}"
    for index in range(4):
        parameter = PARAMETERS[index]
        if index not in candidate:
            candidate[index] = f"next_{parameter}"
            body.chain(candidate[index], [(False, parameter, _const(1)),
                                          (False, step[index], _const(1))])
        body.add("commit", parameter, [candidate[index], ("after", last_div)])
    body.add("loop")

    # Correction matrix from the receive estimates
    tail.add("const", "zero", index=("fraction", Fraction(0)))
    tail.chain("denominator", [(False, "one", _const(1)), (False, "gr", _const(1))])
    tail.add("div", "m11", ["denominator"], chk=False)
    tail.chain("m10", [(True, "pr", _value("m11"))])
    tail.add("out", None, ["one"], entry=0)
    tail.add("out", None, ["zero"], entry=1)
    tail.add("out", None, ["m10"], entry=2)
    tail.add("out", None, ["m11"], entry=3)
    tail.add("end")
    return [preamble, body, tail]


# ============================================================================
# Scheduler
# ============================================================================

def _ready_delay(node):
    if node.kind == "div":
        return DIV_LATENCY + 1
    return WRITE_LATENCY + 1


def schedule(sections):
    """List-schedule every section on one timeline; returns issue slots."""
    ready = {name: 0 for name in PARAMETERS}
    slots = []
    last_div = -10 ** 6
    for section in sections:
        start = len(slots)
        producers = {node.result: node for node in section.nodes
                     if node.result and node.result not in PARAMETERS}

        # Priorities by longest path to the section end
        for node in reversed(section.nodes):
            node.successors = []
        for node in section.nodes:
            for source in node.sources:
                key = source[1] if isinstance(source, tuple) else source
                if key in producers and producers[key] is not node:
                    producers[key].successors.append(node)
        for node in reversed(section.nodes):
            tail = max((successor.priority for successor in node.successors), default=0)
            node.priority = node.duration() + _ready_delay(node) + tail

        # The divider latency dwarfs everything else, so pivots and the
        # work that feeds them go first and the rest fills their shadow.
        feeding = set()
        for node in section.nodes:
            if node.kind == "div":
                _mark_ancestors(node, producers, feeding)
        for node in section.nodes:
            if node.kind == "div":
                node.priority += 2 * PRIORITY_BOOST
            elif id(node) in feeding or node.fields.get("early"):
                node.priority += PRIORITY_BOOST

        pending = [node for node in section.nodes if node.kind not in ("loop", "end", "clrf")]
        closing = [node for node in section.nodes if node.kind in ("loop", "end")]
        local_ready = dict(ready)
        flag_ready = {}
        cycle = start

        # Fail flags clear ahead of every pivot of the pass
        for node in section.nodes:
            if node.kind == "clrf":
                node.issue = cycle
                slots.append(("node", node, None))
                cycle += 1
        while pending:
            best = None
            for node in pending:
                start_ok = _startable(node, cycle, local_ready, flag_ready, producers, last_div)
                if start_ok is None:
                    continue
                if best is None or (node.priority, -section.nodes.index(node)) > (best.priority, -section.nodes.index(best)):
                    best = node
            if best is None:
                if cycle > start + 4 * CYCLE_LIMIT:
                    stuck = ", ".join(node.result or node.kind for node in pending[:5])
                    raise ValueError(f"{section.name}: cannot issue {stuck}")
                slots.append(("nop", None, None))
                cycle += 1
                continue
            pending.remove(best)
            best.issue = cycle
            if best.kind == "chain":
                order = sorted(best.terms, key=lambda term: _term_ready(term, local_ready))
                best.fields["order"] = order
                for position, term in enumerate(order):
                    slots.append(("term", best, position))
                cycle += len(order)
                local_ready[best.result] = cycle - 1 + WRITE_LATENCY + 1
                best.fields["write_issue"] = cycle - 1
            else:
                slots.append(("node", best, None))
                if best.kind == "div":
                    last_div = cycle
                    flag_ready[best.result] = cycle + 1
                if best.result:
                    local_ready[best.result] = cycle + _ready_delay(best)
                cycle += 1
        for node in closing:
            node.issue = len(slots)
            slots.append(("node", node, None))
        ready.update(local_ready)
        section.start = start
        section.end = len(slots)
    return slots


PRIORITY_BOOST = 10000


def _mark_ancestors(node, producers, marked):
    for source in node.sources:
        key = source[1] if isinstance(source, tuple) else source
        producer = producers.get(key)
        if producer is not None and producer is not node and id(producer) not in marked:
            marked.add(id(producer))
            _mark_ancestors(producer, producers, marked)


def _term_ready(term, ready):
    time = ready.get(term[1], 10 ** 9)
    if term[2][0] == "value":
        time = max(time, ready.get(term[2][1], 10 ** 9))
    return time


def _startable(node, cycle, ready, flag_ready, producers, last_div):
    if node.kind == "chain":
        times = sorted(_term_ready(term, ready) for term in node.terms)
        for position, time in enumerate(times):
            if time > cycle + position:
                return None
        return True
    if node.kind == "loadf":
        # Load features just in time to keep them out of the register file
        waiting = [other for other in producers.values()
                   if other.kind == "loadf" and other.issue is not None
                   and any(consumer.issue is None for consumer in other.successors)]
        if len(waiting) >= 2:
            return None
        for consumer in node.successors:
            for term in consumer.terms:
                if node.result in (term[1], term[2][1]):
                    continue
                if _term_ready(term, ready) > cycle + len(consumer.terms) + WRITE_LATENCY + 1:
                    return None
    for source in node.sources:
        if isinstance(source, tuple):
            if flag_ready.get(source[1], 10 ** 9) > cycle:
                return None
        elif ready.get(source, 10 ** 9) > cycle:
            return None
    if node.kind == "div" and cycle < last_div + DIV_LATENCY + 1:
        return None
    return True


# ============================================================================
# Register allocation and assembly
# ============================================================================

class Program:
    """Assembled program with its constant table and layout."""

    def __init__(self):
        self.words = []
        self.listing = []
        self.constants = [0] * TABLE_ENTRIES
        self.constant_index = {}
        self.body_start = 0
        self.body_end = 0
        self.end_pc = 0

    def constant(self, value):
        code = to_fixed(value)
        if code in self.constant_index:
            return self.constant_index[code]
        index = len(self.constant_index)
        if index >= TABLE_ENTRIES:
            raise ValueError("constant table full")
        self.constant_index[code] = index
        self.constants[index] = code
        return index


def encode(op, a=0, bconst=0, b=0, acc=0, wb=0, wa=0, mean=0, chk=0, fsel=0, target=0):
    word = op & 0xF
    word |= (a & 0x3F) << 4
    word |= (bconst & 1) << 10
    word |= (b & 0x3F) << 11
    word |= (acc & 3) << 17
    word |= (wb & 1) << 19
    word |= (wa & 0x3F) << 20
    word |= (mean & 1) << 26
    word |= (chk & 1) << 27
    word |= (fsel & 7) << 28
    word |= (target & 0x3FF) << 31
    return word


def decode(word):
    return {"op": word & 0xF, "a": (word >> 4) & 0x3F, "bconst": (word >> 10) & 1,
            "b": (word >> 11) & 0x3F, "acc": (word >> 17) & 3, "wb": (word >> 19) & 1,
            "wa": (word >> 20) & 0x3F, "mean": (word >> 26) & 1, "chk": (word >> 27) & 1,
            "fsel": (word >> 28) & 7, "target": (word >> 31) & 0x3FF}


def _allocate(sections):
    """Interval allocation of scratch words over the unrolled timeline."""
    body = sections[1]
    length = body.end - body.start

    def cycles(section_name, slot):
        if section_name == "preamble":
            return [slot]
        if section_name == "body":
            return [slot, slot + length]
        return [slot + length]

    writes = {}
    reads = {}
    for section in sections:
        for node in section.nodes:
            if node.result and node.result not in PARAMETERS:
                issue = node.fields.get("write_issue", node.issue)
                writes[node.result] = cycles(section.name, issue)
            for source in node.sources:
                if isinstance(source, tuple) or source in PARAMETERS:
                    continue
                last = node.issue + node.duration() - 1
                reads.setdefault(source, []).extend(cycles(section.name, last))

    intervals = {}
    for name, starts in writes.items():
        if name not in reads:
            raise ValueError(f"{name} is never read")
        if len(starts) == 2:
            intervals[name] = [(starts[0], max(read for read in reads[name] if read < starts[1])),
                               (starts[1], max(reads[name]))]
        else:
            intervals[name] = [(starts[0], max(reads[name]))]

    busy = {address: [] for address in range(ESTIMATE_WORDS, REGISTER_WORDS)}
    address_of = {name: index for index, name in enumerate(PARAMETERS)}
    for name in sorted(intervals, key=lambda key: intervals[key][0][0]):
        for address in range(ESTIMATE_WORDS, REGISTER_WORDS):
            if all(end < begin or stop < start
                   for begin, stop in intervals[name]
                   for start, end in busy[address]):
                busy[address].extend(intervals[name])
                address_of[name] = address
                break
        else:
            raise ValueError(f"register file full at {name}")
    return address_of


def assemble(sections=None):
    if sections is None:
        sections = build_program()
    slots = schedule(sections)
    body = sections[1]

    # Pad the loop so the next pass reads committed estimates and one
    # divider run at most is in flight across the jump.
    padding = _loop_padding(sections, slots)
    if padding:
        loop_slot = body.end - 1
        for _ in range(padding):
            slots.insert(loop_slot, ("nop", None, None))
        for section in sections:
            for node in section.nodes:
                if node.issue is not None and node.issue >= loop_slot:
                    node.issue += padding
                    if "write_issue" in node.fields:
                        node.fields["write_issue"] += padding
        body.end += padding
        sections[2].start += padding
        sections[2].end += padding

    address = _allocate(sections)
    program = Program()
    program.constant(0)
    program.constant(1)
    program.body_start = body.start
    program.body_end = body.end
    for slot in slots:
        kind, node, position = slot
        if kind == "nop":
            program.words.append(encode(OP_NOP))
            program.listing.append("NOP")
            continue
        if kind == "term":
            term = node.fields["order"][position]
            first = position == 0
            final = position == len(node.terms) - 1
            negate, source_a, operand_b = term
            if first:
                acc = ACC_LOADNEG if negate else ACC_LOAD
            else:
                acc = ACC_SUB if negate else ACC_ADD
            if operand_b[0] == "const":
                bconst, b_field, b_text = 1, program.constant(operand_b[1]), f"#{operand_b[1]}"
            elif operand_b[0] == "table":
                bconst, b_field, b_text = 1, operand_b[1], f"#{operand_b[1]}"
            else:
                bconst, b_field, b_text = 0, address[operand_b[1]], operand_b[1]
            mean = int(node.fields.get("mean", False))
            word = encode(OP_MAC, a=address[source_a], bconst=bconst, b=b_field, acc=acc,
                          wb=int(final), wa=address[node.result] if final else 0, mean=mean if final else 0)
            program.words.append(word)
            text = f"MAC {('LOAD', 'LOADNEG', 'ADD', 'SUB')[acc]} {source_a} * {b_text}"
            if final:
                text += f" -> {node.result}" + (" /8" if mean else "")
            program.listing.append(text)
            continue
        op_kind = node.kind
        if op_kind == "const":
            origin, value = node.fields["index"]
            index = value if origin == "table" else program.constant(value)
            word = encode(OP_LOADF, bconst=1, b=index, wa=address[node.result])
            text = f"LOADF #{index} -> {node.result}"
        elif op_kind == "loadf":
            word = encode(OP_LOADF, fsel=node.fields["fsel"], wa=address[node.result])
            text = f"LOADF f{node.fields['fsel']} -> {node.result}"
        elif op_kind == "div":
            word = encode(OP_DIV, a=address[node.sources[0]], wa=address[node.result],
                          chk=int(node.fields["chk"]))
            text = f"DIV {node.sources[0]} -> {node.result}" + (" chk" if node.fields["chk"] else "")
        elif op_kind == "commit":
            word = encode(OP_COMMIT, a=address[node.sources[0]], wa=address[node.result])
            text = f"COMMIT {node.sources[0]} -> {node.result}"
        elif op_kind == "out":
            word = encode(OP_OUT, a=address[node.sources[0]], wa=node.fields["entry"])
            text = f"OUT {node.sources[0]} -> m{node.fields['entry'] >> 1}{node.fields['entry'] & 1}"
        elif op_kind == "clrf":
            word = encode(OP_CLRF)
            text = "CLRF"
        elif op_kind == "loop":
            word = encode(OP_LOOP, target=body.start)
            text = f"LOOP {body.start}"
        elif op_kind == "end":
            word = encode(OP_END)
            text = "END"
            program.end_pc = len(program.words)
        program.words.append(word)
        program.listing.append(text)
    program.address = address
    program.sections = sections
    return program


def _loop_padding(sections, slots):
    body = sections[1]
    length = body.end - body.start
    needed = 0
    first_read = {}
    first_div = None
    last_div = None
    for node in body.nodes:
        if node.kind == "div":
            first_div = node.issue if first_div is None else min(first_div, node.issue)
            last_div = node.issue if last_div is None else max(last_div, node.issue)
        for source in node.sources:
            if source in PARAMETERS:
                first_read[source] = min(first_read.get(source, 10 ** 9), node.issue)
    for node in body.nodes:
        if node.kind == "commit":
            written_ready = node.issue + WRITE_LATENCY + 1
            next_read = first_read.get(node.result, 10 ** 9) + length
            needed = max(needed, written_ready - next_read)
    if first_div is not None:
        needed = max(needed, last_div + DIV_LATENCY + 1 - (first_div + length))
    return max(0, needed)


# ============================================================================
# Instruction-set simulator
# ============================================================================

class HazardError(Exception):
    pass


class Datapath:
    def __init__(self, estimates):
        self.registers = [None] * REGISTER_WORDS
        for index in range(ESTIMATE_WORDS):
            self.registers[index] = to_signed(estimates[index], WORD_BITS)
        self.pending = {}
        self.accumulator = 0
        self.fail = False
        self.pivot_fail = False
        self.overflow = False
        self.staging = [0, 0, 0, 0]


def simulate(program, window_sums, k, threshold, scale2, scale4, kappa,
             estimates_x=(0, 0, 0, 0), estimates_y=(0, 0, 0, 0), trace=None):
    """Run the program cycle by cycle; cycle 0 is the issue of PC 0."""
    datapaths = [Datapath(estimates_x), Datapath(estimates_y)]
    table = list(program.constants) + [scale2, scale4, kappa, threshold]
    table = [to_signed(value, WORD_BITS) for value in table]
    events = {}
    pc = 0
    loop_counter = 0
    cycle = 0
    last_div_issue = None
    done_cycle = None

    def schedule_event(when, action):
        events.setdefault(when, []).append(action)

    def read(path, register, cycle):
        value = path.registers[register]
        if register in path.pending and path.pending[register] >= cycle:
            raise HazardError(f"cycle {cycle}: RF[{register}] read before its write lands")
        if value is None:
            raise HazardError(f"cycle {cycle}: RF[{register}] read before any write")
        return value

    def write(path, pol, register, value, port, when):
        path.pending[register] = when

        def action(path=path, register=register, value=value):
            path.registers[register] = value
            if trace is not None:
                trace.append((when, pol, port, register, value))
        schedule_event(when, ("write", pol, register, port, action))

    while done_cycle is None:
        if cycle > 4 * CYCLE_LIMIT:
            raise HazardError("program does not end")
        fields = decode(program.words[pc])
        op = fields["op"]
        next_pc = pc + 1
        for pol, path in enumerate(datapaths):
            if op == OP_MAC:
                operand_a = read(path, fields["a"], cycle)
                operand_b = table[fields["b"]] if fields["bconst"] else read(path, fields["b"], cycle)
                product = operand_a * operand_b
                rounded = round_shift(product, 3)

                def accumulate(path=path, rounded=rounded, fields=fields, pol=pol, issue=cycle):
                    mode = fields["acc"]
                    if mode == ACC_LOAD:
                        value = rounded
                    elif mode == ACC_LOADNEG:
                        value = -rounded
                    elif mode == ACC_ADD:
                        value = path.accumulator + rounded
                    else:
                        value = path.accumulator - rounded
                    limited = saturate(value, ACCUMULATOR_BITS)
                    if limited != value:
                        path.overflow = True
                    path.accumulator = limited
                    if fields["wb"]:
                        shift = 17 + 3 * fields["mean"]
                        result = saturate(round_shift(limited, shift), WORD_BITS)
                        write(path, pol, fields["wa"], result, "main", issue + WRITE_LATENCY)
                schedule_event(cycle + 3, ("acc", pol, accumulate))
                if fields["wb"]:
                    path.pending[fields["wa"]] = cycle + WRITE_LATENCY
            elif op == OP_LOADF:
                if fields["bconst"]:
                    value = table[fields["b"]]
                else:
                    index = fields["fsel"] + 8 * pol
                    order = 4 if fields["fsel"] < 3 else 8
                    value = saturate(round_shift(window_sums[index], -(10 - k - order)), WORD_BITS)
                write(path, pol, fields["wa"], value, "main", cycle + WRITE_LATENCY)
            elif op == OP_DIV:
                divisor = read(path, fields["a"], cycle)
                if fields["chk"] and abs(divisor) < table[CONST_THRESHOLD]:
                    def set_fail(path=path):
                        path.fail = True
                        path.pivot_fail = True
                    schedule_event(cycle, ("flag", pol, set_fail))
                if divisor == 0:
                    value = 0
                else:
                    magnitude = min((1 << 23) - 1, _reciprocal(abs(divisor)))
                    value = magnitude if divisor > 0 else -magnitude
                write(path, pol, fields["wa"], value, "div", cycle + DIV_LATENCY)
            elif op == OP_COMMIT:
                value = read(path, fields["a"], cycle)
                if path.fail:
                    value = 0
                write(path, pol, fields["wa"], value, "main", cycle + WRITE_LATENCY)
            elif op == OP_OUT:
                value = saturate(round_shift(read(path, fields["a"], cycle), 6), MATRIX_BITS)

                def stage(path=path, entry=fields["wa"] & 3, value=value):
                    path.staging[entry] = value
                schedule_event(cycle + WRITE_LATENCY, ("out", pol, stage))
            elif op == OP_CLRF:
                def clear(path=path):
                    path.fail = False
                schedule_event(cycle, ("flag", pol, clear))

        if op == OP_DIV:
            if last_div_issue is not None and cycle <= last_div_issue + DIV_LATENCY:
                raise HazardError(f"cycle {cycle}: divider busy")
            last_div_issue = cycle
        elif op == OP_LOOP:
            if loop_counter == 0:
                loop_counter = 1
                next_pc = fields["target"]
            else:
                loop_counter = 0
        elif op == OP_END:
            done_cycle = cycle + DONE_DELAY

        # End of cycle: accumulate, then writes, then flags
        _retire(events, cycle)
        pc = next_pc
        cycle += 1

    while any(when >= cycle for when in events):
        _retire(events, cycle)
        cycle += 1
    return datapaths, done_cycle


def _reciprocal(magnitude):
    """round(2^40 / magnitude), half away from zero."""
    return ((1 << 41) + magnitude) // (2 * magnitude)


def _retire(events, cycle):
    """End of a cycle: accumulate, then register writes, then flags."""
    actions = events.pop(cycle, [])
    for action in actions:
        if action[0] == "acc":
            action[2]()
    written = set()
    ports = set()
    for action in actions:
        if action[0] != "write":
            continue
        _, pol, register, port, apply = action
        if (pol, register) in written:
            raise HazardError(f"cycle {cycle}: two writes to RF[{register}]")
        if (pol, port) in ports:
            raise HazardError(f"cycle {cycle}: write port {port} used twice")
        written.add((pol, register))
        ports.add((pol, port))
        apply()
    for action in actions:
        if action[0] in ("flag", "out"):
            action[2]()


# ============================================================================
# Run interface
# ============================================================================

_PROGRAM = None


def program():
    """The assembled program, built once."""
    global _PROGRAM
    if _PROGRAM is None:
        _PROGRAM = assemble()
    return _PROGRAM


def pack_matrix(staging_x, staging_y):
    """Staging entries of both pols in the corr_data layout."""
    word = 0
    for entry in range(4):
        for pol, staging in enumerate((staging_x, staging_y)):
            word |= (staging[entry] & 0xFFFF) << (32 * entry + 16 * pol)
    return word


def run_solver(window_sums, k, threshold, scale2, scale4, kappa,
               estimates_x=(0, 0, 0, 0), estimates_y=(0, 0, 0, 0), trace=False):
    """One solver run, bit-exact and cycle-exact.

    window_sums are the 24 signed window sums, k the running window
    exponent, the configuration words are Q3.20 codes and the estimates
    are RF[0..3] of each pol before the run (signed or 24-bit codes).
    The result holds the new estimates, the staging word in the corr_data
    layout, the sticky flags of the run and the cycle of solver_done
    counted from the window close edge (the end of cycle 0). With trace
    set it also holds every RF write as (cycle, pol, port, address, value).
    """
    writes = [] if trace else None
    paths, done = simulate(program(), list(window_sums), k, threshold, scale2, scale4, kappa,
                           estimates_x, estimates_y, writes)
    result = {
        "estimates_x": [paths[0].registers[index] for index in range(4)],
        "estimates_y": [paths[1].registers[index] for index in range(4)],
        "staging": pack_matrix(paths[0].staging, paths[1].staging),
        "pivot_fail_x": paths[0].pivot_fail,
        "pivot_fail_y": paths[1].pivot_fail,
        "overflow_x": paths[0].overflow,
        "overflow_y": paths[1].overflow,
        "done_cycle": done + START_OFFSET,
    }
    if trace:
        result["trace"] = [(cycle + START_OFFSET, pol, port, address, value)
                           for cycle, pol, port, address, value in writes]
    return result


# ============================================================================
# Package writer
# ============================================================================

def write_package(path, program):
    length = len(program.words)
    lines = [
        "// ============================================================================",
        "// iqe_solver_program_pkg.sv : solver microcode and constants, generated",
        "// ============================================================================",
        "",
        "// Generated by model/solver_program.py. Edit the generator, not this file.",
        "",
        "package iqe_solver_program_pkg;",
        "",
        f"  localparam int PROGRAM_LENGTH = {length};",
        "",
        "  localparam logic [40:0] PROGRAM [PROGRAM_LENGTH] = '{",
    ]
    for pc, (word, text) in enumerate(zip(program.words, program.listing)):
        separator = "," if pc < length - 1 else " "
        lines.append(f"    41'h{word:011X}{separator} // {pc:3d} {text}")
    lines += ["  };", "", "  localparam logic [23:0] CONSTANTS [60] = '{"]
    for index, code in enumerate(program.constants):
        separator = "," if index < TABLE_ENTRIES - 1 else " "
        value = to_signed(code, WORD_BITS) / ONE
        comment = f" // {index:2d} {value:+.6f}" if code or index == 0 else f" // {index:2d}"
        lines.append(f"    24'h{code & 0xFFFFFF:06X}{separator}{comment}")
    lines += ["  };", "", "endpackage", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Listing writer
# ============================================================================

LISTING_FIELDS = ("op", "a", "bconst", "b", "acc", "wb", "wa", "mean", "chk", "fsel", "target")


def write_listing(path, program):
    header = ("PC", "Word") + LISTING_FIELDS + ("Operation",)
    rows = []
    for pc, (word, text) in enumerate(zip(program.words, program.listing)):
        fields = decode(word)
        rows.append((str(pc), f"0x{word:011X}") + tuple(str(fields[name]) for name in LISTING_FIELDS)
                    + (f"``{text}``",))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [
        ".. " + "=" * 76,
        ".. solver_program.rst : solver program listing, generated",
        ".. " + "=" * 76,
        "",
        ".. Generated by model/solver_program.py --document. Edit the generator, not this file.",
        "",
        "6.4 Listing",
        "-----------",
        "",
        f"The {len(program.words)} words of the program are listed below by PC. The fields are",
        "those of section 5.1 in decimal. The operation names the registers as the",
        "generator does, and ``#`` marks an operand from the constant table, whose",
        "entry is field b.",
        "",
        rule,
        line(header),
        rule,
    ]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the solver program package.")
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "iqe_solver_program_pkg.sv")
    document = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "solver_program.rst")
    parser.add_argument("--output", default=default)
    parser.add_argument("--document", nargs="?", const=document, default=None)
    parser.add_argument("--listing", action="store_true")
    arguments = parser.parse_args()
    built = program()
    write_package(arguments.output, built)
    if arguments.document:
        write_listing(arguments.document, built)
    done = schedule_length(built)
    print(f"program {len(built.words)} words, body {built.body_start}..{built.body_end - 1}, "
          f"solver_done in cycle {done} of {CYCLE_LIMIT}")
    if arguments.listing:
        for pc, text in enumerate(built.listing):
            print(f"{pc:4d}  {text}")
    if done > CYCLE_LIMIT:
        sys.exit(1)


def schedule_length(built):
    """Cycle of solver_done counted from the window close edge."""
    body = built.body_end - built.body_start
    return built.end_pc + body + DONE_DELAY + START_OFFSET


if __name__ == "__main__":
    main()
