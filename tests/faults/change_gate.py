#!/usr/bin/env python3
# Gate changed in the routed netlist

import re
import sys

# Each cell turns into one with the same pins and another function
SWAPS = {
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_nand3_1": "sg13g2_nor3_1",
    "sg13g2_nor3_1": "sg13g2_nand3_1",
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
}
NET = r"\u_regs.u_handshake.held_addr["


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: change_gate.py NETLIST")
    path = sys.argv[1]
    text = open(path).read()

    # find the first gate of the table on the held register address, part of the address decode
    cells = "|".join(SWAPS)
    chosen = None
    for match in re.finditer(r"^ (" + cells + r") (\S+) \((.*?)\);", text, re.M | re.S):
        if NET in match.group(3):
            chosen = match
            break
    if chosen is None:
        sys.exit(f"fault: no gate of {', '.join(SWAPS)} on {NET} in {path}")

    # swap it for the cell of the same pins
    old_cell = chosen.group(1)
    new_cell = SWAPS[old_cell]
    print(f"fault: {chosen.group(2)} {old_cell} -> {new_cell}: {' '.join(chosen.group(3).split())}", flush=True)
    start = chosen.start(1)
    text = text[:start] + new_cell + text[start + len(old_cell):]

    with open(path, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
