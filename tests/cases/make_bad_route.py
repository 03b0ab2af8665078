#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_bad_route.py  Damaged copies of the routed two-instance top
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

FILES = ["top_route.def", "top_route.rpt", "top_route_drc.rpt", "openroad_drc.rpt"]
WIRE = re.compile(r"(\+ ROUTED (M\d) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \) ;)")


def copy_route(source, folder):
    os.makedirs(folder, exist_ok=True)
    for name in FILES:
        shutil.copy(os.path.join(source, name), os.path.join(folder, name))
    return open(os.path.join(folder, "top_route.def")).read()


def outline(text, instance, lef):
    place = re.search(rf"^\s*- {instance} (\S+) \+ \S+ \( (-?\d+) (-?\d+) \) N ;", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", open(lef).read(), re.M)
    if not place or not size:
        sys.exit(f"make_bad_route: no placed {instance} or no SIZE in {lef}")
    x, y = int(place.group(2)), int(place.group(3))
    return (x, y, x + round(float(size.group(1)) * 1000), y + round(float(size.group(2)) * 1000))


# The first net of the instance that is one straight wire gets its end at the
# block pushed the given distance further in, across the obstruction.
def push_wire(text, instance, box, distance):
    for net in re.finditer(rf"^\s*- (\S+) \( PIN \S+ \) \( {instance} \S+ \)[^;]*?;", text, re.M | re.S):
        wire = WIRE.search(net.group(0))
        if not wire:
            continue
        statement, layer, x1, y1, x2, y2 = wire.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        step_x = (distance if x2 > x1 else -distance) if x1 != x2 else 0
        step_y = (distance if y2 > y1 else -distance) if y1 != y2 else 0
        end_x, end_y = x2 + step_x, y2 + step_y
        if not (box[0] < end_x < box[2] and box[1] < end_y < box[3]):
            continue
        pushed = f"+ ROUTED {layer} ( {x1} {y1} ) ( {end_x if step_x else '*'} {end_y if step_y else '*'} ) ;"
        start = net.start() + wire.start()
        return text[:start] + pushed + text[start + len(statement):], net.group(1)
    sys.exit(f"make_bad_route: no straight wire of {instance} to push")


# The first net of the instance loses its routing.
def remove_wiring(text, instance):
    net = re.search(rf"^(\s*- (\S+) \( PIN \S+ \) \( {instance} \S+ \) \+ USE SIGNAL)\s*\+ ROUTED[^;]*;", text, re.M | re.S)
    if not net:
        sys.exit(f"make_bad_route: no routed net of {instance}")
    return text[:net.start()] + net.group(1) + " ;" + text[net.end():], net.group(2)


def main():
    parser = argparse.ArgumentParser(description="Writes a routed top with a wire across a block, one with an open net and one with a report in another form")
    parser.add_argument("route", help="folder of the routed top")
    parser.add_argument("out", help="folder for the damaged copies")
    parser.add_argument("--instance", default="u_sdm0")
    parser.add_argument("--lef", required=True, help="abstract of the block, for its size")
    parser.add_argument("--distance", type=float, default=20.0, help="push into the block, um")
    arguments = parser.parse_args()

    folder = os.path.join(arguments.out, "top_crossing")
    text = copy_route(arguments.route, folder)
    text, net = push_wire(text, arguments.instance, outline(text, arguments.instance, arguments.lef),
                          round(arguments.distance * 1000))
    open(os.path.join(folder, "top_route.def"), "w").write(text)
    print(f"make_bad_route: {net} pushed {arguments.distance:g} um into {arguments.instance}")

    folder = os.path.join(arguments.out, "top_open")
    text, net = remove_wiring(copy_route(arguments.route, folder), arguments.instance)
    open(os.path.join(folder, "top_route.def"), "w").write(text)
    print(f"make_bad_route: {net} without wiring")

    folder = os.path.join(arguments.out, "top_report")
    copy_route(arguments.route, folder)
    with open(os.path.join(folder, "top_route_drc.rpt"), "a") as handle:
        handle.write("violations: see the log\n")
    print("make_bad_route: a line in another form added to the router's report")


if __name__ == "__main__":
    main()
