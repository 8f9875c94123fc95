#!/usr/bin/env python3
"""Holds the block's LEF abstract to its final DEF: pins, outline and obstructions."""

import argparse
import json
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
# Layers of the kit above TopMetal1, which belong to the top
TOP_LAYERS = ["TopVia2", "TopMetal2"]


def read_def(path):
    """Die, and each pin's direction and shapes as (layer, x0, y0, x1, y1) in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS")
    dbu = float(units.group(1))
    pins = {}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            if statement.strip():
                raise ValueError(f"{path}: unread pin statement {statement.strip()[:60]}")
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pin = pins.setdefault(name.group(1), {"direction": direction.group(1) if direction else None,
                                              "shapes": set()})
        # Each port lists its layers and then its place
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                raise ValueError(f"{path}: pin {name.group(1)} has no place")
            if place.group(3) != "N":
                raise ValueError(f"{path}: pin {name.group(1)} has orientation {place.group(3)}, only N is read")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                pin["shapes"].add((layer, round((px + int(x0)) / dbu, 3), round((py + int(y0)) / dbu, 3),
                                   round((px + int(x1)) / dbu, 3), round((py + int(y1)) / dbu, 3)))
    die_box = tuple(round(int(value) / dbu, 3) for value in die.groups())
    return die_box, pins


def read_lef(path):
    """Size, each pin's direction and shapes, and the obstructions by layer."""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    obstructions = {}
    current = None
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PIN":
            current = pins.setdefault(words[1], {"direction": None, "shapes": set()})
            layer = None
        elif words[0] == "OBS":
            current = obstructions
            layer = None
        elif words[0] == "END" and len(words) == 2 and isinstance(current, dict) and current is not obstructions:
            current = None
        elif words[0] == "END" and len(words) == 1 and current is obstructions:
            current = None
        elif words[0] == "DIRECTION" and current is not None and current is not obstructions:
            current["direction"] = words[1]
        elif words[0] == "LAYER" and current is not None:
            layer = words[1]
        elif words[0] == "RECT" and current is not None:
            if layer is None:
                raise ValueError(f"{path}: RECT without a layer: {line.strip()}")
            box = tuple(round(float(value), 3) for value in words[1:5])
            if current is obstructions:
                obstructions.setdefault(layer, []).append(box)
            else:
                current["shapes"].add((layer,) + box)
        elif words[0] in ("POLYGON", "VIA") and current is not None:
            raise ValueError(f"{path}: {words[0]} is not read: {line.strip()}")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def uncovered(area, boxes):
    """Area of the rectangle 'area' that no box covers, by a grid of their edges."""
    xs = sorted({area[0], area[2]} | {min(max(v, area[0]), area[2]) for b in boxes for v in (b[0], b[2])})
    ys = sorted({area[1], area[3]} | {min(max(v, area[1]), area[3]) for b in boxes for v in (b[1], b[3])})
    left = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                left += (x1 - x0) * (y1 - y0)
    return left


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 0 and min(a[3], b[3]) - max(a[1], b[1]) > 0


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's LEF abstract")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the layout")
    args = parser.parse_args()
    try:
        die, def_pins = read_def(args.layout)
        size, lef_pins, obstructions = read_lef(args.lef)
        floorplan = json.loads(Path(args.floorplan).read_text())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL check_abstract: cannot run: {error}")
        return 2
    report = Report()

    # Outline
    report.check("size", abs(size[0] - (die[2] - die[0])) < 0.001 and abs(size[1] - (die[3] - die[1])) < 0.001
                 and die[:2] == (0.0, 0.0),
                 f"LEF {size[0]} x {size[1]} um, DEF die {die}")

    # Pins: names, directions, layers and shapes
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report.check("pin_names", not missing and not extra,
                 f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
                 + (f", {len(missing)} missing such as {missing[0]}" if missing else "")
                 + (f", {len(extra)} extra such as {extra[0]}" if extra else ""))
    common = sorted(set(def_pins) & set(lef_pins))
    turned = [name for name in common if def_pins[name]["direction"] != lef_pins[name]["direction"]]
    report.check("pin_directions", not turned,
                 f"{len(common) - len(turned)} of {len(common)} alike" + (f", such as {turned[0]}" if turned else ""))
    moved = [name for name in common if def_pins[name]["shapes"] != lef_pins[name]["shapes"]]
    shapes = sum(len(def_pins[name]["shapes"]) for name in common)
    report.check("pin_shapes", not moved and shapes > 0,
                 f"{shapes} shapes on {', '.join(sorted({s[0] for n in common for s in def_pins[n]['shapes']}))},"
                 f" {len(common) - len(moved)} of {len(common)} pins alike"
                 + (f", such as {moved[0]}: DEF {sorted(def_pins[moved[0]]['shapes'])[:2]},"
                    f" LEF {sorted(lef_pins[moved[0]]['shapes'])[:2]}" if moved else ""))

    # Obstructions: Metal1 to Metal5 over the core less the keep-out
    core = tuple(floorplan["core_die"])
    keepout = tuple(value + core[index % 2] for index, value in enumerate(floorplan["keepout"]))
    for layer in SIGNAL_LAYERS:
        boxes = obstructions.get(layer, [])
        hole = uncovered(core, boxes) - uncovered(keepout, boxes)
        report.check(f"obstruction_{layer}", boxes and hole < 0.001,
                     f"{len(boxes)} rectangles, {hole:.3f} um2 of the core less the keep-out open")
        blocked = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) - uncovered(keepout, boxes)
        report.check(f"keepout_{layer}", blocked < 0.001, f"{blocked:.3f} um2 of the keep-out obstructed")

    # Pins below TopMetal1 stay out of the keep-out
    inside = [name for name in common for shape in lef_pins[name]["shapes"]
              if shape[0] in SIGNAL_LAYERS and overlap(shape[1:], keepout)]
    report.check("keepout_pins", not inside, f"{len(inside)} pin shapes in the keep-out")

    # Nothing above TopMetal1, which the block does not draw
    above = [layer for layer in obstructions if layer in TOP_LAYERS]
    above += [f"{name} on {shape[0]}" for name in lef_pins for shape in lef_pins[name]["shapes"] if shape[0] in TOP_LAYERS]
    report.check("above_topmetal1", not above,
                 f"{len(above)} obstructions or pins on {', '.join(TOP_LAYERS)}" + (f", such as {above[0]}" if above else ""))
    others = sorted(set(obstructions) - set(SIGNAL_LAYERS) - {SUPPLY_LAYER} - set(TOP_LAYERS))
    report.check("obstruction_layers", not others,
                 f"obstructions on {', '.join(sorted(obstructions))}" + (f", unexpected {others}" if others else ""))
    supply = [shape for name in common for shape in lef_pins[name]["shapes"] if shape[0] == SUPPLY_LAYER]
    report.check("supply_pins", supply and all(lef_pins[name]["shapes"] <= {s for s in lef_pins[name]["shapes"]
                                                                             if s[0] == SUPPLY_LAYER}
                                                for name in ("VDD", "VSS") if name in lef_pins),
                 f"{len(supply)} {SUPPLY_LAYER} stripes as supply pins")

    print(f"{'FAIL' if report.failed else 'PASS'} check_abstract: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
