#!/usr/bin/env python3
"""Scale the coupling capacitances to some nets in a SPEF file.

The timer counts a coupling as a grounded capacitor, so a factor on the
couplings to the SoC's track wires stands in for their switching: 2 for a
track that switches against the victim (setup), 0 for one that switches with
it (hold). Every other capacitor is copied unchanged, and each victim's total
follows its scaled couplings.
"""

import argparse
import re
import sys

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "UF": 1e9}


def net_of(node):
    return node[1:].split(":")[0] if node.startswith("*") else node.split(":")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--nets", default=r"soc_track_\d+", help="regular expression of the aggressor nets")
    parser.add_argument("--factor", type=float, action="append", required=True,
                        help="factor on their couplings; may repeat, one --output each")
    parser.add_argument("--output", action="append", required=True)
    parser.add_argument("--victims", help="file for the most coupled nets and their coupling in fF")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    if len(args.factor) != len(args.output):
        parser.error("give one --output for each --factor")

    pattern = re.compile(args.nets + r"$")
    names = {}
    aggressors = set()
    unit = None
    outputs = [open(path, "w") for path in args.output]
    coupled = {}
    couplings = 0
    section = None
    net_lines = []
    net_name = None

    def flush():
        nonlocal net_lines
        if not net_lines:
            return
        if net_name is not None and net_name not in aggressors and net_name in coupled:
            shift = coupled[net_name]
        else:
            shift = 0.0
        for factor, output in zip(args.factor, outputs):
            for number, (line, scale) in enumerate(net_lines):
                if number == 0 and shift:
                    words = line.split()
                    total = float(words[2]) + (factor - 1) * shift / unit
                    line = f"{words[0]} {words[1]} {total:.6g}\n"
                elif scale is not None:
                    words = line.split()
                    line = f"{words[0]} {words[1]} {words[2]} {scale * factor:.6g}\n"
                output.write(line)
        net_lines = []

    try:
        with open(args.spef) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "*C_UNIT":
                    unit = UNITS[words[2].upper()] / float(words[1])
                if words and words[0] == "*NAME_MAP":
                    section = "names"
                elif section == "names" and len(words) == 2 and words[0].startswith("*"):
                    names[words[0][1:]] = words[1]
                    if pattern.match(words[1]):
                        aggressors.add(words[1])
                elif words and words[0] == "*D_NET":
                    flush()
                    section = "net"
                    net_name = names.get(words[1][1:], words[1])
                    net_lines = [(line, None)]
                    continue
                elif section == "net":
                    if words and words[0] == "*CAP":
                        section = "cap"
                    net_lines.append((line, None))
                    continue
                elif section == "cap":
                    if len(words) == 4 and not words[0].startswith("*"):
                        ends = [names.get(net_of(node), net_of(node)) for node in words[1:3]]
                        if net_name not in aggressors and any(end in aggressors for end in ends):
                            value = float(words[3])
                            coupled[net_name] = coupled.get(net_name, 0.0) + value * unit
                            couplings += 1
                            net_lines.append((line, value))
                            continue
                    if words and words[0].startswith("*") and words[0] != "*CAP":
                        section = "net"
                    net_lines.append((line, None))
                    if words and words[0] == "*END":
                        section = None
                        flush()
                    continue
                flush()
                for output in outputs:
                    output.write(line)
            flush()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scale_couplings: {error}", file=sys.stderr)
        return 1
    finally:
        for output in outputs:
            output.close()

    if unit is None:
        print("scale_couplings: no *C_UNIT in the file", file=sys.stderr)
        return 1
    if not aggressors:
        print(f"scale_couplings: no net matches {args.nets}", file=sys.stderr)
        return 1
    if not couplings:
        print(f"scale_couplings: the file keeps no coupling to {len(aggressors)} aggressor nets", file=sys.stderr)
        return 1

    # SPEF escapes the dots and brackets of flat names.
    plain = [(name.replace("\\", ""), value) for name, value in coupled.items()]
    ranked = sorted(plain, key=lambda item: -item[1])
    print(f"{len(aggressors)} aggressor nets, {couplings} couplings to {len(coupled)} other nets, "
          f"{sum(coupled.values()):.2f} fF in all; factors {', '.join(f'{f:g}' for f in args.factor)}")
    for name, value in ranked[:args.count]:
        print(f"  {name}: {value:.3f} fF")
    if args.victims:
        with open(args.victims, "w") as handle:
            for name, value in ranked[:args.count]:
                handle.write(f"{name} {value:.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
