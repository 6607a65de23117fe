import math
import random
import re

import numpy as np
import pytest

from model import gen_cases, program as prog
from model.arith import ONE, mul, rnd, rnd_flag, sat48, to_fixed
from model.filter import Config, pack, run_channel
from model.schedule import WINDOW_LIMIT, window
from model.units import (ATAN, C2, C4, CORDIC_GAIN_INVERSE, HALF_PI, SEED, cn0_code, cordic, lg, linearize,
                         measurement_noise, reciprocal)

MAX24 = (1 << 23) - 1
MIN24 = -(1 << 23)
MAX48 = (1 << 47) - 1


# arithmetic

def test_round_half_to_even():
    half = 1 << 20
    assert rnd(1 * ONE + half, 21) == 2
    assert rnd(2 * ONE + half, 21) == 2
    assert rnd(-1 * ONE - half, 21) == -2
    assert rnd(-2 * ONE - half, 21) == -2
    assert rnd(2 * ONE + half + 1, 21) == 3
    assert rnd(2 * ONE + half - 1, 21) == 2
    assert rnd(-half, 21) == 0
    assert rnd(half, 21) == 0
    assert rnd(3 * half, 21) == 2


def test_round_saturates():
    assert rnd_flag(MAX48, 21) == (MAX24, True)
    assert rnd_flag(sat48(MAX48 + 12345), 21) == (MAX24, True)
    assert rnd_flag(-(1 << 47), 21) == (MIN24, True)
    # the largest 24-bit value plus a half rounds up into the sign bit unless rounding saturates
    assert rnd_flag((MAX24 << 21) + (1 << 20), 21) == (MAX24, True)
    assert rnd_flag((MAX24 << 21) + (1 << 20) - 1, 21) == (MAX24, False)
    assert rnd_flag(1 << 23, 0) == (MAX24, True)
    assert rnd_flag(-(1 << 23), 0) == (MIN24, False)


def test_multiply():
    assert mul(-ONE, -ONE) == ONE
    assert mul(ONE, MIN24) == MIN24
    assert rnd_flag(MIN24 * MIN24, 21) == (MAX24, True)
    assert rnd_flag(MIN24 * MAX24, 21) == (MIN24, True)
    assert mul(3, ONE // 2) == 2
    assert mul(5, ONE // 2) == 2
    assert mul(-3, ONE // 2) == -2


def test_accumulator_saturates_at_48_bits():
    big = MIN24 * MIN24
    acc = 0
    for _ in range(4):
        acc = sat48(acc + big)
    assert acc == MAX48
    assert sat48(-acc - big) == -(1 << 47)


# shared units

def test_tables_follow_their_definitions():
    assert list(ATAN) == [round(math.atan(2.0 ** -i) / (math.pi / 2) * ONE) for i in range(20)]
    gain = math.prod(1 / math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(20))
    assert CORDIC_GAIN_INVERSE == round(gain * ONE)
    assert list(SEED) == [round(ONE / (1 + (i + 0.5) / 32)) for i in range(32)]
    assert C2 == round((math.pi / 4) ** 2 / 6 * ONE)
    assert C4 == round((math.pi / 4) ** 4 / 120 * ONE)
    assert HALF_PI == round(math.pi / 2 * ONE)


def test_cordic_accuracy():
    # residual angle and ATAN rounding of 20 iterations stay below 32 LSB
    worst = 0.0
    for theta in list(range(0, 1 << 21, 61)) + [(1 << 21) - 1]:
        c, s = cordic(theta)
        angle = math.pi / 2 * theta / ONE
        worst = max(worst, abs(c / ONE - math.cos(angle)), abs(s / ONE - math.sin(angle)))
    print(f"CORDIC worst error {worst:.2e} ({worst * ONE:.1f} LSB)")
    assert worst < 2.0 ** -16


def test_quadrants():
    for step in range(-64, 64):
        phi = step * (1 << 17) + 12345
        lin = linearize(ONE, 0, phi, 0)
        angle = math.pi / 2 * phi / ONE
        assert abs(lin.sc / ONE - math.cos(angle)) < 2.0 ** -15
        assert abs(lin.ss / ONE - math.sin(angle)) < 2.0 ** -15


def test_frequency_loss():
    # the polynomial is within 0.005 of the true loss up to the clamp at 1.0
    wrong = []
    for frq in np.linspace(-2.5, 2.5, 101):
        lin = linearize(ONE, 0, 0, to_fixed(frq))
        f = max(min(frq, 1.0), -1.0)
        x = math.pi * f / 4
        error = lin.sc / ONE - (math.sin(x) / x if x else 1.0)
        if abs(error) > 0.005:
            wrong.append(f"frq {frq:+.2f}: error {error:+.4f}")
    assert not wrong, "\n".join(wrong)


def test_reciprocal_accuracy():
    # 1.5 LSB from the seed, the Newton steps and rounding, 0.5 LSB from the bit dropped at e = 22
    rng = random.Random(5)
    values = list(range(1 << 21, 1 << 22, 13)) + [rng.randrange(1, 1 << 23) for _ in range(20000)]
    values += [1, 2, 3, MAX24, 1 << 22, (1 << 22) + 1] + [(1 << i) + d for i in range(23) for d in (-1, 0, 1)]
    worst = 0.0
    for s in values:
        if s <= 0:
            continue
        y, shift, clamped = reciprocal(s)
        assert not clamped
        worst = max(worst, abs(y * 2.0 ** shift * s / 2.0 ** 42 - 1))
    print(f"reciprocal worst relative error {worst:.2e}")
    assert worst <= 2.0 ** -20


def test_reciprocal_clamp():
    assert reciprocal(0) == (ONE, 21, True)
    assert reciprocal(MIN24) == (ONE, 21, True)


def test_cn0_code():
    assert lg(1) == 0
    assert lg(64) == 6 * 64
    assert lg(96) == 6 * 64 + 32
    for cn0 in (25.0, 30.0, 40.0, 50.0, 55.0):
        ratio = 10 ** ((cn0 - 30.0) / 10)
        noise = 1 << 20
        code = cn0_code(int(noise * ratio) + noise, 2 * noise)
        assert abs(code / 2 - cn0) <= 0.5
    assert cn0_code(100, 400) == 0
    assert cn0_code(100, 1) == 0


def test_measurement_noise():
    assert measurement_noise(1000, 7) == 1000 << 5
    assert measurement_noise(1000, 3) == 1000 >> 3
    assert measurement_noise(1 << 30, 15) == MAX24
    assert measurement_noise(0, 7) == 1


# channel program

ENTRY_NOTE = re.compile(r"P(\d)(\d)")


def bank_operands():
    """Every lane operand taken from the bank read register, with the word and half it was loaded from."""
    for block in prog.program():
        loaded = None
        for op in block.ops:
            if op.bank_read:
                loaded = op.word
            if op.a == prog.A_BANK or op.c == prog.C_BANK:
                yield block, op, loaded


def test_bank_operands_are_the_named_entries():
    wrong = []
    for block, op, loaded in bank_operands():
        k, l = (int(v) for v in ENTRY_NOTE.search(op.note).groups()[:2])
        if loaded is None or 2 * loaded + op.half != prog.entry(k, l):
            wrong.append(f"{block.name}: {op.note} reads entry {None if loaded is None else 2 * loaded + op.half}")
    assert not wrong, "\n".join(wrong)


def written_entry(block, op):
    if block.name == "ppred":
        names = re.search(r"(?:F P F' |\+ q )(\w+)(?:,(\w+))?", op.note).groups()
        i = prog.STATE_NAMES.index(names[0])
        j = prog.STATE_NAMES.index(names[1]) if names[1] else i
        return prog.entry(i, j)
    return prog.entry(*(int(v) for v in ENTRY_NOTE.search(op.note).groups()))


def test_bank_writes_pair_the_entries():
    for block in prog.program():
        latched = None
        written = []
        for op in block.ops:
            if op.wbank == prog.BW_NONE:
                continue
            e = written_entry(block, op)
            assert op.word == e // 2, f"{block.name}: {op.note} writes word {op.word}"
            if op.wbank == prog.BW_LATCH_LO:
                assert e % 2 == 0 and latched is None
                latched = e
            elif op.wbank == prog.BW_WRITE:
                assert latched == e - 1
                latched = None
                written.append(op.word)
            else:
                assert e == 14 and latched is None
                written.append(op.word)
        assert written in ([], list(range(8)))


def test_gaps_cover_hazards():
    # with each block's gap and back-to-back issue, a slice result is read at
    # least six operations after its op and a bank word nine after
    written = {}
    time = -1
    for block in prog.program():
        time += block.gap if time >= 0 else 1
        for n, op in enumerate(block.ops):
            now = time + n
            for source in prog.sources(op):
                if source in written:
                    latency = prog.BANK_LATENCY if source[0] == "bank" else prog.SLICE_LATENCY
                    assert now - written[source] >= latency, f"{block.name}: {op.note} reads {source}"
            for target, _ in prog.results(op):
                written[target] = now
        time += len(block.ops) - 1


# channel filter against floating point

def real(value):
    return value / ONE


def float_model(config, x, p, u, z, r, batch=False, corrected=True):
    """The specification's filter in floating point, with exact trigonometry."""
    k = real(config.kappa)
    f_matrix = np.eye(5)
    f_matrix[1, 3], f_matrix[1, 4] = k, k / 2
    f_matrix[2, 3], f_matrix[2, 4] = 1.0, 0.5
    f_matrix[3, 4] = 1.0
    x = f_matrix @ np.array(x, dtype=float) + np.array([0.0, k * u[0], u[0], u[1], 0.0])
    p = f_matrix @ p @ f_matrix.T + np.diag([real(q) for q in config.q])

    amp, tau, phi, frq = x[:4]
    f = max(min(frq, 2.0), -2.0)
    c2, c4 = real(C2), real(C4)
    s = 1 - c2 * f * f + c4 * f ** 4
    ds = 4 * c4 * f ** 3 - 2 * c2 * f
    cos, sin = math.cos(math.pi * phi / 2), math.sin(math.pi * phi / 2)
    h = np.zeros(6)
    jacobian = np.zeros((6, 5))
    for n in range(6):
        offset = (0.5, 0.0, -0.5)[n // 2]
        v = tau + offset
        corr, dcorr = (1 - abs(v), -1.0 if v >= 0 else 1.0) if abs(v) < 1 else (0.0, 0.0)
        trig, dtrig = (cos, -sin) if n % 2 == 0 else (sin, cos)
        h[n] = amp * corr * s * trig
        jacobian[n, :4] = [corr * s * trig, amp * dcorr * s * trig, amp * corr * s * dtrig * math.pi / 2,
                           amp * corr * ds * trig]

    if batch:
        gain = p @ jacobian.T @ np.linalg.inv(jacobian @ p @ jacobian.T + r * np.eye(6))
        return x + gain @ (z - h), p - gain @ jacobian @ p

    d = np.zeros(5)
    for n in range(6):
        row = jacobian[n]
        ph = p @ row
        gain = ph / (row @ ph + r)
        nu = z[n] - h[n] - (row @ d if corrected else 0.0)
        d = d + gain * nu
        p = p - np.outer(gain, ph)
    return x + d, p


def fixed_model(config, x, p, u, z, r):
    """Run the program on a lane; p is None for a fresh channel."""
    if p is None:
        bank, fresh = [None] * 8, True
    else:
        entries = [to_fixed(p[i, j]) for i, j in prog.ENTRIES] + [0]
        bank, fresh = [pack(entries[2 * w], entries[2 * w + 1]) for w in range(8)], False
    state, variances, counts = run_channel(config, bank, 0, fresh, [to_fixed(v) for v in x],
                                           [to_fixed(v) for v in u], [to_fixed(v) for v in z], to_fixed(r))
    return np.array([real(v) for v in state]), np.array([real(v) for v in variances]), counts


def test_filter_matches_floating_point():
    rng = np.random.default_rng(11)
    config = Config()
    worst_state, worst_variance = 0.0, 0.0
    for _ in range(30):
        factor = rng.normal(0.0, 1.0, (5, 5)) * np.array([0.1, 0.05, 0.2, 0.1, 0.02])[:, None]
        p = factor @ factor.T + np.diag([0.002, 0.001, 0.01, 0.005, 0.0005])
        x = [rng.uniform(0.8, 1.2), rng.uniform(-0.2, 0.2), rng.uniform(-1.5, 1.5), rng.uniform(-0.3, 0.3),
             rng.uniform(-0.05, 0.05)]
        u = [rng.uniform(-0.2, 0.2), rng.uniform(-0.02, 0.02)]
        r = rng.uniform(0.002, 0.05)
        z = rng.normal(0.0, 0.3, 6)
        z[0::2] += 0.5 * x[0]
        expected_x, expected_p = float_model(config, x, p, u, z, r)
        state, variances, counts = fixed_model(config, x, p, u, z, r)
        assert counts.saturated == 0 and counts.recip_clamped == 0
        worst_state = max(worst_state, np.max(np.abs(state - expected_x)))
        worst_variance = max(worst_variance, np.max(np.abs(variances - np.diag(expected_p))))
    print(f"worst state error {worst_state:.2e}, worst variance error {worst_variance:.2e}")
    assert worst_state < 1e-3
    assert worst_variance < 1e-4


def test_r4_sequential_update_matches_batch():
    # amplitude prior variance 1.0 against R = 0.001, the measured amplitude higher by e = 0.05
    error = 0.05
    r = 0.001
    config = Config(p0=(ONE, to_fixed(0.001), to_fixed(0.001), to_fixed(0.0001), to_fixed(0.00001)))
    x = [1.0, 0.0, 0.0, 0.0, 0.0]
    z = np.array([0.5, 0.0, 1.0, 0.0, 0.5, 0.0]) * (1.0 + error)
    p = np.diag([real(v) for v in config.p0])

    state, _, counts = fixed_model(config, x, None, (0.0, 0.0), z, r)
    batch, _ = float_model(config, x, p, (0.0, 0.0), z, r, batch=True)
    uncorrected, _ = float_model(config, x, p, (0.0, 0.0), z, r, corrected=False)
    print(f"amplitude correction: sequential {(state[0] - 1) / error:.4f} e, batch {(batch[0] - 1) / error:.4f} e, "
          f"without the H d term {(uncorrected[0] - 1) / error:.4f} e")
    assert counts.saturated == 0
    assert abs(state[0] - batch[0]) < 0.01 * error
    assert np.max(np.abs(state - batch)) < 1e-4
    assert abs(batch[0] - 1 - error) < 0.02 * error
    assert uncorrected[0] - 1 > 1.5 * error

    # with three equal rows the gains are 1, 1/2 and 1/3, and the uncorrected innovations add to 11/6 e
    variance, total = 1.0, 0.0
    for _ in range(3):
        gain = variance / (variance + 1e-6)
        total += gain * error
        variance -= gain * variance
    assert abs(total / error - 11 / 6) < 1e-3


# cases and schedule

def test_cases_are_current():
    for build in gen_cases.CASES:
        case = build()
        text = case.text()
        assert gen_cases.replay(text) == case.results
        path = gen_cases.CASES_DIR / f"{case.name}.hex"
        assert path.read_text() == text, f"{path.name} is stale: run python3 -m model.gen_cases"
    total = sum(path.stat().st_size for path in gen_cases.CASES_DIR.glob("*.hex"))
    assert total < 4 << 20


def test_crossing_sets_are_current():
    assert gen_cases.CROSSING_FILE.read_text() == gen_cases.crossing_sets(), \
        f"{gen_cases.CROSSING_FILE.name} is stale: run python3 -m model.gen_cases"


def test_replay_rejects_a_wrong_result():
    text = (gen_cases.CASES_DIR / "range_order.hex").read_text().splitlines()
    index = next(i for i, line in enumerate(text) if line.startswith("007"))
    text[index] = text[index][:-1] + format(int(text[index][-1], 16) ^ 1, "x")
    with pytest.raises(AssertionError):
        gen_cases.replay("\n".join(text))


def test_schedule_window():
    result = window()
    print(f"dump-to-result window {result['window']} cycles for 128 channels (limit {WINDOW_LIMIT}), "
          f"lane utilization {100 * result['utilization']:.1f} %")
    assert result["issued"] == 128 // 4 * prog.op_count()
    assert result["window"] > result["issued"]
