#!/usr/bin/env python3
"""Compares the block pins of two DEF files: name, direction, layers, shapes, side and order along the side."""

import argparse
import re
import sys
from pathlib import Path

from def_file import DefFile, TOKEN, statement_name

# A pin shape within this distance (um) of a die edge stands on that side
EDGE_TOLERANCE = 1.0
FIELDS = ["direction", "use", "layers", "shapes", "side", "order"]
REPORT_ROWS = 40

TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def place_rect(rect, origin, orientation):
    corners = [TRANSFORMS[orientation](x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_pin(statement):
    """One PINS statement as its fields, with every port shape placed on the die."""
    name = statement_name(statement)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    ports = re.split(r"\+\s+PORT\b", statement)
    if len(ports) > 1:
        ports = ports[1:]
    shapes = []
    for port in ports:
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not place:
            raise ValueError(f"pin {name} has a port that is not placed")
        origin = (int(place.group(2)), int(place.group(3)))
        orientation = place.group(4)
        if orientation not in TRANSFORMS:
            raise ValueError(f"pin {name} has orientation {orientation}")
        if re.search(r"\+\s+(POLYGON|VIA)\b", port):
            raise ValueError(f"pin {name} has a polygon or via port, which is not read")
        for layer, body in re.findall(r"\+\s+LAYER\s+(\w+)((?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                                      r"\s*\([^)]*\)\s*\([^)]*\))", port):
            points = [point for point, _ in TOKEN.findall(body) if point]
            rect = [int(v) for point in points for v in point.split()]
            shapes.append((layer, *place_rect(rect, origin, orientation)))
    if not shapes:
        raise ValueError(f"pin {name} has no shape")
    return {"name": name, "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL", "shapes": tuple(sorted(shapes))}


def read_pins(layout):
    pins = {}
    for statement in layout.sections["PINS"]:
        pin = read_pin(statement)
        if pin["name"] in pins:
            raise ValueError(f"{layout.path}: pin {pin['name']} is listed twice")
        pins[pin["name"]] = pin
    die = layout.die
    tolerance = EDGE_TOLERANCE * layout.dbu
    for pin in pins.values():
        box = (min(s[1] for s in pin["shapes"]), min(s[2] for s in pin["shapes"]),
               max(s[3] for s in pin["shapes"]), max(s[4] for s in pin["shapes"]))
        touched = [side for side, distance in (("west", box[0] - die[0]), ("south", box[1] - die[1]),
                                                ("east", die[2] - box[2]), ("north", die[3] - box[3]))
                   if distance <= tolerance]
        pin["layers"] = ",".join(sorted({s[0] for s in pin["shapes"]}))
        pin["side"] = touched[0] if len(touched) == 1 else ("inside" if not touched else "+".join(touched))
        pin["center"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # Order along each side, from its south or west end
    for side in ("west", "east", "south", "north"):
        along = 1 if side in ("west", "east") else 0
        members = sorted((p for p in pins.values() if p["side"] == side),
                         key=lambda p: (p["center"][along], p["name"]))
        for index, pin in enumerate(members):
            pin["order"] = index
    for pin in pins.values():
        pin.setdefault("order", "")
    return pins


def show(pin, field, dbu):
    value = pin[field]
    if field == "shapes":
        return " ".join(f"{s[0]}({s[1] / dbu:.3f} {s[2] / dbu:.3f} {s[3] / dbu:.3f} {s[4] / dbu:.3f})"
                        for s in value[:2]) + (f" and {len(value) - 2} more" if len(value) > 2 else "")
    return str(value)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare(base, drop, base_pins, drop_pins):
    rows = []
    if base.die != drop.die or base.dbu != drop.dbu:
        rows.append(("(die)", "area", f"{base.die} at {base.dbu}", f"{drop.die} at {drop.dbu}"))
    for name in sorted(set(base_pins) | set(drop_pins), key=natural):
        if name not in drop_pins:
            rows.append((name, "pin", "present", "missing"))
            continue
        if name not in base_pins:
            rows.append((name, "pin", "missing", "present"))
            continue
        for field in FIELDS:
            if base_pins[name][field] != drop_pins[name][field]:
                rows.append((name, field, show(base_pins[name], field, base.dbu),
                             show(drop_pins[name], field, drop.dbu)))
    return rows


def table(rows, limit=None):
    shown = rows if limit is None else rows[:limit]
    header = ("Pin", "Field", "Base", "Drop")
    widths = [max(len(str(r[i])) for r in [header] + shown) for i in range(4)]
    lines = ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in [header] + shown]
    lines.insert(1, "  ".join("-" * w for w in widths))
    if limit is not None and len(rows) > limit:
        lines.append(f"... and {len(rows) - limit} more rows")
    return lines


def summary(layout, pins):
    sides = {}
    for pin in pins.values():
        sides[pin["side"]] = sides.get(pin["side"], 0) + 1
    signal = sum(1 for p in pins.values() if p["use"] not in ("POWER", "GROUND"))
    return (f"{layout.name()} (sha1 {layout.sha1[:12]}): {len(pins)} pins, {signal} signal, "
            + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("drop", help="DEF of the revision compared with it")
    parser.add_argument("--report", help="text report to write")
    args = parser.parse_args()
    try:
        base = DefFile(args.base, ["PINS"])
        drop = DefFile(args.drop, ["PINS"])
        base_pins, drop_pins = read_pins(base), read_pins(drop)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL compare_pins: cannot run: {error}")
        return 2

    rows = compare(base, drop, base_pins, drop_pins)
    changed = len({row[0] for row in rows})
    verdict = (f"FAIL compare_pins: {len(rows)} differences in {changed} pins" if rows
               else f"PASS compare_pins: all {len(base_pins)} pins equal")
    lines = [
        "Pin comparison of two DEF files (scripts/compare_pins.py)",
        f"base: {summary(base, base_pins)}",
        f"drop: {summary(drop, drop_pins)}",
        f"compared: {', '.join(FIELDS)} of every pin, shapes placed on the die, side within "
        f"{EDGE_TOLERANCE:g} um of a die edge, order from the side's south or west end",
        "",
    ]
    print("\n".join(lines + (table(rows) + [""] if rows else []) + [verdict]))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines + (table(rows, REPORT_ROWS) + [""] if rows else [])
                                               + [verdict]) + "\n")
    return 1 if rows else 0


if __name__ == "__main__":
    sys.exit(main())
