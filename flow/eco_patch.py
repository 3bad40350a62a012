#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_patch.py    Functional patch from two synthesized netlists
# ------------------------------------------------------------------
"""Usage: eco_patch.py NEW_SYNTH ROUTED ROUTED_DEF PATCH PATTERN [PATTERN ...]

NEW_SYNTH is the flat netlist of the changed RTL, ROUTED and ROUTED_DEF the
netlist and DEF of the routed database. Registers that the routed design lacks
are added, and those that PATTERN names are checked for changed inputs. The
fan-in cone of each such input is copied from NEW_SYNTH, except where a routed
net is proved equal to one of its nets. The patch lists the cells to add and
the pins to connect, by name, for eco_clip.tcl to apply.
"""

import fnmatch
import os
import random
import re
import subprocess
import sys

# ==================================================================
# Netlist reading
# ==================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$\[\]\.]*|\d+'[bhd][0-9a-fA-F_xz]+|[(){},;.]")


def database_name(token):
    """An escaped identifier keeps its brackets as characters, which the database writes as \\[ and \\]."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    """Returns (ports, instances): ports maps each port bit to its direction,
    instances maps a name to (master, [(pin, [nets, MSB first])])."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        tokens = [database_name(token) for token in TOKEN.findall(statement)]
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            width = None
            names = tokens[1:]
            if statement.strip().split()[1].startswith("["):
                match = re.search(r"\[(\d+):(\d+)\]", statement)
                width = (int(match.group(1)), int(match.group(2)))
                names = [token for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*", statement.split("]", 1)[1])]
            for name in names:
                if name in (",",):
                    continue
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("wire", "assign", "module"):
            if head == "assign":
                raise SystemExit(f"{path}: assign statements are not handled")
            continue
        master, name = tokens[0], tokens[1]
        pins = []
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 1 < len(tokens):
                pin = tokens[index + 1]
                depth = 0
                nets = []
                index += 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ("{", "}", ","):
                        nets.append(token)
                    index += 1
                pins.append((pin, nets))
            index += 1
        instances[name] = (master, pins)
    return ports, instances


def read_liberty(liberty_files):
    """Output pins of each cell, and the function of each combinational output."""
    outputs = {}
    functions = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
            if match:
                pin = match.group(1).split("[")[0]
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    return outputs, functions


# ==================================================================
# Cell functions
# ==================================================================

def parse_function(text):
    """Liberty function to a tree: ('var', name), ('const', 0|1), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = expression()
            take()
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    def term():
        tree = primary()
        while peek() == "*":
            take()
            tree = ("and", tree, primary())
        return tree

    def xor_term():
        tree = term()
        while peek() == "^":
            take()
            tree = ("xor", tree, term())
        return tree

    def expression():
        tree = xor_term()
        while peek() == "+":
            take()
            tree = ("or", tree, xor_term())
        return tree

    return expression()


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


class Netlist:
    """Drivers and loads of each net bit."""

    def __init__(self, path, outputs):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for name, (master, pins) in self.instances.items():
            out_pins = outputs.get(master)
            if out_pins is None:
                raise SystemExit(f"{path}: no Liberty for {master}")
            for pin, nets in pins:
                width = len(nets)
                for position, net in enumerate(nets):
                    key = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    self.pin_net[(name, key)] = net
                    if pin in out_pins:
                        self.driver[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))

    def master(self, name):
        return self.instances[name][0]


# ==================================================================
# Logic of a netlist
# ==================================================================

def is_register(master):
    return re.match(r"sg13g2_s?dfrbp", master) is not None


def is_macro(master):
    return master.startswith("RM_")


class Logic:
    """Each net is a gate of other nets or a free variable: a register or macro
    output, a clock gate output or an input port, named alike in both netlists."""

    def __init__(self, netlist, outputs, functions):
        self.netlist = netlist
        self.gate = {}
        self.free = {}
        trees = {}
        for net, (name, pin) in netlist.driver.items():
            master = netlist.master(name)
            function = functions.get((master, pin))
            if is_register(master) or is_macro(master) or function is None or "IQ" in function:
                self.free[net] = f"{name}/{pin}"
                continue
            if (master, pin) not in trees:
                trees[(master, pin)] = parse_function(function)
            inputs = {}
            for input_pin, nets in netlist.instances[name][1]:
                if input_pin not in outputs[master]:
                    inputs[input_pin] = nets[0]
            self.gate[net] = (name, trees[(master, pin)], inputs)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.free[port] = f"port/{port}"
        self.values = {}

    def signature(self, net, width, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.free or current not in self.gate:
                key = self.free.get(current, f"undriven/{current}")
                self.values[current] = random.Random(key).getrandbits(width)
                stack.pop()
                continue
            inputs = self.gate[current][2]
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: self.values[input_net] for pin, input_net in inputs.items()}
            self.values[current] = evaluate(self.gate[current][1], values, mask)
            stack.pop()
        return self.values[net]

    def cone(self, net):
        """Gates of the fan-in cone, each after its inputs, and the free variables."""
        order = []
        free = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            if current not in self.gate:
                free.add(self.free.get(current, f"undriven/{current}"))
                continue
            stack.append((current, True))
            for input_net in self.gate[current][2].values():
                if input_net not in seen:
                    stack.append((input_net, False))
        return order, free


# ==================================================================
# Equivalence proofs
# ==================================================================

def smt_cone(logic, net, prefix, names, lines):
    order, free = logic.cone(net)
    for key in free:
        if key not in names:
            names[key] = f"v{len(names)}"
            lines.append(f"(declare-const {names[key]} Bool)")
    local = {}

    def ref(input_net):
        if input_net in local:
            return local[input_net]
        return names[logic.free.get(input_net, f"undriven/{input_net}")]

    for index, current in enumerate(order):
        _, tree, inputs = logic.gate[current]
        term = smt(tree, {pin: ref(input_net) for pin, input_net in inputs.items()})
        local[current] = f"{prefix}{index}"
        lines.append(f"(define-fun {prefix}{index} () Bool {term})")
    return ref(net)


def prove_equal(new_logic, new_net, routed_logic, routed_net, inverted):
    """True when the two nets are equal (or complementary) for every value of the free variables."""
    names = {}
    lines = []
    left = smt_cone(new_logic, new_net, "a", names, lines)
    right = smt_cone(routed_logic, routed_net, "b", names, lines)
    relation = f"(= {left} {right})" if inverted else f"(xor {left} {right})"
    lines.append(f"(assert {relation})")
    lines.append("(check-sat)")
    result = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(lines), capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        raise SystemExit(f"proof of {new_net} against {routed_net} undecided: {answer} {result.stderr.strip()}")
    return answer == "unsat"


# ==================================================================
# Placement of the routed design
# ==================================================================

def read_locations(def_path):
    locations = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1)
                locations[name] = (int(match.group(2)), int(match.group(3)))
    return locations


# ==================================================================
# Patch
# ==================================================================

WIDTH = 1024

# Liberty fanout limit of the kit's cells, which a reused net should keep to
MAX_FANOUT = 8


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    new_path, routed_path, def_path, patch_path = sys.argv[1:5]
    patterns = sys.argv[5:]
    sys.setrecursionlimit(100000)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    liberty = [os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
               os.path.join(kit, "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"),
               os.path.join(kit, "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")]
    outputs, functions = read_liberty(liberty)
    new = Netlist(new_path, outputs)
    routed = Netlist(routed_path, outputs)
    locations = read_locations(def_path)
    new_logic = Logic(new, outputs, functions)
    routed_logic = Logic(routed, outputs, functions)
    mask = (1 << WIDTH) - 1

    # Reusable routed nets by value: no ports, clocks or constants
    by_value = {}
    for net in sorted(routed.driver):
        name, pin = routed.driver[net]
        master = routed.master(name)
        if net in routed.ports or master.startswith(("sg13g2_tie", "sg13g2_slgcp")) or net.startswith("clknet"):
            continue
        value = routed_logic.signature(net, WIDTH, mask)
        if value in (0, mask):
            continue
        by_value.setdefault(value, []).append(net)

    # Registers added by the change, and inputs of the named registers whose function changed
    new_registers = []
    changed = []
    for name in sorted(new.instances):
        master = new.master(name)
        if not is_register(master):
            continue
        if name not in routed.instances:
            new_registers.append(name)
            continue
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        for pin, nets in new.instances[name][1]:
            if pin in outputs[master] or pin == "CLK":
                continue
            routed_net = routed.pin_net[(name, pin)]
            same = (new_logic.signature(nets[0], WIDTH, mask) == routed_logic.signature(routed_net, WIDTH, mask)
                    and prove_equal(new_logic, nets[0], routed_logic, routed_net, False))
            if not same:
                changed.append((name, pin))
    removed = sorted(name for name in routed.instances
                     if is_register(routed.master(name)) and name not in new.instances)
    if removed:
        raise SystemExit(f"registers removed by the change are not handled: {removed[:5]}")
    if not new_registers and not changed:
        raise SystemExit("no register is added and no named register changes")

    # Clock and reset of each new register from an existing register that shares both
    references = {}
    for name in new_registers:
        clock = new.pin_net[(name, "CLK")]
        reset = new.pin_net.get((name, "RESET_B"))
        prefix = name.rsplit(".", 1)[0] + "."
        candidates = sorted(other for other in new.instances
                            if other in routed.instances and is_register(new.master(other))
                            and new.pin_net.get((other, "CLK")) == clock
                            and new.pin_net.get((other, "RESET_B")) == reset)
        if not candidates:
            raise SystemExit(f"{name}: no existing register shares its clock and reset")
        candidates.sort(key=lambda other: not other.startswith(prefix))
        references[name] = candidates[0]

    # Loads of each routed net, antenna diodes aside, and those the patch adds
    loads = {net: sum(1 for name, _ in routed.loads.get(net, []) if routed.master(name) != "sg13g2_antennanp")
             for net in routed.driver}

    lines = []
    resolved = {}
    count = {"cells": 0, "ties": 0, "inverters": 0, "reused": 0, "proofs": 0}

    def distance(net, root):
        driver = routed.driver[net][0]
        if driver not in locations or root not in locations:
            return float("inf")
        (x0, y0), (x1, y1) = locations[driver], locations[root]
        return abs(x0 - x1) + abs(y0 - y1)

    def net_for(net, root):
        """The routed or new net that carries the new netlist's net, near the root register."""
        if net in resolved:
            return resolved[net]
        driver = new.driver.get(net)
        if driver is not None and driver[0] in routed.instances and driver[0] not in new_registers:
            master = new.master(driver[0])
            if is_register(master) or is_macro(master):
                return resolved.setdefault(net, routed.pin_net[driver])
        if net in new_logic.gate or net in new.ports:
            value = new_logic.signature(net, WIDTH, mask)
            for inverted, key in ((False, value), (True, mask ^ value)):
                candidates = sorted(by_value.get(key, []),
                                    key=lambda other: (loads[other] >= MAX_FANOUT, distance(other, root)))
                for candidate in candidates[:4]:
                    count["proofs"] += 1
                    if not prove_equal(new_logic, net, routed_logic, candidate, inverted):
                        continue
                    count["reused"] += 1
                    loads[candidate] += 1
                    if not inverted:
                        resolved[net] = candidate
                        return candidate
                    count["inverters"] += 1
                    cell = f"eco_clip_inv_{count['inverters']}"
                    target = f"eco_clip_inv_net_{count['inverters']}"
                    lines.append(f"cell {cell} sg13g2_inv_1 {root}")
                    lines.append(f"net {target}")
                    lines.append(f"pin {cell} Y {target}")
                    lines.append(f"pin {cell} A {candidate}")
                    resolved[net] = target
                    return target
        if driver is None:
            raise SystemExit(f"net {net} has no driver and no routed equal")
        name, pin = driver
        master = new.master(name)
        if is_register(master):
            if name not in new_registers:
                raise SystemExit(f"register output {net} of {name} has no routed net")
            return resolved.setdefault(net, net)
        if is_macro(master) or net not in new_logic.gate:
            raise SystemExit(f"net {net} driven by {name} has no routed equal")
        if master.startswith("sg13g2_tie"):
            count["ties"] += 1
            cell = f"eco_clip_tie_{count['ties']}"
            target = f"eco_clip_tie_net_{count['ties']}"
            lines.append(f"cell {cell} {master} {root}")
            lines.append(f"net {target}")
            lines.append(f"pin {cell} {pin} {target}")
            return target
        count["cells"] += 1
        cell = f"eco_clip_{count['cells']}"
        target = f"eco_clip_net_{count['cells']}"
        resolved[net] = target
        lines.append(f"cell {cell} {master} {root}")
        lines.append(f"net {target}")
        lines.append(f"pin {cell} {pin} {target}")
        for input_pin, input_net in new_logic.gate[net][2].items():
            lines.append(f"pin {cell} {input_pin} {net_for(input_net, root)}")
        return target

    # The output net of a new register is named after it, since synthesis may give it a name
    # that a routed net already has.
    routed_nets = set(routed.driver) | set(routed.loads) | set(routed.ports)
    for name in new_registers:
        q_net = new.pin_net[(name, "Q")]
        target = name.split("$")[0]
        if target in routed_nets:
            raise SystemExit(f"net name {target} of the new register {name} is taken in the routed design")
        lines.append(f"register {name} {new.master(name)} {references[name]}")
        lines.append(f"net {target}")
        lines.append(f"pin {name} Q {target}")
        resolved[q_net] = target
    for name in new_registers:
        lines.append(f"pin {name} D {net_for(new.pin_net[(name, 'D')], references[name])}")
    for name, pin in changed:
        lines.append(f"reconnect {name} {pin} {net_for(new.pin_net[(name, pin)], name)}")

    with open(patch_path, "w") as channel:
        channel.write(f"# generated by flow/eco_patch.py from {new_path} and {routed_path}\n")
        channel.write("\n".join(lines) + "\n")
    print(f"eco_patch: {len(new_registers)} new registers, {len(changed)} changed register inputs, "
          f"{count['cells']} logic cells, {count['inverters']} inverters and {count['ties']} tie cells to add, "
          f"{count['reused']} routed nets reused after {count['proofs']} proofs")
    for name, pin in changed:
        print(f"eco_patch: changed {name}/{pin}")
    for name in new_registers:
        print(f"eco_patch: new {name}, clock and reset as {references[name]}")


if __name__ == "__main__":
    main()
