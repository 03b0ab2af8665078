#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_bad_netlist.py  A netlist copy with one gate changed
# ------------------------------------------------------------------------------
"""Writes a copy of a netlist in which one instance of a cell is swapped for
another cell with the same pins (by default one AND2x2 becomes an OR2x2 of
the same threshold voltage), for the netlist lockstep run that must reject it.
The instance is the first in netlist order whose output drives the D pin of a
register named by --drives, else the one at the middle of the cell's
instances or the one at --pick, so the same netlist always gives the same
copy. Prints the instance changed."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="AND2x2", help="cell to replace, without its _ASAP7_75t_ suffix")
    parser.add_argument("--to", default="OR2x2", help="cell put in its place, with the same pins")
    parser.add_argument("--pick", type=int, help="index of the instance among the cell's, in netlist order")
    parser.add_argument("--drives", help="pattern of the registers whose D pin the instance must drive")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    instance = re.compile(r"^(\s*)" + re.escape(arguments.cell) + r"(_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\(", re.M)
    found = list(instance.finditer(text))
    if not found:
        sys.exit(f"make_bad_netlist: no {arguments.cell} instance in {arguments.netlist}")
    pick = len(found) // 2 if arguments.pick is None else arguments.pick
    if arguments.drives:
        data_nets = set()
        for register in re.finditer(r"^\s*\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
            if re.search(arguments.drives, register[1]):
                data_nets.update(re.findall(r"\.D\s*\(\s*([^()]*?)\s*\)", register[2]))
        driving = [index for index, match in enumerate(found)
                   if re.search(r"\.Y\s*\(\s*([^()]*?)\s*\)", text[match.end():text.index(";", match.end())])[1]
                   in data_nets]
        if not driving:
            sys.exit(f"make_bad_netlist: no {arguments.cell} drives a register matching {arguments.drives}")
        pick = driving[0]
    if not 0 <= pick < len(found):
        sys.exit(f"make_bad_netlist: pick {pick} outside the {len(found)} instances of {arguments.cell}")
    match = found[pick]
    changed = text[:match.start()] + match[1] + arguments.to + match[2] + " " + match[3] + " (" + text[match.end():]
    with open(arguments.out, "w") as handle:
        handle.write(changed)
    print(f"{match[3]}: {arguments.cell}{match[2]} -> {arguments.to}{match[2]} "
          f"(instance {pick} of {len(found)} in {arguments.netlist})")


if __name__ == "__main__":
    main()
