# deliberate test bug: a routed met3 wire is drawn along one reserved track, as the routed check must catch.
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FAULT_DB"])
block = db.getChip().getBlock()
met3 = db.getTech().findLayer("met3")
track = None
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "met3" and box.xMin() == block.getDieArea().xMin():
        track = (box.yMin() + box.yMax()) // 2
        break
net = odb.dbNet.create(block, "fault_reserved_wire")
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(met3, "ROUTED")
x = (block.getCoreArea().xMin() + block.getCoreArea().xMax()) // 2
encoder.addPoint(x, track)
encoder.addPoint(x + 20000, track)
encoder.end()
print(f"fault: met3 wire on the reserved track at {track / 1000.0} um")
odb.write_db(db, os.environ["FAULT_DB"])
