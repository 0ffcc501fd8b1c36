#!/usr/bin/env python3
# Antenna markers of a deck report

import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_antenna_markers.py REPORT")
    root = ElementTree.parse(sys.argv[1]).getroot()

    # the deck writes a category for every rule, markers or not
    rules = [category.findtext("name") for category in root.iter("category")]
    antenna_rules = [rule for rule in rules if rule and rule.startswith("Ant.")]
    if len(antenna_rules) < 20:
        sys.exit(f"count_antenna_markers: FAIL the report lists {len(antenna_rules)} antenna rules, too few for a full run")

    # count markers by rule
    markers = {}
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        markers[rule] = markers.get(rule, 0) + 1
    for rule, count in sorted(markers.items()):
        print(f"count_antenna_markers: FAIL {rule} {count} markers")
    print(f"count_antenna_markers: {len(antenna_rules)} antenna rules, {sum(markers.values())} markers")
    if markers:
        sys.exit(1)
    print("ANTENNA PASS")


main()
