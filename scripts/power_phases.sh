#!/usr/bin/env bash
# Workload power by phase

set -u
cd "$(dirname "$0")/.."

work=${1:-flow}
out=${2:-build/signoff/phases}
whole=${3:-build/signoff/nakara_cir/report.json}
phases="idle fold drain sweep readback"
mkdir -p "$out"

# Run sign-off's power check once for each phase's window, unless only the table is asked for
for phase in $phases; do
  [ "${PHASES_TABLE_ONLY:-0}" = 1 ] && break
  echo "power_phases: starting $phase"
  signoff run "signoff/phases/$phase.toml" --only power -D "work=$work" --out "$out/$phase" \
    > "$out/$phase.log" 2>&1 &
done
wait


# Tabulate the phases and check that their energies add up to the whole run's, SRAMs aside.
# The macro's read and write power is conditioned on two enables that the power tool takes as
# independent, so a window's SRAM figure is not a share of the whole run's.
python3 - "$out" "$whole" $phases <<'EOF'
import json
import re
import sys

out, whole_report, phases = sys.argv[1], sys.argv[2], sys.argv[3:]
keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "macro_power_mw", "combinational_power_mw"]
print(f"{'phase':10s} {'from ns':>10s} {'to ns':>10s} {'total':>8s} {'clock':>8s} {'registers':>9s} "
      f"{'SRAMs':>8s} {'logic':>8s}  (mW)")
energy = 0.0
failed = False
for phase in phases:
    try:
        with open(f"signoff/phases/{phase}.toml") as handle:
            text = handle.read()
        start = float(re.search(r"from_ns\s*=\s*([\d.]+)", text).group(1))
        end = float(re.search(r"to_ns\s*=\s*([\d.]+)", text).group(1))
        with open(f"{out}/{phase}/report.json") as handle:
            figures = json.load(handle)["figures"]
        values = [float(figures[key]) for key in keys]
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print(f"power_phases: {phase}: no figures ({error}), see {out}/{phase}.log")
        failed = True
        continue
    energy += (values[0] - values[3]) * (end - start)
    print(f"{phase:10s} {start:10.1f} {end:10.1f} " + " ".join(f"{value:8.2f}" for value in values))

# Compare with the whole run when its report is at hand
try:
    with open(whole_report) as handle:
        figures = json.load(handle)["figures"]
    whole = (float(figures["power_mw"]) - float(figures["macro_power_mw"])) * float(figures["workload_ns"])
    print(f"power_phases: without the SRAMs, phases {energy / 1e3:.1f} nJ, whole run {whole / 1e3:.1f} nJ")
    if abs(energy - whole) > 0.01 * whole:
        print("power_phases: the phases' energy is more than 1% from the whole run's")
        failed = True
except (OSError, KeyError, ValueError) as error:
    print(f"power_phases: no whole run to compare with ({error})")
    failed = True

# Where a gap comes from: each kind's internal and switching energy over the phases against the whole
# run, from the per-instance power of each run. A table only; its inputs must be there.
sys.path.insert(0, "scripts")
from power_table import kind_of, read_power

whole_folder = whole_report.rsplit("/", 1)[0]
try:
    lengths = {}
    for phase in phases:
        with open(f"signoff/phases/{phase}.toml") as handle:
            text = handle.read()
        lengths[phase] = (float(re.search(r"to_ns\s*=\s*([\d.]+)", text).group(1))
                          - float(re.search(r"from_ns\s*=\s*([\d.]+)", text).group(1)))
    with open(whole_report) as handle:
        run_ns = float(json.load(handle)["figures"]["workload_ns"])
except (OSError, KeyError, AttributeError, ValueError) as error:
    print(f"power_phases: no lengths for the energy table ({error})")
    sys.exit(1)
whole_power = read_power(f"{whole_folder}/power/instances.tsv")
phase_power = {phase: read_power(f"{out}/{phase}/power/instances.tsv") for phase in phases}
sums = {}
for name, (cell, internal, switching, _leakage, _total) in whole_power.items():
    entry = sums.setdefault(kind_of(cell), [0.0, 0.0, 0.0, 0.0])
    entry[0] += internal * run_ns
    entry[2] += switching * run_ns
    for phase in phases:
        if name not in phase_power[phase]:
            print(f"power_phases: {name} has no power in the {phase} window")
            sys.exit(1)
        _cell, internal, switching, _leakage, _total = phase_power[phase][name]
        entry[1] += internal * lengths[phase]
        entry[3] += switching * lengths[phase]
print(f"{'kind (cells)':14s} {'internal, whole':>16s} {'phases':>9s} {'gap':>7s} {'switching, whole':>17s} {'phases':>9s} {'gap':>7s}  (nJ)")
for kind, (internal_whole, internal_phases, switching_whole, switching_phases) in sorted(sums.items()):
    def gap(whole, parts):
        return f"{100 * (parts - whole) / whole:+6.2f}%" if whole else "      -"
    print(f"{kind:14s} {internal_whole / 1e3:16.1f} {internal_phases / 1e3:9.1f} {gap(internal_whole, internal_phases)} "
          f"{switching_whole / 1e3:17.1f} {switching_phases / 1e3:9.1f} {gap(switching_whole, switching_phases)}")
print("power_phases: FAIL" if failed else "power_phases: PASS")
sys.exit(1 if failed else 0)
EOF
