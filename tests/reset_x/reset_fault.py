#!/usr/bin/env python3
"""Copy of the partition netlist whose out_valid flip-flop has lost its reset."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "power_cycle"))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", default="out_valid")
    args = parser.parse_args()

    # Walk back from the port through buffers and inverters to its flip-flop
    module = netlist.read([args.netlist])["srad_iter"]
    driver = {}
    for instance in module.instances:
        for pin in ("Y", "QN", "Q"):
            for term in netlist.terms(instance.pins.get(pin, [])):
                driver[term] = (instance, pin)
    net = args.port
    while net in driver and not driver[net][0].cell.startswith(("SDF", "DFF")):
        net = netlist.terms(driver[net][0].pins["A"])[0]
    if net not in driver:
        print(f"reset fault: no flip-flop drives {args.port}")
        return 1
    flop, pin = driver[net]

    # Feed the flip-flop its own output, so that no reset reaches it
    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\n\s*" + re.escape(flop.cell) + r"\s+" + re.escape(flop.name) +
                         r"\s+\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        print(f"reset fault: {flop.name} not found in the text")
        return 1
    body = re.sub(r"\.D\([^()]*\)", f".D({net})", match.group(2))
    with open(args.out, "w") as handle:
        handle.write(text[:match.start(2)] + body + text[match.end(2):])
    print(f"reset fault: {flop.name.strip()} ({flop.cell}), which drives {args.port}, "
          f"now takes its own {pin} as D")
    return 0


if __name__ == "__main__":
    sys.exit(main())
