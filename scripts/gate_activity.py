# Clock gate activity on the bench workload

import argparse
import json
import math
import re
import sys

GATE_MODULE = "cir_clock_gate"
MONITOR_MODULE = "gate_activity_monitor"
FRAME_MODULE = "gate_activity_frame"
REGISTER_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe"}
BUFFER_TYPES = {"$buf", "$pos"}

# Data pins that no register needs while a qualifier is low, from the interface specification.
# The bench drives random values on them between reads and strobes, and it streams case beats
# also outside a frame, where the block uses none. The check holds each pin at its last
# qualified value, and "frame" stands for the bench's own accumulate phase.
QUIET_PORTS = (
    ("s_axis_tvalid", ("frame",), "clk"),
    ("s_axis_tdata", ("s_axis_tvalid", "frame"), "clk"),
    ("res_addr", ("res_rd",), "clk"),
    ("sfd_offset", ("sfd_sync",), "clk"),
)


class CheckError(Exception):
    pass


def parameter(value):
    return format(value, "032b")


def clean_name(name):
    name = name.replace("$flatten\\", "").replace("$driver$", "").replace("\\", "")
    return name.lstrip("$")


class Netlist:
    def __init__(self, design, top):
        if top not in design["modules"]:
            raise CheckError(f"module {top} missing from the elaborated netlist")
        self.module = design["modules"][top]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        used = [bit for net in self.module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        self.next_bit = max(used) + 1
        self.added = 0

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def port_bits(self, name):
        if name not in self.ports:
            raise CheckError(f"port {name} missing from the elaborated netlist")
        return self.ports[name]["bits"]

    def add_cell(self, kind, parameters, directions, connections, name=None):
        self.added += 1
        name = name or f"$gate_activity${self.added}"
        self.cells[name] = {
            "hide_name": 0 if not name.startswith("$") else 1,
            "type": kind,
            "parameters": {key: parameter(value) if isinstance(value, int) else value
                           for key, value in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return name

    def add_operator(self, kind, inputs, width=1):
        output = self.new_bits(width)
        directions = {pin: "input" for pin in inputs}
        directions["Y"] = "output"
        connections = dict(inputs, Y=output)
        if kind == "$mux":
            parameters = {"WIDTH": width}
        else:
            parameters = {"Y_WIDTH": width}
            for pin in ("A", "B"):
                if pin in inputs:
                    parameters[f"{pin}_SIGNED"] = 0
                    parameters[f"{pin}_WIDTH"] = len(inputs[pin])
        self.add_cell(kind, parameters, directions, connections)
        return output

    # Follow buffers, so that a buffered clock still counts as the same net
    def aliases(self):
        alias = {}
        for cell in self.cells.values():
            if cell["type"] in BUFFER_TYPES:
                for source, target in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    alias[target] = source
        return alias

    def root(self, bit, alias):
        while bit in alias:
            bit = alias[bit]
        return bit


# Hold each quiet pin at its last qualified value inside the netlist copy
def quiet_inputs(netlist):
    frame = netlist.new_bits(1)
    netlist.add_cell(FRAME_MODULE, {}, {"clk": "input", "accumulating": "output"},
                     {"clk": netlist.port_bits("clk"), "accumulating": frame}, name="u_gate_activity_frame")
    replace = {}
    for data, qualifiers, clock in QUIET_PORTS:
        bits = netlist.port_bits(data)
        enables = [frame[0] if qualifier == "frame" else netlist.port_bits(qualifier)[0] for qualifier in qualifiers]
        select = netlist.add_operator("$reduce_and", {"A": enables})
        last = netlist.new_bits(len(bits))
        shown = netlist.add_operator("$mux", {"A": last, "B": bits, "S": select}, width=len(bits))
        netlist.add_cell("$dff", {"CLK_POLARITY": 1, "WIDTH": len(bits)},
                         {"CLK": "input", "D": "input", "Q": "output"},
                         {"CLK": netlist.port_bits(clock), "D": shown, "Q": last})
        replace.update(zip(bits, shown))

    for name, cell in netlist.cells.items():
        if name.startswith("$gate_activity$") or name == "u_gate_activity_frame":
            continue
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = [replace.get(bit, bit) for bit in pin_bits]


def clock_names(netlist, design_json):
    names = {}
    for clock in design_json.get("clocks", []):
        names[netlist.port_bits(clock["port"])[0]] = clock["port"]
    return names


# Find every gate, the registers behind it and the clock in front of it
def find_gates(netlist, design_json):
    alias = netlist.aliases()
    clocks = clock_names(netlist, design_json)
    gates = {}
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] == GATE_MODULE:
            connections = cell["connections"]
            for pin in ("clk", "enable", "gated_clk"):
                if pin not in connections:
                    raise CheckError(f"gate {clean_name(name)} has no pin {pin}")
            source = netlist.root(connections["clk"][0], alias)
            if source not in clocks:
                raise CheckError(f"gate {clean_name(name)} is not fed by a clock port of design.json")
            gates[netlist.root(connections["gated_clk"][0], alias)] = {
                "name": clean_name(name),
                "clock": clocks[source],
                "gated": connections["gated_clk"][0],
                "registers": [],
            }
    if not gates:
        raise CheckError(f"no {GATE_MODULE} instance in the netlist")

    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] in BUFFER_TYPES:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            for bit in bits:
                gate = gates.get(netlist.root(bit, alias))
                if gate is None:
                    continue
                if pin != "CLK" or cell["type"] not in REGISTER_TYPES:
                    raise CheckError(f"gate {gate['name']} drives pin {pin} of {clean_name(name)} "
                                     f"({cell['type']}), which the check cannot judge")
                if int(cell["parameters"].get("CLK_POLARITY", "1"), 2) != 1:
                    raise CheckError(f"register {clean_name(name)} takes the falling edge of {gate['name']}")
                gate["registers"].append(name)

    for gate in gates.values():
        if not gate["registers"]:
            raise CheckError(f"gate {gate['name']} clocks no register")
    return sorted(gates.values(), key=lambda gate: gate["name"])


# Build one change bit per register: it would take a new value at this edge
def change_bit(netlist, name):
    connections = netlist.cells[name]["connections"]
    parameters = netlist.cells[name]["parameters"]
    change = netlist.add_operator("$nex", {"A": connections["D"], "B": connections["Q"]})
    if "EN" in connections:
        enable = connections["EN"]
        if int(parameters.get("EN_POLARITY", "1"), 2) == 0:
            enable = netlist.add_operator("$not", {"A": enable})
        change = netlist.add_operator("$and", {"A": change, "B": enable})
    return change[0]


def instrument(arguments):
    with open(arguments.elaborated) as handle:
        design = json.load(handle)
    with open(arguments.design) as handle:
        design_json = json.load(handle)
    netlist = Netlist(design, design_json["top"])

    quiet_inputs(netlist)
    gates = find_gates(netlist, design_json)

    channels = []
    register_channels = []
    for gate in gates:
        bits = []
        for register in gate["registers"]:
            bit = change_bit(netlist, register)
            bits.append(bit)
            register_channels.append({"kind": "register", "name": clean_name(register), "gate": gate["name"],
                                      "clock": gate["clock"], "gated": gate["gated"], "change": bit})
        change = netlist.add_operator("$reduce_or", {"A": bits})
        channels.append({"kind": "gate", "name": gate["name"], "gate": gate["name"], "clock": gate["clock"],
                         "gated": gate["gated"], "change": change[0]})
    clock_order = [clock["port"] for clock in design_json["clocks"]]
    channels = sorted(channels + register_channels, key=lambda channel: clock_order.index(channel["clock"]))

    # Count only while every reset pin is inactive
    released = []
    for reset in [design_json["reset"]] + design_json.get("more_resets", []):
        bit = netlist.port_bits(reset["port"])
        released += bit if reset["active"] == "low" else netlist.add_operator("$not", {"A": bit})
    run = netlist.add_operator("$reduce_and", {"A": released})

    # Add one monitor per clock
    first = 0
    for clock in clock_order:
        members = [channel for channel in channels if channel["clock"] == clock]
        if not members:
            continue
        netlist.add_cell(MONITOR_MODULE, {"FIRST": first, "CHANNELS": len(members)},
                         {"clock": "input", "run": "input", "gated": "input", "change": "input"},
                         {"clock": netlist.port_bits(clock), "run": run,
                          "gated": [channel["gated"] for channel in members],
                          "change": [channel["change"] for channel in members]},
                         name=f"u_gate_activity_{clock}")
        first += len(members)

    with open(arguments.instrumented, "w") as handle:
        json.dump(design, handle)
    with open(arguments.map, "w") as handle:
        json.dump({"channels": [{key: channel[key] for key in ("kind", "name", "gate", "clock") if key in channel}
                                for channel in channels]}, handle, indent=1)
    print(f"gate_activity: {len(gates)} gates clocking {len(register_channels)} registers, "
          f"{len(channels)} monitor channels")


# Allowance
# An enable is decided before its data arrives, so a load that writes the value a register
# already holds (a read of an unchanged word, a sample equal to the one before) counts as
# excess. On the workload such loads stay far below 1% of the cycles, while a gate held open
# through idle, wait, sweep or done adds more than 10%.
ALLOWED_SHARE = 0.01
LINE = re.compile(r"^gate_activity: channel (\d+) cycles (\d+) open (\d+) change (\d+) excess (\d+) held (\d+)$")


def read_counts(log_path, count):
    counts = {}
    with open(log_path) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if match:
                values = [int(value) for value in match.groups()]
                counts[values[0]] = dict(zip(("cycles", "open", "change", "excess", "held"), values[1:]))
    if sorted(counts) != list(range(count)):
        raise CheckError(f"{log_path} holds counts for {len(counts)} of {count} monitor channels")
    return counts


def report(arguments):
    with open(arguments.map) as handle:
        channels = json.load(handle)["channels"]
    counts = read_counts(arguments.log, len(channels))

    gates = []
    registers = []
    for index, channel in enumerate(channels):
        row = dict(channel, **counts[index])
        row["needed"] = row["open"] - row["excess"]
        (gates if channel["kind"] == "gate" else registers).append(row)

    # Judge every gate
    failed = []
    for gate in gates:
        if gate["cycles"] == 0:
            raise CheckError(f"gate {gate['name']} saw no clock edge")
        gate["allowance"] = math.ceil(ALLOWED_SHARE * gate["cycles"])
        gate["verdict"] = "PASS" if gate["excess"] <= gate["allowance"] else "FAIL"
        if gate["verdict"] == "FAIL":
            failed.append(gate["name"])

    if arguments.registers:
        print(f"gate_activity: counts of every register in {arguments.registers}")
    width = max(len(gate["name"]) for gate in gates)
    header = f"{'gate':<{width}}  {'clock':<8} {'cycles':>7} {'open':>7} {'needed':>7} {'excess':>7} " \
             f"{'held':>7} {'allowance':>9}  verdict"
    print(header)
    print("-" * len(header))
    for gate in gates:
        print(f"{gate['name']:<{width}}  {gate['clock']:<8} {gate['cycles']:>7} {gate['open']:>7} "
              f"{gate['needed']:>7} {gate['excess']:>7} {gate['held']:>7} {gate['allowance']:>9}  {gate['verdict']}")
    print("-" * len(header))
    print("needed: open cycles in which a register behind the gate takes a new value; excess: open cycles "
          "in which none does")
    print("held: closed cycles in which a register's input differs from it, not judged here; a load that "
          "mattered would show at a port")
    print(f"allowance: {ALLOWED_SHARE:.0%} of the cycles of the gate's clock")

    # Write the registers behind each gate
    if arguments.registers:
        with open(arguments.registers, "w") as handle:
            handle.write(f"{'register':<48} {'gate':<40} {'open':>7} {'needed':>7} {'excess':>7} {'held':>7}\n")
            for register in registers:
                handle.write(f"{register['name']:<48} {register['gate']:<40} {register['open']:>7} "
                             f"{register['needed']:>7} {register['excess']:>7} {register['held']:>7}\n")

    if failed:
        print(f"gate_activity: {len(failed)} of {len(gates)} gates open more than allowed: {' '.join(failed)}")
        print("gate_activity: FAIL")
        return 1
    print(f"gate_activity: all {len(gates)} gates within their allowance")
    print("gate_activity: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Clock gate activity on the bench workload")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("instrument")
    command.add_argument("elaborated")
    command.add_argument("instrumented")
    command.add_argument("map")
    command.add_argument("--design", default="design.json")
    command = commands.add_parser("report")
    command.add_argument("map")
    command.add_argument("log")
    command.add_argument("--registers")
    arguments = parser.parse_args()
    try:
        if arguments.command == "instrument":
            instrument(arguments)
            return 0
        return report(arguments)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"gate_activity: {error}")
        print("gate_activity: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
