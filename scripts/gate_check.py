#!/usr/bin/env python3
"""Clock gates of a kivu_doa layout at SS: enable setup slack and the flops behind each gate."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_check import CheckError, libraries  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
REPORT_SCRIPT = os.path.join(HERE, "gate_report.tcl")
LINE = re.compile(r"^gate (\S+) slack (\S+) flops (\d+) timed (\d+) gates (\d+) macros (\d+) other (\d+) "
                  r"clock (\S+) flop_clock (\S+) (\S+) distance (\S+) (\S+) at (\S+) (\S+)$")


def value(text):
    return None if text == "NA" else float(text)


def read_report(path):
    text = open(path).read()
    errors = [line for line in text.splitlines() if line.startswith(("ERROR", "Error"))]
    if errors:
        raise CheckError(errors[0])
    if not re.search(r"^gate_report done$", text, re.M):
        raise CheckError(f"no closing line in {path}")
    count = re.search(r"^gates (\d+)$", text, re.M)
    if not count:
        raise CheckError(f"no gate count in {path}")
    gates = []
    for line in text.splitlines():
        if not line.startswith("gate "):
            continue
        match = LINE.match(line)
        if not match:
            raise CheckError(f"unparsed line: {line}")
        name, slack, flops, timed, inner, macros, other, clock, first, last, mean, most, x, y = match.groups()
        gates.append({"name": name, "slack": value(slack), "flops": int(flops), "timed": int(timed),
                      "gates": int(inner), "macros": int(macros), "other": int(other),
                      "clock": value(clock), "first": value(first), "last": value(last),
                      "mean": value(mean), "most": value(most), "x": float(x), "y": float(y)})
    if len(gates) != int(count.group(1)):
        raise CheckError(f"{len(gates)} gate lines for {count.group(1)} gates")
    return gates


def judge(gates, minimum_slack):
    failures = []
    for gate in gates:
        name = gate["name"]
        if gate["slack"] is None:
            failures.append(f"{name}: enable not timed")
        elif gate["slack"] < minimum_slack:
            failures.append(f"{name}: enable slack {gate['slack']:.1f} ps under {minimum_slack:.1f} ps")
        if gate["flops"] + gate["gates"] + gate["macros"] == 0:
            failures.append(f"{name}: drives no flop, gate or macro")
        if gate["other"]:
            failures.append(f"{name}: {gate['other']} clock loads that are no flop, gate or macro")
        if gate["timed"] != gate["flops"]:
            failures.append(f"{name}: {gate['flops'] - gate['timed']} flops without a clock arrival")
    return failures


def table(gates):
    rows = [".. list-table::", "   :header-rows: 1", "",
            "   * - gate", "     - enable slack (ps)", "     - flops", "     - inner gates and macros",
            "     - gate clock (ps)", "     - flop clock (ps)", "     - flop distance mean / max (um)"]
    for gate in gates:
        flop_clock = "" if gate["first"] is None else f"{gate['first']:.0f} to {gate['last']:.0f}"
        distance = "" if gate["mean"] is None else f"{gate['mean']:.0f} / {gate['most']:.0f}"
        rows += [f"   * - ``{gate['name']}``", f"     - {gate['slack']:.1f}" if gate["slack"] is not None else "     - not timed",
                 f"     - {gate['flops']}", f"     - {gate['gates'] + gate['macros']}",
                 f"     - {gate['clock']:.0f}" if gate["clock"] is not None else "     - ",
                 f"     - {flop_clock}", f"     - {distance}"]
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="functional SDC")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--min-slack", type=float, default=0.0, help="ps")
    parser.add_argument("--cut-gate", help="take this gate's output off its tree (bad input)")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when a gate fails")
    parser.add_argument("--out", required=True, help="folder for the report")
    parser.add_argument("--timeout", type=int, default=1800, help="s")
    arguments = parser.parse_args()

    report = os.path.join(arguments.out, "gates_SS.rpt")
    try:
        for path in [arguments.layout, arguments.spef, arguments.sdc, *arguments.lef]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(arguments.out, exist_ok=True)
        platform = os.path.join(arguments.flow_home, "platforms", "asap7")
        environment = dict(os.environ)
        environment.update({"CORNER_NAME": "SS", "LEF_FILES": " ".join(arguments.lef),
                            "LIB_FILES": " ".join(libraries(platform, "SS")),
                            "LAYOUT_FILE": arguments.layout, "SDC_FILE": arguments.sdc,
                            "SPEF_FILE": arguments.spef, "CUT_GATE": arguments.cut_gate or ""})
        with open(report, "w") as log:
            result = subprocess.run([arguments.openroad, "-exit", "-no_init", "-no_splash", REPORT_SCRIPT],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        gates = read_report(report)
        if result.returncode != 0:
            raise CheckError(f"openroad exited {result.returncode} (see {report})")
    except FileNotFoundError:
        print(f"ERROR gate check can't run: {arguments.openroad} is not installed")
        return 1
    except subprocess.TimeoutExpired:
        print(f"ERROR gate check can't run: no result within {arguments.timeout} s")
        return 1
    except (CheckError, OSError) as error:
        print(f"ERROR gate check can't run: {error}")
        return 1

    with open(os.path.join(arguments.out, "gates.rst"), "w") as out:
        out.write(f".. Generated by scripts/gate_check.py from {arguments.layout} at SS.\n\n")
        out.write(table(gates))
    for gate in gates:
        slack = "not timed" if gate["slack"] is None else f"{gate['slack']:7.1f} ps"
        print(f"  {gate['name']:55} enable slack {slack}  flops {gate['flops']:5}  "
              f"inner {gate['gates'] + gate['macros']:2}")
    failures = judge(gates, arguments.min_slack)
    for failure in failures:
        print(f"FAIL {failure}")
    worst = min((gate["slack"] for gate in gates if gate["slack"] is not None), default=None)
    summary = f"{len(gates)} gates, worst enable slack {worst:.1f} ps" if worst is not None else f"{len(gates)} gates"
    if arguments.expect_fail:
        if failures:
            print(f"PASS the bad layout fails the gate check ({summary}), as expected")
            return 0
        print(f"FAIL the bad layout passes the gate check ({summary})")
        return 1
    if failures:
        print(f"FAIL gate check at SS ({summary})")
        return 1
    print(f"PASS gate check at SS ({summary}, {sum(gate['flops'] for gate in gates)} flops behind gates)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
