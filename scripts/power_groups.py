#!/usr/bin/env python3
"""Power of a sign-off power run by unit, register group and clock gate."""

import argparse
import hashlib
import json
import math
import os
import re
import shlex
import statistics
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sums must meet the report's figures to half the last printed digit (mW).
TOLERANCE_MW = 0.0005
QUIET_SHARE = 0.01
GATING_SHARE = 0.10

# cell classes
MASTER = re.compile(r"^(?P<family>[A-Z0-9]+?)(x[0-9p]+f?)?_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram_\w+$")
BUFFERS = {"BUF", "INV", "HB1", "HB2", "HB3", "HB4", "CKINVDC"}
LOGIC = BUFFERS | {"TIEHI", "TIELO", "MAJ", "MAJI", "FA", "HA", "XOR2", "XNOR2",
                   "A2O1A1I", "A2O1A1O1I", "O2A1O1I", "O2A2O1A1I"}
LOGIC_FAMILY = re.compile(r"^(N?AND[2-5]|N?OR[2-5]|AOI?\d+|OAI?\d+)$")
PHYSICAL = {"DECAP", "FILLER", "TAPCELL"}

# units, by instance name
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|\w*clk_trunk)")
GATE_WRAPPER = re.compile(r"(^|\.)\w*clock_gate\.")
UNITS = [
    ("lanes", r"engine\.g_lane\[\d+\]\.u_lane\."),
    ("Newton reciprocal", r"engine\.u_newton\.solver\.reciprocal\."),
    ("Newton solver", r"engine\.u_newton\.solver\."),
    ("Newton divider", r"engine\.u_newton\.divider\."),
    ("Newton unit", r"engine\.u_newton\."),
    ("peak selector", r"engine\.u_peak\."),
    ("sequencer", r"engine\.u_sequencer\."),
    ("residual store", r"engine\.u_store\."),
    ("result chain", r"result_chain\."),
    ("feed-through", r"feedthrough\."),
    ("register port", r"reg_port\."),
    ("bridge", r"bridge_core\."),
    ("detection buffer", r"det_buffer\."),
    ("reset synchronisers", r"(core|cfg)_reset_(core_|cfg_)?sync\."),
]
UNIT_PATTERNS = [(name, re.compile("^" + pattern)) for name, pattern in UNITS]
OTHER = re.compile(r"^(engine\.)?[^.]+$")
ORDER = ["lanes", "Newton unit", "Newton solver", "Newton reciprocal", "Newton divider", "peak selector",
         "sequencer", "residual store", "result chain", "feed-through", "register port", "bridge",
         "detection buffer", "reset synchronisers", "clock tree", "clock gates", "other combinational",
         "SRAM macros", "fill, tap and decap cells"]

FLOP_NAME = re.compile(r"^(?P<name>[^$]+)\$_[A-Z]+_[A-Z0-9]+_$")
INDEX = re.compile(r"\[\d+\]")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<net>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')

REPORT_FIGURES = ["power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
                  "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]


class PowerError(Exception):
    pass


def cell_class(cell):
    if MACRO.match(cell):
        return "macro"
    match = MASTER.match(cell)
    if not match:
        return None
    family = match.group("family")
    if "DFF" in family or "SDF" in family:
        return "flop"
    if family == "ICG":
        return "gate"
    if family in PHYSICAL:
        return "physical"
    if family in BUFFERS:
        return "buffer"
    if family in LOGIC or LOGIC_FAMILY.match(family):
        return "logic"
    return None


def classify(name, kind):
    """Unit and, for a flop, register group below the unit and in full, indices stripped."""
    if kind == "physical":
        return "fill, tap and decap cells", None, None
    if kind == "macro":
        return "SRAM macros", None, None
    if kind == "gate":
        return "clock gates", None, None
    if CLOCK_TREE.match(name):
        if kind != "buffer":
            raise PowerError(f"{name}: clock tree name on a cell that is not a buffer")
        return "clock tree", None, None
    if GATE_WRAPPER.search(name):
        if kind == "flop":
            raise PowerError(f"{name}: flop inside a clock gate wrapper")
        return "clock gates", None, None
    for unit, pattern in UNIT_PATTERNS:
        match = pattern.match(name)
        if not match:
            continue
        if kind != "flop":
            return unit, None, None
        flop = FLOP_NAME.match(name)
        if not flop:
            raise PowerError(f"{name}: flop name without a register name and $_ cell suffix")
        base = INDEX.sub("", flop.group("name"))
        return unit, base[len(INDEX.sub("", match.group(0))):], base
    if OTHER.match(name) and kind != "flop":
        return "other combinational", None, None
    raise PowerError(f"{name}: no unit for this instance")


def read_instances(path):
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    with handle:
        data = handle.read()
    lines = data.decode("ascii", errors="replace").splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise PowerError(f"{path}:1: header is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                raise ValueError
        except ValueError:
            raise PowerError(f"{path}:{number}: cannot parse: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
            raise PowerError(f"{path}:{number}: total_w is not the sum of its parts: {line!r}")
        kind = cell_class(fields[1])
        if kind is None:
            raise PowerError(f"{path}:{number}: unknown cell class {fields[1]}")
        try:
            unit, group, base = classify(fields[0], kind)
        except PowerError as error:
            raise PowerError(f"{path}:{number}: {error}")
        rows.append({"name": fields[0], "cell": fields[1], "kind": kind, "unit": unit, "group": group,
                     "base": base,
                     "internal": internal, "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows, hashlib.sha256(data).hexdigest()


def read_activity(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    nets = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        # The table ends with the Tcl loop that hands it to the timer, and nothing else may follow.
        if line.startswith("foreach ") and nets:
            rest = "\n".join(lines[number - 1:])
            if rest.count("{") == rest.count("}") and "::so::activity($name)" in rest \
                    and "set \"::so::activity(" not in rest:
                break
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            rate, duty = float(match.group("rate")), float(match.group("duty"))
            if rate < 0 or not 0 <= duty <= 1:
                raise ValueError
        except ValueError:
            raise PowerError(f"{path}:{number}: cannot parse: {line!r}")
        nets[match.group("net").replace("\\[", "[").replace("\\]", "]")] = (rate, duty)
    if not nets:
        raise PowerError(f"{path}: no activity")
    return nets


def read_report(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return {name: float(figures[name]) for name in REPORT_FIGURES}
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise PowerError(f"{path}: no power figures ({error})")


def read_macro_estimate(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise PowerError(f"{path}: {error}")
    estimate = limits.get("power", {}).get("macro_mw", {})
    if not all(isinstance(value, (int, float)) and value > 0 for value in estimate.values()):
        raise PowerError(f"{path}: power.macro_mw must give a positive mW for each macro")
    return estimate


def read_load_share(path):
    columns = ["key", "label", "unit", "flops", "changed", "cycles", "share", "gate", "bases"]
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        raise PowerError(f"{path}:1: header is not {' '.join(columns)}")
    groups = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(columns):
                raise ValueError
            group = dict(zip(columns, fields))
            group["flops"] = int(group["flops"])
            group["share"] = float(group["share"])
            group["bases"] = group["bases"].split(",")
            if group["flops"] < 1 or not 0 <= group["share"] <= 1 or not all(group["bases"]):
                raise ValueError
        except ValueError:
            raise PowerError(f"{path}:{number}: cannot parse: {line!r}")
        groups.append(group)
    if not groups:
        raise PowerError(f"{path}: no groups")
    return groups


def total_mw(rows, field="total"):
    return math.fsum(row[field] for row in rows) * 1e3


def split_check(rows, estimate, report):
    macros = [row for row in rows if row["kind"] == "macro"]
    for master in estimate:
        if not any(row["cell"] == master for row in macros):
            raise PowerError(f"power.macro_mw names {master}, which no instance uses")
    added = math.fsum(estimate.get(row["cell"], 0.0) for row in macros)
    parts = [
        ("sequential (flops)", "sequential_power_mw", total_mw([row for row in rows if row["kind"] == "flop"])),
        ("clock (tree and gates)", "clock_power_mw",
         total_mw([row for row in rows if row["unit"] == "clock tree" or row["kind"] == "gate"])),
        ("combinational", "combinational_power_mw",
         total_mw([row for row in rows if row["kind"] in ("logic", "buffer", "physical")
                   and row["unit"] != "clock tree"])),
        ("SRAM macros, with power.macro_mw", "macro_power_mw", total_mw(macros) + added),
        ("total", "power_mw", total_mw(rows) + added),
        ("internal, cells only", "internal_power_mw", total_mw(rows, "internal")),
        ("switching, cells only", "switching_power_mw", total_mw(rows, "switching")),
        ("leakage, cells only", "leakage_power_mw", total_mw(rows, "leakage")),
    ]
    for label, figure, value in parts:
        if abs(value - report[figure]) > TOLERANCE_MW:
            raise PowerError(f"{label}: {value:.4f} mW here, {report[figure]:.4f} mW in the report ({figure})")
    return [[label, f"{report[figure]:.3f}", f"{value:.3f}"] for label, figure, value in parts], added


def unit_table(rows, added):
    if unlisted := {row["unit"] for row in rows} - set(ORDER):
        raise PowerError(f"units missing from the table order: {', '.join(sorted(unlisted))}")
    total = total_mw(rows) + added
    table = []
    for unit in ORDER:
        members = [row for row in rows if row["unit"] == unit]
        if not members:
            continue
        flops = [row for row in members if row["kind"] == "flop"]
        extra = added if unit == "SRAM macros" else 0.0
        power = total_mw(members) + extra
        table.append([unit, str(len(members)), str(len(flops)), f"{total_mw(flops):.3f}",
                      f"{power - total_mw(flops):.3f}", f"{power:.3f}", f"{100 * power / total:.1f}"])
    table.append(["total", str(len(rows)), str(sum(row["kind"] == "flop" for row in rows)),
                  f"{total_mw([row for row in rows if row['kind'] == 'flop']):.3f}",
                  f"{total - total_mw([row for row in rows if row['kind'] == 'flop']):.3f}",
                  f"{total:.3f}", "100.0"])
    return table


def register_groups(rows):
    groups = {}
    for row in rows:
        if row["kind"] == "flop":
            groups.setdefault((row["unit"], row["group"], row["base"]), []).append(row)
    return {key: (len(members), total_mw(members)) for key, members in groups.items()}


def group_table(groups, limit):
    ranked = sorted(groups.items(), key=lambda item: (-item[1][1], item[0]))
    if limit:
        ranked = ranked[:limit]
    return [[unit, f"``{group}``", str(flops), f"{power:.3f}", f"{1e3 * power / flops:.2f}"]
            for (unit, group, _), (flops, power) in ranked]


def gate_table(rows, nets):
    table = []
    duties = {}
    for row in sorted((row for row in rows if row["kind"] == "gate"), key=lambda row: row["name"]):
        found = {}
        for pin in ("CLK", "ENA", "GCLK"):
            net = f"{row['name']}.{pin}"
            if net not in nets:
                raise PowerError(f"no activity for {net}")
            found[pin] = nets[net]
        if found["CLK"][0] <= 0:
            raise PowerError(f"{row['name']}.CLK does not toggle")
        duties[row["name"]] = found["ENA"][1]
        table.append([f"``{row['name']}``", f"{1e6 * row['total']:.2f}", f"{found['ENA'][1]:.4f}",
                      f"{found['CLK'][0] / 1e6:.1f}", f"{found['GCLK'][0] / 1e6:.1f}",
                      f"{found['GCLK'][0] / found['CLK'][0]:.4f}"])
    if not table:
        raise PowerError("no clock gate in the instances")
    return table, duties


def gating_tables(load_groups, groups, duties):
    by_base = {base: figures for (_, _, base), figures in groups.items()}

    def members(base):
        found = [name for name in by_base if name == base or (base.endswith(".") and name.startswith(base))]
        if not found:
            raise PowerError(f"load share base {base} matches no register group of the netlist")
        return found

    def open_share(group):
        if group["gate"] == "-":
            return 1.0
        if group["gate"] not in duties:
            raise PowerError(f"load share group {group['key']}: no clock gate {group['gate']}")
        return duties[group["gate"]]

    # A netlist group counts only when every load group that holds its bits is quiet.
    usable = {}
    for group in load_groups:
        for base in group["bases"]:
            for name in members(base):
                usable.setdefault(name, []).append(group)
    samples = []
    for name in sorted(usable):
        holders = usable[name]
        if any(group["share"] >= QUIET_SHARE for group in holders):
            continue
        flops, power = by_base[name]
        opened = statistics.fmean(open_share(group) for group in holders)
        samples.append((name, flops, 1e3 * power / flops, opened, 1e3 * power / flops / opened))
    if not samples:
        raise PowerError(f"no netlist register group belongs only to load groups under {100 * QUIET_SHARE:g}%")
    per_flop = statistics.median(sample[4] for sample in samples)
    sample_table = [[f"``{name}``", str(flops), f"{measured:.2f}", f"{opened:.4f}", f"{clocked:.2f}"]
                    for name, flops, measured, opened, clocked in samples]

    table = []
    clock_sum = saving_sum = 0.0
    for group in load_groups:
        if group["share"] >= GATING_SHARE:
            continue
        opened = open_share(group)
        clock_only = group["flops"] * per_flop * opened / 1e3
        saving = group["flops"] * per_flop * max(opened - group["share"], 0.0) / 1e3
        clock_sum += clock_only
        saving_sum += saving
        table.append([group["label"], group["unit"], str(group["flops"]), f"{100 * group['share']:.2f}",
                      f"{opened:.4f}", f"{clock_only:.3f}", f"{saving:.3f}"])
    table.append(["total", "", str(sum(int(row[2]) for row in table)), "", "", f"{clock_sum:.3f}",
                  f"{saving_sum:.3f}"])
    return per_flop, sample_table, table


def text_table(title, header, rows):
    rows = [[str(cell).replace("``", "") for cell in row] for row in rows]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines) + "\n"


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="sign-off power folder with instances.tsv")
    parser.add_argument("--activity", help="activity.tcl of the same run, for the clock gates")
    parser.add_argument("--report", help="sign-off report.json (default: POWER/../report.json)")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "kivu_doa.limits.toml"),
                        help="limits file with power.macro_mw (default: signoff/kivu_doa.limits.toml)")
    parser.add_argument("--groups", type=int, default=0, help="largest register groups to list (0: all)")
    parser.add_argument("--load-share", help="load_share.tsv from tests/power/load_share.sh (needs --activity)")
    parser.add_argument("--rst", help="write the tables as reStructuredText to this file")
    arguments = parser.parse_args()

    command = "python3 scripts/power_groups.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    try:
        if arguments.load_share and not arguments.activity:
            raise PowerError("--load-share needs --activity for the gates' open shares")
        rows, digest = read_instances(os.path.join(arguments.power, "instances.tsv"))
        report = read_report(arguments.report or os.path.join(arguments.power, os.pardir, "report.json"))
        estimate = read_macro_estimate(arguments.limits)
        split, added = split_check(rows, estimate, report)
        units = unit_table(rows, added)
        groups = register_groups(rows)
        sections = [
            ("split", "Power by part against the sign-off report (mW)", ["part", "report", "instances"], split),
            ("units", "Power by unit (mW)",
             ["unit", "cells", "flops", "flops (mW)", "other (mW)", "total (mW)", "share (%)"],
             units),
            ("groups", f"Register groups, largest {arguments.groups} of {len(groups)}" if arguments.groups
             else f"Register groups, all {len(groups)}",
             ["unit", "register", "flops", "mW", "uW per flop"], group_table(groups, arguments.groups)),
        ]
        limits = os.path.relpath(arguments.limits, ROOT)
        notes = [f"instances.tsv SHA-256 {digest[:16]}, {len(rows)} instances",
                 f"SRAM macros include {added:.3f} mW of power.macro_mw from {limits}"]
        if arguments.activity:
            nets = read_activity(arguments.activity)
            gates, duties = gate_table(rows, nets)
            sections.append(("gates", "Clock gates", ["instance", "uW", "ENA duty", "CLK (M toggles/s)",
                                                      "GCLK (M toggles/s)", "GCLK / CLK"], gates))
            if arguments.load_share:
                per_flop, samples, gating = gating_tables(read_load_share(arguments.load_share), groups, duties)
                sections.append(("quiet", f"Quiet register groups, median {per_flop:.2f} uW per clocked flop",
                                 ["register", "flops", "uW per flop", "gate open", "uW per clocked flop"],
                                 samples))
                sections.append(("gating", f"Groups that change in under {100 * GATING_SHARE:g}% of cycles, "
                                           f"at {per_flop:.2f} uW per clocked flop",
                                 ["group", "unit", "flops", "change (%)", "gate open", "clock only (mW)",
                                  "saving (mW)"], gating))
    except PowerError as error:
        print(f"FAIL power groups: {error}", file=sys.stderr)
        return 1

    print(f"Generated by '{command}'.")
    for note in notes:
        print(note)
    for _, title, header, table in sections:
        print()
        print(text_table(title, header, table), end="")
    if arguments.rst:
        with open(arguments.rst, "w") as out:
            out.write(f".. Generated by '{command}' from instances.tsv with SHA-256 {digest[:16]}. Do not edit.\n")
            # The markers let a record include one table at a time.
            for slug, title, header, table in sections:
                out.write(f"\n.. table {slug}\n\n" + rst_table(title, header, table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
