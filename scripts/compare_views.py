#!/usr/bin/env python3
"""Largest change of timing between two Liberty views of one block.

Every table of the old view is compared with the table of the same pin, arc and kind in the new view, at
each of the old table's index points, the new table interpolated there; a table that either view lacks
is named. Prints the largest change of delays and constraints and of transitions.
Usage: compare_views.py OLD.lib NEW.lib
"""

import bisect
import re
import sys

def parse(path):
    text=open(path).read()
    templates={}
    for m in re.finditer(r'lu_table_template\s*\((\w+)\)\s*\{(.*?)\}',text,re.S):
        body=m.group(2)
        idx={}
        for k in ('index_1','index_2'):
            mm=re.search(k+r'\s*\("([^"]*)"\)',body)
            if mm: idx[k]=[float(v) for v in mm.group(1).split(',')]
        templates[m.group(1)]=idx
    tables={}
    stack=[]
    lines=text.splitlines()
    i=0
    while i<len(lines):
        s=lines[i].strip()
        m=re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{',s)
        if m:
            stack.append([m.group(1),m.group(2),{}]); i+=1; continue
        m=re.match(r'(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]*)"?\s*;',s)
        if m and stack: stack[-1][2][m.group(1)]=m.group(2)
        if s.startswith('index_1') and stack: stack[-1][2]['i1']=[float(v) for v in s.split('"')[1].split(',')]
        if s.startswith('index_2') and stack: stack[-1][2]['i2']=[float(v) for v in s.split('"')[1].split(',')]
        if s.startswith('values') and stack:
            buf=s
            while not buf.rstrip().endswith(');'):
                i+=1; buf+=lines[i].strip()
            rows=[[float(v) for v in r.split(',')] for r in re.findall(r'"([^"]*)"',buf)]
            tmpl=templates.get(stack[-1][1],{})
            i1=stack[-1][2].get('i1',tmpl.get('index_1')); i2=stack[-1][2].get('i2',tmpl.get('index_2'))
            key=tuple((f[0],f[1] if j<len(stack)-1 else '',tuple(sorted((k,v) for k,v in f[2].items() if k not in('i1','i2')))) for j,f in enumerate(stack))
            tables[key]=(i1,i2,rows)
        if s.startswith('}') and stack: stack.pop()
        i+=1
    return tables
def interp1(xs,ys,x):
    if len(xs)==1: return ys[0]
    j=max(1,min(len(xs)-1,bisect.bisect_left(xs,x)))
    x0,x1=xs[j-1],xs[j]; y0,y1=ys[j-1],ys[j]
    return y0+(y1-y0)*(x-x0)/(x1-x0) if x1!=x0 else y0
def value(t,x,y):
    i1,i2,rows=t
    if len(rows)==1 and i2 is None:
        return interp1(i1,rows[0],x) if i1 and len(i1)==len(rows[0]) else rows[0][0]
    if len(rows)==1: return interp1(i2,rows[0],y)
    col=[interp1(i2,r,y) if i2 else r[0] for r in rows]
    return interp1(i1,col,x)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    old, new = parse(sys.argv[1]), parse(sys.argv[2])
    if not old or not new:
        raise SystemExit('no timing tables read')
    for key in sorted(set(old) ^ set(new)):
        print('only in one view:', ' / '.join(f'{t[0]}({t[1]})' for t in key[1:]))
    worst = {}
    for key in set(old) & set(new):
        kind = 'transition' if 'transition' in key[-1][0] else 'delay or constraint'
        index_1, index_2, rows = old[key]
        for x in index_1 or [0.0]:
            for y in index_2 or [0.0]:
                before, after = value(old[key], x, y), value(new[key], x, y)
                if abs(after - before) > worst.get(kind, (0.0,))[0]:
                    worst[kind] = (abs(after - before), key, x, y, before, after)
    for kind, (change, key, x, y, before, after) in sorted(worst.items()):
        where = ' / '.join(f'{t[0]}({t[1]}){dict(t[2]) if t[2] else ""}' for t in key[1:])
        print(f'{kind}: largest change {change:.4f} at index ({x}, {y}), {before:.4f} to {after:.4f}: {where}')
    if not worst:
        print('no change')


if __name__ == '__main__':
    main()
