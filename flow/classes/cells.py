"""Outline and unit of every placed cell, for flow/classes/picture.py.

Run as: openroad -python -no_init -no_splash -exit flow/classes/cells.py ODB OUT
"""
import re
import sys

import odb

UNITS = [
    ("lane 0 FMA", r"g_lane\[0\]\.fma\."), ("lane 1 FMA", r"g_lane\[1\]\.fma\."),
    ("condition stacks", r"g_lane\[\d\]\.cond_stack\."), ("operand stage", r"operand_stage\."),
    ("capture registers", r"g_regfile\[\d\]\.regfile\.read_data_"), ("memory port", r"mem_port\."),
    ("torus port", r"torus_port\."), ("control", r"(control|clear)\."), ("APB", r"apb_regs\."),
]

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write("die\t%.3f\t%.3f\t%.3f\t%.3f\n" % (die.xMin() / units, die.yMin() / units, die.xMax() / units,
                                                 die.yMax() / units))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or not inst.isPlaced():
            continue
        name = inst.getName().replace("\\", "")
        if master.isBlock():
            unit = "SRAM"
        elif name.startswith(("clkbuf", "clkload", "delaybuf")) or "_clk" in name:
            unit = "clock"
        else:
            unit = next((label for label, pattern in UNITS if re.match(pattern, name)), "logic")
        box = inst.getBBox()
        out.write("%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % (unit, box.xMin() / units, box.yMin() / units, box.xMax() / units,
                                                   box.yMax() / units))
