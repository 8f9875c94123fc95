#!/usr/bin/env python3
"""Scales the resistance and capacitance of a SPEF file to an RC corner."""

import argparse
import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def convert(source, target, res_factor, cap_factor):
    section = None
    nets = 0
    for line in source:
        if line.startswith("*D_NET"):
            name, total = line.split()[1:3]
            target.write(f"*D_NET {name} {scale(total, cap_factor)}\n")
            nets += 1
            continue
        if line.startswith("*"):
            section = line.split()[0]
            target.write(line)
            continue
        fields = line.split()
        if section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = scale(fields[-1], cap_factor)
            line = " ".join(fields) + "\n"
        elif section == "*RES" and len(fields) == 4:
            fields[-1] = scale(fields[-1], res_factor)
            line = " ".join(fields) + "\n"
        elif section in ("*CAP", "*RES") and fields:
            raise ValueError(f"unexpected line in {section}: {line.strip()}")
        target.write(line)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="extracted SPEF at nominal RC")
    parser.add_argument("--out", required=True, help="SPEF to write")
    parser.add_argument("--res", type=float, required=True, help="resistance factor")
    parser.add_argument("--cap", type=float, required=True, help="capacitance factor")
    args = parser.parse_args()
    try:
        with open(args.spef) as source, open(args.out, "w") as target:
            nets = convert(source, target, args.res, args.cap)
    except (OSError, ValueError) as error:
        print(f"FAIL spef_corner: {error}")
        return 1
    if nets == 0:
        print(f"FAIL spef_corner: no nets in {args.spef}")
        return 1
    print(f"{args.out}: {nets} nets, resistance x {args.res}, capacitance x {args.cap}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
