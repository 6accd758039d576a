#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : lane_math test vectors from an exact model
# ============================================================================
"""Writes directed.hex and random.hex for the lane_math testbench.

Each record is one input cycle, seven hex words:
  control   {valid, kind[1:0], row_end, rd[4:0], line[18:0]} in bits [27:0]
  a, b, c   operands
  expect    {res_valid, reg_valid, retire, reg_rd[4:0], res_line[18:0]}
  res       expected row result or STORE word
  reg       expected register result
The expectations belong to the record's own input, and the testbench applies
the unit's latencies. The first data word is the number of records.
"""

import argparse
import os
import random
import struct

NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
ONE = 0x3F800000

KIND_ENTRY = 0
KIND_MADD = 1
KIND_MOVE = 2
KIND_STORE = 3


# ============================================================================
# Exact arithmetic
# ============================================================================

def unpack(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        return ("nan",) if fraction else ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    return ("num", sign, fraction | 0x800000, exponent - 150)


def round_pack(sign, magnitude, exponent):
    """Round magnitude * 2**exponent to binary32, unbounded range, then flush."""
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        quotient = magnitude >> shift
        remainder = magnitude - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1
        exponent += shift
    else:
        quotient = magnitude << (24 - width)
        exponent -= 24 - width
    biased = exponent + 150
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)


def fma(a, b, c):
    """round(a * b + c) with one rounding, as the unit computes it."""
    x, y, z = unpack(a), unpack(b), unpack(c)
    if "nan" in (x[0], y[0], z[0]):
        return NAN
    product_sign = x[1] ^ y[1]
    if x[0] == "inf" or y[0] == "inf":
        if x[0] == "zero" or y[0] == "zero":
            return NAN
        if z[0] == "inf" and z[1] != product_sign:
            return NAN
        return (product_sign << 31) | 0x7F800000
    if z[0] == "inf":
        return (z[1] << 31) | 0x7F800000
    product_zero = x[0] == "zero" or y[0] == "zero"
    if product_zero and z[0] == "zero":
        return (product_sign & z[1]) << 31
    terms = []
    if not product_zero:
        magnitude = x[2] * y[2]
        terms.append((-magnitude if product_sign else magnitude, x[3] + y[3]))
    if z[0] != "zero":
        terms.append((-z[2] if z[1] else z[2], z[3]))
    base = min(exponent for _, exponent in terms)
    total = sum(value << (exponent - base) for value, exponent in terms)
    if total == 0:
        return POSITIVE_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), base)


def add(x, y):
    return fma(x, ONE, y)


# ============================================================================
# Unit model
# ============================================================================

class LaneMathModel:
    def __init__(self):
        self.partial = [POSITIVE_ZERO, POSITIVE_ZERO]
        self.count = 0

    def step(self, valid, kind, row_end, a, b, c):
        """Returns (res_value or None, reg_value or None, retire)."""
        result = None
        register = None
        retire = 0
        entry = valid and kind == KIND_ENTRY
        if entry:
            parity = self.count % 2
            addend = POSITIVE_ZERO if self.count < 2 else self.partial[parity]
            self.partial[parity] = fma(a, b, addend)
            self.count += 1
            retire = 1
        elif valid and kind == KIND_MADD:
            register = fma(a, b, c)
        elif valid and kind == KIND_MOVE:
            register = a
        elif valid and kind == KIND_STORE:
            result = a
        if row_end and (entry or not valid):
            sum0 = self.partial[0] if self.count >= 1 else POSITIVE_ZERO
            sum1 = self.partial[1] if self.count >= 2 else POSITIVE_ZERO
            result = add(sum1, sum0)
            self.count = 0
        return result, register, retire


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def to_bits(value):
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0x7F800000 if value > 0 else 0xFF800000


# ============================================================================
# Records
# ============================================================================

class Stream:
    def __init__(self):
        self.model = LaneMathModel()
        self.records = []

    def cycle(self, valid=0, kind=0, row_end=0, rd=0, line=0, a=0, b=0, c=0):
        result, register, retire = self.model.step(valid, kind, row_end, a, b, c)
        control = (valid << 27) | (kind << 25) | (row_end << 24) | (rd << 19) | line
        expect = ((result is not None) << 26) | ((register is not None) << 25) | (retire << 24)
        expect |= (rd << 19) if register is not None else 0
        expect |= line if result is not None else 0
        self.records.append((control, a, b, c, expect, result or 0, register or 0))

    def entry(self, a, b, row_end=0, line=0):
        self.cycle(valid=1, kind=KIND_ENTRY, row_end=row_end, line=line, a=a, b=b)

    def madd(self, a, b, c, rd=0):
        self.cycle(valid=1, kind=KIND_MADD, rd=rd, a=a, b=b, c=c)

    def write(self, path, script_name):
        with open(path, "w") as handle:
            handle.write(f"// generated by {script_name}, do not edit\n")
            handle.write("// control a b c expect res reg\n")
            handle.write(f"{len(self.records):08x}\n")
            for record in self.records:
                handle.write(" ".join(f"{word:08x}" for word in record) + "\n")


# ============================================================================
# Operands
# ============================================================================

SPECIALS = [
    0x00000000, 0x80000000,            # zeros
    0x3F800000, 0xBF800000,            # one
    0x7F800000, 0xFF800000,            # infinities
    0x7FC00000, 0xFFBFFFFF, 0x7F800001,  # NaNs
    0x00000001, 0x807FFFFF,            # subnormals
    0x00800000, 0x80800000,            # smallest normal
    0x7F7FFFFF, 0xFF7FFFFF,            # largest normal
    0x3FFFFFFF, 0x40000000, 0x3F000001, 0xC0400000, 0x33800000, 0x1F800000,
]


def random_float(rng):
    choice = rng.random()
    sign = rng.getrandbits(1) << 31
    if choice < 0.55:
        return sign | (rng.randint(110, 144) << 23) | rng.getrandbits(23)
    if choice < 0.65:
        return rng.choice(SPECIALS)
    if choice < 0.80:
        return sign | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
    if choice < 0.92:
        # few fraction bits give exact products and rounding ties
        bits = rng.randint(0, 5)
        fraction = (rng.getrandbits(bits) << (23 - bits)) if bits else 0
        return sign | (rng.randint(115, 139) << 23) | fraction
    return sign | (rng.choice([1, 2, 3, 60, 63, 64, 190, 191, 252, 253, 254]) << 23) | rng.getrandbits(23)


def cancelling(rng, a, target):
    """An operand b with a * b close to -target, for deep cancellation."""
    fa, ft = to_float(a), to_float(target)
    if fa == 0 or fa != fa or ft != ft or abs(fa) == float("inf") or abs(ft) == float("inf"):
        return random_float(rng)
    b = to_bits(-ft / fa)
    if (b >> 23) & 0xFF in (0, 255):
        return random_float(rng)
    return (b + rng.randint(-3, 3)) & 0xFFFFFFFF if rng.random() < 0.7 else b


def significant_bits(a, b, c):
    """Exact a * b + c as (magnitude, trailing zeros), or None for specials."""
    x, y, z = unpack(a), unpack(b), unpack(c)
    if x[0] != "num" or y[0] != "num" or z[0] != "num":
        return None
    product = x[2] * y[2] * (-1 if x[1] ^ y[1] else 1)
    addend = z[2] * (-1 if z[1] else 1)
    base = min(x[3] + y[3], z[3])
    total = abs((product << (x[3] + y[3] - base)) + (addend << (z[3] - base)))
    if total == 0:
        return None
    trailing = (total & -total).bit_length() - 1
    return total >> trailing


def boundary_cases(rng, wanted):
    cases = []
    while len(cases) < wanted:
        exponent = rng.randint(120, 134)
        a = (exponent << 23) | (rng.getrandbits(12) << 11)
        b = (127 << 23) | (rng.getrandbits(13) << 10)
        product = fma(a, b, POSITIVE_ZERO)
        offset = rng.choice([0, 0, 1, -1]) << 23
        c = ((product + offset) ^ 0x80000000) + rng.randint(-(1 << 20), 1 << 20)
        c &= 0xFFFFFFFF
        core = significant_bits(a, b, c)
        if core is not None and core.bit_length() == 26 and core & 7 == 3:
            cases.append((a, b, c))
    return cases


# ============================================================================
# Directed cases
# ============================================================================

def directed(stream):
    values = [0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000,
              0x7FC00000, 0x00400000, 0x80400000, 0x00800000, 0x7F7FFFFF, 0x40400000]
    rd = 0

    # Every pairing of specials, signs and zeros through MADD
    for a in values:
        for b in values:
            for c in values:
                stream.madd(a, b, c, rd=rd)
                rd = (rd + 1) % 32

    # Rounding ties, carries out of the mantissa and range limits
    cases = [
        (0x3F800000, 0x3F800000, 0x33800000),  # 1 + 2^-24, tie to even
        (0x3F800001, 0x3F800000, 0x33800000),  # tie to odd rounds up
        (0x3F800000, 0x3F800000, 0x33C00000),  # above half
        (0x3FFFFFFF, 0x3F800000, 0x34000000),  # carry into the exponent
        (0x7F7FFFFF, 0x40000000, 0x00000000),  # overflow to infinity
        (0xFF7FFFFF, 0x3FC00000, 0x80000000),  # negative overflow
        (0x7F7FFFFF, 0x3F800000, 0x73800000),  # rounds over the top
        (0x00800000, 0x3F000000, 0x00000000),  # below 2^-126 flushes
        (0x80800000, 0x3F000000, 0x00000000),  # keeps its sign
        (0x00FFFFFF, 0x3F000000, 0x00000000),  # rounds to 2^-126 and stays
        (0x00800000, 0x3F7FFFFF, 0x00000000),  # just below 2^-126
        (0x3F800001, 0x3F800001, 0xBF800002),  # cancellation leaves 2^-46
        (0x3F800001, 0x3F7FFFFF, 0xBF800000),  # exact products, near path
        (0x3FC00000, 0x3FC00000, 0xC0100000),  # exact zero is +0
        (0xBFC00000, 0x3FC00000, 0x40100000),  # exact zero is +0
        (0x1F800000, 0x1F800000, 0x00800000),  # tiny product, normal addend
        (0x5F800000, 0x5F800000, 0xFF7FFFFF),  # huge product against max
        (0x3F800000, 0x00000001, 0x80000000),  # subnormal product operand
        (0x00000000, 0x7F800000, 0x3F800000),  # zero times infinity
        (0x7F800000, 0x3F800000, 0xFF800000),  # infinity minus infinity
        (0x4B800000, 0x3F800000, 0xB3800000),  # far subtraction, sticky
        (0x3F800000, 0x3F800000, 0xB3800000),  # 1 - 2^-24
        (0x3F800000, 0x3F800000, 0xB3000000),  # 1 - 2^-25, tie
        (0x3F800000, 0x3F800000, 0xB3000001),  # 1 - just over 2^-25
    ]
    for a, b, c in cases:
        stream.madd(a, b, c, rd=rd)
        rd = (rd + 1) % 32

    # Near-path results of exactly 26 significant bits ending in 011, where
    # the sticky bit is the last bit below the round bit
    for a, b, c in boundary_cases(random.Random(7), 24):
        stream.madd(a, b, c, rd=rd)
        rd = (rd + 1) % 32

    # Moves and stores keep their bits, NaN payloads and subnormals included
    for value in (0x7F800001, 0xFFFFFFFF, 0x00000001, 0x80000000, 0x12345678):
        stream.cycle(valid=1, kind=KIND_MOVE, rd=7, a=value, b=0xFFFFFFFF, c=0xFFFFFFFF)
        stream.cycle(valid=1, kind=KIND_STORE, line=0x7FFFF, a=value, b=0xFFFFFFFF, c=0xFFFFFFFF)

    # One-entry rows every cycle
    for index in range(40):
        stream.entry(SPECIALS[index % len(SPECIALS)], 0x40000000, row_end=1, line=index)

    # Rows of two and three back to back, then rows without entries
    for index in range(20):
        stream.entry(0x3F800000, 0x3F800000, line=100 + index)
        stream.entry(0x40000000, 0xC0000000, row_end=index % 2, line=100 + index)
        if index % 2 == 0:
            stream.entry(0x40400000, 0x40400000, row_end=1, line=100 + index)
    for index in range(6):
        stream.cycle(row_end=1, line=200 + index, a=0xFFFFFFFF, b=0xFFFFFFFF, c=0xFFFFFFFF)

    # Row end without an entry closes the entries before it
    stream.entry(0x3F800000, 0x40000000, line=300)
    stream.entry(0x3F800000, 0x40400000, line=300)
    stream.entry(0x3F800000, 0x40800000, line=300)
    stream.cycle(row_end=1, line=300)
    stream.entry(0x3F800000, 0x40000000, line=301)
    stream.cycle(row_end=1, line=301)

    # Negative zero products keep +0 partial sums, two -0 terms give -0 only in MADD
    stream.entry(0x80000000, 0x3F800000, line=400)
    stream.entry(0x80000000, 0x3F800000, line=400)
    stream.entry(0x80000000, 0x3F800000, row_end=1, line=400)
    stream.madd(0x80000000, 0x3F800000, 0x80000000, rd=3)

    # Long row with cancellation against its own partial sums
    local = random.Random(5)
    for index in range(30):
        a = 0x3F800000 + index * 0x1357
        b = 0x40000000 + index * 0x2468
        if index >= 2 and index % 3 == 0:
            b = cancelling(local, a, stream.model.partial[index % 2])
        stream.entry(a, b, row_end=int(index == 29), line=500)

    # STORE between row ends keeps input order
    stream.entry(0x3F800000, 0x3F800000, row_end=1, line=600)
    stream.cycle(valid=1, kind=KIND_STORE, line=601, a=0xDEADBEEF)
    stream.entry(0x40000000, 0x3F800000, row_end=1, line=602)
    stream.madd(0x40000000, 0x40000000, 0x3F800000, rd=31)
    stream.cycle(valid=1, kind=KIND_STORE, line=603, a=0x00000001)

    for _ in range(12):
        stream.cycle()


# ============================================================================
# Random stream
# ============================================================================

def random_stream(stream, rng, operations):
    issued = 0
    line = rng.getrandbits(19)
    while issued < operations:
        choice = rng.random()
        if choice < 0.62:
            length = rng.choice([1] * 6 + [2] * 4 + list(range(3, 9)) * 2 + [rng.randint(9, 48)] * 2)
            line = (line + rng.randint(0, 2)) & 0x7FFFF
            for index in range(length):
                while rng.random() < 0.08:
                    stream.cycle(a=rng.getrandbits(32), b=rng.getrandbits(32))
                a = random_float(rng)
                parity = stream.model.count % 2
                if stream.model.count >= 2 and rng.random() < 0.2:
                    b = cancelling(rng, a, stream.model.partial[parity])
                else:
                    b = random_float(rng)
                last = index == length - 1
                stream.entry(a, b, row_end=int(last and rng.random() > 0.05), line=line)
                issued += 1
            if stream.model.count:
                stream.cycle(row_end=1, line=line, a=rng.getrandbits(32))
        elif choice < 0.67:
            stream.cycle(row_end=1, line=rng.getrandbits(19), a=rng.getrandbits(32))
            issued += 1
        elif choice < 0.83:
            a = random_float(rng)
            b = random_float(rng)
            if rng.random() < 0.3:
                product = fma(a, b, POSITIVE_ZERO)
                c = (product ^ 0x80000000) if rng.random() < 0.5 else (product ^ 0x80000000) + rng.randint(-2, 2)
                c &= 0xFFFFFFFF
            else:
                c = random_float(rng)
            stream.madd(a, b, c, rd=rng.getrandbits(5))
            issued += 1
        elif choice < 0.88:
            stream.cycle(valid=1, kind=KIND_MOVE, rd=rng.getrandbits(5), a=rng.getrandbits(32),
                         b=rng.getrandbits(32), c=rng.getrandbits(32))
            issued += 1
        elif choice < 0.93:
            stream.cycle(valid=1, kind=KIND_STORE, line=rng.getrandbits(19), a=rng.getrandbits(32),
                         b=rng.getrandbits(32), c=rng.getrandbits(32))
            issued += 1
        else:
            for _ in range(rng.randint(1, 3)):
                stream.cycle(a=rng.getrandbits(32), b=rng.getrandbits(32), c=rng.getrandbits(32))
    for _ in range(12):
        stream.cycle()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "..", "cases", "lane_math"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--operations", type=int, default=20000)
    arguments = parser.parse_args()
    script_name = "tests/unit/lane_math/gen_vectors.py"

    stream = Stream()
    directed(stream)
    stream.write(os.path.join(arguments.out, "directed.hex"), script_name)

    stream = Stream()
    random_stream(stream, random.Random(arguments.seed), arguments.operations)
    stream.write(os.path.join(arguments.out, "random.hex"), f"{script_name} --seed {arguments.seed}")


if __name__ == "__main__":
    main()
