#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_locate.py: find a functional patch's pins by simulation
# ------------------------------------------------------------------
"""Finds where a functional patch goes in a gate netlist.

The spec names registers by their RTL names and a target function of
them, which the patch ANDs with the complement of a guard register. The
nets of the start netlist that carry the target (or its complement)
are found by simulating the combinational logic on random patterns.
Each load of those nets then either keeps its net or takes the patched
function, so that every register input, clock gate enable, macro input
and output of the start netlist equals that of the reference netlist
(the patched RTL, synthesized anew) on every pattern. Registers, macro
outputs and inputs take the same random values in both netlists, by
name; scan_en is 0. The result is written as Tcl for the layout's
patch script."""

import argparse
import fnmatch
import glob
import gzip
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
MACRO_PREFIX = "fakeram"


def fail(message):
    sys.exit("eco_locate: " + message)


# ------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------

def read_functions(patterns):
    functions = {}
    sequential = set()
    files = [name for pattern in patterns for name in sorted(glob.glob(pattern))]
    if not files:
        fail("no Liberty file matches " + " ".join(patterns))
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = match.group(1)
            if re.search(r'\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[(:]', body):
                sequential.add(cell)
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;'
                                   r'[^{}]*?function\s*:\s*"([^"]*)"', body):
                expression = pin.group(2).strip()
                if expression in ("0", "1"):
                    expression = "ZERO" if expression == "0" else "ONE"
                else:
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin.group(1)] = (
                    compile(expression, cell, "eval"), sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ZERO", "ONE"}))
    return functions, sequential


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, path, functions, sequential):
        with open(path) as handle:
            text = handle.read()
        self.functions = functions
        self.outputs = set()
        for declaration in re.finditer(r"\boutput\s+(\[(\d+):(\d+)\]\s*)?([\w\\]+)\s*;", text):
            name = declaration.group(4)
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.outputs.add("%s[%d]" % (name, bit))
            else:
                self.outputs.add(name)
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip()
                if net.startswith("{"):
                    parts = [part.strip().lstrip("\\").strip() for part in net[1:-1].split(",")]
                    for index, part in enumerate(parts):
                        pins["%s[%d]" % (pin, len(parts) - 1 - index)] = part
                else:
                    pins[pin] = net.lstrip("\\").strip()
            self.instances[name] = (master, pins)
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("Q", "QN", "GCLK") or (master.startswith(MACRO_PREFIX) and pin.startswith("rd_out")):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            fail("no instance read from " + path)
        self.sequential = sequential
        self.order = self.topological()

    def combinational(self, name):
        master = self.instances[name][0]
        return master in self.functions and master not in self.sequential and not master.startswith(MACRO_PREFIX)

    def topological(self):
        order = []
        state = {}
        for start in self.instances:
            if not self.combinational(start) or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if name in state:
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.instances[name]
                for pin, net in pins.items():
                    if pin in self.functions[master]:
                        continue
                    driver = self.drivers.get(net)
                    if driver and self.combinational(driver[0]):
                        if state.get(driver[0]) == 1:
                            fail("combinational loop through " + driver[0])
                        if driver[0] not in state:
                            stack.append((driver[0], False))
        return order

    def source_key(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return ("port", net), False
        name, pin = driver
        master = self.instances[name][0]
        if master in self.sequential and pin in ("Q", "QN") and not master.startswith("ICG"):
            return ("register", name), pin == "QN"
        return ("output", name, pin), False

    def simulate(self, randoms, overrides=None, base=None, cone=None):
        values = dict(base) if base is not None else {}
        if base is None:
            for net in sorted(set(self.drivers) | set(self.loads)):
                driver = self.drivers.get(net)
                if driver and self.combinational(driver[0]):
                    continue
                key, inverted = self.source_key(net)
                value = 0 if key == ("port", "scan_en") else randoms(key)
                values[net] = (~value & MASK) if inverted else value
            values["1'b0"] = 0
            values["1'b1"] = MASK
        overrides = overrides or {}
        for name in (cone if cone is not None else self.order):
            master, pins = self.instances[name]
            for pin, (code, inputs) in self.functions[master].items():
                scope = {"ZERO": 0, "ONE": MASK}
                for input_pin in inputs:
                    scope[input_pin] = overrides.get((name, input_pin), values[pins[input_pin]]) \
                        if (name, input_pin) in overrides else values[pins[input_pin]]
                values[pins[pin]] = eval(code, {}, scope) & MASK
        return values

    def observed(self, values, overrides=None):
        overrides = overrides or {}
        points = {}
        for name, (master, pins) in self.instances.items():
            if master.startswith("ICG"):
                points[("enable", name)] = overrides.get((name, "ENA"), values[pins["ENA"]])
            elif master.startswith(MACRO_PREFIX):
                for pin, net in pins.items():
                    if pin != "clk" and not pin.startswith("rd_out"):
                        points[("macro", name, pin)] = overrides.get((name, pin), values[net])
            elif master in self.sequential and "D" in pins:
                points[("register", name)] = overrides.get((name, "D"), values[pins["D"]])
        for net in self.outputs:
            if net in values:
                points[("output", net)] = values[net]
        return points

    def fanout_cone(self, pins):
        cone = set()
        stack = [name for name, pin in pins if self.combinational(name)]
        while stack:
            name = stack.pop()
            if name in cone:
                continue
            cone.add(name)
            for pin, net in self.instances[name][1].items():
                if pin in self.functions[self.instances[name][0]]:
                    for load, _ in self.loads.get(net, []):
                        if self.combinational(load) and load not in cone:
                            stack.append(load)
        return [name for name in self.order if name in cone]


# ------------------------------------------------------------------
# Patch search
# ------------------------------------------------------------------

def register_net(netlist, name):
    matches = [(instance, pins) for instance, (master, pins) in netlist.instances.items()
               if instance.split("$")[0] == name and ("Q" in pins or "QN" in pins)]
    if len(matches) != 1:
        fail("register %s matches %d flops" % (name, len(matches)))
    instance, pins = matches[0]
    return (pins["Q"], False) if "Q" in pins else (pins["QN"], True)


def read_spec(path):
    registers, targets, guards = {}, [], []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "register" and len(words) == 3:
                registers[words[1]] = words[2]
            elif words[0] == "target" and len(words) >= 3:
                targets.append((words[1], " ".join(words[2:])))
            elif words[0] == "guard" and len(words) == 3:
                guards.append((words[1], words[2]))
            else:
                fail("unread line in %s: %s" % (path, line.rstrip()))
    if len(targets) != 1 or len(guards) != 1:
        fail("the spec must name one target and one guard")
    return registers, targets[0], guards[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="start netlist (the released layout's)")
    parser.add_argument("--reference", required=True, help="the patched RTL, synthesized")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--ignore", nargs="*", default=[], help="outputs that the reference lacks, such as scan_out*")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions, sequential = read_functions(args.liberty)
    start = Netlist(args.netlist, functions, sequential)
    reference = Netlist(args.reference, functions, sequential)
    registers, (target_name, target_expression), (guard_name, guard_alias) = read_spec(args.spec)

    generator = random.Random(1)
    drawn = {}

    def randoms(key):
        if key not in drawn:
            drawn[key] = generator.getrandbits(WIDTH)
        return drawn[key]

    values = start.simulate(randoms)
    expected = reference.observed(reference.simulate(randoms))
    for key in [key for key in expected if key[0] == "output"]:
        if any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore):
            del expected[key]
    scope = {}
    for alias, name in registers.items():
        net, inverted = register_net(start, name)
        scope[alias] = (~values[net] & MASK) if inverted else values[net]
    if guard_alias not in scope:
        fail("guard %s names no register" % guard_name)
    target = eval(target_expression, {}, dict(scope)) & MASK
    patched = target & ~scope[guard_alias] & MASK

    # Nets that carry the target, and the loads that are not part of
    # its buffer tree
    carriers = {}
    for net, value in values.items():
        if value == target:
            carriers[net] = "positive"
        elif value == (~target & MASK):
            carriers[net] = "negative"
    carriers.pop("1'b0", None)
    carriers.pop("1'b1", None)
    if not carriers:
        fail("no net carries " + target_name)
    roots = []
    for net, polarity in sorted(carriers.items()):
        driver = start.drivers.get(net)
        inputs = [value for pin, value in start.instances[driver[0]][1].items() if pin != driver[1]] if driver else []
        if not any(value in carriers for value in inputs):
            roots.append((net, polarity))
    leaves = []
    for net, polarity in sorted(carriers.items()):
        for name, pin in start.loads.get(net, []):
            master, pins = start.instances[name]
            outputs = [pins[output] for output in functions.get(master, {}) if output in pins]
            if not (start.combinational(name) and outputs and all(output in carriers for output in outputs)):
                leaves.append((name, pin, polarity))

    def patched_value(polarity):
        return patched if polarity == "positive" else (~patched & MASK)

    def mismatches(chosen):
        overrides = {(name, pin): patched_value(polarity) for name, pin, polarity in chosen}
        cone = start.fanout_cone([(name, pin) for name, pin, _ in chosen])
        trial = start.simulate(randoms, overrides, base=values, cone=cone) if chosen else values
        observed = start.observed(trial, overrides)
        missing = [key for key in expected if key not in observed]
        if missing:
            fail("%d reference points are not in the start netlist, such as %s" % (len(missing), missing[0]))
        return {key for key, value in expected.items() if observed[key] != value}

    before = mismatches([])
    print("eco_locate: %s on %d nets, roots %s; %d loads; %d points differ from the reference" % (
        target_name, len(carriers), ", ".join("%s (%s)" % root for root in roots), len(leaves), len(before)))
    if not before:
        fail("the start netlist already equals the reference")

    # Each load is tried alone, then the useful ones together
    chosen = []
    for leaf in leaves:
        alone = mismatches([leaf])
        if alone < before:
            chosen.append(leaf)
    remaining = mismatches(chosen)
    changed = True
    while remaining and changed:
        changed = False
        for leaf in leaves:
            trial = [item for item in chosen if item != leaf] if leaf in chosen else chosen + [leaf]
            result = mismatches(trial)
            if len(result) < len(remaining):
                chosen, remaining, changed = trial, result, True
    if remaining:
        fail("%d points still differ, such as %s" % (len(remaining), sorted(remaining)[0]))
    print("eco_locate: %d of %d loads take the patched %s; every point equals the reference" % (
        len(chosen), len(leaves), target_name))

    guard_nets = {"positive": [], "negative": []}
    guard_value = scope[guard_alias]
    for net, value in values.items():
        if value == guard_value:
            guard_nets["positive"].append(net)
        elif value == (~guard_value & MASK):
            guard_nets["negative"].append(net)

    lines = ["# Written by scripts/eco_locate.py from %s, %s and %s" % (args.netlist, args.reference, args.spec),
             "set eco_roots {%s}" % " ".join("%s %s" % root for root in roots),
             "set eco_loads {%s}" % " ".join("{%s %s %s}" % leaf for leaf in chosen),
             "set eco_guard {positive {%s} negative {%s}}" % (" ".join(sorted(guard_nets["positive"])),
                                                            " ".join(sorted(guard_nets["negative"])))]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
