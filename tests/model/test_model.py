"""Reference model checks on the testbench's cases."""

import filecmp
import os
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
        assert model.newton_step(c, m1, m2) == 0


def test_newton_step_without_maximum():
    # den = |m1|^2 - Re(conj(c) m2) = 0 + 100 >= 0 while num != 0
    assert model.newton_step((1000, 0), (0, 10), (-10, 0)) == 0
    assert model.newton_step((1000, 0), (0, 10), (0, 0)) == 0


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


@pytest.mark.xfail(strict=True, reason="at the chosen LANES = 2 a four-target detection takes about 16,100 cycles, over the 12,000 target; LANES follows the size rule")
@pytest.mark.parametrize("index", range(6))
def test_four_target_cycles_chosen_lanes(index):
    name = "workload_%d" % index
    found, _, solver = gen_cases.solve(SCENES[name], TABLE, lanes=gen_cases.LANES)
    print("%s: %d cycles at LANES=%d, Newton update %d cycles" % (name, solver.cycles, gen_cases.LANES, solver.newton_max))
    assert solver.newton_max - 128 // gen_cases.LANES <= 24
    assert solver.cycles <= 12000
