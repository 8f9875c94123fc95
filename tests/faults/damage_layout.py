"""deliberate test bug: damages the final layout or its netlist in place, in a copy of the build"""

import argparse
import re
import sys
from pathlib import Path

RESULTS = {
    "base": Path("build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3"),
    "drop": Path("build/pnr/results/ihp-sg13g2/bulawayo_wdf/e3_drop"),
}

# middle of the monitor keep-out, in DEF units (the core's northeast 400 x 300 um)
KEEPOUT_X = 2440000
KEEPOUT_Y = 1509420


def keepout_cell(text):
    """Moves the first standard cell of the COMPONENTS section into the keep-out."""
    pattern = re.compile(r"^( *- \S+ sg13g2_(?!fill|decap)\S+ .*\+ PLACED \( )(\d+) (\d+)( \) \S+)", re.M)
    match = pattern.search(text, text.index("\nCOMPONENTS "))
    if not match:
        sys.exit("no placed standard cell found")
    print(f"moved {match.group(0).split()[1]} into the keep-out")
    moved = f"{match.group(1)}{KEEPOUT_X} {KEEPOUT_Y}{match.group(4)}"
    return text[:match.start()] + moved + text[match.end():]


def keepout_wire(text):
    """Adds a Metal2 segment inside the keep-out to the first routed signal net."""
    start = text.index("\nNETS ")
    match = re.compile(r"^( *)\+ ROUTED .*$", re.M).search(text, start)
    if not match:
        sys.exit("no routed net found")
    segment = f"\n{match.group(1)}  NEW Metal2 ( {KEEPOUT_X} {KEEPOUT_Y} ) ( {KEEPOUT_X + 20000} {KEEPOUT_Y} )"
    print("added a Metal2 wire in the keep-out")
    return text[:match.end()] + segment + text[match.end():]


def scan_cut(text):
    """Ties the scan input of the first scan flop low, which cuts its chain."""
    match = re.compile(r"\.SCD\([^()]*?\)").search(text)
    if not match:
        sys.exit("no scan flop found")
    print(f"cut the chain at {match.group(0)}")
    return text[:match.start()] + ".SCD(1'b0)" + text[match.end():]


DAMAGE = {
    "keepout-cell": ("6_final.def", keepout_cell),
    "keepout-wire": ("6_final.def", keepout_wire),
    "scan-cut": ("6_final.v", scan_cut),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=sorted(DAMAGE))
    parser.add_argument("--revision", choices=sorted(RESULTS), default="base",
                        help="the revision whose final layout is damaged (both share the floorplan)")
    args = parser.parse_args()
    name, damage = DAMAGE[args.damage]
    path = RESULTS[args.revision] / name
    damaged = damage(path.read_text())
    scratch = path.with_suffix(path.suffix + ".damaged")
    scratch.write_text(damaged)
    scratch.replace(path)


if __name__ == "__main__":
    main()
