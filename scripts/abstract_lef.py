#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abstract_lef.py : obstructions of the block's LEF abstract
# ---------------------------------------------------------------------------
import argparse
import collections
import re
import sys

import klayout.db as db

# Gaps under one row height (0.54 um) are closed. On the reserved layer they
# are closed along the tracks only: a merged M7 shape wider than one track asks
# 0.072 um of a chip wire beside it, which no reserved track has.
FILL_DISTANCE = 270


def fail(message):
    print(f"abstract: FAIL {message}")
    sys.exit(1)


def tech_layers(path):
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        layers[match.group(1)] = {
            "type": kind.group(1) if kind else "",
            "direction": direction.group(1) if direction else "",
        }
    if not layers:
        fail(f"no layer read from {path}")
    return layers


def to_dbu(words):
    return db.Box(*[round(float(word) * 1000) for word in words])


def read_raw(path):
    lines = open(path).read().splitlines()
    head, pins, obstructions, tail = [], [], collections.defaultdict(list), []
    at = 0
    while at < len(lines) and not lines[at].startswith("  PIN "):
        head.append(lines[at])
        at += 1
    while at < len(lines) and lines[at].startswith("  PIN "):
        name = lines[at].split()[1]
        block = [lines[at]]
        at += 1
        while at < len(lines) and lines[at] != f"  END {name}":
            block.append(lines[at])
            at += 1
        block.append(lines[at])
        at += 1
        pins.append(parse_pin(name, block))
    if at >= len(lines) or lines[at] != "  OBS":
        fail(f"{path}: no OBS section after the pins (line {at + 1})")
    at += 1
    layer = None
    while at < len(lines) and lines[at] != "  END":
        words = lines[at].split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            obstructions[layer].append(to_dbu(words[1:5]))
        else:
            fail(f"{path}: unread line {at + 1}: {lines[at]}")
        at += 1
    tail = lines[at + 1:]
    return head, pins, obstructions, tail


def parse_pin(name, block):
    use = "SIGNAL"
    shapes = collections.defaultdict(list)
    layer = None
    for line in block:
        words = line.split()
        if words[:1] == ["USE"]:
            use = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes[layer].append(to_dbu(words[1:5]))
    return {"name": name, "use": use, "text": block, "shapes": shapes}


def read_shapes(path):
    free = collections.defaultdict(db.Region)
    reserved = None
    supply = collections.defaultdict(lambda: collections.defaultdict(db.Region))
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "free" and len(words) == 6:
            free[words[1]].insert(db.Box(*map(int, words[2:6])))
        elif words[0] == "supply" and len(words) == 7:
            supply[words[1]][words[2]].insert(db.Box(*map(int, words[3:7])))
        elif words[0] == "reserved" and len(words) == 2:
            reserved = words[1]
        elif words[0] == "dbu" and words[1:] != ["1000"]:
            fail(f"{path}:{number}: database units other than 1000 a micron")
        elif words[0] != "dbu":
            fail(f"{path}:{number}: unread line {line.strip()}")
    return free, reserved, supply


def rectangles(region, direction):
    mode = db.Polygon.TD_vtrapezoids if direction == "VERTICAL" else db.Polygon.TD_htrapezoids
    boxes = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(mode):
            box = piece.bbox()
            if piece.area() != box.area():
                fail(f"shape at {box} is not a rectangle")
            boxes.append(box)
    return sorted(boxes, key=lambda box: (box.left, box.bottom))


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def rect_line(box, indent):
    return f"{indent}RECT  {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("raw")
    parser.add_argument("out")
    args = parser.parse_args()

    layers = tech_layers(args.tech)
    head, pins, obstructions, tail = read_raw(args.raw)
    free, reserved, supply = read_shapes(args.shapes)
    if reserved not in free:
        fail(f"no reserved tracks in {args.shapes}")
    if not supply:
        fail(f"no supply straps in {args.shapes}")

    # ----- pins ---------------------------------------------------------------
    # The supply pins are the straps of the top mesh. Their stubs on lower
    # layers at the die edge stay obstructions, so that the chip joins the
    # supply from above only.
    pin_shapes = collections.defaultdict(db.Region)
    pin_text = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            straps = supply.get(pin["name"])
            if not straps:
                fail(f"supply pin {pin['name']} has no strap in {args.shapes}")
            text = [f"  PIN {pin['name']}", "    DIRECTION INOUT ;", f"    USE {pin['use']} ;", "    PORT"]
            for layer in sorted(straps):
                text.append(f"      LAYER {layer} ;")
                for box in rectangles(straps[layer], layers[layer]["direction"]):
                    text.append(rect_line(box, "        "))
                    pin_shapes[layer].insert(box)
            text += ["    END", f"  END {pin['name']}"]
            pin_text += text
        else:
            pin_text += pin["text"]
            for layer, boxes in pin["shapes"].items():
                for box in boxes:
                    pin_shapes[layer].insert(box)

    # ----- obstructions -------------------------------------------------------
    # Routing layers are closed over narrow gaps, except near the pins and the
    # areas left to the chip. The reserved layer is closed along its tracks only.
    obs_text = ["  OBS"]
    counts = {}
    unknown = sorted(set(obstructions) - set(layers))
    if unknown:
        fail(f"obstructions on layers that the technology lacks: {' '.join(unknown)}")
    for layer in [name for name in layers if name in obstructions]:
        region = db.Region()
        for box in obstructions[layer]:
            region.insert(box)
        region.merge()
        info = layers[layer]
        if info["type"] == "ROUTING":
            if layer == reserved:
                along = (0, FILL_DISTANCE) if info["direction"] == "VERTICAL" else (FILL_DISTANCE, 0)
                closed = region.sized(*along, 2).sized(-along[0], -along[1], 2)
            else:
                closed = region.sized(FILL_DISTANCE).sized(-FILL_DISTANCE)
            keep_open = free[layer].sized(FILL_DISTANCE) + pin_shapes[layer].sized(FILL_DISTANCE)
            region = region + (closed - region - keep_open)
            region = region - pin_shapes[layer]
        region.merge()
        if not (region & free[layer]).is_empty():
            fail(f"{layer} obstructions reach into the areas left to the chip")
        boxes = rectangles(region, info["direction"])
        if not boxes:
            continue
        counts[layer] = len(boxes)
        obs_text.append(f"    LAYER {layer} ;")
        obs_text += [rect_line(box, "      ") for box in boxes]
    obs_text.append("  END")

    with open(args.out, "w") as out:
        out.write("\n".join(head + pin_text + obs_text + tail) + "\n")
    print("abstract: " + ", ".join(f"{layer} {count}" for layer, count in counts.items()) + " obstruction rectangles")


if __name__ == "__main__":
    main()
