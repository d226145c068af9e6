#!/usr/bin/env bash
# Results-saturated flag mutants

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mutants=${1:-eco/mutants}
work=${FLAG_MUTANTS_WORK:-build/eco/mutants}
runs="flag_clamp flag_full_scale flag_resets saturation flag_long"
run_seconds=120
source_copy=build/eco/src
design=eco/nakara_cir_eco.design.json

fail() {
  echo "flag_mutants: $1"
  echo "flag_mutants: FAIL"
  exit 1
}

# Mutants that no run can catch, with the reason
listed_reason() {
  case $1 in
    select_active)
      echo "the write-out rows of the last pass that write nothing hold lag word 0 again, whose clamps the written word already shows" ;;
    reset_value)
      echo "an accepted start clears the flag and res_done masks it until the sweep ends, so its value after rst_n never reaches a port" ;;
    *)
      return 1 ;;
  esac
}

# Find the tools, the models and the patched copy
for tool in verilator patch python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
for file in $models "$design"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$mutants" ] || fail "no mutant folder $mutants"
patches=$(ls "$mutants"/*.patch 2> /dev/null)
[ -n "$patches" ] || fail "no mutant patches in $mutants"
echo "flag_mutants: bringing $source_copy up to date"
make --no-print-directory eco-copy > /dev/null || fail "make eco-copy failed"
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
mkdir -p "$work" || fail "cannot create $work"

# Build the bench on one copy
# The C++ is built without optimization, which halves the build; the runs still take seconds.
build() {
  local copy=$1
  local files
  files=$(for file in $sources; do echo -n "$copy/${file#"$source_copy"/} "; done)
  rm -rf "$copy/obj"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -I"$copy/rtl" \
    --top-module nakara_cir_tb -Mdir "$copy/obj" -o nakara_cir_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $models $files "$copy/tb/nakara_cir_tb.sv" > "$copy/compile.log" 2>&1
}

# Run one bench run from the root; 0 is a pass, 1 a failure, 2 a hang
bench_run() {
  local copy=$1
  local run=$2
  local log=$copy/run_$run.log
  local status
  timeout "$run_seconds" "$copy/obj/nakara_cir_tb" +test="$run" +cases="$copy/tests/cases" +period_ns=7.011 \
    > "$log" 2>&1
  status=$?
  if [ "$status" = 124 ]; then
    return 2
  fi
  if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log" \
      && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    return 0
  fi
  return 1
}

failure_text() {
  grep -m 1 'BENCH FAIL\|%Error' "$1" || tail -n 1 "$1"
}

# Check that the unchanged copy passes every run
baseline=$work/baseline
echo "flag_mutants: building the bench on the unchanged copy"
rm -rf "$baseline"
cp -r "$source_copy" "$baseline" || fail "cannot copy $source_copy"
build "$baseline" || fail "verilator failed on the unchanged copy, see $baseline/compile.log"
for run in $runs; do
  bench_run "$baseline" "$run"
  case $? in
    0) echo "flag_mutants: unchanged copy passes $run" ;;
    2) fail "the unchanged copy hangs in $run, see $baseline/run_$run.log" ;;
    *) fail "the unchanged copy fails $run: $(failure_text "$baseline/run_$run.log")" ;;
  esac
done

# Apply, build and run each mutant
caught=0
survived=0
listed=0
errors=0
survivors=""
for patch_file in $patches; do
  name=$(basename "$patch_file" .patch)
  copy=$work/$name
  rm -rf "$copy"
  cp -r "$source_copy" "$copy" || fail "cannot copy $source_copy"
  if ! patch --quiet --batch --forward -p1 -d "$copy" < "$patch_file" > "$copy/patch.log" 2>&1 \
      || find "$copy" -name '*.rej' | grep -q .; then
    echo "flag_mutants: $name: ERROR, the patch does not apply, see $copy/patch.log"
    errors=$((errors + 1))
    continue
  fi
  if diff -rq "$source_copy/rtl" "$copy/rtl" > /dev/null; then
    echo "flag_mutants: $name: ERROR, the patch changes no RTL"
    errors=$((errors + 1))
    continue
  fi
  echo "flag_mutants: $name: building"
  if ! build "$copy"; then
    echo "flag_mutants: $name: ERROR, verilator failed, see $copy/compile.log"
    errors=$((errors + 1))
    continue
  fi

  # Stop at the first run that fails, except for a listed mutant, which runs them all
  reason=$(listed_reason "$name")
  caught_by=""
  for run in $runs; do
    bench_run "$copy" "$run"
    case $? in
      0) echo "flag_mutants: $name: passes $run" ;;
      2) caught_by="$run (hang after $run_seconds s)" ;;
      *) caught_by="$run: $(failure_text "$copy/run_$run.log")" ;;
    esac
    if [ -n "$caught_by" ]; then
      break
    fi
  done

  if [ -n "$reason" ] && [ -z "$caught_by" ]; then
    echo "flag_mutants: $name: not catchable (listed), it passes every run because $reason"
    listed=$((listed + 1))
  elif [ -n "$reason" ]; then
    echo "flag_mutants: $name: caught by $caught_by, though it is listed as not catchable"
    caught=$((caught + 1))
  elif [ -n "$caught_by" ]; then
    echo "flag_mutants: $name: caught by $caught_by"
    caught=$((caught + 1))
  else
    echo "flag_mutants: $name: SURVIVED, every run passes"
    survived=$((survived + 1))
    survivors="$survivors $name"
  fi
done

# Judge
echo "flag_mutants: $caught caught, $survived survived, $listed not catchable (listed), $errors could not run"
echo "flag_mutants: $caught passed, $((survived + errors)) failed"
if [ "$survived" != 0 ]; then
  echo "flag_mutants: survivors:$survivors"
fi
if [ "$survived" != 0 ] || [ "$errors" != 0 ]; then
  echo "flag_mutants: FAIL"
  exit 1
fi
echo "flag_mutants: PASS"
