#!/usr/bin/env python3
import argparse
import math
import sys

EXPECTED = ("router_markers", "signal_markers", "setup_slack_slow", "hold_slack_slow", "setup_slack_fast", "hold_slack_fast")

# a listed miss of the routed design, by its key in the pending list
PENDING_KEYS = {"router_markers": "route-drc", "slack": "route-slack"}


def read_summary(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in EXPECTED or words[0] in values:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            value = float(words[1])
            if not math.isfinite(value):
                raise ValueError(f"{path}:{number}: value out of range")
            values[words[0]] = value
    missing = [name for name in EXPECTED if name not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return values


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Router markers and slack of the routed design against the pending list.")
    parser.add_argument("summary", help="route.summary written by the routing stage")
    parser.add_argument("pending", help="signoff/pending")
    arguments = parser.parse_args()
    try:
        values = read_summary(arguments.summary)
        pending = read_pending(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"flow check: FAIL: {error}")
        return 1

    failed = False
    for name in EXPECTED:
        print(f"  {name:<18} {values[name]:g}")
    if values["router_markers"] > 0:
        listed = PENDING_KEYS["router_markers"] in pending
        print(f"{values['router_markers']:g} router markers, {'listed' if listed else 'not listed'} as {PENDING_KEYS['router_markers']}")
        failed |= not listed
    worst = min(values[name] for name in EXPECTED if "slack" in name)
    if worst < 0:
        listed = PENDING_KEYS["slack"] in pending
        print(f"worst slack {worst:g} ns, {'listed' if listed else 'not listed'} as {PENDING_KEYS['slack']}")
        failed |= not listed
    print(f"flow check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
