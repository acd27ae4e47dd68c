#!/usr/bin/env python3
import argparse
import os
import re
import sys

SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
COLUMN = [
    ("u_equalizer/u_coef_store/u_c0", "N"),
    ("u_equalizer/u_coef_store/u_c1", "FS"),
    ("u_equalizer/u_coef_store/u_c2", "N"),
    ("u_equalizer/u_coef_store/u_c3", "FS"),
]
FIFO_PAIR = [
    ("u_sample_fifo/u_f1", "N"),
    ("u_sample_fifo/u_f0", "FS"),
]
DECISION_SRAM = "u_equalizer/u_coef_store/u_c4"
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
ALL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# TARGETS
# Utilization is the cells' area over the core area that the SRAMs, their
# halos and the keep-out leave free, as the statement of work defines it, so
# the cell-free lanes and every other placement blockage count as free.
# Placement merges tie cells and adds port buffers, the scan-enable tree and
# repair buffers, so the band allows half a point below the target of 54%
# and three above. A figure outside it is a miss, which the check accepts
# only while signoff/pending lists it under UTILIZATION_PENDING.
UTILIZATION = (53.5, 57.0)
UTILIZATION_PENDING = "utilization"
ASPECT_RATIO = (1.28, 1.32)
KEEPOUT_UM = 300.0
# The coefficient channels share what the column leaves of the core height,
# the lower one LOWER_CHANNEL_SHARE of it, since every net from the lower
# channel to the rest of the die crosses the corridor beside F1. Both must
# stay wide enough for the nets that leave them. The FIFO channel is sized
# for the 330 nets of its mouth.
COEFFICIENT_CHANNEL_MIN_UM = 200.0
LOWER_CHANNEL_SHARE = 0.35
FIFO_CHANNEL_UM = (130.0, 150.0)
HALO_UM = 10.0
ROW_UM = 3.78
CHAINS = 8
# The chip team's top level is built round the pins of release 1.3.
PIN_LIST = "flow/pins_release_1_3.tsv"
PIN_COLUMNS = ["pin", "direction", "layer", "shape_x_low", "shape_y_low", "shape_x_high", "shape_y_high",
               "x", "y", "x_um", "y_um", "orientation", "edge"]
# Every data input drives one buffer of its own in front of its pin, and
# the capture register of each bit of a coefficient SRAM stands by the two
# read pins that it takes (A_DOUT[i] and A_DOUT[i+32]). The east pins lie
# 40 um from the core, so a port buffer may stand 50 um from its pin.
CLOCK_PORTS = ("clk", "aclk")
PORT_BUFFER_UM = 50.0
CAPTURE_UM = 60.0
COEFFICIENT_SRAMS = [f"u_equalizer/u_coef_store/u_c{memory}" for memory in range(5)]
SETTINGS = {
    "FLOORPLAN_UTILIZATION": "0.54",
    "FLOORPLAN_ASPECT_RATIO": "1.3",
    "FLOORPLAN_KEEPOUT": "300",
    "FLOORPLAN_HALO": "10",
    "MAX_ROUTING_LAYER": "Metal5",
    "FLOORPLAN_LOWER_CHANNEL_SHARE": "0.35",
}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.misses = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def miss(self, name, detail, key):
        print(f"MISS {name}: {detail}; listed in signoff/pending as {key}")
        self.misses.append(f"{name} ({key})")


# READERS
def read_pending(path):
    """The keys of the pending list, one row a line with its reason."""
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    outputs = {}
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                    inputs[macro] = set()
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "INPUT":
                    inputs[macro].add(pin)
    return sizes, outputs, inputs


def read_macro_pins(paths, macro):
    """{pin: (x0, y0, x1, y1)} in um for one macro, each the box round the
    rectangles of the pin's ports."""
    boxes = {}
    for path in paths:
        inside = False
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    inside = words[1] == macro
                elif not inside:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    pin = None
                elif words[0] == "RECT" and pin:
                    x0, y0, x1, y1 = (float(n) for n in words[1:5])
                    box = boxes.get(pin, (x0, y0, x1, y1))
                    boxes[pin] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    if not boxes:
        raise ValueError(f"no pin of {macro} in {paths}")
    return boxes


def read_pin_list(path):
    """The pin list as its units and {pin: (layer, shape, point, orientation)},
    shape and point in DEF units."""
    units = None
    header = None
    pins = {}
    with open(path) as pin_list:
        for number, line in enumerate(pin_list, 1):
            match = re.match(r"# DEF units per um: (\d+)$", line.strip())
            if match:
                units = int(match.group(1))
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != PIN_COLUMNS:
                    raise ValueError(f"{path}:{number}: header is not {', '.join(PIN_COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(PIN_COLUMNS) or not all(fields) or fields[0] in pins:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                shape = tuple(int(n) for n in fields[3:7])
                point = (int(fields[7]), int(fields[8]))
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'") from None
            pins[fields[0]] = (fields[2], shape, point, fields[11])
    if units is None or header is None or not pins:
        raise ValueError(f"{path}: no units line, header or pin")
    return units, pins


def def_statements(path, section):
    """Yield the statements of one DEF section, each joined to one string."""
    inside = False
    statement = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not inside:
                if re.match(rf"{section}\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith(f"END {section}"):
                return
            statement.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(statement)
                statement = []
    raise ValueError(f"section {section} not found or not closed")


def read_def(path):
    layout = {"rows": [], "components": {}, "fixed": set(), "pins": {}, "blockages": [], "nets": {}, "special": [],
              "inputs": set(), "pin_shapes": {}, "supply_pins": set()}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                words = line.split()
                layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS"):
                break
    for statement in def_statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise ValueError(f"unplaced or unread component: {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        layout["components"][name] = (master, int(x), int(y), orient)
        if status == "FIXED":
            layout["fixed"].add(name)
    for statement in def_statements(path, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        placed = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        layout["pins"][name] = (net, layers, [(int(x), int(y)) for x, y in placed], special)
        if "+ DIRECTION INPUT" in statement:
            layout["inputs"].add(name)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        points = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        layout["pin_shapes"][name] = ([(layer, *(int(n) for n in corners)) for layer, *corners in shapes],
                                      [(int(x), int(y), orient) for x, y, orient in points])
        if special or re.search(r"\+ USE (POWER|GROUND)", statement):
            layout["supply_pins"].add(name)
    for statement in def_statements(path, "BLOCKAGES"):
        box = tuple(int(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", statement)[0] +
                    re.findall(r"\( (-?\d+) (-?\d+) \)", statement)[1])
        layer = re.search(r"- LAYER (\S+)", statement)
        kind = layer.group(1) if layer else ("SOFT" if "+ SOFT" in statement
                                             else "PARTIAL" if "+ PARTIAL" in statement else "PLACEMENT")
        layout["blockages"].append((kind, box))
    layout["nets"] = read_connections(path)
    for statement in def_statements(path, "SPECIALNETS"):
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ ((?:\( \S+ \S+ \) ?){2})", statement):
            coordinates = [int(n) for n in re.findall(r"-?\d+", points)]
            half = int(width) // 2
            layout["special"].append((layer, (min(coordinates[0], coordinates[2]) - half,
                                              min(coordinates[1], coordinates[3]) - half,
                                              max(coordinates[0], coordinates[2]) + half,
                                              max(coordinates[1], coordinates[3]) + half)))
    return layout


def read_connections(path):
    """{net: [(owner, pin)]} from the NETS section. Only the part of each
    statement before its first '+' is parsed, so routing is skipped."""
    nets = {}
    declared = None
    name = None
    collecting = False
    with open(path) as def_file:
        for line in def_file:
            if declared is None:
                match = re.match(r"NETS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            stripped = line.strip()
            if name is None:
                if stripped.startswith("END NETS"):
                    if len(nets) != declared:
                        raise ValueError(f"{path}: {len(nets)} nets read, {declared} declared")
                    return nets
                words = stripped.split(None, 2)
                if len(words) < 2 or words[0] != "-":
                    raise ValueError(f"{path}: cannot read net statement '{stripped[:80]}'")
                name = words[1]
                if name in nets:
                    raise ValueError(f"{path}: net {name} declared twice")
                nets[name] = []
                collecting = True
                stripped = words[2] if len(words) > 2 else ""
            if collecting:
                head = re.split(r"[+;]", stripped, maxsplit=1)[0]
                pairs = re.findall(r"\( (\S+) (\S+) \)", head)
                if re.sub(r"\( \S+ \S+ \)", "", head).strip():
                    raise ValueError(f"{path}: cannot read connections of {name}: '{head.strip()[:80]}'")
                nets[name].extend(pairs)
                collecting = len(head) == len(stripped)
            if stripped.endswith(";"):
                name = None
    raise ValueError(f"{path}: section NETS not found or not closed")


def def_name(name):
    """A name as the DEF writes it, with its brackets escaped."""
    return re.sub(r"\\?([\[\]])", r"\\\1", name)


def read_eco_list(path):
    """The ECO list as {(cell, pin): (old_net, new_net)}, names as in the DEF
    and None for an open output."""
    rows = {}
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
                continue
            if len(fields) != 4 or not all(field and field == field.strip() and " " not in field
                                           for field in fields):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            cell, pin, old_net, new_net = fields
            key = (def_name(cell), pin)
            if key in rows:
                raise ValueError(f"{path}:{number}: {cell}/{pin} listed twice")
            if old_net == new_net:
                raise ValueError(f"{path}:{number}: {cell}/{pin} keeps its net")
            rows[key] = tuple(None if net == "-" else def_name(net) for net in (old_net, new_net))
    if header is None:
        raise ValueError(f"{path}: no header")
    return rows


# GEOMETRY
def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def component_box(layout, sizes, name):
    master, x, y, orient = layout["components"][name]
    width, height = sizes[master]
    dbu = layout["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def find_sram(layout, path):
    found = [name for name, (master, *_) in layout["components"].items()
             if master == SRAM_MASTER and name.replace(".", "/").startswith(path + "/")]
    if len(found) != 1:
        raise ValueError(f"expected one SRAM under {path}, found {len(found)}")
    return found[0]


# CONNECTIVITY
class Netlist:
    def __init__(self, layout, outputs):
        self.layout = layout
        self.outputs = outputs
        self.net_of = {}
        for net, pins in layout["nets"].items():
            for owner, pin in pins:
                self.net_of[(owner, pin)] = net

    def master(self, component):
        return self.layout["components"][component][0]

    def driver(self, net):
        for owner, pin in self.layout["nets"].get(net, []):
            if owner == "PIN":
                if self.layout["pins"].get(pin, (None, [], [], False))[0] == net and pin in self.layout["inputs"]:
                    return ("PIN", pin)
            elif pin in self.outputs.get(self.master(owner), ()):
                return (owner, pin)
        return None

    def trace(self, net, through_gates=False):
        """Follow a net back through buffers, hold delay cells, inverters (and
        clock gates) to a port or a cell pin, and count the inversions on the
        way."""
        inversions = 0
        for _ in range(64):
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions
            owner, pin = driver
            master = self.master(owner)
            if re.match(r"sg13g2_(buf|clkbuf|dlygate4sd\d)_", master):
                net = self.net_of.get((owner, "A"))
            elif re.match(r"sg13g2_inv_", master):
                net = self.net_of.get((owner, "A"))
                inversions += 1
            elif through_gates and re.match(r"sg13g2_s?lgcp_", master):
                net = self.net_of.get((owner, "CLK"))
            else:
                return driver, inversions
            if net is None:
                return None, inversions
        return None, inversions


# CHECKS
def check_settings(report, settings):
    for name, value in SETTINGS.items():
        report.check(f"setting {name}", settings.get(name) == value,
                     f"{settings.get(name)} (target {value})")
    channel = float(settings.get("FLOORPLAN_FIFO_CHANNEL", "nan"))
    report.check("setting FLOORPLAN_FIFO_CHANNEL", FIFO_CHANNEL_UM[0] <= channel <= FIFO_CHANNEL_UM[1],
                 f"{channel} um (about 140)")
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        layers = settings.get(name, "").split()
        report.check(f"setting {name}", bool(layers) and all(l in SIGNAL_LAYERS for l in layers),
                     f"{' '.join(layers)} (pins on Metal2 to Metal5)")


def halo_boxes(layout, sizes):
    """The halo of each SRAM on the three sides where no pins face. The
    pins lie on the lower edge of the unturned SRAM."""
    dbu = layout["dbu"]
    halo = round(HALO_UM * dbu)
    boxes = []
    for name, (master, x, y, orient) in layout["components"].items():
        if master != SRAM_MASTER:
            continue
        if orient not in ("N", "FN", "S", "FS"):
            raise ValueError(f"{name} is turned {orient}, so its halo is not known")
        x0, y0, x1, y1 = component_box(layout, sizes, name)
        back = (x0 - halo, y1, x1 + halo, y1 + halo) if orient in ("N", "FN") else (x0 - halo, y0 - halo, x1 + halo, y0)
        boxes += [back, (x0 - halo, y0, x0, y1), (x1, y0, x1 + halo, y1)]
    return boxes


def check_outline(report, layout, sizes, spare_prefix, pending):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    aspect = width / height
    report.check("outline aspect ratio", ASPECT_RATIO[0] <= aspect <= ASPECT_RATIO[1],
                 f"{width:.2f} x {height:.2f} um, {aspect:.3f} (about 1.3)")

    rows = layout["rows"]
    site_width = 0.48 * dbu
    row_height = 3.78 * dbu
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * site_width for r in rows), max(r[1] + row_height for r in rows))
    layout["core"] = core

    # SRAMs, halos and keep-out, within the core
    keepout_size = round(KEEPOUT_UM * dbu)
    blocked = [component_box(layout, sizes, name) for name, (master, *_) in layout["components"].items()
               if master == SRAM_MASTER]
    blocked += halo_boxes(layout, sizes)
    blocked.append((x1 - keepout_size, y1 - keepout_size, x1, y1))
    placement_blocked = blocked + [box for kind, box in layout["blockages"] if kind == "PLACEMENT"]

    def inside_core(boxes):
        boxes = [(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])) for b in boxes]
        return [b for b in boxes if b[0] < b[2] and b[1] < b[3]]

    blocked_area = union_area(inside_core(blocked))
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked_area
    lane_area = union_area(inside_core(placement_blocked)) - blocked_area
    areas = {"logic": 0.0, "spare": 0.0}
    for name, (master, *_) in layout["components"].items():
        if master != SRAM_MASTER and not re.match(r"sg13g2_(fill|decap)", master):
            kind = "spare" if name.startswith(spare_prefix) else "logic"
            areas[kind] += sizes[master][0] * sizes[master][1] * dbu * dbu
    utilization = 100.0 * areas["logic"] / free
    met = UTILIZATION[0] <= utilization <= UTILIZATION[1]
    name = "utilization of the free area"
    detail = (f"{utilization:.2f}% of {free / dbu / dbu:,.0f} um2 that the SRAMs, their halos and the keep-out "
              f"leave free, of which the lanes and other placement blockages take {lane_area / dbu / dbu:,.0f} um2 "
              f"(target 54%, accepted {UTILIZATION[0]} to {UTILIZATION[1]}); "
              f"spare cells and their ties another {100.0 * areas['spare'] / free:.2f}%")
    if met and UTILIZATION_PENDING in pending:
        report.check(name, False, f"{detail}; met, but signoff/pending still lists it as {UTILIZATION_PENDING}")
    elif met:
        report.check(name, True, detail)
    elif UTILIZATION_PENDING in pending:
        report.miss(name, detail, UTILIZATION_PENDING)
    else:
        report.check(name, False, f"{detail}; missed and not listed in signoff/pending")


def check_keepout(report, layout, sizes, where=""):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    size = round(KEEPOUT_UM * dbu)
    keepout = (x1 - size, y1 - size, x1, y1)
    placement = [box for kind, box in layout["blockages"] if kind == "PLACEMENT"]
    report.check(f"keep-out placement blockage{where}", keepout in placement,
                 f"{KEEPOUT_UM:.0f} x {KEEPOUT_UM:.0f} um at the north-east corner")
    for layer in ALL_LAYERS:
        report.check(f"keep-out blocks {layer}{where}", (layer, keepout) in layout["blockages"],
                     "routing blockage over the keep-out")
    intruders = [name for name in layout["components"] if overlap(component_box(layout, sizes, name), keepout)]
    report.check(f"keep-out holds no cell{where}", not intruders,
                 f"{len(intruders)} cells inside, such as {intruders[:3]}")
    rows = [r for r in layout["rows"] if overlap((r[0], r[1], r[0] + r[2] * 480, r[1] + 3780), keepout)]
    report.check(f"keep-out holds no row{where}", not rows, f"{len(rows)} rows reach into it")
    wires = [(layer, box) for layer, box in layout["special"] if overlap(box, keepout)]
    report.check(f"keep-out holds no supply wire{where}", not wires,
                 f"{len(wires)} shapes inside, such as {wires[:2]}")
    layout["keepout"] = keepout


def check_macros(report, layout, sizes):
    dbu = layout["dbu"]
    core = layout["core"]
    row = round(ROW_UM * dbu)
    site = round(0.48 * dbu)
    boxes = {}
    for path, orient in COLUMN + FIFO_PAIR + [(DECISION_SRAM, "N")]:
        name = find_sram(layout, path)
        actual = layout["components"][name][3]
        report.check(f"orientation of {path}", actual == orient and actual in ("N", "FS"),
                     f"{actual} (expected {orient}; only R0 or MX)")
        boxes[path] = component_box(layout, sizes, name)

    column = [boxes[path] for path, _ in COLUMN]
    report.check("west column in one line west of the middle", len({box[0] for box in column}) == 1
                 and column[0][2] < (core[0] + core[2]) / 2,
                 f"x = {[box[0] / dbu for box in column]} um, core from {core[0] / dbu} um")
    order = all(upper[1] > lower[3] for upper, lower in zip(column, column[1:]))
    report.check("west column order C0 C1 C2 C3 from the top", order, "each SRAM above the next")
    report.check("C0 hangs from the top of the core", 0 <= core[3] - column[0][3] < row,
                 f"top at {column[0][3] / dbu:.2f} um, core to {core[3] / dbu:.2f} um")
    report.check("C3 stands on the south edge of the core", 0 <= column[-1][1] - core[1] < row,
                 f"bottom at {column[-1][1] / dbu:.2f} um, core from {core[1] / dbu:.2f} um")
    channels = []
    for index, (upper, lower) in enumerate(zip(column, column[1:])):
        gap = (upper[1] - lower[3]) / dbu
        if index % 2 == 0:
            channels.append(gap)
            report.check(f"channel below {COLUMN[index][0]}", gap >= COEFFICIENT_CHANNEL_MIN_UM,
                         f"{gap:.2f} um (at least {COEFFICIENT_CHANNEL_MIN_UM:.0f})")
        else:
            report.check(f"back gap below {COLUMN[index][0]}", HALO_UM <= gap < HALO_UM + ROW_UM,
                         f"{gap:.2f} um (backs abut with {HALO_UM:.0f} um halos, within a row)")
    lower_share = channels[1] / sum(channels)
    report.check("coefficient channels split as set",
                 abs(channels[1] - LOWER_CHANNEL_SHARE * sum(channels)) <= ROW_UM / 2 + 1e-6,
                 f"{' and '.join(f'{channel:.2f}' for channel in channels)} um, lower share "
                 f"{lower_share:.3f} (target {LOWER_CHANNEL_SHARE}, within half a row)")

    upper, lower = (boxes[path] for path, _ in FIFO_PAIR)
    report.check("FIFO pair against the east core edge",
                 all(core[2] - site < box[2] <= core[2] for box in (upper, lower)),
                 f"right edges at {upper[2] / dbu:.2f} and {lower[2] / dbu:.2f} um, core to {core[2] / dbu:.2f} um")
    report.check("F0 stands on the south edge of the core under F1",
                 0 <= lower[1] - core[1] < row and upper[1] > lower[3],
                 f"F0 from {lower[1] / dbu:.2f} um, F1 from {upper[1] / dbu:.2f} um")
    fifo_channel = (upper[1] - lower[3]) / dbu
    report.check("FIFO channel between F0 and F1", FIFO_CHANNEL_UM[0] <= fifo_channel <= FIFO_CHANNEL_UM[1],
                 f"{fifo_channel:.2f} um (about 140)")
    report.check("FIFO pair clear of the west column", lower[0] - column[-1][2] >= 2 * HALO_UM * dbu,
                 f"{(lower[0] - column[-1][2]) / dbu:.2f} um between them")

    decision = boxes[DECISION_SRAM]
    keepout = layout["keepout"]
    report.check("C4 against the east core edge", core[2] - site < decision[2] <= core[2],
                 f"right edge at {decision[2] / dbu:.2f} um, core at {core[2] / dbu:.2f} um")
    report.check("C4 below the keep-out", decision[3] <= keepout[1] and decision[0] <= keepout[0],
                 f"top at {decision[3] / dbu:.2f} um, keep-out from {keepout[1] / dbu:.2f} um")
    report.check("C4 above the FIFO pair", upper[3] + HALO_UM * dbu <= decision[1],
                 f"F1 to {upper[3] / dbu:.2f} um, C4 from {decision[1] / dbu:.2f} um")
    layout["sram_boxes"] = boxes


def check_spare_placement(report, layout, sizes, spare_prefix):
    spares = {name: master for name, (master, *_) in layout["components"].items() if name.startswith(spare_prefix)}
    ties = {name for name, master in spares.items() if re.match(r"sg13g2_tie(lo|hi)$", master)}
    cells = sorted(set(spares) - ties)
    groups = {re.match(rf"{re.escape(spare_prefix)}(\d+)_", name).group(1) for name in spares
              if re.match(rf"{re.escape(spare_prefix)}\d+_", name)}
    report.check("spare cells placed", cells and len(groups) * 8 == len(cells),
                 f"{len(cells)} cells and {len(ties)} ties in {len(groups)} groups of 8")
    loose = sorted(name for name in spares if name not in layout["fixed"])
    report.check("spare cells fixed", not loose, f"{len(loose)} not fixed, such as {loose[:3]}")

    clear = [box for kind, box in layout["blockages"] if kind in ("PLACEMENT", "SOFT", "PARTIAL")]
    clear += [component_box(layout, sizes, name) for name, (master, *_) in layout["components"].items()
              if master == SRAM_MASTER]
    inside = sorted(name for name in spares if any(overlap(component_box(layout, sizes, name), box) for box in clear))
    report.check("spare cells clear of the SRAMs, halos, lanes, mouths and keep-out", not inside,
                 f"{len(inside)} inside, such as {inside[:3]}")


def spare_function(name, spare_prefix):
    return re.match(rf"{re.escape(spare_prefix)}\d+_(\S+)$", name).group(1)


def check_spare_connections(report, layout, netlist, inputs, spare_prefix, tie_fanout, eco=None, where=""):
    spares = {name: master for name, (master, *_) in layout["components"].items() if name.startswith(spare_prefix)}
    ties = {name for name, master in spares.items() if re.match(r"sg13g2_tie(lo|hi)$", master)}
    cells = sorted(set(spares) - ties)
    eco = eco or {}

    # Pins that the ECO list moves are checked against the list instead.
    used = set()
    open_inputs = []
    loads = {}
    for name in cells:
        for pin in sorted(inputs.get(spares[name], ())):
            net = netlist.net_of.get((name, pin))
            driver = netlist.driver(net) if net else None
            if driver is None or driver[0] not in ties:
                used.add(name)
                if (name, pin) not in eco:
                    open_inputs.append(f"{name}/{pin}")
            else:
                loads[net] = loads.get(net, 0) + 1
    report.check(f"every spare input tied through a spare tie cell{where}", not open_inputs,
                 f"{len(open_inputs)} not, such as {open_inputs[:3]}")
    crowded = sorted(net for net, count in loads.items() if count > tie_fanout)
    report.check(f"spare tie nets within the fanout limit{where}", loads and not crowded,
                 f"{len(loads)} tie nets, at most {max(loads.values(), default=0)} loads (limit {tie_fanout})")
    driven = []
    for name in cells:
        for pin in sorted(netlist.outputs.get(spares[name], ())):
            if (name, pin) in netlist.net_of:
                used.add(name)
                if (name, pin) not in eco:
                    driven.append(f"{name}/{pin}")
    report.check(f"spare outputs open{where}", not driven, f"{len(driven)} connected, such as {driven[:3]}")
    return used


def check_spare_use(report, layout, netlist, spare_prefix, eco, used):
    spares = {name: master for name, (master, *_) in layout["components"].items() if name.startswith(spare_prefix)}
    ties = {name for name, master in spares.items() if re.match(r"sg13g2_tie(lo|hi)$", master)}
    cells = set(spares) - ties
    named = {cell for cell, _ in eco}
    unlisted = sorted(used - named)

    # A logic pin moved onto a spare tie net uses the tie cell, which the
    # list names only through that pin's row.
    for tie in sorted(ties):
        for pin in sorted(netlist.outputs.get(spares[tie], ())):
            net = netlist.net_of.get((tie, pin))
            for owner, load in layout["nets"].get(net, []):
                if owner not in spares and eco.get((owner, load), (None, None))[1] != net:
                    unlisted.append(f"{owner}/{load} on {net}")

    first = min(cells, key=lambda name: (int(re.match(rf"{re.escape(spare_prefix)}(\d+)_", name).group(1)),
                                         layout["components"][name][1]))
    group = re.match(rf"({re.escape(spare_prefix)}\d+_)", first).group(1)
    order = [spare_function(name, spare_prefix) for name in
             sorted((name for name in cells if name.startswith(group)), key=lambda name: layout["components"][name][1])]
    counts = {}
    for name in used:
        function = spare_function(name, spare_prefix)
        counts[function] = counts.get(function, 0) + 1
    summary = ", ".join(f"{function} {counts[function]}" for function in
                        sorted(counts, key=lambda function: (order.index(function) if function in order else len(order),
                                                             function)))
    report.check("every spare cell in use named in the ECO list", not unlisted,
                 f"{'no ECO listed, so no spare cell may be in use; ' if not eco else ''}"
                 f"{len(used)} used{': ' + summary if summary else ''}; {len(cells) - len(used)} left; "
                 f"{len(unlisted)} not in the list, such as {unlisted[:3]}")


def check_eco_rows(report, layout, netlist, inputs, eco):
    if not eco:
        report.check("every ECO row holds in the routed DEF", True, "no ECO listed")
        return
    wrong = []
    for (cell, pin), (old_net, new_net) in eco.items():
        master = layout["components"].get(cell, (None,))[0]
        if master is None:
            wrong.append(f"{cell} not in the DEF")
        elif pin not in inputs.get(master, ()) and pin not in netlist.outputs.get(master, ()):
            wrong.append(f"{cell}/{pin} not a pin of {master}")
        elif netlist.net_of.get((cell, pin)) != new_net:
            wrong.append(f"{cell}/{pin} on {netlist.net_of.get((cell, pin), 'no net')}, "
                         f"listed {new_net or 'open'}")
    report.check("every ECO row holds in the routed DEF", not wrong,
                 f"{len(eco)} rows, {len(wrong)} not, such as {wrong[:3]}")


def check_names(report, layout, where=""):
    # A written netlist cannot hold a cell and a wire of one name.
    clashes = sorted(set(layout["components"]) & set(layout["nets"]))
    report.check(f"no cell shares its name with a net{where}", not clashes,
                 f"{len(clashes)} names, such as {clashes[:3]}")


def pin_side(layout, point):
    x0, y0, x1, y1 = layout["die"]
    x, y = point
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(report, layout):
    dbu = layout["dbu"]
    expected = [(r"smp_", "west"), (r"dsc_", "west"), (r"dec_", "east"),
                (r"(s_axi_|clk$|aclk$|rst_n$|aresetn$|scan_)", "south")]
    signal = {name: pin for name, pin in layout["pins"].items() if not pin[3]}
    for pattern, side in expected:
        pins = {name: pin for name, pin in signal.items() if re.match(pattern, name)}
        wrong = [name for name, pin in pins.items() if not pin[2] or pin_side(layout, pin[2][0]) != side]
        report.check(f"pins {pattern.strip('()$')} on the {side} edge", pins and not wrong,
                     f"{len(pins)} pins, {len(wrong)} elsewhere, such as {wrong[:3]}")
    unplaced = [name for name, pin in signal.items() if not pin[2]]
    report.check("every signal pin placed", not unplaced, f"{len(unplaced)} unplaced")
    layers = {layer for pin in signal.values() for layer in pin[1]}
    report.check("signal pins on Metal2 to Metal5", layers <= set(SIGNAL_LAYERS), f"layers {sorted(layers)}")
    supply = {layer for pin in layout["pins"].values() if pin[3] for layer in pin[1]}
    report.check("supply pins on TopMetal2", supply == {"TopMetal2"}, f"layers {sorted(supply)}")

    boxes = layout["sram_boxes"]
    c3 = boxes["u_equalizer/u_coef_store/u_c3"]
    samples = [pin[2][0][1] for name, pin in signal.items() if name.startswith("smp_")]
    descriptors = [pin[2][0][1] for name, pin in signal.items() if name.startswith("dsc_")]
    report.check("samples lowest on the west edge, level with C3", c3[1] <= min(samples) and max(samples) <= c3[3],
                 f"{min(samples) / dbu:.1f} to {max(samples) / dbu:.1f} um, C3 "
                 f"{c3[1] / dbu:.1f} to {c3[3] / dbu:.1f} um")
    backs = (boxes["u_equalizer/u_coef_store/u_c2"][1], boxes["u_equalizer/u_coef_store/u_c1"][3])
    report.check("descriptors level with the backs of C2 and C1",
                 backs[0] <= min(descriptors) and max(descriptors) <= backs[1],
                 f"{min(descriptors) / dbu:.1f} to {max(descriptors) / dbu:.1f} um, backs "
                 f"{backs[0] / dbu:.1f} to {backs[1] / dbu:.1f} um")
    decisions = [pin[2][0][1] for name, pin in signal.items() if name.startswith("dec_")]
    report.check("decisions between the FIFO pair and C4",
                 boxes["u_sample_fifo/u_f1"][3] < min(decisions) and max(decisions) < boxes[DECISION_SRAM][1],
                 f"{min(decisions) / dbu:.1f} to {max(decisions) / dbu:.1f} um, F1 to "
                 f"{boxes['u_sample_fifo/u_f1'][3] / dbu:.1f} um, C4 from {boxes[DECISION_SRAM][1] / dbu:.1f} um")
    south = [pin[2][0][0] for name, pin in signal.items()
             if re.match(r"(s_axi_|clk$|aclk$|rst_n$|aresetn$|scan_)", name)]
    column_east = boxes["u_equalizer/u_coef_store/u_c3"][2]
    fifo_west = boxes["u_sample_fifo/u_f0"][0]
    report.check("south pins between the column and the FIFO pair",
                 column_east < min(south) and max(south) < fifo_west,
                 f"{min(south) / dbu:.1f} to {max(south) / dbu:.1f} um, between "
                 f"{column_east / dbu:.1f} and {fifo_west / dbu:.1f} um")


def check_pin_list(report, layout, pin_list, where=""):
    name = f"signal pins as in release 1.3{where}"
    if isinstance(pin_list, Exception):
        report.check(name, False, f"pin list not read: {type(pin_list).__name__}: {pin_list}")
        return
    units, listed = pin_list
    actual = {pin: layout["pin_shapes"][pin] for pin in layout["pins"] if pin not in layout["supply_pins"]}
    unlisted = sorted(set(actual) - set(listed))
    absent = sorted(set(listed) - set(actual))
    changed = []
    for pin in sorted(set(actual) & set(listed)):
        layer, shape, point, orient = listed[pin]
        if actual[pin] != ([(layer, *shape)], [(*point, orient)]):
            changed.append(pin)
    report.check(name, units == layout["dbu"] and not unlisted and not absent and not changed,
                 f"{len(actual)} signal pins, {len(listed)} listed ({units} units per um, the DEF "
                 f"{layout['dbu']}); {len(unlisted)} not listed, such as {unlisted[:3]}; {len(absent)} missing, "
                 f"such as {absent[:3]}; {len(changed)} with another layer, shape, place or orientation, "
                 f"such as {changed[:3]}")


def check_port_buffers(report, layout, netlist, sizes, where=""):
    dbu = layout["dbu"]
    ports = sorted(name for name in layout["inputs"] if name not in CLOCK_PORTS and name not in layout["supply_pins"])
    wrong = []
    distances = []
    for port in ports:
        net, _, placed, _ = layout["pins"][port]
        loads = [load for load in layout["nets"].get(net, []) if load != ("PIN", port)]
        if not placed:
            wrong.append(f"{port} not placed")
            continue
        if len(loads) != 1:
            wrong.append(f"{port} drives {len(loads)} loads")
            continue
        owner, pin = loads[0]
        master = "port" if owner == "PIN" else netlist.master(owner)
        if not re.match(r"sg13g2_buf_\d+$", master) or pin != "A":
            wrong.append(f"{port} drives {owner}/{pin} ({master})")
            continue
        output = netlist.net_of.get((owner, "X"))
        driven = [load[1] for load in layout["nets"].get(output, []) if load[0] == "PIN"]
        if driven:
            wrong.append(f"{owner} of {port} drives the port net of {driven[0]}")

        # Manhattan distance from the pin's placement point to the nearest
        # point of the buffer's outline
        box = component_box(layout, sizes, owner)
        x, y = placed[0]
        distance = (max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])) / dbu
        distances.append((distance, port))
        if distance > PORT_BUFFER_UM:
            wrong.append(f"{owner} {distance:.2f} um from {port}")
    worst, worst_port = max(distances, default=(0.0, None))
    near = sum(1 for distance, _ in distances if distance <= PORT_BUFFER_UM)
    report.check(f"data inputs buffered in front of their pins{where}", ports and not wrong,
                 f"{len(ports)} data inputs, {len(distances)} driving one buffer, {near} of them within "
                 f"{PORT_BUFFER_UM:.0f} um, worst {worst:.2f} um ({worst_port}); {len(wrong)} faults, "
                 f"such as {wrong[:3]}")


def macro_point(orient, x, y, width, height):
    """A point of a macro in the frame of its placed box."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x)}[orient]


def segment_distance(point, start, end):
    """Manhattan distance from a point to a straight segment. The distance
    along the segment is piecewise linear, so its least value lies at an end
    or where the segment passes level with the point in x or in y."""
    steps = {0.0, 1.0}
    for axis in (0, 1):
        if end[axis] != start[axis]:
            steps.add(min(1.0, max(0.0, (point[axis] - start[axis]) / (end[axis] - start[axis]))))
    return min(abs(point[0] - start[0] - step * (end[0] - start[0])) +
               abs(point[1] - start[1] - step * (end[1] - start[1])) for step in steps)


def read_sources(layout, netlist, inputs, component, pin, depth=12):
    """The SRAM outputs in the logic cone behind a pin, which stops at
    registers, latches, clock gates, ties and ports."""
    found = set()
    seen = set()
    frontier = [netlist.net_of.get((component, pin))]
    for _ in range(depth):
        following = []
        for net in frontier:
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = netlist.driver(net)
            if driver is None or driver[0] == "PIN":
                continue
            master = netlist.master(driver[0])
            if master == SRAM_MASTER:
                found.add(driver)
            elif not re.match(r"sg13g2_(s?df|dl|s?lgcp|tie)", master):
                following += [netlist.net_of.get((driver[0], load)) for load in inputs.get(master, ())]
        frontier = following
    return found


def check_capture_registers(report, layout, netlist, sizes, inputs, sram_pins, where=""):
    dbu = layout["dbu"]
    registers = {}
    for name, (master, *_) in layout["components"].items():
        match = re.match(r"u_equalizer\.u_coef_store\.g_capture\[(\d+)\]\.value\[(\d+)\]\$",
                         name.replace("\\", "").replace("/", "."))
        if match and re.match(r"sg13g2_s?df", master):
            registers.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)

    # A_DOUT[i] of a placed SRAM: its LEF rectangle's centre, turned by the
    # SRAM's orientation
    def pin_point(sram, pin):
        master, x, y, orient = layout["components"][sram]
        box = sram_pins[pin]
        width, height = sizes[master]
        dx, dy = macro_point(orient, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, width, height)
        return (x + dx * dbu, y + dy * dbu)

    wrong = []
    summary = []
    for memory, path in enumerate(COEFFICIENT_SRAMS):
        sram = find_sram(layout, path)
        count = 0
        far = 0
        worst = 0.0
        for bit in range(32):
            names = registers.pop((memory, bit), [])
            if len(names) != 1:
                wrong.append(f"{len(names)} registers for bit {bit} of C{memory}")
                continue
            pins = [f"A_DOUT[{bit}]", f"A_DOUT[{bit + 32}]"]
            sources = read_sources(layout, netlist, inputs, names[0], "D")
            if sources != {(sram, pin) for pin in pins}:
                wrong.append(f"{names[0]} takes {sorted(sources)}")
                continue
            # The register's DEF location, its lower left corner, is measured.
            _, x, y, _ = layout["components"][names[0]]
            distance = segment_distance((x, y), *(pin_point(sram, pin) for pin in pins)) / dbu
            count += 1
            worst = max(worst, distance)
            if distance > CAPTURE_UM:
                far += 1
                wrong.append(f"{names[0]} {distance:.1f} um away")
        summary.append(f"C{memory} {count} registers, {far} beyond, worst {worst:.1f} um")
    wrong += [f"register {names[0]} of no coefficient SRAM bit" for names in registers.values()]
    report.check(f"SRAM capture registers beside their read pins{where}", not wrong,
                 f"{'; '.join(summary)} (at most {CAPTURE_UM:.0f} um from the line between the two pins that "
                 f"each register takes); {len(wrong)} faults, such as {wrong[:3]}")


def read_chains(path):
    chains = []
    with open(path) as record:
        for line in record:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(words[0])
            else:
                raise ValueError(f"flop before any chain: {line.strip()}")
    return chains


def check_chains(report, layout, netlist, chains, spare_prefix, eco_cells=None):
    scan = {name for name, (master, *_) in layout["components"].items() if master.startswith("sg13g2_sdf")}
    eco_flops = {name for name in scan if name.startswith(spare_prefix) and name in (eco_cells or ())}
    flops = {name for name in scan if not name.startswith(spare_prefix)} | eco_flops
    spares = sorted(scan - flops)
    plain = [name for name, (master, *_) in layout["components"].items() if re.match(r"sg13g2_df", master)]
    report.check("every flop is a scan flop", not plain, f"{len(plain)} plain flops, such as {plain[:3]}")
    report.check("eight chains", len(chains) == CHAINS and [c["index"] for c in chains] == list(range(CHAINS)),
                 f"{len(chains)} chains in the record")
    listed = [flop for chain in chains for flop in chain["flops"]]
    report.check("every scan flop in one chain", sorted(listed) == sorted(flops),
                 f"{len(listed)} listed, {len(flops)} scan flops"
                 f"{'' if eco_cells is None else f' ({len(eco_flops)} from the ECO list)'}, "
                 f"{len(listed) - len(set(listed))} repeated, {len(spares)} spare flops apart")
    chained = sorted(set(listed) & set(spares))
    report.check("no spare flop in a chain", not chained, f"{len(chained)} chained, such as {chained[:3]}")

    def clock_of(flop):
        source, inversions = netlist.trace(netlist.net_of.get((flop, "CLK")), through_gates=True)
        return source[1] if source and source[0] == "PIN" and inversions % 2 == 0 else None

    def sources_to(flop, pin):
        """The driver behind a pin, or None where an odd number of inverters stands between."""
        source, inversions = netlist.trace(netlist.net_of.get((flop, pin)))
        return source if inversions % 2 == 0 else None

    for chain in chains:
        index = chain["index"]
        expected = "aclk" if index == CHAINS - 1 else "clk"
        clocks = {clock_of(flop) for flop in chain["flops"]}
        report.check(f"chain {index} within one clock", clocks == {expected} and chain["clock"] == expected,
                     f"{len(chain['flops'])} flops on {sorted(str(c) for c in clocks)} (expected {expected})")
        breaks = []
        previous = ("PIN", f"scan_in[{index}]")
        for flop in chain["flops"]:
            if sources_to(flop, "SCD") != previous:
                breaks.append(flop)
            previous = (flop, "Q")
        out_net = layout["pins"].get(f"scan_out[{index}]", (None,))[0]
        source, inversions = netlist.trace(out_net)
        if source != previous or inversions % 2:
            breaks.append(f"scan_out[{index}]")
        report.check(f"chain {index} stitched from scan_in to scan_out", not breaks,
                     f"{len(breaks)} breaks, such as {breaks[:3]}")
        last = chain["flops"][-1] if chain["flops"] else None
        source = netlist.trace(netlist.net_of.get((last, "D")))[0] if last else None
        samples = source is not None and (
            (source[0] == "PIN" and source[1] not in ("clk", "aclk"))
            or (source[0] in layout["components"] and source[0] in flops and clock_of(source[0]) != expected))
        report.check(f"chain {index} ends on no synchronizer's first stage", last is not None and not samples,
                     f"last flop {last} takes its data from {source}")
        enables = [flop for flop in chain["flops"] if sources_to(flop, "SCE") != ("PIN", "scan_en")]
        report.check(f"chain {index} enabled from scan_en through buffers and inverter pairs", not enables,
                     f"{len(enables)} flops not, such as {enables[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Check the placed and routed layout against the floorplan, "
                                                 "scan and spare-cell targets.")
    parser.add_argument("--def", dest="def_path", default="build/flow/placed.def")
    parser.add_argument("--routed-def", default="build/flow/final.def")
    parser.add_argument("--placed-only", action="store_true",
                        help="check the placed DEF alone, before routing, and read no routed DEF or ECO list")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--eco-list", default="eco/eco_list.tsv",
                        help="pins that a functional ECO moved in the routed DEF (routed mode only)")
    parser.add_argument("--pin-list", default=PIN_LIST, help="the signal pins of release 1.3")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pending", default="signoff/pending", help="the list of open items")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    parser.add_argument("--lef", nargs="+", default=[os.path.join(platform, "sg13g2_stdcell.lef"),
                                                     os.path.join(platform, SRAM_MASTER + ".lef")])
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.config)
        pending = read_pending(args.pending)
        sizes, outputs, inputs = read_lef(args.lef)
        sram_pins = read_macro_pins(args.lef, SRAM_MASTER)
        layout = read_def(args.def_path)
        chains = read_chains(args.chains)
        netlist = Netlist(layout, outputs)

        check_settings(report, settings)
        spare_prefix = settings["SPARE_PREFIX"]
        tie_fanout = int(settings["TIE_FANOUT"])
        check_outline(report, layout, sizes, spare_prefix, pending)
        check_keepout(report, layout, sizes)
        check_macros(report, layout, sizes)
        check_pins(report, layout)

        # A missing or unreadable pin list fails the pin rows alone.
        try:
            pin_list = read_pin_list(args.pin_list)
        except (OSError, ValueError) as error:
            pin_list = error
        check_pin_list(report, layout, pin_list)
        check_port_buffers(report, layout, netlist, sizes)
        check_capture_registers(report, layout, netlist, sizes, inputs, sram_pins)
        if args.placed_only:
            check_chains(report, layout, netlist, chains, spare_prefix)
        check_spare_placement(report, layout, sizes, spare_prefix)

        # The placed DEF is written before any functional ECO, so its spare
        # cells must still be tied and open in routed mode too.
        check_spare_connections(report, layout, netlist, inputs, spare_prefix, tie_fanout)
        check_names(report, layout)

        if args.placed_only:
            print("NOTE routed DEF and ECO list not read: placed layout only")
        else:
            eco = read_eco_list(args.eco_list)
            routed = read_def(args.routed_def)
            routed_netlist = Netlist(routed, outputs)
            where = " in the routed DEF"
            check_chains(report, routed, routed_netlist, chains, spare_prefix, {cell for cell, _ in eco})
            used = check_spare_connections(report, routed, routed_netlist, inputs, spare_prefix, tie_fanout,
                                           eco, where)
            check_spare_use(report, routed, routed_netlist, spare_prefix, eco, used)
            check_eco_rows(report, routed, routed_netlist, inputs, eco)
            check_names(report, routed, where)
            check_pin_list(report, routed, pin_list, where)
            check_port_buffers(report, routed, routed_netlist, sizes, where)
            check_capture_registers(report, routed, routed_netlist, sizes, inputs, sram_pins, where)

            # The routed DEF is what the chip team reads, so the keep-out must
            # still show there after the last stage.
            check_keepout(report, routed, sizes, where)
    except (OSError, ValueError, KeyError, AttributeError, IndexError, ZeroDivisionError) as error:
        report.check("check ran to the end", False, f"{type(error).__name__}: {error}")

    for miss in report.misses:
        print(f"LISTED MISS {miss}: the target is not met, and signoff/pending says why")
    print(f"{report.passed} passed, {report.failed} failed" +
          (f", {len(report.misses)} listed as missed" if report.misses else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
