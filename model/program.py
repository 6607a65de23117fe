"""Channel program of the PFB lanes.

Every lane runs this list of operations for each channel, in blocks that issue
back to back. The RTL sequencer holds the same list; `python3 -m model.program`
prints it as the table in doc/program.rst.
"""

from dataclasses import dataclass, field

# state indices
AMP, TAU, PHI, FRQ, RATE = range(5)
STATE_NAMES = ("amp", "tau", "phi", "frq", "rate")

# slice word map, one context
W_X = 0          # x, five words
W_D = 5          # x - x_pred, five words
W_PH = 10        # P H', five words; aiding u_phi and u_frq in words 10 and 11 during prediction
W_U_PHI = 10
W_U_FRQ = 11
W_K = 15         # gain, five words
W_H = 20         # Jacobian row, four words (amp, tau, phi, frq)
W_HPRED = 24     # predicted measurement of the current update
W_Z = 25         # six measured sums; variances of the result in words 25 to 29 after the last update
W_VAR = 25
SLICE_WORDS = 31

# operand selects
A_X, A_Y, A_BANK, A_ONE = range(4)
B_Y, B_BCAST, B_NU, B_INVS = range(4)
C_ZERO, C_X, C_Y, C_BANK, C_R = range(5)

# bank write actions
BW_NONE, BW_LATCH_LO, BW_WRITE, BW_WRITE_ZERO_HI = range(4)

# broadcast table
BC_ONE, BC_MINUS_ONE, BC_HALF, BC_QUARTER, BC_KAPPA, BC_KAPPA_HALF, BC_KAPPA_QUARTER, \
    BC_KAPPA_SQ, BC_KAPPA_SQ_HALF, BC_KAPPA_SQ_QUARTER, BC_Q_AMP, BC_Q_TAU, BC_Q_PHI, \
    BC_Q_FRQ, BC_Q_RATE, BC_ZERO = range(16)

# covariance entries, upper triangle in row-major order, two to a bank word
ENTRIES = [(i, j) for i in range(5) for j in range(i, 5)]


def entry(i, j):
    return ENTRIES.index((min(i, j), max(i, j)))


def bank_word(i, j):
    return entry(i, j) // 2


def bank_half(i, j):
    return entry(i, j) % 2


# transition matrix: nonzero entries as broadcast codes of F[i][k]
F_TERMS = {
    AMP: [(AMP, "1")],
    TAU: [(TAU, "1"), (FRQ, "k"), (RATE, "k/2")],
    PHI: [(PHI, "1"), (FRQ, "1"), (RATE, "1/2")],
    FRQ: [(FRQ, "1"), (RATE, "1")],
    RATE: [(RATE, "1")],
}

PRODUCT_CODE = {
    ("1", "1"): BC_ONE, ("1", "1/2"): BC_HALF, ("1/2", "1"): BC_HALF, ("1/2", "1/2"): BC_QUARTER,
    ("1", "k"): BC_KAPPA, ("k", "1"): BC_KAPPA, ("1", "k/2"): BC_KAPPA_HALF, ("k/2", "1"): BC_KAPPA_HALF,
    ("1/2", "k"): BC_KAPPA_HALF, ("k", "1/2"): BC_KAPPA_HALF,
    ("1/2", "k/2"): BC_KAPPA_QUARTER, ("k/2", "1/2"): BC_KAPPA_QUARTER,
    ("k", "k"): BC_KAPPA_SQ, ("k", "k/2"): BC_KAPPA_SQ_HALF, ("k/2", "k"): BC_KAPPA_SQ_HALF,
    ("k/2", "k/2"): BC_KAPPA_SQ_QUARTER,
}

Q_CODE = [BC_Q_AMP, BC_Q_TAU, BC_Q_PHI, BC_Q_FRQ, BC_Q_RATE]


@dataclass
class Op:
    first: int = 1
    last: int = 1
    a: int = A_X
    b: int = B_BCAST
    c: int = C_ZERO
    neg: int = 0
    xa: int = 0              # slice read address X
    ya: int = 0              # slice read address Y
    bank_read: int = 0       # load the bank read register with bank_word before this op
    word: int = 0            # bank word (0..7) of this channel, for reads and writes
    half: int = 0            # half of the read register used by A or C (0 low, 1 high)
    bc: int = BC_ZERO
    wslice: int = 0          # write the result to slice word wa
    wa: int = 0
    wnu: int = 0             # write the result to the innovation register
    ws: int = 0              # the result is S, for the reciprocal
    wbank: int = BW_NONE
    scaled: int = 0          # round at 21 - shift of 1/S
    lin: int = 0             # the model unit captures this result as a predicted state
    note: str = ""


@dataclass
class Block:
    name: str
    ops: list = field(default_factory=list)
    gap: int = 0             # cycles from the context's last earlier op to this block's first, at least
    wait: str = ""           # "", "row", "r", "invs"
    row_done: int = 0        # after issue, the Jacobian row and prediction words are free


def state_prediction():
    b = Block("xpred")
    # tau
    b.ops.append(Op(first=1, last=0, c=C_X, xa=W_X + TAU, a=A_Y, ya=W_X + FRQ, b=B_BCAST, bc=BC_KAPPA,
                    note="tau + k frq"))
    b.ops.append(Op(first=0, last=0, a=A_Y, ya=W_X + RATE, b=B_BCAST, bc=BC_KAPPA_HALF, note="+ k/2 rate"))
    b.ops.append(Op(first=0, last=1, a=A_Y, ya=W_U_PHI, b=B_BCAST, bc=BC_KAPPA, wslice=1, wa=W_X + TAU, lin=1,
                    note="+ k u_phi"))
    # phi
    b.ops.append(Op(first=1, last=0, c=C_X, xa=W_X + PHI, a=A_Y, ya=W_X + FRQ, b=B_BCAST, bc=BC_ONE,
                    note="phi + frq"))
    b.ops.append(Op(first=0, last=0, a=A_Y, ya=W_X + RATE, b=B_BCAST, bc=BC_HALF, note="+ rate/2"))
    b.ops.append(Op(first=0, last=1, a=A_Y, ya=W_U_PHI, b=B_BCAST, bc=BC_ONE, wslice=1, wa=W_X + PHI, lin=1,
                    note="+ u_phi"))
    # frequency
    b.ops.append(Op(first=1, last=0, c=C_X, xa=W_X + FRQ, a=A_Y, ya=W_X + RATE, b=B_BCAST, bc=BC_ONE,
                    note="frq + rate"))
    b.ops.append(Op(first=0, last=1, a=A_Y, ya=W_U_FRQ, b=B_BCAST, bc=BC_ONE, wslice=1, wa=W_X + FRQ, lin=1,
                    note="+ u_frq"))
    # amplitude, passed through so that the model unit sees it
    b.ops.append(Op(first=1, last=1, a=A_X, xa=W_X + AMP, b=B_BCAST, bc=BC_ONE, wslice=1, wa=W_X + AMP, lin=1,
                    note="amp"))
    return b


def covariance_prediction():
    b = Block("ppred")
    loaded = None
    for e, (i, j) in enumerate(ENTRIES):
        terms = [(k, l, PRODUCT_CODE[(fi, fj)]) for k, fi in F_TERMS[i] for l, fj in F_TERMS[j]]
        # P(i, j) itself last, so that the last term reads the word that the entry is written to
        terms.sort(key=lambda term: (term[0], term[1]) == (i, j))
        ops = []
        for k, l, code in terms:
            w = bank_word(k, l)
            op = Op(first=0, last=0, a=A_BANK, b=B_BCAST, bc=code, word=w, half=bank_half(k, l),
                    note=f"F P F' {STATE_NAMES[i]},{STATE_NAMES[j]} term P{k}{l}")
            if loaded != w:
                op.bank_read = 1
                loaded = w
            ops.append(op)
        if i == j:
            ops.append(Op(first=0, last=0, a=A_ONE, b=B_BCAST, bc=Q_CODE[i], note=f"+ q {STATE_NAMES[i]}"))
        ops[0].first = 1
        last = ops[-1]
        last.last = 1
        last.word = e // 2
        if e % 2 == 0 and e != len(ENTRIES) - 1:
            last.wbank = BW_LATCH_LO
        elif e % 2 == 1:
            last.wbank = BW_WRITE
        else:
            last.wbank = BW_WRITE_ZERO_HI
        b.ops.extend(ops)
    return b


def update_blocks(k, final):
    blocks = []

    ph = Block("ph", wait="row")
    loaded = None
    for i in range(5):
        for j in range(4):
            w = bank_word(i, j)
            op = Op(first=int(j == 0), last=int(j == 3), a=A_BANK, word=w, half=bank_half(i, j), b=B_Y,
                    ya=W_H + j, note=f"P{i}{j} H{j}")
            if loaded != w:
                op.bank_read = 1
                loaded = w
            if j == 3:
                op.wslice = 1
                op.wa = W_PH + i
            ph.ops.append(op)
    blocks.append(ph)

    s = Block("s", wait="r", row_done=1)
    for j in range(4):
        s.ops.append(Op(first=int(j == 0), last=int(j == 3), c=C_R if j == 0 else C_ZERO, a=A_X, xa=W_PH + j,
                        b=B_Y, ya=W_H + j, ws=int(j == 3), note=f"S: H{j} PH{j}" + (" + R" if j == 0 else "")))
    nu = Block("nu")
    nu.ops.append(Op(first=1, last=0, c=C_X, xa=W_Z + k, a=A_Y, ya=W_HPRED, b=B_BCAST, bc=BC_MINUS_ONE,
                     note=f"z{k} - h"))
    for j in range(4):
        nu.ops.append(Op(first=0, last=int(j == 3), a=A_X, xa=W_D + j, b=B_Y, ya=W_H + j, neg=1,
                         wnu=int(j == 3), note=f"- H{j} d{j}"))
    blocks.append(nu)
    blocks.append(s)

    kb = Block("k", wait="invs")
    for i in range(5):
        kb.ops.append(Op(a=A_X, xa=W_PH + i, b=B_INVS, scaled=1, wslice=1, wa=W_K + i, note=f"K{i} = PH{i} / S"))
    blocks.append(kb)

    d = Block("d")
    for i in range(5):
        d.ops.append(Op(c=C_X, xa=W_D + i, a=A_Y, ya=W_K + i, b=B_NU, wslice=1, wa=W_D + i,
                        note=f"d{i} + K{i} nu"))
    p = Block("p")
    for e, (i, j) in enumerate(ENTRIES):
        op = Op(c=C_BANK, word=e // 2, half=e % 2, a=A_X, xa=W_K + i, b=B_Y, ya=W_PH + j, neg=1,
                bank_read=int(e % 2 == 0), note=f"P{i}{j} - K{i} PH{j}")
        if e % 2 == 0 and e != len(ENTRIES) - 1:
            op.wbank = BW_LATCH_LO
        elif e % 2 == 1:
            op.wbank = BW_WRITE
        else:
            op.wbank = BW_WRITE_ZERO_HI
        if final and i == j:
            op.wslice = 1
            op.wa = W_VAR + i
        p.ops.append(op)
    blocks.append(p)
    blocks.append(d)
    return blocks


def final_state():
    b = Block("xfinal")
    for i in range(5):
        b.ops.append(Op(c=C_X, xa=W_X + i, a=A_Y, ya=W_D + i, b=B_BCAST, bc=BC_ONE, wslice=1, wa=W_X + i,
                        note=f"x{i} + d{i}"))
    return b


# Lane latencies, counted from the cycle in which an op is in stage I: a
# result can be read by an op six cycles later, and a bank word that an op
# writes can be read (two cycles ahead of its op) by an op nine cycles later.
SLICE_LATENCY = 6
BANK_LATENCY = 9


def sources(op):
    """Slice words and registers that an op reads."""
    read = set()
    if op.a == A_X or op.c == C_X:
        read.add(("slice", op.xa))
    if op.a == A_Y or op.b == B_Y or op.c == C_Y:
        read.add(("slice", op.ya))
    if op.b == B_NU:
        read.add(("nu",))
    if op.a == A_BANK or op.c == C_BANK:
        read.add(("bank", op.word))
    return read


def results(op):
    """Slice words, registers and bank words that an op writes, with their latencies."""
    written = []
    if op.wslice:
        written.append((("slice", op.wa), SLICE_LATENCY))
    if op.wnu:
        written.append((("nu",), SLICE_LATENCY))
    if op.wbank in (BW_WRITE, BW_WRITE_ZERO_HI):
        written.append((("bank", op.word), BANK_LATENCY))
    return written


def set_gaps(blocks):
    """Give each block the least gap after the context's previous op that its
    reads need, assuming the context's ops issue back to back. Ops of the
    other context and waits only stretch the schedule, so the gaps hold."""
    ready = {}
    time = 0
    last = None
    for blk in blocks:
        earliest = time
        for n, op in enumerate(blk.ops):
            for source in sources(op):
                earliest = max(earliest, ready.get(source, 0) - n)
        blk.gap = 0 if last is None else max(0, earliest - last)
        start = max(time, earliest)
        for n, op in enumerate(blk.ops):
            for target, latency in results(op):
                ready[target] = start + n + latency
        time = start + len(blk.ops)
        last = time - 1
    return blocks


def program():
    blocks = [state_prediction(), covariance_prediction()]
    for k in range(6):
        for blk in update_blocks(k, final=(k == 5)):
            blk.name = f"{blk.name}{k}"
            blocks.append(blk)
    blocks.append(final_state())
    return set_gaps(blocks)


def op_count():
    return sum(len(b.ops) for b in program())


FIELDS = ("first", "last", "a", "b", "c", "neg", "xa", "ya", "bank_read", "word", "half", "bc",
          "wslice", "wa", "wnu", "ws", "wbank", "scaled", "lin")


def listing():
    lines = []
    pc = 0
    for blk in program():
        flags = []
        if blk.gap:
            flags.append(f"gap {blk.gap}")
        if blk.wait:
            flags.append("wait " + blk.wait)
        if blk.row_done:
            flags.append("frees row")
        lines.append(f"block {blk.name} ({len(blk.ops)} ops{', ' + ', '.join(flags) if flags else ''})")
        for op in blk.ops:
            vals = " ".join(f"{f}={getattr(op, f)}" for f in FIELDS)
            lines.append(f"  {pc:3d} {vals}  # {op.note}")
            pc += 1
    return lines


RST_HEAD = """===================
PFB channel program
===================

Generated by ``python3 -m model.program --rst``; edit that file, not this one.

Fields are those of the lane operation in the specification. Selects: a 0 X, 1 Y, 2 bank, 3 one;
b 0 Y, 1 broadcast, 2 nu, 3 1/S; c 0 zero, 1 X, 2 Y, 3 bank, 4 R; wbank 0 none, 1 latch low,
2 write, 3 write with zero upper half.

::

"""


if __name__ == "__main__":
    import sys
    lines = listing() + [f"total {op_count()} operations"]
    if "--rst" in sys.argv:
        print(RST_HEAD + "\n".join("    " + line for line in lines))
    else:
        print("\n".join(lines))
