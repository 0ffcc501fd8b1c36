#!/usr/bin/env python3
# Unrouted net

import os
import re
import subprocess
import sys


def route_check_def():
    """The DEF beside the figures file that the route check reads."""
    plan = subprocess.run(["make", "--no-print-directory", "-n", "route-check"],
                          capture_output=True, text=True, check=True).stdout
    found = re.search(r"check_route\.py\s+(\S+)\s+(\S+)", plan)
    if found is None:
        sys.exit("fault: the route check's command names no figures file")
    return os.path.splitext(found.group(1))[0] + ".def"


def main():
    path = route_check_def()
    print(f"fault: route check reads {path}", flush=True)
    lines = open(path).readlines()

    # find the first routed two-pin signal net past the clock and port nets
    start = lines.index("END SPECIALNETS\n")
    chosen = None
    for number in range(start, len(lines)):
        words = lines[number].split()
        if words[:1] == ["-"] and "+ USE SIGNAL" in lines[number] and lines[number].count("(") == 2 \
                and lines[number + 1].split()[:2] == ["+", "ROUTED"] and not words[1].startswith("clknet"):
            chosen = number
            break
    if chosen is None:
        sys.exit(f"fault: no routed two-pin signal net in {path}")

    # drop its wiring, keeping the net and its connections
    end = chosen + 1
    while not lines[end].rstrip().endswith(";"):
        end += 1
    removed = end - chosen
    print(f"fault: {lines[chosen].split()[1]} loses {removed} lines of wiring", flush=True)
    lines[chosen:end + 1] = [lines[chosen].rstrip("\n") + " ;\n"]

    with open(path, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
