# ------------------------------------------------------------------------------
# drc_windows.py  Which windows of the die each sign-off drc run checked
# ------------------------------------------------------------------------------
#
# Run by KLayout in batch mode:
#   klayout -b -r scripts/drc_windows.py -rd runs="DIR ..." -rd die="W H"
#           -rd window=UM -rd tech=KIT.lyt -rd out=FILE.tsv
#
# Each DIR is the output folder of one run of the sign-off command's drc
# check. Its drc/ folder keeps one GDS for each window that the deck ran on:
# the shapes of the final GDS near that window, flattened into the design's
# top cell; a cell that reaches into the window is kept whole, so a few shapes
# lie several um outside it. This script reads every such file and writes
# one line a window: run folder, file, shape count, a content key (shape
# count and bounding box of each layer, so that equal windows give equal
# keys), and the window's column and row in the grid of windows over the die:
# as many columns and rows as windows of UM um take to cover it, evenly spaced.
# The column and row come from the via shapes alone (the layers named V0,
# V1 and so on in the layer map of the kit's KLayout technology), since an
# SRAM's pins and the supply straps are kept whole and span more than a
# window: from the middle 96% of the vias' centres (2% cut at each end, which
# drops the vias of cells kept whole), the one grid cell, grown by MARGIN_UM
# on each side, that holds that range. A window without vias, or whose range
# no grid cell or more than one holds, gets column and row -1 and the number
# of cells that hold it; drc_draws.py counts such windows by their key alone
# and says so. A run
# folder without window files, or a file that can't be read, stops the
# script with an error.

import glob
import hashlib
import math
import os
import re
import sys

import pya

MARGIN_UM = 1.5   # the margin of shapes kept around a window (about 0.5 um), with room
CUT = 0.02        # share of shape centres cut at each end


def window_files(folder):
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    return sorted(files, key=lambda f: int(re.search(r"window(\d+)\.gds$", f).group(1)))


def via_layers(tech):
    """(layer, datatype) of each via layer in the technology's layer map."""
    text = open(tech).read()
    layers = {(int(layer), int(datatype))
              for layer, datatype in re.findall(r"'V\d+ : (\d+)/(\d+)'", text)}
    if not layers:
        raise RuntimeError(f"{tech}: no via layer (V0, V1, ...) in its layer map")
    return layers


def read_window(path, die_w, die_h, nx, ny, vias):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: {len(tops)} top cells, expected one")
    top = tops[0]
    dbu = layout.dbu
    die = pya.Box(0, 0, round(die_w / dbu), round(die_h / dbu))
    xs = []
    ys = []
    key = []
    shapes = 0
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        count = 0
        box = pya.Box()
        info = layout.get_info(index)
        is_via = (info.layer, info.datatype) in vias
        for shape in top.shapes(index).each():
            b = shape.bbox()
            if b == die:
                continue
            count += 1
            box += b
            if is_via:
                xs.append(b.center().x)
                ys.append(b.center().y)
        if count:
            key.append(f"{info.layer}/{info.datatype}:{count}:{box}")
            shapes += count
    if shapes == 0:
        return shapes, "empty", -1, -1, 0
    digest = hashlib.sha256("\n".join(key).encode()).hexdigest()[:16]
    if not xs:
        return shapes, digest, -1, -1, 0
    xs.sort()
    ys.sort()
    cut = int(len(xs) * CUT)
    low_x, high_x = xs[cut], xs[-1 - cut]
    low_y, high_y = ys[cut], ys[-1 - cut]
    pitch_x = die.width() / nx
    pitch_y = die.height() / ny
    margin = MARGIN_UM / dbu
    columns = [i for i in range(nx) if i * pitch_x - margin <= low_x and high_x <= (i + 1) * pitch_x + margin]
    rows = [j for j in range(ny) if j * pitch_y - margin <= low_y and high_y <= (j + 1) * pitch_y + margin]
    fits = len(columns) * len(rows)
    if fits == 1:
        return shapes, digest, columns[0], rows[0], fits
    return shapes, digest, -1, -1, fits


def main():
    runs = runs_arg.split()
    die_w, die_h = (float(v) for v in die_arg.split())
    vias = via_layers(tech_arg)
    nx, ny = math.ceil(die_w / float(window_arg) - 1e-9), math.ceil(die_h / float(window_arg) - 1e-9)
    lines = ["run\tfile\tshapes\tkey\tcolumn\trow\tfits"]
    for folder in runs:
        files = window_files(folder)
        if not files:
            raise RuntimeError(f"{folder}: no drc/window*.gds")
        for path in files:
            shapes, digest, column, row, fits = read_window(path, die_w, die_h, nx, ny, vias)
            lines.append(f"{folder}\t{os.path.basename(path)}\t{shapes}\t{digest}\t{column}\t{row}\t{fits}")
    with open(out_arg, "w") as out:
        out.write("\n".join(lines) + "\n")


try:
    runs_arg, die_arg, window_arg, tech_arg, out_arg = runs, die, window, tech, out  # noqa: F821 (set by -rd)
except NameError as missing:
    sys.stderr.write(f"drc_windows: {missing}: give -rd runs, die, window, tech and out\n")
    sys.exit(2)

try:
    main()
except Exception as error:   # any failure must end the batch run with an error
    sys.stderr.write(f"drc_windows: {error}\n")
    sys.exit(1)
