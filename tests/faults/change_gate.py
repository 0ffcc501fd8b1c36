#!/usr/bin/env python3
# Gate changed in the routed netlist

import re
import sys

OLD_CELL = "sg13g2_nand2_1"
NEW_CELL = "sg13g2_nor2_1"
NET = r"\u_regs.u_handshake.held_addr["


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: change_gate.py NETLIST")
    path = sys.argv[1]
    text = open(path).read()

    # find the first NAND on the held register address, part of the address decode
    chosen = None
    for match in re.finditer(r"^ " + OLD_CELL + r" (\S+) \((.*?)\);", text, re.M | re.S):
        if NET in match.group(2):
            chosen = match
            break
    if chosen is None:
        sys.exit(f"fault: no {OLD_CELL} on {NET} in {path}")

    # make it a NOR with the same pins
    print(f"fault: {chosen.group(1)} {OLD_CELL} -> {NEW_CELL}: {' '.join(chosen.group(2).split())}", flush=True)
    start = chosen.start() + 1
    text = text[:start] + NEW_CELL + text[start + len(OLD_CELL):]

    with open(path, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
