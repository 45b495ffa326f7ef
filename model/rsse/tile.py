"""One window of the reduced-state Viterbi detector, as decoded by one tile.

Usage::

    from rsse.tile import run_window
    result = run_window(samples, taps, level, trace=True)
    result.words        # 128 decision words, 64-bit ints, word j written at address j
    result.best_state   # state of least path metric after step 127
    result.steps[j]     # internals of step j (only with trace=True)

``samples`` holds the 128 line samples of the window (8-bit values as Python ints, the lead-in of window 0 as
zeros), ``taps`` holds h(1) to h(TAPS) and ``level`` is G. ``result.steps[j]`` is a ``Step`` with, per state,
the residual r_w of the state as predecessor, the sliced point, the branch metric and candidate of both
predecessors, the predecessor bit, the metric difference and the path metric after the step. The residual
``residual[s]`` of step j + 1 is the value that the folded loop selects into state s at the end of step j.
Run ``python3 model/rsse/tile.py`` from the repository root for a printed trace of a short random window.
"""

from dataclasses import dataclass, field

STATES = 8
WINDOW_STEPS = 128
METRIC_MODULUS = 4096
BRANCH_METRIC_MAX = 511
DIFFERENCE_MAX = 63
COMPARE_BOUND = 2044


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symbol_code(symbol):
    return (symbol + 3) >> 1


def slice_point(residual, level, subset):
    if subset == 0:
        return 1 if residual + level >= 0 else -3
    return 3 if residual - level >= 0 else -1


def branch_metric(error):
    magnitude = error if error >= 0 else -error - 1
    return min(BRANCH_METRIC_MAX, magnitude >> 2)


def compare(candidate0, candidate1):
    difference = signed(candidate1 - candidate0, 12)
    if abs(difference) > COMPARE_BOUND:
        raise ArithmeticError(f"candidate difference {difference} outside the modulo bound")
    return (1 if difference < 0 else 0), difference


def best_state(metrics):
    best = 0
    for state in range(1, STATES):
        if signed(metrics[state] - metrics[best], 12) < 0:
            best = state
    return best


def decision_byte(predecessor_bit, symbol, difference):
    return (min(DIFFERENCE_MAX, abs(difference)) << 2) | ((symbol_code(symbol) >> 1) << 1) | predecessor_bit


@dataclass
class Step:
    sample: int
    residual: list
    point: list = field(default_factory=list)
    branch: list = field(default_factory=list)
    candidate: list = field(default_factory=list)
    predecessor_bit: list = field(default_factory=list)
    difference: list = field(default_factory=list)
    metric: list = field(default_factory=list)
    word: int = 0


@dataclass
class WindowResult:
    words: list
    best_state: int
    metrics: list
    steps: list


def run_window(samples, taps, level, trace=False):
    if len(samples) != WINDOW_STEPS:
        raise ValueError("a window has 128 samples")
    taps = list(taps)
    tap_count = len(taps)
    metrics = [0] * STATES
    histories = [(0,) * tap_count for _ in range(STATES)]
    words = []
    steps = []

    for sample in samples:
        scaled = 4 * sample

        # residual of every predecessor
        residuals = []
        for history in histories:
            estimate = 0
            for tap, symbol in zip(taps, history):
                estimate += tap * symbol
            residual = scaled - estimate
            if not -32768 <= residual <= 32767:
                raise ArithmeticError(f"residual {residual} outside 16 bits")
            residuals.append(residual)

        # add, compare, select
        new_metrics = []
        new_histories = []
        word = 0
        record = Step(sample, residuals) if trace else None
        for state in range(STATES):
            subset = state & 1
            predecessors = (state >> 1, (state >> 1) | 4)
            points = []
            candidates = []
            branches = []
            for predecessor in predecessors:
                residual = residuals[predecessor]
                point = slice_point(residual, level, subset)
                error = residual - level * point
                branch = branch_metric(error)
                points.append(point)
                branches.append(branch)
                candidates.append((metrics[predecessor] + branch) % METRIC_MODULUS)
            bit, difference = compare(candidates[0], candidates[1])
            chosen = predecessors[bit]
            new_metrics.append(candidates[bit])
            new_histories.append((points[bit],) + histories[chosen][:tap_count - 1])
            word |= decision_byte(bit, points[bit], difference) << (8 * state)
            if trace:
                record.point.append(tuple(points))
                record.branch.append(tuple(branches))
                record.candidate.append(tuple(candidates))
                record.predecessor_bit.append(bit)
                record.difference.append(min(DIFFERENCE_MAX, abs(difference)))

        metrics = new_metrics
        histories = new_histories
        words.append(word)
        if trace:
            record.metric = list(metrics)
            record.word = word
            steps.append(record)

    return WindowResult(words, best_state(metrics), metrics, steps)


if __name__ == "__main__":
    import random

    generator = random.Random(1)
    window = [generator.randint(-128, 127) for _ in range(WINDOW_STEPS)]
    result = run_window(window, [24, -12, 8, -4, 2, 1, 0, 0, 0, 0, 0, 0], 128, trace=True)
    for index, step in enumerate(result.steps[:8]):
        print(f"step {index} y {step.sample} r {step.residual}")
        print(f"  metric {step.metric} word {step.word:016x}")
    print(f"best state {result.best_state}")
