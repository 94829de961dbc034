#!/usr/bin/env python3
"""Reset-domain crossings in the flattened RTL of rxdma"""

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

RESET_PINS = ("core_rst_n", "pcie_rst_n")
CLOCK_PINS = ("core_clk", "pcie_clk")
HELD_LOW = ("scan_mode", "scan_en")
CLOCK_GATE = "sg13g2_slgcp_1"

ASYNC_RESET_FLOP = re.compile(r"^\$_DFFE?_([NP])([NP])([01])([NP]?)_$")
ASYNC_LOAD_FLOP = re.compile(r"^\$_ALDFFE?_([NP])([NP])([NP]?)_$")
SET_RESET_FLOP = re.compile(r"^\$_DFFSRE?_([NP])([NP])([NP])([NP]?)_$")
PLAIN_FLOP = re.compile(r"^\$_(?:DFF_[NP]|DFFE_[NP][NP]|SDFFC?E?_[NP][NP][01][NP]?)_$")


# Three-valued logic, None is unknown
def not3(a):
    return None if a is None else 1 - a


def and3(a, b):
    if a == 0 or b == 0:
        return 0
    if a is None or b is None:
        return None
    return 1


def or3(a, b):
    if a == 1 or b == 1:
        return 1
    if a is None or b is None:
        return None
    return 0


def xor3(a, b):
    if a is None or b is None:
        return None
    return a ^ b


def mux3(select, a, b):
    if select == 0:
        return a
    if select == 1:
        return b
    return a if a == b else None


GATES = {
    "$_BUF_": lambda v: v["A"],
    "$_NOT_": lambda v: not3(v["A"]),
    "$_AND_": lambda v: and3(v["A"], v["B"]),
    "$_OR_": lambda v: or3(v["A"], v["B"]),
    "$_XOR_": lambda v: xor3(v["A"], v["B"]),
    "$_XNOR_": lambda v: not3(xor3(v["A"], v["B"])),
    "$_NAND_": lambda v: not3(and3(v["A"], v["B"])),
    "$_NOR_": lambda v: not3(or3(v["A"], v["B"])),
    "$_ANDNOT_": lambda v: and3(v["A"], not3(v["B"])),
    "$_ORNOT_": lambda v: or3(v["A"], not3(v["B"])),
    "$_MUX_": lambda v: mux3(v["S"], v["A"], v["B"]),
}
CONSTANTS = {"0": 0, "1": 1}


class Flop:
    def __init__(self, name, source_file, clock, inputs, q):
        self.name = name
        self.source_file = source_file
        self.clock = clock
        self.inputs = inputs
        self.q = q
        # Async pins as (bit, active level, loaded value or bit)
        self.controls = []
        self.label = name
        self.root = None


# Instance paths and their source files, from a read that keeps the hierarchy.
# Its modules are named after the instance, as module$rxdma.path.
def instance_files(path):
    with open(path) as handle:
        design = json.load(handle)["modules"]
    files = {}
    for name, module in design.items():
        source = module.get("attributes", {}).get("src", "").split(":")[0]
        if name == "rxdma":
            files[""] = source
        elif "$rxdma." in name:
            files[name.split("$rxdma.", 1)[1]] = source
    if len(files) < 2:
        raise SystemExit("reset crossings: the hierarchy read names no instances")
    return files


def scope_file(files, name):
    scope = name
    while "." in scope:
        scope = scope.rsplit(".", 1)[0]
        if scope in files:
            return files[scope]
    return files[""]


# A register is named where it is declared, which is the file of its process.
# Its other names are ports along the way.
def bit_names(top, files):
    names = defaultdict(list)
    for name, net in top["netnames"].items():
        if net.get("hide_name", 0):
            continue
        width = len(net["bits"])
        source = scope_file(files, name)
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, str):
                label = name if width == 1 else f"{name}[{index + net.get('offset', 0)}]"
                names[bit].append((source, label))
    return names


def pick_name(candidates, source_file, fallback):
    own = [label for file, label in candidates if file == source_file]
    pool = own or [label for file, label in candidates]
    if not pool:
        return fallback
    return min(pool, key=lambda label: (label.count("."), len(label)))


def register_of(label):
    return re.sub(r"\[\d+\]$", "", label)


class Netlist:
    def __init__(self, top, names):
        self.ports = {}
        for name, port in top["ports"].items():
            for bit in port["bits"]:
                if not isinstance(bit, str):
                    self.ports[bit] = name
        self.driver = {}
        self.loads = defaultdict(list)
        self.flops = []
        self.clock_gates = {}
        self.boxes = []
        unknown = set()

        for name, cell in top["cells"].items():
            kind = cell["type"]
            pins = {pin: bits[0] for pin, bits in cell["connections"].items() if len(bits) == 1}
            reset = ASYNC_RESET_FLOP.match(kind)
            load = ASYNC_LOAD_FLOP.match(kind)
            set_reset = SET_RESET_FLOP.match(kind)
            if kind in GATES:
                self.driver[pins["Y"]] = ("gate", kind, pins)
                for pin, bit in pins.items():
                    if pin != "Y":
                        self.loads[bit].append(("gate", name))
            elif reset or load or set_reset or PLAIN_FLOP.match(kind):
                inputs = [pins[pin] for pin in ("D", "E") if pin in pins]
                if kind.startswith("$_SDFF"):
                    inputs.append(pins["R"])
                source = cell.get("attributes", {}).get("src", "").split(":")[0]
                flop = Flop(name, source, pins["C"], inputs, pins["Q"])
                if reset:
                    flop.controls.append((pins["R"], 1 if reset.group(2) == "P" else 0, int(reset.group(3))))
                elif load:
                    loaded = CONSTANTS.get(pins["AD"], pins["AD"])
                    flop.controls.append((pins["L"], 1 if load.group(2) == "P" else 0, loaded))
                elif set_reset:
                    flop.controls.append((pins["S"], 1 if set_reset.group(2) == "P" else 0, 1))
                    flop.controls.append((pins["R"], 1 if set_reset.group(3) == "P" else 0, 0))
                flop.label = pick_name(names.get(flop.q, []), source, name)
                self.flops.append(flop)
                self.driver[flop.q] = ("flop", flop)
                for bit in inputs:
                    self.loads[bit].append(("flop", flop))
                for control in flop.controls:
                    self.loads[control[0]].append(("control", name))
            elif kind == CLOCK_GATE:
                self.clock_gates[pins["GCLK"]] = pins
                self.loads[pins["GATE"]].append(("clock gate", name))
            elif not kind.startswith("$"):
                self.boxes.append((name, cell))
                for pin, direction in cell["port_directions"].items():
                    for bit in cell["connections"][pin]:
                        if direction == "output":
                            self.driver[bit] = ("box", name)
                        else:
                            self.loads[bit].append(("box", name))
            else:
                unknown.add(kind)
        if unknown:
            raise SystemExit(f"reset crossings: cell types not handled: {', '.join(sorted(unknown))}")

        self.async_flops = [flop for flop in self.flops if flop.controls]
        if not self.async_flops:
            raise SystemExit("reset crossings: no flop has an asynchronous reset, so nothing was checked")
        self.index = {flop.name: index for index, flop in enumerate(self.async_flops)}

        lost = []
        for flop in self.flops:
            flop.gates = []
            flop.root = self.clock_root(flop.clock, flop.gates)
            if flop.root not in CLOCK_PINS:
                lost.append(flop.label)
        if lost:
            raise SystemExit(f"reset crossings: {len(lost)} flops reach no clock pin, first {lost[0]}")

    # Clock pin of a flop, through buffers, scan muxes and clock gates. The
    # gate's enable is collected, since it acts as the flop's enable.
    def clock_root(self, bit, gates):
        for _ in range(64):
            if bit in self.ports:
                return self.ports[bit]
            if bit in self.clock_gates:
                gates.append(self.clock_gates[bit]["GATE"])
                bit = self.clock_gates[bit]["CLK"]
                continue
            entry = self.driver.get(bit)
            if entry is None or entry[0] != "gate":
                return None
            if entry[1] in ("$_BUF_", "$_NOT_"):
                bit = entry[2]["A"]
                continue
            roots = set()
            for pin, source in entry[2].items():
                if pin != "Y":
                    root = self.clock_root(source, gates)
                    if root in CLOCK_PINS:
                        roots.add(root)
            return roots.pop() if len(roots) == 1 else None
        return None

    def evaluate(self, bit, inputs, state, memo):
        stack = [bit]
        while stack:
            now = stack[-1]
            if isinstance(now, str):
                memo[now] = CONSTANTS.get(now)
            if now in memo:
                stack.pop()
                continue
            if now in self.ports:
                memo[now] = inputs.get(self.ports[now])
                stack.pop()
                continue
            entry = self.driver.get(now)
            if entry is None or entry[0] == "box":
                memo[now] = None
                stack.pop()
                continue
            if entry[0] == "flop":
                memo[now] = state.get(entry[1].name)
                stack.pop()
                continue
            pins = entry[2]
            waiting = [source for pin, source in pins.items() if pin != "Y" and source not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[now] = GATES[entry[1]]({pin: memo[source] for pin, source in pins.items() if pin != "Y"})
            stack.pop()
        return memo[bit]


# Flops whose async pins the given reset pins assert, found by settling the
# reset network from its running state. Each flop that drives an async pin is
# a reset generator and holds the opposite of its reset value while running.
def reset_closure(netlist, pins_low):
    tree = set()
    for flop in netlist.async_flops:
        stack = [control[0] for control in flop.controls]
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            entry = netlist.driver.get(bit)
            if entry is None or entry[0] == "box":
                continue
            if entry[0] == "flop":
                tree.add(entry[1].name)
                continue
            stack.extend(source for pin, source in entry[2].items() if pin != "Y")
    state = {}
    for flop in netlist.async_flops:
        if flop.name in tree:
            value = flop.controls[0][2]
            if not isinstance(value, int):
                raise SystemExit(f"reset crossings: reset generator {flop.label} loads a value that is not constant")
            state[flop.name] = 1 - value

    inputs = {pin: 1 for pin in RESET_PINS}
    inputs.update({pin: 0 for pin in HELD_LOW})
    inputs.update({pin: 0 for pin in pins_low})
    cleared = {}
    for _ in range(32):
        memo = {}
        changed = False
        unsure = set()
        for flop in netlist.async_flops:
            for control in flop.controls:
                level = netlist.evaluate(control[0], inputs, state, memo)
                if level is None:
                    unsure.add(flop.name)
                elif level == control[1] and flop.name not in cleared:
                    cleared[flop.name] = control[0]
                    value = control[2]
                    if not isinstance(value, int):
                        value = netlist.evaluate(value, inputs, state, memo)
                    if state.get(flop.name, "unset") != value:
                        state[flop.name] = value
                        changed = True
        if not changed:
            return cleared, unsure - set(cleared)
    raise SystemExit("reset crossings: the reset network does not settle")


# Async-reset flops in the logic cone of every bit, as integers used as bit
# sets. Logic that the held scan pins make constant is left out, so scan
# multiplexers do not join the functional paths.
def source_sets(netlist):
    constant = {}
    held = {pin: 0 for pin in HELD_LOW}
    memo = {}

    def sources(bit):
        stack = [bit]
        while stack:
            now = stack[-1]
            if isinstance(now, str) or now in memo:
                stack.pop()
                continue
            entry = netlist.driver.get(now)
            if entry is None or entry[0] == "box":
                memo[now] = 0
                stack.pop()
                continue
            if entry[0] == "flop":
                flop = entry[1]
                memo[now] = 1 << netlist.index[flop.name] if flop.name in netlist.index else 0
                stack.pop()
                continue
            if netlist.evaluate(now, held, {}, constant) is not None:
                memo[now] = 0
                stack.pop()
                continue
            pins = entry[2]
            used = [source for pin, source in pins.items() if pin != "Y" and not isinstance(source, str)]
            if entry[1] == "$_MUX_":
                select = netlist.evaluate(pins["S"], held, {}, constant)
                if select is not None:
                    used = [pins["B"] if select else pins["A"]]
            waiting = [source for source in used if source not in memo and not isinstance(source, str)]
            if waiting:
                stack.extend(waiting)
                continue
            value = 0
            for source in used:
                if not isinstance(source, str):
                    value |= memo[source]
            memo[now] = value
            stack.pop()
        return 0 if isinstance(bit, str) else memo[bit]

    fanin = {}
    for flop in netlist.flops:
        value = 0
        for bit in flop.inputs + flop.gates:
            value |= sources(bit)
        fanin[flop.name] = value
    box_fanin = defaultdict(int)
    for name, cell in netlist.boxes:
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                for bit in cell["connections"][pin]:
                    box_fanin[name] |= sources(bit)
    return fanin, box_fanin


# The first flop of a two-flop synchronizer: its only load is the data pin of
# one flop of the same clock, which resolves a capture in the window.
def first_stage(netlist, flop):
    loads = netlist.loads.get(flop.q, [])
    if len(loads) != 1 or loads[0][0] != "flop":
        return False
    second = loads[0][1]
    return second.root == flop.root and second.inputs[0] == flop.q and len(second.inputs) == 1


def read_waivers(path):
    waivers = []
    if path is None:
        return waivers
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 3)
            if len(fields) < 4:
                raise SystemExit(f"reset crossings: waiver line {number} needs a pin, two registers and a reason")
            waivers.append({"pin": fields[0], "source": fields[1], "sink": fields[2], "reason": fields[3],
                            "used": 0})
    return waivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hierarchy", help="JSON of a read that keeps the hierarchy, for register names")
    parser.add_argument("netlist", help="JSON of the flattened, fine-grained netlist")
    parser.add_argument("--waivers", help="pin, source and sink register patterns, and a reason, per line")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        design = json.load(handle)
    if "rxdma" not in design["modules"]:
        raise SystemExit("reset crossings: no module rxdma in the netlist")
    top = design["modules"]["rxdma"]
    netlist = Netlist(top, bit_names(top, instance_files(arguments.hierarchy)))
    names = {bit: pick_name(candidates, None, str(bit)) for bit, candidates in bit_names(top, {"": ""}).items()}
    waivers = read_waivers(arguments.waivers)

    idle, idle_unsure = reset_closure(netlist, ())
    if idle or idle_unsure:
        first = next(flop.label for flop in netlist.async_flops if flop.name in idle or flop.name in idle_unsure)
        raise SystemExit(f"reset crossings: async pins asserted with both reset pins high, first at {first}")
    fanin, box_fanin = source_sets(netlist)

    print("Reset-domain crossings of rxdma, flattened RTL with scan_mode and scan_en low")
    print(f"{len(netlist.flops)} flops, {len(netlist.async_flops)} with an asynchronous reset")
    print()

    # A flop that the reset clears and that reaches, through logic, a flop of
    # the same clock that the reset leaves running is a finding. The pin can
    # fall in the window of that flop's edge, which then keeps a mix of old
    # and cleared bits.
    findings = {}
    synchronized = {}
    skipped = {}
    for pin in RESET_PINS:
        cleared, unsure = reset_closure(netlist, (pin,))
        nets = defaultdict(int)
        for flop in netlist.async_flops:
            if flop.name in cleared:
                nets[names.get(cleared[flop.name], str(cleared[flop.name]))] += 1
        print(f"{pin} alone asserts the async pins of {len(cleared)} flops through these nets:")
        for net, count in sorted(nets.items(), key=lambda item: -item[1]):
            print(f"  {net:56s} {count:6d}")
        if unsure:
            print(f"  {len(unsure)} flops have an async pin that this reset leaves unknown, taken as not reset")
        print()

        mask = 0
        for name in cleared:
            mask |= 1 << netlist.index[name]
        pairs = defaultdict(int)
        synchronized[pin] = defaultdict(int)
        counts = defaultdict(int)
        for flop in netlist.flops:
            reach = fanin[flop.name] & mask
            while reach:
                low = reach & -reach
                source = netlist.async_flops[low.bit_length() - 1]
                reach ^= low
                if source.root != flop.root:
                    counts["other clock"] += 1
                elif not flop.controls:
                    counts["no reset"] += 1
                elif flop.name in cleared:
                    continue
                elif first_stage(netlist, flop) and bin(fanin[flop.name]).count("1") == 1:
                    synchronized[pin][(register_of(source.label), register_of(flop.label))] += 1
                else:
                    pairs[(register_of(source.label), register_of(flop.label))] += 1
        for reach in box_fanin.values():
            counts["SRAM"] += bin(reach & mask).count("1")
        findings[pin] = pairs
        skipped[pin] = counts

    total = 0
    for pin in RESET_PINS:
        open_pairs = []
        for (source, sink), bits in sorted(findings[pin].items(), key=lambda item: (item[0][1], item[0][0])):
            waiver = next((entry for entry in waivers if entry["pin"] == pin
                           and fnmatch.fnmatchcase(source, entry["source"])
                           and fnmatch.fnmatchcase(sink, entry["sink"])), None)
            if waiver:
                waiver["used"] += 1
            else:
                open_pairs.append((source, sink, bits))
        print(f"Crossings at {pin} alone: {len(open_pairs)} register pairs")
        by_sink = defaultdict(list)
        for source, sink, bits in open_pairs:
            by_sink[sink].append(source)
        for sink, sources in by_sink.items():
            print(f"  {sink} from {', '.join(sources)}")
        for (source, sink), bits in sorted(synchronized[pin].items()):
            print(f"  synchronized, not counted: {source} into {sink}")
        counts = skipped[pin]
        print(f"  Skipped flop pairs: {counts['no reset']} into flops with no reset, {counts['SRAM']} into SRAM pins, "
              f"{counts['other clock']} into flops of the other clock")
        print()
        total += len(open_pairs)

    for entry in waivers:
        if entry["used"]:
            print(f"Waived at {entry['pin']}: {entry['used']} pairs from {entry['source']} into {entry['sink']}. "
                  f"{entry['reason']}")
    stale = [entry for entry in waivers if not entry["used"]]
    for entry in stale:
        print(f"Waiver matches nothing: {entry['pin']} {entry['source']} {entry['sink']}")
    if total or stale:
        print(f"RDC FAIL: {total} register pairs where a flop cleared by one reset feeds a flop that this reset "
              f"does not assert" + (f", {len(stale)} waivers that match nothing" if stale else ""))
        return 1
    print("RDC PASS: no flop cleared by one reset feeds a flop with an asynchronous reset that it does not assert")
    return 0


if __name__ == "__main__":
    sys.exit(main())
