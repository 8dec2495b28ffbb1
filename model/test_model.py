import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sdp_model

# known answers worked out by hand from IEEE 754 binary32 and bfloat16 encodings

MULTIPLY_VECTORS = [
    (0x3F80, 0x3F80, 0x3F800000),
    (0x4040, 0x4040, 0x41100000),
    (0xBF80, 0x3F80, 0xBF800000),
    (0xBF80, 0xBF80, 0x3F800000),
    (0x3F81, 0x3F81, 0x3F820200),
    (0x3FFF, 0x3FFF, 0x407E0100),
    (0x3980, 0x3980, 0x33800000),
    (0x0001, 0x7180, 0x2F000000),
    (0x8001, 0x7180, 0xAF000000),
    (0x0001, 0x7F7F, 0x3CFF0000),
    (0x0001, 0x3F80, 0x00000000),
    (0x8001, 0x3F80, 0x80000000),
    (0x0001, 0x0001, 0x00000000),
    (0x0080, 0x3F80, 0x00800000),
    (0x0040, 0x3F80, 0x00000000),
    (0x0040, 0x4000, 0x00800000),
    (0x00C0, 0xBF80, 0x80C00000),
    (0x7F7F, 0x7F7F, 0x7F800000),
    (0xFF7F, 0x7F7F, 0xFF800000),
    (0x5F80, 0x5F80, 0x7F800000),
    (0x5F7F, 0x5F80, 0x7F7F0000),
    (0x7F80, 0x3F80, 0x7F800000),
    (0x7F80, 0xBF80, 0xFF800000),
    (0x7F80, 0x0001, 0x7F800000),
    (0xFF80, 0xFF80, 0x7F800000),
    (0x7F80, 0x0000, 0x7FC00000),
    (0x0000, 0xFF80, 0x7FC00000),
    (0x7F80, 0x8000, 0x7FC00000),
    (0x7FC0, 0x3F80, 0x7FC00000),
    (0xFFC1, 0x0000, 0x7FC00000),
    (0x7F81, 0x7F80, 0x7FC00000),
    (0x0000, 0x8000, 0x80000000),
    (0x8000, 0x8000, 0x00000000),
    (0x0000, 0x3F80, 0x00000000),
]

ADD_VECTORS = [
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x3FC00000, 0x40100000, 0x40700000),
    (0x3F800000, 0x00000000, 0x3F800000),
    (0x80000000, 0xBF800000, 0xBF800000),

    # ties and sticky bits
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x3F800000, 0x33000000, 0x3F800000),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF),
    (0x3F800000, 0xB3000000, 0x3F800000),
    (0x4B800000, 0x3F800000, 0x4B800000),
    (0x4B800001, 0x3F800000, 0x4B800002),
    (0x4B800000, 0x3F800001, 0x4B800001),
    (0x4B800000, 0xBF800000, 0x4B7FFFFF),

    # cancellation and signed zeros
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x3F800001, 0xBF800000, 0x34000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x00000000, 0x00000000, 0x00000000),

    # subnormal inputs and results
    (0x00000001, 0x00000001, 0x00000000),
    (0x80000001, 0x80000001, 0x80000000),
    (0x80000001, 0x00000001, 0x00000000),
    (0x007FFFFF, 0x00800000, 0x00800000),
    (0x80400000, 0x00800000, 0x00800000),
    (0x00800000, 0x80800000, 0x00000000),
    (0x00800000, 0x00800000, 0x01000000),
    (0x01000000, 0x80C00000, 0x00000000),
    (0x81000000, 0x00C00000, 0x80000000),
    (0x01000000, 0x80800000, 0x00800000),

    # overflow
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),

    # infinities and NaN
    (0x7F800000, 0x3F800000, 0x7F800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xFF800000, 0x7FC00000),
    (0xFF800000, 0x7F800000, 0x7FC00000),
    (0x7F800000, 0x00000001, 0x7F800000),
    (0x7F800000, 0x7FC00000, 0x7FC00000),
    (0x7FC00000, 0x3F800000, 0x7FC00000),
    (0xFFFFFFFF, 0x00000000, 0x7FC00000),
    (0x7F800001, 0x00000000, 0x7FC00000),
]

ONE = 0x3F80
MINUS_ONE = 0xBF80
TWO_TO_MINUS_12 = 0x3980
TWO_TO_MINUS_24 = 0x3380
MISS = 0xFFFFFFFF


def entry_list(pairs):
    return [sdp_model.pack_entry(index, value) for index, value in pairs]


def loaded_engine(pairs, lanes=4, length=None, beats=None):
    engine = sdp_model.Engine(lanes)
    engine.write_list_len(len(pairs) if length is None else length)
    engine.load(sdp_model.entries_to_beats(entry_list(pairs)) if beats is None else beats)
    return engine


def score_word(matches, tag, score):
    return matches << 48 | tag << 32 | score


def check_multiply():
    failures = []
    for a, b, expected in MULTIPLY_VECTORS:
        for x, y in ((a, b), (b, a)):
            result = sdp_model.bf16_mul(x, y)
            if result != expected:
                failures.append('bf16 %04x * %04x gave %08x, expected %08x' % (x, y, result, expected))
    return 2 * len(MULTIPLY_VECTORS), failures


def check_add():
    failures = []
    for a, b, expected in ADD_VECTORS:
        for x, y in ((a, b), (b, a)):
            result = sdp_model.fp32_add(x, y)
            if result != expected:
                failures.append('fp32 %08x + %08x gave %08x, expected %08x' % (x, y, result, expected))
    return 2 * len(ADD_VECTORS), failures


def check_rotation():
    # ((1 + 2^-24) + 2^-24) + (-1): both ties round to 1, so the score is +0 whatever came before
    pairs = [(1, ONE), (2, TWO_TO_MINUS_12), (3, TWO_TO_MINUS_12), (4, MINUS_ONE)]
    query = [(1, ONE, 0x11), (2, TWO_TO_MINUS_12, 0x22), (3, TWO_TO_MINUS_12, 0x33), (4, ONE, 0x0A01)]
    expected = score_word(4, 0x0A01, 0x00000000)
    engine = loaded_engine(pairs)
    failures = []
    checks = 0
    for length in range(0, 9):
        if length:
            engine.query([(1, ONE, 0)] * length)
        result = engine.query(query)
        checks += 1
        if result != expected:
            failures.append('rotation query after %d elements gave %016x, expected %016x' % (length, result, expected))
    return checks, failures


def check_element_order():
    # lane 0 takes elements 0, 4 and 8: 2^-24 + 2^-24 = 2^-23 is exact, and 1 + 2^-23 is exact
    engine = loaded_engine([(1, ONE), (5, TWO_TO_MINUS_24)])
    query = [(5, ONE, 0), (MISS, ONE, 0), (MISS, ONE, 0), (MISS, ONE, 0),
             (5, ONE, 0), (MISS, ONE, 0), (MISS, ONE, 0), (MISS, ONE, 0),
             (1, ONE, 0x0B0B)]
    expected = score_word(3, 0x0B0B, 0x3F800001)
    result = engine.query(query)
    failures = []
    if result != expected:
        failures.append('element order gave %016x, expected %016x' % (result, expected))
    return 1, failures


def check_negative_zero_score():
    # each lane: 1.5 * 2^-126 - 1.75 * 2^-126 flushes to -0, then an underflowing product -0
    engine = loaded_engine([(7, ONE)])
    query = [(7, 0x00C0, 0)] * 4 + [(7, 0x80E0, 0)] * 4 + [(7, 0x8001, 0)] * 3 + [(7, 0x8001, 0x0C0C)]
    expected = score_word(12, 0x0C0C, 0x80000000)
    result = engine.query(query)
    failures = []
    if result != expected:
        failures.append('negative zero score gave %016x, expected %016x' % (result, expected))
    return 1, failures


def check_load_rules():
    failures = []
    checks = 0

    def expect(name, engine, query, expected_word, expected_error, error):
        nonlocal checks
        checks += 1
        result = engine.query(query)
        if result != expected_word or error != expected_error:
            failures.append('%s gave %016x error %d, expected %016x error %d'
                            % (name, result, error, expected_word, expected_error))

    beats = sdp_model.entries_to_beats(entry_list([(10, ONE), (20, 0x4000), (30, 0x4040), (40, 0x4080)]))

    # odd length pads the slot after the last entry
    engine = sdp_model.Engine(4)
    engine.write_list_len(3)
    error = engine.load(beats)
    expect('odd slot', engine, [(40, ONE, 1)], score_word(0, 1, 0), False, error)
    expect('last entry', engine, [(30, ONE, 2)], score_word(1, 2, 0x40400000), False, error)

    # early tlast: the beats sent are written and the rest is padding
    engine = sdp_model.Engine(4)
    engine.write_list_len(4)
    error = engine.load(beats[:1])
    expect('early tlast kept', engine, [(20, ONE, 3)], score_word(1, 3, 0x40000000), True, error)
    expect('early tlast padded', engine, [(30, ONE, 4)], score_word(0, 4, 0), True, error)

    # extra beats are dropped
    engine = sdp_model.Engine(4)
    engine.write_list_len(2)
    error = engine.load(beats)
    expect('late tlast dropped', engine, [(30, ONE, 5)], score_word(0, 5, 0), True, error)
    expect('late tlast kept', engine, [(20, 0x4000, 6)], score_word(1, 6, 0x40800000), True, error)

    # length 0 takes one ignored beat
    engine = sdp_model.Engine(4)
    engine.write_list_len(0)
    error = engine.load(beats[:1])
    expect('length 0 one beat', engine, [(10, ONE, 7)], score_word(0, 7, 0), False, error)
    engine = sdp_model.Engine(4)
    engine.write_list_len(0)
    error = engine.load(beats)
    expect('length 0 extra beats', engine, [(10, ONE, 8)], score_word(0, 8, 0), True, error)

    # the padding index never matches, even with a value that would show a product
    engine = sdp_model.Engine(4)
    engine.write_list_len(3)
    error = engine.load(beats)
    expect('padding index', engine, [(MISS, 0x7F80, 9)], score_word(0, 9, 0), False, error)

    # LIST_LEN keeps bits 9:0 and saturates at 512
    engine = sdp_model.Engine(4)
    for data, stored in ((1000, 512), (512, 512), (511, 511), (0x400, 512), (0x7FF, 512), (0x10000, 512), (0xFFFFFFFF, 512)):
        checks += 1
        if engine.write_list_len(data) != stored:
            failures.append('LIST_LEN write %#x stored %d, expected %d' % (data, engine.list_len, stored))
    return checks, failures


def check_counts_and_tags():
    engine = loaded_engine([(3, ONE)])
    failures = []
    result = engine.query([(3, 0, 0x1111)] * 65537 + [(4, 0, 0x2222)])
    expected = score_word(1, 0x2222, 0)
    if result != expected:
        failures.append('match count wrap gave %016x, expected %016x' % (result, expected))
    return 1, failures


CHECKS = [check_multiply, check_add, check_rotation, check_element_order,
          check_negative_zero_score, check_load_rules, check_counts_and_tags]


def run_checks(verbose):
    passed = 0
    failed = 0
    for check in CHECKS:
        count, failures = check()
        failed += len(failures)
        passed += count - len(failures)
        if verbose:
            for failure in failures:
                print('FAIL ' + failure)
    return passed, failed


# mutants: each is a plausible fault, and some vector above must catch it

def flush_operands(original):
    def multiply(a, b):
        if (a & 0x7F80) == 0:
            a &= 0x8000
        if (b & 0x7F80) == 0:
            b &= 0x8000
        return original(a, b)
    return multiply


def truncating_pack(negative, magnitude):
    sign = sdp_model.SIGN if negative else 0
    width = magnitude.bit_length()
    if width < 24:
        return sign
    shift = width - 24
    exponent = shift + 1
    if exponent >= 0xFF:
        return sign | sdp_model.INFINITY
    return sign | exponent << 23 | ((magnitude >> shift) & 0x7FFFFF)


def unsigned_zero(original):
    def add(a, b):
        result = original(a, b)
        return 0 if result == sdp_model.SIGN else result
    return add


class RotatingEngine(sdp_model.Engine):
    # the fault of the first plan: one rotation across queries, partials added from physical lane 0
    def __init__(self, lanes=4):
        super().__init__(lanes)
        self.start = 0

    def partials(self, elements):
        sums = [0] * self.lanes
        matches = 0
        for j, (index, value, _) in enumerate(elements):
            lane = (self.start + j) % self.lanes
            position = self.search(index)
            if position is not None:
                sums[lane] = sdp_model.fp32_add(sums[lane], sdp_model.bf16_mul(value, self.slots[position][1]))
                matches += 1
        self.start = (self.start + len(elements)) % self.lanes
        return sums, matches


class UnpaddedEngine(sdp_model.Engine):
    # writes whole beats and ignores the active length
    def load(self, beats):
        error = super().load(beats)
        for k, beat in enumerate(beats[:sdp_model.WORDS]):
            for half in range(2):
                entry = (beat >> (64 * half)) & ((1 << 64) - 1)
                self.slots[2 * k + half] = (entry & 0xFFFFFFFF, (entry >> 32) & 0xFFFF)
        return error

    def search(self, index):
        if index == sdp_model.PAD_INDEX:
            return None
        for position, (stored, _) in enumerate(self.slots):
            if stored == index:
                return position
        return None


MUTANTS = {
    'flush-operands': ('bf16_mul', flush_operands),
    'truncate': ('_pack_rounded', lambda original: truncating_pack),
    'unsigned-zero': ('fp32_add', unsigned_zero),
    'rotation': ('Engine', lambda original: RotatingEngine),
    'unpadded': ('Engine', lambda original: UnpaddedEngine),
}


def run_with_mutant(name, verbose):
    attribute, make = MUTANTS[name]
    original = getattr(sdp_model, attribute)
    setattr(sdp_model, attribute, make(original))
    try:
        return run_checks(verbose)
    finally:
        setattr(sdp_model, attribute, original)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mutant', choices=sorted(MUTANTS), help='run the vectors against a faulty model')
    arguments = parser.parse_args()

    if arguments.mutant:
        passed, failed = run_with_mutant(arguments.mutant, True)
        print('%d passed, %d failed' % (passed, failed))
        return 1 if failed else 0

    passed, failed = run_checks(True)
    for name in sorted(MUTANTS):
        _, caught = run_with_mutant(name, False)
        if caught:
            passed += 1
        else:
            failed += 1
            print('FAIL mutant %s passes every vector' % name)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
