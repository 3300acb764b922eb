#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-tests of the solver mathematics and model
# ============================================================================

import itertools
import math
import os
import random
import sys
import tempfile
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import iqe_model  # noqa: E402
import solver_program  # noqa: E402
from solver_program import FEATURES, JACOBIAN, MODEL, ONE, PIVOT_ORDER  # noqa: E402

# ============================================================================
# Scenarios
# ============================================================================

KAPPA_QPSK  = Fraction(1)
KAPPA_QAM16 = Fraction(164, 100)
KAPPA_QAM64 = Fraction(1762, 1000)

CONSTELLATIONS = (("QPSK", KAPPA_QPSK), ("16-QAM", KAPPA_QAM16), ("64-QAM", KAPPA_QAM64))

TRUTH_X = (0.03, -0.02, 0.04, 0.025)
TRUTH_Y = (-0.02, 0.03, -0.01, -0.03)

THRESHOLD = 0x020000
UNITY     = 0x100000

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    status = "PASS" if condition else "FAIL"
    results["passed" if condition else "failed"] += 1
    print(f"{status}  {name}" + (f"  ({detail})" if detail else ""))


def kappa_code(kappa):
    return int(round(float(kappa) * ONE))


# ============================================================================
# Exact features and normal system
# ============================================================================

def exact_features(parameters, kappa):
    """Weighted features of y = R T x without truncation."""
    gt, pt, gr, pr = parameters
    m00 = 1 + gt
    m01 = pt
    m10 = pr * (1 + gt) + (1 + gr) * pt
    m11 = pr * pt + (1 + gr) * (1 - gt)
    values = {
        "a":  m00 ** 2 + m01 ** 2,
        "b":  m10 ** 2 + m11 ** 2,
        "c":  m00 * m10 + m01 * m11,
        "aa": kappa * (m00 ** 4 + m01 ** 4) + 6 * m00 ** 2 * m01 ** 2,
        "bb": kappa * (m10 ** 4 + m11 ** 4) + 6 * m10 ** 2 * m11 ** 2,
        "ab": (kappa * (m00 ** 2 * m10 ** 2 + m01 ** 2 * m11 ** 2) + m00 ** 2 * m11 ** 2
               + m01 ** 2 * m10 ** 2 + 4 * m00 * m01 * m10 * m11),
        "ac": kappa * (m00 ** 3 * m10 + m01 ** 3 * m11) + 3 * m00 ** 2 * m01 * m11 + 3 * m00 * m01 ** 2 * m10,
        "bc": kappa * (m10 ** 3 * m00 + m11 ** 3 * m01) + 3 * m10 ** 2 * m11 * m01 + 3 * m10 * m11 ** 2 * m00,
    }
    return [values[name] for name in FEATURES]


def window_sums(features_x, features_y, k):
    """Window sums that load as the given unweighted features."""
    sums = []
    for features in (features_x, features_y):
        for fsel, value in enumerate(features):
            order = 4 if fsel < 3 else 8
            sums.append(int(round(value * ONE * 2 ** (k + order - 10))))
    return sums + [0] * 8


def normal_at(parameters, kappa):
    """N = J^T J / 8 of the weighted model, in exact arithmetic."""
    jacobian = [[_evaluate_exact(JACOBIAN[(name, index)], parameters, kappa) for index in range(4)]
                for name in FEATURES]
    return [[sum(row[i] * row[j] for row in jacobian) / 8 for j in range(4)] for i in range(4)], jacobian


def _evaluate_exact(poly, parameters, kappa):
    total = Fraction(0)
    for exponent, coefficient in poly.items():
        term = coefficient * kappa ** exponent[4]
        for value, power in zip(parameters, exponent[:4]):
            term *= value ** power
        total += term
    return total


def pivots(normal):
    matrix = [[normal[i][j] for j in PIVOT_ORDER] for i in PIVOT_ORDER]
    found = []
    for stage in range(4):
        pivot = matrix[stage][stage]
        found.append(pivot)
        if pivot == 0:
            return found + [Fraction(0)] * (3 - stage)
        for row in range(stage + 1, 4):
            factor = matrix[row][stage] / pivot
            for col in range(stage, 4):
                matrix[row][col] -= factor * matrix[stage][col]
    return found


def float_gauss_newton(features, kappa, iterations):
    weighted = [value * float(solver_program.WEIGHTS[name]) for name, value in zip(FEATURES, features)]
    estimate = [0.0] * 4
    for _ in range(iterations):
        model = [solver_program.evaluate(MODEL[name], estimate, kappa) for name in FEATURES]
        jacobian = [[solver_program.evaluate(JACOBIAN[(name, index)], estimate, kappa) for index in range(4)]
                    for name in FEATURES]
        residual = [feature - value for feature, value in zip(weighted, model)]
        normal = [[sum(row[i] * row[j] for row in jacobian) / 8 for j in range(4)] for i in range(4)]
        rhs = [sum(row[i] * value for row, value in zip(jacobian, residual)) / 8 for i in range(4)]
        step = _solve(normal, rhs)
        estimate = [value + delta for value, delta in zip(estimate, step)]
    return estimate


def _solve(matrix, rhs):
    size = len(rhs)
    augmented = [list(row) + [value] for row, value in zip(matrix, rhs)]
    for stage in range(size):
        for row in range(stage + 1, size):
            factor = augmented[row][stage] / augmented[stage][stage]
            for col in range(stage, size + 1):
                augmented[row][col] -= factor * augmented[stage][col]
    solution = [0.0] * size
    for row in range(size - 1, -1, -1):
        known = sum(augmented[row][col] * solution[col] for col in range(row + 1, size))
        solution[row] = (augmented[row][size] - known) / augmented[row][row]
    return solution


def imbalance_matrix(amplitude, parameters):
    gt, pt, gr, pr = parameters
    transmit = [[1 + gt, pt], [pt, 1 - gt]]
    receive = [[1, 0], [pr, 1 + gr]]
    entries = []
    for row in range(2):
        for col in range(2):
            value = 256 * amplitude * sum(receive[row][inner] * transmit[inner][col] for inner in range(2))
            entries.append(int(math.copysign(math.floor(abs(value) + 0.5), value)))
    return entries


def largest_error(estimates, truth):
    return max(abs(value / ONE - expected) for value, expected in zip(estimates, truth))


# ============================================================================
# Tests
# ============================================================================

def test_program():
    built = solver_program.program()
    done = solver_program.schedule_length(built)
    check("program ends within the specification's 900 cycles", done <= 800, f"solver_done in cycle {done}")
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "package.sv")
        solver_program.write_package(path, built)
        with open(path) as handle:
            fresh = handle.read()
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "iqe_solver_program_pkg.sv")
    with open(committed) as handle:
        check("committed program package matches the generator", handle.read() == fresh)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "listing.rst")
        solver_program.write_listing(path, built)
        with open(path) as handle:
            fresh = handle.read()
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "solver_program.rst")
    with open(committed) as handle:
        check("committed program listing matches the generator", handle.read() == fresh)


def accumulate_sums(built):
    """Term counts of the program's sums, and whether each one is closed.

    A sum opens with LOAD or LOADNEG and ends with the only term that writes
    back, so no sum carries into the next one, across the LOOP included.
    """
    sums = []
    closed = True
    for word in built.words:
        fields = solver_program.decode(word)
        if fields["op"] != solver_program.OP_MAC:
            continue
        if fields["acc"] in (solver_program.ACC_LOAD, solver_program.ACC_LOADNEG):
            closed = closed and (not sums or sums[-1][1])
            sums.append([0, False])
        elif not sums or sums[-1][1]:
            closed = False
            sums.append([0, False])
        sums[-1][0] += 1
        sums[-1][1] = bool(fields["wb"])
    closed = closed and all(ended for _, ended in sums)
    return [terms for terms, _ in sums], closed


def test_accumulator_range(built=None):
    # A rounded term is at most 2^46 / 8 = 2^43 in magnitude, so the 48-bit
    # accumulator holds any sum of up to 15 terms.
    built = built or solver_program.program()
    terms, closed = accumulate_sums(built)
    largest = max(terms)
    bound = largest << (2 * solver_program.WORD_BITS - 2 - 3)
    limit = (1 << (solver_program.ACCUMULATOR_BITS - 1)) - 1
    check("every sum opens with a load and writes back only at its last term", closed)
    check("no sum can saturate the accumulator", bound <= limit,
          f"{len(terms)} sums, largest {largest} terms, bound 2^{bound.bit_length() - 1} of 2^47")


def test_pivots_at_zero():
    for name, kappa in CONSTELLATIONS:
        normal, jacobian = normal_at([Fraction(0)] * 4, kappa)
        found = pivots(normal)
        smallest = min(found)
        check(f"{name} pivots at zero exceed 1/8", smallest > Fraction(1, 8), f"smallest {float(smallest):.3f}")
        sums = window_sums(exact_features([0.0] * 4, float(kappa)), exact_features([0.0] * 4, float(kappa)), 6)
        result = solver_program.run_solver(sums, 6, THRESHOLD, UNITY, UNITY, kappa_code(kappa))
        passed = not (result["pivot_fail_x"] or result["pivot_fail_y"] or result["overflow_x"] or result["overflow_y"])
        check(f"{name} fixed-point run at zero passes the pivot check", passed,
              f"largest estimate {largest_error(result['estimates_x'], [0] * 4):.2e}")

    worst_normal = 0
    worst_jacobian = 0
    for kappa in (Fraction(1), KAPPA_QAM16, KAPPA_QAM64, Fraction(3)):
        normal, jacobian = normal_at([Fraction(0)] * 4, kappa)
        worst_normal = max(worst_normal, max(abs(value) for row in normal for value in row))
        worst_jacobian = max(worst_jacobian, max(abs(value) for row in jacobian for value in row))
    check("N and J at zero stay below 6 up to KAPPA 3", worst_normal < 6 and worst_jacobian < 6,
          f"largest N {float(worst_normal):.2f}, J {float(worst_jacobian):.2f}")


def test_circular_fails():
    normal, _ = normal_at([Fraction(0)] * 4, Fraction(3))
    check("KAPPA 3 makes the last pivot zero", pivots(normal)[-1] == 0)
    features = exact_features([0.0] * 4, 3.0)
    result = solver_program.run_solver(window_sums(features, features, 6), 6, THRESHOLD, UNITY, UNITY,
                                       kappa_code(3), (1000, -2000, 3000, 500), (0, 0, 0, 0))
    clean = (result["pivot_fail_x"] and result["pivot_fail_y"]
             and not (result["overflow_x"] or result["overflow_y"])
             and result["estimates_x"] == [0] * 4 and result["estimates_y"] == [0] * 4
             and result["staging"] == iqe_model.IDENTITY_MATRIX)
    check("KAPPA 3 fails the pivot check cleanly", clean)


def test_convergence():
    for name, kappa in CONSTELLATIONS:
        estimate = float_gauss_newton(exact_features(TRUTH_X, float(kappa)), float(kappa), 3)
        error = max(abs(value - expected) for value, expected in zip(estimate, TRUTH_X))
        check(f"{name} float estimate converges", error < 1e-3, f"error {error:.1e}")

        features_x = exact_features(TRUTH_X, float(kappa))
        features_y = exact_features(TRUTH_Y, float(kappa))
        sums = window_sums(features_x, features_y, 6)
        estimates_x = estimates_y = (0, 0, 0, 0)
        for _ in range(2):
            result = solver_program.run_solver(sums, 6, THRESHOLD, UNITY, UNITY, kappa_code(kappa),
                                               estimates_x, estimates_y)
            estimates_x = result["estimates_x"]
            estimates_y = result["estimates_y"]
        error = max(largest_error(estimates_x, TRUTH_X), largest_error(estimates_y, TRUTH_Y))
        check(f"{name} fixed-point estimate converges", error < 1e-3, f"error {error:.1e}")


def _stream(plan, constellation, amplitude, seed=1):
    matrix_x = imbalance_matrix(amplitude, TRUTH_X)
    matrix_y = imbalance_matrix(amplitude, TRUTH_Y)
    state = seed
    bursts = []
    for index, kind in enumerate(plan):
        if kind == "signal":
            beats, state = iqe_model.generate_burst(state, matrix_x, matrix_y, constellation)
        else:
            beats, state = iqe_model.generate_burst(state, [0] * 4, [0] * 4, constellation)
        bursts.append({"start": 100 + iqe_model.BURST_SPACING * index, "beats": beats})
    return bursts


def test_closed_loop():
    # QPSK runs above the nominal level to exercise the scale registers
    level = 45.0
    scale2 = round(1024 / level ** 2 * ONE)
    scale4 = round((1024 / level ** 2) ** 2 * ONE)
    cases = (("QPSK", iqe_model.QPSK, level, {"kappa": 0x100000, "scale2": scale2, "scale4": scale4}),
             ("16-QAM", iqe_model.QAM16, 32 / math.sqrt(5), {}))
    for name, constellation, amplitude, settings in cases:
        model = iqe_model.Model(dict(settings, k=4))
        updates = model.run(_stream(["signal"] * 20, constellation, amplitude))
        last = updates[-1]

        # Rounding the 8-bit taps and the 10-bit products biases a constellation
        # of few points by up to about two percent, so the bound is loose.
        error = max(largest_error(last["estimates"][:4], TRUTH_X), largest_error(last["estimates"][4:], TRUTH_Y))
        check(f"{name} tap stream estimate within 0.02", error < 0.02, f"error {error:.4f}")

        # Correction applied downstream of the taps
        ratios = []
        for entries, truth in zip(iqe_model.matrix_entries(last["matrix"]), (TRUTH_X, TRUTH_Y)):
            correction = [[entries[0] / 16384, entries[1] / 16384], [entries[2] / 16384, entries[3] / 16384]]
            receive = [[1, 0], [truth[3], 1 + truth[2]]]
            residual = 0.0
            for row in range(2):
                for col in range(2):
                    product = sum(correction[row][inner] * receive[inner][col] for inner in range(2))
                    residual = max(residual, abs(product - (row == col)))
            ratios.append(residual / max(abs(truth[2]), abs(truth[3])))
        check(f"{name} correction cancels the receive imbalance", max(ratios) < 0.5,
              "C R - I over R - I " + ", ".join(f"{ratio:.2f}" for ratio in ratios))


def test_signal_loss():
    plan = ["signal"] * 6 + ["silent"] * 6 + ["signal"] * 8
    model = iqe_model.Model({"k": 1})
    updates = model.run(_stream(plan, iqe_model.QAM16, 32 / math.sqrt(5)))
    failed = [update for update in updates if any(update["pivot_fail"])]
    check("loss of signal fails the pivot check", bool(failed) and model.errors["pivot_fail_x"] == 1)
    zeroed = all(update["estimates"] == [0] * 8 and update["matrix"] == iqe_model.IDENTITY_MATRIX
                 for update in failed)
    check("a failed run returns the estimates to zero", zeroed)
    recovered = updates[-1]
    error = max(largest_error(recovered["estimates"][:4], TRUTH_X), largest_error(recovered["estimates"][4:], TRUTH_Y))
    check("estimates recover after the signal returns", not any(recovered["pivot_fail"]) and error < 0.03,
          f"error {error:.4f}")


def _last_estimates(constellation, amplitude, settings, truth_x, truth_y, seed):
    matrix_x = imbalance_matrix(amplitude, truth_x)
    matrix_y = imbalance_matrix(amplitude, truth_y)
    state = seed
    bursts = []
    for index in range(ACCURACY_BURSTS):
        beats, state = iqe_model.generate_burst(state, matrix_x, matrix_y, constellation)
        bursts.append({"start": 100 + iqe_model.BURST_SPACING * index, "beats": beats})
    model = iqe_model.Model(dict(settings, k=ACCURACY_K))
    last = model.run(bursts)[-1]
    return max(largest_error(last["estimates"][:4], truth_x), largest_error(last["estimates"][4:], truth_y))


# The accuracy statement of the solver chapter: every corner of the range,
# with the other polarization mirrored, and seeded points inside it
ACCURACY_K      = 4
ACCURACY_BURSTS = (1 << ACCURACY_K) + 4
ACCURACY_RANGE  = 0.06
ACCURACY_BOUND  = 0.05
ACCURACY_POINTS = 24


def test_accuracy():
    cases = (("QPSK", iqe_model.QPSK, 32.0, {"kappa": 0x100000}),
             ("16-QAM", iqe_model.QAM16, 32 / math.sqrt(5), {}))
    for name, constellation, amplitude, settings in cases:
        scenarios = []
        for signs in itertools.product((-1, 1), repeat=4):
            truth_x = tuple(ACCURACY_RANGE * sign for sign in signs)
            truth_y = tuple(-ACCURACY_RANGE * sign for sign in reversed(signs))
            scenarios.append((truth_x, truth_y, 1))
        draw = random.Random(1)
        for _ in range(ACCURACY_POINTS):
            truth_x = tuple(draw.uniform(-ACCURACY_RANGE, ACCURACY_RANGE) for _ in range(4))
            truth_y = tuple(draw.uniform(-ACCURACY_RANGE, ACCURACY_RANGE) for _ in range(4))
            scenarios.append((truth_x, truth_y, draw.randrange(1, 1 << 32)))
        error = max(_last_estimates(constellation, amplitude, settings, truth_x, truth_y, seed)
                    for truth_x, truth_y, seed in scenarios)
        check(f"{name} estimates within {ACCURACY_BOUND} over imbalances up to {ACCURACY_RANGE}",
              error < ACCURACY_BOUND, f"{len(scenarios)} scenarios, largest error {error:.4f}")


def test_capture_rules():
    bursts = _stream(["signal"] * 4, iqe_model.QAM16, 32 / math.sqrt(5))
    bursts[1]["start"] = bursts[0]["start"] + 1023
    bursts[2]["beats"] = bursts[2]["beats"][:100]
    model = iqe_model.Model({"k": 0})
    model.run(bursts)
    counts = (model.accepted, model.dropped, model.aborted)
    check("capture accepts, drops and aborts by the spacing and gap rules", counts == (2, 1, 1), f"{counts}")


def main():
    test_program()
    test_accumulator_range()
    test_pivots_at_zero()
    test_circular_fails()
    test_convergence()
    test_closed_loop()
    test_signal_loss()
    test_accuracy()
    test_capture_rules()
    print(f"{results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
