#!/usr/bin/env python3
"""Schedule compiler checks: the peak workload fills every slot, the test cases pass the exchange ring replay
at one to six lanes, and broken schedules are rejected by rule."""

import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compiler  # noqa: E402
import gen_cases  # noqa: E402
import networks  # noqa: E402
from compiler import GATHER, NODE, SCATTER, NetworkError, ScheduleError  # noqa: E402

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
DERIVATIVE_CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases3")


def slots_of(program, lane, op, node=None):
    found = []
    for slot, word in enumerate(program["lane"][lane]["slots"]):
        fields = compiler.decode(word)
        if fields["op"] == op and (node is None or fields["node"] == node):
            found.append(slot)
    return found


def move(program, lane, source, destination):
    slots = program["lane"][lane]["slots"]
    if slots[destination] != 0:
        raise AssertionError("slot %d is not free" % destination)
    slots[destination] = slots[source]
    slots[source] = 0


def free_slot(program, lane, low, high):
    for slot in range(low, high):
        if program["lane"][lane]["slots"][slot] == 0:
            return slot
    raise AssertionError("no free slot in %d..%d" % (low, high))


def tiny_network(tau=3):
    return {
        "lanes": 2, "sweeps": 8, "hvap": 0.25, "delta": 0.01,
        "nodes": [dict(lane=0, cs=1e-6, head=30.0), dict(lane=0, cs=1e-6, head=31.0),
                  dict(lane=1, cs=1e-6, head=32.0), dict(lane=1, cs=1e-6, head=33.0)],
        "pipes": [dict(a=0, b=1, y=7.5e-8, r=2e9, tau=tau), dict(a=1, b=2, y=7.5e-8, r=2e9, tau=4),
                  dict(a=0, b=3, y=7.5e-8, r=2e9, tau=5)],
        "valves": [dict(a=0, boundary=0, g=2.5e-6, channel=2)],
        "sense": [dict(point=0, node=0), dict(point=1, pipe=0, end="a")],
    }


def pair_network():
    return {
        "lanes": 1, "sweeps": 8, "hvap": 0.25, "delta": 0.01,
        "nodes": [dict(lane=0, cs=1e-6, head=30.0), dict(lane=0, cs=1e-6, head=31.0),
                  dict(lane=0, cs=1e-6, head=32.0)],
        "pipes": [dict(a=0, b=1, y=7.5e-8, r=2e9, tau=3), dict(a=1, b=2, y=7.5e-8, r=2e9, tau=4),
                  dict(a=2, b=0, y=7.5e-8, r=2e9, tau=5)],
        "valves": [dict(a=0, b=1, g=2.5e-6, channel=2), dict(a=1, b=2, g=2.5e-6, channel=3),
                   dict(a=0, boundary=0, g=2.5e-6, channel=4)],
    }


def mutations():
    base = compiler.compile_network(tiny_network())

    def case_c1(program):
        first, second = slots_of(program, 0, NODE, 0)[:2]
        move(program, 0, second, free_slot(program, 0, first + 1, first + 20))

    def case_c2(program):
        last_gather = slots_of(program, 0, GATHER, 0)[-1]
        first_update = slots_of(program, 0, NODE, 0)[0]
        move(program, 0, first_update, free_slot(program, 0, last_gather + 1, last_gather + 10))

    def case_c3(program):
        last_update = slots_of(program, 0, NODE, 0)[-1]
        scatter = slots_of(program, 0, SCATTER, 0)[0]
        move(program, 0, scatter, free_slot(program, 0, last_update + 1, last_update + 20))

    def remote_sends(program):
        return [slot for slot in slots_of(program, 0, SCATTER)
                if compiler.decode(program["lane"][0]["slots"][slot])["lane"] == 1]

    def case_c5_spacing(program):
        first, second = remote_sends(program)[:2]
        move(program, 0, second, free_slot(program, 0, first + 1, first + 3))

    def case_c5_tail(program):
        move(program, 0, remote_sends(program)[-1], free_slot(program, 0, 305, 320))

    def case_c6_sense(program):
        update = slots_of(program, 0, NODE, 1)[-1]
        program["lane"][0]["slots"][update] |= (32 | 0) << 50

    def case_c6_first(program):
        gather = slots_of(program, 0, GATHER, 1)[1]
        program["lane"][0]["slots"][gather] |= 1 << 50

    def case_c7_overlap(program):
        base_a, tau_a, phase_a = program["lane"][0]["lines"][0]
        base_b, tau_b, phase_b = program["lane"][0]["lines"][1]
        program["lane"][0]["lines"][1] = (base_a + tau_a, tau_b, phase_b)

    def case_c7_port(program):
        update = slots_of(program, 0, NODE, 0)[0]
        word = program["lane"][0]["slots"][update]
        program["lane"][0]["slots"][update] = (word & ~(0xFFF << 38)) | (1 << 48) | (0 << 43) | (16 << 38)

    yield "C1", "NODE update 10 slots after the previous one of its node", base, case_c1
    yield "C2", "NODE update right after its node's last GATHER", base, case_c2
    yield "C3", "SCATTER right after its node's last NODE update", base, case_c3
    yield "C5", "two remote sends within four slots", base, case_c5_spacing
    yield "C5", "remote send in the last 16 slots", base, case_c5_tail
    yield "C6", "one sense point written twice", base, case_c6_sense
    yield "C6", "first flag on a second GATHER", base, case_c6_first
    yield "C7", "overlapping lines", base, case_c7_overlap
    yield "C7", "valve port naming its own node", base, case_c7_port

    # a tau = 1 line whose scatter ends the step and whose gather begins the next one
    tight = compiler.compile_network(tiny_network(tau=1))

    def case_c4(program):
        writer = slots_of(program, 0, SCATTER, 1)
        writer = [slot for slot in writer if compiler.decode(program["lane"][0]["slots"][slot])["line_to"] == 0
                  and compiler.decode(program["lane"][0]["slots"][slot])["lane"] == 0][0]
        reader = [slot for slot in slots_of(program, 0, GATHER, 0)
                  if compiler.decode(program["lane"][0]["slots"][slot])["line"] == 0][0]
        assert reader < 15
        move(program, 0, writer, 319)

    yield "C4", "tau 1 line read 1 slot after it is written", tight, case_c4

    remote_tau = tiny_network()
    remote_tau["pipes"][1]["tau"] = 1
    yield "C5", "remote line with tau 1", remote_tau, None

    # valve-joined pairs: nodes 0 and 1 pair, node 2 has a valve to node 1 and stays single
    paired = compiler.compile_network(pair_network())
    sweep = [slot for slot in slots_of(paired, 0, NODE) if slot >= slots_of(paired, 0, NODE, 0)[2]][:3]

    def rewrite(program, slot, **changes):
        fields = compiler.decode(program["lane"][0]["slots"][slot])
        fields.update(changes)
        program["lane"][0]["slots"][slot] = compiler.node_word(
            fields["node"], fields["last"], fields["sense"], fields["ports"], (fields["pair_role"], fields["pair_port"]))

    def case_pair_apart(program):
        slots = program["lane"][0]["slots"]
        slots[sweep[1]], slots[sweep[2]] = slots[sweep[2]], slots[sweep[1]]

    def case_pair_partner(program):
        rewrite(program, sweep[1], pair_port=1)

    def case_pair_last(program):
        # node 0 gets one more update after its pair's last one and takes the last flag from it
        first = slots_of(program, 0, NODE, 0)[-1]
        for slot in slots_of(program, 0, SCATTER, 0):
            move(program, 0, slot, free_slot(program, 0, 290, 320))
        extra = free_slot(program, 0, first + 1 + compiler.LOOP, 290)
        program["lane"][0]["slots"][extra] = program["lane"][0]["slots"][first]
        rewrite(program, extra, pair_role=0, pair_port=0)
        rewrite(program, first, last=0)

    def case_pair_two(program):
        rewrite(program, sweep[0], pair_role=0, pair_port=0)
        rewrite(program, sweep[1], pair_role=1, pair_port=1)
        rewrite(program, sweep[2], pair_role=2, pair_port=0)

    def case_pair_single(program):
        # node 0 gets a single update of its own between two of its pair updates
        first = slots_of(program, 0, NODE, 0)[-1]
        for slot in slots_of(program, 0, SCATTER, 0):
            move(program, 0, slot, free_slot(program, 0, 290, 320))
        extra = free_slot(program, 0, first + 1 + compiler.LOOP, 290)
        program["lane"][0]["slots"][extra] = program["lane"][0]["slots"][first]
        rewrite(program, extra, pair_role=0, pair_port=0, last=0)

    def case_pair_valve(program):
        fields = compiler.decode(program["lane"][0]["slots"][sweep[1]])
        port = fields["pair_port"]
        kind, other, channel = fields["ports"][port]
        ports = list(fields["ports"])
        ports[port] = (kind, other, (channel + 1) % 16)
        rewrite(program, sweep[1], ports=ports)

    yield "C7", "paired node with a single update", paired, case_pair_single
    yield "C7", "pair ports with different valve channels", paired, case_pair_valve
    yield "C7", "pair's second not directly after its first", paired, case_pair_apart
    yield "C7", "pair's second naming another node", paired, case_pair_partner
    yield "C7", "pair with different last flags", paired, case_pair_last
    yield "C7", "node 1 paired with node 0 and with node 2", paired, case_pair_two


# exchange ring

def loaded_program(lanes, name, program, root=CASE_ROOT):
    """The program as the load port writes it: from the case's load.hex, or from its load stream at a lane
    count that has no case folder."""
    path = os.path.join(root, "lanes%d" % lanes, name, "load.hex")
    if not os.path.isdir(os.path.dirname(path)):
        return gen_cases.program_from_load(gen_cases.load_stream(program), lanes, 8), "load stream"
    with open(path) as handle:
        words = [int(line, 16) for line in handle.read().split()]
    if words[0] != len(words) - 1:
        raise AssertionError("lanes%d/%s/load.hex holds %d words, its count says %d"
                             % (lanes, name, len(words) - 1, words[0]))
    return gen_cases.program_from_load(words[1:], lanes, 8), "load.hex"


def scatters(program, lane):
    found = []
    for slot, word in enumerate(program["lane"][lane]["slots"]):
        fields = compiler.decode(word)
        if fields["op"] == SCATTER:
            found.append((slot, word, fields["lane"] != lane))
    return found


def place(program, lane, placement):
    slots = program["lane"][lane]["slots"]
    for slot, _, _ in scatters(program, lane):
        slots[slot] = 0
    for slot, word in placement:
        if slots[slot] != 0:
            raise AssertionError("slot %d is not free" % slot)
        slots[slot] = word


def ready(program, lane, word):
    """First slot at which a SCATTER word keeps C3."""
    return slots_of(program, lane, NODE, compiler.decode(word)["node"])[-1] + compiler.LOOP


def crowded_network():
    """Lane 0 holds a local ring of twelve nodes and three nodes that take six pipes from each other lane."""
    nodes = [dict(lane=0, cs=1e-6, head=30.0 + 0.1 * index) for index in range(15)]
    nodes += [dict(lane=lane, cs=1e-6, head=40.0 + index) for lane in (1, 2) for index in range(3)]
    pipes = [dict(a=index, b=(index + 1) % 12, y=7.5e-8, r=2e9, tau=3) for index in range(12)]
    for lane in (1, 2):
        for index in range(6):
            pipes.append(dict(a=15 + 3 * (lane - 1) + index % 3, b=12 + index % 3, y=7.5e-8, r=2e9,
                              tau=2 + index % 3))
    return {"lanes": 3, "sweeps": 8, "hvap": 0.25, "delta": 0.01, "nodes": nodes, "pipes": pipes}


def receive_overflow():
    """Lane 0 scatters its 24 local ends in a row while lanes 1 and 2 send it twelve words, every rule
    C1 to C7 kept."""
    program = compiler.compile_network(crowded_network())
    own = sorted(scatters(program, 0), key=lambda entry: ready(program, 0, entry[1]))
    start = ready(program, 0, own[0][1])
    local = [word for _, word, remote in own if not remote]
    remote = [word for _, word, remote in own if remote]
    remote_slots = [start + 20 + 4 * index for index in range(len(remote))]
    local_slots = [slot for slot in range(start, compiler.SLOTS) if slot not in remote_slots][:len(local)]
    placement = list(zip(local_slots, local)) + list(zip(remote_slots, remote))
    if any(slot < ready(program, 0, word) for slot, word in placement):
        raise AssertionError("a SCATTER of lane 0 is placed before its node's last NODE update is done")
    place(program, 0, placement)

    # a word from lane 1 enters the receive FIFO 13 cycles after its issue and one from lane 2 14 cycles,
    # so the two lanes fill it every other cycle from the first held cycle on
    for lane in (1, 2):
        first = start + compiler.PUSH_STAGE - 13 + lane - 1
        words = [word for _, word, _ in scatters(program, lane)]
        place(program, lane, [(first + 4 * index, word) for index, word in enumerate(words)])
    return program


def fan_in_network(lanes):
    """Lane 0 holds a ring of eight nodes and a hub that takes six pipes from each other lane."""
    nodes = [dict(lane=0, cs=1e-6, head=30.0 + 0.1 * index) for index in range(9)]
    pipes = [dict(a=index, b=(index + 1) % 8, y=7.5e-8, r=2e9, tau=3) for index in range(8)]
    for lane in range(1, lanes):
        first = len(nodes)
        nodes += [dict(lane=lane, cs=1e-6, head=40.0 + index) for index in range(3)]
        for index in range(6):
            pipes.append(dict(a=first + index % 3, b=8, y=7.5e-8, r=2e9, tau=2 + index % 3))
    return {"lanes": lanes, "sweeps": 1, "hvap": 0.25, "delta": 0.01, "nodes": nodes, "pipes": pipes}


def list_placement(program):
    """Every lane's SCATTERs in sweep order, each in the first free slot that keeps C3 and C5, as the list
    schedule places them when the ring is not in view."""
    for lane, data in enumerate(program["lane"]):
        words = [word for _, word, _ in scatters(program, lane)]
        words.sort(key=lambda word: (data["order"].index(compiler.decode(word)["node"]),
                                     compiler.decode(word)["line"]))
        readiness = [ready(program, lane, word) for word in words]
        place(program, lane, [])
        slots = data["slots"]
        last_remote = None
        for slot in range(compiler.SLOTS):
            if slots[slot] != 0:
                continue
            for index, word in enumerate(words):
                remote = compiler.decode(word)["lane"] != lane
                if slot < readiness[index]:
                    continue
                if remote and (slot > compiler.REMOTE_LAST_SLOT or last_remote is not None
                               and slot - last_remote < compiler.REMOTE_SPACING):
                    continue
                slots[slot] = word
                last_remote = slot if remote else last_remote
                del words[index], readiness[index]
                break
        if words:
            raise AssertionError("lane %d: %d SCATTERs left over" % (lane, len(words)))
    return program


def ring_program(lanes, sends, holds=()):
    """Scatter words alone: sends are (lane, slot, destination lane), holds are local scatters (lane, slot)."""
    program = {"lanes": lanes, "lane": [{"slots": [0] * compiler.SLOTS, "lines": [None] * compiler.MAX_LINES}
                                        for _ in range(lanes)]}
    for lane, slot, destination in sends:
        program["lane"][lane]["slots"][slot] = compiler.scatter_word(0, 0, destination, slot % 64, 0, 0)
    for lane, slot in holds:
        program["lane"][lane]["slots"][slot] = compiler.scatter_word(0, 0, lane, 0, 0, 0)
    return program


def late_write():
    """A remote line of tau 1 gathered at slot 0, its SCATTER moved into the last slot of the step."""
    program = compiler.compile_network(tiny_network())
    sender = [slot for slot, word, remote in scatters(program, 0)
              if remote and compiler.decode(word)["line_to"] == 0][0]
    move(program, 0, sender, 319)
    program["lane"][1]["lines"][0] = (program["lane"][1]["lines"][0][0], 1, 0)
    return program


def ring_rejections():
    """Bad schedules with the phrase that the replay's rejection must contain; C1 to C7 run first where the
    schedule keeps them."""
    yield "receive FIFO", "receive FIFO overflow with C1 to C7 kept", receive_overflow(), True

    # 24 held cycles in lane 0, and lanes 1 and 2 sending it 8 or 9 words in that time
    holds = [(0, 100 + index) for index in range(24)]
    eight = [(1, 100 + 4 * index, 0) for index in range(5)] + [(2, 101 + 4 * index, 0) for index in range(3)]
    yield None, "receive FIFO filled to exactly 8 entries", ring_program(3, eight, holds), False
    nine = eight + [(2, 113, 0)]
    yield "receive FIFO", "receive FIFO offered a ninth word", ring_program(3, nine, holds), False

    # lane 2 injects only between the packets of lane 0 that pass it
    burst = [(0, 100 + index, 1) for index in range(12)] + [(2, 100 + index, 1) for index in range(12)]
    yield "injection FIFO", "lanes 0 and 2 sending to lane 1 in every slot", ring_program(3, burst), False

    # five lanes sending one packet in four slots through the whole step, as C5 allows
    phases = (0, 0, 0, 1, 3)
    destinations = (4, 3, 0, 4, 0)
    sends = [(lane, slot, destinations[lane]) for lane in range(5)
             for slot in range(phases[lane], compiler.REMOTE_LAST_SLOT + 1, compiler.REMOTE_SPACING)]
    yield "injection FIFO", "five lanes at the full rate of C5", ring_program(5, sends), False

    yield "not before its GATHER", "remote word of a tau 1 line sent in slot 319", late_write(), False

    # lane 0 writes its ring's local words in a row while the other lanes send to its hub
    for lanes in range(3, 7):
        program = list_placement(compiler.compile_network(fan_in_network(lanes)))
        yield "receive FIFO", "fan-in network at %d lanes, scatters in sweep order" % lanes, program, True


def main():
    failures = 0

    # fill of the peak workload: every slot at 26 nodes a lane, and at 25 nodes all but the slot that each
    # sweep leaves before a pair's first can be swept again, and one more for the odd count left
    for lanes in range(1, 7):
        program = compiler.compile_network(networks.workload(lanes)["network"])
        report, total = compiler.fill_report(program)
        print("workload at %d lanes:\n%s" % (lanes, report))
        wanted = sum(compiler.SLOTS - (8 if data["nodes"] == compiler.LOOP else 0) for data in program["lane"])
        if total != wanted or program["sweeps"] != 8:
            print("FAIL workload fills %d slots at %d sweeps, %d expected" % (total, program["sweeps"], wanted))
            failures += 1

    # the three-lane derivative's peak fills every slot of every lane
    lanes = networks.DERIVATIVE_LANES
    program = compiler.compile_network(networks.derivative_workload(lanes)["network"])
    report, total = compiler.fill_report(program)
    print("derivative workload at %d lanes:\n%s" % (lanes, report))
    if total != compiler.SLOTS * lanes or program["sweeps"] != 8:
        print("FAIL derivative workload fills %d slots at %d sweeps, %d expected"
              % (total, program["sweeps"], compiler.SLOTS * lanes))
        failures += 1

    # exchange ring replay of the derivative's cases, as compiled and as loaded from tests/cases3
    # (every case that gen_cases.py writes for it, its directed cases and their moved copies too)
    derivative_cases = gen_cases.case_set(True)
    for name in sorted(derivative_cases):
        try:
            program = networks.compile_case(derivative_cases[name](lanes))
            compiled = compiler.replay_ring(program)
            program, source = loaded_program(lanes, name, program, DERIVATIVE_CASE_ROOT)
            loaded = compiler.replay_ring(program)
        except ScheduleError as error:
            print("FAIL derivative %s rejected: %s" % (name, error))
            failures += 1
            continue
        if loaded["text"] != compiled["text"] or not loaded["judged"] or source != "load.hex":
            print("FAIL derivative %s: %s, loaded from its %s gives %s" % (name, compiled["text"], source, loaded["text"]))
            failures += 1
            continue
        print("ok derivative %s at %d lanes (%s): %s" % (name, lanes, source, loaded["text"]))

    # exchange ring replay of every test case, as compiled and as loaded
    for lanes in range(1, 7):
        for name in sorted(networks.CASES):
            try:
                program = networks.compile_case(networks.CASES[name](lanes))
                compiled = compiler.replay_ring(program)
                program, source = loaded_program(lanes, name, program)
                loaded = compiler.replay_ring(program)
            except ScheduleError as error:
                print("FAIL %s at %d lanes rejected: %s" % (name, lanes, error))
                failures += 1
                continue
            if loaded["text"] != compiled["text"] or loaded["judged"] != (lanes > 1):
                print("FAIL %s at %d lanes: %s, loaded from its %s gives %s"
                      % (name, lanes, compiled["text"], source, loaded["text"]))
                failures += 1
                continue
            print("ok %s at %d lanes (%s): %s" % (name, lanes, source, loaded["text"]))

    # a fan-in network that the list schedule's placement overflows
    for lanes in range(3, 7):
        try:
            result = compiler.replay_ring(compiler.compile_network(fan_in_network(lanes)))
        except ScheduleError as error:
            print("FAIL fan-in network at %d lanes rejected: %s" % (lanes, error))
            failures += 1
            continue
        print("ok fan-in network at %d lanes: %s" % (lanes, result["text"]))

    # ring schedules that overflow a FIFO or write late
    for phrase, title, program, checked in ring_rejections():
        try:
            result = compiler.check_program(program) if checked else compiler.replay_ring(program)
        except ScheduleError as error:
            good = phrase is not None and error.rule == "ring" and phrase in str(error)
            failures += not good
            print("%s rejected: %s" % ("ok" if good else "FAIL (%s)" % title, error))
            continue
        if phrase is None:
            good = max(result["receive"]) == compiler.RING_FIFO_DEPTH
            failures += not good
            print("%s accepted: %s, %s" % ("ok" if good else "FAIL", title, result["text"]))
            continue
        print("FAIL ring accepted: %s" % title)
        failures += 1

    # broken schedules
    for rule, title, base, mutate in mutations():
        try:
            if mutate is None:
                compiler.compile_network(base)
            else:
                program = copy.deepcopy(base)
                compiler.check_program(copy.deepcopy(program))
                mutate(program)
                compiler.check_program(program)
        except ScheduleError as error:
            verdict = "ok" if error.rule == rule else "FAIL (expected %s)" % rule
            failures += error.rule != rule
            print("%s rejected: %s" % (verdict, error))
            continue
        print("FAIL %s accepted: %s" % (rule, title))
        failures += 1

    # networks that no schedule can serve
    three_ports = tiny_network()
    three_ports["valves"] += [dict(a=0, boundary=1, g=1e-6), dict(a=0, b=1, g=1e-6)]
    split_valve = tiny_network()
    split_valve["valves"].append(dict(a=1, b=2, g=1e-6))
    for title, network in (("three ports", three_ports), ("valve across lanes", split_valve)):
        try:
            compiler.compile_network(network)
        except NetworkError as error:
            print("ok rejected: %s" % error)
            continue
        print("FAIL accepted: %s" % title)
        failures += 1

    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
