#!/usr/bin/env python3
"""Check that the SoC's M7 tracks are free of every shape in a block's LEF abstract."""

import argparse
import re
import sys


def config_value(text, name):
    match = re.search(rf"^export\s+{name}\s*[:?]?=\s*(\S+)", text, re.M)
    if not match:
        raise ValueError(f"{name} is not set in the layout settings")
    return float(match.group(1))


def layer_rules(tech_text, layer):
    match = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", tech_text, re.M | re.S)
    if not match:
        raise ValueError(f"layer {layer} is not in the technology LEF")
    body = match.group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
    spacing = [(0.0, float(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M).group(1)))]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+(.*?);", body, re.S)
    if table:
        spacing += [(float(w), float(s)) for w, s in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))]
    return width, sorted(spacing)


def needed_spacing(spacing, width):
    value = 0.0
    for least_width, distance in spacing:
        if width >= least_width - 1e-9:
            value = max(value, distance)
    return value


def lef_shapes(lef_text, layer):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef_text, re.M)
    if not size:
        raise ValueError("the abstract has no SIZE")
    shapes = []
    current = None
    for line in lef_text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] in ("PIN", "OBS", "END", "PORT"):
            if words[0] != "PORT":
                current = None
        elif words[0] == "RECT" and current == layer:
            numbers = [float(word) for word in words[1:] if word != "MASK" and not word.isalpha()]
            x1, y1, x2, y2 = numbers[-4:]
            shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] == "POLYGON" and current == layer:
            raise ValueError(f"polygon on {layer}, which the check does not read")
    return float(size.group(1)), float(size.group(2)), shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    try:
        with open(args.config) as handle:
            config = handle.read()
        pitch = config_value(config, "M7_TRACK_PITCH")
        offset = config_value(config, "M7_TRACK_OFFSET")
        with open(args.tech) as handle:
            width, spacing = layer_rules(handle.read(), args.layer)
        with open(args.lef) as handle:
            die_width, die_height, shapes = lef_shapes(handle.read(), args.layer)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL reserved tracks: {error}")
        return 1

    tracks = []
    index = 2
    while offset + index * pitch + width / 2 <= die_width + 1e-9:
        tracks.append((index, offset + index * pitch))
        index += 3
    if not tracks:
        print("FAIL reserved tracks: no reserved track fits the die")
        return 1

    # Each shape is held to the spacing that the wider of it and the SoC's wire needs.
    blocked = []
    nearest = None
    for index, centre in tracks:
        left, right = centre - width / 2, centre + width / 2
        for shape in shapes:
            x1, y1, x2, y2 = shape
            shape_width = min(x2 - x1, y2 - y1)
            gap = max(x1 - right, left - x2)
            margin = gap - needed_spacing(spacing, max(width, shape_width))
            if nearest is None or margin < nearest[0]:
                nearest = (margin, index, centre, shape)
            if margin < -1e-6:
                blocked.append((index, centre, shape, gap))

    print(f"{args.lef}: {len(shapes)} {args.layer} shapes, {len(tracks)} reserved tracks "
          f"(index mod 3 = 2, pitch {pitch}, offset {offset}, width {width}) from x = {tracks[0][1]:.3f} "
          f"to {tracks[-1][1]:.3f} over the full height of {die_height} um")
    if nearest:
        margin, index, centre, shape = nearest
        where = "exactly at" if abs(margin) < 5e-4 else f"{margin * 1000:+.0f} nm from"
        print(f"closest shape to a reserved track: track {index} at x = {centre:.3f}, "
              f"rect {' '.join(f'{v:.3f}' for v in shape)}, {where} the spacing rule")
    for index, centre, shape, gap in blocked[:10]:
        print(f"  track {index} at x = {centre:.3f} blocked by rect {' '.join(f'{v:.3f}' for v in shape)} "
              f"(gap {gap * 1000:.0f} nm)")
    if blocked:
        tracks_hit = len({item[0] for item in blocked})
        print(f"FAIL reserved tracks: {tracks_hit} of {len(tracks)} tracks blocked by {args.layer} shapes of the abstract")
        return 1
    print(f"PASS reserved tracks: all {len(tracks)} reserved {args.layer} tracks are free in the abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
