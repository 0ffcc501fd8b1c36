#!/usr/bin/env python3
# Failing endpoints by unit and path kind

import argparse
import collections
import re
import sys

# the first rule that matches a path names its class
CLASSES = (
    ("converter inputs", lambda start, end: start.startswith("adc_")),
    ("pilot", lambda start, end: start.startswith("pilot_")),
    ("demodulator outputs", lambda start, end: end.startswith("dem_")),
    ("crossings", lambda start, end: "u_handshake" in start or "u_handshake" in end or "_sync" in end),
    ("SRAM read into the weight register", lambda start, end: "u_channel.weight_q" in end),
    ("channel product", lambda start, end: re.search(r"u_channel\.(co|cross)_", end)),
    ("beam-sum tree", lambda start, end: end.startswith("u_tree")),
    ("canceller", lambda start, end: end.startswith("u_canceller")),
    ("LMS loop", lambda start, end: end.startswith("u_lms")),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing")
    parser.add_argument("--period", type=float, required=True)
    arguments = parser.parse_args()

    groups = collections.defaultdict(list)
    with open(arguments.listing) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"grade_classes: FAIL, line {number} not understood: {line.strip()}")
            start, end, slack, depth = fields[0], fields[1], float(fields[2]), int(fields[3])
            name = next((name for name, rule in CLASSES if rule(start, end)), "other")
            groups[name].append((slack, start, end, depth))

    # print each class, worst first
    print(f"{'class':36s} {'endpoints':>9s} {'worst ns':>9s} {'TNS ns':>8s} {'cells':>7s}  main start points")
    worst = 0.0
    for name, paths in sorted(groups.items(), key=lambda item: min(path[0] for path in item[1])):
        paths.sort()
        starts = collections.Counter(re.sub(r"\[\d+\]", "[*]", path[1].split("/")[0]) for path in paths)
        main_starts = ", ".join(f"{start} ({count})" for start, count in starts.most_common(2))
        print(f"{name:36s} {len(paths):9d} {paths[0][0]:9.3f} {sum(path[0] for path in paths):8.2f} "
              f"{min(path[3] for path in paths):3d}-{max(path[3] for path in paths):<3d}  {main_starts}")
        worst = min(worst, paths[0][0])
    period = arguments.period - worst
    print(f"grade_classes: {sum(len(paths) for paths in groups.values())} failing endpoints, "
          f"worst {worst:.3f} ns at {arguments.period:.2f} ns, so the layout reaches {period:.3f} ns ({1000.0 / period:.1f} MHz)")


if __name__ == "__main__":
    main()
