#!/usr/bin/env python3
"""Load share table from the log of the bench's workload run with tests/power/load_probe.sv."""

import argparse
import re
import sys

NEWTON_GATE = "engine.u_newton_clock_gate.gate"
NEWTON = "engine.u_newton."
PEAK = "engine.u_peak."
SEQUENCER = "engine.u_sequencer."


def lane_gate(lane):
    return f"engine.g_lane[{lane}].u_clock_gate.gate"


# counter, RTL registers, unit, gate in front of it ("-" for none), netlist register groups (indices
# stripped) whose every bit belongs to this counter or to others of the same kind
GROUPS = [
    ("newton_hop_c_0", "``hop_c[0]``", "Newton unit", NEWTON_GATE, [NEWTON + "hop_c"]),
    ("newton_hop_moments_0", "``hop_m1[0]``, ``hop_m2[0]``, ``hop_tag[0]``", "Newton unit", NEWTON_GATE,
     [NEWTON + "hop_m1", NEWTON + "hop_m2", NEWTON + "hop_tag"]),
    ("newton_hop_1", "``hop_tag[1]``, ``hop_c[1]``, ``hop_m1[1]``, ``hop_m2[1]``", "Newton unit", NEWTON_GATE,
     [NEWTON + "hop_c", NEWTON + "hop_m1", NEWTON + "hop_m2", NEWTON + "hop_tag"]),
    ("newton_group", "``group_tag``, ``group_c``, ``group_m1``, ``group_m2``", "Newton unit", NEWTON_GATE,
     [NEWTON + name for name in ("group_tag", "group_c", "group_m1", "group_m2")]),
    ("newton_sum_total", "``sum_total_c``, ``sum_total_m1``, ``sum_total_m2``", "Newton unit", NEWTON_GATE,
     [NEWTON + name for name in ("sum_total_c", "sum_total_m1", "sum_total_m2")]),
    ("newton_step", "step path: ``coarse_*``, ``norm_*``, ``part_*``, ``full_*``, ``scaled_*`` and the "
     "divider's data (valid flags aside)", "Newton unit", NEWTON_GATE,
     [NEWTON + name for name in ("coarse_c", "coarse_m1", "coarse_m2", "norm_index", "norm_c", "norm_m1",
                                 "norm_m2", "part_index", "part_num", "part_square", "part_cross",
                                 "full_index", "full_negative", "full_magnitude", "full_square",
                                 "full_cross", "scaled_index", "scaled_negative", "scaled_num",
                                 "scaled_den2", "divider.rest", "divider.single", "divider.triple",
                                 "divider.bits", "divider.quotient", "divider.round_up")]),
    ("newton_step_side", "step side band: ``shift_index``, ``fine_*``, ``side_*``, ``angle_choice``",
     "Newton unit", NEWTON_GATE,
     [NEWTON + name for name in ("shift_index", "fine_c", "fine_m1", "fine_m2", "side_index",
                                 "side_negative", "side_skip", "side_zero", "angle_choice")]),
    ("newton_insert_held", "``insert_held_index``, ``insert_held_w``, ``insert_held_x``", "Newton unit",
     NEWTON_GATE, [NEWTON + name for name in ("insert_held_index", "insert_held_w", "insert_held_x")]),
    ("newton_solver", "``solver``, every register (reciprocal included)", "Newton solver", NEWTON_GATE,
     [NEWTON + "solver."]),
] + [
    (f"newton_component_{n}", f"``comp_w[{n}]``, ``comp_x[{n}]``, ``comp_delta[{n}]``", "Newton unit",
     NEWTON_GATE, [NEWTON + "comp_w", NEWTON + "comp_x", NEWTON + "comp_delta"]) for n in range(4)
] + [
    ("peak_class0", "``class0``, ``combine_pass``", "peak selector", NEWTON_GATE,
     [PEAK + "class0", PEAK + "combine_pass"]),
    ("peak_stage_0", "``stage_c``, ``stage_index[0]``", "peak selector", NEWTON_GATE, [PEAK + "stage_c"]),
    ("peak_rounded", "``rounded``", "peak selector", NEWTON_GATE, [PEAK + "rounded"]),
    ("peak_square", "``square_low``, ``square_cross``, ``square_high``", "peak selector", NEWTON_GATE,
     [PEAK + "square_low", PEAK + "square_cross", PEAK + "square_high"]),
    ("peak_power", "``power``", "peak selector", NEWTON_GATE, [PEAK + "power"]),
    ("peak_best", "``best_power``, ``best_index``, ``best_c``", "peak selector", NEWTON_GATE,
     [PEAK + "best_power", PEAK + "best_index", PEAK + "best_c"]),
] + [
    (f"chain_queue_word_{word}", f"``queue_word[{word}]``", "result chain", "-", ["result_chain.queue_word"])
    for word in range(16)
] + [
    (f"lane_position_table_{lane}", f"``g_lane[{lane}]`` ``u_position_table.entry``", "lanes", lane_gate(lane),
     ["engine.g_lane.u_lane.u_position_table.entry"]) for lane in range(2)
] + [
    (f"store_bank_wdata_{bank}", f"``bank_wdata[{bank}]``", "residual store", "-", ["engine.u_store.bank_wdata"])
    for bank in range(8)
] + [
    ("store_bank_addr", "``bank_addr``", "residual store", "-", ["engine.u_store.bank_addr"]),
] + [
    (f"sequencer_{name}", f"``{name}``", "sequencer", "-", [SEQUENCER + name])
    for name in ("res_word", "pass_x_in", "pass_x_out", "det_count", "det_cycles", "det_timer", "peak_thresh")
]

GATES = [
    ("gate_newton", "Newton unit and peak selector gate enable (``busy || rst``)"),
    ("gate_lane_0", "lane 0 gate enable (``busy || rst || pos_we``)"),
    ("gate_lane_1", "lane 1 gate enable (``busy || rst || pos_we``)"),
]

COUNT_LINE = re.compile(r"^(?P<kind>LOAD|OPEN) (?P<name>\w+) (?P<width>\d+) (?P<counted>\d+) (?P<cycles>\d+)$")


class LoadError(Exception):
    pass


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LoadError(f"cannot read {path}: {error.strerror}")
    counts = {}
    bench = []
    for number, line in enumerate(lines, 1):
        if line.startswith(("LOAD", "OPEN")):
            match = COUNT_LINE.match(line)
            if not match:
                raise LoadError(f"{path}:{number}: cannot parse: {line!r}")
            name = match.group("name")
            if name in counts:
                raise LoadError(f"{path}:{number}: counter {name} printed twice")
            counts[name] = (match.group("kind"), int(match.group("width")), int(match.group("counted")),
                            int(match.group("cycles")))
        elif line.strip() and not line.startswith("- "):
            bench.append(line)
    failed = [line for line in bench if "BENCH FAIL" in line or "%Error" in line]
    if failed:
        raise LoadError(f"{path}: the bench failed: {failed[0]}")
    if not bench or bench[-1] != "BENCH PASS":
        raise LoadError(f"{path}: the run does not end with BENCH PASS")
    return counts


def check(counts):
    expected = {key: "LOAD" for key, *_ in GROUPS} | {key: "OPEN" for key, _ in GATES}
    missing = sorted(set(expected) - set(counts))
    if missing:
        raise LoadError(f"counters missing: {', '.join(missing)}")
    unknown = sorted(set(counts) - set(expected))
    if unknown:
        raise LoadError(f"counters not in the table: {', '.join(unknown)}")
    for name, (kind, width, counted, cycles) in counts.items():
        if kind != expected[name]:
            raise LoadError(f"counter {name} is {kind}, expected {expected[name]}")
        if width < 1 or counted > cycles:
            raise LoadError(f"counter {name}: width {width}, {counted} of {cycles} cycles")
    cycles = {count[3] for count in counts.values()}
    if len(cycles) != 1 or 0 in cycles:
        raise LoadError(f"counters disagree on the run's cycles: {sorted(cycles)}")
    return cycles.pop()


def text_table(header, rows):
    rows = [[cell.replace("``", "") for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in rows) + "\n"


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the workload run")
    parser.add_argument("--tsv", help="write the groups for scripts/power_groups.py --load-share")
    parser.add_argument("--rst", help="write the table as reStructuredText to this file")
    parser.add_argument("--command", default="tests/power/load_share.sh", help="command named in the output")
    parser.add_argument("--run", default="", help="run named in the output (plusargs and seed)")
    arguments = parser.parse_args()

    try:
        counts = read_log(arguments.log)
        cycles = check(counts)
    except LoadError as error:
        print(f"FAIL load share: {error}", file=sys.stderr)
        return 1

    header = ["group", "unit", "flops", "cycles with a change", "share (%)"]
    rows = []
    for key, label, unit, _, _ in GROUPS:
        _, width, counted, _ = counts[key]
        rows.append([label, unit, str(width), str(counted), f"{100 * counted / cycles:.2f}"])
    gate_header = ["gate enable", "cycles high", "share (%)"]
    gate_rows = [[label, str(counts[key][2]), f"{100 * counts[key][2] / cycles:.2f}"] for key, label in GATES]

    title = f"Load share on the workload run, {cycles} core_clk cycles"
    source = f"Generated by '{arguments.command}'" + (f" on the run {arguments.run}" if arguments.run else "")
    print(source + ".")
    print(title)
    print(text_table(header, rows))
    print(text_table(gate_header, gate_rows), end="")

    if arguments.tsv:
        with open(arguments.tsv, "w") as out:
            out.write("key\tlabel\tunit\tflops\tchanged\tcycles\tshare\tgate\tbases\n")
            for key, label, unit, gate, bases in GROUPS:
                _, width, counted, _ = counts[key]
                out.write(f"{key}\t{label}\t{unit}\t{width}\t{counted}\t{cycles}\t{counted / cycles:.6f}\t"
                          f"{gate}\t{','.join(bases)}\n")
    if arguments.rst:
        with open(arguments.rst, "w") as out:
            out.write(f".. {source}. Do not edit.\n\n")
            out.write(rst_table(title, header, rows) + "\n")
            out.write(rst_table(f"Unit gate enables on the same run, {cycles} cycles", gate_header, gate_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
