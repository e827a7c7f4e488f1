#!/usr/bin/env python3
# SRAM power at the workload

import argparse
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def pending_row(path, key):
    # The reason of the row whose first field is key, or None; a missing file holds no row
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields and fields[0] == key:
                    return fields[1].strip() if len(fields) > 1 else ""
    except FileNotFoundError:
        return None
    return None


def read_srams(path, prefix):
    srams = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"sram power: FAIL, {path} starts with {header}, not {HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                sys.exit(f"sram power: FAIL, line {number} of {path} has {len(fields)} fields")
            if not fields[1].startswith(prefix):
                continue
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                sys.exit(f"sram power: FAIL, line {number} of {path} holds a figure that is not a number")
            srams.append((fields[0], fields[1], internal, switching, leakage, total))
    return srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instance power table of a sign-off power run")
    parser.add_argument("--allowance", type=float, required=True, help="allowance per SRAM (mW)")
    parser.add_argument("--prefix", default="fakeram_", help="cell names of the SRAMs")
    parser.add_argument("--estimate", type=float, help="estimate that the busiest SRAM is held to (mW)")
    parser.add_argument("--pending", help="open items file, whose row KEY keeps an exceeded estimate open")
    parser.add_argument("--key", default="project:sram-power:estimate", help="key of that row")
    arguments = parser.parse_args()

    # Read the SRAM rows
    srams = read_srams(arguments.table, arguments.prefix)
    if not srams:
        sys.exit(f"sram power: FAIL, no {arguments.prefix}* instance in {arguments.table}")

    # Report each SRAM's Liberty part and the allowance apart
    print(f"{'instance':<48} {'cell':<16} {'internal':>9} {'switching':>9} {'leakage':>9} {'Liberty':>9}")
    for instance, cell, internal, switching, leakage, total in srams:
        print(f"{instance:<48} {cell:<16} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {total:9.4f}")
    liberty = sum(row[5] for row in srams)
    allowance = arguments.allowance * len(srams)
    print(f"sram power: {len(srams)} SRAMs, Liberty {liberty:.3f} mW, allowance {allowance:.3f} mW, "
          f"together {liberty + allowance:.3f} mW")

    # Hold the busiest SRAM to the estimate
    busiest = max(srams, key=lambda row: row[5])
    print(f"sram power: busiest {busiest[0]}, Liberty {busiest[5]:.4f} mW")
    if arguments.estimate is not None:
        listed = pending_row(arguments.pending, arguments.key) if arguments.pending else None
        if busiest[5] > arguments.estimate:
            if listed is not None:
                print(f"sram power: OPEN, the busiest SRAM draws {busiest[5]:.4f} mW, over the estimate of "
                      f"{arguments.estimate} mW; listed in {arguments.pending} as {arguments.key}: {listed}")
                return
            print(f"sram power: FAIL, the busiest SRAM draws {busiest[5]:.4f} mW, over the estimate of "
                  f"{arguments.estimate} mW")
            sys.exit(1)
        if listed is not None:
            sys.exit(f"sram power: FAIL, the estimate of {arguments.estimate} mW holds, so the row {arguments.key} "
                     f"must leave {arguments.pending}")
        print(f"sram power: PASS, the busiest SRAM is within the estimate of {arguments.estimate} mW")


if __name__ == "__main__":
    main()
