#!/usr/bin/env python3
# ============================================================================
# gen_rsqrt_cases.py  Writes the reciprocal square root unit vectors
# ============================================================================

import argparse
import random
import sys
from math import isqrt
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import pimc_arith as arith  # noqa: E402
import gen_rsqrt_pkg as tables  # noqa: E402

R_TOP = (1 << 23) - 1
X_LOW = -(1 << 23)
X_HIGH = (1 << 23) - 1
D_BITS = 56
PER_BUCKET = 3
PER_BUCKET_TOP = 20
RANDOM_CASES = 6000
MUTANT_TRIES = 200000
SMALL_EXPONENT = -16


# ----------------------------------------------------------------------------
# Operand helpers
# ----------------------------------------------------------------------------

def exponent(d):
    length = d.bit_length()
    return length - 32 if length % 2 == 0 else length - 31


def seed_index(d):
    k = exponent(d)
    m = d >> k if k >= 0 else d << -k
    return m >> 25


def scale(v, n):
    return arith.rnd(v, n) if n >= 1 else v << -n


def random_magnitude(rng, bits):
    length = rng.randint(0, bits)
    if length == 0:
        return 0
    return (1 << (length - 1)) | rng.getrandbits(length - 1)


def random_signed(rng):
    if rng.random() < 0.01:
        return X_LOW
    value = random_magnitude(rng, 23)
    return -value if rng.random() < 0.5 else value


def signed_part(rng, magnitude):
    if magnitude == 1 << 23:
        return X_LOW
    return -magnitude if rng.random() < 0.5 else magnitude


def operands_near(rng, target):
    # r, x with D <= target and close to it, or None
    r_limit = min(R_TOP, isqrt(target // 255))
    choice = rng.random()
    if choice < 0.3:
        r = 0
    elif choice < 0.6:
        r = rng.randint(0, r_limit)
    else:
        r = r_limit - rng.randint(0, min(r_limit, 3))
    rest = (target - 255 * r * r) // 256
    a_low = isqrt(rest - (1 << 46)) if rest > 1 << 46 else 0
    a_high = min(1 << 23, isqrt(rest))
    if a_low > a_high:
        return None
    a = a_high if rng.random() < 0.5 else rng.randint(a_low, a_high)
    b = isqrt(rest - a * a)
    if b > 1 << 23:
        return None
    if rng.random() < 0.5:
        a, b = b, a
    return r, signed_part(rng, a), signed_part(rng, b)


# ----------------------------------------------------------------------------
# Case sets
# ----------------------------------------------------------------------------

def special_cases():
    cases = [(0, 0, 0)] * 4
    for r in (R_TOP, R_TOP - 1, 0, 1):
        for x_i in (X_LOW, X_HIGH, 0, -1, 1):
            for x_q in (X_LOW, X_HIGH, 0, -1, 1):
                cases.append((r, x_i, x_q))

    # Smallest values of D
    for r in range(0, 5):
        for x_i in range(-4, 5):
            for x_q in range(-4, 5):
                cases.append((r, x_i, x_q))

    # Powers of 2 and 4 and their neighbours from single components
    for shift in range(23):
        for delta in (-1, 0, 1):
            value = (1 << shift) + delta
            if 0 <= value <= R_TOP:
                cases.append((0, value, 0))
                cases.append((0, -value, value))
                cases.append((value, 0, 0))
    cases.append((0, X_LOW, 0))
    cases.append((0, X_LOW, X_LOW))
    return cases


def small_cases():
    # Every reachable seed index of the small exponents, by enumeration
    count = {}
    cases = []
    for r in range(25):
        for x_i in range(-24, 25):
            for x_q in range(25):
                d = arith.diag_input(r, (x_i, x_q))
                if d == 0 or exponent(d) > SMALL_EXPONENT:
                    continue
                bucket = (exponent(d), seed_index(d))
                if count.get(bucket, 0) < PER_BUCKET:
                    count[bucket] = count.get(bucket, 0) + 1
                    cases.append((r, x_i, x_q))
    return cases


def bucket_cases(rng):
    # Every seed index at every larger exponent, filled by construction
    cases = []
    misses = 0
    for k in range(SMALL_EXPONENT + 2, 25, 2):
        for index in range(32, 128):
            low = index << (25 + k)
            high = (index + 1) << (25 + k)
            if high > 1 << D_BITS:
                high = 767 << 46
            if low >= high:
                continue
            # The largest exponents keep nearly all bits of RN in r', so
            # they get more cases.
            wanted = PER_BUCKET_TOP if k >= 22 else PER_BUCKET
            found = 0
            for _ in range(400):
                target = rng.randint(low, high - 1)
                operands = operands_near(rng, target)
                if operands is None:
                    continue
                d = arith.diag_input(operands[0], operands[1:])
                if d == 0:
                    continue
                if exponent(d) == k and seed_index(d) == index:
                    cases.append(operands)
                    found += 1
                    if found == wanted:
                        break
            if found == 0:
                misses += 1
    return cases, misses


def power_cases(rng):
    # D just below and just above every power of 4
    cases = []
    for j in range(2, 28):
        power = 1 << (2 * j)
        for side in (-1, 1):
            found = 0
            for _ in range(2000):
                offset = rng.randint(0, max(1, power >> 12))
                target = power - 1 - offset if side < 0 else power + offset + 256
                if target >= 1 << D_BITS:
                    break
                operands = operands_near(rng, target)
                if operands is None:
                    continue
                d = arith.diag_input(operands[0], operands[1:])
                if side < 0 and power - (power >> 10) <= d < power:
                    cases.append(operands)
                    found += 1
                if side > 0 and power <= d <= power + (power >> 10):
                    cases.append(operands)
                    found += 1
                if found == 4:
                    break
    return cases


def saturation_cases(rng):
    # q and r' one step below, at and above their limits before the min().
    # q meets its limit only just below D = 2^36, and r' just above 2^54.
    seed = tables.seed_table()
    square = tables.square_table(seed)
    offset = tables.offset_table(square)
    edges = {}
    for j in range(2, 28):
        power = 1 << (2 * j)
        for _ in range(3000):
            distance = rng.randint(0, power >> rng.randint(8, 30))
            target = power - 1 - distance if rng.random() < 0.5 else power + distance + 256
            if target >= 767 << 46:
                continue
            operands = operands_near(rng, target)
            if operands is None:
                continue
            d = arith.diag_input(operands[0], operands[1:])
            if d == 0:
                continue
            q, r = newton_step(d, seed, square, offset)
            for name, value, limit in (("q", q, arith.Q_MAX), ("r", r, arith.R_MAX)):
                key = (name, value - limit)
                if abs(value - limit) <= 1 and len(edges.setdefault(key, [])) < 4:
                    edges[key].append(operands)
    assert len(edges) == 6, sorted(edges)
    return [operands for found in edges.values() for operands in found]


def random_cases(rng):
    cases = []
    for _ in range(RANDOM_CASES):
        r = 0 if rng.random() < 0.02 else random_magnitude(rng, 23)
        cases.append((r, random_signed(rng), random_signed(rng)))
    return cases


# ----------------------------------------------------------------------------
# Table mutants
# ----------------------------------------------------------------------------

def newton_step(d, seed, square, offset):
    # Steps 2 to 5 of section 4.4 with H formed as the unit forms it, from the
    # index part i * S[i] (offset table) and the 17 lower bits of m24
    k = exponent(d)
    m = d >> k if k >= 0 else d << -k
    e = (k - 20) // 2
    index = m >> 25
    m24 = m >> 8
    product = (offset[index] << 17) + (m24 & 0x1ffff) * square[index]
    h = (product % (1 << 43)) >> 24
    if h >= 1 << 18:
        h -= 1 << 19
    y1 = (seed[index] * ((1 << 25) - h)) >> 21
    rn = (m24 * y1) >> 24
    return scale(y1, 13 + e), scale(rn, 2 - e)


def rsqrt_with_tables(d, seed, square, offset):
    if d == 0:
        return arith.Q_MAX, 0
    q, r = newton_step(d, seed, square, offset)
    return min(arith.Q_MAX, q), min(arith.R_MAX, r)


def detecting_operands(rng, index, seed, square, offset):
    # Operands whose D tells the given tables from the true ones. The larger
    # exponents keep most of Y1 and RN in q and r', so they are tried first.
    for _ in range(MUTANT_TRIES):
        k = rng.choice((18, 20, 22, 22, 24))
        d = rng.randint(index << (25 + k), ((index + 1) << (25 + k)) - 1)
        if d >= 767 << 46:
            continue
        if rsqrt_with_tables(d, seed, square, offset) == arith.rsqrt(d):
            continue
        operands = operands_near(rng, d | ((1 << (k + 8)) - 1))
        if operands is None:
            continue
        d = arith.diag_input(operands[0], operands[1:])
        if rsqrt_with_tables(d, seed, square, offset) != arith.rsqrt(d):
            return operands, d
    return None


def mutant_cases(rng, cases):
    # Adds cases until a change of one step in any entry of any table changes
    # at least one output, and returns the added cases and the misses
    seed = tables.seed_table()
    square = tables.square_table(seed)
    offset = tables.offset_table(square)

    by_index = {index: [] for index in range(32, 128)}
    for r, x_i, x_q in cases:
        d = arith.diag_input(r, (x_i, x_q))
        assert rsqrt_with_tables(d, seed, square, offset) == arith.rsqrt(d)
        if d:
            by_index[seed_index(d)].append(d)

    added = []
    misses = 0
    for table in (seed, square, offset):
        for index in range(32, 128):
            for step in (-1, 1):
                table[index] += step
                found = any(rsqrt_with_tables(d, seed, square, offset) != arith.rsqrt(d)
                            for d in by_index[index])
                if not found:
                    candidate = detecting_operands(rng, index, seed, square, offset)
                    if candidate is not None:
                        added.append(candidate[0])
                        by_index[index].append(candidate[1])
                        found = True
                table[index] -= step
                if not found:
                    misses += 1
    return added, misses


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def gap_before(rng):
    # Mostly back to back, with some bubbles and a few long idle stretches
    choice = rng.random()
    if choice < 0.85:
        return 0
    if choice < 0.98:
        return rng.randint(1, 15)
    return rng.randint(16, 255)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=str(ROOT / "tests" / "cases" / "rsqrt"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cases = special_cases()
    cases += power_cases(rng)
    cases += small_cases()
    cases += saturation_cases(rng)
    found, misses = bucket_cases(rng)
    cases += found
    cases += random_cases(rng)
    added, undetected = mutant_cases(rng, cases)
    cases += added

    indices = set()
    inputs = []
    outputs = []
    for r, x_i, x_q in cases:
        assert 0 <= r <= R_TOP and X_LOW <= x_i <= X_HIGH and X_LOW <= x_q <= X_HIGH
        d = arith.diag_input(r, (x_i, x_q))
        q, r_new = arith.rsqrt(d)
        if d:
            indices.add(seed_index(d))
        gap = gap_before(rng)
        inputs.append(f"{gap:02x}{r:06x}{x_i & 0xffffff:06x}{x_q & 0xffffff:06x}")
        outputs.append(f"{q:05x}{r_new:06x}")
    assert indices == set(range(32, 128))

    folder = Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "in.hex").write_text("\n".join(inputs + ["f" * 20]) + "\n")
    (folder / "out.hex").write_text("\n".join(outputs + ["f" * 11]) + "\n")
    print(f"{len(cases)} cases, {len(added)} of them for table mutants, "
          f"{misses} exponent and index pairs without a case")
    if undetected:
        raise SystemExit(f"{undetected} table mutants not detected by any case")


if __name__ == "__main__":
    main()
