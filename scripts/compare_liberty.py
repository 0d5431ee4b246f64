#!/usr/bin/env python3
"""Compare the port arcs of a block's Liberty view with flat timing of the block."""

import argparse
import bisect
import fnmatch
import re
import sys


class LibertyError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError(f"can't read Liberty near offset {position}")
            return
        position = match.end()
        comment, continuation, string, punct, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif punct is not None:
            yield punct
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise LibertyError("Liberty ends inside a group")
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position] if position < len(stream) else None

    def parse_group(kind, args):
        group = Group(kind, args)
        while True:
            name = take()
            if name == "}":
                return group
            follow = take()
            if follow == ":":
                group.attrs[name] = take()
                if peek() == ";":
                    take()
            elif follow == "(":
                values = []
                while (item := take()) != ")":
                    if item != ",":
                        values.append(item)
                if peek() == "{":
                    take()
                    group.groups.append(parse_group(name, values))
                else:
                    if peek() == ";":
                        take()
                    group.complex[name] = values
            else:
                raise LibertyError(f"unexpected '{follow}' after '{name}'")

    if take() != "library" or take() != "(":
        raise LibertyError("the file does not start with a library group")
    args = []
    while (item := take()) != ")":
        args.append(item)
    if take() != "{":
        raise LibertyError("no body after library(...)")
    return parse_group("library", args)


def numbers(values):
    return [float(item) for value in values for item in value.replace("\\", "").split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] == "scalar":
            template = None
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attrs.get(f"variable_{axis}") if template else None
            index = group.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
            if variable:
                self.variables.append(variable)
                self.indices.append(numbers(index))
        self.values = numbers(group.complex["values"])
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(self.values) != expected:
            raise LibertyError(f"table {group.kind} has {len(self.values)} values for {expected} points")

    def lookup(self, **at):
        points = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in at:
                raise LibertyError(f"no value given for {variable}")
            points.append((index, at[variable]))
        return interpolate(self.values, points)


def interpolate(values, points):
    if not points:
        return values[0]
    index, x = points[0]
    stride = len(values) // len(index)
    if len(index) == 1:
        return interpolate(values[:stride], points[1:])
    right = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    left = right - 1
    low = interpolate(values[left * stride:(left + 1) * stride], points[1:])
    high = interpolate(values[right * stride:(right + 1) * stride], points[1:])
    return low + (high - low) * (x - index[left]) / (index[right] - index[left])


# arcs of the view

def liberty_arcs(library, cell_name, loads, derates, slews):
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"the view has {len(cells)} cells named {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        direction = pin.attrs.get("direction")
        if direction == "output":
            if name not in loads:
                raise LibertyError(f"no load for output {name}")
            total = float(pin.attrs["capacitance"]) + loads[name]
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            clock = timing.attrs.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for rf in ("rise", "fall"):
                    table = Table(timing.find(f"{rf}_constraint")[0], templates)
                    for slew in slews:
                        value = table.lookup(related_pin_transition=slew, constrained_pin_transition=slew)
                        add_arc(arcs, (name, clock, check, rf, slew), value)
            elif kind == "rising_edge":
                side = "early" if "sdf_cond" in timing.attrs else "late"
                for rf in ("rise", "fall"):
                    table = Table(timing.find(f"cell_{rf}")[0], templates)
                    for slew in slews:
                        value = table.lookup(input_net_transition=slew, total_output_net_capacitance=total)
                        add_arc(arcs, (name, clock, side, rf, slew), value * derates[side])
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise LibertyError(f"{name}: arc of type {kind} that the check does not know")
    return arcs


def add_arc(arcs, key, value):
    if key in arcs:
        raise LibertyError(f"two arcs for {' '.join(map(str, key))}")
    arcs[key] = value


def sdc_loads(sdc_text, outputs):
    rules = []
    for match in re.finditer(r"^set_load\s+([-\d.eE]+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]", sdc_text, re.M):
        rules.append((float(match.group(1)), match.group(2).strip("{}").split()))
    loads = {}
    for port in outputs:
        for value, patterns in rules:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                loads[port] = value
        loads.setdefault(port, 0.0)
    return loads


def sdc_derates(sdc_text):
    """Design-wide cell derates, which a top applies to the view's delay arcs."""
    derates = {"early": 1.0, "late": 1.0}
    for side, value in re.findall(r"^set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", sdc_text, re.M):
        derates[side] = float(value)
    return derates


def read_flat(path):
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6 or fields[2] not in ("setup", "hold", "late", "early") \
                    or fields[3] not in ("rise", "fall"):
                raise LibertyError(f"{path}:{number}: can't read '{line.strip()}'")
            arcs[(*fields[:4], float(fields[4]))] = float(fields[5])
    if not arcs:
        raise LibertyError(f"{path} holds no arc")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="arcs measured by flow/liberty_check.tcl")
    parser.add_argument("--sdc", required=True, help="SDC of the view, for the output loads")
    parser.add_argument("--cell", default="kivu_doa")
    parser.add_argument("--corner", default="")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference in ps")
    parser.add_argument("--report", help="table file")
    args = parser.parse_args()

    try:
        with open(args.liberty) as handle:
            library = parse_liberty(handle.read())
        flat = read_flat(args.flat)
        outputs = sorted({key[0] for key in flat if key[2] in ("late", "early")})
        slews = sorted({key[4] for key in flat})
        with open(args.sdc) as handle:
            sdc_text = handle.read()
        loads = sdc_loads(sdc_text, outputs)
        derates = sdc_derates(sdc_text)
        view = liberty_arcs(library, args.cell, loads, derates, slews)
    except (LibertyError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL liberty check {args.corner}: {error}")
        return 1

    lines = [f"# {args.liberty} against {args.flat}, in ps, at input and clock slews of "
             f"{', '.join(f'{slew:g}' for slew in slews)} ps",
             f"# clock-to-output arcs at each output's load, with the SDC's derates "
             f"(early {derates['early']}, late {derates['late']}) as a top applies them",
             f"{'port':24} {'clock':9} {'arc':10} {'slew':>5} {'liberty':>9} {'flat':>9} {'diff':>8}"]
    misses = []
    worst = {}
    for key in sorted(set(view) | set(flat)):
        port, clock, kind, rf, slew = key
        label = f"{port} {clock} {kind} {rf} at {slew:g} ps"
        if key not in view or key not in flat:
            where = "the view" if key not in view else "flat timing"
            misses.append(f"{label}: missing in {where}")
            continue
        difference = view[key] - flat[key]
        lines.append(f"{port:24} {clock:9} {kind + ' ' + rf:10} {slew:5g} {view[key]:9.2f} {flat[key]:9.2f} "
                     f"{difference:8.2f}" + ("  MISS" if abs(difference) > args.limit else ""))
        if abs(difference) > args.limit:
            misses.append(f"{label}: {difference:+.2f} ps")
        if abs(difference) > abs(worst.get(kind, (0, None))[0]):
            worst[kind] = (difference, key)
    report = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report)
    else:
        sys.stdout.write(report)

    compared = len(lines) - 3
    for kind in ("setup", "hold", "late", "early"):
        if kind in worst:
            difference, key = worst[kind]
            print(f"{args.corner} worst {kind:5}: {difference:+7.2f} ps at {key[0]} {key[3]} ({key[1]}, "
                  f"{key[4]:g} ps slew)")
    for miss in misses[:20]:
        print("  " + miss)
    if misses:
        print(f"FAIL liberty check {args.corner}: {len(misses)} of {compared} arcs off by more than "
              f"{args.limit:g} ps or missing")
        return 1
    print(f"PASS liberty check {args.corner}: {compared} arcs within {args.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
