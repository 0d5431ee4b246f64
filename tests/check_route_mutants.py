#!/usr/bin/env python3
"""Feeds the routed-layout check one bad input at a time; each must fail it."""

import argparse
import os
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(__file__), "..", "scripts", "check_route.py")


def run(paths, stages):
    command = [sys.executable, CHECK, "--report", paths["report"], "--log", paths["log"],
               "--pending", paths["pending"]]
    for name in stages:
        command += ["--stage", name, paths[f"{name}.drc"], paths[f"{name}.log"]]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--stage", nargs=3, action="append", required=True,
                        metavar=("NAME", "DRC", "LOG"))
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    good = {"report": args.report, "log": args.log, "pending": args.pending}
    stages = []
    for name, drc, route_log in args.stage:
        stages.append(name)
        good[f"{name}.drc"] = drc
        good[f"{name}.log"] = route_log
    texts = {key: open(path).read() for key, path in good.items()}

    # each mutant: (name, file, change)
    mutants = [
        ("setup miss", "report", lambda t: t.replace("worst slack max ", "worst slack max -5.0 #", 1)),
        ("hold miss", "report", lambda t: t.replace("worst slack min ", "worst slack min -1.0 #", 1)),
        ("unrouted net", "report", lambda t: t.replace("unrouted nets 0", "unrouted nets 3")),
        ("loose supply", "report", lambda t: t.replace("loose supply pins 0", "loose supply pins 1")),
        ("broken grid", "report", lambda t: t.replace("grid VSS connected", "grid VSS failed: open")),
        ("macro outside", "report", lambda t: t.replace(" inside\n", " outside\n", 1)),
        ("macro unplaced", "report", lambda t: t.replace(" LOCKED ", " PLACED ", 1)),
        ("placement fault", "report", lambda t: t.replace("check_placement clean", "check_placement failed: overlap")),
        ("unconstrained endpoint", "report", lambda t: t.replace("== constraints\n",
            "== constraints\nWarning: There is 1 unconstrained endpoint.\n")),
        ("section missing", "report", lambda t: t.replace("== supplies\n", "")),
        ("constraint matching nothing", "log", lambda t: t.replace("== sdc read ends",
            "[WARNING STA-0337] port 'det_in_nothing' not found.\n== sdc read ends")),
    ]
    # every stage that routes: a marker in its report, a last count above
    # zero, no count at all
    for name in stages:
        mutants += [
            (f"{name}: router marker", f"{name}.drc", lambda t: t + "violation type: Short\n  srcs: net1 net2\n"),
            (f"{name}: router count", f"{name}.log", lambda t: t + "[INFO DRT-0199]   Number of violations = 4.\n"),
            (f"{name}: no route count", f"{name}.log",
             lambda t: t.replace("Number of violations", "Number of markers")),
        ]

    base = run(good, stages)
    if base.returncode != 0:
        print(base.stdout)
        print("route check mutants: the good input fails, so nothing can be judged")
        return 1

    survivors = []
    with tempfile.TemporaryDirectory() as folder:
        for name, key, change in mutants:
            paths = dict(good)
            paths[key] = os.path.join(folder, key.replace("/", "_"))
            changed = change(texts[key])
            if changed == texts[key]:
                survivors.append(f"{name} (the change did not apply)")
                continue
            with open(paths[key], "w") as out:
                out.write(changed)
            result = run(paths, stages)
            verdict = "rejected" if result.returncode != 0 else "ACCEPTED"
            print(f"{verdict:9} {name}: {result.stdout.strip().splitlines()[-1]}")
            if result.returncode == 0:
                survivors.append(name)

    if survivors:
        print("route check mutants: FAIL, accepted: " + ", ".join(survivors))
        return 1
    print(f"route check mutants: PASS, {len(mutants)} bad inputs rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
