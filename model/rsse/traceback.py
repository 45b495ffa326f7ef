FIRST_KEPT = 16
LAST_KEPT = 111


def trace_back(words, start_state):
    codes = {}
    differences = {}
    state = start_state

    # addresses 127 down to 16
    for address in range(127, FIRST_KEPT - 1, -1):
        byte = (words[address] >> (8 * state)) & 0xFF
        codes[address] = 2 * ((byte >> 1) & 1) + (state & 1)
        differences[address] = byte >> 2
        state = (state >> 1) | ((byte & 1) << 2)

    kept = []
    for address in range(FIRST_KEPT, LAST_KEPT + 1):
        weakest = min(differences[address + 1], differences[address + 2], differences[address + 3])
        kept.append((codes[address], weakest >> 2))
    return kept
