import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "PATTERN": 1,
                "ORIGINAL": 1, "ESTCAP": 1, "FREQUENCY": 1, "FIXEDBUMP": 0}
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SPARE = re.compile(r"^(spare_\d+)_")
TIE_NET = re.compile(r"^spare_\d+_low_\d+$")

# colours, as 0xRRGGBB
COLOURS = {
    "die": 0x000000,
    "core": 0x9a9a9a,
    "macro": 0xd2d2d2,
    "cell": 0xe8e8e8,
    "spare_group": 0xf6c48a,
    "spare_used": 0xd81b00,
    "rewired": 0x0f9a3c,
    "wire": 0x1c4fd8,
    "via": 0x001a70,
    "frame": 0x505050,
    "paper": 0xffffff,
    "text": 0x000000,
}

# Later entries are drawn on top.
ORDER = ["die", "core", "macro", "cell", "spare_group", "paper", "rewired", "spare_used", "wire", "via", "frame", "text"]


def fail(message):
    sys.exit(f"eco_picture: {message}")


def open_input(path, what):
    if not os.path.isfile(path):
        fail(f"the {what} {path} does not exist")
    return open(path)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open_input(path, "LEF") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                    macro = None
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no cell sizes in {', '.join(lef_paths)}")
    return sizes


def read_eco_list(path):
    rows = []
    header = None
    with open_input(path, "ECO list") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if fields != ["cell", "pin", "old_net", "new_net"]:
                    fail(f"{path}:{number}: the header is {fields}, not cell, pin, old_net, new_net")
                continue
            if len(fields) != 4 or not all(fields) or fields[0] == "-" or fields[1] == "-" or fields[3] == "-":
                fail(f"{path}:{number}: cannot read the row {line!r}")
            rows.append(tuple(fields))
    if not rows:
        fail(f"{path} lists no pin")
    return rows


def statements(lines, path, section):
    text = []
    for line in lines:
        if not text and line.startswith("END "):
            if line.split()[1:2] != [section]:
                fail(f"{path}: {line.strip()} inside {section}")
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    fail(f"{path} ends inside {section}")


def skip_section(lines, path, section):
    for line in lines:
        if line.split()[:2] == ["END", section]:
            return
    fail(f"{path} ends inside {section}")


def read_components(lines, path, count):
    cells = {}
    for text in statements(lines, path, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not match:
            fail(f"{path}: cannot read the component {text[:120]!r}")
        name, master, x, y, orient = match.groups()
        cells[unescape(name)] = (master, int(x), int(y), orient)
    if len(cells) != count:
        fail(f"{path}: COMPONENTS declares {count} but holds {len(cells)}")
    return cells


def read_route(tokens, index, net, wires, vias):
    layer = None
    point = None
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        token = tokens[index]
        if token == "NEW":
            layer = None
            point = None
            index += 1
        elif layer is None:
            if token == "(":
                fail(f"net {net}: a point without a layer")
            layer = token
            index += 1
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            start = index + 1 if virtual else index
            end = tokens.index(")", start)
            numbers = tokens[start + 1:end]
            if len(numbers) not in (2, 3) or (virtual and len(numbers) != 2):
                fail(f"net {net}: cannot read the point {' '.join(tokens[start:end + 1])}")
            if point is None and "*" in numbers[:2]:
                fail(f"net {net}: '*' with no point before it")
            x = point[0] if numbers[0] == "*" else int(numbers[0])
            y = point[1] if numbers[1] == "*" else int(numbers[1])
            if point is not None and not virtual and (x, y) != point:
                wires.append((layer, point, (x, y)))
            point = (x, y)
            index = end + 1
        elif token == "RECT":
            numbers = tokens[index + 2:index + 6]
            if point is None or tokens[index + 1] != "(" or tokens[index + 6:index + 7] != [")"]:
                fail(f"net {net}: cannot read the patch {' '.join(tokens[index:index + 7])}")
            x0, y0, x1, y1 = (int(number) for number in numbers)
            wires.append((layer, (point[0] + x0, point[1] + y0), (point[0] + x1, point[1] + y1), "rect"))
            index += 7
        else:
            if point is None:
                fail(f"net {net}: the via {token} has no point")
            vias.append((token, point))
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
    return index


def read_net(text, path):
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    name = unescape(tokens[1])
    index = 2
    terms = []
    while tokens[index] == "(":
        if tokens[index + 3] != ")":
            fail(f"{path}: net {name}: cannot read the terminal {' '.join(tokens[index:index + 4])}")
        terms.append((unescape(tokens[index + 1]), tokens[index + 2]))
        index += 4
    wires = []
    vias = []
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            fail(f"{path}: net {name}: cannot read {' '.join(tokens[index:index + 3])}")
        keyword = tokens[index + 1]
        if keyword in ROUTE_KEYWORDS:
            index = read_route(tokens, index + 2, name, wires, vias)
        elif keyword in NET_KEYWORDS:
            index += 2 + NET_KEYWORDS[keyword]
        else:
            fail(f"{path}: net {name}: cannot read the item + {keyword}")
    return terms, wires, vias


def read_nets(lines, path, count, wanted, cells_of_interest):
    nets = {}
    pin_net = {}
    found = 0
    text = None
    keep = False
    for line in lines:
        stripped = line.strip()
        if text is None:
            if stripped.startswith("END "):
                if stripped.split()[1:2] != ["NETS"]:
                    fail(f"{path}: {stripped} inside NETS")
                break
            words = stripped.split()
            if words[:1] != ["-"] or len(words) < 2:
                fail(f"{path}: cannot read the net statement {stripped[:120]!r}")
            found += 1
            name = unescape(words[1])
            keep = name in wanted
            text = []
            head = True
        if keep or head:
            text.append(stripped)
        if head and ("+" in stripped or stripped.endswith(";")):
            head = False
            terms_text = " ".join(text).split(" + ")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", terms_text):
                inst = unescape(inst)
                if inst in cells_of_interest:
                    pin_net[(inst, pin)] = name
        if stripped.endswith(";"):
            if keep:
                nets[name] = read_net(" ".join(text), path)
            text = None
    else:
        fail(f"{path} ends inside NETS")
    if found != count:
        fail(f"{path}: NETS declares {count} but holds {found}")
    return nets, pin_net


def read_def(path, wanted, cells_of_interest):
    dbu = die = None
    rows = []
    cells = nets = None
    pin_net = {}
    with open_input(path, "routed DEF") as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                if len(numbers) < 4:
                    fail(f"{path}: cannot read {line.strip()}")
                die = [min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])]
            elif words[0] == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;",
                                 line.strip())
                if not match:
                    fail(f"{path}: cannot read {line.strip()}")
                site, x, y, repeat, step = match.groups()
                rows.append((site, int(x), int(y), int(repeat) * int(step)))
            elif words[0] == "COMPONENTS":
                cells = read_components(lines, path, int(words[1]))
            elif words[0] == "NETS":
                nets, pin_net = read_nets(lines, path, int(words[1]), wanted, cells_of_interest)
            elif words[0] in ("VIAS", "PINS", "BLOCKAGES", "SPECIALNETS", "NONDEFAULTRULES", "GROUPS",
                              "REGIONS", "FILLS", "PINPROPERTIES", "PROPERTYDEFINITIONS", "STYLES"):
                skip_section(lines, path, words[0])
    if die is None or dbu is None or not rows or cells is None or nets is None:
        fail(f"{path} lacks its die area, units, rows, components or nets")
    return dbu, die, rows, cells, nets, pin_net


def check_list(eco_rows, cells, nets, pin_net, allow_missing):
    missing_cells = sorted({row[0] for row in eco_rows if row[0] not in cells})
    if missing_cells:
        fail(f"cells of the list not in the DEF: {', '.join(missing_cells)}")

    named = {row[3] for row in eco_rows} | {row[2] for row in eco_rows if row[2] != "-"}
    missing_nets = sorted(named - set(nets))
    if missing_nets and not allow_missing:
        fail(f"nets of the list not in the DEF: {', '.join(missing_nets)}")
    if missing_nets:
        print(f"eco_picture: {len(missing_nets)} nets of the list are not in the DEF and are left out: "
              f"{', '.join(missing_nets)}")

    moved = 0
    for cell, pin, old_net, new_net in eco_rows:
        net = pin_net.get((cell, pin), "-")
        if net == new_net:
            moved += 1
        elif net != old_net:
            fail(f"{cell}/{pin} is on {net} in the DEF, neither its old net {old_net} nor its new net {new_net}")
        elif not allow_missing:
            fail(f"{cell}/{pin} is still on its old net {old_net}, not on {new_net}")
    print(f"eco_picture: {moved} of {len(eco_rows)} pins of the list are on their new net in the DEF")
    return moved


def cell_box(cells, sizes, dbu, name):
    master, x, y, orient = cells[name]
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width * dbu, y + height * dbu


def fit(box, aspect):
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    if width / height < aspect:
        grow = (height * aspect - width) / 2
        return x0 - grow, y0, x1 + grow, y1
    grow = (width / aspect - height) / 2
    return x0, y0 - grow, x1, y1 + grow


def short_name(name):
    name = re.sub(r"\$_\w+$", "", name)
    return name.split(".", 1)[1] if name.startswith("u_") and "." in name else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("eco_list")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--allow-missing-nets", action="store_true",
                        help="draw a DEF from before the ECO: leave out the nets that it lacks and allow pins on their old net")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    eco_rows = read_eco_list(arguments.eco_list)
    listed_cells = {row[0] for row in eco_rows}
    drawn_nets = {row[3] for row in eco_rows} | {row[2] for row in eco_rows if row[2] != "-" and not TIE_NET.match(row[2])}
    wanted = drawn_nets | {row[2] for row in eco_rows if row[2] != "-"}
    dbu, die, rows, cells, nets, pin_net = read_def(arguments.def_path, wanted, listed_cells)
    moved = check_list(eco_rows, cells, nets, pin_net, arguments.allow_missing_nets)
    if rows[0][0] not in sizes:
        fail(f"no LEF size for the site {rows[0][0]}")

    drawn_nets = sorted(net for net in drawn_nets if net in nets)
    unrouted = [net for net in drawn_nets if not nets[net][1]]
    if unrouted:
        fail(f"nets of the list without routed wires: {', '.join(unrouted)}")
    segments = sum(1 for net in drawn_nets for wire in nets[net][1] if len(wire) == 3)
    patches = sum(1 for net in drawn_nets for wire in nets[net][1] if len(wire) == 4)
    via_count = sum(len(nets[net][2]) for net in drawn_nets)
    print(f"eco_picture: drew {segments} segments, {patches} patches and {via_count} vias of {len(drawn_nets)} nets")

    # CELL GROUPS
    groups = {}
    for name in cells:
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    used = sorted(cell for cell in listed_cells if SPARE.match(cell))
    rewired = sorted(listed_cells - set(used))
    used_groups = sorted({SPARE.match(cell).group(1) for cell in used}, key=lambda group: -cells[groups[group][0]][2])
    if not used_groups:
        fail("the list uses no spare cell")

    def centre(name):
        x0, y0, x1, y1 = cell_box(cells, sizes, dbu, name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    members = {group: [cell for cell in used if cell.startswith(group + "_")] for group in used_groups}
    for cell in rewired:
        x, y = centre(cell)
        nearest = min(used_groups, key=lambda group: min((x - centre(spare)[0]) ** 2 + (y - centre(spare)[1]) ** 2
                                                         for spare in members[group]))
        members[nearest].append(cell)

    # CANVAS
    # Shapes are placed in pixels: the die and each inset get their own
    # transformation from DEF units and are clipped to their panel.
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS)}
    generator = db.TextGenerator.default_generator()

    margin = 14
    title_height = 26
    width = arguments.width
    die_width = int(width * 0.6)
    die_height = die_width * (die[3] - die[1]) / (die[2] - die[0])
    inset_width = (width - (len(used_groups) + 1) * margin) / len(used_groups)
    inset_height = inset_width * 0.72
    inset_y = margin
    die_y = inset_y + inset_height + title_height + margin
    height = die_y + die_height + title_height + margin

    def text(label, x, y, size, anchor="left", paper=False):
        region = generator.text(label, layout.dbu, size / generator.dheight())
        box = region.bbox()
        shift_x = -box.width() / 2 if anchor == "centre" else 0
        region.move(int(x / layout.dbu + shift_x - box.left), int(y / layout.dbu - box.bottom))
        top.shapes(layers["text"]).insert(region)
        placed_box = db.DBox(x + shift_x * layout.dbu, y, x + (shift_x + box.width()) * layout.dbu,
                             y + box.height() * layout.dbu)
        if paper:
            top.shapes(layers["paper"]).insert(placed_box.enlarged(3, 3))
        return placed_box

    def outline(layer, box, line):
        outer = db.Region(box.to_itype(layout.dbu))
        inner = db.Region(box.enlarged(-line, -line).to_itype(layout.dbu))
        top.shapes(layers[layer]).insert(outer - inner)

    class Panel:
        def __init__(self, area, x, y, panel_width, panel_height):
            self.area = area
            self.scale = panel_width / (area[2] - area[0])
            self.frame = db.DBox(x, y, x + panel_width, y + panel_height)
            self.origin = (x, y)

        def point(self, x, y):
            return db.DPoint(self.origin[0] + (x - self.area[0]) * self.scale,
                             self.origin[1] + (y - self.area[1]) * self.scale)

        def box(self, layer, x0, y0, x1, y1, least=0.0):
            low, high = self.point(x0, y0), self.point(x1, y1)
            box = db.DBox(low, high)
            if box.width() < least or box.height() < least:
                box = db.DBox(box.center(), box.center()).enlarged(max(least - box.width(), 0) / 2 + box.width() / 2,
                                                                   max(least - box.height(), 0) / 2 + box.height() / 2)
            box = box & self.frame
            if not box.empty() and box.area() > 0:
                top.shapes(layers[layer]).insert(box)

        def wire(self, layer, start, end, line):
            path = db.DPath([self.point(*start), self.point(*end)], line, line / 2, line / 2)
            region = db.Region(path.to_itype(layout.dbu)) & db.Region(self.frame.to_itype(layout.dbu))
            top.shapes(layers[layer]).insert(region)

        def contains(self, x, y):
            return self.area[0] <= x <= self.area[2] and self.area[1] <= y <= self.area[3]

    panels = [Panel([die[0], die[1], die[2], die[3]], margin, die_y, die_width, die_height)]
    inset_areas = {}
    for index, group in enumerate(used_groups):
        boxes = [cell_box(cells, sizes, dbu, name) for name in groups[group] + members[group]]
        pad = 12 * dbu
        area = (min(box[0] for box in boxes) - pad, min(box[1] for box in boxes) - pad,
                max(box[2] for box in boxes) + pad, max(box[3] for box in boxes) + pad)
        area = fit(area, inset_width / inset_height)
        inset_areas[group] = area
        panels.append(Panel(area, margin + index * (inset_width + margin), inset_y, inset_width, inset_height))

    # DRAWING
    placed = [name for name, (master, *_) in cells.items() if not FILLER.match(master)]
    marked = set(used) | set(rewired)
    spare_cells = {name for group in groups.values() for name in group}
    for number, panel in enumerate(panels):
        die_view = number == 0
        outline("die" if die_view else "frame", panel.frame, 1.5)
        if die_view:
            core = [min(row[1] for row in rows), min(row[2] for row in rows),
                    max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + sizes[rows[0][0]][1] * dbu]
            outline("core", db.DBox(panel.point(core[0], core[1]), panel.point(core[2], core[3])), 1.0)

        for name in placed:
            master = cells[name][0]
            x0, y0, x1, y1 = cell_box(cells, sizes, dbu, name)
            if not die_view and not (x1 > panel.area[0] and x0 < panel.area[2] and y1 > panel.area[1] and y0 < panel.area[3]):
                continue
            if master.startswith("RM_IHPSG13"):
                panel.box("macro", x0, y0, x1, y1)
                continue
            if not die_view:
                # Cells are shrunk by a pixel so that abutting ones stay apart.
                gap = 0.8 / panel.scale
                x0, y0, x1, y1 = x0 + gap, y0 + gap, x1 - gap, y1 - gap
            if name in marked:
                panel.box("spare_used" if name in used else "rewired", x0, y0, x1, y1, 7 if die_view else 5)
            elif name in spare_cells:
                panel.box("spare_group", x0, y0, x1, y1, 2 if die_view else 0)
            else:
                panel.box("cell", x0, y0, x1, y1)

        line = 2.5 if die_view else 2.0
        for net in drawn_nets:
            for wire in nets[net][1]:
                if len(wire) == 3:
                    panel.wire("wire", wire[1], wire[2], line)
                else:
                    panel.box("wire", *wire[1], *wire[2])
            if not die_view:
                for _, (x, y) in nets[net][2]:
                    if panel.contains(x, y):
                        panel.box("via", x, y, x, y, 4)

    # INSET FRAMES AND TITLES
    die_panel = panels[0]
    text("whole die", die_panel.frame.left, die_panel.frame.top + 7, 15)
    for group, panel in zip(used_groups, panels[1:]):
        area = inset_areas[group]
        frame = db.DBox(die_panel.point(area[0], area[1]), die_panel.point(area[2], area[3]))
        outline("frame", frame, 1.5)
        text(group, frame.right + 6, frame.top - 12, 13, paper=True)
        units = sorted({cell.split(".")[0] for cell in members[group] if cell.startswith("u_")})
        title = f"{group} and the cells it rewires in {', '.join(units)}" if units else group
        text(title, panel.frame.left, panel.frame.top + 7, 15)

        # scale bar
        bar = next(length for length in (1, 2, 5, 10, 20, 50, 100, 200, 500) if length * dbu * panel.scale > 60)
        bar_x = panel.frame.right - 16 - bar * dbu * panel.scale
        top.shapes(layers["text"]).insert(db.DBox(bar_x, panel.frame.bottom + 12, panel.frame.right - 16,
                                                  panel.frame.bottom + 15))
        text(f"{bar} um", (bar_x + panel.frame.right - 16) / 2, panel.frame.bottom + 19, 12, "centre", paper=True)

        # labels
        # A label keeps clear of the group and the marked cells, and gets a
        # leader line when it ends up away from its cell.
        taken = []
        labels = []
        for name in set(members[group]) | set(groups[group]):
            x0, y0, x1, y1 = cell_box(cells, sizes, dbu, name)
            taken.append(db.DBox(panel.point(x0, y0), panel.point(x1, y1)).enlarged(3, 3))
        wire_boxes = [db.DBox(panel.point(*wire[1]), panel.point(*wire[2])).enlarged(2, 2)
                      for net in drawn_nets for wire in nets[net][1]]
        for name in members[group]:
            label = name[len(group) + 1:] if name in used else short_name(name)
            x0, y0, x1, y1 = cell_box(cells, sizes, dbu, name)
            cell = db.DBox(panel.point(x0, y0), panel.point(x1, y1))
            box = place_label(generator, layout.dbu, label, 13, cell, panel.frame, taken, labels, wire_boxes)
            labels.append(box.enlarged(3, 2))
            text(label, box.left, box.bottom, 13, paper=True)
            if not box.enlarged(8, 8).overlaps(cell):
                top.shapes(layers["text"]).insert(db.DPath([cell.center(), leader_end(box, cell)], 1.0))

    # LEGEND
    legend_x = die_panel.frame.right + 3 * margin
    legend_y = die_panel.frame.top - 30
    entries = [
        ("spare_used", f"spare cell used by the ECO ({len(used)})"),
        ("rewired", f"other cell with a pin moved ({len(rewired)})"),
        ("wire", f"routed wires of the nets in the list ({len(drawn_nets)})"),
        ("via", "via (insets only)"),
        ("spare_group", f"spare group ({len(groups)}), unused cell"),
        ("cell", "placed cell"),
        ("macro", "SRAM"),
        ("frame", "inset"),
    ]
    for index, (kind, label) in enumerate(entries):
        y = legend_y - index * 26
        swatch = db.DBox(legend_x, y, legend_x + 30, y + 14)
        if kind == "frame":
            outline(kind, swatch, 1.5)
        else:
            top.shapes(layers[kind]).insert(swatch)
        text(label, legend_x + 42, y, 14)

    notes = [
        f"{len(eco_rows)} pin moves, {moved} found on their new net",
        f"{segments} wire segments and {via_count} vias drawn",
        f"DEF: {arguments.def_path}",
        f"list: {arguments.eco_list}",
    ]
    pins = {}
    for cell, pin, _, _ in eco_rows:
        pins.setdefault(cell, []).append(pin)
    notes.append("")
    notes.append("pins moved:")
    for cell, names in pins.items():
        notes.append(f"{cell if cell in used else short_name(cell)}: {' '.join(names)}")
    for index, note in enumerate(notes):
        if note:
            text(note, legend_x, legend_y - (len(entries) + 1) * 26 - index * 19, 13)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name in ORDER:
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

    area = db.DBox(0, 0, width, height)
    view.zoom_box(area)
    view.save_image_with_options(arguments.png, width, int(height), 0, 0, 0, area, False)
    if not os.path.isfile(arguments.png):
        fail(f"no picture written to {arguments.png}")


def leader_end(box, cell):
    return db.DPoint(min(max(cell.center().x, box.left), box.right),
                     box.bottom - 1 if box.bottom > cell.top else box.top + 1)


def place_label(generator, dbu, label, size, cell, frame, blocked, labels, wires):
    extent = generator.text(label, dbu, size / generator.dheight()).bbox()
    width, height = extent.width() * dbu, extent.height() * dbu
    best = None
    for ring in range(12):
        step = ring * (height + 5)
        for x, y in ((cell.center().x - width / 2, cell.top + 4 + step),
                     (cell.center().x - width / 2, cell.bottom - 4 - height - step),
                     (cell.right + 5 + step, cell.center().y - height / 2),
                     (cell.left - 5 - width - step, cell.center().y - height / 2)):
            x = min(max(x, frame.left + 4), frame.right - 4 - width)
            box = db.DBox(x, y, x + width, y + height)
            if not box.inside(frame) or any(box.overlaps(other) for other in blocked + labels):
                continue
            if not box.enlarged(8, 8).overlaps(cell):
                leader = db.DBox(cell.center(), leader_end(box, cell))
                if any(leader.overlaps(other) for other in labels):
                    continue
            # A wire crossing a label costs a little less than moving the
            # label one ring further out.
            cost = 6 * ring + 4 * sum(1 for wire in wires if box.overlaps(wire))
            if best is None or cost < best[0]:
                best = (cost, box)
    if best is None:
        fail(f"no room for the label {label}")
    return best[1]

if __name__ == "__main__":
    main()
