import sys

import odb

# A copy of the database in which up_frame and up_data[7] trade places, each
# with its bond pad, so that only the order along the east edge is wrong.
source, output = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def pad_cells(port):
    net = block.findBTerm(port).getNet()
    return [iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "pad"]


first = pad_cells("up_frame")
second = pad_cells("up_data[7]")
if len(first) != 2 or len(second) != 2:
    sys.exit("pad-swap: expected a pad and a bond pad on up_frame and up_data[7]")
first.sort(key=lambda inst: inst.getMaster().getName())
second.sort(key=lambda inst: inst.getMaster().getName())

for one, other in zip(first, second):
    one_location = one.getLocation()
    other_location = other.getLocation()
    for inst in (one, other):
        inst.setPlacementStatus("PLACED")
    one.setLocation(*other_location)
    other.setLocation(*one_location)
    for inst in (one, other):
        inst.setPlacementStatus("FIRM")

odb.write_db(database, output)
