#!/usr/bin/env bash
# Probe: does a register's power over a whole run equal the mean of its power over two halves?
#
# The phase power table (scripts/power_phases.sh) adds the energy of the workload's phase windows and
# compares it with the whole run's. This probe times one sg13g2_dfrbp_1 and one sg13g2_buf_1 in OpenROAD's timer
# (report_power with a VCD) over a run of 2,000 cycles whose data input is 1 in 90% of the first half's
# cycles and 10% of the second half's, then over each half alone. The register's clock-pin internal power
# in the kit's Liberty is conditioned on the states of D, Q and Q_N, whose probabilities the timer takes
# as independent, so the register's figures need not add up; the buffer's have no conditions.
# It prints both cells' figures and the gap between the whole run and the mean of the halves.
# A probe of the timer, not a check: it passes or fails nothing.

set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
lib=${FLOW_HOME:?is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef
for file in "$lib" "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef"; do
  [ -f "$file" ] || { echo "window_power_probe: no $file"; exit 1; }
done

cat > "$work/top.v" <<'EOF'
module top(input clk, input d, input rb, output q, output qn, output y);
  sg13g2_dfrbp_1 reg0(.CLK(clk), .D(d), .RESET_B(rb), .Q(q), .Q_N(qn));
  sg13g2_buf_1 buf0(.A(d), .X(y));
endmodule
EOF

# Waveforms of the whole run and of each half, each half starting from the state it inherits
python3 - "$work" <<'EOF'
import random
import sys

work = sys.argv[1]
random.seed(1)
cycles, period = 2000, 10
header = ["$timescale 1ns $end", "$scope module tb $end", "$scope module dut $end",
          "$var wire 1 ! clk $end", "$var wire 1 \" d $end", "$var wire 1 # q $end",
          "$var wire 1 $ qn $end", "$var wire 1 % rb $end", "$upscope $end", "$upscope $end",
          "$enddefinitions $end"]
events = []
d = q = 0
for cycle in range(cycles):
    ones = 0.9 if cycle < cycles // 2 else 0.1
    new_d = 1 if random.random() < ones else 0
    if new_d != d:
        events.append((cycle * period + 2, '"', new_d))
        d = new_d
    events.append((cycle * period + 5, "!", 1))
    if d != q:
        events.append((cycle * period + 6, "#", d))
        events.append((cycle * period + 6, "$", 1 - d))
        q = d
    events.append((cycle * period + 9, "!", 0))


def write(name, start, end):
    state = {"!": 0, '"': 0, "#": 0, "$": 1, "%": 1}
    for time, signal, value in events:
        if time < start:
            state[signal] = value
    body = ["#0"] + [f"{value}{signal}" for signal, value in state.items()]
    last = 0
    for time, signal, value in events:
        if start <= time < end:
            if time - start != last:
                body.append(f"#{time - start}")
                last = time - start
            body.append(f"{value}{signal}")
    body.append(f"#{end - start}")
    with open(f"{work}/{name}.vcd", "w") as handle:
        handle.write("\n".join(header + body) + "\n")


write("whole", 0, cycles * period)
write("first", 0, cycles * period // 2)
write("second", cycles * period // 2, cycles * period)
EOF

for run in whole first second; do
  cat > "$work/$run.tcl" <<EOF
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_liberty $lib
read_verilog $work/top.v
link_design top
create_clock -name clk -period 10 [get_ports clk]
read_vcd -scope tb/dut $work/$run.vcd
foreach name {reg0 buf0} {
  set inst [get_cells \$name]
  puts "probe $run \$name [lindex [sta::instance_power \$inst [sta::cmd_scene]] 3]"
}
exit
EOF
  openroad -no_init -no_splash -threads 1 -exit "$work/$run.tcl" > "$work/$run.log" 2>&1 || { cat "$work/$run.log"; exit 1; }
done

python3 - "$work" <<'EOF'
import sys

work = sys.argv[1]
power = {}
for run in ("whole", "first", "second"):
    with open(f"{work}/{run}.log") as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["probe"]:
                power[(run, fields[2])] = float(fields[3])
print(f"{'cell':6s} {'whole uW':>10s} {'first uW':>10s} {'second uW':>10s} {'mean of halves':>15s} {'gap':>8s}")
for cell in ("reg0", "buf0"):
    try:
        whole, first, second = (power[(run, cell)] * 1e6 for run in ("whole", "first", "second"))
    except KeyError as error:
        sys.exit(f"window_power_probe: no figure for {error}")
    mean = (first + second) / 2
    print(f"{cell:6s} {whole:10.4f} {first:10.4f} {second:10.4f} {mean:15.4f} {100 * (mean - whole) / whole:7.2f}%")
EOF
