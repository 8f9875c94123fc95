#!/usr/bin/env python3
"""Floorplan generator for bulawayo_wdf: outline, macro stacks, keep-out and pin sides."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
# Core origin about 20 um inside the die, on the site and row grid
DIE_MARGIN_X = 42 * SITE_WIDTH
DIE_MARGIN_Y = 6 * ROW_HEIGHT

TARGET_UTILIZATION = 0.60
ASPECT_RATIO = 1.6
KEEPOUT_WIDTH = 400.0
KEEPOUT_HEIGHT = 300.0
SPINE_HEIGHT = 120.0

# Macro stacks
MACROS = {
    "nl_table": ("RM_IHPSG13_1P_256x48_c2_bm_bist", 596.48, 118.78),
    "coef_store": ("RM_IHPSG13_1P_256x32_c2_bm_bist", 416.64, 118.78),
    "wave_store": ("RM_IHPSG13_2P_256x32_c2_bm_bist", 702.83, 136.97),
}
STACK_ORDER = ("nl_table", "coef_store", "wave_store")
STACK_CHANNEL = 80.0
STACK_GAP = 60.0
KEEPOUT_CLEARANCE = 60.0
KEEPOUT_CLEARANCE_MIN = 40.0
LOGIC_BAND_MIN = 150.0

# Architecture estimate of placed cell area at the planned size
PLANNED_CELL_AREA_MM2 = 1.8

# Growth of cell area from the scan netlist to placement, as the first placement
# of the three-engine netlist measured it (port buffers and repair)
PLACEMENT_GROWTH = 0.03
SCAN_MASTERS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# Pins by side, with the number of pins in each group
PIN_GROUPS = [
    ("left", ["sw_state*", "src_*"], 82),
    ("right", ["probe_*"], 66),
    ("bottom", ["ahb_*"], 90),
    ("bottom", ["core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n"], 4),
    ("bottom", ["scan_*", "test_mode"], 34),
]
PIN_PITCH = 0.96
SIDE_PIN_SPAN = 240.0
SOUTH_PIN_SPAN = 520.0
SOUTH_PIN_MARGIN = 10.0


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
                name = None
    return sizes


def netlist_cell_area(netlist, sizes):
    """Standard-cell area of a gate netlist after the scan swap, in mm2."""
    counts = {}
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+\S")
    with open(netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    missing = sorted(name for name in counts if name not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing)}")
    area = 0.0
    for name, count in counts.items():
        area += count * sizes[SCAN_MASTERS.get(name, name)]
    return area / 1e6, counts


def engine_rows(engines):
    columns = math.ceil(engines / 2)
    south = list(range(columns))
    north = list(range(columns, engines))
    return columns, south, north


def stack_heights(core_height, row):
    """Bottom y of each macro of a stack, with the outer macro on the core edge."""
    heights = {}
    if row == "south":
        bottom = 0.0
        for store in STACK_ORDER:
            heights[store] = bottom
            bottom = snap_up(bottom + MACROS[store][2] + STACK_CHANNEL, ROW_HEIGHT)
    else:
        top = core_height
        for store in STACK_ORDER:
            bottom = snap_down(top - MACROS[store][2], ROW_HEIGHT)
            heights[store] = bottom
            top = bottom - STACK_CHANNEL
    return heights


def place_macros(engines, width, height, keepout):
    columns, south, north = engine_rows(engines)
    tile = width / columns
    sites = []
    south_y = stack_heights(height, "south")
    north_y = stack_heights(height, "north")

    # South row: E0 on the west side of its tile, the others on the east side
    for column, engine in enumerate(south):
        for store in STACK_ORDER:
            macro_width = MACROS[store][1]
            if column == 0:
                x = 0.0
            else:
                x = snap_down((column + 1) * tile - macro_width, SITE_WIDTH)
            sites.append((engine, store, x, south_y[store], "MX"))

    # North row packs west; tables and program memories clear the keep-out
    upper_width = max(MACROS["nl_table"][1], MACROS["coef_store"][1])
    table_x = {}
    limit = keepout[0] - KEEPOUT_CLEARANCE
    for column in reversed(range(len(north))):
        x = min(column * tile, limit - upper_width)
        table_x[column] = snap_down(x, SITE_WIDTH)
        limit = table_x[column] - STACK_GAP
    wave_x = {}
    for column in range(len(north)):
        x = table_x[column]
        if column > 0:
            x = max(x, wave_x[column - 1] + MACROS["wave_store"][1] + STACK_GAP)
        wave_x[column] = snap_up(x, SITE_WIDTH)
    for column, engine in enumerate(north):
        for store in STACK_ORDER:
            x = wave_x[column] if store == "wave_store" else table_x[column]
            sites.append((engine, store, x, north_y[store], "R0"))
    return sites


def rectangle_gap(a, b):
    gap_x = max(0.0, b[0] - a[2], a[0] - b[2])
    gap_y = max(0.0, b[1] - a[3], a[1] - b[3])
    return max(gap_x, gap_y)


def macro_box(site):
    engine, store, x, y, orient = site
    return (x, y, x + MACROS[store][1], y + MACROS[store][2])


def check_layout(sites, width, height, keepout, spine):
    faults = []
    boxes = [(site, macro_box(site)) for site in sites]
    for site, box in boxes:
        label = f"E{site[0]} {site[1]}"
        if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > width + 1e-6 or box[3] > height + 1e-6:
            faults.append(f"{label} leaves the core")
        if rectangle_gap(box, keepout) < KEEPOUT_CLEARANCE_MIN:
            faults.append(f"{label} is {rectangle_gap(box, keepout):.1f} um from the keep-out")
        if box[3] > spine[0] - LOGIC_BAND_MIN and box[1] < spine[1] + LOGIC_BAND_MIN:
            faults.append(f"{label} leaves less than {LOGIC_BAND_MIN:.0f} um to the spine")
    for index, (site, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            gap = rectangle_gap(box, other_box)
            if gap < min(STACK_GAP, STACK_CHANNEL) - 1e-6:
                faults.append(f"E{site[0]} {site[1]} and E{other[0]} {other[1]} are {gap:.1f} um apart")
    return faults


def south_column(sites):
    """The AHB column between E0's stack and E1's stack."""
    east_of_e0 = max(macro_box(s)[2] for s in sites if s[0] == 0)
    west_of_e1 = min(macro_box(s)[0] for s in sites if s[0] == 1)
    return east_of_e0, west_of_e1


def pin_regions(spine, column, keepout, layers):
    center = (spine[0] + spine[1]) / 2
    half = SIDE_PIN_SPAN / 2
    regions = []
    for side, patterns, count in PIN_GROUPS[:2]:
        top = center + half
        if side == "right":
            top = min(top, keepout[1] - KEEPOUT_CLEARANCE)
        regions.append((side, center - half, top, patterns, count))

    # South pins in the middle of the AHB column, clocks and resets between AHB and test
    begin = column[0] + SOUTH_PIN_MARGIN
    end = column[1] - SOUTH_PIN_MARGIN
    if end - begin > SOUTH_PIN_SPAN:
        middle = (begin + end) / 2
        begin, end = middle - SOUTH_PIN_SPAN / 2, middle + SOUTH_PIN_SPAN / 2
    south = PIN_GROUPS[2:]
    weights = [max(count, 16) for _, _, count in south]
    position = begin
    for (side, patterns, count), weight in zip(south, weights):
        length = (end - begin) * weight / sum(weights)
        regions.append((side, position, position + length, patterns, count))
        position += length

    faults = []
    for side, low, high, patterns, count in regions:
        room = (high - low) * (layers if side == "bottom" else 1) / PIN_PITCH
        if room < count:
            faults.append(f"{count} pins of {' '.join(patterns)} need more than "
                          f"{high - low:.0f} um on the {side} side")
    return regions, faults


def write_tcl(path, data):
    mx, my = DIE_MARGIN_X, DIE_MARGIN_Y
    lines = [
        f"# Bulawayo-WDF floorplan for ENGINES = {data['engines']}, written by flow/floorplan.py",
        "",
        "# Outline",
        f"set floorplan_engines {data['engines']}",
        "set floorplan_die {%s}" % " ".join(f"{v:.2f}" for v in data["die"]),
        "set floorplan_core {%s}" % " ".join(f"{v:.2f}" for v in data["core_die"]),
        "",
        "# Keep-out for the process and temperature monitor",
        "set floorplan_keepout {%s}" % " ".join(
            f"{v + (mx, my)[i % 2]:.2f}" for i, v in enumerate(data["keepout"])),
        "",
        "# Spine through the middle of the core",
        "set floorplan_spine {%s}" % " ".join(f"{v + my:.2f}" for v in data["spine"]),
        "",
        "# Pin layers: left and right, bottom",
        "set floorplan_pin_layers_horizontal Metal3",
        "set floorplan_pin_layers_vertical {%s}" % " ".join(data["south_pin_layers"]),
        "",
        "# Macro sites: engine, store, lower left x and y, orientation",
        "set floorplan_macros {",
    ]
    for engine, store, x, y, orient in data["macros"]:
        lines.append(f"  {{{engine} {store} {x + mx:.2f} {y + my:.2f} {orient}}}")
    lines += ["}", "", "# Pin regions: side, begin, end, ports", "set floorplan_pins {"]
    for side, begin, end, patterns, _ in data["pins"]:
        offset = mx if side == "bottom" else my
        lines.append(f"  {{{side} {begin + offset:.2f} {end + offset:.2f} {{{' '.join(patterns)}}}}}")
    lines += ["}", ""]
    Path(path).write_text("\n".join(lines))


def write_make(path, data):
    die = " ".join(f"{v:.2f}" for v in data["die"])
    core = " ".join(f"{v:.2f}" for v in data["core_die"])
    Path(path).write_text(
        f"# Outline for ENGINES = {data['engines']}, written by flow/floorplan.py\n"
        f"export DIE_AREA = {die}\n"
        f"export CORE_AREA = {core}\n"
        f"export IO_PLACER_V = {' '.join(data['south_pin_layers'])}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl, .mk and .json")
    parser.add_argument("--netlist", help="synthesized netlist that sizes the outline")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for cell areas")
    parser.add_argument("--cell-area-mm2", type=float,
                        help="placed cell area; overrides the netlist's estimate")
    parser.add_argument("--outline", help="fixed core outline WIDTHxHEIGHT in um")
    parser.add_argument("--utilization", type=float, default=TARGET_UTILIZATION)
    args = parser.parse_args()

    if not 3 <= args.engines <= 8:
        sys.exit("floorplan: ENGINES must lie from 3 to 8")

    # Cell area
    if args.cell_area_mm2 is not None:
        cell_area, basis = args.cell_area_mm2, "given"
    elif args.netlist:
        sizes = read_lef_sizes(args.lef)
        netlist_area, _ = netlist_cell_area(args.netlist, sizes)
        cell_area, basis = netlist_area * (1 + PLACEMENT_GROWTH), "netlist"
    else:
        cell_area, basis = PLANNED_CELL_AREA_MM2, "planned"
    macro_area = args.engines * sum(w * h for _, w, h in MACROS.values()) / 1e6
    keepout_area = KEEPOUT_WIDTH * KEEPOUT_HEIGHT / 1e6

    # Outline from the utilization target over the core less the keep-out
    if args.outline:
        width, height = (float(v) for v in args.outline.lower().split("x"))
        basis = "fixed"
    else:
        core_area = (cell_area + macro_area) / args.utilization + keepout_area
        width = math.sqrt(core_area * 1e6 * ASPECT_RATIO)
        height = width / ASPECT_RATIO
    width = snap(width, SITE_WIDTH)
    height = snap(height, ROW_HEIGHT)
    free_area = width * height / 1e6 - keepout_area
    utilization = (cell_area + macro_area) / free_area

    keepout = (width - KEEPOUT_WIDTH, height - KEEPOUT_HEIGHT, width, height)
    middle = snap(height / 2, ROW_HEIGHT)
    spine = (middle - SPINE_HEIGHT / 2, middle + SPINE_HEIGHT / 2)
    sites = place_macros(args.engines, width, height, keepout)
    column = south_column(sites)

    # A narrow AHB column takes its pins on Metal4 as well
    south_layers = ["Metal2"]
    pins, pin_faults = pin_regions(spine, column, keepout, len(south_layers))
    if pin_faults:
        south_layers = ["Metal2", "Metal4"]
        pins, pin_faults = pin_regions(spine, column, keepout, len(south_layers))

    faults = check_layout(sites, width, height, keepout, spine) + pin_faults

    data = {
        "engines": args.engines,
        "basis": basis,
        "cell_area_mm2": round(cell_area, 4),
        "macro_area_mm2": round(macro_area, 4),
        "keepout_area_mm2": keepout_area,
        "utilization": round(utilization, 4),
        "core_um": [width, height],
        "die": [0.0, 0.0, width + 2 * DIE_MARGIN_X, height + 2 * DIE_MARGIN_Y],
        "core_die": [DIE_MARGIN_X, DIE_MARGIN_Y, width + DIE_MARGIN_X, height + DIE_MARGIN_Y],
        "keepout": list(keepout),
        "spine": list(spine),
        "ahb_column": list(column),
        "macros": sites,
        "pins": pins,
        "south_pin_layers": south_layers,
        "faults": faults,
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(out / "floorplan.tcl", data)
    write_make(out / "floorplan.mk", data)
    (out / "floorplan.json").write_text(json.dumps(data, indent=1) + "\n")

    # Summary
    print(f"ENGINES {args.engines}: core {width:.2f} x {height:.2f} um "
          f"({width * height / 1e6:.3f} mm2), die {data['die'][2]:.2f} x {data['die'][3]:.2f} um")
    print(f"cells {cell_area:.3f} mm2 ({basis}), macros {macro_area:.3f} mm2, "
          f"utilization {100 * utilization:.1f}% of the core less the keep-out")
    print(f"spine y {spine[0]:.1f} to {spine[1]:.1f}, AHB column x {column[0]:.1f} to {column[1]:.1f}")
    for engine, store, x, y, orient in sites:
        box = macro_box((engine, store, x, y, orient))
        print(f"  E{engine} {store:10s} {orient}  x {box[0]:8.2f} to {box[2]:8.2f}"
              f"  y {box[1]:8.2f} to {box[3]:8.2f}  keep-out {rectangle_gap(box, keepout):7.1f}")
    for fault in faults:
        print(f"floorplan: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
