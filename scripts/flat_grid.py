#!/usr/bin/env python3
import argparse
import bisect
import collections
import csv
import math
import os
import re
import sys

NETS = ("VDD", "VSS")
VOLTS = 1.2
BIN = 20000

# shares of the static IR limit at the workload, in percent of the supply
TOP_SHARE = 1.2
LANE_SHARE = 0.4
TOTAL_SHARE = 1.6

LOAD_MASTER = "sg13g2_fill_2"
PROBE_STEP_UM = 40.0
MACRO_HALO_UM = 2.0


class GridError(Exception):
    pass


# orientations as (x sign, y sign); rotated ones are not handled
FLIPS = {"N": (1, 1), "FN": (-1, 1), "FS": (1, -1), "S": (-1, -1)}
ORIENT_OF = {value: key for key, value in FLIPS.items()}


class Placement:
    def __init__(self, x, y, orient, width, height):
        if orient not in FLIPS:
            raise GridError(f"orientation {orient} of a lane is not handled")
        self.x, self.y, self.orient = x, y, orient
        self.width, self.height = width, height
        self.sx, self.sy = FLIPS[orient]

    def point(self, x, y):
        px = self.x + (x if self.sx > 0 else self.width - x)
        py = self.y + (y if self.sy > 0 else self.height - y)
        return px, py

    def box(self, x0, y0, x1, y1):
        ax, ay = self.point(x0, y0)
        bx, by = self.point(x1, y1)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

    def offsets(self, dx0, dy0, dx1, dy1):
        if self.sx < 0:
            dx0, dx1 = -dx1, -dx0
        if self.sy < 0:
            dy0, dy1 = -dy1, -dy0
        return dx0, dy0, dx1, dy1

    def orientation(self, orient):
        if orient not in FLIPS:
            raise GridError(f"a cell in {self.orient} orientation inside a lane at {orient} is not handled")
        sx, sy = FLIPS[orient]
        return ORIENT_OF[(sx * self.sx, sy * self.sy)]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def statements(path):
    """Sections of a DEF file as lists of statements, each with its first line number."""
    sections = collections.defaultdict(list)
    header = []
    section = None
    buffer = []
    start = 0
    names = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS",
             "NONDEFAULTRULES", "FILLS", "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words and not buffer:
                continue
            if section is None:
                if words and words[0] in names:
                    section = words[0]
                    continue
                if words[:1] == ["END"] and words[1:2] == ["DESIGN"]:
                    break
                if not buffer:
                    start = number
                buffer.append(line.strip())
                if line.rstrip().endswith(";"):
                    header.append((start, " ".join(buffer)))
                    buffer = []
                continue
            if words[:2] == ["END", section]:
                if buffer:
                    raise GridError(f"{path}:{start}: statement not closed before END {section}")
                section = None
                continue
            if not buffer:
                start = number
            buffer.append(line.strip())
            if line.rstrip().endswith(";"):
                sections[section].append((start, " ".join(buffer)))
                buffer = []
    if section is not None:
        raise GridError(f"{path}: section {section} not closed")
    return header, sections


class Design:
    def __init__(self, path):
        self.path = path
        header, sections = statements(path)
        self.units = None
        self.die = None
        self.name = None
        self.rows = []
        for number, text in header:
            words = text.replace(";", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words[:1] == ["DESIGN"]:
                self.name = words[1]
            elif words[:1] == ["DIEAREA"]:
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(values) != 4:
                    raise GridError(f"{path}:{number}: only a rectangular DIEAREA is handled")
                self.die = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            elif words[:1] == ["ROW"]:
                # ROW name site x y orient DO n BY m STEP sx sy
                if "DO" not in words:
                    raise GridError(f"{path}:{number}: row without DO is not handled")
                index = words.index("DO")
                count, lines = int(words[index + 1]), int(words[index + 3])
                step = int(words[index + 5]) if "STEP" in words else 0
                if lines != 1:
                    raise GridError(f"{path}:{number}: a row of more than one line is not handled")
                self.rows.append((int(words[3]), int(words[4]), words[5], count, step))
        if self.units is None or self.die is None:
            raise GridError(f"{path}: no UNITS or DIEAREA")
        self.vias = {}
        for number, text in sections["VIAS"]:
            match = re.match(r"-\s+(\S+)\s+(.*?)\s*;$", text)
            if not match:
                raise GridError(f"{path}:{number}: cannot read via {text[:60]}")
            self.vias[match.group(1)] = match.group(2)
        self.components = []
        for number, text in sections["COMPONENTS"]:
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", text)
            if not match:
                raise GridError(f"{path}:{number}: cannot read component {text[:60]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            if place:
                self.components.append((name, master, int(place.group(2)), int(place.group(3)), place.group(4), place.group(1)))
            else:
                self.components.append((name, master, None, None, None, "UNPLACED"))
        self.supply_pins = [text for number, text in sections["PINS"] if re.search(r"\+\s*NET\s+(VDD|VSS)\b", text)]
        self.special = {}
        for number, text in sections["SPECIALNETS"]:
            words = text.split()
            if len(words) > 1 and words[1] in NETS:
                self.special[words[1]] = (number, text)
        for net in NETS:
            if net not in self.special:
                raise GridError(f"{path}: no special net {net}")


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def wiring(design, net):
    """The special wiring of a net as items: wires (segments), vias and patches."""
    number, text = design.special[net]
    head, _, rest = text.partition("+")
    connections = set()
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        if instance == "*":
            connections.add(pin)
        elif instance != "PIN":
            raise GridError(f"{design.path}:{number}: {net} names instance pin {instance} {pin}, only wildcard connections are handled")
    items = []
    for part in re.split(r"(?=\+\s*ROUTED\b)|(?=\+\s*FIXED\b)|(?=\+\s*COVER\b)|(?=\+\s*SHIELD\b)|(?=\bNEW\b)", "+" + rest):
        part = part.strip().rstrip(";").strip()
        words = part.split()
        if not words:
            continue
        if words[0] == "NEW":
            body = part[3:].strip()
        elif words[0] == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER"):
            body = part.split(None, 2)[2]
        elif words[0] == "+" and len(words) > 1 and words[1] == "SHIELD":
            raise GridError(f"{design.path}:{number}: {net}: shield wiring is not handled")
        else:
            if re.search(r"\b(RECT|POLYGON|VIA)\b", part):
                raise GridError(f"{design.path}:{number}: {net}: wiring not handled: {part[:80]}")
            continue
        if " DO " in f" {body} " or re.search(r"\bMASK\b|\bPOLYGON\b", body):
            raise GridError(f"{design.path}:{number}: {net}: wiring not handled: {body[:80]}")
        layer = body.split()[0]
        after = body[len(layer):].strip()
        width = 0
        match = re.match(r"(\d+)\b", after)
        if match:
            width = int(match.group(1))
            after = after[match.end():].strip()
        shape = "STRIPE"
        match = re.search(r"\+\s*SHAPE\s+(\S+)", after)
        if match:
            shape = match.group(1)
        if re.search(r"\+\s*STYLE\b", after):
            raise GridError(f"{design.path}:{number}: {net}: wire styles are not handled")
        geometry = re.sub(r"\+\s*SHAPE\s+\S+", "", after).strip()
        patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", geometry)
        if patch:
            anchor = POINT.search(geometry[:patch.start()])
            if not anchor or "*" in anchor.groups()[:2]:
                raise GridError(f"{design.path}:{number}: {net}: patch without a point: {body[:80]}")
            items.append(("rect", layer, int(anchor.group(1)), int(anchor.group(2)), tuple(int(value) for value in patch.groups()), shape))
            continue
        points = []
        last = None
        for x, y, extension in POINT.findall(geometry):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append((x, y, int(extension) if extension else None))
        tail = geometry.split(")")[-1].split()
        via = None
        if tail:
            via = tail[0]
            if via not in design.vias:
                raise GridError(f"{design.path}:{number}: {net}: via {via} is not defined in VIAS")
            if len(tail) > 1:
                raise GridError(f"{design.path}:{number}: {net}: oriented via {' '.join(tail)} is not handled")
        if not points:
            raise GridError(f"{design.path}:{number}: {net}: wiring without points: {body[:80]}")
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise GridError(f"{design.path}:{number}: {net}: diagonal wire is not handled")
            items.append(("wire", layer, width, shape, (x0, y0, e0), (x1, y1, e1)))
        if via:
            x, y, _ = points[-1]
            items.append(("via", layer, via, x, y, shape))
    return connections, items


def wire_box(width, start, end):
    (x0, y0, e0), (x1, y1, e1) = start, end
    half = width // 2
    e0 = e0 or 0
    e1 = e1 or 0
    if y0 == y1:
        low, high = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
        return low, y0 - half, high, y0 + half
    low, high = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
    return x0 - half, low, x0 + half, high


class Boxes:
    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, key, box):
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[(key, bx, by)].append(box)

    def covers(self, key, box):
        for candidate in self.bins.get((key, box[0] // BIN, box[1] // BIN), ()):
            if candidate[0] <= box[0] and candidate[1] <= box[1] and candidate[2] >= box[2] and candidate[3] >= box[3]:
                return True
        return False

    def overlaps(self, key, box):
        seen = set()
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                for candidate in self.bins.get((key, bx, by), ()):
                    if candidate[0] < box[2] and box[0] < candidate[2] and candidate[1] < box[3] and box[1] < candidate[3]:
                        seen.add(candidate)
        return seen


def read_power(path):
    table = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or header[0] != "instance" or header[-1] != "total_w":
            raise GridError(f"{path}:1: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                watts = float(row[-1])
            except (ValueError, IndexError):
                raise GridError(f"{path}:{number}: cannot read {row}")
            if not math.isfinite(watts):
                raise GridError(f"{path}:{number}: power out of range")
            table[row[0]] = (row[1] if len(row) > 2 else "", watts)
    if not table:
        raise GridError(f"{path}: no instances")
    return table


PHYSICAL = re.compile(r"fill|decap|tap|antenna", re.I)


class StandIn:
    """Power of a level that has no sign-off run yet: the released run's power per instance of
    its layout at the same stage, physical cells left out, times the level's count of such
    instances, shared among them by each master's mean power in the released run."""

    def __init__(self, path, sizes):
        totals = collections.defaultdict(float)
        counts = collections.Counter()
        for name, (master, watts) in read_power(path).items():
            totals[master] += watts
            counts[master] += 1
        self.total = sum(totals.values())
        self.mean = {master: totals[master] / counts[master] for master in totals}
        area = sum(counts[master] * sizes[master][0] * sizes[master][1] for master in counts if master in sizes and not master.startswith("RM_"))
        power = sum(totals[master] for master in totals if master in sizes and not master.startswith("RM_"))
        if area <= 0:
            raise GridError(f"{path}: no standard cell of the run has a LEF size")
        self.density = power / area
        self.sizes = sizes
        self.by_twin = collections.Counter()
        self.by_area = collections.Counter()
        self.per_instance = {}

    def reference(self, released_def):
        if released_def not in self.per_instance:
            released = Design(released_def)
            count = sum(1 for component in released.components if not PHYSICAL.search(component[1]))
            if count == 0:
                raise GridError(f"{released_def}: no instance")
            self.per_instance[released_def] = (self.total / count, count)
        return self.per_instance[released_def]

    def weight(self, master):
        if master in self.mean:
            return self.mean[master]
        # a flip-flop that scan insertion has not swapped yet draws as its scan twin
        prefix, _, rest = master.partition("_")
        twin = f"{prefix}_s{rest}"
        if twin in self.mean:
            self.by_twin[master] += 1
            return self.mean[twin]
        if master not in self.sizes:
            raise GridError(f"stand-in power: master {master} has no LEF size")
        self.by_area[master] += 1
        width, height = self.sizes[master]
        return width * height * self.density

    def level(self, components, skip_master, released_def):
        weights = {}
        for name, master, *_ in components:
            if master != skip_master:
                weights[name] = self.weight(master)
        count = sum(1 for name, master, *_ in components if master != skip_master and not PHYSICAL.search(master))
        total = count * self.reference(released_def)[0]
        scale = total / sum(weights.values()) if weights else 0.0
        return {name: weight * scale for name, weight in weights.items()}, count


def clean(name):
    return name.replace("\\", "")


def build(arguments):
    sizes = read_lef_sizes(arguments.lef)
    top = Design(arguments.top)
    lane = Design(arguments.lane)
    if top.units != lane.units:
        raise GridError(f"DEF units differ: {top.units} in {top.path}, {lane.units} in {lane.path}")
    units = top.units
    if lane.die[:2] != (0, 0):
        raise GridError(f"{lane.path}: die does not start at the origin")
    lane_width, lane_height = lane.die[2], lane.die[3]
    if LOAD_MASTER not in sizes:
        raise GridError(f"no LEF gives {LOAD_MASTER}")

    placements = []
    for name, master, x, y, orient, status in top.components:
        if master == arguments.lane_master:
            if x is None:
                raise GridError(f"{top.path}: lane {name} is not placed")
            placements.append((name, Placement(x, y, orient, lane_width, lane_height)))
    if not placements:
        raise GridError(f"{top.path}: no instance of {arguments.lane_master}")
    placements.sort(key=lambda item: -item[1].y)
    if arguments.lane_master in sizes:
        width, height = sizes[arguments.lane_master]
        if abs(width * units - lane_width) > 1 or abs(height * units - lane_height) > 1:
            raise GridError(f"{lane.path}: die differs from the LEF size of {arguments.lane_master}")

    # power of each level
    if arguments.standin_power:
        standin = StandIn(arguments.standin_power, sizes)
        top_power = lane_power = None
        source = f"stand-in: {standin.total * 1000:.1f} mW of {arguments.standin_power}"
        for level, path in (("top", arguments.standin_top_def), ("lane", arguments.standin_lane_def)):
            per_instance, count = standin.reference(path)
            source += f"; {level} at {per_instance * 1e6:.3f} uW an instance, as over the {count} instances of {path}"
        source += ", shared by each master's mean"
    else:
        standin = None
        top_power = read_power(arguments.top_power)
        lane_power = read_power(arguments.lane_power)
        source = f"sign-off runs: {arguments.top_power}, {arguments.lane_power} for each of {len(placements)} lanes"

    def level_power(design, table, released_def, skip_master=None):
        """Instance powers of the placed instances and the power left to spread."""
        placed = {}
        spread = 0.0
        unplaced = 0
        if standin:
            shares, count = standin.level(design.components, skip_master, released_def)
        for name, master, x, y, orient, status in design.components:
            if master == skip_master:
                continue
            if standin:
                watts = shares[name]
            else:
                watts = table.get(clean(name), (None, 0.0))[1]
            if x is None:
                spread += watts
                unplaced += 1
            else:
                placed[name] = watts
        if table is not None:
            known = {clean(name) for name, *_ in design.components}
            missing = [name for name in table if name not in known and table[name][0] != skip_master]
            if missing:
                raise GridError(f"{len(missing)} instances of the power report are not in {design.path}, e.g. {missing[0]}")
        return placed, spread, unplaced

    top_placed, top_spread, top_unplaced = level_power(top, top_power, arguments.standin_top_def, arguments.lane_master)
    lane_placed, lane_spread, lane_unplaced = level_power(lane, lane_power, arguments.standin_lane_def)

    # via definitions, the lane's renamed where the top has another of the same name
    vias = dict(top.vias)
    lane_via_names = {}
    for name, text in lane.vias.items():
        if name in vias and vias[name] != text:
            renamed = f"{arguments.lane_master}_{name}"
            lane_via_names[name] = renamed
            vias[renamed] = text
        else:
            lane_via_names[name] = name
            vias[name] = text

    out_components = []
    out_powers = []
    loads = []

    def macro_boxes(design, placement=None):
        boxes = []
        for name, master, x, y, orient, status in design.components:
            if x is None or master == arguments.lane_master or master not in sizes:
                continue
            width, height = sizes[master]
            if width * height < 100:
                continue
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + round(width * units), y + round(height * units))
            if placement:
                box = placement.box(*box)
            boxes.append(box)
        return boxes

    def spread_loads(design, prefix, total, placement, blocked):
        halo = round(MACRO_HALO_UM * units)
        pitch = round(arguments.load_pitch * units)
        width = round(sizes[LOAD_MASTER][0] * units)
        spots = []
        for x, y, orient, count, step in design.rows:
            end = x + count * step
            position = x
            while position + width <= end:
                box = (position, y, position + width, y + 1)
                if placement:
                    box = placement.box(*box)
                hit = False
                for block in blocked:
                    if block[0] - halo < box[2] and box[0] < block[2] + halo and block[1] - halo < box[3] and box[1] < block[3] + halo:
                        hit = True
                        break
                if not hit:
                    cell_orient = placement.orientation(orient) if placement else orient
                    if placement:
                        px, py = placement.point(position, y)
                        # the cell's lower left after the lane's flips
                        cx = px if placement.sx > 0 else px - width
                        cy = py if placement.sy > 0 else py - round(sizes[LOAD_MASTER][1] * units)
                    else:
                        cx, cy = position, y
                    spots.append((cx, cy, cell_orient))
                position += pitch
        if total > 0 and not spots:
            raise GridError(f"{design.path}: power to spread but no row to spread it on")
        share = total / len(spots) if spots else 0.0
        for index, (x, y, orient) in enumerate(spots):
            name = f"{prefix}flat_load_{index}"
            loads.append((name, LOAD_MASTER, x, y, orient))
            out_powers.append((name, LOAD_MASTER, share))
        return len(spots)

    # top components, less the lanes
    for name, master, x, y, orient, status in top.components:
        if master == arguments.lane_master or x is None:
            continue
        out_components.append((name, master, x, y, orient, status))
        if top_placed.get(name, 0.0) > 0:
            out_powers.append((clean(name), master, top_placed[name]))
    top_blocked = macro_boxes(top) + [placement.box(0, 0, lane_width, lane_height) for _, placement in placements]
    top_loads = spread_loads(top, "flat_top/", top_spread, None, top_blocked) if top_unplaced else 0

    # lanes, each at its place
    lane_blocked = macro_boxes(lane)
    lane_loads = 0
    for lane_name, placement in placements:
        prefix = f"{lane_name}/"
        for name, master, x, y, orient, status in lane.components:
            if x is None:
                continue
            if master not in sizes:
                raise GridError(f"no LEF gives {master}, of {name} in {lane.path}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                if placement.orient != "N":
                    raise GridError(f"{name}: a rotated cell in a flipped lane is not handled")
                new_orient = orient
                width, height = height, width
            else:
                new_orient = placement.orientation(orient)
            box = placement.box(x, y, x + round(width * units), y + round(height * units))
            out_components.append((prefix + name, master, box[0], box[1], new_orient, status))
            if lane_placed.get(name, 0.0) > 0:
                out_powers.append((clean(prefix + name), master, lane_placed[name]))
        blocked = [placement.box(*box) for box in lane_blocked]
        if lane_unplaced:
            lane_loads += spread_loads(lane, prefix + "flat_load/", lane_spread, placement, blocked)

    # special wiring: the top's as it stands, each lane's moved to its place; a lane shape that
    # lies inside a top shape of its net and layer is the same metal and is left out
    top_boxes = Boxes()
    out_wiring = {net: [] for net in NETS}
    connections = {net: set() for net in NETS}
    dropped = collections.Counter()
    overlapping = collections.Counter()
    strap_x = {net: [] for net in NETS}
    plant_note = ""
    for net in NETS:
        pins, items = wiring(top, net)
        connections[net] |= pins
        if arguments.plant_narrow_ring:
            items, note = narrow_ring(items, top, placements, lane_height, round(arguments.plant_narrow_ring * units), net)
            plant_note += note
        for item in items:
            if item[0] == "wire":
                top_boxes.add((net, item[1]), wire_box(item[2], item[4], item[5]))
            elif item[0] == "rect":
                top_boxes.add((net, item[1]), (item[2] + item[4][0], item[3] + item[4][1], item[2] + item[4][2], item[3] + item[4][3]))
            out_wiring[net].append(item)
    for net in NETS:
        pins, items = wiring(lane, net)
        connections[net] |= pins
        for item in items:
            if item[0] == "wire" and item[1] == arguments.pin_layer:
                box = wire_box(item[2], item[4], item[5])
                if box[3] - box[1] > 0.8 * lane_height:
                    strap_x[net].append((box[0] + box[2]) // 2)
        for lane_name, placement in placements:
            for item in items:
                if item[0] == "wire":
                    kind, layer, width, shape, start, end = item
                    ax, ay = placement.point(start[0], start[1])
                    bx, by = placement.point(end[0], end[1])
                    moved = ("wire", layer, width, shape, (ax, ay, start[2]), (bx, by, end[2]))
                    box = wire_box(width, moved[4], moved[5])
                elif item[0] == "rect":
                    kind, layer, x, y, offsets, shape = item
                    px, py = placement.point(x, y)
                    offsets = placement.offsets(*offsets)
                    moved = ("rect", layer, px, py, offsets, shape)
                    box = (px + offsets[0], py + offsets[1], px + offsets[2], py + offsets[3])
                else:
                    kind, layer, via, x, y, shape = item
                    px, py = placement.point(x, y)
                    if placement.orient != "N" and re.search(r"\+\s*(OFFSET|ORIGIN)\b", lane.vias[via]):
                        raise GridError(f"via {via} has an offset or origin, which a flipped lane would move")
                    out_wiring[net].append(("via", layer, lane_via_names[via], px, py, shape))
                    continue
                if top_boxes.covers((net, layer), box):
                    dropped[layer] += 1
                    continue
                if top_boxes.overlaps((net, layer), box):
                    overlapping[layer] += 1
                out_wiring[net].append(moved)

    # probes: one zero-power cell with a pin on each lane strap every PROBE_STEP_UM, which
    # gives the voltage of the lane's supply pins in the solver's voltage file
    probes = []
    step = round(PROBE_STEP_UM * units)
    half = round(0.5 * units)
    for lane_name, placement in placements:
        for net in NETS:
            if not strap_x[net]:
                raise GridError(f"{lane.path}: no {arguments.pin_layer} strap of {net} runs the lane's height")
            for x in sorted(set(strap_x[net])):
                for index, y in enumerate(range(step // 2, lane_height, step)):
                    px, py = placement.point(x, y)
                    name = f"{lane_name}/flat_probe_{net}_{x}_{index}"
                    probes.append((name, f"flat_probe_{net}", px - half, py - half, "N"))

    write_def(arguments.out_def, top, units, vias, out_components + loads + probes, top.supply_pins, out_wiring, connections)
    write_probe_lef(arguments.out_probe_lef, arguments.pin_layer)
    with open(arguments.out_power, "w") as handle:
        handle.write("instance\tcell\ttotal_w\n")
        for name, master, watts in out_powers:
            handle.write(f"{name}\t{master}\t{watts:.6e}\n")
    with open(arguments.out_regions, "w") as handle:
        handle.write("region\tx0\ty0\tx1\ty1\n")
        low = min(placement.y for _, placement in placements)
        high = max(placement.y + lane_height for _, placement in placements)
        for index, (lane_name, placement) in enumerate(placements):
            box = placement.box(0, 0, lane_width, lane_height)
            handle.write(f"lane {clean(lane_name)}\t{box[0] / units}\t{box[1] / units}\t{box[2] / units}\t{box[3] / units}\n")
        handle.write(f"south strip\t{top.die[0] / units}\t{top.die[1] / units}\t{top.die[2] / units}\t{low / units}\n")
        handle.write(f"north strip\t{top.die[0] / units}\t{high / units}\t{top.die[2] / units}\t{top.die[3] / units}\n")
        handle.write(f"hub\t{top.die[0] / units}\t{top.die[1] / units}\t{top.die[2] / units}\t{top.die[3] / units}\n")

    total_lane = sum(lane_placed.values()) + lane_spread
    total_top = sum(top_placed.values()) + top_spread
    print(f"flat_grid: power from {source}")
    if standin and standin.by_twin:
        print(f"flat_grid: stand-in weight of the scan twin for {sum(standin.by_twin.values())} flip-flops not yet swapped")
    if standin and standin.by_area:
        print(f"flat_grid: stand-in weight by area for {sum(standin.by_area.values())} instances of {len(standin.by_area)} masters the run lacks, "
              f"e.g. {standin.by_area.most_common(1)[0][0]}")
    print(f"flat_grid: top {total_top * 1000:.1f} mW ({top_spread * 1000:.1f} mW of {top_unplaced} unplaced instances spread over {top_loads} loads), "
          f"lane {total_lane * 1000:.1f} mW ({lane_spread * 1000:.1f} mW of {lane_unplaced} unplaced instances spread over {lane_loads // max(1, len(placements))} loads a lane), "
          f"{len(placements)} lanes, {(total_top + len(placements) * total_lane) * 1000:.1f} mW in all at the workload")
    print(f"flat_grid: {len(out_components)} placed instances, {len(probes)} probes; lane shapes inside a top shape and left out: "
          + (", ".join(f"{layer} {count}" for layer, count in sorted(dropped.items())) or "none")
          + "; lane shapes overlapping a top shape in part: " + (", ".join(f"{layer} {count}" for layer, count in sorted(overlapping.items())) or "none"))
    if plant_note:
        print(f"flat_grid: planted: {plant_note.strip()}")
    return 0


def narrow_ring(items, top, placements, lane_height, width, net):
    """The bad input: every wire of the edge strips that runs east to west is drawn at the given
    width, centred where it was."""
    low = min(placement.y for _, placement in placements)
    high = max(placement.y + lane_height for _, placement in placements)
    out = []
    changed = collections.Counter()
    for item in items:
        if item[0] == "wire" and item[4][1] == item[5][1]:
            box = wire_box(item[2], item[4], item[5])
            if (box[3] <= low or box[1] >= high) and item[2] > width and box[2] - box[0] > 10 * item[2]:
                item = item[:2] + (width,) + item[3:]
                changed[item[1]] += 1
        out.append(item)
    if not changed:
        raise GridError(f"{top.path}: no east-west wire of {net} in the edge strips wider than {width / top.units:g} um, so none was narrowed")
    return out, f"{net} edge strip wires narrowed to {width / top.units:g} um: " + ", ".join(f"{layer} {count}" for layer, count in sorted(changed.items())) + ". "


def write_def(path, top, units, vias, components, pins, wiring_items, connections):
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        out.write(f"DESIGN {top.name}_flat ;\nUNITS DISTANCE MICRONS {units} ;\n")
        out.write(f"DIEAREA ( {top.die[0]} {top.die[1]} ) ( {top.die[2]} {top.die[3]} ) ;\n")
        out.write(f"VIAS {len(vias)} ;\n")
        for name, text in vias.items():
            out.write(f"    - {name} {text} ;\n")
        out.write("END VIAS\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for item in components:
            name, master, x, y, orient = item[:5]
            status = item[5] if len(item) > 5 and item[5] in ("FIXED", "PLACED", "COVER") else "FIXED"
            out.write(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for text in pins:
            out.write(f"    {text}\n")
        out.write("END PINS\n")
        out.write(f"SPECIALNETS {len(NETS)} ;\n")
        for net in NETS:
            use = "POWER" if net == "VDD" else "GROUND"
            head = f"    - {net} ( PIN {net} ) " + " ".join(f"( * {pin} )" for pin in sorted(connections[net] | {net})) + f" + USE {use}"
            out.write(head + "\n")
            first = True
            for item in wiring_items[net]:
                lead = "      + ROUTED" if first else "      NEW"
                first = False
                if item[0] == "wire":
                    kind, layer, width, shape, start, end = item
                    points = " ".join("( {} {}{} )".format(x, y, f" {e}" if e is not None else "") for x, y, e in (start, end))
                    out.write(f"{lead} {layer} {width} + SHAPE {shape} {points}\n")
                elif item[0] == "rect":
                    kind, layer, x, y, offsets, shape = item
                    out.write(f"{lead} {layer} ( {x} {y} ) RECT ( {offsets[0]} {offsets[1]} {offsets[2]} {offsets[3]} )\n")
                else:
                    kind, layer, via, x, y, shape = item
                    out.write(f"{lead} {layer} 0 + SHAPE {shape} ( {x} {y} ) {via}\n")
            out.write("    ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")


def write_probe_lef(path, layer):
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;"]
    for net in NETS:
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"MACRO flat_probe_{net}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  SIZE 1 BY 1 ;",
                  f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;",
                  "        RECT 0 0 1 1 ;", "    END", f"  END {net}", f"END flat_probe_{net}"]
    lines.append("END LIBRARY")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_regions(path):
    regions = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        next(reader)
        for row in reader:
            regions.append((row[0], *(float(value) for value in row[1:5])))
    return regions


def region_of(regions, x, y):
    for name, x0, y0, x1, y1 in regions:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "outside"


def ir(arguments):
    regions = read_regions(arguments.regions)
    lanes = [region for region in regions if region[0].startswith("lane ")]
    verdict = True
    rows = []
    for net in NETS:
        path = os.path.join(arguments.grid, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            raise GridError(f"missing input {path}")
        nominal = VOLTS if net == "VDD" else 0.0
        probes = collections.defaultdict(list)
        cells = []
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise GridError(f"{path}:1: unexpected header {header}")
            for number, row in enumerate(reader, 2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (ValueError, IndexError):
                    raise GridError(f"{path}:{number}: cannot read {row}")
                drop = (nominal - volts) if net == "VDD" else (volts - nominal)
                lane = next((name for name, x0, y0, x1, y1 in lanes if x0 <= x <= x1 and y0 <= y <= y1), None)
                if "/flat_probe_" in row[0]:
                    if lane is None:
                        raise GridError(f"{path}:{number}: probe {row[0]} outside every lane")
                    probes[lane].append((x, y, drop))
                else:
                    cells.append((row[0], x, y, drop, lane))
        if not cells:
            raise GridError(f"{path}: no cell pins")
        for lane in lanes:
            if not probes[lane[0]]:
                raise GridError(f"{path}: no probe in {lane[0]}")

        # top: the taps to the lanes' pins and to the hub's rails
        worst_pin = {lane: max(probes[lane], key=lambda item: item[2]) for lane in probes}
        hub = [cell for cell in cells if cell[4] is None]
        worst_hub = max(hub, key=lambda cell: cell[3]) if hub else None
        pin_lane, pin = max(worst_pin.items(), key=lambda item: item[1][2])
        rows.append((net, "top, taps to lane pins", pin[2], TOP_SHARE, f"{pin_lane} pin at ({pin[0]:.1f}, {pin[1]:.1f})"))
        if worst_hub:
            rows.append((net, "top, taps to hub rails", worst_hub[3], TOP_SHARE, f"{worst_hub[0]} at ({worst_hub[1]:.1f}, {worst_hub[2]:.1f})"))

        # lane: each cell against the nearest probe of its lane, which stands for the pin feeding it
        for lane in lanes:
            index = collections.defaultdict(list)
            for x, y, drop in probes[lane[0]]:
                index[round(x, 2)].append((y, drop))
            columns = sorted(index)
            for column in columns:
                index[column].sort()
            worst = None
            for name, x, y, drop, where in cells:
                if where != lane[0]:
                    continue
                position = bisect.bisect_left(columns, x)
                best = None
                for candidate in columns[max(0, position - 1):position + 1]:
                    ys = index[candidate]
                    at = bisect.bisect_left(ys, (y,))
                    for probe_y, probe_drop in ys[max(0, at - 1):at + 1]:
                        distance = abs(candidate - x) + abs(probe_y - y)
                        if best is None or distance < best[0]:
                            best = (distance, probe_drop, candidate, probe_y)
                share = drop - best[1]
                if worst is None or share > worst[0]:
                    worst = (share, name, x, y, best)
            if worst:
                rows.append((net, f"{lane[0]}, pins to cells", worst[0], LANE_SHARE,
                             f"{worst[1]} at ({worst[2]:.1f}, {worst[3]:.1f}) from the pin at ({worst[4][2]:.1f}, {worst[4][3]:.1f})"))
        total = max(cells, key=lambda cell: cell[3])
        rows.append((net, "all, taps to cells", total[3], TOTAL_SHARE, f"{total[0]} at ({total[1]:.1f}, {total[2]:.1f}), {total[4] or 'hub'}"))

    print("static IR drop at the workload, each share against its part of the 1.6% (2% at 1.25 times peak)")
    print(f"{'net':<4} {'share':<32} {'drop mV':>8} {'%':>6} {'limit %':>8} {'x1.25 %':>8}  worst place")
    for net, share, drop, limit, place in rows:
        percent = 100 * drop / VOLTS
        passed = percent <= limit
        verdict &= passed
        print(f"{net:<4} {share:<32} {drop * 1000:8.2f} {percent:6.3f} {limit:8.2f} {1.25 * percent:8.3f}  {place}{'' if passed else '  OVER'}")
    print(f"IR drop: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


def sources(arguments):
    import tomllib
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    power = config.get("power", {}).get("sources")
    if not power:
        raise GridError(f"{arguments.config}: no [power] sources")
    os.makedirs(arguments.out, exist_ok=True)
    for net in NETS:
        points = power.get(net)
        if not points:
            raise GridError(f"{arguments.config}: no [power] sources.{net}")
        with open(os.path.join(arguments.out, f"{net}.vsrc"), "w") as handle:
            for point in points:
                if len(point) != 3 or point[0] != arguments.layer:
                    raise GridError(f"{arguments.config}: source {point} of {net} is not a point on {arguments.layer}")
                handle.write(f"{point[1]}, {point[2]}, {arguments.size:g}, {VOLTS if net == 'VDD' else 0.0}\n")
        print(f"flat_grid: {len(points)} sources of {net} from {arguments.config}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Flat supply grid of the derivative: every level's routed supply metal in one DEF, and its IR drop by share.")
    commands = parser.add_subparsers(dest="command", required=True)
    flat = commands.add_parser("build", help="write the flat DEF, instance powers, probes and regions")
    flat.add_argument("--top", required=True, help="top DEF")
    flat.add_argument("--lane", required=True, help="lane DEF")
    flat.add_argument("--lane-master", default="hns3_lane")
    flat.add_argument("--lef", action="append", required=True, help="LEF with the sizes of the cells, SRAMs and the lane")
    flat.add_argument("--top-power", help="instance powers of the top's sign-off run")
    flat.add_argument("--lane-power", help="instance powers of the lane's sign-off run, counted for each copy")
    flat.add_argument("--standin-power", help="in place of both, a released run's instance powers")
    flat.add_argument("--standin-top-def", help="the released layout at the top DEF's stage, for the stand-in's power per instance")
    flat.add_argument("--standin-lane-def", help="the released layout at the lane DEF's stage")
    flat.add_argument("--pin-layer", default="TopMetal1", help="layer of the lane's supply pins")
    flat.add_argument("--load-pitch", type=float, default=20.0, help="pitch of the loads along a row for unplaced cells, um")
    flat.add_argument("--plant-narrow-ring", type=float, metavar="UM", help="bad input: east-west wires of the edge strips drawn this wide")
    flat.add_argument("--out-def", required=True)
    flat.add_argument("--out-power", required=True)
    flat.add_argument("--out-probe-lef", required=True)
    flat.add_argument("--out-regions", required=True)
    taps = commands.add_parser("sources", help="source files of the solver from the [power] table of a sign-off configuration")
    taps.add_argument("config")
    taps.add_argument("out", help="folder for VDD.vsrc and VSS.vsrc")
    taps.add_argument("--layer", default="TopMetal1")
    taps.add_argument("--size", type=float, default=10.0, help="side of each source, um")
    drop = commands.add_parser("ir", help="IR drop of a solved flat grid by share")
    drop.add_argument("grid", help="folder with VDD.voltage.csv and VSS.voltage.csv")
    drop.add_argument("regions")
    arguments = parser.parse_args()
    try:
        if arguments.command == "build":
            if not arguments.standin_power and not (arguments.top_power and arguments.lane_power):
                raise GridError("give --top-power and --lane-power, or --standin-power")
            if arguments.standin_power and not (arguments.standin_top_def and arguments.standin_lane_def):
                raise GridError("--standin-power needs --standin-top-def and --standin-lane-def")
            for path in [arguments.top, arguments.lane] + arguments.lef + [p for p in (arguments.top_power, arguments.lane_power, arguments.standin_power, arguments.standin_top_def, arguments.standin_lane_def) if p]:
                if not os.path.isfile(path):
                    raise GridError(f"missing input {path}")
            return build(arguments)
        if arguments.command == "sources":
            return sources(arguments)
        return ir(arguments)
    except GridError as error:
        print(f"flat_grid: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
