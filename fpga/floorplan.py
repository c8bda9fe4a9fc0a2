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
