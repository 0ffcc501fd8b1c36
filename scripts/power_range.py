#!/usr/bin/env python3
# Power range table

import argparse
import math
import re
import sys

GROUPS = ("sequential", "combinational", "clock", "macro", "total")


def fail(message):
    print("power_range: FAIL, %s" % message)
    sys.exit(1)


def window(path):
    try:
        text = open(path).read()
    except OSError:
        fail("%s is missing" % path)
    # the workload's window, or the memory test's for its own case
    for name in ("workload", "mbist"):
        figures = dict(re.findall(r"^FIGURE %s_(start|end)_ns (\d+)$" % name, text, re.M))
        if len(figures) == 2:
            break
    else:
        fail("%s gives no workload or memory test window" % path)
    start, end = int(figures["start"]), int(figures["end"])
    if end <= start:
        fail("%s gives an empty window, %d to %d ns" % (path, start, end))
    return start, end


def powers(path):
    try:
        text = open(path).read()
    except OSError:
        fail("%s is missing" % path)
    values = {}
    for group in GROUPS:
        match = re.search(r"^%s_total_mw (\S+)$" % group, text, re.M)
        if not match:
            fail("%s gives no total power of %s" % (path, group))
        try:
            values[group] = float(match.group(1))
        except ValueError:
            values[group] = math.nan
        if not math.isfinite(values[group]):
            fail("%s gives %r for %s" % (path, match.group(1), group))
    if not values["total"] > 0:
        fail("%s gives a total of %s mW" % (path, values["total"]))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="sample clock period, ns")
    parser.add_argument("--table", required=True, help="table to write")
    parser.add_argument("runs", nargs="+", metavar="CASES=RUN", help="case folder and its power trial folder")
    arguments = parser.parse_args()

    # read each run's window and power
    rows = []
    for run in arguments.runs:
        cases, separator, folder = run.partition("=")
        if not separator or not cases or not folder:
            fail("%r is not CASES=RUN" % run)
        start, end = window(folder + "/whole.log")
        values = powers(folder + "/figures.txt")
        cycles = (end - start) / arguments.period
        print("power_range: %s, window %d to %d ns, %.1f mW" % (cases, start, end, values["total"]))
        rows.append((cases, start, end, cycles, values))

    # write the table, with each total against the first
    reference = rows[0][4]["total"]
    width = max(len("case folder"), *(len(row[0]) for row in rows))
    header = "%-*s %8s %8s %7s %10s %10s %8s %8s %9s %8s" % (
        width, "case folder", "from ns", "to ns", "cycles", "sequential", "combinat.", "clock", "macro", "total mW", "change")
    lines = [header]
    for cases, start, end, cycles, values in rows:
        lines.append("%-*s %8d %8d %7.0f %10.3f %10.3f %8.3f %8.3f %9.2f %+8.2f" % (
            width, cases, start, end, cycles, values["sequential"], values["combinational"], values["clock"],
            values["macro"], values["total"], values["total"] - reference))
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print("power_range: " + line)
    print("power_range: table written to %s" % arguments.table)


if __name__ == "__main__":
    main()
