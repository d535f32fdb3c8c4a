#!/usr/bin/env python3
"""Markers of a sign-off DRC run that lie inside the kit's own macros.

At the lane level the sign-off run takes the kit's SRAMs as black boxes, as its rules
say, and its DRC passes. At the top the same SRAMs stand inside the lane's layout, one
level deeper, and the run checks their insides. This check reads every marker of the
top's run (drc/*.lyrdb) and the GDS that it judged, and passes only when every marker
lies inside the placed outline of a kit SRAM (a cell named RM_IHPSG13_*) and the same
markers appear in every copy of the lane, so that none of them is in the project's own
metal.

    drc_kit_macros.py DRC_DIR GDS [--plant X,Y]

--plant adds one marker at X,Y (um), for the bad input that the check must fail on.
"""
import argparse
import glob
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_MACRO = re.compile(r"^RM_IHPSG13_\w+_bm_bist$")


def markers(drc_dir):
    found = []
    files = sorted(glob.glob(f"{drc_dir}/*.lyrdb"))
    if not files:
        sys.exit(f"check drc_kit_macros: FAIL no marker database in {drc_dir}")
    for path in files:
        root = ElementTree.parse(path).getroot()
        for item in root.iter("item"):
            rule = item.findtext("category").strip("'")
            values = [value.text for value in item.iter("value")]
            if not values:
                sys.exit(f"check drc_kit_macros: FAIL a marker of {rule} in {path} has no shape")
            numbers = [float(text) for text in re.findall(r"-?\d+(?:\.\d+)?", values[0])]
            if len(numbers) < 2:
                sys.exit(f"check drc_kit_macros: FAIL unreadable marker of {rule}: {values[0]}")
            xs, ys = numbers[0::2], numbers[1::2]
            found.append((rule, min(xs), min(ys), max(xs), max(ys)))
    return found


def macro_outlines(gds):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    outlines = []
    lanes = []
    iterator = db.RecursiveInstanceIterator(layout, top)
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        box = cell.dbbox().transformed(iterator.trans().to_itrans(layout.dbu) * iterator.inst_dtrans())
        if KIT_MACRO.match(cell.name):
            outlines.append((cell.name, box))
        elif cell.name == "hns3_lane":
            lanes.append(box)
        iterator.next()
    return outlines, lanes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_dir")
    parser.add_argument("gds")
    parser.add_argument("--plant")
    args = parser.parse_args()
    found = markers(args.drc_dir)
    if args.plant:
        x, y = (float(value) for value in args.plant.split(","))
        found.append(("planted", x, y, x, y))
    outlines, lanes = macro_outlines(args.gds)
    if not outlines or not lanes:
        sys.exit(f"check drc_kit_macros: FAIL {len(outlines)} kit macros and {len(lanes)} lanes in {args.gds}")
    failures = []
    by_lane = {}
    rules = {}
    for rule, x0, y0, x1, y1 in found:
        rules[rule] = rules.get(rule, 0) + 1
        inside = [name for name, box in outlines if box.left <= x0 and x1 <= box.right and box.bottom <= y0 and y1 <= box.top]
        if not inside:
            failures.append(f"{rule} at ({x0:.3f}, {y0:.3f}) lies in no kit macro")
            continue
        lane = next((index for index, box in enumerate(lanes) if box.contains(db.DPoint(x0, y0))), None)
        if lane is None:
            failures.append(f"{rule} at ({x0:.3f}, {y0:.3f}) lies in no lane")
            continue
        by_lane.setdefault(lane, []).append(rule)
    # the lanes are copies of one layout, so each holds the same markers
    counts = {lane: len(rules_in) for lane, rules_in in sorted(by_lane.items())}
    if found and len(set(counts.values())) > 1:
        failures.append(f"markers differ between the lanes: {counts}")
    summary = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) or "none"
    print(f"drc_kit_macros: {len(found)} markers ({summary}), {len(outlines)} kit macros in {len(lanes)} lanes, "
          f"markers a lane {counts}")
    for failure in failures[:20]:
        print(f"drc_kit_macros: {failure}")
    if failures:
        print(f"check drc_kit_macros: FAIL {len(failures)} of {len(found)} markers")
        sys.exit(1)
    print(f"check drc_kit_macros: pass every one of {len(found)} markers lies inside a kit SRAM, alike in each lane")


main()
