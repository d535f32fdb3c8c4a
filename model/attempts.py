#!/usr/bin/env python3
"""Node solve methods in double precision, each against the fully converged solution of converge.py."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compiler  # noqa: E402
import converge  # noqa: E402
import fp32  # noqa: E402
import networks  # noqa: E402
from compiler import NODE_PORT  # noqa: E402
from fp32 import to_float  # noqa: E402

LOOP = compiler.LOOP
METHODS = ("sweep", "order", "pair", "pair-seed")


def pairs_of(lane):
    """Disjoint pairs of nodes joined by a valve, in node order."""
    partner = {}
    for node in range(lane.nodes):
        if node in partner:
            continue
        for kind, other, _ in lane.ports[node]:
            if kind == NODE_PORT and other not in partner and other != node:
                partner[node] = other
                partner[other] = node
                break
    return partner


def sweep_order(lane, method):
    """The compiler's node order, with each pair made adjacent for the pair methods and, for 'order',
    the first pair's second node moved 25 places after its first."""
    order = list(range(lane.nodes))
    partner = pairs_of(lane)
    if method in ("pair", "pair-seed"):
        placed = []
        for node in order:
            if node in placed:
                continue
            placed.append(node)
            if node in partner and partner[node] not in placed:
                placed.append(partner[node])
        return placed
    if method == "order" and partner and len(order) >= LOOP + 1:
        first = min(partner)
        second = partner[first]
        rest = [node for node in order if node not in (first, second)]
        return [first] + rest[:LOOP - 1] + [second] + rest[LOOP - 1:]
    return order


def seed(value):
    """The reciprocal seed alone, y0 = T / 2, as the pipeline's table gives it."""
    t, _ = fp32.recip_seed(fp32.from_float(value))
    return 0.5 * to_float(t)


class Solver:
    def __init__(self, lane, method, delta, hvap, pair_loop):
        self.lane = lane
        self.method = method
        self.delta = delta
        self.hvap = hvap
        self.pair_loop = pair_loop
        self.order = sweep_order(lane, method)
        self.partner = pairs_of(lane) if method in ("pair", "pair-seed") else {}
        self.period = max(len(self.order), LOOP + (1 if self.partner else 0) + (pair_loop - LOOP))
        self.log = [[(-(1 << 62), head)] for head in lane.heads]

    def visible(self, node, time):
        return [value for since, value in self.log[node] if since <= time][-1]

    def write(self, node, since, value):
        self.lane.heads[node] = value
        self.log[node] = self.log[node][-3:] + [(since, value)]

    def terms(self, node, time, sums, u):
        """Residual parts of one node as its update reads them at the given issue time."""
        lane = self.lane
        head = self.visible(node, time)
        pair = {"flow": 0.0, "slope": 0.0, "d": None}
        other = {"flow": 0.0, "slope": 0.0, "d": []}
        for index, (kind, far, channel) in enumerate(lane.ports[node]):
            far_head = self.visible(far, time) if kind == NODE_PORT else u[far & 15]
            d = far_head - head
            conductance = lane.constants[node][2 + index] * (u[channel] if channel < 16 else 1.0)
            argument = self.delta if abs(d) < self.delta else abs(d)
            flow = conductance * d / math.sqrt(argument)
            slope = conductance / math.sqrt(argument) * (1.0 if abs(d) < self.delta else 0.5)
            if kind == NODE_PORT and self.partner.get(node) == far:
                pair = {"flow": flow, "slope": slope, "d": d}
            else:
                other["flow"] += flow
                other["slope"] += slope
                other["d"].append(d)
        balance = sums[node] - lane.constants[node][0] * head
        rest = balance + other["flow"]
        rest_slope = lane.constants[node][0] + other["slope"]
        return {"head": head, "pair": pair, "other": other, "rest": rest, "rest_slope": rest_slope,
                "residual": rest + pair["flow"], "slope": rest_slope + pair["slope"]}

    def damped(self, correction, differences):
        for d in differences:
            if (d > 0 and correction > d) or (d < 0 and correction < d):
                return True
        return False

    def finish(self, node, terms, correction, since, last):
        lane = self.lane
        new_head = terms["head"] + correction
        if lane.clamps[node]:
            new_head = self.hvap
            if last:
                volume = lane.volumes[node] - terms["residual"]
                lane.clamps[node] = int(volume > 0.0)
                lane.volumes[node] = max(volume, 0.0)
        elif new_head < self.hvap:
            new_head = self.hvap
            lane.clamps[node] = 1
        self.write(node, since, new_head)

    def single(self, node, time, sums, u, last, terms=None):
        terms = terms or self.terms(node, time, sums, u)
        correction = terms["residual"] / terms["slope"]
        differences = terms["other"]["d"] + ([terms["pair"]["d"]] if terms["pair"]["d"] is not None else [])
        if self.damped(correction, differences):
            correction *= 0.5
        self.finish(node, terms, correction, time + LOOP, last)

    def pair(self, first, second, time, sums, u, last):
        """Both heads of a valve-joined pair from the 2 x 2 Newton system, written after the second's loop."""
        lane = self.lane
        a = self.terms(first, time, sums, u)
        b = self.terms(second, time + 1, sums, u)
        if lane.clamps[first] or lane.clamps[second]:
            self.single(first, time, sums, u, last, a)
            self.single(second, time + 1, sums, u, last, b)
            return
        s = b["pair"]["slope"]
        determinant = a["rest_slope"] * b["rest_slope"] + s * (a["rest_slope"] + b["rest_slope"])
        merged = s * (a["rest"] + b["rest"])
        inverse = seed(determinant) if self.method == "pair-seed" else 1.0 / determinant
        first_correction = (a["residual"] * b["rest_slope"] + merged) * inverse
        second_correction = (b["residual"] * a["rest_slope"] + merged) * inverse
        d = a["pair"]["d"]
        relative = first_correction - second_correction
        both = (d > 0 and relative > d) or (d < 0 and relative < d)
        if both or self.damped(first_correction, a["other"]["d"]):
            first_correction *= 0.5
        if both or self.damped(second_correction, b["other"]["d"]):
            second_correction *= 0.5
        since = time + self.pair_loop
        self.finish(first, a, first_correction, since, last)
        self.finish(second, b, second_correction, since, last)

    def sweeps(self, start, count, sums, u):
        for sweep in range(count):
            last = sweep == count - 1
            position = 0
            done = set()
            for node in self.order:
                time = start + sweep * self.period + position
                position += 1
                if node in done:
                    continue
                partner = self.partner.get(node)
                if partner is not None:
                    self.pair(node, partner, time, sums, u, last)
                    done.add(partner)
                else:
                    self.single(node, time, sums, u, last)
                done.add(node)
        return start + count * self.period + 2 * LOOP


def run(program, frames, steps, method, sweeps=8, pair_loop=LOOP + 1):
    """Gathers, the method's sweeps and scatters, phase by phase, with the loop's visibility rule."""
    lanes = [converge.DoubleLane(data) for data in program["lane"]]
    hvap = to_float(program["hvap"])
    delta = to_float(program["delta"])
    channels = [to_float(value) for value in program["valve_init"]]
    solvers = [Solver(lane, method, delta, hvap, pair_loop) for lane in lanes]
    time = 0
    trace = []
    for step in range(steps):
        flag, values = frames[step]
        if flag:
            channels = [to_float(value) for value in values]
        u = channels
        ends = []
        for lane, solver in zip(lanes, solvers):
            sums = [lane.constants[node][1] * lane.heads[node] for node in range(lane.nodes)]
            for node, line, k in lane.gathers:
                address = lane.address(line, False)
                q = lane.hist_flow[address]
                incoming = lane.hist_char[address] + k * q * abs(q)
                sums[node] += incoming
                lane.records[line] = incoming
            ends.append(solver.sweeps(time, sweeps, sums, u))
        time = max(ends)
        for lane in lanes:
            for node, line, target, line_to, y in lane.scatters:
                if target >= len(lanes):
                    continue
                incoming = lane.records[line]
                yh = y * lane.heads[node]
                receiver = lanes[target]
                address = receiver.address(line_to, True)
                receiver.hist_char[address] = 2.0 * yh - incoming
                receiver.hist_flow[address] = incoming - yh
        for lane in lanes:
            lane.advance()
        trace.append([list(lane.heads) for lane in lanes])
    return trace


def compare(case, method, sweeps, pair_loop):
    program = networks.compile_case(case)
    steps = case["steps"]
    exact = converge.run(program, case["frames"], steps)
    trial = run(networks.compile_case(case), case["frames"], steps, method, sweeps, pair_loop)
    worst = (0.0, None)
    for step in range(steps):
        for lane, (reference, values) in enumerate(zip(exact[step], trial[step])):
            for node, (a, b) in enumerate(zip(reference, values)):
                if abs(a - b) > worst[0] or (worst[1] is None and abs(a - b) == worst[0]):
                    worst = (abs(a - b), (step, lane, node, a, b))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Largest head difference of a node solve method against the "
                                     "converged double-precision solution, for each case.")
    parser.add_argument("--method", choices=METHODS, default="sweep")
    parser.add_argument("--lanes", type=int, default=1)
    parser.add_argument("--sweeps", type=int, default=8)
    parser.add_argument("--pair-loop", type=int, default=LOOP + 1,
                        help="issue of a pair's first update to its heads' visibility (default 26)")
    parser.add_argument("--case", action="append", choices=sorted(networks.CASES))
    args = parser.parse_args()
    cases = args.case or [name for name in sorted(networks.CASES) if name != "errors"]
    for name in cases:
        difference, where = compare(networks.CASES[name](args.lanes), args.method, args.sweeps, args.pair_loop)
        text = "%-9s %-8s lanes %d sweeps %d: largest head difference %.3e m" % (
            args.method, name, args.lanes, args.sweeps, difference)
        if where:
            text += " (step %d lane %d node %d: %.6f against %.6f)" % where
        print(text)


if __name__ == "__main__":
    main()
