WORKING_TAP_MAX = (1 << 17) - 1
WORKING_TAP_MIN = -(1 << 17)
FRACTION_BITS = 8
SUM_BITS = 25


def clamp(value, low, high):
    return min(high, max(low, value))


def slicer_error(sample, symbol, past_symbols, taps, level):
    estimate = 0
    for tap, past in zip(taps, past_symbols):
        estimate += tap * past
    return 4 * sample - level * symbol - estimate


def weighted_error(error, reliability):
    clamped = clamp(error, -2048, 2047)
    weighted = reliability * clamped
    echo = clamp(weighted >> 6, -128, 127)
    return clamped, weighted, echo


def accumulate(sums, weighted, past_symbols):
    for index, past in enumerate(past_symbols):
        sums[index] += weighted * past


def update_taps(working, sums, step, truncate=False):
    updated = []
    for value, total in zip(working, sums):
        if not -(1 << (SUM_BITS - 1)) <= total < (1 << (SUM_BITS - 1)):
            raise ArithmeticError(f"tap sum {total} outside 25 bits")
        value = clamp(value + (total >> step), WORKING_TAP_MIN, WORKING_TAP_MAX)
        if truncate:
            value = (value >> FRACTION_BITS) << FRACTION_BITS
        updated.append(value)
    return updated


def broadcast(working):
    return [value >> FRACTION_BITS for value in working]
