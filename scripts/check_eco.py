#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_eco.py : metal-only change against its patch lists
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

VIA_NAME = re.compile(r"^(?:VIA|via)(\d)_?(\d)")
LAYERS = ["M%d" % index for index in range(1, 10)] + ["V%d" % index for index in range(1, 9)]


def fail(message):
    print("eco: FAIL %s" % message)
    sys.exit(1)


def section(text, name, path):
    match = re.search(r"\n%s\s+\d+\s*;(.*?)\nEND %s" % (name, name), text, re.S)
    if not match:
        fail("no %s section in %s" % (name, path))
    return match.group(1)


def read_def(path):
    """Masters, pin connections and routing shapes by layer of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    masters = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if match:
            masters[match.group(1).replace("\\", "")] = match.group(2)
    pins = {}
    shapes = defaultdict(Counter)
    for entry in section(text, "NETS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        body = match.group(2)
        head = re.split(r"\+\s*(?:ROUTED|USE)", body)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst != "PIN":
                pins[(inst.replace("\\", ""), pin)] = net
        routed = body.split("+ ROUTED", 1)
        if len(routed) < 2:
            continue
        for element in re.split(r"\bNEW\b", routed[1]):
            element = element.split("+")[0].strip()
            if not element:
                continue
            tokens = element.split()
            layer = tokens[0]
            last = tokens[-1]
            # A via draws its cut and a landing pad on the metal below and above
            via = VIA_NAME.match(last)
            if via:
                for name in ("M%s" % via.group(1), "V%s" % via.group(1), "M%s" % via.group(2)):
                    shapes[name][(net, element)] += 1
                if element.count("(") > 1 or "RECT" in element:
                    shapes[layer][(net, element)] += 1
            else:
                shapes[layer][(net, element)] += 1
    # Supply shapes count on the layer that they name, vias on their cut
    special = defaultdict(Counter)
    for line in section(text, "SPECIALNETS", path).split("\n"):
        words = line.split()
        for index, word in enumerate(words):
            if word in LAYERS:
                special[word][line.strip()] += 1
                break
        for word in words:
            via = VIA_NAME.match(word)
            if via:
                for name in ("M%s" % via.group(1), "V%s" % via.group(1), "M%s" % via.group(2)):
                    special[name][line.strip()] += 1
    return masters, pins, shapes, special


def read_patch(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "connect" and len(fields) == 5:
            rows.append((fields[1], fields[3], fields[4]))
        elif fields[0] == "rewire" and len(fields) == 5:
            rows.append((fields[1], fields[2], fields[4]))
        elif fields[0] in ("untie", "new_net"):
            continue
        else:
            fail("%s line %d not understood: %s" % (path, number, line.strip()))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Metal-only change against its patch lists.")
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--layout", required=True, help="routed DEF after the change")
    parser.add_argument("--patch", action="append", required=True, help="patch list, in the order applied")
    options = parser.parse_args()

    base_masters, base_pins, base_shapes, base_special = read_def(options.base)
    masters, pins, shapes, special = read_def(options.layout)
    wanted = {}
    for path in options.patch:
        for inst, pin, net in read_patch(path):
            wanted[(inst, pin)] = net

    # Every listed connection is in the layout
    errors = []
    for (inst, pin), net in sorted(wanted.items()):
        if pins.get((inst, pin)) != net:
            errors.append("%s/%s is on %s, the patch lists %s" % (inst, pin, pins.get((inst, pin)), net))

    # Every changed connection is listed
    changed = set(key for key in set(base_pins) | set(pins) if base_pins.get(key) != pins.get(key))
    for inst, pin in sorted(changed):
        if (inst, pin) not in wanted:
            errors.append("%s/%s changed from %s to %s, which no patch row lists"
                          % (inst, pin, base_pins.get((inst, pin)), pins.get((inst, pin))))

    # Spare cells used, by kind
    used = sorted({inst for inst, pin in changed if inst.startswith("spare_")})
    kinds = Counter(masters.get(inst, "?").split("_ASAP7")[0] for inst in used)
    for inst in used:
        if masters.get(inst) != base_masters.get(inst):
            errors.append("spare %s is a %s, the base holds a %s" % (inst, masters.get(inst), base_masters.get(inst)))
    print("eco: spare cells used %d (%s)" % (len(used), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    rewired = sorted({inst for inst, pin in changed if not inst.startswith("spare_")})
    print("eco: base cells rewired %d (%s)" % (len(rewired), " ".join(rewired)))

    # Masks: a layer changed when any net's shapes on it differ
    unknown = sorted((set(base_shapes) | set(shapes)) - set(LAYERS))
    if unknown:
        errors.append("routing on layers that are not in the kit's stack: %s" % " ".join(unknown))
    masks = []
    nets = set()
    for layer in LAYERS:
        difference = (base_shapes[layer] - shapes[layer]) + (shapes[layer] - base_shapes[layer])
        supply = (base_special[layer] - special[layer]) + (special[layer] - base_special[layer])
        if difference or supply:
            masks.append(layer)
            nets.update(net for net, _ in difference)
        if supply:
            errors.append("supply shapes on %s changed" % layer)
    print("eco: nets with changed shapes %d" % len(nets))
    print("eco: masks changed %s" % (" ".join(masks) or "none"))
    print("eco: masks kept %s" % (" ".join(layer for layer in LAYERS if layer not in masks) or "none"))

    for error in errors:
        print("eco: FAIL %s" % error)
    if errors:
        sys.exit(1)
    print("eco: PASS %d listed connections in the layout, no other connection changed" % len(wanted))


if __name__ == "__main__":
    main()
