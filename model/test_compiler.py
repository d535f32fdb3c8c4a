#!/usr/bin/env python3
"""Schedule compiler checks: the peak workload fills every slot, and broken schedules are rejected by rule."""

import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compiler  # noqa: E402
import networks  # noqa: E402
from compiler import GATHER, NODE, SCATTER, NetworkError, ScheduleError  # noqa: E402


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


def main():
    failures = 0

    # fill of the peak workload
    for lanes in (3, 5):
        program = compiler.compile_network(networks.workload(lanes)["network"])
        report, total = compiler.fill_report(program)
        print("workload at %d lanes:\n%s" % (lanes, report))
        if total != compiler.SLOTS * lanes:
            print("FAIL workload leaves %d slots empty" % (compiler.SLOTS * lanes - total))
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
