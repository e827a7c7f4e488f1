#!/usr/bin/env python3
# Threshold voltage mix and its leakage

import argparse
import sys


def flavour(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return None


def read_power(path):
    groups = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"vt mix: FAIL, {path} starts with {header}, not {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"vt mix: FAIL, line {number} of {path} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            try:
                leakage = float(fields[4])
                total = float(fields[5])
            except ValueError:
                sys.exit(f"vt mix: FAIL, line {number} of {path} holds no number: {line.strip()}")

            # Fill and taps carry no logic, and the SRAMs have no threshold voltage of the kit
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            name = flavour(cell)
            if name is None:
                name = "macro" if cell.startswith("fakeram") else None
            if name is None:
                sys.exit(f"vt mix: FAIL, line {number}: cell {cell} of {instance} has no known flavour")
            count, leak, power = groups.get(name, (0, 0.0, 0.0))
            groups[name] = (count + 1, leak + leakage, power + total)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", nargs="+", help="instances.tsv of sign-off's power check, one per build")
    args = parser.parse_args()

    for path in args.power:
        groups = read_power(path)
        cells = sum(groups[name][0] for name in ("RVT", "LVT", "SLVT") if name in groups)
        if cells == 0:
            sys.exit(f"vt mix: FAIL, no logic cell in {path}")
        print(f"vt mix: {path}")
        print(f"{'flavour':8} {'cells':>7} {'share':>7} {'leakage mW':>11} {'uW a cell':>10} {'total mW':>9}")
        for name in ("RVT", "LVT", "SLVT", "macro"):
            count, leak, power = groups.get(name, (0, 0.0, 0.0))
            share = f"{100.0 * count / cells:6.2f}%" if name != "macro" else "      -"
            per_cell = f"{1e6 * leak / count:10.4f}" if count else f"{'-':>10}"
            print(f"{name:8} {count:7d} {share} {1e3 * leak:11.4f} {per_cell} {1e3 * power:9.3f}")
        print()


if __name__ == "__main__":
    main()
