#!/usr/bin/env bash
# Scan shift through every chain

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: $1"
  echo "scan_shift: 0 passed, 1 failed"
  exit 1
}

netlist=${1:-build/views/nakara_cir.v}
report=${2:-build/flow/reports/ihp-sg13g2/nakara_cir/base/scan_chains.rpt}
out=${SCAN_SHIFT_OUT:-build/scan_shift}

# Find the tools, the netlist and the models
for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in "$netlist" "$report" "$liberty" $models tests/scan_shift_tb.sv tests/scan_shift_clock_gate.v \
    tests/scan_shift_trace.py; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# Trace the chains in the netlist and compare them with the flow's chain report
python3 tests/scan_shift_trace.py "$netlist" "$report" "$out/chains.txt" || fail "chain trace failed"

# Build cell models from the Liberty file. The clock gate has a model of its own.
echo "scan_shift: writing cell models from $(basename "$liberty")"
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  || fail "yosys failed, see $out/cells.log"

# Prefix every instance name, because Verilator refuses an instance that shares its name
# with a net, as the flow's shared tie cells do
sed -E 's/^(\s*(sg13g2_[a-z0-9_]+|RM_IHPSG13_[A-Za-z0-9_]+)\s+)\\?([^ (]+)\s*\(/\1\\cell.\3 (/' "$netlist" \
  > "$out/netlist.v" || fail "cannot copy $netlist"

# Compile with Verilator. Its scheduler settles the whole clock tree before any flop
# takes its edge, which an event simulator with zero-delay cell models does not do.
echo "scan_shift: compiling $(basename "$netlist") with Verilator"
rm -rf "$out/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  --top-module scan_shift_tb -Mdir "$out/obj" \
  "$out/netlist.v" "$out/cells.v" tests/scan_shift_clock_gate.v $models tests/scan_shift_tb.sv \
  > "$out/compile.log" 2>&1 || fail "verilator failed, see $out/compile.log"

# Shift a random pattern through all nine chains
echo "scan_shift: simulating"
"$out/obj/Vscan_shift_tb" +chains="$out/chains.txt" +seed="${SCAN_SHIFT_SEED:-1}" > "$out/simulate.log" 2>&1
status=$?
grep "^scan_shift:" "$out/simulate.log"
[ $status -eq 0 ] || fail "the simulation exited with $status, see $out/simulate.log"
grep -q "^scan_shift: 9 passed, 0 failed$" "$out/simulate.log" && exit 0
grep -q "^scan_shift: [0-9]* passed, [0-9]* failed$" "$out/simulate.log" || fail "no verdict in $out/simulate.log"
exit 1
