#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_PINS = ("VDD", "VSS")

# A cell's supply pin is its rail rectangle plus fingers that reach into the cell. The grid
# solver ties every rectangle of a pin to one instance node through a fixed 1 mOhm connection,
# so fingers standing on the rail at different places short the rail across the cell. This copy
# keeps only the rail rectangle of each supply pin, so that each cell meets its rail at one point.


def reduce(lines):
    out = []
    macro = None
    width = None
    pin = None
    kept = dropped = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            macro, width, pin = words[1], None, None
        elif macro and words[:1] == ["SIZE"]:
            width = float(words[1])
        elif macro and words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1] if words[1] in SUPPLY_PINS else None
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["RECT"]:
            if width is None:
                raise ValueError(f"line {number}: {macro} has a supply pin before its SIZE")
            x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)[:4])
            if abs(x1 - x0) < 0.8 * width:
                dropped += 1
                continue
            kept += 1
        elif pin and words[:1] in (["POLYGON"], ["VIA"]):
            raise ValueError(f"line {number}: {macro} pin {pin} has a {words[0]}, which is not handled")
        out.append(line)
    return out, kept, dropped


def main():
    parser = argparse.ArgumentParser(description="Copy of a cell LEF whose supply pins keep only their rail rectangles.")
    parser.add_argument("lef")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        with open(arguments.lef) as handle:
            lines = handle.readlines()
        out, kept, dropped = reduce(lines)
    except (OSError, ValueError) as error:
        print(f"rail_pins_lef: FAIL: {error}")
        return 1
    if kept == 0:
        print("rail_pins_lef: FAIL: no supply rail rectangle found")
        return 1
    with open(arguments.output, "w") as handle:
        handle.writelines(out)
    print(f"rail_pins_lef: {kept} rail rectangles kept, {dropped} finger rectangles dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
