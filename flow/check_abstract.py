#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_abstract.py  Abstract against the released pins and full cover
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from abstract_full import BLOCKED_LAYERS, KEPT_LAYERS, Abstract, AbstractError, clip, cutouts, from_units, layer_rules


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        self.failures += not passed
        print(f"{'pass' if passed else 'FAIL':<5} {name:<22} {detail}")


def listed(names, limit=4):
    names = list(names)
    return "; ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# ------------------------------------------------------------------------------
# Area of a union of rectangles
# ------------------------------------------------------------------------------

# Bands between successive x edges, and in each the merged y spans of the
# rectangles that cross it
def union_area(rects):
    rects = sorted(rects)
    edges = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    area, active, next_rect = 0, [], 0
    for start, end in zip(edges, edges[1:]):
        while next_rect < len(rects) and rects[next_rect][0] <= start:
            active.append(rects[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[2] > start]
        covered, top = 0, None
        for low, high in sorted((rect[1], rect[3]) for rect in active):
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (end - start)
    return area


# ------------------------------------------------------------------------------
# Checks against the released abstract
# ------------------------------------------------------------------------------

def check_macro(candidate, reference, release, report):
    scale = reference.scale

    def shown(abstract):
        return (f"{abstract.macro}, SIZE {from_units(abstract.size[0], scale)} BY {from_units(abstract.size[1], scale)}, "
                f"ORIGIN {from_units(abstract.origin[0], scale)} {from_units(abstract.origin[1], scale)}")

    same = (candidate.macro, candidate.size, candidate.origin) == (reference.macro, reference.size, reference.origin)
    report.check("macro", same, shown(candidate) + ("" if same else f"; {release} has {shown(reference)}"))


def check_pins(candidate, reference, release, report):
    added = sorted(set(candidate.pins) - set(reference.pins))
    dropped = sorted(set(reference.pins) - set(candidate.pins))
    report.check("pin names", not added and not dropped,
                 f"{len(candidate.pins)} pins, as in {release}" if not added and not dropped else
                 "; ".join(([f"added {listed(added)}"] if added else []) + ([f"dropped {listed(dropped)}"] if dropped else [])))

    common = [name for name in candidate.pin_order if name in reference.pins]
    wanted = [name for name in reference.pin_order if name in candidate.pins]
    first = next((index for index, (mine, theirs) in enumerate(zip(common, wanted)) if mine != theirs), None)
    report.check("pin order", first is None, f"as in {release}" if first is None else
                 f"PIN {first + 1} is {common[first]}, {release} {wanted[first]}")

    def kind(pin):
        return pin["direction"], pin["use"]

    kinds = [f"{name} {' '.join(kind(candidate.pins[name]))}, {release} {' '.join(kind(reference.pins[name]))}"
             for name in common if kind(candidate.pins[name]) != kind(reference.pins[name])]
    report.check("pin direction and use", not kinds, f"as in {release}" if not kinds else listed(kinds))

    scale = reference.scale

    def shown(shapes):
        return ", ".join(f"{layer} " + " ".join(from_units(value, scale) for value in rect) for layer, rect in shapes)

    moved = []
    for name in common:
        mine, theirs = sorted(candidate.pins[name]["shapes"]), sorted(reference.pins[name]["shapes"])
        if mine != theirs:
            moved.append(f"{name} ({shown(mine)}), {release} ({shown(theirs)})")
    count = sum(len(reference.pins[name]["shapes"]) for name in common)
    report.check("pin shapes", not moved, f"{count} shapes, each as in {release}" if not moved else
                 f"{len(moved)} of {len(common)} pins differ: {listed(moved, 2)}")


# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# The only openings allowed in M1 to M7 are the pin cut-outs, so the bound on
# the cover is one minus their share of the block. The cut-outs are taken
# from the released pins.
def check_cover(candidate, reference, rules, report):
    block = reference.block()
    block_area = (block[2] - block[0]) * (block[3] - block[1])
    scale2 = reference.scale ** 2
    by_layer = {}
    for layer, rect in candidate.obstructions:
        by_layer.setdefault(layer, []).append(rect)

    print(f"{'':<5} {'layer':<6} {'rects':>6} {'cover %':>10} {'bound %':>10} {'cut-outs um2':>13} "
          f"{'open um2':>10} {'blocked um2':>12}")
    failed = []
    for layer in BLOCKED_LAYERS:
        spacing = round(float(rules[layer]["spacing"]) * reference.scale)
        holes = cutouts(reference, layer, spacing)
        shapes = [box for box in (clip(rect, block) for rect in by_layer.get(layer, [])) if box]
        covered = union_area(shapes)
        opened = union_area(holes)
        both = union_area(shapes + holes)
        open_outside = block_area - both
        blocked = covered + opened - both
        cover, bound = covered / block_area, 1 - opened / block_area
        passed = not open_outside and not blocked and cover >= bound
        print(f"{'pass' if passed else 'FAIL':<5} {layer:<6} {len(by_layer.get(layer, [])):>6} {100 * cover:>10.4f} "
              f"{100 * bound:>10.4f} {opened / scale2:>13.4f} {open_outside / scale2:>10.4f} {blocked / scale2:>12.4f}")
        if open_outside:
            failed.append(f"{layer} open outside the pin cut-outs over {open_outside / scale2:.4f} um2")
        if blocked:
            failed.append(f"{layer} obstructs {blocked / scale2:.4f} um2 of the pin cut-outs")
        if cover < bound:
            failed.append(f"{layer} cover {100 * cover:.4f}% below {100 * bound:.4f}%")
    report.check("cover M1 to M7", not failed, "whole block but the pin cut-outs" if not failed else listed(failed))


def check_rule_widths(candidate, rules, report):
    scale = candidate.scale
    wrong = [f"{layer} {from_units(candidate.rule_widths[layer], scale) if layer in candidate.rule_widths else 'none'}, "
             f"minimum {rules[layer]['width']}" for layer in BLOCKED_LAYERS
             if candidate.rule_widths.get(layer) != round(float(rules[layer]["width"]) * scale)]
    extra = sorted(layer for layer in candidate.rule_widths if layer not in BLOCKED_LAYERS)
    problems = wrong + [f"{layer} has one too" for layer in extra]
    report.check("design rule width", not problems,
                 "M1 to M7 at their minimum widths, none above" if not problems else listed(problems))


def check_layers(candidate, raw, reference, release, report):
    shapes = {}
    for layer, rect in candidate.obstructions:
        shapes.setdefault(layer, []).append(rect)
    stray = sorted(layer for layer in shapes if layer not in BLOCKED_LAYERS + KEPT_LAYERS)
    block = reference.block()
    outside = [layer for layer, rect in candidate.obstructions if clip(rect, block) != rect]
    problems = (["shapes on " + " ".join(f"{layer} {len(shapes[layer])}" for layer in stray)] if stray else []) \
        + ([f"{len(outside)} shapes reach outside the block ({' '.join(sorted(set(outside)))})"] if outside else [])
    report.check("obstruction layers", not problems, "M1 to M9 and V8 only, inside the block" if not problems
                 else "; ".join(problems))

    # M8, V8 and M9 stay as the flow wrote them, and the released abstract's
    # counts are shown beside them.
    written, released = {}, {}
    for layer, rect in raw.obstructions:
        written.setdefault(layer, []).append(rect)
    for layer, rect in reference.obstructions:
        released.setdefault(layer, []).append(rect)
    differ = [f"{layer} {len(shapes.get(layer, []))} shapes, written {len(written.get(layer, []))}"
              for layer in KEPT_LAYERS if sorted(shapes.get(layer, [])) != sorted(written.get(layer, []))]
    counts = " ".join(f"{layer} {len(shapes.get(layer, []))}" for layer in KEPT_LAYERS)
    report.check("upper obstructions", not differ,
                 f"{counts} as written ({release}: "
                 + " ".join(f"{layer} {len(released.get(layer, []))}" for layer in KEPT_LAYERS) + ")"
                 if not differ else "differ from the written abstract: " + listed(differ))


# ------------------------------------------------------------------------------
# Block metal beside the outline and in the cut-outs
# ------------------------------------------------------------------------------

# DESIGNRULEWIDTH at minimum width holds only if the block's own metal within
# the widest spacing of the tables is of minimum width. The cut-outs must hold
# no metal of another net, or a top wire could short to it.
def check_layout(candidate, path, tech_lef, rules, reach, report):
    from route_shapes import Layout, RouteError, Technology

    try:
        technology = Technology(tech_lef)
        layout = Layout(path, technology, special=True, layers=set(BLOCKED_LAYERS))
    except RouteError as error:
        raise AbstractError(str(error)) from None
    block = candidate.block()
    if layout.die != block:
        raise AbstractError(f"{path}: die {layout.die}, abstract {block}")
    width_of = {layer: round(float(rules[layer]["width"]) * candidate.scale) for layer in BLOCKED_LAYERS}
    net_of_pin = {pin: name for name, net in layout.nets.items() for owner, pin in net["members"] if owner == "PIN"}
    holes = {}
    for pin_name, pin in candidate.pins.items():
        for layer, rect in pin["shapes"]:
            if layer in width_of:
                spacing = round(float(rules[layer]["spacing"]) * candidate.scale)
                holes.setdefault(layer, []).append((pin_name, (rect[0] - spacing, rect[1] - spacing,
                                                               rect[2] + spacing, rect[3] + spacing)))
    near, wide, inside = 0, [], []
    for name, net in layout.nets.items():
        for layer, rect in net["shapes"] + [shape for _, shapes in net["vias"] for shape in shapes]:
            if layer not in width_of:
                continue
            gap = min(rect[0] - block[0], rect[1] - block[1], block[2] - rect[2], block[3] - rect[3])
            if gap >= reach:
                continue
            near += 1
            if min(rect[2] - rect[0], rect[3] - rect[1]) > width_of[layer]:
                wide.append(f"{name} {layer} {' '.join(from_units(value, candidate.scale) for value in rect)}")
            for pin_name, hole in holes.get(layer, []):
                if net_of_pin.get(pin_name) != name and clip(rect, hole):
                    inside.append(f"{name} {layer} in the cut-out of {pin_name}")
    scale = candidate.scale
    report.check("metal by the outline", near and not wide,
                 f"{near} shapes within {from_units(reach, scale)} um, each of minimum width" if near and not wide else
                 (f"{len(wide)} shapes wider than minimum: {listed(wide, 2)}" if wide else "no shape read near the outline"))
    report.check("cut-outs clear", not inside, "no metal of another net in a cut-out" if not inside else
                 f"{len(inside)} shapes: {listed(inside, 2)}")


def widest_spacing(path, layers):
    text = open(path).read()
    widest = 0.0
    for layer in layers:
        body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
        table = re.search(r"SPACINGTABLE(.*?);", body.group(1), re.S) if body else None
        if table:
            rows = re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1))
            widest = max([widest] + [float(value) for row in rows for value in row.split()])
    return widest


def main():
    parser = argparse.ArgumentParser(description="Checks an abstract against the released one and for a full cover")
    parser.add_argument("abstract", help="abstract LEF to check")
    parser.add_argument("--reference", required=True, help="released abstract LEF")
    parser.add_argument("--release", required=True, help="name of the release, for the report")
    parser.add_argument("--raw", required=True, help="abstract LEF as the flow wrote it")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for each layer's minimum spacing and width")
    parser.add_argument("--def", dest="def_file", help="final DEF of the block")
    arguments = parser.parse_args()

    report = Report()
    try:
        candidate = Abstract(arguments.abstract)
        reference = Abstract(arguments.reference)
        raw = Abstract(arguments.raw)
        rules = layer_rules(arguments.tech_lef, BLOCKED_LAYERS)
        if candidate.scale != reference.scale:
            raise AbstractError(f"DATABASE MICRONS {candidate.scale}, {arguments.release} {reference.scale}")
        check_macro(candidate, reference, arguments.release, report)
        check_pins(candidate, reference, arguments.release, report)
        check_layers(candidate, raw, reference, arguments.release, report)
        check_rule_widths(candidate, rules, report)
        check_cover(candidate, reference, rules, report)
        if arguments.def_file:
            reach = round(widest_spacing(arguments.tech_lef, BLOCKED_LAYERS) * candidate.scale)
            check_layout(candidate, arguments.def_file, arguments.tech_lef, rules, reach, report)
    except AbstractError as error:
        print(f"FAIL  {error}")
        return 1

    if report.failures:
        print(f"FAIL  {report.failures} checks failed on {arguments.abstract}")
        return 1
    print(f"PASS  {arguments.abstract}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
