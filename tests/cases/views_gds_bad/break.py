#!/usr/bin/env python3
# ==============================================================================
# break.py  Two planted faults in a copy of the hand-off GDS
# ==============================================================================

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)

# excess-gain and window SRAM left without its layout
sram = layout.cell("RM_IHPSG13_1P_256x16_c2_bm_bist")
sram.prune_subcells()
sram.clear_shapes()

# a second top cell
stray = layout.create_cell("stray_marker")
stray.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 1000, 1000))

layout.write(target)
