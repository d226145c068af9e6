#!/usr/bin/env bash
# Both levels' rebuild, sign-off and own checks
#
# Release 1.1's sign-off and own checks run beside the ECO's build, each lane with its share
# of the cores. A step runs once the steps that build its inputs have passed, and the script
# fails at the end if any step failed or could not run.
set -uo pipefail
cd "$(dirname "$0")/.."

flags=${SIGNOFF_FLAGS---record}
steps=build/signoff_steps
rm -rf "$steps"
mkdir -p "$steps"

# Run a step after the steps it needs, and note its outcome
step() {
  local name=$1 needs=$2
  shift 2
  for need in $needs; do
    if [ "$(cat "$steps/$need" 2>/dev/null)" != passed ]; then
      echo "signoff: $name not run, since $need did not pass"
      echo "not run" > "$steps/$name"
      return
    fi
  done
  echo "signoff: $name started at $(date +%H:%M:%S)"
  if "$@" > "$steps/$name.log" 2>&1; then
    echo passed > "$steps/$name"
  else
    echo failed > "$steps/$name"
  fi
  echo "signoff: $name $(cat "$steps/$name") at $(date +%H:%M:%S), log $steps/$name.log"
}

# Build release 1.1 to its views
step release-1.1 "" make --no-print-directory flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route \
  flow-eco views

# Sign off release 1.1 and run its own checks, beside the ECO's build
(
  step signoff-1.1 release-1.1 signoff run signoff/nakara_cir.toml -j 7 $flags
  step own-checks release-1.1 make --no-print-directory own-checks HANDOFF_THREADS=2
) &
base_lane=$!

# Build the ECO on release 1.1's final database, then sign it off and check it
step eco-copy "" make --no-print-directory eco-copy
step eco-synth eco-copy make --no-print-directory eco-synth ECO_CORES=4
step eco-route "release-1.1 eco-synth" make --no-print-directory eco-route
step eco-views eco-route make --no-print-directory eco-views
step signoff-eco eco-views signoff run signoff/nakara_cir_eco.toml -j 8 $flags
step eco-own-checks eco-views make --no-print-directory eco-own-checks HANDOFF_THREADS=2
wait "$base_lane"

# Report every step
failed=""
for name in release-1.1 signoff-1.1 own-checks eco-copy eco-synth eco-route eco-views signoff-eco eco-own-checks; do
  outcome=$(cat "$steps/$name" 2>/dev/null || echo "no outcome")
  echo "signoff: $name $outcome"
  [ "$outcome" = passed ] || failed="$failed $name"
done
for level in nakara_cir nakara_cir_eco; do
  if [ -f "build/signoff/$level/report.json" ]; then
    echo "signoff: $level $(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' \
      "build/signoff/$level/report.json")"
  else
    echo "signoff: $level has no report"
  fi
done
if [ -n "$failed" ]; then
  echo "signoff: failed:$failed"
  exit 1
fi
echo "signoff: both levels built, signed off and checked"
