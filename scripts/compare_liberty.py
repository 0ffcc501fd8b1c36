#!/usr/bin/env python3
# Liberty views compared arc by arc

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational")
CONSTRAINT_TYPES = ("setup_rising", "hold_rising", "recovery_rising", "removal_rising")


def report(message):
    print(f"compare_liberty: {message}", flush=True)


def read_arcs(path):
    """Every delay and constraint table of the file, with its indices.

    A table is keyed by pin, related pin, timing type, side and table name. The
    model's writer puts the early delays in the groups that carry an sdf_cond.
    """
    templates = {}
    arcs = {}
    template = None
    pin = None
    group = None
    table = None
    text = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = re.search(r"lu_table_template\((\S+)\)", line)
            if match:
                template = templates.setdefault(match.group(1), {})
                continue
            match = re.search(r'index_(\d)\("([^"]*)"\)', line)
            if template is not None and table is None and match:
                template[match.group(1)] = tuple(float(value) for value in match.group(2).split(","))
                continue
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                template = None
                continue
            if re.match(r"\s*timing\(\)", line):
                group = {"related": "-", "type": None, "side": "late"}
                continue
            match = re.search(r'related_pin : "([^"]+)"', line)
            if group is not None and match:
                group["related"] = match.group(1)
                continue
            match = re.search(r"timing_type : (\S+);", line)
            if group is not None and match:
                group["type"] = match.group(1)
                continue
            if group is not None and "sdf_cond" in line:
                group["side"] = "early"
                continue
            match = re.match(r"\s*(\w+)\((\S+)\)\s*\{", line)
            if group is not None and match and match.group(1) in TABLES:
                table = (match.group(1), match.group(2))
                text = ""
                continue
            if table is not None:
                text += line
                if ");" not in line:
                    continue
                if "values(" not in text:
                    sys.exit(f"compare_liberty: no values in table {table[0]} of pin {pin} in {path}, line {number}")
                values = tuple(float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", text.split("values(", 1)[1]))
                key = (pin, group["related"], group["type"], group["side"], table[0])
                if None in key:
                    sys.exit(f"compare_liberty: table without a pin or timing type in {path}, line {number}")
                if key in arcs:
                    sys.exit(f"compare_liberty: two tables for {' '.join(key)} in {path}, line {number}")
                if table[1] == "scalar":
                    indices = ()
                elif table[1] in templates:
                    indices = tuple(templates[table[1]][index] for index in sorted(templates[table[1]]))
                else:
                    sys.exit(f"compare_liberty: unknown template {table[1]} in {path}, line {number}")
                arcs[key] = (indices, values)
                table = None
    if not arcs:
        sys.exit(f"compare_liberty: no timing table read from {path}")
    return arcs


def direction(key):
    """+1 where a larger figure is the more pessimistic, -1 where a smaller one is, 0 where neither."""
    pin, related, timing_type, side, table = key
    if timing_type in CONSTRAINT_TYPES:
        return 1
    if timing_type in DELAY_TYPES:
        return 1 if side == "late" else -1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the timing tables of two Liberty views.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    parser.add_argument("--bound", action="store_true",
                        help="the second may hold more arcs and be more pessimistic than the first, never less")
    arguments = parser.parse_args()

    report(f"{arguments.first} against {arguments.second}, tolerance {arguments.tolerance * 1000:.1f} ps"
           + (", the second bounding the first" if arguments.bound else ""))
    first = read_arcs(arguments.first)
    second = read_arcs(arguments.second)
    report(f"{len(first)} and {len(second)} tables")

    # match the tables
    failures = []
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    if only_first:
        failures.append(f"{len(only_first)} tables only in the first, first: {' '.join(only_first[0])}")
    if only_second:
        message = f"{len(only_second)} tables only in the second"
        pins = sorted({key[0] for key in only_second})
        if arguments.bound:
            report(f"{message}, on {len(pins)} pins: {' '.join(pins[:12])}{' ...' if len(pins) > 12 else ''}")
        else:
            failures.append(f"{message}, first: {' '.join(only_second[0])}")

    # compare the common tables
    worst = {}
    beyond = 0
    for key in sorted(set(first) & set(second)):
        indices, values = first[key]
        other_indices, other_values = second[key]
        if indices != other_indices or len(values) != len(other_values):
            failures.append(f"{' '.join(key)}: the tables have different indices")
            continue
        differences = [b - a for a, b in zip(values, other_values)]
        if arguments.bound and direction(key):
            excess = max(-direction(key) * difference for difference in differences)
        else:
            excess = max(abs(difference) for difference in differences)
        largest = max(differences, key=abs)
        bus = re.sub(r"\[\d+\]$", "", key[0])
        if bus not in worst or abs(largest) > abs(worst[bus][0]):
            worst[bus] = (largest, key)
        if excess > arguments.tolerance:
            beyond += 1
            if beyond <= 10:
                failures.append(f"{' '.join(key)}: second minus first {largest * 1000:+.2f} ps")
    if beyond > 10:
        failures.append(f"{beyond - 10} more tables beyond the tolerance")

    # list the largest difference of each port group
    report("largest difference of each port group, second minus first (ps)")
    for bus in sorted(worst):
        largest, key = worst[bus]
        report(f"  {bus:18s} {largest * 1000:+9.2f}  {' '.join(key[1:])}")

    for failure in failures:
        report(f"FAIL {failure}")
    common = len(set(first) & set(second))
    if failures:
        print(f"COMPARE FAIL: {len(failures)} disagreements in {common} common tables", flush=True)
        return 1
    print(f"COMPARE PASS: {common} common tables within {arguments.tolerance * 1000:.1f} ps"
          + (" or more pessimistic in the second" if arguments.bound else ""), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
