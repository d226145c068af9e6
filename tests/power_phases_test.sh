#!/usr/bin/env bash
# Phase power table on a bad input

set -u
cd "$(dirname "$0")/.."

good=${1:?give the phases folder of a finished run}
whole=${2:?give the report.json of the same run}
bad=$(mktemp -d)
trap 'rm -rf "$bad"' EXIT

# Pass on the run as it is
echo "power_phases_test: table of $good"
if ! PHASES_TABLE_ONLY=1 bash scripts/power_phases.sh flow "$good" "$whole" > "$bad/good.log"; then
  cat "$bad/good.log"
  echo "power_phases_test: FAIL, the good folder did not pass"
  exit 1
fi

# Fail with the sweep's energy halved
echo "power_phases_test: the same with the sweep's power halved"
cp -r "$good/." "$bad/"
python3 - "$bad/sweep/report.json" <<'PY'
import json, sys
with open(sys.argv[1]) as handle:
    report = json.load(handle)
report["figures"]["power_mw"] /= 2
with open(sys.argv[1], "w") as handle:
    json.dump(report, handle)
PY
if PHASES_TABLE_ONLY=1 bash scripts/power_phases.sh flow "$bad" "$whole" > "$bad/bad.log"; then
  cat "$bad/bad.log"
  echo "power_phases_test: FAIL, the halved sweep passed"
  exit 1
fi
grep 'more than 1%' "$bad/bad.log" || { cat "$bad/bad.log"; echo "power_phases_test: FAIL, the halved sweep failed for another reason"; exit 1; }

# Fail when a window's per-instance power is missing
echo "power_phases_test: the same with the drain's per-instance power removed"
rm -rf "$bad" && mkdir -p "$bad" && cp -r "$good/." "$bad/"
rm "$bad/drain/power/instances.tsv"
if PHASES_TABLE_ONLY=1 bash scripts/power_phases.sh flow "$bad" "$whole" > "$bad/missing.log" 2>&1; then
  cat "$bad/missing.log"
  echo "power_phases_test: FAIL, the missing per-instance power passed"
  exit 1
fi
grep 'cannot read' "$bad/missing.log" || { cat "$bad/missing.log"; echo "power_phases_test: FAIL, the missing power failed for another reason"; exit 1; }
echo "power_phases_test: PASS"
