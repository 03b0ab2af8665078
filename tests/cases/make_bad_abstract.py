#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_bad_abstract.py  Damaged abstracts for the abstract check
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect_line(indent, rect):
    return f"{indent}RECT  " + " ".join(number(value) for value in rect) + " ;"


# Every RECT of the pin moves by the given offset in x.
def move_pin(lines, pin, offset):
    inside, moved = False, 0
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", pin]:
            inside = True
        elif inside and words == ["END", pin]:
            break
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            lines[index] = rect_line(line[:line.index("RECT")], (x1 + offset, y1, x2 + offset, y2))
            moved += 1
    if not moved:
        sys.exit(f"make_bad_abstract: no RECT in PIN {pin}")
    return lines


# The largest obstruction on the layer is split into four around a square
# hole at its centre.
def punch_hole(lines, layer, side):
    inside, current, best = False, None, None
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            break
        elif inside and words[:1] == ["LAYER"]:
            current = words[1]
        elif inside and current == layer and words[:1] == ["RECT"]:
            rect = tuple(float(word) for word in words[1:5])
            area = (rect[2] - rect[0]) * (rect[3] - rect[1])
            if best is None or area > best[0]:
                best = (area, index, rect)
    if best is None:
        sys.exit(f"make_bad_abstract: no {layer} obstruction")
    _, index, (x1, y1, x2, y2) = best
    if x2 - x1 <= side or y2 - y1 <= side:
        sys.exit(f"make_bad_abstract: the largest {layer} obstruction is smaller than the hole")
    middle_x, middle_y = round((x1 + x2) / 2, 3), round((y1 + y2) / 2, 3)
    hx1, hy1, hx2, hy2 = middle_x - side / 2, middle_y - side / 2, middle_x + side / 2, middle_y + side / 2
    indent = lines[index][:lines[index].index("RECT")]
    pieces = [(x1, y1, x2, hy1), (x1, hy2, x2, y2), (x1, hy1, hx1, hy2), (hx2, hy1, x2, hy2)]
    lines[index:index + 1] = [rect_line(indent, piece) for piece in pieces]
    return lines


# Every obstruction on the layer goes, with its LAYER line.
def open_layer(lines, layer):
    inside, current, kept, dropped = False, None, [], 0
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside, current = False, None
        elif inside and words[:1] == ["LAYER"]:
            current = words[1]
        if inside and current == layer:
            dropped += words[:1] == ["RECT"]
            continue
        kept.append(line)
    if not dropped:
        sys.exit(f"make_bad_abstract: no {layer} obstruction")
    return kept


def main():
    parser = argparse.ArgumentParser(description="Writes an abstract with one pin moved, one with a hole and one with a layer open")
    parser.add_argument("abstract", help="abstract LEF")
    parser.add_argument("out", help="folder for the damaged copies")
    parser.add_argument("--pin", default="cfg_ack")
    parser.add_argument("--offset", type=float, default=0.048, help="pin shift in x, um (one M5 track)")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--side", type=float, default=2.0, help="side of the square hole, um")
    parser.add_argument("--open", default="M3", help="layer left without obstructions")
    arguments = parser.parse_args()

    lines = open(arguments.abstract).read().splitlines()
    if not any(re.match(r"^\s*MACRO\s", line) for line in lines):
        sys.exit(f"make_bad_abstract: no MACRO in {arguments.abstract}")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "bad_moved_pin.lef"), "w") as handle:
        handle.write("\n".join(move_pin(list(lines), arguments.pin, arguments.offset)) + "\n")
    with open(os.path.join(arguments.out, f"bad_{arguments.layer.lower()}_hole.lef"), "w") as handle:
        handle.write("\n".join(punch_hole(list(lines), arguments.layer, arguments.side)) + "\n")
    with open(os.path.join(arguments.out, f"bad_{arguments.open.lower()}_open.lef"), "w") as handle:
        handle.write("\n".join(open_layer(list(lines), arguments.open)) + "\n")


if __name__ == "__main__":
    main()
