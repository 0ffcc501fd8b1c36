#!/usr/bin/env python3
# Stricter antenna deck

import os
import sys

# A diode counts for a layer only once that layer joins it to the gate.
# The kit's deck sets one diode flag for the whole net, from every layer at
# once, so a gate whose driver joins it only on a higher metal passes the
# lower layers under the limit with a diode (Ant.e). Each layer's ratio is
# zeroed instead where the diode is already joined on that layer, and the
# flag is left at 0, so every ratio is held to the limit without a diode.
EDITS = [
    ("{ var => eval(layer.to_s) },", '{ "d" => diode, var => eval(layer.to_s) },'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", "script_dir = '{deck_dir}'"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_strict_deck.py KIT_DECK OUTPUT")
    source, output = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # apply each edit exactly once
    for old, new in EDITS:
        found = text.count(old)
        if found != 1:
            sys.exit(f"antenna_strict_deck: FAIL '{old}' occurs {found} times in {source}, expected once")
        text = text.replace(old, new.replace("{deck_dir}", os.path.dirname(os.path.abspath(source))))

    with open(output, "w") as out:
        out.write(text)
    print(f"antenna_strict_deck: {len(EDITS)} edits of {source} written to {output}")


main()
