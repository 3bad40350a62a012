#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_spare_patch.py    Metal-only patch onto spare cells
# ------------------------------------------------------------------
"""Usage: eco_spare_patch.py NEW_SYNTH ROUTED ROUTED_DEF PATCH REPORT PATTERN [PATTERN ...]

NEW_SYNTH is the flat netlist of the changed RTL, ROUTED and ROUTED_DEF the
netlist and DEF of the routed database with its spare clusters. The inputs of
the registers that PATTERN names are compared, and each group of changed
inputs is mended at one net of the routed design: the pins of that net whose
fan-out reaches only the group are moved to a new net, which spare gates
(NAND2, NOR2 and inverters) build from routed nets. The patch names the spare
cells, the pins cut from their tie cells and the pins moved, for
eco_clear_on_read.tcl to apply. Every mended input is then proved equal to the
new netlist's.
"""

import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import (Logic, Netlist, evaluate, fnmatch, is_register, read_liberty,  # noqa: E402
                       read_locations, smt)

# Liberty fanout limit of the kit's cells
MAX_FANOUT = 8

# Largest mending network, in spare gates
MAX_GATES = 5

# Divisors are routed nets whose driver lies this close to the mended net's driver (um)
DIVISOR_REACH = 400.0

# Cluster cells that the mending may take, by function
SPARE_KINDS = {"nand": "sg13g2_nand2_2", "nor": "sg13g2_nor2_2", "inv": "sg13g2_inv_2"}


# ==================================================================
# Values of nets under a set of input patterns
# ==================================================================

class Simulator:
    """Bit-parallel values of every net of one netlist, one bit a pattern."""

    def __init__(self, logic, free_values, mask):
        self.logic = logic
        self.free_values = free_values
        self.mask = mask
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.logic.gate:
                self.values[current] = self.free_values(self.logic.free.get(current, f"undriven/{current}"))
                stack.pop()
                continue
            _, tree, inputs = self.logic.gate[current]
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: self.values[input_net] for pin, input_net in inputs.items()}
            self.values[current] = evaluate(tree, values, self.mask)
            stack.pop()
        return self.values[net]

    def value_with(self, net, override, touched):
        """A net's value with some load pins forced, recomputing only the touched nets."""
        cache = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current not in touched or current not in self.logic.gate:
                cache[current] = self.value(current)
                stack.pop()
                continue
            name, tree, inputs = self.logic.gate[current]
            values, missing = {}, []
            for pin, input_net in inputs.items():
                if (name, pin) in override:
                    values[pin] = override[(name, pin)]
                elif input_net in cache:
                    values[pin] = cache[input_net]
                elif input_net in touched and input_net in self.logic.gate:
                    missing.append(input_net)
                else:
                    values[pin] = self.value(input_net)
            if missing:
                stack.extend(missing)
                continue
            cache[current] = evaluate(tree, values, self.mask)
            stack.pop()
        return cache[net]


# ==================================================================
# Proofs
# ==================================================================

def smt_cone(logic, net, prefix, names, lines, override=None):
    """Definitions of a net's fan-in cone. override maps (instance, pin) to an SMT term."""
    order, free = logic.cone(net)
    for key in sorted(free):
        if key not in names:
            names[key] = f"v{len(names)}"
            lines.append(f"(declare-const {names[key]} Bool)")
    local = {}

    def ref(input_net):
        if input_net in local:
            return local[input_net]
        return names[logic.free.get(input_net, f"undriven/{input_net}")]

    for index, current in enumerate(order):
        name, tree, inputs = logic.gate[current]
        terms = {}
        for pin, input_net in inputs.items():
            if override and (name, pin) in override:
                terms[pin] = override[(name, pin)]
            else:
                terms[pin] = ref(input_net)
        local[current] = f"{prefix}{index}"
        lines.append(f"(define-fun {prefix}{index} () Bool {smt(tree, terms)})")
    return ref(net)


def run_z3(lines, get_values=None):
    script = list(lines) + ["(check-sat)"]
    if get_values:
        script.append("(get-value (" + " ".join(get_values) + "))")
    result = subprocess.run(["z3", "-in", "-T:300"], input="\n".join(script), capture_output=True, text=True)
    answer = result.stdout.strip().split("\n")[0] if result.stdout.strip() else ""
    if answer not in ("sat", "unsat"):
        raise SystemExit(f"proof undecided: {result.stdout.strip()[:200]} {result.stderr.strip()[:200]}")
    model = {}
    if answer == "sat" and get_values:
        for variable, value in re.findall(r"\((v\d+) (true|false)\)", result.stdout):
            model[variable] = value == "true"
    return answer == "unsat", model


def network_term(network, literal_term):
    """SMT term of a mending network built from divisor terms."""
    def term(node):
        kind = node[0]
        if kind == "lit":
            base = literal_term(node[1])
            return f"(not {base})" if node[2] else base
        if kind == "inv":
            return f"(not {term(node[1])})"
        if kind == "nand":
            return f"(not (and {term(node[1])} {term(node[2])}))"
        return f"(not (or {term(node[1])} {term(node[2])}))"
    return term(network)


# ==================================================================
# Mending networks
# ==================================================================

def network_gates(node):
    """Spare gates of a network: a literal's inversion costs an inverter."""
    kind = node[0]
    if kind == "lit":
        return ["inv"] if node[2] else []
    gates = [kind]
    for child in node[1:]:
        gates += network_gates(child)
    return gates


def find_network(onset, offset, divisors, budget, first=(), breadth=16):
    """A small NAND2/NOR2/INV network over divisor literals that is 1 on onset and 0 on offset.
    Each level tries the literals of the nets in first, which the mended net's old value is,
    then the few literals that settle most of what is left, with the smallest budget first."""
    literals = {}
    for net, value, loads in sorted(divisors, key=lambda item: (item[2], item[0])):
        for inverted in (False, True):
            key = ~value if inverted else value
            if key not in literals:
                literals[key] = (("lit", net, inverted), int(inverted))
    literals = [(node, value, cost) for value, (node, cost) in literals.items()]

    def count(bits):
        return bin(bits).count("1")

    def solve(on, off, budget):
        for node, value, cost in literals:
            if cost <= budget and (on & ~value) == 0 and (off & value) == 0:
                if cost == 0:
                    return node, 0
        for node, value, cost in literals:
            if cost == 1 and budget >= 1 and (on & ~value) == 0 and (off & value) == 0:
                return node, 1
        if budget < 1:
            return None
        options = []
        # t = NAND(x, y): both are 1 where t is 0, and y is 0 where t is 1 and x is 1
        for node, value, cost in literals:
            if (off & ~value) == 0 and (on & ~value) != 0:
                options.append((count(on & value), cost, "nand", node, off, on & value))
        # t = NOR(x, y): both are 0 where t is 1, and y is 1 where t is 0 and x is 0
        for node, value, cost in literals:
            if (on & value) == 0 and (off & value) != 0:
                options.append((count(off & ~value), cost, "nor", node, off & ~value, on))
        options.sort(key=lambda option: (option[3][1] not in first, option[0], option[1]))
        best = None
        for _, cost, kind, node, on_rest, off_rest in options[:breadth]:
            if cost + 1 > budget:
                continue
            rest = solve(on_rest, off_rest, budget - 1 - cost)
            if rest is not None:
                total = cost + 1 + rest[1]
                if best is None or total < best[1]:
                    best = ((kind, node, rest[0]), total)
        return best

    for limit in range(budget + 1):
        found = solve(onset, offset, limit)
        if found is not None:
            return found
    return None


def prove_network(routed_logic, new_logic, new, routed, group, pins, network):
    """Every input of the group, with the moved pins on the network, equals the new netlist's."""
    names, proof = {}, []
    literal_defs = {}

    def literal_term(divisor):
        if divisor not in literal_defs:
            literal_defs[divisor] = smt_cone(routed_logic, divisor, f"d{len(literal_defs)}_", names, proof)
        return literal_defs[divisor]

    proof.append(f"(define-fun mended () Bool {network_term(network, literal_term)})")
    override = {pin: "mended" for pin in pins}
    checks = []
    for index, name in enumerate(group):
        left = smt_cone(new_logic, new.pin_net[(name, "D")], f"n{index}_", names, proof)
        if (name, "D") in override:
            right = "mended"
        else:
            right = smt_cone(routed_logic, routed.pin_net[(name, "D")], f"r{index}_", names, proof, override)
        checks.append(f"(xor {left} {right})")
    proof.append("(assert (or " + " ".join(checks) + "))")
    equal, _ = run_z3(proof)
    return equal


# ==================================================================
# Patch
# ==================================================================

def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)
    new_path, routed_path, def_path, patch_path, report_path = sys.argv[1:6]
    patterns = sys.argv[6:]
    sys.setrecursionlimit(100000)
    random.seed(1)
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
    report = []

    def say(text):
        print(text)
        report.append(text)

    # Registers: the spare flops are the routed design's own and have no twin in the new netlist
    missing = sorted(name for name in routed.instances
                     if is_register(routed.master(name)) and name not in new.instances
                     and not name.startswith("spare_"))
    added = sorted(name for name in new.instances if is_register(new.master(name)) and name not in routed.instances)
    if missing or added:
        raise SystemExit(f"a metal-only change keeps every register: removed {missing[:5]}, added {added[:5]}")

    # ==================================================================
    # Changed register inputs
    # ==================================================================

    width = 1024
    mask = (1 << width) - 1
    seeds = {}

    def uniform(key):
        if key not in seeds:
            seeds[key] = random.Random(key).getrandbits(width)
        return seeds[key]

    new_sim = Simulator(new_logic, uniform, mask)
    routed_sim = Simulator(routed_logic, uniform, mask)
    changed = []
    for name in sorted(new.instances):
        master = new.master(name)
        if not is_register(master) or not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        new_net = new.pin_net[(name, "D")]
        routed_net = routed.pin_net[(name, "D")]
        if new_sim.value(new_net) != routed_sim.value(routed_net):
            changed.append(name)
            continue
        names, lines = {}, []
        left = smt_cone(new_logic, new_net, "a", names, lines)
        right = smt_cone(routed_logic, routed_net, "b", names, lines)
        lines.append(f"(assert (xor {left} {right}))")
        equal, _ = run_z3(lines)
        if not equal:
            changed.append(name)
    if not changed:
        raise SystemExit("no named register input changes")
    say(f"changed register inputs: {len(changed)}")
    for name in changed:
        say(f"  {name}/D")

    # ==================================================================
    # Patterns: counterexamples of each changed input and their neighbours
    # ==================================================================

    examples = []
    for name in changed:
        names, lines = {}, []
        left = smt_cone(new_logic, new.pin_net[(name, "D")], "a", names, lines)
        right = smt_cone(routed_logic, routed.pin_net[(name, "D")], "b", names, lines)
        lines.append(f"(assert (xor {left} {right}))")
        variables = sorted(names.values(), key=lambda text: int(text[1:]))
        keys = {variable: key for key, variable in names.items()}
        blocks = []
        for _ in range(6):
            _, model = run_z3(lines + blocks, variables)
            if not model:
                break
            examples.append({keys[variable]: value for variable, value in model.items()})
            chosen = random.sample(variables, min(12, len(variables)))
            blocks.append("(assert (not (and " + " ".join(v if model[v] else f"(not {v})" for v in chosen) + ")))")
    neighbours = 48
    width = 1024 + len(examples) * neighbours
    mask = (1 << width) - 1
    values_of = {}
    generator = random.Random(2)

    def patterned(key):
        if key in values_of:
            return values_of[key]
        value = random.Random(key).getrandbits(1024)
        position = 1024
        for example in examples:
            bit = example.get(key)
            for copy in range(neighbours):
                if bit is None or (copy and generator.random() < 0.08):
                    bit_value = generator.getrandbits(1)
                else:
                    bit_value = int(bit)
                value |= bit_value << position
                position += 1
        values_of[key] = value
        return value

    new_sim = Simulator(new_logic, patterned, mask)
    routed_sim = Simulator(routed_logic, patterned, mask)
    targets = {name: new_sim.value(new.pin_net[(name, "D")]) for name in changed}
    mismatch = {name: targets[name] ^ routed_sim.value(routed.pin_net[(name, "D")]) for name in changed}
    say(f"patterns: 1024 random and {len(examples)} counterexamples with {neighbours - 1} neighbours each")

    # Groups of inputs that differ in shared patterns
    groups = []
    for name in changed:
        joined = [group for group in groups if any(mismatch[name] & mismatch[other] for other in group)]
        merged = [name]
        for group in joined:
            merged += group
            groups.remove(group)
        groups.append(sorted(merged))

    # ==================================================================
    # Structure of the routed design
    # ==================================================================

    gate_of_instance = {}
    for net, (instance, tree, inputs) in routed_logic.gate.items():
        gate_of_instance[instance] = net
    real_loads = {net: [(name, pin) for name, pin in routed.loads.get(net, []) if routed.master(name) != "sg13g2_antennanp"]
                  for net in set(routed.driver) | set(routed.loads)}

    def fanout_registers(pins):
        """Registers (with input pin) and ports reached from load pins through logic, and the nets passed."""
        reached, nets = set(), set()
        stack = list(pins)
        while stack:
            name, pin = stack.pop()
            output = gate_of_instance.get(name)
            if output is None:
                reached.add((name, pin))
                continue
            if output in nets:
                continue
            nets.add(output)
            stack.extend(real_loads.get(output, []))
            if output in routed.ports:
                reached.add(("port", output))
        return reached, nets

    def location(instance):
        return locations.get(instance)

    def um(a, b):
        return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / 1000.0

    # Spare cells, by cluster
    clusters = {}
    for name in routed.instances:
        match = re.match(r"(spare_\d+_\d+)_(\w+?)\d+$", name)
        if match and name in locations:
            clusters.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    for cells in clusters.values():
        for kind in cells:
            cells[kind].sort()
    used = set()

    # ==================================================================
    # Mending of each group
    # ==================================================================

    lines = [f"# generated by flow/eco_spare_patch.py from {new_path} and {routed_path}"]
    mended = []
    for group_index, group in enumerate(groups):
        group_set = set(group)
        group_pins = {(name, "D") for name in group}
        wrong = 0
        for name in group:
            wrong |= mismatch[name]

        # Candidate nets: the fan-in of the group's inputs, nearest first
        candidates = []
        seen = set()
        frontier = [routed.pin_net[(name, "D")] for name in group]
        depth = 0
        while frontier and depth < 10:
            following = []
            for net in frontier:
                if net in seen or net not in routed_logic.gate:
                    continue
                seen.add(net)
                candidates.append(net)
                following.extend(routed_logic.gate[net][2].values())
            frontier = following
            depth += 1

        # Divisors draw only on the registers, ports and macros that the new netlist's inputs of the
        # group read, so the network brings in no signal that the change does not need.
        support = set()
        for name in group:
            support |= new_logic.cone(new.pin_net[(name, "D")])[1]
        inside = {}

        def within(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in inside:
                    stack.pop()
                    continue
                if current not in routed_logic.gate:
                    inside[current] = routed_logic.free.get(current, f"undriven/{current}") in support
                    stack.pop()
                    continue
                inputs = list(routed_logic.gate[current][2].values())
                missing = [input_net for input_net in inputs if input_net not in inside]
                if missing:
                    stack.extend(missing)
                    continue
                inside[current] = all(inside[input_net] for input_net in inputs)
                stack.pop()
            return inside[net]

        options = []
        for net in candidates:
            pins = []
            for load in real_loads.get(net, []):
                reached, _ = fanout_registers([load])
                if reached and reached <= group_pins:
                    pins.append(load)
            if not pins:
                continue
            reached, passed = fanout_registers(pins)
            if not group_pins <= reached:
                continue

            # Values needed on the moved pins: 1 where only 1 mends every input, 0 where only 0 does
            base = routed_sim.value(net)
            ok = {}
            for forced in (0, mask):
                override = {pin: forced for pin in pins}
                good = mask
                for name in group:
                    if (name, "D") in override:
                        value = forced
                    else:
                        value = routed_sim.value_with(routed.pin_net[(name, "D")], override, passed)
                    good &= ~(value ^ targets[name]) & mask
                ok[forced] = good
            if (~ok[0] & ~ok[mask] & mask) != 0:
                if os.environ.get("ECO_DEBUG"):
                    print(f"debug {net}: {len(pins)} pins, no value mends every pattern")
                continue
            onset = ok[mask] & ~ok[0] & mask
            offset = ok[0] & ~ok[mask] & mask
            if not (onset & ~base) and not (offset & base):
                continue

            # Divisors: routed nets near the driver, outside the moved pins' fan-out, with room for a load
            driver = location(routed.driver[net][0]) if net in routed.driver else None
            if driver is None:
                continue
            divisors = []
            for other in routed_logic.gate.keys() | set(routed_logic.free):
                if other in passed or other in routed.ports or other.startswith("clknet") or not within(other):
                    continue
                if other not in routed.driver:
                    continue
                source = routed.driver[other][0]
                master = routed.master(source)
                if master.startswith(("sg13g2_tie", "sg13g2_slgcp", "sg13g2_antenna")) or source.startswith("spare_"):
                    continue
                if len(real_loads.get(other, [])) >= MAX_FANOUT:
                    continue
                place = location(source)
                if place is None or um(place, driver) > DIVISOR_REACH:
                    continue
                value = routed_sim.value(other)
                if value in (0, mask):
                    continue
                divisors.append((other, value, len(real_loads.get(other, []))))
            found = find_network(onset, offset, divisors, MAX_GATES, first={net})
            if os.environ.get("ECO_DEBUG"):
                print(f"debug {net}: {len(pins)} pins, onset {bin(onset).count('1')}, offset {bin(offset).count('1')}, "
                      f"{len(divisors)} divisors, network {found}")
            if found is None:
                continue
            gates = network_gates(found[0])
            options.append(((len(gates), len(pins)), net, pins, found[0], gates))
        if not options:
            raise SystemExit(f"group {group_index}: no single net mends {group} with {MAX_GATES} spare gates")

        # The cheapest network that the proof accepts; the patterns can let a wrong one through
        options.sort(key=lambda option: option[0])
        for _, net, pins, network, gates in options:
            if prove_network(routed_logic, new_logic, new, routed, group, pins, network):
                break
            say(f"group {group_index}: the network at {net} fits the patterns but is not proved, next")
        else:
            raise SystemExit(f"group {group_index}: no network is proved")

        # Spare cells of the nearest clusters with the gates free
        anchor = location(routed.driver[net][0])
        order = sorted(clusters, key=lambda cluster: um(location(clusters[cluster]["nand"][0]), anchor))
        assignment = []
        for kind in gates:
            for cluster in order:
                free = [cell for cell in clusters[cluster].get(kind, []) if cell not in used]
                if free:
                    used.add(free[0])
                    assignment.append(free[0])
                    break
            else:
                raise SystemExit(f"no spare {kind} cell left")

        # Patch lines and the proof term of the new net
        counter = {"gate": 0}
        new_nets = []

        def emit(node):
            kind = node[0]
            if kind == "lit" and not node[2]:
                return node[1]
            cell = assignment[counter["gate"]]
            counter["gate"] += 1
            output = f"eco_clear_{group_index}_{counter['gate']}"
            new_nets.append(output)
            lines.append(f"net {output}")
            lines.append(f"spare {cell} Y {output}")
            if kind == "lit":
                lines.append(f"input {cell} A {node[1]}")
            elif kind == "inv":
                lines.append(f"input {cell} A {emit(node[1])}")
            else:
                lines.append(f"input {cell} A {emit(node[1])}")
                lines.append(f"input {cell} B {emit(node[2])}")
            return output

        top = emit(network)
        for name, pin in pins:
            lines.append(f"move {name} {pin} {net} {top}")

        distance = max(um(location(cell), anchor) for cell in assignment) if assignment else 0.0
        say(f"group {group_index}: {len(group)} inputs mended at net {net} ({len(pins)} pins moved), "
            f"{len(gates)} spare gates, farthest {distance:.0f} um from its driver, proved")
        for name, pin in pins:
            say(f"  moved {name}/{pin}")
        for cell in assignment:
            say(f"  spare {cell} {routed.master(cell)}")
        say(f"  new nets {' '.join(new_nets)}")
        mended += group

    # Inputs outside the groups stay as routed, which the first comparison proved
    with open(patch_path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    with open(report_path, "w") as channel:
        channel.write("# generated by flow/eco_spare_patch.py\n" + "\n".join(report) + "\n")
    print(f"eco_spare_patch: {len(mended)} register inputs mended with {len(used)} spare cells")


if __name__ == "__main__":
    main()
