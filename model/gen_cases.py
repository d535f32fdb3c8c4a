#!/usr/bin/env python3
"""Write the testbench cases: load stream, valve frames, expected sense frames, error bits and run facts."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compiler  # noqa: E402
import fp32  # noqa: E402
import networks  # noqa: E402
import simulate  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

SPACE_COEF = 0
SPACE_CHAR = 1
SPACE_FLOW = 2
SPACE_NODE_SRAM = 3
SPACE_NODE_STATE = 4
SPACE_CONSTANTS = 5
SPACE_LINES = 6
SPACE_GLOBALS = 7
SPACE_CHANNELS = 8


# Directed cases of the three-lane derivative, each driving rare operands through the lanes. Those that
# sit in lane 0 are also written moved to the other lanes.

def ringwide(lanes):
    """The xlane network with every pipe between lanes at 256 times or 1/256 of the usual admittance, so
    that the characteristics on the ring have exponent fields of 0x60 to 0x65 and 0x73 to 0x74, where
    those of the other cases lie mostly within 0x68 to 0x6d and so keep bit 3 of the field set."""
    case = networks.xlane(lanes)
    network = case["network"]
    lane_of = [node["lane"] for node in network["nodes"]]
    remote = [pipe for pipe in network["pipes"] if lane_of[pipe["a"]] != lane_of[pipe["b"]]]
    for index, pipe in enumerate(remote):
        pipe["y"] *= 256.0 if index % 2 == 0 else 1.0 / 256.0
    case["steps"] = 6
    return case


def pairsink(lanes):
    """The pairnan network with its far boundary at -2^60 m and vapor head at -2048 m. The spool opened in
    step 7 drives a pair's second, and the one opened in step 9 a pair's first, towards minus infinity.
    That correction passes its node's own port difference, so it is halved, and only the halved value lies
    below the vapor margin, since the partner's correction of some hundreds of metres stays above its
    own. The pair then falls back to single updates, which clamp the driven node at vapor head."""
    case = networks.pairnan(lanes)
    sink = fp32.from_float(-2.0 ** 60)
    case["network"]["valve_init"][8] = -2.0 ** 60
    case["network"]["hvap"] = -2048.0
    for _, values in case["frames"]:
        values[8] = sink
    case["steps"] = 10
    return case


# 0.3 rounds to 0x3e99999a, whose bit 11 is set, and 1.25 * 2^-24 times it is an exact tie
EDGE_HEAD = 0.3
EDGE_HVAP = fp32.to_float(fp32.from_float(EDGE_HEAD) - 1)
EDGE_ADMITTANCE = 1.25 * 2.0 ** -24


def vaporedge(lanes):
    """Two nodes at rest one unit in the last place above vapor head, joined by a pipe whose admittance
    times their head lies exactly halfway between two binary32 values, beside the basic network. Every
    scatter of that pipe rounds the tie to even, and every update of the two nodes compares a head that
    differs from vapor head only in its last bit."""
    case = networks.basic(lanes)
    network = case["network"]
    first = len(network["nodes"])
    for _ in range(2):
        network["nodes"].append(dict(lane=0, cs=networks.STORAGE, head=EDGE_HEAD))
    network["pipes"].append(dict(a=first, b=first + 1, y=EDGE_ADMITTANCE, r=networks.FRICTION, tau=2, flow=0.0))
    network["sense"].append(dict(point=7, node=first))
    network["sense"].append(dict(point=8, node=first + 1))
    network["sense"].append(dict(point=23, pipe=len(network["pipes"]) - 1, end="a"))
    network["sense"].append(dict(point=24, pipe=len(network["pipes"]) - 1, end="b"))
    network["hvap"] = EDGE_HVAP
    case["steps"] = 4
    return case


def manylines(lanes):
    """Sixteen nodes in a ring with a chord from every node to the fifth one on, 32 pipes whose 64 ends
    take every line of the lane's delay-line file, at two sweeps."""
    builder = networks.Builder(lanes, 10)
    nodes = [builder.node(0, head=30.0 + 0.5 * index) for index in range(16)]
    pipes = [builder.pipe(nodes[index], nodes[(index + 1) % 16], 2 + index % 3) for index in range(16)]
    pipes += [builder.pipe(nodes[index], nodes[(index + 5) % 16], 2 + index % 4) for index in range(16)]
    builder.valve(nodes[0], boundary=0, channel=2)
    builder.valve(nodes[8], boundary=1, channel=3)
    for point in range(16):
        builder.sense_head(point, nodes[point])
        builder.sense_flow(16 + point, pipes[16 + point], "b")
    steps = 5
    network = builder.network(networks.initial_channels())
    network["sweeps"] = 2
    return dict(network=network, steps=steps, frames=networks.spool_frames(steps, 16))


def ringpair(lanes):
    """The xlane network with one more pipe from lane 0, so that lane 0 sends five remote words a step, and
    two of them moved behind a packet that passes lane 0. Two words then stand in its injection FIFO at
    once, and over eight steps the waiting word takes every entry in turn."""
    case = networks.xlane(lanes)
    network = case["network"]
    members = [[index for index, node in enumerate(network["nodes"]) if node["lane"] == lane]
               for lane in range(lanes)]
    network["pipes"].append(dict(a=members[0][1], b=members[lanes - 1][1], y=networks.ADMITTANCE,
                                 r=networks.FRICTION, tau=4, flow=0.0))
    case["steps"] = 8
    case["queue_pair"] = True
    return case


def cavities(lanes):
    """Thirty-two nodes in pipe-joined pairs, each fed through an orifice and drawn below vapor head through
    its own drain, open in the first step or the first two. Every node's cavity volume grows and shrinks at
    its own rate, so every entry of the node file holds a volume of its own, and the nodes leave their clamps
    at different steps."""
    builder = networks.Builder(lanes, 14)
    nodes = [builder.node(0, head=20.0, cs=(0.15 + 0.01 * index) * networks.STORAGE) for index in range(32)]
    for index in range(16):
        builder.pipe(nodes[2 * index], nodes[2 * index + 1], 2 + index % 3, y=networks.ADMITTANCE,
                     r=networks.FRICTION)
    for index, node in enumerate(nodes):
        builder.valve(node, boundary=3, channel=4 + index % 12, g=(0.7 + 0.02 * index) * networks.ORIFICE)
        builder.valve(node, boundary=0, g=0.22 * networks.ORIFICE)
        builder.sense_head(index, node)
    steps = 6
    frames = []
    for step in range(steps):
        drains = [1.0 if step < 1 + channel % 2 else 0.0 for channel in range(12)]
        frames.append([1, [fp32.from_float(value) for value in [20.0, networks.TANK, 1.0, -40.0] + drains]])
    network = builder.network([20.0, networks.TANK, 1.0, -40.0] + [1.0] * 12)
    return dict(network=network, steps=steps, frames=frames)


DIRECTED = {"ringwide": ringwide, "pairsink": pairsink, "vaporedge": vaporedge, "manylines": manylines,
            "ringpair": ringpair, "cavities": cavities}
DIRECTED_MOVED = ("pairsink", "vaporedge", "manylines", "ringpair", "cavities")


def case_set(derivative):
    if not derivative:
        return networks.case_set(False)
    cases = dict(networks.case_set(True), **DIRECTED)
    for name in DIRECTED_MOVED:
        for shift in range(1, networks.DERIVATIVE_LANES):
            cases["%s_lane%d" % (name, shift)] = networks.rotated(DIRECTED[name], shift)
    return cases


def header(space, lane, start, count):
    return (space << 60) | (lane << 56) | (start << 32) | count


def load_stream(program):
    words = []

    def command(space, lane, start, data):
        if data:
            words.append(header(space, lane, start, len(data)))
            words.extend(data)

    for lane, data in enumerate(program["lane"]):
        command(SPACE_COEF, lane, 0, list(data["slots"]))
        used = max([base + tau + 1 for base, tau, _ in filter(None, data["lines"])], default=0)
        command(SPACE_CHAR, lane, 0, [data["hist_char"][address] for address in range(used)])
        command(SPACE_FLOW, lane, 0, [data["hist_flow"][address] for address in range(used)])
        command(SPACE_NODE_SRAM, lane, 0, [data["node_sram"][address] for address in range(data["ends"])])
        command(SPACE_NODE_STATE, lane, 0, data["heads"] + data["volumes"] + data["clamps"])
        command(SPACE_CONSTANTS, lane, 0, [value for entry in data["constants"] for value in entry])
        command(SPACE_LINES, lane, 0, [0 if record is None else compiler.line_record(*record)
                                       for record in data["lines"]])
    command(SPACE_GLOBALS, 0, 0, [program["hvap"], program["delta"]])
    command(SPACE_CHANNELS, 0, 0, list(program["valve_init"]))
    return words


def program_from_load(words, lanes, sweeps):
    """Rebuild every memory and file from a load stream, as the hub's load port would write them."""
    program = {"lanes": lanes, "sweeps": sweeps, "lane": [], "hvap": 0, "delta": 0, "valve_init": [0] * 16}
    for lane in range(lanes):
        program["lane"].append({
            "slots": [None] * 512, "nodes": compiler.MAX_NODES, "constants": [[0] * 4 for _ in range(32)],
            "lines": [None] * compiler.MAX_LINES, "heads": [0] * 32, "volumes": [0] * 32, "clamps": [0] * 32,
            "hist_char": {}, "hist_flow": {}, "node_sram": {},
        })
    position = 0
    while position < len(words):
        command = words[position]
        space = command >> 60
        lane = (command >> 56) & 15
        start = (command >> 32) & 0xFFFF
        count = command & 0xFFFFFFFF
        data = words[position + 1:position + 1 + count]
        position += 1 + count
        for offset, word in enumerate(data):
            address = start + offset
            value = word & 0xFFFFFFFF
            if space == SPACE_GLOBALS:
                program["hvap" if address == 0 else "delta"] = value
                continue
            if space == SPACE_CHANNELS:
                program["valve_init"][address] = value
                continue
            target = program["lane"][lane]
            if space == SPACE_COEF:
                target["slots"][address] = word
            elif space == SPACE_CHAR:
                target["hist_char"][address] = value
            elif space == SPACE_FLOW:
                target["hist_flow"][address] = value
            elif space == SPACE_NODE_SRAM:
                target["node_sram"][address] = value
            elif space == SPACE_NODE_STATE:
                field = ("heads", "volumes", "clamps")[address // 32]
                target[field][address % 32] = value & 1 if field == "clamps" else value
            elif space == SPACE_CONSTANTS:
                target["constants"][address // 4][address % 4] = value
            elif space == SPACE_LINES:
                tau = (word >> 16) & 0x1FF
                target["lines"][address] = (word & 0x1FF, tau, (word >> 32) & 0x1FF) if tau else None
    for data in program["lane"]:
        data["slots"] = data["slots"][:compiler.SLOTS]
        if None in data["slots"]:
            raise RuntimeError("load stream leaves slot words unwritten")
    return program


def write_hex(path, count, words):
    with open(path, "w") as handle:
        handle.write("%016x\n" % count)
        for word in words:
            handle.write("%016x\n" % word)


def frame_words(values):
    return [(values[2 * k + 1] << 32) | values[2 * k] for k in range(8)]


def generate(name, lanes, out_root, dump_root, verify, derivative=False):
    case = case_set(derivative)[name](lanes)
    program = networks.compile_case(case)
    steps = case["steps"]
    frames = case["frames"][:steps]

    dump_path = os.path.join(dump_root, "lanes%d" % lanes, "%s.dump" % name)
    os.makedirs(os.path.dirname(dump_path), exist_ok=True)
    with open(dump_path, "w") as dump:
        for lane in range(lanes):
            dump.write("schedule of lane %d\n%s\n\n" % (lane, compiler.listing(program, lane)))
        result = simulate.simulate(program, frames, steps, dump=dump)

    words = load_stream(program)
    if verify:
        rebuilt = simulate.simulate(program_from_load(words, lanes, program["sweeps"]), frames, steps)
        if rebuilt["sense"] != result["sense"] or rebuilt["lane_errors"] != result["lane_errors"]:
            raise RuntimeError("%s: the load stream does not reproduce the compiled program" % name)

    folder = os.path.join(out_root, "lanes%d" % lanes, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "load.hex"), len(words), words)
    valve = []
    for flag, values in frames:
        valve.append(flag)
        valve.extend(frame_words(values))
    write_hex(os.path.join(folder, "valve.hex"), steps, valve)
    write_hex(os.path.join(folder, "sense.hex"), steps, [word for frame in result["sense"] for word in frame])
    write_hex(os.path.join(folder, "errors.hex"), lanes + 1, result["lane_errors"] + [result["error"]])
    _, updates = compiler.fill_report(program)
    write_hex(os.path.join(folder, "info.hex"), 4, [lanes, steps, updates, program["hvap"]])
    return result, len(words), updates


def main():
    parser = argparse.ArgumentParser(
        description="Compile and run every test case for one lane count and write tests/cases/lanes<L>/<case>/ "
        "with load.hex (load stream: command headers and data words), valve.hex (per step a send flag and the "
        "8 frame words), sense.hex (per step the 17 expected sense words), errors.hex (LANE_ERROR of every "
        "lane, then ERROR) and info.hex (lanes, steps, updates per step, Hvap). Line 0 of every file is its "
        "count (steps for valve.hex and sense.hex). Each case also gets a dump below build/model/lanes<L>/: the "
        "slot listing of every lane, then one line per update (step, slot, lane, op, node, then its inputs and "
        "results as binary32 patterns in hex).")
    parser.add_argument("--lanes", type=int, required=True, help="lane count, 1 to 6")
    parser.add_argument("--case", action="append", choices=sorted(case_set(True)),
                        help="case to write, may be repeated (default: all)")
    parser.add_argument("--derivative", action="store_true",
                        help="the three-lane derivative's cases, whose workload has 26 nodes in every lane "
                        "(default root tests/cases3)")
    parser.add_argument("--out", help="case root folder (default tests/cases)")
    parser.add_argument("--dump", help="dump root folder (default build/model, build/model3 with --derivative)")
    parser.add_argument("--no-verify", action="store_true",
                        help="skip rebuilding each program from its load stream and running it again")
    args = parser.parse_args()
    if not 1 <= args.lanes <= 6:
        parser.error("--lanes must be 1 to 6")
    if args.derivative and args.lanes != networks.DERIVATIVE_LANES:
        parser.error("--derivative needs --lanes %d" % networks.DERIVATIVE_LANES)
    unknown = [name for name in args.case or [] if name not in case_set(args.derivative)]
    if unknown:
        parser.error("no case %s without --derivative" % ", ".join(unknown))
    out = args.out or os.path.join(ROOT, "tests", "cases3" if args.derivative else "cases")
    dump = args.dump or os.path.join(ROOT, "build", "model3" if args.derivative else "model")

    began = time.time()
    for name in args.case or list(case_set(args.derivative)):
        result, load_words, updates = generate(name, args.lanes, out, dump, not args.no_verify, args.derivative)
        errors = " ".join("%02x" % value for value in result["lane_errors"])
        print("%-8s lanes %d: %2d steps, %4d updates per step, %5d load words, lane errors %s, underruns %d"
              % (name, args.lanes, len(result["sense"]), updates, load_words, errors, result["underruns"]))
    print("done in %.1f s" % (time.time() - began))


if __name__ == "__main__":
    main()
