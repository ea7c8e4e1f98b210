#!/usr/bin/env python3
"""Earliest and latest clock sinks at SS of a database, from clock_report.py's arrivals (usage: clock_extremes.py DATABASE)."""
import sys, argparse
sys.path.insert(0, 'scripts')
import clock_report as cr
a=argparse.Namespace(database=sys.argv[1], spef=[], clock='core_clk', openroad='openroad', threads='4', macro_pins=None)
lines=cr.run_openroad(a)
arr={}
for l in lines:
    f=l.split()
    if f[:1]==['CLOCK_SINK'] and f[1]=='ss' and f[2]=='core_clk':
        arr[f[3]]=(float(f[-1]), f[4], f[5] if len(f)==7 else '-')
s=sorted(arr.items(), key=lambda kv: kv[1][0])
print('earliest'); [print(' ',k,v) for k,v in s[:5]]
print('latest'); [print(' ',k,v) for k,v in s[-8:]]
