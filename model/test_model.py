import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rsse import adaptation, config
from rsse.channel import TAIL, Channel
from rsse.config import header
from rsse.tile import best_state, branch_metric, compare, run_window, slice_point
from rsse.top import Detector
from rsse.traceback import trace_back


def test_slicer_thresholds():
    assert slice_point(-128, 128, 0) == 1
    assert slice_point(-129, 128, 0) == -3
    assert slice_point(128, 128, 1) == 3
    assert slice_point(127, 128, 1) == -1
    assert slice_point(0, 0, 0) == 1
    assert slice_point(-1, 0, 1) == -1


def test_ones_complement_magnitude():
    assert [branch_metric(error) for error in (3, 4, -1, -4, -5)] == [0, 1, 0, 0, 1]
    assert branch_metric(2047) == 511
    assert branch_metric(-2048) == 511
    assert branch_metric(2048) == 511
    assert branch_metric(-28157) == 511


def test_modular_compare_at_wrap():
    assert compare(4090, 5) == (0, 11)
    assert compare(5, 4090) == (1, -11)
    assert compare(4095, 4095) == (0, 0)
    assert compare(0, 2044) == (0, 2044)
    assert compare(2044, 0) == (1, -2044)
    for first, second in ((0, 2045), (2045, 0)):
        try:
            compare(first, second)
        except ArithmeticError:
            continue
        raise AssertionError("a candidate difference above 2044 must be refused")


def test_best_state_wraps_and_ties_low():
    assert best_state([10, 4095, 3, 3, 50, 60, 70, 80]) == 1
    assert best_state([7, 5, 5, 9, 9, 9, 9, 5]) == 1
    assert best_state([4000, 4000, 4000, 4000, 4000, 4000, 4000, 100]) == 0


def test_zero_window():
    # y = 0 with zero taps and G = 128: subset 0 slices to +1 with B = 31, subset 1 to -1 with B = 32, so from
    # step 3 on the predecessor with the odd oldest subset loses by one
    result = run_window([0] * 128, [0] * 12, 128, trace=True)
    assert result.steps[0].branch[0] == (31, 31)
    assert result.steps[0].branch[1] == (32, 32)
    assert result.words == [0x0002000200020002] * 3 + [0x0406040604060406] * 125
    assert result.metrics == [3968 + bin(state).count("1") for state in range(8)]
    assert result.best_state == 0
    assert trace_back(result.words, result.best_state) == [(2, 0)] * 96


def test_traceback_reliability():
    # state 0 throughout, differences 63 except 8 at address 21 and 40 at address 25
    words = [63 << 2] * 128
    words[21] = 8 << 2
    words[25] = 40 << 2
    kept = trace_back(words, 0)
    assert [kept[j - 16][1] for j in range(17, 27)] == [15, 2, 2, 2, 15, 10, 10, 10, 15, 15]
    assert all(code == 0 for code, _ in kept)

    # predecessor bit 1 in state 0 at address 111 moves the path to state 4 at address 110
    words = [0] * 128
    words[111] = 0x01
    words[110] = 0x02 << 32
    kept = trace_back(words, 0)
    assert kept[111 - 16][0] == 0
    assert kept[110 - 16][0] == 2
    assert kept[109 - 16][0] == 0


def test_weighted_error_clamps_and_floors():
    assert adaptation.weighted_error(5000, 15) == (2047, 30705, 127)
    assert adaptation.weighted_error(-5000, 15) == (-2048, -30720, -128)
    assert adaptation.weighted_error(-1, 1) == (-1, -1, -1)
    assert adaptation.weighted_error(63, 1) == (63, 63, 0)
    assert adaptation.weighted_error(64, 1) == (64, 64, 1)


def test_tap_update_floors_and_clamps():
    assert adaptation.update_taps([0, 0, 0], [-1, 1023, 1024], 10) == [-1, 0, 1]
    assert adaptation.update_taps([(1 << 17) - 10], [1 << 20], 0) == [(1 << 17) - 1]
    assert adaptation.update_taps([-(1 << 17) + 10], [-(1 << 20)], 0) == [-(1 << 17)]
    assert adaptation.update_taps([0x1FF], [0], 10, truncate=True) == [0x100]
    assert adaptation.broadcast([-1, 255, 256]) == [-1, 0, 1]


def test_tap_count_from_package():
    assert config.read_tap_count() == Detector().tap_count
    assert 8 <= config.read_tap_count() <= 16


def registers(detector, address, data=None):
    write = data is not None
    reply, value = detector.access(header(address, write=write), data or 0)
    return (reply >> config.STATUS_SHIFT) & 3, value


def test_configuration_rules():
    detector = Detector(tap_count=12)
    assert registers(detector, config.CTRL) == (0, 3)
    assert registers(detector, config.MAIN) == (0, 128)
    assert registers(detector, config.STEP) == (0, 10)
    assert registers(detector, 0x09) == (3, 0)
    assert registers(detector, config.TAP_BASE + 12) == (3, 0)
    assert registers(detector, config.STATUS, 0)[0] == 3

    # apply before beat 0 acts at once
    assert registers(detector, config.TAP_BASE, 0x3FF) == (0, 0x3FF)
    assert registers(detector, config.STATUS) == (0, 2)
    assert registers(detector, config.CTRL, 1)[0] == 2
    registers(detector, config.COMMAND, 1)
    assert registers(detector, config.TAP_BASE) == (0, 0xFFFF)
    assert registers(detector, config.STATUS) == (0, 0)

    # held taps refuse no write, running taps refuse every write
    assert registers(detector, config.CTRL, 1) == (0, 1)
    assert registers(detector, config.TAP_BASE + 1, 5)[0] == 2
    assert detector.configuration.tap_flags == [False] * 12

    # apply during a stream waits for the next boundary
    for _ in range(20):
        detector.beat([0] * 6)
    registers(detector, config.STEP, 7)
    registers(detector, config.COMMAND, 1)
    assert registers(detector, config.STATUS) == (0, 1)
    for _ in range(11):
        detector.beat([0] * 6)
    assert registers(detector, config.STEP) == (0, 10)
    detector.beat([0] * 6)
    assert registers(detector, config.STEP) == (0, 7)
    assert registers(detector, config.APPLY_BEAT) == (0, 32)
    assert registers(detector, config.BEAT_LOW) == (0, 32)
    assert registers(detector, config.BEAT_HIGH) == (0, 0)
    assert detector.configuration.taps[0] == -1


def test_ring_node_forwards():
    detector = Detector(tap_count=12)
    assert detector.access(0x4000 | config.MAIN, 0x1234) == (0x2000 | config.MAIN, 0x1234)
    assert detector.access(0x1000 | config.MAIN, 0x55) == (0x1000 | config.MAIN, 0x55)
    assert detector.access(config.MAIN, 0, core_in_reset=True) == (0x1200 | config.MAIN, 0)


def test_noiseless_line_decodes_exactly():
    detector = Detector()
    for index in range(detector.tap_count):
        value = TAIL[index] if index < len(TAIL) else 0
        detector.access(header(config.TAP_BASE + index, write=True), value & 0x3FF)
    detector.access(header(config.COMMAND, write=True), 1)
    channel = Channel(5, spread=0)
    words = [detector.beat(channel.next_beat())[0] for _ in range(700)]
    assert detector.symbols[:len(channel.symbols) - 200] == channel.symbols[:len(channel.symbols) - 200]
    assert words[286] is None
    first = words[287]
    assert [(first >> (6 * lane)) & 3 for lane in range(6)] == [(symbol + 3) // 2 for symbol in channel.symbols[:6]]


def test_committed_cases_match_generator():
    import generate

    for build in generate.BUILDERS:
        case = build()
        for name, lines in case.files().items():
            text = (generate.CASES / case.name / name).read_text()
            assert text == generate.BANNER + "".join(line + "\n" for line in lines), f"{case.name}/{name}"


if __name__ == "__main__":
    failures = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {type(error).__name__} {error}")
    print("model tests " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)
