# Reset nets onto global networks (nextpnr --pre-pack script)
#
# Synthesis drives every asynchronous reset of a domain from one inverter, so
# each domain reset is a net with hundreds to thousands of LSR loads spread
# over the die. nextpnr promotes only clocks to global networks, so those nets
# would take general routing. This script puts a DCCA between each such net
# and its flip-flop LSR loads, which moves them onto a global network; the
# other loads stay on the original net. Nets below MIN_LOADS LSR loads are
# left alone.

MIN_LOADS = int(__import__("os").environ.get("RESET_GLOBAL_MIN_LOADS", "400"))

# LSR loads by net, from the flip-flops' side (the nets' user lists are not
# iterable from Python)
lsr_loads = {}
for cell_name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or "LSR" not in cell.ports:
        continue
    net = cell.ports["LSR"].net
    if net is not None:
        lsr_loads.setdefault(str(net.name), []).append((str(cell_name), "LSR"))

promoted = []
for name, loads in sorted(lsr_loads.items()):
    driver = ctx.nets[name].driver.cell
    if driver is None or str(driver.type) in ("DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB"):
        continue
    if len(loads) >= MIN_LOADS:
        promoted.append((name, loads))

for index, (name, loads) in enumerate(promoted):
    buffer_name = "reset_gbuf_%d" % index
    global_name = "reset_global_%d" % index
    ctx.createCell(buffer_name, "DCCA")
    cell = ctx.cells[buffer_name]
    cell.addInput("CLKI")
    # CE left open, as nextpnr leaves it on the clock buffers it inserts
    cell.addInput("CE")
    cell.addOutput("CLKO")
    ctx.createNet(global_name)
    ctx.connectPort(name, buffer_name, "CLKI")
    ctx.connectPort(global_name, buffer_name, "CLKO")
    for cell_name, port in loads:
        ctx.disconnectPort(cell_name, port)
        ctx.connectPort(global_name, cell_name, port)
    print("promote_resets: %s with %d LSR loads onto %s" % (name, len(loads), buffer_name))

if not promoted:
    raise SystemExit("promote_resets: no reset net with %d or more LSR loads found" % MIN_LOADS)
