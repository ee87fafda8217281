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

import re

MULT_ROWS = (10, 34, 58)
RAM_ROW_BELOW = {10: 22, 34: 46, 58: 70}
LANES_PER_ROW = (11, 11, 10)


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
    if row_index == 1:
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
lane_cell = re.compile(r"u_core\.u_lanes\.g_lane\[(\d+)\]\.u_lane\.(u_bank_a|u_bank_b|y_re3|y_im3|y_sum3)")
for name in hard:
    found = lane_cell.search(name)
    if not found:
        continue
    lane = int(found.group(1))
    part = found.group(2)
    row, block = lane_place[lane]
    mults = blocks("MULT18X18D", row)[block]
    rams = blocks("DP16KD", RAM_ROW_BELOW[row])[block]
    site = {"y_sum3": mults[0], "y_re3": mults[1], "y_im3": mults[2],
            "u_bank_a": rams[0], "u_bank_b": rams[1]}[part]
    bind(name, site[2])
    placed.add(name)


def lane_ram_point(lane):
    row, block = lane_place[lane]
    rams = blocks("DP16KD", RAM_ROW_BELOW[row])[block]
    return rams[2][0], rams[2][1]


# everything else by unit, nearest free site to the unit's point
weight_group = re.compile(r"u_core\.u_lanes\.u_weights\.g_copy\[\d+\]\.g_group\[(\d+)\]")
UNITS = [
    (r"u_core\.u_corr\.|u_core\.u_unpack\.", (50, 40)),
    (r"^u_bridge\.", (8, 22)),
    (r"^u_replay_fifo\.", (20, 22)),
    (r"^g_lane_fifo\[", (8, 46)),
    (r"^u_host\.", (118, 22)),
    (r"^u_report_fifo\.", (120, 82)),
    (r"u_core\.u_back\.", (112, 40)),
    (r"^u_trace\.", (92, 82)),
]
for name in hard:
    if name in placed:
        continue
    found = weight_group.search(name)
    if found:
        x, y = lane_ram_point(8 * int(found.group(1)))
        bind_nearest(name, kind_of[name], x, y)
        placed.add(name)
for pattern, (x, y) in UNITS:
    for name in hard:
        if name not in placed and re.search(pattern, name):
            bind_nearest(name, kind_of[name], x, y)
            placed.add(name)

missing = [name for name in hard if name not in placed]
if missing:
    raise SystemExit("floorplan: no rule for %s" % ", ".join(missing))
print("floorplan: %d block RAMs and multipliers bound" % len(placed))

# Keep the flip-flops of the units that serve a bank next to it. Only
# flip-flops are bound to regions; their logic follows them, and no carry
# chain has to be legalized inside a region. Synthesis names a flip-flop after
# its register.
import os

# The report link and host port regions take every flip-flop of their clock,
# because some of their registers are named after the nets they drive into
# another unit.
SOFT_REGIONS = [
    ("report", r"^(u_report_link|u_rpt_target)\.", "clk_rpt", (90, 66, 125, 94)),
    ("host", r"^u_host\.", "usb_clk", (80, 0, 125, 26)),
    ("receiver", r"^u_fh_rx\.", None, (0, 62, 50, 94)),
    ("receiver_control", r"^u_rx_ctrl\.", None, (0, 36, 45, 72)),
]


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
    if str(cell.type) != "TRELLIS_IO" or not str(name).startswith("u_bridge.u_dq_pins."):
        continue
    # the I/O cell is bound to its pin's bel by the constraints at packing
    location = ctx.getBelLocation(str(cell.attrs["BEL"]))
    x0, y0 = max(1, location.x - 5), max(1, location.y - 5)
    x1, y1 = min(124, location.x + 5), min(93, location.y + 5)
    region = "pin_%s" % str(name).replace(".", "_")
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for port in ("I", "T"):
        net = cell.ports[port].net
        driver = net.driver.cell if net is not None else None
        if driver is None or str(driver.type) != "TRELLIS_FF":
            raise SystemExit("floorplan: %s.%s is not driven by a flip-flop" % (name, port))
        ctx.constrainCellToRegion(str(driver.name), region)
        pin_flops.add(str(driver.name))
if len(pin_flops) != 64:
    raise SystemExit("floorplan: %d distinct dq output flops found, 64 expected" % len(pin_flops))
print("floorplan: %d dq output flops beside their pins" % len(pin_flops))
