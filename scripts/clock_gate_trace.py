#!/usr/bin/env python3
"""usage: clock_gate_trace.py --netlist FINAL.v --power INSTANCES.tsv --activity ACTIVITY.tcl [--out FILE.tsv]

For each clock gate of a routed netlist, with its copies taken together: the
copies, the registers below it, the enable's duty on the power run, the power
of the gate cells, of the buffers below them and of the registers. The free
tree of each clock port is given the same way on the last lines.
"""

import argparse
import collections
import re
import sys

GATE_CELL = re.compile(r"^sg13g2_slgcp_\d+$")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$")
COPY_SUFFIX = re.compile(r"_copy\d+$")
CLOCK_PORTS = ("clk", "aclk")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pins = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, instance, body = match.groups()
        instance = instance.lstrip("\\")
        cells[instance] = cell
        pins[instance] = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\").strip()
            pins[instance][pin] = net
            loads[net].append((instance, pin))
    if not cells:
        raise SystemExit(f"{path}: no cell read")
    return cells, pins, loads


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            raise SystemExit(f"{path}: not a per-instance power table")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])
    return power


def read_activity(path):
    activity = {}
    for line in open(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f"{path}: no activity read")
    return activity


def below(net, cells, pins, loads):
    """Registers and tree cells below a clock net, through buffers and inverters."""
    registers, tree, others = [], [], []
    pending = [net]
    while pending:
        for instance, pin in loads[pending.pop()]:
            cell = cells[instance]
            if TREE_CELL.match(cell) and pin == "A":
                tree.append(instance)
                pending.append(pins[instance].get("Y") or pins[instance].get("X"))
            elif pin == "CLK" and re.match(r"^sg13g2_s?df", cell):
                registers.append(instance)
            else:
                others.append(instance)
    return registers, tree, others


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ")[1])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    cells, pins, loads = read_netlist(args.netlist)
    power = read_power(args.power)
    activity = read_activity(args.activity)

    rows = collections.OrderedDict()
    missing = 0
    for instance in sorted(cells):
        if not GATE_CELL.match(cells[instance]):
            continue
        name = COPY_SUFFIX.sub("", instance)
        row = rows.setdefault(name, {"copies": 0, "registers": 0, "duty": 0.0, "gate_w": 0.0,
                                     "tree_w": 0.0, "registers_w": 0.0, "buffers": 0})
        registers, tree, _ = below(pins[instance]["GCLK"], cells, pins, loads)
        if instance not in power or instance + ".GATE" not in activity:
            missing += 1
        row["copies"] += 1
        row["registers"] += len(registers)
        row["duty"] = max(row["duty"], activity.get(instance + ".GATE", (0.0, 0.0))[1])
        row["gate_w"] += power.get(instance, 0.0)
        row["tree_w"] += sum(power.get(cell, 0.0) for cell in tree)
        row["registers_w"] += sum(power.get(register, 0.0) for register in registers)
        row["buffers"] += len(tree)
    if missing:
        print(f"clock_gate_trace: {missing} gate cells have no power or no enable activity", file=sys.stderr)
        return 1

    lines = ["gate\tcopies\tregisters\tduty\tgate_uW\tgated_tree_uW\tregisters_uW\tbuffers"]
    for name, row in rows.items():
        lines.append(f"{name}\t{row['copies']}\t{row['registers']}\t{row['duty']:.4f}\t{row['gate_w'] * 1e6:.2f}\t"
                     f"{row['tree_w'] * 1e6:.2f}\t{row['registers_w'] * 1e6:.2f}\t{row['buffers']}")
    for port in CLOCK_PORTS:
        registers, tree, others = below(port, cells, pins, loads)
        gates = [other for other in others if GATE_CELL.match(cells[other])]
        lines.append(f"free tree {port}\t{len(gates)}\t{len(registers)}\t1.0000\t0.00\t"
                     f"{sum(power.get(cell, 0.0) for cell in tree) * 1e6:.2f}\t"
                     f"{sum(power.get(register, 0.0) for register in registers) * 1e6:.2f}\t{len(tree)}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    else:
        sys.stdout.write(text)
    total = sum(row["copies"] for row in rows.values())
    print(f"clock_gate_trace: {len(rows)} gates, {total} gate cells with copies, "
          f"{sum(row['gate_w'] for row in rows.values()) * 1e3:.3f} mW in gate cells", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
