#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TOTAL = re.compile(rf"^(\*D_NET\s+\S+\s+)({NUMBER})(\s*)$")
GROUND = re.compile(rf"^(\s*\d+\s+\S+\s+)({NUMBER})(\s*)$")
COUPLING = re.compile(rf"^(\s*\d+\s+\S+\s+\S+\s+)({NUMBER})(\s*)$")


def scaled(match, factor):
    head, value, tail = match.groups()
    return f"{head}{float(value) * factor:.6g}{tail}"


def scale(source, target, factor):
    """Copy a SPEF and multiply every capacitance by factor, in the unit of
    its header, which must be 1 PF."""
    section = None
    units = 0
    nets = 0
    values = 0
    for line in source:
        line = line.rstrip("\n")
        stripped = line.strip()
        if stripped.startswith("*C_UNIT"):
            if stripped.split()[1:] != ["1", "PF"]:
                raise ValueError(f"capacitance unit is '{stripped}', not '*C_UNIT 1 PF'")
            units += 1
        elif stripped.startswith("*D_NET"):
            match = TOTAL.match(line)
            if not match:
                raise ValueError(f"unread net header: {stripped[:80]}")
            line = scaled(match, factor)
            nets += 1
            section = None
        elif stripped.startswith("*R_NET"):
            raise ValueError("reduced nets (*R_NET) are not scaled")
        elif stripped.startswith("*"):
            section = stripped.split()[0]
        elif section == "*CAP" and stripped:
            match = COUPLING.match(line) or GROUND.match(line)
            if not match:
                raise ValueError(f"unread capacitance line: {stripped[:80]}")
            line = scaled(match, factor)
            values += 1
        target.write(line + "\n")
    if units != 1:
        raise ValueError(f"{units} capacitance units in the header")
    if nets == 0:
        raise ValueError("no net found")
    return nets, values


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitance of a SPEF for another corner.")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        with open(args.source) as source, open(args.target, "w") as target:
            nets, values = scale(source, target, args.factor)
    except (OSError, ValueError) as error:
        print(f"{args.source}: {error}", file=sys.stderr)
        return 1
    print(f"{args.target}: {nets} nets and {values} capacitances scaled by {args.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
