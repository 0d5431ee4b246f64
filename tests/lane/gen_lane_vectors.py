#!/usr/bin/env python3
"""Write the lane test vectors into tests/cases/lane/ from the reference model.

Run from anywhere: python3 tests/lane/gen_lane_vectors.py [--out DIR]
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from kivu_model import (  # noqa: E402
    COARSE_CLASSES, COARSE_ELEMENTS, ELEMENTS, Pass, Solver, atom, product, sincos, update, wrap16,
)

COMMAND = "python3 tests/lane/gen_lane_vectors.py"
SEED = 20261222
RES_MAX = (1 << 22) - 1
RES_MIN = -(1 << 22)

# pass kinds of the tag's top three bits
KIND_COARSE = 0
KINDS = {"zoom": 1, "newton": 2, "gram": 3, "correlate": 4, "rebuild": 5}

# (LANES, LANE) of the lane under test. At three and six lanes the last group of
# a full or coarse pass is idle in the lane, and six lanes give the shortest passes.
CONFIGS = [(4, 1), (3, 2), (6, 5), (2, 0)]


def hex_word(value, bits):
    digits = (bits + 3) // 4
    return f"{value & ((1 << bits) - 1):0{digits}x}"


def pack(pair, bits):
    """Complex value as one word, I in the low half."""
    return ((pair[1] & ((1 << bits) - 1)) << bits) | (pair[0] & ((1 << bits) - 1))


def is_tie(value, shift):
    return value % (1 << shift) == 1 << (shift - 1)


def lane_pass(positions, residual, spec, lanes, lane):
    """One lane's view of a pass: per group (valid, group, r, u), its sums and its ties.

    The sums are (c, m1, m2, S3): in a coarse pass the class sums S0, S1, S2 and S3
    by position mod 4, else c, m1, m2 and no S3.
    """
    groups = []
    c, m1, m2 = [0, 0], [0, 0], [0, 0]
    classes = [[0, 0] for _ in range(COARSE_CLASSES)]
    ties = [0, 0]
    for g in range(-(-spec["elements"] // lanes)):
        e = g * lanes + lane
        if e >= spec["elements"]:
            groups.append((False, g, None, None))
            continue
        pos = positions[e]
        a_a = atom(spec["w_a"], pos)
        a_b = atom(spec["w_b"], pos)
        if spec["gram"]:
            u = a_b
        else:
            u = update(residual[e], spec["x_out"], a_b, spec["x_in"], a_a)
            for x, a in ((spec["x_in"], a_a), (spec["x_out"], a_b)):
                ties[0] += is_tie(x[0] * a[0] - x[1] * a[1], 14)
                ties[0] += is_tie(x[0] * a[1] + x[1] * a[0], 14)
        ties[1] += is_tie(a_a[0] * u[0] + a_a[1] * u[1], 14)
        ties[1] += is_tie(a_a[0] * u[1] - a_a[1] * u[0], 14)
        prod = product(a_a, u)
        for part in range(2):
            c[part] += prod[part]
            m1[part] += pos * prod[part]
            m2[part] += pos * pos * prod[part]
            classes[pos % COARSE_CLASSES][part] += prod[part]
        groups.append((True, g, residual[e], u))
    if spec["kind"] == "coarse":
        return groups, tuple(tuple(s) for s in classes), ties
    return groups, (tuple(c), tuple(m1), tuple(m2), None), ties


def model_pass(positions, residual, spec):
    """The same pass run by the model's pass engine over all elements."""
    solver = Solver(positions)
    solver.residual = list(residual)
    out = (spec["w_b"], spec["x_out"])
    if spec["gram"]:
        model = Pass("gram", spec["w_a"], out=(spec["w_b"], None), elements=spec["elements"])
    elif spec["x_in"] == (0, 0) or spec["kind"] == "coarse":
        model = Pass("coarse", spec["w_a"], out=out, elements=spec["elements"])
    else:
        model = Pass("newton", spec["w_a"], out=out, add=(spec["w_a"], spec["x_in"]),
                     elements=spec["elements"], write=True)
    sums = solver.run_pass(model)
    if spec["kind"] == "coarse":
        sums = model.classes
    return sums, solver.residual


def check_against_model(positions, residual, spec, lanes):
    """Every lane's share together must give the model's sums and written residual."""
    count = COARSE_CLASSES if spec["kind"] == "coarse" else 3
    total = [[0, 0] for _ in range(count)]
    written = {}
    for lane in range(lanes):
        groups, sums, _ = lane_pass(positions, residual, spec, lanes, lane)
        for moment in range(count):
            for part in range(2):
                total[moment][part] += sums[moment][part]
        for valid, g, _, u in groups:
            if valid:
                written[g * lanes + lane] = u
    model_sums, model_residual = model_pass(positions, residual, spec)
    assert tuple(model_sums) == tuple(tuple(moment) for moment in total), spec["name"]
    assert len(written) == spec["elements"]
    if not spec["gram"] and spec["x_in"] != (0, 0):
        for e, u in written.items():
            assert model_residual[e] == u, (spec["name"], e)


def random_pair(rng, low, high):
    return (rng.randint(low, high), rng.randint(low, high))


def random_w(rng):
    return wrap16(rng.getrandbits(16))


def build_passes(rng):
    samples = [random_pair(rng, -32768, 32767) for _ in range(ELEMENTS)]
    wide = [random_pair(rng, -(1 << 21), (1 << 21)) for _ in range(ELEMENTS)]
    corners = [RES_MIN, RES_MIN + 1, -1, 0, 1, RES_MAX - 1, RES_MAX]
    extreme = [(rng.choice(corners), rng.choice(corners)) for _ in range(ELEMENTS)]
    passes = []

    # Newton pass with an out and an in atom
    passes.append(dict(name="newton", kind="newton", w_a=random_w(rng), w_b=random_w(rng),
                       x_out=random_pair(rng, -(1 << 20), 1 << 20),
                       x_in=random_pair(rng, -(1 << 20), 1 << 20),
                       gram=False, elements=ELEMENTS, residual=samples, gap=3))

    # Gram pass, x and r are not used
    passes.append(dict(name="gram", kind="gram", w_a=random_w(rng), w_b=-32768,
                       x_out=random_pair(rng, RES_MIN, RES_MAX),
                       x_in=random_pair(rng, RES_MIN, RES_MAX),
                       gram=True, elements=ELEMENTS, residual=wide, gap=0))

    # coarse passes with the one idle group between them, subtracting a pending atom
    pending_w = random_w(rng)
    pending_x = random_pair(rng, -(1 << 21), 1 << 21)
    for a in (0, 7, 15):
        passes.append(dict(name=f"coarse {a}", kind="coarse", w_a=wrap16(a << 10), w_b=pending_w,
                           x_out=pending_x, x_in=(0, 0), gram=False,
                           elements=COARSE_ELEMENTS, residual=wide, gap=1))

    # a zoom pass right after a coarse pass's idle group, whose first term meets S3
    passes.append(dict(name="zoom after coarse", kind="zoom", w_a=random_w(rng), w_b=pending_w,
                       x_out=pending_x, x_in=(0, 0), gram=False, elements=ELEMENTS,
                       residual=wide, gap=0))

    # full-scale residuals and amplitudes that saturate u both ways
    passes.append(dict(name="extreme", kind="newton", w_a=32767, w_b=-32768, x_out=(RES_MIN, RES_MAX),
                       x_in=(RES_MAX, RES_MIN), gram=False, elements=ELEMENTS,
                       residual=extreme, gap=2))
    passes.append(dict(name="extreme equal atoms", kind="newton", w_a=-32768, w_b=-32768,
                       x_out=(RES_MIN, RES_MIN), x_in=(RES_MAX, RES_MAX), gram=False,
                       elements=ELEMENTS, residual=extreme, gap=0))

    # exact halves: odd multiples of 2^13 tie in the product, and amplitudes of
    # that form tie in the terms wherever a steering part is odd
    halves = [(rng.randrange(-511, 512, 2) << 13, rng.randrange(-511, 512, 2) << 13)
              for _ in range(ELEMENTS)]
    passes.append(dict(name="product ties", kind="correlate", w_a=random_w(rng), w_b=random_w(rng),
                       x_out=(0, 0), x_in=(0, 0), gram=False, elements=ELEMENTS,
                       residual=halves, gap=1))
    passes.append(dict(name="term ties", kind="rebuild", w_a=random_w(rng), w_b=random_w(rng),
                       x_out=(-7 << 13, 9 << 13), x_in=(3 << 13, -5 << 13), gram=False,
                       elements=ELEMENTS, residual=wide, gap=0))

    # residuals at the rails with terms of -1, 0 or 1
    rails = [RES_MIN, RES_MIN + 1, RES_MAX - 1, RES_MAX]
    passes.append(dict(name="rails", kind="rebuild", w_a=random_w(rng), w_b=random_w(rng),
                       x_out=(0, 0), x_in=(1, -1), gram=False, elements=ELEMENTS,
                       residual=[(rng.choice(rails), rng.choice(rails)) for _ in range(ELEMENTS)],
                       gap=0))

    # a pass of 125 elements, whose last element is idle in lanes 1 to 3 of four
    passes.append(dict(name="short", kind="newton", w_a=random_w(rng), w_b=random_w(rng),
                       x_out=random_pair(rng, RES_MIN, RES_MAX),
                       x_in=random_pair(rng, RES_MIN, RES_MAX),
                       gram=False, elements=125, residual=wide, gap=4))
    return passes


def noise_line(rng):
    """An idle cycle: every field but the flags is noise."""
    return " ".join(["0", "0", "0", hex_word(rng.getrandbits(7), 7),
                     hex_word(rng.getrandbits(16), 16), hex_word(rng.getrandbits(16), 16),
                     hex_word(rng.getrandbits(46), 46), hex_word(rng.getrandbits(46), 46),
                     str(rng.getrandbits(1)), hex_word(rng.getrandbits(9), 9),
                     hex_word(rng.getrandbits(46), 46), hex_word(0, 46)])


def write_config(out, lanes, lane):
    rng = random.Random(SEED + 100 * lanes + lane)

    # positions, with the extremes on some of the lane's elements
    positions = [rng.randint(0, 255) for _ in range(ELEMENTS)]
    for e, value in ((lane, 255), (lane + lanes, 0), (lane + 2 * lanes, 255)):
        positions[e] = value

    passes = build_passes(rng)
    tags = [(KIND_COARSE if spec["kind"] == "coarse" else KINDS[spec["kind"]]) << 6 | index
            for spec, index in zip(passes, rng.sample(range(64), len(passes)))]

    stream = []
    sums_lines = []
    saturated = {RES_MAX: 0, RES_MIN: 0}
    ties = [0, 0]
    idle = 0
    for spec, tag in zip(passes, tags):
        check_against_model(positions, spec["residual"], spec, lanes)
        groups, sums, pass_ties = lane_pass(positions, spec["residual"], spec, lanes, lane)
        ties = [total + count for total, count in zip(ties, pass_ties)]
        for index, (valid, g, r, u) in enumerate(groups):
            first = index == 0
            last = index == len(groups) - 1
            # pass constants are noise outside the first group
            if first:
                constants = [hex_word(spec["w_b"], 16), hex_word(pack(spec["x_in"], 23), 46),
                             hex_word(pack(spec["x_out"], 23), 46), str(int(spec["gram"])),
                             hex_word(tag, 9)]
            else:
                constants = [hex_word(rng.getrandbits(16), 16),
                             hex_word(rng.getrandbits(46), 46),
                             hex_word(rng.getrandbits(46), 46), str(rng.getrandbits(1)),
                             hex_word(rng.getrandbits(9), 9)]
            if valid:
                residual = hex_word(pack(r, 23), 46)
                written = hex_word(pack(u, 23), 46)
                if not spec["gram"]:
                    for rail in saturated:
                        saturated[rail] += u.count(rail)
            else:
                residual = hex_word(rng.getrandbits(46), 46)
                written = hex_word(0, 46)
                idle += 1
            stream.append(" ".join([str(int(valid)), str(int(first)), str(int(last)),
                                    hex_word(g, 7), hex_word(spec["w_a"], 16)]
                                   + constants + [residual, written]))
        stream.extend(noise_line(rng) for _ in range(spec["gap"]))
        c, m1, m2, s3 = sums
        sums_lines.append(" ".join([hex_word(tag, 9), hex_word(pack(c, 32), 64),
                                    hex_word(pack(m1, 40), 80), hex_word(pack(m2, 48), 96),
                                    str(int(s3 is not None)), hex_word(pack(s3 or (0, 0), 32), 64)]))
    assert min(saturated.values()) > 10, saturated
    assert min(ties) >= 5, ties
    assert idle > 0 or lane == 0

    header = f"// {COMMAND}\n"
    out.mkdir(parents=True, exist_ok=True)
    (out / "positions.hex").write_text(header + "".join(f"{p:02x}\n" for p in positions))
    (out / "stream.txt").write_text(
        header + "// valid first last group w w_b x_in x_out gram tag r u\n"
        + "\n".join(stream) + "\n")
    (out / "sums.txt").write_text(header + "// tag c m1 m2 coarse s3 (class sums S0 S1 S2 S3 in a coarse pass)\n"
                                  + "\n".join(sums_lines) + "\n")
    print(f"LANES={lanes} LANE={lane}: {len(stream)} cycles, {len(passes)} passes, "
          f"{idle} idle groups, {ties[0]} term and {ties[1]} product ties, "
          f"{saturated[RES_MAX]} parts of u at the top rail and {saturated[RES_MIN]} at the bottom")
    write_rewrites(out, lanes, lane, positions)


# Position rewrites between passes. Each stream line also carries the register
# port (we, element, position) and the reset, and the tb reads the element on
# the port back in the next cycle.

def port_line(rng, we=0, element=None, position=0, reset=0):
    """An idle stream cycle with the register port and reset fields."""
    if element is None:
        element = rng.randrange(ELEMENTS)
    return noise_line(rng) + f" {we} {hex_word(element, 7)} {hex_word(position, 8)} {reset}"


def pass_lines(rng, positions, spec, tag, lanes, lane):
    """A pass's stream lines, each with a read of a random element, and its sums line."""
    check_against_model(positions, spec["residual"], spec, lanes)
    groups, sums, _ = lane_pass(positions, spec["residual"], spec, lanes, lane)
    lines = []
    for index, (valid, g, r, u) in enumerate(groups):
        constants = [hex_word(spec["w_b"], 16), hex_word(pack(spec["x_in"], 23), 46),
                     hex_word(pack(spec["x_out"], 23), 46), str(int(spec["gram"])), hex_word(tag, 9)]
        if valid:
            residual = hex_word(pack(r, 23), 46)
            written = hex_word(pack(u, 23), 46)
        else:
            residual = hex_word(rng.getrandbits(46), 46)
            written = hex_word(0, 46)
        lines.append(" ".join([str(int(valid)), str(int(index == 0)), str(int(index == len(groups) - 1)),
                               hex_word(g, 7), hex_word(spec["w_a"], 16)] + constants + [residual, written])
                     + f" 0 {hex_word(rng.randrange(ELEMENTS), 7)} {hex_word(rng.getrandbits(8), 8)} 0")
    c, m1, m2, s3 = sums
    sums_line = " ".join([hex_word(tag, 9), hex_word(pack(c, 32), 64), hex_word(pack(m1, 40), 80),
                          hex_word(pack(m2, 48), 96), str(int(s3 is not None)), hex_word(pack(s3 or (0, 0), 32), 64)])
    return lines, sums_line


def write_rewrites(out, lanes, lane, positions):
    """Passes with the table rewritten between them, and a reset inside a burst of writes."""
    rng = random.Random(SEED + 7000 + 100 * lanes + lane)
    table = list(positions)
    own = [e for e in range(lane, ELEMENTS, lanes)]
    stream = []
    sums_lines = []
    tags = iter(rng.sample(range(64), 16))
    drain = 15 + 8

    def writes(pairs, reset_after=None, reset_cycles=3):
        for n, (e, value) in enumerate(pairs):
            if n == reset_after:
                for _ in range(reset_cycles):
                    stream.append(port_line(rng, reset=1))
                for k in range(ELEMENTS):
                    table[k] = 0
            stream.append(port_line(rng, 1, e, value))
            table[e] = value

    def read_back():
        for e in own:
            stream.append(port_line(rng, element=e))

    def run(kind, elements=ELEMENTS, gap=None):
        residual = [random_pair(rng, -(1 << 21), 1 << 21) for _ in range(ELEMENTS)]
        x_in = (0, 0) if kind in ("coarse", "zoom", "correlate", "gram") else random_pair(rng, -(1 << 20), 1 << 20)
        spec = dict(name=kind, kind=kind, w_a=random_w(rng) if kind != "coarse" else wrap16(rng.randrange(16) << 10),
                    w_b=random_w(rng), x_out=random_pair(rng, -(1 << 20), 1 << 20), x_in=x_in,
                    gram=kind == "gram", elements=elements, residual=residual)
        tag = (KIND_COARSE if kind == "coarse" else KINDS[kind]) << 6 | next(tags)
        lines, sums_line = pass_lines(rng, table, spec, tag, lanes, lane)
        stream.extend(lines)
        sums_lines.append(sums_line)
        for _ in range(gap if gap is not None else rng.randint(2, 4)):
            stream.append(port_line(rng))

    # a new table in one burst, straight into a coarse pass
    writes([(e, rng.randint(0, 63)) for e in range(COARSE_ELEMENTS)]
           + [(e, rng.randint(0, 255)) for e in rng.sample(range(COARSE_ELEMENTS, ELEMENTS), 64)])
    run("coarse", COARSE_ELEMENTS)
    # single rewrites of the lane's own elements between passes
    for kind in ("newton", "gram", "correlate"):
        writes([(e, rng.choice([0, 255, rng.randint(0, 255)])) for e in rng.sample(own, 4)]
               + [(rng.randrange(ELEMENTS), rng.randint(0, 255)) for _ in range(3)])
        run(kind)
    # the pass's pipeline drains, then a reset halfway through a burst of writes
    for _ in range(drain):
        stream.append(port_line(rng))
    burst = [(e, rng.randint(0, 255)) for e in rng.sample(range(ELEMENTS), 40)]
    writes(burst, reset_after=20)
    read_back()
    run("coarse", COARSE_ELEMENTS)
    # the whole table again, then a writing pass
    writes([(e, rng.randint(0, 255)) for e in range(ELEMENTS)])
    read_back()
    run("newton", gap=drain)

    header = f"// {COMMAND}\n"
    (out / "rewrite.txt").write_text(
        header + "// valid first last group w w_b x_in x_out gram tag r u we element position reset\n"
        + "\n".join(stream) + "\n")
    (out / "rewrite_sums.txt").write_text(
        header + "// tag c m1 m2 coarse s3 (class sums S0 S1 S2 S3 in a coarse pass)\n" + "\n".join(sums_lines) + "\n")
    print(f"LANES={lanes} LANE={lane}: rewrites, {len(stream)} cycles, {len(sums_lines)} passes")


def write_sincos(out):
    """Every table entry with a varying fine angle, then random phases."""
    rng = random.Random(SEED)
    thetas = [(index << 6) | ((index * 37) & 63) for index in range(1024)]
    thetas += [rng.getrandbits(16) for _ in range(256)]
    lines = [" ".join([hex_word(t, 16), hex_word(pack(sincos(t), 16), 32)]) for t in thetas]
    out.mkdir(parents=True, exist_ok=True)
    (out / "sincos.txt").write_text(f"// {COMMAND}\n// theta steer\n" + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "lane"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    write_sincos(out)
    for lanes, lane in CONFIGS:
        write_config(out / f"lanes{lanes}_lane{lane}", lanes, lane)
    return 0


if __name__ == "__main__":
    sys.exit(main())
