#!/usr/bin/env python3
"""Cell models and the scan chain table of a kivu_doa netlist, for the shift simulation."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
MODELS = os.path.join(HERE, "..", "..", "tb", "models")
LIBRARY_GROUPS = (("AO", "nldm_211120.lib.gz"), ("INVBUF", "nldm_220122.lib.gz"),
                  ("OA", "nldm_211120.lib.gz"), ("SEQ", "nldm_220123.lib"),
                  ("SIMPLE", "nldm_211120.lib.gz"))
CHAINS = 16

# Flop outputs change this long after the clock edge. The clock tree has no
# delay in the models, so without it a flop behind more buffers could take the
# value that its neighbour on the chain has just stored.
CLOCK_TO_OUTPUT = "#0.010"


class PrepareError(Exception):
    pass


# netlist

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise PrepareError(f"can't read {path}: {error}")
    start = text.find("module kivu_doa")
    if start < 0:
        raise PrepareError(f"{path} holds no module kivu_doa")
    body = text[text.index(";", start) + 1:text.index("endmodule", start)]
    instances = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances.append((master, name, connections, match.start(3) + text.index(";", start) + 1))
    if not instances:
        raise PrepareError(f"{path} holds no instances")
    return text, instances


# Liberty

def liberty_files(platform):
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group, tail in LIBRARY_GROUPS:
            files.append(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_SS_{tail}"))
    for path in files:
        if not os.path.isfile(path):
            raise PrepareError(f"missing Liberty {path}")
    return files


def read_cells(paths, wanted):
    """Pins, directions, functions and flop groups of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            group = None
            depth = 0
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
                if match and depth == 1:
                    name = match.group(1)
                    cell = {"pins": {}, "ff": None, "other": []} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and depth == 2:
                    match = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", text)
                    if match:
                        kind, arguments = match.group(1), match.group(2).replace('"', "")
                        if kind == "pin":
                            group = cell["pins"].setdefault(arguments.strip(), {})
                        elif kind == "ff":
                            names = [word.strip() for word in arguments.split(",")]
                            group = cell["ff"] = {"names": names}
                        else:
                            cell["other"].append(kind)
                            group = {}
                elif cell is not None and depth == 3 and group is not None:
                    match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if match:
                        group.setdefault(match.group(1), match.group(2).strip())
                depth += text.count("{") - text.count("}")
                if depth <= 1:
                    cell = None
                if depth <= 2:
                    group = None
    return cells


def expression(function):
    """A Liberty function as a SystemVerilog expression."""
    text = function.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    if re.search(r"[^\w\s()!*+^&|]", text):
        raise PrepareError(f"can't convert function '{function}'")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)


def cell_model(name, cell):
    pins = cell["pins"]
    ports = []
    body = []
    for pin, attributes in pins.items():
        direction = attributes.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise PrepareError(f"{name}/{pin} has direction {direction}")
        ports.append(f"  {direction} logic {pin}")
    if cell["other"]:
        raise PrepareError(f"{name} holds a {cell['other'][0]}, which has no generated model")
    flop = cell["ff"]
    if flop:
        state, inverse = flop["names"]
        for key in ("clear", "preset"):
            if key in flop:
                raise PrepareError(f"{name} has a {key}, which the generated models lack")
        body.append(f"  logic {state};")
        body.append(f"  logic {inverse};")
        body.append(f"  always @(posedge {flop['clocked_on']}) {state} <= {CLOCK_TO_OUTPUT} {expression(flop['next_state'])};")
        body.append(f"  assign {inverse} = ~{state};")
    for pin, attributes in pins.items():
        if attributes.get("direction") == "output":
            if "function" not in attributes:
                raise PrepareError(f"{name}/{pin} has no function")
            body.append(f"  assign {pin} = {expression(attributes['function'])};")
    return f"module {name} (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n"


# chains

class Chains:
    def __init__(self, instances, cells):
        self.loads = defaultdict(list)
        self.masters = {}
        self.outputs = {}
        for master, name, connections, offset in instances:
            self.masters[name] = master
            pins = cells.get(master, {}).get("pins", {})
            for pin, net in connections.items():
                if pins.get(pin, {}).get("direction") == "output":
                    self.outputs.setdefault(name, {})[pin] = net
                else:
                    self.loads[net].append((name, pin))
        self.cells = cells

    def repeater(self, name):
        pins = self.cells.get(self.masters[name], {}).get("pins", {})
        inputs = [pin for pin, value in pins.items() if value.get("direction") == "input"]
        outputs = [value.get("function", "") for value in pins.values() if value.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = outputs[0].replace(" ", "").strip("()")
        if function == inputs[0]:
            return 0
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
            return 1
        return None

    def trace(self, chain):
        """Flops of one chain in shift order, and the inverters between them."""
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            steps = []
            pending = [(net, 0)]
            while pending:
                current, flips = pending.pop()
                if current in seen:
                    raise PrepareError(f"chain {chain} loops at {current}")
                seen.add(current)
                if current == f"scan_out[{chain}]":
                    steps.append(("PIN", flips))
                for name, pin in self.loads.get(current, []):
                    flip = self.repeater(name)
                    if flip is not None:
                        for out_net in self.outputs.get(name, {}).values():
                            pending.append((out_net, flips + flip))
                    elif pin == "SI" and self.masters[name].startswith("SDFH"):
                        steps.append((name, flips))
            if len(steps) != 1:
                raise PrepareError(f"chain {chain} forks or stops after {len(flops)} flops: {steps[:4]}")
            name, flips = steps[0]
            inversions += flips
            if name == "PIN":
                return flops, inversions
            flops.append(name)
            inversions += 1
            net = self.outputs[name]["QN"]

    def gate_pins(self, name):
        """Test, clock and output pins of a clock gate, or None for any other cell."""
        pins = self.cells.get(self.masters[name], {}).get("pins", {})
        roles = {}
        for pin, attributes in pins.items():
            for role in ("test", "clock", "out"):
                if attributes.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin
        if len(roles) != 3:
            return None
        return roles["test"], roles["clock"], roles["out"]

    def gated_flops(self, gate):
        """Flops clocked through a gate's output, across buffers, inverters and further gates."""
        flops = []
        others = []
        pending = list(self.outputs.get(gate, {}).values())
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                flop = self.cells.get(self.masters[name], {}).get("ff")
                nested = self.gate_pins(name)
                if self.repeater(name) is not None or (nested and pin == nested[1]):
                    pending.extend(self.outputs.get(name, {}).values())
                elif flop and pin == flop.get("clocked_on", "").strip("()! "):
                    flops.append(name)
                else:
                    others.append((name, pin))
        return flops, others


def tie_low(text, instances, target, pin):
    """The netlist with one pin of one instance tied low."""
    for master, name, connections, offset in instances:
        if name == target:
            pattern = re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)")
            match = pattern.search(text, offset, text.index(");", offset) + 1)
            if not match:
                raise PrepareError(f"{target} has no {pin} connection")
            return text[:match.start()] + f".{pin}(1'b0)" + text[match.end():]
    raise PrepareError(f"no instance {target}")


def find_instance(chains, name):
    """The netlist's name of an instance, given with or without the escape."""
    for candidate in (name, "\\" + name):
        if candidate in chains.masters:
            return candidate
    raise PrepareError(f"no instance {name} in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cut-chain", type=int, help="write netlist_cut.v with this chain cut in the middle")
    parser.add_argument("--tie-low-gate", metavar="INSTANCE",
                        help="write netlist_gate.v with this clock gate's test enable tied low, "
                             "and gate_chains.txt with the chains that hold a flop behind it")
    arguments = parser.parse_args()
    try:
        text, instances = read_netlist(arguments.netlist)
        used = {master for master, name, connections, offset in instances}
        kept = {os.path.splitext(name)[0] for name in os.listdir(MODELS) if name.endswith(".sv")}
        platform = os.path.join(arguments.flow_home, "platforms", "asap7")
        cells = read_cells(liberty_files(platform), used)
        os.makedirs(arguments.out, exist_ok=True)

        # cell models
        # Cells without pins (taps) get empty modules. The clock gate and the
        # SRAMs keep the testbench models.
        models = ["// made by tests/scan/scan_prepare.py from the SS Liberty, for the shift simulation\n"]
        for master in sorted(used - kept):
            if master in cells:
                models.append(cell_model(master, cells[master]))
            elif all(not connections for m, name, connections, offset in instances if m == master):
                models.append(f"module {master} ();\nendmodule\n")
            else:
                raise PrepareError(f"{master} is in no Liberty")
        with open(os.path.join(arguments.out, "cells.sv"), "w") as handle:
            handle.write("\n".join(models))

        # chain table
        chains = Chains(instances, cells)
        table = [chains.trace(chain) for chain in range(CHAINS)]
        flops = sum(1 for master, name, connections, offset in instances if master.startswith("SDFH"))
        on_chains = sum(len(members) for members, inversions in table)
        if on_chains != flops:
            raise PrepareError(f"{on_chains} of {flops} scan flops are on the chains")
        lengths = ", ".join(str(len(members)) for members, inversions in table)
        inverted = ", ".join(str(inversions % 2) for members, inversions in table)
        with open(os.path.join(arguments.out, "chains.svh"), "w") as handle:
            handle.write("// made by tests/scan/scan_prepare.py from the netlist's chains\n")
            handle.write(f"localparam int CHAINS = {CHAINS};\n")
            handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam bit INVERT [CHAINS] = '{{{inverted}}};\n")
            handle.write(f"localparam int MAX_LENGTH = {max(len(members) for members, inversions in table)};\n")
        print(f"{len(instances)} instances, {len(used)} cell masters ({len(used & kept)} from tb/models), "
              f"{flops} scan flops on {CHAINS} chains: {lengths}")

        # broken copies
        if arguments.cut_chain is not None:
            members = table[arguments.cut_chain][0]
            flop = members[len(members) // 2]
            with open(os.path.join(arguments.out, "netlist_cut.v"), "w") as handle:
                handle.write(tie_low(text, instances, flop, "SI"))
            print(f"netlist_cut.v: chain {arguments.cut_chain} cut at {flop}, "
                  f"stage {len(members) // 2} of {len(members)}")
        if arguments.tie_low_gate is not None:
            gate = find_instance(chains, arguments.tie_low_gate)
            pins = chains.gate_pins(gate)
            if pins is None:
                raise PrepareError(f"{gate} is a {chains.masters[gate]}, not a clock gate")
            flops, others = chains.gated_flops(gate)
            chain_of = {flop: chain for chain, (members, inversions) in enumerate(table) for flop in members}
            behind = defaultdict(int)
            for flop in flops:
                if flop in chain_of:
                    behind[chain_of[flop]] += 1
            if not behind:
                raise PrepareError(f"{gate} clocks {len(flops)} flops and {len(others)} other pins, "
                                   f"but no flop on a scan chain")
            with open(os.path.join(arguments.out, "netlist_gate.v"), "w") as handle:
                handle.write(tie_low(text, instances, gate, pins[0]))
            with open(os.path.join(arguments.out, "gate_chains.txt"), "w") as handle:
                handle.write(f"# chains with flops behind {gate}: chain, flops\n")
                handle.writelines(f"{chain} {behind[chain]}\n" for chain in sorted(behind))
            print(f"netlist_gate.v: {gate} {pins[0]} tied low, {len(flops)} flops behind it "
                  f"({sum(behind.values())} on chains {', '.join(str(chain) for chain in sorted(behind))}), "
                  f"{len(others)} other clock pins")
    except (PrepareError, OSError, KeyError) as error:
        print(f"ERROR scan_prepare: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
