#!/usr/bin/env python3
"""Where the drop revision's added cells go: an estimate by unit.

Two figures for each unit that the drop changes, for the base and the drop:

* registers, counted exactly in each revision's flat synthesized netlist by
  the instance path of each flip-flop (the registers keep their RTL names);
* cells and area of the unit synthesized alone with Yosys's generic script
  and the kit's slow Liberty. That is an estimate: the project's synthesis
  maps the whole design flat with its own script, and the layout adds
  buffers, so the sum differs from the final cell count.

    unit_area.py --base-rtl rtl --drop-rtl build/drop/rtl \
        --base-netlist build/synth/bulawayo_wdf.v --drop-netlist build/synth_drop/bulawayo_wdf.v \
        --liberty LIB [--yosys yosys] [--out FILE]

It fails when Yosys fails or prints no area, or when a netlist holds no
register of a unit that the RTL has.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# unit: (module, files of the unit, instance name inside an engine)
UNITS = {
    "probe tap with its multiplier": ("probe_tap", ["probe_multiplier.sv", "probe_tap.sv"], "u_probe_tap"),
    "probe multiplier alone": ("probe_multiplier", ["probe_multiplier.sv"], "u_probe_tap.u_multiplier"),
}

AREA = re.compile(r"Chip area for module '\\?(\w+)':\s+([\d.]+)")
CELLS = re.compile(r"^\s+(\d+)\s+[\d.E+]+\s+cells$")
FLOP = re.compile(r"^\s*(sg13g2_s?df\w*)\s+(\S+)\s*\(")


def synthesize(yosys, module, files, liberty):
    script = (f"read_slang {' '.join(str(f) for f in files)} --top {module}; "
              f"synth -top {module} -flatten; dfflibmap -liberty {liberty}; "
              f"abc -liberty {liberty}; stat -liberty {liberty}")
    run = subprocess.run([yosys, "-p", script], capture_output=True, text=True, timeout=600)
    if run.returncode != 0:
        raise RuntimeError(f"yosys failed on {module}: {run.stderr.strip().splitlines()[-1:]}")
    area = [float(m.group(2)) for m in AREA.finditer(run.stdout) if m.group(1) == module]
    cells = [int(m.group(1)) for m in map(CELLS.match, run.stdout.splitlines()) if m]
    if not area or not cells:
        raise RuntimeError(f"no area or cell count for {module} in yosys's output")
    return cells[-1], area[-1]


def registers(netlist):
    """Flip-flops per instance path below an engine: {path inside engine: count}."""
    counts = {}
    total = 0
    for line in Path(netlist).read_text().splitlines():
        match = FLOP.match(line)
        if not match:
            continue
        total += 1
        name = match.group(2).lstrip("\\")
        engine = re.match(r"gen_engine\[\d+\]\.u_engine\.(.*)$", name)
        if engine:
            counts[engine.group(1)] = counts.get(engine.group(1), 0) + 1
    if total == 0:
        raise RuntimeError(f"{netlist}: no flip-flop found")
    return counts, total


def unit_registers(counts, instance):
    return sum(n for path, n in counts.items() if path.startswith(instance + "."))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-rtl", required=True)
    parser.add_argument("--drop-rtl", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--drop-netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = ["Drop against base by unit, for each engine (registers from the flat netlists;",
             "cells and area from each unit synthesized alone, an estimate)", "",
             f"{'unit':32} {'revision':8} {'registers':>9} {'cells':>7} {'area um2':>10}"]
    status = 0
    try:
        counts = {}
        for revision, netlist in (("base", args.base_netlist), ("drop", args.drop_netlist)):
            counts[revision], total = registers(netlist)
            lines.append(f"{'whole block':32} {revision:8} {total:9d}")
        for unit, (module, files, instance) in UNITS.items():
            for revision, rtl in (("base", args.base_rtl), ("drop", args.drop_rtl)):
                # a unit's own file must exist; the files of its submodules
                # are read where the revision has them
                paths = [Path(rtl) / f for f in files if (Path(rtl) / f).exists()]
                if Path(rtl) / f"{module}.sv" not in paths:
                    lines.append(f"{unit:32} {revision:8} {'-':>9} {'-':>7} {'-':>10}  (not in this revision)")
                    continue
                cells, area = synthesize(args.yosys, module, paths, args.liberty)
                regs = unit_registers(counts[revision], instance) / 3
                if regs == 0:
                    raise RuntimeError(f"no register of {instance} in the {revision} netlist")
                lines.append(f"{unit:32} {revision:8} {regs:9.0f} {cells:7d} {area:10.0f}")
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        lines.append(f"FAIL unit_area: {error}")
        status = 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
