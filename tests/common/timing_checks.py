# ------------------------------------------------------------------
# timing_checks.py    Verdict on the timing checks of a netlist run
# ------------------------------------------------------------------
"""The make recipe restates the simulator's count and report of
timing-check violations in a summary, one item a line:

    violations N
    unit ps
    rows N                (rows unreadable when the report is not)
    on_cells N
    on_macros N
    example CHECK INSTANCE CELL TIME LIMIT SHORT_BY

Every violation fails, on standard cells and SRAMs alike. A missing
summary, a missing count or a report whose rows differ from the count
fails too, as the run cannot be judged."""

import re

CHECK_NAMES = {"$setup": "setup", "$hold": "hold", "$setuphold": "setup/hold", "$recovery": "recovery",
               "$removal": "removal", "$recrem": "recovery/removal", "$width": "pulse width",
               "$period": "period", "$skew": "skew"}


def read_summary(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, "no timing-check summary (%s)" % error
    items = {}
    examples = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "example" and len(words) == 7:
            examples.append(words[1:])
        elif len(words) == 2 and words[0] in ("violations", "unit", "rows", "on_cells", "on_macros"):
            items[words[0]] = words[1]
        else:
            return None, "line of %s not understood: %s" % (path, line)
    for name in ("violations", "rows", "on_cells", "on_macros"):
        if not items.get(name, "").isdigit():
            return None, "timing checks not readable: %s is %s in %s" % (name, items.get(name, "missing"), path)
    counts = {name: int(items[name]) for name in ("violations", "rows", "on_cells", "on_macros")}
    if counts["rows"] != counts["violations"]:
        return None, "the timing-check report holds %d rows for %d violations" % (counts["rows"], counts["violations"])
    counts["unit"] = items.get("unit", "")
    return (counts, examples), None


def verdict(path):
    """Returns (problem, details): problem is None when no check fired."""
    summary, unreadable = read_summary(path)
    if unreadable:
        return unreadable, []
    counts, examples = summary
    if counts["violations"] == 0:
        return None, []
    tick = re.fullmatch(r"(\d+)(fs|ps|ns)", counts["unit"])
    scale = int(tick.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[tick.group(2)] if tick else None

    def ns(value):
        if scale is None or not value.lstrip("-").isdigit():
            return "%s (unit %s)" % (value, counts["unit"] or "unknown")
        return "%.3f ns" % (int(value) * scale)

    details = []
    for check, instance, cell, time, limit, short_by in examples:
        instance = re.sub(r"^[^.]*_tb\.dut\.", "", instance)
        details.append("%s %s (%s) at %s, limit %s, short by %s"
                       % (CHECK_NAMES.get(check, check), instance, cell, ns(time), ns(limit), ns(short_by)))
    problem = "%d timing-check violations (%d on standard cells, %d on SRAMs)" % (
        counts["violations"], counts["on_cells"], counts["on_macros"])
    return problem, details
