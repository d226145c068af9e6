#!/usr/bin/env bash
# Model-against-flat table on a fast model that carries the slow corner's delays

# Copy the slow model's slacks over the fast model's, which is the fault of a fast view
# written with several corners loaded, and expect the table to pass on the real files
# and fail on the copy.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
dir=${1:?usage: model_table_test.sh FOLDER_WITH_MODEL_FILES}
tolerance=${2:-0.020}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in model_flat_slow.txt model_flat_fast.txt model_model_slow.txt model_model_fast.txt; do
  if [ ! -f "$dir/$file" ]; then
    echo "model_table_test: missing $dir/$file"
    exit 1
  fi
  cp "$dir/$file" "$work/"
done
cp "$dir/model_model_slow.txt" "$work/model_model_fast.txt"

status=0
if python3 "$root/scripts/model_table.py" --dir "$dir" --tolerance "$tolerance" --out "$work/good.rpt" > /dev/null; then
  echo "model_table_test: PASS the delivered models pass"
else
  echo "model_table_test: FAIL the delivered models fail"
  status=1
fi
if python3 "$root/scripts/model_table.py" --dir "$work" --tolerance "$tolerance" --out "$work/bad.rpt" > /dev/null; then
  echo "model_table_test: FAIL a fast model with slow delays passes"
  status=1
else
  echo "model_table_test: PASS a fast model with slow delays fails:"
  tail -1 "$work/bad.rpt" | cut -c1-160
fi
exit $status
