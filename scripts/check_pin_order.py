#!/usr/bin/env python3
"""Delivered LEF against the pin order."""

import re
import sys
from pathlib import Path

EDGES = ("west", "east", "south", "north")


def expand(item):
    bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", item)
    if not bus:
        return [item]
    name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_order(path):
    groups = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        fields = line.split()
        if len(fields) < 5 or fields[0] not in EDGES:
            raise SystemExit(f"check_pin_order: unread line {number} of {path}: {line}")
        edge, layer, start, end = fields[:4]
        ports = [port for item in fields[4:] for port in expand(item)]
        groups.append({"edge": edge, "layer": layer, "from": float(start), "to": float(end), "ports": ports})
    return groups


def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"check_pin_order: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1).replace("\\", ""), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return float(size.group(1)), float(size.group(2)), pins


def main():
    root = Path(__file__).resolve().parent.parent
    lef_path = Path(sys.argv[1]) if len(sys.argv) > 1 else root / "build/views/nakara_cir.lef"
    order_path = Path(sys.argv[2]) if len(sys.argv) > 2 else root / "flow/pin_order.cfg"
    for path in (lef_path, order_path):
        if not path.is_file():
            print(f"check_pin_order: missing {path}")
            print("check_pin_order: 0 passed, 1 failed")
            sys.exit(1)

    # Read both files
    print(f"check_pin_order: reading {lef_path.name} and {order_path.name}")
    groups = read_order(order_path)
    width, height, pins = read_lef(lef_path)
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    print(f"check_pin_order: {len(signals)} signal pins in a {width} x {height} um outline, "
          f"{sum(len(group['ports']) for group in groups)} ports in {len(groups)} groups")
    passed = 0
    failed = 0

    # Check each group's pins: present, one shape on the stated layer, on the edge, inside
    # the stated span and in rising order
    listed = set()
    for group in groups:
        edge = group["edge"]
        length = height if edge in ("west", "east") else width
        problems = []
        previous = None
        for port in group["ports"]:
            listed.add(port)
            if port not in pins:
                problems.append(f"{port} is not in the LEF")
                continue
            shapes = pins[port]["shapes"]
            if len(shapes) != 1:
                problems.append(f"{port} has {len(shapes)} shapes")
                continue
            layer, x0, y0, x1, y1 = shapes[0]
            on_edge = {"west": x0 == 0.0, "east": x1 == width, "south": y0 == 0.0, "north": y1 == height}[edge]
            along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
            if not on_edge:
                problems.append(f"{port} is not on the {edge} edge")
            if layer != group["layer"]:
                problems.append(f"{port} is on {layer}, not {group['layer']}")
            share = along / length
            if share < group["from"] - 0.005 or share > group["to"] + 0.005:
                problems.append(f"{port} lies at {share:.3f} of the {edge} edge, outside {group['from']} to {group['to']}")
            if previous is not None and along <= previous:
                problems.append(f"{port} is out of order on the {edge} edge")
            previous = along
        name = f"{edge} {group['ports'][0]} to {group['ports'][-1]}"
        if problems:
            failed += 1
            print(f"check_pin_order: FAIL {name}")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  and {len(problems) - 20} more")
        else:
            passed += 1
            print(f"check_pin_order: PASS {name}, {len(group['ports'])} pins")

    # Check that the LEF has no signal pin outside the order
    extra = sorted(signals - listed)
    if extra:
        failed += 1
        print(f"check_pin_order: FAIL {len(extra)} LEF pins are not in the pin order: {' '.join(extra[:10])}")
    else:
        passed += 1
        print("check_pin_order: PASS every LEF signal pin is in the pin order")

    print(f"check_pin_order: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
