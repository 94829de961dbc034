#!/usr/bin/env python3
"""Functional patch that takes the A0 layout netlist to the B0 synthesized netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

STATE = re.compile(r"^(sg13g2_s?dfr|sg13g2_sdfbbp|sg13g2_dl[lh]|sg13g2_s?lgcp|RM_)")
PASSING = re.compile(r"^(assign|sg13g2_buf|sg13g2_dlygate)")


def holds_state(master):
    return bool(STATE.match(master))


def read_liberty(path):
    outputs = defaultdict(dict)
    cell = None
    pin = None
    direction = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            pin = None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            direction = match.group(1)
            if direction == "output":
                outputs[cell][pin] = None
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and pin and direction == "output":
            outputs[cell][pin] = compile_function(match.group(1))
    return outputs


def compile_function(text):
    if "IQ" in text or "int_" in text:
        return None
    if text.strip() in ("0", "1"):
        constant = int(text.strip())
        return lambda v, mask: mask if constant else 0
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v, mask: (" + expression + ") & mask")


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        current += character
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []
        self.widths = {}

    def copy(self):
        other = Netlist(self.library)
        other.cells = dict(self.cells)
        other.driver = dict(self.driver)
        other.loads = defaultdict(list, {net: list(loads) for net, loads in self.loads.items()})
        other.inputs, other.outputs, other.widths = self.inputs, self.outputs, self.widths
        return other

    def name(self, token):
        token = token.strip()
        return token[1:].strip() if token.startswith("\\") else token

    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            return [bit for part in split_top(text[1:-1]) for bit in self.bits(part)]
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-F]+)$", text)
        if match:
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> i) & 1) for i in reversed(range(int(match.group(1))))]
        name = self.name(text)
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        if match and not text.startswith("\\"):
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        elif name in self.widths:
            high, low = self.widths[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        names = r"((?:\\\S+|\w+)(?:\s*,\s*(?:\\\S+|\w+))*)"

        for match in re.finditer(r"\b(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?" + names + r"\s*;", text):
            for token in match.group(5).split(","):
                if match.group(2):
                    self.widths[self.name(token)] = (int(match.group(3)), int(match.group(4)))
        for match in re.finditer(r"\b(input|output)\s+(\[\d+:\d+\]\s+)?" + names + r"\s*;", text):
            ports = self.inputs if match.group(1) == "input" else self.outputs
            for token in match.group(3).split(","):
                ports.extend(self.bits(token))

        for match in re.finditer(r"\bassign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.S):
            for target, source in zip(self.bits(match.group(1)), self.bits(match.group(2))):
                self.add("assign_%d" % len(self.cells), "assign", {"A": source, "X": target})

        for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.S):
            master, name, body = match.group(1), self.name(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(", body):
                end = pin.end()
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    end += 1
                bits = self.bits(body[pin.end():end - 1])
                if len(bits) == 1:
                    pins[pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin.group(1), index)] = bit
            self.add(name, master, pins)
        return self

    def is_output(self, master, pin):
        if master == "assign":
            return pin == "X"
        if master.startswith("RM_"):
            return "DOUT" in pin
        return pin in self.library[master]

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(master, pin)}

    def add(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if self.is_output(master, pin):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def move(self, name, pin, net):
        master, pins = self.cells[name]
        old = pins[pin]
        self.cells[name] = (master, dict(pins, **{pin: net}))
        self.loads[old].remove((name, pin))
        self.loads[net].append((name, pin))

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if holds_state(cell[0]) and not cell[0].startswith("RM_")}

    def endpoints(self):
        points = []
        for name, (master, pins) in self.cells.items():
            if master.startswith("RM_"):
                points.extend(((name, pin), net) for pin, net in pins.items()
                              if not self.is_output(master, pin) and "CLK" not in pin)
            elif holds_state(master):
                points.extend(((name, pin), pins[pin]) for pin in ("D", "RESET_B", "SET_B", "GATE") if pin in pins)
        points.extend((("port", port), port) for port in self.outputs)
        return points

    def fanin(self, start):
        reached = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            driver = self.driver.get(net)
            if driver is None or holds_state(self.cells[driver[0]][0]):
                continue
            reached.add(net)
            stack.extend(self.inputs_of(driver[0]).values())
        return reached

    def fanout(self, start):
        reached = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if not holds_state(master):
                    stack.extend(n for p, n in pins.items() if self.is_output(master, p))
        return reached


class Simulation:
    """Values of every net as bit-parallel patterns, from the values of the state and ports."""

    def __init__(self, netlist, anchors, mask):
        self.netlist = netlist
        self.anchors = anchors
        self.mask = mask
        self.values = {"1'b0": 0, "1'b1": mask}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.anchors.get(("port", current), 0)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.cells[name]
            if holds_state(master):
                self.values[current] = self.anchors.get((name, pin), 0)
                stack.pop()
                continue
            inputs = self.netlist.inputs_of(name)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                if len(stack) > len(self.netlist.cells):
                    sys.exit("patch: combinational loop through %s" % current)
                stack.extend(missing)
                continue
            function = (lambda v, mask: v["A"]) if master == "assign" else self.netlist.library[master][pin]
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()}, self.mask)
            stack.pop()
        return self.values[net]

    def table(self):
        nets = defaultdict(list)
        for net in self.netlist.driver:
            if not net.startswith("1'b"):
                nets[self.value(net)].append(net)
        return nets


class Miter:
    """Cones of B0 nets and of patched A0 nets in kit cells, cut at the state and the ports.
    The state in tied is held at zero."""

    def __init__(self, cuts, tied=frozenset()):
        self.cuts = cuts
        self.tied = tied
        self.wires = {}
        self.lines = []

    def cut(self, key):
        if key not in self.cuts:
            self.cuts[key] = "cut_%d" % len(self.cuts)
        return self.cuts[key]

    def wire(self, netlist, side, net, key_of):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in ("1'b0", "1'b1") or (side, current) in self.wires:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.wires[(side, current)] = self.cut(("port", current)) if current in netlist.inputs else "1'b0"
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.cells[name]
            if holds_state(master):
                key = key_of(name, pin)
                self.wires[(side, current)] = "1'b0" if key in self.tied else self.cut(key)
                stack.pop()
                continue
            inputs = netlist.inputs_of(name)
            missing = [n for n in inputs.values() if n not in ("1'b0", "1'b1") and (side, n) not in self.wires]
            if missing:
                if len(stack) > len(netlist.cells):
                    sys.exit("patch: combinational loop through %s" % current)
                stack.extend(missing)
                continue
            look = lambda n: n if n in ("1'b0", "1'b1") else self.wires[(side, n)]
            if master == "assign":
                self.wires[(side, current)] = look(inputs["A"])
            else:
                output = "%s_%d" % (side, len(self.wires))
                self.wires[(side, current)] = output
                connections = ["." + p + "(" + look(n) + ")" for p, n in sorted(inputs.items())]
                connections.append("." + pin + "(" + output + ")")
                self.lines.append("  wire %s;" % output)
                self.lines.append("  %s cell_%d (%s);" % (master, len(self.lines), ", ".join(connections)))
            stack.pop()
        return net if net in ("1'b0", "1'b1") else self.wires[(side, net)]

    def module(self, name, pairs):
        differs = ["(%s ^ %s)" % pair for pair in pairs]
        ports = ["input " + cut for cut in sorted(self.cuts.values(), key=lambda c: int(c[4:]))]
        return "module %s(%s, output differ);\n%s\n  assign differ = %s;\nendmodule\n" % (
            name, ", ".join(ports), "\n".join(self.lines), " | ".join(differs))


class Patch:
    def __init__(self, a0, b0, changed, inserted, patterns, counterexamples, liberty, folder):
        self.a0 = a0
        self.b0 = b0
        self.inserted = inserted
        self.patterns = patterns + len(counterexamples)
        self.mask = (1 << self.patterns) - 1
        self.new_registers = sorted(name for name in b0.registers() if changed.search(name))
        if not self.new_registers:
            sys.exit("patch: no B0 register is new")
        self.renamed = self.pair_registers(changed)
        self.added = []
        self.moved = []
        self.claims = []
        self.count = 0
        self.liberty = liberty
        self.folder = folder
        self.quiet_cache = {}
        self.tied = frozenset((name, pin) for name in self.new_registers
                              for pin in b0.cells[name][1] if b0.is_output(b0.cells[name][0], pin))
        self.b0_reach = set()
        for name, pin in self.tied:
            self.b0_reach |= b0.fanout(b0.cells[name][1][pin])

        # Random values of the state and the inputs, shared by both netlists
        random.seed(1)
        anchors = {("port", port): random.getrandbits(patterns) for port in b0.inputs}
        for name, (master, pins) in b0.cells.items():
            if holds_state(master):
                for pin in pins:
                    if b0.is_output(master, pin):
                        anchors[(name, pin)] = random.getrandbits(patterns)

        # Counterexamples of earlier proofs follow as patterns of their own.
        # A difference that random values almost never show (the wait counter
        # reaches fc_rx_ready's register in none of 4,096) then splits the
        # nets that looked equal.
        filler = random.Random(2)
        for index, example in enumerate(counterexamples):
            bit = 1 << (patterns + index)
            for key in anchors:
                if example.get(key, filler.getrandbits(1)):
                    anchors[key] |= bit
        self.anchors = anchors
        self.b0_values = Simulation(b0, anchors, self.mask)
        quiet = dict(anchors)
        for name in self.new_registers:
            quiet[(name, "Q")] = 0
        self.b0_quiet = Simulation(b0, quiet, self.mask)

    def pair_registers(self, changed):
        # Registers named by number differ between the two netlists. They are
        # paired by a named net on their Q pin, then by the net on their D pin,
        # else in the order of their numbers. Yosys numbers some registers
        # whose outputs keep a name (the translator's ports into the core),
        # and the two syntheses number them in another order.
        a0_registers = self.a0.registers()
        b0_registers = self.b0.registers()
        number = lambda name: int(re.sub(r"\D", "", name) or 0)
        numbered = re.compile(r"^_\d+_$")
        a0_left = sorted(set(a0_registers) - set(b0_registers), key=number)
        b0_left = sorted((n for n in set(b0_registers) - set(a0_registers) if not changed.search(n)), key=number)
        renamed = {}
        for name in list(b0_left):
            output = b0_registers[name][1].get("Q")
            if output is None or numbered.match(output):
                continue
            partners = [a for a in a0_left if a0_registers[a][1].get("Q") == output]
            if len(partners) == 1:
                renamed[partners[0]] = name
                a0_left.remove(partners[0])
                b0_left.remove(name)
        for name in list(b0_left):
            partners = [a for a in a0_left if a0_registers[a][1].get("D") == b0_registers[name][1].get("D")]
            if len(partners) == 1:
                renamed[partners[0]] = name
                a0_left.remove(partners[0])
                b0_left.remove(name)
        if len(a0_left) != len(b0_left):
            sys.exit("patch: registers %s and %s cannot be paired" % (a0_left, b0_left))
        renamed.update(zip(a0_left, b0_left))
        return renamed

    def patched(self):
        netlist = self.a0.copy()
        for name, master, pins in self.added:
            netlist.add(name, master, {pin: connection[1] for pin, connection in pins.items() if connection})
        for name, pin, connection in self.moved:
            netlist.move(name, pin, connection[1])
        anchors = dict(self.anchors)
        for old, new in self.renamed.items():
            for pin in ("Q", "Q_N"):
                if (new, pin) in anchors:
                    anchors[(old, pin)] = anchors[(new, pin)]
        return netlist, Simulation(netlist, anchors, self.mask)

    def reliable(self, value):
        ones = bin(value).count("1")
        return 16 <= ones <= self.patterns - 16

    def known(self, value, table):
        return self.reliable(value) and value in table

    def reached(self, netlist, start):
        found = set()
        for net in netlist.fanout(start):
            for name, pin in netlist.loads.get(net, []):
                if holds_state(netlist.cells[name][0]):
                    found.add((self.renamed.get(name, name), pin))
            if net in netlist.outputs:
                found.add(("port", net))
        return found

    def copy(self, net, netlist, table, memo, banned=frozenset()):
        """A connection for a B0 net: A0 nets of the same function, or the B0 gates copied."""
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            memo[net] = ["const", net]
            return memo[net]
        driver = self.b0.driver.get(net)
        if driver and driver[0] in self.new_registers:
            memo[net] = ["new", net]
            return memo[net]
        value = self.b0_values.value(net)
        usable = [n for n in table.get(value, []) if n not in banned] if self.reliable(value) else []
        if usable:
            roots = sorted(self.roots(netlist, usable))
            memo[net] = ["a0"] + roots + sorted(set(usable) - set(roots))
            self.claims.append((net, memo[net][1:]))
            return memo[net]
        if driver is None:
            memo[net] = ["a0", net]
            self.claims.append((net, [net]))
            return memo[net]
        name, pin = driver
        master, pins = self.b0.cells[name]
        if PASSING.match(master):
            memo[net] = self.copy(pins["A"], netlist, table, memo, banned)
            return memo[net]
        if holds_state(master):
            sys.exit("patch: B0 net %s comes from %s, which A0 lacks" % (net, name))
        self.count += 1
        cell = "eco_b0_cell_%d" % self.count
        output = "eco_b0_net_%d" % self.count
        connections = {}
        for p, n in pins.items():
            if self.b0.is_output(master, p):
                connections[p] = ["new", output] if p == pin else None
            else:
                connections[p] = self.copy(n, netlist, table, memo, banned)
        self.added.append((cell, master, connections))
        memo[net] = ["new", output]
        return memo[net]

    def roots(self, netlist, nets):
        members = set(nets)
        roots = []
        for net in nets:
            name, pin = netlist.driver[net]
            master = netlist.cells[name][0]
            if not PASSING.match(master) or netlist.inputs_of(name)["A"] not in members:
                roots.append(net)
        return roots

    def mismatches(self, netlist, values):
        differ = []
        names = {new: old for old, new in self.renamed.items()}
        for (name, pin), net in self.b0.endpoints():
            if name in self.new_registers:
                continue
            if name == "port":
                if re.search(self.inserted, pin):
                    continue
                a0_net = net
            else:
                a0_name = names.get(name, name)
                if a0_name not in netlist.cells:
                    sys.exit("patch: B0 endpoint %s has no A0 cell" % name)
                a0_net = netlist.cells[a0_name][1].get(pin)
            if self.b0_values.value(net) != values.value(a0_net):
                differ.append((name, pin, net, a0_net))
        return differ

    def support(self, netlist, net, key_of):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = netlist.driver.get(current)
            if driver is None:
                if current in netlist.inputs:
                    found.add(("port", current))
                continue
            name, pin = driver
            if holds_state(netlist.cells[name][0]):
                found.add(key_of(name, pin))
                continue
            stack.extend(netlist.inputs_of(name).values())
        return frozenset(found)

    def quiet_nets(self, net, netlist, values, table, cone):
        """A0 nets of the function that a B0 net has with the new state at zero."""
        quiet = self.b0_quiet.value(net)
        if self.reliable(quiet):
            return table.get(quiet, [])
        if net not in self.b0_reach:
            return []

        # A net that random values almost never set (start_ok, in none of
        # 4,096 patterns) matches hundreds of A0 nets by value. The A0 nets in
        # the endpoint's cone with the same value and the same state and ports
        # behind them are tried, and each is taken only if proved.
        key = (net, len(self.added), len(self.moved))
        if key not in self.quiet_cache:
            support = self.support(self.b0, net, lambda name, pin: (name, pin)) - self.tied
            a0_key = lambda name, pin: (self.renamed.get(name, name), pin)
            candidates = [n for n in cone if values.value(n) == quiet and self.support(netlist, n, a0_key) == support]
            proved = []
            if candidates:
                results = self.solve([("quiet %s as A0 %s" % (net, n), [(net, n)]) for n in candidates],
                                     netlist, "quiet_%d" % len(self.quiet_cache), self.tied)
                proved = [n for n, (label, state, example) in zip(candidates, results) if state == "proved"]
                print("  %s with the new state at zero: %d of %d A0 nets proved equal %s" % (
                    net, len(proved), len(candidates), " ".join(proved)))
            self.quiet_cache[key] = proved
        return self.quiet_cache[key]

    def rewiring_points(self, netlist, values, table, differ):
        # The B0 nets nearest the new state whose function, with that state
        # at zero, is an A0 net's: that A0 net then takes the B0 function. A
        # net with such a net below it in the changed cone waits for a later
        # round, so that the change goes in where it starts and A0's logic
        # above it stays.
        points = []
        for name, pin, start, a0_end in differ:
            cone = sorted(netlist.fanin(a0_end))
            below = {}
            matched = {}
            stack = [start]
            while stack:
                net = stack.pop()
                if net in below:
                    continue
                if self.known(self.b0_values.value(net), table):
                    continue
                driver = self.b0.driver.get(net)
                inputs = []
                if driver and not holds_state(self.b0.cells[driver[0]][0]):
                    inputs = list(self.b0.inputs_of(driver[0]).values())
                below[net] = [n for n in inputs if not self.known(self.b0_values.value(n), table)]
                stack.extend(below[net])
                nets = self.quiet_nets(net, netlist, values, table, cone)
                if nets:
                    matched[net] = nets
            for net, nets in sorted(matched.items()):
                deeper = set()
                stack = list(below[net])
                while stack:
                    current = stack.pop()
                    if current not in deeper:
                        deeper.add(current)
                        stack.extend(below.get(current, []))
                if deeper & set(matched):
                    continue
                for a0_net in sorted(self.roots(netlist, nets)):
                    if (net, a0_net) not in points:
                        points.append((net, a0_net))
        return points

    def entries(self, net, table):
        """The known B0 nets through which the new state reaches a B0 net."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current != net and self.known(self.b0_values.value(current), table):
                found.add(current)
                continue
            driver = self.b0.driver.get(current)
            if driver is None or holds_state(self.b0.cells[driver[0]][0]):
                return None
            stack.extend(n for n in self.b0.inputs_of(driver[0]).values() if n in self.b0_reach)
        return sorted(found)

    def gated(self, b0_net, a0_net, netlist, values, table, banned):
        """The B0 net as its A0 net gated by the one net that brings the change."""
        entries = self.entries(b0_net, table)
        if not entries or len(entries) != 1:
            return None
        entry = entries[0]
        forced = {}
        for level in (0, self.mask):
            simulation = Simulation(self.b0, self.anchors, self.mask)
            simulation.values[entry] = level
            forced[level] = simulation.value(b0_net)
        if forced[self.mask] not in (0, self.mask):
            return None
        if (forced[0] ^ values.value(a0_net)) & ~self.b0_values.value(entry) & self.mask:
            return None
        source = self.copy(entry, netlist, table, {}, banned)
        self.count += 1
        cell = "eco_b0_cell_%d" % self.count
        output = "eco_b0_net_%d" % self.count
        if forced[self.mask]:
            self.added.append((cell, "sg13g2_or2_1", {"A": source, "B": ["a0", a0_net], "X": ["new", output]}))
        else:
            self.added.append((cell, "sg13g2_nor2b_1", {"A": source, "B_N": ["a0", a0_net], "Y": ["new", output]}))
        self.claims.append((b0_net, [output]))
        print("  %s is A0 %s gated by %s (%s)" % (b0_net, a0_net, entry, cell))
        return ["new", output]

    def rewire(self, netlist, values, table, b0_net, a0_net):
        # The copy must not read anything behind the net that it replaces.
        # Where one net brings the change and fixes the value while it is
        # set, one gate in front of the A0 net does instead.
        banned = frozenset(netlist.fanout(a0_net))
        source = self.gated(b0_net, a0_net, netlist, values, table, banned)
        if source is None:
            source = self.copy(b0_net, netlist, table, {}, banned)

        # A load moves only where every register that it reaches is reached by
        # the B0 net as well. Other loads keep the A0 function.
        wanted = self.reached(self.b0, b0_net)
        for name, pin in list(netlist.loads[a0_net]):
            if name.startswith("eco_b0_") or name in self.new_registers:
                continue
            master, pins = netlist.cells[name]
            if holds_state(master):
                reaches = {(self.renamed.get(name, name), pin)}
            else:
                reaches = set()
                for p, n in pins.items():
                    if netlist.is_output(master, p):
                        reaches |= self.reached(netlist, n)
            if reaches <= wanted:
                self.moved.append((name, pin, source))
                print("  %s/%s takes the B0 function of %s" % (name, pin, b0_net))
            elif reaches & wanted:
                sys.exit("patch: %s/%s reaches registers inside and outside the change" % (name, pin))

    def run(self):
        # New registers and their input cones
        netlist, values = self.patched()
        table = values.table()
        memo = {}
        for name in self.new_registers:
            master, pins = self.b0.cells[name]
            connections = {}
            for pin, net in pins.items():
                if self.b0.is_output(master, pin):
                    connections[pin] = ["new", net]
                elif pin == "CLK":
                    connections[pin] = ["clock", net]
                else:
                    connections[pin] = self.copy(net, netlist, table, memo)
            self.added.append((name, master, connections))

        # Old logic that reads the new state
        for round_number in range(1, 8):
            netlist, values = self.patched()
            differ = self.mismatches(netlist, values)
            if not differ:
                return
            print("round %d: %d endpoints differ" % (round_number, len(differ)))
            for name, pin, net, a0_net in differ[:10]:
                print("  %s/%s" % (name, pin))
            table = values.table()
            points = self.rewiring_points(netlist, values, table, differ)
            if not points:
                sys.exit("patch: no rewiring point found")
            for b0_net, a0_net in points:
                self.rewire(netlist, values, table, b0_net, a0_net)
        sys.exit("patch: endpoints still differ after seven rounds")

    def points(self, netlist):
        """Endpoints that the new state or the patch can reach, each with its A0 net."""
        b0_reach = set()
        for name in self.new_registers:
            master, pins = self.b0.cells[name]
            for pin, net in pins.items():
                if self.b0.is_output(master, pin):
                    b0_reach |= self.b0.fanout(net)
        a0_reach = set()
        for name, master, pins in self.added:
            for pin, connection in pins.items():
                if connection and self.b0.is_output(master, pin):
                    a0_reach |= netlist.fanout(connection[1])
        for name, pin, connection in self.moved:
            master, pins = netlist.cells[name]
            for p, n in pins.items():
                if netlist.is_output(master, p):
                    a0_reach |= netlist.fanout(n)
        names = {new: old for old, new in self.renamed.items()}
        points = []
        for (name, pin), net in self.b0.endpoints():
            if name == "port":
                if re.search(self.inserted, pin):
                    continue
                a0_net = net
            else:
                a0_net = netlist.cells.get(names.get(name, name), (None, {}))[1].get(pin)
                if a0_net is None:
                    sys.exit("patch: B0 endpoint %s/%s has no A0 pin" % (name, pin))
            if net in b0_reach or a0_net in a0_reach:
                points.append(("%s/%s" % (name, pin), net, a0_net))
        return points

    def solve(self, items, netlist, folder, tied=frozenset()):
        """Each item's pairs of B0 and patched A0 nets, proved equal by SAT: proved,
        failed with its counterexample, or undecided."""
        b0_key = lambda name, pin: (name, pin)
        a0_key = lambda name, pin: (self.renamed.get(name, name), pin)
        folder = os.path.join(self.folder, folder)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        script = ["read_liberty -ignore_miss_func %s" % self.liberty, "read_verilog %s/proofs.v" % folder,
                  "hierarchy", "flatten", "opt_clean"]
        modules = []
        for index, (label, pairs) in enumerate(items):
            miter = Miter({}, tied)
            wires = [(miter.wire(self.b0, "b", b, b0_key), miter.wire(netlist, "a", a, a0_key)) for b, a in pairs]
            modules.append((miter, miter.module("proof_%d" % index, wires)))
            script.append("tee -q -o %s/proof_%d.txt sat -prove differ 0 -show-inputs -timeout 600 proof_%d"
                          % (folder, index, index))
        with open(os.path.join(folder, "proofs.v"), "w") as out:
            out.write("".join(text for miter, text in modules))
        with open(os.path.join(folder, "proofs.ys"), "w") as out:
            out.write("\n".join(script) + "\n")
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-s",
                                 os.path.join(folder, "proofs.ys")], capture_output=True, text=True)
        if result.returncode:
            sys.exit("patch: the proofs did not run (%s)" % os.path.join(folder, "yosys.log"))

        results = []
        for index, (label, pairs) in enumerate(items):
            path = os.path.join(folder, "proof_%d.txt" % index)
            text = open(path).read() if os.path.exists(path) else ""
            if "SUCCESS!" in text:
                results.append((label, "proved", None))
                continue
            if "FAIL!" not in text:
                results.append((label, "undecided", path))
                continue
            names = {cut: key for key, cut in modules[index][0].cuts.items()}
            example = {}
            for match in re.finditer(r"^\s*\\(cut_\d+)\s+\S+\s+\S+\s+([01])\s*$", text, re.M):
                example[names[match.group(1)]] = int(match.group(2))
            results.append((label, "failed", example))
        return results

    def prove(self, folder):
        """Proves every A0 net taken as equal to a B0 net, and every endpoint that the
        change reaches, and returns the counterexamples of those that fail."""
        netlist, values = self.patched()
        items = []
        seen = set()
        for net, names in self.claims:
            if (net, tuple(names)) not in seen:
                seen.add((net, tuple(names)))
                items.append(("B0 net %s as A0 %s" % (net, " ".join(names)), [(net, a0) for a0 in names]))
        for label, net, a0_net in self.points(netlist):
            items.append(("endpoint " + label, [(net, a0_net)]))

        failed = []
        for label, state, example in self.solve(items, netlist, folder):
            if state == "undecided":
                sys.exit("patch: proof of %s undecided (%s)" % (label, example))
            if state == "failed":
                failed.append((label, example))
        print("proof: %d of %d points differ (%s)" % (len(failed), len(items), os.path.join(self.folder, folder)))
        return failed

    def write(self, path, sources):
        braced = lambda items: " ".join("{%s}" % item for item in items)
        with open(path, "w") as out:
            out.write("# Generated by eco/b0/patch.py from %s and %s\n" % sources)
            out.write("set patch_registers {\n")
            for name in self.new_registers:
                out.write("  {%s}\n" % name)
            out.write("}\n")
            out.write("set patch_cells {\n")
            for name, master, pins in self.added:
                connections = " ".join("%s {%s}" % (pin, braced(c)) for pin, c in pins.items() if c)
                out.write("  {{%s} %s {%s}}\n" % (name, master, connections))
            out.write("}\n")
            out.write("set patch_moves {\n")
            for name, pin, connection in self.moved:
                out.write("  {{%s} %s {%s}}\n" % (name, pin, braced(connection)))
            out.write("}\n")
        print("patch: %d registers, %d gates, %d pins moved" % (
            len(self.new_registers), len(self.added) - len(self.new_registers), len(self.moved)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--a0", required=True, help="netlist of the A0 layout")
    parser.add_argument("--b0", required=True, help="synthesized B0 netlist")
    parser.add_argument("--changed", required=True, help="pattern of the new registers' names")
    parser.add_argument("--inserted", default="^scan_out", help="output ports that scan insertion rewired")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--attempts", type=int, default=10, help="patches tried before giving up")
    parser.add_argument("--fault", action="store_true",
                        help="keep only the first moved register pin of the proved patch, and prove that")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    a0 = Netlist(library).read(arguments.a0)
    b0 = Netlist(library).read(arguments.b0)

    # Each failed proof adds its counterexample to the patterns, and the
    # patch is made again.
    counterexamples = []
    for attempt in range(1, arguments.attempts + 1):
        print("attempt %d, %d counterexamples" % (attempt, len(counterexamples)))
        patch = Patch(a0, b0, re.compile(arguments.changed), arguments.inserted, arguments.patterns, counterexamples,
                      arguments.liberty, "%s.proofs/%d" % (arguments.out, attempt))
        patch.run()
        failed = patch.prove("endpoints")
        if not failed:
            break
        for label, example in failed:
            print("  differs: %s" % label)
            counterexamples.append(example)
    if failed:
        sys.exit("patch: not proved after %d attempts" % arguments.attempts)
    if not arguments.fault:
        patch.write(arguments.out, (arguments.a0, arguments.b0))
        return

    # Run 61's patch moved the arbiter flop's D pin alone. Random patterns
    # cannot tell such a patch from the right one, and the proof must.
    kept = [move for move in patch.moved if holds_state(patch.a0.cells[move[0]][0])][:1]
    if kept == patch.moved:
        kept = []
    print("fault: %d of %d moved pins kept" % (len(kept), len(patch.moved)))
    patch.moved = kept
    failed = patch.prove("fault")
    for label, example in failed:
        print("fault differs: %s" % label)
    if not failed:
        sys.exit("patch: the patch without its other moved pins was proved")


if __name__ == "__main__":
    main()
