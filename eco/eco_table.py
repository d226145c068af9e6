#!/usr/bin/env python3
"""Tabulate the ECO against release 1.1 from both levels' sign-off reports and routed path groups."""

import argparse
import json
import pathlib
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
GROUPS = ["sram_to_unpermute", "unpermute_to_port", "fold", "correlator"]
FROZEN = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def fail(message):
    raise SystemExit(f"eco_table: {message}")


def read_report(path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    return report


def figure(report, name, path):
    figures = report.get("figures", {})
    if name not in figures:
        fail(f"{path} has no figure {name}")
    return figures[name]


def read_groups(path):
    """Setup and hold slack of each path group at the slow and fast corners."""
    groups = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"^(\w+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$", line)
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path} has no line for {', '.join(missing)}")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="release 1.1's sign-off report.json")
    parser.add_argument("--eco", required=True, help="the ECO's sign-off report.json")
    parser.add_argument("--base-groups", required=True, help="release 1.1's routed path group report")
    parser.add_argument("--eco-groups", required=True, help="the ECO's routed path group report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = read_report(args.base)
    eco = read_report(args.eco)
    frozen = eco.get("checks", {}).get("frozen", {})
    if frozen.get("status") in (None, "n/a"):
        fail(f"{args.eco} has no frozen check")

    rows = []
    for name in FROZEN:
        value = frozen.get("figures", {}).get(name, eco.get("figures", {}).get(name))
        if isinstance(value, dict):
            value = value.get("value")
        if value is None:
            fail(f"{args.eco} has no figure {name}")
        rows.append((name.replace("_", " "), "", f"{value:g}"))
    for mode in ["func", "shift"]:
        for corner in CORNERS:
            for side in ["setup", "hold"]:
                name = f"{side}_slack_{mode}_{corner}_ns"
                rows.append((f"{side} slack {mode} {corner.split('_')[0]} (ns)",
                             f"{figure(base, name, args.base):+.3f}", f"{figure(eco, name, args.eco):+.3f}"))
    base_groups = read_groups(args.base_groups)
    eco_groups = read_groups(args.eco_groups)
    columns = ["setup slow", "hold slow", "setup fast", "hold fast"]
    for group in GROUPS:
        for index, column in enumerate(columns):
            rows.append((f"{group} {column} (ns)", f"{base_groups[group][index]:+.3f}",
                         f"{eco_groups[group][index]:+.3f}"))
    for name in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "synth_cells", "placed_cells", "wire_length_um"]:
        rows.append((name.replace("_", " ").replace(" mw", " (mW)").replace(" um", " (um)"),
                     f"{figure(base, name, args.base):g}", f"{figure(eco, name, args.eco):g}"))

    width = max(len(row[0]) for row in rows)
    lines = [
        "ECO against release 1.1, written by eco/eco_table.py from the two levels' sign-off reports",
        f"and routed path group reports ({eco.get('verdict', '?')} for {eco.get('name', '?')},"
        f" {base.get('verdict', '?')} for {base.get('name', '?')})",
        "",
        f"{'figure':<{width}}  {'release 1.1':>12}  {'ECO':>12}",
    ]
    for name, before, after in rows:
        lines.append(f"{name:<{width}}  {before:>12}  {after:>12}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
