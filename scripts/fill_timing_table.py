#!/usr/bin/env python3
# Timing with the fill against the layout without it

import argparse
import sys

SCENES = [f"{mode}_{corner}" for mode in ("func", "shift", "capture") for corner in ("slow", "fast")]
CHECKS = ("setup", "hold")
BUDGETS = ("converter_inputs", "pilot_inputs", "demodulator_outputs", "register_inputs", "register_outputs")


def read_results(path):
    worst = {}
    endpoints = {}
    budgets = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if fields[0] == "worst" and len(fields) == 4:
                worst[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "endpoint" and len(fields) == 5:
                endpoints.setdefault((fields[1], fields[2]), {})[fields[3]] = float(fields[4])
            elif fields[0] == "budget" and len(fields) == 5:
                budgets[(fields[1], fields[2], fields[3])] = None if fields[4] == "missing" else float(fields[4])
            else:
                sys.exit(f"fill_timing_table: FAIL, line {number} of {path} not understood: {line.strip()}")
    return worst, endpoints, budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drawn")
    parser.add_argument("filled")
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--losers", type=int, default=5)
    arguments = parser.parse_args()

    drawn_worst, drawn_endpoints, drawn_budgets = read_results(arguments.drawn)
    filled_worst, filled_endpoints, filled_budgets = read_results(arguments.filled)
    failures = []
    lines = []

    # compare the worst slack of each scene
    print("fill_timing: worst slack (ns) without and with the fill")
    lines.append("Worst slack by mode and corner (ns)")
    lines.append("")
    lines.append("=========  ======  =====  ======  ======  ======")
    lines.append("Mode       Corner  Check  Drawn   Filled  Change")
    lines.append("=========  ======  =====  ======  ======  ======")
    for scene in SCENES:
        mode, corner = scene.split("_")
        for check in CHECKS:
            key = (scene, check)
            if key not in drawn_worst or key not in filled_worst:
                failures.append(f"{scene} {check} has no worst slack")
                continue
            drawn = drawn_worst[key]
            filled = filled_worst[key]
            flag = ""
            if filled < 0:
                failures.append(f"{scene} {check} slack {filled:.3f} ns with the fill")
                flag = "  NEGATIVE"
            elif check == "hold" and filled < arguments.hold_margin:
                flag = f"  below the hold margin of {arguments.hold_margin:.3f} ns"
            print(f"fill_timing: {scene:13s} {check:5s} {drawn:7.3f} {filled:7.3f} {filled - drawn:+7.3f}{flag}")
            lines.append(f"{mode:9s}  {corner:6s}  {check:5s}  {drawn:6.3f}  {filled:6.3f}  {filled - drawn:+6.3f}")
    lines.append("=========  ======  =====  ======  ======  ======")
    lines.append("")

    # compare the port budgets
    lines.append("Port budgets in the functional mode (ns)")
    lines.append("")
    lines.append("===================  ======  =====  ======  ======  ======")
    lines.append("Budget               Corner  Check  Drawn   Filled  Change")
    lines.append("===================  ======  =====  ======  ======  ======")
    for corner in ("slow", "fast"):
        for budget in BUDGETS:
            for check in CHECKS:
                key = (f"func_{corner}", budget, check)
                drawn = drawn_budgets.get(key)
                filled = filled_budgets.get(key)
                if drawn is None or filled is None:
                    failures.append(f"{budget} {check} at the {corner} corner has no path")
                    continue
                flag = ""
                if filled < 0:
                    failures.append(f"{budget} {check} at the {corner} corner {filled:.3f} ns with the fill")
                    flag = "  NEGATIVE"
                print(f"fill_timing: budget {budget:19s} {corner:4s} {check:5s} {drawn:7.3f} {filled:7.3f} "
                      f"{filled - drawn:+7.3f}{flag}")
                lines.append(f"{budget:19s}  {corner:6s}  {check:5s}  {drawn:6.3f}  {filled:6.3f}  {filled - drawn:+6.3f}")
    lines.append("===================  ======  =====  ======  ======  ======")
    lines.append("")

    # list the endpoints that lose the most among the worst with the fill
    lines.append("Endpoints that lose the most, among each scene's worst 2,000 with the fill (ns)")
    lines.append("")
    for scene in SCENES:
        for check in CHECKS:
            filled = filled_endpoints.get((scene, check), {})
            drawn = drawn_endpoints.get((scene, check), {})
            if not filled:
                failures.append(f"{scene} {check} lists no endpoint")
                continue
            common = [name for name in filled if name in drawn]
            common.sort(key=lambda name: filled[name] - drawn[name])
            for name in common[:arguments.losers]:
                lines.append(f"- {scene} {check} ``{name}`` {drawn[name]:.3f} to {filled[name]:.3f} "
                             f"({filled[name] - drawn[name]:+.3f})")
    lines.append("")

    with open(arguments.table, "w") as table:
        table.write("\n".join(lines))
    print(f"fill_timing: table written to {arguments.table}")
    if failures:
        for failure in failures:
            print(f"fill_timing: {failure}")
        print("fill_timing: FAIL")
        sys.exit(1)
    print("fill_timing: PASS")


if __name__ == "__main__":
    main()
