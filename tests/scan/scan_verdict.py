#!/usr/bin/env python3
"""Verdict of a shift simulation in which some chains are expected to fail."""

import argparse
import re
import sys

from scan_prepare import CHAINS


def expected_chains(path):
    chains = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                chains.add(int(line.split()[0]))
    return chains


def listed(chains):
    if not chains:
        return "no chain"
    return ("chain " if len(chains) == 1 else "chains ") + ", ".join(str(chain) for chain in sorted(chains))


def verdict(text, status, expected):
    """(passed, message) for the log of one run and the simulator's exit status."""
    if status == 124:
        return False, "the simulation timed out"

    # one result line per chain
    results = {}
    for match in re.finditer(r"^(PASS|FAIL) chain (\d+):", text, re.M):
        chain = int(match.group(2))
        if chain in results:
            return False, f"chain {chain} is reported twice"
        results[chain] = match.group(1)
    if set(results) != set(range(CHAINS)):
        return False, f"results for {len(results)} of {CHAINS} chains"
    failed = {chain for chain, result in results.items() if result == "FAIL"}

    # summary and exit
    summary = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not summary or (int(summary.group(1)), int(summary.group(2))) != (CHAINS - len(failed), len(failed)):
        return False, "no summary line that matches the chain results"
    if failed:
        # A failing run ends in the testbench's $fatal. Anything else that
        # stops it with the results printed, such as a crash, is not trusted.
        fatal = re.search(r"scan shift failed on (\d+) chains", text)
        if status == 0 or not fatal or int(fatal.group(1)) != len(failed):
            return False, f"the simulation did not end in its own check (exit {status})"
    elif status != 0:
        return False, f"every chain passed, but the simulation exited with {status}"

    # chains against the expectation
    passed = set(range(CHAINS)) - failed
    if failed == expected:
        return True, f"failed as expected: {listed(failed)}, passed: {listed(passed)}"
    problems = []
    if expected - failed:
        problems.append(f"passed with gated flops: {listed(expected - failed)}")
    if failed - expected:
        problems.append(f"failed with no gated flop: {listed(failed - expected)}")
    return False, ", ".join(problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--expect", required=True, help="chain list from scan_prepare.py --tie-low-gate")
    arguments = parser.parse_args()
    try:
        with open(arguments.log) as handle:
            text = handle.read()
        expected = expected_chains(arguments.expect)
    except (OSError, ValueError) as error:
        print(f"FAIL scan_verdict: {error}")
        return 1
    if not expected:
        print(f"FAIL scan_verdict: {arguments.expect} names no chain")
        return 1
    passed, message = verdict(text, arguments.status, expected)
    print(f"{'PASS' if passed else 'FAIL'} {message}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
