#!/usr/bin/env python3
import argparse
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal2"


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


# READERS
def read_keepout(path):
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+FLOORPLAN_KEEPOUT\s*\??=\s*(\S+)", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path} sets no FLOORPLAN_KEEPOUT")


def read_lef(path, dbu):
    """Pins and obstructions of the one macro, in database units."""
    macro = {"pins": {}, "obstructions": {}}
    section = None
    pin = None
    layer = None

    def units(text):
        return round(float(text) * dbu)

    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if "name" in macro:
                    raise ValueError(f"{path}:{number}: a second macro, {words[1]}")
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (units(words[1]), units(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (units(words[1]), units(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                macro["pins"][pin]["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                macro["pins"][pin]["use"] = words[1]
            elif keyword == "LAYER" and section in ("pin", "obs") and len(words) == 3:
                layer = words[1]
            elif keyword == "RECT":
                values = [units(word) for word in words[1:] if word not in (";", "MASK")]
                if len(values) != 4 or layer is None:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                if section == "pin":
                    macro["pins"][pin]["shapes"].add((layer, box))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(box)
                else:
                    raise ValueError(f"{path}:{number}: a shape outside any pin or obstruction")
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = None
                layer = None
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
                layer = None
    if "name" not in macro or "size" not in macro:
        raise ValueError(f"{path} holds no macro with a size")
    return macro


def read_def(path):
    """Die, units and pins of the routed database, up to the end of its pins."""
    layout = {"pins": {}}
    statement = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("DESIGN "):
                    layout["name"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise ValueError(f"the die is not a rectangle: {stripped}")
                    layout["die"] = tuple(numbers)
                elif re.match(r"PINS\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith("END PINS"):
                break
            statement.append(stripped)
            if stripped.endswith(";"):
                read_def_pin(layout, " ".join(statement))
                statement = []
    if not inside or not layout["pins"]:
        raise ValueError(f"{path} has no pins")
    for key in ("name", "dbu", "die"):
        if key not in layout:
            raise ValueError(f"{path} gives no {key}")
    return layout


def read_def_pin(layout, statement):
    header = re.match(r"- (\S+) \+ NET \S+", statement)
    if not header:
        raise ValueError(f"cannot read pin '{statement[:80]}'")
    name = header.group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    use = re.search(r"\+ USE (\S+)", statement)
    shapes = set()
    # Each port lists its shapes first and then the point they are placed at.
    for port in re.split(r"\+ PORT", statement):
        boxes = re.findall(r"\+ LAYER (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if boxes and not placed:
            raise ValueError(f"pin {name} has shapes but no position")
        if placed and placed.group(3) != "N":
            raise ValueError(f"pin {name} is placed in orientation {placed.group(3)}, which is not read")
        for layer, *corners in boxes:
            x0, y0, x1, y1 = (int(value) for value in corners)
            dx, dy = int(placed.group(1)), int(placed.group(2))
            shapes.add((layer, (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)))
    layout["pins"][name] = {
        "direction": direction.group(1) if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
        "special": "+ SPECIAL" in statement,
    }


# GEOMETRY
def covers(boxes, target):
    """Whether the union of boxes covers the whole target box."""
    clipped = [(max(b[0], target[0]), max(b[1], target[1]), min(b[2], target[2]), min(b[3], target[3]))
               for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({target[0], target[2]} | {x for b in clipped for x in (b[0], b[2])})
    ys = sorted({target[1], target[3]} | {y for b in clipped for y in (b[1], b[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in clipped):
                return False
    return True


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def such_as(items, lead="such as"):
    return f", {lead} {', '.join(str(item) for item in items[:3])}" if items else ""


def microns(box, dbu):
    return " ".join(f"{value / dbu:.2f}" for value in box)


# CHECKS
def check_outline(report, macro, layout):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    report.check("macro name", macro["name"] == layout["name"], f"{macro['name']} (layout {layout['name']})")
    report.check("die at the origin", (x0, y0) == (0, 0) and macro.get("origin", (0, 0)) == (0, 0),
                 f"die from {x0 / dbu:.2f} {y0 / dbu:.2f}, abstract origin {macro.get('origin', (0, 0))}")
    report.check("size equal to the die", macro["size"] == (x1 - x0, y1 - y0),
                 f"{macro['size'][0] / dbu:.2f} x {macro['size'][1] / dbu:.2f} um, "
                 f"die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um")


def check_pins(report, macro, layout):
    dbu = layout["dbu"]
    abstract = macro["pins"]
    routed = layout["pins"]
    missing = sorted(set(routed) - set(abstract))
    extra = sorted(set(abstract) - set(routed))
    report.check("every port in the abstract", not missing and not extra,
                 f"{len(routed)} ports in the layout, {len(missing)} missing{such_as(missing)}, "
                 f"{len(extra)} extra{such_as(extra)}")

    common = sorted(set(routed) & set(abstract))
    signals = [name for name in common if not routed[name]["special"]]
    turned = [name for name in common if abstract[name]["direction"] != routed[name]["direction"]]
    report.check("pin directions", not turned,
                 f"{len(common) - len(turned)} of {len(common)} agree"
                 + such_as([(name, abstract[name]["direction"], routed[name]["direction"]) for name in turned], "differing are"))

    def layers(pin):
        return sorted({layer for layer, _ in pin["shapes"]})

    relayered = [name for name in signals if layers(abstract[name]) != layers(routed[name])]
    report.check("pin layers", not relayered,
                 f"{len(signals) - len(relayered)} of {len(signals)} signal pins agree"
                 + such_as([(name, layers(abstract[name]), layers(routed[name])) for name in relayered], "differing are"))
    unlayered = [name for name in signals if not set(layers(routed[name])) <= SIGNAL_LAYERS]
    report.check("signal pins on Metal2 to Metal5", not unlayered,
                 f"{len(unlayered)} elsewhere{such_as(unlayered)}")

    moved = [name for name in signals if abstract[name]["shapes"] != routed[name]["shapes"]]

    def where(pin):
        return "; ".join(f"{layer} {microns(box, dbu)}" for layer, box in sorted(pin["shapes"])[:2])

    report.check("pin positions", not moved,
                 f"{len(signals) - len(moved)} of {len(signals)} signal pins agree"
                 + such_as([f"{name} (abstract {where(abstract[name])}, layout {where(routed[name])})"
                            for name in moved], "moved are"))


def check_supplies(report, macro, layout):
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = macro["pins"].get(name, {}).get("shapes", set())
        routed_layers = sorted({layer for layer, _ in pin["shapes"]})
        abstract_layers = sorted({layer for layer, _ in shapes})
        report.check(f"supply pin {name} on {SUPPLY_LAYER}",
                     routed_layers == [SUPPLY_LAYER] and abstract_layers == [SUPPLY_LAYER],
                     f"abstract {abstract_layers}, layout {routed_layers}")
        report.check(f"supply pin {name} shapes", shapes == pin["shapes"] and bool(shapes),
                     f"{len(shapes)} in the abstract, {len(pin['shapes'])} in the layout, "
                     f"{len(shapes ^ pin['shapes'])} differ")
    supplies = [name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    report.check("supply pins present", sorted(supplies) == ["VDD", "VSS"], f"{sorted(supplies)}")


def check_keepout(report, macro, layout, keepout_um):
    dbu = layout["dbu"]
    width, height = macro["size"]
    size = round(keepout_um * dbu)
    keepout = (width - size, height - size, width, height)
    for layer in ROUTING_LAYERS:
        report.check(f"keep-out blocked on {layer}", covers(macro["obstructions"].get(layer, []), keepout),
                     f"{keepout_um:.0f} x {keepout_um:.0f} um at {microns(keepout, dbu)}")
    inside = sorted(name for name, pin in macro["pins"].items()
                    if any(overlaps(box, keepout) for _, box in pin["shapes"]))
    report.check("no pin in the keep-out", not inside, f"{len(inside)} pins reach into it{such_as(inside)}")


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract with the routed layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    report = Report()
    try:
        keepout_um = read_keepout(args.config)
        layout = read_def(args.def_path)
        macro = read_lef(args.lef, layout["dbu"])
        check_outline(report, macro, layout)
        check_pins(report, macro, layout)
        check_supplies(report, macro, layout)
        check_keepout(report, macro, layout, keepout_um)
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        report.check("check ran to the end", False, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
