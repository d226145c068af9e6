#!/usr/bin/env bash
# Keep-out check on a bad input

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "check_keepout_gds_test: $1"
  echo "check_keepout_gds_test: 0 passed, 1 failed"
  exit 1
}

# Find the tools
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set"
"$PYTHON_EXE" -c "import klayout.db" 2> /dev/null || fail "no klayout module in $PYTHON_EXE"
out=build/keepout_check
mkdir -p "$out"

# Run the check and keep its last line
verdict() {
  "$PYTHON_EXE" scripts/check_keepout_gds.py "$@" > "$out/check.log" 2>&1
  status=$?
  line=$(tail -1 "$out/check.log")
  echo "  exit $status: $line"
}

# Copy a layout with one box added inside the keep-out, in a cell placed under the top cell
add_shape() {
  "$PYTHON_EXE" - "$1" "$2" "$3" << 'EOF' || fail "could not write $2"
import sys
import klayout.db as db

source, target, box_file = sys.argv[1:]
values = {line.split()[0]: [int(field) for field in line.split()[1:]] for line in open(box_file) if line.strip()}
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
scale = 1.0 / (values["dbu_per_micron"][0] * layout.dbu)
keepout = db.Box(*[round(value * scale) for value in values["keepout"]])
intruder = layout.create_cell("keepout_intruder")
intruder.shapes(layout.layer(8, 0)).insert(db.Box(-500, -500, 500, 500))
top.insert(db.CellInstArray(intruder.cell_index(), db.Trans(keepout.center())))
layout.write(target)
print(f"check_keepout_gds_test: added a 1 x 1 um box on 8/0 at {keepout.center().to_dtype(layout.dbu)} um")
EOF
}

# Build a small clean layout whose cells abut the keep-out without entering it
echo "check_keepout_gds_test: building a clean layout"
printf 'dbu_per_micron 1000\ndie 0 0 100000 80000\nkeepout 70000 50000 100000 80000\n' > "$out/clean_box.txt"
"$PYTHON_EXE" - "$out/clean.gds" << 'EOF' || fail "could not build the clean layout"
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("nakara_cir")
top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 100000, 80000))
cell = layout.create_cell("edge_cell")
cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 2000, 4000))
cell.shapes(layout.layer(8, 0)).insert(db.Text("edge", db.Trans(2000, 2000)))
holder = layout.create_cell("edge_holder")
holder.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(holder.cell_index(), db.Trans(68000, 60000)))
top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.R90, db.Vector(80000, 48000))))
top.shapes(layout.layer(10, 0)).insert(db.Path([db.Point(70000, 10000), db.Point(70000, 80000)], 0))
layout.write(sys.argv[1])
EOF

# Expect a pass on the clean layout and a fail once a shape is added
echo "check_keepout_gds_test: clean layout"
verdict "$out/clean.gds" "$out/clean_box.txt"
[ $status -eq 0 ] || fail "the check failed on the clean layout, see $out/check.log"
add_shape "$out/clean.gds" "$out/clean_bad.gds" "$out/clean_box.txt"
echo "check_keepout_gds_test: clean layout with the added box"
verdict "$out/clean_bad.gds" "$out/clean_box.txt"
[ $status -ne 0 ] && [[ $line == *"FAIL 1 shapes "* ]] || fail "the check missed the added box, see $out/check.log"

# Expect a fail on a missing layout
echo "check_keepout_gds_test: missing layout"
verdict "$out/missing.gds" "$out/clean_box.txt"
[ $status -ne 0 ] || fail "the check passed without a layout"

# On a given layout and keep-out box, expect exactly one more shape once the box is added
if [ $# -eq 2 ]; then
  echo "check_keepout_gds_test: given layout $1"
  verdict "$1" "$2"
  before=0
  [ $status -eq 0 ] || before=$(sed -n 's/.*: FAIL \([0-9]*\) shapes .*/\1/p' <<< "$line")
  [ -n "$before" ] || fail "no verdict on $1, see $out/check.log"
  add_shape "$1" "$out/given_bad.gds" "$2"
  echo "check_keepout_gds_test: given layout with the added box"
  verdict "$out/given_bad.gds" "$2"
  [ $status -ne 0 ] && [[ $line == *"FAIL $((before + 1)) shapes "* ]] \
    || fail "expected $((before + 1)) shapes on the changed layout, see $out/check.log"
fi
echo "check_keepout_gds_test: 1 passed, 0 failed"
