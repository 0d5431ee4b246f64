#!/usr/bin/env python3
"""Write the testbench's detections and expected results from the reference model."""

import argparse
import math
import os
import random
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kivu_model as model

COMMAND = "python3 model/gen_cases.py"
POSITION_SEED = 7
SHIFTED_SEED = 11
LANES = 2
WORDS_PER_CASE = 1 + model.MAX_TARGETS
BEATS = 32


@dataclass
class Scene:
    name: str
    targets: list               # (w, amplitude, phase in radians)
    noise: float = 30.0
    seed: int = 1
    thresh: int = 0
    limit: int = model.MAX_TARGETS
    note: str = ""
    points: dict = field(default_factory=dict)      # element: (I, Q) in place of the sum
    table: list = None                              # own position table, else the standard one


def positions():
    """Elements 0..63 on the half-wavelength grid, 64..127 spread up to 255."""
    rng = random.Random(POSITION_SEED)
    return list(range(64)) + sorted(rng.sample(range(64, 256), 64))


def samples(scene, table):
    table = scene.table or table
    rng = random.Random(scene.seed)
    result = []
    for e in range(model.ELEMENTS):
        if scene.points:
            result.append(scene.points.get(e, (0, 0)))
            continue
        re = 0.0
        im = 0.0
        for w, amplitude, angle in scene.targets:
            theta = math.pi * w / 32768 * table[e] + angle
            re += amplitude * math.cos(theta)
            im += amplitude * math.sin(theta)
        if scene.noise:
            re += rng.gauss(0.0, scene.noise)
            im += rng.gauss(0.0, scene.noise)
        result.append((model.sat(int(round(re)), 16), model.sat(int(round(im)), 16)))
    return result


def solve(scene, table, lanes=LANES):
    solver = model.Solver(scene.table or table, model.Timing(lanes=lanes))
    found, powers = solver.detect(samples(scene, table), scene.limit, scene.thresh)
    return found, powers, solver


# Newton passes seen by the model

def step_terms(c, m1, m2):
    """Normalising shift, num and den of a Newton pass, as newton_step forms them."""
    magnitude = max(abs(c[0]), abs(c[1]))
    shift = max(0, magnitude.bit_length() - 15)
    cn = model.csat(model.crne(c, shift), 16)
    m1n = model.csat(model.crne(m1, shift), 24)
    m2n = model.csat(model.crne(m2, shift), 32)
    num = cn[0] * m1n[1] - cn[1] * m1n[0]
    den = m1n[0] * m1n[0] + m1n[1] * m1n[1] - (cn[0] * m2n[0] + cn[1] * m2n[1])
    return shift, num, den


def newton_sums(scene, table):
    """(c, m1, m2) of every Newton pass of a scene, in order."""
    seen = []
    original = model.newton_step

    def spy(c, m1, m2):
        seen.append((c, m1, m2))
        return original(c, m1, m2)

    model.newton_step = spy
    try:
        solve(scene, table)
    finally:
        model.newton_step = original
    return seen


def flat_steps(scene, table):
    """Newton passes of a scene with no maximum (den >= 0) and num not zero."""
    seen = []
    for sums in newton_sums(scene, table):
        _, num, den = step_terms(*sums)
        if den >= 0 and num != 0:
            seen.append(sums)
    return seen


def find_flat_scene(table):
    """First single-target scene, by seed, with a Newton pass that has no maximum."""
    for seed in range(200):
        rng = random.Random(5000 + seed)
        w = rng.randint(-32768, 32767)
        scene = Scene("newton_flat", [(w, 6000, rng.uniform(0, 2 * math.pi))],
                      noise=30, seed=5000 + seed,
                      note="strong target, later Newton passes on noise have den >= 0")
        if flat_steps(scene, table):
            return scene
    raise RuntimeError("no scene with a flat Newton pass in 200 seeds")


# Newton passes on tiny sums

# Samples at elements 0 and 1 alone (positions 0 and 1) give c = P0 + P1 and
# m1 = m2 = P1 in a Newton pass, so num = Im(conj(P0) P1), den = -Re(conj(P0) P1),
# and the sums stay below the normalising shift. Element 0 is never turned, so P0
# is its sample, and a unit sample at element 1 stays (-1, 0) for angles within
# about 30 degrees. With P0 = (-907, -1) we get q2 = 41722 / (2 * 907) = 23 exactly,
# a tie with an odd half, because K_STEP = 2 * 23 * 907.
def small_sum_scenes():
    return [
        Scene("newton_tie", [], noise=0, limit=1, points={0: (-907, -1), 1: (-1, 0)},
              note="every Newton step an exact tie of q2 = 23"),
        Scene("small_sums", [], noise=0, limit=1, points={2: (18, 193), 37: (12, -140)},
              note="m2 keeps its low bits, no normalising shift"),
    ]


# scenes

def workload_scene(index):
    rng = random.Random(100 + index)
    while True:
        ws = [rng.randint(-32768, 32767) for _ in range(4)]
        gaps = [abs(model.wrap16(a - b)) for a in ws for b in ws if a is not b]
        if min(gaps) > 4096:
            break
    targets = [(w, rng.choice([1500, 2500, 4000, 6000]), rng.uniform(0, 2 * math.pi)) for w in ws]
    return Scene("workload_%d" % index, targets, seed=100 + index, note="four targets")


def single_scene(index):
    rng = random.Random(200 + index)
    target = (rng.randint(-32768, 32767), 5000, rng.uniform(0, 2 * math.pi))
    return Scene("single_%d" % index, [target], seed=200 + index, limit=1, note="one target")


# coarse search

def coarse_powers(scene, table):
    """Powers of atoms 0..63 in the first coarse search, from the model's unit functions."""
    table = scene.table or table
    values = samples(scene, table)
    powers = []
    for a in range(model.COARSE_ATOMS):
        w = model.wrap16(a * model.COARSE_STEP)
        c = [0, 0]
        for e in range(model.COARSE_ELEMENTS):
            product = model.product(model.atom(w, table[e]), values[e])
            c[0] += product[0]
            c[1] += product[1]
        powers.append(model.power(c))
    return powers


def model_choice(solver, component=0):
    """Coarse atom the model chose for a component, the centre of its zoom atoms."""
    zooms = [p for p in solver.passes if p.kind == "zoom"]
    centre = model.wrap16(zooms[model.ZOOM_ATOMS * component].atom_w + 7 * model.ZOOM_STEP // 2)
    return (centre // model.COARSE_STEP) % model.COARSE_ATOMS


def coarse_best(scene, table):
    """First coarse winner by the rule (greatest power, of equal powers the lowest index), checked
    against the model's own choice."""
    powers = coarse_powers(scene, table)
    best = powers.index(max(powers))
    _, _, solver = solve(scene, table)
    assert model_choice(solver) == best, (scene.name, model_choice(solver), best)
    return best


def class_order():
    """Atoms in the order that passes over a = 0..15 with one sum per position class give them.

    Each such pass gives a, a + 16, a + 32 and a + 48 in turn.
    """
    return [a + 16 * k for a in range(16) for k in range(4)]


def first_arrival(powers):
    """Atom a selector would keep that takes the first of equal powers in class order."""
    return max(class_order(), key=lambda a: (powers[a], -class_order().index(a)))


def last_arrival(powers):
    return max(class_order(), key=lambda a: (powers[a], class_order().index(a)))


def class_scenes():
    """One target beside each of the boundaries 63|0 and 31|32, won from both sides.

    Each winner's runner-up is in another class, and half of the winners reach
    the selector before their runner-up in class order, half after.
    """
    return [
        (Scene("coarse_class_0", [(-410, 5000, 1.0)], seed=300, limit=1,
               note="atom 0 wins, runner-up 63 arrives last in class order"), 0),
        (Scene("coarse_class_1", [(32154, 5000, 1.0)], seed=301, limit=1,
               note="atom 31 wins, runner-up 32 arrives earlier"), 31),
        (Scene("coarse_class_2", [(32358, 5000, 1.0)], seed=302, limit=1,
               note="atom 32 wins, runner-up 31 arrives later"), 32),
        (Scene("coarse_class_3", [(-614, 5000, 1.0)], seed=303, limit=1,
               note="atom 63 wins, runner-up 0 arrives first"), 63),
    ]


def real_cosine(table, w, amplitude=8000):
    """Real samples I = amplitude cos(pi w p / 2^15), Q = 0, at every element."""
    return {e: (int(round(amplitude * math.cos(math.pi * w * table[e] / 32768))), 0)
            for e in range(model.ELEMENTS)}


# A real input has c(-w) = conj(c(w)) bit for bit, so atoms a and 64 - a tie
# exactly. Atoms 12 and 52 come from different passes in class order, and 52
# arrives first. Atoms 8 and 56 come from one pass, and 8 arrives first. A
# selector that keeps the first of equal powers fails the first case, and one
# that keeps the last fails the second.
def tie_scenes(table):
    return [
        (Scene("coarse_tie", [], noise=0, points=real_cosine(table, 12288),
               note="real input, atoms 12 and 52 tie at the maximum, 52 arrives first"), 12, 52),
        (Scene("coarse_tie_pass", [], noise=0, points=real_cosine(table, 8192),
               note="real input, atoms 8 and 56 of one pass tie at the maximum, 8 arrives first"), 8, 56),
    ]


def shifted_table():
    """Positions 5..68 permuted over the coarse elements, the rest spread above them."""
    rng = random.Random(SHIFTED_SEED)
    coarse = list(range(5, 69))
    rng.shuffle(coarse)
    return coarse + rng.sample(range(69, 256), 64)


def shifted_scene():
    targets = [(20787, 5000, 0.5), (-18740, 3500, 1.9), (-6964, 2500, 4.0)]
    return Scene("shifted_positions", targets, seed=400, limit=3, table=shifted_table(),
                 note="own position table, p mod 4 differs from e mod 4 on most coarse elements")


def check_coarse_scenes(table):
    """Assert that each coarse case hits what it is written for, and return the scenes."""
    result = []
    for number, (scene, atom) in enumerate(class_scenes()):
        best = coarse_best(scene, table)
        assert best == atom and best // 16 == number, (scene.name, best)
        result.append(scene)
    for scene, low, high in tie_scenes(table):
        powers = coarse_powers(scene, table)
        assert powers[low] == powers[high] == max(powers), (scene.name, powers[low], powers[high])
        assert powers.count(max(powers)) == 2
        assert coarse_best(scene, table) == low
        assert low // 16 != high // 16
        assert {first_arrival(powers), last_arrival(powers)} == {low, high}
        result.append(scene)
    scene = shifted_scene()
    shifted = scene.table
    assert sorted(shifted[:64]) == list(range(5, 69)) and shifted[:64] != list(range(5, 69))
    assert max(shifted[:64]) - min(shifted[:64]) < model.COARSE_ELEMENTS
    assert len(set(shifted)) == model.ELEMENTS and max(shifted) <= 255
    assert coarse_best(scene, table) // 16 == 1
    found, _, solver = solve(scene, table)
    assert [model_choice(solver, k) // 16 for k in range(3)] == [1, 2, 3]
    assert len(found) == 3
    result.append(scene)
    return result


def scenes(table):
    review = [
        Scene("midway", [(512, 4000, 0.3)], thresh=1, note="between coarse atoms 0 and 1024"),
        Scene("wrap_plus", [(32700, 4000, 1.1)], thresh=1, note="just below +pi"),
        Scene("wrap_minus", [(-32740, 4000, 2.2)], thresh=1, note="just above -pi"),
        Scene("close_pair", [(8000, 4000, 0.3), (8700, 4000, 2.0)], thresh=1,
              note="both within one coarse step"),
        Scene("weak_target", [(-5000, 6000, 0.3), (14000, 1897, 2.0)], thresh=1,
              note="second target 10 dB down"),
        Scene("saturated", [(-9000, 60000, 0.7)], noise=0, note="clipped to full scale"),
        Scene("zero_thresh", [], noise=0, thresh=1, note="no signal, stops before the first target"),
        Scene("zero_free", [], noise=0, note="no signal, no threshold, every power ties at 0"),
        find_flat_scene(table),
        Scene("limit_two", workload_scene(9).targets, seed=109, limit=2, note="four targets, limit two"),
    ]
    workload = [workload_scene(n) for n in range(6)]
    single = [single_scene(n) for n in range(4)]
    return review + workload + single + small_sum_scenes() + check_coarse_scenes(table)


# result words, tag in bits 67:64, copy number and sequence number left zero

def header_word(count):
    last = 1 if count == 0 else 0
    return (last << 3) << 64 | (count << 16)


def target_word(index, count, w, amplitude):
    last = 1 if index == count - 1 else 0
    data = (w & 0xFFFF) | ((amplitude[0] & 0x7FFFFF) << 16) | ((amplitude[1] & 0x7FFFFF) << 39) | (index << 62)
    return ((last << 3) | (1 << 2)) << 64 | data


def result_words(found):
    words = [header_word(len(found))]
    for index, (w, amplitude) in enumerate(found):
        words.append(target_word(index, len(found), w, amplitude))
    return words


def beats(values):
    lines = []
    for b in range(BEATS):
        beat = 0
        for j in range(4):
            i, q = values[4 * b + j]
            beat |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * j)
        lines.append(beat)
    return lines


# case table: thresh 31:0, limit minus one 39:32, result words 47:40,
# model Newton update cycles 63:48, model detection cycles 95:64,
# position table 103:96 (0 for positions.hex, n for table n of case_positions.hex)

def case_line(scene, words, solver, table_number):
    return (scene.thresh & 0xFFFFFFFF) | ((scene.limit - 1) << 32) | (len(words) << 40) \
        | (solver.newton_max << 48) | (solver.cycles << 64) | (table_number << 96)


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("// " + COMMAND + "\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="output folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    table = positions()
    all_scenes = scenes(table)
    sample_lines = []
    expected_lines = []
    case_lines = []
    names = []
    tables = [table]
    for number, scene in enumerate(all_scenes):
        if scene.table and scene.table not in tables:
            tables.append(scene.table)
        table_number = tables.index(scene.table or table)
        found, _, solver = solve(scene, table)
        words = result_words(found)
        sample_lines.append("// %d %s" % (number, scene.name))
        sample_lines += ["%032x" % beat for beat in beats(samples(scene, table))]
        expected_lines.append("// %d %s: %s" % (number, scene.name, " ".join("%d" % w for w, _ in found)))
        padded = words + [0] * (WORDS_PER_CASE - len(words))
        expected_lines += ["%017x" % word for word in padded]
        case_lines.append("%032x // %d %s" % (case_line(scene, words, solver, table_number), number, scene.name))
        names.append(scene.name)

    write(os.path.join(args.out, "positions.hex"), ["%02x" % p for p in table])
    table_lines = []
    for number, extra in enumerate(tables[1:], 1):
        table_lines.append("// table %d" % number)
        table_lines += ["%02x" % p for p in extra]
    write(os.path.join(args.out, "case_positions.hex"), table_lines)
    write(os.path.join(args.out, "samples.hex"), sample_lines)
    write(os.path.join(args.out, "expected.hex"), expected_lines)
    write(os.path.join(args.out, "cases.hex"), case_lines)

    header = ["localparam int CASE_COUNT = %d;" % len(names),
              "localparam int CASE_WORDS = %d;" % WORDS_PER_CASE,
              "localparam int CASE_LANES = %d;" % LANES,
              "localparam int CASE_TABLES = %d;" % len(tables)]
    header += ["localparam int CASE_%s = %d;" % (name.upper(), n) for n, name in enumerate(names)]
    write(os.path.join(args.out, "cases.svh"), header)


if __name__ == "__main__":
    main()
