# run inside nextpnr-ecp5 before placement (--pre-place)
# The placer fills the two lower EBR rows (y = 70 and 82) with all 103 EBRs,
# and the logic of every EBR user crowds around them until the router cannot
# converge. The 48 trace EBRs take the top row and the 16 decoder buffers are
# spread along the second row, so their logic follows them into rows that
# would stay empty. The two MAC EBRs take the top-row sites nearest bank 1
# (see the MAC section below), and the other EBRs stay with the placer.
import re


def items(table):
    # the maps of the nextpnr bindings cannot feed a comprehension, so they are
    # copied into lists first
    pairs = []
    for entry in table:
        pairs.append((entry.first, entry.second))
    return pairs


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


# mac and bridge beside bank 1
# Bank 1 holds every RGMII and MDIO pin. With the top EBR row full of trace
# EBRs, the packet FIFO and the response cache went to the second row, 46 rows
# below the pins, and the MAC logic spread between the two, so mac_clk paths
# had single routes of 2 to 4 ns. Every cell clocked by mac_clk or rgmii_rxc,
# and the logic that feeds only such cells, is held in a region from the pins
# down to the top EBR row, which does not keep other logic out. The MAC clocks
# are found at the RGMII I/O registers.
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
ports = {name: items(cell.ports) for name, cell in cells.items()}


def net_on(name, pin):
    for port_name, port in ports[name]:
        if port_name == pin and port.net is not None:
            return port.net.name
    return None


mac_clocks = set()
for name in ("rgmii_rx_ctl$tr_io$IOL", "rgmii_tx_ctl$tr_io$IOL"):
    if name not in cells or net_on(name, "CLK") is None:
        raise SystemExit("floorplan.py: no clock found at %s" % name)
    mac_clocks.add(net_on(name, "CLK"))
receive_clock = net_on("rgmii_rx_ctl$tr_io$IOL", "CLK")

pin_x = []
pin_cells = set()
for name, cell in cells.items():
    found = re.match(r"(rgmii_\w+(\[\d\])?|mdc|mdio|phy_rst_n)\$tr_io(\$IOL)?$", name)
    if found:
        pin_cells.add(name)
    if found and cell.type == "TRELLIS_IO":
        for key, value in items(cell.attrs):
            found = re.match(r"X(\d+)/Y(\d+)/", str(value)) if key == "BEL" else None
            if found:
                pin_x.append(int(found.group(1)))
if len(pin_x) != 15:
    raise SystemExit("floorplan.py: found %d of the 15 RGMII and MDIO pin sites" % len(pin_x))

# carry chains move as one, so they are judged and constrained as one
chain_of = {name: name for name in cells}


def chain_root(name):
    while chain_of[name] != name:
        chain_of[name] = chain_of[chain_of[name]]
        name = chain_of[name]
    return name


for name, cell in cells.items():
    if cell.type != "TRELLIS_COMB":
        continue
    for port_name, port in ports[name]:
        if port_name == "FCO" and port.net is not None:
            for user in port.net.users:
                if user.port == "FCI":
                    chain_of[chain_root(user.cell.name)] = chain_root(name)
members = {}
for name in cells:
    members.setdefault(chain_root(name), []).append(name)

mac = set(pin_cells)
mac_ebrs = []
for name, cell in cells.items():
    if cell.type == "TRELLIS_FF" and net_on(name, "CLK") in mac_clocks:
        mac.add(chain_root(name))
    if cell.type == "DP16KD":
        clocks = {net_on(name, "CLKA"), net_on(name, "CLKB")} - {None}
        if clocks and clocks <= mac_clocks:
            mac.add(name)
            mac_ebrs.append((receive_clock not in clocks, name, cell))
if len(mac_ebrs) != 2:
    raise SystemExit("floorplan.py: found %d MAC EBRs, expected 2" % len(mac_ebrs))

fanout = {}
for root, names in members.items():
    if cells[root].type != "TRELLIS_COMB":
        continue
    sinks = set()
    for name in names:
        for port_name, port in ports[name]:
            if str(port.type).endswith("PORT_OUT") and port.net is not None:
                for user in port.net.users:
                    sinks.add(chain_root(user.cell.name))
    sinks.discard(root)
    fanout[root] = sinks
grown = True
while grown:
    grown = False
    for root, sinks in fanout.items():
        if root not in mac and sinks and sinks <= mac:
            mac.add(root)
            grown = True

# The two MAC EBRs take the top-row sites nearest the pins. The two trace EBRs
# displaced by them take the free sites at the right end of the row, and the
# other 46 keep their sites.
top_row = rows[row_order[0]]
trace_sites = top_row[2:-2]
pin_centre = sum(pin_x) / len(pin_x)
mac_sites = sorted(sorted(trace_sites, key=lambda site: abs(site[0] - pin_centre))[:2])
for site, (_, name, cell) in zip(mac_sites, sorted(mac_ebrs)):
    ctx.bindBel(site[2], cell, STRENGTH_USER)
spare = top_row[-2:]
trace_sites = [spare.pop(0) if site in mac_sites else site for site in trace_sites]

left = min(pin_x) - 6
right = max(pin_x) + 6
bottom = row_order[0]
ctx.createRectangularRegion("mac", left, 1, right, bottom)
logic = 0
for root in mac:
    for name in members[root]:
        if cells[name].type in ("TRELLIS_COMB", "TRELLIS_FF"):
            ctx.constrainCellToRegion(name, "mac")
            logic += cells[name].type == "TRELLIS_COMB"
room = 0
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if ctx.getBelType(bel) == "TRELLIS_COMB" and left <= loc.x <= right and 1 <= loc.y <= bottom:
        room += 1
if logic > room // 2:
    raise SystemExit("floorplan.py: %d MAC LUT cells would fill more than half of the region (%d)"
                     % (logic, room))
print("floorplan.py: %d MAC LUT cells within x=%d..%d, y=1..%d (%d%% of its LUTs), "
      "MAC EBRs at x=%d and %d" % (logic, left, right, bottom, 100 * logic // room,
                                   mac_sites[0][0], mac_sites[1][0]))

place_along(trace, trace_sites)
place_along(lanes, rows[row_order[1]])
print("floorplan.py: 48 trace EBRs in row y=%d, 16 decoder EBRs along row y=%d"
      % (row_order[0], row_order[1]))

# analyzer memories in the second row
# The top row keeps two free sites at its left end. In a run where the trail
# trace memory took one of them, the trail trace logic spread between it and
# its other memories in the second row, across the trace EBRs' buses, and the
# router could not clear the overuse there (x = 39 to 58, y = 17 to 31). The
# memories of the analyzer, the trail trace and the PM ring are held in the
# second row, where the decoder buffers already are; along the row they stay
# free.
analyzer_ebrs = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and re.match(r"core\.(analyzer|trail_trace|performance)\.", name):
        analyzer_ebrs.append(name)
if len(analyzer_ebrs) < 10:
    raise SystemExit("floorplan.py: found %d analyzer, trail trace and PM EBRs, expected 10 or more"
                     % len(analyzer_ebrs))
second = row_order[1]
ctx.createRectangularRegion("analyzer_memories", 0, second, max(site[0] for site in rows[second]), second)
for name in analyzer_ebrs:
    ctx.constrainCellToRegion(name, "analyzer_memories")
print("floorplan.py: %d analyzer, trail trace and PM EBRs held in row y=%d" % (len(analyzer_ebrs), second))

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

# receive line beside bank 6
# Left free, the receive synchronizers settled beside their core_clk sources
# at the top of the die, 4 to 5 ns of route above the lanes (seeds 1 and 3 of
# the release 1.3 run). Every flop clocked by rx_sclk, and the logic that
# feeds only such flops, is held in the lower left quarter. The reset
# synchronizers of the line stay free, because their output goes to the DCCA
# of the line reset within half a period, and the region took them too far
# from it.
receive_clocks = set()
for name, cell in cells.items():
    if cell.type == "TRELLIS_FF":
        clock = net_on(name, "CLK")
        if clock is not None and re.search(r"rx_sclk$", clock):
            receive_clocks.add(clock)
if len(receive_clocks) != 1:
    raise SystemExit("floorplan.py: found receive clocks %s, expected one" % sorted(receive_clocks))

line_resets = re.compile(r"(rx_reset_crossing|rx_root_sync)\.")
line = set()
for name, cell in cells.items():
    if cell.type == "TRELLIS_FF" and net_on(name, "CLK") in receive_clocks and not line_resets.match(name):
        line.add(chain_root(name))
grown = True
while grown:
    grown = False
    for root, sinks in fanout.items():
        if root not in line and root not in mac and sinks and sinks <= line and not line_resets.match(root):
            line.add(root)
            grown = True

line_top = row_order[1] + 1
line_right = 72
ctx.createRectangularRegion("receive_line", 1, line_top, line_right, 94)
logic = 0
for root in line:
    for name in members[root]:
        if cells[name].type in ("TRELLIS_COMB", "TRELLIS_FF"):
            ctx.constrainCellToRegion(name, "receive_line")
            logic += cells[name].type == "TRELLIS_COMB"
print("floorplan.py: %d receive line LUT cells within x=1..%d, y=%d..94" % (logic, line_right, line_top))

# measurement unit below the top EBR row
# Router2 diverged on most seeds at 74 % of the device. A heat map of seed 1
# at d78fa47 put the overuse at x = 64 to 88, y = 8 to 32, charged mostly to
# the measurement unit's event log and disruption monitor, which the placer
# had drawn up between the trace EBRs of the top row and the MAC region,
# while the event log's memories sit in the second row. Every carry chain and
# cell of the unit (names under core.measure) is held in a region from two
# rows below the top EBR row to 14 rows below the second, x = 40 to 112. The
# region does not keep other logic out.
measure_top = row_order[0] + 2
measure_bottom = row_order[1] + 14
ctx.createRectangularRegion("measure", 40, measure_top, 112, measure_bottom)
measure = 0
for root, names in members.items():
    if any(name.startswith("core.measure.") for name in names) \
            and all(cells[name].type in ("TRELLIS_COMB", "TRELLIS_FF") for name in names):
        for name in names:
            ctx.constrainCellToRegion(name, "measure")
            measure += 1
if measure < 5000:
    raise SystemExit("floorplan.py: found %d measurement unit cells, expected 5,000 or more" % measure)
print("floorplan.py: %d measurement unit cells within x=40..112, y=%d..%d"
      % (measure, measure_top, measure_bottom))

# analyzer and defect monitor below the top EBR row
# With the measurement unit in its region, seed 4 at 44212a4 still diverged:
# its heat map put the overuse on the trace capture's write chain and read
# data along the top EBR row at x = 32 to 64, where the analyzer and the
# defect monitor spread across the row (from y = 16), while the measurement
# unit that takes their wide outputs sits below it. Every carry chain and
# cell of the two units (names under core.analyzer and core.defect_monitor,
# none of the measurement unit's) is held below the row, y = 24 to 94, over
# the whole width. The region does not keep other logic out.
below = 0
ctx.createRectangularRegion("below_trace", 1, row_order[0] + 2, 125, 94)
for root, names in members.items():
    if any(name.startswith("core.analyzer.") or name.startswith("core.defect_monitor.") for name in names) \
            and not any(name.startswith("core.measure.") for name in names) \
            and all(cells[name].type in ("TRELLIS_COMB", "TRELLIS_FF") for name in names):
        for name in names:
            ctx.constrainCellToRegion(name, "below_trace")
            below += 1
if below < 5000:
    raise SystemExit("floorplan.py: found %d analyzer and defect monitor cells, expected 5,000 or more" % below)
print("floorplan.py: %d analyzer and defect monitor cells within y=%d..94" % (below, row_order[0] + 2))
