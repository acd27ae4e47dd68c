#!/usr/bin/env python3
import argparse
import sys

# A scaled value is written with six significant digits, as the extractor
# writes the typical one.
TOLERANCE = 1e-5


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_spef(path, wanted=None):
    """The capacitance unit, each net's total and the capacitance lines of
    the wanted net (or of none)."""
    unit = None
    totals = {}
    lines = []
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                unit = " ".join(words[1:])
            elif words[0] == "*D_NET":
                net = words[1]
                totals[net] = float(words[2])
                section = None
            elif words[0].startswith("*"):
                section = words[0]
            elif section == "*CAP" and net == wanted:
                lines.append((words[0], tuple(words[1:-1]), float(words[-1])))
    if unit is None or not totals:
        raise ValueError(f"{path}: no capacitance unit or no net read")
    return unit, totals, lines


def close(value, expected):
    return abs(value - expected) <= TOLERANCE * max(abs(expected), 1e-12)


def main():
    parser = argparse.ArgumentParser(description="Check the scaled SPEF of each corner against the typical one.")
    parser.add_argument("--typical", required=True)
    parser.add_argument("--scaled", nargs=3, action="append", required=True, metavar=("CORNER", "SPEF", "FACTOR"))
    args = parser.parse_args()

    report = Report()
    try:
        unit, totals, _ = read_spef(args.typical)
        report.check("typical unit", unit == "1 PF", f"*C_UNIT {unit}")
        net = max(totals, key=totals.get)
        _, _, typical_lines = read_spef(args.typical, net)
        if not typical_lines:
            raise ValueError(f"net {net} has no capacitance line")
        line = max(typical_lines, key=lambda entry: entry[2])
        print(f"net {net}: total {totals[net]:.6g} pF, line {line[0]} {' '.join(line[1])} {line[2]:.6g} pF")

        for corner, path, factor in args.scaled:
            factor = float(factor)
            unit, scaled_totals, scaled_lines = read_spef(path, net)
            report.check(f"{corner} unit", unit == "1 PF", f"*C_UNIT {unit} (1 PF, values scaled)")
            total = scaled_totals.get(net)
            report.check(f"{corner} net total", total is not None and close(total, totals[net] * factor),
                         f"{net} {total} pF, {totals[net] * factor:.6g} expected ({factor} x {totals[net]:.6g})")
            match = [entry for entry in scaled_lines if entry[:2] == line[:2]]
            value = match[0][2] if len(match) == 1 else None
            report.check(f"{corner} capacitance line", value is not None and close(value, line[2] * factor),
                         f"{net} line {line[0]} {value} pF, {line[2] * factor:.6g} expected "
                         f"({factor} x {line[2]:.6g})")
    except (OSError, ValueError, IndexError) as error:
        report.check("check ran to the end", False, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
