#!/usr/bin/env python3
"""Write the sine and fine-rotation tables of rtl/kivu_sincos.sv from the model.

Run from anywhere: python3 model/gen_sincos.py [--check]
With --check the file is left alone and the exit status tells whether it is current.
"""

import argparse
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

from kivu_model import FINE_TABLE, SINE_TABLE, rne, sincos  # noqa: E402

TARGET = HERE.parent / "rtl" / "kivu_sincos.sv"
BEGIN = "  // begin generated tables: python3 model/gen_sincos.py\n"
END = "  // end generated tables\n"


def half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def quadrant_last(theta):
    """The RTL's steps: fine rotation rounded half up, then the quadrant."""
    index = theta >> 6
    beta = FINE_TABLE[theta & 63]
    sine = SINE_TABLE[index & 255]
    cosine = SINE_TABLE[256 - (index & 255)]
    cos_part = cosine - half_up(sine * beta, 20)
    sin_part = sine + half_up(cosine * beta, 20)
    return [(cos_part, sin_part), (-sin_part, cos_part),
            (-cos_part, -sin_part), (sin_part, -cos_part)][index >> 8]


def tables():
    lines = ["  always_comb begin\n", "    case (table_index)\n"]
    for i in range(256):
        lines.append(f"      8'd{i}: {{table_sine, table_cosine}} = "
                     f"{{15'd{SINE_TABLE[i]}, 15'd{SINE_TABLE[256 - i]}}};\n")
    lines += ["    endcase\n", "  end\n", "\n"]
    lines += ["  always_comb begin\n", "    case (fine)\n"]
    for f in range(64):
        lines.append(f"      6'd{f}: beta = 13'd{FINE_TABLE[f]};\n")
    lines += ["    endcase\n", "  end\n"]
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    for sine in SINE_TABLE:
        for beta in FINE_TABLE:
            assert half_up(sine * beta, 20) == rne(sine * beta, 20), (sine, beta)
    for theta in range(1 << 16):
        assert quadrant_last(theta) == sincos(theta), theta
    assert max(SINE_TABLE) < (1 << 15) and max(FINE_TABLE) < (1 << 13)

    text = TARGET.read_text()
    start = text.index(BEGIN) + len(BEGIN)
    stop = text.index(END)
    updated = text[:start] + tables() + text[stop:]

    if args.check:
        if updated != text:
            print(f"{TARGET} is out of date, run python3 model/gen_sincos.py")
            return 1
        return 0
    TARGET.write_text(updated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
