"""Bit-exact reference model of the Kivu-DOA solver.

Every function here fixes the widths, rounding and saturation of one unit, and
the RTL matches it bit for bit. Numbers are Python integers throughout. Complex
values are (re, im) tuples.
"""

import math
from dataclasses import dataclass, field

ELEMENTS = 128
COARSE_ELEMENTS = 64
COARSE_ATOMS = 64
COARSE_CLASSES = 4
COARSE_PASSES = COARSE_ATOMS // COARSE_CLASSES
ZOOM_ATOMS = 8
COARSE_STEP = 1 << 10
ZOOM_STEP = 1 << 7
MAX_TARGETS = 4
NEWTON_ROUNDS = 3
STEP_CLAMP = 64
K_STEP = 41722          # round(4 * 2^15 / pi)
RES_BITS = 23
AMP_BITS = 23


# rounding and saturation

def rne(value, shift):
    """Round value / 2^shift to nearest, ties to even."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def csat(value, bits):
    return (sat(value[0], bits), sat(value[1], bits))


def crne(value, shift):
    return (rne(value[0], shift), rne(value[1], shift))


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# steering generator

SINE_TABLE = [int(math.floor(16384 * math.sin(math.pi * i / 512) + 0.5)) for i in range(257)]
FINE_TABLE = [int(math.floor(f * 2 * math.pi * 16 + 0.5)) for f in range(64)]


def phase(w, position):
    """Element phase, 16 bits, 2^16 for a full turn."""
    return (w * position) & 0xFFFF


def sincos(theta):
    """Steering value (cos, sin) of a 16-bit phase, 2^14 for one."""
    index = theta >> 6
    fine = theta & 63
    quadrant = index >> 8
    i = index & 255
    if quadrant == 0:
        s, c = SINE_TABLE[i], SINE_TABLE[256 - i]
    elif quadrant == 1:
        s, c = SINE_TABLE[256 - i], -SINE_TABLE[i]
    elif quadrant == 2:
        s, c = -SINE_TABLE[i], -SINE_TABLE[256 - i]
    else:
        s, c = -SINE_TABLE[256 - i], SINE_TABLE[i]
    beta = FINE_TABLE[fine]
    return (c - rne(s * beta, 20), s + rne(c * beta, 20))


def atom(w, position):
    return sincos(phase(w, position))


# lane arithmetic

def term(x, a):
    """x a / 2^14, the contribution of one component to one element."""
    return (rne(x[0] * a[0] - x[1] * a[1], 14), rne(x[0] * a[1] + x[1] * a[0], 14))


def update(r, x_out, a_out, x_in, a_in):
    """u = r - x_out a_out + x_in a_in, saturated to the residual width."""
    t_out = term(x_out, a_out)
    t_in = term(x_in, a_in)
    return csat((r[0] - t_out[0] + t_in[0], r[1] - t_out[1] + t_in[1]), RES_BITS)


def product(a, u):
    """conj(a) u / 2^14."""
    return (rne(a[0] * u[0] + a[1] * u[1], 14), rne(a[0] * u[1] - a[1] * u[0], 14))


def power(c):
    re = rne(c[0], 8)
    im = rne(c[1], 8)
    return re * re + im * im


# coarse search by position class

def rotate(value, turns):
    """value j^turns, exact."""
    re, im = value
    for _ in range(turns % 4):
        re, im = -im, re
    return (re, im)


def combine(classes, k):
    """Correlation of coarse atom a + 16 k from the class sums of the pass over atom a.

    Atoms 16 apart differ by a quarter turn a unit of position, so an element of
    class m = p mod 4 sees conj(a(w + 2^14 k)) = j^(-m k) conj(a(w)), and the
    product rounds the same after the turn: c = S_0 + (-j)^k S_1 + (-1)^k S_2 + j^k S_3.
    """
    re = 0
    im = 0
    for m in range(COARSE_CLASSES):
        part = rotate(classes[m], -m * k)
        re += part[0]
        im += part[1]
    return (re, im)


def better(power_new, index_new, power_best, index_best):
    """Peak rule: a greater power, or an equal one at a lower atom index."""
    return power_new > power_best or (power_new == power_best and index_new < index_best)


# Newton step

def newton_step(c, m1, m2):
    """Angle step in w units from the three sums of a Newton pass."""
    magnitude = max(abs(c[0]), abs(c[1]))
    shift = max(0, magnitude.bit_length() - 15)
    cn = csat(crne(c, shift), 16)
    m1n = csat(crne(m1, shift), 24)
    m2n = csat(crne(m2, shift), 32)
    num = cn[0] * m1n[1] - cn[1] * m1n[0]
    den = m1n[0] * m1n[0] + m1n[1] * m1n[1] - (cn[0] * m2n[0] + cn[1] * m2n[1])
    if num == 0:
        return 0
    # With no maximum (den >= 0) the angle moves by the clamp toward the rising
    # side, so a start past the inflection of |c|^2 still reaches the peak.
    if den >= 0:
        return STEP_CLAMP if num > 0 else -STEP_CLAMP
    n = abs(num) * K_STEP
    d2 = -2 * den
    q2 = n // d2
    if q2 >= 2 * STEP_CLAMP:
        size = STEP_CLAMP
    else:
        rest = n - q2 * d2
        size = q2 >> 1
        if (q2 & 1) and (rest != 0 or (size & 1)):
            size += 1
    return size if num > 0 else -size


# Gram solver

def reciprocal(d):
    """2^28 / d, rounded to nearest even, 24-bit; zero for d <= 0."""
    if d <= 0:
        return 0
    q, rest = divmod(1 << 28, d)
    if 2 * rest > d or (2 * rest == d and (q & 1)):
        q += 1
    return min(q, (1 << 24) - 1)


def cmul14(a, b):
    return (rne(a[0] * b[0] - a[1] * b[1], 14), rne(a[0] * b[1] + a[1] * b[0], 14))


def cmul14_conj(a, b):
    """a conj(b) / 2^14."""
    return (rne(a[0] * b[0] + a[1] * b[1], 14), rne(a[1] * b[0] - a[0] * b[1], 14))


def rmul14(a, scale):
    return (rne(a[0] * scale, 14), rne(a[1] * scale, 14))


def solve(gram, b):
    """Amplitude corrections from the Gram matrix and the correlations.

    gram[i][j] for i <= j holds sum conj(a_i) a_j; b[i] holds sum conj(a_i) u.
    Returns (delta, operation count).
    """
    k = len(b)
    gn = [[None] * k for _ in range(k)]
    for i in range(k):
        for j in range(i, k):
            gn[i][j] = crne(gram[i][j], 7)
    low = [[(0, 0)] * k for _ in range(k)]
    diag = [0] * k
    inverse = [0] * k
    for j in range(k):
        acc = gn[j][j][0]
        for m in range(j):
            square = rne(low[j][m][0] ** 2 + low[j][m][1] ** 2, 14)
            acc -= rne(square * diag[m], 14)
        diag[j] = sat(acc, 24)
        inverse[j] = reciprocal(diag[j])
        for i in range(j + 1, k):
            g = gn[j][i]
            acc = (g[0], -g[1])
            for m in range(j):
                t = rmul14(cmul14_conj(low[i][m], low[j][m]), diag[m])
                acc = (acc[0] - t[0], acc[1] - t[1])
            acc = csat(acc, 24)
            low[i][j] = csat(rmul14(acc, inverse[j]), 20)
    z = [None] * k
    for i in range(k):
        acc = b[i]
        for m in range(i):
            t = cmul14(low[i][m], z[m])
            acc = (acc[0] - t[0], acc[1] - t[1])
        z[i] = csat(acc, 32)
    y = [csat(rmul14(z[i], inverse[i]), 32) for i in range(k)]
    v = [None] * k
    for i in reversed(range(k)):
        acc = y[i]
        for m in range(i + 1, k):
            lc = (low[m][i][0], -low[m][i][1])
            t = cmul14(lc, v[m])
            acc = (acc[0] - t[0], acc[1] - t[1])
        v[i] = csat(acc, 32)
    return [csat(crne(vi, 7), AMP_BITS) for vi in v]


# pass engine

@dataclass
class Timing:
    """Cycle counts of the RTL's schedule.

    Each block of the schedule is counted from the first group it issues to the
    first group (or the result header decision) of the block after it.
    """
    lanes: int = 4
    load_beats: int = 32        # one grant a beat, the first coarse group right after the last
    coarse_gap: int = 1         # idle cycle after each coarse pass but the last, for its fourth class sum
    coarse_tail: int = 28       # last coarse group to the peak selector's decision on atom 63
    peak_tail: int = 24         # last zoom group to the peak selector's decision
    insert: int = 2             # zoom decision to the new component in the table
    newton_tail: int = 22       # first residual read to the new angle, beyond the groups
    steer_ready: int = 7        # new angle in place to the next pass's first read
    sum_latency: int = 19       # last group to its totals in the Newton unit, solve starts after
    solve_drain: int = 4        # solver multiplier pipeline, emptied before a result is used
    reciprocal: int = 14        # solver's serial reciprocal, start to done
    solve_tail: int = 1         # solve done to the next group
    write_tail: int = 7         # last group of a writing pass to the next pass's first group
    read_stage: int = 6         # group issue to its residual read
    write_stage: int = 13       # group issue to its residual write, unless queued
    result_start: int = 1       # decision to the header word
    result_word: int = 1

    def groups(self, elements):
        return -(-elements // self.lanes)

    def write_drain(self):
        """Last group of a writing pass to the first group of the pass after it.

        Up to four lanes every write finds its bank free. With more lanes a bank
        queues the writes that meet one of its reads, and the next pass starts in
        the cycle after the last queued write.
        """
        if self.lanes <= 4:
            return self.write_tail
        groups = self.groups(ELEMENTS)
        reads = {}
        arrivals = {}
        for g in range(groups):
            for lane in range(self.lanes):
                e = g * self.lanes + lane
                if e < ELEMENTS:
                    reads.setdefault(g + self.read_stage, set()).add(e % 8)
                    arrivals.setdefault(g + self.write_stage, []).append(e % 8)
        queued = [0] * 8
        last = 0
        for cycle in range(self.write_stage, self.write_stage + groups + 8 * groups):
            for bank in arrivals.get(cycle, []):
                queued[bank] += 1
            for bank in range(8):
                if queued[bank] and bank not in reads.get(cycle, set()):
                    queued[bank] -= 1
                    last = cycle
        return last - (groups - 1)


@dataclass
class Component:
    w: int
    x: tuple


@dataclass
class Pass:
    kind: str
    atom_w: int
    out: tuple = None           # (w, x) subtracted
    add: tuple = None           # (w, x) added back
    elements: int = ELEMENTS
    write: bool = False
    cycles: int = 0
    sums: tuple = None
    classes: tuple = None       # class sums S_0..S_3 by p mod 4


class Solver:
    """One copy's solver: residual store, lanes, Newton unit and sequencer."""

    def __init__(self, positions, timing=None):
        assert len(positions) == ELEMENTS
        self.positions = list(positions)
        self.timing = timing or Timing()
        self.passes = []
        self.cycles = 0
        self.newton_max = 0

    # one pass over the residual
    def run_pass(self, p):
        sums_c = [0, 0]
        sums_m1 = [0, 0]
        sums_m2 = [0, 0]
        classes = [[0, 0] for _ in range(COARSE_CLASSES)]
        written = list(self.residual)
        for e in range(p.elements):
            pos = self.positions[e]
            a_test = atom(p.atom_w, pos)
            if p.kind == "gram":
                u = atom(p.out[0], pos)
            else:
                x_out, a_out = (0, 0), (0, 0)
                x_in, a_in = (0, 0), (0, 0)
                if p.out is not None:
                    a_out = atom(p.out[0], pos)
                    x_out = p.out[1]
                if p.add is not None:
                    a_in = atom(p.add[0], pos)
                    x_in = p.add[1]
                u = update(self.residual[e], x_out, a_out, x_in, a_in)
                written[e] = u
            prod = product(a_test, u)
            for part in range(2):
                sums_c[part] += prod[part]
                sums_m1[part] += pos * prod[part]
                sums_m2[part] += pos * pos * prod[part]
                classes[pos % COARSE_CLASSES][part] += prod[part]
        if p.write:
            self.residual = written
        p.sums = (tuple(sums_c), tuple(sums_m1), tuple(sums_m2))
        p.classes = tuple(tuple(s) for s in classes)
        self.passes.append(p)
        return p.sums

    def load(self, samples):
        self.residual = [(i, q) for (i, q) in samples]
        self.cycles += self.timing.load_beats

    # schedule
    def detect(self, samples, max_targets=MAX_TARGETS, thresh=0):
        t = self.timing
        self.passes = []
        self.cycles = 0
        self.load(samples)
        comps = []
        unsubtracted = []        # components whose subtraction is pending in the residual
        coarse_powers = []
        for k in range(max_targets):
            pending = self._pending(unsubtracted, comps)
            best = None
            for a in range(COARSE_PASSES):
                self.run_pass(Pass("coarse", wrap16(a * COARSE_STEP), out=pending,
                                   elements=COARSE_ELEMENTS))
                classes = self.passes[-1].classes
                for turn in range(COARSE_CLASSES):
                    index = a + COARSE_PASSES * turn
                    pw = power(combine(classes, turn))
                    if best is None or better(pw, index, best[0], best[2]):
                        best = (pw, wrap16(index * COARSE_STEP), index)
            self.cycles += COARSE_PASSES * t.groups(COARSE_ELEMENTS) \
                + (COARSE_PASSES - 1) * t.coarse_gap + t.coarse_tail
            coarse_powers.append(best[0])
            if (best[0] >> 16) < thresh:
                break
            zoom = None
            for z in range(ZOOM_ATOMS):
                w = wrap16(best[1] + (2 * z - 7) * (ZOOM_STEP // 2))
                c, _, _ = self.run_pass(Pass("zoom", w, out=pending))
                pw = power(c)
                if zoom is None or pw > zoom[0]:
                    zoom = (pw, w, c)
            self.cycles += ZOOM_ATOMS * t.groups(ELEMENTS) + t.peak_tail + t.insert
            new = len(comps)
            comps.append(Component(zoom[1], csat(crne(zoom[2], 7), AMP_BITS)))
            unsubtracted.append(new)
            self.newton_set(comps, unsubtracted, new)
            self.refit(comps, unsubtracted)
        self.cycles += t.result_start + (len(comps) + 1) * t.result_word
        return [(c.w, c.x) for c in comps], coarse_powers

    def _pending(self, unsubtracted, comps):
        if not unsubtracted:
            return None
        assert len(unsubtracted) == 1
        c = comps[unsubtracted[0]]
        return (c.w, c.x)

    def newton_set(self, comps, unsubtracted, new):
        t = self.timing
        first = [i for i in unsubtracted if i != new]
        order = first + [new] + [i for i in range(len(comps)) if i != new and i not in first]
        for _ in range(NEWTON_ROUNDS):
            for j in order:
                others = [i for i in unsubtracted if i != j]
                assert len(others) <= 1
                out = (comps[others[0]].w, comps[others[0]].x) if others else None
                add = None if j in unsubtracted else (comps[j].w, comps[j].x)
                c, m1, m2 = self.run_pass(Pass("newton", comps[j].w, out=out, add=add, write=True))
                step = newton_step(c, m1, m2)
                comps[j].w = wrap16(comps[j].w + step)
                unsubtracted[:] = [j]
                update_cycles = t.groups(ELEMENTS) + t.newton_tail
                self.newton_max = max(self.newton_max, update_cycles)
                self.cycles += update_cycles + t.steer_ready

    def refit(self, comps, unsubtracted):
        t = self.timing
        k = len(comps)
        pending = self._pending(unsubtracted, comps)
        gram = [[None] * k for _ in range(k)]
        for i in range(k):
            for j in range(i, k):
                c, _, _ = self.run_pass(Pass("gram", comps[i].w, out=(comps[j].w, None)))
                gram[i][j] = c
        self.cycles += (k * (k + 1) // 2) * t.groups(ELEMENTS)
        b = []
        for i in range(k):
            c, _, _ = self.run_pass(Pass("correlate", comps[i].w, out=pending))
            b.append(c)
        self.cycles += k * t.groups(ELEMENTS) + t.sum_latency
        delta = solve(gram, b)
        self.cycles += solve_cycles(k, t) + t.solve_tail
        for i in range(k):
            comps[i].x = csat((comps[i].x[0] + delta[i][0], comps[i].x[1] + delta[i][1]), AMP_BITS)
        rebuild = [i for i in range(k) if i not in unsubtracted]
        for n in range(0, len(rebuild), 2):
            first = rebuild[n]
            out = (comps[first].w, delta[first])
            add = None
            if n + 1 < len(rebuild):
                second = rebuild[n + 1]
                add = (comps[second].w, csat((-delta[second][0], -delta[second][1]), AMP_BITS))
            self.run_pass(Pass("rebuild", comps[first].w, out=out, add=add, write=True))
            self.cycles += t.groups(ELEMENTS) + t.write_drain()


def solve_cycles(k, timing):
    """Cycles of the Gram solve, from solve start to solve done.

    The solver runs one step at a time: loads and ends take a cycle, a complex
    product four, a real product pair two, and a result is only used after the
    multiplier has drained.
    """
    drain = timing.solve_drain
    cycles = 0
    for j in range(k):
        cycles += 2 + timing.reciprocal                 # diagonal load, end, reciprocal
        if j:
            cycles += j * (2 + drain + 1) + drain       # squares scaled by D
        for _ in range(j + 1, k):
            cycles += 3                                 # row load, inverse
            if j:
                cycles += j * (4 + drain + 2) + drain   # products scaled by D
        if j < k - 1:
            cycles += drain
    for i in range(k):
        cycles += 2                                     # forward
        if i:
            cycles += 4 * i + drain
    cycles += 2 * k + drain                             # scale
    for i in range(k):
        cycles += 2                                     # back
        if i < k - 1:
            cycles += 4 * (k - 1 - i) + drain
    return cycles + 3                                   # finish, done, table write


def detect(samples, positions, max_targets=MAX_TARGETS, thresh=0, lanes=4):
    solver = Solver(positions, Timing(lanes=lanes))
    found, powers = solver.detect(samples, max_targets, thresh)
    return found, solver
