#!/usr/bin/env python3
"""Scan chain trace through a gate-level netlist."""

import re
import sys

CHAINS = 9
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate|dlyb|clkbuf)")
INVERTERS = re.compile(r"^sg13g2_(inv|clkinv)")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    drivers = {}
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"\bmodule\s+nakara_cir\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"scan_shift_trace: no module nakara_cir in {path}")
    for statement in module.group(1).split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body + " ")}
        name = net_name(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    return cells, drivers


def trace(chain, cells, drivers):
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    flops = []
    inverted = False
    seen = set()
    while net != start:
        if net in seen:
            raise ValueError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        name = drivers[net]
        master, pins = cells[name]
        if SCAN_FLOPS.match(master) and pins.get("Q") == net:
            flops.append(name)
            net = pins["SCD"]
        elif SCAN_FLOPS.match(master) and pins.get("Q_N") == net:
            flops.append(name)
            inverted = not inverted
            net = pins["SCD"]
        elif BUFFERS.match(master):
            net = pins["A"]
        elif INVERTERS.match(master):
            inverted = not inverted
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain}: net {net} is driven by {master} {name}")
    flops.reverse()
    return flops, inverted


def read_report(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            header = re.match(r"^chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line.strip())
            if header:
                current = int(header.group(1))
                chains[current] = {"clock": header.group(2), "length": int(header.group(5)), "flops": []}
                continue
            entry = re.match(r"^\s*(\d+) (\S+)$", line)
            if not entry or current is None:
                raise SystemExit(f"scan_shift_trace: unread line in {path}: {line.rstrip()}")
            chains[current]["flops"].append(entry.group(2))
    return chains


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: scan_shift_trace.py NETLIST CHAIN_REPORT LENGTHS_OUT")
    netlist, report_path, lengths_path = sys.argv[1:]

    # Read the netlist and the flow's chain report
    print(f"scan_shift_trace: reading {netlist}")
    cells, drivers = read_netlist(netlist)
    report = read_report(report_path)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOPS.match(master)}
    print(f"scan_shift_trace: {len(cells)} cells, {len(scan_flops)} scan flops")

    # Trace each chain back from scan_out and hold it to the report
    problems = []
    lengths = []
    stitched = set()
    for chain in range(CHAINS):
        try:
            flops, inverted = trace(chain, cells, drivers)
        except ValueError as error:
            problems.append(str(error))
            lengths.append(f"{chain} 0 0")
            continue
        stitched.update(flops)
        lengths.append(f"{chain} {len(flops)} {int(inverted)}")
        listed = report.get(chain)
        if listed is None:
            problems.append(f"chain {chain} is missing from {report_path}")
        elif listed["length"] != len(flops) or listed["flops"] != flops:
            problems.append(f"chain {chain} has {len(flops)} flops in the netlist, the report lists {listed['length']}"
                            + ("" if listed["length"] != len(flops) else " in another order"))
        clock = listed["clock"] if listed else "?"
        print(f"scan_shift_trace: chain {chain} on {clock}, {len(flops)} flops{', inverting' if inverted else ''}")

    # Every scan flop sits on exactly one chain
    unstitched = scan_flops - stitched
    if unstitched:
        problems.append(f"{len(unstitched)} scan flops are on no chain, for example {sorted(unstitched)[0]}")
    with open(lengths_path, "w") as lengths_file:
        lengths_file.write("\n".join(lengths) + "\n")
    for problem in problems:
        print(f"scan_shift_trace: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
