# run inside nextpnr-ecp5 before routing (--pre-route)
# A clock gate's DCCA fed from the global network of its own clock would take
# that clock out of the network and back into the centre mux through fabric
# routing, so the gated branch would lag by a delay that nextpnr does not time.
# The gate is fed from the source of that global buffer instead, as the ASIC
# clock tree feeds its ICG.
moves = []
for name, cell in ctx.cells:
    if cell.type != "DCCA" or "CLKI" not in cell.ports:
        continue
    if name.startswith("$gbuf"):
        continue
    net = cell.ports["CLKI"].net
    if net is None or net.driver.cell is None or net.driver.cell.type != "DCCA":
        continue
    if not net.driver.cell.name.startswith("$gbuf"):
        raise SystemExit("pnr_pre_route.py: gate %s is fed from gate %s, a cascade that the flow "
                         "does not time" % (name, net.driver.cell.name))
    source = net.driver.cell.ports["CLKI"].net
    if source is None:
        raise SystemExit("pnr_pre_route.py: global buffer %s has no input" % net.driver.cell.name)
    moves.append((name, net.name, source.name))

for cell_name, old_net, new_net in moves:
    ctx.disconnectPort(cell_name, "CLKI")
    ctx.connectPort(new_net, cell_name, "CLKI")
    print("pnr_pre_route: %s CLKI moved from %s to %s" % (cell_name, old_net, new_net))

# placement at the start of routing, for a run whose router does not finish
import os

report_dir = os.environ.get("PNR_OUT")
if report_dir is not None:
    with open(os.path.join(report_dir, "placement_pre_route.csv"), "w") as handle:
        handle.write("cell,type,x,y,z\n")
        for name, cell in ctx.cells:
            if cell.bel is not None:
                loc = ctx.getBelLocation(cell.bel)
                handle.write("%s,%s,%d,%d,%d\n" % (name, cell.type, loc.x, loc.y, loc.z))
