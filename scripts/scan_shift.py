#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

CHAINS = 16
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
CLOCKS = ("core_clk", "ring_clk")

BUFFER_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_CELLS = ("sg13g2_inv_",)
CLOCK_GATE_CELLS = ("sg13g2_slgcp_", "sg13g2_lgcp_")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class CheckError(Exception):
    pass


def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return TOKEN.findall(COMMENT.sub(" ", text))


def read_models(paths):
    # pin directions and widths of every cell and macro, from the same models that are simulated
    pins = {}
    for path in paths:
        words = tokens(path)
        module = None
        position = 0
        while position < len(words):
            word = words[position]
            if word == "module":
                module = words[position + 1]
                pins[module] = {}
            elif word == "endmodule":
                module = None
            elif module and word in ("input", "output", "inout"):
                direction = word
                position += 1
                msb = lsb = None
                if words[position] in ("wire", "reg", "logic"):
                    position += 1
                if words[position] == "[":
                    close = words.index("]", position)
                    bounds = "".join(words[position + 1:close]).split(":")
                    # parameterized ranges belong to behavioral cores that the netlist never names
                    if len(bounds) == 2 and all(bound.isdigit() for bound in bounds):
                        msb, lsb = int(bounds[0]), int(bounds[1])
                    else:
                        msb = lsb = "?"
                    position = close + 1
                while words[position] != ";":
                    if words[position] != ",":
                        pins[module][words[position]] = (direction, msb, lsb)
                    position += 1
            position += 1
    if not pins:
        raise CheckError("no cell models were read")
    return pins


def bit_name(name, index):
    return f"{name}[{index}]" if index is not None else name


class Netlist:
    def __init__(self, path, top, models):
        self.path = path
        self.cells = {}
        self.connections = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.assigns = {}
        self._parse(tokens(path), top, models)

    def _expression(self, words, position):
        # bits of a connection, most significant first
        word = words[position]
        if word == "{":
            bits = []
            position += 1
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                part, position = self._expression(words, position)
                bits.extend(part)
            return bits, position + 1
        if "'" in word:
            size, value = word.split("'", 1)
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            digits = digits.rjust(int(size), "0")
            return [f"1'b{digit}" for digit in digits], position + 1
        position += 1
        if position < len(words) and words[position] == "[":
            msb = int(words[position + 1])
            if words[position + 2] == ":":
                lsb = int(words[position + 3])
                position += 5
            else:
                lsb = msb
                position += 3
            step = -1 if msb >= lsb else 1
            return [f"{word}[{index}]" for index in range(msb, lsb + step, step)], position
        if word in self.widths:
            msb, lsb = self.widths[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{index}]" for index in range(msb, lsb + step, step)], position
        return [word], position

    def _declare(self, words, position, kind):
        msb = lsb = None
        if words[position] in ("wire", "reg", "logic"):
            position += 1
        if words[position] == "[":
            msb, lsb = int(words[position + 1]), int(words[position + 3])
            position += 5
        while words[position] != ";":
            name = words[position]
            if name != ",":
                if msb is not None:
                    self.widths[name] = (msb, lsb)
                if kind in ("input", "output"):
                    step = -1 if (msb or 0) >= (lsb or 0) else 1
                    bits = [name] if msb is None else [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
            position += 1
        return position + 1

    def _parse(self, words, top, models):
        position = 0
        modules = []
        while position < len(words):
            if words[position] == "module":
                modules.append(words[position + 1])
                if words[position + 1] == top:
                    break
            position += 1
        if top not in modules:
            raise CheckError(f"{self.path}: no module {top}")
        while words[position] != ";":
            position += 1
        position += 1

        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position = self._declare(words, position + 1, word)
                continue
            if word == "assign":
                left, position = self._expression(words, position + 1)
                right, position = self._expression(words, position + 1)
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.assigns[target] = source
                    self._drive(target, ("assign", source))
                position += 1
                continue

            cell = word
            position += 1
            if words[position] == "#":
                depth = 0
                while True:
                    position += 1
                    if words[position] == "(":
                        depth += 1
                    elif words[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                position += 1
            name = words[position]
            position += 2
            if cell not in models:
                raise CheckError(f"{self.path}: instance {name} of {cell}, which no model defines")
            pins = models[cell]
            connected = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise CheckError(f"{self.path}: {name} is connected by order, not by pin name")
                pin = words[position + 1]
                position += 3
                if words[position] == ")":
                    bits = []
                else:
                    bits, position = self._expression(words, position)
                position += 1
                if pin not in pins:
                    raise CheckError(f"{self.path}: {cell} has no pin {pin} (instance {name})")
                direction, msb, lsb = pins[pin]
                if msb == "?":
                    raise CheckError(f"{self.path}: the model of {cell} gives {pin} no fixed width")
                if msb is None:
                    indices = [None]
                else:
                    step = -1 if msb >= lsb else 1
                    indices = list(range(msb, lsb + step, step))
                if bits and len(bits) != len(indices):
                    raise CheckError(f"{self.path}: {name}.{pin} takes {len(indices)} bits, got {len(bits)}")
                for index, net in zip(indices, bits):
                    connected[bit_name(pin, index)] = net
                    if direction == "output":
                        self._drive(net, (name, bit_name(pin, index)))
            position += 2
            self.cells[name] = cell
            self.connections[name] = connected

    def _drive(self, net, source):
        if net in self.driver:
            raise CheckError(f"{self.path}: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source


def is_scan_flop(cell, models):
    return "SCD" in models[cell] and "SCE" in models[cell]


def trace_chain(netlist, models, chain):
    # walk back from the scan output through drivers: one driver a net, so no fork is possible
    net = f"{SCAN_OUT}[{chain}]"
    if net not in netlist.outputs:
        raise CheckError(f"no output port {net}")
    flops = []
    buffers = 0
    inverted = False
    seen = set()
    while True:
        if net in netlist.inputs:
            if net != f"{SCAN_IN}[{chain}]":
                raise CheckError(f"chain {chain} starts at port {net}, not at {SCAN_IN}[{chain}]")
            break
        source = netlist.driver.get(net)
        if source is None:
            raise CheckError(f"chain {chain}: net {net} has no driver ({len(flops)} flip-flops from the output)")
        instance, pin = source
        if instance == "assign":
            net = pin
            continue
        if instance in seen:
            raise CheckError(f"chain {chain} loops at {instance}")
        seen.add(instance)
        cell = netlist.cells[instance]
        if cell.startswith(BUFFER_CELLS):
            buffers += 1
            net = netlist.connections[instance].get("A")
        elif cell.startswith(INVERTER_CELLS):
            buffers += 1
            inverted = not inverted
            net = netlist.connections[instance].get("A")
        elif is_scan_flop(cell, models) and pin in ("Q", "Q_N"):
            flops.append(instance)
            if pin == "Q_N":
                inverted = not inverted
            net = netlist.connections[instance].get("SCD")
        else:
            raise CheckError(f"chain {chain} passes through {cell} {instance} (pin {pin})")
        if net is None:
            raise CheckError(f"chain {chain}: {instance} has its input unconnected")
    flops.reverse()
    return flops, buffers, inverted


def clock_port(netlist, net, cache):
    # clock port behind a clock pin, through buffers, inverters and clock gates
    path = []
    while net not in cache:
        if net in netlist.inputs:
            cache[net] = net
            break
        path.append(net)
        source = netlist.driver.get(net)
        if source is None:
            cache[net] = None
            break
        instance, pin = source
        if instance == "assign":
            net = pin
            continue
        cell = netlist.cells[instance]
        if cell.startswith(BUFFER_CELLS + INVERTER_CELLS):
            net = netlist.connections[instance].get("A")
        elif cell.startswith(CLOCK_GATE_CELLS):
            net = netlist.connections[instance].get("CLK")
        else:
            cache[net] = None
            break
    for step in path:
        cache[step] = cache[net]
    return cache[net]


def trace(netlist, models):
    chains = []
    owner = {}
    cache = {}
    for chain in range(CHAINS):
        flops, buffers, inverted = trace_chain(netlist, models, chain)
        if not flops:
            raise CheckError(f"chain {chain} holds no scan flip-flop")
        clocks = collections.Counter()
        for flop in flops:
            if flop in owner:
                raise CheckError(f"{flop} is in chain {owner[flop]} and in chain {chain}")
            owner[flop] = chain
            clocks[clock_port(netlist, netlist.connections[flop].get("CLK"), cache)] += 1
        chains.append({"flops": flops, "buffers": buffers, "inverted": inverted, "clocks": clocks})

    scan_flops = [name for name, cell in netlist.cells.items() if is_scan_flop(cell, models)]
    outside = [name for name in scan_flops if name not in owner]
    return chains, scan_flops, outside


def break_chain(netlist, models, chain, output):
    # reconnect the SCD pin of a flip-flop in the middle of the chain to the SCD net of the
    # flip-flop before it, so the chain loses one stage and that flip-flop leaves every chain
    flops, _, _ = trace_chain(netlist, models, chain)
    if len(flops) < 3:
        raise CheckError(f"chain {chain} is too short to break")
    victim = flops[len(flops) // 2]
    skipped = flops[len(flops) // 2 - 1]
    old_net = netlist.connections[victim]["SCD"]
    new_net = netlist.connections[skipped]["SCD"]

    with open(netlist.path) as handle:
        text = handle.read()
    name = re.escape(victim) + (r"\s" if victim.startswith("\\") else r"\b")
    start = re.search(name + r"\s*\(", text)
    if start is None:
        raise CheckError(f"instance {victim} not found in the text of {netlist.path}")
    end = text.index(";", start.end())
    statement = text[start.end():end]
    pin = re.compile(r"\.SCD\s*\(\s*" + re.escape(old_net) + (r"\s" if old_net.startswith("\\") else "") + r"\s*\)")
    if len(pin.findall(statement)) != 1:
        raise CheckError(f"SCD of {victim} not found as .SCD({old_net})")
    written = new_net + " " if new_net.startswith("\\") else new_net
    statement = pin.sub(lambda match: f".SCD({written})", statement)
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text[:start.end()] + statement + text[end:])
    print(f"broken copy {output}: chain {chain}, {victim} SCD moved from {old_net} to {new_net}, "
          f"so {skipped} leaves the chain")


def command_trace(arguments):
    models = read_models(arguments.models)
    netlist = Netlist(arguments.netlist, arguments.top, models)
    chains, scan_flops, outside = trace(netlist, models)

    # every SRAM port has a memory enable, which must stay low through shift
    sram_ports = sum(1 for cell in netlist.cells.values() for pin in models[cell]
                     if cell.startswith("RM_IHPSG13") and pin.endswith("_MEN") and "BIST" not in pin)

    print(f"netlist {arguments.netlist}: {len(netlist.cells)} instances, {len(scan_flops)} scan flip-flops, "
          f"{sram_ports} SRAM ports")
    print("chain  length  buffers  inverted  clock")
    faults = []
    for number, chain in enumerate(chains):
        clocks = ", ".join(f"{clock or 'unresolved'} ({count})" for clock, count in chain["clocks"].items())
        print(f"{number:5d}  {len(chain['flops']):6d}  {chain['buffers']:7d}  {'yes' if chain['inverted'] else 'no':>8}  {clocks}")
        expected = CLOCKS[1] if number == CHAINS - 1 else CLOCKS[0]
        if list(chain["clocks"]) != [expected]:
            faults.append(f"chain {number} is clocked by {clocks}, not by {expected} alone")
    lengths = [len(chain["flops"]) for chain in chains]
    core = lengths[:CHAINS - 1]
    print(f"in chains {sum(lengths)}, longest {max(lengths)}, core chains {min(core)} to {max(core)} "
          f"({100.0 * (max(core) - min(core)) / max(core):.1f}% apart)")
    if outside:
        faults.append(f"{len(outside)} scan flip-flops are in no chain, first {', '.join(outside[:5])}")
    if sum(lengths) != len(scan_flops):
        faults.append(f"chains hold {sum(lengths)} flip-flops, the netlist {len(scan_flops)}")

    os.makedirs(arguments.output, exist_ok=True)
    table = os.path.join(arguments.output, "chains.txt")
    if os.path.exists(table):
        os.remove(table)
    with open(os.path.join(arguments.output, "chains.list"), "w") as handle:
        for number, chain in enumerate(chains):
            for position, flop in enumerate(chain["flops"]):
                handle.write(f"{number} {position} {flop}\n")
    if faults:
        raise CheckError("; ".join(faults))
    with open(table, "w") as handle:
        for number, chain in enumerate(chains):
            handle.write(f"{number} {len(chain['flops'])} {int(chain['inverted'])}\n")
        handle.write(f"srams {sram_ports}\n")
    print(f"chain table {table}")


def command_break(arguments):
    models = read_models(arguments.models)
    netlist = Netlist(arguments.netlist, arguments.top, models)
    break_chain(netlist, models, arguments.chain, arguments.output)


def read_time(path):
    figures = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                key, _, value = line.strip().rpartition(": ")
                figures[key] = value
    return figures


def command_result(arguments):
    table = {}
    sram_ports = None
    try:
        with open(arguments.table) as handle:
            for line in handle:
                words = line.split()
                if words[0] == "srams":
                    sram_ports = int(words[1])
                else:
                    table[int(words[0])] = int(words[1])
        with open(arguments.log) as handle:
            log = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {error.filename}: {error.strerror}")
    if sorted(table) != list(range(CHAINS)) or sram_ports is None:
        raise CheckError(f"chain table {arguments.table} does not list chains 0 to {CHAINS - 1} and the SRAM ports")

    figures = read_time(arguments.time)
    if figures:
        print(f"simulation wall time {figures.get('Elapsed (wall clock) time (h:mm:ss or m:ss)', '?')}, "
              f"peak memory {int(figures.get('Maximum resident set size (kbytes)', 0)) / 1e6:.2f} GB")

    pattern = re.compile(r"^scan chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)", re.M)
    rows = {int(match[0]): tuple(map(int, match[1:])) for match in pattern.findall(log)}
    if not rows:
        print("\n".join(log.splitlines()[-20:]))
        raise CheckError(f"the testbench reported no chain (simulator exit status {arguments.status}, log {arguments.log})")
    for line in log.splitlines():
        if re.match(r"^scan chain|^scan shift|^scan sram|^FATAL|^ERROR", line):
            print(line)

    # a run that stopped early or skipped a chain fails in either direction
    faults = []
    failing = set()
    for chain in range(CHAINS):
        if chain not in rows:
            faults.append(f"chain {chain} has no result")
            continue
        length, compared, mismatches, unknown = rows[chain]
        if length != table.get(chain):
            faults.append(f"chain {chain} ran with length {length}, traced {table.get(chain)}")
        if compared <= max(table.values()):
            faults.append(f"chain {chain} compared {compared} bits, not more than the longest chain")
        if mismatches or unknown:
            failing.add(chain)
    srams = re.search(r"^scan srams ports (\d+) of \d+ edges (\d+) accesses (\d+)", log, re.M)
    if srams is None:
        faults.append("no SRAM enable result")
    elif int(srams[1]) != sram_ports or int(srams[2]) == 0:
        faults.append(f"{srams[1]} of {sram_ports} SRAM ports were probed over {srams[2]} clock edges")
    if faults:
        raise CheckError("; ".join(faults))

    if arguments.broken is None:
        faults = [f"chain {chain}: {rows[chain][2]} mismatches, {rows[chain][3]} unknown" for chain in sorted(failing)]
        if int(srams[3]):
            faults.append(f"{srams[3]} SRAM clock edges found MEN or BIST_MEN not low")
        if "scan shift passed" not in log:
            faults.append("no pass line from the testbench")
        if arguments.status != 0:
            faults.append(f"the simulator exited with {arguments.status}")
        if faults:
            raise CheckError("; ".join(faults))
        print(f"scan shift check passed on {CHAINS} chains")
        return

    if failing != {arguments.broken} or int(srams[3]) or arguments.status == 0 or "scan shift passed" in log:
        raise CheckError(f"the broken chain is {arguments.broken}, the simulation failed chains "
                         f"{sorted(failing) or 'none'} with exit status {arguments.status}")
    print(f"scan shift check failed on the broken chain {arguments.broken} alone, as it must")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("output")
    trace_parser.add_argument("--top", default="hns")
    trace_parser.add_argument("--models", nargs="+", required=True)

    break_parser = commands.add_parser("break")
    break_parser.add_argument("netlist")
    break_parser.add_argument("output")
    break_parser.add_argument("--chain", type=int, default=5)
    break_parser.add_argument("--top", default="hns")
    break_parser.add_argument("--models", nargs="+", required=True)

    result_parser = commands.add_parser("result")
    result_parser.add_argument("table")
    result_parser.add_argument("log")
    result_parser.add_argument("--status", type=int, required=True)
    result_parser.add_argument("--time")
    result_parser.add_argument("--broken", type=int)

    arguments = parser.parse_args()
    try:
        {"trace": command_trace, "break": command_break, "result": command_result}[arguments.command](arguments)
    except CheckError as error:
        print(f"scan check FAILED: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
