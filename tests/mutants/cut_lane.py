#!/usr/bin/env python3
"""Write a copy of kivu_lane.sv whose product comes from a port, for the lane proof."""
import argparse
import sys

# Each edit must match exactly once, so that a changed lane stops the proof
# instead of proving something else.
EDITS = [
    ("module kivu_lane\n", None),
    ("  output logic [POS_BITS-1:0] pos_rdata\n",
     "  output logic [POS_BITS-1:0] pos_rdata,\n  input  logic [2*PROD_BITS-1:0] cut_product\n"),
    ("    .result(product)\n", "    .result()\n"),
    ("  logic [2*PROD_BITS-1:0] product;\n",
     "  logic [2*PROD_BITS-1:0] product;\n\n  assign product = cut_product;\n"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("--name", required=True, help="module name of the copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit("%s: %d matches of %r, expected 1" % (args.source, text.count(old), old.strip()))
        if new is None:
            new = "module %s\n" % args.name
        text = text.replace(old, new)
    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
