#!/usr/bin/env python3
"""Mutants of a placed or routed DEF that the floorplan check must reject."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "scripts", "check_floorplan.py")
REPEATERS = ("BUF", "HB", "INV", "CKINV")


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


class ScanNets:
    """Pin connections of the NETS section, with their places in the text."""

    def __init__(self, text):
        start = text.index("\nCOMPONENTS ")
        end = text.index("\nEND COMPONENTS", start)
        self.masters = dict(re.findall(r"\n    - (\S+) (\w+) \+", text[start:end]))
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS", start)
        self.net_of = {}
        self.loads = defaultdict(list)
        self.span = {}
        self.header = {}
        pattern = re.compile(r"\s+\( (\S+) (\S+) \)")
        for match in re.finditer(r"\n    - (\S+)((?:\s+\( \S+ \S+ \))*)", text[start:end]):
            net = match.group(1)
            self.header[net] = start + match.end(1)
            for connection in pattern.finditer(match.group(2)):
                key = connection.group(1), connection.group(2)
                self.net_of[key] = net
                self.loads[net].append(key)
                self.span[key] = (start + match.start(2) + connection.start(),
                                  start + match.start(2) + connection.end())

    def step(self, net):
        """The load on a net that leads on along its chain, and the flop or port it reaches."""
        for inst, pin in self.loads[net]:
            if pin == "SI" or inst == "PIN" and pin.startswith("scan_out"):
                return (inst, pin), inst
            if pin == "A" and self.masters.get(inst, "").startswith(REPEATERS):
                found = self.step(self.net_of.get((inst, "Y")))
                if found:
                    return (inst, pin), found[1]
        return None


def cross_clock_last(text):
    """The bridge request synchroniser's first stage moved to the end of its own chain."""
    nets = ScanNets(text)
    flop = next(name for name in nets.masters if re.fullmatch(r"\S*req_sync\.meta\S*", name))

    # chain from the flop to its scan_out
    entry, _ = nets.step(nets.net_of[flop, "QN"])
    last = flop
    while True:
        leads, reached = nets.step(nets.net_of[last, "QN"])
        if reached == "PIN":
            break
        last = reached
    if last == flop:
        raise ValueError(f"{flop} already ends its chain")

    # the flop's successor takes its place, and the flop goes between the last flop and scan_out
    moves = [(entry, nets.net_of[flop, "SI"]),
             ((flop, "SI"), nets.net_of[last, "QN"]),
             (leads, nets.net_of[flop, "QN"])]
    return rewire(text, nets, moves)


def rewire(text, nets, moves):
    """Connections taken off their nets and put on others (None leaves them off)."""
    edits = []
    for connection, net in moves:
        start, end = nets.span[connection]
        edits.append((start, end, ""))
        if net is not None:
            edits.append((nets.header[net], nets.header[net], " ( %s %s )" % connection))
    pieces = []
    at = 0
    for start, end, insert in sorted(edits):
        pieces += [text[at:start], insert]
        at = end
    return "".join(pieces) + text[at:]


# bus ports

def port_side(nets, port):
    """Nets from a bus input pin through buffers and inverters, and the flops whose D they reach."""
    pending = [nets.net_of["PIN", port]]
    reached = []
    flops = []
    while pending:
        net = pending.pop()
        reached.append(net)
        for inst, pin in nets.loads[net]:
            if pin == "D" and nets.masters.get(inst, "").startswith("SDFH"):
                flops.append(inst)
            elif pin == "A" and nets.masters.get(inst, "").startswith(REPEATERS):
                pending.append(nets.net_of[inst, "Y"])
    return reached, flops


def port_register(nets, port):
    reached, flops = port_side(nets, port)
    if len(flops) != 1:
        raise ValueError(f"{port} reaches {len(flops)} flops, not one")
    return flops[0]


def pin_centre(text, port):
    name = re.escape(port).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    match = re.search(r"\n    - " + name + r" \+ [^;]*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                      r"[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", text)
    if not match:
        raise ValueError(f"no pin {port} of one shape in orientation N")
    x1, y1, x2, y2, x, y = (int(value) for value in match.groups())
    return x + (x1 + x2) / 2, y + (y1 + y2) / 2


def move_port_register(text):
    """The register of det_in_data[7] moved east on its row to 11 um from the pin's centre."""
    dbu = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    flop = port_register(ScanNets(text), "det_in_data[7]")
    centre_x, centre_y = pin_centre(text, "det_in_data[7]")
    match = re.search(r"\n    - " + re.escape(flop) + r" \w+ [^;]*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text)
    across = abs(int(match.group(2)) - centre_y)
    if across >= 11 * dbu:
        raise ValueError(f"{flop} is {across / dbu} um off its pin's row already")
    x = round(centre_x + 11 * dbu - across)
    return text[:match.start(1)] + str(x) + text[match.end(1):]


def port_buffer_to(master, port):
    def mutate(text):
        nets = ScanNets(text)
        driver = next(inst for inst, pin in nets.loads[nets.net_of["PIN", port]] if pin == "Y")
        match = re.search(r"\n    - " + re.escape(driver) + r" (\w+) \+", text)
        return text[:match.start(1)] + master + text[match.end(1):]

    mutate.__doc__ = f"The driver of {port} swapped for a {master}."
    return mutate


def second_port_register(text):
    """A flop's D taken off its own net onto det_in_data[9]'s, behind the port's register."""
    nets = ScanNets(text)
    ports = sorted({pin for inst, pin in nets.net_of if inst == "PIN" and pin.startswith(("det_in_", "res_in_"))})
    port_nets = set()
    for port in ports:
        port_nets.update(port_side(nets, port)[0])
    flop = next(inst for (inst, pin), net in nets.net_of.items()
                if pin == "D" and nets.masters.get(inst, "").startswith("SDFH") and net not in port_nets)
    return rewire(text, nets, [((flop, "D"), nets.net_of["PIN", "det_in_data[9]"])])


def drop_port_register(text):
    """The register of det_in_data[11] taken off the port's net."""
    nets = ScanNets(text)
    return rewire(text, nets, [((port_register(nets, "det_in_data[11]"), "D"), None)])


def truncate(text):
    """The file cut short in the middle of the nets."""
    return text[:text.index("\nNETS ") + 5000]


def unknown_section(text):
    """A section that the check does not read."""
    return text.replace("\nCOMPONENTS ", "\nSCANCHAINS 0 ;\nEND SCANCHAINS\nCOMPONENTS ", 1)


def squash_die(text):
    """The die 1 um lower, so it is no longer 1.4 times as tall as wide."""
    match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    return text[:match.start(2)] + str(int(match.group(2)) - 1000) + text[match.end(2):]


def widen_die(text):
    """The die 0.2 um wider, off the 1.728 um grid."""
    match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    return text[:match.start(1)] + str(int(match.group(1)) + 200) + text[match.end(1):]


def lvt_to_slvt(text):
    """Every LVT logic cell swapped for its SLVT twin."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    part = re.sub(r"(- \S+ (?!TAPCELL)\w+_ASAP7_75t_)L ", r"\1SL ", text[start:end])
    return text[:start] + part + text[end:]


def flat_scan_enable(text):
    """Sixty-five scan flops moved onto the scan_en port net itself."""
    nets = text.index("\nNETS ")
    loads = []
    for match in re.finditer(r" \( (\S+) SE \)", text[nets:]):
        loads.append(match.group(1))
        if len(loads) == 65:
            break
    match = re.search(r"\n    - scan_en \( PIN scan_en \)", text[nets:])
    at = nets + match.end()
    return text[:at] + "".join(f" ( {name} SE )" for name in loads) + text[at:]


# name, mutation, expected exit, check that must fail, extra options, problem it must list
MUTANTS = [
    ("west pin moved", move_west_pin, 1, "pins", [], None),
    ("wire on a reserved M7 track", wire_on_reserved_track, 1, "reserved_tracks", [], None),
    ("detection buffer turned", turn_buffer, 1, "macros", [], None),
    ("scan chain broken", break_chain, 1, "scan", [], None),
    ("chain ends on a synchroniser's first stage", cross_clock_last, 1, "scan", [],
     r"chain \d+ ends on \S+, which captures across clocks"),
    ("die not 1.4 times as tall as wide", squash_die, 1, "outline", [], None),
    ("die width off the 1.728 um grid", widen_die, 1, "outline", [], None),
    ("utilisation over --max-util 50", None, 1, "utilisation", ["--max-util", "50"], None),
    ("LVT cells turned SLVT", lvt_to_slvt, 1, "slvt", [], None),
    ("65 scan flops on the scan_en port net", flat_scan_enable, 1, "scan_enable", [], None),
    ("port register 11 um from its pin", move_port_register, 1, "port_registers", [],
     r"det_in_data\[7\] register \S+ is 11\.0 um from its pin"),
    ("bus input reaching two registers", second_port_register, 1, "port_registers", [],
     r"det_in_data\[9\] reaches 2 registers: .*"),
    ("bus input reaching no register", drop_port_register, 1, "port_registers", [],
     r"det_in_data\[11\] reaches no register"),
    ("bus output on a BUFx2", port_buffer_to("BUFx2_ASAP7_75t_L", "res_out_valid"), 1, "port_buffers", [],
     r"res_out_valid is driven by BUFx2_ASAP7_75t_L, not BUFx4_ASAP7_75t_L"),
    ("bus output on an HB1xp67", port_buffer_to("HB1xp67_ASAP7_75t_L", "det_out_data[3]"), 1, "port_buffers",
     [], r"det_out_data\[3\] is driven by HB1xp67_ASAP7_75t_L, not BUFx4_ASAP7_75t_L"),
    ("DEF cut short", truncate, 2, None, [], None),
    ("unknown DEF section", unknown_section, 2, None, [], None),
]


def problems_of(output, check):
    """The lines listed under a failing check."""
    problems = None
    for line in output.splitlines():
        if problems is None:
            if line.startswith(f"FAIL {check}:"):
                problems = []
        elif line.startswith("     "):
            problems.append(line.strip())
        else:
            break
    return problems or []


def run_check(def_file, arguments, extra=()):
    command = [sys.executable, CHECK, "--def", def_file, "--config", arguments.config,
               "--lef", *arguments.lef, *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="checks that run at once")
    arguments = parser.parse_args()
    if arguments.jobs < 1:
        parser.error("--jobs must be 1 or more")

    # A check that already fails on the unchanged DEF can't be shown to fail
    # on its mutant, so that mutant is skipped and said so.
    passed = failed = skipped = 0
    code, output = run_check(arguments.def_file, arguments)
    if code not in (0, 1):
        print(f"FAIL the unchanged DEF can't be checked (exit {code})\n{output}")
        return 1
    failing = {line.split()[1].rstrip(":") for line in output.splitlines() if line.startswith("FAIL ")}
    if failing:
        print(f"the unchanged DEF fails {', '.join(sorted(failing))}")
    text = open(arguments.def_file).read()

    # Each mutant is written to a file of its own, and the checks of up to
    # --jobs mutants run at once; the verdicts are printed in the order of the
    # table.
    with tempfile.TemporaryDirectory() as folder:
        cases = list(MUTANTS) + [("missing DEF", "absent", 2, None, [], None)]
        runs = []
        for index, (name, mutate, expected, check, extra, problem) in enumerate(cases):
            if check in failing:
                skipped += 1
                print(f"SKIP {name}: {check} fails on the unchanged DEF too")
                continue
            path = arguments.def_file
            if mutate == "absent":
                path = os.path.join(folder, "absent.def")
            elif mutate is not None:
                path = os.path.join(folder, f"mutant_{index}.def")
                with open(path, "w") as handle:
                    handle.write(mutate(text))
            runs.append((name, expected, check, extra, problem, path))
        del text
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(lambda run: run_check(run[5], arguments, run[3]), runs))
        for (name, expected, check, extra, problem, path), (code, output) in zip(runs, results):
            reason = [line for line in output.splitlines() if line.startswith(("FAIL", "ERROR"))]
            caught = check is None or any(line.startswith(f"FAIL {check}:") for line in reason)
            shown = [line for line in reason if check is None or line.startswith(f"FAIL {check}:")]

            # The check must list this problem and no other.
            if problem is not None:
                listed = problems_of(output, check)
                caught = caught and bool(listed) and all(re.fullmatch(problem, line) for line in listed)
                shown = listed
            if code == expected and caught:
                passed += 1
                print(f"PASS {name}: exit {code}, {shown[0] if shown else ''}")
            else:
                failed += 1
                wanted = f"{check} failing" + (f" on '{problem}' alone" if problem else "")
                print(f"FAIL {name}: exit {code}, expected {expected} with {wanted}\n{output}")
    print(f"{passed} passed, {failed} failed, {skipped} skipped")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
