#!/usr/bin/env bash
# Clock gate activity on the bench workload

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${1:-${GATE_ACTIVITY_OUT:-build/gate_activity}}
rtl=${GATE_ACTIVITY_RTL:-rtl}
design=${GATE_ACTIVITY_DESIGN:-design.json}
bench=${GATE_ACTIVITY_BENCH:-tb/nakara_cir_tb.sv}

fail() {
  echo "gate_activity: $1"
  echo "gate_activity: FAIL"
  exit 1
}

# Find the tools, the models and the sources
for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
yosys -p "help read_slang" > /dev/null 2>&1 || fail "yosys has no slang frontend"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
macro=RM_IHPSG13_2P_256x32_c2_bm_bist
libraries="$sram/lib/${macro}_typ_1p20V_25C.lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
models="$sram/verilog/$macro.v $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $cells/verilog/sg13g2_stdcell.v $cells/verilog/sg13g2_udp.v"
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
sources=$(for file in $sources; do echo -n "$rtl/${file##*/} "; done)
for file in $libraries $models $sources $bench tests/gate_activity_monitor.sv scripts/gate_activity.py; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.json "$out"/netlist.v "$out"/*.log "$out"/registers.rpt

# Elaborate the RTL, keeping the gates and the banks as instances
# The netlist copy makes every register's D a named net, which the monitor compares with its Q.
echo "gate_activity: elaborating $(echo $sources | wc -w) RTL files from $rtl"
read_libraries=$(for library in $libraries; do echo -n "read_liberty -lib $library; "; done)
slang="read_slang --keep-hierarchy --ignore-assertions --top nakara_cir -I$rtl $sources"
slang="$slang --blackboxed-module cir_clock_gate --blackboxed-module $macro"
yosys -q -l "$out/elaborate.log" -p "$read_libraries $slang; setattr -unset init; hierarchy -top nakara_cir;
  proc; flatten; memory_collect; delete t:\$scopeinfo; write_json $out/elaborated.json" > /dev/null 2>&1 \
  || fail "yosys elaboration failed, see $out/elaborate.log"

# Add a change flag per register and the monitor
python3 scripts/gate_activity.py instrument "$out/elaborated.json" "$out/instrumented.json" "$out/channels.json" \
  || fail "instrumenting the netlist failed"
yosys -q -l "$out/write.log" -p "read_json $out/instrumented.json; write_verilog -noattr $out/netlist.v" \
  > /dev/null 2>&1 || fail "writing the netlist failed, see $out/write.log"

# Compile the bench around the netlist copy
# The C++ is built without optimization: that halves the build, and the run still takes seconds.
echo "gate_activity: compiling $bench with Verilator"
rm -rf "$out/obj"
verilator --binary --timing -j "${GATE_ACTIVITY_JOBS:-0}" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --top-module nakara_cir_tb -Mdir "$out/obj" -o nakara_cir_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$out/netlist.v" "$rtl/cir_clock_gate.sv" tests/gate_activity_monitor.sv "$bench" $models \
  > "$out/compile.log" 2>&1 || fail "verilator failed, see $out/compile.log"

# Run the workload and count
echo "gate_activity: running the workload"
"$out/obj/nakara_cir_tb" +test=workload > "$out/simulate.log" 2>&1
status=$?
grep -q "^BENCH PASS" "$out/simulate.log" || fail "the bench did not pass (exit $status), see $out/simulate.log"
python3 scripts/gate_activity.py report "$out/channels.json" "$out/simulate.log" --registers "$out/registers.rpt"
