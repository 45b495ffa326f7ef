import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rsse import config
from rsse.channel import SPREAD, TAIL, Channel
from rsse.top import Detector


def decode(beats, seed, spread, load_taps):
    detector = Detector()
    if load_taps:
        for index in range(detector.tap_count):
            value = TAIL[index] if index < len(TAIL) else 0
            detector.access(config.header(config.TAP_BASE + index, write=True), value & 0x3FF)
        detector.access(config.header(config.COMMAND, write=True), 1)
    channel = Channel(seed, spread=spread)
    for _ in range(beats):
        detector.beat(channel.next_beat())
    errors = sum(1 for sent, decided in zip(channel.symbols, detector.symbols) if sent != decided)
    return channel, detector, errors


def main():
    parser = argparse.ArgumentParser(description="symbol error rate of the model on its channel, adaptation held")
    parser.add_argument("--beats", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spread", type=int, default=SPREAD)
    parser.add_argument("--zero-taps", action="store_true", help="leave the taps at their reset value")
    arguments = parser.parse_args()

    channel, detector, errors = decode(arguments.beats, arguments.seed, arguments.spread, not arguments.zero_taps)
    decided = len(detector.symbols)
    clipped = sum(1 for sample in channel.samples if sample in (-128, 127))
    histogram = collections.Counter(detector.reliabilities)
    print(f"level {channel.level} tail {list(channel.tail)} noise sigma {channel.noise_sigma() / 4:.2f} steps")
    print(f"taps {'zero' if arguments.zero_taps else 'true tail'}, clipped samples {clipped} of {len(channel.samples)}")
    print(f"symbol errors {errors} of {decided}, rate {errors / decided:.2e}")
    print("reliability " + " ".join(f"{value}:{histogram[value]}" for value in range(16)))


if __name__ == "__main__":
    main()
