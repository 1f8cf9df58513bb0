# ==============================================================================
# arith.py  Rounding, saturation and word functions
# ==============================================================================


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_pair(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def unpack_pair(word):
    return signed(word >> 16, 16), signed(word, 16)


# Quarter-wave lookup, shared by the GMSK phase table and the NCO tables
def quadrant_lookup(memory, index):
    cosine, sine = unpack_pair(memory.read(index & 255))
    quadrant = (index >> 8) & 3
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return sat16(-sine), cosine
    if quadrant == 2:
        return sat16(-cosine), sat16(-sine)
    return sine, sat16(-cosine)


class Memory:
    """Table image that records every row read."""

    def __init__(self, words, width):
        self.words = [word & ((1 << width) - 1) for word in words]
        self.width = width
        self.rows_read = set()

    def read(self, row):
        self.rows_read.add(row)
        return self.words[row]
