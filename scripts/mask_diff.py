import argparse
import collections
import sys

import klayout.db as db

# the kit's GDS numbers of the wiring layers, which a metal-only change may redraw
METAL = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
         50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
         133: "TopVia2", 134: "TopMetal2"}
BASE = {1: "Activ", 5: "GatPoly", 6: "Cont", 31: "NWell", 7: "nSD", 14: "pSD", 46: "PWell",
        189: "prBoundary"}


def layer_name(layer, datatype):
    name = METAL.get(layer) or BASE.get(layer) or "layer"
    return f"{name} {layer}/{datatype}"


def cell_content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = collections.Counter()
        for shape in cell.shapes(index).each():
            items[str(shape)] += 1
        if items:
            shapes[(info.layer, info.datatype)] = items
    instances = collections.Counter()
    for instance in cell.each_inst():
        instances[(layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                   instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)] += 1
    return shapes, instances


def cell_layers(layout, cell, cache):
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    cache[cell.cell_index()] = layers
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--name", default="masks")
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            print(f"FAIL {args.name}: no cell {args.top} in {path}")
            return 1
        layouts.append(layout)
    before, after = layouts

    # cells reached from the top in either layout, compared by name
    names = set()
    for layout in layouts:
        top = layout.cell(args.top)
        names.add(top.name)
        for index in top.called_cells():
            names.add(layout.cell(index).name)

    added = collections.Counter()
    removed = collections.Counter()
    changed_cells = []
    moved = []
    caches = ({}, {})
    for name in sorted(names):
        cells = [layout.cell(name) for layout in layouts]
        if cells[0] is None or cells[1] is None:
            changed_cells.append(f"{name} only {'after' if cells[0] is None else 'before'}")
            continue
        shapes_before, instances_before = cell_content(before, cells[0])
        shapes_after, instances_after = cell_content(after, cells[1])
        differs = False
        for key in set(shapes_before) | set(shapes_after):
            old = shapes_before.get(key, collections.Counter())
            new = shapes_after.get(key, collections.Counter())
            gone = sum((old - new).values())
            came = sum((new - old).values())
            if gone or came:
                removed[key] += gone
                added[key] += came
                differs = True
        if instances_before != instances_after:
            differs = True
            for instance, count in (instances_before - instances_after).items():
                master = before.cell(instance[0])
                for key in cell_layers(before, master, caches[0]):
                    removed[key] += count
                moved.append(f"{name}: {instance[0]} {instance[1]} gone")
            for instance, count in (instances_after - instances_before).items():
                master = after.cell(instance[0])
                for key in cell_layers(after, master, caches[1]):
                    added[key] += count
                moved.append(f"{name}: {instance[0]} {instance[1]} new")
        if differs:
            changed_cells.append(name)

    keys = sorted(set(added) | set(removed))
    with open(args.table, "w") as table:
        table.write("layer\tdatatype\tname\tshapes_added\tshapes_removed\n")
        for layer, datatype in keys:
            table.write(f"{layer}\t{datatype}\t{layer_name(layer, datatype)}\t"
                        f"{added[(layer, datatype)]}\t{removed[(layer, datatype)]}\n")
    for layer, datatype in keys:
        print(f"{layer_name(layer, datatype):22s} +{added[(layer, datatype)]} -{removed[(layer, datatype)]}")
    for line in moved[:20]:
        print(f"instance {line}")
    print(f"cells that differ: {len(changed_cells)} ({', '.join(changed_cells[:10])})")

    base = [key for key in keys if key[0] not in METAL]
    if base:
        print(f"FAIL {args.name}: {len(keys)} layers differ, {len(base)} of them below the wiring: "
              + ", ".join(layer_name(*key) for key in base))
        return 1
    if not keys:
        print(f"FAIL {args.name}: the two layouts are the same")
        return 1
    print(f"PASS {args.name}: {len(keys)} wiring layers differ and no other: "
          + ", ".join(layer_name(*key) for key in keys))
    return 0


if __name__ == "__main__":
    sys.exit(main())
