#!/usr/bin/env bash
# Reset X check in Icarus

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "reset_xcheck: $1"
  echo "reset_xcheck: 0 passed, 1 failed"
  exit 1
}

# Find the tools and the models
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed nets of the cell models' timing checks undriven, so every clock gate reads X.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "needs Icarus Verilog 13 or newer, found ${version:-none}"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
rtl=${RESET_XCHECK_RTL:-rtl}
for file in "$rtl/cir_pkg.sv" "$rtl/nakara_cir.sv" tests/reset_xcheck_tb.sv $models; do
  [ -f "$file" ] || fail "missing $file"
done

# Compile the RTL, package first; extra arguments go to iverilog
out=${RESET_XCHECK_OUT:-build/reset_xcheck}
mkdir -p "$out"
sources="$rtl/cir_pkg.sv $(ls "$rtl"/*.sv | grep -v "^$rtl/cir_pkg.sv\$")"
echo "reset_xcheck: compiling $(echo $sources | wc -w) RTL files from $rtl"
iverilog -g2012 -DFUNCTIONAL -I"$rtl" -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" "$@" \
  $sources tests/reset_xcheck_tb.sv $models > "$out/compile.log" 2>&1
status=$?
grep -i "error" "$out/compile.log" | grep -v "System task" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $out/compile.log"

# Simulate and read the verdict
echo "reset_xcheck: simulating"
vvp -n "$out/reset_xcheck.vvp" > "$out/simulate.log" 2>&1
status=$?
grep "^reset_xcheck:" "$out/simulate.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/simulate.log"
grep -q "^reset_xcheck: 1 passed, 0 failed$" "$out/simulate.log" && exit 0
grep -q "^reset_xcheck: 0 passed, 1 failed$" "$out/simulate.log" || fail "no verdict in $out/simulate.log"
exit 1
