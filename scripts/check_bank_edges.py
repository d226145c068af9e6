#!/usr/bin/env python3
"""Kit rules around the banks' edges, with the banks' own layout.

Sign-off's drc reads each bank as a black box, so faults between a bank's own shapes and
its neighbours' are not seen there. This check cuts a ring around every bank out of the
final GDS, the bank's layout included, and runs the kit's DRC runner on the cut with the
main rule tables and the extra rules (sg13g2_maximal), density left out since the cut is
not a die. The ring reaches OUTER um past each bank edge on both sides. Cutting draws
false edges at the ring's borders, so only markers that lie wholly inside the ring shrunk
by MARGIN um are counted; every marker there fails the check. Text labels are not copied.

Usage: check_bank_edges.py GDS TOP BANK_CELL RUN_DIR PROCESSES
"""

import collections
import glob
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

NAME = "check_bank_edges"
BANKS = 8
OUTER = 10.0
MARGIN = 4.0
SHOWN = 10


def finish(verdict, message):
    print(f"{NAME}: {verdict} {message}")
    sys.exit(0 if verdict == "PASS" else 1)


def marker_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    return None


def main():
    if len(sys.argv) != 6:
        finish("FAIL", "usage: check_bank_edges.py GDS TOP BANK_CELL RUN_DIR PROCESSES")
    gds, top_name, bank_name, run_dir, processes = sys.argv[1:]
    run_dir = Path(run_dir)
    if not Path(gds).is_file():
        finish("FAIL", f"no GDS at {gds}")
    runner = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not runner.is_file():
        finish("FAIL", f"no kit DRC runner at {runner}")

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    bank = layout.cell(bank_name)
    if top is None or bank is None:
        finish("FAIL", f"no cell {top_name if top is None else bank_name} in {gds}")
    um = lambda value: int(round(value / layout.dbu))

    # Ring around each bank's drawn outline
    ring = db.Region()
    banks = []
    for inst in top.each_inst():
        if inst.cell_index != bank.cell_index():
            continue
        box = bank.bbox().transformed(inst.cplx_trans)
        banks.append(box)
        ring += db.Region(box.enlarged(um(OUTER), um(OUTER))) - db.Region(box.enlarged(-um(OUTER), -um(OUTER)))
    if len(banks) != BANKS:
        finish("FAIL", f"found {len(banks)} instances of {bank_name} in {top_name}, expected {BANKS}")
    ring.merge()
    inner = ring.sized(-um(MARGIN))

    # Cut every layer's shapes to the ring, flat
    cut_layout = db.Layout()
    cut_layout.dbu = layout.dbu
    cut = cut_layout.create_cell("CUT")
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        source = db.RecursiveShapeIterator(layout, top, index)
        source.region = ring.bbox()
        region = db.Region(source) & ring
        if region.is_empty():
            continue
        shapes += region.count()
        cut.shapes(cut_layout.layer(info)).insert(region)
    if shapes == 0:
        finish("FAIL", "the cut holds no shapes")
    run_dir.mkdir(parents=True, exist_ok=True)
    cut_gds = run_dir / "bank_edges.gds"
    cut_layout.write(str(cut_gds))
    print(f"{NAME}: cut {shapes} shapes around {len(banks)} banks, ring {OUTER} um each side of every edge")

    # The kit's runner: main tables and extra rules, no density
    drc_dir = run_dir / "drc"
    log = run_dir / "drc.log"
    with open(log, "w") as stream:
        result = subprocess.run([sys.executable, str(runner), f"--path={cut_gds}", "--topcell=CUT",
                                 f"--run_dir={drc_dir}", "--no_density", f"--mp={processes}"],
                                stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if "Total DRC Run time" not in text:
        finish("FAIL", f"the kit's DRC runner did not finish (exit {result.returncode}), log {log}")
    # The runner merges every deck's markers into one report and keeps a log for each deck
    reports = sorted(glob.glob(str(drc_dir / "*.lyrdb")))
    decks = {Path(report).name for report in reports}
    if not reports:
        finish("FAIL", f"no marker report in {drc_dir}")
    for deck in ("sg13g2_maximal", "metal1", "nwell"):
        if not glob.glob(str(drc_dir / f"*_{deck}.log")):
            finish("FAIL", f"no log of the {deck} deck in {drc_dir}")

    # Count the markers inside the shrunk ring
    counted = collections.Counter()
    places = collections.defaultdict(list)
    outside = 0
    for report in reports:
        database = rdb.ReportDatabase("")
        database.load(report)
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            for value in item.each_value():
                box = marker_box(value)
                if box is None:
                    continue
                marker = db.Box(um(box.left), um(box.bottom), um(box.right), um(box.top))
                if (db.Region(marker.enlarged(1, 1)) - inner).is_empty():
                    counted[rule] += 1
                    if len(places[rule]) < 3:
                        places[rule].append(f"({box.center().x:.3f}, {box.center().y:.3f})")
                else:
                    outside += 1
    summary = run_dir / "bank_edges.txt"
    with open(summary, "w") as stream:
        stream.write(f"reports {' '.join(sorted(decks))}\n")
        stream.write(f"markers_on_cut_borders {outside}\n")
        for rule, count in sorted(counted.items()):
            stream.write(f"{rule} {count} {' '.join(places[rule])}\n")
    print(f"{NAME}: {outside} markers on the cut's borders not counted")
    for rule, count in sorted(counted.items())[:SHOWN]:
        print(f"{NAME}: {rule}: {count} markers, at {'; '.join(places[rule])} um")
    if counted:
        finish("FAIL", f"{sum(counted.values())} markers of {len(counted)} rules around the banks")
    finish("PASS", f"no marker around the {len(banks)} banks, main tables and extra rules")


if __name__ == "__main__":
    main()
