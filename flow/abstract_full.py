#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# abstract_full.py  Abstract with M1 to M7 obstructed over the block
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEPT_LAYERS = ["M8", "V8", "M9"]
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS", "DATABASE",
                     "MANUFACTURINGGRID"}
MACRO_STATEMENTS = {"FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "SOURCE", "PROPERTY", "EEQ", "LEQ"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "CLASS", "LAYER", "RECT", "END", "MUSTJOIN", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}


class AbstractError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# Coordinates are kept in database units, so that areas and comparisons are
# exact.
def to_units(word, scale, where):
    try:
        return round(float(word) * scale)
    except ValueError:
        raise AbstractError(f"{where}: '{word}' is not a number") from None


def from_units(value, scale):
    text = f"{value / scale:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect_of(words, scale, where):
    values = [word for word in words[1:] if word != ";"]
    if len(values) != 4 or not words[-1].endswith(";"):
        raise AbstractError(f"{where}: RECT needs four numbers and ';'")
    x1, y1, x2, y2 = (to_units(value.rstrip(";"), scale, where) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


class Abstract:
    """One macro of an abstract LEF: its lines as written, the obstructions
    apart, and every pin and obstruction shape in database units."""

    def __init__(self, path):
        self.path = path
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise AbstractError(f"{path}: {error.strerror}") from None
        self.scale = None
        self.header, self.body, self.trailer = [], [], []
        self.macro, self.macro_start = None, None
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self.obstructions = []
        self.obstruction_at = None
        self.obstruction_lines = {}
        self.rule_widths = {}
        self.pin_order = []
        self.read(lines)

    def where(self, number):
        return f"{self.path}:{number}"

    def read(self, lines):
        index = 0
        while index < len(lines) and not lines[index].split()[:1] == ["MACRO"]:
            words = lines[index].split()
            if words and not words[0].startswith("#") and words[0] not in HEADER_STATEMENTS \
                    and words != ["END", "UNITS"]:
                raise AbstractError(f"{self.where(index + 1)}: unexpected line before MACRO: {lines[index].strip()}")
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) >= 3:
                self.scale = int(words[2])
            self.header.append(lines[index])
            index += 1
        if index == len(lines):
            raise AbstractError(f"{self.path}: no MACRO")
        if self.scale is None:
            raise AbstractError(f"{self.path}: no DATABASE MICRONS in UNITS")
        self.macro = lines[index].split()[1]
        self.macro_start = lines[index]
        index += 1

        while index < len(lines):
            line, number = lines[index], index + 1
            words = line.split()
            if not words or words[0].startswith("#"):
                self.body.append(line)
            elif words[0] == "PIN":
                index = self.read_pin(lines, index)
                continue
            elif words[0] == "OBS":
                if self.obstruction_at is not None:
                    raise AbstractError(f"{self.where(number)}: a second OBS")
                self.obstruction_at = len(self.body)
                index = self.read_obstructions(lines, index)
                continue
            elif words[0] == "END" and words[1:] == [self.macro]:
                self.trailer = lines[index:]
                break
            elif words[0] in MACRO_STATEMENTS:
                if words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        raise AbstractError(f"{self.where(number)}: SIZE not as 'SIZE W BY H ;'")
                    self.size = (to_units(words[1], self.scale, self.where(number)),
                                 to_units(words[3], self.scale, self.where(number)))
                elif words[0] == "ORIGIN":
                    self.origin = (to_units(words[1], self.scale, self.where(number)),
                                   to_units(words[2].rstrip(";"), self.scale, self.where(number)))
                self.body.append(line)
            else:
                raise AbstractError(f"{self.where(number)}: unexpected line in MACRO {self.macro}: {line.strip()}")
            index += 1
        if not self.trailer:
            raise AbstractError(f"{self.path}: no END {self.macro}")
        if self.size is None:
            raise AbstractError(f"{self.path}: MACRO {self.macro} has no SIZE")
        for line in self.trailer[1:]:
            words = line.split()
            if words and not words[0].startswith("#") and words != ["END", "LIBRARY"]:
                raise AbstractError(f"{self.path}: unexpected line after END {self.macro}: {line.strip()}")

    def read_pin(self, lines, index):
        name = lines[index].split()[1]
        if name in self.pins:
            raise AbstractError(f"{self.where(index + 1)}: PIN {name} twice")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        self.body.append(lines[index])
        index += 1
        while index < len(lines):
            line, number = lines[index], index + 1
            words = line.split()
            self.body.append(line)
            index += 1
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["END", name]:
                self.pins[name] = pin
                self.pin_order.append(name)
                return index
            if words[0] not in PIN_STATEMENTS and not words[0].startswith("ANTENNA"):
                raise AbstractError(f"{self.where(number)}: unexpected line in PIN {name}: {line.strip()}")
            if words[0] == "DIRECTION":
                pin["direction"] = words[1].rstrip(";")
            elif words[0] == "USE":
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif words[0] == "RECT":
                if layer is None:
                    raise AbstractError(f"{self.where(number)}: RECT before LAYER in PIN {name}")
                pin["shapes"].append((layer, rect_of(words, self.scale, self.where(number))))
        raise AbstractError(f"{self.path}: PIN {name} has no END")

    def read_obstructions(self, lines, index):
        layer = None
        index += 1
        while index < len(lines):
            line, number = lines[index], index + 1
            words = line.split()
            index += 1
            if not words or words[0].startswith("#"):
                continue
            if words == ["END"]:
                return index
            if words[0] == "LAYER":
                rule = [word for word in words[2:] if word != ";"]
                if len(words) < 2 or (rule and (len(rule) != 2 or rule[0] != "DESIGNRULEWIDTH")):
                    raise AbstractError(f"{self.where(number)}: OBS layer with a rule other than DESIGNRULEWIDTH: {line.strip()}")
                layer = words[1].rstrip(";")
                self.obstruction_lines.setdefault(layer, [])
                if rule:
                    self.rule_widths[layer] = to_units(rule[1], self.scale, self.where(number))
            elif words[0] == "RECT" and layer is not None:
                self.obstruction_lines[layer].append(line)
                self.obstructions.append((layer, rect_of(words, self.scale, self.where(number))))
            elif words[0] == "POLYGON":
                raise AbstractError(f"{self.where(number)}: POLYGON obstructions are not read")
            else:
                raise AbstractError(f"{self.where(number)}: unexpected line in OBS: {line.strip()}")
        raise AbstractError(f"{self.path}: OBS has no END")

    def block(self):
        x, y = -self.origin[0], -self.origin[1]
        return (x, y, x + self.size[0], y + self.size[1])


# Each blocked layer's plain SPACING and WIDTH, both minimum values
def layer_rules(path, layers):
    try:
        text = open(path).read()
    except OSError as error:
        raise AbstractError(f"{path}: {error.strerror}") from None
    rules = {}
    for layer in layers:
        body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body.group(1), re.M) if body else None
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body.group(1), re.M) if body else None
        if not spacing or not width:
            raise AbstractError(f"{path}: no plain {'SPACING' if not spacing else 'WIDTH'} rule on layer {layer}")
        rules[layer] = {"spacing": spacing.group(1), "width": width.group(1)}
    return rules


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def clip(rect, box):
    x1, y1 = max(rect[0], box[0]), max(rect[1], box[1])
    x2, y2 = min(rect[2], box[2]), min(rect[3], box[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


# Pin shapes on a layer, each grown by the layer's spacing and clipped to the
# block. The top's wire lands on the pin from outside the block, and the
# margin keeps it clear of the obstruction.
def cutouts(abstract, layer, spacing):
    grown = []
    for pin in abstract.pins.values():
        for shape_layer, rect in pin["shapes"]:
            if shape_layer == layer:
                box = clip((rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing), abstract.block())
                if box:
                    grown.append(box)
    return grown


def strips(box, holes, axis):
    """The box minus the holes as rectangles: strips across the axis, cut at
    every hole edge, with equal neighbouring pieces merged along it."""
    low, high = (1, 3) if axis == "x" else (0, 2)
    across_low, across_high = (0, 2) if axis == "x" else (1, 3)
    edges = sorted({box[low], box[high]} | {hole[low] for hole in holes} | {hole[high] for hole in holes})
    edges = [edge for edge in edges if box[low] <= edge <= box[high]]
    pieces, open_pieces = [], {}
    for start, end in zip(edges, edges[1:]):
        covering = sorted((hole[across_low], hole[across_high]) for hole in holes
                          if hole[low] <= start and hole[high] >= end)
        free, position = [], box[across_low]
        for hole_low, hole_high in covering:
            if hole_low > position:
                free.append((position, hole_low))
            position = max(position, hole_high)
        if position < box[across_high]:
            free.append((position, box[across_high]))
        still_open = {}
        for span in free:
            still_open[span] = open_pieces.pop(span, start)
        for span, begun in open_pieces.items():
            pieces.append((span, begun, start))
        open_pieces = still_open
    for span, begun in open_pieces.items():
        pieces.append((span, begun, edges[-1]))
    if axis == "x":
        return [(span[0], begun, span[1], ended) for span, begun, ended in pieces]
    return [(begun, span[0], ended, span[1]) for span, begun, ended in pieces]


def free_rectangles(box, holes):
    return min((strips(box, holes, axis) for axis in ("x", "y")), key=len)


# ------------------------------------------------------------------------------
# Writer
# ------------------------------------------------------------------------------

# The router applies the wide-metal spacing of SPACINGTABLE (0.072 um on M4 to
# M7) to an obstruction of its drawn width, which left release 1.2's pins,
# cut out at minimum spacing, with spacing markers in the top. Each blocked
# layer therefore carries DESIGNRULEWIDTH at its minimum width, and the
# cut-outs stay at minimum spacing. This holds because the block's metal
# near its outline is of minimum width (the core and its supply start
# 2.16 um inside), which check_abstract.py confirms on the final DEF. Wider
# cut-outs would open tracks beside the pins on which the block has wires.
def write_abstract(abstract, rules, title, output):
    scale = abstract.scale
    counts, dropped = {}, {}
    obstruction = ["  OBS"]
    for layer in BLOCKED_LAYERS:
        spacing = to_units(rules[layer]["spacing"], scale, "spacing")
        rects = free_rectangles(abstract.block(), cutouts(abstract, layer, spacing))
        counts[layer] = len(rects)
        obstruction.append(f"    LAYER {layer} DESIGNRULEWIDTH {rules[layer]['width']} ;")
        for rect in rects:
            obstruction.append("     RECT  " + " ".join(from_units(value, scale) for value in rect) + " ;")
    for layer in KEPT_LAYERS:
        if abstract.obstruction_lines.get(layer):
            counts[layer] = len(abstract.obstruction_lines[layer])
            obstruction.append(f"    LAYER {layer} ;")
            obstruction.extend(abstract.obstruction_lines[layer])
    obstruction.append("  END")
    for layer, lines in abstract.obstruction_lines.items():
        if layer not in KEPT_LAYERS and lines:
            dropped[layer] = len(lines)

    # The writer's own first line goes, and the view's header takes its place.
    name = os.path.basename(output)
    header = [line for line in abstract.header if "generated-by:" not in line]
    header = [f"# {name}  {title}",
              "# Generated by make views (flow/views.tcl, flow/abstract_full.py) from the routed database. Do not edit."] \
        + header
    at = len(abstract.body) if abstract.obstruction_at is None else abstract.obstruction_at
    text = header + [abstract.macro_start] + abstract.body[:at] + obstruction + abstract.body[at:] + abstract.trailer
    with open(output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return counts, dropped


def main():
    parser = argparse.ArgumentParser(description="Writes an abstract that obstructs M1 to M7 over the whole block")
    parser.add_argument("abstract", help="abstract LEF as the flow writes it")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for each layer's minimum spacing and width")
    parser.add_argument("--title", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        abstract = Abstract(arguments.abstract)
        rules = layer_rules(arguments.tech_lef, BLOCKED_LAYERS)
        counts, dropped = write_abstract(abstract, rules, arguments.title, arguments.output)
    except AbstractError as error:
        print(f"abstract_full: {error}")
        return 1

    print(f"abstract_full: {arguments.output}, MACRO {abstract.macro}, {len(abstract.pins)} pins as written")
    print("Obstruction rectangles: " + " ".join(f"{layer} {count}" for layer, count in counts.items())
          + f", {sum(counts.values())} in all")
    print("Pin cut-out margins (um): " + " ".join(f"{layer} {rules[layer]['spacing']}" for layer in BLOCKED_LAYERS))
    print("DESIGNRULEWIDTH (um):     " + " ".join(f"{layer} {rules[layer]['width']}" for layer in BLOCKED_LAYERS))
    if dropped:
        print("Replaced or dropped shapes of the input: " + " ".join(f"{layer} {count}" for layer, count in dropped.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
