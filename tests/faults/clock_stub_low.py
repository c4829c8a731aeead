# deliberate test bug: a non-leaf clock net gets a 6 um met2 stub starting at one of its pins, as the clock layer check must catch.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FAULT_DB"])
block = db.getChip().getBlock()
met2 = db.getTech().findLayer("met2")
pins = []
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    pins = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and "clkbuf" in iterm.getInst().getMaster().getName()]
    if pins:
        break
if not pins:
    sys.exit("fault: no routed clock net drives a clkbuf")
box = pins[0].getBBox()
x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(met2, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + round(6.0 * block.getDbUnitsPerMicron()))
encoder.end()
print(f"fault: 6 um met2 stub added to {net.getName()} at {pins[0].getName()}")
odb.write_db(db, os.environ["FAULT_DB"])
