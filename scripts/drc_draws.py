#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drc_draws.py  Table of the sign-off drc draws and the windows they covered
# ------------------------------------------------------------------------------
#
# Reads the output folders of sign-off drc runs on one GDS: the release run's
# draw (the command's default) and further draws made with --seed. From each
# folder it takes report.json (the run's verdict, the drc check's status,
# items, figures drc_violations and drc_stock_markers, and its notes) and
# drc/violations.txt (one marker a line: rule and box), and from the table of
# drc_windows.py the windows that each draw checked. It prints each draw's
# verdict, judged markers and stock markers, the stock markers by rule against
# the release run's draw, the windows covered together against the die's
# count, and a map of the grid. With --def and the SRAMs' LEFs it also says
# how much of each window lies over an SRAM, whose layout is a black box.
#
# It exits 1 if a draw's drc check did not pass or has a judged marker, and 2
# if anything can't be read: a missing folder, report or file, a missing drc
# check, figure or note, a marker line that does not parse, marker counts that
# do not add up to the figures, or a draw whose window count differs from its
# note. Nothing missing is read as a zero.

import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Design, box_of, read_lef_sizes  # noqa: E402


def shared_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


WINDOWS_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
STOCK_NOTE = re.compile(r"(\d+) markers lie in (\d+) rules that stock blocks break too")
BOX_NOTE = re.compile(r"black boxes with no layout, taken as their LEF pins: (.+)")
MARKER = re.compile(r"^(\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")


class Unreadable(Exception):
    pass


def read_draw(label, folder):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Unreadable(f"{label}: no {report_path}")
    report = json.loads(report_path.read_text())
    checks = report.get("checks")
    if not isinstance(checks, dict) or "drc" not in checks:
        raise Unreadable(f"{label}: {report_path} has no drc check")
    drc = checks["drc"]
    figures = drc.get("figures", {})
    try:
        judged = int(figures["drc_violations"]["value"])
        stock = int(figures["drc_stock_markers"]["value"])
    except (KeyError, TypeError, ValueError):
        raise Unreadable(f"{label}: drc figures drc_violations and drc_stock_markers missing")
    notes = drc.get("notes", [])
    windows = total = stock_rules = None
    boxes = None
    for note in notes:
        if match := WINDOWS_NOTE.search(note):
            windows, total = int(match[1]), int(match[2])
        elif match := STOCK_NOTE.search(note):
            if int(match[1]) != stock:
                raise Unreadable(f"{label}: note gives {match[1]} stock markers, figure {stock}")
            stock_rules = int(match[2])
        elif match := BOX_NOTE.search(note):
            boxes = match[1]
        else:
            raise Unreadable(f"{label}: drc note not understood: {note}")
    if windows is None:
        raise Unreadable(f"{label}: no note on the windows the deck ran on")
    if stock and stock_rules is None:
        raise Unreadable(f"{label}: no note on the stock markers")
    judged_rules = {item["name"][len("rule/"):] for item in drc.get("items", [])
                    if item.get("name", "").startswith("rule/")}
    markers = Counter()
    violations = folder / "drc" / "violations.txt"
    if not violations.is_file():
        raise Unreadable(f"{label}: no {violations}")
    for number, line in enumerate(violations.read_text().splitlines(), 1):
        match = MARKER.match(line.strip())
        if not match:
            raise Unreadable(f"{label}: {violations}:{number}: not a marker line: {line!r}")
        markers[match[1]] += 1
    judged_count = sum(count for rule, count in markers.items() if rule in judged_rules)
    stock_count = sum(markers.values()) - judged_count
    if judged_count != judged or stock_count != stock:
        raise Unreadable(f"{label}: violations.txt holds {judged_count} judged and {stock_count} stock markers, "
                         f"the figures {judged} and {stock}")
    if stock and len(markers) - len([r for r in markers if r in judged_rules]) != stock_rules:
        raise Unreadable(f"{label}: violations.txt has stock markers in {len(markers)} rules, the note {stock_rules}")
    return {
        "label": label,
        "folder": str(folder),
        "status": drc.get("status", "?"),
        "judged": judged,
        "judged_rules": sorted(judged_rules),
        "stock": stock,
        "markers": markers,
        "windows": windows,
        "total": total,
        "boxes": boxes,
    }


def read_windows(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no window table {path}")
    rows = list(csv.DictReader(path.open(), delimiter="\t"))
    if not rows or set(rows[0]) != {"run", "file", "shapes", "key", "column", "row", "fits"}:
        raise Unreadable(f"{path}: not a table of drc_windows.py")
    by_run = defaultdict(list)
    for row in rows:
        by_run[str(Path(row["run"]))].append(row)
    return by_run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="output folder of the release run's drc")
    parser.add_argument("--draw", action="append", default=[], metavar="SEED=FOLDER",
                        help="a further draw: its seed and output folder")
    parser.add_argument("--windows", required=True, help="table written by drc_windows.py")
    parser.add_argument("--die", required=True, help="die width and height in um, as for drc_windows.py")
    parser.add_argument("--window", required=True, type=float, help="window size in um, as for drc_windows.py")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the SRAMs' places")
    parser.add_argument("--lef", action="append", default=[], help="an SRAM's LEF, for its size")
    args = parser.parse_args()
    die_w, die_h = (float(v) for v in args.die.split())
    nx, ny = math.ceil(die_w / args.window - 1e-9), math.ceil(die_h / args.window - 1e-9)
    try:
        draws = [read_draw("release", args.release)]
        for entry in args.draw:
            seed, _, folder = entry.partition("=")
            if not folder:
                raise Unreadable(f"--draw {entry}: give SEED=FOLDER")
            draws.append(read_draw(f"seed {seed}", folder))
        windows = read_windows(args.windows)
        for draw in draws:
            rows = windows.get(str(Path(draw["folder"])))
            if rows is None:
                raise Unreadable(f"{draw['label']}: no windows in the window table")
            keys = [row["key"] for row in rows]
            if len(keys) != draw["windows"] or len(set(keys)) != len(keys):
                raise Unreadable(f"{draw['label']}: {len(keys)} window files ({len(set(keys))} distinct), "
                                 f"the note {draw['windows']}")
            if draw["total"] != nx * ny:
                raise Unreadable(f"{draw['label']}: the note gives {draw['total']} windows, the grid {nx * ny}")
            draw["rows"] = rows
    except (Unreadable, json.JSONDecodeError, OSError) as error:
        print(f"drc_draws: {error}")
        return 2

    release = draws[0]
    print(f"DRC draws on one GDS: the release run's draw and {len(draws) - 1} draws with --seed")
    print()
    print(f"{'Draw':<10} {'drc check':<10} {'Judged':>7} {'Stock':>7} {'Windows':>8} {'New':>5} {'Covered':>8}")
    seen = set()
    failed = []
    for draw in draws:
        keys = {row["key"] for row in draw["rows"]}
        new = len(keys - seen)
        seen |= keys
        print(f"{draw['label']:<10} {draw['status']:<10} {draw['judged']:>7} {draw['stock']:>7} "
              f"{draw['windows']:>8} {new:>5} {len(seen):>8}")
        if draw["status"] != "pass" or draw["judged"]:
            failed.append(draw["label"])
    total = release["total"]
    per_draw = release["windows"]
    expected = total * (1 - ((total - per_draw) / total) ** len(draws))
    print()
    print(f"Windows covered: {len(seen)} of {total} ({100 * len(seen) / total:.1f}%), counted by the content "
          f"of each window file; {len(draws)} draws of {per_draw}, each uniform over the {total}, would cover "
          f"{expected:.1f} ({100 * expected / total:.1f}%) on average")

    rules = sorted(set().union(*(draw["markers"] for draw in draws)))
    print()
    print("Stock markers by rule (not judged); the release run's draw against the further draws")
    print(f"{'Rule':<24} {'Release':>8} {'Min':>7} {'Max':>7} {'Total':>8} {'Draws':>6}")
    for rule in rules:
        further = [draw["markers"].get(rule, 0) for draw in draws[1:]]
        judged = " judged" if any(rule in draw["judged_rules"] for draw in draws) else ""
        if further:
            print(f"{rule:<24} {release['markers'].get(rule, 0):>8} {min(further):>7} {max(further):>7} "
                  f"{sum(further):>8} {sum(1 for c in further if c):>6}{judged}")
        else:
            print(f"{rule:<24} {release['markers'].get(rule, 0):>8}{judged}")
    new_rules = [rule for rule in rules if rule not in release["markers"]]
    print(f"Rules with markers in a further draw but none in the release run's draw: "
          f"{', '.join(new_rules) if new_rules else 'none'}")

    placed = {}
    unplaced = set()
    clash = []
    counts = Counter()
    for draw in draws:
        for row in draw["rows"]:
            cell = (int(row["column"]), int(row["row"]))
            if cell[0] < 0:
                unplaced.add(row["key"])
                continue
            if placed.setdefault(row["key"], cell) != cell:
                clash.append(row["key"])
            counts[cell] += 1
    by_cell = defaultdict(set)
    for key, cell in placed.items():
        by_cell[cell].add(key)
    doubled = {cell: keys for cell, keys in by_cell.items() if len(keys) > 1}
    pitch_x, pitch_y = die_w / nx, die_h / ny
    over_sram = {}
    if args.def_file:
        design = Design(args.def_file)
        sizes = read_lef_sizes(args.lef)
        boxes = [box_of(component, sizes) for component in design.components.values()
                 if component["master"] in sizes and component["place"]]
        if not boxes:
            print(f"drc_draws: no SRAM of {', '.join(args.lef)} placed in {args.def_file}")
            return 2
        for column in range(nx):
            for row_index in range(ny):
                cell = (column * pitch_x, row_index * pitch_y, (column + 1) * pitch_x, (row_index + 1) * pitch_y)
                over_sram[(column, row_index)] = sum(shared_area(cell, box) for box in boxes) / (pitch_x * pitch_y)
    print()
    print(f"Window map ({nx} columns by {ny} rows, north row first): how many draws checked each window;")
    print("'.' a window that no placed draw shows" + (", 'M' such a window at least half over an SRAM"
                                                     if over_sram else ""))
    for row_index in reversed(range(ny)):
        marks = []
        for column in range(nx):
            count = counts[(column, row_index)]
            mark = "M" if over_sram.get((column, row_index), 0) >= 0.5 else "."
            marks.append(f"{count:>2}" if count else f"{mark:>2}")
        print("  " + " ".join(marks))
    if over_sram:
        undrawn = [cell for cell in over_sram if not counts[cell]]
        bins = Counter("wholly" if over_sram[cell] >= 0.999 else "at least half" if over_sram[cell] >= 0.5
                       else "less than half" for cell in undrawn)
        print(f"Grid windows that no placed draw shows: {len(undrawn)} of {nx * ny} (the windows not placed "
              f"may be among them); over an SRAM: "
              f"{bins['wholly']} wholly, {bins['at least half']} at least half, "
              f"{bins['less than half']} less than half or not at all")
    print(f"Windows placed on the grid: {len(by_cell)}; not placed (their shapes fit no single cell, "
          f"mostly over an SRAM): {len(unplaced)} distinct, counted by content alone")
    if clash or doubled:
        print(f"drc_draws: window placing is not consistent ({len(clash)} keys in two cells, "
              f"{len(doubled)} cells with two keys)")
        return 2
    if release["boxes"]:
        print(f"Black boxes in every draw: {release['boxes']}")
    if failed:
        print(f"FAIL drc in {', '.join(failed)}")
        return 1
    print(f"PASS every draw's drc check, 0 judged markers in {len(draws)} draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
