#!/usr/bin/env python3
"""Copy of a netlist with one clamp gate turned into a buffer."""

import argparse
import re
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--partition", default="u_iter3")
    parser.add_argument("--port", default="out_valid", help="partition output whose clamp goes")
    args = parser.parse_args()

    # Find the AND gate that the partition output feeds
    top = netlist.read([args.netlist])["srad_top"]
    partition = [instance for instance in top.instances if instance.name == args.partition]
    if not partition or args.port not in partition[0].pins:
        print(f"clamp fault: no {args.partition}.{args.port} in {args.netlist}")
        return 1
    net = netlist.terms(partition[0].pins[args.port])[0]
    gates = [instance for instance in top.instances
             if instance.cell.startswith("AND2") and netlist.terms(instance.pins.get("A", [])) == [net]]
    if len(gates) != 1:
        print(f"clamp fault: {len(gates)} AND gates take {args.partition}.{args.port} on A")
        return 1
    gate = gates[0]

    # Rewrite that instance as a buffer from the data input
    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\n\s*)" + re.escape(gate.cell) + r"(\s+" + re.escape(gate.name) +
                         r"\s+)\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        print(f"clamp fault: {gate.name} not found in the text")
        return 1
    pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
    buffer = f"{match.group(1)}BUFx2_ASAP7_75t_L{match.group(2)}(.A({pins['A']}), .Y({pins['Y']}));"
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + buffer + text[match.end():])
    print(f"clamp fault: {gate.name.strip()} ({gate.cell}) on {args.partition}.{args.port} "
          f"is now a buffer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
