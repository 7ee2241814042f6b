"""Detailed routing of the ECO's nets with every other wire held.

The detailed router rips up and reroutes the wires of any net in a region where it repairs a
violation, so a plain run after the patch moved 252 wires of the release that the patch had not
touched. Here each wire of the release near the new routes stands as an obstruction of its own
shapes, on a net marked special so that the router leaves it, and only the nets without wires
are routed. The obstructions go again afterwards, and every held wire must come out as it went in.
"""
import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["ECO_BUILD"]
source = os.environ["ECO_FROM"]
target = os.environ["ECO_NAME"]
threads = os.environ.get("FLOW_THREADS", "8")
reach = 20.0

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/{source}.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def wire_summary(net):
    wire = net.getWire()
    return None if wire is None else (wire.getLength(), wire.count())


# Nets to route: signal nets with two or more pins and no wire
routed = []
held = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    terms = len(net.getITerms()) + len(net.getBTerms())
    if net.getWire() is None:
        if terms >= 2:
            routed.append(net)
    else:
        held.append(net)
print(f"flow: {len(routed)} nets to route, {len(held)} routed nets of the release")

# Region of the new routes: their pins and guides, widened by the reach
boxes = []
margin = int(reach * dbu)
for net in routed:
    for guide in net.getGuides():
        box = guide.getBox()
        boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
if not routed:
    design.writeDb(f"{build}/{target}.odb")
    print(f"flow: nothing to route; saved {build}/{target}.odb")
    sys.exit(0)

# Coarse index of the region in 20 um tiles
tile = margin
region = set()
for x0, y0, x1, y1 in boxes:
    for tx in range(x0 // tile, x1 // tile + 1):
        for ty in range(y0 // tile, y1 // tile + 1):
            region.add((tx, ty))


def in_region(x0, y0, x1, y1):
    for tx in range(x0 // tile, x1 // tile + 1):
        for ty in range(y0 // tile, y1 // tile + 1):
            if (tx, ty) in region:
                return True
    return False


def shape_rects(shape):
    """Layer rectangles of a wire shape; a via's from its definition, placed by its box."""
    if not shape.isVia():
        return [(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
    via = shape.getTechVia() or shape.getVia()
    outline = via.getBBox()
    dx = shape.xMin() - outline.xMin()
    dy = shape.yMin() - outline.yMin()
    return [(box.getTechLayer(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
            for box in via.getBoxes()]


# Pin access of the cells on the nets to route: a wire of the release on Metal1 or Metal2, or
# a Via1, over such a cell is left to the router, which could not reach the cells' pins past
# held wires (632 shorts on Metal2 after two passes in a first run)
access = set()
fine = int(2.0 * dbu)
for net in routed:
    for iterm in net.getITerms():
        inst = iterm.getInst()
        box = iterm.getBBox() if inst.getMaster().isBlock() else inst.getBBox()
        for tx in range((box.xMin() - fine) // fine, (box.xMax() + fine) // fine + 1):
            for ty in range((box.yMin() - fine) // fine, (box.yMax() + fine) // fine + 1):
                access.add((tx, ty))


def over_access(layer, x0, y0, x1, y1):
    if layer.getName() not in ("Metal1", "Via1", "Metal2"):
        return False
    for tx in range(x0 // fine, x1 // fine + 1):
        for ty in range(y0 // fine, y1 // fine + 1):
            if (tx, ty) in access:
                return True
    return False


# Access points of every pin, the new cells' too, before any net is marked special: the router
# crashed writing access points back for special nets' pins (signal 11 in
# updateDbAccessPoints), so it runs on these with its own pin access left out
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal Metal2-TopMetal1")
design.evalTclString("pin_access")

# Held wires near the region become obstructions on nets marked special
before = {}
freed = []
obstructions = []
special = []
path_itr = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in held:
    # A wire lies near its pins, so the pins' box with the reach decides whether it is held
    pins = [term.getBBox() for term in net.getITerms()]
    for bterm in net.getBTerms():
        placed, x, y = bterm.getFirstPinLocation()
        if placed:
            pins.append(odb.Rect(x, y, x, y))
    if not pins:
        continue
    x0 = min(box.xMin() for box in pins) - margin
    y0 = min(box.yMin() for box in pins) - margin
    x1 = max(box.xMax() for box in pins) + margin
    y1 = max(box.yMax() for box in pins) + margin
    if not in_region(x0, y0, x1, y1):
        continue
    rects = []
    path_itr.begin(net.getWire())
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            rects += shape_rects(path_shape.shape)
    if any(over_access(*rect) for rect in rects):
        freed.append(net.getName())
        continue
    before[net.getName()] = wire_summary(net)
    for layer, x0, y0, x1, y1 in rects:
        if in_region(x0, y0, x1, y1):
            obstructions.append(odb.dbObstruction_create(block, layer, x0, y0, x1, y1))
    # The router reads a special net's guides and stops on them (DRT-0218), so they go
    net.clearGuides()
    net.setSpecial()
    special.append(net)
print(f"flow: {len(special)} wires of the release held as {len(obstructions)} obstructions, "
      f"{len(freed)} over the pins of the nets to route left free")

design.evalTclString(f"detailed_route -no_pin_access -output_drc {build}/reports/{target}_drc.rpt -verbose 1")

# The held wires come back, unchanged
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
for net in special:
    net.clearSpecial()
moved = [name for name, summary in before.items() if wire_summary(block.findNet(name)) != summary]
if moved:
    sys.exit(f"route: {len(moved)} held wires changed, first {moved[:5]}")
unrouted = [net.getName() for net in routed if net.getWire() is None]
if unrouted:
    sys.exit(f"route: {len(unrouted)} nets left without a wire, first {unrouted[:5]}")
print(f"flow: {len(routed)} nets routed, every held wire unchanged")
design.writeDb(f"{build}/{target}.odb")
print(f"saved {build}/{target}.odb")
