#!/usr/bin/env bash
# Gate activity check on the four enable mutants

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${1:-${GATE_ACTIVITY_TEST_OUT:-build/gate_activity_test}}
jobs=${GATE_ACTIVITY_JOBS:-3}
source=${GATE_ACTIVITY_RTL:-rtl}
mutants="read_pending pipeline_busy stage_valid symbol_ready"
started=$SECONDS

# File, edit and failing gates of each mutant
mutant_file() {
  case $1 in
    read_pending) echo nakara_cir.sv ;;
    pipeline_busy | stage_valid) echo cir_fold_path.sv ;;
    symbol_ready) echo cir_freq_loop.sv ;;
  esac
}

mutant_edit() {
  case $1 in
    read_pending) echo 's/\(\.enable *(\)read_pending)/\11'"'"'b1)/' ;;
    pipeline_busy) echo '/assign pipeline_busy/ s/word_valid | (|stage_valid)/1'"'"'b1/' ;;
    stage_valid) echo '/assign pipeline_busy/ s/(|stage_valid)/1'"'"'b1/' ;;
    symbol_ready) echo '/assign busy/ s/| symbol_ready |/| ~symbol_ready |/' ;;
  esac
}

mutant_gates() {
  case $1 in
    read_pending) echo 'g_bank\[[0-9]\]\.u_read_gate' ;;
    *) echo 'u_fold_path\.' ;;
  esac
}

# Copy the RTL and apply each mutant
rm -rf "$out"
mkdir -p "$out" || exit 1
for mutant in $mutants; do
  mkdir -p "$out/$mutant"
  cp -r "$source" "$out/$mutant/rtl" || exit 1
  file=$(mutant_file "$mutant")
  sed -i "$(mutant_edit "$mutant")" "$out/$mutant/rtl/$file"
  if cmp -s "$source/$file" "$out/$mutant/rtl/$file"; then
    echo "gate_activity_test: the $mutant mutant changed nothing in $source/$file"
    exit 1
  fi
  echo "gate_activity_test: $mutant mutant in $source/$file:"
  diff "$source/$file" "$out/$mutant/rtl/$file" | sed -n 's/^> */    /p'
done

# Run the check on the RTL and on every mutant at once
echo "gate_activity_test: running the check on $source and the $(echo $mutants | wc -w) mutants"
( GATE_ACTIVITY_JOBS=$jobs GATE_ACTIVITY_RTL="$source" bash scripts/gate_activity.sh "$out/rtl_check" > "$out/rtl_check.log" 2>&1
  echo $? > "$out/rtl_check.rc" ) &
for mutant in $mutants; do
  ( GATE_ACTIVITY_JOBS=$jobs GATE_ACTIVITY_RTL="$out/$mutant/rtl" \
      bash scripts/gate_activity.sh "$out/$mutant/check" > "$out/$mutant/check.log" 2>&1
    echo $? > "$out/$mutant/check.rc" ) &
done
wait

# Judge the unchanged RTL
status=0
if [ "$(cat "$out/rtl_check.rc")" = 0 ] && [ "$(tail -1 "$out/rtl_check.log")" = "gate_activity: PASS" ]; then
  echo "gate_activity_test: PASS the unchanged RTL passes"
else
  echo "gate_activity_test: FAIL the unchanged RTL does not pass, see $out/rtl_check.log"
  tail -5 "$out/rtl_check.log"
  status=1
fi

# Require each mutant to fail on the rule, on the gates behind its enable only
for mutant in $mutants; do
  log=$out/$mutant/check.log
  expected=$(mutant_gates "$mutant")
  failing=$(awk '$NF == "FAIL" && NF == 9 {print $1}' "$log")
  others=$(echo "$failing" | grep -v "^$expected")
  if [ "$(cat "$out/$mutant/check.rc")" = 0 ] || [ "$(tail -1 "$log")" != "gate_activity: FAIL" ]; then
    echo "gate_activity_test: FAIL the $mutant mutant passes the check"
    status=1
  elif [ -z "$failing" ]; then
    echo "gate_activity_test: FAIL the $mutant mutant fails for another reason, see $log"
    tail -3 "$log"
    status=1
  elif [ -n "$others" ]; then
    echo "gate_activity_test: FAIL the $mutant mutant also fails on $(echo $others)"
    status=1
  else
    echo "gate_activity_test: PASS the $mutant mutant fails on $(echo "$failing" | wc -l) gates, smallest margins:"
    awk '$NF == "FAIL" && NF == 9 {printf "    %s excess %d, allowance %d (%.1f times)\n", $1, $6, $8, $6 / $8}' \
      "$log" | sort -t'(' -k2 -n | head -2
  fi
done

echo "gate_activity_test: finished in $((SECONDS - started)) s"
exit $status
