#!/usr/bin/env python3
"""Faults planted in a copy of the build"""

# Usage: plant.py scan-swap-iter | scan-cut-iter | scan-swap-top | clamp | reset | flat-hold | boundary-hold
# Every path is relative, so that the fault lands in the copy that the
# sign-off made and never in the real build behind the checkout's link.

import os
import re
import subprocess
import sys

sys.path.insert(0, "tests/scan_shift")
import chains  # noqa: E402

ITER_NETLIST = "build/srad_iter/final.v"
ITER_CHAINS = "build/srad_iter/scan_chains.txt"
TOP_NETLIST = "build/srad_top/final.v"
FLAT_SUMMARY = "build/srad_top/flat/func_FF.summary.txt"
BOUNDARY_VIEWS = "build/srad_top/boundary/views_func_FF.txt"


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def scan_iter(kind):
    text, message = chains.fault(read(ITER_NETLIST), chains.read_chain_list(ITER_CHAINS), kind)
    if text is None:
        return message
    write(ITER_NETLIST, text)
    print(f"plant: {ITER_NETLIST}, {message}")
    return None


def scan_swap_top(partition="u_iter1", first=2, second=5):
    # Swap two of the top's scan inputs into one partition
    text = read(TOP_NETLIST)
    instance = re.search(r"\n\s*srad_iter\s+" + partition + r"\s+\(", text)
    if not instance:
        return f"no {partition} in {TOP_NETLIST}"
    bus = re.compile(r"\.scan_in\(\{([^{}]*)\}\)").search(text, instance.end())
    if not bus:
        return f"no scan_in concatenation on {partition}"
    nets = [net.strip() for net in bus.group(1).split(",")]
    # Concatenations list the highest bit first
    bits = {bit: len(nets) - 1 - bit for bit in (first, second)}
    if nets[bits[first]] == nets[bits[second]]:
        return f"{partition}.scan_in[{first}] and [{second}] share {nets[bits[first]]}"
    nets[bits[first]], nets[bits[second]] = nets[bits[second]], nets[bits[first]]
    text = text[:bus.start(1)] + ",\n    ".join(nets) + text[bus.end(1):]
    write(TOP_NETLIST, text)
    print(f"plant: {TOP_NETLIST}, {partition}.scan_in[{first}] now takes {nets[bits[first]]} "
          f"and [{second}] takes {nets[bits[second]]}")
    return None


def own_fault(script):
    # Let the check's own fault script rewrite the netlist in place
    netlist = TOP_NETLIST if "clamp" in script else ITER_NETLIST
    result = subprocess.run([sys.executable, script, netlist, netlist])
    if result.returncode != 0:
        return f"{script} exit {result.returncode}"
    print(f"plant: {netlist} rewritten by {script}")
    return None


def flat_hold():
    text, count = re.subn(r"hold WNS [0-9.]+", "hold WNS -3.0", read(FLAT_SUMMARY), count=1)
    if count != 1:
        return f"no positive hold WNS in {FLAT_SUMMARY}"
    write(FLAT_SUMMARY, text)
    print(f"plant: {FLAT_SUMMARY} now reads '{text.strip()}'")
    return None


def boundary_hold(port="rst_n", better_ps=5.0):
    # Give the view of the first partition pin on the port 5 ps more hold slack than flat
    lines = read(BOUNDARY_VIEWS).splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "pin" and fields[2] == port:
            fields[4] = f"{float(fields[4]) + better_ps:.2f}"
            lines[index] = " ".join(fields)
            write(BOUNDARY_VIEWS, "\n".join(lines) + "\n")
            print(f"plant: {BOUNDARY_VIEWS}, hold of {fields[1]}/{port} raised by {better_ps} ps "
                  f"to {fields[4]}")
            return None
    return f"no pin row for {port} in {BOUNDARY_VIEWS}"


FAULTS = {
    "scan-swap-iter": lambda: scan_iter("swap"),
    "scan-cut-iter": lambda: scan_iter("cut"),
    "scan-swap-top": scan_swap_top,
    "clamp": lambda: own_fault("tests/power_cycle/clamp_fault.py"),
    "reset": lambda: own_fault("tests/reset_x/reset_fault.py"),
    "flat-hold": flat_hold,
    "boundary-hold": boundary_hold,
}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in FAULTS:
        print(f"usage: plant.py {' | '.join(FAULTS)}")
        return 2

    # Refuse the checkout itself, whose build is a link to the real one
    if os.path.islink("build"):
        print("plant: build is a link, so this is not a sign-off copy; nothing changed")
        return 1

    problem = FAULTS[sys.argv[1]]()
    if problem:
        print(f"plant: {sys.argv[1]} not planted, {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
