# ------------------------------------------------------------------
# netlist.py    Reader for structural Verilog netlists
# ------------------------------------------------------------------
"""A statement the reader does not know raises NetlistError, so that a
netlist is never half read."""

import os
import re

# Top module of the block, flamingo_dpd unless DESIGN names another
DESIGN = os.environ.get("DESIGN") or "flamingo_dpd"


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []


# Escaped identifiers run to the next white space
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[[^\]]*\]|'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def clean_name(name):
    """Returns an identifier without the escape mark."""
    if name.startswith("\\"):
        return name[1:]
    return name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


def split_statements(body):
    """Splits a module body at semicolons outside escaped identifiers."""
    statements = []
    current = []
    position = 0
    length = len(body)
    while position < length:
        char = body[position]
        if char == "\\":
            end = position
            while end < length and not body[end].isspace():
                end += 1
            current.append(body[position:end])
            position = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        position += 1
    tail = "".join(current).strip()
    if tail:
        statements.append(tail)
    return [statement for statement in statements if statement]


def parse_range(text):
    match = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", text)
    if not match:
        raise NetlistError("unsupported range %r" % text)
    return int(match.group(1)), int(match.group(2))


def expand_bits(expression, module):
    """Returns the list of single-bit net names, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError("unbalanced concatenation %r" % expression)
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expand_bits(part, module))
        return bits
    constant = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
        digits = constant.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
        return ["1'b%d" % ((value >> index) & 1) for index in range(width - 1, -1, -1)]
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[\s*\d+\s*(?::\s*\d+\s*)?\])?", expression)
    if not match:
        raise NetlistError("unsupported expression %r" % expression)
    name = clean_name(match.group(1))
    select = match.group(2)
    if select:
        inner = select.strip()[1:-1]
        if ":" in inner:
            high, low = [int(value) for value in inner.split(":")]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return ["%s[%d]" % (name, int(inner))]
    declared = module.ports.get(name) or module.wires.get(name)
    if declared and declared[1] is not None:
        high, low = declared[1]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


def split_top_level(text):
    parts = []
    depth = 0
    current = []
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[position:end])
            position = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        position += 1
    tail = "".join(current).strip()
    if tail:
        parts.append(tail)
    return parts


def parse_declaration(statement, module, kind):
    rest = statement[len(kind):].strip()
    if rest.startswith("wire "):
        rest = rest[5:].strip()
    width = None
    if rest.startswith("["):
        close = rest.index("]")
        width = parse_range(rest[:close + 1])
        rest = rest[close + 1:].strip()
    for name in split_top_level(rest):
        name = clean_name(name.strip())
        if kind == "wire":
            module.wires[name] = (kind, width)
        else:
            module.ports[name] = (kind, width)


def parse_instance(statement, module):
    match = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$",
                     statement, flags=re.S)
    if not match:
        raise NetlistError("unparsed statement in %s: %.120s" % (module.name, statement))
    cell = clean_name(match.group(1))
    name = clean_name(match.group(3))
    pins = {}
    for connection in split_top_level(match.group(4)):
        pin = re.fullmatch(r"\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)", connection, flags=re.S)
        if not pin:
            raise NetlistError("positional or odd connection on %s: %.80s" % (name, connection))
        pins[clean_name(pin.group(1))] = pin.group(2).strip()
    module.instances.append(Instance(cell, name, pins))


def read(path):
    """Returns {module name: Module} of a structural netlist."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(clean_name(match.group(1)))
        body = match.group(2)
        header_end = body.index(";")
        for statement in split_statements(body[header_end + 1:]):
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                parse_declaration(statement, module, keyword)
            elif keyword == "assign":
                lhs, rhs = statement[len("assign"):].split("=", 1)
                module.assigns.append((lhs.strip(), rhs.strip()))
            elif keyword in ("supply0", "supply1", "tri", "wand", "wor"):
                raise NetlistError("unsupported net kind in %s: %s" % (module.name, keyword))
            else:
                parse_instance(statement, module)
        modules[module.name] = module
    if not modules:
        raise NetlistError("no module in %s" % path)
    return modules


def top_module(modules, path):
    """Returns the module named DESIGN, or raises NetlistError."""
    if DESIGN not in modules:
        raise NetlistError("no module %s in %s (modules: %s)" % (DESIGN, path, ", ".join(sorted(modules)[:4])))
    return modules[DESIGN]


def find_instance(modules, top, path):
    """Finds a logical instance path (a.b.c) in a flat or hierarchical netlist.

    Returns the list of instance names from the top down, or None.
    """
    def search(module_name, remaining):
        module = modules.get(module_name)
        if module is None:
            return None
        for instance in module.instances:
            for separator in (".", "/"):
                parts = instance.name.split(separator)
                if parts == remaining[:len(parts)]:
                    if len(parts) == len(remaining):
                        return [instance.name]
                    found = search(instance.cell, remaining[len(parts):])
                    if found:
                        return [instance.name] + found
        return None
    return search(top, path.split("."))


def hierarchical_reference(scope, names):
    """Writes a Verilog hierarchical reference, escaping names as needed."""
    parts = [scope]
    for name in names:
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            parts.append(name)
        else:
            parts.append("\\" + name + " ")
    return ".".join(parts)
