#!/usr/bin/env python3
# ============================================================================
# gen_fp_vectors.py : FP32 fused multiply-add vectors from exact fractions
# ============================================================================
"""Write FP32 multiply-add vectors for the reference model and the bench.

Every expected result is computed with Python fractions, so the sum of the
product and the addend is exact and is rounded once. The arithmetic follows
the Stack-VPU interface specification, section 3.4.
"""

import argparse
import pathlib
import random
from fractions import Fraction

NAN = 0x7FC00000
BIAS = 127


# ----------------------------------------------------------------------------
# Decode and round
# ----------------------------------------------------------------------------

def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan", sign, None) if fraction else ("inf", sign, None)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - BIAS - 23)
    return ("num", sign, -value if sign else value)


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def round_to_fp32(value):
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = floor_log2(magnitude)
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + BIAS) << 23) | (whole & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Fused multiply-add
# ----------------------------------------------------------------------------

def fma(a, b, c):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    kind_c, sign_c, value_c = decode(c)
    sign_p = sign_a ^ sign_b

    if "nan" in (kind_a, kind_b, kind_c):
        return NAN
    if (kind_a == "inf" and kind_b == "zero") or (kind_a == "zero" and kind_b == "inf"):
        return NAN
    product_inf = "inf" in (kind_a, kind_b)
    if product_inf and kind_c == "inf" and sign_p != sign_c:
        return NAN
    if product_inf:
        return (sign_p << 31) | 0x7F800000
    if kind_c == "inf":
        return (sign_c << 31) | 0x7F800000

    exact = value_a * value_b + value_c
    if exact == 0:
        product_zero = kind_a == "zero" or kind_b == "zero"
        if product_zero and kind_c == "zero":
            return (sign_p & sign_c) << 31
        return 0
    return round_to_fp32(exact)


# ----------------------------------------------------------------------------
# Vector sets
# ----------------------------------------------------------------------------

def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def directed():
    one = 0x3F800000
    two = 0x40000000
    vectors = [
        # zero signs
        (0x00000000, one, 0x00000000),
        (0x80000000, one, 0x80000000),
        (0x80000000, one, 0x00000000),
        (0x00000000, 0x80000000, 0x80000000),
        (one, one, 0xBF800000),
        (0xBF800000, one, one),
        # subnormal inputs count as zero
        (0x00000001, one, 0x80000000),
        (0x80400000, one, 0x80000000),
        (0x00400000, 0x7F000000, one),
        (one, one, 0x00000001),
        (0x807FFFFF, 0x80000001, 0x80000000),
        # ties to even and a sticky bit below the tie
        (one, one, 0x4B800000),
        (0x40400000, one, 0x4B800000),
        (0x3F800001, 0x3F800001, 0x4B800000),
        (0x3F800001, 0x3F7FFFFF, 0xBF800000),
        (0x3FFFFFFF, 0x3FFFFFFF, 0xC0800000),
        (0x33800000, 0x3F800001, one),
        # results at the bottom of the normal range
        (0x00800000, 0x3F000000, 0x00000000),
        (0x00800000, 0x3F7FFFFF, 0x00000000),
        (0x00FFFFFF, 0x3F000000, 0x00000000),
        (0x00800001, 0x3F7FFFFF, 0x00000000),
        (0x80800000, 0x3F800000, 0x00800001),
        (0x00800000, 0x3F800000, 0x80800000),
        (0x00C00000, 0x3F800000, 0x80800000),
        (0x1F800000, 0x1F800000, 0x00000000),
        (0x1F800000, 0x9F800000, 0x00000000),
        (0x20000000, 0x20000000, 0x00000000),
        # overflow and the top of the range
        (0x7F7FFFFF, two, 0x00000000),
        (0xFF7FFFFF, two, 0x00000000),
        (0x7F7FFFFF, one, 0x73800000),
        (0x7F7FFFFF, one, 0x73000000),
        (0x7F7FFFFF, two, 0xFF7FFFFF),
        (0x5F800000, 0x5F800000, 0xFF7FFFFF),
        # infinities and NaN
        (0x7F800000, one, 0x00000000),
        (0x7F800000, 0x80000000, one),
        (0x00000001, 0xFF800000, one),
        (0x7F800000, one, 0xFF800000),
        (0x7F800000, 0xBF800000, 0xFF800000),
        (one, one, 0xFF800000),
        (0x7F800001, one, one),
        (one, 0xFFC12345, one),
        (one, one, 0x7FBFFFFF),
        (0x7F800000, 0x00000000, 0x7FC00000),
        # cancellation of a long product
        (0x3F800001, 0x3F800001, 0xBF800002),
        (0x4B7FFFFF, 0x4B7FFFFF, 0xD6FFFFFE),
        (0x3DCCCCCD, 0x41200000, 0xBF800000),
        (0x3EAAAAAB, 0x40400000, 0xBF800000),
    ]
    return vectors


def random_vectors(generator, count):
    vectors = []
    for index in range(count):
        style = index % 4
        a = pack(generator.getrandbits(1), generator.randint(90, 164), generator.getrandbits(23))
        b = pack(generator.getrandbits(1), generator.randint(90, 164), generator.getrandbits(23))
        if style == 0:
            c = pack(generator.getrandbits(1), generator.randint(60, 194), generator.getrandbits(23))
        elif style == 1:
            # addend close to minus the product, so the sum cancels
            product = round_to_fp32(decode(a)[2] * decode(b)[2])
            c = product ^ 0x80000000
            c ^= generator.getrandbits(3)
        elif style == 2:
            # product far below the addend, only a sticky bit remains
            c = pack(generator.getrandbits(1), generator.randint(150, 200), generator.getrandbits(23))
            a = pack(generator.getrandbits(1), generator.randint(1, 60), generator.getrandbits(23))
        else:
            # operands drawn from every exponent, specials and subnormals included
            a = generator.getrandbits(32)
            b = generator.getrandbits(32)
            c = generator.getrandbits(32)
            if generator.random() < 0.5:
                a = (a & 0x807FFFFF) | (generator.choice([0, 1, 2, 63, 64, 65, 190, 253, 254, 255]) << 23)
        vectors.append((a, b, c))
    return vectors


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_hex(path, vectors):
    lines = [f"{a:08X} {b:08X} {c:08X} {fma(a, b, c):08X}" for a, b, c in vectors]
    path.write_text("\n".join(lines) + "\n")


def write_include(path, vectors):
    lines = [
        "// " + "=" * 76,
        f"// {path.name} : FP32 multiply-add vectors for the bench",
        "// " + "=" * 76,
        "",
        f"localparam int FP_VECTOR_COUNT = {len(vectors)};",
        "",
        "localparam logic [127:0] FP_VECTORS [FP_VECTOR_COUNT] = '{",
    ]
    for index, (a, b, c) in enumerate(vectors):
        separator = "," if index + 1 < len(vectors) else ""
        lines.append(f"    {{32'h{a:08X}, 32'h{b:08X}, 32'h{c:08X}, 32'h{fma(a, b, c):08X}}}{separator}")
    lines.append("};")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=pathlib.Path(__file__).parent / "cases" / "fp_vectors", type=pathlib.Path)
    parser.add_argument("--seed", default=7, type=int)
    parser.add_argument("--count", default=3000, type=int)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    bench_vectors = directed() + random_vectors(generator, 32)
    full_vectors = directed() + random_vectors(generator, arguments.count)

    arguments.out.mkdir(parents=True, exist_ok=True)
    write_hex(arguments.out / "fma_vectors.hex", full_vectors)
    write_include(arguments.out / "fma_vectors.svh", bench_vectors)


if __name__ == "__main__":
    main()
