# ============================================================================
# test_arith.py  Fixed-point arithmetic against floating point
# ============================================================================

import cmath
import math
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import pimc_arith as pa  # noqa: E402

LAMBDA = 1 - 2.0 ** -8

# One Newton step from a 7-bit seed leaves at most 1.5 * 0.0078^2 = 9.2e-5 of
# relative error, and the Q2.24 truncations add a few 1e-7.
RSQRT_RELATIVE = 1.0e-4


def to_complex(value, fraction):
    return complex(value[0], value[1]) / (1 << fraction)


def random_operand(rng):
    length = rng.randint(1, 62)
    return (1 << (length - 1)) | rng.getrandbits(length - 1) if length > 1 else 1


# ----------------------------------------------------------------------------
# Formats and operators
# ----------------------------------------------------------------------------

def test_rnd_and_sat():
    assert pa.rnd(3, 1) == 2
    assert pa.rnd(-3, 1) == -1
    assert pa.rnd(-5, 2) == -1
    assert pa.rnd(6, 2) == 2
    assert pa.rnd(-6, 2) == -1
    assert pa.sat(1 << 20, 18) == (1 << 17) - 1
    assert pa.sat(-(1 << 20), 18) == -(1 << 17)
    assert pa.sat(-5, 4) == -5
    assert pa.SQRTL == round(math.sqrt(LAMBDA) * (1 << 18))


def test_rsqrt_table():
    assert len(pa.RSQRT_TABLE) == 128
    assert pa.RSQRT_TABLE[:32] == [0] * 32
    for i in range(32, 128):
        exact = (1 << 20) / math.sqrt((i + 0.5) / 128)
        assert pa.RSQRT_TABLE[i] == math.floor(exact + 0.5)


# ----------------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------------

def test_rsqrt_limits():
    assert pa.rsqrt(0) == (pa.Q_MAX, 0)
    q, r = pa.rsqrt(1 << 52)
    assert q == 1 << 11
    assert abs(r - (1 << 22)) <= RSQRT_RELATIVE * (1 << 22)
    assert pa.rsqrt(1)[0] == pa.Q_MAX
    assert pa.rsqrt((1 << 62) - 1)[1] == pa.R_MAX


def test_rsqrt_against_float():
    rng = random.Random(4401)
    worst_q = 0.0
    worst_r = 0.0
    for _ in range(1_000_000):
        operand = random_operand(rng)
        q, r = pa.rsqrt(operand)
        root = math.sqrt(operand)
        q_exact = 2.0 ** 37 / root
        r_exact = root / 16.0

        assert abs(q - min(q_exact, pa.Q_MAX)) <= RSQRT_RELATIVE * q_exact + 0.5
        assert abs(r - min(r_exact, pa.R_MAX)) <= RSQRT_RELATIVE * r_exact + 0.5

        # Relative error only where rounding to the output LSB is negligible
        if 1 << 17 <= q_exact < pa.Q_MAX:
            worst_q = max(worst_q, abs(q - q_exact) / q_exact)
        if 1 << 21 <= r_exact < pa.R_MAX:
            worst_r = max(worst_r, abs(r - r_exact) / r_exact)

    print(f"rsqrt worst relative error of q {worst_q:.3e}")
    print(f"rsqrt worst relative error of r {worst_r:.3e}")
    assert 0 < worst_q <= RSQRT_RELATIVE
    assert 0 < worst_r <= RSQRT_RELATIVE


# ----------------------------------------------------------------------------
# Givens rotation
# ----------------------------------------------------------------------------

def random_element(rng, limit):
    return (rng.randint(-limit, limit), rng.randint(-limit, limit))


def test_rotation_against_float():
    rng = random.Random(4402)
    worst = 0.0
    for _ in range(20000):
        r_diag = rng.randint(1 << 18, 3 << 21)
        x_diag = random_element(rng, 1 << 21)
        q, r_new = pa.rsqrt(pa.diag_input(r_diag, x_diag))
        _, c, cl, s, sl = pa.rotation_parameters(r_diag, x_diag, q)

        r_float = r_diag / (1 << 22)
        x_float = to_complex(x_diag, 22)
        root = math.sqrt(LAMBDA * r_float ** 2 + abs(x_float) ** 2)
        c_float = math.sqrt(LAMBDA) * r_float / root
        s_float = x_float / root
        assert abs(r_new / (1 << 22) - root) <= RSQRT_RELATIVE * root + 2 ** -22

        # Annihilation of the diagonal input
        _, x_zero = pa.rotate_element((r_diag, 0), x_diag, c, cl, s, sl)
        assert abs(to_complex(x_zero, 22)) <= 2 ** -17 * (r_float + abs(x_float))

        # q carries only 11 fractional bits, so its rounding scales the
        # rotated pair by up to half an LSB of q on top of the seed error.
        gain = RSQRT_RELATIVE + 0.5 / q + 2 ** -17

        for _ in range(4):
            element = random_element(rng, 1 << 22)
            x_element = random_element(rng, 1 << 22)
            rotated, passed = pa.rotate_element(element, x_element, c, cl, s, sl)

            e = to_complex(element, 22) * math.sqrt(LAMBDA)
            xe = to_complex(x_element, 22)
            rotated_float = c_float * e + s_float.conjugate() * xe
            passed_float = c_float * xe - s_float * e

            bound = gain * (abs(e) + abs(xe)) + 2 ** -21
            error = max(abs(to_complex(rotated, 22) - rotated_float),
                        abs(to_complex(passed, 22) - passed_float))
            worst = max(worst, error / bound)
            assert error <= bound

    print(f"rotation worst error over bound {worst:.3f}")


def test_rotation_saturates():
    top = (1 << 19) - 1
    element = ((1 << 23) - 1, 0)
    rotated, passed = pa.rotate_element(element, element, top, top, (top, 0), (-top, 0))
    assert rotated == ((1 << 23) - 1, 0)
    assert passed == ((1 << 23) - 1, 0)
    rotated, passed = pa.rotate_element(element, (-(1 << 23), 0), 0, 0, (top, 0), (top, 0))
    assert rotated == (-(1 << 23), 0)
    assert passed == (-(1 << 23), 0)


# ----------------------------------------------------------------------------
# Back-substitution
# ----------------------------------------------------------------------------

def factor_matrix(factor):
    size = pa.ROWS
    matrix = np.zeros((size, size), dtype=complex)
    z = np.zeros(size, dtype=complex)
    for i in range(size):
        matrix[i, i] = factor.r_diag[i] / (1 << 22)
        for j in range(i + 1, size):
            matrix[i, j] = to_complex(factor.off[(i, j)], 22)
        z[i] = to_complex(factor.off[(i, size)], 22)
    return matrix, z


def test_back_substitution_against_solve():
    rng = random.Random(4403)
    truth = [cmath.rect(rng.uniform(0.05, 0.9), rng.uniform(-math.pi, math.pi))
             for _ in range(pa.ROWS)]
    factor = pa.Factor.initial(1 << 16)
    worst = 0.0
    relative_norm = 0.0
    for sample in range(300):
        phi = [random_element(rng, 6000) for _ in range(pa.ROWS)]
        y_float = sum(w * to_complex(p, 17) for w, p in zip(truth, phi)) / 8
        y = (round(y_float.real * (1 << 15)), round(y_float.imag * (1 << 15)))
        pa.qr_update(factor, pa.row_input(phi, y))
        if sample % 25 != 24:
            continue

        weights = pa.back_substitute(factor)
        matrix, z = factor_matrix(factor)
        solved = np.linalg.solve(matrix, z)
        fixed = np.array([to_complex(w, 16) for w in weights])

        # First-order bound, row 11 first: q rounding and seed error, the
        # Q4.20 and Q4.16 roundings, and the errors of the lower weights.
        bound = np.zeros(pa.ROWS)
        for i in range(pa.ROWS - 1, -1, -1):
            diagonal = matrix[i, i].real
            relative = RSQRT_RELATIVE + 0.5 / factor.q[i] + 2 ** -20
            acc = z[i] - matrix[i, i + 1:] @ fixed[i + 1:]
            carried = np.abs(matrix[i, i + 1:]) @ bound[i + 1:]
            bound[i] = ((relative * abs(acc) + 2 ** -20.5 + carried) / diagonal
                        + 2 ** -16.5)

        error = np.abs(fixed - solved)
        assert np.all(error <= bound)
        worst = max(worst, float(np.max(error / bound)))
        relative_norm = max(relative_norm,
                            float(np.linalg.norm(fixed - solved) / np.linalg.norm(solved)))

    print(f"back-substitution worst error over bound {worst:.3f}")
    print(f"back-substitution worst relative error {relative_norm:.3e}")


def test_back_substitution_identity():
    factor = pa.Factor.initial(1 << 22)
    factor.q = [1 << 11] * pa.ROWS
    factor.off[(3, pa.ROWS)] = (1 << 21, -(1 << 20))
    weights = pa.back_substitute(factor)
    assert weights[3] == (1 << 15, -(1 << 14))
    assert all(w == (0, 0) for k, w in enumerate(weights) if k != 3)


# ----------------------------------------------------------------------------
# Product array and filter
# ----------------------------------------------------------------------------

def random_sample(rng):
    value = cmath.rect(rng.uniform(0, 0.99), rng.uniform(-math.pi, math.pi))
    return (round(value.real * (1 << 15)), round(value.imag * (1 << 15)))


def test_product_terms_against_float():
    rng = random.Random(4404)
    for _ in range(20000):
        x1 = random_sample(rng)
        x2 = random_sample(rng)
        t3, t5a, t5b = pa.product_terms(x1, x2)
        a = to_complex(x1, 15)
        b = to_complex(x2, 15)
        t3_float = a * a * b.conjugate()
        assert abs(to_complex(t3, 17) - t3_float) <= 4 * 2 ** -17
        t5a_float = 4 * t3_float * abs(a) ** 2
        t5b_float = 4 * t3_float * abs(b) ** 2
        for fixed, exact in ((t5a, t5a_float), (t5b, t5b_float)):
            if max(abs(exact.real), abs(exact.imag)) < 0.99:
                assert abs(to_complex(fixed, 17) - exact) <= 16 * 2 ** -17


def test_product_terms_zero_and_full_scale():
    assert pa.product_terms((0, 0), (1234, -999)) == ((0, 0), (0, 0), (0, 0))
    assert pa.product_terms((1234, -999), (0, 0)) == ((0, 0), (0, 0), (0, 0))
    top = (1 << 17) - 1
    assert pa.product_terms((-32768, -32768), (1000, 0)) == ((0, 4000), (0, 16000), (0, 15))
    t3, t5a, t5b = pa.product_terms((-32768, -32768), (-32768, 32767))
    assert t3 == (131067, -top)
    assert t5a == (top, -top - 1)
    assert t5b == (top, -top - 1)


def test_filter_output():
    rng = random.Random(4405)
    zero = [(0, 0)] * pa.ROWS
    for _ in range(2000):
        rx = random_element(rng, 32767)
        weights = [random_element(rng, (1 << 19) - 1) for _ in range(pa.ROWS)]
        phi = [random_element(rng, (1 << 17) - 1) for _ in range(pa.ROWS)]
        assert pa.filter_output(rx, weights, zero) == rx

        estimate = sum(to_complex(w, 16) * to_complex(p, 17)
                       for w, p in zip(weights, phi))
        exact = to_complex(rx, 15) - estimate
        out = pa.filter_output(rx, weights, phi)
        for value, part in ((out[0], exact.real), (out[1], exact.imag)):
            expected = min(max(math.floor(part * (1 << 15) + 0.5), -32768), 32767)
            assert abs(value - expected) <= 1
