#!/usr/bin/env python3
"""Design description of a speed grade"""

import argparse
import json
import sys


def grade_design(design, period):
    graded = json.loads(json.dumps(design))
    sample_clock = graded["clocks"][0]
    if sample_clock["port"] != "clk_smp":
        raise SystemExit(f"grade_design: the first clock is {sample_clock['port']}, not clk_smp")
    sample_clock["period_ns"] = period
    sample_clock["target_ns"] = period
    return graded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the 160 MHz grade")
    parser.add_argument("--period", type=float, required=True, help="sample period of the grade in ns")
    parser.add_argument("--output", required=True, help="design description to write")
    parser.add_argument("--check", action="store_true", help="compare with the output instead of writing it")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        graded = grade_design(json.load(source), arguments.period)
    text = json.dumps(graded, indent=2) + "\n"

    # compare or write
    if arguments.check:
        try:
            with open(arguments.output) as committed:
                current = committed.read()
        except OSError as error:
            print(f"grade_design: FAIL, {error}")
            return 1
        if current != text:
            print(f"grade_design: FAIL, {arguments.output} differs from {arguments.design} "
                  f"with the sample period set to {arguments.period} ns")
            return 1
        print(f"grade_design: {arguments.output} equals {arguments.design} at {arguments.period} ns")
        return 0
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"grade_design: wrote {arguments.output} at {arguments.period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
