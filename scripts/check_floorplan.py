#!/usr/bin/env python3
"""Holds a floorplanned or placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

# Floorplan targets of the specification
KEEPOUT_SIZE = (400.0, 300.0)
KEEPOUT_CLEARANCE = 40.0
ASPECT_RATIO = (1.55, 1.65)
UTILIZATION = 60.0
UTILIZATION_TOLERANCE = 5.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_TOP_LAYER = "TopMetal1"
PIN_SIDES = [
    ("west", re.compile(r"^(sw_state|src_)")),
    ("east", re.compile(r"^probe_")),
    ("south", re.compile(r"^(ahb_|scan_|test_mode$|core_clk$|core_rst_n$|fabric_clk$|fabric_rst_n$)")),
]
MACRO_MASTERS = {
    "nl_table": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "coef_store": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "wave_store": "RM_IHPSG13_2P_256x32_c2_bm_bist",
}
MACRO_NAME = re.compile(r"gen_engine\\?\[(\d+)\\?\]\.u_engine[./]u_(nl_table|coef_store|wave_store)[./]")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SCAN_CHAINS = 16
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SYNCHRONIZER_FIRST = re.compile(r"_sync\.stage1_q")
# Read capture registers stand in a band along their macro's pin edge
CAPTURE_REGISTER = re.compile(r"^(.*u_sram[./])(a_|b_)?rdata\\?\[")
CAPTURE_DISTANCE = 20.0


def trace_chains(layout):
    """Follows each chain from scan_in to scan_out through buffers and inverters, and each flop's clock
    back to its port through buffers, inverters and clock gates."""
    masters = {c["name"]: c["master"] for c in layout.components}
    pin_net = {}
    for net, pins in layout.connections.items():
        for pin in pins:
            pin_net[pin] = net

    def successors(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout.connections.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst != "PIN" and pin == "SCD" and SCAN_FLOP.match(masters.get(inst, "")):
                    found.append((inst, pin))
                elif inst != "PIN" and pin == "A" and PASS_THROUGH.match(masters.get(inst, "")):
                    for out in ("X", "Y"):
                        if (inst, out) in pin_net:
                            queue.append(pin_net[(inst, out)])
        return found

    # Chain ports
    indices = {"scan_in": set(), "scan_out": set()}
    for port in layout.pins:
        match = re.match(r"^(scan_in|scan_out)\[(\d+)\]$", port["name"])
        if match:
            indices[match.group(1)].add(int(match.group(2)))
    faults = []
    if indices["scan_in"] != indices["scan_out"]:
        faults.append(f"scan_in has {len(indices['scan_in'])} bits and scan_out {len(indices['scan_out'])}")

    chains, ended = {}, set()
    for index in sorted(indices["scan_in"] | indices["scan_out"] | set(range(SCAN_CHAINS))):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        flops, net = [], start
        while net is not None:
            following = successors(net)
            if len(following) != 1:
                faults.append(f"chain {index} forks or stops after {len(flops)} flops")
                break
            inst, pin = following[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                elif flops:
                    ended.add(index)
                break
            if inst in flops or len(flops) > len(masters):
                faults.append(f"chain {index} loops at {inst}")
                break
            flops.append(inst)
            net = pin_net.get((inst, "Q")) or pin_net.get((inst, "Q_N"))
        if start is None:
            faults.append(f"chain {index} has no scan_in net")
        chains[index] = flops
        if flops and SYNCHRONIZER_FIRST.search(flops[-1]):
            faults.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")

    # Clock of every chained flop, back to its port
    clock_gate = re.compile(r"^sg13g2_s?lgcp")
    driver_pins = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
    sources = {}

    def clock_source(net):
        path = []
        while net not in sources:
            path.append(net)
            pins = layout.connections.get(net, []) if net is not None else []
            drivers = [(inst, pin) for inst, pin in pins if inst != "PIN" and pin in driver_pins]
            ports = [pin for inst, pin in pins if inst == "PIN"]
            if ports and not drivers:
                sources[net] = ports[0]
                break
            if len(drivers) != 1 or len(path) > 100:
                sources[net] = f"net {net} with {len(drivers)} drivers"
                break
            inst, pin = drivers[0]
            if PASS_THROUGH.match(masters.get(inst, "")):
                net = pin_net.get((inst, "A"))
            elif clock_gate.match(masters.get(inst, "")):
                net = pin_net.get((inst, "CLK"))
            else:
                sources[net] = f"{inst} ({masters.get(inst)})"
                break
        for step in path:
            sources[step] = sources[net]
        return sources[net]

    clocks = {}
    for index, flops in chains.items():
        clocks[index] = {}
        for flop in flops:
            clocks[index].setdefault(clock_source(pin_net.get((flop, "CLK"))), []).append(flop)
    return chains, ended, clocks, faults


class Layout:
    """The parts of a DEF file that the checks read, in microns."""

    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise ValueError(f"{path} has no UNITS or DIEAREA")
        self.dbu = float(units.group(1))
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.vias = self._via_layers(self._section(text, "VIAS"))
        self.special_wires = self._wires(self._section(text, "SPECIALNETS"), special=True)
        nets = self._section(text, "NETS")
        self.signal_wires = self._wires(nets, special=False)
        self.connections = self._connections(nets)

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return [s.strip() for s in match.group(1).split(";")] if match else []

    def _point(self, x, y):
        return int(x) / self.dbu, int(y) / self.dbu

    def _components(self, statements):
        components = []
        for statement in statements:
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            status, place, orient = "UNPLACED", None, "N"
            match = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              statement)
            if match:
                status = match.group(1)
                place = self._point(match.group(2), match.group(3))
                orient = match.group(4)
            components.append({"name": words[1], "master": words[2], "status": status,
                               "location": place, "orient": orient})
        return components

    def _pins(self, statements):
        pins = []
        for statement in statements:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            layers = re.findall(r"\+\s+LAYER\s+(\w+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            pins.append({"name": words[1], "use": use.group(1) if use else "SIGNAL",
                         "layers": layers,
                         "location": self._point(place.group(2), place.group(3)) if place else None})
        return pins

    def _blockages(self, statements):
        blockages = []
        for statement in statements:
            kind = re.match(r"-\s+(LAYER\s+(\w+)|PLACEMENT)", statement)
            if not kind:
                continue
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                   statement):
                box = (*self._point(*rect[:2]), *self._point(*rect[2:]))
                blockages.append((kind.group(2) or "PLACEMENT", box))
        return blockages

    @staticmethod
    def _via_layers(statements):
        vias = {}
        for statement in statements:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = re.findall(r"\+\s+LAYERS\s+(\w+)\s+(\w+)\s+(\w+)", statement)
            rects = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\w+)", statement)
            vias[words[1]] = set(layers[0]) if layers else set(rects)
        return vias

    @staticmethod
    def _connections(statements):
        """Pins of each signal net, as (instance, pin), with PIN for a port."""
        connections = {}
        for statement in statements:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            connections[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        return connections

    def _wires(self, statements, special):
        """Segments and vias of routed nets as (net, layer or via, box)."""
        wires = []
        modifiers = re.compile(r"\+\s*(SHAPE\s+\w+|MASK\s+\d+|STYLE\s+\d+|TAPERRULE\s+\S+|TAPER)"
                               r"|\bRECT\s*\([^)]*\)(\s*\([^)]*\))?|\bVIRTUAL\s*\([^)]*\)")
        for statement in statements:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            for routed in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s", statement)[1:]:
                routed = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN)\b", routed)[0]
                for path in re.split(r"\bNEW\b", routed):
                    tokens = re.findall(r"\([^)]*\)|[^\s()]+", modifiers.sub(" ", path))
                    if not tokens:
                        continue
                    layer, tokens = tokens[0], tokens[1:]
                    width = 0.0
                    if special and tokens and tokens[0].isdigit():
                        width, tokens = int(tokens[0]) / self.dbu, tokens[1:]
                    last = None
                    for item in tokens:
                        if item.startswith("("):
                            values = item.strip("()").split()
                            x = last[0] if values[0] == "*" else int(values[0]) / self.dbu
                            y = last[1] if values[1] == "*" else int(values[1]) / self.dbu
                            start = last or (x, y)
                            half = width / 2
                            wires.append((net, layer, (min(start[0], x) - half, min(start[1], y) - half,
                                                       max(start[0], x) + half, max(start[1], y) + half)))
                            last = (x, y)
                        elif last is not None and item != "+":
                            wires.append((net, item, (*last, *last)))
        return wires


def read_lef(paths):
    cells = {}
    layers = []
    vias = {}
    for path in paths:
        name = None
        via = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2 and name is None:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "LAYER":
                vias[via].add(words[1])
            elif via and words == ["END", via]:
                via = None
            elif words[0] == "LAYER" and len(words) == 2 and name is None and words[1] not in layers:
                layers.append(words[1])
            elif words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                cells[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return cells, layers, vias


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    return max(0.0, b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def covers(outer, inner, tolerance=0.01):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def component_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


class Report:
    """Check results. A failed check whose key stands in the pending list
    (KEY_PREFIX + name, a row of its own) is printed as OPEN with the row's
    reason and does not fail the run."""

    def __init__(self, pending=None, prefix=None):
        self.failed = 0
        self.pending = {}
        if pending and prefix:
            for line in Path(pending).read_text().splitlines():
                fields = line.split(None, 1)
                if fields and fields[0].startswith(prefix):
                    self.pending[fields[0][len(prefix):]] = fields[1] if len(fields) > 1 else ""

    def check(self, name, ok, detail):
        if not ok and name in self.pending:
            print(f"OPEN {name}: {detail} (pending: {self.pending[name]})")
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def run(args):
    report = Report(args.pending, args.pending_prefix)
    layout = Layout(args.layout)
    cells, layers, lef_vias = read_lef(args.lef)
    floorplan = json.loads(Path(args.floorplan).read_text())
    settings = read_make_settings(args.config)
    placed_stage = args.stage == "place"

    missing = sorted({c["master"] for c in layout.components if c["master"] not in cells})
    if missing:
        raise ValueError(f"no LEF for {', '.join(missing[:5])}")

    # Outline
    core = tuple(floorplan["core_die"])
    die_match = all(abs(a - b) < 0.01 for a, b in zip(layout.die, floorplan["die"]))
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height
    report.check("outline", die_match and ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1],
                 f"core {width:.2f} x {height:.2f} um, {ratio:.3f} to 1, die "
                 f"{'as' if die_match else 'unlike'} the floorplan's")

    # Keep-out in the flow's settings and in the layout
    keepout = (core[2] - KEEPOUT_SIZE[0], core[3] - KEEPOUT_SIZE[1], core[2], core[3])
    margin = (core[0] - floorplan["die"][0], core[1] - floorplan["die"][1])
    settings_keepout = tuple(v + margin[i % 2] for i, v in enumerate(floorplan["keepout"]))
    report.check("keepout_settings", all(abs(a - b) < 0.01 for a, b in zip(settings_keepout, keepout)),
                 "the floorplan's keep-out is %.0f x %.0f um at the core's northeast corner"
                 % (settings_keepout[2] - settings_keepout[0], settings_keepout[3] - settings_keepout[1]))
    for kind in ["PLACEMENT"] + SIGNAL_LAYERS:
        held = any(k == kind and covers(box, keepout) for k, box in layout.blockages)
        report.check(f"keepout_blockage_{kind.lower()}", held,
                     f"{'a' if held else 'no'} {kind.lower()} blockage covers the keep-out")

    inside = [c["name"] for c in layout.components
              if c["location"] and overlap(component_box(c, cells), keepout)]
    report.check("keepout_cells", not inside,
                 f"{len(inside)} cells in the keep-out" + (f", such as {inside[0]}" if inside else ""))

    top_index = layers.index(SUPPLY_TOP_LAYER)
    low_layers = set(layers[:top_index])
    via_layers = {**lef_vias, **layout.vias}
    routed = []
    for net, name, box in layout.special_wires + layout.signal_wires:
        if name in layers:
            below = name in low_layers
        else:
            below = not via_layers.get(name) or bool(via_layers[name] & low_layers)
        if not below:
            continue
        if box[0] == box[2] and box[1] == box[3]:
            hit = keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3]
        else:
            hit = overlap(box, keepout)
        if hit:
            routed.append(f"{net} on {name}")
    pins_inside = [p["name"] for p in layout.pins if p["location"]
                   and set(p["layers"]) & low_layers
                   and keepout[0] <= p["location"][0] <= keepout[2]
                   and keepout[1] <= p["location"][1] <= keepout[3]]
    report.check("keepout_routing", not routed and not pins_inside,
                 f"{len(routed)} wires and {len(pins_inside)} pins below {SUPPLY_TOP_LAYER} in the keep-out"
                 + (f", such as {(routed + pins_inside)[0]}" if routed or pins_inside else ""))

    # Pin sides
    misplaced = []
    signal_pins = [p for p in layout.pins if p["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        name = pin["name"]
        side = next((s for s, pattern in PIN_SIDES if pattern.match(name)), None)
        where = pin["location"]
        if side is None or where is None:
            misplaced.append(f"{name} ({'no side' if side is None else 'not placed'})")
            continue
        actual = {"west": abs(where[0] - layout.die[0]), "east": abs(where[0] - layout.die[2]),
                  "south": abs(where[1] - layout.die[1]), "north": abs(where[1] - layout.die[3])}
        if min(actual, key=actual.get) != side or actual[side] > 1.0:
            misplaced.append(f"{name} ({min(actual, key=actual.get)}, not {side})")
    report.check("pin_sides", signal_pins and not misplaced,
                 f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} signal pins on their sides"
                 + (f"; {', '.join(misplaced[:3])}" if misplaced else ""))

    # Macros
    macros = [c for c in layout.components if cells[c["master"]]["class"].startswith("BLOCK")]
    engines = floorplan["engines"]
    named = {}
    faults = []
    for macro in macros:
        match = MACRO_NAME.search(macro["name"])
        if not match or MACRO_MASTERS[match.group(2)] != macro["master"]:
            faults.append(f"{macro['name']} is no engine store")
        else:
            named[(int(match.group(1)), match.group(2))] = macro
    expected = {(e, s) for e in range(engines) for s in MACRO_MASTERS}
    report.check("macro_count", not faults and set(named) == expected,
                 f"{len(named)} engine stores of {len(expected)} at ENGINES = {engines}"
                 + (f"; {faults[0]}" if faults else ""))

    unplaced = [m["name"] for m in macros if m["status"] not in ("FIXED", "FIRM", "PLACED")]
    middle = (core[1] + core[3]) / 2
    wrong = []
    for macro in macros:
        if macro["location"] is None:
            continue
        box = component_box(macro, cells)
        facing = "FS" if (box[1] + box[3]) / 2 < middle else "N"
        if macro["orient"] != facing:
            wrong.append(f"{macro['name']} is {macro['orient']}, not {facing}")
    report.check("macro_orientation", not unplaced and not wrong,
                 f"{len(macros) - len(wrong) - len(unplaced)} of {len(macros)} macros face the spine"
                 f" (north N, south FS)" + (f"; {(unplaced + wrong)[0]}" if unplaced or wrong else ""))

    boxes = [(m["name"], component_box(m, cells)) for m in macros if m["location"]]
    nearest = min((gap(box, keepout) for _, box in boxes), default=float("inf"))
    outside = [name for name, box in boxes if not covers(core, box)]
    crossing = [f"{a} and {b}" for i, (a, box_a) in enumerate(boxes)
                for b, box_b in boxes[i + 1:] if overlap(box_a, box_b)]
    report.check("macro_clearance", nearest >= KEEPOUT_CLEARANCE and not outside and not crossing,
                 f"nearest macro {nearest:.1f} um from the keep-out (at least {KEEPOUT_CLEARANCE:.0f}), "
                 f"{len(outside)} outside the core, {len(crossing)} overlaps")

    if placed_stage:
        by_prefix = {m["name"][:-len("u_macro")]: m for m in macros if m["location"]}
        captures = [(c, CAPTURE_REGISTER.match(c["name"])) for c in layout.components
                    if SCAN_FLOP.match(c["master"])]
        captures = [(c, by_prefix.get(match.group(1))) for c, match in captures if match]
        far = []
        for flop, macro in captures:
            if macro is None or flop["location"] is None:
                far.append(f"{flop['name']} has no placed macro")
                continue
            box, macro_box = component_box(flop, cells), component_box(macro, cells)
            pin_side = box[3] <= macro_box[1] + 0.01 if macro["orient"] == "N" else box[1] >= macro_box[3] - 0.01
            if not pin_side or gap(box, macro_box) > CAPTURE_DISTANCE:
                far.append(f"{flop['name']} is {gap(box, macro_box):.1f} um from its macro"
                           + ("" if pin_side else ", off its pin edge"))
        report.check("capture_registers", captures and not far,
                     f"{len(captures) - len(far)} of {len(captures)} read capture registers within "
                     f"{CAPTURE_DISTANCE:.0f} um of their macro's pin edge" + (f"; {far[0]}" if far else ""))

    # Routing layers in the settings and in the layout
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    layers_ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
    above = sorted({name for _, name, _ in layout.signal_wires
                    if name in layers and name not in SIGNAL_LAYERS})
    pin_layers = sorted({layer for p in signal_pins for layer in p["layers"]} - set(SIGNAL_LAYERS))
    supply_layers = sorted({name for _, name, _ in layout.special_wires if name in layers}
                           - set(SIGNAL_LAYERS) - {SUPPLY_TOP_LAYER})
    report.check("routing_layers", layers_ok and not above and not pin_layers and not supply_layers,
                 f"signals on {low} to {high}, signal wires above Metal5: {above or 'none'}, "
                 f"pins above Metal5: {pin_layers or 'none'}, supply above {SUPPLY_TOP_LAYER}: "
                 f"{supply_layers or 'none'}")

    # Utilization over the core less the keep-out
    standard = [c for c in layout.components if cells[c["master"]]["class"] in ("CORE", "CORE ANTENNACELL")]
    cell_area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1] for c in standard)
    macro_area = sum(cells[m["master"]]["size"][0] * cells[m["master"]]["size"][1] for m in macros)
    free_area = width * height - KEEPOUT_SIZE[0] * KEEPOUT_SIZE[1]
    utilization = 100 * (cell_area + macro_area) / free_area
    detail = (f"{utilization:.1f}% ({cell_area / 1e6:.3f} mm2 of cells and {macro_area / 1e6:.3f} mm2 "
              f"of macros over {free_area / 1e6:.3f} mm2)")
    if placed_stage:
        within = abs(utilization - args.utilization) <= args.tolerance
        window = f", target {args.utilization:.0f} +- {args.tolerance:.0f}"
        if args.utilization_max is not None:
            within = within and utilization <= args.utilization_max
            window += f", at most {args.utilization_max:.1f}%"
        report.check("utilization", within, detail + window)
        unplaced_cells = [c["name"] for c in standard if c["status"] not in ("PLACED", "FIXED", "FIRM")]
        report.check("cells_placed", not unplaced_cells, f"{len(unplaced_cells)} cells not placed")
    else:
        print(f"NOTE utilization: {detail}, judged after placement")

    # Full scan
    plain = [c["name"] for c in layout.components if PLAIN_FLOP.match(c["master"])]
    scan = [c for c in layout.components if SCAN_FLOP.match(c["master"])]
    report.check("scan_flops", scan and not plain,
                 f"{len(scan)} scan flops, {len(plain)} plain flops"
                 + (f", such as {plain[0]}" if plain else ""))
    if placed_stage:
        chains, ended, clocks, faults = trace_chains(layout)
        on_chains = {flop for flops in chains.values() for flop in flops}
        missing = len(scan) - len(on_chains)
        lengths = [len(flops) for flops in chains.values()]
        report.check("scan_chains", not faults and missing == 0,
                     f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
                     f"{missing} scan flops on no chain" + (f"; {faults[0]}" if faults else ""))

        report.check("scan_chain_count", len(chains) == SCAN_CHAINS and len(ended) == SCAN_CHAINS,
                     f"{len(ended)} chains from scan_in to scan_out of {len(chains)} port pairs, "
                     f"{SCAN_CHAINS} required")

        # Chain 15 shifts on the fabric clock, every other chain on the core clock
        wrong = []
        for index, found in clocks.items():
            wanted = "fabric_clk" if index == SCAN_CHAINS - 1 else "core_clk"
            for source, flops in sorted(found.items()):
                if source != wanted:
                    wrong.append(f"chain {index} has flops on {source} ({len(flops)}, such as {flops[0]})")
        traced = sum(len(flops) for found in clocks.values() for flops in found.values())
        report.check("scan_chain_clocks", traced > 0 and not wrong,
                     f"{traced} chained flops traced to their clock port, chain {SCAN_CHAINS - 1} on "
                     f"fabric_clk and the rest on core_clk"
                     + (f"; {wrong[0]}" if wrong else "")
                     + (f", {len(wrong) - 1} more" if len(wrong) > 1 else ""))

        # The core flops are split into runs of ceil(n / 15), so the last core
        # chain can be up to 14 flops short of the others and no more. The fabric
        # chain shifts beside them and must not set the shift time.
        core = [len(chains.get(index, [])) for index in range(SCAN_CHAINS - 1)]
        fabric = len(chains.get(SCAN_CHAINS - 1, []))
        spread_limit = SCAN_CHAINS - 2
        report.check("scan_chain_balance", max(core) - min(core) <= spread_limit and fabric <= max(core),
                     f"core chains of {min(core)} to {max(core)} flops (spread at most {spread_limit}), "
                     f"fabric chain of {fabric} (at most {max(core)})")

    return report.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the floorplan or the placement")
    parser.add_argument("--stage", choices=["floorplan", "place"], required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the run")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--tolerance", type=float, default=UTILIZATION_TOLERANCE)
    parser.add_argument("--utilization-max", type=float,
                        help="upper bound in percent, beside the target's window")
    parser.add_argument("--pending", help="pending list whose rows may hold open checks")
    parser.add_argument("--pending-prefix", help="key prefix of this run's rows in the pending list")
    args = parser.parse_args()
    try:
        failed = run(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_floorplan: cannot run: {error}")
        return 2
    print(f"check_floorplan: {'FAIL, ' + str(failed) + ' checks' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
