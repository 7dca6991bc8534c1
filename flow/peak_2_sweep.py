# Peak code ECO: scratch design for the route's last sweep
#
# The repair rounds keep every net beyond a marker's neighbourhood special, and the detailed router does
# not judge corner spacing or end-of-line rules against special shapes, so a round that moves a
# neighbour can leave it too close to a special wire just outside the neighbourhood: on the final
# database of the two default rounds, 75 of the 78 markers that sign-off's router check found lay
# between a net that round 2 routed and one that it kept special. The sweep keeps every signal net
# regular, with its wires and with guides drawn around them, so that the router judges every rule
# between every pair of nets, and it repairs only where it finds a marker (flow/peak_2_sweep.tcl).
#
# The router judges a rule only where one of the two shapes is its own route: between two nets that it
# reads as routed it finds no corner spacing (the sweep's first pass on that database found 930 markers
# and none of that kind). So the nets of each check_drc marker between two nets that release 1.1's
# final database does not have lose their wires in the scratch design and are routed again, inside
# their guides, against every other net's wires.
#
# Environment: BUILD_DIR. Reads peak_2_repaired.odb, its check_drc report and release 1.1's
# (start_check_drc.rpt); writes peak_2_sweep.def, peak_2_sweep.guide and peak_2_sweep_nets.txt (every
# net with wires, which the sweep may route again).

import os
import re
import sys

import odb

build = os.environ["BUILD_DIR"]
prefix = os.path.join(build, "peak_2_sweep")


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


def wire_shapes(wire):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            yield box.isVia(), box.getTechVia(), box.getVia(), (shape.point.getX(), shape.point.getY()), \
                box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def read_markers(report):
    if not os.path.exists(report):
        fail(f"{report} is missing")
    with open(report) as stream:
        text = stream.read()
    found = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)\n", text)
    if len(found) != len(re.findall(r"violation type:", text)):
        fail(f"{report}: {len(re.findall(r'violation type:', text)) - len(found)} markers not parsed")
    return found


# The nets of the markers between two nets that release 1.1's final database does not have (by kind and box)
start = {(kind, bbox) for kind, _, bbox in read_markers(os.path.join(build, "start_check_drc.rpt"))}
reroute = set()
pairs = 0
for kind, sources, bbox in read_markers(os.path.join(build, "peak_2_repaired_check_drc.rpt")):
    nets = [item[4:].replace("\\", "") for item in sources.split() if item.startswith("net:")]
    if (kind, bbox) not in start and len(nets) == 2 and not {"VDD", "VSS"} & set(nets):
        reroute.update(nets)
        pairs += 1

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "peak_2_repaired.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Guides half a micron around each wire, on both layers of each via, as in the repair rounds
bloat = int(0.5 * dbu)
names = []
unrouted = []
cleared = []
guides = 0
with open(f"{prefix}.guide", "w") as stream:
    for net in sorted(block.getNets(), key=lambda item: item.getName()):
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        net.clearGuides()
        boxes = set()
        for is_via, tech_via, block_via, point, layer, rect in wire_shapes(wire):
            if is_via:
                via = tech_via or block_via
                layers = [via.getBottomLayer(), via.getTopLayer()]
                rect = (point[0], point[1], point[0], point[1])
            else:
                layers = [layer]
            for guide_layer in layers:
                if guide_layer.getType() == "ROUTING":
                    boxes.add((rect[0] - bloat, rect[1] - bloat, rect[2] + bloat, rect[3] + bloat,
                               guide_layer.getName()))
        stream.write(f"{net.getName()}\n(\n")
        for box in sorted(boxes):
            stream.write("%d %d %d %d %s\n" % box)
        stream.write(")\n")
        guides += len(boxes)
        names.append(net.getName())
        if net.getName().replace("\\", "") in reroute:
            odb.dbWire_destroy(wire)
            cleared.append(net.getName().replace("\\", ""))
if unrouted:
    fail(f"{len(unrouted)} nets with two or more pins have no wires, such as {', '.join(unrouted[:5])}")
if not names:
    fail("no routed net in peak_2_repaired.odb")
missing = sorted(reroute - set(cleared))
if missing:
    fail(f"{len(missing)} marker nets are not routed nets of the database, such as {', '.join(missing[:5])}")

odb.write_def(block, f"{prefix}.def")
with open(f"{prefix}_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in names))
print(f"PEAK: sweep: {len(names)} routed nets kept regular with {guides} guides, no net made special; "
      f"{len(cleared)} nets of {pairs} markers between two nets beyond release 1.1's lose their wires")
