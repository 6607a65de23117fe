"""Shared units of the PFB: model unit, reciprocal and C/N0 estimator."""

from dataclasses import dataclass

from model.arith import ONE, add24, mul, neg24, sat, sub24

# model unit constants
C2 = 215605
C4 = 6650
TWO_C2 = 431210
FOUR_C4 = 26599
HALF_PI = 3294199
TWO = 4194304

CORDIC_GAIN_INVERSE = 1273502
CORDIC_ITERATIONS = 20
ATAN = (1048576, 619011, 327068, 166025, 83335, 41708, 20859, 10430, 5215, 2608,
        1304, 652, 326, 163, 81, 41, 20, 10, 5, 3)

# correlation offsets of the early, prompt and late sums (update index // 2)
OFFSET = (1048576, 0, -1048576)

SEED = (2064888, 2003250, 1945184, 1890391, 1838599, 1789570, 1743087, 1698959,
        1657009, 1617081, 1579032, 1542733, 1508064, 1474920, 1443201, 1412818,
        1383688, 1355735, 1328888, 1303085, 1278264, 1254371, 1231355, 1209169,
        1187768, 1167111, 1147160, 1127880, 1109237, 1091201, 1073742, 1056833)


def wrap24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


# model unit

def cordic(theta):
    """Rotate (1/gain, 0) by theta quarter cycles, 0 <= theta < 1.0; returns (cos, sin)."""
    x, y, z = CORDIC_GAIN_INVERSE, 0, theta
    for i in range(CORDIC_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        x, y, z = wrap24(x), wrap24(y), wrap24(z)
    return x, y


@dataclass
class Linearization:
    tau: int
    gc: int
    gs: int
    sc: int
    ss: int
    adc: int
    ads: int
    pgc: int
    pgs: int


def linearize(amp, tau, phi, frq):
    quadrant = (phi >> 21) & 3
    theta = phi & 0x1FFFFF
    c0, s0 = cordic(theta)
    c, sn = ((c0, s0), (neg24(s0), c0), (neg24(c0), neg24(s0)), (s0, neg24(c0)))[quadrant]

    f = min(max(frq, -ONE), ONE)
    f2 = mul(f, f)
    f4 = mul(f2, f2)
    f3 = mul(f2, f)
    s = add24(sub24(ONE, mul(C2, f2)), mul(C4, f4))
    ds = sub24(mul(FOUR_C4, f3), mul(TWO_C2, f))

    g = mul(amp, s)
    ad = mul(amp, ds)
    gc = mul(g, c)
    gs = mul(g, sn)
    return Linearization(tau=tau, gc=gc, gs=gs, sc=mul(s, c), ss=mul(s, sn), adc=mul(ad, c), ads=mul(ad, sn),
                         pgc=mul(HALF_PI, gc), pgs=mul(HALF_PI, gs))


def row(lin, k):
    """Predicted measurement h and Jacobian row (amp, tau, phi, frq) of update k."""
    u = sat(lin.tau + OFFSET[k // 2], 24)
    if abs(u) < ONE:
        r = ONE - abs(u)
        dr = -1 if u >= 0 else 1
    else:
        r, dr = 0, 0

    if k % 2 == 0:
        h = mul(r, lin.gc)
        jacobian = [mul(r, lin.sc), select(dr, lin.gc), neg24(mul(r, lin.pgs)), mul(r, lin.adc)]
    else:
        h = mul(r, lin.gs)
        jacobian = [mul(r, lin.ss), select(dr, lin.gs), mul(r, lin.pgc), mul(r, lin.ads)]
    return h, jacobian


def select(sign, value):
    if sign > 0:
        return value
    if sign < 0:
        return neg24(value)
    return 0


# reciprocal

def reciprocal(s):
    """1/S as (mantissa y, shift sh, clamped) with 1/S = y * 2^sh."""
    if s <= 0:
        return ONE, 21, True
    e = s.bit_length() - 1
    m = (s << (22 - e)) >> 1
    y = SEED[(m >> 16) & 31]
    for _ in range(2):
        t = mul(m, y)
        y = mul(y, sat(TWO - t, 24))
    return y, 21 - e, False


# C/N0 estimator

def powers(sums):
    """Prompt power p and early-minus-late power n of one record (IE, QE, IP, QP, IL, QL)."""
    ie, qe, ip, qp, il, ql = sums
    p = (ip * ip + qp * qp) >> 10
    n = ((ie - il) ** 2 + (qe - ql) ** 2) >> 10
    return p, n


def average(old, new, fresh, shift):
    if fresh:
        return new
    return old + ((new - old) >> shift)


def measurement_noise(pn, meas_shift):
    t = 2 * meas_shift - 9
    if t >= 0:
        r = min(pn << t, (1 << 23) - 1)
    else:
        r = min(pn >> -t, (1 << 23) - 1)
    return max(r, 1)


def lg(value):
    """Piecewise-linear log2 in 1/64 steps: 64 e plus the six bits below the leading one."""
    e = value.bit_length() - 1
    return 64 * e + (((value << 6) >> e) & 63)


def cn0_code(pp, pn):
    ps = pp - (pn >> 1)
    noise = pn >> 1
    if ps <= 0 or noise == 0:
        return 0
    return min(max(60 + (((lg(ps) - lg(noise)) * 1541 + 8192) >> 14), 0), 255)
