#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# build_rules.py : manufacturability rules from the installed ASAP7 kit
# ---------------------------------------------------------------------------
import json
import re
import sys
from pathlib import Path

CLOCK_LAYERS = ["M6", "M7"]
RESERVED_LAYER = "M7"
RESERVED_EVERY = 4
PAD_MIN_SIGNAL_PINS = 5
PAD_SITES = 1


def fail(message):
    print(f"build_rules: {message}", file=sys.stderr)
    sys.exit(1)


def read_layer(tech_text, name):
    match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", tech_text, re.M | re.S)
    if not match:
        fail(f"layer {name} not in the technology LEF")
    body = match.group(1)
    fields = {}
    for key in ("DIRECTION", "PITCH", "WIDTH", "OFFSET"):
        found = re.search(rf"^\s*{key}\s+([^;]+);", body, re.M)
        if found:
            fields[key] = found.group(1).split()[0]
    if "PITCH" not in fields or "WIDTH" not in fields or "DIRECTION" not in fields:
        fail(f"layer {name} lacks pitch, width or direction")
    return fields


def read_site_width(tech_texts):
    for text in tech_texts:
        match = re.search(r"^SITE (asap7sc7p5t)\s*$(.*?)^END \1", text, re.M | re.S)
        if match:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                return float(size.group(1))
    fail("site asap7sc7p5t not found")


def track_offset(make_tracks, layer, direction):
    # Tracks of the layer's own direction: x for vertical layers.
    key = "-x_offset" if direction == "VERTICAL" else "-y_offset"
    for line in make_tracks.splitlines():
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] == layer and key in words:
            return float(words[words.index(key) + 1])
    return None


def signal_pin_counts(lef_text):
    counts = {}
    for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", lef_text, re.M | re.S):
        name, body = macro.group(1), macro.group(2)
        cell_class = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        if not cell_class or not cell_class.group(1).split()[0] == "CORE":
            continue
        if len(cell_class.group(1).split()) > 1:
            continue
        pins = 0
        for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
            use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            pins += 1
        counts[name] = pins
    return counts


def main():
    if len(sys.argv) != 4:
        fail("usage: build_rules.py PLATFORM_DIR OUT.tcl OUT.json")
    platform = Path(sys.argv[1])
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    cell_lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    cell_lefs = [p for p in cell_lefs if "_SRAM_" not in p.name]
    make_tracks_file = platform / "openRoad" / "make_tracks.tcl"
    for path in [tech_lef, make_tracks_file, *cell_lefs]:
        if not path.is_file():
            fail(f"missing {path}")
    if not cell_lefs:
        fail("no cell LEF found")

    tech_text = tech_lef.read_text()
    reserved = read_layer(tech_text, RESERVED_LAYER)
    for layer in CLOCK_LAYERS:
        read_layer(tech_text, layer)
    offset = track_offset(make_tracks_file.read_text(), RESERVED_LAYER, reserved["DIRECTION"])
    if offset is None:
        offset = float(reserved.get("OFFSET", 0.0))
    site_width = read_site_width([tech_text] + [p.read_text() for p in cell_lefs])

    counts = {}
    for path in cell_lefs:
        counts.update(signal_pin_counts(path.read_text()))
    if not counts:
        fail("no core cell read from the cell LEFs")
    padded = sorted(name for name, pins in counts.items() if pins >= PAD_MIN_SIGNAL_PINS)
    if not any(name.startswith("SDFH") for name in padded):
        fail("no scan flop among the padded cells; the LEFs were not read right")

    rules = {
        "clock_layers": CLOCK_LAYERS,
        "padding_masters": padded,
        "padding_sites": PAD_SITES,
        "padding_min_signal_pins": PAD_MIN_SIGNAL_PINS,
        "site_width_um": site_width,
        "reserved_layer": RESERVED_LAYER,
        "reserved_direction": reserved["DIRECTION"],
        "reserved_pitch_um": float(reserved["PITCH"].split()[0]),
        "reserved_width_um": float(reserved["WIDTH"]),
        "reserved_offset_um": offset,
        "reserved_every": RESERVED_EVERY,
        "sources": [str(tech_lef), str(make_tracks_file)] + [str(p) for p in cell_lefs],
    }

    with open(sys.argv[3], "w") as out:
        json.dump(rules, out, indent=1)
    with open(sys.argv[2], "w") as out:
        out.write("# Layout rules of louise_aqm, written by scripts/build_rules.py\n")
        for key, value in rules.items():
            if key == "sources":
                continue
            if isinstance(value, list):
                value = "{" + " ".join(value) + "}"
            out.write(f"set rule_{key} {value}\n")
    print(f"build_rules: {len(padded)} of {len(counts)} cells padded, "
          f"{RESERVED_LAYER} track 1 in {RESERVED_EVERY} reserved from x={offset} at pitch {rules['reserved_pitch_um']}")


if __name__ == "__main__":
    main()
