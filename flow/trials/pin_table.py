# Trial, not part of the flow: the pin table of the integration notes (section Pins) from the
# LEF abstract of a pass: ports, edge, layers and the span of pin centres along the edge, by
# interface prefix. usage: python3 pin_table.py vdc.lef
import re, sys
from collections import defaultdict
text = open(sys.argv[1]).read()
size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text)
if not size:
    sys.exit('no SIZE in ' + sys.argv[1])
width, height = map(float, size.groups())
groups = [('vi_', 'request vi_'), ('vo_', 'result vo_'), ('axi_', 'L2 read axi_'), ('ahb_', 'register ahb_'),
          ('scan_', 'scan'), ('', 'clocks, resets')]
rows = defaultdict(lambda: {'ports': set(), 'edges': set(), 'layers': defaultdict(int), 'along': []})
pins = 0
for m in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text, re.S | re.M):
    name, body = m.group(1), m.group(2)
    if re.search(r'USE\s+(POWER|GROUND)', body):
        continue
    pins += 1
    group = next(label for prefix, label in groups if name.startswith(prefix))
    row = rows[group]
    row['ports'].add(name)
    layer = None
    for line in body.split('\n'):
        lm = re.match(r'\s*LAYER\s+(\S+)', line)
        if lm:
            layer = lm.group(1)
        rm = re.match(r'\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', line)
        if rm and layer:
            x0, y0, x1, y1 = map(float, rm.groups())
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            edge = min((cx, 'west'), (width - cx, 'east'), (cy, 'south'), (height - cy, 'north'))[1]
            row['edges'].add(edge)
            row['layers'][layer] += 1
            row['along'].append(cy if edge in ('east', 'west') else cx)
if pins == 0:
    sys.exit('no signal pins in ' + sys.argv[1])
for _, label in groups:
    if label not in rows:
        continue
    row = rows[label]
    axis = 'y' if row['edges'] <= {'east', 'west'} else 'x'
    print('%-16s %4d  %-12s %-10s %s %.3f to %.3f' % (label, len(row['ports']), ','.join(sorted(row['edges'])),
          ', '.join('%s %d' % kv for kv in sorted(row['layers'].items())), axis, min(row['along']), max(row['along'])))
