#!/usr/bin/env python3
"""Clock insertion delay and skew of a kivu_doa layout at the SS and FF corners."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
REPORT_SCRIPT = os.path.join(HERE, "clock_report.tcl")
CLOCKS = ("core_clk", "cfg_clk")

# Liberty of each corner, as the platform lists them for its WC and BC corners
LIBRARY_GROUPS = (("AO", "nldm_211120.lib.gz"), ("INVBUF", "nldm_220122.lib.gz"),
                  ("OA", "nldm_211120.lib.gz"), ("SEQ", "nldm_220123.lib"),
                  ("SIMPLE", "nldm_211120.lib.gz"))
CORNERS = {"SS": "SS", "FF": "FF"}


class CheckError(Exception):
    """The check can't run, or its report can't be read."""


def libraries(platform, corner):
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group, tail in LIBRARY_GROUPS:
            files.append(os.path.join(platform, "lib", "NLDM",
                                      f"asap7sc7p5t_{group}_{flavour}_{CORNERS[corner]}_{tail}"))
    for macro in ("fakeram_256x64", "fakeram_32x46"):
        files.append(os.path.join(platform, "lib", "NLDM", f"{macro}.lib"))
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CheckError(f"Liberty missing for {corner}: {' '.join(missing)}")
    return files


def run_corner(corner, arguments, log_path):
    platform = os.path.join(arguments.flow_home, "platforms", "asap7")
    environment = dict(os.environ)
    environment.update({
        "CORNER_NAME": corner,
        "MAX_LATENCY": str(arguments.max_latency),
        "MAX_SKEW": str(arguments.max_skew),
        "LEF_FILES": " ".join(arguments.lef),
        "LIB_FILES": " ".join(libraries(platform, corner)),
        "LAYOUT_FILE": arguments.layout,
        "SDC_FILE": arguments.sdc,
        "SPEF_FILE": arguments.spef or "",
        "SETRC_FILE": os.path.join(platform, "setRC.tcl"),
    })
    command = [arguments.openroad, "-exit", "-no_init", "-no_splash", REPORT_SCRIPT]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except FileNotFoundError:
        raise CheckError(f"{arguments.openroad} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner}: no result within {arguments.timeout} s")
    return result.returncode


def number(pattern, text, what, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        raise CheckError(f"no {what} in the report")
    return match


def read_report(path, corner):
    """Figures of one corner's report, with the limits judged again from them."""
    text = open(path).read()
    errors = [line for line in text.splitlines() if line.startswith(("ERROR", "Error"))]
    if errors:
        raise CheckError(f"{corner}: {errors[0]}")
    number(r"^clock_report done$", text, "closing line")
    figures = {"buffers": int(number(r"^clock_buffers (\d+)$", text, "clock buffer count").group(1)),
               "parasitics": number(r"^corner \S+ layout \S+ parasitics (.+)$", text, "header").group(1)}
    section = number(r"^report_clock_skew begin$(.*?)^report_clock_skew end$", text,
                     "report_clock_skew section", re.M | re.S).group(1)
    for clock in CLOCKS:
        match = number(rf"^latency {clock} pins (\d+) unknown (\d+) min (\S+) max (\S+) mean (\S+) over (\d+)$",
                       text, f"latency line of {clock}")
        pins, unknown, least, most, mean, over = match.groups()
        skew = float(number(rf"^skew {clock} (\S+)$", text, f"skew line of {clock}").group(1))
        sta_skews = re.findall(rf"^Clock {clock}\n(?:.*\n)*?\s*(-?[\d.]+) (setup|hold) skew$", section, re.M)
        if sorted(kind for value, kind in sta_skews) != ["hold", "setup"]:
            raise CheckError(f"{corner}: report_clock_skew lacks the setup or hold skew of {clock}")
        verdicts = re.findall(rf"^(PASS|FAIL) (insertion|skew) {clock} {corner} ", text, re.M)
        if sorted(kind for verdict, kind in verdicts) != ["insertion", "skew"]:
            raise CheckError(f"{corner}: verdict lines of {clock} missing")
        figures[clock] = {"pins": int(pins), "unknown": int(unknown), "min": float(least),
                          "max": float(most), "mean": float(mean), "over": int(over), "skew": skew,
                          "sta": {kind: float(value) for value, kind in sta_skews},
                          "verdicts": dict((kind, verdict) for verdict, kind in verdicts)}
    return figures


def judge(corner, figures, arguments):
    """FAIL lines of one corner, from the figures and from the script's own verdicts."""
    failures = []
    if figures["buffers"] == 0:
        failures.append(f"{corner}: no clock buffer in the layout, so there is no tree")
    for clock in CLOCKS:
        found = figures[clock]
        before = len(failures)
        if found["pins"] == 0 or found["unknown"]:
            failures.append(f"{corner} {clock}: {found['pins']} clock pins timed, {found['unknown']} without arrival")
        if found["min"] <= 0:
            failures.append(f"{corner} {clock}: zero latency at some clock pin, so the clock is ideal")
        if found["max"] > arguments.max_latency or found["over"]:
            failures.append(f"{corner} {clock}: insertion delay up to {found['max']:.1f} ps, "
                            f"{found['over']} pins over {arguments.max_latency} ps")
        if found["skew"] > arguments.max_skew:
            failures.append(f"{corner} {clock}: skew {found['skew']:.1f} ps over {arguments.max_skew} ps")
        failed = [kind for kind, verdict in found["verdicts"].items() if verdict == "FAIL"]
        if failed and len(failures) == before:
            failures.append(f"{corner} {clock}: the report fails {' and '.join(failed)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF after the clock tree, or routed")
    parser.add_argument("--spef", help="extracted parasitics (default: placement estimate)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="functional SDC")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(CORNERS))
    parser.add_argument("--max-latency", type=float, default=380.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=60.0, help="ps")
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--timeout", type=int, default=1800, help="s per corner")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when every report is read and a limit is missed")
    arguments = parser.parse_args()

    failures = []
    try:
        for path in [arguments.layout, arguments.sdc, *arguments.lef] + ([arguments.spef] if arguments.spef else []):
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(arguments.out, exist_ok=True)
        logs = {corner: os.path.join(arguments.out, f"clock_{corner}.rpt") for corner in arguments.corners}
        with ThreadPoolExecutor(len(logs)) as pool:
            runs = {corner: pool.submit(run_corner, corner, arguments, log) for corner, log in logs.items()}
            codes = {corner: run.result() for corner, run in runs.items()}
        for corner, log in logs.items():
            figures = read_report(log, corner)
            if codes[corner] != 0:
                raise CheckError(f"{corner}: openroad exited {codes[corner]} (see {log})")
            print(f"{corner}: {arguments.layout}, {figures['parasitics']}, {figures['buffers']} clock buffers")
            for clock in CLOCKS:
                found = figures[clock]
                print(f"  {clock:8} {found['pins']:6} pins  insertion min {found['min']:6.1f} "
                      f"max {found['max']:6.1f} mean {found['mean']:6.1f} ps, {found['over']} over "
                      f"{arguments.max_latency:.0f}  skew {found['skew']:5.1f} ps  "
                      f"(OpenSTA setup {found['sta']['setup']:.1f}, hold {found['sta']['hold']:.1f}, "
                      f"with uncertainty and CRPR)")
            failures += judge(corner, figures, arguments)
    except (CheckError, OSError) as error:
        print(f"ERROR clock check can't run: {error}")
        return 1

    limits = f"insertion <= {arguments.max_latency:.0f} ps, skew <= {arguments.max_skew:.0f} ps"
    for failure in failures:
        print(f"FAIL {failure}")
    if arguments.expect_fail:
        if failures:
            print(f"PASS the bad layout fails the clock check ({limits}), as expected")
            return 0
        print(f"FAIL the bad layout passes the clock check ({limits})")
        return 1
    if failures:
        print(f"FAIL clock check at {', '.join(arguments.corners)} ({limits})")
        return 1
    print(f"PASS clock check at {', '.join(arguments.corners)} ({limits})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
