#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie one pin of one netlist instance to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="the instance name up to any suffix that synthesis adds")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", default="1'b0")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # an escaped name ends at white space, so the suffix runs to the first blank
    heads = [match for match in re.finditer(r"^\s*\S+\s+(" + re.escape(arguments.instance) + r"\S*)\s*\(", text, re.M)]
    if len(heads) != 1:
        sys.exit(f"tie_pin: {len(heads)} instances named {arguments.instance}*, one expected")
    head = heads[0]
    end = text.index(";", head.end())
    statement = text[head.end():end]
    pin = re.compile(r"\." + re.escape(arguments.pin) + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    found = pin.findall(statement)
    if len(found) != 1:
        sys.exit(f"tie_pin: {head.group(1)} has no single pin {arguments.pin}")
    statement = pin.sub(f".{arguments.pin}({arguments.value})", statement)

    with open(arguments.output, "w") as handle:
        handle.write(text[:head.end()] + statement + text[end:])
    print(f"{arguments.output}: {head.group(1)} pin {arguments.pin} tied to {arguments.value}, "
          f"was {found[0].strip()}")


if __name__ == "__main__":
    main()
