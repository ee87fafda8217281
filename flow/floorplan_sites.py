# Bound hard-block sites (nextpnr --pre-place script, after floorplan.py)

import os
import sys

path = os.environ.get("FLOORPLAN_SITES")
if not path:
    print("floorplan_sites: FLOORPLAN_SITES is not set")
    sys.stdout.flush()
    os._exit(2)

# list every block RAM and multiplier with its site
rows = []
unbound = []
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind not in ("DP16KD", "MULT18X18D"):
        continue
    if cell.bel is None:
        unbound.append(str(name))
        continue
    location = ctx.getBelLocation(cell.bel)
    rows.append("%s\t%s\t%s\t%d\t%d\n" % (name, kind, cell.bel, location.x, location.y))

# End nextpnr here, before placement, so that the run evaluates the floorplan
# alone. It ends with an error when the floorplan left a block unbound.
if unbound or not rows:
    print("floorplan_sites: %d hard blocks bound, %d not bound" % (len(rows), len(unbound)))
    sys.stdout.flush()
    os._exit(1)
with open(path, "w") as handle:
    handle.writelines(sorted(rows))
print("floorplan_sites: %d hard-block sites written to %s" % (len(rows), path))
sys.stdout.flush()
os._exit(0)
