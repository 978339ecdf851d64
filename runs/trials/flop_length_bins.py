# Share of scan-flop output nets that miss slew or capacitance, by their
# length measured through the channel mouths (channels and mouth height of
# the floorplan written out). DB=<final odb> RPT=<report of
# runs/trials/electrical_violators.tcl> openroad -python -exit runs/trials/flop_length_bins.py
import os, re, odb, collections
exec(open("runs/trials/slew_nets_by_driver.py").read().split("print(\"slew pins\"")[0])
viol=set(nets.keys())
CH={"C0":(18.88,38.88),"C1":(72.32,92.32)}; TOP=86.16
def chan(x,y):
    for c,(a,b) in CH.items():
        if a<=x<=b and y<TOP: return c
    return None
def est(pts):
    groups=collections.defaultdict(list); out=[]
    for p in pts:
        c=chan(*p)
        (groups[c] if c else out).append(p)
    if not groups or (len(groups)==1 and not out):
        xs=[p[0] for p in pts]; ys=[p[1] for p in pts]; return (max(xs)-min(xs))+(max(ys)-min(ys))
    L=0.0
    for c,ps in groups.items():
        a,b=CH[c]; xs=[p[0] for p in ps]; ys=[p[1] for p in ps]
        L += (TOP-min(ys)) + (max(xs)-min(xs))
        out.append(((a+b)/2, TOP))
    xs=[p[0] for p in out]; ys=[p[1] for p in out]
    return L + (max(xs)-min(xs))+(max(ys)-min(ys))
bins=collections.defaultdict(lambda:[0,0])
for inst in block.getInsts():
    m=inst.getMaster().getName()
    if not m.startswith("SDFH"): continue
    net=inst.findITerm("QN").getNet()
    if net is None: continue
    pts=[(i.getAvgXY()[1]/dbu, i.getAvgXY()[2]/dbu) for i in net.getITerms()]
    L=est(pts)
    b=min(int(L//20)*20,240)
    bins[b][0]+=1; bins[b][1]+= net.getName() in viol
for k in sorted(bins): print(k, bins[k], "%.0f%%" % (100.0*bins[k][1]/bins[k][0]))
