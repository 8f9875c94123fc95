#!/usr/bin/env python3
"""Where a final layout's cell area goes: by part and unit, hold buffers by the
paths they pad, and repair buffers by the net they serve and the stage that
put them in.

    area_breakdown.py --def 6_final.def --lef LEF... --trees PREFIX \
        --stage NAME=INSTANCES.tsv ... [--out FILE]

PREFIX.buffers, PREFIX.hold_trees and PREFIX.slacks come from
flow/area_trees.tcl on the extracted layout, PREFIX_estimated.slacks and
PREFIX_without_hold.slacks from the same script on placement estimates, with
and without the hold buffers. Each --stage file lists the instances of one
saved stage (flow/instance_list.tcl), in flow order.
"""

import argparse
import collections
import re
import statistics
import sys

from check_floorplan import read_lef
from def_file import DefFile

PARTS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|cts_)|_clock_buffer$")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d")),
    ("port buffers", re.compile(r"^(input|output|port_buffer_)\d|^scan_(in|out)_buffer")),
    ("logic rebuilt by repair", re.compile(r"^remap")),
]
UNIT = re.compile(r"^(gen_engine\\?\[\d+\\?\]\.u_engine\.)?(u_\w+)")


def part_of(name, master, kind):
    if kind.startswith("BLOCK"):
        return "macros"
    if kind == "CORE SPACER":
        return None
    if kind == "CORE WELLTAP" or name.startswith("TAP_"):
        return None
    if kind == "CORE ANTENNACELL":
        return "antenna diodes"
    for part, pattern in PARTS:
        if pattern.search(name):
            return part
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    found = UNIT.match(name)
    if found:
        return ("netlist, engines: " if found.group(1) else "netlist, top: ") + found.group(2)
    return "netlist, cells without a unit in their name"


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            try:
                number = float(value)
            except ValueError:
                raise ValueError(f"{path}: unreadable slack {value!r} at {name}")
            if abs(number) < 1e10:
                slacks[name] = number
    if not slacks:
        raise ValueError(f"{path}: no slack")
    return slacks


def summary(values):
    values = sorted(values)
    return (f"{len(values):6d} {values[0]:8.3f} {values[len(values) // 10]:8.3f} "
            f"{statistics.median(values):8.3f} {sum(v < 0 for v in values):6d} {sum(v < 0.05 for v in values):6d}")


def hold_class(root_kind, root, load_kind, mterm, block_pin):
    if block_pin == "1":
        return "SRAM inputs"
    if mterm == "SCD":
        return "scan paths (Q to the next SCD)"
    if root_kind == "port" or root.startswith("input"):
        return "input ports"
    if load_kind == "port":
        return "output ports"
    return "other register inputs"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--trees", required=True)
    parser.add_argument("--stage", action="append", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()
    lines = []
    try:
        layout = DefFile(args.layout, ["COMPONENTS"])
        cells, _, _ = read_lef(args.lef)
        parts = collections.defaultdict(lambda: [0, 0.0])
        for statement in layout.sections["COMPONENTS"]:
            words = statement.split()
            master = cells[words[2]]
            part = part_of(words[1], words[2], master["class"])
            if part:
                parts[part][0] += 1
                parts[part][1] += master["size"][0] * master["size"][1]

        buffers = []
        with open(args.trees + ".buffers") as handle:
            for line in handle:
                kind, name, master, area, root_kind, root, root_net = line.rstrip("\n").split("\t")
                buffers.append((kind, name, master, float(area), root_kind, root, root_net))
        trees = []
        with open(args.trees + ".hold_trees") as handle:
            for line in handle:
                trees.append(line.rstrip("\n").split("\t"))
        extracted = read_slacks(args.trees + ".slacks")
        estimated = read_slacks(args.trees + "_estimated.slacks")
        without = read_slacks(args.trees + "_without_hold.slacks")
        first_stage = {}
        for entry in args.stage:
            stage, path = entry.split("=", 1)
            with open(path) as handle:
                for line in handle:
                    first_stage.setdefault(line.split("\t")[0], stage)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL area-breakdown: cannot run: {error}")
        return 2
    if not buffers or not trees or not first_stage:
        print("FAIL area-breakdown: no buffers, hold trees or stage lists")
        return 2

    # Parts
    total = sum(area for _, area in parts.values())
    lines.append(f"Cell area of {layout.name()} (sha1 {layout.sha1[:12]}), fill and taps left out")
    lines.append(f"{'Part':<44}{'Cells':>9}{'Area (um2)':>13}{'Share':>8}")
    for part in sorted(parts, key=lambda p: -parts[p][1]):
        count, area = parts[part]
        lines.append(f"{part:<44}{count:>9}{area:>13.0f}{100 * area / total:>7.1f}%")
    lines.append(f"{'total':<44}{sum(c for c, _ in parts.values()):>9}{total:>13.0f}")
    lines.append("")

    # Hold buffers by the class of path that each tree pads
    root_classes = collections.defaultdict(set)
    ends = {}
    for first, root_kind, root, load_kind, name, mterm, block_pin in trees:
        kind = hold_class(root_kind, root, load_kind, mterm, block_pin)
        root_classes[root].add(kind)
        ends[name.replace("\\", "")] = kind
    by_class = collections.defaultdict(lambda: [0, 0.0])
    for kind, name, master, area, root_kind, root, root_net in buffers:
        if kind != "hold":
            continue
        classes = root_classes.get(root, {"no load found"})
        label = " and ".join(sorted(classes))
        by_class[label][0] += 1
        by_class[label][1] += area
    lines.append("Hold buffers by the paths they pad")
    lines.append(f"{'Class':<60}{'Buffers':>9}{'Area (um2)':>13}")
    for label in sorted(by_class, key=lambda l: -by_class[l][0]):
        lines.append(f"{label:<60}{by_class[label][0]:>9}{by_class[label][1]:>13.0f}")
    lines.append("")
    lines.append("Fast-corner hold slack (ns) at the ends of those buffers, without them, on placement estimates")
    lines.append(f"{'Class':<32}{'ends':>6} {'min':>8} {'10%':>8} {'median':>8} {'< 0':>6} {'< 0.05':>6}")
    grouped = collections.defaultdict(list)
    for name, kind in ends.items():
        if name in without:
            grouped[kind].append(without[name])
    for kind in sorted(grouped):
        lines.append(f"{kind:<32}{summary(grouped[kind])}")
    lines.append(f"{'every register input and output':<32}{summary(list(without.values()))}")
    lines.append("")
    changes = [extracted[name] - estimated[name] for name in extracted
               if name in estimated and estimated[name] < 0.3]
    changes.sort()
    lines.append("Routing: extracted minus estimated hold slack at ends under 0.3 ns on estimates, "
                 f"{len(changes)} ends: worst {changes[0]:.3f}, 1% {changes[len(changes) // 100]:.3f}, "
                 f"5% {changes[len(changes) // 20]:.3f}, median {statistics.median(changes):.3f} ns")
    lines.append("")

    # Repair buffers by stage and by the cause in their names
    stages = collections.defaultdict(lambda: [0, 0.0])
    nets = collections.defaultdict(lambda: [0, 0.0])
    for kind, name, master, area, root_kind, root, root_net in buffers:
        if kind != "repair":
            continue
        cause = re.match(r"[a-z_]+", name).group(0)
        key = (first_stage.get(name, "not in any stage list"), cause)
        stages[key][0] += 1
        stages[key][1] += area
        nets[root_net][0] += 1
        nets[root_net][1] += area
    lines.append("Repair buffers by the stage that first holds them and the repair that named them")
    lines.append(f"{'Stage':<28}{'Repair':<12}{'Buffers':>9}{'Area (um2)':>13}")
    for key in sorted(stages):
        lines.append(f"{key[0]:<28}{key[1]:<12}{stages[key][0]:>9}{stages[key][1]:>13.0f}")
    lines.append("")
    sizes = collections.Counter()
    for count, _ in nets.values():
        sizes["1" if count == 1 else "2 to 7" if count < 8 else "8 to 31" if count < 32 else "32 or more"] += count
    lines.append(f"Repair buffers on {len(nets)} driven nets; buffers by tree size: "
                 + ", ".join(f"{k}: {sizes[k]}" for k in ["1", "2 to 7", "8 to 31", "32 or more"]))
    lines.append("Largest trees:")
    for net in sorted(nets, key=lambda n: -nets[n][0])[:10]:
        lines.append(f"  {nets[net][0]:6d} buffers {nets[net][1]:9.0f} um2  {net}")

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
