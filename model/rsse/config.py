import re
from pathlib import Path

from .adaptation import FRACTION_BITS

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "rsse_pkg.sv"

CTRL = 0x00
COMMAND = 0x01
MAIN = 0x02
STEP = 0x03
STATUS = 0x04
APPLY_BEAT = 0x05
BEAT_LOW = 0x06
BEAT_HIGH = 0x07
TAP_COUNT = 0x08
TAP_BASE = 0x10

ENABLE_BIT = 0x1
HOLD_BIT = 0x2

DONE = 0
IN_RESET = 1
REFUSED = 2
NO_REGISTER = 3

HOP_SHIFT = 13
REPLY_BIT = 0x1000
WRITE_BIT = 0x0800
STATUS_SHIFT = 9

RESET_LEVEL = 128
RESET_STEP = 10


def read_tap_count(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no TAPS in {path}")
    return int(match.group(1))


def header(address, write=False, hop=0):
    return (hop << HOP_SHIFT) | (WRITE_BIT if write else 0) | (address & 0xFF)


def reply_header(request, status):
    return request | REPLY_BIT | (status << STATUS_SHIFT)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Configuration:
    def __init__(self, tap_count):
        self.tap_count = tap_count
        self.level = RESET_LEVEL
        self.step = RESET_STEP
        self.working = [0] * tap_count
        self.control = ENABLE_BIT | HOLD_BIT
        self.shadow_level = RESET_LEVEL
        self.shadow_step = RESET_STEP
        self.shadow_taps = [0] * tap_count
        self.level_flag = False
        self.step_flag = False
        self.tap_flags = [False] * tap_count
        self.apply_pending = False
        self.apply_beat = 0
        self.beat_high = 0

    @property
    def hold(self):
        return bool(self.control & HOLD_BIT)

    @property
    def enable(self):
        return bool(self.control & ENABLE_BIT)

    @property
    def taps(self):
        return [value >> FRACTION_BITS for value in self.working]

    def status(self):
        return (1 if self.apply_pending else 0) | (2 if any(self.tap_flags) else 0)

    def apply(self, boundary):
        if self.level_flag:
            self.level = self.shadow_level
        if self.step_flag:
            self.step = self.shadow_step
        for index, flag in enumerate(self.tap_flags):
            if flag:
                self.working[index] = self.shadow_taps[index] << FRACTION_BITS
        self.level_flag = False
        self.step_flag = False
        self.tap_flags = [False] * self.tap_count
        self.apply_pending = False
        self.apply_beat = boundary & 0xFFFF

    def access(self, request, data, beats):
        """Performs a request addressed to this node between two beats; ``beats`` is the number accepted."""
        write = bool(request & WRITE_BIT)
        address = request & 0xFF
        data &= 0xFFFF
        tap = address - TAP_BASE

        if write:
            if address == CTRL:
                if self.hold and not data & HOLD_BIT and self.status() & 2:
                    return REFUSED, data
                self.control = data & (ENABLE_BIT | HOLD_BIT)
            elif address == COMMAND:
                if data & 1:
                    self.apply_pending = True
                    if beats == 0:
                        self.apply(0)
            elif address == MAIN:
                self.shadow_level = data & 0x3FF
                self.level_flag = True
            elif address == STEP:
                self.shadow_step = data & 0xF
                self.step_flag = True
            elif 0 <= tap < self.tap_count:
                if not self.hold:
                    return REFUSED, data
                self.shadow_taps[tap] = sign_extend(data, 10)
                self.tap_flags[tap] = True
            else:
                return NO_REGISTER, data
            return DONE, data

        if address == CTRL:
            value = self.control
        elif address == COMMAND:
            value = 0
        elif address == MAIN:
            value = self.level
        elif address == STEP:
            value = self.step
        elif address == STATUS:
            value = self.status()
        elif address == APPLY_BEAT:
            value = self.apply_beat
        elif address == BEAT_LOW:
            value = beats & 0xFFFF
            self.beat_high = (beats >> 16) & 0xFFFF
        elif address == BEAT_HIGH:
            value = self.beat_high
        elif address == TAP_COUNT:
            value = self.tap_count
        elif 0 <= tap < self.tap_count:
            value = (self.working[tap] >> FRACTION_BITS) & 0xFFFF
        else:
            return NO_REGISTER, 0
        return DONE, value


def ring_node(request, data, perform, core_in_reset=False):
    """Frame that leaves the node for a frame that enters it: forwarded, passed or answered."""
    if request & REPLY_BIT:
        return request, data
    hop = request >> HOP_SHIFT
    if hop:
        return request - (1 << HOP_SHIFT), data
    if core_in_reset:
        return reply_header(request, IN_RESET), data
    status, value = perform(request, data)
    return reply_header(request, status), value
