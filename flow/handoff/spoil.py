#!/usr/bin/env python3
"""Spoiled copies of the srad_top hand-off"""

import argparse
import os
import re
import shutil
import sys


def rename_lef_pin(text):
    """Rename one signal pin of the abstract."""
    return re.sub(r"^(\s*(PIN|END) s_axis_tlast)$", r"\1_renamed", text, flags=re.M)


def drop_lib_pin(text):
    """Drop one pin group from a timing view."""
    start = text.index('pin("m_axis_tvalid")')
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[:start] + text[index + 1:]
    sys.exit("spoil: unbalanced pin group")


def forget_latency(text):
    """Give the input stream its budget without the clock latency."""
    return re.sub(r"^(set_input_delay -clock clk -max )[\d.]+", r"\g<1>450", text, count=1, flags=re.M)


def move_spare(text):
    """List the first spare cell one micron east of its place."""
    lines = text.split("\n")
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 8 and fields[0].startswith("spare_"):
            fields[4] = f"{float(fields[4]) + 1.0:.3f}"
            lines[index] = " ".join(fields)
            return "\n".join(lines)
    sys.exit("spoil: no spare cell listed")


CASES = {
    "lef-rename": ("srad_top.lef", rename_lef_pin),
    "lib-drop": ("srad_top_TT.lib", drop_lib_pin),
    "sdc-budget": ("srad_top.func.SS.sdc", forget_latency),
    "spares-move": ("srad_top.spares.txt", move_spare),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # Link every file of the hand-off, and copy the one that is spoiled
    name, spoil = CASES[args.case]
    shutil.rmtree(args.target, ignore_errors=True)
    os.makedirs(args.target)
    for entry in sorted(os.listdir(args.source)):
        if entry != name:
            os.symlink(os.path.abspath(os.path.join(args.source, entry)), os.path.join(args.target, entry))
    with open(os.path.join(args.source, name)) as handle:
        text = handle.read()
    spoiled = spoil(text)
    if spoiled == text:
        sys.exit(f"spoil: {args.case} changed nothing in {name}")
    with open(os.path.join(args.target, name), "w") as handle:
        handle.write(spoiled)
    print(f"spoil: {args.case}: {spoil.__doc__.lower().rstrip('.')} in {args.target}/{name}")


if __name__ == "__main__":
    main()
