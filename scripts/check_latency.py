#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_latency.py  Capture-to-ring-write latency from the probe log
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

CAPTURE = re.compile(r"^CAPTURE (\d+) (\d+) ([0-3])$")
WRITE = re.compile(r"^WRITE ([01]) (\d+)$")
END = re.compile(r"^PROBE END (\d+) captures (\d+) writes (\d+) (\d+)$")


def read_log(path):
    captures, writes, end = [], {0: [], 1: []}, None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("CAPTURE"):
            match = CAPTURE.match(line)
            if not match:
                sys.exit(f"check_latency: {path}:{number}: unparsed line: {line}")
            captures.append((int(match.group(2)), int(match.group(3))))
        elif line.startswith("WRITE"):
            match = WRITE.match(line)
            if not match:
                sys.exit(f"check_latency: {path}:{number}: unparsed line: {line}")
            writes[int(match.group(1))].append(int(match.group(2)))
        elif line.startswith("PROBE END"):
            end = END.match(line)
            if not end:
                sys.exit(f"check_latency: {path}:{number}: unparsed line: {line}")
    if end is None:
        sys.exit(f"check_latency: {path}: no end line, the probe did not finish")
    if int(end.group(1)) != len(captures):
        sys.exit(f"check_latency: {path}: {len(captures)} capture lines, the probe counted {end.group(1)}")
    for trp in (0, 1):
        if int(end.group(3 + trp)) != len(writes[trp]):
            sys.exit(f"check_latency: {path}: {len(writes[trp])} write lines of TRP{trp}, "
                     f"the probe counted {end.group(3 + trp)}")
    return captures, writes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--max", type=int, default=17, help="largest latency in cycles")
    parser.add_argument("--min-elements", type=int, default=100)
    args = parser.parse_args()

    captures, writes = read_log(args.log)
    failures = []

    # Writes of each TRP are matched in order to the elements that carry its layer.
    latency = {}
    for trp in (0, 1):
        owners = [index for index, (_, layers) in enumerate(captures) if layers >> trp & 1]
        if len(owners) != len(writes[trp]):
            failures.append(f"TRP{trp}: {len(owners)} layers captured, {len(writes[trp])} ring writes")
        for index, cycle in zip(owners, writes[trp]):
            latency[index, trp] = cycle - captures[index][0]

    first, second = Counter(), Counter()
    worst = []
    for index, (cycle, layers) in enumerate(captures):
        if not layers:
            continue
        lead = 0 if layers & 1 else 1
        if (index, lead) in latency:
            first[latency[index, lead]] += 1
        if layers == 3 and (index, 0) in latency and (index, 1) in latency:
            second[latency[index, 1] - latency[index, 0]] += 1
            if latency[index, 1] - latency[index, 0] != 1:
                worst.append(f"element {index} (capture cycle {cycle}): second layer "
                             f"{latency[index, 1] - latency[index, 0]:+d} cycles after the first")

    kinds = Counter(layers for _, layers in captures)
    print(f"{'Elements captured':<28} {len(captures):>6}")
    print(f"{'Unscheduled':<28} {kinds[0]:>6}")
    print(f"{'Single TRP0 / TRP1':<28} {kinds[1]:>6} / {kinds[2]}")
    print(f"{'Overlapped':<28} {kinds[3]:>6}")
    print(f"{'Ring writes TRP0 / TRP1':<28} {len(writes[0]):>6} / {len(writes[1])}")
    print("First layer latency (cycles): " + ", ".join(f"{value} x{count}" for value, count in sorted(first.items())))
    print("Second layer offset (cycles): " + ", ".join(f"{value:+d} x{count}" for value, count in sorted(second.items())))

    if sum(first.values()) < args.min_elements:
        failures.append(f"only {sum(first.values())} scheduled elements, at least {args.min_elements} needed")
    if not second:
        failures.append("no overlapped element was measured")
    if len(first) > 1:
        common = first.most_common(1)[0][0]
        odd = [f"element {index} (capture cycle {captures[index][0]}): {value} cycles"
               for (index, trp), value in sorted(latency.items())
               if trp == (0 if captures[index][1] & 1 else 1) and value != common]
        failures.append(f"latency differs between elements: {dict(sorted(first.items()))}")
        worst.extend(odd[:10])
    if first and max(first) > args.max:
        failures.append(f"latency {max(first)} cycles is over {args.max}")
    if first and min(first) < 1:
        failures.append(f"write before or at the capture ({min(first)} cycles)")
    if set(second) - {1}:
        failures.append("the second layer is not exactly one cycle after the first")

    for line in worst[:10]:
        print("  " + line)
    if failures:
        for line in failures:
            print("FAIL " + line)
        sys.exit(1)
    print(f"PASS latency {next(iter(first))} cycles for every element, second layer one cycle later")


if __name__ == "__main__":
    main()
