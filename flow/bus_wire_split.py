#!/usr/bin/env python3
# ============================================================================
# bus_wire_split.py: wire and driver share of the far bus pieces
# ============================================================================
"""Reads 17_final.bus_wire_split.txt, the lengths, SPEF and DEF of a top build."""

import collections
import math
import re
import statistics
import sys

build = sys.argv[1]
rows = [l.split() for l in open(build + '/reports/17_final.bus_wire_split.txt')][1:]
want = {r[1] for r in rows}
length = {}
for l in open(build + '/reports/17_final.bus_lengths.txt'):
    m = re.match(r'^(?:grt|drt):\s+(\S+)\s+([0-9.]+)\s+\d+\s*$', l)
    if m: length[m.group(1).replace('\\','')] = float(m.group(2))
# SPEF name map and resistances
names = {}; res = {}; cur = None; inres = False
for l in open(build + '/17_final.spef'):
    if l.startswith('*NAME_MAP'): mode='map'; continue
    m = re.match(r'^\*(\d+) (\S+)$', l)
    if m and cur is None and not l.startswith('*D_NET'):
        names['*'+m.group(1)] = m.group(2).replace('\\',''); continue
    if l.startswith('*D_NET'):
        cur = names.get(l.split()[1], l.split()[1]); res[cur] = 0.0; inres=False; continue
    if l.startswith('*RES'): inres=True; continue
    if l.startswith('*END'): cur=None; inres=False; continue
    if inres and cur is not None:
        p = l.split()
        if len(p) == 4: res[cur] += float(p[3])
out = []
for r in rows:
    pin, net, io, drv, cell, span, ds, rs, wc, pc = r[:10]
    span=float(span); ds=float(ds); rs=float(rs); wc=float(wc); pc=float(pc)
    L = length.get(net, float('nan')); R = res.get(net, float('nan'))
    elm = R*(wc/2+pc)*1e-3  # ohm*fF -> ps *1e-3
    wire = 2.2*elm
    out.append((pin, io, cell, span, L, R, wc, pc, ds, rs, wire, math.sqrt(max(rs*rs-ds*ds,0))))
far = [o for o in out if o[3] > 215]
print("far pieces (memory pin to first/last driver, span > 215):", len(far))
print("%-18s %-6s %-8s %6s %6s %7s %6s %5s %6s %6s %6s %6s" % ("pin","dir","driver","span","route","R_ohm","Cw_fF","Cp","near","far","2.2Elm","sqrt"))
for o in sorted(far, key=lambda o:-o[9])[:12]:
    print("%-18s %-6s %-8s %6.1f %6.1f %7.0f %6.1f %5.1f %6.1f %6.1f %6.1f %6.1f" % (o[0],o[1],o[2][:8],*o[3:]))
for io in ("OUTPUT","INPUT"):
    g=[o for o in far if o[1]==io]
    if not g: continue
    print(io, len(g), "route/um mean %.1f" % statistics.mean(o[4] for o in g),
      "R/um %.2f" % statistics.mean(o[5]/o[4] for o in g), "C/um %.3f" % statistics.mean(o[6]/o[4] for o in g),
      "near %.1f" % statistics.mean(o[8] for o in g), "far %.1f" % statistics.mean(o[9] for o in g), "max far %.1f"%max(o[9] for o in g),
      "wire 2.2Elm %.1f" % statistics.mean(o[10] for o in g), "sqrt(far2-near2) %.1f" % statistics.mean(o[11] for o in g), "over320", sum(o[9]>320 for o in g))
rows = [l.split() for l in open(build + '/reports/17_final.bus_wire_split.txt')][1:]
far = {r[1]: r for r in rows if float(r[5]) > 215}
tot = collections.Counter(); n=0
innets=False; cur=None; buf=[]
per = {}
def flush(name, text):
    c = collections.Counter()
    for seg in re.finditer(r'(?:ROUTED|NEW)\s+(M\d)\s+(?:TAPERRULE \S+ |STYLE \d+ )?\(\s*(\S+)\s+(\S+)[^)]*\)\s*((?:\(\s*\S+\s+\S+[^)]*\)\s*)*)', text):
        layer=seg.group(1); pts=[(seg.group(2),seg.group(3))]
        for p in re.finditer(r'\(\s*(\S+)\s+(\S+)', seg.group(4)): pts.append((p.group(1),p.group(2)))
        x0,y0=pts[0]
        for x,y in pts[1:]:
            x=x0 if x=='*' else x; y=y0 if y=='*' else y
            c[layer]+= abs(int(x)-int(x0))+abs(int(y)-int(y0)); x0,y0=x,y
    return c
with open(build + '/17_final.def') as f:
    for l in f:
        if l.startswith('NETS '): innets=True; continue
        if not innets: continue
        if l.startswith('END NETS'): break
        if l.lstrip().startswith('- '):
            cur=l.split()[1].replace('\\',''); buf=[l]; continue
        if cur is not None:
            buf.append(l)
            if l.rstrip().endswith(';'):
                if cur in far:
                    per[cur]=flush(cur,''.join(buf))
                cur=None
for io in ('OUTPUT','INPUT'):
    c=collections.Counter(); k=0
    for net,cc in per.items():
        if far[net][2]==io: c.update(cc); k+=1
    s=sum(c.values())
    print(io,k,{l:round(v/s*100,1) for l,v in sorted(c.items())}, 'mean um', round(s/k/1000,1))
