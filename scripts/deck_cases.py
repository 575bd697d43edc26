#!/usr/bin/env python3
import argparse

import klayout.db as db

VIA1 = (19, 0)
METAL2 = (10, 0)
DENSITY_LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Metal1": (8, 0), "Metal2": METAL2, "Metal3": (30, 0),
                  "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA_UM = 0.19


def box(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def via(layout, cell, layer, x, y):
    half = VIA_UM / 2
    box(layout, cell, layer, x - half, y - half, x + half, y + half)


# two inverters of the kit: the load's input takes a long Metal2 wire, and the
# driver's output joins that wire only on Metal3, so no diffusion protects the
# gate while Metal2 is etched
def antenna_case(args):
    library = db.Layout()
    library.read(args.cells)
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(args.top)
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(library.cell("sg13g2_inv_1"))

    load_x = args.length + 20.0
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(load_x, 0.0)))

    # driver output up to Metal3
    via(layout, top, VIA1, 0.97, 2.55)
    box(layout, top, METAL2, 0.80, 2.35, 1.20, 2.75)
    via(layout, top, VIA2, 0.97, 2.55)
    box(layout, top, METAL3, 0.70, 1.40, 5.30, 2.80)

    # long Metal2 from the Metal3 jumper to the load's input pin
    via(layout, top, VIA2, 5.0, 1.685)
    box(layout, top, METAL2, 4.70, 1.685 - args.width / 2, load_x + 0.65, 1.685 + args.width / 2)
    via(layout, top, VIA1, load_x + 0.4675, 1.685)

    layout.write(args.out)
    print("antenna case: %.0f um of Metal2, %.2f um wide, into an inverter's input; its driver joins on Metal3"
          % (args.length, args.width))


# stripes on the named layers over a square larger than a density window,
# nothing else; a coverage of 1 gives a solid plate
def density_case(args):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    pitch = 10.0
    for name in args.layers.split(","):
        left = 0.0
        while left < args.size:
            box(layout, top, DENSITY_LAYERS[name], left, 0.0, min(left + pitch * args.coverage, args.size), args.size)
            left += pitch
    layout.write(args.out)
    print("density case: %.0f um square, %s over %.0f%% of it" % (args.size, args.layers, 100 * args.coverage))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["antenna", "density"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", help="the kit's cell GDS (antenna case)")
    parser.add_argument("--length", type=float, default=400.0)
    parser.add_argument("--width", type=float, default=0.3)
    parser.add_argument("--size", type=float, default=900.0)
    parser.add_argument("--coverage", type=float, default=1.0)
    parser.add_argument("--layers", default="Metal2", help="comma-separated layers of the density case")
    args = parser.parse_args()
    if args.kind == "antenna":
        if not args.cells:
            parser.error("the antenna case needs --cells")
        antenna_case(args)
    else:
        density_case(args)


if __name__ == "__main__":
    main()
