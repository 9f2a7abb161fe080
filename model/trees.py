# ----------------------------------------------------------------------
# trees.py    Node words, tree walks and class select
# ----------------------------------------------------------------------

from secded import node_word, node_parity_error

TREES      = 8
CLASSES    = 8
LEVEL_SIZE = 256


def pack_interior(feature, threshold, pointer):
    return (feature & 7) << 23 | (threshold & 0xFFFF) << 7 | (pointer & 0x7F)


def pack_leaf(weights):
    fields = 1 << 26
    for k, weight in enumerate(weights):
        fields |= (weight & 7) << (3 * k)
    return fields


def unpack(word):
    if word >> 26 & 1:
        return {"leaf": 1, "weights": [word >> (3 * k) & 7 for k in range(CLASSES)]}
    return {"leaf":      0,
            "feature":   word >> 23 & 7,
            "threshold": word >> 7 & 0xFFFF,
            "pointer":   word & 0x7F}


class NodeMemory:
    """Stored 34-bit words of one engine, by level and address."""

    def __init__(self, depth):
        self.depth = depth
        self.words = [dict() for _ in range(depth)]
        self.flip  = 0

    def write(self, level, address, fields):
        self.words[level][address] = node_word(fields) ^ self.flip
        self.flip = 0

    def read(self, level, address):
        return self.words[level][address]


def walk(memory, tree, values):
    """Return (weights, parity error, format error, levels read)."""
    address = tree
    parity_error = False
    for level in range(memory.depth):
        word = memory.read(level, address)
        parity_error |= node_parity_error(word)
        node = unpack(word)
        if node["leaf"]:
            return node["weights"], parity_error, False, level + 1
        if level == memory.depth - 1:
            return [0] * CLASSES, parity_error, True, level + 1
        taken = 1 if values[node["feature"]] >= node["threshold"] else 0
        address = node["pointer"] << 1 | taken
    raise AssertionError("unreachable")


def class_select(sums):
    best = max(range(CLASSES), key=lambda k: (sums[k], -k))
    others = max(sums[k] for k in range(CLASSES) if k != best)
    return best, sums[best] - others


def classify(memory, values):
    """Return (class, margin, unknown, parity error, format error)."""
    sums = [0] * CLASSES
    parity_error = False
    format_error = False
    for tree in range(TREES):
        weights, parity_hit, format_hit, _ = walk(memory, tree, values)
        parity_error |= parity_hit
        format_error |= format_hit
        for k in range(CLASSES):
            sums[k] += weights[k]
    if parity_error or format_error:
        return 0, 0, 1, parity_error, format_error
    best, margin = class_select(sums)
    return best, margin, 0, False, False
