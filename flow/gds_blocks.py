# ==========================================================================
# gds_blocks.py : a hardened block's layout inside a level's GDS
# ==========================================================================

import os
import sys
import pya

layout = pya.Layout()
layout.read(os.environ["GDS"])
block_name = os.environ["BLOCK"]
copies = int(os.environ["COPIES"])

faults = []
top = layout.cell(os.environ["TOP_CELL"])
block = layout.cell(block_name)
if top is None:
    faults.append("no cell %s" % os.environ["TOP_CELL"])
if block is None:
    faults.append("no cell %s" % block_name)
else:
    shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
    children = sum(1 for _ in block.each_inst())
    placed = sum(1 for inst in top.each_inst() if inst.cell_index == block.cell_index()) if top else 0
    print("%s: %d shapes, %d instances of cells, placed %d times in %s"
          % (block_name, shapes, children, placed, os.environ["TOP_CELL"]))
    if shapes == 0 and children == 0:
        faults.append("cell %s is empty" % block_name)
    if placed != copies:
        faults.append("cell %s is placed %d times, not %d" % (block_name, placed, copies))

for fault in faults:
    print("FAULT %s in %s" % (fault, os.environ["GDS"]))
sys.exit(1 if faults else 0)
