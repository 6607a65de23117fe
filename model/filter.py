"""Bit-exact model of the PFB channel filter, its memories and its registers.

Results depend only on the arithmetic and on the order of the program, so the
model runs each channel to completion when its record is accepted. Whatever
the hardware does in time (queues, contexts, configuration copies at quiet
points) the caller expresses by the order of its calls.
"""

from dataclasses import dataclass, field

from model import program as prog
from model.arith import FRAC, ONE, mul, rnd_flag, sat, sat48, signed, unsigned
from model.units import average, cn0_code, linearize, measurement_noise, powers, reciprocal, row

LANES = 4
CHANNELS = 128
BANK_WORDS = 8

PROGRAM = prog.program()

# register map
ID_VALUE = 0x50464201
CONFIG_REGISTERS = {
    0x010: ("X0_AMP", 24, 0x200000),
    0x014: ("P0_AMP", 24, 0x040000),
    0x018: ("P0_TAU", 24, 0x020000),
    0x01C: ("P0_PHI", 24, 0x200000),
    0x020: ("P0_FRQ", 24, 0x100000),
    0x024: ("P0_RATE", 24, 0x008000),
    0x028: ("Q_AMP", 24, 0x000400),
    0x02C: ("Q_TAU", 24, 0x000100),
    0x030: ("Q_PHI", 24, 0x001000),
    0x034: ("Q_FRQ", 24, 0x000800),
    0x038: ("Q_RATE", 24, 0x000200),
    0x03C: ("KAPPA", 24, 0x000154),
    0x040: ("MEAS_SHIFT", 4, 7),
    0x044: ("CN0_SHIFT", 3, 4),
}
STATUS_REGISTERS = {
    0x100: "meas_dropped",
    0x104: "aid_dropped",
    0x108: "unaided",
    0x10C: "recip_clamped",
    0x110: "saturated",
    0x114: "results",
    0x118: "cfg_landed",
}
ADDRESS = {name: address for address, (name, _, _) in CONFIG_REGISTERS.items()}
ADDRESS.update({name.upper(): address for address, name in STATUS_REGISTERS.items()})
ADDRESS.update(ID=0x000, BUILD=0x004)


@dataclass(frozen=True)
class Config:
    x0_amp: int = 0x200000
    p0: tuple = (0x040000, 0x020000, 0x200000, 0x100000, 0x008000)
    q: tuple = (0x000400, 0x000100, 0x001000, 0x000800, 0x000200)
    kappa: int = 0x000154
    meas_shift: int = 7
    cn0_shift: int = 4

    @classmethod
    def from_registers(cls, registers):
        def q221(address):
            return signed(registers[address], 24)

        return cls(x0_amp=q221(0x010),
                   p0=tuple(q221(0x014 + 4 * i) for i in range(5)),
                   q=tuple(q221(0x028 + 4 * i) for i in range(5)),
                   kappa=q221(0x03C),
                   meas_shift=registers[0x040],
                   cn0_shift=registers[0x044])

    def broadcast(self):
        kappa_sq = mul(self.kappa, self.kappa)
        return [ONE, -ONE, ONE // 2, ONE // 4,
                self.kappa, self.kappa >> 1, self.kappa >> 2,
                kappa_sq, kappa_sq >> 1, kappa_sq >> 2,
                *self.q, 0]

    def initial_covariance(self):
        """Bank words of P0 = diag(P0_AMP .. P0_RATE), packed two entries a word."""
        entries = [0] * 16
        for i in range(5):
            entries[prog.entry(i, i)] = self.p0[i]
        return [pack(entries[2 * w], entries[2 * w + 1]) for w in range(BANK_WORDS)]


def pack(low, high):
    return (unsigned(high, 24) << 24) | unsigned(low, 24)


def half(word, index):
    return signed(word >> (24 * index), 24)


@dataclass
class Counts:
    saturated: int = 0
    recip_clamped: int = 0
    ties: int = 0


class UndefinedRead(Exception):
    pass


@dataclass
class Slice:
    words: list = field(default_factory=lambda: [None] * prog.SLICE_WORDS)

    def __getitem__(self, address):
        value = self.words[address]
        if value is None:
            raise UndefinedRead(f"slice word {address} read before it was written")
        return value

    def __setitem__(self, address, value):
        self.words[address] = value


def run_channel(config, bank, base, fresh, x, u, z, r):
    """Run the channel program for one channel on one lane context.

    bank is the lane's covariance bank (a list of 48-bit words) and base the
    channel's first word in it. Returns the final state, the variances and the
    counts.
    """
    words = Slice()
    for i in range(5):
        words[prog.W_X + i] = x[i]
        words[prog.W_D + i] = 0
    words[prog.W_U_PHI], words[prog.W_U_FRQ] = u
    for k in range(6):
        words[prog.W_Z + k] = z[k]

    broadcast = config.broadcast()
    initial = config.initial_covariance()
    counts = Counts()
    captured = {}
    lin = None
    update = 0
    nu = None
    inverse = None
    read_register = None
    latch = None
    acc = 0

    for block in PROGRAM:
        if block.wait == "row":
            if lin is None:
                lin = linearize(captured[prog.AMP], captured[prog.TAU], captured[prog.PHI], captured[prog.FRQ])
            h, jacobian = row(lin, update)
            words[prog.W_HPRED] = h
            for j in range(4):
                words[prog.W_H + j] = jacobian[j]
            update += 1

        for op in block.ops:
            if op.bank_read:
                if fresh and block.name == "ppred":
                    read_register = initial[op.word]
                else:
                    read_register = bank[base + op.word]
                    if read_register is None:
                        raise UndefinedRead(f"bank word {base + op.word} read before it was written")

            a = {prog.A_X: lambda: words[op.xa], prog.A_Y: lambda: words[op.ya],
                 prog.A_BANK: lambda: half(read_register, op.half), prog.A_ONE: lambda: ONE}[op.a]()
            b = {prog.B_Y: lambda: words[op.ya], prog.B_BCAST: lambda: broadcast[op.bc],
                 prog.B_NU: lambda: nu, prog.B_INVS: lambda: inverse[0]}[op.b]()
            c = {prog.C_ZERO: lambda: 0, prog.C_X: lambda: words[op.xa], prog.C_Y: lambda: words[op.ya],
                 prog.C_BANK: lambda: half(read_register, op.half), prog.C_R: lambda: r}[op.c]()

            product = -(a * b) if op.neg else a * b
            acc = sat48((c << FRAC) + product) if op.first else sat48(acc + product)
            if not op.last:
                continue

            shift = FRAC - inverse[1] if op.scaled else FRAC
            if shift > 0 and acc & ((1 << shift) - 1) == 1 << (shift - 1):
                counts.ties += 1
            result, saturated = rnd_flag(acc, shift)
            counts.saturated += saturated

            if op.wslice:
                words[op.wa] = result
            if op.wnu:
                nu = result
            if op.ws:
                y, sh, clamped = reciprocal(result)
                inverse = (y, sh)
                counts.recip_clamped += clamped
            if op.lin:
                captured[op.wa - prog.W_X] = result
            if op.wbank == prog.BW_LATCH_LO:
                latch = result
            elif op.wbank == prog.BW_WRITE:
                bank[base + op.word] = pack(latch, result)
                latch = None
            elif op.wbank == prog.BW_WRITE_ZERO_HI:
                bank[base + op.word] = pack(result, 0)

        if block.row_done:
            for j in range(5):
                words[prog.W_H + j] = None

    state = [words[prog.W_X + i] for i in range(5)]
    variances = [words[prog.W_VAR + i] for i in range(5)]
    return state, variances, counts


def state_words(x):
    amp, tau, phi, frq, rate = (unsigned(v, 24) for v in x)
    return ((amp << 40) | (tau << 16) | (phi >> 8),
            ((phi & 0xFF) << 56) | (frq << 32) | (rate << 8))


def state_from_words(high, low):
    return [signed(high >> 40, 24), signed(high >> 16, 24),
            signed(((high & 0xFFFF) << 8) | (low >> 56), 24),
            signed(low >> 32, 24), signed(low >> 8, 24)]


def measurement_record(channel, sums):
    record = channel << 120
    for i, s in enumerate(sums):
        record |= unsigned(s, 20) << (100 - 20 * i)
    return record


def aiding_record(channel, u_phi, u_frq, restart=False):
    return (channel << 57) | (int(restart) << 56) | (unsigned(u_phi, 24) << 24) | unsigned(u_frq, 24)


def result_beats(channel, unaided, state, code, variances):
    beat0 = (channel << 121) | (int(unaided) << 120)
    beat1 = code << 120
    for i in range(5):
        beat0 |= unsigned(state[i], 24) << (96 - 24 * i)
        beat1 |= unsigned(variances[i], 24) << (96 - 24 * i)
    return beat0, beat1


class Pfb:
    """The block as seen from its ports: memories, flags, registers and status counters."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.served = min(CHANNELS, 32 * lanes)
        self.registers = {address: reset for address, (_, _, reset) in CONFIG_REGISTERS.items()}
        self.buffer = [None] * 256
        self.state = [None] * 256
        self.noise = [None] * 256
        self.covariance = [[None] * 256 for _ in range(lanes)]
        self.channel_valid = [False] * CHANNELS
        self.aiding_valid = [False] * CHANNELS
        self.ties = 0
        self.compute_reset()

    # registers

    def write_register(self, address, data):
        address &= 0xFFC
        if address in CONFIG_REGISTERS:
            self.registers[address] = data & ((1 << CONFIG_REGISTERS[address][1]) - 1)

    def read_register(self, address):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE
        if address == 0x004:
            return self.lanes | (self.served << 8)
        if address in CONFIG_REGISTERS:
            return self.registers[address]
        if address in STATUS_REGISTERS:
            return self.status[STATUS_REGISTERS[address]] & 0xFFFFFFFF
        return 0

    def settle(self):
        """A quiet point: the compute side takes the register set if it changed."""
        config = Config.from_registers(self.registers)
        if config != self.config:
            self.config = config
            self.status["cfg_landed"] += 1

    # resets and BIST

    def compute_reset(self):
        self.channel_valid = [False] * CHANNELS
        self.aiding_valid = [False] * CHANNELS
        self.status = {name: 0 for name in STATUS_REGISTERS.values()}
        self.config = Config.from_registers(self.registers)
        self.status["cfg_landed"] = 1

    def config_reset(self):
        self.registers = {address: reset for address, (_, _, reset) in CONFIG_REGISTERS.items()}

    def bist_mode(self, enable):
        if enable:
            self.channel_valid = [False] * CHANNELS
            self.aiding_valid = [False] * CHANNELS

    def bist_access(self, macro, address, write, data=0):
        memory = [self.buffer, self.state, self.noise, *self.covariance][macro]
        mask = (1 << (48 if macro >= 3 else 64)) - 1
        if write:
            memory[address] = data & mask
            return None
        return memory[address]

    # ports

    def aiding(self, record):
        channel = (record >> 57) & 0x7F
        if channel >= self.served:
            self.status["aid_dropped"] += 1
            return
        self.buffer[channel] = record & ((1 << 64) - 1)
        self.aiding_valid[channel] = True
        if (record >> 56) & 1:
            self.channel_valid[channel] = False

    def measurement(self, record):
        """Run one accepted record; returns its two result beats, or None when it is dropped."""
        channel = (record >> 120) & 0x7F
        if channel >= self.served:
            self.status["meas_dropped"] += 1
            return None
        sums = [signed(record >> (100 - 20 * i), 20) for i in range(6)]
        config = self.config
        lane, base = channel % self.lanes, BANK_WORDS * (channel // self.lanes)
        fresh = not self.channel_valid[channel]

        # aiding
        unaided = not self.aiding_valid[channel]
        if unaided:
            u = (0, 0)
            self.status["unaided"] += 1
        else:
            word = self.buffer[channel]
            u = (signed(word >> 24, 24), signed(word, 24))
            self.aiding_valid[channel] = False

        # state
        if fresh:
            x = [config.x0_amp, 0, 0, 0, 0]
        else:
            x = state_from_words(self.state[2 * channel], self.state[2 * channel + 1])

        # C/N0 and measurement noise
        p, n = powers(sums)
        if fresh:
            pp, pn = p, n
        else:
            word = self.noise[channel]
            pp = average(word >> 32, p, False, config.cn0_shift)
            pn = average(word & 0xFFFFFFFF, n, False, config.cn0_shift)
        self.noise[channel] = (pp << 32) | pn
        r = measurement_noise(pn, config.meas_shift)
        code = cn0_code(pp, pn)

        z = [sat(s << (2 + config.meas_shift), 24) for s in sums]
        state, variances, counts = run_channel(config, self.covariance[lane], base, fresh, x, u, z, r)

        self.state[2 * channel], self.state[2 * channel + 1] = state_words(state)
        self.channel_valid[channel] = True
        self.status["results"] += 1
        self.status["saturated"] += counts.saturated
        self.status["recip_clamped"] += counts.recip_clamped
        self.ties += counts.ties
        return result_beats(channel, unaided, state, code, variances)
