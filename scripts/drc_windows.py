#!/usr/bin/env python3
"""Print the die grid cell of every window that the DRC deck ran on.

The sign-off command writes each window as a clipped GDS without naming its place, so the
centre of the clipped device, contact and via layers is mapped to the 24 x 16 grid of the die.
Usage: drc_windows.py FOLDER... (each a drc/ folder of a sign-off run); $PYTHON_EXE has klayout.
"""
import glob
import re
import sys

import klayout.db as db

COLUMNS, ROWS = 24, 16
WIDTH, HEIGHT = 231.12, 155.52
CLIPPED_LAYERS = (1, 2, 10, 21, 25, 35, 45)

union = set()
for folder in sys.argv[1:]:
    cells = set()
    for path in glob.glob(folder + '/window*.gds'):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in CLIPPED_LAYERS:
                box += top.dbbox_per_layer(index)
        if box.empty():
            sys.exit(f'{path}: no clipped layer found')
        centre = box.center()
        cells.add((int(centre.x // (WIDTH / COLUMNS)), int(centre.y // (HEIGHT / ROWS))))
    union |= cells
    print(f'{folder}: {len(cells)} windows, {len(union)} distinct so far')
    print(' '.join(f'{column},{row}' for column, row in sorted(cells)))
