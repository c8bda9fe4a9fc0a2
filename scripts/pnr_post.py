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
        sinks.append((row["crossing"], row["cell"], row["pin"], float(row["bound_ns"]),
                      [name for name in row.get("nets", "").split("|") if name]))
if not sinks:
    raise SystemExit("pnr_post.py: %s lists no sink" % cell_list)

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
all_nets = {}
for name, net in ctx.nets:
    all_nets[name] = net

# a flop's D can sit on DI or M after packing, so either is taken, and a sink
# that is not found gets a row that fails the summary
with open(os.path.join(report_dir, "crossing_delays.csv"), "w") as handle:
    handle.write("crossing,net,sink,route_ns,bound_ns\n")
    for crossing, cell_name, pin, bound, net_names in sinks:
        measured = False
        cell = cells.get(cell_name)
        pins = ("DI", "M") if pin in ("DI", "M") else (pin,)
        for port in pins:
            if cell is None or port not in cell.ports or cell.ports[port].net is None:
                continue
            net = cell.ports[port].net
            if net.driver.cell is None:
                continue
            for user in net.users:
                if user.cell.name == cell_name and user.port == port:
                    delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
                    handle.write("%s,%s,%s.%s,%.3f,%.3f\n"
                                 % (crossing, net.name, cell_name, port, delay, bound))
                    measured = True
        # a cell packed into another one is found by the net into its pin
        if cell is None:
            for net_name in net_names:
                net = all_nets.get(net_name)
                if net is None or net.driver.cell is None:
                    continue
                for user in net.users:
                    if user.port == pin and user.cell.type in ("IOLOGIC", "SIOLOGIC"):
                        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
                        handle.write("%s,%s,%s.%s,%.3f,%.3f\n"
                                     % (crossing, net.name, user.cell.name, user.port, delay, bound))
                        measured = True
                if measured:
                    break
        if not measured:
            handle.write("%s,,%s.%s,missing,%.3f\n" % (crossing, cell_name, pin, bound))

# clock gates: every gated branch and the global of its source make one
# family, and the shortest path between any two clocks of a family is found
# for the hold check of the summary. Routes count with the minimum delay of
# each pip, logic cells with none and every launch with the 0.40 ns clock to
# output of the nextpnr flop model, so the figure is a model-based lower
# bound that leaves out the hold time of the capturing flop.
CLOCK_TO_Q_NS = 0.40

families = {}
gates = []
for name, cell in ctx.cells:
    if cell.type != "DCCA":
        continue
    source = cell.ports["CLKI"].net
    output = cell.ports["CLKO"].net
    if source is None or output is None:
        continue
    # a gate's CE comes from its enable flop, a reset buffer's CE is tied high
    enable = cell.ports["CE"].net if "CE" in cell.ports else None
    gated = enable is not None and enable.driver.cell is not None and enable.driver.cell.type == "TRELLIS_FF"
    if name.startswith("$gbuf"):
        families.setdefault(source.name, {"globals": [], "gates": []})["globals"].append(output.name)
    elif gated:
        families.setdefault(source.name, {"globals": [], "gates": []})["gates"].append(output.name)
        gates.append((name, source))


def launch_clocks(cell):
    if cell.type == "TRELLIS_FF":
        ports = ("CLK",)
    elif cell.type == "DP16KD":
        ports = ("CLKA", "CLKB")
    else:
        return ()
    return [cell.ports[port].net.name for port in ports
            if port in cell.ports and cell.ports[port].net is not None]


driving_pips = {}


def minimum_route(net, user):
    if net.driver.cell is None or net.driver.cell.bel is None or user.cell.bel is None:
        return 0.0
    if net.name not in driving_pips:
        driving = {}
        for wire, pip_map in net.wires:
            driving[str(wire)] = pip_map.pip
        source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
        driving_pips[net.name] = (driving, str(source))
    driving, source = driving_pips[net.name]
    cursor = ctx.getBelPinWire(user.cell.bel, user.port)
    total = 0
    for _ in range(100000):
        if str(cursor) == source:
            return ctx.getDelayNS(total)
        pip = driving.get(str(cursor))
        if pip is None:
            return 0.0
        total += ctx.getPipDelay(pip).minDelay()
        cursor = ctx.getPipSrcWire(pip)
    return 0.0


def shortest(from_clock, to_clock):
    import heapq
    arrival = {}
    queue = []
    for name, cell in ctx.cells:
        if from_clock not in launch_clocks(cell):
            continue
        for port_name, port in cell.ports:
            if port.type == PortType.PORT_OUT and port.net is not None:
                if CLOCK_TO_Q_NS < arrival.get(port.net.name, 1e9):
                    arrival[port.net.name] = CLOCK_TO_Q_NS
                    heapq.heappush(queue, (CLOCK_TO_Q_NS, port.net.name, name))
    best = None
    done = set()
    while queue:
        time, net_name, source = heapq.heappop(queue)
        # arrivals leave the queue in order, so nothing later can be shorter
        if best is not None and time >= best[0]:
            break
        if net_name in done or net_name.startswith("$glbnet"):
            continue
        done.add(net_name)
        net = all_nets[net_name]
        for user in net.users:
            delay = time + minimum_route(net, user)
            cell = user.cell
            if cell.type == "TRELLIS_FF":
                if to_clock in launch_clocks(cell) and user.port != "CLK":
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
    handle.write("source,from_clock,to_clock,status,shortest_ns,launch,sink\n")
    for name, source in gates:
        driver = source.driver.cell
        if driver is not None and driver.type == "DCCA":
            handle.write("%s,%s,,fed from a global,,,\n" % (source.name, name))
    for source_name, family in sorted(families.items()):
        if not family["gates"]:
            continue
        if len(family["globals"]) != 1:
            handle.write("%s,,,no single related global,,,\n" % source_name)
            continue
        clocks = family["globals"] + family["gates"]
        for first in clocks:
            for second in clocks:
                if first == second:
                    continue
                best = shortest(first, second)
                if best is None:
                    handle.write("%s,%s,%s,no path,,,\n" % (source_name, first, second))
                else:
                    handle.write("%s,%s,%s,path,%.3f,%s,%s\n"
                                 % (source_name, first, second, best[0], best[1], best[2]))
