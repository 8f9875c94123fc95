#!/usr/bin/env python3
"""Compare endpoint slack of the layout flow with sign-off's timing report.

Step 1 (--endpoints): list every endpoint of sign-off's sta.tsv for one mode
and corner. Step 2 (--compare): join the flow's slack of those endpoints with
sign-off's, and print the worst setup and hold endpoints of each side with
both figures and their difference.
"""

import argparse
import statistics
import sys

SETUP = ("setup", "recovery", "output setup")
HOLD = ("hold", "removal", "output hold")


def read_signoff(path):
    """Worst setup and hold slack of each endpoint in a sign-off sta.tsv."""
    setup = {}
    hold = {}
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"compare_timing: unparsed line in {path}: {line.strip()}")
            delay, check, value, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
            if delay == "max" and check in SETUP:
                setup[endpoint] = min(value, setup.get(endpoint, value))
            elif delay == "min" and check in HOLD:
                hold[endpoint] = min(value, hold.get(endpoint, value))
            else:
                sys.exit(f"compare_timing: unknown check in {path}: {line.strip()}")
    if not setup or not hold:
        sys.exit(f"compare_timing: {path} has no setup or no hold slack")
    return setup, hold


def read_flow(path):
    setup = {}
    hold = {}
    with open(path) as tsv:
        for line in tsv:
            name, late, early = line.rstrip("\n").split("\t")
            if late == "missing":
                sys.exit(f"compare_timing: the flow's layout has no endpoint {name}")
            setup[name] = float(late)
            hold[name] = float(early)
    return setup, hold


def table(title, signoff, flow, count):
    """The worst endpoints of each side, with both slacks."""
    lines = [title, ""]
    worst_signoff = sorted(signoff, key=signoff.get)[:count]
    worst_flow = sorted(flow, key=flow.get)[:count]
    ends = list(dict.fromkeys(worst_signoff + worst_flow))
    differences = [flow[end] - signoff[end] for end in ends]
    lines.append(f"  worst sign-off {signoff[worst_signoff[0]]:.3f} ns, worst flow {flow[worst_flow[0]]:.3f} ns, "
                 f"flow minus sign-off {flow[worst_flow[0]] - signoff[worst_signoff[0]]:+.3f} ns")
    lines.append(f"  over the {len(ends)} endpoints among the {count} worst of either side: difference "
                 f"median {statistics.median(differences):+.3f}, least {min(differences):+.3f}, "
                 f"most {max(differences):+.3f} ns")
    common = len(set(worst_signoff) & set(worst_flow))
    lines.append(f"  {common} of the {count} worst endpoints are the same on both sides")
    lines.append("")
    lines.append(f"  {'sign-off':>9} {'flow':>9} {'diff':>8}  endpoint (sign-off's {min(count, 10)} worst)")
    for end in worst_signoff[:10]:
        lines.append(f"  {signoff[end]:9.3f} {flow[end]:9.3f} {flow[end] - signoff[end]:+8.3f}  {end}")
    lines.append("")
    return lines, flow[worst_flow[0]] - signoff[worst_signoff[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sta_tsv", help="sign-off's timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--endpoints", help="write the endpoint list here and stop")
    parser.add_argument("--compare", help="the flow's endpoint slacks (flow/endpoint_slacks.tcl)")
    parser.add_argument("--label", default="")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--limit", type=float, default=0.020,
                        help="largest allowed amount by which the flow's worst slack reads better (ns)")
    args = parser.parse_args()

    signoff_setup, signoff_hold = read_signoff(args.sta_tsv)
    if args.endpoints:
        with open(args.endpoints, "w") as out:
            for end in sorted(set(signoff_setup) | set(signoff_hold)):
                out.write(end + "\n")
        return 0

    flow_setup, flow_hold = read_flow(args.compare)
    failed = False
    output = []
    for check, signoff, flow in (("setup", signoff_setup, flow_setup), ("hold", signoff_hold, flow_hold)):
        missing = [end for end in signoff if end not in flow]
        if missing:
            sys.exit(f"compare_timing: {len(missing)} sign-off endpoints have no flow slack, first {missing[0]}")
        flow_known = {end: flow[end] for end in signoff}
        lines, excess = table(f"{args.label} {check}", signoff, flow_known, args.count)
        output += lines
        if excess > args.limit:
            output.append(f"  FAIL: the flow's worst {check} slack reads {excess:.3f} ns better than sign-off's")
            failed = True
    print("\n".join(output))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
