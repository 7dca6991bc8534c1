# Peak code ECO: scratch design for the incremental route

import os
import sys

import odb

build = os.environ["BUILD_DIR"]


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


def read_names(path):
    with open(path) as stream:
        return [line.split()[0] for line in stream if line.strip()]


class Bins:
    # Rectangles binned on a 10 um grid, for overlap queries

    def __init__(self, size):
        self.size = size
        self.bins = {}

    def add(self, rect):
        for i in range(rect[0] // self.size, rect[2] // self.size + 1):
            for j in range(rect[1] // self.size, rect[3] // self.size + 1):
                self.bins.setdefault((i, j), []).append(rect)

    def hits(self, x0, y0, x1, y1):
        for i in range(x0 // self.size, x1 // self.size + 1):
            for j in range(y0 // self.size, y1 // self.size + 1):
                for rect in self.bins.get((i, j), ()):
                    if x0 < rect[2] and rect[0] < x1 and y0 < rect[3] and rect[1] < y1:
                        return True
        return False


def wire_shapes(wire):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {box.getTechLayer().getName()}
            yield (box.isVia(), box.getTechVia(), box.getVia(), (shape.point.getX(), shape.point.getY()),
                   box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), layers)


# Read the placed ECO database
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "peak_1_apply.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
bins = Bins(10 * dbu)

routed = set()
for name in read_names(os.path.join(build, "peak_1_nets.txt")):
    net = block.findNet(name)
    if net is None:
        fail(f"changed net {name} is not in the database")
    routed.add(net.getName())

# Bin the new cells, each grown by one M2 pitch
margin = int(0.036 * dbu)
for name in read_names(os.path.join(build, "peak_1_cells.txt")):
    inst = block.findInst(name)
    if inst is None:
        fail(f"new cell {name} is not in the database")
    box = inst.getBBox()
    bins.add((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
low_layers = {"M1", "V1", "M2"}

# Pick the nets to route: the changed ones, and the kept ones with an M1 or M2 shape over a new cell,
# since those shapes would bar the new pins' access
kept = []
changed = len(routed)
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in routed:
        continue
    wire = net.getWire()
    if wire is None:
        kept.append((net, []))
        continue
    shapes = []
    near = False
    for shape in wire_shapes(wire):
        if shape[6] & low_layers and bins.hits(*shape[5]):
            near = True
            break
        shapes.append(shape)
    if near:
        routed.add(name)
    else:
        kept.append((net, shapes))

# Turn every other net into a special net with its wires as shapes. The detailed router takes special
# nets as obstructions only, whereas a regular net, even with fixed wires, is loaded and checked in
# every worker, which made the ECO's route as slow as the block's. Note that the router then does not
# judge corner spacing against those shapes, which check_drc on the merged database does.
for net, shapes in kept:
    wire = net.getWire()
    if shapes:
        special = odb.dbSWire_create(net, "ROUTED")
        for is_via, tech_via, block_via, point, layer, rect, _ in shapes:
            if is_via:
                odb.dbSBox_create(special, tech_via or block_via, *point, "NONE")
            else:
                odb.dbSBox_create(special, layer, *rect, "NONE")
    if wire is not None:
        odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()

# Clear the nets to route
for name in sorted(routed):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.clearGuides()

scratch_def = os.path.join(build, "peak_2_scratch.def")
odb.write_def(block, scratch_def)
with open(os.path.join(build, "peak_2_nets.txt"), "w") as stream:
    stream.write("\n".join(sorted(routed)) + "\n")
print(f"PEAK: {changed} changed nets and {len(routed) - changed} kept nets with M1 or M2 shapes over new cells "
      f"to route, {len(kept)} nets special; wrote {scratch_def}")
