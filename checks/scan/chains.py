#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\]{},;.:=])
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def vector(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


def is_scan_flop(master):
    return re.match(r"SDF[HL]x", master) is not None


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


# Pin directions of the kit's standard cells, as their LEF gives them
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "C3", "CI", "CLK",
              "D", "D0", "D1", "D2", "D3", "E", "ENA", "RESETN", "SE", "SETN", "SI"}
OUTPUT_PINS = {"CON", "GCLK", "H", "L", "Q", "QN", "QN0", "QN1", "QN2", "QN3", "SN", "Y"}


def is_cell(master):
    return re.search(r"_ASAP7_75t_(R|L|SL)$", master) is not None


# names as written in reports, without the backslash of an escaped identifier
def plain(text):
    return re.sub(r"(?:^|(?<=[\s/(]))\\", "", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.directions = {}


# Structural Verilog as OpenROAD writes it: declarations, cell instances with
# named pins, and assignments.
class Parser:
    def __init__(self, text):
        self.tokens = [match.group(match.lastgroup) for match in TOKEN.finditer(text) if match.lastgroup != "skip"]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise SyntaxError("the netlist ends early")
        value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise SyntaxError("expected %r, found %r at token %d" % (expected, value, self.position))
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.take()
            if bits is not None:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # An expression becomes its list of bits, most significant first. A bit is
    # a net name, "name[i]" for a bit of a vector, or None for a constant.
    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in word:
            return [None] * int(word.split("'")[0] or 1)
        if word.isdigit():
            return [None]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return vector(word, msb, lsb)
        if word in module.ranges:
            return vector(word, *module.ranges[word])
        return [word]


# One module with its nets. A chain element is the SI pin of a scan flop, the
# scan_in pin of a block whose netlist is read as well, or a scan_out port.
class Level:
    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.loads = {}
        self.pins = {}
        self.assigned = {}
        for master, instance, pins in self.module.instances:
            child = modules.get(master)
            for pin, bits in pins.items():
                if child is not None and pin in child.ranges:
                    names = vector(pin, *child.ranges[pin])
                else:
                    names = [pin] * len(bits)
                for pin_name, bit in zip(names, bits):
                    if bit is not None:
                        self.loads.setdefault(bit, []).append((master, instance, pin_name))
                        self.pins.setdefault(instance, {})[pin_name] = bit
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                self.assigned[target] = source
                if source is not None:
                    self.loads.setdefault(source, []).append(("assign", target, None))
        self.scan_outputs = set(vector("scan_out", *self.module.ranges["scan_out"]))

    def chain_count(self):
        return len(vector("scan_in", *self.module.ranges["scan_in"]))

    def scan_flops(self, counts):
        if self.module.name not in counts:
            count = 0
            for master, _, _ in self.module.instances:
                if is_scan_flop(master):
                    count += 1
                elif master in self.modules:
                    count += Level(self.modules, master).scan_flops(counts)
            counts[self.module.name] = count
        return counts[self.module.name]

    # Every chain element that a net reaches through buffers, inverters and
    # assignments, with the inversions on the way. Other loads are functional
    # logic and are passed over.
    def reach(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", net, None, inversions))
            for master, instance, pin in self.loads.get(net, []):
                if master == "assign":
                    pending.append((instance, inversions))
                elif is_scan_flop(master) and pin == "SI":
                    found.append(("flop", instance, None, inversions))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", instance, (master, int(pin[8:-1])), inversions))
                elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                    output = self.pins.get(instance, {}).get("Y")
                    if output is not None:
                        pending.append((output, inversions + is_inverter(master)))
        return found

    def trace(self, chain, blocks):
        net = "scan_in[%d]" % chain
        result = dict(ok=False, length=0, inversions=0, members=[], note="")
        members = set()
        while True:
            found = self.reach(net)
            where = "after %d flops at net %s" % (result["length"], net)
            if len(found) != 1:
                result["note"] = ("branches to %s %s" % (", ".join(item[1] for item in found[:3]), where)
                                  if found else "ends " + where)
                return result
            kind, name, block, steps = found[0]
            result["inversions"] += steps
            if kind == "port":
                if name == "scan_out[%d]" % chain:
                    result["ok"] = True
                else:
                    result["note"] = "reaches %s %s" % (name, where)
                return result

            member = name if kind == "flop" else "%s/scan_in[%d]" % (name, block[1])
            if member in members:
                result["note"] = "passes %s twice" % member
                return result
            members.add(member)
            result["members"].append(member)
            if kind == "flop":
                result["length"] += 1
                result["inversions"] += 1
                net = self.pins.get(name, {}).get("QN")
                if net is None:
                    result["note"] = "ends at %s, whose QN is open" % name
                    return result
                continue

            # a chain through a block, traced once for all its instances
            master, index = block
            inner = blocks.setdefault(master, {})
            if index not in inner:
                inner[index] = Level(self.modules, master).trace(index, blocks)
            result["length"] += inner[index]["length"]
            result["inversions"] += inner[index]["inversions"]
            if not inner[index]["ok"]:
                result["note"] = "in %s chain %d, %s" % (name, index, inner[index]["note"])
                return result
            net = self.pins.get(name, {}).get("scan_out[%d]" % index)
            if net is None:
                result["note"] = "ends at %s, whose scan_out[%d] is open" % (name, index)
                return result


# Both levels at once: a block instance is followed into the module of its
# master where that module was read, and each module is walked once for all
# its instances.
class Design:
    def __init__(self, modules):
        self.modules = modules
        self.levels = {}
        self.masters = {}
        self.spreads = {}
        self.sources = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules, name)
            self.masters[name] = {instance: master for master, instance, _ in self.modules[name].instances}
        return self.levels[name]

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin.split("[")[0])
        if is_cell(master):
            if pin in INPUT_PINS:
                return "input"
            if pin in OUTPUT_PINS:
                return "output"
        return None

    # Every load that an input port of a module reaches through buffers,
    # inverters, assignments and blocks: the SI pins, as the path of block
    # instances and the flop, the output ports, and any other load as a fault.
    def spread(self, name, start):
        key = (name, start)
        if key in self.spreads:
            return self.spreads[key]
        level = self.level(name)
        flops, ports, faults = [], [], []
        pending = [(start, None)]
        seen = set()
        while pending:
            net, driver = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            kind = level.module.directions.get(net.split("[")[0])
            if kind == "output":
                ports.append(net)
            elif kind is not None and net != start:
                faults.append("port %s of %s, driven twice" % (net, name))
            for master, instance, pin in level.loads.get(net, []):
                if master == "assign":
                    pending.append((instance, None))
                    continue
                if (instance, pin) == driver:
                    continue
                kind = self.direction(master, pin)
                label = "%s/%s (%s)" % (instance, pin, master)
                if kind is None:
                    faults.append(label + ", a cell of unknown kind")
                elif kind != "input":
                    faults.append(label + ", a second driver")
                elif is_scan_flop(master) and pin == "SI":
                    flops.append(((), instance))
                elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                    output = level.pins.get(instance, {}).get("Y")
                    if output is not None:
                        pending.append((output, (instance, "Y")))
                elif master in self.modules:
                    inner_flops, inner_ports, inner_faults = self.spread(master, pin)
                    flops.extend(((instance,) + path, flop) for path, flop in inner_flops)
                    faults.extend("%s/%s" % (instance, fault) for fault in inner_faults)
                    for port in inner_ports:
                        output = level.pins.get(instance, {}).get(port)
                        if output is not None:
                            pending.append((output, (instance, port)))
                else:
                    faults.append(label)
        self.spreads[key] = (flops, ports, faults)
        return self.spreads[key]

    # The input port that drives a net through buffers and inverters, with
    # the number of inverters, or the reason there is none.
    def source(self, name, net):
        key = (name, net)
        if key in self.sources:
            return self.sources[key]
        level = self.level(name)
        inversions = 0
        seen = set()
        result = None
        while result is None:
            if net is None:
                result = (None, 0, "SE is open or tied to a constant on the way")
            elif net in seen:
                result = (None, 0, "net %s is in a loop" % net)
            elif level.module.directions.get(net.split("[")[0]) == "input":
                result = (net, inversions, None)
            elif net in level.assigned:
                seen.add(net)
                net = level.assigned[net]
            else:
                seen.add(net)
                pins = [load for load in level.loads.get(net, []) if load[0] != "assign"]
                unknown = [load for load in pins if self.direction(load[0], load[2]) is None]
                drivers = [load for load in pins if self.direction(load[0], load[2]) not in (None, "input")]
                if unknown:
                    master, instance, pin = unknown[0]
                    result = (None, 0, "net %s reaches %s/%s (%s), a cell of unknown kind" % (net, instance, pin, master))
                elif len(drivers) != 1:
                    result = (None, 0, "net %s has %d drivers" % (net, len(drivers)))
                elif (is_buffer(drivers[0][0]) or is_inverter(drivers[0][0])) and drivers[0][2] == "Y":
                    inversions += is_inverter(drivers[0][0])
                    net = level.pins.get(drivers[0][1], {}).get("A")
                else:
                    master, instance, pin = drivers[0]
                    result = (None, 0, "net %s is driven by %s/%s (%s)" % (net, instance, pin, master))
        self.sources[key] = result
        return result

    # The fault on the SE pin of a flop, or None when the pin follows scan_en
    # of the top through buffers and an even number of inverters, entering
    # each block at its own scan_en.
    def enable(self, name, path, flop):
        names = [name]
        for instance in path:
            self.level(names[-1])
            names.append(self.masters[names[-1]][instance])
        net = self.level(names[-1]).pins.get(flop, {}).get("SE")
        if net is None:
            return "SE is open or tied to a constant"
        inversions = 0
        for depth in range(len(path), -1, -1):
            where = ("in %s, " % "/".join(path[:depth])) if depth else ""
            port, count, fault = self.source(names[depth], net)
            if fault is not None:
                return where + fault
            if port != "scan_en":
                return "%sSE comes from port %s" % (where, port)
            inversions += count
            if depth:
                net = self.level(names[depth - 1]).pins.get(path[depth - 1], {}).get("scan_en")
                if net is None:
                    return "scan_en of %s is open or tied to a constant" % "/".join(path[:depth])
        if inversions % 2:
            return "SE comes from scan_en through an odd number of inverters (%d)" % inversions
        return None


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def command_trace(arguments):
    modules = read_netlists(arguments.netlist)
    if arguments.level not in modules:
        print("scan-shift: no module %s in %s" % (arguments.level, " ".join(arguments.netlist)))
        return 1
    level = Level(modules, arguments.level)
    scan_flops = level.scan_flops({})
    blocks = {}
    chains = []
    for chain in range(level.chain_count()):
        result = level.trace(chain, blocks)
        result["members"] = len(result["members"])
        chains.append(result)

    # twice the longest chain and a margin, counting a broken chain up to its break
    cycles = 2 * max(chain["length"] for chain in chains) + arguments.margin

    # pseudo-random bits, a different sequence on every chain
    generator = random.Random(arguments.seed)
    with open(arguments.stimulus, "w") as handle:
        for _ in range(cycles):
            handle.write("".join(str(generator.getrandbits(1)) for _ in chains) + "\n")

    summary = dict(level=arguments.level, cycles=cycles, scan_flops=scan_flops, chains=chains)
    with open(arguments.table, "w") as handle:
        json.dump(summary, handle, indent=1)
    print("scan-shift: %s, %d chains, %d scan flops, %d shift cycles" %
          (arguments.level, len(chains), scan_flops, cycles))
    return 0


# Lines of the stimulus and response files hold the chains' bits with the
# highest chain first, as $readmemb and %b take them.
def read_bits(path, chains):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                rows.append(line[::-1].lower())
    if any(len(row) != chains for row in rows):
        raise ValueError("%s has lines that are not %d bits wide" % (path, chains))
    return rows


# What a chain shows in simulation: None when scan_out returns the stimulus
# length cycles later with the chain's polarity, else the fault. Without a
# length, for a chain that the netlist shows broken, only the delay and
# polarity that fit the second half of the run are looked for.
def finding(seen, given, length, parity):
    cycles = len(seen)
    if length is not None:
        window = range(length, cycles)
        unknown = [cycle for cycle in window if seen[cycle] not in "01"]
        if unknown:
            return "unknown value in %d of %d cycles, the first at cycle %d" % (len(unknown), len(window), unknown[0])
        if all(int(seen[cycle]) == given[cycle - length] ^ parity for cycle in window):
            return None

    for delay in range(cycles // 2 + 1):
        for polarity in (0, 1):
            if all(seen[cycle] in "01" and int(seen[cycle]) == given[cycle - delay] ^ polarity
                   for cycle in range(max(delay, cycles // 2), cycles)):
                if length is None:
                    return "shifts through %d flops, %s" % (delay, "inverting" if polarity else "non-inverting")
                if delay != length:
                    return "shifts through %d flops, too %s" % (delay, "long" if delay > length else "short")
                return "shifts through %d flops with the wrong polarity" % delay

    window = range(length or 0, cycles)
    unknown = sum(1 for cycle in window if seen[cycle] not in "01")
    if unknown:
        return "no delay fits, %d unknown bits in %d cycles" % (unknown, len(window))
    return "no delay fits the response"


def command_judge(arguments):
    with open(arguments.table) as handle:
        summary = json.load(handle)
    chains = summary["chains"]
    stimulus = read_bits(arguments.stimulus, len(chains))
    responses = [read_bits(path, len(chains)) for path in arguments.response]
    cycles = len(stimulus)
    if any(len(response) != cycles for response in responses):
        print("FAIL scan-shift %s: the simulation wrote %s lines of %d" %
              (summary["level"], " and ".join(str(len(response)) for response in responses), cycles))
        return 1

    failed = 0
    flops = 0
    for index, chain in enumerate(chains):
        length = chain["length"]
        parity = chain["inversions"] % 2
        given = [int(row[index]) for row in stimulus]

        # A bit that differs between runs from different initial states is
        # unknown, as is an x or z from a four-state simulator.
        seen = ""
        for cycle in range(cycles):
            values = set(response[cycle][index] for response in responses)
            seen += values.pop() if len(values) == 1 else "u"

        if not chain["ok"]:
            failed += 1
            print("  fail chain %2d: netlist broken, %s; simulation: %s" %
                  (index, chain["note"], finding(seen, given, None, parity)))
            continue
        label = "chain %2d: netlist %5d flops, %s" % (index, length, "inverting" if parity else "non-inverting")
        fault = finding(seen, given, length, parity)
        if fault:
            failed += 1
            print("  fail %s; simulation: %s" % (label, fault))
            continue
        flops += length
        print("  ok   %s; simulation: %d bits out as shifted in" % (label, cycles - length))

    if flops != summary["scan_flops"]:
        failed += 1
        print("  fail %d of %d scan flops are in working chains" % (flops, summary["scan_flops"]))
    else:
        print("  ok   all %d scan flops are in working chains" % flops)
    if failed:
        print("FAIL scan-shift %s: %d of %d items failed" % (summary["level"], failed, len(chains) + 1))
        return 1
    print("PASS scan-shift %s: %d chains, %d scan flops, %d shift cycles" %
          (summary["level"], len(chains), flops, cycles))
    return 0


# Reconnect the SI pin of the middle flop of a chain to the net on its D pin,
# in a copy of the netlist, as a bad input for the check. Where that D net
# is driven from another chain, the other chain would branch as well, so the
# next flop is taken.
def command_bad(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    level = Level(Parser(text).modules(), arguments.level)
    members = level.trace(arguments.chain, {})["members"]
    for position in range(len(members) // 2, len(members)):
        flop = members[position]
        start = re.search(r"\bSDF\w+\s+%s\s*\(" % re.escape(flop), text).start()
        end = text.index(";", start)
        data = re.search(r"\.D\(([^()]*)\)", text[start:end]).group(1)
        broken = text[:start] + re.sub(r"\.SI\([^()]*\)", lambda match: ".SI(%s)" % data, text[start:end]) + text[end:]
        changed = Level(Parser(broken).modules(), arguments.level)
        if all(changed.trace(chain, {})["ok"] for chain in range(changed.chain_count()) if chain != arguments.chain):
            break
    with open(arguments.output, "w") as handle:
        handle.write(broken)
    print("scan-shift: SI of %s, flop %d of %d in chain %d, now on %s" %
          (flop, position + 1, len(members), arguments.chain, data.strip()))
    return 0


def command_isolate(arguments):
    name = arguments.level

    # a netlist that cannot be read fails the check rather than stopping it
    try:
        design = Design(read_netlists(arguments.netlist))
        top = design.level(name)
    except Exception as error:
        print("FAIL scan-isolate %s: the netlists could not be read, %s: %s" % (name, type(error).__name__, error))
        return 1
    if "scan_in" in top.module.ranges:
        inputs = sorted(vector("scan_in", *top.module.ranges["scan_in"]), key=lambda port: int(port[8:-1]))
    else:
        inputs = ["scan_in"] if top.module.directions.get("scan_in") == "input" else []
    if not inputs or top.module.directions.get("scan_en") != "input":
        print("FAIL scan-isolate %s: no scan_in or scan_en input port" % name)
        return 1
    blocks = sorted(set(master for master, _, _ in top.module.instances if master in design.modules))
    print("scan-isolate: %s%s, %d scan inputs" %
          (name, "".join(" with " + block for block in blocks), len(inputs)))

    failed = 0
    pins = 0
    for port in inputs:
        flops, ports, faults = design.spread(name, port)
        problems = ["load " + fault for fault in faults]
        problems += ["output port %s, not a scan output" % output
                     for output in ports if not output.startswith("scan_out")]
        if not flops and not ports and not faults:
            problems.append("reaches no load")
        enabled = 0
        for path, flop in flops:
            fault = design.enable(name, path, flop)
            if fault is None:
                enabled += 1
            else:
                problems.append("flop %s: %s" % ("/".join(path + (flop,)), fault))
        pins += len(flops)

        status = "fail" if problems else "ok  "
        failed += bool(problems)
        where = ""
        if len(flops) == 1:
            where = ", at %s" % "/".join(flops[0][0] + (flops[0][1],))
        if ports:
            where += ", out at %s" % " ".join(sorted(ports))
        print(plain("  %s %s: %d SI pin%s, SE on scan_en at %d of %d flops%s" %
                    (status, port, len(flops), "" if len(flops) == 1 else "s", enabled, len(flops), where)))
        for problem in problems[:10]:
            print(plain("         " + problem))
        if len(problems) > 10:
            print("         and %d more" % (len(problems) - 10))

    if failed:
        print("FAIL scan-isolate %s: %d of %d scan inputs failed" % (name, failed, len(inputs)))
        return 1
    print("PASS scan-isolate %s: %d scan inputs, %d SI pins, every SE on scan_en" % (name, len(inputs), pins))
    return 0


# Swap the SI net of the first flop of a chain with the D net of the second,
# in a copy of the netlist, so that scan_in reaches a D pin.
def command_bad_isolate(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    level = Level(Parser(text).modules(), arguments.level)
    members = level.trace(arguments.chain, {})["members"]
    flops = set(instance for master, instance, _ in level.module.instances if is_scan_flop(master))
    if len(members) < 2 or not flops.issuperset(members[:2]):
        print("scan-isolate: chain %d does not start with two flops of %s" % (arguments.chain, arguments.level))
        return 1
    first, second = members[0], members[1]

    spans = {}
    for flop, pin in ((first, "SI"), (second, "D")):
        start = re.search(r"\bSDF\w+\s+%s\s*\(" % re.escape(flop), text).start()
        end = text.index(";", start)
        connection = re.search(r"\.%s\(([^()]*)\)" % pin, text[start:end])
        spans[flop] = (start + connection.start(1), start + connection.end(1))
    first_net = text[slice(*spans[first])]
    second_net = text[slice(*spans[second])]
    for flop, net in sorted(((first, second_net), (second, first_net)), key=lambda item: -spans[item[0]][0]):
        start, end = spans[flop]
        text = text[:start] + net + text[end:]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(plain("scan-isolate: SI net of %s (%s) swapped with D net of %s (%s)" %
                (first, first_net.strip(), second, second_net.strip())))
    print(plain("scan-isolate: scan_in[%d] of %s now reaches %s/D" % (arguments.chain, arguments.level, second)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--level", required=True)
    trace.add_argument("--table", required=True)
    trace.add_argument("--stimulus", required=True)
    trace.add_argument("--seed", type=int, default=1)
    trace.add_argument("--margin", type=int, default=64)
    trace.add_argument("netlist", nargs="+")
    judge = commands.add_parser("judge")
    judge.add_argument("--table", required=True)
    judge.add_argument("--stimulus", required=True)
    judge.add_argument("response", nargs="+")
    bad = commands.add_parser("bad")
    bad.add_argument("--level", required=True)
    bad.add_argument("--chain", type=int, required=True)
    bad.add_argument("netlist")
    bad.add_argument("output")
    isolate = commands.add_parser("isolate")
    isolate.add_argument("--level", required=True)
    isolate.add_argument("netlist", nargs="+")
    bad_isolate = commands.add_parser("bad-isolate")
    bad_isolate.add_argument("--level", required=True)
    bad_isolate.add_argument("--chain", type=int, required=True)
    bad_isolate.add_argument("netlist")
    bad_isolate.add_argument("output")
    arguments = parser.parse_args()
    return dict(trace=command_trace, judge=command_judge, bad=command_bad, isolate=command_isolate,
                bad_isolate=command_bad_isolate)[arguments.command.replace("-", "_")](arguments)


if __name__ == "__main__":
    sys.exit(main())
