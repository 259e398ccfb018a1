# Layout stream read back: klayout -zz -rd gds=GDS -rd die="WIDTH HEIGHT" -r scripts/check_views_gds.py
import os

import pya

width, height = (float(size) for size in die.split())
name = os.path.basename(gds)


def check(ok, message):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {message}", flush=True)


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
check(tops == ["zouerat_pss"], f"top cells {', '.join(tops)}")

top = layout.top_cell()
box = top.dbbox()
check(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6
      and abs(box.width() - width) < 1e-6 and abs(box.height() - height) < 1e-6,
      f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, die {width:.3f} x {height:.3f} um")

# The SRAM models have no layout, so their cells stay empty.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
others = [cell for cell in empty if not cell.startswith("fakeram")]
check(not others, f"{layout.cells()} cells, empty ones: {', '.join(empty) or 'none'}")
