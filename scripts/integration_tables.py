#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

CORNERS = ("slow", "typ", "fast")
CLOCK_PORTS = ("clk", "aclk")
SPARE = re.compile(r"- (spare_(\d+)_(\S+)) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")


# READERS
def read_def(path):
    layout = {"pins": {}, "spares": []}
    statement = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("- spare_"):
                    match = SPARE.match(stripped)
                    if not match:
                        raise ValueError(f"{path}: cannot read '{stripped}'")
                    name, group, function, master, x, y, orient = match.groups()
                    layout["spares"].append((int(group), function, master, int(x), int(y), orient))
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    layout["die"] = tuple(int(n) for n in re.findall(r"-?\d+", stripped))
                elif re.match(r"PINS\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith("END PINS"):
                break
            statement.append(stripped)
            if stripped.endswith(";"):
                read_pin(layout, " ".join(statement))
                statement = []
    if not layout["pins"] or "dbu" not in layout or len(layout.get("die", ())) != 4:
        raise ValueError(f"{path}: no die, units or pins read")
    return layout


def read_pin(layout, statement):
    name = re.match(r"- (\S+) \+ NET", statement).group(1)
    shapes = []
    for port in statement.split("+ PORT"):
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", port)
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            dx, dy = int(placed.group(1)), int(placed.group(2))
            x0, y0, x1, y1 = (int(value) for value in corners)
            shapes.append((layer, (x0 + dx, y0 + dy, x1 + dx, y1 + dy)))
    if not shapes:
        raise ValueError(f"pin {name} has no placed shape")
    use = re.search(r"\+ USE (\S+)", statement)
    layout["pins"][name] = {
        "direction": re.search(r"\+ DIRECTION (\S+)", statement).group(1),
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
    }


def read_spare_nets(path):
    """{spare cell: {net}} from the connections of the NETS section, each
    statement read up to its first '+', and the nets of the spare tie cells."""
    cells = {}
    ties = set()
    inside = False
    name = None
    collecting = False
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not inside:
                inside = bool(re.match(r"NETS\s+\d+\s*;", stripped))
                continue
            if name is None:
                if stripped.startswith("END NETS"):
                    return cells, ties
                words = stripped.split(None, 2)
                if len(words) < 2 or words[0] != "-":
                    raise ValueError(f"{path}: cannot read '{stripped[:80]}'")
                name = words[1]
                collecting = True
                stripped = words[2] if len(words) > 2 else ""
            if collecting:
                head = re.split(r"[+;]", stripped, maxsplit=1)[0]
                for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    if re.match(r"spare_\d+_tie_\d+$", owner):
                        ties.add(name)
                    elif owner.startswith("spare_"):
                        cells.setdefault(owner, set()).add(name)
                collecting = len(head) == len(stripped)
            if stripped.endswith(";"):
                name = None
    raise ValueError(f"{path}: section NETS not found or not closed")


def read_eco_cells(path):
    """The cells named in the cell column of the ECO list."""
    cells = set()
    header = None
    with open(path) as eco_list:
        for number, line in enumerate(eco_list, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != ["cell", "pin", "old_net", "new_net"]:
                    raise ValueError(f"{path}:{number}: header '{line.strip()}' is not cell, pin, old_net, new_net")
            elif len(fields) != 4 or not all(fields):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            else:
                cells.add(fields[0])
    if header is None:
        raise ValueError(f"{path}: no header")
    return cells


def read_budgets(path):
    """{port: {(kind, bound): (value, clock)}} from a written SDC."""
    budgets = {}
    pattern = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] .*-(min|max) .*"
                         r"\[get_ports \{(\S+)\}\]\s*$")
    with open(path) as sdc:
        for line in sdc:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = pattern.match(line)
            if not match:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            kind, value, clock, bound, port = match.groups()
            budgets.setdefault(port, {})[(kind, bound)] = (float(value), clock)
    if not budgets:
        raise ValueError(f"{path}: no port budget")
    return budgets


def read_latency(paths):
    latency = {}
    pattern = re.compile(r"clock (\S+) corner (\S+) registers (\d+) mean (\S+) earliest (\S+) latest (\S+)$")
    for path in paths:
        with open(path) as report:
            for line in report:
                match = pattern.match(line.strip())
                if not match:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                clock, corner, count, mean, earliest, latest = match.groups()
                latency[(clock, corner)] = (int(count), float(mean), float(earliest), float(latest))
    return latency


def read_chains(path):
    chains = []
    with open(path) as record:
        for line in record:
            words = line.split()
            if words and words[0] == "chain":
                if len(words) != 4:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                chains.append((int(words[1]), words[2], int(words[3])))
    if not chains:
        raise ValueError(f"{path}: no chain read")
    return chains


def read_manifest(path):
    with open(path) as manifest:
        header = dict(line.split(None, 1) for line in manifest.read().split("\n\n")[0].splitlines()
                      if line.startswith(("commit", "dirty")))
    return header["commit"].strip()[:12], header["dirty"].strip()


# TABLES
def edge(layout, box):
    x0, y0, x1, y1 = layout["die"]
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
    return min(distances, key=distances.get)


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def budget_text(budget):
    parts = []
    for kind in ("input", "output"):
        if (kind, "max") in budget:
            maximum = budget[(kind, "max")][0]
            minimum = budget.get((kind, "min"), (None,))[0]
            text = f"{kind} {maximum:.2f}"
            if minimum is not None:
                text += f" (min {minimum:.2f})"
            parts.append(text)
    return ", ".join(parts)


def bit_list(ports):
    indices = sorted(int(re.search(r"\[(\d+)\]$", port).group(1)) for port in ports)
    if len(indices) == 1:
        return f"bit {indices[0]}"
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"bits {indices[-1]}:{indices[0]}"
    return "bits " + ", ".join(str(i) for i in indices)


def pin_rows(layout, func):
    dbu = layout["dbu"]
    groups = {}
    order = []
    for port, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = base_name(port)
        if name not in groups:
            order.append(name)
        groups.setdefault(name, []).append(port)

    rows = []
    for name in sorted(order, key=lambda n: (edge(layout, layout["pins"][groups[n][0]]["shapes"][0][1]), n)):
        ports = groups[name]
        pins = [layout["pins"][port] for port in ports]
        directions = {pin["direction"].lower() for pin in pins}
        boxes = [box for pin in pins for _, box in pin["shapes"]]
        edges = sorted({edge(layout, box) for box in boxes})
        layers = sorted({layer for pin in pins for layer, _ in pin["shapes"]})
        horizontal = edges[0] in ("south", "north")
        along = [((box[0] + box[2]) / 2 if horizontal else (box[1] + box[3]) / 2) / dbu for box in boxes]
        axis = "x" if horizontal else "y"
        position = f"{axis} {min(along):.2f}" if len(set(along)) == 1 else \
            f"{axis} {min(along):.2f} to {max(along):.2f}"
        indices = [int(re.search(r"\[(\d+)\]$", port).group(1)) for port in ports if port.endswith("]")]
        label = f"``{name}[{max(indices)}:{min(indices)}]``" if indices else f"``{name}``"
        if name in CLOCK_PORTS:
            clock, budget = "(clock)", "none"
        else:
            found = [func.get(port) for port in ports]
            if any(entry is None for entry in found):
                raise ValueError(f"{name}: a bit has no budget in the functional constraints")
            bits = {}
            for port, entry in zip(ports, found):
                for clock_name in {clock_name for _, clock_name in entry.values()}:
                    bits.setdefault(clock_name, []).append(port)
            texts = sorted({budget_text(entry) for entry in found})
            if len(bits) == 1:
                clock = f"``{next(iter(bits))}``"
            else:
                clock = ", ".join(f"``{c}`` ({bit_list(bits[c])})" for c in sorted(bits))
            budget = "; ".join(texts)
        rows.append([label, "/".join(sorted(directions)), str(len(ports)), "/".join(edges), ", ".join(layers),
                     position, clock, budget])
    return rows


def supply_rows(layout):
    dbu = layout["dbu"]
    rows = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = sorted({box for _, box in pin["shapes"] if box[2] - box[0] > 10 * (box[3] - box[1])},
                        key=lambda box: box[1])
        centres = sorted({(box[1] + box[3]) / 2 for box in straps})
        pitch = statistics.median(b - a for a, b in zip(centres, centres[1:])) / dbu if len(centres) > 1 else 0
        widths = sorted({(box[3] - box[1]) / dbu for box in straps})
        layers = sorted({layer for layer, _ in pin["shapes"]})
        rows.append([f"``{name}``", pin["use"].lower(), ", ".join(layers), str(len(centres)),
                     f"{pitch:.2f}", ", ".join(f"{w:.2f}" for w in widths),
                     f"y {centres[0] / dbu:.2f} to {centres[-1] / dbu:.2f}"])
    if not rows:
        raise ValueError("no supply pin read")
    return rows


def shift_sentence(shift):
    values = sorted({f"{value:.1f}" for entry in shift.values() for (kind, bound), (value, _) in entry.items()
                     if bound == "max"})
    return (f"In shift mode every port but the clocks has a budget of {' or '.join(values)} ns, "
            f"and the minimum is 0 ns.")


def write_pins(path, source, layout, func, shift):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    lines = [
        ".. Generated by scripts/integration_tables.py (make integration-doc). Do not edit.",
        "",
        f"This table is generated by ``make integration-doc`` from the routed database of {source}. The die is "
        f"{(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um with its origin at the south-west corner, and a "
        f"position is the centre of the pin along its edge, in um. Budgets are the functional "
        f"mode's input and output delays in ns, counted from the clock as the hand-off constraints give it.",
        "",
    ]
    lines += list_table([16, 8, 6, 8, 14, 18, 8, 22],
                        ["Port", "Direction", "Width", "Edge", "Layer", "Position", "Clock", "Budget (ns)"],
                        pin_rows(layout, func))
    lines += ["", shift_sentence(shift), "", "The supply pins are straps that run east and west:", ""]
    lines += list_table([10, 10, 12, 8, 10, 10, 20],
                        ["Net", "Use", "Layer", "Straps", "Pitch (um)", "Width (um)", "Position"],
                        supply_rows(layout))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_clocks(path, source, latency):
    rows = []
    counts = {}
    for corner in CORNERS:
        row = [corner]
        means = {}
        for clock in CLOCK_PORTS:
            if (clock, corner) not in latency:
                raise ValueError(f"no insertion delay of {clock} at the {corner} corner")
            count, mean, earliest, latest = latency[(clock, corner)]
            counts.setdefault(clock, set()).add(count)
            means[clock] = mean
            row.append(f"{mean:.3f} ({earliest:.3f} to {latest:.3f})")
        row.append(f"{means['clk'] - means['aclk']:+.3f}")
        rows.append(row)
    registers = " and ".join(f"{'/'.join(str(c) for c in sorted(counts[clock]))} registers of ``{clock}``"
                             for clock in CLOCK_PORTS)
    lines = [
        ".. Generated by scripts/integration_tables.py (make integration-doc). Do not edit.",
        "",
        f"This table is generated by ``make integration-doc`` from the timing sessions of {source}. "
        f"The insertion delay of each clock's own tree runs from its port to the clock pins of its "
        f"registers ({registers}) in the functional mode. Each register "
        f"is taken midway between its early and late arrival, and the SRAMs and clock gates are left out.",
        "",
    ]
    lines += list_table([10, 26, 26, 16],
                        ["Corner", "clk mean (earliest to latest), ns", "aclk mean (earliest to latest), ns",
                         "clk less aclk, ns"], rows)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_scan(path, source, chains, shift):
    rows = []
    for index, clock, length in chains:
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            clocks = {clock_name for _, clock_name in shift.get(port, {}).values()}
            if clocks != {clock}:
                raise ValueError(f"{port} is timed on {sorted(clocks)} in shift mode, not on {clock}")
        rows.append([str(index), f"``{clock}``", str(length), f"``scan_in[{index}]``", f"``scan_out[{index}]``"])
    lines = [
        ".. Generated by scripts/integration_tables.py (make integration-doc). Do not edit.",
        "",
        f"This table is generated by ``make integration-doc`` from the record of the stitching step in {source}. "
        f"The {len(chains)} chains hold {sum(length for _, _, length in chains)} flops in all.",
        "",
    ]
    lines += list_table([8, 10, 10, 16, 16], ["Chain", "Clock", "Flops", "Input", "Output"], rows)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def spare_use(layout, spare_nets, tie_nets, eco_cells):
    """The spare cells that reach a net other than a spare tie net, by group,
    after checking them against the ECO list."""
    cells = {f"spare_{group:02d}_{function}" for group, function, *_ in layout["spares"]
             if not function.startswith("tie")}
    used = {cell for cell in cells if spare_nets.get(cell, set()) - tie_nets}
    listed = {cell for cell in eco_cells if cell.startswith("spare_") and not re.match(r"spare_\d+_tie_", cell)}
    if used - listed:
        raise ValueError(f"spare cells in use but not in the ECO list: {', '.join(sorted(used - listed))}")
    if listed - used:
        raise ValueError(f"spare cells in the ECO list but not in use: {', '.join(sorted(listed - used))}")
    groups = {}
    for cell in used:
        group, function = re.match(r"spare_(\d+)_(\S+)$", cell).groups()
        groups.setdefault(int(group), set()).add(function)
    return groups


def write_spares(path, source, layout, used):
    dbu = layout["dbu"]
    groups = {}
    for group, function, master, x, y, orient in layout["spares"]:
        groups.setdefault(group, []).append((x, function, master, y, orient))
    if not groups:
        raise ValueError("no spare cell in the routed database")
    first = sorted(groups[min(groups)])
    cells = [f"``{master}`` ({function})" for _, function, master, _, _ in first]
    rows = []
    for group in sorted(groups):
        members = sorted(groups[group])
        if [(function, master) for _, function, master, _, _ in members] != \
                [(function, master) for _, function, master, _, _ in first]:
            raise ValueError(f"spare group {group} holds other cells than group {min(groups)}")
        ys = {y for _, _, _, y, _ in members}
        if len(ys) != 1:
            raise ValueError(f"spare group {group} spans more than one row")
        west = members[0][0]
        rows.append([f"``spare_{group:02d}``", f"{west / dbu:.2f}", f"{ys.pop() / dbu:.2f}", members[0][4]])
    count = sum(1 for _, function, *_ in layout["spares"] if not function.startswith("tie"))
    lines = [
        ".. Generated by scripts/integration_tables.py (make integration-doc). Do not edit.",
        "",
        f"This table is generated by ``make integration-doc`` from the routed database of {source}. "
        f"It holds {len(groups)} spare groups, {count} cells and their tie cells in all. Each group stands in "
        f"one row, from west to east: {', '.join(cells)}. Each cell is named after its group and function "
        f"(``spare_07_nand2``), and the position is the south-west corner of the group's first cell, in um.",
        "",
    ]
    lines += list_table([14, 14, 14, 12], ["Group", "x", "y", "Orientation"], rows)

    functions = [function for _, function, _, _, _ in first if not function.startswith("tie")]
    total = sum(len(found) for found in used.values())
    counts = [f"{function} {sum(function in found for found in used.values())}" for function in functions
              if any(function in found for found in used.values())]
    if not used:
        lines += ["", f"No spare cell is connected beyond its tie nets, so all {count} are left for a "
                      f"functional ECO."]
    else:
        lines += ["", f"A functional ECO of this layout uses {total} spare cells ({', '.join(counts)}) in "
                      f"{len(used)} groups and leaves {count - total}. These are the cells that the routed "
                      f"database connects beyond their tie nets, and each of them is named in the ECO list:", ""]
        lines += list_table([14, 30, 30], ["Group", "Used by the ECO", "Left"],
                            [[f"``spare_{group:02d}``", ", ".join(f for f in functions if f in used[group]),
                              ", ".join(f for f in functions if f not in used[group]) or "none"]
                             for group in sorted(used)])
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pin, clock, scan and spare tables of the integration notes.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--latency", nargs="+", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--eco-list", default="eco/eco_list.tsv")
    args = parser.parse_args()

    try:
        commit, dirty = read_manifest(args.manifest)
        source = f"the hand-off of commit {commit}" + (" with uncommitted changes" if dirty == "yes" else "")
        layout = read_def(args.def_path)
        func = read_budgets(args.func_sdc)
        shift = read_budgets(args.shift_sdc)
        latency = read_latency(args.latency)
        write_pins(args.pins, source, layout, func, shift)
        write_clocks(args.clocks, source, latency)
        write_scan(args.scan, source, read_chains(args.chains), shift)
        spare_nets, tie_nets = read_spare_nets(args.def_path)
        used = spare_use(layout, spare_nets, tie_nets, read_eco_cells(args.eco_list))
        write_spares(args.spares, source, layout, used)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"integration tables: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    print(f"wrote {args.pins}, {args.clocks}, {args.scan} and {args.spares} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
