"""PAM4 line with a main cursor, a postcursor tail and additive noise, in the detector's units.

Every figure is in quarter sample steps, the unit of G and h(k). A sample is

    y(n) = clamp8(floor((G a(n) + sum over k of h(k) a(n - k) + v(n)) / 4))

where the noise v(n) is the sum of four independent integers, each uniform from -spread to +spread, so that the
standard deviation is sqrt(4 spread (spread + 1) / 3) quarter steps. Symbols and noise come from Python's
``random.Random`` with the given seed, through integer draws only, so a seed gives the same line on every platform.
"""

import random

LEVEL = 128
TAIL = (16, -10, 7, -5, 4, -3, 2, -2, 1, -1, 1, -1)
SPREAD = 16


def clamp8(value):
    return min(127, max(-128, value))


class Channel:
    def __init__(self, seed, level=LEVEL, tail=TAIL, spread=SPREAD):
        self.generator = random.Random(seed)
        self.level = level
        self.tail = tuple(tail)
        self.spread = spread
        self.symbols = []
        self.samples = []

    def noise_sigma(self):
        return (4 * self.spread * (self.spread + 1) / 3) ** 0.5

    def next_sample(self):
        generator = self.generator
        symbol = 2 * generator.getrandbits(2) - 3
        self.symbols.append(symbol)
        total = self.level * symbol
        count = len(self.symbols)
        for k, tap in enumerate(self.tail, start=1):
            if count - 1 - k >= 0:
                total += tap * self.symbols[count - 1 - k]
        for _ in range(4):
            total += generator.randint(-self.spread, self.spread)
        sample = clamp8(total >> 2)
        self.samples.append(sample)
        return sample

    def next_beat(self):
        return [self.next_sample() for _ in range(6)]
