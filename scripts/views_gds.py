import re
import sys

import klayout.db as db

LANE = "hns3_lane"


def read_single_top(path, name=None):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1 or (name and tops[0] != name):
        sys.exit(f"views_gds: {path} has the top cells {tops}")
    return layout


# The top's stream merged the lane's layout as it stood when the top was streamed. The
# hand-off takes the lane from the lane's own GDS instead, so that it holds the lane that
# the lane's views describe: the lane's cells are read first, and the top's copies of
# cells of the same name are skipped.
def merge(top_gds, lane_gds, out_gds):
    layout = read_single_top(lane_gds, LANE)
    lane = layout.cell(LANE)
    lane_box = lane.bbox()

    # Cells that the top places itself and that the lane has too (kit cells and vias) are
    # taken from the lane's file, so they must be the same there.
    own = read_single_top(top_gds)
    shared = set()
    for index in own.top_cell().each_child_cell():
        cell = own.cell(index)
        if cell.name != LANE:
            shared.update(own.cell(called).name for called in [index, *cell.called_cells()])
    differing = [name for name in sorted(shared) if layout.has_cell(name)
                 and not db.LayoutDiff().compare(own.cell(name), layout.cell(name), db.LayoutDiff.Silent)]
    if differing:
        sys.exit(f"views_gds: cells that differ between the levels' files: {' '.join(differing[:10])}")

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(top_gds, options)
    top = layout.cell(own.top_cell().name)

    # cells of the top's old copy of the lane that the lane no longer has
    orphans = [cell for cell in layout.top_cells() if cell.name not in (top.name, LANE)]
    for cell in orphans:
        layout.prune_cell(cell.cell_index(), -1)
    if [cell.name for cell in layout.top_cells()] != [top.name]:
        sys.exit(f"views_gds: the merged layout has the top cells {[cell.name for cell in layout.top_cells()]}")

    # every master placed by either level has a layout, and the lane keeps its outline
    placed = [layout.cell(index) for cell in (top, lane) for index in cell.each_child_cell()]
    empty = sorted({cell.name for cell in placed if cell.is_ghost_cell() or cell.is_empty()})
    if empty:
        sys.exit(f"views_gds: cells without a layout: {' '.join(empty[:10])}")
    if lane.bbox() != lane_box:
        sys.exit(f"views_gds: {LANE} spans {lane.bbox()} in the merged layout, {lane_box} in its own")

    layout.write(out_gds)
    count = sum(1 for _ in layout.each_cell())
    print(f"views_gds: {top.name} with {LANE} from {lane_gds} ({len(shared)} cells shared with the top), "
          f"{len(orphans)} stale cells of the top's copy dropped, {count} cells to {out_gds}")


# The hand-off GDS read back against the layout: the outline of the LEF, a label on the top
# cell for every LEF pin, each lane where the routed DEF places it, and the lane cell equal
# to the lane's own GDS.
def check(gds, lane_gds, def_path, lef_path):
    failures = []
    layout = read_single_top(gds)
    top = layout.top_cell()
    unit = layout.dbu

    lef = open(lef_path).read()
    width, height = (float(value) for value in re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef, re.M).groups())
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))
    outline = db.DBox(0, 0, width, height)
    if top.dbbox() != outline:
        failures.append(f"top cell {top.name} spans {top.dbbox()}, the abstract {outline}")

    labels = {shape.text_string for index in layout.layer_indexes() for shape in top.shapes(index).each(db.Shapes.STexts)}
    unlabelled = sorted(pins - labels)
    if unlabelled:
        failures.append(f"{len(unlabelled)} pins of the abstract without a label, first {unlabelled[:5]}")

    text = open(def_path).read()
    def_unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lane = layout.cell(LANE)
    if lane is None:
        sys.exit(f"views_gds: {gds} has no {LANE}")
    size = lane.dbbox()
    expected = []
    for name, x, y, orient in re.findall(rf"^\s*-\s+(\S+)\s+{LANE}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", text, re.M):
        if orient != "N":
            sys.exit(f"views_gds: {name} has orientation {orient}, which this check does not turn")
        left, bottom = float(x) / def_unit, float(y) / def_unit
        expected.append(db.DBox(left, bottom, left + size.width(), bottom + size.height()))
    placed = [instance.dbbox() for instance in top.each_inst() if instance.cell.name == LANE]
    if sorted(map(str, placed)) != sorted(map(str, expected)):
        failures.append(f"{LANE} placed at {sorted(map(str, placed))}, the layout at {sorted(map(str, expected))}")

    own = read_single_top(lane_gds, LANE)
    if not db.LayoutDiff().compare(lane, own.top_cell(), db.LayoutDiff.Silent):
        failures.append(f"{LANE} differs from {lane_gds}")

    for failure in failures:
        print(f"views_gds: {failure}")
    detail = (f"{len(pins)} pins labelled, {len(placed)} lanes against the layout, "
              f"{LANE} against its own GDS, grid {unit} um")
    if failures:
        print(f"check views_gds: FAIL {detail}, {len(failures)} faults")
        sys.exit(1)
    print(f"check views_gds: pass {detail}")


# A copy of the GDS with the first lane moved 30 um east, for the check's bad input.
def shift_lane(gds, out_gds):
    layout = read_single_top(gds)
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name == LANE:
            instance.transform(db.DTrans(db.DVector(30.0, 0.0)))
            break
    else:
        sys.exit(f"views_gds: {gds} places no {LANE}")
    layout.write(out_gds)
    print(f"views_gds: one {LANE} moved 30 um east in {out_gds}")


modes = {"merge": merge, "check": check, "shift-lane": shift_lane}
if len(sys.argv) < 2 or sys.argv[1] not in modes:
    sys.exit(f"usage: views_gds.py {'|'.join(modes)} FILES")
modes[sys.argv[1]](*sys.argv[2:])
