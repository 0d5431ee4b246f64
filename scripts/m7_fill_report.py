#!/usr/bin/env python3
"""Tabulate the timing of kivu_doa with the SoC's M7 tracks empty and filled."""

import argparse
import sys

CASES = ("empty", "filled", "switching")
REQUIRED = {("SS", "setup"), ("SS", "hold"), ("FF", "hold")}


def number(text):
    return None if text == "-" else float(text)


def cell(value, width):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", help="files written by flow/m7_fill.tcl")
    parser.add_argument("--victims", required=True, help="nets and coupling in fF from scripts/scale_couplings.py")
    parser.add_argument("--setup-factor", default="2")
    args = parser.parse_args()

    summary = {}
    nets = {}
    try:
        for path in args.results:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "summary" and len(words) == 8:
                        summary[(words[1], words[2])] = [number(word) for word in words[3:]]
                    elif words[0] == "net" and len(words) == 6:
                        nets[(words[3], words[1], words[2])] = [number(word) for word in words[4:]]
                    else:
                        raise ValueError(f"{path}: can't read '{line.strip()}'")
        with open(args.victims) as handle:
            victims = [line.split() for line in handle if line.strip()]
    except (OSError, ValueError) as error:
        print(f"FAIL m7 fill timing: {error}")
        return 1

    missing = [f"{case} {corner}" for case in CASES for corner in ("SS", "FF") if (case, corner) not in summary]
    if missing:
        print(f"FAIL m7 fill timing: no result for {', '.join(missing)}")
        return 1

    print(f"Timing of kivu_doa with the reserved M7 tracks, in ps (switching: couplings to the tracks "
          f"times {args.setup_factor} for setup, times 0 for hold)")
    print(f"{'tracks':10} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'failing':>8} "
          f"{'hold WNS':>10} {'failing':>8}")
    failures = []
    for case in CASES:
        for corner in ("SS", "FF"):
            wns, tns, late, hold, early = summary[(case, corner)]
            print(f"{case:10} {corner:6} {cell(wns, 10)} {cell(tns, 10)} {late:8.0f} {cell(hold, 10)} {early:8.0f}")
            if (corner, "setup") in REQUIRED and (wns is None or wns < 0):
                failures.append(f"setup {case} {corner} {wns}")
            if (corner, "hold") in REQUIRED and (hold is None or hold < 0):
                failures.append(f"hold {case} {corner} {hold}")

    print("\nNets with the most coupling to the tracks: worst slack through each, "
          "setup at SS and hold at FF ('-' where no data path passes, as on a clock net)")
    print(f"{'net':44} {'fF':>7} " + " ".join(f"{'setup ' + case:>16}" for case in CASES)
          + " " + " ".join(f"{'hold ' + case:>15}" for case in CASES))
    for name, coupling in victims:
        setup = [nets.get((name, case, "SS"), [None, None])[0] for case in CASES]
        hold = [nets.get((name, case, "FF"), [None, None])[1] for case in CASES]
        cells = [cell(value, 16) for value in setup] + [cell(value, 15) for value in hold]
        print(f"{name:44} {float(coupling):7.2f} " + " ".join(cells))

    if failures:
        print(f"\nFAIL m7 fill timing: {'; '.join(failures)}")
        return 1
    print("\nPASS m7 fill timing: setup at SS and hold at SS and FF meet with the tracks empty, "
          "filled and switching")
    return 0


if __name__ == "__main__":
    sys.exit(main())
