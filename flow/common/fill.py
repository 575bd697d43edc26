import math
import re
import sys
import time

import pya


# klayout takes only a number as the exit status
def fail(message):
    print(message)
    sys.exit(1)


# settings arrive as klayout -rd words
settings = globals()
arguments = {}
for name in ("input", "top", "level", "out_gds", "fill_rects"):
    if name not in settings:
        fail(f"fill: -rd {name}= is missing")
    arguments[name] = settings[name]
if arguments["level"] not in ("tile", "top"):
    fail(f"fill: level {arguments['level']} is neither tile nor top")
threads = int(settings.get("threads", 6))
default_layers = "Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2"
wanted = settings.get("layers", default_layers).split()
# a hardened block keeps lanes and corridors free of its fill for the level
# above: lanes="LAYER:AXIS:PERIOD:FIRST:WIDTH ..." are bands WIDTH wide
# centred at FIRST + k * PERIOD on AXIS (x: upright bands), in um from the
# block's origin, where the top's straps run; corridors="LAYER:WIDTH ..." are
# bands WIDTH wide centred between each two neighbouring straps drawn on that
# layer, where the top's wires run. obs_out= then lists the rest of each such
# layer, less its drawn shapes, as the block's obstructions.
lane_words = settings.get("lanes", "").split()
corridor_words = settings.get("corridors", "").split()
lanes = []
for word in lane_words:
    fields = word.split(":")
    if len(fields) != 5 or fields[1] not in ("x", "y"):
        fail(f"fill: lane {word} is not LAYER:AXIS:PERIOD:FIRST:WIDTH")
    lanes.append((fields[0], fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
corridors = []
for word in corridor_words:
    fields = word.split(":")
    if len(fields) != 2:
        fail(f"fill: corridor {word} is not LAYER:WIDTH")
    corridors.append((fields[0], float(fields[1])))
if (lanes or corridors) and "obs_out" not in settings:
    fail("fill: lanes and corridors need -rd obs_out=")
macro_lefs = settings.get("macro_lefs", "").split()
started = time.time()

layout = pya.Layout()
layout.read(arguments["input"])
top_cell = layout.cell(arguments["top"])
if top_cell is None:
    fail(f"fill: no cell {arguments['top']} in {arguments['input']}")
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


# die from the DEF, or from -rd die="x1 y1 x2 y2" in um
if "def" in settings:
    text = open(settings["def"]).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+(.*?);", text, re.S).group(1)
    points = [pya.Point(to_dbu(float(x) / units), to_dbu(float(y) / units))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", corners)]
elif "die" in settings:
    values = [float(value) for value in settings["die"].split()]
    points = [pya.Point(to_dbu(values[i]), to_dbu(values[i + 1])) for i in range(0, len(values), 2)]
else:
    fail("fill: give -rd def= or -rd die=")
if len(points) == 2:
    die = pya.Region(pya.Box(points[0], points[1]))
else:
    die = pya.Region(pya.Polygon(points))
die_area = die.area()
print(f"fill: die {die.bbox().to_dtype(dbu)}, {die_area * dbu * dbu:.0f} um2")

# layer numbers of the kit
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = (160, 0)
PR_BOUNDARY = (189, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}

# fill rules: spacing to each layer, spacing at the die edge, rectangle
# sizes from large to small, the density aimed at, and the floor, 2 points
# over the kit's minimum, under which the layer gives up the clock spacing;
# the long thin rectangles go into the channels between wires
SMALL_SIZES = [(5.0, 5.0), (3.0, 3.0), (5.0, 1.0), (1.0, 5.0), (2.0, 2.0), (1.0, 1.0)]
TOP_METAL_SIZES = [(10.0, 10.0), (7.5, 7.5), (10.0, 5.0), (5.0, 10.0), (5.0, 5.0)]
fill_layers = [{
    "name": "Activ", "layer": 1, "edge": 1.1, "space": 0.42, "sizes": SMALL_SIZES,
    "target": 0.42, "floor": 0.37, "keep": [(ACTIV, 0.42), ((1, 20), 0.42), (GATPOLY, 1.1), (CONT, 1.1),
                             (TRANS, 1.0), (PWELL_BLOCK, 1.5), (NSD_BLOCK, 1.0), (SALBLOCK, 1.0)],
    "wells": [NWELL, NBULAY], "well_space": 1.0,
}]
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    number = METALS[name]
    fill_layers.append({
        "name": name, "layer": number, "edge": 0.42, "space": 0.42, "sizes": SMALL_SIZES,
        "target": 0.44, "floor": 0.37, "keep": [((number, 0), 0.42), ((number, 2), 0.42), ((number, 24), 0.42),
                                 (TRANS, 1.0), (NO_METAL_FILL, 0.0)],
    })
for name in ("TopMetal1", "TopMetal2"):
    number = METALS[name]
    fill_layers.append({
        "name": name, "layer": number, "edge": 3.0, "space": 3.0, "sizes": TOP_METAL_SIZES,
        "target": 0.45, "floor": 0.27, "keep": [((number, 0), 3.0), ((number, 2), 3.0), ((number, 24), 3.0),
                                 (TRANS, 4.9), (NO_METAL_FILL, 0.0)],
    })
spacing = {rule["name"]: rule["space"] for rule in fill_layers}
unknown = set(wanted) - {rule["name"] for rule in fill_layers}
if unknown:
    fail(f"fill: no fill rules for {' '.join(sorted(unknown))}")
fill_layers = [rule for rule in fill_layers if rule["name"] in wanted]


def layer_index(pair):
    return layout.find_layer(pair[0], pair[1])


# hardened blocks are the placed cells with a prBoundary of their own; a
# block is closed on each layer that it brings its own fill on, and the top
# fills the other layers over it
blocks = {}
boundary_index = layer_index(PR_BOUNDARY)
for instance in top_cell.each_inst():
    cell = instance.cell
    if boundary_index is not None and not cell.begin_shapes_rec(boundary_index).at_end():
        blocks.setdefault(cell.cell_index(), pya.Region()).insert(instance.bbox())
if arguments["level"] == "top" and not blocks:
    fail(f"fill: no block with its own prBoundary in {arguments['top']}, so the tiles would be filled again")
closed_cells = {}
for rule in fill_layers:
    index = layer_index((rule["layer"], 22))
    closed_cells[rule["name"]] = [cell for cell in sorted(blocks) if index is not None
                                  and not layout.cell(cell).begin_shapes_rec(index).at_end()]
    if blocks:
        print(f"fill: {rule['name']} closed over {len(closed_cells[rule['name']])} of {len(blocks)} block cells")

# macro obstructions and pins from the LEF, as placed
macro_shapes = {}
for path in macro_lefs:
    macro = None
    layer = None
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = fields[1]
            macro_shapes.setdefault(macro, {})
        elif fields[0] == "LAYER":
            layer = METALS.get(fields[1])
        elif fields[0] == "RECT" and macro is not None and layer is not None:
            x1, y1, x2, y2 = (to_dbu(float(value)) for value in fields[-4:])
            macro_shapes[macro].setdefault(layer, []).append(pya.Box(x1, y1, x2, y2))
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
            macro = None
macro_keep = {}
for instance in top_cell.each_inst():
    shapes = macro_shapes.get(instance.cell.name)
    if shapes is None:
        continue
    for layer, boxes in shapes.items():
        for box in boxes:
            macro_keep.setdefault(layer, pya.Region()).insert(box.transformed(instance.cplx_trans))
for layer in macro_keep:
    macro_keep[layer].merge()
print(f"fill: macro keep-outs on {len(macro_keep)} layers from {len(macro_lefs)} LEF files")


# clock wires: the level's own drawn wires of the DEF's nets with USE CLOCK,
# picked out of the layout by the centre lines of their routed segments.
# Fill keeps clock_space times the fill spacing of a clock wire's layer away
# from the wire, on that layer and on clock_levels layers above and below.
# At the normal spacing the grounded fill moved the flat clock insertion by
# up to 0.20 ns at the slow corner, and at four times it moves it by 0.06 ns.
# The nets that keep_nets= lists, one name a line (the one-cycle paths from
# the top's registers into the tiles), keep the same spacing as clock wires.
clock_space = float(settings.get("clock_space", 4.0))
clock_levels = int(settings.get("clock_levels", 1))
clock_wires = {}
kept_names = set()
if settings.get("keep_nets", ""):
    with open(settings["keep_nets"]) as handle:
        kept_names = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if not kept_names:
        fail(f"fill: {settings['keep_nets']} lists no net")
if clock_space > 1.0:
    if "def" not in settings:
        fail("fill: the clock spacing needs -rd def= for the clock nets")
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    markers = {}
    clock_nets = 0
    kept_found = set()
    for entry in nets.split(";\n"):
        name = re.match(r"\s*(?:NETS\s+\d+\s*;\s*)?-\s+(\S+)", entry)
        name = name.group(1).replace("\\", "") if name else ""
        if name in kept_names:
            kept_found.add(name)
        elif not re.search(r"\+\s*USE\s+CLOCK\b", entry):
            continue
        clock_nets += 1
        for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s|\bNEW\s", entry)[1:]:
            words = statement.split()
            if not words or words[0] not in METALS:
                continue
            marker = markers.setdefault(words[0], pya.Region())
            if "RECT" in words:
                x, y = re.search(r"\(\s*(-?\d+)\s+(-?\d+)", statement).groups()
                offsets = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", statement).groups()
                x1, y1, x2, y2 = (to_dbu((float(base) + float(offset)) / units)
                                  for base, offset in zip((x, y, x, y), offsets))
                marker.insert(pya.Box(x1, y1, x2, y2))
                continue
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else to_dbu(float(x) / units),
                               last[1] if y == "*" else to_dbu(float(y) / units)))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                marker.insert(pya.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(1, 1))
    for name, marker in markers.items():
        index = layer_index((METALS[name], 0))
        if index is None:
            continue
        iterator = top_cell.begin_shapes_rec(index)
        iterator.max_depth = 0
        wires = pya.Region(iterator).merged().interacting(marker)
        if not wires.is_empty():
            clock_wires[name] = wires
    if not clock_wires:
        fail(f"fill: no drawn wire of the {clock_nets} clock nets in the DEF, so the clock spacing keeps nothing")
    if kept_names - kept_found:
        missing = sorted(kept_names - kept_found)
        fail(f"fill: {len(missing)} nets of keep_nets= are not in the DEF, such as {' '.join(missing[:3])}")
    if kept_names:
        print(f"fill: {len(kept_found)} nets of the one-cycle group spaced as clock wires")
    length = sum(region.edges().length() for region in clock_wires.values()) / 2 * dbu
    print(f"fill: {clock_nets} clock nets, {length:.0f} um of wire on {' '.join(sorted(clock_wires))},"
          f" {clock_space:g} times the spacing on {clock_levels} layers above and below")


# the block's lanes and corridors, by layer, with the spacing that its fill
# keeps to them: none to a lane, which already holds the strap's spacing, and
# the fill's own spacing to a corridor, where wires may run at its edge
def band(axis, low, high):
    box = die.bbox()
    if axis == "x":
        return pya.Box(to_dbu(low), box.bottom, to_dbu(high), box.top)
    return pya.Box(box.left, to_dbu(low), box.right, to_dbu(high))


kept_free = {}
for name, axis, period, first, width in lanes:
    if name not in METALS:
        fail(f"fill: lane on {name}, which is no metal")
    extent = (die.bbox().right if axis == "x" else die.bbox().top) * dbu
    region = pya.Region()
    centre = first - period * math.ceil(first / period)
    while centre - width / 2 < extent:
        region.insert(band(axis, centre - width / 2, centre + width / 2))
        centre += period
    region = (region & die).merged()
    kept_free.setdefault(name, []).append((region, 0.0))
    print(f"fill: {name} lanes every {period} um from {first} um, {width} um wide, {region.count()} bands")
for name, width in corridors:
    if name not in METALS:
        fail(f"fill: corridor on {name}, which is no metal")
    index = layer_index((METALS[name], 0))
    if index is None:
        fail(f"fill: no drawn {name} to set corridors between")
    straps = pya.Region(top_cell.begin_shapes_rec(index)).merged()
    boxes = sorted((polygon.bbox() for polygon in straps.each()), key=lambda box: box.bottom)
    for box in boxes:
        if box.width() < 0.9 * die.bbox().width():
            fail(f"fill: {name} shape {box.to_dtype(dbu)} is no strap across the block, so corridors can't be set")
    region = pya.Region()
    for lower, upper in zip(boxes, boxes[1:]):
        centre = (lower.top + upper.bottom) / 2 * dbu
        region.insert(band("y", centre - width / 2, centre + width / 2))
    space = next(rule["space"] for rule in fill_layers if rule["name"] == name) if name in wanted else 0.0
    kept_free.setdefault(name, []).append((region, space))
    print(f"fill: {name} corridors {width} um wide between {len(boxes)} straps, {region.count()} bands")


def shapes_of(pair, closed):
    index = layer_index(pair)
    if index is None:
        return None
    iterator = top_cell.begin_shapes_rec(index)
    if closed:
        iterator.unselect_cells(closed)
    return iterator


# clock wires that keep fill off one layer, with their distances, from those
# up to reach - 1 layers away
def clock_keep(rule, reach):
    pairs = []
    if rule["name"] in METALS:
        order = list(METALS)
        for name in sorted(clock_wires):
            if abs(order.index(name) - order.index(rule["name"])) < reach:
                pairs.append((name, clock_space * spacing[name]))
    return pairs


# free area of one layer, tile by tile on several threads
def free_region(rule, reach):
    closed = closed_cells[rule["name"]]
    area = die.sized(-to_dbu(rule["edge"]))
    extra = pya.Region()
    for cell in closed:
        extra += blocks[cell].sized(to_dbu(max(rule["edge"], rule["space"])))
    if rule["layer"] in macro_keep:
        extra += macro_keep[rule["layer"]].sized(to_dbu(rule["space"]))
    for region, space in kept_free.get(rule["name"], []):
        extra += region.sized(to_dbu(space))
    for name, distance in clock_keep(rule, reach):
        extra += clock_wires[name].sized(to_dbu(distance))
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(100.0, 100.0)
    processor.tile_border(6.0, 6.0)
    processor.frame = die.bbox().to_dtype(dbu)
    processor.input("area", area)
    processor.input("extra", extra)
    terms = ["extra"]
    sources = list(rule["keep"]) + [((rule["layer"], 22), rule["space"]), ((rule["layer"], 23), 0.0)]
    for number, (pair, space) in enumerate(sources):
        iterator = shapes_of(pair, closed)
        if iterator is None:
            continue
        processor.input(f"keep{number}", iterator)
        terms.append(f"keep{number}.sized({to_dbu(space)})")
    for number, pair in enumerate(rule.get("wells", [])):
        iterator = shapes_of(pair, closed)
        if iterator is None:
            continue
        processor.input(f"well{number}", iterator)
        distance = to_dbu(rule["well_space"])
        terms.append(f"(well{number}.sized({distance}) - well{number}.sized({-distance}))")
    free = pya.Region()
    processor.output("free", free)
    processor.queue(f"_output(free, (area & _tile) - ({' + '.join(terms)}))")
    processor.execute(f"free area of {rule['name']}")
    free.merge()
    return free


# drawn and existing fill area of one layer inside the die
def used_area(rule):
    pairs = [(rule["layer"], 0), (rule["layer"], 22)]
    if rule["layer"] == 1:
        pairs.append((1, 20))
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(200.0, 200.0)
    processor.frame = die.bbox().to_dtype(dbu)
    processor.input("die", die)
    terms = []
    for number, pair in enumerate(pairs):
        iterator = shapes_of(pair, [])
        if iterator is not None:
            processor.input(f"used{number}", iterator)
            terms.append(f"used{number}")
    slit = shapes_of((rule["layer"], 24), [])
    if not terms:
        return 0
    expression = " + ".join(terms)
    if slit is not None:
        processor.input("slit", slit)
        expression = f"({expression}) - slit"
    total = pya.Region()
    processor.output("total", total)
    processor.queue(f"_output(total, ({expression}) & die & _tile)")
    processor.execute(f"used area of {rule['name']}")
    return total.area()


# one fill of the free area at a coverage: a regular array of the largest
# rectangles, then smaller ones in what is left; each rectangle reserves
# its whole pitch cell, so the small passes do not densify the gaps
def place(free, rule, coverage):
    scratch = pya.Layout()
    scratch.dbu = dbu
    target_cell = scratch.create_cell("fill")
    space = to_dbu(rule["space"])
    boxes = []
    region = free.dup()
    for size in rule["sizes"]:
        width = to_dbu(size[0])
        height = to_dbu(size[1])
        step_x = max(10 * int(math.ceil(width / math.sqrt(coverage) / 10.0)), width + space)
        step_y = max(10 * int(math.ceil(height / math.sqrt(coverage) / 10.0)), height + space)
        pattern = scratch.create_cell(f"pattern_{width}_{height}")
        footprint = pya.Box(0, 0, width, height)
        pattern.shapes(scratch.layer(1, 0)).insert(footprint)
        margin = pya.Vector(max(space, (step_x - width + 1) // 2), max(space, (step_y - height + 1) // 2))
        target_cell.clear_insts()
        target_cell.fill_region_multi(region, pattern.cell_index(), footprint, pya.Vector(step_x, 0),
                                      pya.Vector(0, step_y), margin, None, pya.Box())
        placed = pya.Region()
        for instance in target_cell.each_inst():
            array = instance.cell_inst
            origin = instance.trans.disp
            rows = array.na if array.is_regular_array() else 1
            columns = array.nb if array.is_regular_array() else 1
            for row in range(rows):
                for column in range(columns):
                    shift = origin
                    if array.is_regular_array():
                        shift = origin + array.a * row + array.b * column
                    boxes.append((shift.x, shift.y, shift.x + width, shift.y + height))
                    placed.insert(footprint.moved(shift))
        region = region - placed.sized(margin.x, margin.y)
        if region.is_empty():
            break

    # snap inwards to the 5 nm grid
    smallest = to_dbu(min(min(size) for size in rule["sizes"]))
    snapped = []
    for x1, y1, x2, y2 in boxes:
        left = 5 * -(-x1 // 5)
        bottom = 5 * -(-y1 // 5)
        right = 5 * (x2 // 5)
        top = 5 * (y2 // 5)
        if min(right - left, top - bottom) >= smallest:
            snapped.append((left, bottom, right, top))

    # pieces of the free area that touch at a corner can get rectangles
    # closer than the spacing, so one of each such pair is dropped
    placed = pya.Region([pya.Box(*box) for box in snapped])
    pairs = placed.space_check(space)
    if not pairs.is_empty():
        seconds = pya.Region([pair.second.bbox().enlarged(1, 1) for pair in pairs.each()])
        dropped = {(box.left, box.bottom, box.right, box.top)
                   for box in (polygon.bbox() for polygon in placed.interacting(seconds).each())}
        snapped = [box for box in snapped if box not in dropped]
    return snapped


def area_of(boxes):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)


# the coverage that brings one layer to its target in its free area
def fill_layer(rule, free, used):
    need = rule["target"] * die_area - used
    largest = rule["sizes"][0][0]
    densest = (largest / (largest + rule["space"])) ** 2
    coverage = densest
    boxes = place(free, rule, coverage) if need > 0 else []
    chosen = coverage if need > 0 else None
    if need > 0 and area_of(boxes) > need:
        low, high = 0.05, densest
        best = boxes
        for attempt in range(5):
            filled = area_of(boxes)
            if filled > need:
                high = coverage
            else:
                low = coverage
            guess = coverage * need / max(filled, 1)
            coverage = guess if low < guess < high else (low + high) / 2
            boxes = place(free, rule, coverage)
            if abs(area_of(boxes) - need) < abs(area_of(best) - need):
                best = boxes
                chosen = coverage
            if abs(area_of(boxes) - need) < 0.005 * die_area:
                break
        boxes = best
    return boxes, chosen


# per layer: free area, then the coverage that brings the layer to its
# target; a layer that the clock spacing would leave under its floor keeps
# it from fewer layers, its own last
results = {}

for rule in fill_layers:
    layer_started = time.time()
    used = used_area(rule)

    reaches = [reach for reach in range(clock_levels + 1, 0, -1) if clock_keep(rule, reach)]
    for reach in reaches + [0]:
        if 0 < reach <= clock_levels and clock_keep(rule, reach) == clock_keep(rule, reach + 1):
            continue
        free = free_region(rule, reach)
        boxes, chosen = fill_layer(rule, free, used)
        density = (used + area_of(boxes)) / die_area
        if reach == 0 or density >= rule["floor"]:
            break
        print(f"fill: {rule['name']} would reach {density * 100:.2f}% with the clock spacing from"
              f" {' '.join(name for name, _ in clock_keep(rule, reach))}, under its floor of"
              f" {rule['floor'] * 100:.0f}%")
    boxes.sort()
    results[rule["name"]] = boxes
    filled = area_of(boxes)
    print(f"fill: {rule['name']:9s} drawn {used / die_area * 100:5.2f}%  free {free.area() / die_area * 100:5.2f}%"
          f"  coverage {chosen or 0:.2f}  fill {len(boxes)} rectangles {filled * dbu * dbu:.0f} um2"
          f"  density {(used + filled) / die_area * 100:5.2f}%  {time.time() - layer_started:.0f} s")

# fill and prBoundary into the top cell
for rule in fill_layers:
    shapes = top_cell.shapes(layout.layer(rule["layer"], 22))
    for box in results[rule["name"]]:
        shapes.insert(pya.Box(*box))
boundary = top_cell.shapes(layout.layer(*PR_BOUNDARY))
for polygon in die.each():
    boundary.insert(polygon)

# no date in the header, so the same input gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments["out_gds"], options)

# the block's obstructions on each layer with lanes or corridors: the die
# but for those and the block's drawn shapes there, which are its pins, with
# a gap of half the fill's spacing around the pins, so that no abstract
# merges the two. On a layer without pins the obstructions stop at the
# fill's edge distance, so that the pins' ends at the die's edges stay open
# from above, where the level above lands its vias; on the pins' own layer
# they reach the die's edges, so that the level above keeps its spacing to
# the fill there too.
if kept_free:
    obstruction_lines = []
    for name in sorted(kept_free):
        index = layer_index((METALS[name], 0))
        pins = pya.Region(top_cell.begin_shapes_rec(index)) if index is not None else pya.Region()
        edge = 0.0 if not pins.is_empty() else \
            next((rule["edge"] for rule in fill_layers if rule["name"] == name), 0.0)
        closed_region = die.sized(-to_dbu(edge))
        for region, space in kept_free[name]:
            closed_region -= region
        if not pins.is_empty():
            gap = next((rule["space"] for rule in fill_layers if rule["name"] == name), 0.0) / 2
            closed_region -= pins.sized(to_dbu(gap))
        closed_region.merge()
        filled = pya.Region([pya.Box(*box) for box in results.get(name, [])])
        if not (filled - closed_region).is_empty():
            fail(f"fill: {name} fill outside the obstructions that the block declares")
        for polygon in closed_region.each():
            pieces = [polygon.bbox()] if polygon.is_box() else \
                [piece.bbox() for piece in polygon.decompose_trapezoids()]
            for box in pieces:
                obstruction_lines.append(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                                         f"{box.right * dbu:.3f} {box.top * dbu:.3f}")
        print(f"fill: {name} obstruction {closed_region.area() / die_area * 100:.2f}% of the die")
    with open(settings["obs_out"], "w") as handle:
        handle.write("\n".join(obstruction_lines) + "\n")

names = {number: name for name, number in METALS.items()}
lines = []
for rule in fill_layers:
    if rule["layer"] in names:
        for x1, y1, x2, y2 in results[rule["name"]]:
            lines.append(f"{names[rule['layer']]} {x1} {y1} {x2} {y2}")
lines.sort()
with open(arguments["fill_rects"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"fill: wrote {arguments['out_gds']} and {len(lines)} metal rectangles to {arguments['fill_rects']}"
      f" in {time.time() - started:.0f} s")
