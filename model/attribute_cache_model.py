#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque

import numpy as np

CANONICAL_NAN = 0x7FC00000
ONE = 0x3F800000
POSITIVE_INFINITY = 0x7F800000

LANES = 4
SLICES = 4
SETS = 128
WAYS = 4
SLOTS = 256
L1_CREDITS = 32
REGISTER_ID = 0x4C53


# BINARY32 FIELDS

def sign_of(bits):
    return bits >> 31


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_infinity(bits):
    return bits & 0x7FFFFFFF == POSITIVE_INFINITY


def is_subnormal(bits):
    return (bits >> 23) & 0xFF == 0 and bits & 0x7FFFFF != 0


def flush(bits):
    if is_subnormal(bits):
        return bits & 0x80000000
    return bits


def is_zero(bits):
    return bits & 0x7FFFFFFF == 0


def finite_value(bits):
    """Significand and exponent of a finite, flushed operand: value = m * 2^e."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return 0, 0
    return fraction | 0x800000, exponent - 150


# INTEGER ROUNDING

def round_binary32(sign, significand, exponent):
    """Round sign * significand * 2^exponent to nearest even, then flush a subnormal result."""
    if significand == 0:
        return sign << 31
    top = significand.bit_length() - 1 + exponent
    lsb = max(top - 23, -149)
    shift = lsb - exponent
    if shift > 0:
        quotient = significand >> shift
        remainder = significand - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    else:
        quotient = significand << -shift
    if quotient >> 24:
        quotient >>= 1
        lsb += 1

    if quotient >> 23:
        biased = lsb + 150
        if biased >= 255:
            return (sign << 31) | POSITIVE_INFINITY
        return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)

    # A tiny result that did not round up to 2^-126 becomes a signed zero.
    return sign << 31


def add_integer(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    a = flush(a)
    b = flush(b)

    if is_infinity(a) or is_infinity(b):
        if is_infinity(a) and is_infinity(b) and sign_of(a) != sign_of(b):
            return CANONICAL_NAN
        return a if is_infinity(a) else b

    if is_zero(a) and is_zero(b):
        return (sign_of(a) & sign_of(b)) << 31
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    significand_a, exponent_a = finite_value(a)
    significand_b, exponent_b = finite_value(b)
    exponent = min(exponent_a, exponent_b)
    total = (-1) ** sign_of(a) * (significand_a << (exponent_a - exponent))
    total += (-1) ** sign_of(b) * (significand_b << (exponent_b - exponent))
    if total == 0:
        return 0
    return round_binary32(1 if total < 0 else 0, abs(total), exponent)


def subtract_integer(a, b):
    if is_nan(b):
        return CANONICAL_NAN
    return add_integer(a, b ^ 0x80000000)


def multiply_integer(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    a = flush(a)
    b = flush(b)
    sign = sign_of(a) ^ sign_of(b)

    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if is_zero(a) or is_zero(b):
        return sign << 31

    significand_a, exponent_a = finite_value(a)
    significand_b, exponent_b = finite_value(b)
    return round_binary32(sign, significand_a * significand_b, exponent_a + exponent_b)


def half_to_single_integer(half):
    sign = (half >> 15) & 1
    exponent = (half >> 10) & 0x1F
    fraction = half & 0x3FF
    if exponent == 0x1F:
        return (sign << 31) | POSITIVE_INFINITY | (fraction << 13)
    if exponent == 0:
        if fraction == 0:
            return sign << 31
        return round_binary32(sign, fraction, -24)
    return (sign << 31) | ((exponent + 112) << 23) | (fraction << 13)


# NUMPY ROUNDING

def as_single(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def as_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def numpy_operation(a, b, operation):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    with np.errstate(all="ignore"):
        result = as_bits(operation(as_single(flush(a)), as_single(flush(b))))
    if is_nan(result):
        return CANONICAL_NAN
    return flush(result)


def add_numpy(a, b):
    return numpy_operation(a, b, lambda x, y: np.float32(x + y))


def subtract_numpy(a, b):
    return numpy_operation(a, b, lambda x, y: np.float32(x - y))


def multiply_numpy(a, b):
    return numpy_operation(a, b, lambda x, y: np.float32(x * y))


def half_to_single_numpy(half):
    value = np.array([half], dtype=np.uint16).view(np.float16)[0]
    return as_bits(np.float32(value))


ARITHMETIC = {
    "integer": (add_integer, subtract_integer, multiply_integer, half_to_single_integer),
    "numpy": (add_numpy, subtract_numpy, multiply_numpy, half_to_single_numpy),
}


# INTERPOLATION

def unpack_record(record):
    halves = [(record >> (16 * i)) & 0xFFFF for i in range(6)]
    return {
        "u": (halves[0], halves[2], halves[4]),
        "v": (halves[1], halves[3], halves[5]),
        "alpha": (record >> 96) & 0x3,
        "flags": (record >> 98) & 0x3FFF,
    }


def interpolate(b1, b2, record, arithmetic="integer"):
    """Return (u, v, alpha, flags) for barycentrics b1, b2 (binary32 bits) and a 128-bit record."""
    add, subtract, multiply, convert = ARITHMETIC[arithmetic]
    fields = unpack_record(record)
    b0 = subtract(subtract(ONE, b1), b2)
    results = []
    for name in ("u", "v"):
        c0, c1, c2 = (convert(value) for value in fields[name])
        p0 = multiply(b0, c0)
        p1 = multiply(b1, c1)
        p2 = multiply(b2, c2)
        results.append(add(add(p0, p1), p2))
    return results[0], results[1], fields["alpha"], fields["flags"]


# MAPPING

def slice_of(prim):
    value = 0
    for group in range(16):
        value ^= (prim >> (2 * group)) & 0x3
    return value


def set_of(prim):
    return prim & 0x7F


def tag_of(prim):
    return prim >> 7


def l1_tag(slice_number, entry):
    return (slice_number << 6) | entry


def pack_candidate(ray, prim, b1, b2, tag):
    return ray | (prim << 7) | (b1 << 39) | (b2 << 71) | (tag << 103)


def unpack_candidate(data):
    return {
        "ray": data & 0x7F,
        "prim": (data >> 7) & 0xFFFFFFFF,
        "b1": (data >> 39) & 0xFFFFFFFF,
        "b2": (data >> 71) & 0xFFFFFFFF,
        "tag": (data >> 103) & 0x1FF,
    }


def pack_result(u, v, alpha, flags, ray, tag):
    return u | (v << 32) | (alpha << 64) | (flags << 66) | (ray << 80) | (tag << 87)


# SLICE TAGS
# Hit or miss can only be predicted when each lookup finds the installs of every
# earlier miss done, that is for traffic in which a candidate is sent only after
# the previous result has left. The pseudo-LRU tree is the one of the slice's
# unit note, and it only matters for more than four primitives in one set.

class SliceTags:
    def __init__(self):
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.tree = [0] * SETS

    def touch(self, index, way):
        tree = self.tree[index] & ~0x1
        tree |= (~way >> 1) & 1
        bit = 1 if way < 2 else 2
        tree = (tree & ~(1 << bit)) | ((~way & 1) << bit)
        self.tree[index] = tree

    def victim(self, index):
        for way in range(WAYS):
            if self.tags[index][way] is None:
                return way
        tree = self.tree[index]
        if tree & 1:
            return 3 if tree & 4 else 2
        return 1 if tree & 2 else 0

    def lookup(self, prim):
        index = set_of(prim)
        for way in range(WAYS):
            if self.tags[index][way] == tag_of(prim):
                self.touch(index, way)
                return True
        way = self.victim(index)
        self.tags[index][way] = tag_of(prim)
        self.touch(index, way)
        return False


# TRANSACTION MODEL

class AttributeCache:
    """Expected results per ray and register values of the cache.

    record_of(prim) gives the 128-bit record that the L1 returns for a primitive.
    """

    def __init__(self, record_of):
        self.record_of = record_of
        self.expected = {}
        self.candidates = 0
        self.results = 0
        self.control = 0
        self.scratch = 0
        self.fill_dropped = False

    def accept(self, ray, prim, b1, b2, tag):
        u, v, alpha, flags = interpolate(b1, b2, self.record_of(prim))
        self.expected.setdefault(ray, deque()).append(pack_result(u, v, alpha, flags, ray, tag))
        self.candidates += 1

    def take_result(self, data):
        """Check one result from the east side. Returns an error text or None."""
        ray = (data >> 80) & 0x7F
        queue = self.expected.get(ray)
        if not queue:
            return f"result for ray {ray} with nothing in flight"
        expected = queue.popleft()
        self.results += 1
        if data != expected:
            return f"ray {ray}: result {data:024x}, expected {expected:024x}"
        return None

    def in_flight(self):
        return self.candidates - self.results

    def quiescent_registers(self):
        """Registers whose values follow from the traffic alone, once every result has left."""
        return {
            0x00: REGISTER_ID,
            0x01: self.control,
            0x02: (0x100 if self.in_flight() == 0 else 0) | int(self.fill_dropped),
            0x03: L1_CREDITS,
            0x04: self.in_flight(),
            0x0A: self.scratch,
        }

    def counter_errors(self, hits, misses, fills, parks, regfile_commits, line_requests):
        """Relations between the counters that hold in any timing, once every result has left."""
        errors = []
        if hits + misses != self.candidates:
            errors.append(f"HIT_COUNT + MISS_COUNT = {hits + misses}, candidates {self.candidates}")
        if fills != line_requests:
            errors.append(f"FILL_COUNT = {fills}, line requests {line_requests}")
        if misses < fills:
            errors.append(f"MISS_COUNT {misses} below FILL_COUNT {fills}")
        if parks - regfile_commits != misses:
            errors.append(f"PARK_COUNT - RFCOMMIT_COUNT = {parks - regfile_commits}, "
                          f"MISS_COUNT {misses}")
        return errors


def sequential_counters(prims):
    """HIT_COUNT, MISS_COUNT, FILL_COUNT, PARK_COUNT and RFCOMMIT_COUNT for one candidate at a time."""
    slices = [SliceTags() for _ in range(SLICES)]
    hits = 0
    for prim in prims:
        if slices[slice_of(prim)].lookup(prim):
            hits += 1
    misses = len(prims) - hits
    return {0x05: hits, 0x06: misses, 0x07: misses, 0x08: misses, 0x09: 0}


# SELF-TEST

def half(value):
    return int(np.array([value], dtype=np.float16).view(np.uint16)[0])


def record(u, v, alpha=0, flags=0):
    bits = 0
    for i in range(3):
        bits |= half(u[i]) << (32 * i)
        bits |= half(v[i]) << (32 * i + 16)
    return bits | (alpha << 96) | (flags << 98)


def self_test():
    checks = []

    def check(name, got, expected):
        checks.append((name, got == expected, got, expected))

    # HAND-CHECKED OPERATIONS
    for arithmetic, (add, subtract, multiply, convert) in ARITHMETIC.items():
        check(f"{arithmetic} 1 + 2^-24 ties to even", add(ONE, 0x33800000), ONE)
        check(f"{arithmetic} (1 + 2^-23) + 2^-24 ties to even", add(0x3F800001, 0x33800000), 0x3F800002)
        check(f"{arithmetic} 1 - 1 is +0", subtract(ONE, ONE), 0x00000000)
        check(f"{arithmetic} -0 + -0 is -0", add(0x80000000, 0x80000000), 0x80000000)
        check(f"{arithmetic} subnormal input is a signed zero", add(0x80000001, 0x80000000), 0x80000000)
        check(f"{arithmetic} 2^-100 * 2^-30 flushes", multiply(0x0D800000, 0x30800000), 0x00000000)
        check(f"{arithmetic} -2^-100 * 2^-30 flushes to -0", multiply(0x8D800000, 0x30800000), 0x80000000)
        check(f"{arithmetic} rounds up to 2^-126 and stays", multiply(0x207FFFFF, 0x1F800000), 0x00800000)
        check(f"{arithmetic} 2^-126 - 2^-149 flushes", multiply(0x207FFFFE, 0x1F800000), 0x00000000)
        check(f"{arithmetic} 2^127 * 2 overflows", multiply(0x7F000000, 0x40000000), POSITIVE_INFINITY)
        check(f"{arithmetic} inf - inf", add(POSITIVE_INFINITY, 0xFF800000), CANONICAL_NAN)
        check(f"{arithmetic} 0 * inf", multiply(0x00000000, POSITIVE_INFINITY), CANONICAL_NAN)
        check(f"{arithmetic} NaN input", add(0xFFC12345, ONE), CANONICAL_NAN)
        check(f"{arithmetic} inf - 1", subtract(POSITIVE_INFINITY, ONE), POSITIVE_INFINITY)
        check(f"{arithmetic} half 1.0", convert(0x3C00), ONE)
        check(f"{arithmetic} half 2^-24", convert(0x0001), 0x33800000)
        check(f"{arithmetic} half -inf", convert(0xFC00), 0xFF800000)
        check(f"{arithmetic} half NaN", is_nan(convert(0x7E00)), True)

    # HAND-CHECKED INTERPOLATION
    plain = record(u=(1.0, 2.0, 4.0), v=(0.0, 0.5, -1.0), alpha=2, flags=0x1234)
    for arithmetic in ARITHMETIC:
        quarter = 0x3E800000
        check(f"{arithmetic} u at (0.25, 0.25)", interpolate(quarter, quarter, plain, arithmetic),
              (0x40000000, 0xBE000000, 2, 0x1234))
        check(f"{arithmetic} NaN barycentric", interpolate(0x7FC00001, quarter, plain, arithmetic)[:2],
              (CANONICAL_NAN, CANONICAL_NAN))
        check(f"{arithmetic} subnormal b1 taken as zero", interpolate(0x00000001, 0x00000000, plain,
              arithmetic)[:2], (ONE, 0x00000000))

    # MAPPING
    check("slice of 0", slice_of(0x00000000), 0)
    check("slice of 1", slice_of(0x00000001), 1)
    check("slice of 0x80000000", slice_of(0x80000000), 2)
    check("slice of 0x0000000F", slice_of(0x0000000F), 0)
    check("slice of 0xFFFFFFFF", slice_of(0xFFFFFFFF), 0)
    check("slice of 0x00000104", slice_of(0x00000104), 0)
    check("slice of 0x00000105", slice_of(0x00000105), 1)
    check("set of 0x85", set_of(0x00000085), 5)
    check("tag of 0x85", tag_of(0x00000085), 1)
    check("L1 tag of slice 2 entry 7", l1_tag(2, 7), 0x87)
    fields = unpack_candidate(pack_candidate(5, 0xDEADBEEF, 0x3E800000, 0x3F000000, 0x1AB))
    check("candidate fields", fields, {"ray": 5, "prim": 0xDEADBEEF, "b1": 0x3E800000,
                                       "b2": 0x3F000000, "tag": 0x1AB})

    # TRANSACTIONS
    cache = AttributeCache(lambda prim: plain)
    cache.accept(3, 0x10, 0x3E800000, 0x3E800000, 0x00A)
    cache.accept(3, 0x11, 0x00000000, 0x00000000, 0x00B)
    first = pack_result(0x40000000, 0xBE000000, 2, 0x1234, 3, 0x00A)
    second = pack_result(ONE, 0x00000000, 2, 0x1234, 3, 0x00B)
    check("second result first is an error", cache.take_result(second) is not None, True)
    cache = AttributeCache(lambda prim: plain)
    cache.accept(3, 0x10, 0x3E800000, 0x3E800000, 0x00A)
    cache.accept(3, 0x11, 0x00000000, 0x00000000, 0x00B)
    check("results in order", (cache.take_result(first), cache.take_result(second)), (None, None))
    check("quiescent registers", cache.quiescent_registers(),
          {0x00: 0x4C53, 0x01: 0, 0x02: 0x100, 0x03: 32, 0x04: 0, 0x0A: 0})
    check("counter relations hold", cache.counter_errors(1, 1, 1, 2, 1, 1), [])
    check("counter relations fail", len(cache.counter_errors(2, 1, 1, 2, 1, 1)), 1)

    # Five primitives of set 0 in slice 0. The fifth evicts way 0, and the first,
    # missing again, evicts way 2, so the second still hits in way 1.
    same_set = [0x000, 0x280, 0x500, 0x780, 0xA00]
    check("five in one set", [slice_of(p) for p in same_set] + [set_of(p) for p in same_set],
          [0] * 10)
    check("sequential counters", sequential_counters(same_set + [0x000, 0x280]),
          {0x05: 1, 0x06: 6, 0x07: 6, 0x08: 6, 0x09: 0})
    check("sequential counters, repeats", sequential_counters([0x000, 0x000, 0x280, 0x000]),
          {0x05: 2, 0x06: 2, 0x07: 2, 0x08: 2, 0x09: 0})

    # INTEGER AGAINST NUMPY
    generator = random.Random(1)
    specials = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, ONE,
                0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, POSITIVE_INFINITY, 0xFF800000, 0x7FC00000,
                0x7F800001, 0x33800000, 0x3F800001, 0x0D800000, 0x207FFFFF, 0x1F800000]

    def operand():
        choice = generator.random()
        if choice < 0.2:
            return generator.choice(specials)
        if choice < 0.4:
            return generator.getrandbits(32)
        exponent = generator.randint(100, 154) if choice < 0.7 else generator.randint(40, 90)
        return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)

    mismatches = 0
    for _ in range(20000):
        a = operand()
        b = operand()
        if add_integer(a, b) != add_numpy(a, b):
            mismatches += 1
        if subtract_integer(a, b) != subtract_numpy(a, b):
            mismatches += 1
        if multiply_integer(a, b) != multiply_numpy(a, b):
            mismatches += 1
    for value in range(0x10000):
        if half_to_single_integer(value) != half_to_single_numpy(value) and not is_nan(
                half_to_single_integer(value)):
            mismatches += 1
    for _ in range(2000):
        b1 = operand()
        b2 = operand()
        data = generator.getrandbits(128)
        if interpolate(b1, b2, data, "integer") != interpolate(b1, b2, data, "numpy"):
            mismatches += 1
    check("integer and numpy arithmetic agree", mismatches, 0)

    failed = [entry for entry in checks if not entry[1]]
    for name, _, got, expected in failed:
        print(f"FAIL {name}: got {got}, expected {expected}")
    print(f"{len(checks) - len(failed)} of {len(checks)} checks passed")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
