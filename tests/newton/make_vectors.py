#!/usr/bin/env python3
"""Test vectors of the Newton unit and the peak selector, from the reference model."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import kivu_model as km  # noqa: E402

COMMAND = "python3 tests/newton/make_vectors.py"
TREE_STAGES = 4
STEP_STAGES = 10


def solve_cycles(k):
    """Cycles from the solve_start cycle to solve_done, as the RTL runs them."""
    reciprocal = 14
    diag = sum(1 + (7 * j + 4 if j else 0) + 1 + reciprocal for j in range(k))
    off = 0
    for j in range(k - 1):
        pairs = k - 1 - j
        off += pairs * (1 + (10 * j + 4 if j else 0) + 2) + 4
    forward = sum(2 + (4 * i + 4 if i else 0) for i in range(k))
    scale = 2 * k + 4
    back = sum(2 + (4 * (k - 1 - i) + 4 if i < k - 1 else 0) for i in range(k))
    return 1 + diag + off + forward + scale + back + 2


def hex_of(value, bits):
    return format(value & ((1 << bits) - 1), "x")


# synthetic detections

def positions_for(rng):
    return list(range(64)) + sorted(rng.sample(range(64, 256), 64))


def detection(rng, positions, targets, noise):
    samples = []
    for e in range(km.ELEMENTS):
        re = 0.0
        im = 0.0
        for w, (a, b) in targets:
            angle = math.pi * w * positions[e] / 32768
            re += a * math.cos(angle) - b * math.sin(angle)
            im += a * math.sin(angle) + b * math.cos(angle)
        re += rng.gauss(0, noise)
        im += rng.gauss(0, noise)
        samples.append((km.sat(int(round(re)), 16), km.sat(int(round(im)), 16)))
    return samples


def scenarios(rng):
    """Detections of one, two close and four targets, and a weak pair."""
    yield [(5000, (12000, -3000))], 30
    yield [(-20000, (3000, 4000))], 300
    yield [(3000, (9000, 2000)), (3300, (-5000, 6000))], 40
    yield [(3000, (9000, 2000)), (3600, (-3000, 5000)), (-12000, (4000, -4000)), (20000, (2500, 1000))], 40
    yield [(-31000, (6000, 1000)), (-30500, (2000, 2000)), (8000, (-7000, 0)), (8200, (500, -6500))], 80
    yield [(1000, (200, 100)), (1200, (-150, 180))], 20
    for _ in range(6):
        count = rng.randint(1, 4)
        targets = []
        for _ in range(count):
            w = rng.randint(-32768, 32767)
            amplitude = rng.choice([400, 2000, 8000, 15000])
            phase = rng.uniform(0, 2 * math.pi)
            targets.append((w, (int(amplitude * math.cos(phase)), int(amplitude * math.sin(phase)))))
        yield targets, rng.choice([10, 100, 1000])


class Recorder:
    """Runs the model with its newton_step and solve wrapped, keeping their inputs."""

    def __init__(self):
        self.steps = []
        self.solves = []
        self.searches = []
        self._step = km.newton_step
        self._solve = km.solve

    def __enter__(self):
        def step(c, m1, m2):
            self.steps.append((c, m1, m2))
            return self._step(c, m1, m2)

        def solve(gram, b):
            self.solves.append(([row[:] for row in gram], list(b)))
            return self._solve(gram, b)

        km.newton_step = step
        km.solve = solve
        return self

    def __exit__(self, *args):
        km.newton_step = self._step
        km.solve = self._solve

    def keep_searches(self, solver):
        coarse = [p.classes for p in solver.passes if p.kind == "coarse"]
        zoom = [p.sums[0] for p in solver.passes if p.kind == "zoom"]
        for n in range(len(coarse) // km.COARSE_PASSES):
            run = coarse[n * km.COARSE_PASSES:(n + 1) * km.COARSE_PASSES]
            zoom_run = zoom[n * km.ZOOM_ATOMS:(n + 1) * km.ZOOM_ATOMS]
            self.searches.append((run, zoom_run))


def model_runs(rng):
    recorder = Recorder()
    with recorder:
        for targets, noise in scenarios(rng):
            positions = positions_for(rng)
            samples = detection(rng, positions, targets, noise)
            solver = km.Solver(positions)
            solver.detect(samples, km.MAX_TARGETS, 0)
            recorder.keep_searches(solver)
        # two components at one angle make the Gram matrix singular
        for w in (7000, -15000):
            positions = positions_for(rng)
            samples = detection(rng, positions, [(w, (6000, 3000))], 50)
            solver = km.Solver(positions)
            solver.load(samples)
            comps = [km.Component(w, (5000, 2000)), km.Component(w, (1000, 1000))]
            solver.refit(comps, [1])
            comps = [km.Component(w + 4000, (3000, 0)), km.Component(w, (5000, 2000)),
                     km.Component(w, (1000, 1000))]
            solver.refit(comps, [2])
        # refits at random angles
        for _ in range(12):
            positions = positions_for(rng)
            samples = detection(rng, positions, [(rng.randint(-32768, 32767), (5000, 5000))], 200)
            solver = km.Solver(positions)
            solver.load(samples)
            k = rng.randint(1, 4)
            comps = [km.Component(rng.randint(-32768, 32767), (rng.randint(-9000, 9000), rng.randint(-9000, 9000)))
                     for _ in range(k)]
            solver.refit(comps, [k - 1])
    return recorder


# Newton step

def step_class(c, m1, m2):
    magnitude = max(abs(c[0]), abs(c[1]))
    shift = max(0, magnitude.bit_length() - 15)
    cn = km.csat(km.crne(c, shift), 16)
    m1r = km.crne(m1, shift)
    m2r = km.crne(m2, shift)
    m1n = km.csat(m1r, 24)
    m2n = km.csat(m2r, 32)
    num = cn[0] * m1n[1] - cn[1] * m1n[0]
    den = m1n[0] * m1n[0] + m1n[1] * m1n[1] - (cn[0] * m2n[0] + cn[1] * m2n[1])
    names = set()
    if shift:
        names.add("shift")
    if cn != km.crne(c, shift):
        names.add("c saturated")
    if m1n != m1r:
        names.add("m1 saturated")
    if m2n != m2r:
        names.add("m2 saturated")
    if den >= 0:
        names.add("den >= 0, num %s" % ("zero" if num == 0 else "> 0" if num > 0 else "< 0"))
    elif num == 0:
        names.add("num zero")
    else:
        n = abs(num) * km.K_STEP
        q2, rest = divmod(n, -2 * den)
        if q2 >= 2 * km.STEP_CLAMP:
            names.add("clamp")
        elif q2 & 1 and rest == 0:
            names.add("tie")
    return names


def random_signed(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def designed_step_case(rng):
    """Sums built from chosen normalised values, aiming q2 at 0 to 160."""
    shift = rng.randint(0, 17)
    if shift:
        big = rng.randint(1 << 14, (1 << 15) - 1) * rng.choice([1, -1])
        other = rng.randint(-abs(big), abs(big))
        cn = (big, other) if rng.random() < 0.5 else (other, big)
    else:
        cn = (random_signed(rng, 16), random_signed(rng, 16))
    m1n = (random_signed(rng, rng.randint(4, 24)), random_signed(rng, rng.randint(4, 24)))
    num = cn[0] * m1n[1] - cn[1] * m1n[0]
    q2 = rng.uniform(0.3, 160)
    den = -max(1, int(abs(num) * km.K_STEP / (2 * q2)))
    power = cn[0] * cn[0] + cn[1] * cn[1] or 1
    scale = (m1n[0] * m1n[0] + m1n[1] * m1n[1] - den) // power
    m2n = (km.sat(cn[0] * scale, 32), km.sat(cn[1] * scale, 32))

    def spread(value, bits):
        if not shift:
            return value
        low = rng.randint(-(1 << (shift - 1)), (1 << (shift - 1)) - 1)
        return km.sat(value * (1 << shift) + low, bits)

    c = (spread(cn[0], 32), spread(cn[1], 32))
    m1 = (spread(m1n[0], 40), spread(m1n[1], 40))
    m2 = (spread(m2n[0], 48), spread(m2n[1], 48))
    return c, m1, m2


def random_step_case(rng):
    kind = rng.randrange(7)
    if kind == 0:
        # plain, no shift
        c = (random_signed(rng, 16), random_signed(rng, 16))
        m1 = (random_signed(rng, 24), random_signed(rng, 24))
        m2 = (random_signed(rng, 32), random_signed(rng, 32))
    elif kind == 1:
        # a shift of 1 to 17, sums in proportion
        scale = rng.randint(15, 31)
        c = (random_signed(rng, scale + 1), random_signed(rng, scale + 1))
        m1 = (random_signed(rng, scale + 9), random_signed(rng, scale + 9))
        m2 = (random_signed(rng, scale + 17), random_signed(rng, scale + 17))
    elif kind == 2:
        # full range of every sum
        c = (random_signed(rng, 32), random_signed(rng, 32))
        m1 = (random_signed(rng, 40), random_signed(rng, 40))
        m2 = (random_signed(rng, 48), random_signed(rng, 48))
    elif kind == 3:
        # small c, large moments
        c = (random_signed(rng, rng.randint(2, 20)), random_signed(rng, rng.randint(2, 20)))
        m1 = (random_signed(rng, 40), random_signed(rng, 40))
        m2 = (random_signed(rng, 48), random_signed(rng, 48))
    elif kind == 4:
        # powers of two and halves, where the magnitude and the rounding turn over
        def edge(bits):
            k = rng.randint(0, bits - 1)
            value = rng.choice([1 << k, -(1 << k), (1 << k) - 1, -(1 << k) + 1, 3 << max(0, k - 2)])
            return km.sat(value, bits)
        c = (edge(32), edge(32))
        m1 = (edge(40), edge(40))
        m2 = (edge(48), edge(48))
    elif kind == 5:
        # a real peak: m2 near the curvature that makes den negative
        c = (random_signed(rng, 16), random_signed(rng, 16))
        m1 = (random_signed(rng, 20), random_signed(rng, 20))
        target = rng.randint(-(1 << 40), 1 << 36)
        power = c[0] * c[0] + c[1] * c[1] or 1
        scale = (m1[0] * m1[0] + m1[1] * m1[1] - target) // power
        m2 = (km.sat(c[0] * scale, 32), km.sat(c[1] * scale, 32))
    else:
        # a small step in a large peak
        c = (rng.randint(20000, 32767) * rng.choice([1, -1]), random_signed(rng, 12))
        m1 = (random_signed(rng, 14), random_signed(rng, 14))
        m2 = (km.sat(-c[0] * rng.randint(100, 60000), 32), random_signed(rng, 20))
    return c, m1, m2


def tie_case(rng):
    """Sums whose quotient q2 is odd and exact, so the step is a tie."""
    while True:
        q2 = rng.randrange(1, 128, 2)
        t = rng.randint(1, 2000)
        num = q2 * t * rng.choice([1, -1])
        den = -t * (km.K_STEP // 2)
        a = random_signed(rng, 20)
        m2_0 = a * a + num * num - den
        if abs(num) < (1 << 23) and -(1 << 31) <= m2_0 < (1 << 31):
            return (1, 0), (a, num), (m2_0, random_signed(rng, 32))


def clamp_case(rng):
    c = (random_signed(rng, 16), random_signed(rng, 16))
    m1 = (random_signed(rng, 24), random_signed(rng, 24))
    num = c[0] * m1[1] - c[1] * m1[0]
    power = c[0] * c[0] + c[1] * c[1] or 1
    den = -max(1, abs(num) * km.K_STEP // (2 * rng.randint(120, 4000)))
    scale = (m1[0] * m1[0] + m1[1] * m1[1] - den) // power
    return c, m1, (km.sat(c[0] * scale, 32), km.sat(c[1] * scale, 32))


def flat_case(rng):
    """Sums with no maximum (den >= 0), num of either sign or zero."""
    shift = rng.choice([0, 0, rng.randint(1, 16)])
    cn = (random_signed(rng, 16), random_signed(rng, 16))
    if rng.random() < 0.25:
        # m1 a real multiple of c, so num is exactly zero
        t = rng.randint(-200, 200)
        m1n = (cn[0] * t, cn[1] * t)
    else:
        m1n = (random_signed(rng, rng.randint(2, 23)), random_signed(rng, rng.randint(2, 23)))
    # Re(conj(c) m2) <= 0 keeps den = |m1|^2 - Re(conj(c) m2) >= 0
    scale = rng.randint(0, 1 << 15) if rng.random() < 0.8 else 0
    m2n = (km.sat(-cn[0] * scale, 32), km.sat(-cn[1] * scale, 32))
    grow = 1 << shift
    return ((cn[0] * grow, cn[1] * grow), (m1n[0] * grow, m1n[1] * grow),
            (km.sat(m2n[0] * grow, 48), km.sat(m2n[1] * grow, 48)))


def write_step(path, rng, recorder):
    cases = list(recorder.steps)
    cases += [random_step_case(rng) for _ in range(1600)]
    cases += [designed_step_case(rng) for _ in range(1600)]
    cases += [tie_case(rng) for _ in range(120)]
    cases += [clamp_case(rng) for _ in range(120)]
    cases += [
        ((0, 0), (0, 0), (0, 0)),
        ((-(1 << 31), -(1 << 31)), (-(1 << 39), (1 << 39) - 1), (-(1 << 47), (1 << 47) - 1)),
        (((1 << 31) - 1, 5), ((1 << 39) - 1, -(1 << 39)), ((1 << 47) - 1, -(1 << 47))),
        ((-(1 << 15), 0), (12345, -(1 << 23)), (-(1 << 31), 0)),
        ((1 << 15, 1 << 15), (1 << 23, 1 << 23), (1 << 31, 1 << 31)),
        ((0, 0), (1000, 1000), (-5, 7)),
        ((100, 0), (0, 0), (1 << 20, 0)),
        # no maximum: den >= 0 with num > 0, num < 0 and num zero, den = 0 exactly
        ((1000, 0), (0, 10), (-10, 0)),
        ((1000, 0), (0, -10), (-10, 0)),
        ((1000, 0), (10, 0), (0, 0)),
        ((1, 0), (0, 1), (1, 0)),
        ((1, 0), (0, -1), (1, 0)),
        ((0, 0), (0, 0), (5, -5)),
    ]
    cases += [flat_case(rng) for _ in range(120)]
    counts = {}
    for c, m1, m2 in cases:
        for name in step_class(c, m1, m2):
            counts[name] = counts.get(name, 0) + 1
    lines = []
    angles = [rng.randint(-32768, 32767) for _ in range(km.MAX_TARGETS)]
    lines.append("W " + " ".join(hex_of(w, 16) for w in angles))
    for n, (c, m1, m2) in enumerate(cases):
        # bursts of back-to-back sums, then gaps of every length
        gap = 0 if (n // 16) % 2 == 0 else rng.choice([1, 2, 5, 13, 14, 20])
        j = rng.randrange(km.MAX_TARGETS)
        if rng.random() < 0.02:
            lines.append("R")
        angles[j] = km.wrap16(angles[j] + km.newton_step(c, m1, m2))
        fields = [hex_of(gap, 8), hex_of(j, 2), hex_of(c[0], 32), hex_of(c[1], 32),
                  hex_of(m1[0], 40), hex_of(m1[1], 40), hex_of(m2[0], 48), hex_of(m2[1], 48),
                  hex_of(angles[j], 16)]
        lines.append("N " + " ".join(fields))
    summary = ", ".join(f"{name} {counts[name]}" for name in sorted(counts))
    write(path, [f"# {len(cases)} steps, {len(recorder.steps)} from model runs: {summary}"] + lines)


# insert

def write_insert(path, rng):
    lines = []
    values = [0, 63, 64, 65, 191, 192, 193, -64, -65, -192, (1 << 29) - 64, (1 << 29) + 64, (1 << 31) - 1,
              -(1 << 31), -(1 << 29) - 64, -(1 << 29) - 65, (1 << 29) - 65]
    values += [random_signed(rng, rng.randint(2, 32)) for _ in range(300)]
    for n, re in enumerate(values):
        im = rng.choice(values)
        k = n % km.MAX_TARGETS
        w = random_signed(rng, 16)
        x = km.csat(km.crne((re, im), 7), km.AMP_BITS)
        lines.append("X " + " ".join([hex_of(k, 2), hex_of(w, 16), hex_of(re, 32), hex_of(im, 32),
                                       hex_of(x[0], 23), hex_of(x[1], 23)]))
    write(path, [f"# {len(values)} inserts"] + lines)


# solve

def random_gram(rng, k):
    gram = [[None] * k for _ in range(k)]
    for i in range(k):
        for j in range(i, k):
            gram[i][j] = (random_signed(rng, 32), random_signed(rng, 32))
    b = [(random_signed(rng, 32), random_signed(rng, 32)) for _ in range(k)]
    return gram, b


def scaled_gram(rng, k):
    """A well-formed Gram matrix with a strong diagonal and random b."""
    gram = [[None] * k for _ in range(k)]
    for i in range(k):
        for j in range(i, k):
            if i == j:
                gram[i][j] = (rng.randint(1 << 20, 1 << 22), random_signed(rng, 8))
            else:
                gram[i][j] = (random_signed(rng, 22), random_signed(rng, 22))
    b = [(random_signed(rng, 30), random_signed(rng, 30)) for _ in range(k)]
    return gram, b


def zero_pivot(gram, k):
    """True when the model's factorisation meets a diagonal entry of zero or less."""
    pivots = []
    original = km.reciprocal

    def keep(d):
        pivots.append(d)
        return original(d)

    km.reciprocal = keep
    try:
        km.solve(gram, [(0, 0)] * k)
    finally:
        km.reciprocal = original
    return any(d <= 0 for d in pivots)


def tie_gram(rng, k):
    """Pivots of 2^14 and 2^15 and halves off the diagonal, so that many products end in an exact half."""
    gram = [[None] * k for _ in range(k)]
    for i in range(k):
        for j in range(i, k):
            if i == j:
                gram[i][j] = (rng.choice([1 << 21, 1 << 22]), 0)
            else:
                gram[i][j] = tuple(rng.choice([1 << 20, 3 << 19, -(1 << 20), rng.randrange(-99, 99, 2) << 7, 0])
                                   for _ in range(2))
    b = [tuple(rng.choice([rng.randrange(-999, 999, 2), 1 << 13, -(3 << 12), rng.randrange(-(1 << 20), 1 << 20)])
               for _ in range(2)) for _ in range(k)]
    return gram, b


def stressed_gram(rng, k):
    """Small pivots under large entries, so that D, L, the vector and the corrections saturate."""
    gram = [[None] * k for _ in range(k)]
    for i in range(k):
        for j in range(i, k):
            if i == j:
                gram[i][j] = (rng.randint(1 << 7, 1 << rng.randint(8, 20)), random_signed(rng, 10))
            else:
                gram[i][j] = (random_signed(rng, rng.randint(20, 32)), random_signed(rng, rng.randint(20, 32)))
    b = [(random_signed(rng, 32), random_signed(rng, 32)) for _ in range(k)]
    return gram, b


def write_solve(path, rng, recorder):
    cases = list(recorder.solves)
    for k in range(1, km.MAX_TARGETS + 1):
        cases += [random_gram(rng, k) for _ in range(6)]
        cases += [scaled_gram(rng, k) for _ in range(6)]
        cases += [tie_gram(rng, k) for _ in range(8)]
        cases += [stressed_gram(rng, k) for _ in range(8)]
    # a zero and a negative pivot
    cases.append(([[(0, 0), (5000, 0)], [None, (1 << 21, 0)]], [(1 << 20, 0), (3, 4)]))
    cases.append(([[(-(1 << 21), 0), (5000, 7)], [None, (1 << 21, 0)]], [(1 << 20, 0), (3, 4)]))
    cases.append(([[(128 * 16, 0)]], [(1 << 30, -(1 << 30))]))
    lines = []
    singular = 0
    for gram, b in cases:
        k = len(b)
        for i in range(k):
            for j in range(i, k):
                lines.append("G " + " ".join([hex_of(i, 2), hex_of(j, 2), hex_of(gram[i][j][0], 32),
                                               hex_of(gram[i][j][1], 32)]))
            lines.append("B " + " ".join([hex_of(i, 2), hex_of(b[i][0], 32), hex_of(b[i][1], 32)]))
        x = []
        for n in range(km.MAX_TARGETS):
            amplitude = rng.choice([22, 14, 5])
            x.append((random_signed(rng, amplitude), random_signed(rng, amplitude)))
            lines.append("X " + " ".join([hex_of(n, 2), hex_of(0, 16), hex_of(x[n][0] << 7, 32),
                                           hex_of(x[n][1] << 7, 32), hex_of(x[n][0], 23), hex_of(x[n][1], 23)]))
        delta = km.solve(gram, b)
        if zero_pivot(gram, k):
            singular += 1
        fields = [hex_of(k, 3), hex_of(solve_cycles(k), 16)]
        for n in range(km.MAX_TARGETS):
            d = delta[n] if n < k else (0, 0)
            fields += [hex_of(d[0], 23), hex_of(d[1], 23)]
        for n in range(km.MAX_TARGETS):
            new = km.csat((x[n][0] + delta[n][0], x[n][1] + delta[n][1]), km.AMP_BITS) if n < k else x[n]
            fields += [hex_of(new[0], 23), hex_of(new[1], 23)]
        lines.append("S " + " ".join(fields))
    write(path, [f"# {len(cases)} solves, {len(recorder.solves)} from model runs, {singular} with a zero pivot"] + lines)


# peak

def best_of(values):
    best = None
    for n, c in enumerate(values):
        pw = km.power(c)
        if best is None or pw > best[0]:
            best = (pw, n, c)
    return best


def correlations(classes):
    """The 64 coarse correlations of a search, in atom order, from its class sums."""
    values = [None] * km.COARSE_ATOMS
    for a, sums in enumerate(classes):
        for k in range(km.COARSE_CLASSES):
            values[a + km.COARSE_PASSES * k] = km.combine(sums, k)
    return values


def class_sums(values):
    """Class sums whose combines give the 64 correlations, each part a multiple of 4.

    S_m = (1/4) sum_k c(a + 16 k) j^(m k), the inverse of the combine.
    """
    classes = []
    for a in range(km.COARSE_PASSES):
        sums = []
        for m in range(km.COARSE_CLASSES):
            re = 0
            im = 0
            for k in range(km.COARSE_CLASSES):
                part = km.rotate(values[a + km.COARSE_PASSES * k], m * k)
                re += part[0]
                im += part[1]
            assert re % 4 == 0 and im % 4 == 0
            sums.append((re // 4, im // 4))
        classes.append(tuple(sums))
    assert correlations(classes) == list(values)
    return classes


def quarter(value):
    """A part rounded down to a multiple of 4, so that class sums stay whole."""
    return value - value % 4


def random_coarse(rng, bits):
    return [(quarter(random_signed(rng, bits)), quarter(random_signed(rng, bits))) for _ in range(km.COARSE_ATOMS)]


def write_peak(path, rng, recorder):
    # Searches are 64 coarse correlations in atom order, sent as class sums, and 8
    # zoom totals. The expected best comes from a scan of the atoms 0 to 63 with a
    # strict comparison, independent of the order in which they arrive.
    searches = [(correlations(classes), zoom) for classes, zoom in recorder.searches]
    for _ in range(8):
        coarse = random_coarse(rng, 30)
        zoom = [(random_signed(rng, 30), random_signed(rng, 30)) for _ in range(km.ZOOM_ATOMS)]
        searches.append((coarse, zoom))
    # equal powers at several indices, so the lowest index must win
    for _ in range(4):
        base = (quarter(random_signed(rng, 28)), quarter(random_signed(rng, 28)))
        coarse = random_coarse(rng, 20)
        for n in rng.sample(range(km.COARSE_ATOMS), 4):
            coarse[n] = rng.choice([base, (-base[0], base[1]), (base[1], base[0]), (-base[1], -base[0])])
        zoom = [(random_signed(rng, 20), random_signed(rng, 20)) for _ in range(km.ZOOM_ATOMS)]
        for n in rng.sample(range(km.ZOOM_ATOMS), 3):
            zoom[n] = rng.choice([base, (base[0], -base[1])])
        searches.append((coarse, zoom))
    # equal powers where the higher index arrives first: 52 (pass 4) before 12
    # (pass 12), and 48 (pass 0) before 1 (pass 1)
    for first, second in ((52, 12), (48, 1)):
        base = (quarter(random_signed(rng, 28)), quarter(random_signed(rng, 28)))
        coarse = random_coarse(rng, 20)
        coarse[first] = base
        coarse[second] = (base[0], -base[1])
        zoom = [(random_signed(rng, 20), random_signed(rng, 20)) for _ in range(km.ZOOM_ATOMS)]
        searches.append((coarse, zoom))
    # the best at the last atom of each run
    for _ in range(6):
        coarse = random_coarse(rng, 24)
        coarse[-1] = (quarter(rng.randint(1 << 25, 1 << 29)), quarter(random_signed(rng, 24)))
        zoom = [(random_signed(rng, 24), random_signed(rng, 24)) for _ in range(km.ZOOM_ATOMS)]
        zoom[-1] = (random_signed(rng, 24), rng.randint(1 << 25, 1 << 29))
        searches.append((coarse, zoom))
    # full-scale zoom c, whose power needs 48 bits, and coarse c at the ends of
    # the 30-bit combine, past the largest that a pass can give (2^28.6)
    extreme = random_coarse(rng, 28)
    extreme[5] = (-(1 << 29), -(1 << 29))
    extreme[37] = ((1 << 29) - 4, -(1 << 29))
    searches.append((extreme, [((1 << 31) - 1, -(1 << 31))] * km.ZOOM_ATOMS))
    # exact halves in the rounding of c decide between two atoms
    for _ in range(4):
        x = rng.randrange(2, 1 << 20, 2)
        coarse = random_coarse(rng, 20)
        first, second = sorted(rng.sample(range(km.COARSE_ATOMS), 2))
        coarse[first] = (x * 256 + 4 * rng.randint(-31, 31), 0)
        coarse[second] = (x * 256 + 128, 0)
        zoom = [(random_signed(rng, 20), random_signed(rng, 20)) for _ in range(km.ZOOM_ATOMS)]
        zoom[2] = (0, -x * 256 - 100)
        zoom[6] = (0, -x * 256 - 128)
        searches.append((coarse, zoom))
    lines = []
    for n, (coarse, zoom) in enumerate(searches):
        best = best_of(coarse)
        choice = rng.randrange(4) if n % 2 else rng.randrange(2)
        if choice == 0:
            thresh = best[0] >> 16
        elif choice == 1:
            thresh = (best[0] >> 16) + 1
        elif choice == 2:
            thresh = rng.randrange(1 << 32)
        else:
            thresh = 0
        stop = (best[0] >> 16) < thresh
        coarse_w = km.wrap16(best[1] * km.COARSE_STEP)
        lines.append("T " + hex_of(thresh, 32))
        for a, sums in enumerate(class_sums(coarse)):
            lines.append("Q " + " ".join([hex_of(a, 6)] + [hex_of(s[p], 32) for s in sums for p in range(2)]))
        lines.append("C " + " ".join([hex_of(coarse_w, 16), hex_of(int(stop), 1)]))
        zoom_best = best_of(zoom)
        zoom_w = km.wrap16(coarse_w + (2 * zoom_best[1] - 7) * (km.ZOOM_STEP // 2))
        for z, c in enumerate(zoom):
            lines.append("P " + " ".join([hex_of(1, 1), hex_of(z, 6), hex_of(c[0], 32), hex_of(c[1], 32)]))
        c = zoom_best[2]
        lines.append("Z " + " ".join([hex_of(zoom_w, 16), hex_of(c[0], 32), hex_of(c[1], 32)]))
        # the zoom result goes into the table as the engine passes it on
        k = n % km.MAX_TARGETS
        x = km.csat(km.crne(c, 7), km.AMP_BITS)
        lines.append("I " + " ".join([hex_of(k, 2), hex_of(zoom_w, 16), hex_of(x[0], 23), hex_of(x[1], 23)]))
    write(path, [f"# {len(searches)} searches, {len(recorder.searches)} from model runs"] + lines)


# detections replayed pass by pass, with idle gaps and resets

GATES = ["hop_c", "hop_moments", "hop_out", "group", "total", "step", "insert", "component0", "component1",
         "component2", "component3", "solver", "class", "stage0", "stage1", "stage2", "stage3"]


def coarse_decision(classes, thresh):
    best = None
    for a, sums in enumerate(classes):
        for k in range(km.COARSE_CLASSES):
            index = a + km.COARSE_PASSES * k
            pw = km.power(km.combine(sums, k))
            if best is None or km.better(pw, index, best[0], best[1]):
                best = (pw, index)
    return km.wrap16(best[1] * km.COARSE_STEP), (best[0] >> 16) < thresh


def replay(solver, found, thresh, gaps):
    """The Newton unit's view of one detection, from the passes the model ran.

    gaps names the idle stretches to put in: "search" before the coarse search,
    "newton" inside a Newton set, "refit" between the Gram and the correlate
    totals, and "solve" between the last total and the solve start.
    """
    passes = list(solver.passes)
    lines = ["L", "T " + hex_of(thresh, 32)]
    comps = []
    unsubtracted = []
    delta = []
    at = 0

    def take(kind):
        nonlocal at
        p = passes[at]
        assert p.kind == kind, (p.kind, kind)
        at += 1
        return p

    while at < len(passes):
        if "search" in gaps and comps:
            lines.append("D " + hex_of(gaps["search"], 16))
        classes = [take("coarse").classes for _ in range(km.COARSE_PASSES)]
        for a, sums in enumerate(classes):
            lines.append("Q " + " ".join([hex_of(a, 6)] + [hex_of(s[p], 32) for s in sums for p in range(2)]))
        coarse_w, stop = coarse_decision(classes, thresh)
        lines.append("C " + hex_of(coarse_w, 16) + " " + hex_of(int(stop), 1))
        if stop:
            break
        zoom = None
        for z in range(km.ZOOM_ATOMS):
            p = take("zoom")
            c = p.sums[0]
            lines.append("P " + " ".join([hex_of(1, 1), hex_of(z, 6), hex_of(c[0], 32), hex_of(c[1], 32)]))
            if zoom is None or km.power(c) > zoom[0]:
                zoom = (km.power(c), p.atom_w, c)
        lines.append("Z " + " ".join([hex_of(zoom[1], 16), hex_of(zoom[2][0], 32), hex_of(zoom[2][1], 32)]))
        new = len(comps)
        comps.append([zoom[1], km.csat(km.crne(zoom[2], 7), km.AMP_BITS)])
        lines.append("F " + " ".join([hex_of(new, 2), hex_of(comps[new][0], 16), hex_of(comps[new][1][0], 23),
                                       hex_of(comps[new][1][1], 23)]))
        unsubtracted.append(new)
        first = [i for i in unsubtracted if i != new]
        order = first + [new] + [i for i in range(len(comps)) if i != new and i not in first]
        for update in range(km.NEWTON_ROUNDS * len(order)):
            j = order[update % len(order)]
            p = take("newton")
            assert p.atom_w == comps[j][0]
            c, m1, m2 = p.sums
            comps[j][0] = km.wrap16(comps[j][0] + km.newton_step(c, m1, m2))
            unsubtracted = [j]
            if "newton" in gaps and update == len(order):
                lines.append("D " + hex_of(gaps["newton"], 16))
            lines.append("M " + " ".join([hex_of(j, 2), hex_of(c[0], 32), hex_of(c[1], 32), hex_of(m1[0], 40),
                                           hex_of(m1[1], 40), hex_of(m2[0], 48), hex_of(m2[1], 48),
                                           hex_of(comps[j][0], 16)]))
        k = len(comps)
        gram = [[None] * k for _ in range(k)]
        for i in range(k):
            for j in range(i, k):
                gram[i][j] = take("gram").sums[0]
                lines.append("E " + " ".join([hex_of(3, 3), hex_of(4 * i + j, 6), hex_of(gram[i][j][0], 32),
                                               hex_of(gram[i][j][1], 32)]))
        if "refit" in gaps:
            lines.append("D " + hex_of(gaps["refit"], 16))
        b = []
        for i in range(k):
            b.append(take("correlate").sums[0])
            lines.append("E " + " ".join([hex_of(4, 3), hex_of(i, 6), hex_of(b[i][0], 32), hex_of(b[i][1], 32)]))
        if "solve" in gaps:
            lines.append("D " + hex_of(gaps["solve"], 16))
        delta = km.solve(gram, b)
        for i in range(k):
            comps[i][1] = km.csat((comps[i][1][0] + delta[i][0], comps[i][1][1] + delta[i][1]), km.AMP_BITS)
        fields = [hex_of(k, 3), hex_of(solve_cycles(k), 16)]
        for n in range(km.MAX_TARGETS):
            d = delta[n] if n < k else (0, 0)
            fields += [hex_of(d[0], 23), hex_of(d[1], 23)]
        for n in range(km.MAX_TARGETS):
            x = comps[n][1] if n < k else (0, 0)
            fields += [hex_of(x[0], 23), hex_of(x[1], 23)]
        lines.append("V " + " ".join(fields))
        while at < len(passes) and passes[at].kind == "rebuild":
            c = take("rebuild").sums[0]
            lines.append("E " + " ".join([hex_of(5, 3), hex_of(0, 6), hex_of(c[0], 32), hex_of(c[1], 32)]))
    assert at == len(passes)
    assert [(w, tuple(x)) for w, x in comps] == [(w, tuple(x)) for w, x in found]
    for n in range(km.MAX_TARGETS):
        w, x = comps[n] if n < len(comps) else (0, (0, 0))
        d = delta[n] if n < len(delta) else (0, 0)
        lines.append("U " + " ".join([hex_of(n, 2), hex_of(w, 16), hex_of(x[0], 23), hex_of(x[1], 23),
                                       hex_of(d[0], 23), hex_of(d[1], 23)]))
    return lines, len(comps)


def sequence_detection(rng, count, max_targets=km.MAX_TARGETS, stop_after=None, gaps=None):
    """A model detection of count targets and its replay lines.

    With stop_after the threshold sits just above the best coarse power of that
    search, so the search stops there.
    """
    positions = positions_for(rng)
    targets = []
    for _ in range(count):
        w = rng.randint(-32768, 32767)
        amplitude = rng.choice([3000, 8000, 15000])
        phase = rng.uniform(0, 2 * math.pi)
        targets.append((w, (int(amplitude * math.cos(phase)), int(amplitude * math.sin(phase)))))
    samples = detection(rng, positions, targets, 40)
    thresh = 0
    if stop_after is not None:
        solver = km.Solver(positions)
        _, powers = solver.detect(samples, max_targets, 0)
        thresh = (powers[stop_after] >> 16) + 1
    solver = km.Solver(positions)
    found, _ = solver.detect(samples, max_targets, thresh)
    return replay(solver, found, thresh, gaps or {})


# where each reset lands: gate, cycles of reset, and how many of the gate's
# open cycles pass first
RESETS = [
    ("hop_c", 3, 1),          # the S3 load of the first coarse pass
    ("hop_moments", 2, 24),   # the first Newton sums
    ("hop_out", 3, 20),       # a coarse pass in the second stage
    ("group", 4, 33),         # a zoom total in the adder tree
    ("total", 2, 45),         # a Newton total
    ("step", 3, 4),           # the middle of the first Newton update
    ("step", 2, 8),           # its last cycle
    ("insert", 3, 0),         # the first insert
    ("component0", 3, 0),     # the table clear at the start
    ("component0", 2, 2),     # an angle write
    ("component1", 3, 1),
    ("component2", 3, 1),
    ("component3", 4, 1),
    ("solver", 3, 0),         # the first Gram total
    ("solver", 3, 18),        # the middle of the first solve
    ("solver", 2, 60),        # the middle of the second solve
    ("class", 3, 5),
    ("stage0", 3, 2),
    ("stage1", 2, 9),
    ("stage2", 3, 40),        # a zoom atom
    ("stage3", 5, 63),        # the last atom of the coarse search
]


def write_sequence(path, rng):
    lines = []
    counts = []

    def add(block):
        body, found = block
        lines.extend(body)
        counts.append(found)

    # every gate through its windows at the shortest spacing
    add(sequence_detection(rng, 4))
    add(sequence_detection(rng, 1))
    add(sequence_detection(rng, 3, stop_after=2))
    add(sequence_detection(rng, 4, max_targets=2))
    # idle stretches inside and between refits
    lines.append("D " + hex_of(400, 16))
    add(sequence_detection(rng, 3, gaps={"search": 300, "newton": 250, "refit": 300, "solve": 300}))
    lines.append("D " + hex_of(500, 16))
    add(sequence_detection(rng, 2, gaps={"refit": 700, "solve": 450}))
    # a reset in each gate's window, then a fresh detection
    for gate, length, skip in RESETS:
        assert gate in GATES
        body, found = sequence_detection(rng, 4)
        lines.append(f"J {gate} {hex_of(length, 8)} {hex_of(skip, 16)}")
        lines.extend(body)
        lines.append("K " + hex_of(40, 8))
        add(sequence_detection(rng, rng.choice([1, 2, 3])))
    write(path, [f"# {len(counts)} detections replayed ({sum(counts)} components), "
                 f"{len(RESETS)} resets inside a gate's window"] + lines)


def write(path, lines):
    path.write_text("\n".join([f"# generated by: {COMMAND}"] + lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases" / "newton")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    recorder = model_runs(rng)
    write_step(args.out / "step.txt", rng, recorder)
    write_insert(args.out / "insert.txt", rng)
    write_solve(args.out / "solve.txt", rng, recorder)
    write_peak(args.out / "peak.txt", rng, recorder)
    write_sequence(args.out / "sequence.txt", random.Random(args.seed + 1))


if __name__ == "__main__":
    main()
