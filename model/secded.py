# ----------------------------------------------------------------------
# secded.py    Record SEC-DED code and node word parity
# ----------------------------------------------------------------------

DATA_BITS     = 32
CHECK_BITS    = 6
WORD_BITS     = 39
LAST_POSITION = 38

# Hamming positions of the data bits, bit 0 first
DATA_POSITIONS = [p for p in range(1, LAST_POSITION + 1) if p & (p - 1)]

OK            = "ok"
CORRECTED     = "corrected"
UNCORRECTABLE = "uncorrectable"


def parity(value):
    return bin(value).count("1") & 1


def encode(data):
    data &= (1 << DATA_BITS) - 1
    check = 0
    for j in range(CHECK_BITS):
        bit = 0
        for i, position in enumerate(DATA_POSITIONS):
            if position >> j & 1:
                bit ^= data >> i & 1
        check |= bit << j
    word = data | check << DATA_BITS
    return word | parity(word) << (WORD_BITS - 1)


def position_of_bit(index):
    """Hamming position of stored bit index, 0 for the overall parity bit."""
    if index < DATA_BITS:
        return DATA_POSITIONS[index]
    if index < DATA_BITS + CHECK_BITS:
        return 1 << (index - DATA_BITS)
    return 0


def bit_of_position(position):
    if position & (position - 1) == 0:
        return DATA_BITS + position.bit_length() - 1
    return DATA_POSITIONS.index(position)


def syndrome(word):
    value = 0
    for index in range(WORD_BITS - 1):
        if word >> index & 1:
            value ^= position_of_bit(index)
    return value


def decode(word):
    """Return (data, outcome) for a stored 39-bit word."""
    overall = parity(word)
    value = syndrome(word)
    if overall == 0 and value == 0:
        return word & 0xFFFFFFFF, OK
    if overall == 1 and value == 0:
        return word & 0xFFFFFFFF, CORRECTED
    if overall == 1 and value <= LAST_POSITION:
        fixed = word ^ (1 << bit_of_position(value))
        return fixed & 0xFFFFFFFF, CORRECTED
    return word & 0xFFFFFFFF, UNCORRECTABLE


def classify_error(mask):
    """Outcome of reading a clean word with mask XORed in."""
    return decode(encode(0) ^ mask)[1]


# ----------------------------------------------------------------------
# Node word parity
# ----------------------------------------------------------------------

NODE_FIELD_MASK = (1 << 27) - 1


def node_word(fields):
    fields &= NODE_FIELD_MASK
    return fields | parity(fields) << 27


def node_parity_error(word):
    return parity(word & ((1 << 28) - 1)) == 1
