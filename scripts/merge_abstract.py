#!/usr/bin/env python3
"""Put the exact shapes of one layer into a LEF abstract whose layers are covered."""

import argparse
import re
import sys


def obstruction_layers(text):
    """The OBS section as (layer, lines) in order, with the text around it."""
    match = re.search(r"^(\s*)OBS\s*\n(.*?)^\1END\s*\n", text, re.M | re.S)
    if not match:
        raise ValueError("no OBS section")
    layers = []
    for line in match.group(2).splitlines():
        words = line.split()
        if words and words[0] == "LAYER":
            layers.append((words[1], [line]))
        elif words:
            if not layers:
                raise ValueError(f"shape before any layer in OBS: {line.strip()}")
            layers[-1][1].append(line)
    return text[:match.start(2)], layers, text[match.end(2):]


def pins_part(text):
    return text[:re.search(r"^\s*OBS\s*$", text, re.M).start()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--covered", required=True, help="abstract with its layers covered")
    parser.add_argument("--exact", required=True, help="abstract with every shape")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.covered) as handle:
            covered = handle.read()
        with open(args.exact) as handle:
            exact = handle.read()
        if pins_part(covered) != pins_part(exact):
            raise ValueError("the two abstracts differ ahead of OBS (size, pins)")
        head, layers, tail = obstruction_layers(covered)
        exact_layers = dict(obstruction_layers(exact)[1])
        if args.layer not in exact_layers:
            raise ValueError(f"the exact abstract has no {args.layer} obstruction")
        names = [name for name, _ in layers]
        if args.layer not in names:
            raise ValueError(f"the covered abstract has no {args.layer} obstruction")
    except (OSError, ValueError, AttributeError) as error:
        print(f"merge_abstract: {error}", file=sys.stderr)
        return 1

    body = []
    for name, lines in layers:
        body.extend(exact_layers[args.layer] if name == args.layer else lines)
    with open(args.output, "w") as handle:
        handle.write(head + "\n".join(body) + "\n" + tail)
    shapes = len(exact_layers[args.layer]) - 1
    print(f"{args.output}: {args.layer} with its {shapes} shapes, the other {len(layers) - 1} layers covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
