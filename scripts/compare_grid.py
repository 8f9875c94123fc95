#!/usr/bin/env python3
"""Compares the power grid and the monitor keep-out of two DEF files."""

import argparse
import re
import sys
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from check_floorplan import read_lef
from compare_pins import read_pin
from def_file import DefFile, routing, read_layer_widths, read_sites, read_via_layers, statement_name

SUPPLY_NETS = ("VDD", "VSS")
# Keep-out at the core's northeast corner (doc/specification.rst, Floorplan)
KEEPOUT_SIZE = (400.0, 300.0)
KEEPOUT_TOP_LAYER = "TopMetal1"
KEEPOUT_BLOCKAGES = ["PLACEMENT", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
REPORT_ROWS = 40
SECTIONS = ["VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"]


def grid_items(layout):
    """Every shape of the supply nets, and each net's connections, as hashable items."""
    items = Counter()
    found = set()
    for statement in layout.sections["SPECIALNETS"]:
        net = statement_name(statement)
        if net not in SUPPLY_NETS:
            continue
        found.add(net)
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD)\b", statement, maxsplit=1)[0]
        items[(net, "net", " ".join(head.split()[2:]))] += 1
        for shape in routing(statement, special=True):
            items[(net, *shape)] += 1
        if re.search(r"\+\s+(RECT|POLYGON)\b", statement):
            raise ValueError(f"{layout.path}: {net} has RECT or POLYGON shapes, which are not read")
    missing = [net for net in SUPPLY_NETS if net not in found]
    if missing:
        raise ValueError(f"{layout.path} has no special net {', '.join(missing)}")
    used = {item[3] for item in items if item[1] == "via"}
    for statement in layout.sections["VIAS"]:
        name = statement_name(statement)
        if name in used:
            items[("VIAS", "definition", " ".join(statement.split()[1:]))] += 1
    return items


def blockage_items(layout):
    items = Counter()
    for statement in layout.sections["BLOCKAGES"]:
        kind = re.match(r"-\s+(LAYER\s+\w+|PLACEMENT)((?:\s+\+\s+\w+(?:\s+(?!RECT\b)[^\s+(]+)*)*)", statement)
        if not kind:
            raise ValueError(f"{layout.path}: unread blockage: {statement}")
        rects = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rects or "POLYGON" in statement:
            raise ValueError(f"{layout.path}: unread blockage: {statement}")
        for rect in rects:
            items[(kind.group(1).replace("LAYER ", ""), " ".join(kind.group(2).split()),
                   *(int(v) for v in rect))] += 1
    return items


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def keepout_contents(layout, lefs):
    """The keep-out box and what lies in it: cells, pins, and wires and vias below the top layer."""
    cells, layers, _ = read_lef(lefs)
    sites = read_sites(lefs)
    widths = read_layer_widths(lefs)
    if KEEPOUT_TOP_LAYER not in layers:
        raise ValueError(f"no {KEEPOUT_TOP_LAYER} in the LEFs")
    low_layers = set(layers[:layers.index(KEEPOUT_TOP_LAYER)])
    core = layout.core(sites)
    size = [round(v * layout.dbu) for v in KEEPOUT_SIZE]
    keepout = (core[2] - size[0], core[3] - size[1], core[2], core[3])

    via_layers = read_via_layers(lefs)
    for statement in layout.sections["VIAS"]:
        name = statement_name(statement)
        named = re.findall(r"\+\s+LAYERS\s+(\w+)\s+(\w+)\s+(\w+)", statement)
        via_layers[name] = set(named[0]) if named else set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\w+)",
                                                                       statement))

    found = {"cells": [], "pins": [], "wires": []}
    for statement in layout.sections["COMPONENTS"]:
        words = statement.split()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not place:
            continue
        if words[2] not in cells:
            raise ValueError(f"no LEF for {words[2]}")
        width, height = (round(v * layout.dbu) for v in cells[words[2]]["size"])
        if place.group(3) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        if overlap((x, y, x + width, y + height), keepout):
            found["cells"].append(words[1])

    for statement in layout.sections["PINS"]:
        pin = read_pin(statement)
        if any(shape[0] in low_layers and overlap(shape[1:], keepout) for shape in pin["shapes"]):
            found["pins"].append(pin["name"])

    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in layout.sections[section]:
            net = statement_name(statement)
            for shape in routing(statement, special):
                if shape[0] == "via":
                    if not via_layers.get(shape[2]):
                        raise ValueError(f"no definition of via {shape[2]}")
                    hit = (via_layers[shape[2]] & low_layers
                           and keepout[0] < shape[4] < keepout[2] and keepout[1] < shape[5] < keepout[3])
                elif shape[0] == "wire":
                    half = (shape[2] or round(widths.get(shape[1], 0) * layout.dbu)) // 2
                    box = (shape[4] - half, shape[5] - half, shape[6] + half, shape[7] + half)
                    hit = shape[1] in low_layers and overlap(box, keepout)
                else:
                    hit = shape[1] in low_layers and overlap(shape[3:7], keepout)
                if hit:
                    found["wires"].append(f"{net} {shape[0]} on {shape[1]}")

    covering = sorted({item[0] for item, count in blockage_items(layout).items()
                       if covers(item[2:6], keepout)})
    return keepout, found, covering


def show_item(item, dbu):
    def um(values):
        return " ".join(f"{v / dbu:.3f}" for v in values)

    if item[1] == "wire":
        return item[0], f"wire {item[2]} width {item[3] / dbu:g} {item[4]}".rstrip(), um(item[5:9])
    if item[1] == "via":
        return item[0], f"via {item[3]} on {item[2]} {item[4]}".rstrip(), um(item[5:7])
    if item[1] == "rect":
        return item[0], f"rect {item[2]} {item[3]}".rstrip(), um(item[4:8])
    return item[0], item[1], item[2]


def differences(base_items, drop_items, render):
    rows = []
    for item, count in sorted((base_items - drop_items).items(), key=str):
        rows.append(("base only", *render(item), count))
    for item, count in sorted((drop_items - base_items).items(), key=str):
        rows.append(("drop only", *render(item), count))
    return rows


def table(rows, limit=None):
    header = ("Where", "Net", "Shape", "Position (um)", "Count")
    shown = [tuple(str(v) for v in row) for row in (rows if limit is None else rows[:limit])]
    widths = [min(60, max(len(r[i]) for r in [header] + shown)) for i in range(5)]
    lines = ["  ".join(v[:60].ljust(w) for v, w in zip(row, widths)).rstrip() for row in [header] + shown]
    lines.insert(1, "  ".join("-" * w for w in widths))
    if limit is not None and len(rows) > limit:
        lines.append(f"... and {len(rows) - limit} more rows")
    return lines


def read_revision(path, lefs):
    """What the comparison needs of one DEF file, without its large sections."""
    layout = DefFile(path, SECTIONS)
    keepout, found, covering = keepout_contents(layout, lefs)
    summary = {"name": layout.name(), "sha1": layout.sha1, "dbu": layout.dbu,
               "blockages": len(layout.sections["BLOCKAGES"])}
    return summary, grid_items(layout), blockage_items(layout), keepout, found, covering


def describe(label, summary, grid, keepout, found, covering):
    wires = sum(c for i, c in grid.items() if i[1] == "wire")
    vias = sum(c for i, c in grid.items() if i[1] == "via")
    um = [f"{v / summary['dbu']:.2f}" for v in keepout]
    return [f"{label}: {summary['name']} (sha1 {summary['sha1'][:12]})",
            f"  grid: {wires} wire segments and {vias} vias of {' and '.join(SUPPLY_NETS)}, "
            f"{summary['blockages']} blockages",
            f"  keep-out ({um[0]} {um[1]}) to ({um[2]} {um[3]}): {len(found['cells'])} cells, "
            f"{len(found['pins'])} pins, {len(found['wires'])} wires and vias below {KEEPOUT_TOP_LAYER}; "
            f"covered by {', '.join(covering) or 'no'} blockages"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("drop", help="DEF of the revision compared with it")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--report", help="text report to write")
    args = parser.parse_args()

    try:
        with ProcessPoolExecutor(max_workers=2) as pool:
            base, drop = pool.map(read_revision, [args.base, args.drop], [args.lef] * 2)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL compare_grid: cannot run: {error}")
        return 2

    dbu = base[0]["dbu"]
    rows = differences(base[1], drop[1], lambda item: show_item(item, dbu))
    rows += differences(base[2], drop[2], lambda item: ("blockage", f"{item[0]} {item[1]}".rstrip(),
                                                        " ".join(f"{v / dbu:.3f}" for v in item[2:6])))
    if base[3] != drop[3] or base[0]["dbu"] != drop[0]["dbu"]:
        rows.append(("both", "keep-out", "box", f"{base[3]} and {drop[3]}", 1))

    faults = []
    for label, (_, _, _, _, found, covering) in (("base", base), ("drop", drop)):
        for kind, names in found.items():
            if names:
                faults.append(f"{label} has {len(names)} {kind} in the keep-out, such as {names[0]}")
        lacking = [kind for kind in KEEPOUT_BLOCKAGES if kind not in covering]
        if lacking:
            faults.append(f"{label} has no {', '.join(lacking)} blockage over the keep-out")

    lines = ["Power grid and keep-out comparison of two DEF files (scripts/compare_grid.py)"]
    lines += describe("base", base[0], base[1], *base[3:])
    lines += describe("drop", drop[0], drop[1], *drop[3:])
    lines += [f"compared: every wire (layer, width, shape, ends) and via (name, shape, position) of "
              f"{' and '.join(SUPPLY_NETS)}, their connections and via definitions, every blockage, and the "
              f"{KEEPOUT_SIZE[0]:g} x {KEEPOUT_SIZE[1]:g} um keep-out at the core's northeast corner", ""]
    failed = bool(rows or faults)
    verdict = (f"FAIL compare_grid: {len(rows)} differences, {len(faults)} keep-out faults" if failed
               else "PASS compare_grid: grid, blockages and keep-out equal, keep-out clear in both")
    body = faults + ([""] if faults else [])
    print("\n".join(lines + body + (table(rows) + [""] if rows else []) + [verdict]))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines + body + (table(rows, REPORT_ROWS) + [""] if rows else [])
                                               + [verdict]) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
