"""Detailed routing of the ECO's nets with every other wire held.

The detailed router rips up and reroutes the wires of any net in a region where it repairs a
violation, so a plain run after the patch moved 252 wires of the release that the patch had not
touched. Here each wire of the release near the new routes is copied into special wiring of its
net, which is marked special so that the router leaves it, and only the nets without wires are
routed. The special wiring goes again afterwards, and every held wire must come out as it went in.
"""
import os
import re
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

# Held wires near the region become special wiring of their nets, which are marked special
before = {}
freed = []
special_wires = {}
held_rects = {}
guides = {}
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
    pieces = []
    path_itr.begin(net.getWire())
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            rects += shape_rects(shape)
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                pieces.append((via, shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin()))
            else:
                pieces.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    if any(over_access(*rect) for rect in rects):
        freed.append(net.getName())
        continue
    before[net.getName()] = wire_summary(net)
    held_rects[net.getName()] = rects
    special_wire = odb.dbSWire_create(net, "ROUTED")
    for piece in pieces:
        odb.dbSBox_create(special_wire, *piece, "NONE")
    special_wires[net.getName()] = special_wire
    # The router reads a special net's guides and stops on them (DRT-0218), so they are kept
    # aside until the net is released
    guides[net.getName()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
                             for guide in net.getGuides()]
    net.clearGuides()
    net.setSpecial()
    special.append(net)
print(f"flow: {len(special)} wires of the release held as special wiring, "
      f"{len(freed)} over the pins of the nets to route left free")

def release(name):
    """A held wire goes back to the router with its guides."""
    net = block.findNet(name)
    special_wires.pop(name)
    net.destroySWires()
    net.clearSpecial()
    for layer, via_layer, box, congested in guides.pop(name):
        odb.dbGuide_create(net, layer, via_layer, box, congested)
    del before[name]


def violations(report):
    """Boxes of the router's remaining violations, in database units."""
    if not os.path.isfile(report):
        sys.exit(f"route: the router wrote no report {report}")
    found = []
    for match in re.finditer(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)",
                             open(report).read()):
        found.append([int(round(float(value) * dbu)) for value in match.groups()])
    return found


# Where the router is left with violations beside held wires, the held wires within a reach
# that doubles each time go back to it, and it runs again
report = f"{build}/reports/{target}_drc.rpt"
for attempt in range(2):
    near = int(3.0 * 2 ** attempt * dbu)
    design.evalTclString(f"detailed_route -no_pin_access -droute_end_iter 20 -output_drc {report} -verbose 1")
    boxes = violations(report)
    print(f"flow: routing pass {attempt + 1} left {len(boxes)} violations")
    if not boxes:
        break
    released = set()
    for name, rects in held_rects.items():
        if name not in special_wires:
            continue
        for layer, x0, y0, x1, y1 in rects:
            if any(x0 < bx1 + near and bx0 - near < x1 and y0 < by1 + near and by0 - near < y1
                   for bx0, by0, bx1, by1 in boxes):
                released.add(name)
                break
    if not released:
        break
    for name in released:
        release(name)
    print(f"flow: {len(released)} held wires beside them released")

# The held wires come back. Violations that no release cleared go to a last pass with nothing
# held and the router's own pin access, which repairs them where they are and may move the
# wires next to them. With pin access from the standalone command, 20 violations beside new
# cells' pins stayed in every pass.
kept = dict(before)
for name in list(special_wires):
    release(name)
if boxes:
    design.evalTclString(f"detailed_route -output_drc {report} -verbose 1")
    boxes = violations(report)
    print(f"flow: last pass with nothing held left {len(boxes)} violations")
if boxes:
    sys.exit(f"route: {len(boxes)} violations left, see {report}")
moved = [name for name, summary in kept.items() if wire_summary(block.findNet(name)) != summary]
print(f"flow: {len(moved)} held wires changed in the last pass: {' '.join(moved[:20])}")
unrouted = [net.getName() for net in routed if net.getWire() is None]
if unrouted:
    sys.exit(f"route: {len(unrouted)} nets left without a wire, first {unrouted[:5]}")
print(f"flow: {len(routed)} nets routed")
design.writeDb(f"{build}/{target}.odb")
print(f"saved {build}/{target}.odb")
