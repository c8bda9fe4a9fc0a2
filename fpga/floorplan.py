# run inside nextpnr-ecp5 before placement (--pre-place)
# The placer fills the two lower EBR rows (y = 70 and 82) with all 103 EBRs,
# and the logic of every EBR user crowds around them until the router cannot
# converge. The 48 trace EBRs take the top row and the 16 decoder buffers are
# spread along the second row, so their logic follows them into rows that
# would stay empty; the other EBRs stay with the placer.
import re

rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        rows.setdefault(loc.y, []).append((loc.x, loc.z, bel))
for sites in rows.values():
    sites.sort()
row_order = sorted(rows)
if len(row_order) != 4:
    raise SystemExit("floorplan.py: expected four EBR rows, found %s" % row_order)

trace = []
lanes = []
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    found = re.match(r"trace\.g_bank\[(\d+)\]\.ring\.g_row\[(\d+)\]\.g_column\[(\d+)\]\.", name)
    if found:
        trace.append((tuple(int(n) for n in found.groups()), cell))
    found = re.match(r"core\.decoder\.g_lane\[(\d+)\]\.lane\.buffer\.", name)
    if found:
        lanes.append((int(found.group(1)), cell))
if len(trace) != 48 or len(lanes) != 16:
    raise SystemExit("floorplan.py: found %d trace and %d decoder EBRs, expected 48 and 16"
                     % (len(trace), len(lanes)))


def place_along(cells, sites):
    # even spacing, in the order of the cells
    cells.sort(key=lambda item: item[0])
    step = (len(sites) - 1) / max(1, len(cells) - 1)
    for index, (_, cell) in enumerate(cells):
        ctx.bindBel(sites[round(index * step)][2], cell, STRENGTH_USER)


place_along(trace, rows[row_order[0]][2:-2])
place_along(lanes, rows[row_order[1]])
print("floorplan.py: 48 trace EBRs in row y=%d, 16 decoder EBRs along row y=%d"
      % (row_order[0], row_order[1]))

# Every clock gate's DCCA goes to the top centre, where nextpnr puts the
# core_clk buffer, and its falling-edge enable flop into the slices below it,
# because nextpnr does not time the flop to CE route and its bound is a quarter
# period. The enable logic before the flop has half a period and stays free.
centre = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DCCA":
        loc = ctx.getBelLocation(bel)
        centre.append((loc.y, loc.x, loc.z, bel))
top = min(centre)[0]
centre = sorted(entry for entry in centre if entry[0] == top)
centre_x = centre[0][1]

gates = []
flops = []
for name, cell in ctx.cells:
    if cell.type == "DCCA" and name.endswith("clock_gate.gate"):
        gates.append((name, cell))
    if cell.type == "TRELLIS_FF" and re.search(r"(^|\.)clock_gate\.enable_falling", name):
        flops.append(name)
if len(flops) != len(gates):
    raise SystemExit("floorplan.py: %d gates but %d enable flops" % (len(gates), len(flops)))

free = [entry[3] for entry in reversed(centre) if ctx.checkBelAvail(entry[3])]
for (name, cell), bel in zip(sorted(gates), free):
    ctx.bindBel(bel, cell, STRENGTH_USER)
ctx.createRectangularRegion("gate_enable", centre_x - 6, top + 1, centre_x + 6, top + 3)
for name in flops:
    ctx.constrainCellToRegion(name, "gate_enable")
print("floorplan.py: %d clock gates at x=%d y=%d, enable flops within 6 columns and 3 rows"
      % (len(gates), centre_x, top))
