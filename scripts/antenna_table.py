#!/usr/bin/env python3
"""Antenna markers of the strict deck copy, with their ratios.

A metal marker (Ant.b_LAYER) carries the deck's ratios as float values; its largest one is
taken as the marker's ratio, which is never below the cumulative ratio at that layer. A
metal marker up to ALLOWED passes and is listed; one above it fails. Every other antenna
marker (vias, diodes) fails. A marker without ratios fails.

Usage: antenna_table.py REPORT.lyrdb TABLE.txt
"""

import re
import sys

import klayout.db as db  # noqa: F401, binds the geometry types that rdb returns
import klayout.rdb as rdb

NAME = "antenna_strict"
ALLOWED = 220.0


def finish(verdict, message):
    print(f"{NAME}: {verdict} {message}")
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    if len(sys.argv) != 3:
        finish("FAIL", "usage: antenna_table.py REPORT.lyrdb TABLE.txt")
    database = rdb.ReportDatabase("")
    try:
        database.load(sys.argv[1])
    except Exception as error:
        finish("FAIL", f"could not read {sys.argv[1]}: {error}")
    rows = []
    failed = 0
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        place = None
        ratios = []
        for value in item.each_value():
            text = value.to_s()
            if text.startswith("float:"):
                ratios.append(float(text.split(":", 1)[1]))
            elif place is None and value.is_polygon():
                center = value.polygon().bbox().center()
                place = f"({center.x:.3f}, {center.y:.3f})"
        ratio = max(ratios) if ratios else None
        bad = not re.fullmatch(r"Ant\.b_\w+", rule) or ratio is None or ratio > ALLOWED
        failed += bad
        rows.append((rule, ratio, place, "FAIL" if bad else "allowed"))
    with open(sys.argv[2], "w") as table:
        table.write(f"# rule ratio gate_center_um verdict (allowed up to {ALLOWED})\n")
        for rule, ratio, place, verdict in sorted(rows, key=lambda row: -(row[1] or 1e9)):
            table.write(f"{rule} {'none' if ratio is None else f'{ratio:.1f}'} {place} {verdict}\n")
    for rule, ratio, place, verdict in sorted(rows, key=lambda row: -(row[1] or 1e9))[:10]:
        print(f"{NAME}: {rule} ratio {'none' if ratio is None else f'{ratio:.1f}'} at {place} um, {verdict}")
    if failed:
        finish("FAIL", f"{failed} of {len(rows)} antenna markers fail, table {sys.argv[2]}")
    finish("PASS", f"{len(rows)} antenna markers, none over {ALLOWED:.0f}")


if __name__ == "__main__":
    main()
