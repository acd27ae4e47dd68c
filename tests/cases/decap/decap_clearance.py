"""Closest Metal1 of the router and of other cells to the decap cells of a layout.

usage: python3 decap_clearance.py LAYOUT.gds [TOP]
"""

import sys

import klayout.db as db

METAL1 = (8, 0)
SPACE = 0.18  # rule M1.b
RAIL_WIDTH = 0.44  # followpins of the power grid
REACH = 0.60  # pairs up to this distance (um) are listed
EXAMPLES = 3


def metal1_of(layout, top, metal1, select):
    region = db.Region()
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if select(cell.name):
            region.insert(db.Region(cell.begin_shapes_rec(metal1)).transformed(inst.cplx_trans))
    return region.merged()


def owner(layout, top, metal1, point):
    probe = db.DBox(point.x - 0.01, point.y - 0.01, point.x + 0.01, point.y + 0.01)
    names = set()
    for inst in top.each_overlapping_inst(probe):
        cell = layout.cell(inst.cell_index)
        shapes = db.Region(cell.begin_shapes_rec(metal1)).transformed(inst.cplx_trans)
        if shapes.interacting(db.Region(probe.to_itype(layout.dbu))).count():
            names.add(cell.name)
    return ", ".join(sorted(names)) or "top-level shape"


def gap(pair):
    # EdgePair.distance gives 0 for the point pairs that corners make, so the
    # gap is taken from the ends of both edges.
    first, second = pair.first, pair.second
    return min(first.euclidian_distance(second.p1), first.euclidian_distance(second.p2),
               second.euclidian_distance(first.p1), second.euclidian_distance(first.p2))


def report(layout, top, metal1, label, decap, other):
    pairs = decap.separation_check(other, int(REACH / layout.dbu), False, db.Metrics.Euclidian)
    distances = sorted(
        ((gap(pair) * layout.dbu, pair) for pair in pairs.each()), key=lambda entry: entry[0])
    below = sum(1 for distance, _ in distances if distance < SPACE - 1e-6)
    closest = f"{distances[0][0]:.3f} um" if distances else f"none within {REACH} um"
    print(f"{label}: {len(distances)} pairs within {REACH} um, {below} below {SPACE} um, closest {closest}")
    for distance, pair in distances[:EXAMPLES]:
        decap_edge = pair.first.transformed(db.CplxTrans(layout.dbu))
        other_edge = pair.second.transformed(db.CplxTrans(layout.dbu))
        middle = other_edge.p1 + (other_edge.p2 - other_edge.p1) * 0.5
        decap_middle = decap_edge.p1 + (decap_edge.p2 - decap_edge.p1) * 0.5
        print(f"  {distance:.3f} um: decap edge {decap_edge} ({owner(layout, top, metal1, decap_middle)})"
              f" to {other_edge} ({owner(layout, top, metal1, middle)})")
    return below


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip())
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.cell(sys.argv[2]) if len(sys.argv) == 3 else layout.top_cell()
    metal1 = layout.find_layer(*METAL1)
    if top is None or metal1 is None:
        sys.exit(f"decap_clearance.py: no top cell or no Metal1 in {sys.argv[1]}")

    # SHAPE GROUPS
    # The grid's rails and its via stacks are taken out of every group, because
    # each cell's own rail lies under them and is joined to them. Any other
    # Metal1 of the top cell is the router's.
    top_level = db.Region(top.shapes(metal1))
    rail_height = int(round(RAIL_WIDTH / layout.dbu))
    rails = top_level.with_bbox_height(rail_height, False)
    rails.insert(metal1_of(layout, top, metal1, lambda name: name.startswith("VIA_via")))
    rails.merge()
    decap = metal1_of(layout, top, metal1, lambda name: name.startswith("sg13g2_decap")) - rails
    if decap.is_empty():
        sys.exit(f"decap_clearance.py: no decap cell with Metal1 in {sys.argv[1]}")
    router = metal1_of(layout, top, metal1, lambda name: name.startswith("VIA_Via"))
    router.insert(top_level.with_bbox_height(rail_height, True))
    router = router.merged() - rails
    cells = metal1_of(layout, top, metal1, lambda name: name.startswith("sg13g2_")
                      and not name.startswith(("sg13g2_decap", "sg13g2_fill"))) - rails

    below = report(layout, top, metal1, "decap to router Metal1", decap, router)
    below += report(layout, top, metal1, "decap to other cells", decap, cells)
    sys.exit(1 if below else 0)


if __name__ == "__main__":
    main()
