#!/usr/bin/env python3
"""Table of the block's timing model against its flat timing (make model-check).

Reads the four files that scripts/model_check.tcl wrote (flat and model, slow and fast),
prints one row a port path and check with both slacks and their difference, and fails where
a path is missing on either side, a line does not parse, or a difference exceeds the
tolerance.
"""
import argparse
import sys


def read(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"model_table: cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"model_table: {path}:{number}: cannot parse '{line.rstrip()}'")
            label, check, slack = fields
            rows[(label, check)] = float(slack)
    if not rows:
        raise SystemExit(f"model_table: {path} holds no path")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with model_<side>_<corner>.txt")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"{'path':14} {'check':6} {'corner':6} {'flat':>8} {'model':>8} {'model-flat':>10}"]
    failures = []
    for corner in ("slow", "fast"):
        flat = read(f"{args.dir}/model_flat_{corner}.txt")
        model = read(f"{args.dir}/model_model_{corner}.txt")
        if set(flat) != set(model):
            failures.append(f"{corner}: paths differ between flat and model: {sorted(set(flat) ^ set(model))}")
        for key in flat:
            if key not in model:
                continue
            difference = model[key] - flat[key]
            mark = ""
            if abs(difference) > args.tolerance:
                mark = "  over tolerance"
                failures.append(f"{key[0]} {key[1]} {corner}: {difference:+.4f} ns")
            lines.append(f"{key[0]:14} {key[1]:6} {corner:6} {flat[key]:8.3f} {model[key]:8.3f} {difference:+10.4f}{mark}")
    lines.append(f"tolerance {args.tolerance} ns; slack in ns against scripts/model_check.sdc")
    lines.append("model-check: " + ("FAIL " + "; ".join(failures) if failures else "pass"))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
