# run inside nextpnr-ecp5 after routing (--post-route): placement, and the
# routed delay into the sink of every crossing of fpga/crossings.txt
import csv
import os


report_dir = os.environ.get("PNR_OUT")
if report_dir is None:
    raise SystemExit("pnr_post.py: PNR_OUT is not set")

with open(os.path.join(report_dir, "placement.csv"), "w") as handle:
    handle.write("cell,type,x,y,z\n")
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        handle.write("%s,%s,%d,%d,%d\n" % (name, cell.type, loc.x, loc.y, loc.z))

# sink cells of every crossing, found in the netlist by scripts/check_crossings.py
cell_list = os.environ.get("CROSSING_CELLS", "build/synth/crossing_cells.csv")
sinks = []
with open(cell_list) as handle:
    for row in csv.DictReader(handle):
        sinks.append((row["crossing"], row["cell"], row["pin"], float(row["bound_ns"])))
if not sinks:
    raise SystemExit("pnr_post.py: %s lists no sink" % cell_list)

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

# a flop's D can sit on DI or M after packing, so either is taken
with open(os.path.join(report_dir, "crossing_delays.csv"), "w") as handle:
    handle.write("crossing,net,sink,route_ns,bound_ns\n")
    for crossing, cell_name, pin, bound in sinks:
        if cell_name not in cells:
            handle.write("%s,,%s.%s,missing,%.3f\n" % (crossing, cell_name, pin, bound))
            continue
        pins = ("DI", "M") if pin in ("DI", "M") else (pin,)
        for port in pins:
            if port not in cells[cell_name].ports:
                continue
            net = cells[cell_name].ports[port].net
            if net is None or net.driver.cell is None:
                continue
            for user in net.users:
                if user.cell.name == cell_name and user.port == port:
                    delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
                    handle.write("%s,%s,%s.%s,%.3f,%.3f\n"
                                 % (crossing, net.name, cell_name, port, delay, bound))

# clock gates: the related clock of every gated branch, and the shortest path
# between the two in each direction, for the hold check of the summary. Logic
# cells count as no delay and every flop as the 0.40 ns clock-to-q of the
# nextpnr model, so the figure is a lower bound.
CLOCK_TO_Q_NS = 0.40

buffers = {}
gates = []
for name, cell in ctx.cells:
    if cell.type != "DCCA":
        continue
    source = cell.ports["CLKI"].net
    output = cell.ports["CLKO"].net
    if source is None or output is None:
        continue
    if name.startswith("$gbuf"):
        buffers.setdefault(source.name, []).append(output.name)
    else:
        gates.append((name, source, output.name))


def flop_clock(cell):
    if cell.type != "TRELLIS_FF" or "CLK" not in cell.ports or cell.ports["CLK"].net is None:
        return None
    return cell.ports["CLK"].net.name


def shortest(from_clock, to_clock):
    import heapq
    arrival = {}
    queue = []
    for name, cell in ctx.cells:
        if flop_clock(cell) == from_clock and "Q" in cell.ports and cell.ports["Q"].net is not None:
            net = cell.ports["Q"].net
            if CLOCK_TO_Q_NS < arrival.get(net.name, 1e9):
                arrival[net.name] = CLOCK_TO_Q_NS
                heapq.heappush(queue, (CLOCK_TO_Q_NS, net.name, name))
    nets = {}
    for name, net in ctx.nets:
        nets[name] = net
    best = None
    done = set()
    while queue:
        time, net_name, source = heapq.heappop(queue)
        if net_name in done:
            continue
        done.add(net_name)
        net = nets[net_name]
        for user in net.users:
            delay = time + ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            cell = user.cell
            if cell.type == "TRELLIS_FF":
                if flop_clock(cell) == to_clock and user.port != "CLK":
                    if best is None or delay < best[0]:
                        best = (delay, source, "%s.%s" % (cell.name, user.port))
            elif cell.type == "TRELLIS_COMB":
                for port_name, port in cell.ports:
                    if port.type == PortType.PORT_OUT and port.net is not None:
                        if delay < arrival.get(port.net.name, 1e9):
                            arrival[port.net.name] = delay
                            heapq.heappush(queue, (delay, port.net.name, source))
    return best


with open(os.path.join(report_dir, "gate_paths.csv"), "w") as handle:
    handle.write("gate,related_clock,gated_clock,direction,shortest_ns,source,sink\n")
    for name, source, gated in gates:
        if source.driver.cell is not None and source.driver.cell.type == "DCCA":
            handle.write("%s,%s,%s,fed from a global,,,\n" % (name, source.name, gated))
            continue
        related = buffers.get(source.name, [])
        if len(related) != 1:
            handle.write("%s,%s,%s,no related global,,,\n" % (name, source.name, gated))
            continue
        for direction, first, second in (("into gate", related[0], gated), ("out of gate", gated, related[0])):
            best = shortest(first, second)
            if best is None:
                handle.write("%s,%s,%s,%s,none,,\n" % (name, related[0], gated, direction))
            else:
                handle.write("%s,%s,%s,%s,%.3f,%s,%s\n"
                             % (name, related[0], gated, direction, best[0], best[1], best[2]))
