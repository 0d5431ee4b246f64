#!/usr/bin/env python3
"""Lay out an eqcheck run of a kivu_doa netlist against the reference of the RTL."""

import argparse
import re
import shutil
import sys
from pathlib import Path

# findings of gatesyn ref under which an x of the reference must be free to take any value
X_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def without_ports(text, top, ports):
    """The netlist with the named outputs of the top turned into inner wires."""
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return f"{text[:header.start()]}module {top}({kept});{body}{text[body_end:]}"


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="run folder; its in/ holds ref.v from gatesyn ref")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--hints", type=Path, help="the --stages folder of the synthesis")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="budget_wall_s")
    args = parser.parse_args()

    inputs = args.run / "in"
    findings = inputs / "ref.findings"
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        sys.exit(f"eqcheck_job: gatesyn ref wrote no reference, see {findings}")

    netlist = args.netlist.read_text()
    if args.remove_port:
        netlist = without_ports(netlist, args.top, args.remove_port)
    (inputs / "net.v").write_text(netlist)

    # Hard links where the file system allows, because eqcheck refuses symbolic links.
    hints = []
    if args.hints:
        shutil.copytree(args.hints, inputs / "stages", copy_function=link_or_copy)
        hints = ["in/stages"]

    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(Path(lib).resolve() for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & X_KINDS else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # With two clocks the control rule is off, so glitches and crossings go
    # unchecked here and are left to the crossing check of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (args.run / "job.yaml").write_text("\n".join(lines) + "\n")


def link_or_copy(source, target):
    try:
        Path(target).hardlink_to(source)
    except OSError:
        shutil.copy2(source, target)


if __name__ == "__main__":
    main()
