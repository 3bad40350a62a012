#!/usr/bin/env python3
# ------------------------------------------------------------------
# async_flops.py    Flops that sample an asynchronous signal by design
# ------------------------------------------------------------------
"""Usage: async_flops.py NETLIST CONFIG OUT RTL_FILE ...

A synchronizer wrapper is an RTL module that instantiates kit flops
itself. In each wrapper a flop is a first stage when its D depends on an
input of the wrapper, or when its D is constant and an input clears it
(the first stage of a reset synchronizer). It is a later stage when its D
is the Q of a wrapper flop that an input clears asynchronously, because
that D then falls with the clear at any phase of its own clock.

Every instance of a wrapper is found in the flat netlist by its cell names,
and a later stage is listed only where its D is still driven from the
stage before it. The [[crossing]] entries of the sign-off configuration
are then held to the list: every gated_by flop must be listed, every flop
reached from a reset pin through buffers and inverters must be listed, and the Q of every
register of a synchroniser crossing must reach the D of a listed first
stage through gates. Any other outcome fails.

OUT holds one line for each listed flop: name, role and wrapper."""

import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402

KIT_CELL    = re.compile(r"sg13g2_\w+$")
FLOP        = re.compile(r"sg13g2_s?df\w+$")
BUFFER      = re.compile(r"sg13g2_(buf|dlygate|dlyhold)\w*$")
REPEATER    = re.compile(r"sg13g2_(buf|dlygate|dlyhold|inv)\w*$")
TIE         = re.compile(r"sg13g2_tie(hi|lo)\w*$")
CONSTANT    = re.compile(r"\d+'[bBhHdD][0-9a-fA-F]+$")
OUTPUTS     = ("Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO")
MAX_BUFFERS = 8
MAX_GATES   = 8


def fail(message):
    print("FAIL %s" % message)
    sys.exit(1)


# ==================================================================
# Wrapper templates from the RTL
# ==================================================================

class Cell:
    def __init__(self, kind, name, pins, conditional):
        self.kind = kind
        self.name = name
        self.pins = pins
        self.conditional = conditional


class Wrapper:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.assigns = {}
        self.cells = []
        self.roles = {}

    def flops(self):
        return [cell for cell in self.cells if FLOP.match(cell.kind)]

    def sources(self, expression, seen=None):
        """Identifiers that an expression depends on, through assigns."""
        seen = seen if seen is not None else set()
        found = set()
        for word in re.findall(r"[A-Za-z_]\w*", re.sub(r"\d+'[bBhHdD]\w+", " ", expression)):
            if word in seen:
                continue
            seen.add(word)
            found.add(word)
            if word in self.assigns:
                found |= self.sources(self.assigns[word], seen)
        return found

    def from_input(self, expression):
        return bool(self.sources(expression) & self.inputs)

    def classify(self):
        flops = self.flops()
        by_q = {cell.pins.get("Q"): cell for cell in flops}
        for cell in flops:
            data = cell.pins.get("D", "")
            clear = cell.pins.get("RESET_B", "")
            if self.from_input(data) or (CONSTANT.match(data) and self.from_input(clear)):
                self.roles[cell.name] = "first"
                continue
            before = by_q.get(data)
            if before is not None and self.from_input(before.pins.get("RESET_B", "")):
                self.roles[cell.name] = "later:" + before.name


def read_wrappers(paths):
    wrappers = []
    for path in paths:
        try:
            text = netlist.strip_comments(open(path).read())
        except OSError as error:
            fail("RTL file not readable (%s)" % error)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            body = match.group(2)
            if not re.search(r"\bsg13g2_s?df\w+\s+\w+\s*\(", body):
                continue
            wrapper = Wrapper(match.group(1))
            wrapper.inputs = set(re.findall(r"\binput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
            for name, expression in re.findall(r"\bwire\s+(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;]+);", body):
                wrapper.assigns[name] = expression
            for name, expression in re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", body):
                wrapper.assigns[name] = expression

            # Generate blocks name the cells inside them
            marks = [(item.start(), item.group(1) or "", item.group(0).startswith("begin"))
                     for item in re.finditer(r"\bbegin\s*:\s*(\w+)|\bbegin\b|\bend\b", body)]
            for cell in re.finditer(r"\b(sg13g2_\w+)\s+(\w+)\s*\((.*?)\)\s*;", body, flags=re.S):
                labels = []
                for position, label, opens in marks:
                    if position > cell.start():
                        break
                    if opens:
                        labels.append(label)
                    elif labels:
                        labels.pop()
                pins = {pin: value.strip() for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3))}
                name = ".".join([label for label in labels if label] + [cell.group(2)])
                wrapper.cells.append(Cell(cell.group(1), name, pins, bool(labels)))
            wrapper.classify()
            wrappers.append(wrapper)
    if not wrappers:
        fail("no RTL module instantiates kit flops, so no synchronizer wrapper was found")
    return wrappers


# ==================================================================
# Netlist
# ==================================================================

class Flat:
    def __init__(self, path):
        modules = netlist.read(path)
        self.top = netlist.top_module(modules, path)
        self.instances = {instance.name: instance for instance in self.top.instances}
        self.drivers = {}
        self.loads = {}
        for instance in self.top.instances:
            for pin, expression in instance.pins.items():
                bits = netlist.expand_bits(expression, self.top) if expression else []
                if len(bits) != 1:
                    continue
                if pin in OUTPUTS and KIT_CELL.match(instance.cell):
                    self.drivers[bits[0]] = (instance, pin)
                else:
                    self.loads.setdefault(bits[0], []).append((instance, pin))

    def net(self, instance, pin):
        expression = instance.pins.get(pin)
        if not expression:
            return None
        bits = netlist.expand_bits(expression, self.top)
        return bits[0] if len(bits) == 1 else None

    def constant(self, net):
        if net is None:
            return False
        if net.startswith("1'b"):
            return True
        driver = self.drivers.get(net)
        return driver is not None and bool(TIE.match(driver[0].cell))

    def through_buffers(self, net):
        """The net behind any buffers and delay cells that drive this one."""
        for _ in range(MAX_BUFFERS + 1):
            driver = self.drivers.get(net)
            if driver is None or not BUFFER.match(driver[0].cell):
                return net
            net = self.net(driver[0], "A")
        return net

    def reached(self, start, passes, depth):
        """(flop, pin) loads reached from a net through cells that passes() accepts."""
        found = set()
        seen = {start}
        front = [start]
        for _ in range(depth + 1):
            following = []
            for net in front:
                for instance, pin in self.loads.get(net, []):
                    if FLOP.match(instance.cell):
                        found.add((instance.name, pin))
                    elif passes(instance.cell):
                        for output in OUTPUTS:
                            out = self.net(instance, output)
                            if out is not None and out not in seen:
                                seen.add(out)
                                following.append(out)
            front = following
        return found


def match_wrappers(flat, wrappers):
    """{flop name: (role, wrapper)}, and notes on stages left out."""
    listed = {}
    notes = []
    owners = {}
    for wrapper in wrappers:
        fixed = [cell for cell in wrapper.cells if not cell.conditional]
        if not fixed:
            fail("wrapper %s has no cell outside a generate block to find it by" % wrapper.name)
        anchor = fixed[0].name
        prefixes = [name[:-len(anchor) - 1] for name in flat.instances if name.endswith("." + anchor)]
        for prefix in prefixes:
            present = all(prefix + "." + cell.name in flat.instances for cell in fixed)
            tied = all(flat.constant(flat.net(flat.instances[prefix + "." + cell.name], "D"))
                       for cell in fixed if FLOP.match(cell.kind) and CONSTANT.match(cell.pins.get("D", "")))
            if present and tied and (prefix not in owners or len(wrapper.cells) > len(owners[prefix].cells)):
                owners[prefix] = wrapper
    if not owners:
        fail("no instance of %s found in the netlist" % ", ".join(wrapper.name for wrapper in wrappers))

    # The wrapper with the most cells that fits a prefix owns it
    for prefix, wrapper in sorted(owners.items()):
        for cell in wrapper.flops():
            name = prefix + "." + cell.name
            instance = flat.instances.get(name)
            if instance is None:
                continue
            if not FLOP.match(instance.cell):
                fail("%s is %s, not a flop as in %s" % (name, instance.cell, wrapper.name))
            role = wrapper.roles.get(cell.name)
            if role is None:
                notes.append("%s not listed: %s gives it no asynchronous input" % (name, wrapper.name))
                continue
            if role.startswith("later:"):
                before = flat.instances.get(prefix + "." + role.split(":", 1)[1])
                data = flat.through_buffers(flat.net(instance, "D"))
                if before is None or data != flat.net(before, "Q"):
                    notes.append("%s not listed: its D is not driven by %s.Q" % (name, role.split(":", 1)[1]))
                    continue
                role = "later"
            listed[name] = (role, wrapper.name)
    return listed, notes


# ==================================================================
# Crossing list
# ==================================================================

def registers(flat, name):
    pattern = re.compile(r"%s(\[\d+\])?(\$\w*)?$" % re.escape(name))
    return [instance for instance_name, instance in flat.instances.items()
            if pattern.match(instance_name) and FLOP.match(instance.cell)]


def hold_crossings(flat, listed, path):
    try:
        crossings = tomllib.load(open(path, "rb")).get("crossing", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("crossing list not readable (%s)" % error)
    if not crossings:
        fail("no [[crossing]] entry in %s" % path)
    problems = []
    for crossing in crossings:
        scheme = crossing.get("scheme")
        for name in crossing.get("gated_by", []):
            if name not in listed:
                problems.append("%s, gated_by of a crossing, is not a listed synchronizer flop" % name)
        if scheme == "reset":
            for pin in crossing.get("from", []):
                if pin not in flat.top.ports:
                    problems.append("reset %s is no port of %s" % (pin, flat.top.name))
                    continue
                reached = flat.reached(pin, lambda cell: bool(REPEATER.match(cell)), MAX_BUFFERS)
                if not reached:
                    problems.append("reset %s reaches no flop through buffers and inverters" % pin)
                for flop, flop_pin in sorted(reached):
                    if flop not in listed:
                        problems.append("%s.%s takes reset %s and is in no synchronizer" % (flop, flop_pin, pin))
        elif scheme == "synchroniser":
            for name in crossing.get("from", []):
                found = registers(flat, name)
                if not found:
                    problems.append("register %s of a crossing not found" % name)
                for register in found:
                    reached = flat.reached(flat.net(register, "Q"), lambda cell: not FLOP.match(cell), MAX_GATES)
                    if not any(flop in listed and listed[flop][0] == "first" and pin == "D" for flop, pin in reached):
                        problems.append("%s reaches the D of no listed first stage" % register.name)
    return problems


def main(argv):
    if len(argv) < 5:
        sys.exit("usage: async_flops.py NETLIST CONFIG OUT RTL_FILE ...")
    path, config, output = argv[1:4]
    wrappers = read_wrappers(argv[4:])
    if not os.path.isfile(path):
        fail("netlist %s not found" % path)
    try:
        flat = Flat(path)
    except netlist.NetlistError as error:
        fail(str(error))

    listed, notes = match_wrappers(flat, wrappers)
    for wrapper in wrappers:
        roles = ", ".join("%s %s" % (name, role.split(":")[0]) for name, role in sorted(wrapper.roles.items()))
        print("wrapper %-18s %s" % (wrapper.name, roles or "no asynchronous input"))
    for note in notes:
        print(note)
    problems = hold_crossings(flat, listed, config)
    for problem in problems:
        print("FAIL %s" % problem)
    if problems:
        sys.exit(1)

    with open(output, "w") as handle:
        for name, (role, wrapper) in sorted(listed.items()):
            handle.write("%s %s %s\n" % (name, role, wrapper))
    counts = {}
    for role, wrapper in listed.values():
        counts[role] = counts.get(role, 0) + 1
    print("%d flops listed (%d first stages, %d later stages), crossings of %s held to them"
          % (len(listed), counts.get("first", 0), counts.get("later", 0), config))


if __name__ == "__main__":
    main(sys.argv)
