#!/usr/bin/env python3
# Partition boundary paths, flat against the views
#
# Reads the tables of flow/srad_top/boundary.tcl, compares the slack of each
# partition pin's worst paths in the flat netlist and through the views, and
# compares the earliest arrival at each input with the partition's minimum
# input budget.

import argparse
import collections
import re
import sys

# Only paths near their limit need the views exact: 2 ps where the slack is
# under 100 ps, and 1% of the slack beyond that on top
TOLERANCE_PS = 2.0
TOLERANCE_FREE_PS = 100.0
TOLERANCE_SHARE = 0.01


def allowed(slack):
    return TOLERANCE_PS + TOLERANCE_SHARE * max(0.0, slack - TOLERANCE_FREE_PS)


def number(text):
    return None if text == "none" else float(text)


def read(path):
    pins = {}
    latency = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "latency" and len(fields) == 4:
                latency[fields[1]] = float(fields[2])
            elif fields[0] == "pin" and len(fields) == 7:
                name, port, direction, hold, setup, arrival = fields[1:7]
                pins[(name, port)] = (direction, number(hold), number(setup), number(arrival))
            else:
                raise ValueError(f"unread line in {path}: {line.strip()}")
    if not pins:
        raise ValueError(f"no pins in {path}")
    return pins, latency


def group(port):
    base = re.sub(r"\[\d+\]$", "", port)
    if base.startswith(("in_k", "out_k")):
        return base[: base.index("_") + 2] + "*"
    return base


def budgets(sdc_path):
    """Minimum input budgets of the partition's SDC, by port group."""
    with open(sdc_path) as handle:
        text = handle.read()
    link = re.search(r'set link_inputs \[get_ports -filter "direction == input" \{([^}]*)\}\]', text)
    link_ports = link.group(1).split() if link else []
    found = {}
    for match in re.finditer(r"set_input_delay \{\*\}\$outside -min (\S+) (.*)$", text, re.M):
        value = float(match.group(1))
        target = match.group(2).strip()
        if target == "$link_inputs":
            ports = link_ports
        else:
            names = re.match(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]$", target)
            if not names:
                raise ValueError(f"unread input delay in {sdc_path}: {match.group(0)}")
            ports = (names.group(1) or names.group(2)).split()
        for port in ports:
            found[group(port.replace("[*]", ""))] = value
            if port.endswith("_*"):
                found[port] = value
    if not found:
        raise ValueError(f"no minimum input budget in {sdc_path}")
    return found


def budget_of(port_group, table):
    if port_group in table:
        return table[port_group]
    for pattern, value in table.items():
        if pattern.endswith("*") and port_group.startswith(pattern[:-1]):
            return value
    return None


def compare(flat_path, views_path, sdc_path):
    """Rows by port group, the worst difference and the inputs under budget."""
    flat, latency = read(flat_path)
    views, _ = read(views_path)
    if set(flat) != set(views):
        raise ValueError(f"{flat_path} and {views_path} list different pins")
    table = budgets(sdc_path)
    rows = collections.OrderedDict()
    for key in sorted(flat, key=lambda item: (group(item[1]), item[0], item[1])):
        name, port = key
        direction, hold, setup, arrival = flat[key]
        _, view_hold, view_setup, _ = views[key]
        row = rows.setdefault(group(port), {"direction": direction, "hold": [], "view_hold": [], "setup": [],
                                            "view_setup": [], "diff": [], "arrival": []})
        for kind, value, view_value in (("hold", hold, view_hold), ("setup", setup, view_setup)):
            if (value is None) != (view_value is None):
                raise ValueError(f"{name}/{port} has a {kind} path in one report only")
            if value is not None:
                row[kind].append(value)
                row["view_" + kind].append(view_value)
                diff = view_value - value
                row["diff"].append((abs(diff) - allowed(value), diff, f"{name}/{port} {kind}", allowed(value)))
        if direction == "input" and arrival is not None and hold is not None:
            if name not in latency:
                raise ValueError(f"{flat_path} has no latency for {name}")
            row["arrival"].append(arrival - latency[name])
    worst = max((diff for row in rows.values() for diff in row["diff"]), default=(-TOLERANCE_PS, 0.0, "none",
                                                                                    TOLERANCE_PS))
    under = []
    for port_group, row in rows.items():
        row["budget"] = budget_of(port_group, table) if row["direction"] == "input" else None
        if row["arrival"] and row["budget"] is not None and min(row["arrival"]) < row["budget"]:
            under.append(f"{port_group} {min(row['arrival']):.1f} < {row['budget']:.0f}")
    return rows, worst, under


def show(rows):
    print(f"  {'ports':<11} {'dir':<6} {'hold flat':>9} {'views':>7} {'setup flat':>10} {'views':>7} "
          f"{'worst diff':>10} {'arrival':>8} {'budget':>6}")
    for port_group, row in rows.items():
        if not row["hold"] and not row["setup"]:
            print(f"  {port_group:<11} {row['direction']:<6} untimed in this mode")
            continue
        diff = max(row["diff"], key=lambda item: abs(item[1]))[1] if row["diff"] else 0.0
        arrival = f"{min(row['arrival']):8.1f}" if row["arrival"] else f"{'':8}"
        budget = f"{row['budget']:6.0f}" if row["budget"] is not None else f"{'':6}"
        hold = f"{min(row['hold']):9.1f} {min(row['view_hold']):7.1f}" if row["hold"] else f"{'':9} {'':7}"
        setup = f"{min(row['setup']):10.1f} {min(row['view_setup']):7.1f}" if row["setup"] else f"{'':10} {'':7}"
        print(f"  {port_group:<11} {row['direction']:<6} {hold} {setup} {diff:10.1f} {arrival} {budget}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("views")
    parser.add_argument("sdc")
    options = parser.parse_args()
    try:
        rows, worst, under = compare(options.flat, options.views, options.sdc)
    except (OSError, ValueError) as error:
        print(f"boundary: FAIL ({error})")
        return 1
    show(rows)
    ok = worst[0] <= 0.0 and not under
    print(f"boundary: nearest to its bound {worst[1]:+.1f} ps at {worst[2]} (at most {worst[3]:.1f}), "
          f"inputs under budget: "
          f"{', '.join(under) or 'none'}: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
