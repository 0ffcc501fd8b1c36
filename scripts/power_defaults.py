#!/usr/bin/env python3
"""Liberty copy with the sign-off's weighting of default internal power"""

import os
import re
import sys


GROUP = re.compile(r'\s*(cell|pin|bus|internal_power|ff|latch|statetable|clock_gating_integrated_cell)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(when|related_pin|direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


def scan(lines):
    """Return the cells, each with its pins and their internal_power groups."""
    cells = []
    stack = []
    depth = 0
    for number, line in enumerate(lines):
        match = GROUP.match(line)
        if match:
            kind, name = match.groups()
            entry = {"kind": kind, "name": name, "line": number, "depth": depth, "attributes": {}, "groups": []}
            if kind == "cell":
                entry["sequential"] = False
                entry["pins"] = []
                cells.append(entry)
            elif kind in ("ff", "latch", "statetable") and cells:
                cells[-1]["sequential"] = True
            elif kind in ("pin", "bus") and cells:
                cells[-1]["pins"].append(entry)
            elif kind == "internal_power":
                for outer in reversed(stack):
                    if outer["kind"] in ("pin", "bus"):
                        outer["groups"].append(entry)
                        break
            stack.append(entry)
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.groups()
                stack[-1]["attributes"][key] = value.strip()
                if key == "clock_gating_integrated_cell" and cells:
                    cells[-1]["sequential"] = True
        depth += line.count("{") - line.count("}")
        while stack and stack[-1]["depth"] >= depth:
            stack.pop()
    return cells


def conditions(cells):
    """Map the opening line of each default group to the condition it gets."""
    # The sign-off adds a group without a condition on top of the conditional
    # groups of the same pin and related pin, with a weight of one, or of one
    # half on a register output whose function does not name the related pin.
    # The layout tool does not add it on top. An always-true condition, or the
    # related clock pin with its duty of one half, gives the layout tool the
    # sign-off's weights and leaves every table as it is.
    inserts = {}
    for cell in cells:
        for pin in cell["pins"]:
            by_related = {}
            for group in pin["groups"]:
                by_related.setdefault(group["attributes"].get("related_pin"), []).append(group)
            function = pin["attributes"].get("function", "")
            for related, groups in by_related.items():
                if not any("when" in group["attributes"] for group in groups):
                    continue
                for group in groups:
                    if "when" in group["attributes"]:
                        continue
                    if related and cell["sequential"] and not re.search(r"\b%s\b" % re.escape(related), function):
                        inserts[group["line"]] = related
                    else:
                        inserts[group["line"]] = "1"
    return inserts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_defaults.py KIT.lib COPY.lib")
    source, target = sys.argv[1:]
    if not os.path.exists(source):
        sys.exit(f"power_defaults: FAIL {source} is missing")
    with open(source) as handle:
        lines = handle.read().split("\n")

    cells = scan(lines)
    inserts = conditions(cells)
    if not cells:
        sys.exit(f"power_defaults: FAIL no cell read from {source}")

    # write the copy with the conditions added
    output = []
    for number, line in enumerate(lines):
        output.append(line)
        if number in inserts:
            output.append(f'        when : "{inserts[number]}";')
    with open(target, "w") as handle:
        handle.write("\n".join(output))

    clocked = sum(1 for value in inserts.values() if value != "1")
    print(f"power_defaults: {len(cells)} cells, {len(inserts)} default groups given a condition "
          f"({clocked} at the clock's duty), written to {target}")


if __name__ == "__main__":
    main()
