import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rsse import config
from rsse.channel import TAIL, Channel
from rsse.top import BEATS_PER_WINDOW, Detector


def run(blocks, step, seed, truncate, average):
    detector = Detector(truncate_fraction=truncate)
    detector.access(config.header(config.STEP, write=True), step)
    detector.access(config.header(config.COMMAND, write=True), 1)
    detector.access(config.header(config.CTRL, write=True), config.ENABLE_BIT)
    channel = Channel(seed)
    for _ in range(blocks * BEATS_PER_WINDOW):
        detector.beat(channel.next_beat())

    true = [TAIL[index] if index < len(TAIL) else 0 for index in range(detector.tap_count)]
    last = sorted(detector.boundaries)[-average:]
    broadcast = [sum(detector.boundaries[c].taps[k] for c in last) / average for k in range(detector.tap_count)]
    working = [sum(detector.boundaries[c].working[k] for c in last) / average / 256 for k in range(detector.tap_count)]
    errors = sum(1 for sent, decided in zip(channel.symbols, detector.symbols) if sent != decided)
    return true, broadcast, working, errors, len(detector.symbols)


def main():
    parser = argparse.ArgumentParser(description="long LMS run from zero taps on the model's channel")
    parser.add_argument("--blocks", type=int, default=2000)
    parser.add_argument("--step", type=int, default=10)
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--average", type=int, default=200, help="boundaries averaged at the end")
    parser.add_argument("--truncate", action="store_true", help="drop the 8 fraction bits after every update")
    arguments = parser.parse_args()

    true, broadcast, working, errors, decided = run(arguments.blocks, arguments.step, arguments.seed,
                                                    arguments.truncate, arguments.average)
    label = "truncated" if arguments.truncate else "fraction"
    print(f"blocks {arguments.blocks} step {arguments.step} seed {arguments.seed} taps {label}")
    print("tap   true  broadcast  working")
    for k, (target, mean, exact) in enumerate(zip(true, broadcast, working), start=1):
        print(f"{k:3d} {target:6d} {mean:10.2f} {exact:8.2f}")
    print(f"mean tap error broadcast {sum(b - t for b, t in zip(broadcast, true)) / len(true):+.3f} LSB")
    print(f"mean tap error working {sum(w - t for w, t in zip(working, true)) / len(true):+.3f} LSB")
    print(f"symbol errors {errors} of {decided}")


if __name__ == "__main__":
    main()
