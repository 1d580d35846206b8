#!/usr/bin/env python3
# Splice of the ECO's routes into the edit's DEF
#
# Usage: eco1_splice.py EDIT_DEF ROUTED_DEF NET_LIST OUT_DEF
# Takes the NETS entry of each listed net from the routing session's DEF
# and puts it in place of that net's unrouted entry in the edit's DEF. Every
# other line of the edit's DEF is kept as it is.

import re
import sys


def net_entries(lines):
    """Index of the first and last line of each entry of the NETS section."""
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s+- (\S+) ", line)
        if match and name is None:
            name = match.group(1)
            first = index
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (first, index)
            name = None
    return entries


def pins(text):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]))


def main():
    edit_path, routed_path, list_path, out_path = sys.argv[1:5]
    with open(edit_path) as handle:
        edit = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(list_path) as handle:
        names = [line.strip() for line in handle if line.strip()]

    edit_entries = net_entries(edit)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in names:
        if name not in edit_entries or name not in routed_entries:
            sys.exit(f"eco1_splice: FAIL net {name} is missing from "
                     f"{edit_path if name not in edit_entries else routed_path}")
        first, last = edit_entries[name]
        old = "".join(edit[first:last + 1])
        start, end = routed_entries[name]
        new = routed[start:end + 1]
        if pins(old) != pins("".join(new)):
            sys.exit(f"eco1_splice: FAIL net {name} has other pins in {routed_path}")
        if "+ ROUTED" in old:
            sys.exit(f"eco1_splice: FAIL net {name} is still routed in {edit_path}")
        if "+ ROUTED" not in "".join(new):
            sys.exit(f"eco1_splice: FAIL net {name} is not routed in {routed_path}")
        replacements[first] = (last, new)

    # Write the edit's DEF with the routed entries in place
    out = []
    index = 0
    while index < len(edit):
        if index in replacements:
            last, new = replacements[index]
            out.extend(new)
            index = last + 1
        else:
            out.append(edit[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"eco1_splice: {len(names)} routed nets spliced into {out_path}")


if __name__ == "__main__":
    main()
