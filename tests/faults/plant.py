#!/usr/bin/env python3
"""Faults planted in a copy of the build"""

# Usage: plant.py [--product NAME] [--top-level NAME] scan-swap-iter | scan-cut-iter | scan-swap-top |
#   clamp | reset | flat-hold | boundary-hold | caps-swap | caps-lanes | spare-move-iter | spare-move-top |
#   caps-grade-bit | caps-revision-one | caps-grade-default | spare-tied | spare-moved
# Every path is relative, so that the fault lands in the copy that the
# sign-off made and never in the real build behind the checkout's link.
# The product (x2 for the two-lane derivative) comes from --product or from
# FLOW_PRODUCT, and release 1.0's build is taken without either. An ECO'd
# top (--top-level srad_top_eco1) keeps its product's partition.

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, "tests/scan_shift")
import chains  # noqa: E402

ITER_NETLIST = ITER_CHAINS = TOP_NETLIST = FLAT_SUMMARY = BOUNDARY_VIEWS = None
PRODUCT = ""
SPARE_LAYOUTS = {}
ECO1_RING_NODE = "build/eco1/rtl/srad_ring_node.sv"
ECO2_RING_NODE = "build/eco2/rtl/srad_ring_node.sv"


def select_product(product, top_level=None):
    global ITER_NETLIST, ITER_CHAINS, TOP_NETLIST, FLAT_SUMMARY, BOUNDARY_VIEWS, PRODUCT, SPARE_LAYOUTS
    suffix = f"_{product}" if product else ""
    top = top_level or f"srad_top{suffix}"
    PRODUCT = product
    SPARE_LAYOUTS = {"iter": f"build/srad_iter{suffix}/5_place.odb", "top": f"build/{top}/5_place.def"}
    ITER_NETLIST = f"build/srad_iter{suffix}/final.v"
    ITER_CHAINS = f"build/srad_iter{suffix}/scan_chains.txt"
    TOP_NETLIST = f"build/{top}/final.v"
    FLAT_SUMMARY = f"build/{top}/flat/func_FF.summary.txt"
    BOUNDARY_VIEWS = f"build/{top}/boundary/views_func_FF.txt"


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


def caps_arm(wrong, what):
    # Give ECO 1's CAPS arm a wrong value in the patched RTL
    right = "{8'd0, 4'd1, 4'(srad_pkg::LANES)}"
    text = read(ECO1_RING_NODE)
    if text.count(right) != 1:
        return f"no CAPS value {right} in {ECO1_RING_NODE}"
    write(ECO1_RING_NODE, text.replace(right, wrong))
    print(f"plant: {ECO1_RING_NODE}, CAPS {what}")
    return None


def spare_move(level):
    # Move one spare cell off its point into a macro's halo, with the own
    # checks' spoiling script, in the placed layout that those checks read
    layout = SPARE_LAYOUTS[level]
    if not os.path.isfile(layout):
        return f"no {layout}"
    result = subprocess.run(["make", "--no-print-directory", f"PRODUCT={PRODUCT}", "spare-plant",
                             f"SPARE_PLANT={layout}", "CHECK_THREADS=1"])
    if result.returncode != 0:
        return f"spare-plant on {layout} exit {result.returncode}"
    print(f"plant: {layout}, one spare cell moved into a macro's halo")
    return None


def eco2_arm(right, wrong, what):
    # Give ECO 2's patched RTL a wrong CAPS value or grade default
    text = read(ECO2_RING_NODE)
    if text.count(right) != 1:
        return f"no {right} in {ECO2_RING_NODE}"
    write(ECO2_RING_NODE, text.replace(right, wrong))
    print(f"plant: {ECO2_RING_NODE}, {what}")
    return None


def def_sections(path):
    text = read(path)
    start = text.index("\nNETS ")
    return text, start, text.index("\nEND NETS", start)


def spare_tied():
    # Put one input of the first spare that the ECO used back on its
    # cluster's tie net, in the final DEF that the sign-off reads
    top = os.path.dirname(TOP_NETLIST)
    layout = f"{top}/final.def"
    cells = read(f"{top}/eco_cells.txt").split()
    if not cells:
        return f"no used spare in {top}/eco_cells.txt"
    name = cells[0]
    cluster = re.match(r"spare_(\d+)_", name).group(1)
    text, start, end = def_sections(layout)
    nets = text[start:end]
    pin = re.search(r"\( " + re.escape(name) + r" (A|B|A1|A2) \)", nets)
    if not pin:
        return f"no input of {name} in the NETS of {layout}"
    tie = re.search(r"\n\s+- spare_" + cluster + r"_lo ", nets)
    if not tie:
        return f"no tie net spare_{cluster}_lo in {layout}"
    moved = nets[:pin.start()] + nets[pin.end():]
    tie = re.search(r"\n\s+- spare_" + cluster + r"_lo ", moved)
    moved = moved[:tie.end()] + pin.group(0) + " " + moved[tie.end():]
    write(layout, text[:start] + moved + text[end:])
    print(f"plant: {layout}, {name}/{pin.group(1)} back on spare_{cluster}_lo")
    return None


def spare_moved(sites=1):
    # Move the first spare of the final DEF by one site to the right
    layout = f"{os.path.dirname(TOP_NETLIST)}/final.def"
    text = read(layout)
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    site = round(0.054 * unit)
    place = re.search(r"(- spare_\w+ \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)", text)
    if not place:
        return f"no spare in the COMPONENTS of {layout}"
    x = int(place.group(2)) + sites * site
    write(layout, text[:place.start(2)] + str(x) + text[place.end(2):])
    print(f"plant: {layout}, {place.group(1).split()[1]} moved by {sites * site} to x = {x}")
    return None


FAULTS = {
    "scan-swap-iter": lambda: scan_iter("swap"),
    "scan-cut-iter": lambda: scan_iter("cut"),
    "scan-swap-top": scan_swap_top,
    "clamp": lambda: own_fault("tests/power_cycle/clamp_fault.py"),
    "reset": lambda: own_fault("tests/reset_x/reset_fault.py"),
    "flat-hold": flat_hold,
    "boundary-hold": boundary_hold,
    "caps-swap": lambda: caps_arm("{8'd0, 4'(srad_pkg::LANES), 4'd1}", "fields swapped, 0x0021 at two lanes"),
    "caps-lanes": lambda: caps_arm("{8'd0, 4'd1, 4'(srad_pkg::LANES + 1)}", "lane field one too high, 0x0012 at one lane"),
    "spare-move-iter": lambda: spare_move("iter"),
    "spare-move-top": lambda: spare_move("top"),
    "caps-grade-bit": lambda: eco2_arm("{4'd0, 4'(GRADE), 4'd2, 4'(srad_pkg::LANES)}",
                                       "{3'd0, 4'(GRADE), 5'd2, 4'(srad_pkg::LANES)}",
                                       "CAPS grade one bit too high, 0x0222 at the fast grade"),
    "caps-revision-one": lambda: eco2_arm("{4'd0, 4'(GRADE), 4'd2, 4'(srad_pkg::LANES)}",
                                          "{4'd0, 4'(GRADE), 4'd1, 4'(srad_pkg::LANES)}",
                                          "CAPS revision left at 1, 0x0112 at the fast grade"),
    "caps-grade-default": lambda: eco2_arm("  localparam int GRADE = 0;", "  localparam int GRADE = 1;",
                                           "grade 1 without the define, 0x0122 at the default grade"),
    "spare-tied": spare_tied,
    "spare-moved": spare_moved,
}


def main():
    parser = argparse.ArgumentParser(description="Plant a fault in a sign-off copy of the build")
    parser.add_argument("--product", default=os.environ.get("FLOW_PRODUCT", ""),
                        help="x2 for the two-lane derivative, empty for release 1.0")
    parser.add_argument("--top-level", help="an ECO'd top such as srad_top_eco1 in place of the product's top")
    parser.add_argument("fault", choices=list(FAULTS))
    options = parser.parse_args()
    if not re.fullmatch(r"\w*", options.product):
        parser.error(f"unknown product {options.product!r}")
    select_product(options.product, options.top_level)

    # Refuse the checkout itself, whose build is a link to the real one
    if os.path.islink("build"):
        print("plant: build is a link, so this is not a sign-off copy; nothing changed")
        return 1

    problem = FAULTS[options.fault]()
    if problem:
        print(f"plant: {options.fault} not planted, {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
