#!/usr/bin/env python3
"""Compares the port timing of the block's Liberty views with that of its layout, corner by corner."""

import argparse
import csv
import sys

FIGURES = ("setup_slack", "late_arrival", "hold_slack", "early_arrival")
# Port registers shown in the summary table
SHOWN = ("sw_state[0]", "src_valid", "probe_ready", "ahb_hsel", "src_ready", "probe_data[0]", "ahb_hrdata[0]")


def read(path):
    with open(path, newline="") as table:
        rows = {row["port"]: row for row in csv.DictReader(table, delimiter="\t")}
    if not rows or set(FIGURES) - set(next(iter(rows.values()))):
        raise ValueError(f"{path}: no rows, or not every column of {FIGURES}")
    return rows


def value(text):
    return None if text in ("NA", "-") else float(text)


def compare(corner, view, layout, tolerance, lines):
    faults = []
    if set(view) != set(layout):
        faults.append(f"{corner}: ports differ, view only {sorted(set(view) - set(layout))[:3]},"
                      f" layout only {sorted(set(layout) - set(view))[:3]}")
    timed = 0
    worst = (0.0, "")
    for port in sorted(set(view) & set(layout)):
        for figure in FIGURES:
            ours, theirs = view[port][figure], layout[port][figure]
            if (ours == "NA") != (theirs == "NA") or (ours == "-") != (theirs == "-"):
                faults.append(f"{corner}: {port} {figure} is {ours} in the view and {theirs} in the layout")
                continue
            if value(ours) is None:
                continue
            timed += 1
            gap = abs(value(ours) - value(theirs))
            if gap > worst[0]:
                worst = (gap, f"{port} {figure}")
            if gap > tolerance:
                faults.append(f"{corner}: {port} {figure} {ours} in the view, {theirs} in the layout")
    arcs = sum(1 for port in view if view[port]["setup_slack"] != "NA" or view[port]["hold_slack"] != "NA")
    lines.append(f"{corner}: {len(view)} ports, {arcs} with timed paths, {timed} figures compared,"
                 f" largest difference {worst[0]:.4f} ns ({worst[1] or 'none'})")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "VIEW_TSV", "LAYOUT_TSV"), help="slow first, then fast")
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns")
    parser.add_argument("--fast-ratio", type=float, default=0.8,
                        help="fast clock-to-output at most this share of the slow one")
    parser.add_argument("--skip", action="append", default=[], help="port left out of the comparison")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        tables = [(name, read(view), read(layout)) for name, view, layout in args.corner]
        for name, view, layout in tables:
            for port in args.skip:
                if port not in view or port not in layout:
                    raise ValueError(f"{name}: {port} is to be left out but is not in both tables")
                del view[port], layout[port]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL compare_port_timing: cannot run: {error}")
        return 2
    if len(tables) != 2:
        print("FAIL compare_port_timing: needs a slow and a fast corner")
        return 2

    lines, faults = [], []
    if args.skip:
        lines.append(f"left out: {', '.join(args.skip)}")
    for name, view, layout in tables:
        faults += compare(name, view, layout, args.tolerance, lines)

    # The fast view's clock-to-output must come from the fast corner
    (slow_name, slow, _), (fast_name, fast, _) = tables
    outputs = [port for port in slow if value(slow[port]["late_arrival"]) and port in fast
               and value(fast[port]["late_arrival"])]
    ratios = [value(fast[port]["late_arrival"]) / value(slow[port]["late_arrival"]) for port in outputs]
    if not outputs:
        faults.append("no output has a clock-to-output figure at both corners")
    elif max(ratios) > args.fast_ratio:
        port = outputs[ratios.index(max(ratios))]
        faults.append(f"{port}: fast clock-to-output {fast[port]['late_arrival']} ns is"
                      f" {max(ratios):.2f} of the slow {slow[port]['late_arrival']} ns")
    if outputs:
        lines.append(f"clock-to-output, {fast_name} over {slow_name}: {min(ratios):.2f} to {max(ratios):.2f}"
                     f" over {len(outputs)} outputs (at most {args.fast_ratio})")

    lines.append("")
    lines.append(f"{'port':16} {'corner':6} {'figure':14} {'view':>9} {'layout':>9}")
    for port in SHOWN:
        for name, view, layout in tables:
            if port not in view or port not in layout:
                faults.append(f"{name}: {port} missing")
                continue
            for figure in FIGURES:
                if view[port][figure] != "-":
                    lines.append(f"{port:16} {name:6} {figure:14} {view[port][figure]:>9} {layout[port][figure]:>9}")

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults[:20]]
    if len(faults) > 20:
        lines.append(f"... and {len(faults) - 20} more")
    lines.append(f"{'FAIL' if faults else 'PASS'} compare_port_timing: {len(faults)} faults,"
                 f" tolerance {args.tolerance} ns")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
