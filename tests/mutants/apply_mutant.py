#!/usr/bin/env python3
"""Write a copy of rtl/ with one mutant of the sign-off run applied by hand."""
import argparse
import pathlib
import shutil
import sys

# Each mutant is one source edit that matches exactly once, so a moved line
# still applies and a changed one stops the run.
MUTANTS = {
    "31": (
        "kivu_residual_store.sv",
        "      write_at[stage] <= write_at[stage-1];",
        "      write_at[stage] <= write_at[stage == 7 ? 7 : stage-1];",
    ),
    "32": (
        "kivu_sequencer.sv",
        "    if (rebuild_first_slot + 2'd1 >= pending_index) begin",
        "    if (rebuild_first_slot + 2'd0 >= pending_index) begin",
    ),
    "90": (
        "kivu_newton.sv",
        "        if (solver_done && n < int'(solve_components)) begin",
        "        if ((solver_done || n == 2) && n < int'(solve_components)) begin",
    ),
    "92": (
        "kivu_lane.sv",
        "        product_s13[part] <= '0;",
        "        if (!(LANE == 0 && part == 1)) product_s13[part] <= '0;",
    ),
    "100": (
        "kivu_newton.sv",
        "    if (solve_start) begin\n      solve_components <= solve_count;",
        "    if (1'b0) begin\n      solve_components <= solve_count;",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", help="mutant number, or 'none' for a plain copy")
    parser.add_argument("--rtl", default="rtl", help="source folder")
    parser.add_argument("--out", required=True, help="folder for the copy")
    args = parser.parse_args()

    source = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    if args.mutant == "none":
        return 0
    if args.mutant not in MUTANTS:
        sys.exit("unknown mutant %s, known: %s" % (args.mutant, " ".join(MUTANTS)))

    name, old, new = MUTANTS[args.mutant]
    path = out / name
    text = path.read_text()
    found = text.count(old)
    if found != 1:
        sys.exit("mutant %s: %d matches in %s, expected 1" % (args.mutant, found, name))
    path.write_text(text.replace(old, new))
    print("mutant %s applied to %s" % (args.mutant, path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
