# ==============================================================================
# utilization.py
# Cell and macro utilization of a layout
# ==============================================================================

# Usage: utilization.py LAYOUT.def

import sys

from layout_views import Def, lef_sizes, utilization

sizes = lef_sizes()
design = Def(sys.argv[1])
x0, y0, x1, y1 = design.core()
cells = sum(sizes[m][0] * sizes[m][1] for m, *_ in design.components.values() if sizes[m][2] != "BLOCK")
macros = sum(sizes[m][0] * sizes[m][1] for m, *_ in design.components.values() if sizes[m][2] == "BLOCK")
print(f"core          {x1 - x0:10.2f} x {y1 - y0:.2f} um")
print(f"cells         {cells:12.0f} um2")
print(f"macros        {macros:12.0f} um2")
print(f"utilization   {utilization(design, sizes):12.2f} %")
