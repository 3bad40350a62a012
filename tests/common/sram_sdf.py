#!/usr/bin/env python3
# ------------------------------------------------------------------
# sram_sdf.py    SRAM timing checks under the models' own conditions
# ------------------------------------------------------------------
"""Usage: sram_sdf.py IN.sdf OUT.sdf MODEL.v ... [--keep]

OpenSTA writes each SRAM check as a SETUP and a HOLD entry with the
Liberty condition on both the data and the clock port. The kit's SRAM
models condition the clock event alone, with expressions of their own,
so an SDF reader matches none of these entries and the models keep their
fixed 1.0 ns limits. Each pair is rewritten here as one SETUPHOLD entry
that carries the Liberty values under the condition of the model's own
check. An entry with no check in the model stops the script.

--keep copies the SDF unchanged, as a bad input for the annotation
check."""

import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
EDGES = ("posedge", "negedge")
CHECK = re.compile(r"\$setuphold\s*\(\s*(posedge|negedge)\s+(\w+)\s*(?:&&&\s*(\w+))?\s*,"
                   r"\s*(posedge|negedge)\s+(\w+)\s*,")
SINGLE = re.compile(r"^\((WIDTH|PERIOD) \((posedge|negedge) \w+\) \([^()]*\)\)$")
CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]+)"\)$')


def fail(message):
    print("FAIL sram_sdf: %s" % message)
    sys.exit(1)


def read_models(paths):
    """Returns {module: {(clock edge, clock, data edge, data port): condition}}."""
    models = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail("model not readable (%s)" % error)
        for body in re.split(r"^\s*module\s+", text, flags=re.M)[1:]:
            name = re.match(r"\w+", body).group(0)
            checks = {}
            for match in CHECK.finditer(body.split("endmodule")[0]):
                clock_edge, clock, condition, data_edge, data = match.groups()
                checks[(clock_edge, clock, data_edge, data)] = condition or ""
            if checks:
                models[name] = checks
    if not models:
        fail("no $setuphold check in %s" % " ".join(paths))
    return models


def parse_list(text):
    """Reads one parenthesized SDF expression into nested lists."""
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                return None
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not isinstance(stack[0][0], list):
        return None
    return stack[0][0]


def parse_port(spec):
    """Returns (condition, edges, port) of an SDF port specification."""
    condition = ""
    if not spec:
        return None
    if isinstance(spec, list) and spec[0] == "COND":
        if len(spec) < 3 or not all(isinstance(word, str) for word in spec[1:-1]):
            return None
        condition = " ".join(spec[1:-1])
        spec = spec[-1]
    if isinstance(spec, str):
        return condition, EDGES, spec
    if len(spec) == 2 and spec[0] in EDGES and isinstance(spec[1], str):
        return condition, (spec[0],), spec[1]
    return None


def parse_entry(text):
    """Returns the SETUP or HOLD entries of one line, one for each data edge."""
    entry = parse_list(text)
    if not entry or len(entry) != 4 or entry[0] not in ("SETUP", "HOLD") or not isinstance(entry[3], list):
        return None
    data = parse_port(entry[1])
    clock = parse_port(entry[2])
    if not data or not clock or len(clock[1]) != 1:
        return None
    value = "(%s)" % " ".join(entry[3])
    return [(entry[0], (data[0], edge, data[2]), (clock[0], clock[1][0], clock[2]), value) for edge in data[1]]


def rewrite(entries, checks, cell, instance, notes):
    """Pairs SETUP and HOLD of one data edge and clock edge in one entry."""
    pairs = {}
    for kind, data, clock, value in entries:
        key = (data[1], data[2], clock[1], clock[2])
        pairs.setdefault(key, {"conditions": set()})
        pairs[key][kind] = value
        pairs[key]["conditions"].add((data[0], clock[0]))
    lines = []
    for (data_edge, data, clock_edge, clock), pair in pairs.items():
        port = re.sub(r"\[\d+\]$", "", data)
        model_key = (clock_edge, clock, data_edge, port)
        if model_key not in checks:
            fail("%s (%s): no check in the model for %s %s at %s %s"
                 % (instance, cell, data_edge, data, clock_edge, clock))
        condition = checks[model_key]
        for data_condition, clock_condition in pair["conditions"]:
            if data_condition != clock_condition:
                fail("%s: data and clock conditions differ for %s (%s, %s)"
                     % (instance, data, data_condition, clock_condition))
            if clock_condition != condition:
                note = (cell, port, clock_condition or "none", condition or "none")
                notes[note] = notes.get(note, 0) + 1
        clock_port = "(%s %s)" % (clock_edge, clock)
        if condition:
            clock_port = "(COND %s %s)" % (condition, clock_port)
        data_port = "(%s %s)" % (data_edge, data)
        if "SETUP" in pair and "HOLD" in pair:
            lines.append("    (SETUPHOLD %s %s %s %s)\n" % (data_port, clock_port, pair["SETUP"], pair["HOLD"]))
        else:
            kind = "SETUP" if "SETUP" in pair else "HOLD"
            lines.append("    (%s %s %s %s)\n" % (kind, data_port, clock_port, pair[kind]))
    return lines


def main(argv):
    keep = "--keep" in argv
    args = [arg for arg in argv[1:] if arg != "--keep"]
    if len(args) < 3:
        sys.exit("usage: sram_sdf.py IN.sdf OUT.sdf MODEL.v ... [--keep]")
    source, target, model_paths = args[0], args[1], args[2:]
    models = read_models(model_paths)

    try:
        handle = open(source)
    except OSError as error:
        fail("SDF not readable (%s)" % error)
    output = []
    cell = None
    instance = None
    in_checks = False
    entries = []
    counts = {"instances": 0, "entries": 0, "written": 0}
    bare = []
    notes = {}
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            match = CELLTYPE.match(stripped)
            if match:
                cell = match.group(1) if match.group(1) in models else None
                instance = None
            elif cell and stripped.startswith("(INSTANCE "):
                instance = stripped[len("(INSTANCE "):-1]
            elif cell and stripped == "(TIMINGCHECK":
                in_checks = True
                entries = []
                counts["instances"] += 1
            elif in_checks and stripped == ")":
                in_checks = False
                if not entries:
                    bare.append(instance)
                if not keep:
                    written = rewrite(entries, models[cell], cell, instance, notes)
                    output.extend(written)
                    counts["written"] += len(written)
            elif in_checks and SINGLE.match(stripped):
                output.append(line)
                continue
            elif in_checks:
                parsed = parse_entry(stripped)
                if not parsed:
                    fail("line %d of %s not understood: %s" % (number, source, stripped))
                entries.extend(parsed)
                counts["entries"] += 1
                if keep:
                    output.append(line)
                continue
            if not in_checks or stripped == "(TIMINGCHECK":
                output.append(line)
    if in_checks:
        fail("%s ends inside a TIMINGCHECK block" % source)
    if counts["instances"] == 0:
        fail("no SRAM timing checks in %s (cells %s)" % (source, ", ".join(sorted(models))))
    if bare:
        fail("%d SRAM instances without timing checks, such as %s" % (len(bare), bare[0]))

    with open(target, "w") as handle:
        handle.writelines(output)
    if keep:
        print("SRAM checks of %d instances copied unchanged, %d entries with the Liberty conditions"
              % (counts["instances"], counts["entries"]))
        return
    print("SRAM checks of %d instances: %d SETUP and HOLD entries written as %d entries under the models' conditions"
          % (counts["instances"], counts["entries"], counts["written"]))
    for (cell, data, liberty, model), count in sorted(notes.items()):
        print("  %s %s: Liberty condition %s, model condition %s (%d entries)" % (cell, data, liberty, model, count))


if __name__ == "__main__":
    main(sys.argv)
