#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from fractions import Fraction

# targets of the specification
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
# the outline frozen at the RTL freeze: bounding rectangle, then the notch's
# south-west corner, in um
FROZEN_OUTLINE = (2831.26, 2745.90, 1388.92, 1128.87)
NOTCH_FRACTION = Fraction(3, 10)
CHANNEL_LIMIT = 25.0
CAPTURE_REACH = 50.0
CLOCK_CORNER_REACH = 30.0
# registers behind the tiles' one-cycle pins and rst_n, from the tile they
# drive: a group's shared copy sits between its two tiles, 303 um from the
# box of the farther one in the placed layout, and the limit leaves 47 um
ONE_CYCLE_REACH = 350.0
# notch pins stand off the notch by their layer's spacing, since the router
# takes the notch for an obstruction
NOTCH_PIN_STANDOFF = 0.21
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VERTICAL_LAYERS = ["Metal2", "Metal4"]
TILES = ["u_tile%d" % index for index in range(6)]
SRAM_PREFIX = "RM_IHPSG13_"
# spare cells as a fraction of the other placed standard cells
SPARE_BAND = (0.04, 0.06)
REPEATER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")

# port sides: first matching pattern wins
PIN_SIDES = [
    (r"clk$", {"notch_west", "notch_south"}),
    (r"dac_word[2-5]\[", {"notch_west"}),
    (r"dac_word[01]\[", {"notch_south"}),
    (r"dac_valid$", {"notch_west", "notch_south"}),
    (r"slice_", {"west"}),
    (r"(ctl_|rst_n$|scan_)", {"south"}),
]

failures = []


def verdict(ok, item, text):
    print("%s %s: %s" % ("PASS" if ok else "FAIL", item, text))
    if not ok:
        failures.append(item)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (.+?)\s*$", line)
            if match and match.group(1) not in settings:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]*?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = [tuple(float(value) for value in rect)
                         for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": rects,
                                      "direction": direction.group(1) if direction else "INPUT"}
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros, sites


def statements(section):
    return [item.strip() for item in section.split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x), int(y)) for x, y in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((site, int(x), int(y), int(count), int(step)))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for item in statements(section("COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        components[match.group(1)] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }

    pins = {}
    for item in statements(section("PINS")):
        name = re.match(r"-\s+(\S+)", item).group(1)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "rect": tuple(int(value) for value in layer.groups()[1:]) if layer else None,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }

    nets = {}
    for item in statements(section("NETS")):
        name = re.match(r"-\s+(\S+)", item).group(1)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        head = item.split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = {"use": use.group(1) if use else "SIGNAL", "connections": connections,
                      "wires": wires_of(item, special=False)}

    special = []
    for item in statements(section("SPECIALNETS")):
        special.extend(wires_of(item, special=True))
    return units, die, rows, components, pins, nets, special


def wires_of(item, special):
    """Boxes {layer, box} of routed wires and vias in a net statement."""
    boxes = []
    for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", item)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        width = 0
        if special and len(tokens) > 1 and tokens[1].isdigit():
            width = int(tokens[1])
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        half = width // 2
        if len(points) == 1:
            x, y = points[0]
            boxes.append((layer, (x - half, y - half, x + half, y + half)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    return boxes


def oriented_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edges(macro, orient):
    """Sides of the placed macro that carry its signal pins."""
    width, height = macro["size"]
    sides = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if y0 <= 0.01:
                sides.add("bottom")
            elif y1 >= height - 0.01:
                sides.add("top")
            elif x0 <= 0.01:
                sides.add("left")
            elif x1 >= width - 0.01:
                sides.add("right")
    flip = {"N": {}, "FS": {"bottom": "top", "top": "bottom"}, "S": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
            "FN": {"left": "right", "right": "left"}}
    if orient not in flip:
        return None
    return {flip[orient].get(side, side) for side in sides}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    # the design before placement adds port buffers, spares and repairs, for
    # the starting utilization; by default the checked DEF itself
    parser.add_argument("--start-def", dest="start_def")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        macros, sites = read_lefs(arguments.lef)
        units, die, rows, components, pins, nets, special = read_def(arguments.def_path)
    except (OSError, AttributeError, ValueError) as error:
        print("FAIL setup: %s" % error)
        return 1

    def microns(value):
        return value / units

    # settings against the targets
    verdict(abs(float(settings.get("utilization", "0")) - UTILIZATION) < 1e-9, "settings",
            "utilization %s, target %.2f" % (settings.get("utilization"), UTILIZATION))
    fraction = settings.get("notch_fraction", "0 1").split()
    verdict(Fraction(int(fraction[0]), int(fraction[1])) == NOTCH_FRACTION, "settings",
            "notch fraction %s, target %s" % ("/".join(fraction), NOTCH_FRACTION))
    verdict(float(settings.get("tile_channel", "1e9")) <= CHANNEL_LIMIT, "settings",
            "tile channel %s um, limit %.0f um" % (settings.get("tile_channel"), CHANNEL_LIMIT))
    layers = settings.get("signal_layers", "").split("-")
    verdict(len(layers) == 2 and all(layer in SIGNAL_LAYERS for layer in layers)
            and layers[1] == SIGNAL_LAYERS[-1], "settings",
            "signal layers %s, up to %s" % (settings.get("signal_layers"), SIGNAL_LAYERS[-1]))

    # the L: six vertices, notch in the north-east corner
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
        verdict(False, "outline", "die is not an L: %s" % die)
        return finish()
    width, height = xs[2], ys[2]
    notch_x, notch_y = xs[1], ys[1]
    if (width, height) in die or (notch_x, notch_y) not in die:
        verdict(False, "outline", "the L's notch is not in the north-east corner")
        return finish()
    notch = (notch_x, notch_y, width, height)
    notch_area = (width - notch_x) * (height - notch_y)
    frozen = tuple(round(value * units) for value in FROZEN_OUTLINE)
    verdict((width, height, notch_x, notch_y) == frozen, "outline",
            "die %.2f x %.2f um with the notch from x %.2f y %.2f, frozen at %s" % (
                microns(width), microns(height), microns(notch_x), microns(notch_y),
                " ".join("%.2f" % value for value in FROZEN_OUTLINE)))
    verdict(Fraction(notch_area, width * height) == NOTCH_FRACTION, "outline",
            "die %.2f x %.2f um, notch %.2f x %.2f um from x %.2f y %.2f, %.6f of the bounding rectangle" % (
                microns(width), microns(height), microns(width - notch_x), microns(height - notch_y),
                microns(notch_x), microns(notch_y), notch_area / (width * height)))

    # component boxes
    boxes = {}
    for name, component in components.items():
        master = macros.get(component["master"])
        if master is None:
            verdict(False, "setup", "no LEF for %s (%s)" % (component["master"], name))
            return finish()
        if component["place"] is None:
            verdict(False, "placement", "%s is not placed" % name)
            continue
        x, y, orient = component["place"]
        boxes[name] = oriented_box(x, y, orient, round(master["size"][0] * units), round(master["size"][1] * units))

    # notch empty: no rows, cells, pins, wires or grid
    row_height = {site: round(size[1] * units) for site, size in sites.items()}
    inside = []
    for site, x, y, count, step in rows:
        if overlaps((x, y, x + count * step, y + row_height.get(site, 1)), notch):
            inside.append("row at y %.2f" % microns(y))
    for name, box in boxes.items():
        if overlaps(box, notch):
            inside.append(name)
    for name, pin in pins.items():
        if pin["rect"] and pin["place"]:
            x, y, _ = pin["place"]
            rect = pin["rect"]
            if overlaps((x + rect[0], y + rect[1], x + rect[2], y + rect[3]), notch):
                inside.append("pin " + name)
    for name, net in nets.items():
        for layer, box in net["wires"]:
            if overlaps(box, notch):
                inside.append("wire of " + name)
                break
    grid_inside = sum(1 for _, box in special if overlaps(box, notch))
    if grid_inside:
        inside.append("%d grid shapes" % grid_inside)
    verdict(not inside, "notch", "empty" if not inside else "holds " + ", ".join(inside[:8]))

    # utilization over the L core, the die inset by the core margin
    margin = round(float(settings.get("core_margin", "0")) * units)
    core_area = (width - 2 * margin) * (height - 2 * margin) - notch_area
    start_components = components
    if arguments.start_def:
        start_components = read_def(arguments.start_def)[3]
    cell_area = 0.0
    for name, component in start_components.items():
        size = macros[component["master"]]["size"]
        cell_area += size[0] * size[1]
    utilization = cell_area / (core_area / units ** 2)
    verdict(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
            "%.4f at the start over the L core of %.0f um2, target %.2f within %.2f" % (
                utilization, core_area / units ** 2, UTILIZATION, UTILIZATION_TOLERANCE))

    # macros: tiles R0, SRAMs R0 or MX with pins toward their logic
    tiles = {name: boxes.get(name) for name in TILES}
    for name in TILES:
        component = components.get(name)
        verdict(component is not None and component["place"] is not None and component["place"][2] == "N",
                "tiles", "%s %s" % (name, component["place"][2] if component and component["place"] else "missing"))
    block_boxes = {name: box for name, box in boxes.items() if macros[components[name]["master"]]["class"] == "BLOCK"}
    for name, component in sorted(components.items()):
        if not component["master"].startswith(SRAM_PREFIX) or name not in boxes:
            continue
        orient = component["place"][2]
        sides = pin_edges(macros[component["master"]], orient)
        if orient not in ("N", "FS"):
            verdict(False, "srams", "%s in %s, where only R0 (N) and MX (FS) keep its pins on a horizontal edge" % (
                name, orient))
            continue
        if len(sides) != 1 or sides & {"left", "right"}:
            verdict(False, "srams", "%s has pins on %s" % (name, " and ".join(sorted(sides))))
            continue
        side = sides.pop()
        box = boxes[name]
        if side == "top":
            front = (box[0], box[3], box[2], box[3] + round(CAPTURE_REACH * units))
        else:
            front = (box[0], box[1] - round(CAPTURE_REACH * units), box[2], box[1])
        blocked = [other for other, other_box in block_boxes.items() if other != name and overlaps(front, other_box)]
        outside = front[1] < 0 or front[3] > height or overlaps(front, notch)
        feeder = re.search(r"u_feeder(\d)", name)
        faces = True
        if feeder:
            tile = tiles.get("u_tile" + feeder.group(1))
            if tile is None:
                faces = False
            elif side == "top":
                faces = tile[1] >= box[3] and tile[0] < box[2] and box[0] < tile[2]
            else:
                faces = tile[3] <= box[1] and tile[0] < box[2] and box[0] < tile[2]
        verdict(not blocked and not outside and faces, "srams", "%s %s, pins %s%s%s%s" % (
            name, "R0" if orient == "N" else "MX", side,
            ", facing u_tile" + feeder.group(1) if feeder and faces else "",
            ", not facing its tile" if not faces else "",
            ", blocked by " + " ".join(blocked) if blocked else ", open" if not outside else ", facing the die edge"))

    # plain channels between tiles: facing tiles with no macro between them
    for index, first in enumerate(TILES):
        for second in TILES[index + 1:]:
            a, b = tiles.get(first), tiles.get(second)
            if a is None or b is None:
                continue
            if a[1] < b[3] and b[1] < a[3]:
                gap_box = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            elif a[0] < b[2] and b[0] < a[2]:
                gap_box = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            else:
                continue
            between = [name for name, box in block_boxes.items() if name not in (first, second) and overlaps(gap_box, box)]
            if between:
                continue
            gap = gap_box[2] - gap_box[0] if a[1] < b[3] and b[1] < a[3] else gap_box[3] - gap_box[1]
            verdict(microns(gap) <= CHANNEL_LIMIT, "channels", "%s to %s %.2f um, limit %.0f um" % (
                first, second, microns(gap), CHANNEL_LIMIT))

    # pin sides and layers
    wrong = []
    layer_wrong = []
    standoff = round(NOTCH_PIN_STANDOFF * units)
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or pin["rect"] is None:
            wrong.append(name + " unplaced")
            continue
        x, y, _ = pin["place"]
        rect = (x + pin["rect"][0], y + pin["rect"][1], x + pin["rect"][2], y + pin["rect"][3])
        if rect[0] <= 0:
            side = "west"
        elif rect[1] <= 0:
            side = "south"
        elif 0 <= notch_x - rect[2] <= standoff and rect[1] >= notch_y:
            side = "notch_west"
        elif 0 <= notch_y - rect[3] <= standoff and rect[0] >= notch_x:
            side = "notch_south"
        else:
            side = "elsewhere"
        expected = next((sides for pattern, sides in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None or side not in expected:
            wrong.append("%s on %s" % (name, side))
        if name == "clk" and max(abs(rect[0] - notch_x), abs(rect[1] - notch_y)) > CLOCK_CORNER_REACH * units:
            wrong.append("clk %.1f um from the notch's inner corner" % microns(
                max(abs(rect[0] - notch_x), abs(rect[1] - notch_y))))
        if pin["layer"] not in SIGNAL_LAYERS:
            layer_wrong.append("%s on %s" % (name, pin["layer"]))
    verdict(not wrong, "pins", "every port on its side" if not wrong else "; ".join(wrong[:8]))

    # signal wires up to Metal5, no vertical top signal over a macro
    for name, net in nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in net["wires"]:
            if layer not in SIGNAL_LAYERS:
                layer_wrong.append("%s on %s" % (name, layer))
                break
            if layer in VERTICAL_LAYERS and box[3] - box[1] > box[2] - box[0] \
                    and any(overlaps(box, macro) for macro in block_boxes.values()):
                layer_wrong.append("%s on %s over a macro" % (name, layer))
                break
    routed = sum(len(net["wires"]) for net in nets.values())
    verdict(not layer_wrong, "layers", "pins and %d wire pieces on Metal1 to Metal5" % routed
            if not layer_wrong else "; ".join(layer_wrong[:8]))

    # capture registers near their SRAM's pin edge, through buffers
    loads = {}
    pin_nets = {}
    for name, net in nets.items():
        for instance, pin in net["connections"]:
            loads.setdefault(name, []).append((instance, pin))
            pin_nets.setdefault(instance, {})[pin] = name
    farthest = 0.0
    count = 0
    for name, component in components.items():
        master = macros[component["master"]]
        if not component["master"].startswith(SRAM_PREFIX) or name not in boxes:
            continue
        box = boxes[name]
        for pin in master["pins"]:
            if not re.match(r"[AB]_DOUT", pin) or pin not in pin_nets.get(name, {}):
                continue
            frontier = [pin_nets[name][pin]]
            seen = set()
            while frontier:
                net = frontier.pop()
                if net in seen:
                    continue
                seen.add(net)
                for instance, load_pin in loads.get(net, []):
                    if instance in (name, "PIN") or instance not in components:
                        continue
                    load_master = components[instance]["master"]
                    if re.search(r"_(buf|inv)_\d", load_master):
                        for output in ("X", "Y"):
                            if output in pin_nets.get(instance, {}):
                                frontier.append(pin_nets[instance][output])
                    elif re.search(r"df", load_master) and instance in boxes:
                        flop = boxes[instance]
                        distance = max(abs(flop[1] - box[3]), abs(flop[3] - box[3])) if flop[1] >= box[1] \
                            else max(abs(flop[1] - box[1]), abs(flop[3] - box[1]))
                        farthest = max(farthest, microns(distance))
                        count += 1
    verdict(count > 0 and farthest <= CAPTURE_REACH, "capture",
            "%d capture registers, farthest %.1f um from its SRAM's pin edge, limit %.0f um" % (
                count, farthest, CAPTURE_REACH))

    netlist = Netlist(components, macros, pins, nets)
    check_spares(settings, sites, units, die, components, macros, boxes, netlist)
    check_one_cycle(settings, units, boxes, netlist)
    return finish()


class Netlist:
    """Drivers and loads of the placed netlist, by net and by pin."""

    def __init__(self, components, macros, pins, nets):
        self.components = components
        self.macros = macros
        self.net_of = {}
        self.drivers = {}
        self.loads = {}
        for name, net in nets.items():
            for instance, pin in net["connections"]:
                if instance == "PIN":
                    outward = pins.get(pin, {}).get("direction") == "INPUT"
                else:
                    self.net_of[(instance, pin)] = name
                    outward = self.direction(instance, pin) == "OUTPUT"
                (self.drivers if outward else self.loads).setdefault(name, []).append((instance, pin))

    def master(self, instance):
        component = self.components.get(instance)
        return self.macros.get(component["master"]) if component else None

    def direction(self, instance, pin):
        master = self.master(instance)
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    def signal_pins(self, instance, direction):
        master = self.master(instance)
        return [pin for pin, data in master["pins"].items()
                if data["use"] not in ("POWER", "GROUND") and data["direction"] == direction]

    def is_repeater(self, instance):
        return instance != "PIN" and bool(REPEATER.search(self.components[instance]["master"]))

    def is_register(self, instance):
        master = self.master(instance)
        return master["class"] == "BLOCK" or "CLK" in master["pins"]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def source(self, instance, pin):
        """The driver reached back from a pin through buffers and inverters."""
        net = self.net_of.get((instance, pin))
        for _ in range(100):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None or not self.is_repeater(driver[0]):
                return driver
            net = self.net_of.get((driver[0], self.signal_pins(driver[0], "INPUT")[0]))
        return None

    def reset_copy(self, instance, synchronizer):
        """A group's reset copy behind its scan bypass: the bypass and the one
        register that it selects, where every other input of the bypass comes
        from a port or from the top's synchronizer (cells named by the
        pattern synchronizer), or None."""
        registers = []
        for pin in self.signal_pins(instance, "INPUT"):
            source = self.source(instance, pin)
            if source is None:
                return None
            if source[0] == "PIN" or fnmatch.fnmatchcase(source[0], synchronizer):
                continue
            if not self.is_register(source[0]):
                return None
            registers.append(source[0])
        if len(registers) != 1:
            return None
        return [instance, registers[0]]

    def scan_loads(self, net):
        """Scan inputs and scan output ports reached from a net through repeaters."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                elif pin == "SCD":
                    found.append(("flop", instance))
                elif self.is_repeater(instance):
                    frontier.extend(self.net_of[(instance, output)] for output in self.signal_pins(instance, "OUTPUT")
                                    if (instance, output) in self.net_of)
        return found


def snap(value, step, up):
    return -(-value // step) * step if up else value // step * step


def region_of(x, y, outline, settings, units):
    """The region of the L at a point, as flow/top/settings.tcl names them."""
    core_left, notch_x, notch_y = outline
    strip = round(float(settings.get("collector_strip", "40.0")) * units)
    if x >= notch_x - strip and y >= notch_y - strip:
        return "collector_strip_west" if y >= notch_y else "collector_strip_south"
    if x < core_left + round(float(settings.get("west_strip", "70.0")) * units):
        return "west_strip"
    if y >= notch_y:
        return "west_arm"
    return "elbow" if x < notch_x else "south_arm"


def check_spares(settings, sites, units, die, components, macros, boxes, netlist):
    def centre(name):
        box = boxes[name]
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def area(name):
        width, height = macros[components[name]["master"]]["size"]
        return width * height

    spares = sorted(name for name in components if name.startswith("spare_") and name in boxes)
    if not spares:
        verdict(False, "spares", "no spare cells")
        return
    groups = {}
    for name in spares:
        groups.setdefault(name.split("_")[1], []).append(name)

    # area against the other placed standard cells
    cells = [name for name in boxes if macros[components[name]["master"]]["class"].startswith("CORE")
             and not re.search(r"_(fill|decap)", components[name]["master"])]
    spare_area = sum(area(name) for name in spares)
    other_area = sum(area(name) for name in cells) - spare_area
    fraction = spare_area / other_area if other_area > 0 else float("inf")
    verdict(SPARE_BAND[0] <= fraction <= SPARE_BAND[1], "spares",
            "%d groups, %.0f um2, %.2f%% of the other %.0f um2 of placed cells, band %.0f%% to %.0f%%" % (
                len(groups), spare_area, 100 * fraction, other_area, 100 * SPARE_BAND[0], 100 * SPARE_BAND[1]))

    # groups per region against the region's share of the registers
    site_width, site_height = sites.get(settings.get("site", "CoreSite"), (1.0 / units, 1.0 / units))
    site_width, site_height = round(site_width * units), round(site_height * units)
    margin = round(float(settings.get("core_margin", "0")) * units)
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    outline = (snap(margin, site_width, True), snap(xs[1] - margin, site_width, False),
               snap(ys[1] - margin, site_height, False))
    regions = settings.get("spare_regions", "").split()
    registers = {region: 0 for region in regions}
    for name in boxes:
        if name.startswith("spare_") or not netlist.is_register(name) or "D" not in netlist.master(name)["pins"]:
            continue
        region = region_of(*centre(name), outline, settings, units)
        registers[region] = registers.get(region, 0) + 1
    placed = {region: 0 for region in registers}
    for members in groups.values():
        x = sum(centre(name)[0] for name in members) / len(members)
        y = sum(centre(name)[1] for name in members) / len(members)
        region = region_of(x, y, outline, settings, units)
        placed[region] = placed.get(region, 0) + 1
    total = sum(registers.values())
    shares = []
    uneven = 0
    for region in placed:
        expected = len(groups) * registers.get(region, 0) / total if total else 0.0
        shares.append("%s %d for %.1f" % (region, placed[region], expected))
        if abs(placed[region] - expected) > max(1.0, 0.5 * expected) or (expected >= 1.0 and not placed[region]):
            verdict(False, "spares", "%s holds %d groups, where its %d of %d registers ask for %.1f" % (
                region, placed[region], registers.get(region, 0), total, expected))
            uneven += 1
    verdict(regions and total > 0 and not uneven and set(placed) == set(regions), "spares",
            "groups by region, against the share of the registers: " + ", ".join(shares)
            if regions else "no spare regions in the settings")

    # flops: free-running clock, synchronized reset, tied data, scan
    # the synchronized reset is the root that clears most registers, since
    # the synchronizer's own stages have their clears tied off
    roots = {}
    for name in boxes:
        if not name.startswith("spare_") and "RESET_B" in (netlist.master(name) or {}).get("pins", {}):
            root = netlist.source(name, "RESET_B")
            if root is not None:
                roots[root] = roots.get(root, 0) + 1
    reset_root = max(roots, key=roots.get) if roots else None
    if reset_root is not None and reset_root[0] != "PIN" and \
            not fnmatch.fnmatchcase(reset_root[0], settings.get("reset_sync_pattern", "*")):
        verdict(False, "spares", "the reset root %s is not the top's synchronizer %s" % (
            "/".join(reset_root), settings.get("reset_sync_pattern")))
    chains = [int(chain) for chain in settings.get("top_chains", "").split()]
    on_chain = {}
    lengths = []
    for chain in chains:
        net = next((name for name, drivers in netlist.drivers.items()
                    if ("PIN", "scan_in[%d]" % chain) in drivers), None)
        length = 0
        while net is not None:
            loads = netlist.scan_loads(net)
            if len(loads) != 1 or loads[0][0] == "port" or loads[0][1] in on_chain:
                break
            on_chain[loads[0][1]] = chain
            length += 1
            net = netlist.net_of.get((loads[0][1], "Q"))
        lengths.append(length)
    faults = []
    flops = [name for name in spares if "SCD" in netlist.master(name)["pins"]]
    for name in flops:
        clock = netlist.net_of.get((name, "CLK"))
        for _ in range(100):
            driver = netlist.driver(clock) if clock else None
            if driver is None or not netlist.is_repeater(driver[0]):
                break
            clock = netlist.net_of.get((driver[0], netlist.signal_pins(driver[0], "INPUT")[0]))
        if driver != ("PIN", "clk"):
            faults.append("%s clocked from %s" % (name, "/".join(driver) if driver else "nothing"))
        reset = netlist.source(name, "RESET_B")
        if reset is None or reset != reset_root or reset[0] == "PIN":
            faults.append("%s reset from %s" % (name, "/".join(reset) if reset else "nothing"))
        data = netlist.driver(netlist.net_of.get((name, "D")))
        if data is None or data[0] == "PIN" or not TIE.search(components[data[0]]["master"]):
            faults.append("%s D not tied" % name)
        if netlist.source(name, "SCE") != ("PIN", "scan_en"):
            faults.append("%s SCE off scan_en" % name)
        if name not in on_chain:
            faults.append("%s on no chain" % name)
    verdict(reset_root is not None and reset_root[0] != "PIN" and not faults, "spares",
            "%d spare flops on clk, the reset from %s, tie cells and chains %s of %s flops" % (
                len(flops), "/".join(reset_root) if reset_root else "nothing",
                " ".join(str(chain) for chain in chains), " ".join(str(length) for length in lengths))
            if not faults else "; ".join(faults[:8]))

    # every other input on a tie cell, every output open
    faults = []
    for name in spares:
        if name in flops or TIE.search(components[name]["master"]):
            continue
        for pin in netlist.signal_pins(name, "INPUT"):
            driver = netlist.driver(netlist.net_of.get((name, pin)))
            if driver is None or driver[0] == "PIN" or not TIE.search(components[driver[0]]["master"]):
                faults.append("%s/%s not tied" % (name, pin))
        for pin in netlist.signal_pins(name, "OUTPUT"):
            if netlist.loads.get(netlist.net_of.get((name, pin)), []):
                faults.append("%s/%s drives a load" % (name, pin))
    verdict(not faults, "spares", "%d other spare cells, inputs tied and outputs open" % (len(spares) - len(flops))
            if not faults else "; ".join(faults[:8]))


def check_one_cycle(settings, units, boxes, netlist):
    patterns = settings.get("one_cycle_pins", "").split()
    if not patterns:
        verdict(False, "one_cycle", "no one_cycle_pins in the settings")
        return

    def gap(name, tile):
        cell, block = boxes[name], boxes[tile]
        dx = max(0, block[0] - cell[2], cell[0] - block[2])
        dy = max(0, block[1] - cell[3], cell[1] - block[3])
        return (dx + dy) / units

    synchronizer = settings.get("reset_sync_pattern", "")
    faults = []
    pairs = {}
    for tile in TILES:
        if tile not in boxes:
            continue
        for pin in netlist.signal_pins(tile, "INPUT"):
            if pin != "rst_n" and not any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                continue
            if (tile, pin) not in netlist.net_of:
                continue
            source = netlist.source(tile, pin)
            if source is None or source[0] == "PIN":
                faults.append("%s/%s driven from %s" % (tile, pin, "/".join(source) if source else "nothing"))
                continue
            if netlist.is_register(source[0]):
                cells = [source[0]]
            elif pin == "rst_n" and netlist.reset_copy(source[0], synchronizer) is not None:
                cells = netlist.reset_copy(source[0], synchronizer)
            else:
                faults.append("%s/%s comes from %s through logic" % (tile, pin, source[0]))
                continue
            for cell in cells:
                if cell in boxes:
                    pairs[(cell, tile)] = gap(cell, tile)
                else:
                    faults.append("%s is not placed" % cell)
    far = sorted(((distance, cell, tile) for (cell, tile), distance in pairs.items()
                  if distance > ONE_CYCLE_REACH), reverse=True)
    faults += ["%s %.1f um from %s" % (cell, distance, tile) for distance, cell, tile in far]
    if not pairs:
        faults.append("no register behind a tile's one-cycle pins")
    registers = {cell for cell, _ in pairs}
    worst = max(pairs.items(), key=lambda item: item[1]) if pairs else None
    verdict(not faults, "one_cycle",
            "%d registers and reset bypasses behind the tiles' one-cycle pins and rst_n, farthest %s %.1f um from %s, "
            "limit %.0f um" % (len(registers), worst[0][0], worst[1], worst[0][1], ONE_CYCLE_REACH)
            if not faults else "%d faults, limit %.0f um: %s" % (len(faults), ONE_CYCLE_REACH, "; ".join(faults[:8])))


def finish():
    if failures:
        print("FAIL check_floorplan_top: %d failures (%s)" % (len(failures), ", ".join(sorted(set(failures)))))
        return 1
    print("PASS check_floorplan_top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
