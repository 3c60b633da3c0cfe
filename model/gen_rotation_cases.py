#!/usr/bin/env python3
# ============================================================================
# gen_rotation_cases.py  Vectors for the rotation array testbench
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pimc_arith as arith

SAMPLES = 64
TAPS = 4
TERMS = 3
INIT = 0x10000

# Blocks in testbench order: two back to back, one cut by a restart, and
# two more back to back after the restart. Amplitudes are full-scale
# fractions. The fourth block saturates weights (a small factor against a
# large received signal) and the fifth saturates factor elements.
BLOCKS = (
    ("first", 0.04, 0.30),
    ("second", 0.25, 0.90),
    ("cancelled", 0.04, 0.30),
    ("after_restart", 0.001, 0.90),
    ("last", 0.50, 0.95),
)

# Cycles from the start of the cancelled block to the restart pulse
RESTART_DELAY = 3 * 128 + 77


def signed_field(value, width):
    return value & ((1 << width) - 1)


def random_block(generator, basis_scale, received_scale):
    """Basis terms phi[s][j] and received samples y[s] of one block."""
    weights = [(generator.gauss(0, 0.3), generator.gauss(0, 0.3))
               for _ in range(arith.ROWS)]
    phi = []
    y = []
    for _ in range(SAMPLES):
        terms = []
        for _ in range(arith.ROWS):
            re = int(round(generator.gauss(0, basis_scale) * (1 << 17)))
            im = int(round(generator.gauss(0, basis_scale) * (1 << 17)))
            terms.append((arith.sat(re, 18), arith.sat(im, 18)))
        estimate_re = sum(w[0] * t[0] - w[1] * t[1]
                          for w, t in zip(weights, terms)) / (1 << 17)
        estimate_im = sum(w[0] * t[1] + w[1] * t[0]
                          for w, t in zip(weights, terms)) / (1 << 17)
        noise = received_scale / 4
        re = int(round((estimate_re + generator.gauss(0, noise)) * (1 << 15)))
        im = int(round((estimate_im + generator.gauss(0, noise)) * (1 << 15)))
        y.append((arith.sat(re, 16), arith.sat(im, 16)))
        phi.append(terms)
    return phi, y


def basis_words(phi):
    """256x128 words: tap k of sample s at word 4s + k, term m at 36m."""
    words = []
    for terms in phi:
        for tap in range(TAPS):
            word = 0
            for m in range(TERMS):
                re, im = terms[TERMS * tap + m]
                word |= signed_field(re, 18) << (36 * m + 18)
                word |= signed_field(im, 18) << (36 * m)
            words.append(word)
    return words


def received_words(y):
    return [(signed_field(re, 16) << 16) | signed_field(im, 16)
            for re, im in y]


def solve(factor, phi, y):
    for s in range(SAMPLES):
        arith.qr_update(factor, arith.row_input(phi[s], y[s]))
    return arith.back_substitute(factor)


def factor_words(factor):
    """Bank words row by row: r_ii with q_i, then r_ij for j > i, then z_i."""
    words = []
    for i in range(arith.ROWS):
        words.append((factor.r_diag[i] << 24) | factor.q[i])
        for j in range(i + 1, arith.COLUMNS):
            re, im = factor.off[(i, j)]
            words.append((signed_field(re, 24) << 24) | signed_field(im, 24))
    return words


def write_hex(path, words, digits):
    with open(path, "w") as stream:
        for word in words:
            stream.write("%0*x\n" % (digits, word))
        stream.write("f" * digits + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default="tests/cases/rotation")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    blocks = [random_block(generator, b, r) for _, b, r in BLOCKS]

    # Expected weight sets: the first two blocks share one factor, the
    # cancelled block leaves none, and the last two start from INIT again.
    expected = []
    factors = []
    for first, count in ((0, 2), (3, 2)):
        factor = arith.Factor.initial(INIT)
        for block in blocks[first:first + count]:
            expected.append(solve(factor, *block))
            factors += factor_words(factor)

    basis = []
    received = []
    for phi, y in blocks:
        basis += basis_words(phi)
        received += received_words(y)
    weights = []
    for weight_set in expected:
        weights += [(signed_field(re, 20) << 20) | signed_field(im, 20)
                    for re, im in weight_set]

    os.makedirs(args.output, exist_ok=True)
    write_hex(os.path.join(args.output, "basis.hex"), basis, 32)
    write_hex(os.path.join(args.output, "received.hex"), received, 8)
    write_hex(os.path.join(args.output, "weights.hex"), weights, 10)
    write_hex(os.path.join(args.output, "factor.hex"), factors, 12)
    write_hex(os.path.join(args.output, "config.hex"),
              [INIT, len(BLOCKS), RESTART_DELAY], 8)

    with open(os.path.join(args.output, "meta.txt"), "w") as stream:
        stream.write("seed %d\n" % args.seed)
        kept = [block for block in BLOCKS if block[0] != "cancelled"]
        for (name, b, r), weight_set in zip(kept, expected):
            stream.write("%s basis %.3f received %.2f weights %s\n" % (
                name, b, r, " ".join("%d,%d" % w for w in weight_set)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
