"""Compares two GDS files of the block layer by layer and writes the layers that differ, the masks that a change of
the second against the first needs. Fails on a difference outside the layers given as open.

usage: gds_layers.py OLD.gds NEW.gds LAYER_PROPERTIES OUT.txt OPEN_LAYER...
CHECK_CASE names a Python file run on the new layout before the comparison, to show that the check can fail.
"""

import os
import re
import sys
import time

import klayout.db as kdb


def layer_names(properties):
    """GDS layer and datatype to the kit's layer name, from the layer properties file."""
    names = {}
    with open(properties) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)[^<]*</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = name
    return names


def top_shapes(layout, index):
    """The top cell's own shapes on one layer, merged, and its labels."""
    if index is None:
        return kdb.Region(), []
    shapes = layout.top_cell().shapes(index)
    region = kdb.Region(shapes)
    region.merge()
    texts = sorted((text.string, text.x, text.y) for text in kdb.Texts(shapes).each())
    return region, texts


def cell_shapes(cell, index):
    if index is None:
        return []
    return sorted(str(shape) for shape in cell.shapes(index).each())


def instances(layout):
    """The top cell's instances, each as its cell and placement."""
    placed = {}
    for instance in layout.top_cell().each_inst():
        key = (instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)
        placed[key] = placed.get(key, 0) + 1
    return placed


def cell_layers(layout, name, cache):
    """The layers on which a cell has shapes, its sub-cells included."""
    if name not in cache:
        cell = layout.cell(name)
        cache[name] = {(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                       if not cell.bbox(index).empty()}
    return cache[name]


def main():
    old_path, new_path, properties, out_path = sys.argv[1:5]
    open_layers = set(sys.argv[5:])
    names = layer_names(properties)

    old, new = kdb.Layout(), kdb.Layout()
    old.read(old_path)
    new.read(new_path)
    if "CHECK_CASE" in os.environ:
        with open(os.environ["CHECK_CASE"]) as handle:
            exec(handle.read(), {"layout": new, "kdb": kdb})
    if old.dbu != new.dbu or old.top_cell().name != new.top_cell().name:
        sys.exit("FAIL gds layers: the two files differ in unit or top cell")

    keys = {(info.layer, info.datatype) for info in old.layer_infos()}
    keys |= {(info.layer, info.datatype) for info in new.layer_infos()}
    start = time.time()

    # The library cells and vias are compared by name, and the top cell's instances by cell and placement: a layer
    # differs where a cell's own shapes differ, or where an instance of a cell with shapes on it was added or removed.
    touched = {}

    def touch(key, reason):
        touched.setdefault(key, set()).add(reason)

    old_cells = {cell.name: cell for cell in old.each_cell() if cell.cell_index() != old.top_cell().cell_index()}
    new_cells = {cell.name: cell for cell in new.each_cell() if cell.cell_index() != new.top_cell().cell_index()}
    for name in sorted(set(old_cells) | set(new_cells)):
        for key in keys:
            before = cell_shapes(old_cells[name], old.find_layer(*key)) if name in old_cells else []
            after = cell_shapes(new_cells[name], new.find_layer(*key)) if name in new_cells else []
            if before != after:
                touch(key, f"cell {name}")
    old_placed, new_placed = instances(old), instances(new)
    moved = 0
    old_cache, new_cache = {}, {}
    for placement in set(old_placed) | set(new_placed):
        if old_placed.get(placement, 0) == new_placed.get(placement, 0):
            continue
        moved += 1
        name = placement[0]
        layers = cell_layers(old, name, old_cache) if old.cell(name) else set()
        layers |= cell_layers(new, name, new_cache) if new.cell(name) else set()
        for key in layers:
            touch(key, "instances")

    rows, failures = [], []
    for key in sorted(keys):
        old_region, old_texts = top_shapes(old, old.find_layer(*key))
        new_region, new_texts = top_shapes(new, new.find_layer(*key))
        difference = old_region ^ new_region
        if not difference.is_empty() or old_texts != new_texts:
            touch(key, "wires")
        if key not in touched:
            continue
        name = names.get(key, "unnamed")
        area = difference.area() * old.dbu * old.dbu
        rows.append(f"{key[0]}/{key[1]} {name} differs ({', '.join(sorted(touched[key]))[:80]}): top-level shapes "
                    f"{difference.count()} polygons, {area:.3f} um2")
        if name not in open_layers:
            failures.append(f"{key[0]}/{key[1]} {name} differs, outside the open layers")
    print(f"gds instances added or removed {moved}")

    with open(out_path, "w") as handle:
        handle.write(f"# layers of {os.path.basename(new_path)} that differ from {os.path.basename(old_path)}\n")
        for row in rows:
            handle.write(row + "\n")
    print(f"gds layers compared {len(keys)}, differing {len(rows)} in {time.time() - start:.0f} s")
    for row in rows:
        print(f"gds layer {row}")
    for failure in failures:
        print(f"FAIL gds layers: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
