# deliberate test bug: a non-leaf clock net gets a met2 segment, as the clock layer check must catch.
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FAULT_DB"])
block = db.getChip().getBlock()
met2 = db.getTech().findLayer("met2")
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    if any(iterm.isInputSignal() and "clkbuf" in iterm.getInst().getMaster().getName() for iterm in net.getITerms()):
        break
found, x, y = net.getITerms()[0].getAvgXY()
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(met2, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + 10000)
encoder.end()
print(f"fault: met2 segment added to {net.getName()}")
odb.write_db(db, os.environ["FAULT_DB"])
