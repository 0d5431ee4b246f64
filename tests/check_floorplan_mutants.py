#!/usr/bin/env python3
"""Mutants of a placed DEF that the floorplan check must reject."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "scripts", "check_floorplan.py")


def move_west_pin(text):
    """One west bus pin one M4 track up, so it no longer faces its east partner."""
    match = re.search(r"(- det_in_data\\?\[7\\?\] .*?\+ (?:FIXED|PLACED) \( \d+ )(\d+)( \))", text, re.S)
    return text[:match.start(2)] + str(int(match.group(2)) + 48) + text[match.end(2):]


def wire_on_reserved_track(text):
    """A signal wire on M7 track 2, which belongs to the SoC."""
    match = re.search(r"(\n    - [^\n]*?)( \+ USE SIGNAL ;)", text[text.index("\nNETS "):])
    start = text.index("\nNETS ") + match.start(2)
    wire = " + USE SIGNAL + ROUTED M7 ( 144 20000 ) ( * 30000 ) ;"
    return text[:start] + wire + text[start + len(match.group(2)):]


def turn_buffer(text):
    """The first detection buffer macro with its pins to the west."""
    match = re.search(r"(- \S+ fakeram_256x64 \+ FIXED \( \d+ \d+ \) )FN", text)
    return text[:match.start()] + match.group(1) + "N" + text[match.end():]


def break_chain(text):
    """One flop's scan input taken off its chain."""
    match = re.search(r" \( \S+ SI \)", text[text.index("\nNETS "):])
    start = text.index("\nNETS ") + match.start()
    return text[:start] + text[start + len(match.group(0)):]


def truncate(text):
    """The file cut short in the middle of the nets."""
    return text[:text.index("\nNETS ") + 5000]


def unknown_section(text):
    """A section that the check does not read."""
    return text.replace("\nCOMPONENTS ", "\nSCANCHAINS 0 ;\nEND SCANCHAINS\nCOMPONENTS ", 1)


MUTANTS = [
    ("west pin moved", move_west_pin, 1),
    ("wire on a reserved M7 track", wire_on_reserved_track, 1),
    ("detection buffer turned", turn_buffer, 1),
    ("scan chain broken", break_chain, 1),
    ("DEF cut short", truncate, 2),
    ("unknown DEF section", unknown_section, 2),
]


def run_check(def_file, arguments):
    command = [sys.executable, CHECK, "--def", def_file, "--config", arguments.config,
               "--lef", *arguments.lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    passed = failed = 0
    code, output = run_check(arguments.def_file, arguments)
    if code != 0:
        print(f"FAIL the unchanged DEF does not pass (exit {code})\n{output}")
        return 1
    text = open(arguments.def_file).read()

    with tempfile.TemporaryDirectory() as folder:
        cases = [(name, mutate(text), expected) for name, mutate, expected in MUTANTS]
        cases.append(("missing DEF", None, 2))
        for name, mutant, expected in cases:
            path = os.path.join(folder, "mutant.def")
            if mutant is None:
                path = os.path.join(folder, "absent.def")
            else:
                with open(path, "w") as handle:
                    handle.write(mutant)
            code, output = run_check(path, arguments)
            reason = [line for line in output.splitlines() if line.startswith(("FAIL", "ERROR"))]
            if code == expected:
                passed += 1
                print(f"PASS {name}: exit {code}, {reason[0] if reason else ''}")
            else:
                failed += 1
                print(f"FAIL {name}: exit {code}, expected {expected}\n{output}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
