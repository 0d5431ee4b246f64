#!/usr/bin/env python3
"""Routed-layout check for CI: constraints, macros, supplies, routing, router DRC and slack."""

import argparse
import re
import sys

SECTIONS = ["constraints", "placement", "supplies", "routing", "slack", "end"]

# Library notices that the timer prints while the SDC is read. They are
# about the cell views, not the constraints, so they are not counted.
LIBRARY_NOTICES = ("STA-1122", "STA-1140")


class CheckError(Exception):
    """The check can't run: a file, a section or a figure is missing."""


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")


def sections_of(text, path):
    found = {}
    name = None
    for line in text.splitlines():
        match = re.match(r"== (\w+)$", line)
        if match:
            name = match.group(1)
            found[name] = []
        elif name is not None:
            found[name].append(line)
    missing = [name for name in SECTIONS if name not in found]
    if missing:
        raise CheckError(f"{path} lacks the sections {', '.join(missing)}")
    return found


def figure(lines, pattern, path):
    for line in lines:
        match = re.match(pattern, line)
        if match:
            return match.group(1)
    raise CheckError(f"{path}: no line matches '{pattern}'")


def pending_keys(path):
    keys = []
    for line in read(path).splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report of flow/route_checks.tcl")
    parser.add_argument("--log", required=True, help="log of the same session")
    parser.add_argument("--stage", nargs=3, action="append", required=True,
                        metavar=("NAME", "DRC", "LOG"),
                        help="a stage that routes: its name, the router's violation report and the "
                             "stage's log; give every such stage, in flow order")
    parser.add_argument("--pending", required=True, help="the open items, tb/pending")
    args = parser.parse_args()

    problems = []
    try:
        report = read(args.report)
        sections = sections_of(report, args.report)

        # constraints
        log = read(args.log)
        if "== sdc read begins" not in log or "== sdc read ends" not in log:
            raise CheckError(f"{args.log} lacks the marks around the SDC")
        window = log.split("== sdc read begins", 1)[1].split("== sdc read ends", 1)[0]
        for line in window.splitlines():
            if re.search(r"\b(WARNING|ERROR)\b", line) and not any(code in line for code in LIBRARY_NOTICES):
                problems.append(f"constraints: {line.strip()}")
        for line in sections["constraints"]:
            if line.strip():
                problems.append(f"constraints: {line.strip()}")

        # placement and macros
        placement = sections["placement"]
        if figure(placement, r"check_placement (\S+)", args.report) != "clean":
            problems.append("placement: check_placement failed")
        macros = [line for line in placement if line.startswith("macro ")]
        if len(macros) != 10:
            problems.append(f"placement: {len(macros)} macros, expected 10")
        for line in macros:
            words = line.split()
            if words[3] not in ("FIRM", "LOCKED", "FIXED") or words[-1] != "inside":
                problems.append(f"placement: illegal macro {line}")

        # supplies
        supplies = sections["supplies"]
        loose = int(figure(supplies, r"loose supply pins (\d+)", args.report))
        if loose:
            problems.append(f"supplies: {loose} supply pins off their nets")
        for net in ("VDD", "VSS"):
            state = figure(supplies, rf"grid {net} (.*)", args.report)
            if state != "connected":
                problems.append(f"supplies: {net} {state}")

        # routing
        unrouted = int(figure(sections["routing"], r"unrouted nets (\d+)", args.report))
        if unrouted:
            problems.append(f"routing: {unrouted} unrouted nets")
        # Each stage that routes writes its own marker report and ends its
        # log with its own last violation count.
        markers = 0
        stages = []
        for name, drc, route_log in args.stage:
            found = [line for line in read(drc).splitlines() if line.startswith("violation type")]
            if found:
                problems.append(f"routing: {len(found)} router DRC violations in {name} ({drc})")
            markers += len(found)
            counts = re.findall(r"Number of violations = (\d+)", read(route_log))
            if not counts:
                raise CheckError(f"{route_log} gives no violation count for {name}")
            if int(counts[-1]):
                problems.append(f"routing: the router ended {name} with {counts[-1]} violations")
            stages.append(f"{name} {len(found)}/{counts[-1]}")

        # slack
        slack = sections["slack"]
        setup = float(figure(slack, r"worst slack max (\S+)", args.report))
        hold = float(figure(slack, r"worst slack min (\S+)", args.report))
        keys = pending_keys(args.pending)
        for kind, value in (("setup", setup), ("hold", hold)):
            listed = [key for key in keys if f":{kind}" in key or f"/{kind}" in key]
            if value < 0 and not listed:
                problems.append(f"slack: {kind} {value} ps, not in {args.pending}")
        print(f"route check: setup {setup} ps, hold {hold} ps, {unrouted} unrouted nets, "
              f"{markers} router markers (markers/last count: {', '.join(stages)}), "
              f"{len(macros)} macros, {loose} loose supply pins")
    except CheckError as error:
        print(f"route check: can't run: {error}")
        return 1
    except ValueError as error:
        print(f"route check: can't read a figure: {error}")
        return 1

    for problem in problems:
        print(f"FAIL {problem}")
    print("route check: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
