#!/usr/bin/env bash
# Power table on damaged sign-off output

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
good=${1:-}
if [ -z "$good" ]; then
  echo "power_table_test: FAIL no sign-off folder given (usage: power_table_test.sh SIGNOFF_FOLDER)"
  exit 1
fi
for file in report.json power/instances.tsv layout/final.v layout/final.def; do
  if [ ! -f "$good/$file" ]; then
    echo "power_table_test: FAIL missing $good/$file"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Copy the good output into a case folder, linking the layout
make_case() {
  mkdir -p "$work/$1/power" "$work/$1/layout"
  cp "$good/report.json" "$work/$1/"
  cp "$good/power/instances.tsv" "$work/$1/power/"
  for file in final.v final.def; do
    ln -s "$(cd "$good/layout" && pwd)/$file" "$work/$1/layout/$file"
  done
}

# Expect a failure that names its cause
expect_failure() {
  local name=$1 pattern=$2
  echo "power_table_test: running on $name"
  if python3 "$root/scripts/power_table.py" "$work/$name" --out "$work/$name.txt" 2> "$work/$name.log"; then
    echo "power_table_test: FAIL $name passes"
    status=1
  elif grep -q "$pattern" "$work/$name.log"; then
    echo "power_table_test: PASS $name fails: $(grep 'FAIL' "$work/$name.log" | cut -c1-150)"
  else
    echo "power_table_test: FAIL $name fails for another reason: $(tail -1 "$work/$name.log" | cut -c1-150)"
    status=1
  fi
}

# Check the good output first
echo "power_table_test: running on $good"
if python3 "$root/scripts/power_table.py" "$good" --out "$work/good.txt" 2> "$work/good.log"; then
  echo "power_table_test: PASS the good output passes: $(grep '^sign-off power_mw' "$work/good.txt" | tr -s ' ')"
else
  echo "power_table_test: FAIL the good output fails: $(tail -1 "$work/good.log")"
  status=1
fi

# Cut the instance power in the middle of a line
make_case cut
size=$(stat -c %s "$good/power/instances.tsv")
head -c $((size / 2)) "$good/power/instances.tsv" > "$work/cut/power/instances.tsv"
expect_failure cut "ends inside a line"

# Drop the last fill cell's line, which only the instance count can catch
make_case short
last_fill=$(awk -F'\t' '$2 ~ /^sg13g2_fill/ {line = NR} END {print line + 0}' "$good/power/instances.tsv")
if [ "$last_fill" -eq 0 ]; then
  echo "power_table_test: FAIL no fill cell in $good/power/instances.tsv"
  status=1
fi
awk -v skip="$last_fill" 'NR != skip' "$good/power/instances.tsv" > "$work/short/power/instances.tsv"
expect_failure short "the layout has"

# Drop the line of one bank, 2.7 mW
make_case dropped
grep -v "^g_bank\[3\]\.u_bank\.u_sram	" "$good/power/instances.tsv" > "$work/dropped/power/instances.tsv"
expect_failure dropped "has no power"

# Raise sign-off's total by 0.2 mW
make_case total
python3 -c '
import json, sys
path = sys.argv[1]
report = json.load(open(path))
report["figures"]["power_mw"] += 0.2
json.dump(report, open(path, "w"))
' "$work/total/report.json"
expect_failure total "kinds add up to"

# Rename a column
make_case column
sed -i '1s/total_w/total/' "$work/column/power/instances.tsv"
expect_failure column "no column total_w"

if [ $status -eq 0 ]; then
  echo "power_table_test: pass"
else
  echo "power_table_test: FAIL"
fi
exit $status
