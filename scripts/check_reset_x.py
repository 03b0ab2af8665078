#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_reset_x.py  Unknown control outputs after reset
# ------------------------------------------------------------------------------

import argparse
import re
import sys

CONTROLS = {
    "CLK": ["smp_ready", "tbl_ready", "llr0_valid", "llr0_last", "llr1_valid", "llr1_last"],
    "CFG": ["cfg_ack"],
}
SAMPLE = re.compile(r"^(CLK|CFG) (\d+)((?: \w+=[01xzXZ])+)$")
GLITCH = re.compile(r"^GLITCH \S+((?: \w+=[01xzXZ])+)$")
END = re.compile(r"^PROBE END clk (\d+) cfg (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--min-clk", type=int, default=300, help="fewest clk cycles judged")
    parser.add_argument("--min-cfg", type=int, default=60, help="fewest cfg_clk cycles judged")
    args = parser.parse_args()

    samples = {"CLK": 0, "CFG": 0}
    unknown = {name: [] for names in CONTROLS.values() for name in names}
    glitches = []
    end = None
    for number, line in enumerate(open(args.log), 1):
        line = line.strip()
        if line.startswith(("CLK ", "CFG ")):
            match = SAMPLE.match(line)
            if not match:
                sys.exit(f"check_reset_x: {args.log}:{number}: unparsed line: {line}")
            domain, cycle = match.group(1), int(match.group(2))
            values = dict(item.split("=") for item in match.group(3).split())
            missing = [name for name in CONTROLS[domain] if name not in values]
            if missing:
                sys.exit(f"check_reset_x: {args.log}:{number}: no value for {' '.join(missing)}")
            samples[domain] += 1
            for name in CONTROLS[domain]:
                if values[name] not in ("0", "1"):
                    unknown[name].append(cycle)
        elif line.startswith("GLITCH"):
            match = GLITCH.match(line)
            if not match:
                sys.exit(f"check_reset_x: {args.log}:{number}: unparsed line: {line}")
            glitches.append(line)
        elif line.startswith("PROBE END"):
            end = END.match(line)
            if not end:
                sys.exit(f"check_reset_x: {args.log}:{number}: unparsed line: {line}")
    if end is None:
        sys.exit(f"check_reset_x: {args.log}: no end line, the simulation did not finish")

    print(f"{'Output':<12} {'Cycles':>7} {'Unknown':>8}  First unknown cycle")
    for domain, names in CONTROLS.items():
        for name in names:
            first = str(unknown[name][0]) if unknown[name] else "-"
            print(f"{name:<12} {samples[domain]:>7} {len(unknown[name]):>8}  {first}")
    print(f"Unknown between edges: {len(glitches)}")

    failures = []
    if samples["CLK"] < args.min_clk:
        failures.append(f"{samples['CLK']} clk cycles judged, at least {args.min_clk} needed")
    if samples["CFG"] < args.min_cfg:
        failures.append(f"{samples['CFG']} cfg_clk cycles judged, at least {args.min_cfg} needed")
    for name, cycles in unknown.items():
        if cycles:
            failures.append(f"{name} unknown in {len(cycles)} cycles after reset")
    if glitches:
        failures.append(f"{len(glitches)} unknown values between edges, first: {glitches[0]}")
    if failures:
        for line in failures:
            print("FAIL " + line)
        sys.exit(1)
    print("PASS every control output known after reset")


if __name__ == "__main__":
    main()
