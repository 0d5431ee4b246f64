#!/usr/bin/env python3
"""Write the engine testbench's detections and expected results from the reference model."""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import kivu_model as model

COMMAND = "python3 tests/cases/engine/gen_engine_cases.py"
LANE_COUNTS = (2, 3, 4, 5, 6)
COPY_ID = 2
RECORD_LINES = 2 + 32 + 1 + model.MAX_TARGETS

# testbench options, bits of the first record line
STALL_GRANTS = 1 << 3
HOLD_ROOM = 1 << 4


def positions():
    """Elements 0..63 on the half-wavelength grid, 64..127 spread up to 255."""
    rng = random.Random(11)
    return list(range(64)) + sorted(rng.sample(range(64, 256), 64))


def make_samples(targets, noise, seed, table):
    rng = random.Random(seed)
    result = []
    for e in range(model.ELEMENTS):
        re = 0.0
        im = 0.0
        for w, amplitude, angle in targets:
            theta = math.pi * w / 32768 * table[e] + angle
            re += amplitude * math.cos(theta)
            im += amplitude * math.sin(theta)
        if noise:
            re += rng.gauss(0.0, noise)
            im += rng.gauss(0.0, noise)
        result.append((model.sat(int(round(re)), 16), model.sat(int(round(im)), 16)))
    return result


def run(samples, table, limit, thresh, lanes):
    solver = model.Solver(table, model.Timing(lanes=lanes))
    found, powers = solver.detect(samples, limit, thresh)
    return found, powers, solver


def scenes(table):
    """(name, samples, limit, thresh, options)"""
    result = []
    four = [(-21000, 3000, 0.3), (-6000, 5000, 1.9), (7000, 2000, 4.0), (23000, 4000, 5.5)]
    result.append(("one", make_samples([(12345, 5000, 0.7)], 30, 1, table), 1, 0, 0))
    result.append(("two", make_samples([(-3000, 4000, 2.0), (9000, 2500, 0.1)], 30, 2, table), 2, 0, 0))
    result.append(("four", make_samples(four, 30, 3, table), 4, 0, 0))
    rng = random.Random(4)
    mixed = [(rng.randint(-32768, 32767), rng.choice([1500, 2500, 4000, 6000]), rng.uniform(0, 6.28))
             for _ in range(4)]
    result.append(("four_mixed", make_samples(mixed, 40, 4, table), 4, 0, 0))
    result.append(("close_pair", make_samples([(1000, 4000, 0.0), (1500, 3000, 2.5)], 30, 5, table), 4, 0, 0))
    result.append(("wrap", make_samples([(32700, 5000, 1.0), (-32740, 3000, 3.0)], 30, 6, table), 2, 0, 0))
    loud = [(-15000, 9000, 0.0), (4000, 9000, 1.0), (20000, 9000, 2.0), (-500, 9000, 3.0)]
    result.append(("loud", make_samples(loud, 0, 7, table), 4, 0, 0))
    result.append(("quiet", make_samples([], 0, 8, table), 4, 1, 0))

    # stop thresholds between the powers of the found components
    pair = make_samples([(-9000, 5000, 0.5), (14000, 3500, 2.2)], 30, 9, table)
    _, powers, _ = run(pair, table, 4, 0, 4)
    result.append(("stop_after_two", pair, 4, (powers[2] >> 16) + 1, 0))
    three = make_samples([(-25000, 6000, 0.2), (-2000, 4500, 1.2), (18000, 3000, 4.4)], 30, 10, table)
    _, powers, _ = run(three, table, 4, 0, 4)
    result.append(("stop_after_three", three, 4, (powers[3] >> 16) + 1, 0))

    result.append(("four_grant_stalls", make_samples(four, 30, 12, table), 4, 0, STALL_GRANTS))
    result.append(("two_room_hold", make_samples([(5000, 4000, 0.0), (-17000, 4000, 1.0)], 30, 13, table),
                   2, 0, HOLD_ROOM))
    return result


def result_words(found, sequence):
    words = []
    count = len(found)
    words.append(((1 if count == 0 else 0) << 3 | COPY_ID, sequence & 0xFFFF | count << 16))
    for index, (w, x) in enumerate(found):
        mask = (1 << model.AMP_BITS) - 1
        word = (w & 0xFFFF) | (x[0] & mask) << 16 | (x[1] & mask) << 39 | index << 62
        tag = (1 if index == count - 1 else 0) << 3 | 1 << 2 | COPY_ID
        words.append((tag, word))
    return words


def records(table, lanes):
    lines = []
    newton_max = 0
    for sequence, (name, samples, limit, thresh, options) in enumerate(scenes(table)):
        found, powers, solver = run(samples, table, limit, thresh, lanes)
        newton_max = max(newton_max, solver.newton_max)
        targets = ", ".join("%d" % w for w, _ in found)
        lines.append("// %s: %d found (%s), %d cycles" % (name, len(found), targets, solver.cycles))
        lines.append("%032x" % (options | limit | thresh << 32))
        lines.append("%032x" % (len(found) | newton_max << 16 | solver.cycles << 32))
        for beat in range(32):
            value = 0
            for j in range(4):
                i, q = samples[4 * beat + j]
                value |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * j)
            lines.append("%032x" % value)
        words = result_words(found, sequence)
        words += [(0, 0)] * (1 + model.MAX_TARGETS - len(words))
        for tag, word in words:
            lines.append("%032x" % (tag << 64 | word))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=HERE, help="output folder")
    args = parser.parse_args()
    table = positions()
    with open(os.path.join(args.out, "positions.hex"), "w") as f:
        f.write("// %s\n" % COMMAND)
        for p in table:
            f.write("%02x\n" % p)
    for lanes in LANE_COUNTS:
        lines = records(table, lanes)
        with open(os.path.join(args.out, "lanes%d.hex" % lanes), "w") as f:
            f.write("// %s\n" % COMMAND)
            f.write("// %d cases of %d lines: options and limit, expected count and cycles, "
                    "32 beats, result words with their tags\n" % (len(scenes(table)), RECORD_LINES))
            f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
