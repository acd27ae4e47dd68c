#!/usr/bin/env python3

import argparse
import csv
import pathlib
import statistics
import sys


def signoff_slacks(folder, side):
    """{endpoint: slack} from a sign-off timing session's facts."""
    path = pathlib.Path(folder) / "sta.tsv"
    if not path.exists():
        sys.exit(f"timing_correlation: {path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"timing_correlation: cannot read {path}: {line}")
        if fields[1] == side:
            end = fields[5]
            slacks[end] = min(float(fields[4]), slacks.get(end, float("inf")))
    if not slacks:
        sys.exit(f"timing_correlation: {path} holds no {side} slack")
    return slacks


def flow_slacks(path, corner, check):
    slacks = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            if row["corner"] == corner and row["check"] == check:
                slacks[row["endpoint"]] = min(float(row["slack_ns"]), slacks.get(row["endpoint"], float("inf")))
    if not slacks:
        sys.exit(f"timing_correlation: {path} holds no {check} slack at {corner}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-slow", required=True, help="sign-off timing folder of the main mode at the slow corner")
    parser.add_argument("--signoff-fast", required=True, help="sign-off timing folder of the main mode at the fast corner")
    parser.add_argument("--flow", required=True, help="endpoint slacks of the flow at global route")
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    summary = []
    for check, corner, side, folder in (("setup", "slow", "max", args.signoff_slow),
                                        ("hold", "fast", "min", args.signoff_fast)):
        signed = signoff_slacks(folder, side)
        estimated = flow_slacks(args.flow, corner, check)
        worst = sorted(signed, key=signed.get)[:args.count]
        missing = [end for end in worst if end not in estimated]
        if missing:
            sys.exit(f"timing_correlation: the flow has no {check} slack at {missing[0]} and {len(missing) - 1} more")
        differences = [estimated[end] - signed[end] for end in worst]
        summary.append((check, corner, len(worst), statistics.mean(differences), max(differences),
                        min(differences), signed[worst[0]], estimated[worst[0]]))
        lines += [f"{check.capitalize()} at the {corner} corner", "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - Endpoint", "     - Sign-off (ns)", "     - Flow (ns)", "     - Flow less sign-off (ns)"]
        for end, difference in zip(worst, differences):
            lines += [f"   * - ``{end}``", f"     - {signed[end]:+.3f}", f"     - {estimated[end]:+.3f}",
                      f"     - {difference:+.3f}"]
        lines.append("")

    head = [".. list-table::", "   :header-rows: 1", "",
            "   * - Check", "     - Corner", "     - Endpoints", "     - Mean (ns)", "     - Most optimistic (ns)",
            "     - Most pessimistic (ns)", "     - Worst sign-off (ns)", "     - Flow there (ns)"]
    for check, corner, count, mean, most, least, signed, estimated in summary:
        head += [f"   * - {check}", f"     - {corner}", f"     - {count}", f"     - {mean:+.3f}", f"     - {most:+.3f}",
                 f"     - {least:+.3f}", f"     - {signed:+.3f}", f"     - {estimated:+.3f}"]
    note = [".. Written by scripts/timing_correlation.py (make correlation): the flow's slack at global",
            "   route against a sign-off run's, on the worst endpoints of each check.", ""]
    pathlib.Path(args.out).write_text("\n".join(note + head + [""] + lines))
    print("\n".join(head))


if __name__ == "__main__":
    main()
