# Peak code ECO: scratch design for a repair round of the route
#
# The first route sees every kept net as special shapes, and the detailed router does not judge corner
# spacing or end-of-line rules against those; check_drc on the merged database does. A repair round takes
# each check_drc marker that touches a net routed by the ECO, keeps every net of those markers as a regular
# net with its wires and with guides drawn around them, and turns every other net into special shapes
# again. The router then reads the markers' nets as routed: it checks them and repairs them in its later
# iterations. The scratch design is a DEF with a guide file, since the router crashed on writing back
# into a database read whole (endFR, signal 11).
#
# Environment: BUILD_DIR, REPAIR_ROUND (1, 2, ...), NEAR_UM (the neighbours' distance in um). Reads the
# round's input database, its check_drc report, release 1.1's (start_check_drc.rpt) and the list of nets
# that the ECO has routed so far; writes peak_2_repair<R>.def, .guide and _nets.txt.

import os
import re
import sys

import odb

build = os.environ["BUILD_DIR"]
round_number = int(os.environ["REPAIR_ROUND"])
source = "peak_2_route" if round_number == 1 else f"peak_2_repair{round_number - 1}"
prefix = os.path.join(build, f"peak_2_repair{round_number}")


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
            yield (box.isVia(), box.getTechVia(), box.getVia(), (shape.point.getX(), shape.point.getY()),
                   box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# The nets that the ECO has routed: the first route's and those of earlier repair rounds
routed = set()
for name in ["peak_2_nets.txt"] + [f"peak_2_repair{r}_nets.txt" for r in range(1, round_number)]:
    with open(os.path.join(build, name)) as stream:
        routed.update(line.strip().replace("\\", "") for line in stream if line.strip())


def read_markers(report):
    if not os.path.exists(report):
        fail(f"{report} is missing")
    with open(report) as stream:
        text = stream.read()
    found = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)\n", text)
    if len(found) != len(re.findall(r"violation type:", text)):
        fail(f"{report}: {len(re.findall(r'violation type:', text)) - len(found)} markers not parsed")
    return found


# The markers that touch them and that release 1.1's final database does not have (by kind and box):
# those passed its sign-off, so a round leaves them and their nets alone
start = {(kind, bbox) for kind, _, bbox in read_markers(os.path.join(build, "start_check_drc.rpt"))}
report = os.path.join(build, f"{source}_check_drc.rpt")
entries = read_markers(report)
repair = set()
markers = 0
boxes = []
for kind, sources, bbox in entries:
    nets = [item[4:].replace("\\", "") for item in sources.split() if item.startswith("net:")]
    if (kind, bbox) not in start and any(net in routed for net in nets):
        markers += 1
        repair.update(net for net in nets if net not in ("VDD", "VSS"))
        match = re.fullmatch(r"\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", bbox.strip())
        if not match:
            fail(f"{report}: unparsed marker box: {bbox!r}")
        boxes.append((match.group(5), *[float(value) for value in match.groups()[:4]]))

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, f"{source}.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
by_plain = {net.getName().replace("\\", ""): net for net in block.getNets()}
missing = sorted(name for name in repair if name not in by_plain)
if missing:
    fail(f"{len(missing)} marker nets are not in the database, such as {', '.join(missing[:5])}")
repair_nets = {by_plain[name].getName() for name in repair}

# Keep routed too every net with a wire on a marker's layer within NEAR_UM of the marker, since the
# router repairs a marker by routing again in a window around it, and against a neighbour left special
# it cannot see corner spacing: a round without them left 276 of its 955 markers' kind behind.
near_um = float(os.environ["NEAR_UM"])
near = int(near_um * dbu)
marker_bins = {}
for layer, x0, y0, x1, y1 in boxes:
    box = (int(x0 * dbu) - near, int(y0 * dbu) - near, int(x1 * dbu) + near, int(y1 * dbu) + near)
    for i in range(box[0] // (10 * dbu), box[2] // (10 * dbu) + 1):
        for j in range(box[1] // (10 * dbu), box[3] // (10 * dbu) + 1):
            marker_bins.setdefault((layer, i, j), []).append(box)
neighbours = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in repair_nets or net.getWire() is None:
        continue
    hit = False
    for is_via, _, _, _, layer, rect in wire_shapes(net.getWire()):
        if is_via:
            continue
        for i in range(rect[0] // (10 * dbu), rect[2] // (10 * dbu) + 1):
            for j in range(rect[1] // (10 * dbu), rect[3] // (10 * dbu) + 1):
                for box in marker_bins.get((layer.getName(), i, j), ()):
                    if rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]:
                        hit = True
                        break
                if hit:
                    break
            if hit:
                break
        if hit:
            break
    if hit:
        repair_nets.add(net.getName())
        neighbours += 1

# Turn every other net into a special net with its wires as shapes
special = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in repair_nets:
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        for is_via, tech_via, block_via, point, layer, rect in wire_shapes(wire):
            if is_via:
                odb.dbSBox_create(swire, tech_via or block_via, *point, "NONE")
            else:
                odb.dbSBox_create(swire, layer, *rect, "NONE")
        odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    special += 1

# Guides around each kept wire, half a micron wide on each side, on both layers of each via
bloat = int(0.5 * dbu)
guides = 0
with open(f"{prefix}.guide", "w") as stream:
    for name in sorted(repair_nets):
        net = block.findNet(name)
        net.clearGuides()
        if net.getWire() is None:
            fail(f"marker net {name} has no wires")
        boxes = set()
        for is_via, tech_via, block_via, point, layer, rect in wire_shapes(net.getWire()):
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
        stream.write(f"{name}\n(\n")
        for box in sorted(boxes):
            stream.write("%d %d %d %d %s\n" % box)
        stream.write(")\n")
        guides += len(boxes)

if repair_nets:
    odb.write_def(block, f"{prefix}.def")
with open(f"{prefix}_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in sorted(repair_nets)))
print(f"PEAK: repair round {round_number}: {markers} of {len(entries)} markers on {source} touch the ECO's nets "
      f"and are not release 1.1's; "
      f"{len(repair_nets)} nets kept routed ({neighbours} of them neighbours within {near_um} um of a marker) with {guides} "
      f"guides, {special} nets special")
