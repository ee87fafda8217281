# Block RAM and multiplier floorplan (nextpnr --pre-place script)
#
# The LFE5U-85F has three multiplier rows (y 10, 34 and 58) and four block RAM
# rows (y 22, 46, 70 and 82). Each row is cut into 13 blocks of nine columns,
# with four multipliers or four block RAMs per block. Every hard block of the
# design is bound here, so the placer moves only the logic around them.
#
# Lane l takes three multipliers of one block and two block RAMs of the same
# block in the RAM row below. The lanes snake through the multiplier rows in
# weight-chain order, 11 + 11 + 10, so neighbours on a chain are neighbours on
# the die. The back end takes the right-hand blocks, the lane FIFOs the left
# edge between bank 6 and the SDRAM pins, the bridge the top left next to the
# SDRAM, and the report FIFO the bottom right next to bank 3.

import os
import re

# The rules below are plain literals, because flow/floorplan_table.py reads
# them from this file to write the tables of doc/floorplan.rst.

# lane chain through the multiplier rows
MULT_ROWS = (10, 34, 58)
RAM_ROW_BELOW = {10: 22, 34: 46, 58: 70}
LANES_PER_ROW = (11, 11, 10)
ROW_REVERSED = (False, True, False)

# lane cells and their place in a block of four sites
LANE_CELL = r"u_core\.u_lanes\.g_lane\[(\d+)\]\.u_lane\.(u_bank_a|u_bank_b|y_re3|y_im3|y_sum3)"
LANE_SITES = {
    "y_sum3": ("MULT18X18D", 0),
    "y_re3": ("MULT18X18D", 1),
    "y_im3": ("MULT18X18D", 2),
    "u_bank_a": ("DP16KD", 0),
    "u_bank_b": ("DP16KD", 1),
}
LANE_SPARE_RAM = 2

# Weight group g feeds the shift chain of lanes 8g to 8g + 7, so its block
# RAMs go to the spare RAM site of lane 8g.
WEIGHT_GROUP = r"u_core\.u_lanes\.u_weights\.g_copy\[\d+\]\.g_group\[(\d+)\]"
LANES_PER_WEIGHT_GROUP = 8

# other units, nearest free site to the unit's point, first rule wins
UNITS = [
    ("correlator and unpacker", r"u_core\.u_corr\.|u_core\.u_unpack\.", (50, 40)),
    ("bridge", r"^u_bridge\.", (8, 22)),
    ("replay FIFO", r"^u_replay_fifo\.", (20, 22)),
    ("lane FIFOs", r"^g_lane_fifo\[", (8, 46)),
    ("host port", r"^u_host\.", (118, 22)),
    ("report FIFO", r"^u_report_fifo\.", (120, 82)),
    ("back end", r"u_core\.u_back\.", (112, 40)),
    ("trace", r"^u_trace\.", (92, 82)),
]

# Keep the flip-flops of the units that serve a bank next to it. Only
# flip-flops are bound to regions; their logic follows them, and no carry
# chain has to be legalized inside a region. Synthesis names a flip-flop after
# its register. The report link and host port regions take every flip-flop of
# their clock, because some of their registers are named after the nets they
# drive into another unit. The bridge region keeps the release synchronizer
# and the controller's release logic on the SDRAM side of the die; left free,
# the placer pulled them towards the report link, 40 tiles from the logic
# they feed. The clk_sdram register target goes with them.
SOFT_REGIONS = [
    ("report", r"^(u_report_link|u_rpt_target)\.", "clk_rpt", (90, 66, 125, 94)),
    ("host", r"^u_host\.", "usb_clk", (80, 0, 125, 26)),
    ("receiver", r"^u_fh_rx\.", None, (0, 62, 50, 94)),
    ("receiver_control", r"^u_rx_ctrl\.", None, (0, 36, 45, 72)),
    ("bridge", r"^(u_bridge|u_sdram_target)\.", None, (0, 0, 62, 72)),
]

# dq output and enable flops within a few tiles of their pin
DQ_PIN_CELL = "u_bridge.u_dq_pins."
DQ_REACH = 5
DQ_FLOPS = 64
FABRIC = (1, 1, 124, 93)


# free sites by type
sites = {"DP16KD": [], "MULT18X18D": []}
bel_by_name = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in sites:
        location = ctx.getBelLocation(bel)
        sites[kind].append((location.x, location.y, str(bel)))
        bel_by_name[str(bel)] = bel
taken = set()


# blocks of four sites, left to right, from the device
def blocks(kind, row):
    row_sites = sorted(site for site in sites[kind] if site[1] == row)
    return [row_sites[index:index + 4] for index in range(0, len(row_sites), 4)]


def bind(cell_name, bel_name):
    if bel_name in taken or bel_name not in bel_by_name:
        raise SystemExit("floorplan: %s is taken twice or does not exist" % bel_name)
    taken.add(bel_name)
    ctx.bindBel(bel_by_name[bel_name], ctx.cells[cell_name], STRENGTH_LOCKED)


def bind_nearest(cell_name, kind, x, y, row=None):
    free = [site for site in sites[kind] if site[2] not in taken and (row is None or site[1] == row)]
    if not free:
        raise SystemExit("floorplan: no free %s for %s" % (kind, cell_name))
    best = min(free, key=lambda site: (abs(site[0] - x) + 2 * abs(site[1] - y), site[2]))
    bind(cell_name, best[2])
    return best


# lane positions in chain order
lane_place = []
for row_index, count in enumerate(LANES_PER_ROW):
    order = list(range(count))
    if ROW_REVERSED[row_index]:
        order.reverse()
    for block in order:
        lane_place.append((MULT_ROWS[row_index], block))

# hard blocks of the design (the cell map's iterator works only in a plain loop)
kind_of = {}
for name, cell in ctx.cells:
    if str(cell.type) in sites:
        kind_of[str(name)] = str(cell.type)
hard = sorted(kind_of)
placed = set()

# lanes
lane_cell = re.compile(LANE_CELL)
for name in hard:
    found = lane_cell.search(name)
    if not found:
        continue
    lane = int(found.group(1))
    part = found.group(2)
    row, block = lane_place[lane]
    mults = blocks("MULT18X18D", row)[block]
    rams = blocks("DP16KD", RAM_ROW_BELOW[row])[block]
    kind, index = LANE_SITES[part]
    site = (mults if kind == "MULT18X18D" else rams)[index]
    bind(name, site[2])
    placed.add(name)


def lane_ram_point(lane):
    row, block = lane_place[lane]
    rams = blocks("DP16KD", RAM_ROW_BELOW[row])[block]
    return rams[LANE_SPARE_RAM][0], rams[LANE_SPARE_RAM][1]


# everything else by unit, nearest free site to the unit's point
weight_group = re.compile(WEIGHT_GROUP)
for name in hard:
    if name in placed:
        continue
    found = weight_group.search(name)
    if found:
        x, y = lane_ram_point(LANES_PER_WEIGHT_GROUP * int(found.group(1)))
        bind_nearest(name, kind_of[name], x, y)
        placed.add(name)
for _, pattern, (x, y) in UNITS:
    for name in hard:
        if name not in placed and re.search(pattern, name):
            bind_nearest(name, kind_of[name], x, y)
            placed.add(name)

missing = [name for name in hard if name not in placed]
if missing:
    raise SystemExit("floorplan: no rule for %s" % ", ".join(missing))
print("floorplan: %d block RAMs and multipliers bound" % len(placed))

# flip-flops of the bank-side units
def clock_of(cell):
    net = cell.ports["CLK"].net if "CLK" in cell.ports else None
    return str(net.name) if net is not None else ""


if os.environ.get("SOFT_REGIONS", "1") == "1":
    counts = {}
    for region, pattern, clock, (x0, y0, x1, y1) in SOFT_REGIONS:
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        counts[region] = 0

    # a region's clock decides before any name
    for name, cell in ctx.cells:
        if str(cell.type) != "TRELLIS_FF":
            continue
        clock = clock_of(cell)
        by_clock = [region for region, _, region_clock, _ in SOFT_REGIONS
                    if region_clock is not None and region_clock in clock]
        by_name = [region for region, pattern, _, _ in SOFT_REGIONS if re.search(pattern, str(name))]
        chosen = (by_clock or by_name or [None])[0]
        if chosen is not None:
            ctx.constrainCellToRegion(str(name), chosen)
            counts[chosen] += 1
    for region, count in counts.items():
        if count == 0:
            raise SystemExit("floorplan: no flip-flop for region %s" % region)
        print("floorplan: %d flip-flops in region %s" % (count, region))

# Put the fabric output and enable flops of each pin beside its I/O cell, for
# the pins whose output registers cannot sit in the cell (the SDRAM dq pins).
pin_flops = set()
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_IO" or not str(name).startswith(DQ_PIN_CELL):
        continue
    # the I/O cell is bound to its pin's bel by the constraints at packing
    location = ctx.getBelLocation(str(cell.attrs["BEL"]))
    x0, y0 = max(FABRIC[0], location.x - DQ_REACH), max(FABRIC[1], location.y - DQ_REACH)
    x1, y1 = min(FABRIC[2], location.x + DQ_REACH), min(FABRIC[3], location.y + DQ_REACH)
    region = "pin_%s" % str(name).replace(".", "_")
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for port in ("I", "T"):
        net = cell.ports[port].net
        driver = net.driver.cell if net is not None else None
        if driver is None or str(driver.type) != "TRELLIS_FF":
            raise SystemExit("floorplan: %s.%s is not driven by a flip-flop" % (name, port))
        ctx.constrainCellToRegion(str(driver.name), region)
        pin_flops.add(str(driver.name))
if len(pin_flops) != DQ_FLOPS:
    raise SystemExit("floorplan: %d distinct dq output flops found, %d expected" % (len(pin_flops), DQ_FLOPS))
print("floorplan: %d dq output flops beside their pins" % len(pin_flops))
