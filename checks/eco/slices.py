"""usage: slices.py SLICE_GDS TOP_GDS [TOP_GDS ...]"""
import sys

import klayout.db as db

SLICE = "yt_slice"


# The merge into a top reads the kit's cells once from the kit and once more
# from the slice, which gives them each shape twice, so shapes are compared
# as merged regions.
def shapes(cell, layer):
    region = db.Region(cell.shapes(layer))
    region.merge()
    return region


def texts(cell, layer):
    found = set()
    for shape in cell.shapes(layer).each(db.Shapes.STexts):
        found.add((shape.text_string, str(shape.text_trans)))
    return found


def children(cell):
    found = set()
    for inst in cell.each_inst():
        array = (str(inst.a), str(inst.b), inst.na, inst.nb) if inst.is_regular_array() else None
        found.add((inst.cell.name, str(inst.trans), str(inst.cplx_trans), array))
    return found


def layer_map(layout):
    return {str(layout.get_info(index)): index for index in layout.layer_indexes()}


def compare(reference, top, label):
    failures = []
    ref_layers = layer_map(reference)
    top_layers = layer_map(top)
    ref_root = reference.cell(SLICE)
    names = {reference.cell(index).name for index in ref_root.called_cells()} | {SLICE}
    shape_count = 0
    for name in sorted(names):
        ref_cell = reference.cell(name)
        top_cell = top.cell(name)
        if top_cell is None:
            failures.append(f"{label}: cell {name} is missing")
            continue
        for info, ref_index in ref_layers.items():
            ref_region = shapes(ref_cell, ref_index)
            top_index = top_layers.get(info)
            if top_index is None:
                if not ref_region.is_empty():
                    failures.append(f"{label}: {name} has no layer {info}")
                continue
            top_region = shapes(top_cell, top_index)
            shape_count += ref_region.count()
            difference = ref_region ^ top_region
            if not difference.is_empty():
                box = difference.bbox()
                failures.append(f"{label}: {name} layer {info} differs in {difference.count()} polygons, within {box}")
            if texts(ref_cell, ref_index) != texts(top_cell, top_index):
                failures.append(f"{label}: {name} layer {info} has other labels")
        for info, top_index in top_layers.items():
            if info not in ref_layers and not top_cell.shapes(top_index).is_empty():
                failures.append(f"{label}: {name} has shapes on layer {info}, which the slice lacks")
        if children(ref_cell) != children(top_cell):
            failures.append(f"{label}: {name} has other child instances")
    return failures, len(names), shape_count


def placements(layout):
    top = layout.top_cell()
    found = []
    for inst in top.each_inst():
        if inst.cell.name == SLICE:
            found.append(str(inst.trans))
    return sorted(found)


def main():
    if len(sys.argv) < 3:
        print("FAIL slices: usage: slices.py SLICE_GDS TOP_GDS [TOP_GDS ...]")
        return 1
    reference = db.Layout()
    reference.read(sys.argv[1])
    if reference.cell(SLICE) is None:
        print(f"FAIL slices: no cell {SLICE} in {sys.argv[1]}")
        return 1
    print(f"slices: reference {sys.argv[1]}")
    failures = []
    first = None
    for path in sys.argv[2:]:
        top = db.Layout()
        top.read(path)
        places = placements(top)
        print(f"slices: {path}, top cell {top.top_cell().name}, {len(places)} slice instances")
        if len(places) != 8:
            failures.append(f"{path}: {len(places)} slice instances, not 8")
        if first is None:
            first = places
        elif places != first:
            failures.append(f"{path}: the slices stand elsewhere than in {sys.argv[2]}")
        found, cells, count = compare(reference, top, path)
        status = "ok  " if not found else "fail"
        print(f"  {status} {path}: {cells} cells under {SLICE}, {count} merged polygons compared, {len(found)} differences")
        for line in found[:20]:
            print(f"       {line}")
        failures.extend(found)
    if failures:
        print(f"FAIL slices: {len(failures)} differences")
        return 1
    print("PASS slices")
    return 0


if __name__ == "__main__":
    sys.exit(main())
