import os

import odb
from openroad import Design, Tech

# CONNECT
# The connection part of eco1.tcl, which also lists the nets it changed.
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['ECO1_CONNECT_TCL']}")
block = design.getBlock()
with open(os.environ["ECO1_CHANGED"]) as file:
    changed = {line.strip() for line in file if line.strip()}

# HOLD EVERY OTHER NET
# Each other net's wire is detached and its shapes stand in as special wires,
# which the routers take as fixed. Its guides are cleared, because the
# detailed router stops on guides of a special net (DRT-0218), and put back
# afterwards.
held = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if net.getName() in changed:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        continue
    special_wire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            box = piece.shape.getBox()
            if piece.shape.isVia():
                via = piece.shape.getTechVia() or piece.shape.getVia()
                origin = via.getBBox()
                odb.dbSBox_create(special_wire, via, box.xMin() - origin.xMin(), box.yMin() - origin.yMin(), "NONE")
            else:
                odb.dbSBox_create(special_wire, piece.shape.getTechLayer(),
                                  box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
               guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]
    net.clearGuides()
    wire.detach()
    was_special = net.isSpecial()
    net.setSpecial()
    held.append((net, wire, special_wire, guides, was_special))

# ROUTE
# The router's own pin access crashes when it writes its access points back
# (signal 11 in updateDbAccessPoints), so it takes the database's.
design.evalTclString("global_route -end_incremental -allow_congestion")
design.evalTclString(f"detailed_route -output_drc {os.environ['REPORTS_DIR']}/route_held_drc.rpt "
                     "-droute_end_iter 20 -db_process_node 1 -or_seed 1 -or_k 1 -verbose 1 -no_pin_access")

# RELEASE
for net, wire, special_wire, guides, was_special in held:
    odb.dbSWire_destroy(special_wire)
    if not was_special:
        net.clearSpecial()
    wire.attach(net)
    for layer, via_layer, box, congested, jumper, to_term in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(to_term)
open_nets = [name for name in changed if block.findNet(name) and block.findNet(name).getWire() is None]
print(f"held nets {len(held)}, changed nets without a wire {len(open_nets)}")
design.evalTclString(f"check_antennas -report_file {os.environ['REPORTS_DIR']}/route_held_antennas.log")
design.evalTclString(f"write_db {os.environ['ECO1_TRIAL_ODB']}")
