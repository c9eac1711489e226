# V1 CUTS BESIDE A CELL'S OWN
# Lists every router via cut on V1 that stands diagonally within 23 nm, corner to corner, of a V1 cut inside a
# placed cell (its pins' and obstructions' cuts in the cell library). That is the kit's rule deck's smallest corner
# spacing between V1 cuts that both have an M2 end cap (rule V1.S.2); the technology file gives the router only
# 18 nm. Run by OpenROAD's Python:
#   openroad -python -no_splash -exit flow/v1_cuts.py ROUTED.odb REPORT.txt
# It writes one line per cut (net, cell, master, centre in um, x and y gap in nm) and exits 1 when there is one, and
# 2 when the database has no routed signal wire at all.
import math
import sys
from collections import Counter, defaultdict

import odb

LIMIT_NM = 23
TILE = 2000  # dbu

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
limit = LIMIT_NM * dbu / 1000.0
v1 = db.getTech().findLayer("V1")

cuts_of = {}


def master_cuts(master):
    name = master.getName()
    if name not in cuts_of:
        boxes = []
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes += [b for b in mpin.getGeometry() if b.getTechLayer() == v1]
        boxes += [b for b in master.getObstructions() if b.getTechLayer() == v1]
        cuts_of[name] = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in boxes]
    return cuts_of[name]


# Standard cells stand in R0, MX, MY or R180 only; any other orientation stops the script.
SIGNS = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}
tiles = defaultdict(list)
for inst in block.getInsts():
    cuts = master_cuts(inst.getMaster())
    if not cuts:
        continue
    ox, oy = inst.getOrigin()
    sx, sy = SIGNS[inst.getOrient()]
    for (x1, y1, x2, y2) in cuts:
        xs = (ox + sx * x1, ox + sx * x2)
        ys = (oy + sy * y1, oy + sy * y2)
        box = (min(xs), min(ys), max(xs), max(ys))
        tiles[(box[0] // TILE, box[1] // TILE)].append((box, inst))

D = odb.dbWireDecoder
hits = []
router_cuts = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    decoder = D()
    decoder.begin(net.getWire())
    point = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.POINT, D.POINT_EXT):
            p = decoder.getPoint()
            point = (p[0], p[1])
            continue
        if op == D.TECH_VIA:
            via = decoder.getTechVia()
        elif op == D.VIA:
            via = decoder.getVia()
        else:
            continue
        for vb in via.getBoxes():
            if vb.getTechLayer() != v1:
                continue
            router_cuts += 1
            a = (point[0] + vb.xMin(), point[1] + vb.yMin(), point[0] + vb.xMax(), point[1] + vb.yMax())
            tx, ty = a[0] // TILE, a[1] // TILE
            for ix in (tx - 1, tx, tx + 1):
                for iy in (ty - 1, ty, ty + 1):
                    for (b, inst) in tiles.get((ix, iy), ()):
                        dx = max(b[0] - a[2], a[0] - b[2])
                        dy = max(b[1] - a[3], a[1] - b[3])
                        if dx > 0 and dy > 0 and math.hypot(dx, dy) < limit:
                            hits.append((net.getName(), inst.getName(), inst.getMaster().getName(),
                                         (a[0] + a[2]) / 2 / dbu, (a[1] + a[3]) / 2 / dbu,
                                         dx * 1000 / dbu, dy * 1000 / dbu))

with open(sys.argv[2], "w") as out:
    out.write("# router V1 cuts within %d nm corner to corner of a cell's own V1 cut, in %s\n"
              % (LIMIT_NM, sys.argv[1]))
    out.write("# net cell master x_um y_um dx_nm dy_nm\n")
    for h in hits:
        out.write("%s %s %s %.3f %.3f %.0f %.0f\n" % h)
print("V1 cuts: %d router cuts on V1 read, %d within %d nm of a cell's own cut" % (router_cuts, len(hits), LIMIT_NM))
for master, count in Counter(h[2] for h in hits).most_common():
    print("  %6d beside %s" % (count, master))
if router_cuts == 0:
    print("V1 cuts: no routed signal via on V1, so nothing was checked")
    sys.exit(2)
sys.exit(1 if hits else 0)
