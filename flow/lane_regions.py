# Beam lane placement regions
import re
BANDS = ((9, 23), (33, 47), (57, 71))
PER_BAND = 11
lane_of = {}
# Pin only the block RAMs and multipliers, because a carry chain split over
# a region edge cannot be legalized; the logic follows its hard blocks.
HARD = ("DP16KD", "MULT18X18D")
for name, cell in ctx.cells:
    found = re.search(r"u_lanes\.g_lane\[(\d+)\]\.", name)
    if found and str(cell.type) in HARD:
        lane_of[name] = int(found.group(1))
for lane in range(32):
    band, slot = divmod(lane, PER_BAND)
    if band == 1:
        slot = PER_BAND - 1 - slot
    x0 = 4 + (slot * 116) // PER_BAND
    x1 = 4 + ((slot + 1) * 116) // PER_BAND - 1
    ctx.createRectangularRegion("lane%d" % lane, x0, BANDS[band][0], x1, BANDS[band][1])
for name, lane in lane_of.items():
    ctx.constrainCellToRegion(name, "lane%d" % lane)
print("regions: %d lane block RAMs and multipliers constrained" % len(lane_of))
