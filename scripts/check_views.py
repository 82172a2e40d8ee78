#!/usr/bin/env python3
# GDS view: top cell and routing layers
#   $PYTHON_EXE scripts/check_views.py build/views/leduc_mrx.gds

import sys

import klayout.db as db

TOP = "leduc_mrx"
LAYERS = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0),
    "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0),
    "M5.PIN": (50, 251), "M7.PIN": (70, 251),
}

failures = 0


def result(ok, item, detail):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} gds {item:<8} {detail}")


layout = db.Layout()
try:
    layout.read(sys.argv[1])
except Exception as error:
    print(f"FAIL gds read     {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
result(tops == [TOP], "top", f"top cells {', '.join(tops) or 'none'}")

if layout.has_cell(TOP):
    top = layout.cell(TOP)
    box = top.dbbox()
    result(not box.empty(), "outline", f"{box.width():.3f} x {box.height():.3f} um")
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        shapes = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index).at_end() is False
        result(bool(shapes), name, f"{number}/{datatype} {'has shapes' if shapes else 'empty or missing'}")

sys.exit(1 if failures else 0)
