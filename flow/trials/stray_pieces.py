"""Trial, not part of the flow: sums the stray trunk pieces that the clock-layer report lists."""
import sys,re,collections
rows=[]
if not any('FAIL:' in l or 'PASS:' in l for l in open(sys.argv[1])):
    sys.exit('the report did not finish: ' + sys.argv[1])
for l in open(sys.argv[1]):
    if 'away from pins:' not in l: continue
    m=re.search(r'away from pins: (\S+) (M\d+) ([-\d.]+) um at \(([-\d.]+) ([-\d.]+)\)',l)
    if not m:
        sys.exit('unparsed line: ' + l.strip())
    rows.append((m.group(1),m.group(2),float(m.group(3)),float(m.group(4)),float(m.group(5))))
print('pieces',len(rows),'nets',len({r[0] for r in rows}))
print('by layer',dict(collections.Counter(r[1] for r in rows)))
print('length: <0.25',sum(r[2]<0.25 for r in rows),' 0.25-1',sum(0.25<=r[2]<1 for r in rows),' >=1',sum(r[2]>=1 for r in rows), 'total um %.1f'%sum(r[2] for r in rows))
print('y bands of 20 um', sorted(collections.Counter(int(r[4]//20)*20 for r in rows).items()))
def tree(n):
    for k in ('lane','regs','line','cross','mshr'):
        if k in n: return k
    return 'clk top'
print('tree',dict(collections.Counter(tree(r[0]) for r in rows)))
