"""Test networks and their valve frames, one builder per case, for any lane count from 1 to 6."""

import math
import random

import compiler
import fp32

# physical scale: heads in metres, flows in m3/s, 2.5 us steps
SUPPLY = 60.0
TANK = 10.0
HVAP = 0.25
DELTA = 0.01
ADMITTANCE = 7.5e-8
FRICTION = 2.0e9
STORAGE = 1.0e-6
ORIFICE = 2.5e-6


class Builder:
    def __init__(self, lanes, seed):
        self.lanes = lanes
        self.random = random.Random(seed)
        self.nodes = []
        self.pipes = []
        self.valves = []
        self.sense = []

    def node(self, lane, head=35.0, cs=None, **extra):
        cs = STORAGE * self.random.uniform(0.5, 1.5) if cs is None else cs
        self.nodes.append(dict(lane=lane, cs=cs, head=head, **extra))
        return len(self.nodes) - 1

    def pipe(self, a, b, tau, y=None, r=None, flow=0.0):
        y = ADMITTANCE * self.random.uniform(0.7, 1.3) if y is None else y
        r = FRICTION * self.random.uniform(0.5, 1.5) if r is None else r
        self.pipes.append(dict(a=a, b=b, y=y, r=r, tau=tau, flow=flow))
        return len(self.pipes) - 1

    def valve(self, a, b=None, boundary=None, g=ORIFICE, channel=None):
        entry = dict(a=a, g=g, channel=channel)
        if b is not None:
            entry["b"] = b
        else:
            entry["boundary"] = boundary
        self.valves.append(entry)

    def sense_head(self, point, node):
        self.sense.append(dict(point=point, node=node))

    def sense_flow(self, point, pipe, end):
        self.sense.append(dict(point=point, pipe=pipe, end=end))

    def network(self, initial):
        return dict(lanes=self.lanes, sweeps=8, hvap=HVAP, delta=DELTA, nodes=self.nodes, pipes=self.pipes,
                    valves=self.valves, sense=self.sense, valve_init=initial)


def _bits(values):
    return [value if isinstance(value, int) else fp32.from_float(value) for value in values]


def spool_frames(steps, seed, supply=SUPPLY, tank=TANK):
    """Channel 0 supply head, channel 1 tank head, channels 2 to 15 spool positions."""
    rng = random.Random(seed)
    phases = [rng.uniform(0.0, 2.0 * math.pi) for _ in range(16)]
    frames = []
    for step in range(steps):
        values = [supply + 0.5 * math.sin(0.3 * step), tank]
        for channel in range(2, 16):
            values.append(0.55 + 0.4 * math.sin(0.25 * step + phases[channel]))
        frames.append([1, _bits(values)])
    return frames


def initial_channels():
    return [SUPPLY, TANK] + [0.5] * 14


def _spread_sense(builder, heads, flows):
    point = 0
    for node in heads[:16]:
        builder.sense_head(point, node)
        point += 1
    point = 16
    for pipe, end in flows[:16]:
        builder.sense_flow(point, pipe, end)
        point += 1


def workload_sizes(lanes):
    total = int(round(25.6 * lanes))
    return [26 if lane < total - 25 * lanes else 25 for lane in range(lanes)]


def workload(lanes, sizes=None):
    """Peak workload: 25 or 26 nodes per lane, every slot filled at eight sweeps."""
    builder = Builder(lanes, 1)
    sizes = workload_sizes(lanes) if sizes is None else sizes
    members = []
    for lane, size in enumerate(sizes):
        members.append([builder.node(lane, head=builder.random.uniform(30.0, 40.0)) for _ in range(size)])

    # local ring in every lane
    for lane, nodes in enumerate(members):
        for index, node in enumerate(nodes):
            builder.pipe(node, nodes[(index + 1) % len(nodes)], builder.random.randint(2, 7))

    # two pipes from each lane to the next, so every lane has four remote ends
    degree = {node: 2 for nodes in members for node in nodes}
    if lanes > 1:
        pairs = [(lane, (lane + 1) % lanes) for lane in range(lanes)] if lanes > 2 else [(0, 1), (1, 0)]
        for lane, other in pairs:
            for count in range(2):
                a = members[lane][count]
                b = members[other][2 + count]
                builder.pipe(a, b, builder.random.randint(2, 9))
                degree[a] += 1
                degree[b] += 1

    # local chords bring every lane to 320 updates a step, less the slot that each sweep of 25 nodes
    # leaves empty, since a pair's first is swept again no earlier than 26 slots later
    for lane, nodes in enumerate(members):
        ends = sum(degree[node] for node in nodes)
        period = max(len(nodes), compiler.LOOP + 1)
        wanted = (320 - 7 * period - len(nodes)) // 2
        spare = [node for node in nodes if degree[node] == 2]
        spare = spare[len(spare) // 3:]
        chords = (wanted - ends) // 2
        for index in range(chords):
            a = spare[index]
            b = spare[index + chords]
            builder.pipe(a, b, builder.random.randint(2, 5))
            degree[a] += 1
            degree[b] += 1

    # valves: supply and tank orifices, and valves between neighbouring nodes
    for lane, nodes in enumerate(members):
        for index, node in enumerate(nodes):
            channel = 2 + (index + 3 * lane) % 14
            if index % 4 == 0:
                builder.valve(node, boundary=0, channel=channel)
            elif index % 4 == 1 and index + 1 < len(nodes):
                builder.valve(node, nodes[index + 1], channel=channel)
            elif index % 4 == 2:
                builder.valve(node, boundary=1, channel=channel)
            else:
                builder.valve(node, boundary=1, g=0.5 * ORIFICE)

    heads = [members[point % lanes][(7 * point) % 25] for point in range(16)]
    stride = len(builder.pipes) // 16
    flows = [(stride * point, "ab"[point % 2]) for point in range(16)]
    _spread_sense(builder, heads, flows)
    steps = 20
    return dict(network=builder.network(initial_channels()), steps=steps, frames=spool_frames(steps, 11))


def basic(lanes):
    """Seven nodes in one or two lanes, the other lanes idle."""
    builder = Builder(lanes, 2)
    second = 1 if lanes > 1 else 0
    a = [builder.node(0, head=h) for h in (40.0, 38.0, 36.0, 34.0)]
    b = [builder.node(second, head=h) for h in (32.0, 30.0, 28.0)]
    pipes = [
        builder.pipe(a[0], a[1], 3),
        builder.pipe(a[1], a[2], 1),
        builder.pipe(a[2], a[3], 4),
        builder.pipe(a[3], b[0], 5),
        builder.pipe(b[0], b[1], 2),
        builder.pipe(b[1], b[2], 6),
        builder.pipe(b[2], a[0], 7),
    ]
    builder.valve(a[0], boundary=0, channel=2)
    builder.valve(a[2], a[3], channel=3)
    builder.valve(b[1], boundary=1, channel=4)
    builder.valve(b[2], boundary=1)
    for point, node in enumerate(a + b):
        builder.sense_head(point, node)
    for point, pipe in enumerate(pipes):
        builder.sense_flow(16 + point, pipe, "a")
    steps = 10
    return dict(network=builder.network(initial_channels()), steps=steps, frames=spool_frames(steps, 12))


def xlane(lanes):
    """A pipe between every pair of lanes, so packets travel every hop count of the ring."""
    builder = Builder(lanes, 3)
    members = [[builder.node(lane, head=30.0 + 2.0 * lane + offset) for offset in (0.0, 1.0, 2.0)]
               for lane in range(lanes)]
    pipes = []
    for lane in range(lanes):
        pipes.append(builder.pipe(members[lane][0], members[lane][1], 2))
    if lanes == 1:
        pipes.append(builder.pipe(members[0][1], members[0][2], 3))
    count = 0
    for lane in range(lanes):
        for other in range(lane + 1, lanes):
            tau = 2 + count % 4
            pipes.append(builder.pipe(members[lane][2], members[other][(count % 3)], tau))
            pipes.append(builder.pipe(members[other][2], members[lane][1 + count % 2], tau + 1))
            count += 1
    for lane in range(lanes):
        builder.valve(members[lane][0], boundary=0, channel=2 + lane)
        builder.valve(members[lane][1], boundary=1, channel=8 + lane)
    for point in range(min(16, 3 * lanes)):
        builder.sense_head(point, members[point % lanes][point // lanes])
    for point, pipe in enumerate(pipes[lanes:lanes + 8]):
        builder.sense_flow(16 + 2 * point, pipe, "a")
        builder.sense_flow(17 + 2 * point, pipe, "b")
    steps = 12
    return dict(network=builder.network(initial_channels()), steps=steps, frames=spool_frames(steps, 13))


def valves(lanes):
    """Valves between nodes, a closed valve, exactly equal heads and a boundary head."""
    builder = Builder(lanes, 4)
    n = [builder.node(0, head=30.0, cs=STORAGE) for _ in range(6)]
    pipes = [
        builder.pipe(n[0], n[1], 3, y=ADMITTANCE, r=FRICTION),
        builder.pipe(n[2], n[3], 3, y=ADMITTANCE, r=FRICTION),
        builder.pipe(n[4], n[5], 4),
        builder.pipe(n[1], n[4], 2),
    ]
    # n0 and n2 are twins at one head, joined by a valve, so their difference is exactly zero
    builder.valve(n[0], n[2], channel=2)
    # n1 to n3 through a valve that stays closed
    builder.valve(n[1], n[3], channel=3)
    # n4 to a boundary head equal to its own head, n5 to supply, n3 to tank
    builder.valve(n[4], boundary=5, channel=4)
    builder.valve(n[5], boundary=0, channel=6)
    builder.valve(n[3], boundary=1)
    for point, node in enumerate(n):
        builder.sense_head(point, node)
    for point, pipe in enumerate(pipes):
        builder.sense_flow(16 + 2 * point, pipe, "a")
        builder.sense_flow(17 + 2 * point, pipe, "b")
    steps = 10
    frames = []
    for step in range(steps):
        values = [SUPPLY, TANK, 0.8, 0.0, 1.0, 30.0, 0.3 + 0.05 * step] + [0.5] * 9
        frames.append([1, _bits(values)])
    initial = [SUPPLY, TANK, 0.8, 0.0, 1.0, 30.0, 0.3] + [0.5] * 9
    return dict(network=builder.network(initial), steps=steps, frames=frames)


def cavity(lanes):
    """A node drawn below vapor head through a drain valve, held while its cavity grows, then refilled."""
    builder = Builder(lanes, 5)
    feed = builder.node(0, head=20.0, cs=STORAGE)
    low = builder.node(0, head=20.0, cs=0.2 * STORAGE)
    far = builder.node(0, head=20.0, cs=STORAGE)
    pipes = [
        builder.pipe(feed, low, 2, y=ADMITTANCE, r=FRICTION),
        builder.pipe(low, far, 3, y=ADMITTANCE, r=FRICTION),
    ]
    builder.valve(feed, boundary=0, channel=2, g=4.0 * ORIFICE)
    builder.valve(far, boundary=0, channel=2, g=4.0 * ORIFICE)
    builder.valve(low, boundary=3, channel=4, g=0.8 * ORIFICE)
    for point, node in enumerate((feed, low, far)):
        builder.sense_head(point, node)
    for point, (pipe, end) in enumerate(((0, "a"), (0, "b"), (1, "a"), (1, "b"))):
        builder.sense_flow(16 + point, pipes[pipe], end)
    steps = 20
    frames = []
    for step in range(steps):
        drain = 1.0 if step < 4 else 0.0
        values = [20.0, TANK, 1.0, -40.0, drain] + [0.5] * 11
        frames.append([1, _bits(values)])
    initial = [20.0, TANK, 1.0, -40.0, 1.0] + [0.5] * 11
    return dict(network=builder.network(initial), steps=steps, frames=frames)


# boundary heads and conductances of the channels that the basic network leaves free
UNDERRUN_HEADS = {5: 25.0, 7: 30.0, 9: 35.0, 11: 45.0, 13: 50.0, 15: 15.0}
UNDERRUN_OPENINGS = {6: 0.2, 8: 0.4, 10: 0.7, 12: 0.5, 14: 0.8}


def underrun(lanes):
    """The basic network with some valve frames withheld, so the previous values stay in use. Step 0 has no
    frame and runs on the loaded channel values, which differ in every channel. Six extra boundary valves
    read channels 5 to 15, so a channel load that lands in the wrong channel changes the sense frames."""
    case = basic(lanes)
    network = case["network"]
    a = [0, 1, 2, 3]
    b = [4, 5, 6]
    ports = [(a[1], 5, 6), (a[1], 7, 8), (b[0], 9, 10), (b[0], 11, 12), (a[0], 13, 14), (a[3], 15, None)]
    for node, boundary, channel in ports:
        network["valves"].append(dict(a=node, g=ORIFICE, channel=channel, boundary=boundary))

    initial = [SUPPLY, TANK, 0.3, 0.6, 0.9] + [0.0] * 11
    for channel, head in UNDERRUN_HEADS.items():
        initial[channel] = head
    for channel, opening in UNDERRUN_OPENINGS.items():
        initial[channel] = opening
    network["valve_init"] = initial

    for step, frame in enumerate(case["frames"]):
        values = [fp32.to_float(bits) for bits in frame[1]]
        for channel, head in UNDERRUN_HEADS.items():
            values[channel] = head + 2.0 * math.sin(0.5 * step + channel)
        frame[1] = _bits(values)
    for step in (0, 3, 4, 8):
        case["frames"][step][0] = 0
    return case


def errors(lanes):
    """A NaN on a spool channel, one scatter sent to a lane that does not exist, and one node update
    issued again inside the Newton loop."""
    case = basic(lanes)
    for step in range(3, 6):
        case["frames"][step][1][3] = fp32.NAN
    case["missing_lane"] = True
    case["hazard"] = True
    return case


def limits(lanes):
    """Heads far beyond the physical range, where the doubling and the damping comparisons meet
    exponents near their top, a vapor head of zero, and sense points only at indices with bit 1 clear."""
    builder = Builder(lanes, 6)
    second = 1 if lanes > 1 else 0

    # the basic network at one sweep gives heads and flows that change in every step
    a = [builder.node(0, head=h) for h in (40.0, 38.0, 36.0, 34.0)]
    b = [builder.node(second, head=h) for h in (32.0, 30.0, 28.0)]
    pipes = [
        builder.pipe(a[0], a[1], 3),
        builder.pipe(a[1], a[2], 1),
        builder.pipe(a[2], a[3], 4),
        builder.pipe(a[3], b[0], 5),
        builder.pipe(b[0], b[1], 2),
        builder.pipe(b[1], b[2], 6),
        builder.pipe(b[2], a[0], 7),
    ]
    builder.valve(a[0], boundary=0, channel=2)
    builder.valve(a[2], a[3], channel=3)
    builder.valve(b[1], boundary=1, channel=4)
    builder.valve(b[2], boundary=1)

    # a node at 2^98 drawn through its second port towards 2.5 * 2^96, so that port's head
    # difference has exponent field 0xdf and the undamped step overshoots it twofold
    tiny = 2.0 ** -60
    high = builder.node(0, head=2.0 ** 98, cs=tiny)
    partner = builder.node(0, head=2.0 ** 98, cs=tiny)
    builder.pipe(high, partner, 3, y=tiny, r=0.0)
    builder.valve(high, boundary=10, g=2.0 ** -90)
    builder.valve(high, boundary=11, g=1.0)

    # two nodes at 1.5 * 2^64 joined by a pipe of admittance 1, so Y * H has exponent field 0xbf
    level = 1.5 * 2.0 ** 64
    twin_a = builder.node(0, head=level, cs=2.0 ** -20)
    twin_b = builder.node(0, head=level, cs=2.0 ** -20)
    builder.pipe(twin_a, twin_b, 2, y=1.0, r=0.0)

    # with the vapor head at exactly zero, a node drawn towards -40 m is clamped there
    drained = builder.node(0, head=5.0, cs=STORAGE)
    fed = builder.node(0, head=20.0, cs=STORAGE)
    builder.pipe(drained, fed, 2, y=ADMITTANCE, r=FRICTION)
    builder.valve(drained, boundary=12, g=4.0 * ORIFICE)
    builder.valve(fed, boundary=0, g=4.0 * ORIFICE)

    heads = a + b + [high, partner, twin_a, drained]
    flows = [(pipe, "a") for pipe in pipes]
    points = [point for point in range(32) if not point & 2]
    for point, node in zip(points, heads):
        builder.sense_head(point, node)
    for point, (pipe, end) in zip(points[len(heads):], flows):
        builder.sense_flow(point, pipe, end)

    network = builder.network(initial_channels()[:10] + [2.0 ** 98, 2.5 * 2.0 ** 96, -40.0] + [0.5] * 3)
    network["sweeps"] = 1
    network["hvap"] = 0.0
    steps = 8
    frames = spool_frames(steps, 14)
    for step, (_, values) in enumerate(frames):
        values[10] = fp32.from_float(2.0 ** 98)
        values[11] = fp32.from_float(2.5 * 2.0 ** 96 if step % 2 == 0 else 2.0 ** 98)
        values[12] = fp32.from_float(-40.0)
    return dict(network=network, steps=steps, frames=frames)


def pairs(lanes):
    """Two valve-joined pairs in a chain: each pair has one node drawn below vapor head and refilled while
    its partner stays above, and the second of one pair reads the first of the other 25 slots after that
    first's issue, one slot before the pair's heads become visible."""
    builder = Builder(lanes, 7)
    drained = builder.node(0, head=20.0, cs=0.2 * STORAGE)
    held = builder.node(0, head=20.0, cs=4.0 * STORAGE)
    reader = builder.node(0, head=20.0, cs=4.0 * STORAGE)
    pulled = builder.node(0, head=20.0, cs=0.2 * STORAGE)
    pipes = [
        builder.pipe(drained, reader, 3, y=ADMITTANCE, r=FRICTION),
        builder.pipe(held, pulled, 2, y=ADMITTANCE, r=FRICTION),
    ]
    builder.valve(drained, held, channel=2)
    builder.valve(held, reader, channel=6, g=0.2 * ORIFICE)
    builder.valve(reader, pulled, channel=5)
    builder.valve(drained, boundary=3, channel=4, g=0.8 * ORIFICE)
    builder.valve(pulled, boundary=7, g=4.0 * ORIFICE)
    for point, node in ((13, drained), (0, held), (14, reader), (1, pulled)):
        builder.sense_head(point, node)
    for point, (pipe, end) in enumerate(((0, "a"), (0, "b"), (1, "a"), (1, "b"))):
        builder.sense_flow(16 + point, pipes[pipe], end)
    steps = 24
    frames = []
    for step in range(steps):
        drain = 1.0 if step < 4 else 0.0
        pull = -40.0 if 10 <= step < 13 else 20.0
        values = [SUPPLY, TANK, 0.5, -40.0, drain, 0.5, 0.5, pull] + [0.5] * 8
        frames.append([1, _bits(values)])
    initial = [SUPPLY, TANK, 0.5, -40.0, 1.0, 0.5, 0.5, 20.0] + [0.5] * 8
    return dict(network=builder.network(initial), steps=steps, frames=frames)


def pairnan(lanes):
    """Non-finite values inside the pair solve: a NaN on a pair valve's spool channel and on a first's other
    port, which leave both heads of the pair, and a port flow so large that one node's correction overflows
    while its partner, whose storage is huge, is written as usual."""
    builder = Builder(lanes, 8)
    nodes = [builder.node(0, head=h, cs=STORAGE) for h in (30.0, 28.0, 32.0, 26.0)]
    anchored = builder.node(0, head=24.0, cs=2.0 ** 32)
    loose = builder.node(0, head=22.0, cs=STORAGE)
    driven = builder.node(0, head=20.0, cs=STORAGE)
    held = builder.node(0, head=18.0, cs=2.0 ** 32)
    quiet = [builder.node(0, head=h, cs=STORAGE) for h in (34.0, 33.0)]
    members = nodes + [anchored, loose, driven, held] + quiet
    pipes = [builder.pipe(members[index], members[(index + 1) % 10], 2 + index % 3) for index in range(10)]

    # pair valves first, so that each pair takes its partner before the other valves are seen
    builder.valve(nodes[0], nodes[1], channel=2)
    builder.valve(nodes[2], nodes[3], channel=3)
    builder.valve(loose, anchored, channel=3)
    builder.valve(held, driven, channel=3)
    builder.valve(quiet[0], quiet[1], channel=3)
    builder.valve(nodes[0], boundary=0, g=4.0 * ORIFICE)
    builder.valve(nodes[1], boundary=1, g=4.0 * ORIFICE)
    builder.valve(nodes[2], boundary=0, channel=4)
    builder.valve(nodes[3], boundary=1)

    # a boundary at 2^60 m through spools that are shut but for one step each, when G * d is 2^127
    # and the flow times the partner's slope overflows
    builder.valve(loose, boundary=8, channel=9, g=1.0)
    builder.valve(driven, boundary=8, channel=10, g=1.0)

    # firsts at points that no other case gives to a first
    for point, node in zip((5, 0, 7, 1, 8, 2, 10, 3, 11, 4), members):
        builder.sense_head(point, node)
    for point, pipe in enumerate(pipes):
        builder.sense_flow(16 + point, pipe, "a")
    steps = 12
    frames = []
    for step in range(steps):
        values = [SUPPLY, TANK, 0.6, 0.5, 0.7] + [0.5] * 3 + [2.0 ** 60, 0.0, 0.0] + [0.5] * 5
        if step in (2, 3):
            values[2] = fp32.NAN
        if step == 5:
            values[4] = fp32.NAN
        if step == 7:
            values[9] = 2.0 ** 67
        if step == 9:
            values[10] = 2.0 ** 67
        frames.append([1, _bits(values)])
    initial = [SUPPLY, TANK, 0.6, 0.5, 0.7] + [0.5] * 3 + [2.0 ** 60, 0.0, 0.0] + [0.5] * 5
    return dict(network=builder.network(initial), steps=steps, frames=frames)


def pairpoints(lanes):
    """Sixteen valve-joined pairs whose firsts, captured at their seconds' write-back, fill sense points
    16 to 31, and whose seconds fill points 0 to 15."""
    builder = Builder(lanes, 9)
    firsts = []
    seconds = []
    for index in range(16):
        firsts.append(builder.node(0, head=30.0 + 0.5 * index))
        seconds.append(builder.node(0, head=25.0 + 0.5 * index))
    for index in range(16):
        builder.pipe(firsts[index], seconds[(index + 1) % 16], 2 + index % 4)
    for index in range(16):
        builder.valve(firsts[index], seconds[index], channel=2 + index % 14)
        builder.valve(firsts[index], boundary=0, g=(1.0 + 0.1 * index) * ORIFICE)
        builder.valve(seconds[index], boundary=1, channel=2 + (index + 5) % 14)
    for index in range(16):
        builder.sense_head(16 + index, firsts[index])
        builder.sense_head(index, seconds[index])
    steps = 6
    return dict(network=builder.network(initial_channels()), steps=steps, frames=spool_frames(steps, 15))


def pairfirst(lanes):
    """The pairs network with an extra copy of a first's last update in an empty slot after the scatters,
    with no second after it."""
    case = pairs(lanes)
    case["broken_pair"] = "first"
    case["network"]["sweeps"] = 2
    return case


def pairsecond(lanes):
    """The pairs network with an extra copy of a second's last update in an empty slot after the scatters,
    with no first before it."""
    case = pairs(lanes)
    case["broken_pair"] = "second"
    case["network"]["sweeps"] = 2
    return case


def pairmatch(lanes):
    """The pairs network with two firsts each followed by a second of another pair: one second names the
    first but is not its partner, and one first names the second, which names another node."""
    case = pairs(lanes)
    case["broken_pair"] = "match"
    case["network"]["sweeps"] = 2
    return case


CASES = {
    "workload": workload,
    "basic": basic,
    "xlane": xlane,
    "valves": valves,
    "cavity": cavity,
    "underrun": underrun,
    "errors": errors,
    "limits": limits,
    "pairs": pairs,
    "pairpoints": pairpoints,
    "pairnan": pairnan,
    "pairfirst": pairfirst,
    "pairsecond": pairsecond,
    "pairmatch": pairmatch,
}


# The three-lane derivative's peak has 26 nodes in every lane, 78 in all. A lane of 25 nodes that
# holds a valve-joined pair fills only 312 slots, so the 26, 26, 25 split of workload(3) gives 952.
DERIVATIVE_LANES = 3
DERIVATIVE_NODES = 26


def derivative_workload(lanes):
    """Peak workload of the three-lane derivative: 26 nodes in every lane, 320 of 320 slots in each. The last
    flow points, one a lane, take the SCATTER in the lane's last slot, whose capture lands just in time for
    its frame, so a lane whose captures came a cycle later would miss it. The first valve frame is withheld."""
    case = workload(lanes, [DERIVATIVE_NODES] * lanes)
    network = case["network"]
    program = compiler.compile_network(network)
    lane_ends = compiler.build_lanes(network)[5]
    latest = {}
    for lane, data in enumerate(program["lane"]):
        fields = compiler.decode(data["slots"][compiler.SLOTS - 1])
        if fields["op"] != compiler.SCATTER:
            raise RuntimeError("lane %d has no SCATTER in its last slot" % lane)
        pipe, end = lane_ends[lane][fields["line"]][1]
        latest[compiler.SENSE_POINTS - lanes + lane] = dict(pipe=pipe, end=end)
    network["sense"] = [dict(latest[entry["point"]], point=entry["point"]) if entry["point"] in latest else entry
                        for entry in network["sense"]]

    # step 0 runs on the loaded channel values, all sixteen of which the network uses
    case["frames"][0][0] = 0
    return case


def rotated(build, shift):
    """The case with every node moved from lane l to lane l + shift (modulo the lane count), and its
    injected faults with it."""
    def build_rotated(lanes):
        case = build(lanes)
        for node in case["network"]["nodes"]:
            node["lane"] = (node["lane"] + shift) % lanes
        case["fault_lane"] = shift % lanes
        return case
    build_rotated.__doc__ = "%s Moved %d lanes on." % (build.__doc__, shift)
    return build_rotated


# The cases that sit in lane 0, or in lanes 0 and 1, run again moved to the other lanes, since a
# hardened lane's copies are separate instances in the derivative's RTL.
ROTATED = ("basic", "valves", "pairpoints", "cavity", "pairs", "limits", "errors", "pairnan", "pairfirst",
           "pairsecond", "pairmatch")

DERIVATIVE_CASES = dict(CASES, workload=derivative_workload)
for _name in ROTATED:
    for _shift in range(1, DERIVATIVE_LANES):
        DERIVATIVE_CASES["%s_lane%d" % (_name, _shift)] = rotated(CASES[_name], _shift)


def case_set(derivative):
    return DERIVATIVE_CASES if derivative else CASES


def compile_case(case):
    """Compile a case; the error case then sends one scatter to the first lane number that does not exist
    and issues one node update again inside the loop, and the broken pair cases get their extra words."""
    program = compiler.compile_network(case["network"])
    fault_lane = case.get("fault_lane", 0)
    if case.get("missing_lane"):
        lanes = program["lanes"]
        slots = program["lane"][fault_lane]["slots"]
        candidates = []
        for slot, word in enumerate(slots):
            fields = compiler.decode(word)
            if fields["op"] == compiler.SCATTER and slot <= compiler.REMOTE_LAST_SLOT:
                candidates.append((fields["lane"] == fault_lane, slot, fields))
        _, slot, fields = min(candidates)
        slots[slot] = compiler.scatter_word(fields["node"], fields["line"], lanes, fields["line_to"],
                                            fields["sense"], fields["y"])
        program["missing_lane_allowed"] = True
        compiler.check_program(program)
    if case.get("hazard"):
        _inject_hazard(program, fault_lane)
    if case.get("broken_pair"):
        _inject_broken_pair(program, case["broken_pair"], fault_lane)
    if case.get("queue_pair"):
        _queue_pair(program, fault_lane)
    return program


def _queue_pair(program, lane):
    """Move two remote SCATTERs of the lane to the two slots after a send of its upstream neighbour that
    passes its stop. The first word then waits a cycle in the injection FIFO while the second is pushed
    behind it. The move breaks the spacing of C5, which the compiler never does."""
    order = compiler.ring_order(program["lanes"])
    upstream = order[order.index(lane) - 1]

    def remote(source):
        return [slot for slot, word in enumerate(program["lane"][source]["slots"])
                if compiler.decode(word)["op"] == compiler.SCATTER and compiler.decode(word)["lane"] != source]

    passing = [slot for slot in remote(upstream)
               if compiler.decode(program["lane"][upstream]["slots"][slot])["lane"] != lane]
    slots = program["lane"][lane]["slots"]
    for sent in sorted(passing, reverse=True):
        targets = (sent + 1, sent + 2)
        moved = [slot for slot in remote(lane) if slot <= targets[1]][-2:]
        if len(moved) < 2 or targets[1] > compiler.REMOTE_LAST_SLOT:
            continue
        if any(slots[target] != 0 and target not in moved for target in targets):
            continue
        words = [slots[slot] for slot in moved]
        for slot in moved:
            slots[slot] = 0
        for target, word in zip(targets, words):
            slots[target] = word
        return
    raise RuntimeError("lane %d has no two remote SCATTERs to move behind a passing packet" % lane)


def _inject_hazard(program, lane=0):
    """Issue a copy of a node's first update in a free slot less than one loop after it."""
    slots = program["lane"][lane]["slots"]
    for first, word in enumerate(slots):
        fields = compiler.decode(word)
        if fields["op"] != compiler.NODE or fields["last"]:
            continue
        later = [slot for slot in range(first + 1, compiler.SLOTS)
                 if compiler.decode(slots[slot])["op"] == compiler.NODE
                 and compiler.decode(slots[slot])["node"] == fields["node"]]
        for slot in range(first + 8, first + compiler.LOOP - 4):
            if slots[slot] == 0 and later and slot < later[0]:
                slots[slot] = compiler.node_word(fields["node"], 0, compiler.sense_field(None), fields["ports"])
                program["hazard_allowed"] = True
                compiler.check_program(program)
                return
    raise RuntimeError("no free slot for the loop hazard")


def _flip_pair_port(word):
    return word ^ (1 << 23)


def _inject_broken_pair(program, kind, lane=0):
    """Copy the last updates of the first two pairs of a lane into empty slots after its scatters, which the
    compiler would reject under C7. Every copy lies at least one loop after the pair's own write and before
    the node's next GATHER, so that the broken pair is the only loop hazard."""
    slots = program["lane"][lane]["slots"]
    fields = [compiler.decode(word) for word in slots]
    firsts = [slot for slot, entry in enumerate(fields)
              if entry["op"] == compiler.NODE and entry["pair_role"] == compiler.PAIR_FIRST and entry["last"]]
    if len(firsts) < 2:
        raise RuntimeError("lane %d has fewer than two pairs for a broken pair" % lane)
    (first_a, second_a), (first_b, second_b) = [(slots[slot], slots[slot + 1]) for slot in firsts[:2]]
    start = max(slot for slot, entry in enumerate(fields) if entry["op"] != compiler.NOP) + 2
    if kind == "first":
        words = [[first_a]]
    elif kind == "second":
        words = [[second_b]]
    else:
        # the first of pair b turned to name its other port's node, then the second of pair a with its
        # pair port turned to name its other node
        words = [[_flip_pair_port(first_b), second_b], [first_a, _flip_pair_port(second_a)]]
    slot = start
    for group in words:
        if slot + len(group) + 1 > compiler.SLOTS - compiler.LOOP:
            raise RuntimeError("no empty slots for a broken pair")
        for offset, word in enumerate(group):
            slots[slot + offset] = word
        slot += compiler.LOOP + len(group)
