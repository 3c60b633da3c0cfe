# ============================================================================
# pimc_arith.py  Bit-exact fixed-point arithmetic of the canceller
# ============================================================================

from math import isqrt

SQRTL = 261631
ROWS = 12
COLUMNS = 13
Q_MAX = (1 << 19) - 1
R_MAX = (1 << 23) - 1


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def rnd(v, n):
    if n < 1:
        raise ValueError("rnd needs n >= 1")
    return (v + (1 << (n - 1))) >> n


def sat(v, w):
    top = (1 << (w - 1)) - 1
    if v > top:
        return top
    if v < -top - 1:
        return -top - 1
    return v


def narrow(v, n, w):
    return sat(rnd(v, n), w)


# ----------------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------------

# Entry i is floor(2^20 / sqrt((i + 0.5) / 128) + 0.5), which equals
# floor((floor(sqrt(2^50 / (2i + 1))) + 1) / 2), so no float is involved.
RSQRT_TABLE = [0] * 32 + [(isqrt((1 << 50) // (2 * i + 1)) + 1) >> 1
                          for i in range(32, 128)]


def _scale(v, n):
    # v * 2^-n, rounded when n >= 1 and exact otherwise
    if n >= 1:
        return rnd(v, n)
    return v << -n


def rsqrt(D):
    if D < 0:
        raise ValueError("rsqrt operand must be non-negative")
    if D == 0:
        return Q_MAX, 0

    length = D.bit_length()
    k = length - 32 if length % 2 == 0 else length - 31
    m = D >> k if k >= 0 else D << -k
    E = (k - 20) // 2

    y0 = RSQRT_TABLE[m >> 25]
    m24 = m >> 8
    s24 = (y0 * y0) >> 16
    h = (m24 * s24) >> 24
    g = 3 * (1 << 24) - h
    y1 = (y0 * g) >> 21
    rn = (m24 * y1) >> 24

    q = min(Q_MAX, _scale(y1, 13 + E))
    r = min(R_MAX, _scale(rn, 2 - E))
    return q, r


# ----------------------------------------------------------------------------
# Givens rotation
# ----------------------------------------------------------------------------

def diag_input(r, x):
    return (r * r * 256 - r * r) + 256 * (x[0] * x[0] + x[1] * x[1])


def rotation_parameters(r, x, q):
    u = narrow(r * q, 15, 20)
    s = (narrow(x[0] * q, 15, 20), narrow(x[1] * q, 15, 20))
    c = narrow(u * SQRTL, 18, 20)
    sl = (narrow(s[0] * SQRTL, 18, 20), narrow(s[1] * SQRTL, 18, 20))
    cl = narrow(u * 256 - u, 8, 20)
    return u, c, cl, s, sl


def rotate_element(r, x, c, cl, s, sl):
    r_new = (narrow(cl * r[0] + s[0] * x[0] + s[1] * x[1], 18, 24),
             narrow(cl * r[1] + s[0] * x[1] - s[1] * x[0], 18, 24))
    x_new = (narrow(c * x[0] - sl[0] * r[0] + sl[1] * r[1], 18, 24),
             narrow(c * x[1] - sl[0] * r[1] - sl[1] * r[0], 18, 24))
    return r_new, x_new


# ----------------------------------------------------------------------------
# Triangular factor
# ----------------------------------------------------------------------------

class Factor:
    """R and z of the QR-RLS, with off[(i, 12)] holding z_i."""

    def __init__(self):
        self.r_diag = [0] * ROWS
        self.q = [0] * ROWS
        self.off = {(i, j): (0, 0)
                    for i in range(ROWS) for j in range(i + 1, COLUMNS)}

    @classmethod
    def initial(cls, delta):
        factor = cls()
        factor.r_diag = [delta] * ROWS
        return factor

    def copy(self):
        other = Factor()
        other.r_diag = list(self.r_diag)
        other.q = list(self.q)
        other.off = dict(self.off)
        return other


def qr_update(factor, x):
    x = list(x)
    for i in range(ROWS):
        r = factor.r_diag[i]
        q, r_new = rsqrt(diag_input(r, x[i]))
        _, c, cl, s, sl = rotation_parameters(r, x[i], q)
        factor.r_diag[i] = r_new
        factor.q[i] = q
        for j in range(i + 1, COLUMNS):
            factor.off[(i, j)], x[j] = rotate_element(
                factor.off[(i, j)], x[j], c, cl, s, sl)


def back_substitute(factor):
    weights = [(0, 0)] * ROWS
    for i in range(ROWS - 1, -1, -1):
        z = factor.off[(i, ROWS)]
        acc_re = z[0] << 16
        acc_im = z[1] << 16
        for j in range(i + 1, ROWS):
            r = factor.off[(i, j)]
            w = weights[j]
            acc_re -= r[0] * w[0] - r[1] * w[1]
            acc_im -= r[0] * w[1] + r[1] * w[0]
        a_re = narrow(acc_re, 18, 24)
        a_im = narrow(acc_im, 18, 24)
        q = factor.q[i]
        weights[i] = (narrow(q * a_re, 15, 20), narrow(q * a_im, 15, 20))
    return weights


def row_input(phi, y):
    return [(p[0] << 5, p[1] << 5) for p in phi] + [(y[0] << 7, y[1] << 7)]


# ----------------------------------------------------------------------------
# Real-time path
# ----------------------------------------------------------------------------

def product_terms(x1, x2):
    a, b = x1
    c, d = x2

    s_re = narrow(a * a - b * b, 13, 18)
    s_im = narrow(a * b, 12, 18)
    p1 = narrow(a * a + b * b, 13, 18)
    p2 = narrow(c * c + d * d, 13, 18)

    t3 = (narrow(s_re * c + s_im * d, 15, 18),
          narrow(s_im * c - s_re * d, 15, 18))

    t5a = (narrow(t3[0] * p1, 15, 18), narrow(t3[1] * p1, 15, 18))
    t5b = (narrow(t3[0] * p2, 15, 18), narrow(t3[1] * p2, 15, 18))
    return t3, t5a, t5b


def filter_estimate(weights, phi):
    acc_re = 0
    acc_im = 0
    for w, p in zip(weights, phi):
        acc_re += w[0] * p[0] - w[1] * p[1]
        acc_im += w[0] * p[1] + w[1] * p[0]
    return acc_re, acc_im


def filter_output(rx, weights, phi):
    acc_re, acc_im = filter_estimate(weights, phi)
    return (narrow((rx[0] << 18) - acc_re, 18, 16),
            narrow((rx[1] << 18) - acc_im, 18, 16))
