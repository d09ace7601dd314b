# ============================================================================
# read_gds.py -- GDS view read back in KLayout
# ============================================================================

import sys

import pya

path = f"{views}/gds/sepiolite_rkb.gds"
top_name = "sepiolite_rkb"

layout = pya.Layout()
try:
    layout.read(path)
except Exception as error:
    print(f"FAIL  gds/sepiolite_rkb.gds          unreadable: {str(error).splitlines()[0]}")
    print("VIEWS CHECK FAIL (klayout)")
    sys.exit(1)

cell = layout.cell(top_name) if layout.has_cell(top_name) else None
if cell is None or cell.bbox().empty():
    print(f"FAIL  gds/sepiolite_rkb.gds          no cell {top_name} with shapes")
    print("VIEWS CHECK FAIL (klayout)")
    sys.exit(1)

box = cell.dbbox()
print(f"ok    gds/sepiolite_rkb.gds          cell {top_name}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
print("VIEWS CHECK PASS (klayout)")
