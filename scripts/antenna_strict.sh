#!/usr/bin/env bash
# Antenna ratios on the final GDS, with the banks' own metal and gates
#
# Sign-off's checks and the router's read each bank as an abstract, and the kit's antenna
# deck counts a driver that only a higher metal joins as protection. This check runs a
# copy of the kit's antenna deck, made at run time in the run folder, in which only a
# diode protects, and only from the metal that joins it. antenna_table.py then fails on
# any marker whose ratio is over 220 (limit 200) and on any via or other antenna marker.
#
# Usage: antenna_strict.sh GDS TOP RUN_DIR THREADS
set -euo pipefail
gds=$1 top=$2 run=$3 threads=$4
deck_dir=${PDK_ROOT:?is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna_strict: FAIL no kit antenna deck in $deck_dir"; exit 1; }
[ -f "$gds" ] || { echo "antenna_strict: FAIL no GDS at $gds"; exit 1; }
rm -rf "$run"
mkdir -p "$run"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$run/strict.drc"
# The copy must differ from the kit's deck in exactly the four edited lines
changed=$(diff "$deck_dir/antenna.drc" "$run/strict.drc" | grep -c '^>' || true)
if [ "$changed" != 4 ]; then
  echo "antenna_strict: FAIL the deck copy changed $changed lines, expected 4; the kit's deck has changed"
  exit 1
fi
report=$(realpath "$run")/antenna.lyrdb
klayout -b -r "$run/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$report" \
  -rd threads="$threads" > "$run/antenna.log" 2>&1 || { echo "antenna_strict: FAIL klayout stopped, log $run/antenna.log"; exit 1; }
grep -q 'Executing rule Ant.i' "$run/antenna.log" || { echo "antenna_strict: FAIL the deck did not reach its last rule"; exit 1; }
"${PYTHON_EXE:?is not set}" "$(dirname "$0")/antenna_table.py" "$report" "$run/antenna_table.txt"
