#!/usr/bin/env python3
# Checks across the two levels
#
# Reads both levels' sign-off reports, the flat timing summaries and the
# final netlists, and judges what neither level's sign-off sees alone.

import argparse
import glob
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import boundary  # noqa: E402

IR_LIMIT_PCT = 3.0
IR_POWER_FACTOR = 1.25
UTILIZATION_TARGET_PCT = 54.0
LEVEL_OFFSET_MAX_PS = 30.0
SLVT_MAX_PCT = 35.0
SLVT_PARTITION_MAX_PCT = 38.0
PARTITIONS = ["u_iter0", "u_iter1", "u_iter2", "u_iter3"]
# Partition constraints of a product that has its own; the others share
# release 1.0's
PARTITION_SDC = {"x2_fast": "constraints/srad_iter_x2_fast"}
FLAT_RUNS = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]

failures = []


def verdict(name, ok, detail):
    print(f"levels {name}: {'PASS' if ok else 'FAIL'} {detail}")
    if not ok:
        failures.append(name)


def load_report(path, name):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        verdict(f"report {path}", False, f"cannot be read ({error})")
        return None
    if report.get("name") != name:
        verdict(f"report {path}", False, f"is the run of {report.get('name')}, not of {name}")
        return None
    return report


def ir_share(path):
    """The level's static drop limit at workload power, from its locked limits."""
    try:
        with open(path, "rb") as handle:
            value = tomllib.load(handle)["limits"]["ir_drop_pct"]
        return float(value)
    except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        verdict(f"ir_share {path}", False, f"no [limits] ir_drop_pct ({error})")
        return None


def drops(report, path):
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not value:
            verdict(f"ir {path}", False, f"unparsed item {item}")
            continue
        found[match.group(1)] = float(value.group(1))
    if not found:
        verdict(f"ir {path}", False, "the report has no drop items")
    return found


def check_ir(iter_report, top_report, iter_path, top_path, iter_limits, top_limits):
    iter_drops = drops(iter_report, iter_path)
    top_drops = drops(top_report, top_path)
    if not iter_drops or not top_drops:
        return

    # Take the sum of the levels' shares as the limit at workload power
    # Rounding keeps 0.2 + 2.2 at 2.4, as the limits files mean it.
    shares = [ir_share(iter_limits), ir_share(top_limits)]
    if None in shares:
        return
    share_pct = round(sum(shares), 6)
    if share_pct * IR_POWER_FACTOR > IR_LIMIT_PCT + 1e-9:
        verdict("ir_share", False, f"{shares[0]:g} % in the partition + {shares[1]:g} % in the top exceed "
                f"{IR_LIMIT_PCT} % at {IR_POWER_FACTOR} times the workload power")
        return

    # Add the partition's own drop to the top's on the rails that reach it
    for net in ("VDD_SRAD", "VSS", "VDD_AO"):
        if net not in top_drops:
            verdict(f"ir_sum/{net}", False, "no drop for this net in the top's report")
            continue
        inner = iter_drops.get(net, 0.0) if net != "VDD_AO" else 0.0
        if net != "VDD_AO" and net not in iter_drops:
            verdict(f"ir_sum/{net}", False, "no drop for this net in the partition's report")
            continue
        total = inner + top_drops[net]
        scaled = total * IR_POWER_FACTOR
        parts = f"{top_drops[net]:.3f} % in the top alone" if net == "VDD_AO" else \
            f"{inner:.3f} % in the partition + {top_drops[net]:.3f} % in the top"
        verdict(f"ir_sum/{net}", total <= share_pct,
                f"{parts} = {total:.3f} % at workload power (at most {share_pct:g}), "
                f"{scaled:.3f} % at {IR_POWER_FACTOR} times (at most {IR_LIMIT_PCT})")


def check_utilization(iter_report, iter_path):
    # The target sizes the core at the floorplan, and the placement check
    # judges it. The tree and the repairs come on top, and are shown here.
    value = iter_report.get("figures", {}).get("utilisation_pct")
    if value is None:
        verdict("utilization/srad_iter", False, f"{iter_path} has no utilisation_pct")
        return
    print(f"levels utilization/srad_iter: note {value:.1f} % of the core after routing, for a core sized "
          f"at {UTILIZATION_TARGET_PCT:.0f} % of the scan netlist")


def check_flat(flat_dir):
    for run in FLAT_RUNS:
        path = os.path.join(flat_dir, f"{run}.summary.txt")
        try:
            with open(path) as handle:
                line = handle.read().strip()
        except OSError as error:
            verdict(f"flat/{run}", False, f"missing summary ({error})")
            continue
        match = re.match(r"\S+ \S+ setup WNS (\S+) TNS (\S+) hold WNS (\S+) TNS (\S+) links setup (\S+) hold (\S+)$", line)
        if not match:
            verdict(f"flat/{run}", False, f"unparsed summary '{line}'")
            continue
        try:
            setup, hold, link_setup, link_hold = (float(match.group(k)) for k in (1, 3, 5, 6))
        except ValueError:
            verdict(f"flat/{run}", False, f"a figure is not a number in '{line}'")
            continue
        verdict(f"flat/{run}", min(setup, hold, link_setup, link_hold) >= 0.0,
                f"setup {setup:+.1f} ps, hold {hold:+.1f} ps, across partition edges setup "
                f"{link_setup:+.1f} ps and hold {link_hold:+.1f} ps")


def check_latency(flat_dir):
    for run in FLAT_RUNS:
        if not run.startswith("func_"):
            continue
        path = os.path.join(flat_dir, f"{run}.latency.txt")
        means = {}
        try:
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"(\S+): (\d+) registers on clk, latency (\S+) to (\S+) ps, mean (\S+) ps", line)
                    if match:
                        means[match.group(1)] = float(match.group(5))
        except OSError as error:
            verdict(f"latency/{run}", False, f"missing latencies ({error})")
            continue
        missing = [level for level in ["top"] + PARTITIONS if level not in means]
        if missing:
            verdict(f"latency/{run}", False, f"no latency for {', '.join(missing)}")
            continue
        offsets = {name: means[name] - means["top"] for name in PARTITIONS}
        worst = max(offsets.values(), key=abs)
        text = ", ".join(f"{name} {offset:+.1f}" for name, offset in offsets.items())
        verdict(f"latency/{run}", abs(worst) <= LEVEL_OFFSET_MAX_PS,
                f"top's registers at {means['top']:.1f} ps mean, partitions' offsets {text} ps "
                f"(at most {LEVEL_OFFSET_MAX_PS:.0f})")


def check_boundary(boundary_dir, sdc_name):
    for run in FLAT_RUNS:
        mode = run.split("_")[0]
        sdc = f"{sdc_name}.{mode}.sdc"
        try:
            rows, worst, under = boundary.compare(os.path.join(boundary_dir, f"flat_{run}.txt"),
                                                  os.path.join(boundary_dir, f"views_{run}.txt"), sdc)
        except (OSError, ValueError) as error:
            verdict(f"boundary/{run}", False, f"cannot be compared ({error})")
            continue
        if run in ("func_SS", "func_FF", "shift_FF"):
            boundary.show(rows)
        verdict(f"boundary/{run}", worst[0] <= 0.0 and not under,
                f"views against flat nearest to the bound {worst[1]:+.1f} ps ({worst[2]}, at most "
                f"{worst[3]:.1f}), inputs under the partition's budget: {', '.join(under) or 'none'}")


def show_port_registers(flat_dir):
    # Shown, not judged: the flat link slacks above judge what this skew costs
    for run in ("func_SS", "func_FF"):
        path = os.path.join(flat_dir, f"{run}.port_registers.txt")
        try:
            with open(path) as handle:
                lines = [line.strip() for line in handle if line.strip()]
        except OSError as error:
            verdict(f"port_registers/{run}", False, f"missing report ({error})")
            continue
        parsed = [line for line in lines if re.match(r"u_iter\d (in|out): \d+ paths, launch .* skew \S+ to \S+ ps$", line)]
        if len(parsed) != 2 * len(PARTITIONS) or len(parsed) != len(lines):
            verdict(f"port_registers/{run}", False, f"expected {2 * len(PARTITIONS)} lines, read {len(lines)}")
            continue
        for line in parsed:
            print(f"levels port_registers/{run}: note {line}")


def count_cells(netlist):
    counts = {"L": 0, "SL": 0, "other": 0}
    try:
        with open(netlist) as handle:
            for line in handle:
                match = re.match(r"\s+(\S+_ASAP7_75t_(S?L|R))\s", line)
                if match:
                    counts[match.group(2) if match.group(2) in counts else "other"] += 1
    except OSError as error:
        verdict(f"slvt {netlist}", False, f"cannot be read ({error})")
        return None
    if counts["L"] + counts["SL"] + counts["other"] == 0:
        verdict(f"slvt {netlist}", False, "no cell found")
        return None
    return counts


def check_slvt(iter_netlist, top_netlist):
    inner = count_cells(iter_netlist)
    outer = count_cells(top_netlist)
    if inner is None or outer is None:
        return
    slvt = len(PARTITIONS) * inner["SL"] + outer["SL"]
    total = sum(len(PARTITIONS) * inner[kind] + outer[kind] for kind in inner)
    share = 100.0 * slvt / total
    partition_share = 100.0 * inner["SL"] / sum(inner.values())
    verdict("slvt", share <= SLVT_MAX_PCT,
            f"{slvt} of {total} cells in the block ({share:.1f} %, at most {SLVT_MAX_PCT:.0f} %), "
            f"{partition_share:.1f} % in a partition, "
            f"{100.0 * outer['SL'] / sum(outer.values()):.1f} % in the top")
    # Each partition stays under its own share, so that the block's share
    # holds with the top near 2 % (the specification's section "Fast grade")
    verdict("slvt_partition", partition_share <= SLVT_PARTITION_MAX_PCT,
            f"{inner['SL']} of {sum(inner.values())} cells of a partition ({partition_share:.1f} %, at most "
            f"{SLVT_PARTITION_MAX_PCT:.0f} %)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--product", default=os.environ.get("FLOW_PRODUCT", ""),
                        help="x2 for the two-lane derivative, x2_fast for its fast grade, empty for release 1.0; sets every default below")
    parser.add_argument("--top-level",
                        help="the top's level, srad_top of the product by default, or an ECO'd top such as "
                             "srad_top_eco1, which keeps its product's partition and limits")
    parser.add_argument("--iter-report")
    parser.add_argument("--top-report")
    parser.add_argument("--flat")
    parser.add_argument("--boundary")
    parser.add_argument("--iter-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--timing-only", action="store_true",
                        help="judge flat timing, latency and the boundary paths alone, without the sign-off reports")
    options = parser.parse_args()
    if not re.fullmatch(r"\w*", options.product):
        parser.error(f"unknown product {options.product!r}")

    # Take the product's own build, reports and limits
    suffix = f"_{options.product}" if options.product else ""
    iter_name = f"srad_iter{suffix}"
    top_name = options.top_level or f"srad_top{suffix}"
    if not re.fullmatch(rf"srad_top{suffix}(_eco\d+)?", top_name):
        parser.error(f"{top_name} is no top level of product {options.product!r}")
    defaults = {
        "iter_report": f"build/signoff/{iter_name}/report.json",
        "top_report": f"build/signoff/{top_name}/report.json",
        "flat": f"build/{top_name}/flat",
        "boundary": f"build/{top_name}/boundary",
        "iter_netlist": f"build/{iter_name}/final.v",
        "top_netlist": f"build/{top_name}/final.v",
    }
    for key, value in defaults.items():
        if getattr(options, key) is None:
            setattr(options, key, value)

    if not options.timing_only:
        iter_report = load_report(options.iter_report, iter_name)
        top_report = load_report(options.top_report, top_name)
        if iter_report is not None and top_report is not None:
            check_ir(iter_report, top_report, options.iter_report, options.top_report,
                     f"signoff/{iter_name}.limits.toml", f"signoff/srad_top{suffix}.limits.toml")
        if iter_report is not None:
            check_utilization(iter_report, options.iter_report)
    check_flat(options.flat)
    check_latency(options.flat)
    check_boundary(options.boundary, PARTITION_SDC.get(options.product, "constraints/srad_iter"))
    show_port_registers(options.flat)
    if not options.timing_only:
        check_slvt(options.iter_netlist, options.top_netlist)

    if failures:
        print(f"levels: FAIL ({len(failures)}: {', '.join(failures)})")
        sys.exit(1)
    print("levels: PASS")


if __name__ == "__main__":
    main()
