"""usage: strip_gds.py GDS STRIP_FILE (the strip as x0 y0 x1 y1 in um)"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("FAIL strip-gds: usage: strip_gds.py GDS STRIP_FILE")
        return 1
    layout = db.Layout()
    layout.read(sys.argv[1])
    with open(sys.argv[2]) as file:
        x0, y0, x1, y1 = (float(value) for value in file.read().split())
    strip = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    area = db.Region(strip)
    top = layout.top_cell()
    print(f"strip-gds: {sys.argv[1]}, top cell {top.name}, strip {x0} {y0} {x1} {y1} um")

    # Shapes count where they cover some area of the strip, labels where
    # they stand inside it.
    found = []
    for index in layout.layer_indexes():
        shapes = db.Region(layout.begin_shapes_overlapping(top.cell_index(), index, strip.to_dtype(layout.dbu)))
        inside = shapes & area
        labels = 0
        iterator = layout.begin_shapes_overlapping(top.cell_index(), index, strip.to_dtype(layout.dbu))
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                point = iterator.trans() * shape.text_pos
                if strip.left < point.x < strip.right and strip.bottom < point.y < strip.top:
                    labels += 1
            iterator.next()
        if not inside.is_empty() or labels:
            found.append(f"{layout.get_info(index)}: {inside.count()} polygons, {labels} labels")
    for line in found:
        print(f"  fail {line}")
    if found:
        print(f"FAIL strip-gds: shapes on {len(found)} layers")
        return 1
    print(f"  ok   no shape or label on any of {len(layout.layer_indexes())} layers")
    print("PASS strip-gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
