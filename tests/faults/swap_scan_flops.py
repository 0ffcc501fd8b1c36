#!/usr/bin/env python3
# Scan flops swapped in their chain

import re
import sys

CHAIN = 3
POSITION = 481


def instance_pattern(name):
    """An instance statement of the netlist, by its name in the chain list."""
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    return re.compile(r"(\s)" + re.escape(escaped) + r"\s*\((.*?)\);", re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: swap_scan_flops.py NETLIST CHAIN_LIST")
    netlist_path, chains_path = sys.argv[1:]

    # find three neighbours in the chain list
    order = {}
    for line in open(chains_path):
        fields = line.split("#")[0].split()
        if fields and int(fields[0]) == CHAIN:
            order[int(fields[1])] = fields[-1]
    flops = [order[POSITION], order[POSITION + 1], order[POSITION + 2]]
    print(f"fault: chain {CHAIN} positions {POSITION} to {POSITION + 2}: {', '.join(flops)}", flush=True)

    # read each flop's scan input
    text = open(netlist_path).read()
    matches = []
    for name in flops:
        found = list(instance_pattern(name).finditer(text))
        if len(found) != 1:
            sys.exit(f"fault: {name} found {len(found)} times in {netlist_path}")
        matches.append(found[0])
    scan_inputs = []
    for match in matches:
        pins = re.findall(r"\.SCD\(([^()]*)\)", match.group(2))
        if len(pins) != 1:
            sys.exit(f"fault: no single SCD pin in {match.group(0)[:80]}")
        scan_inputs.append(pins[0])

    # rotate the scan inputs, so that the second flop comes first
    # The second flop takes the first one's input, the first takes the second's
    # output and the third takes the first's output.
    rotated = [scan_inputs[2], scan_inputs[0], scan_inputs[1]]
    edits = sorted(zip(matches, rotated), key=lambda pair: pair[0].start(), reverse=True)
    for match, scan_input in edits:
        body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({scan_input})", match.group(2))
        text = text[:match.start(2)] + body + text[match.end(2):]
    for name, before, after in zip(flops, scan_inputs, rotated):
        print(f"fault: {name} SCD {before.strip()} -> {after.strip()}", flush=True)

    with open(netlist_path, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
