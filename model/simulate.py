#!/usr/bin/env python3
"""Bit-exact run of a compiled network: every update of every lane, slot by slot, step by step."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compiler  # noqa: E402
from compiler import GATHER, LOOP, NODE, NODE_PORT, PAIR_FIRST, PAIR_SECOND, SCATTER, SLOTS  # noqa: E402
from fp32 import (ABS, ADD, HALF, LESS, MUL, ONE, SMUL, SUB, TWICE, is_finite, recip_seed,  # noqa: E402
                  rsqrt_seed)

ERROR_NONFINITE = 1 << 0
ERROR_RING = 1 << 2
ERROR_HAZARD = 1 << 4

HEADER = 0xA5


def _decode_slots(slots):
    decoded = []
    for slot, word in enumerate(slots):
        fields = compiler.decode(word)
        op = fields["op"]
        if op == GATHER:
            decoded.append((slot, op, fields["node"], fields["line"], fields["first"], fields["k"]))
        elif op == NODE:
            sense = fields["sense"]
            decoded.append((slot, op, fields["node"], fields["last"], sense & 31 if sense & 32 else None,
                            fields["ports"], fields["pair_role"], fields["pair_port"]))
        elif op == SCATTER:
            sense = fields["sense"]
            decoded.append((slot, op, fields["node"], fields["line"], fields["lane"], fields["line_to"],
                            sense & 31 if sense & 32 else None, fields["y"]))
    return decoded


class Lane:
    def __init__(self, index, data):
        self.index = index
        self.program = _decode_slots(data["slots"])
        self.constants = list(data["constants"])
        self.lines = [None if record is None else list(record) for record in data["lines"]]
        self.heads = list(data["heads"])
        # head writes as (issue time, value), newest last, for the loop's visibility rule
        self.head_log = [[(-(1 << 62), head)] for head in self.heads]
        self.volumes = list(data["volumes"])
        self.clamps = list(data["clamps"])
        self.clamp_log = [[(-(1 << 62), clamp)] for clamp in self.clamps]
        self.first = None
        self.sums = [None] * compiler.MAX_NODES
        self.hist_char = [None] * compiler.HISTORY_WORDS
        self.hist_flow = [None] * compiler.HISTORY_WORDS
        for address, word in data["hist_char"].items():
            self.hist_char[address] = word
        for address, word in data["hist_flow"].items():
            self.hist_flow[address] = word
        self.node_sram = [None] * compiler.NODE_SRAM_WORDS
        for address, word in data["node_sram"].items():
            self.node_sram[address] = word
        self.error = 0

    def read_address(self, line):
        base, tau, phase = self.lines[line]
        return base + (0 if phase == tau else phase + 1)

    def write_address(self, line):
        base, tau, phase = self.lines[line]
        return base + phase

    def advance(self):
        for record in self.lines:
            if record is not None:
                record[2] = 0 if record[2] == record[1] else record[2] + 1

    def visible_head(self, node, time):
        for issued, value in reversed(self.head_log[node]):
            if issued <= time - LOOP:
                return value
        raise RuntimeError("head of node %d has no write visible at time %d" % (node, time))

    def visible_clamp(self, node, time):
        for issued, value in reversed(self.clamp_log[node]):
            if issued <= time - LOOP:
                return value
        raise RuntimeError("clamp flag of node %d has no write visible at time %d" % (node, time))

    def write_head(self, node, time, value):
        self.heads[node] = value
        for log, entry in ((self.head_log[node], value), (self.clamp_log[node], self.clamps[node])):
            log.append((time, entry))
            if len(log) > 4:
                del log[0]


def _read(memory, address, what, lane):
    word = memory[address]
    if word is None:
        raise RuntimeError("lane %d reads %s word %d before it was written or loaded" % (lane, what, address))
    return word


def _terms(lane, n, time, ports, pair_port, u, delta):
    """Everything a NODE update forms before its correction, with the rest slope and residual of a pair
    member (pair_port names the pair valve)."""
    head = lane.visible_head(n, time)
    a_n, _, g0, g1 = lane.constants[n]
    s_n = lane.sums[n]
    if s_n is None:
        raise RuntimeError("lane %d node %d is swept before its first GATHER" % (lane.index, n))
    flows = [0, 0]
    slopes = [0, 0]
    differences = [None, None]
    far = [None, None]
    for k, (kind, other, channel) in enumerate(ports):
        if kind == 0:
            continue
        other_head = lane.visible_head(other, time) if kind == NODE_PORT else u[other & 15]
        d = SUB(other_head, head)
        magnitude = ABS(d)
        linear = LESS(magnitude, delta)
        argument = delta if linear else magnitude
        t1, t3 = rsqrt_seed(argument)
        y = SUB(t1, MUL(HALF(argument), t3))
        multiplier = u[channel] if channel < 16 else ONE
        gu = MUL(g0 if k == 0 else g1, multiplier)
        flows[k] = MUL(MUL(gu, d), y)
        slope = MUL(gu, y)
        slopes[k] = slope if linear else HALF(slope)
        differences[k] = d
        far[k] = (other_head, y, gu)
    balance = SUB(s_n, MUL(a_n, head))
    terms = {"node": n, "head": head, "sum": s_n, "admittance": a_n, "flows": flows, "slopes": slopes,
             "differences": differences, "far": far,
             "residual": ADD(balance, ADD(flows[0], flows[1])),
             "derivative": ADD(a_n, ADD(slopes[0], slopes[1]))}
    if pair_port is not None:
        rest = 1 - pair_port
        terms["pair_port"] = pair_port
        terms["rest_slope"] = ADD(a_n, slopes[rest])
        terms["rest"] = ADD(balance, flows[rest])
    return terms


def _trace(terms):
    text = []
    for k, entry in enumerate(terms["far"]):
        if entry is not None:
            text.append("p%d Hk %08x d %08x y %08x gu %08x Q %08x s %08x"
                        % (k, entry[0], terms["differences"][k], entry[1], entry[2], terms["flows"][k],
                           terms["slopes"][k]))
    text = "H %08x S %08x A %08x %s F %08x D %08x" % (terms["head"], terms["sum"], terms["admittance"],
                                                     " ".join(text), terms["residual"], terms["derivative"])
    if "rest" in terms:
        text += " a %08x R %08x" % (terms["rest_slope"], terms["rest"])
    return text


def _passes(d, correction):
    return (LESS(0, d) and LESS(d, correction)) or (LESS(d, 0) and LESS(correction, d))


def _write_back(lane, n, time, head, correction, candidate, last, residual, checked, hvap):
    """Head, clamp flag and cavity volume of one node under the rules of a single update."""
    new_head = head
    if not all(is_finite(value) for value in checked):
        lane.error |= ERROR_NONFINITE
    elif lane.clamps[n]:
        new_head = hvap
        if last:
            volume = SUB(lane.volumes[n], residual)
            if not is_finite(volume):
                lane.error |= ERROR_NONFINITE
            elif not LESS(0, volume):
                lane.clamps[n] = 0
                lane.volumes[n] = 0
            else:
                lane.volumes[n] = volume
    elif LESS(candidate, hvap):
        new_head = hvap
        lane.clamps[n] = 1
    else:
        new_head = candidate
    lane.write_head(n, time, new_head)
    return new_head


def _single_correction(terms):
    """The single update's damped correction and the refined reciprocal it used."""
    derivative = terms["derivative"]
    t, t2 = recip_seed(derivative)
    inverse = SUB(t, MUL(derivative, t2))
    correction = MUL(terms["residual"], inverse)
    for d in terms["differences"]:
        if d is not None and _passes(d, correction):
            correction = HALF(correction)
            break
    return correction, inverse


def _single(lane, n, time, terms, last, point, hvap, points, write, step, slot):
    residual = terms["residual"]
    derivative = terms["derivative"]
    correction, inverse = _single_correction(terms)
    head = terms["head"]
    candidate = ADD(head, correction)
    new_head = _write_back(lane, n, time, head, correction, candidate, last, residual,
                           (residual, derivative, correction, candidate), hvap)
    if point is not None:
        points[point] = new_head
    if write:
        write("%d %3d L%d NODE    n%-2d%s %s yr %08x corr %08x Hc %08x -> H %08x c %d V %08x\n"
              % (step, slot, lane.index, n, " last" if last else "     ", _trace(terms), inverse, correction,
                 candidate, new_head, lane.clamps[n], lane.volumes[n]))


def _pair(lane, first, n, time, terms, last, point, hvap, points, write, step, slot):
    """Both heads of a valve-joined pair from the 2 x 2 Newton step, written at the second's issue."""
    f = first["terms"]
    t = terms
    s = t["slopes"][t["pair_port"]]
    product = SMUL(f["rest_slope"], t["rest_slope"])
    slopes = ADD(f["rest_slope"], t["rest_slope"])
    rests = ADD(f["rest"], t["rest"])
    coupled = SMUL(s, slopes)
    merged = SMUL(s, rests)
    first_part = SMUL(f["residual"], t["rest_slope"])
    second_part = SMUL(t["residual"], f["rest_slope"])
    determinant = ADD(product, coupled)
    numerators = (ADD(first_part, merged), ADD(second_part, merged))
    relative_numerator = SUB(second_part, first_part)
    seed, _ = recip_seed(determinant)
    inverse = HALF(seed)
    corrections = [SMUL(numerator, inverse) for numerator in numerators]
    relative = SMUL(relative_numerator, inverse)

    # damping: the pair valve in relative terms halves both, each other port its own node's
    d = t["differences"][t["pair_port"]]
    both = _passes(d, relative)
    damped = []
    for member, correction in ((f, corrections[0]), (t, corrections[1])):
        rest = 1 - member["pair_port"]
        other = member["differences"][rest]
        if both or (other is not None and _passes(other, correction)):
            correction = HALF(correction)
        damped.append(correction)

    # A pair step that would take either head below vapor head falls back to both single updates'
    # corrections, since the joint step can overshoot into a clamp that the solution does not have.
    vapor = any(LESS(correction, SUB(hvap, member["head"])) for member, correction in zip((f, t), damped))
    results = []
    for member, correction, member_last, member_point in ((f, damped[0], first["last"], first["point"]),
                                                          (t, damped[1], last, point)):
        checked = (member["residual"], member["derivative"], determinant)
        if vapor:
            correction, _ = _single_correction(member)
            checked = (member["residual"], member["derivative"])
        head = member["head"]
        candidate = ADD(head, correction)
        new_head = _write_back(lane, member["node"], time, head, correction, candidate, member_last,
                               member["residual"], checked + (correction, candidate), hvap)
        if member_point is not None:
            points[member_point] = new_head
        results.append((correction, candidate, new_head))
    if write:
        write("%d %3d L%d NODE    n%-2d%s second of n%d %s s %08x det %08x Nf %08x Nt %08x E %08x y %08x "
              "r %08x%s -> n%d corr %08x Hc %08x H %08x, n%d corr %08x Hc %08x H %08x\n"
              % (step, slot, lane.index, n, " last" if last else "     ", f["node"], _trace(t), s, determinant,
                 numerators[0], numerators[1], relative_numerator, inverse, relative, " vapor" if vapor else "",
                 f["node"], results[0][0], results[0][1], results[0][2],
                 n, results[1][0], results[1][1], results[1][2]))


def simulate(program, frames, steps, dump=None):
    """Run steps; frames[s] = [flag, 16 channel patterns]. Returns sense frames, errors and heads per step."""
    lane_count = program["lanes"]
    lanes = [Lane(index, data) for index, data in enumerate(program["lane"])]
    hvap = program["hvap"]
    delta = program["delta"]
    channels = list(program["valve_init"])
    points = [0] * compiler.SENSE_POINTS
    sense_frames = []
    head_trace = []
    underruns = 0
    write = dump.write if dump is not None else None

    for step in range(steps):
        flag, values = frames[step]
        if flag:
            channels = list(values)
        else:
            underruns += 1
        u = channels
        if write:
            write("step %d u %s%s\n" % (step, " ".join("%08x" % value for value in u),
                                         "" if flag else " (underrun, previous frame kept)"))

        for lane in lanes:
            index = lane.index
            heads = lane.heads
            sums = lane.sums
            constants = lane.constants
            for entry in lane.program:
                slot = entry[0]
                op = entry[1]
                n = entry[2]
                time = step * SLOTS + slot
                if op != NODE and lane.first is not None:
                    lane.first = None
                    lane.error |= ERROR_HAZARD

                if op == GATHER:
                    line, first, k = entry[3], entry[4], entry[5]
                    address = lane.read_address(line)
                    w = _read(lane.hist_char, address, "characteristic history", index)
                    q = _read(lane.hist_flow, address, "flow history", index)
                    qq = MUL(q, ABS(q))
                    kq = MUL(k, qq)
                    yc = ADD(w, kq)
                    if first:
                        start = MUL(constants[n][1], heads[n])
                    else:
                        start = sums[n]
                    total = ADD(start, yc)
                    sums[n] = total
                    lane.node_sram[line] = yc
                    if write:
                        write("%d %3d L%d GATHER  n%-2d line %-2d raddr %3d W %08x q %08x K %08x H %08x "
                              "-> YC %08x S %08x\n" % (step, slot, index, n, line, address, w, q, k, heads[n],
                                                      yc, total))

                elif op == NODE:
                    last, point, ports, role, pair_port = entry[3:8]
                    for issued, _ in lane.head_log[n]:
                        if time - LOOP < issued < time:
                            lane.error |= ERROR_HAZARD
                    terms = _terms(lane, n, time, ports, pair_port if role else None, u, delta)
                    first = lane.first
                    lane.first = None
                    if first is not None and not (role == PAIR_SECOND and first["time"] == time - 1):
                        lane.error |= ERROR_HAZARD

                    if role == PAIR_FIRST:
                        partner = ports[pair_port][1]
                        single = lane.visible_clamp(n, time) or lane.visible_clamp(partner, time)
                        lane.first = dict(time=time, node=n, partner=partner, terms=terms, last=last, point=point,
                                          single=single)
                        if single:
                            _single(lane, n, time, terms, last, point, hvap, points, write, step, slot)
                        elif write:
                            write("%d %3d L%d NODE    n%-2d%s first of n%d %s\n"
                                  % (step, slot, index, n, " last" if last else "     ", partner,
                                     _trace(terms)))
                    elif role == PAIR_SECOND and first is not None and first["time"] == time - 1 \
                            and first["partner"] == n and ports[pair_port][1] == first["node"]:
                        if first["single"]:
                            _single(lane, n, time, terms, last, point, hvap, points, write, step, slot)
                        else:
                            _pair(lane, first, n, time, terms, last, point, hvap, points, write, step, slot)
                    else:
                        if role == PAIR_SECOND:
                            lane.error |= ERROR_HAZARD
                        _single(lane, n, time, terms, last, point, hvap, points, write, step, slot)

                else:
                    line, target, line_to, point, y = entry[3], entry[4], entry[5], entry[6], entry[7]
                    incoming = _read(lane.node_sram, line, "end record", index)
                    yh = MUL(y, heads[n])
                    w_out = SUB(TWICE(yh), incoming)
                    q_out = SUB(incoming, yh)
                    if target < lane_count:
                        receiver = lanes[target]
                        address = receiver.write_address(line_to)
                        receiver.hist_char[address] = w_out
                        receiver.hist_flow[address] = q_out
                    else:
                        lane.error |= ERROR_RING
                        address = None
                    if point is not None:
                        points[point] = q_out
                    if write:
                        write("%d %3d L%d SCATTER n%-2d end %-2d Dv %08x H %08x Y %08x -> W %08x q %08x to "
                              "lane %d line %d waddr %s\n"
                              % (step, slot, index, n, line, incoming, heads[n], y, w_out, q_out, target,
                                 line_to, "none" if address is None else "%d" % address))

        for lane in lanes:
            lane.advance()

        header = (HEADER << 56) | ((lane_count & 0xFF) << 48) | (step & ((1 << 48) - 1))
        frame = [header] + [(points[2 * k + 1] << 32) | points[2 * k] for k in range(16)]
        sense_frames.append(frame)
        head_trace.append([[lane.heads[n] for n in range(data["nodes"])]
                           for lane, data in zip(lanes, program["lane"])])

    return {
        "sense": sense_frames,
        "lane_errors": [lane.error for lane in lanes],
        "error": 0,
        "underruns": underruns,
        "heads": head_trace,
        "volumes": [list(lane.volumes) for lane in lanes],
        "clamps": [list(lane.clamps) for lane in lanes],
    }


def main():
    import networks
    import fp32

    parser = argparse.ArgumentParser(
        description="Compile a built-in case and run it bit-exactly, printing the heads of every node after "
        "each step and the error bits at the end.")
    parser.add_argument("--lanes", type=int, default=5, help="lane count, 1 to 6 (default 5)")
    parser.add_argument("--case", default="basic", choices=sorted(networks.CASES), help="case (default basic)")
    parser.add_argument("--steps", type=int, help="steps to run (default: the case's own count)")
    parser.add_argument("--dump", help="write every update's inputs and outputs to this file")
    args = parser.parse_args()

    case = networks.CASES[args.case](args.lanes)
    program = networks.compile_case(case)
    steps = case["steps"] if args.steps is None else args.steps
    handle = open(args.dump, "w") if args.dump else None
    result = simulate(program, case["frames"], steps, dump=handle)
    if handle:
        handle.close()
    for step, heads in enumerate(result["heads"]):
        text = " | ".join(" ".join("%.3f" % fp32.to_float(h) for h in lane) for lane in heads)
        print("step %2d: %s" % (step, text))
    print("lane errors:", " ".join("%02x" % e for e in result["lane_errors"]))


if __name__ == "__main__":
    main()
