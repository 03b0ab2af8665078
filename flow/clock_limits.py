#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_limits.py  Insertion delay and skew against the limits
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def read_summary(path):
    rows = {}
    pattern = re.compile(r"^(\w+)\s+(\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                clock, corner, sinks, low, mean, high, skew = match.groups()
                rows[clock] = (corner, int(sinks), float(low), float(mean), float(high), float(skew))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--insertion", type=float, required=True, help="largest insertion delay in ps")
    parser.add_argument("--skew", type=float, required=True, help="largest skew in ps")
    args = parser.parse_args()

    rows = read_summary(args.report)
    if "clk" not in rows:
        sys.exit(f"clock_limits: no clk summary in {args.report}")

    # The limits bind the core clock. The register-port clock is listed for its tree.
    for clock, (corner, sinks, low, mean, high, skew) in rows.items():
        insertion = "pass" if high <= args.insertion else "fail"
        spread = "pass" if skew <= args.skew else "fail"
        if clock != "clk":
            insertion = spread = "info"
        print(f"{insertion:<5} {clock:<8} insertion  {high:6.1f} ps at most over {sinks} pins ({corner}, limit {args.insertion:g})")
        print(f"{spread:<5} {clock:<8} skew       {skew:6.1f} ps ({low:.1f} to {high:.1f}, limit {args.skew:g})")


if __name__ == "__main__":
    main()
