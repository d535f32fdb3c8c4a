#!/usr/bin/env python3
import re
import sys
import tomllib
from pathlib import Path

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# For each level with views: pin sides and layers of the floorplan, as the integration
# notes and the specification give them; how many tap points of the sign-off grid analysis
# each supply pin shape holds (None for at least one, as on a lane's full-height straps); and
# the layers that hold only supply pins, which the level above draws over again, so the
# abstract leaves them without an obstruction.
LEVELS = {
    "hns": {
        "sides": [
            (re.compile(r"^(valve_|sense_|step_strobe)"), "east", "Metal3"),
            (re.compile(r"^load_"), "north", "Metal2"),
            (re.compile(r"."), "south", "Metal2"),
        ],
        "taps_per_shape": 1,
        "open_layers": [],
    },
    "hns3_lane": {
        "sides": [(re.compile(r"."), "east", "Metal3")],
        "taps_per_shape": None,
        "open_layers": ["TopMetal1"],
    },
    "hns3": {
        "sides": [
            (re.compile(r"^(valve_|sense_|step_strobe|core_clk$)"), "east", "Metal3"),
            (re.compile(r"^load_"), "north", "Metal2"),
            (re.compile(r"."), "south", "Metal2"),
        ],
        "taps_per_shape": 3,
        "open_layers": [],
    },
}


def rounded(box):
    return tuple(round(value, 3) for value in box)


def read_lef(path):
    size = None
    pins = {}
    uses = {}
    obstructions = {}
    pin = None
    ports = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            ports = pins.setdefault(pin, [])
        elif words[0] == "USE" and pin is not None:
            uses[pin] = words[1]
        elif words[0] == "PORT":
            ports.append(set())
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = rounded(float(value) for value in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            else:
                ports[-1].add((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    return size, pins, uses, obstructions


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        ports = pins.setdefault(name, [])
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", port)
            if place.group(3) != "N":
                sys.exit(f"views_lef: pin {name} has orientation {place.group(3)}, which this check does not turn")
            x, y = float(place.group(1)) / unit, float(place.group(2)) / unit
            shapes = set()
            for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                x1, y1, x2, y2 = (float(value) / unit for value in corners)
                shapes.add((layer, rounded((x + x1, y + y1, x + x2, y + y2))))
            ports.append(shapes)
    return die, pins


def main():
    lef_path, def_path, toml_path = sys.argv[1:4]
    level = LEVELS[Path(toml_path).stem]
    size, lef_pins, uses, obstructions = read_lef(lef_path)
    die, def_pins = read_def(def_path)
    sources = tomllib.load(open(toml_path, "rb"))["power"]["sources"]
    width, height = die[2] - die[0], die[3] - die[1]
    failures = []

    # outline
    if size != (round(width, 3), round(height, 3)):
        failures.append(f"size {size} against the die {width} x {height}")

    # every pin with the layout's own shapes
    for name in sorted(set(lef_pins) | set(def_pins)):
        lef_shapes = sorted(sorted(port) for port in lef_pins.get(name, []))
        def_shapes = sorted(sorted(port) for port in def_pins.get(name, []))
        if lef_shapes != def_shapes:
            failures.append(f"pin {name}: shapes differ from the layout's")

    # signal pins on their edges and layers
    sides = {}
    for name, ports in lef_pins.items():
        if uses.get(name) in ("POWER", "GROUND"):
            continue
        side, layer = next((side, layer) for pattern, side, layer in level["sides"] if pattern.search(name))
        sides[side] = sides.get(side, 0) + 1
        for shapes in ports:
            for shape_layer, (x1, y1, x2, y2) in shapes:
                on_edge = {"east": x2 == round(width, 3), "north": y2 == round(height, 3), "south": y1 == 0.0}[side]
                if shape_layer != layer or not on_edge:
                    failures.append(f"pin {name}: {shape_layer} at ({x1}, {y1}) is not on the {side} edge in {layer}")

    # supply pins, one shape to each tap point of the sign-off grid analysis
    taps = 0
    for net, points in sources.items():
        ports = lef_pins.get(net, [])
        shapes = [box for port in ports for layer, box in port if layer == "TopMetal1"]
        if len(shapes) != sum(len(port) for port in ports):
            failures.append(f"pin {net}: shapes off TopMetal1")
        for layer, x, y in points:
            holding = [box for box in shapes if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if layer != "TopMetal1" or len(holding) != 1:
                failures.append(f"pin {net}: tap point ({x}, {y}) on {layer} lies in {len(holding)} pin shapes")
        for box in shapes:
            held = [point for point in points if box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]]
            if not held if level["taps_per_shape"] is None else len(held) != level["taps_per_shape"]:
                failures.append(f"pin {net}: shape {box} holds {len(held)} tap points")
        taps += len(ports)
        print(f"views_lef: {net} has {len(ports)} ports, {len(shapes)} TopMetal1 shapes, {len(points)} tap points")

    # obstructions over the die on every routing layer, none above
    for layer in ROUTING_LAYERS:
        covered = (0.0, 0.0, round(width, 3), round(height, 3)) in obstructions.get(layer, [])
        if layer in level["open_layers"]:
            if obstructions.get(layer):
                failures.append(f"obstruction on {layer}, which holds only supply pins")
        elif not covered:
            failures.append(f"no obstruction over the die on {layer}")
    for layer in obstructions:
        if layer not in ROUTING_LAYERS:
            failures.append(f"obstruction on {layer}, above the block's layers")

    print("views_lef: signal pins by edge " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    for failure in failures:
        print(f"views_lef: {failure}")
    detail = f"{len(lef_pins)} pins against the layout, {taps} supply ports against the sign-off taps, obstructions on {len(obstructions)} layers"
    if failures:
        print(f"check views_lef: FAIL {detail}, {len(failures)} faults")
        sys.exit(1)
    print(f"check views_lef: pass {detail}")


main()
