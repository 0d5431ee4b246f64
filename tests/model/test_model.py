"""Reference model checks on the testbench's cases."""

import filecmp
import math
import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import kivu_model as model  # noqa: E402

TABLE = gen_cases.positions()
SCENES = {scene.name: scene for scene in gen_cases.scenes(TABLE)}
TOLERANCE = 16


def distance(a, b):
    return abs(model.wrap16(a - b))


def found_angles(name):
    found, _, _ = gen_cases.solve(SCENES[name], TABLE)
    return [w for w, _ in found]


def assert_near(truth, found):
    for w in truth:
        assert min(distance(w, f) for f in found) <= TOLERANCE, (w, found)


# position table

def test_positions():
    assert TABLE[:64] == list(range(64))
    assert len(set(TABLE)) == model.ELEMENTS
    assert max(TABLE[64:]) <= 255
    assert min(TABLE[64:]) >= 64


# review cases

def single_target(name):
    truth = [w for w, _, _ in SCENES[name].targets]
    found = found_angles(name)
    assert len(found) == 1
    assert_near(truth, found)
    return found[0]


def test_midway():
    assert SCENES["midway"].targets[0][0] % model.COARSE_STEP == model.COARSE_STEP // 2
    single_target("midway")


def test_wrap():
    assert single_target("wrap_plus") > 0
    assert single_target("wrap_minus") < 0
    assert distance(32700, -32740) == 96


def test_close_pair():
    scene = SCENES["close_pair"]
    truth = [w for w, _, _ in scene.targets]
    assert distance(truth[0], truth[1]) < model.COARSE_STEP
    found = found_angles("close_pair")
    assert len(found) == 2
    assert_near(truth, found)


def test_weaker_target():
    scene = SCENES["weak_target"]
    strong, weak = scene.targets
    assert strong[1] / weak[1] >= 10 ** 0.5
    found = found_angles("weak_target")
    assert len(found) == 2
    assert_near([weak[0]], found)


def test_saturated():
    scene = SCENES["saturated"]
    values = gen_cases.samples(scene, TABLE)
    full = [v for pair in values for v in pair if v in (32767, -32768)]
    assert len(full) > model.ELEMENTS
    found, _, _ = gen_cases.solve(scene, TABLE)
    w, amplitude = found[0]
    assert distance(w, scene.targets[0][0]) <= TOLERANCE
    assert amplitude[0] ** 2 + amplitude[1] ** 2 > 32767 ** 2
    for _, (i, q) in found:
        assert -(1 << 22) <= i < (1 << 22)
        assert -(1 << 22) <= q < (1 << 22)


@pytest.mark.parametrize("thresh", [1, 2, 1000])
def test_zero_input_stops(thresh):
    values = [(0, 0)] * model.ELEMENTS
    found, solver = model.detect(values, TABLE, thresh=thresh)
    assert found == []
    assert gen_cases.result_words(found) == [(1 << 3) << 64]


def test_zero_input_without_threshold():
    found = found_angles("zero_free")
    assert found == [-448] * 4


def test_target_limit():
    found = found_angles("limit_two")
    assert len(found) == 2


# Newton step

def test_newton_flat_scene():
    seen = gen_cases.flat_steps(SCENES["newton_flat"], TABLE)
    assert seen
    for c, m1, m2 in seen:
        _, num, _ = gen_cases.step_terms(c, m1, m2)
        assert model.newton_step(c, m1, m2) == (model.STEP_CLAMP if num > 0 else -model.STEP_CLAMP)


def test_newton_step_without_maximum():
    # den = |m1|^2 - Re(conj(c) m2) = 100 + 10000 >= 0, so the step is the clamp in the sign of num
    assert model.newton_step((1000, 0), (0, 10), (-10, 0)) == model.STEP_CLAMP
    assert model.newton_step((1000, 0), (0, -10), (-10, 0)) == -model.STEP_CLAMP
    assert model.newton_step((1000, 0), (0, 10), (0, 0)) == model.STEP_CLAMP
    # den = 0 exactly
    assert model.newton_step((1, 0), (0, -1), (1, 0)) == -model.STEP_CLAMP
    # num = 0 and den = 100
    assert model.newton_step((1000, 0), (10, 0), (0, 0)) == 0


def test_newton_step_direction_and_clamp():
    small = model.newton_step((1 << 14, 0), (0, 100), (1 << 20, 0))
    assert small > 0
    assert model.newton_step((1 << 14, 0), (0, -100), (1 << 20, 0)) == -small
    assert model.newton_step((1 << 14, 0), (0, 1000), (123, 0)) == model.STEP_CLAMP
    assert model.newton_step((1 << 14, 0), (0, -1000), (123, 0)) == -model.STEP_CLAMP
    assert model.newton_step((1 << 14, 0), (100, 0), (1 << 20, 0)) == 0


def test_newton_tie_scene():
    passes = gen_cases.newton_sums(SCENES["newton_tie"], TABLE)
    assert passes
    for c, m1, m2 in passes:
        shift, num, den = gen_cases.step_terms(c, m1, m2)
        n = abs(num) * model.K_STEP
        q2, rest = divmod(n, -2 * den)
        assert (shift, q2, rest) == (0, 23, 0)
        assert abs(model.newton_step(c, m1, m2)) == 12


def test_small_sums_scene():
    # Clearing bit 12 of m2 must change at least one step, so the bit reaches the result.
    changed = 0
    for c, m1, m2 in gen_cases.newton_sums(SCENES["small_sums"], TABLE):
        shift, _, _ = gen_cases.step_terms(c, m1, m2)
        cleared = (m2[0] & ~(1 << 12), m2[1] & ~(1 << 12))
        if shift == 0 and model.newton_step(c, m1, cleared) != model.newton_step(c, m1, m2):
            changed += 1
    assert changed


# true angles across a coarse cell
#
# Noiseless scenes whose final angles are checked against the true ones. For
# one target the error is only the rounding of the last Newton step (half a
# unit) and what the fixed-point sums leave, so we allow 2 units. For two
# targets each Newton pass subtracts the other component at its zoom or refit
# amplitude, and that amplitude error pulls the angle. We allow 16 units there,
# which is 1/16 of the first null of a filled 256-position aperture and leaves
# an uncancelled part about 19 dB under the target.
#
# The threshold of 4 is 6 dB under the coarse power of the weakest target
# (20000 at -10 dB) midway between two atoms, which is about 15, so any
# component past the true count is a false target.

SWEEP_CELL = 8 * model.COARSE_STEP
SWEEP_THRESH = 4
SINGLE_TOLERANCE = 2
PAIR_TOLERANCE = 16
STRONG = 20000

# Offsets in the cell: every 32 units, and starts just past the inflection of
# |c|^2 (about 100 units) and near the middle of the cell.
SINGLE_OFFSETS = sorted(set(range(0, model.COARSE_STEP, 32)) | {116, 500, 511, 513, 560})
PAIR_STRONG = range(0, model.COARSE_STEP, 128)
PAIR_SPACING = list(range(-880, -399, 48)) + list(range(400, 881, 48))
PAIR_DB = (6, 10)

# Points that still miss with the rule of the Newton step fixed, and why.
# biased: the count is right and the last steps are zero, but each angle sits
# where the other component's amplitude error pulls it. The amplitudes are only
# refit after the Newton rounds.
# coarse: the strong target lies 640 units above one atom and 384 below the
# next. With the weak target close by, the sum of the two makes the lower atom
# win the first search, its zoom lands between the targets, and Newton settles
# on a peak of the sum, so a false component follows.
PAIR_MISSES = {
    (128, -496, 6): "biased", (256, -496, 6): "biased", (384, -496, 6): "biased",
    (512, -496, 6): "biased", (768, -496, 6): "biased", (896, -496, 6): "biased",
    (640, -832, 6): "biased", (640, -784, 6): "biased", (640, -592, 6): "biased",
    (640, -496, 6): "biased",
    (640, -688, 10): "coarse", (640, -544, 6): "coarse", (640, -448, 6): "coarse",
    (640, 400, 6): "coarse", (640, 448, 6): "coarse", (640, 448, 10): "coarse",
    (640, 496, 6): "coarse", (640, 496, 10): "coarse", (640, 544, 6): "coarse",
    (640, 544, 10): "coarse", (640, 592, 6): "coarse", (640, 592, 10): "coarse",
    (640, 640, 6): "coarse", (640, 688, 6): "coarse",
}


def sweep_errors(targets):
    scene = gen_cases.Scene("sweep", targets, noise=0, thresh=SWEEP_THRESH)
    found, _, _ = gen_cases.solve(scene, TABLE)
    angles = [w for w, _ in found]
    errors = [min(distance(w, f) for f in angles) if angles else None for w, _, _ in targets]
    return errors, angles


@pytest.mark.parametrize("offset", SINGLE_OFFSETS)
def test_single_target_across_cell(offset):
    truth = SWEEP_CELL + offset
    errors, angles = sweep_errors([(truth, 8000, 0.7)])
    assert len(angles) == 1, angles
    assert errors[0] <= SINGLE_TOLERANCE, (errors, angles)


def pair_points():
    for strong in PAIR_STRONG:
        for spacing in PAIR_SPACING:
            for db in PAIR_DB:
                key = (strong, spacing, db)
                marks = []
                if key in PAIR_MISSES:
                    marks = [pytest.mark.xfail(strict=True, reason=PAIR_MISSES[key])]
                yield pytest.param(strong, spacing, db, marks=marks, id="%d%+d-%ddB" % key)


@pytest.mark.parametrize("strong, spacing, db", list(pair_points()))
def test_pair_across_cell(strong, spacing, db):
    weak = STRONG * 10 ** (-db / 20)
    truth = SWEEP_CELL + strong
    targets = [(truth, STRONG, 0.4), (model.wrap16(truth + spacing), weak, 2.1)]
    errors, angles = sweep_errors(targets)
    assert len(angles) == 2, [model.wrap16(w - truth) for w in angles]
    assert max(errors) <= PAIR_TOLERANCE, (errors, [model.wrap16(w - truth) for w in angles])


# cycle count

@pytest.mark.parametrize("index", range(6))
def test_four_target_cycles(index):
    name = "workload_%d" % index
    found, _, solver = gen_cases.solve(SCENES[name], TABLE, lanes=4)
    assert len(found) == 4
    assert_near([w for w, _, _ in SCENES[name].targets], [w for w, _ in found])
    print("%s: %d cycles at LANES=4, Newton update %d cycles" % (name, solver.cycles, solver.newton_max))
    assert solver.cycles <= 12000
    assert solver.newton_max - 128 // 4 <= 24


# committed cases

def test_cases_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, cwd=ROOT)
    committed = os.path.join(ROOT, "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == [], (mismatch, errors)


@pytest.mark.parametrize("index", range(6))
def test_four_target_cycles_chosen_lanes(index):
    name = "workload_%d" % index
    found, _, solver = gen_cases.solve(SCENES[name], TABLE, lanes=gen_cases.LANES)
    print("%s: %d cycles at LANES=%d, Newton update %d cycles" % (name, solver.cycles, gen_cases.LANES, solver.newton_max))
    assert solver.newton_max - 128 // gen_cases.LANES <= 24
    assert solver.cycles <= 12000


# The specification's cycle table for a four-target detection
CYCLE_TABLE = {2: (10074, 86), 3: (7418, 65), 4: (5978, 54), 5: (5242, 48), 6: (4742, 44)}


@pytest.mark.parametrize("lanes", sorted(CYCLE_TABLE))
def test_cycle_table(lanes):
    found, _, solver = gen_cases.solve(SCENES["workload_0"], TABLE, lanes=lanes)
    assert len(found) == 4
    assert (solver.cycles, solver.newton_max) == CYCLE_TABLE[lanes]


# coarse search by position class

def direct_correlation(solver, w, pending):
    """c of one coarse atom by its own pass, as the search did with 64 passes."""
    c, _, _ = solver.run_pass(model.Pass("coarse", w, out=pending, elements=model.COARSE_ELEMENTS))
    return c


def check_classes(positions, residual, pending):
    solver = model.Solver(positions)
    solver.residual = list(residual)
    for a in range(model.COARSE_PASSES):
        solver.run_pass(model.Pass("coarse", model.wrap16(a * model.COARSE_STEP), out=pending,
                                   elements=model.COARSE_ELEMENTS))
        classes = solver.passes[-1].classes
        for k in range(model.COARSE_CLASSES):
            w = model.wrap16((a + model.COARSE_PASSES * k) * model.COARSE_STEP)
            assert model.combine(classes, k) == direct_correlation(solver, w, pending), (a, k)


class CheckingSolver(model.Solver):
    """A solver that checks every coarse pass's combines against the atoms' own passes."""

    checked = 0

    def run_pass(self, p):
        sums = super().run_pass(p)
        if p.kind == "coarse" and p.atom_w % model.COARSE_STEP == 0 and p.elements == model.COARSE_ELEMENTS:
            kept = len(self.passes)
            for k in range(model.COARSE_CLASSES):
                w = model.wrap16(p.atom_w + k * model.COARSE_PASSES * model.COARSE_STEP)
                direct = model.Solver.run_pass(self, model.Pass("coarse", w, out=p.out, elements=p.elements))[0]
                assert model.combine(p.classes, k) == direct, (p.atom_w, k)
                self.checked += 1
            del self.passes[kept:]
        return sums


@pytest.mark.parametrize("name", sorted(SCENES))
def test_classes_equal_direct_passes(name):
    """Every coarse search of every case: each combine equals the atom's own pass."""
    scene = SCENES[name]
    solver = CheckingSolver(scene.table or TABLE, model.Timing(lanes=gen_cases.LANES))
    found, _ = solver.detect(gen_cases.samples(scene, TABLE), scene.limit, scene.thresh)
    reference, _, _ = gen_cases.solve(scene, TABLE)
    assert found == reference
    assert solver.checked >= model.COARSE_ATOMS
    assert solver.checked % model.COARSE_ATOMS == 0


@pytest.mark.parametrize("seed", range(8))
def test_classes_random(seed):
    """Random positions (any 8-bit values), residuals up to the rails and a pending atom."""
    rng = random.Random(9000 + seed)
    positions = [rng.randrange(256) for _ in range(model.ELEMENTS)]
    rails = [-(1 << 22), (1 << 22) - 1]
    residual = [(rng.choice(rails) if rng.random() < 0.2 else rng.randint(-(1 << 22), (1 << 22) - 1),
                 rng.randint(-(1 << 22), (1 << 22) - 1)) for _ in range(model.ELEMENTS)]
    pending = (model.wrap16(rng.getrandbits(16)), (rng.randint(-(1 << 22), (1 << 22) - 1),
                                                   rng.randint(-(1 << 22), (1 << 22) - 1)))
    check_classes(positions, residual, pending if seed % 2 else None)


def test_peak_rule_ties():
    """The real-valued case: atoms 12 and 52 tie at the maximum and 12 is kept."""
    samples = [(int(round(8000 * math.cos(math.pi * 12288 * p / 32768))), 0) for p in TABLE]
    solver = model.Solver(TABLE)
    solver.load(samples)
    powers = {}
    for a in range(model.COARSE_ATOMS):
        c = direct_correlation(solver, model.wrap16(a * model.COARSE_STEP), None)
        powers[a] = model.power(c)
    top = max(powers.values())
    assert powers[12] == powers[52] == top
    assert [a for a in powers if powers[a] == top] == [12, 52]
    found, coarse_powers = model.Solver(TABLE).detect(samples, 1, 0)
    assert abs(model.wrap16(found[0][0] - 12 * model.COARSE_STEP)) <= 512
    assert model.better(top, 12, top, 52) and not model.better(top, 52, top, 12)
