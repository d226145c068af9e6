#!/usr/bin/env python3
# Block power table

import argparse
import collections
import json
import math
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "clock_power_mw", "macro_power_mw", "sequential_power_mw",
           "combinational_power_mw", "workload_ns")
TOLERANCE_MW = 0.1
CLOCK_PORTS = ("clk", "ring_clk")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
# The netlist gives no pin directions, so outputs go by the kit's pin names
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
GATE_CELL = "sg13g2_slgcp_1"
BANK_BRANCH = "sram_clock_"
UNITS = ("u_correlator", "u_fold_path", "u_peak", "u_result_port", "u_ring", "u_config", "u_control",
         "g_bank[*]", "SRAMs")
TREE_UNITS = ("top-level glue", "clk port tree", "ring_clk port tree")
KINDS = ("clock tree", "clock gates", "registers", "SRAMs", "other logic", "fill, antenna")
ORIGINS = (("clkbuf", "clkbuf_*, tree builder's buffers"), ("clkload", "clkload*, tree builder's dummy loads"),
           ("delaybuf", "delaybuf_*, tree builder's delay buffers"), ("sram_clock", "sram_clock_*, bank branch"),
           ("other", "other names, repair buffers"))
REGISTER = re.compile(r"sg13g2_(s?df|s?dl[hl])")
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_(\d+)$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
SRAM = re.compile(r"RM_IHPSG13_")
STATEMENT = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)


# Stop with a failing verdict
def fail(message):
    sys.exit(f"power_table: FAIL {message}")


# Report a step
def progress(message):
    print(f"power_table: {message}", file=sys.stderr)


# Open an input or fail
def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read sign-off's figures
def read_report(path):
    with open_input(path) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            fail(f"{path}: not JSON: {error}")
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    scene = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            scene = "{}, mode {}, corner {}".format(*match.groups())
    return figures, scene


# Read the power of each instance
def read_power(path):
    power = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n"):
                fail(f"{path}:{number}: the file ends inside a line, '{line[:60]}'")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} columns where the header has {len(header)}")
            name, cell, *values = [fields[i] for i in index]
            try:
                internal, switching, leakage, total = [float(value) for value in values]
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()[:80]}'")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: {name} has a power that is not a number")

            # The timer keeps single precision, so the parts miss the total by up to about 1e-7 of it
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-12:
                fail(f"{path}:{number}: {name}: internal, switching and leakage do not add up to total_w")
            if name in power:
                fail(f"{path}:{number}: {name} appears twice")
            power[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not power:
        fail(f"{path}: no instance")
    return power


# Read the flat netlist
def read_netlist(path):
    with open_input(path) as handle:
        text = handle.read()
    start = text.find(";")
    end = text.rfind("endmodule")
    if not text.lstrip().startswith("module") or start < 0 or end < start:
        fail(f"{path}: no module")
    if text.count("endmodule") != 1:
        fail(f"{path}: more than one module, where a flat netlist is needed")
    instances = {}
    for statement in text[start + 1:end].split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword == "assign":
            fail(f"{path}: assign statements are not handled, '{statement[:80]}'")
        if keyword in ("", "input", "output", "inout", "wire"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: cannot parse '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for connection in CONNECTION.finditer(body):
            nets = [net.strip().lstrip("\\") for net in connection.group(2).strip("{} \n").split(",")]
            pins[connection.group(1)] = [net for net in nets if net and "'" not in net]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instance")
    return instances


# Read the number of placed instances, fill included, from the DEF header
def read_component_count(path):
    with open_input(path) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    fail(f"{path}: no COMPONENTS section")


# Sort a cell into its kind
def kind_of(cell):
    if cell == GATE_CELL:
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if SRAM.match(cell):
        return "SRAMs"
    if PHYSICAL.match(cell):
        return "fill, antenna"
    return "other logic"


# Name the unit of a named instance
def unit_of(name, kind):
    if kind == "SRAMs":
        return "SRAMs"
    if "." in name:
        top = name.split(".", 1)[0]
        return "g_bank[*]" if top.startswith("g_bank[") else top
    if re.match(r"[A-Za-z]\w*(\[\d+\])*\$", name):
        return "top-level glue"
    return None


# Index the driver and the loads of each net
def connect(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin not in OUTPUT_PINS:
                    loads[net].append((name, pin))
                elif net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net]} and {name}")
                else:
                    drivers[net] = name
    return drivers, loads


# Walk the clock trees down from the ports
def trace_clocks(instances, loads):
    root_of = {}
    subtrees = {}
    strays = []
    seen = set()
    for port in CLOCK_PORTS:
        if port not in loads:
            fail(f"the netlist has no load on the clock port {port}")
        subtrees[port] = {"kind": "port", "cells": [], "registers": 0, "gates": 0, "srams": 0}
    stack = [(port, port) for port in reversed(CLOCK_PORTS)]
    while stack:
        net, root = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins = instances[name]
            kind = kind_of(cell)
            if TREE_CELL.match(cell):
                branch = BANK_BRANCH if name.startswith(BANK_BRANCH) else root
                subtrees.setdefault(branch, {"kind": "branch", "cells": [], "registers": 0, "gates": 0, "srams": 0})
                subtrees[branch]["cells"].append(name)
                root_of[name] = branch
                stack += [(output, branch) for output in pins.get("X", []) + pins.get("Y", [])]
            elif kind == "clock gates" and pin == "CLK":
                subtrees[root]["gates"] += 1
                subtrees[name] = {"kind": "gate", "cells": [], "registers": 0, "gates": 0, "srams": 0}
                stack += [(output, name) for output in pins.get("GCLK", [])]
            elif kind == "registers" and pin in CLOCK_PINS:
                subtrees[root]["registers"] += 1
            elif kind == "SRAMs" and pin in CLOCK_PINS:
                subtrees[root]["srams"] += 1
            elif kind != "fill, antenna":
                strays.append(f"{name}/{pin}")
    return root_of, subtrees, strays


# Give each unnamed cell the unit of the nearest named cell it feeds, else of its driver
def assign_units(instances, kinds, drivers, loads, root_of):
    units = {}
    for name, kind in kinds.items():
        if name not in root_of and kind != "fill, antenna" and unit_of(name, kind):
            units[name] = unit_of(name, kind)
    unnamed = {name for name, kind in kinds.items()
               if name not in units and name not in root_of and kind in ("registers", "other logic")}

    # Search back from all but the banks, so that the logic in front of a bank goes with the
    # registers that drive it and not with the macros
    queue = collections.deque(name for name in units if kinds[name] != "SRAMs")
    while queue:
        name = queue.popleft()
        for pin, nets in instances[name][1].items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver in unnamed:
                    unnamed.discard(driver)
                    units[driver] = units[name]
                    queue.append(driver)

    # Hand the rest down from their drivers
    queue = collections.deque(units)
    while queue:
        name = queue.popleft()
        for pin, nets in instances[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load, _ in loads.get(net, []):
                    if load in unnamed:
                        unnamed.discard(load)
                        units[load] = units[name]
                        queue.append(load)

    units.update((name, "top-level glue") for name in unnamed)
    for name, branch in root_of.items():
        if branch in CLOCK_PORTS:
            units[name] = f"{branch} port tree"
        elif branch == BANK_BRANCH:
            units[name] = "SRAMs"
        else:
            units[name] = unit_of(branch, "clock gates")
    return units


# Tabulate the kinds against sign-off's total
def kind_table(power, kinds, figures):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, *values) in power.items():
        row = sums[kinds[name]]
        row[0] += 1
        for column, value in enumerate(values, 1):
            row[column] += value
    total = sum(row[4] for row in sums.values())
    difference = total - figures["power_mw"]
    verdict = "pass" if abs(difference) <= TOLERANCE_MW else "FAIL"

    lines = [f"{'kind':30} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}"]
    for kind in KINDS:
        count, *values = sums.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        internal, switching, leakage, value = [round(value, 3) + 0.0 for value in values]
        label = "clock tree buffers, inverters" if kind == "clock tree" else kind
        lines.append(f"{label:30} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {value:8.3f} "
                     f"{100 * value / total:5.1f}%")
    lines.append(f"{'sum':30} {len(power):7d} {'':28} {total:8.3f}")
    lines.append(f"{'sign-off power_mw':30} {'':36} {figures['power_mw']:8.3f}  "
                 f"{verdict}, {round(difference, 4) + 0.0:+.4f} (at most {TOLERANCE_MW})")

    # Compare with sign-off's split
    lines += ["", f"{'sign-off figure':30} {'sign-off':>8} {'here':>8}  here made of"]
    pairs = (("clock_power_mw", ("clock tree", "clock gates")), ("sequential_power_mw", ("registers",)),
             ("macro_power_mw", ("SRAMs",)), ("combinational_power_mw", ("other logic", "fill, antenna")))
    for figure, parts in pairs:
        value = sum(sums[kind][4] for kind in parts)
        lines.append(f"{figure:30} {figures[figure]:8.3f} {value:8.3f}  {' + '.join(parts)}")
    return lines, total, verdict


# Tabulate the units
def unit_table(power, kinds, units, total):
    sums = collections.defaultdict(collections.Counter)
    for name, (cell, *_, value) in power.items():
        if kinds[name] != "fill, antenna":
            sums[units[name]][kinds[name]] += value
    order = list(UNITS) + sorted(set(sums) - set(UNITS) - set(TREE_UNITS)) + list(TREE_UNITS)
    columns = ("registers", "clock gates", "other logic", "SRAMs", "clock tree")

    lines = [f"{'unit':20} {'registers':>9} {'gates':>7} {'logic':>7} {'SRAMs':>7} {'clock tree':>10} "
             f"{'total':>8} {'share':>6}"]
    for unit in order:
        row = sums[unit]
        value = sum(row.values())
        lines.append(f"{unit:20} {row['registers']:9.3f} {row['clock gates']:7.3f} {row['other logic']:7.3f} "
                     f"{row['SRAMs']:7.3f} {row['clock tree']:10.3f} {value:8.3f} {100 * value / total:5.1f}%")
    widths = (9, 7, 7, 7, 10)
    lines.append(f"{'sum':20} " + " ".join(f"{sum(row[kind] for row in sums.values()):{width}.3f}"
                                          for kind, width in zip(columns, widths))
                 + f" {sum(sum(row.values()) for row in sums.values()):8.3f}")
    lines.append("Unnamed cells count for the nearest register or gate they feed, else for their driver;")
    lines.append("tree cells for the gate or port that roots their subtree, the bank branch for the SRAMs.")
    return lines


# Label a tree cell by drive strength
def size_key(cell):
    match = TREE_CELL.match(cell)
    return ("i" if match.group(1) == "inv" else "") + match.group(2)


# Tabulate the clock subtrees
def subtree_table(power, root_of, subtrees, strays):
    rows = []
    for branch, subtree in subtrees.items():
        sizes = collections.Counter(size_key(power[name][0]) for name in subtree["cells"])
        text = " ".join(f"{size}:{count}" for size, count in
                        sorted(sizes.items(), key=lambda item: (item[0][0] == "i", -int(item[0].lstrip("i")))))
        value = sum(power[name][4] for name in subtree["cells"])
        label = {"port": f"{branch} (port)", "branch": f"{branch}* (banks)"}.get(subtree["kind"], branch)
        sinks = subtree["registers"] + subtree["gates"] + subtree["srams"]
        rows.append((value, label, len(subtree["cells"]), sinks, text, subtree))
    rows.sort(key=lambda row: (-row[0], row[1]))

    lines = [f"{'clock subtree root':46} {'cells':>5} {'sinks':>5} {'regs':>5} {'gates':>5} {'banks':>5} "
             f"{'mW':>7}  sizes"]
    for value, label, count, sinks, text, subtree in rows:
        lines.append(f"{label:46} {count:5d} {sinks:5d} {subtree['registers']:5d} {subtree['gates']:5d} "
                     f"{subtree['srams']:5d} {value:7.3f}  {text}")
    sums = [sum(row[index] for row in rows) for index in (2, 3)]
    sums += [sum(row[5][key] for row in rows) for key in ("registers", "gates", "srams")]
    lines.append(f"{'sum':46} " + " ".join(f"{value:5d}" for value in sums) + f" {sum(row[0] for row in rows):7.3f}")
    lines.append("Cells include dummy loads; sizes are drive strengths, i for an inverter; banks counts SRAM clock pins.")
    if strays:
        lines.append(f"The clock also reaches {len(strays)} pins that are no clock pin, first {strays[0]}.")

    # Sum the subtrees of each gate family
    families = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for value, label, count, sinks, text, subtree in rows:
        if subtree["kind"] == "gate":
            family = families[re.sub(r"\[\d+\]", "[*]", label)]
            family[0] += 1
            family[1] += count
            family[2] += sum(1 for name in subtree["cells"] if name.startswith("clkbuf"))
            family[3] += value
    lines += ["", f"{'gate family':46} {'gates':>5} {'cells':>5} {'clkbuf':>6} {'mW':>7}"]
    for family, (gates, count, buffers, value) in sorted(families.items(), key=lambda item: -item[1][3]):
        if gates > 1:
            lines.append(f"{family:46} {gates:5d} {count:5d} {buffers:6d} {value:7.3f}")

    # Split the tree cells by origin
    origins = collections.defaultdict(lambda: [0, 0.0])
    for name in root_of:
        origin = re.match(r"(clkbuf|clkload|delaybuf|sram_clock)?", name).group(1) or "other"
        origins[origin][0] += 1
        origins[origin][1] += power[name][4]
    lines += ["", f"{'clock tree cells by origin':46} {'cells':>5} {'mW':>7}"]
    for origin, label in ORIGINS:
        if origin in origins:
            lines.append(f"{label:46} {origins[origin][0]:5d} {origins[origin][1]:7.3f}")
    return lines


# Rank the register groups
def group_table(power, kinds):
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in kinds.items():
        if kind == "registers":
            group = re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0]) if re.search(r"[.$]", name) else "(unnamed)"
            groups[group][0] += 1
            groups[group][1] += power[name][4]
    lines = [f"{'register group':46} {'bits':>5} {'mW':>7} {'uW/bit':>7}"]
    for group, (count, value) in sorted(groups.items(), key=lambda item: -item[1][1])[:10]:
        lines.append(f"{group:46} {count:5d} {value:7.3f} {1e3 * value / count:7.2f}")
    return lines


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", nargs="?", default=os.path.join(root, "build/signoff/nakara_cir"),
                        help="sign-off output folder of the block")
    parser.add_argument("--out", help="file for the table, else stdout")
    args = parser.parse_args()
    folder = args.signoff.rstrip("/")

    # Read the inputs
    progress(f"reading {folder}")
    figures, scene = read_report(os.path.join(folder, "report.json"))
    power = read_power(os.path.join(folder, "power", "instances.tsv"))
    instances = read_netlist(os.path.join(folder, "layout", "final.v"))
    progress(f"{len(power)} instances with power, {len(instances)} in the netlist")

    # Match the power to the netlist and the layout
    for name, (cell, _) in instances.items():
        if name not in power:
            fail(f"{name} ({cell}) is in the netlist but has no power")
        if power[name][0] != cell:
            fail(f"{name} is a {cell} in the netlist but a {power[name][0]} in the power")
    for name, (cell, *_) in power.items():
        if name not in instances and not PHYSICAL.match(cell):
            fail(f"{name} ({cell}) has power but is not in the netlist")

    # The netlist leaves out fill, so only the DEF's count tells a power file cut at a line end
    # within the fill from a whole one
    components = read_component_count(os.path.join(folder, "layout", "final.def"))
    if components != len(power):
        fail(f"{len(power)} instances have power, the layout has {components}")

    # Trace the clock and attribute the cells
    kinds = {name: kind_of(cell) for name, (cell, *_) in power.items()}
    drivers, loads = connect(instances)
    root_of, subtrees, strays = trace_clocks(instances, loads)
    kinds.update((name, "clock tree") for name in root_of)
    progress(f"{len(root_of)} clock tree cells under {len(subtrees)} roots")
    units = assign_units(instances, kinds, drivers, loads, root_of)

    # Write the tables
    kinds_lines, total, verdict = kind_table(power, kinds, figures)
    energy = figures["power_mw"] * figures["workload_ns"] / 1e3
    source = os.path.relpath(os.path.abspath(folder), root)
    lines = [f"Power of nakara_cir, generated by scripts/power_table.py from {source}",
             f"Average over the workload run of {figures['workload_ns']:,.0f} ns ({energy:,.0f} nJ)"
             + (f", {scene}" if scene else "") + "; power in mW", ""]
    lines += kinds_lines + [""] + unit_table(power, kinds, units, total)
    lines += [""] + subtree_table(power, root_of, subtrees, strays) + [""] + group_table(power, kinds)
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        progress(f"wrote {args.out}")
    else:
        sys.stdout.write(text)

    if verdict != "pass":
        fail(f"the kinds add up to {total:.3f} mW, sign-off's power_mw is {figures['power_mw']:.3f} mW")
    progress(f"pass, the kinds add up to sign-off's {figures['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
