#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist and writes the shift patterns for the scan shift testbench."""

import argparse
import os
import random
import re
import sys
from pathlib import Path

CHAINS = 16
FABRIC_CHAIN = 15
CLOCKS = ("core_clk", "fabric_clk")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
RESET_FLOP = re.compile(r"(^|\.)u_\w*reset\w*\.")

TOKEN = re.compile(r"\s*(?:(\\\S+)|//[^\n]*|/\*.*?\*/|([A-Za-z_][\w$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)|(\S))", re.S)


class NetlistError(Exception):
    pass


class Netlist:
    """Instances, nets and ports of one flat module, with each pin's direction from the cell models."""

    def __init__(self, path, top, models):
        self.directions = read_directions(models)
        self.text = Path(path).read_text()
        self.tokens = [(m.start(), m.group(1) or m.group(2) or m.group(3) or m.group(4))
                       for m in TOKEN.finditer(self.text) if m.lastindex]
        self.position = 0
        self.inputs, self.outputs = set(), set()
        self.instances = {}
        modules = []
        while self.position < len(self.tokens):
            if self.take() != "module":
                self.fail("expected module")
            name = self.take()
            modules.append(name)
            if name == top:
                self.module()
            else:
                self.skip_module()
        if top not in modules:
            raise NetlistError(f"{path} has no module {top}")
        nested = sorted({cell for cell, _ in self.instances.values() if cell in modules})
        if nested:
            raise NetlistError(f"{top} is not flat: it instantiates {', '.join(nested)}")

        self.loads, self.driver = {}, {}
        for name, (cell, pins) in self.instances.items():
            ports = self.directions.get(cell)
            if ports is None:
                raise NetlistError(f"no model gives the pins of {cell} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = ports.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise NetlistError(f"{cell} has no pin {pin} ({name})")
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.text, self.tokens = None, None

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][0]
        raise NetlistError(f"line {self.text.count(chr(10), 0, offset) + 1}: {message}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        token = self.tokens[self.position][1]
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_module(self):
        while self.take() != "endmodule":
            pass

    def module(self):
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.fail("assign statements are not supported; the netlist should hold cells only")
            elif re.match(r"^[A-Za-z_]", word):
                self.instance(word)
            else:
                self.fail(f"unexpected '{word}'")

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = range(min(msb, lsb), max(msb, lsb) + 1)
        while True:
            name = self.take()
            bits = [f"{name}[{i}]" for i in width] if width else [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
            if self.take() == ";":
                return

    def instance(self, cell):
        if self.peek() == "#":
            self.fail("parameterized instances are not supported")
        name = self.take().lstrip("\\")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = self.expression()
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def expression(self):
        if self.peek() == ")":
            return [None]
        if self.peek() == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take() == "}":
                    return nets
        token = self.take()
        if "'" in token:
            return [None]
        if self.peek() == "[":
            self.take()
            index = self.take()
            if self.peek() == ":":
                self.fail("part-selects are not supported")
            self.take("]")
            token = f"{token}[{index}]"
        return [token]


def read_directions(paths):
    directions = {}
    for path in paths:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            header = re.match(r"^\s*module\s+(\w+)", line)
            if header:
                module = directions.setdefault(header.group(1), {})
                continue
            port = re.match(r"^\s*(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);", line)
            if module is not None and port:
                for name in port.group(2).split(","):
                    if name.strip():
                        module[name.strip()] = port.group(1)
    if not directions:
        raise NetlistError("the cell models give no modules")
    return directions


def endpoints(netlist, net, parity):
    """Scan data pins and scan outputs that a net reaches through buffers and inverters."""
    found, queue, seen = [], [(net, parity)], set()
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs and current.startswith("scan_out["):
            found.append(("port", current, parity))
        for name, pin in netlist.loads.get(current, []):
            cell, pins = netlist.instances[name]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append(("flop", name, parity))
            elif pin == "A" and PASS_THROUGH.match(cell):
                for out in ("X", "Y"):
                    if pins.get(out):
                        queue.append((pins[out], parity ^ bool(INVERTER.match(cell))))
    return found


def trace_chains(netlist):
    """Each chain as a list of (flop, inversions before its SCD modulo 2), and the chain's own parity."""
    chains, faults = [], []
    flop_count = sum(1 for cell, _ in netlist.instances.values() if SCAN_FLOP.match(cell))
    for kind, ports in (("scan_in", netlist.inputs), ("scan_out", netlist.outputs)):
        bits = sum(1 for port in ports if port.startswith(f"{kind}["))
        if bits != CHAINS:
            faults.append(f"{kind} has {bits} bits for {CHAINS} chains")
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        flops, on_chain, parity = [], set(), None
        if port not in netlist.inputs:
            faults.append(f"chain {index}: no port {port}")
            chains.append((flops, parity))
            continue
        following = endpoints(netlist, port, False)
        while True:
            if len(following) != 1:
                where = f"after {flops[-1][0]}" if flops else f"at {port}"
                kind = "forks" if following else "stops"
                faults.append(f"chain {index} {kind} {where} ({len(flops)} flops)")
                break
            kind, name, inversions = following[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {name}")
                else:
                    parity = inversions
                break
            if name in on_chain or len(flops) > flop_count:
                faults.append(f"chain {index} loops at {name}")
                break
            flops.append((name, inversions))
            on_chain.add(name)
            pins = netlist.instances[name][1]
            following = []
            if pins.get("Q"):
                following += endpoints(netlist, pins["Q"], inversions)
            if pins.get("Q_N"):
                following += endpoints(netlist, pins["Q_N"], not inversions)
        if not flops and parity is not None:
            faults.append(f"chain {index} holds no flop")
        chains.append((flops, parity))

    stitched = {name for flops, _ in chains for name, _ in flops}
    repeated = sum(len(flops) for flops, _ in chains) - len(stitched)
    if repeated:
        faults.append(f"{repeated} flops are on two chains")
    if len(stitched) != flop_count:
        faults.append(f"{flop_count - len(stitched)} of {flop_count} scan flops are on no chain")
    return chains, faults


def clock_of(netlist, net, known):
    """The clock port that a clock net comes from, through buffers, inverters and clock gates."""
    path = []
    while net not in known:
        path.append(net)
        if net in netlist.inputs:
            known[net] = net
            break
        driver = netlist.driver.get(net)
        if driver is None or len(path) > 200:
            known[net] = None
            break
        cell, pins = netlist.instances[driver[0]]
        if PASS_THROUGH.match(cell):
            net = pins.get("A")
        elif CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        else:
            known[net] = f"{driver[0]} ({cell})"
            break
    for step in path:
        known[step] = known[net]
    return known[net]


def check_domains(netlist, chains):
    faults, clocks, known = [], [], {}
    for index, (flops, _) in enumerate(chains):
        wanted = CLOCKS[1] if index == FABRIC_CHAIN else CLOCKS[0]
        found = {}
        for name, _ in flops:
            source = clock_of(netlist, netlist.instances[name][1].get("CLK"), known)
            found.setdefault(source, name)
        clocks.append(wanted)
        if set(found) - {wanted}:
            source = sorted(str(s) for s in found if s != wanted)[0]
            faults.append(f"chain {index} should be on {wanted}, but {len(found)} clock sources drive it,"
                          f" such as {source}")
    return clocks, faults


def plan_patterns(chains, hold_cycles, seed):
    """Scan input bits, expected scan outputs and check masks, cycle by cycle, for every chain."""
    lengths = [len(flops) for flops, _ in chains]
    longest = max(lengths)
    alternating = longest + 32
    hold_start = alternating + longest
    held = alternating + longest + hold_cycles
    cycles = held + longest
    generator = random.Random(seed)

    stream = []
    for flops, _ in chains:
        bits = [(k // 2) % 2 for k in range(alternating)]
        bits += [generator.randint(0, 1) for _ in range(cycles - alternating)]
        stream.append(bits)

    # Zeros held in every reset register over the hold window
    holds, fixed = [], [{} for _ in chains]
    for index, (flops, _) in enumerate(chains):
        for position, (name, inversions) in enumerate(flops, start=1):
            if not RESET_FLOP.search(name):
                continue
            holds.append((index, position, name))
            for k in range(hold_start, hold_start + hold_cycles):
                bit = k - position + 1
                if fixed[index].get(bit, inversions) != inversions:
                    raise NetlistError(f"{name} needs an inverted hold where another reset register"
                                       f" of chain {index} needs a plain one")
                fixed[index][bit] = inversions
                stream[index][bit] = int(inversions)
    if not holds:
        raise NetlistError("no reset pipeline or reset synchronizer register is on the chains")

    words = []
    for k in range(cycles):
        scan_in = expect = check = 0
        for index, (flops, parity) in enumerate(chains):
            scan_in |= stream[index][k] << index
            source = k - lengths[index] + 1
            if source >= 0:
                expect |= (stream[index][source] ^ int(parity)) << index
                check |= 1 << index
        words.append(f"{scan_in:04x}{expect:04x}{check:04x}")
    plan = {"cycles": cycles, "alternating": alternating, "held": held, "hold_start": hold_start}
    return words, plan, holds


def hierarchical(net):
    """A netlist net as seen from the testbench through the instance dut."""
    if not net:
        raise NetlistError("a reset register drives nothing from its Q pin")
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="build folder for the chain report and the patterns")
    parser.add_argument("--top", default="bulawayo_wdf")
    parser.add_argument("--models", action="append", help="Verilog cell models that give pin directions")
    parser.add_argument("--hold-cycles", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = args.models or [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
                             *sorted((kit / "sg13g2_sram" / "verilog").glob("RM_IHPSG13_*_c2_bm_bist.v"))]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_plan.svh", "scan_plan.hex"):
        (out / stale).unlink(missing_ok=True)

    try:
        netlist = Netlist(args.netlist, args.top, models)
        chains, faults = trace_chains(netlist)
        clocks, domain_faults = check_domains(netlist, chains) if not faults else ([], [])
        faults += domain_faults
        if not faults:
            words, plan, holds = plan_patterns(chains, args.hold_cycles, args.seed)
            held_nets = [hierarchical(netlist.instances[name][1].get("Q", "")) for _, _, name in holds]
    except (OSError, NetlistError, ValueError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 2

    report = [f"netlist {args.netlist}"]
    for index, (flops, parity) in enumerate(chains):
        report.append(f"chain {index:2d}: {len(flops)} flops, output {'inverted' if parity else 'plain'}"
                      + (f", {clocks[index]}" if clocks else ""))
    report += [f"FAULT {fault}" for fault in faults]
    if faults:
        (out / "chains.txt").write_text("\n".join(report) + "\n")
        print("\n".join(report[1:]))
        print(f"SCAN CHAINS FAIL: {len(faults)} faults")
        return 1

    report += [f"reset register {name}: chain {index}, flop {position}" for index, position, name in holds]
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    with open(out / "chains.csv", "w") as listing:
        listing.write("chain,position,flop,inverted\n")
        for index, (flops, _) in enumerate(chains):
            for position, (name, inversions) in enumerate(flops, start=1):
                listing.write(f"{index},{position},{name},{int(inversions)}\n")

    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    fabric = sum(1 << i for i, clock in enumerate(clocks) if clock == CLOCKS[1])
    held_fabric = sum(1 << i for i, (index, _, _) in enumerate(holds) if clocks[index] == CLOCKS[1])
    (out / "scan_plan.hex").write_text("\n".join(words) + "\n")
    (out / "scan_plan.svh").write_text(
        f"localparam int CYCLES = {plan['cycles']};\n"
        f"localparam int ALTERNATING_END = {plan['alternating']};\n"
        f"localparam int HELD_END = {plan['held']};\n"
        f"localparam int HOLD_START = {plan['hold_start']};\n"
        f"localparam int HOLD_CYCLES = {args.hold_cycles};\n"
        f"localparam int RESET_REGISTERS = {len(holds)};\n"
        f"localparam int CHAIN_LENGTH [16] = '{{{lengths}}};\n"
        f"localparam logic [15:0] FABRIC_CHAINS = 16'h{fabric:04x};\n"
        f"localparam logic [{len(holds) - 1}:0] FABRIC_RESET_REGISTERS = {len(holds)}'h{held_fabric:x};\n"
        f"`define RESET_REGISTER_OUTPUTS {{{', '.join(reversed(held_nets))}}}\n"
        f"localparam string PLAN_FILE = \"{(out / 'scan_plan.hex').as_posix()}\";\n")
    print("\n".join(report[1:CHAINS + 1]))
    print(f"{len(holds)} reset registers held at 0 for {args.hold_cycles} cycles, "
          f"{plan['cycles']} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
