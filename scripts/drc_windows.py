"""Which of the die's 10 um DRC windows each sign-off DRC run drew, and their union.

usage: drc_windows.py DIE_W_UM DIE_H_UM COLUMNS ROWS DRC_FOLDER [DRC_FOLDER ...]

Sign-off's DRC on ASAP7 cuts the die into COLUMNS x ROWS windows and draws a share
of them; each drawn window is a GDS clip (drc/windowN.gds), and the report gives
only their number. A clip holds the shapes of its window and a margin, some cut
at the margin's edge and some whole. The window a clip stands for is the one
whose box, widened by MARGIN, holds the largest area of the clip's per-layer
extents. The script fails on a clip that no window holds, on a clip that two
windows hold nearly alike (the second within half of the first), and on two
clips that stand for one window.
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


MARGIN = 0.7


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    score = {}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        area = box.width() * box.height()
        for column in range(int((box.left - MARGIN) // step_x), int((box.right + MARGIN) // step_x) + 1):
            for row in range(int((box.bottom - MARGIN) // step_y), int((box.top + MARGIN) // step_y) + 1):
                if (column * step_x - MARGIN <= box.left and box.right <= (column + 1) * step_x + MARGIN
                        and row * step_y - MARGIN <= box.bottom and box.top <= (row + 1) * step_y + MARGIN):
                    score[(column, row)] = score.get((column, row), 0.0) + area
    ranked = sorted(score.items(), key=lambda item: -item[1])
    if not ranked:
        sys.exit(f"FAIL: no window holds {path}")
    if len(ranked) > 1 and ranked[1][1] > 0.5 * ranked[0][1]:
        sys.exit(f"FAIL: {path} fits windows {ranked[0][0]} and {ranked[1][0]} alike")
    column, row = ranked[0][0]
    if not (0 <= column < columns and 0 <= row < rows):
        sys.exit(f"FAIL: {path} stands for window {column}, {row}, outside the die")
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
