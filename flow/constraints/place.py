# ----------------------------------------------------------------------------
# place.py : fixed placements for nextpnr-ecp5 --pre-place
# ----------------------------------------------------------------------------
# The MODESEL register of the processing clock's DCSC is held in the logic
# tile just below the DCSC. Its path to MODESEL has 4.0 ns from a
# falling-edge launch (specification 12.2.3); left to the placer it lay 14
# columns and 17 rows from the DCSC on seed 4 of 291bbed, and missed the
# bound by 0.193 ns on seed 1 of 59809c1. The script stops nextpnr if either
# cell is missing or the DCSC is on no site yet, so that a renamed cell
# cannot pass unpinned.
import re

DCSC_CELL = "u_clocks.proc_select"
FF_CELL = "u_clocks.modesel_q_TRELLIS_FF_Q"

cells = {}
for name, cell in ctx.cells:
    if name in (DCSC_CELL, FF_CELL):
        cells[name] = cell
if DCSC_CELL not in cells or FF_CELL not in cells:
    raise RuntimeError("place.py: cell %s or %s not in the netlist" % (DCSC_CELL, FF_CELL))
site = str(cells[DCSC_CELL].bel) if cells[DCSC_CELL].bel is not None else ""
match = re.match(r"^X(\d+)/Y(\d+)/DCS\d$", site)
if not match:
    raise RuntimeError("place.py: %s is on no DCSC site (%r)" % (DCSC_CELL, site))
bel = "X%s/Y%d/SLICEA.FF0" % (match.group(1), int(match.group(2)) - 1)
cells[FF_CELL].setAttr("BEL", bel)
print("place.py: %s at %s, below %s at %s" % (FF_CELL, bel, DCSC_CELL, site))
