# Nets behind the violators of runs/trials/electrical_violators.tcl: driver
# masters, wire against half-perimeter, zones (C0, C1, row, north, east).
# DB=<final odb> RPT=<report> openroad -python -exit runs/trials/slew_nets_by_driver.py
import os, re, odb, collections
db = odb.dbDatabase.create(); odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock(); dbu = block.getDbUnitsPerMicron()
def wl(net):
    w = net.getWire()
    if w is None: return 0.0
    dec = odb.dbWireDecoder(); dec.begin(w); L=0.0; last=None
    op = dec.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE): last=None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x,y = dec.getPoint()[0], dec.getPoint()[1]
            if last is not None: L += (abs(x-last[0])+abs(y-last[1]))/dbu
            last=(x,y)
        op = dec.next()
    return L
section=None; slewpins=[]; cappins=[]
for line in open(os.environ["RPT"]):
    if line.startswith("max slew"): section="slew"
    elif line.startswith("max capacitance"): section="cap"
    m = re.match(r"^(\S+)\s+[\d.]+\s+[\d.]+\s+(-[\d.]+) \(VIOLATED\)", line)
    if m:
        (slewpins if section=="slew" else cappins).append(m.group(1))
slewpins=list(dict.fromkeys(slewpins)); cappins=list(dict.fromkeys(cappins))
def find_iterm(name):
    inst_name, mterm = name.rsplit("/",1)
    inst = block.findInst(inst_name)
    if inst is None: inst = block.findInst(inst_name.replace("[","\\[").replace("]","\\]"))
    if inst is None: return None
    return inst.findITerm(mterm)
nets=collections.OrderedDict()
for p in slewpins+cappins:
    it=find_iterm(p)
    if it is None:
        bt = block.findBTerm(p)
        if bt is None: print("not found", p); continue
        net = bt.getNet()
    else: net=it.getNet()
    nets.setdefault(net.getName(), net)
print("slew pins", len(slewpins), "cap pins", len(cappins), "nets", len(nets))
def zone(x,y):
    if y<86 and 18<x<39: return "C0"
    if y<86 and 72<x<93: return "C1"
    if y<86 and x<130: return "row"
    return "north" if y>=86 else "east"
rows=[]
for name, net in nets.items():
    drv=[i for i in net.getITerms() if i.isOutputSignal()]
    pts=[(i.getAvgXY()[1]/dbu, i.getAvgXY()[2]/dbu) for i in net.getITerms()]
    for b in net.getBTerms():
        ok,x,y=b.getFirstPinLocation(); pts.append((x/dbu,y/dbu))
    xs=[p[0] for p in pts]; ys=[p[1] for p in pts]
    hp=(max(xs)-min(xs))+(max(ys)-min(ys))
    L=wl(net)
    d=drv[0] if drv else None
    m=d.getInst().getMaster().getName() if d else "port"
    dx,dy=(d.getAvgXY()[1]/dbu, d.getAvgXY()[2]/dbu) if d else (0,0)
    zs=collections.Counter(zone(p[0],p[1]) for p in pts)
    rows.append((L, hp, len(pts)-1, m, dx, dy, name, d.getInst().getName() if d else "", "/".join(sorted(zs))))
byfam=collections.Counter(re.sub(r"_ASAP7.*","",r[3]) for r in rows)
print("driver masters", byfam.most_common(25))
det=[r[0]/max(r[1],1) for r in rows]
import statistics
print("median wire %.0f hpwl %.0f detour ratio median %.2f" % (statistics.median([r[0] for r in rows]), statistics.median([r[1] for r in rows]), statistics.median(det)))
print("driver zones", collections.Counter(zone(r[4],r[5]) for r in rows))
print("detour>2", sum(1 for d in det if d>2), "wire>150", sum(1 for r in rows if r[0]>150))
rows.sort(reverse=True)
for r in rows[:10]: print("%.0f %.0f %d %s %.1f,%.1f %s %s %s" % r)
print("zone sets", collections.Counter(r[8] for r in rows).most_common(20))
fam=lambda r: re.sub(r"_ASAP7.*","",r[3])
print("flop nets zone sets", collections.Counter(r[8] for r in rows if fam(r).startswith("SDF")).most_common(12))
print("flop nets fanout", collections.Counter(r[2] for r in rows if fam(r).startswith("SDF")).most_common(12))
print("flop nets wire median", statistics.median([r[0] for r in rows if fam(r).startswith("SDF")]), "hpwl median", statistics.median([r[1] for r in rows if fam(r).startswith("SDF")]))
print("single-zone nets", sum(1 for r in rows if "/" not in r[8]), "wire median", statistics.median([r[0] for r in rows if "/" not in r[8]]))

