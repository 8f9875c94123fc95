#!/usr/bin/env python3
"""Utilization of a placed DEF: cell and macro area over the core area less the monitor keep-out."""

import argparse
import re
import sys

from check_floorplan import read_lef
from def_file import DefFile, read_sites

# Keep-out at the core's northeast corner (doc/specification.rst, Floorplan)
KEEPOUT_SIZE = (400.0, 300.0)

# Cells that the layout flow adds, by the name prefix each step gives them
INSERTED = [
    ("clock tree buffers", re.compile(r"^clkbuf_|^clkload|^cts_")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d")),
    ("port buffers", re.compile(r"^(input|output|port_buffer_)\d")),
]
COUNTED = ("CORE", "CORE ANTENNACELL")
TAP = "CORE WELLTAP"
FILL = "CORE SPACER"


def groups(layout, cells):
    """Area and count of each group of components, in um2."""
    found = {}
    for statement in layout.sections["COMPONENTS"]:
        words = statement.split()
        if not re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\b", statement):
            raise ValueError(f"component {words[1]} is not placed")
        master = cells.get(words[2])
        if master is None:
            raise ValueError(f"no LEF for {words[2]}")
        kind = master["class"]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == FILL:
            group = "fill cells"
        elif kind == TAP or words[1].startswith("TAP_"):
            group = "tap cells"
        elif kind == "CORE ANTENNACELL":
            group = "antenna diodes"
        elif kind == "CORE":
            group = next((name for name, pattern in INSERTED if pattern.match(words[1])), "netlist cells")
        else:
            group = f"other ({kind})"
        area, count = found.get(group, (0.0, 0))
        found[group] = (area + master["size"][0] * master["size"][1], count + 1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed, routed or final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()
    try:
        layout = DefFile(args.layout, ["COMPONENTS"])
        cells, _, _ = read_lef(args.lef)
        core = [layout.um(v) for v in layout.core(read_sites(args.lef))]
        found = groups(layout, cells)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL utilization: cannot run: {error}")
        return 2
    if not found.get("macros") or not found.get("netlist cells"):
        print("FAIL utilization: no macros or no standard cells in the layout")
        return 2
    others = [group for group in found if group.startswith("other")]
    if others:
        print(f"FAIL utilization: cells of an unexpected class: {', '.join(others)}")
        return 2

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = KEEPOUT_SIZE[0] * KEEPOUT_SIZE[1]
    free_area = core_area - keepout_area
    counted = [name for name, _ in INSERTED] + ["netlist cells", "antenna diodes", "macros"]
    left_out = ["tap cells", "fill cells"]

    print(f"Utilization of {layout.name()} (sha1 {layout.sha1[:12]})")
    print(f"{'Part':<28}{'Cells':>10}{'Area (mm2)':>14}{'Share':>9}")
    for group in ["netlist cells"] + [name for name, _ in INSERTED] + ["antenna diodes", "macros"] + left_out:
        area, count = found.get(group, (0.0, 0))
        share = f"{100 * area / free_area:.2f}%" if group in counted else "left out"
        print(f"{group:<28}{count:>10}{area / 1e6:>14.4f}{share:>9}")
    cell_area = sum(found.get(group, (0.0, 0))[0] for group in counted if group != "macros")
    macro_area = found["macros"][0]
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area / 1e6:.4f} mm2, "
          f"less the keep-out {KEEPOUT_SIZE[0]:g} x {KEEPOUT_SIZE[1]:g} um = {free_area / 1e6:.4f} mm2")
    print(f"counted: every standard cell of class {' or '.join(COUNTED)} (netlist cells, buffers the flow "
          f"inserted and antenna diodes) and every macro; left out: fill and decap cells ({FILL}) "
          f"and tap cells ({TAP})")
    print(f"over the whole core, as the flow's design area report divides: "
          f"{100 * (cell_area + macro_area) / core_area:.1f}%")
    print(f"utilization {100 * (cell_area + macro_area) / free_area:.1f}% = ({cell_area / 1e6:.4f} mm2 of cells "
          f"+ {macro_area / 1e6:.4f} mm2 of macros) / {free_area / 1e6:.4f} mm2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
