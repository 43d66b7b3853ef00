"""Which of the die's 10 um DRC windows each sign-off DRC run drew, and their union.

usage: drc_windows.py DIE_W_UM DIE_H_UM COLUMNS ROWS DRC_FOLDER [DRC_FOLDER ...]

Sign-off's DRC on ASAP7 cuts the die into COLUMNS x ROWS windows and draws a share
of them; each drawn window is a GDS clip (drc/windowN.gds), and the report gives
only their number. A clip holds its window widened by MARGIN on each side: wires
that cross that box are cut at its edge, while cells and some shapes are kept
whole. The column and the row of a clip are found each on its own axis, from the
extent of each layer's shapes (layers that span two windows or more are left
out): first by the layers whose edge lies on a widened window's edge, and where
no column (row) has twice the votes of the next, by the length of the layers'
extents that a widened window holds. The script fails on a clip that neither
way places, and on two clips that stand for one window.
"""
import glob
import os
import sys

import klayout.db as db

die_w, die_h = float(sys.argv[1]), float(sys.argv[2])
columns, rows = int(sys.argv[3]), int(sys.argv[4])
folders = sys.argv[5:]
if not folders:
    sys.exit(__doc__)
step_x, step_y = die_w / columns, die_h / rows


MARGIN = 0.6
TOLERANCE = 0.02


def pick(votes):
    """the index with at least twice the votes of the next, or None"""
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if not ranked or ranked[0][1] <= 0:
        return None
    if len(ranked) > 1 and ranked[1][1] * 2 > ranked[0][1]:
        return None
    return ranked[0][0]


def axis(extents, step, count, size):
    """the window index along one axis from the layers' (low, high) extents"""
    extents = [(low, high) for low, high in extents if high - low < 2 * step]
    edges, held = {}, {}
    for index in range(count):
        low_edge, high_edge = max(0.0, index * step - MARGIN), min(size, (index + 1) * step + MARGIN)
        for low, high in extents:
            edges[index] = edges.get(index, 0) + (abs(low - low_edge) < TOLERANCE) + (abs(high - high_edge) < TOLERANCE)
            if low_edge - 0.1 <= low and high <= high_edge + 0.1:
                held[index] = held.get(index, 0.0) + (high - low)
    found = pick(edges)
    return found if found is not None else pick(held)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu))
    column = axis([(box.left, box.right) for box in boxes], step_x, columns, die_w)
    row = axis([(box.bottom, box.top) for box in boxes], step_y, rows, die_h)
    if column is None or row is None:
        sys.exit(f"FAIL: {path} is not placed in a window (column {column}, row {row})")
    return column, row


union = set()
for folder in folders:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        sys.exit(f"FAIL: no window clips in {folder}")
    drawn = {window_of(path) for path in clips}
    if len(drawn) != len(clips):
        sys.exit(f"FAIL: {folder}: {len(clips)} clips stand for {len(drawn)} windows")
    new = len(drawn - union)
    union |= drawn
    print(f"{folder}: {len(drawn)} windows, {new} not drawn before, union {len(union)} of {columns * rows}")
missing = columns * rows - len(union)
print(f"union: {len(union)} of {columns * rows} windows drawn, {missing} never drawn")
