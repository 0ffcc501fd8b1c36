#!/usr/bin/env python3
# Routed figures against the open items

import os
import sys

# Figure, the limit it must meet, and the open-item key that may cover a miss
RULES = [
    ("router_violations", lambda value: value == 0, "routing"),
    ("unrouted_nets", lambda value: value == 0, "routing"),
    ("antenna_violations", lambda value: value == 0, "antenna"),
]

# Slack of each mode and corner, keyed as the sign-off command names its items
MODES = ["func", "shift", "capture"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
for mode in MODES:
    for corner, corner_name in CORNERS.items():
        for side in ("setup", "hold"):
            RULES.append((f"{mode}_{corner}_{side}_wns", lambda value: value >= 0,
                          f"slack:{side}/{mode}/{corner_name}"))


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"check_route: cannot read line '{line.rstrip()}' of {path}")
            figures[words[0]] = float(words[1])
    return figures


def unrouted_in_def(path):
    """Signal nets of the DEF with two or more connections and no wiring."""
    unrouted = []
    in_nets = False
    net = None
    for line in open(path):
        words = line.split()
        if not in_nets:
            in_nets = words[:1] == ["NETS"]
            continue
        if words[:2] == ["END", "NETS"]:
            return unrouted
        if words[:1] == ["-"]:
            net = {"name": words[1], "connections": 0, "header": True, "routed": False, "use": "SIGNAL"}
        if net is None:
            continue
        for position, word in enumerate(words):
            if word == "+":
                net["header"] = False
            elif word == "(" and net["header"]:
                net["connections"] += 1
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[position - 1] in ("+", "NEW"):
                net["routed"] = True
            elif word == "USE" and position + 1 < len(words):
                net["use"] = words[position + 1].rstrip(";")
        if line.rstrip().endswith(";"):
            if net["connections"] >= 2 and not net["routed"] and net["use"] in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
                unrouted.append(net["name"])
            net = None
    if in_nets:
        sys.exit(f"check_route: FAIL {path} ends inside its NETS section")
    sys.exit(f"check_route: FAIL {path} has no NETS section")


def read_pending(path):
    keys = []
    try:
        with open(path) as file:
            for line in file:
                if line.strip() and not line.startswith("#"):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def covered(key, pending):
    # A row covers its own key and every item below it, never a wider key
    for row in pending:
        if key == row or key.startswith(row + ":"):
            return row
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_route.py FIGURES PENDING NAME")
    figures = read_figures(sys.argv[1])
    pending = read_pending(sys.argv[2])
    name_prefix = sys.argv[3] + ":"

    # count the unrouted nets in the stage's own DEF too
    # The route stage counts them in its database. The DEF beside the figures is
    # read as well, so that a net that lost its wires after that count is seen.
    def_path = os.path.splitext(sys.argv[1])[0] + ".def"
    if not os.path.isfile(def_path):
        sys.exit(f"check_route: FAIL no DEF at {def_path}")
    unrouted = unrouted_in_def(def_path)
    for name in unrouted[:10]:
        print(f"check_route: unrouted net {name} in {def_path}")
    print(f"check_route: {len(unrouted)} unrouted nets in {def_path}")
    if "unrouted_nets" in figures:
        figures["unrouted_nets"] = max(figures["unrouted_nets"], len(unrouted))
    failures = 0
    for name, meets, check in RULES:
        key = name_prefix + check
        if name not in figures:
            print(f"check_route: FAIL {name} missing from {sys.argv[1]}")
            failures += 1
            continue
        value = figures[name]
        if meets(value):
            print(f"check_route: pass {name} {value:g}")
        elif covered(key, pending):
            print(f"check_route: open {name} {value:g}, listed under {covered(key, pending)}")
        else:
            print(f"check_route: FAIL {name} {value:g}, not listed in {sys.argv[2]} ({key})")
            failures += 1
    if failures:
        sys.exit(1)
    print("check_route: pass")


if __name__ == "__main__":
    main()
