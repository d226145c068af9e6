#!/usr/bin/env python3
"""Count the cells of the patched copy's synthesis against release 1.1's: the ECO's estimate.

Each netlist's cells are counted with every kept module's cells counted once for each of
its instances, as a flattened netlist has them. The ECO's estimate is the difference.
"""

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|[^\s(;]+)")
ENDMODULE = re.compile(r"^\s*endmodule\b")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter", "localparam"}


def fail(message):
    raise SystemExit(f"eco_estimate: {message}")


def read_modules(path):
    """Each module's instances, by master name."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = collections.Counter()
                continue
            if ENDMODULE.match(line):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current][match.group(1).lstrip("\\")] += 1
    if not modules:
        fail(f"{path} holds no module")
    return modules


def flat_cells(modules, top):
    """Cells of the top module with every submodule expanded, by master name."""
    cells = collections.Counter()
    for master, count in modules[top].items():
        if master in modules:
            for cell, sub_count in flat_cells(modules, master).items():
                cells[cell] += count * sub_count
        elif master.startswith("sg13g2_") or master.startswith("RM_IHPSG13"):
            cells[master] += count
        else:
            fail(f"{top} instantiates {master}, which is neither a module of the netlist nor a kit cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="release 1.1's synthesized netlist")
    parser.add_argument("--eco", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--keep", nargs="+", required=True, help="modules that the copy's synthesis kept whole")
    parser.add_argument("--top", default="nakara_cir")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_modules = read_modules(args.base)
    eco_modules = read_modules(args.eco)
    for name, modules in (("release 1.1", base_modules), ("the copy", eco_modules)):
        if args.top not in modules:
            fail(f"{name}'s netlist has no module {args.top}")
    for module in args.keep:
        if module not in eco_modules:
            fail(f"the copy's netlist has no module {module}: its synthesis did not keep it whole")
    if set(base_modules) != {args.top}:
        fail(f"release 1.1's netlist has modules other than {args.top}: {sorted(set(base_modules) - {args.top})}")

    base = flat_cells(base_modules, args.top)
    eco = flat_cells(eco_modules, args.top)
    base_total = sum(base.values())
    eco_total = sum(eco.values())
    lines = [
        "# ECO estimate: cells of the patched copy's synthesis against release 1.1's,",
        "# written by eco/eco_estimate.py",
        f"base_cells {base_total}",
        f"eco_cells {eco_total}",
        f"estimate {eco_total - base_total}",
    ]
    for module in args.keep:
        kept = flat_cells(eco_modules, module)
        lines.append(f"kept_module {module} {sum(kept.values())}")
    lines.append("# difference by cell, copy less release 1.1")
    for cell in sorted(set(base) | set(eco)):
        if eco[cell] != base[cell]:
            lines.append(f"cell {cell} {eco[cell] - base[cell]:+d}")
    if eco_total - base_total <= 0:
        lines.append("# the copy has no more cells than release 1.1")
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        fail("the copy's synthesis has no more cells than release 1.1's")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
