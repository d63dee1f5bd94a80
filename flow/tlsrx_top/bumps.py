# Bump array of the top as power sources for the sign-off configuration
#
#   openroad -python -no_init -exit flow/tlsrx_top/bumps.py build/tlsrx_top/pnr/4_pdn.odb | grep ^sources
#
# gives the [power] sources of signoff/tlsrx_top.toml.

import sys

import odb

PITCH = 50.0
PAD = 16.0
EDGE = 10.0
OFFSETS = (-6.0, 0.0, 6.0)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu

# M9 straps of each supply, as x centre and y span
straps = {"VDD": [], "VSS": []}
for name in straps:
    for wire in block.findNet(name).getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps[name].append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))


# The two rails' bumps together stand on a lattice of half the pitch, centred
# on the die, so that each edge has a bump of one rail or the other at most
# about 22 um in. From an edge at 10 um the VSS column nearest the east edge
# stood 44.6 um in, and the top's own cells there dropped 1.57% on VSS.
def first(length):
    step = PITCH / 2
    return (length - step * int((length - 2 * EDGE) / step)) / 2


# Bumps of one rail on a square grid, the other rail's grid moved by half a
# pitch both ways, so each rail's bumps stand PITCH apart. A bump feeds the
# grid at three points along each strap of its rail under its pad.
def sources(name, shift):
    points = []
    y = first(height) + shift
    while y <= height - EDGE:
        x = first(width) + shift
        while x <= width - EDGE:
            for centre, low, high in straps[name]:
                if abs(centre - x) <= PAD / 2:
                    for offset in OFFSETS:
                        if low <= y + offset <= high:
                            points.append((centre, y + offset))
            x += PITCH
        y += PITCH
    return sorted(set(points))


for name, shift in (("VDD", 0.0), ("VSS", PITCH / 2)):
    points = sources(name, shift)
    entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
    print(f"sources.{name} = [{entries}]")
