# Trial, not part of the flow: lists the nets whose routed segments on one layer cross a box,
# from a routed DEF (database units of 1000 per um).
# usage: python3 layer_at.py FINAL.def M6 x0 y0 x1 y1   (um)
import re, sys
path, layer, x0, y0, x1, y1 = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7])
dbu = 1000.0
net = None; inroute = False; hits = {}
seg = re.compile(r'(?:ROUTED|NEW)\s+(\S+)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*(?:\(\s*(\S+)\s+(\S+)[^)]*\))?')
section = None
for line in open(path):
    s = line.strip()
    if s.startswith('NETS') or s.startswith('SPECIALNETS'):
        section = s.split()[0]
    if s.startswith('- ') and section == 'NETS':
        net = s.split()[1]
    for m in seg.finditer(s):
        if m.group(1) != layer or m.group(4) is None: continue
        ax, ay = int(m.group(2)), int(m.group(3))
        bx = ax if m.group(4) == '*' else int(m.group(4))
        by = ay if m.group(5) == '*' else int(m.group(5))
        lx, hx = sorted((ax, bx)); ly, hy = sorted((ay, by))
        if hx/dbu < x0 or lx/dbu > x1 or hy/dbu < y0 or ly/dbu > y1: continue
        hits.setdefault(net, []).append((lx/dbu, ly/dbu, hx/dbu, hy/dbu))
for n, segs in sorted(hits.items(), key=lambda t: min(s[1] for s in t[1])):
    print(n, ' '.join('(%.2f %.3f-%.2f %.3f)' % s for s in segs[:3]))
