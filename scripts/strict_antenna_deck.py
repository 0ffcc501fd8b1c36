#!/usr/bin/env python3
# Layer-by-layer copy of the kit's antenna deck
#
# The kit's deck flags a net once as protected when any contacted diffusion over
# 0.16 um2 joins its gates, on whatever layer it joins, and then applies the
# limits with a diode to every layer. A gate whose driver joins it only on a
# higher metal floats while the lower layers are etched, and the deck misses it.
# This copy, written at run time into the build folder and never committed,
# changes three expressions of the kit's deck:
#   - each layer's ratio is taken with the diffusion that joins the gates up to
#     that layer, and counts zero where more than 0.16 um2 of it does;
#   - the protection flag is held at zero, so the limits without a diode apply;
#   - the deck's own folder is given whole, since the copy runs elsewhere.
# Each expression must be found exactly once, so a changed deck stops the run
# instead of yielding an unchanged copy.

import os
import sys


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"strict_antenna_deck: {what}: expected the expression once in the kit's deck, found it {count} times")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strict_antenna_deck.py KIT_DECK OUTPUT_DECK")
    kit_deck, output = sys.argv[1], sys.argv[2]
    with open(kit_deck) as deck_in:
        text = deck_in.read()
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))

    text = replace_once(text, "{ var => eval(layer.to_s) },",
                        "{ 'd' => diode, var => eval(layer.to_s) },", "layer ratio inputs")
    text = replace_once(text, "\"put('#{ratio_name}', area(#{var}) / area)\"",
                        "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"", "layer ratio")
    text = replace_once(text, "\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
                        "\"put('has_diode', 0)\"", "protection flag")
    lines = text.split("\n")
    found = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(found) != 1:
        sys.exit(f"strict_antenna_deck: deck folder: expected one script_dir line, found {len(found)}")
    indent = lines[found[0]][:len(lines[found[0]]) - len(lines[found[0]].lstrip())]
    lines[found[0]] = f"{indent}script_dir = '{deck_dir}'"

    with open(output, "w") as deck_out:
        deck_out.write("\n".join(lines))
    print(f"strict_antenna_deck: layer-by-layer copy of {kit_deck} written to {output}")


main()
