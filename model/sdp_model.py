QNAN = 0x7FC00000
SIGN = 0x80000000
INFINITY = 0x7F800000
PAD_INDEX = 0xFFFFFFFF
CAPACITY = 512
WORDS = CAPACITY // 2


def bf16_fields(value):
    return (value >> 15) & 1, (value >> 7) & 0xFF, value & 0x7F


def bf16_mul(a, b):
    sign_a, exponent_a, fraction_a = bf16_fields(a)
    sign_b, exponent_b, fraction_b = bf16_fields(b)
    sign = (sign_a ^ sign_b) << 31

    # specials
    if (exponent_a == 0xFF and fraction_a) or (exponent_b == 0xFF and fraction_b):
        return QNAN
    zero_a = exponent_a == 0 and fraction_a == 0
    zero_b = exponent_b == 0 and fraction_b == 0
    if exponent_a == 0xFF or exponent_b == 0xFF:
        if zero_a or zero_b:
            return QNAN
        return sign | INFINITY
    if zero_a or zero_b:
        return sign

    # subnormal operands keep their value, so the product is exact
    significand_a = fraction_a | 0x80 if exponent_a else fraction_a
    significand_b = fraction_b | 0x80 if exponent_b else fraction_b
    scale = max(exponent_a, 1) + max(exponent_b, 1) - 268
    product = significand_a * significand_b
    width = product.bit_length()
    exponent = width - 1 + scale + 127

    if exponent >= 0xFF:
        return sign | INFINITY
    if exponent <= 0:
        return sign
    return sign | exponent << 23 | ((product << (24 - width)) & 0x7FFFFF)


def fp32_is_nan(value):
    return (value & 0x7F800000) == 0x7F800000 and (value & 0x7FFFFF) != 0


def fp32_is_infinity(value):
    return (value & 0x7FFFFFFF) == INFINITY


def _pack_rounded(negative, magnitude):
    # magnitude is the exact sum in units of 2^-149
    sign = SIGN if negative else 0
    width = magnitude.bit_length()
    if width < 24:
        return sign
    shift = width - 24
    quotient = magnitude >> shift
    if shift:
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
            if quotient == 1 << 24:
                quotient >>= 1
                shift += 1
    exponent = shift + 1
    if exponent >= 0xFF:
        return sign | INFINITY
    return sign | exponent << 23 | (quotient & 0x7FFFFF)


def _fp32_scaled(value):
    exponent = (value >> 23) & 0xFF
    if exponent == 0:
        return 0
    magnitude = ((value & 0x7FFFFF) | 0x800000) << (exponent - 1)
    return -magnitude if value & SIGN else magnitude


def fp32_add(a, b):
    # specials
    if fp32_is_nan(a) or fp32_is_nan(b):
        return QNAN
    if fp32_is_infinity(a) and fp32_is_infinity(b):
        return a if a == b else QNAN
    if fp32_is_infinity(a):
        return a
    if fp32_is_infinity(b):
        return b

    # subnormal inputs count as zeros of their sign
    scaled_a = _fp32_scaled(a)
    scaled_b = _fp32_scaled(b)
    if scaled_a == 0 and scaled_b == 0:
        return SIGN if a & b & SIGN else 0
    total = scaled_a + scaled_b
    if total == 0:
        return 0
    return _pack_rounded(total < 0, abs(total))


def pack_entry(index, value, unused=0):
    return (unused & 0xFFFF) << 48 | (value & 0xFFFF) << 32 | (index & 0xFFFFFFFF)


def pack_beat(low, high):
    return high << 64 | low


def entries_to_beats(entries):
    padded = list(entries)
    if len(padded) % 2:
        padded.append(pack_entry(PAD_INDEX, 0))
    return [pack_beat(padded[k], padded[k + 1]) for k in range(0, len(padded), 2)]


def pack_element(index, value, tag):
    return (tag & 0xFFFF) << 48 | (value & 0xFFFF) << 32 | (index & 0xFFFFFFFF)


class Engine:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.list_len = 0
        self.active_len = 0
        self.load_error = False
        self.slots = [(PAD_INDEX, 0)] * CAPACITY

    def write_list_len(self, data):
        self.list_len = min(data & 0xFFFFFFFF, CAPACITY)
        return self.list_len

    def expected_beats(self):
        return (self.list_len + 1) // 2 if self.list_len else 1

    def load(self, beats):
        # beats as sent, the last one with tlast
        length = self.list_len
        self.active_len = length
        slots = [(PAD_INDEX, 0)] * CAPACITY
        written = min(len(beats), (length + 1) // 2)
        for k in range(written):
            for half in range(2):
                position = 2 * k + half
                if position < length:
                    entry = (beats[k] >> (64 * half)) & ((1 << 64) - 1)
                    slots[position] = (entry & 0xFFFFFFFF, (entry >> 32) & 0xFFFF)
        self.slots = slots
        error = len(beats) != self.expected_beats()
        self.load_error = self.load_error or error
        return error

    def search(self, index):
        if index == PAD_INDEX:
            return None
        for position in range(self.active_len):
            if self.slots[position][0] == index:
                return position
        return None

    def partials(self, elements):
        # elements as (index, value, tag); element j goes to logical lane j mod L
        sums = [0] * self.lanes
        matches = 0
        for j, (index, value, _) in enumerate(elements):
            position = self.search(index)
            if position is None:
                continue
            lane = j % self.lanes
            sums[lane] = fp32_add(sums[lane], bf16_mul(value, self.slots[position][1]))
            matches += 1
        return sums, matches

    def reduce(self, sums):
        score = sums[0]
        for partial in sums[1:]:
            score = fp32_add(score, partial)
        return score

    def query(self, elements):
        sums, matches = self.partials(elements)
        tag = elements[-1][2]
        return (matches & 0xFFFF) << 48 | (tag & 0xFFFF) << 32 | self.reduce(sums)
