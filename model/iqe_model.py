#!/usr/bin/env python3
# ============================================================================
# iqe_model.py : bit-exact reference model of the estimator
# ============================================================================
"""Reference model of the IQ-imbalance estimator block.

Results are bit-exact: moments, block and window sums, solver estimates,
matrices, counters and sticky bits. Event cycles follow the pipeline
offsets below. Main entry points:

    generate_burst(state, matrix_x, matrix_y, constellation) -> (beats, state)
    block_sums(state, constellation, matrix_x, matrix_y)     -> (sums, state)
    run_solver(window_sums, k, threshold, scale2, scale4, kappa,
               estimates_x, estimates_y)                     -> dict
    Model(config).run(bursts, changes)                       -> list of updates

Cycles are numbers of the core clock in the numbering of the burst start
cycles given to ``Model.run``. An event's cycle is the cycle that ends with
its edge, as the timestamps in the register file count it.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import solver_program  # noqa: E402
from solver_program import round_shift, saturate  # noqa: E402

# ============================================================================
# Block constants
# ============================================================================

BEATS_PER_BURST   = 256
SLOTS_PER_BEAT    = 4
SYMBOLS_PER_BLOCK = BEATS_PER_BURST * SLOTS_PER_BEAT
BURST_SPACING     = 1024
UPDATE_LATENCY    = 1024
MOMENT_LATENCY    = 8
HISTORY_BLOCKS    = 64

# Pipeline offsets of the RTL in cycles
FIRST_READ_DELAY   = 258
WINDOW_CLOSE_DELAY = 2

QPSK  = 0
QAM16 = 1

LEVELS = {QPSK: (-1, 1, -1, 1), QAM16: (-3, -1, 1, 3)}

MOMENT_NAMES = ("aX", "bX", "cX", "aXaX", "bXbX", "aXbX", "aXcX", "bXcX",
                "aY", "bY", "cY", "aYaY", "bYbY", "aYbY", "aYcY", "bYcY",
                "aXaY", "aXbY", "bXaY", "bXbY", "cXaY", "cXbY", "aXcY", "bXcY")

IDENTITY_MATRIX = (0x4000 << 0) | (0x4000 << 16) | (0x4000 << 96) | (0x4000 << 112)

DEFAULT_CONFIG = {
    "capture_en":   1,
    "solver_en":    1,
    "update_hold":  0,
    "k":            6,
    "threshold":    0x020000,
    "scale2":       0x100000,
    "scale4":       0x100000,
    "kappa":        0x1A3D71,
    "lanes":        1,
}


# ============================================================================
# Stimulus generator
# ============================================================================

def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def _constellation(name):
    if name in (QPSK, "qpsk", "QPSK"):
        return QPSK
    if name in (QAM16, "16qam", "16-QAM", "qam16"):
        return QAM16
    raise ValueError(f"unknown constellation {name}")


def _apply(matrix, level_i, level_q):
    tap_i = saturate(round_shift(matrix[0] * level_i + matrix[1] * level_q, 8), 8)
    tap_q = saturate(round_shift(matrix[2] * level_i + matrix[3] * level_q, 8), 8)
    return tap_i, tap_q


def generate_symbols(state, count, matrix_x, matrix_y, constellation):
    """Tap symbols ((iX, qX), (iY, qY)) of ``count`` symbol times."""
    levels = LEVELS[_constellation(constellation)]
    symbols = []
    for _ in range(count):
        state = xorshift32(state)
        pols = []
        for pol, matrix in enumerate((matrix_x, matrix_y)):
            level_i = levels[(state >> (8 * pol)) & 3]
            level_q = levels[(state >> (8 * pol + 2)) & 3]
            pols.append(_apply(matrix, level_i, level_q))
        symbols.append(tuple(pols))
    return symbols, state


def pack_beat(symbols):
    """sym_data of one beat from four symbol times."""
    word = 0
    for slot, pols in enumerate(symbols):
        for pol, (tap_i, tap_q) in enumerate(pols):
            half = ((tap_i & 0xFF) << 8) | (tap_q & 0xFF)
            word |= half << (32 * slot + 16 * pol)
    return word


def unpack_beat(word):
    symbols = []
    for slot in range(SLOTS_PER_BEAT):
        pols = []
        for pol in range(2):
            half = (word >> (32 * slot + 16 * pol)) & 0xFFFF
            pols.append((solver_program.to_signed(half >> 8, 8), solver_program.to_signed(half, 8)))
        symbols.append(tuple(pols))
    return symbols


def generate_burst(state, matrix_x, matrix_y, constellation):
    """256 beats of sym_data and the generator state after them.

    matrix_x and matrix_y are the integer matrices A (A00, A01, A10, A11)
    of each pol, and constellation is QPSK or QAM16 (or "qpsk", "16qam").
    """
    symbols, state = generate_symbols(state, SYMBOLS_PER_BLOCK, matrix_x, matrix_y, constellation)
    beats = [pack_beat(symbols[SLOTS_PER_BEAT * beat:SLOTS_PER_BEAT * (beat + 1)])
             for beat in range(BEATS_PER_BURST)]
    return beats, state


# ============================================================================
# Moments
# ============================================================================

def round_product(value):
    """Second-order product rounded to 10 bits, half away from zero."""
    return round_shift(value, 6)


def symbol_moments(symbol):
    """The 24 moments of one symbol time."""
    (i_x, q_x), (i_y, q_y) = symbol
    a_x = round_product(i_x * i_x)
    b_x = round_product(q_x * q_x)
    c_x = round_product(i_x * q_x)
    a_y = round_product(i_y * i_y)
    b_y = round_product(q_y * q_y)
    c_y = round_product(i_y * q_y)
    own_x = (a_x, b_x, c_x, a_x * a_x, b_x * b_x, a_x * b_x, a_x * c_x, b_x * c_x)
    own_y = (a_y, b_y, c_y, a_y * a_y, b_y * b_y, a_y * b_y, a_y * c_y, b_y * c_y)
    cross = (a_x * a_y, a_x * b_y, b_x * a_y, b_x * b_y, c_x * a_y, c_x * b_y, a_x * c_y, b_x * c_y)
    return own_x + own_y + cross


def moment_sums(symbols):
    """24 block sums, wrapped to the 32-bit accumulators."""
    totals = [0] * 24
    for symbol in symbols:
        for index, value in enumerate(symbol_moments(symbol)):
            totals[index] += value
    return [solver_program.to_signed(total, 32) for total in totals]


def beat_sums(beats):
    symbols = []
    for beat in beats:
        symbols.extend(unpack_beat(beat))
    return moment_sums(symbols)


def block_sums(state, constellation, matrix_x, matrix_y):
    """Block sums of one generated burst and the state after it."""
    symbols, state = generate_symbols(state, SYMBOLS_PER_BLOCK, matrix_x, matrix_y, constellation)
    return moment_sums(symbols), state


def run_solver(window_sums, k, threshold, scale2, scale4, kappa,
               estimates_x=(0, 0, 0, 0), estimates_y=(0, 0, 0, 0), trace=False):
    """One solver run; see solver_program.run_solver for the result."""
    return solver_program.run_solver(window_sums, k, threshold, scale2, scale4, kappa,
                                     estimates_x, estimates_y, trace)


def matrix_entries(word):
    """corr_data as [[m00, m01, m10, m11] of X, of Y] in signed Q2.14 codes."""
    pols = []
    for pol in range(2):
        pols.append([solver_program.to_signed(word >> (32 * entry + 16 * pol), 16) for entry in range(4)])
    return pols


# ============================================================================
# Block model
# ============================================================================

class Model:
    """Cycle-stamped model of the block from the symbol tap to corr_data.

    ``config`` overrides DEFAULT_CONFIG. ``run`` takes bursts as dicts with
    ``start`` (cycle of the first beat, sym_first high) and ``beats`` (up to
    256 sym_data words on consecutive cycles). A burst with fewer than 256
    beats ends in a gap and is aborted. A burst that starts before the
    previous one ends aborts it at that cycle. ``changes`` is a list of
    (cycle, dict) configuration changes, taking effect in the core from
    that cycle. The result is the list of updates in order. Drops, aborts,
    counters and sticky bits stay in the model's attributes.
    """

    def __init__(self, config=None):
        self.config = dict(DEFAULT_CONFIG)
        if config:
            self.config.update(config)
        self.accepted = 0
        self.dropped = 0
        self.aborted = 0
        self.errors = {"pivot_fail_x": 0, "pivot_fail_y": 0, "acc_overflow_x": 0,
                       "acc_overflow_y": 0, "burst_dropped": 0, "burst_aborted": 0,
                       "update_dropped": 0}
        self.estimates = ([0] * 4, [0] * 4)
        self.corr_data = IDENTITY_MATRIX
        self.running_k = 6
        self.window_sums = [0] * 24
        self.history = []
        self.sequence = 0
        self.blocks = []
        self.updates = []
        self.dropped_updates = []
        self.solver_runs = []
        self.restarts = []
        self.restart_checked = 0

    # ------------------------------------------------------------------------
    # Capture
    # ------------------------------------------------------------------------

    def _capture(self, bursts, changes):
        """Completed blocks as (first beat cycle, last beat cycle, beats)."""
        ordered = sorted(bursts, key=lambda burst: burst["start"])
        completed = []
        last_accepted = None
        for position, burst in enumerate(ordered):
            start = burst["start"]
            length = len(burst["beats"])
            if position + 1 < len(ordered):
                length = min(length, ordered[position + 1]["start"] - start)
            capture_en = self._config_at("capture_en", start, changes)
            spacing_met = last_accepted is None or start - last_accepted >= BURST_SPACING
            if not (capture_en and spacing_met):
                self.dropped += 1
                self.errors["burst_dropped"] = 1
                continue
            last_accepted = start
            if length < BEATS_PER_BURST:
                self.aborted += 1
                self.errors["burst_aborted"] = 1
                continue
            self.accepted += 1
            completed.append((start, start + BEATS_PER_BURST - 1, burst["beats"][:BEATS_PER_BURST]))
        return completed

    def _config_at(self, name, cycle, changes):
        value = self.config[name]
        for when, update in changes:
            if when <= cycle and name in update:
                value = update[name]
        return value

    # ------------------------------------------------------------------------
    # Blocks, window, solver and release
    # ------------------------------------------------------------------------

    def run(self, bursts, changes=()):
        changes = sorted(changes, key=lambda change: change[0])
        lanes = self.config["lanes"]
        block_cycles = -(-SYMBOLS_PER_BLOCK // lanes)
        reader_free = None
        blocks_held = 0
        busy = []
        for first_beat, last_beat, beats in self._capture(bursts, changes):
            first_read = first_beat + FIRST_READ_DELAY
            if reader_free is not None:
                first_read = max(first_read, reader_free)
            last_read = first_read + block_cycles - 1
            reader_free = last_read + 1
            acc_close = last_read + MOMENT_LATENCY
            window_close = acc_close + WINDOW_CLOSE_DELAY
            sums = beat_sums(beats)

            # Deferred restart on a change of k
            if self._restart_before(acc_close, changes, busy):
                blocks_held = 0
            busy.append((acc_close, window_close))

            # Window update
            length = 1 << self.running_k
            old = self.history[-length] if blocks_held >= length else [0] * 24
            self.window_sums = [window + new - leaving
                                for window, new, leaving in zip(self.window_sums, sums, old)]
            self.history.append(sums)
            if len(self.history) > HISTORY_BLOCKS:
                self.history.pop(0)
            window_full = blocks_held >= length - 1
            blocks_held = min(blocks_held + 1, HISTORY_BLOCKS)
            record = {"first_beat": first_beat, "first_read": first_read, "last_read": last_read,
                      "acc_close": acc_close, "window_close": window_close, "block_sums": sums,
                      "window_sums": list(self.window_sums), "window_full": window_full,
                      "running_k": self.running_k}
            self.blocks.append(record)

            solver_en = self._config_at("solver_en", window_close, changes)
            if not (window_full and solver_en):
                continue
            self._solve(record, changes)
            busy.append((window_close + 1, window_close + record["done_cycle"]))
        return self.updates

    def _restart_before(self, limit, changes, busy):
        """Apply every window restart in cycles before ``limit``.

        A restart happens in the first cycle in which the configured k
        differs from the running k, no window update is in progress and
        the solver is idle.
        """
        restarted = False
        candidates = {self.restart_checked}
        candidates.update(when for when, update in changes if "k" in update)
        candidates.update(end + 1 for _, end in busy)
        for cycle in sorted(candidates):
            if cycle < self.restart_checked or cycle >= limit:
                continue
            if any(begin <= cycle <= end for begin, end in busy):
                continue
            configured_k = self._config_at("k", cycle, changes)
            if configured_k == self.running_k:
                continue
            self.running_k = configured_k
            self.window_sums = [0] * 24
            self.history = []
            self.restarts.append(cycle)
            restarted = True
        self.restart_checked = limit
        return restarted

    def _solve(self, record, changes):
        window_close = record["window_close"]
        settings = {name: self._config_at(name, window_close, changes)
                    for name in ("threshold", "scale2", "scale4", "kappa")}
        result = run_solver(record["window_sums"], record["running_k"], settings["threshold"],
                            settings["scale2"], settings["scale4"], settings["kappa"],
                            self.estimates[0], self.estimates[1])
        self.estimates = (list(result["estimates_x"]), list(result["estimates_y"]))
        self.sequence += 1
        for pol in ("x", "y"):
            if result[f"pivot_fail_{pol}"]:
                self.errors[f"pivot_fail_{pol}"] = 1
            if result[f"overflow_{pol}"]:
                self.errors[f"acc_overflow_{pol}"] = 1
        record["done_cycle"] = result["done_cycle"]
        update_cycle = window_close + UPDATE_LATENCY
        update = {
            "sequence":    self.sequence,
            "cycle":       update_cycle,
            "matrix":      result["staging"],
            "estimates":   self.estimates[0] + self.estimates[1],
            "window_sums": record["window_sums"],
            "pivot_fail":  (result["pivot_fail_x"], result["pivot_fail_y"]),
            "overflow":    (result["overflow_x"], result["overflow_y"]),
            "record":      {name: record[name] for name in
                            ("first_beat", "first_read", "last_read", "acc_close", "window_close")},
            "solver_done": window_close + result["done_cycle"],
        }
        self.solver_runs.append(update)
        if self._config_at("update_hold", update_cycle, changes):
            self.errors["update_dropped"] = 1
            self.dropped_updates.append(update)
            return
        self.corr_data = result["staging"]
        self.updates.append(update)
