from dataclasses import dataclass

from . import adaptation
from .config import Configuration, read_tap_count, ring_node
from .tile import WINDOW_STEPS, run_window
from .traceback import trace_back

SAMPLES_PER_BEAT = 6
SYMBOLS_PER_WINDOW = 96
LEAD_IN = 16
BEATS_PER_WINDOW = 16
LATENCY_SYMBOLS = 287
LATENCY_ECHO = 291
ERROR_DELAY = 288
ERROR_TAPS_DELAY = 18
UPDATE_DELAY = 20


@dataclass
class Boundary:
    index: int
    level: int
    step: int
    taps: list
    working: list


class Detector:
    """The whole detector, advanced one beat at a time.

    ``beat(samples)`` takes the six samples of the next accepted beat and returns the sym_out_data word that is
    written at the end of its advance cycle (None before advance cycle 287) and the echo_err_data word (None before
    advance cycle 291). ``access(header, data)`` performs a ring frame between two beats and returns the frame
    that leaves the node. ``reset()`` is a core reset.
    """

    def __init__(self, tap_count=None, truncate_fraction=False):
        self.tap_count = read_tap_count() if tap_count is None else tap_count
        self.truncate_fraction = truncate_fraction
        self.reset()

    def reset(self):
        self.configuration = Configuration(self.tap_count)
        self.beats = 0
        self.line = []
        self.codes = []
        self.symbols = []
        self.reliabilities = []
        self.echo = []
        self.sums = {}
        self.boundaries = {}

    def access(self, request, data, core_in_reset=False):
        return ring_node(request, data, lambda r, d: self.configuration.access(r, d, self.beats), core_in_reset)

    def _snapshot(self, index):
        configuration = self.configuration
        self.boundaries[index] = Boundary(index, configuration.level, configuration.step, configuration.taps,
                                          list(configuration.working))

    def _decode_window(self, window):
        first = SYMBOLS_PER_WINDOW * window - LEAD_IN
        samples = [self.line[n] if n >= 0 else 0 for n in range(first, first + WINDOW_STEPS)]
        boundary = self.boundaries[BEATS_PER_WINDOW * window]
        result = run_window(samples, boundary.taps, boundary.level)
        for code, reliability in trace_back(result.words, result.best_state):
            self.codes.append(code)
            self.symbols.append(2 * code - 3)
            self.reliabilities.append(reliability)

    def _past(self, symbol):
        return [self.symbols[symbol - k] if symbol - k >= 0 else 0 for k in range(1, self.tap_count + 1)]

    def _form_errors(self, beat):
        block = beat // BEATS_PER_WINDOW
        boundary = self.boundaries[BEATS_PER_WINDOW * (block + ERROR_TAPS_DELAY)]
        sums = self.sums.setdefault(block, [0] * self.tap_count)
        lanes = []
        for symbol in range(SAMPLES_PER_BEAT * beat, SAMPLES_PER_BEAT * (beat + 1)):
            past = self._past(symbol)
            error = adaptation.slicer_error(self.line[symbol], self.symbols[symbol], past, boundary.taps,
                                            boundary.level)
            _, weighted, echo = adaptation.weighted_error(error, self.reliabilities[symbol])
            adaptation.accumulate(sums, weighted, past)
            lanes.append(echo)
        self.echo.append(lanes)

    def _boundary(self, index):
        configuration = self.configuration
        block = index // BEATS_PER_WINDOW - UPDATE_DELAY
        sums = self.sums.pop(block, None)
        if sums is not None and not configuration.hold:
            configuration.working = adaptation.update_taps(configuration.working, sums, configuration.step,
                                                           self.truncate_fraction)
        if configuration.apply_pending:
            configuration.apply(index)
        self._snapshot(index)

    def beat(self, samples):
        advance = self.beats
        if advance == 0:
            self._snapshot(0)
        self.line.extend(samples)

        if advance >= LEAD_IN + 2 and (advance - LEAD_IN - 2) % BEATS_PER_WINDOW == 0:
            self._decode_window((advance - LEAD_IN - 2) // BEATS_PER_WINDOW)
        if advance >= ERROR_DELAY:
            self._form_errors(advance - ERROR_DELAY)

        symbol_word = None
        if advance >= LATENCY_SYMBOLS:
            first = SAMPLES_PER_BEAT * (advance - LATENCY_SYMBOLS)
            symbol_word = 0
            for lane in range(SAMPLES_PER_BEAT):
                symbol_word |= (self.codes[first + lane] | (self.reliabilities[first + lane] << 2)) << (6 * lane)
        echo_word = None
        if advance >= LATENCY_ECHO:
            echo_word = 0
            if self.configuration.enable:
                for lane, value in enumerate(self.echo[advance - LATENCY_ECHO]):
                    echo_word |= (value & 0xFF) << (8 * lane)

        self.beats += 1
        if self.beats % BEATS_PER_WINDOW == 0:
            self._boundary(self.beats)
        return symbol_word, echo_word
