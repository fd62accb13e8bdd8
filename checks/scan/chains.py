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


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.assigns = []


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
                self.declaration(module)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module):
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
    arguments = parser.parse_args()
    return dict(trace=command_trace, judge=command_judge, bad=command_bad)[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
