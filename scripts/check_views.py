#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py : geometry of the block's LEF abstract
# ---------------------------------------------------------------------------
import argparse
import collections
import fnmatch
import re
import sys

import klayout.db as db

# GDS units of the merged layout (0.25 nm), used for every shape here
SCALE = 4000
METALS = {f"M{number}": number * 10 for number in range(2, 10)}
METALS["M1"] = 19
METAL_DATATYPES = (0, 2)

findings = []


def report(check, status, text):
    findings.append(status)
    print(f"views: {check:<9} {status:<4} {text}")


def fail_read(text):
    print(f"views: read      MISS {text}")
    print("views: geometry FAIL (not read)")
    sys.exit(2)


def units(word):
    return round(float(word) * SCALE)


def microns(value):
    return f"{value / SCALE:.3f}"


def box_text(box):
    return f"({microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)})"


# ----- LEF ------------------------------------------------------------------
def read_lef_macro(path, name=None):
    macro = {"size": None, "pins": {}, "obs": collections.defaultdict(db.Region)}
    inside = None
    pin = None
    section = None
    layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_read(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if inside is None and (name is None or words[1] == name):
                inside = words[1]
            continue
        if inside is None:
            continue
        if words[0] == "END" and words[1:] == [inside]:
            break
        if words[0] == "SIZE":
            macro["size"] = (units(words[1]), units(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL",
                   "shapes": collections.defaultdict(db.Region)}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and words[1:] == [pin["name"]]:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5:
                fail_read(f"{path}:{number}: unread RECT line")
            box = db.Box(*[units(word) for word in words[1:5]])
            if section == "pin":
                pin["shapes"][layer].insert(box)
            elif section == "obs":
                macro["obs"][layer].insert(box)
            else:
                fail_read(f"{path}:{number}: RECT outside a pin or OBS")
        elif words[0] == "POLYGON":
            fail_read(f"{path}:{number}: POLYGON shapes are not read")
    if inside is None or macro["size"] is None:
        fail_read(f"{path}: no macro {name or ''} with a SIZE")
    return macro


def abstract_layer(macro, layer, with_pins=True):
    region = db.Region()
    region += macro["obs"].get(layer, db.Region())
    if with_pins:
        for pin in macro["pins"].values():
            region += pin["shapes"].get(layer, db.Region())
    return region.merged()


# ----- DEF ------------------------------------------------------------------
def read_def(path, macro_name, supply_nets, supply_layers):
    placements = []
    straps = collections.defaultdict(lambda: collections.defaultdict(db.Region))
    scale = None
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail_read(f"{path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = SCALE / int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and f" {macro_name} " in line:
                match = re.search(r"- (\S+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    fail_read(f"{path}: unread component line {line.strip()}")
                placements.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
            elif section == "specialnets":
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1]
                    continue
                if net not in supply_nets or "SHAPE" not in words:
                    continue
                at = 1 if words[0] == "+" else 0
                layer, width = words[at + 1], int(words[at + 2])
                if layer not in supply_layers:
                    continue
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
                if len(points) == 1:
                    continue
                if len(points) != 2:
                    fail_read(f"{path}: unread special wire {line.strip()}")
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
                half = width // 2
                if y1 == y2:
                    box = db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                straps[net][layer].insert(box.transformed(db.ICplxTrans(scale)))
    if scale is None:
        fail_read(f"{path}: no UNITS line")
    return placements, straps, scale


def place(region, orient, width, height, x, y):
    # DEF places the oriented outline's lower left corner at (x, y)
    flips = {
        "N": db.Trans(0, False, 0, 0),
        "FN": db.Trans(2, True, width, 0),
        "S": db.Trans(2, False, width, height),
        "FS": db.Trans(0, True, 0, height),
    }
    if orient not in flips:
        fail_read(f"orientation {orient} is not handled")
    return region.transformed(flips[orient]).moved(x, y)


# ----- netlist --------------------------------------------------------------
def read_ports(path, top):
    text = []
    try:
        with open(path) as handle:
            started = False
            for line in handle:
                if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                    started = True
                if started:
                    text.append(line)
                    if re.match(r"\s*(wire|assign|[A-Za-z_]\w*\s+\\?\S+\s*\()", line) and len(text) > 3:
                        break
    except OSError as error:
        fail_read(f"{path}: {error}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", "".join(text)):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        fail_read(f"{path}: no ports of module {top}")
    return ports


def read_floorplan(path):
    text = open(path).read()
    values = dict(re.findall(r"^set\s+(\w+)\s+([-\d.]+)\s*$", text, re.M))
    groups_text = re.search(r"^set pin_groups \{(.*?)^\}", text, re.M | re.S)
    if not groups_text:
        fail_read(f"{path}: no pin_groups")
    groups = [(side, patterns.split()) for side, patterns in
              re.findall(r"^\s*(\w+)\s+\{([^}]*)\}", groups_text.group(1), re.M)]
    layers = {}
    for name in ("pin_layers_horizontal", "pin_layers_vertical"):
        match = re.search(rf"^set {name}\s+\{{([^}}]*)\}}", text, re.M)
        if not match:
            fail_read(f"{path}: no {name}")
        layers[name] = match.group(1).split()
    keepout = re.search(r"^set keepout_layers\s+\{([^}]*)\}", text, re.M)
    for name in ("die_width", "die_height", "keepout_size", "pin_band_height", "pin_clock_width"):
        if name not in values:
            fail_read(f"{path}: no value for {name}")
    return values, groups, layers, keepout.group(1).split() if keepout else None


# ----- checks ---------------------------------------------------------------
def check_coverage(abstract, gds_path, def_path, macro_lef, macro_name, layers):
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail_read(f"{gds_path}: {error}")
    if abs(layout.dbu - 1.0 / SCALE) > 1e-12:
        fail_read(f"{gds_path}: database unit {layout.dbu} um, 0.00025 expected")
    top = layout.top_cell()
    macro = read_lef_macro(macro_lef, macro_name)
    placements, _, _ = read_def(def_path, macro_name, (), ())
    if not placements:
        fail_read(f"{def_path}: no {macro_name} placed")
    scale = SCALE // 1000
    for layer in layers:
        metal = db.Region()
        for datatype in METAL_DATATYPES:
            index = layout.find_layer(METALS[layer], datatype)
            if index is not None:
                metal += db.Region(top.begin_shapes_rec(index))
        for _, x, y, orient in placements:
            shapes = abstract_layer(macro, layer)
            width, height = macro["size"]
            metal += place(shapes, orient, width, height, x * scale, y * scale)
        metal.merge()
        if metal.is_empty() and layer != "M9":
            fail_read(f"{gds_path}: no {layer} shapes")
        missed = metal - abstract_layer(abstract, layer)
        area = missed.area() / SCALE ** 2
        if missed.is_empty():
            report("cover", "ok", f"{layer} every shape of the layout is inside the abstract")
        else:
            first = ", ".join(box_text(polygon.bbox()) for _, polygon in zip(range(3), missed.each()))
            report("cover", "MISS", f"{layer} {missed.count()} pieces ({area:.4f} um2) of the layout outside "
                   f"the abstract, first at {first}")
    return placements


def check_tracks(abstract, layer, offset, pitch, every, count, spacing, width):
    height = abstract["size"][1]
    shapes = abstract_layer(abstract, layer)
    blocked = []
    total = 0
    x = offset
    while x + width / 2 <= abstract["size"][0]:
        corridor = db.Box(x - width // 2 - spacing, 0, x + width // 2 + spacing, height)
        if not (shapes & db.Region(corridor)).is_empty():
            blocked.append(x)
        total += 1
        x += every * pitch
    if total != count:
        report("tracks", "MISS", f"{total} reserved {layer} tracks fit the outline, {count} expected")
    if blocked:
        first = ", ".join(microns(x) for x in blocked[:5])
        report("tracks", "MISS", f"{len(blocked)} of {total} reserved {layer} tracks come within "
               f"{microns(spacing)} um of an obstruction or pin, first at x = {first} um")
    else:
        report("tracks", "ok", f"{total} reserved {layer} tracks keep {microns(spacing)} um from every "
               "obstruction and pin (line check)")


def check_keepout(abstract, box, layers):
    keepout = db.Region(box)
    for layer in layers:
        inside = abstract_layer(abstract, layer) & keepout
        if inside.is_empty():
            report("keepout", "ok", f"{layer} no obstruction or pin in the keep-out {box_text(box)}")
        else:
            report("keepout", "MISS", f"{layer} {inside.area() / SCALE ** 2:.4f} um2 of the abstract in the "
                   f"keep-out, first at {box_text(next(inside.each()).bbox())}")


def pin_side(region, width, height):
    sides = set()
    for polygon in region.each():
        bounds = polygon.bbox()
        if bounds.left <= 0:
            sides.add("west")
        if bounds.right >= width:
            sides.add("east")
        if bounds.bottom <= 0:
            sides.add("south")
        if bounds.top >= height:
            sides.add("north")
    return sides


def check_ports(abstract, ports, values, groups, layers):
    width, height = abstract["size"]
    band = units(values["pin_band_height"])
    middle = units(values["pin_clock_width"])
    signal_pins = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = 0
    for name in sorted(set(signal_pins) - set(ports)):
        report("ports", "MISS", f"LEF pin {name} is no port of the netlist")
        wrong += 1
    for name, direction in sorted(ports.items()):
        pin = signal_pins.get(name)
        if pin is None:
            report("ports", "MISS", f"{name} has no LEF pin")
            wrong += 1
            continue
        if pin["direction"].lower() != direction:
            report("ports", "MISS", f"{name} is {pin['direction']} in the LEF, {direction} in the netlist")
            wrong += 1
        group = next(((side, pattern) for side, patterns in groups for pattern in patterns
                      if fnmatch.fnmatchcase(name.split("[")[0], pattern) or fnmatch.fnmatchcase(name, pattern)),
                     None)
        if group is None:
            report("ports", "MISS", f"{name} belongs to no pin group of the floorplan")
            wrong += 1
            continue
        side = group[0].split("_")[0]
        allowed = layers["pin_layers_horizontal"] if side in ("west", "east") else layers["pin_layers_vertical"]
        pin_layers = sorted(layer for layer, region in pin["shapes"].items() if not region.is_empty())
        shapes = db.Region()
        for region in pin["shapes"].values():
            shapes += region
        sides = pin_side(shapes, width, height)
        bounds = shapes.bbox()
        problems = []
        if sides != {side}:
            problems.append(f"on {' and '.join(sorted(sides)) or 'no edge'}, {side} expected")
        if not pin_layers or set(pin_layers) - set(allowed):
            problems.append(f"on {' '.join(pin_layers) or 'no layer'}, {' or '.join(allowed)} expected")
        if group[0] == "south_middle" and abs(bounds.center().x - width // 2) > middle // 2:
            problems.append(f"at x = {microns(bounds.center().x)} um, outside the middle {microns(middle)} um")
        if side in ("west", "east") and abs(bounds.center().y - height // 2) > band // 2:
            problems.append(f"at y = {microns(bounds.center().y)} um, outside the band of {microns(band)} um "
                            "at mid-height")
        if problems:
            report("ports", "MISS", f"{name} ({group[1]}) " + "; ".join(problems))
            wrong += 1
    if not wrong:
        report("ports", "ok", f"{len(ports)} ports are LEF pins of their direction, on the side and layer "
               "of their floorplan group")


def check_supply(abstract, straps, supply_layers):
    shapes = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(net)
        if pin is None:
            report("supply", "MISS", f"{net} is no LEF pin")
            continue
        if pin["use"] != use:
            report("supply", "MISS", f"{net} has USE {pin['use']}, {use} expected")
        layers = sorted(layer for layer, region in pin["shapes"].items() if not region.is_empty())
        if layers != sorted(supply_layers):
            report("supply", "MISS", f"{net} pin on {' '.join(layers)}, {' and '.join(supply_layers)} expected")
        for layer in supply_layers:
            lef = pin["shapes"].get(layer, db.Region()).merged()
            routed = straps.get(net, {}).get(layer, db.Region()).merged()
            shapes[(net, layer)] = lef
            if routed.is_empty():
                report("supply", "MISS", f"{net} {layer} the routed layout has no strap")
                continue
            difference = lef ^ routed
            if difference.is_empty():
                report("supply", "ok", f"{net} {layer} {routed.count()} straps, pin shapes equal to the "
                       "routed straps")
            else:
                report("supply", "MISS", f"{net} {layer} pin shapes differ from the routed straps by "
                       f"{difference.area() / SCALE ** 2:.3f} um2, first at {box_text(next(difference.each()).bbox())}")
    for layer in supply_layers:
        both = shapes.get(("VDD", layer), db.Region()) & shapes.get(("VSS", layer), db.Region())
        if not both.is_empty():
            report("supply", "MISS", f"{layer} VDD and VSS pins overlap at {box_text(next(both.each()).bbox())}")
        covered = abstract["obs"].get(layer, db.Region()) & (shapes.get(("VDD", layer), db.Region())
                                                             + shapes.get(("VSS", layer), db.Region()))
        if not covered.is_empty():
            report("supply", "MISS", f"{layer} obstructions cover the supply pins at "
                   f"{box_text(next(covered.each()).bbox())}")
    top = supply_layers[-1]
    above = [layer for layer in abstract["obs"] if layer == top and not abstract["obs"][layer].is_empty()]
    if above:
        report("supply", "MISS", f"{top} has obstructions, so the top layer pins are not all open to the chip")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reserved", nargs=6, required=True,
                        metavar=("LAYER", "OFFSET", "PITCH", "EVERY", "COUNT", "WIDTH"))
    parser.add_argument("--spacing", required=True, help="spacing of the reserved layer, um")
    parser.add_argument("--keepout", nargs=4, type=float, required=True)
    args = parser.parse_args()

    abstract = read_lef_macro(args.lef, args.top)
    values, groups, layers, keepout_layers = read_floorplan(args.floorplan)
    width, height = abstract["size"]
    if (width, height) != (units(values["die_width"]), units(values["die_height"])):
        report("outline", "MISS", f"abstract {microns(width)} x {microns(height)} um, floorplan "
               f"{values['die_width']} x {values['die_height']} um")
    else:
        report("outline", "ok", f"{microns(width)} x {microns(height)} um as in the floorplan")

    # ----- outline ------------------------------------------------------------
    # Metal of the layout that stands past the die edge is kept in the
    # abstract as it is, so the chip must leave that much room beside it
    outline = db.Region(db.Box(0, 0, width, height))
    for layer in sorted(set(abstract["obs"]) | {name for pin in abstract["pins"].values() for name in pin["shapes"]}):
        shapes = abstract_layer(abstract, layer)
        outside = shapes - outline
        if not outside.is_empty():
            bounds = shapes.bbox()
            reach = max(-bounds.left, -bounds.bottom, bounds.right - width, bounds.top - height)
            report("outline", "note", f"{layer} shapes reach {microns(reach)} um past the outline")

    # ----- coverage -----------------------------------------------------------
    metals = [f"M{number}" for number in range(1, 8)]
    check_coverage(abstract, args.gds, args.def_file, args.macro_lef, args.macro, metals)

    # ----- reserved tracks ----------------------------------------------------
    layer, offset, pitch, every, count, track_width = args.reserved
    check_tracks(abstract, layer, units(offset), units(pitch), int(every), int(count),
                 units(args.spacing), units(track_width))

    # ----- keep-out -----------------------------------------------------------
    keepout = db.Box(*[units(value) for value in args.keepout])
    check_keepout(abstract, keepout, keepout_layers or ["M1", "M2", "M3"])

    # ----- ports --------------------------------------------------------------
    check_ports(abstract, read_ports(args.netlist, args.top), values, groups, layers)

    # ----- supply -------------------------------------------------------------
    supply_layers = ["M8", "M9"]
    _, straps, _ = read_def(args.def_file, args.macro, ("VDD", "VSS"), supply_layers)
    check_supply(abstract, straps, supply_layers)

    misses = findings.count("MISS")
    print(f"views: geometry {'PASS' if misses == 0 else 'FAIL'} ({misses} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
