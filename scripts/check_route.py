#!/usr/bin/env python3
# Routed figures against the open items

import sys

# Figure, the limit it must meet, and the open-item key that may cover a miss
RULES = [
    ("router_violations", lambda value: value == 0, "xpic:routing"),
    ("unrouted_nets", lambda value: value == 0, "xpic:routing"),
    ("antenna_violations", lambda value: value == 0, "xpic:antenna"),
    ("setup_wns_slow", lambda value: value >= 0, "xpic:slack"),
    ("hold_wns_fast", lambda value: value >= 0, "xpic:slack"),
    ("hold_wns_slow", lambda value: value >= 0, "xpic:slack"),
]


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"check_route: cannot read line '{line.rstrip()}' of {path}")
            figures[words[0]] = float(words[1])
    return figures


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
    # A row covers its own key and every item below it
    return any(row == key or row.startswith(key + ":") for row in pending)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_route.py FIGURES PENDING")
    figures = read_figures(sys.argv[1])
    pending = read_pending(sys.argv[2])
    failures = 0
    for name, meets, key in RULES:
        if name not in figures:
            print(f"check_route: FAIL {name} missing from {sys.argv[1]}")
            failures += 1
            continue
        value = figures[name]
        if meets(value):
            print(f"check_route: pass {name} {value:g}")
        elif covered(key, pending):
            print(f"check_route: open {name} {value:g}, listed under {key}")
        else:
            print(f"check_route: FAIL {name} {value:g}, not listed in {sys.argv[2]}")
            failures += 1
    if failures:
        sys.exit(1)
    print("check_route: pass")


if __name__ == "__main__":
    main()
