"""Markers of a KLayout DRC report, by rule, with what lies at each Metal1 one."""

import sys

import klayout.db as db
import klayout.rdb as rdb

METAL1 = (8, 0)
EXAMPLES = 5  # Metal1 markers described per rule
WINDOW = 0.2  # um around a marker


def marker_boxes(database, item):
    boxes = []
    for value in item.each_value():
        if value.is_polygon():
            boxes.append(value.polygon().bbox())
        elif value.is_box():
            boxes.append(value.box())
        elif value.is_edge_pair():
            boxes.append(value.edge_pair().bbox())
        elif value.is_edge():
            boxes.append(value.edge().bbox())
    return boxes


def describe(layout, top, metal1, box):
    window = box.enlarged(WINDOW, WINDOW)
    lines = []
    region = db.Region(window.to_itype(layout.dbu))
    for inst in top.each_overlapping_inst(window):
        cell = layout.cell(inst.cell_index)
        shapes = db.Region(cell.begin_shapes_rec(metal1)).transformed(inst.cplx_trans)
        touched = shapes & region
        if not touched.is_empty():
            lines.append(f"    cell {cell.name} placed {inst.dcplx_trans}")
    for shape in top.shapes(metal1).each_overlapping(window):
        lines.append(f"    top-level Metal1 {shape.dbbox()}")
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drc_report.py GDS LYRDB")
    gds_path, rdb_path = sys.argv[1:]

    database = rdb.ReportDatabase()
    database.load(rdb_path)
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    metal1 = layout.find_layer(*METAL1)
    if metal1 is None:
        sys.exit(f"drc_report.py: {gds_path} has no Metal1 drawing layer")

    total = 0
    print(f"{'rule':<12} {'markers':>8}")
    for category in database.each_category():
        count = category.num_items()
        total += count
        if count:
            print(f"{category.name():<12} {count:>8}")
    print(f"{'total':<12} {total:>8}")

    # METAL1 MARKERS
    for category in database.each_category():
        if not category.name().startswith("M1.") or category.name() == "M1.j":
            continue
        shown = 0
        for item in database.each_item_per_category(category.rdb_id()):
            for box in marker_boxes(database, item):
                if shown == EXAMPLES:
                    break
                shown += 1
                print(f"{category.name()} marker {box}")
                for line in describe(layout, top, metal1, box):
                    print(line)

    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
