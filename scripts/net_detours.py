# ============================================================
# net_detours.py  Routed nets whose wire runs far beyond their pins
# ============================================================
# Run under 'openroad -python' with NET_DETOURS_ODB set to a routed
# database. For every signal and clock net with a wire and at least
# two placed pins it compares the wire length with the half-perimeter
# of the pins' box, and prints the count of nets with more than twice
# that half-perimeter plus 500 um of wire, then the worst ones (the
# excess, the wire, the half-perimeter, in um, the net, its type and
# its pin count). NET_DETOURS_TOP sets how many, 25 by default. It
# reports; it judges nothing.

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ['NET_DETOURS_ODB'])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
rows = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    xs = []
    ys = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            xs.append(box.xCenter())
            ys.append(box.yCenter())
    if len(xs) < 2:
        continue
    half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    wire = net.getWire().getLength() / dbu
    rows.append((wire - 2 * half_perimeter, wire, half_perimeter, net.getName(), net.getSigType(), len(xs)))
rows.sort(reverse=True)
print('nets', len(rows), 'with wire > 2 * half-perimeter + 500 um:', sum(1 for row in rows if row[0] > 500))
for row in rows[:int(os.environ.get('NET_DETOURS_TOP', '25'))]:
    print('%8.0f %8.0f %7.0f %s %s %d' % row)
