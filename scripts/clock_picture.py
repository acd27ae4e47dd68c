import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
COPY = re.compile(r"_copy\d+$")

# colours, as 0xRRGGBB
COLOURS = {
    "die": 0x000000,
    "core": 0x9a9a9a,
    "macro": 0xd8d8d8,
    "free_wire": 0x1040c0,
    "gated_wire": 0xf2b36b,
    "free_buffer": 0x00105a,
    "gated_buffer": 0xa04000,
    "gate": 0xd01060,
    "copy": 0x109040,
    "text": 0x000000,
}


def fail(message):
    sys.exit(f"clock_picture: {message}")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        if not text and line.startswith("END "):
            yield line
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    die = None
    dbu = None
    rows = []
    cells = {}
    nets = {}
    pin_net = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                die = numbers[:4]
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] == "COMPONENTS":
                for text in statements(lines):
                    if text.split()[0] == "END":
                        break
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells[name] = (master, int(x), int(y), orient)
            elif words[0] == "PINS":
                for text in statements(lines):
                    if text.split()[0] == "END":
                        break
                    match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
                    if match:
                        pin_net[match.group(1)] = match.group(2)
            elif words[0] == "NETS":
                for text in statements(lines):
                    if text.split()[0] == "END":
                        break
                    name, terms, wires = read_net(text)
                    nets[name] = (terms, wires)
                break
    if die is None or dbu is None or not cells or not nets or not rows:
        fail(f"{path} lacks its die area, units, rows, components or nets")
    return dbu, die, rows, cells, nets, pin_net


def read_net(text):
    head, _, rest = text.partition("+")
    words = head.split()
    name = words[1]
    terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
    wires = []
    match = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(.*)", "+" + rest)
    if match:
        for chain in re.split(r"\bNEW\b", match.group(1)):
            chain = re.sub(r"RECT\s*\([^)]*\)", "", chain)
            points = []
            x = y = None
            for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", chain):
                x = x if point[0] == "*" else int(point[0])
                y = y if point[1] == "*" else int(point[1])
                points.append((x, y))
            for start, end in zip(points, points[1:]):
                if start != end:
                    wires.append((start, end))
    return name, terms, wires


def trace(cells, nets, root):
    """Walk the tree from the root net, through buffers and gates."""
    driven_by = {}
    for name, (terms, _) in nets.items():
        for inst, pin in terms:
            driven_by.setdefault(inst, {})[pin] = name

    tree_nets = {}
    kinds = {}
    pending = [(root, "free")]
    while pending:
        net, side = pending.pop()
        if net in tree_nets:
            continue
        tree_nets[net] = side
        for inst, pin in nets[net][0]:
            if inst == "PIN" or inst not in cells:
                continue
            master = cells[inst][0]
            if BUFFER.match(master) and pin == "A":
                kinds[inst] = f"{side}_buffer"
                output = driven_by[inst].get("X") or driven_by[inst].get("Y")
                if output:
                    pending.append((output, side))
            elif GATE.match(master) and pin == "CLK":
                kinds[inst] = "copy" if COPY.search(inst) else "gate"
                output = driven_by[inst].get("GCLK")
                if output:
                    pending.append((output, "gated"))
    return tree_nets, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    dbu, die, rows, cells, nets, pin_net = read_def(arguments.def_path)
    root = pin_net.get(arguments.clock)
    if root not in nets:
        fail(f"no net on the port {arguments.clock}")
    tree_nets, kinds = trace(cells, nets, root)

    counts = {kind: list(kinds.values()).count(kind) for kind in ("free_buffer", "gated_buffer", "gate", "copy")}
    routed = sum(1 for net in tree_nets if nets[net][1])
    if counts["gate"] == 0 or counts["free_buffer"] == 0 or routed == 0:
        fail(f"the {arguments.clock} tree has {counts}, {routed} routed nets")
    print(f"{arguments.clock}: {len(tree_nets)} nets ({routed} routed), "
          f"{counts['free_buffer']} free-tree and {counts['gated_buffer']} gated-tree buffers and inverters, "
          f"{counts['gate']} gates and {counts['copy']} copies")

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("clock_tree")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS)}

    def box(name, x0, y0, x1, y1):
        top.shapes(layers[name]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

    width = die[2] - die[0]
    frame = int(1.5 * dbu)
    box("die", die[0], die[1], die[2], die[1] + frame)
    box("die", die[0], die[3] - frame, die[2], die[3])
    box("die", die[0], die[1], die[0] + frame, die[3])
    box("die", die[2] - frame, die[1], die[2], die[3])

    core = [min(int(row[3]) for row in rows), min(int(row[4]) for row in rows), 0, 0]
    for row in rows:
        site_width = int(row[11])
        core[2] = max(core[2], int(row[3]) + int(row[7]) * site_width)
        core[3] = max(core[3], int(row[4]))
    core[3] += int(3.78 * dbu)
    core_polygon = db.Region(db.Box(*core)) - db.Region(db.Box(core[0] + frame // 2, core[1] + frame // 2,
                                                             core[2] - frame // 2, core[3] - frame // 2))
    top.shapes(layers["core"]).insert(core_polygon)

    # SRAMs
    for name, (master, x, y, orient) in cells.items():
        if master.startswith("RM_IHPSG13"):
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            box("macro", x, y, x + size_x * dbu, y + size_y * dbu)

    # WIRES
    for net, side in tree_nets.items():
        half_width = int((2.2 if side == "free" else 1.2) * dbu)
        shapes = top.shapes(layers[f"{side}_wire"])
        for start, end in nets[net][1]:
            shapes.insert(db.Path([db.Point(*start), db.Point(*end)], 2 * half_width, half_width, half_width))

    # CELLS
    # Markers are drawn far larger than the cells, which would not show at
    # this scale.
    def centre(inst):
        master, x, y, orient = cells[inst]
        size_x, size_y = sizes.get(master, (0, 0))
        return x + size_x * dbu / 2, y + size_y * dbu / 2

    buffer_half = int(4 * dbu)
    marker_half = int(9 * dbu)
    for inst, kind in kinds.items():
        x, y = centre(inst)
        x, y = int(x), int(y)
        shapes = top.shapes(layers[kind])
        if kind.endswith("buffer"):
            half = buffer_half + (int(2 * dbu) if kind == "free_buffer" else 0)
            shapes.insert(db.Box(x - half, y - half, x + half, y + half))
        elif kind == "gate":
            shapes.insert(db.Polygon([db.Point(x, y - marker_half), db.Point(x + marker_half, y),
                                      db.Point(x, y + marker_half), db.Point(x - marker_half, y)]))
        else:
            shapes.insert(db.Polygon([db.Point(x - marker_half, y - marker_half),
                                      db.Point(x + marker_half, y - marker_half),
                                      db.Point(x, y + marker_half)]))

    # LEGEND
    generator = db.TextGenerator.default_generator()
    text_height = 24.0
    legend_y = die[1] - int(60 * dbu)
    entries = [
        ("free_wire", f"{arguments.clock} wires, free tree"),
        ("gated_wire", "wires below a clock gate"),
        ("free_buffer", f"free-tree buffer ({counts['free_buffer']})"),
        ("gated_buffer", f"gated-tree buffer ({counts['gated_buffer']})"),
        ("gate", f"clock gate ({counts['gate']})"),
        ("copy", f"gate copy ({counts['copy']})"),
        ("macro", "SRAM"),
    ]
    column = width / 3
    for index, (kind, label) in enumerate(entries):
        x = die[0] + int((index % 3) * column)
        y = legend_y - int((index // 3) * 50 * dbu)
        if kind in ("gate", "copy"):
            shapes = top.shapes(layers[kind])
            if kind == "gate":
                shapes.insert(db.Polygon([db.Point(x + marker_half, y - marker_half), db.Point(x + 2 * marker_half, y),
                                          db.Point(x + marker_half, y + marker_half), db.Point(x, y)]))
            else:
                shapes.insert(db.Polygon([db.Point(x, y - marker_half), db.Point(x + 2 * marker_half, y - marker_half),
                                          db.Point(x + marker_half, y + marker_half)]))
        else:
            box(kind, x, y - 8 * dbu, x + 40 * dbu, y + 8 * dbu)
        text = generator.text(label, layout.dbu, text_height / generator.dheight())
        text.move(int(x + 55 * dbu), int(y - 12 * dbu))
        top.shapes(layers["text"]).insert(text)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    # The first entry is drawn on top. The view paints later layers over
    # earlier ones, so the layers go in from the last entry.
    order = ["copy", "gate", "free_buffer", "free_wire", "gated_buffer", "gated_wire", "text", "die", "core", "macro"]
    for name in reversed(order):
        layer = layers[name]
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 0
        properties.width = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    bottom = legend_y - 160 * dbu
    area = db.DBox(die[0] / dbu - 20, bottom / dbu, die[2] / dbu + 20, die[3] / dbu + 20)
    view.zoom_box(area)
    height = int(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 0, 0, area, False)


if __name__ == "__main__":
    main()
