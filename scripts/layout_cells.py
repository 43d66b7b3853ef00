"""Print the name of every cell that a GDS or OASIS layout holds, one a line.

usage: layout_cells.py LAYOUT
"""

import sys

import klayout.db as db


def main():
    layout = db.Layout()
    layout.read(sys.argv[1])
    for cell in layout.each_cell():
        print(cell.name)


if __name__ == "__main__":
    main()
