#!/usr/bin/env python3
"""Write the new register's fan-in cone, as the patched copy's synthesis gives it, for the ECO stage.

The copy's synthesis keeps the flag's module whole. Its cells, less the buffers that synthesis
added (the flow removes those at the floorplan too, and repairs the new nets on the routed
database instead), become Tcl lists that eco/eco_insert.tcl reads: each cell with its master and
connections, and each module port bit with the net of the copy's top level that it connects to.
"""

import argparse
import re
import sys

PORT_DECL = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[^\s(;]+)")
INSTANCE_START = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
ASSIGN = re.compile(r"^\s*assign\b")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def fail(message):
    raise SystemExit(f"eco_cells: {message}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def net_list(text):
    """The nets of a connection, MSB first as written, with part selects expanded."""
    text = text.strip()
    items = text.strip("{} \n").split(",") if text.startswith("{") else [text]
    nets = []
    for item in items:
        item = net_name(item)
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", item)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        elif re.match(r"^\d+'", item):
            fail(f"a constant in a connection, which the ECO stage cannot place: {item}")
        else:
            nets.append(item)
    return nets


def read_modules(path):
    """Every module's port bits, kit cells and module instances."""
    modules = {}
    current = None
    instance = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = {"ports": {}, "instances": []}
                modules[net_name(match.group(1))] = current
                continue
            if current is None:
                continue
            if re.match(r"^\s*endmodule\b", line):
                current = None
                continue
            if ASSIGN.match(line):
                current.setdefault("assigns", []).append(line.strip())
                continue
            match = PORT_DECL.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    bits = [name]
                else:
                    bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                current["ports"][name] = (direction, bits)
                continue
            match = INSTANCE_START.match(line)
            if match and match.group(1) not in KEYWORDS:
                instance = {"master": net_name(match.group(1)), "name": net_name(match.group(2)), "pins": {}}
                current["instances"].append(instance)
                continue
            if instance is not None:
                match = PIN.match(line)
                if match:
                    instance["pins"][match.group(1)] = net_list(match.group(2))
                    continue
                if line.strip() == ");":
                    instance = None
                    continue
                if line.strip() and not line.strip().startswith("(*"):
                    fail(f"unread line in instance {instance['name']}: {line.strip()}")
    return modules


def flatten(modules, module, prefix, port_map):
    """The kit cells of a module with every submodule expanded, nets named from the top."""
    body = modules[module]
    if body.get("assigns"):
        fail(f"module {module} has an assign, which the ECO stage cannot place: {body['assigns'][0]}")

    def resolve(net):
        if net in port_map:
            return port_map[net]
        return f"net:{prefix}{net}"

    cells = []
    for instance in body["instances"]:
        if instance["master"] in modules:
            sub = modules[instance["master"]]
            sub_map = {}
            for port, (direction, bits) in sub["ports"].items():
                nets = list(reversed(instance["pins"].get(port, [])))
                if len(nets) != len(bits):
                    fail(f"port {port} of {prefix}{instance['name']} has {len(bits)} bits and {len(nets)} connections")
                for bit, net in zip(bits, nets):
                    sub_map[bit] = resolve(net)
            cells += flatten(modules, instance["master"], f"{prefix}{instance['name']}.", sub_map)
        elif instance["master"].startswith("sg13g2_"):
            pins = {}
            for pin, nets in instance["pins"].items():
                if len(nets) != 1:
                    fail(f"pin {pin} of {prefix}{instance['name']} has {len(nets)} nets")
                pins[pin] = resolve(nets[0])
            cells.append({"master": instance["master"], "name": prefix + instance["name"], "pins": pins})
        else:
            fail(f"{module} instantiates {instance['master']}, neither a module of the netlist nor a kit cell")
    return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True, help="the module's instance in the top level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.module not in modules:
        fail(f"{args.netlist} has no module {args.module}")
    top = next((name for name, body in modules.items()
                if any(item["name"] == args.instance and item["master"] == args.module for item in body["instances"])), None)
    if top is None:
        fail(f"{args.netlist} has no instance {args.instance} of {args.module}")
    connections = next(item["pins"] for item in modules[top]["instances"] if item["name"] == args.instance)

    # Map every port bit to the copy's top-level net
    port_nets = {}
    port_map = {}
    for name, (direction, bits) in modules[args.module]["ports"].items():
        if name not in connections:
            fail(f"port {name} of {args.instance} is not connected in the top level")
        nets = list(reversed(connections[name]))
        if len(nets) != len(bits):
            fail(f"port {name} has {len(bits)} bits and {len(nets)} connections")
        for bit, net in zip(bits, nets):
            port_nets[bit] = (direction, net)
            port_map[bit] = f"port:{bit}"
    cells = flatten(modules, args.module, "", port_map)

    # Take out the synthesis buffers, joining each one's output to its input
    alias = {}
    kept = []
    removed = 0
    for cell in cells:
        if BUFFER.match(cell["master"]):
            if set(cell["pins"]) != {"A", "X"}:
                fail(f"buffer {cell['name']} has pins {sorted(cell['pins'])}")
            if cell["pins"]["X"].startswith("port:"):
                fail(f"a synthesis buffer drives output port bit {cell['pins']['X']}")
            alias[cell["pins"]["X"]] = cell["pins"]["A"]
            removed += 1
        else:
            kept.append(cell)

    def resolve(net):
        seen = set()
        while net in alias:
            if net in seen:
                fail(f"buffer loop at {net}")
            seen.add(net)
            net = alias[net]
        return net

    lines = [
        f"# Fan-in cone of {args.instance}, written by eco/eco_cells.py from",
        f"# {args.netlist} ({len(kept)} cells, {removed} synthesis buffers taken out)",
        "set eco_port_nets {",
    ]
    for bit, (direction, net) in sorted(port_nets.items()):
        lines.append(f"  {tcl_word(bit)} {direction} {tcl_word(net)}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in kept:
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            kind, name = resolve(net).split(":", 1)
            pins.append(f"{pin} {kind} {tcl_word(name)}")
        lines.append(f"  {{{tcl_word(cell['name'])} {cell['master']} {{{' '.join(pins)}}}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cells: {len(kept)} cells, {removed} synthesis buffers taken out, {len(port_nets)} port bits")


if __name__ == "__main__":
    sys.exit(main())
