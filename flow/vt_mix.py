#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vt_mix.py  Threshold-voltage mix of a netlist or DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count_flavors(path):
    counts = Counter()
    # Taps and fill are physical cells only and are not counted.
    pattern = re.compile(r"\b(\w+)_ASAP7_75t_(SL|L|R)\b")
    with open(path) as text:
        for line in text:
            for match in pattern.finditer(line):
                if not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                    counts[FLAVORS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = count_flavors(args.design)
    total = sum(counts.values())
    if not total:
        sys.exit(f"vt_mix: no cells found in {args.design}")
    for flavor in ("LVT", "RVT", "SLVT"):
        print(f"{flavor:<6} {counts[flavor]:>8} {100.0 * counts[flavor] / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max:
        sys.exit(f"vt_mix: SLVT share {share:.1f}% is over {args.max:g}%")


if __name__ == "__main__":
    main()
