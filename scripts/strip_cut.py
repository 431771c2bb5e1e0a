#!/usr/bin/env python3
# horizontal wires of the routed top crossing each vertical cut of the strip,
# by layer: usage strip_cut.py DEF STRIP_HEIGHT_UM
import re,sys,collections
text=open(sys.argv[1]).read()
nets=text[text.index('\nNETS'):text.index('END NETS')]
segs=collections.defaultdict(list)
for m in re.finditer(r'(?:ROUTED|NEW) (M\d) \( (\d+) (\d+)[^)]*\) \( (\*|\d+) (\*|\d+)',nets):
    layer,x1,y1,x2,y2=m.groups()
    if y2!='*' and y2!=y1: continue
    if x2=='*': continue
    x1,x2,y=int(x1),int(x2),int(y1)
    if x1==x2: continue
    segs[layer].append((min(x1,x2),max(x1,x2),y))
ylim=float(sys.argv[2])*1000
for x in range(20000,900000,20000):
    row=[]
    for layer in ('M2','M4','M6'):
        row.append(sum(1 for a,b,y in segs[layer] if a<=x<=b and y<ylim))
    print(x//1000,*row)
