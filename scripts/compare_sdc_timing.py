#!/usr/bin/env python3
"""Compares the port slacks of the layout under the top's SDC with those under the block's own constraints."""

import argparse
import csv
import sys


def read(path):
    with open(path, newline="") as table:
        rows = {row["port"]: row for row in csv.DictReader(table, delimiter="\t")}
    if not rows or {"direction", "setup_slack", "hold_slack"} - set(next(iter(rows.values()))):
        raise ValueError(f"{path}: no rows, or a column missing")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "BLOCK_TSV", "TOP_TSV"))
    parser.add_argument("--tolerance", type=float, default=0.01, help="ns")
    args = parser.parse_args()
    faults = []
    for name, block_path, top_path in args.corner:
        try:
            block, top = read(block_path), read(top_path)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL compare_sdc_timing: cannot run: {error}")
            return 2
        if set(block) != set(top):
            faults.append(f"{name}: the two tables hold different ports")
            continue
        inputs, outputs, compared = 0.0, 0.0, 0
        for port in sorted(block):
            for figure in ("setup_slack", "hold_slack"):
                ours, theirs = top[port][figure], block[port][figure]
                if (ours == "NA") != (theirs == "NA"):
                    faults.append(f"{name}: {port} {figure} is {ours} under the top's SDC and {theirs} under the block's")
                    continue
                if ours == "NA":
                    continue
                compared += 1
                gap = float(ours) - float(theirs)
                # Outputs may be pessimistic: the block's own constraints credit the
                # clock tree that the launching register shares with the reference one.
                if block[port]["direction"] == "output":
                    outputs = min(outputs, gap)
                    if gap > args.tolerance:
                        faults.append(f"{name}: {port} {figure} {ours} under the top's SDC, {theirs} under the block's")
                else:
                    inputs = max(inputs, abs(gap))
                    if abs(gap) > args.tolerance:
                        faults.append(f"{name}: {port} {figure} {ours} under the top's SDC, {theirs} under the block's")
        print(f"{name}: {compared} slacks compared, inputs within {inputs:.4f} ns,"
              f" outputs up to {-outputs:.4f} ns short of the block's own")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    print(f"{'FAIL' if faults else 'PASS'} compare_sdc_timing: {len(faults)} faults, tolerance {args.tolerance} ns")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
