import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sdp_model

try:
    import numpy
except ImportError:
    numpy = None


def bf16_fraction(value):
    sign = -1 if value & 0x8000 else 1
    exponent = (value >> 7) & 0xFF
    fraction = value & 0x7F
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 133)
    return sign * Fraction(fraction | 0x80, 1 << 7) * Fraction(2) ** (exponent - 127)


def fp32_fraction(value):
    sign = -1 if value & 0x80000000 else 1
    exponent = (value >> 23) & 0xFF
    fraction = value & 0x7FFFFF
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 149)
    return sign * Fraction(fraction | 0x800000, 1 << 23) * Fraction(2) ** (exponent - 127)


def expected_product(a, b):
    nan_a = (a & 0x7F80) == 0x7F80 and a & 0x7F
    nan_b = (b & 0x7F80) == 0x7F80 and b & 0x7F
    infinite_a = (a & 0x7FFF) == 0x7F80
    infinite_b = (b & 0x7FFF) == 0x7F80
    zero_a = (a & 0x7FFF) == 0
    zero_b = (b & 0x7FFF) == 0
    sign = ((a ^ b) & 0x8000) << 16
    if nan_a or nan_b or (infinite_a and zero_b) or (infinite_b and zero_a):
        return 'nan', None
    if infinite_a or infinite_b:
        return 'bits', sign | 0x7F800000
    product = bf16_fraction(a) * bf16_fraction(b)
    if abs(product) >= Fraction(2) ** 128:
        return 'bits', sign | 0x7F800000
    if abs(product) < Fraction(2) ** -126:
        return 'bits', sign
    return 'value', product


def check_products(pairs):
    failures = 0
    for a, b in pairs:
        result = sdp_model.bf16_mul(a, b)
        kind, expected = expected_product(a, b)
        if kind == 'nan':
            good = result == sdp_model.QNAN
        elif kind == 'bits':
            good = result == expected
        else:
            exponent = (result >> 23) & 0xFF
            sign_matches = bool(result & 0x80000000) == (expected < 0)
            good = 0 < exponent < 0xFF and sign_matches and fp32_fraction(result) == expected
        if not good:
            failures += 1
            if failures <= 10:
                print('FAIL product %04x * %04x gave %08x' % (a, b, result))
    return failures


def product_pairs(generator, count):
    special = [0x0000, 0x8000, 0x0001, 0x8001, 0x007F, 0x0080, 0x00FF, 0x3F80, 0xBF80, 0x7180,
               0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81, 0x5F80, 0x5F7F, 0x2000, 0x1F80]
    pairs = []
    for a in range(0x10000):
        for b in special:
            pairs.append((a, b))
        pairs.append((a, generator.getrandbits(16)))
    for _ in range(count):
        pairs.append((generator.getrandbits(16), generator.getrandbits(16)))
    return pairs


def random_fp32(generator):
    choice = generator.randrange(4)
    if choice == 0:
        return generator.getrandbits(32)
    if choice == 1:
        return generator.getrandbits(1) << 31 | generator.randrange(1, 0xFF) << 23 | generator.getrandbits(23)
    if choice == 2:
        return generator.getrandbits(1) << 31 | generator.choice([1, 2, 3, 24, 25, 26, 252, 253, 254]) << 23 | generator.getrandbits(23)
    return generator.getrandbits(1) << 31 | generator.randrange(100, 160) << 23 | generator.getrandbits(23)


def partner_fp32(generator, a):
    choice = generator.randrange(5)
    exponent = (a >> 23) & 0xFF
    if choice == 0:
        return random_fp32(generator)
    if choice == 1:
        shifted = min(max(exponent + generator.randint(-30, 30), 1), 254)
        return generator.getrandbits(1) << 31 | shifted << 23 | generator.getrandbits(23)
    if choice == 2:
        return (a ^ 0x80000000) + generator.randint(-4, 4) & 0xFFFFFFFF
    if choice == 3:
        return a ^ 0x80000000 ^ generator.getrandbits(3)
    low = generator.getrandbits(generator.randint(1, 23))
    shifted = min(max(exponent - generator.randint(23, 26), 1), 254)
    return generator.getrandbits(1) << 31 | shifted << 23 | low


def subnormal(value):
    return (value & 0x7F800000) == 0 and (value & 0x7FFFFF) != 0


def check_adds(count, generator):
    pairs = []
    for _ in range(count):
        a = random_fp32(generator)
        pairs.append((a, partner_fp32(generator, a)))
    first = numpy.array([a for a, _ in pairs], dtype=numpy.uint32)
    second = numpy.array([b for _, b in pairs], dtype=numpy.uint32)

    # the model flushes subnormal inputs and results, so numpy gets flushed inputs too
    flush_first = numpy.where((first & 0x7F800000) == 0, first & 0x80000000, first).astype(numpy.uint32)
    flush_second = numpy.where((second & 0x7F800000) == 0, second & 0x80000000, second).astype(numpy.uint32)
    with numpy.errstate(all='ignore'):
        plain = (first.view(numpy.float32) + second.view(numpy.float32)).view(numpy.uint32)
        flushed = (flush_first.view(numpy.float32) + flush_second.view(numpy.float32)).view(numpy.uint32)

    strict = 0
    emulated = 0
    failures = 0
    for k, (a, b) in enumerate(pairs):
        result = sdp_model.fp32_add(a, b)
        reference = int(flushed[k])
        if subnormal(reference):
            reference &= 0x80000000
        if sdp_model.fp32_is_nan(reference):
            reference = sdp_model.QNAN
        good = result == reference
        if not (subnormal(a) or subnormal(b) or subnormal(int(plain[k]))):
            strict += 1
            plain_reference = int(plain[k])
            if sdp_model.fp32_is_nan(plain_reference):
                plain_reference = sdp_model.QNAN
            good = good and result == plain_reference
        else:
            emulated += 1
        if not good:
            failures += 1
            if failures <= 10:
                print('FAIL add %08x + %08x gave %08x, numpy %08x' % (a, b, result, reference))
    return strict, emulated, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--adds', type=int, default=400000)
    parser.add_argument('--products', type=int, default=200000)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    pairs = product_pairs(generator, arguments.products)
    product_failures = check_products(pairs)
    print('products: %d checked against exact fractions, %d failed' % (len(pairs), product_failures))

    if numpy is None:
        print('FAIL numpy is not installed, adds not checked')
        return 1
    strict, emulated, add_failures = check_adds(arguments.adds, generator)
    print('adds: %d checked bit for bit against numpy, %d more with subnormals flushed around numpy, %d failed'
          % (strict, emulated, add_failures))
    return 1 if product_failures or add_failures else 0


if __name__ == '__main__':
    sys.exit(main())
