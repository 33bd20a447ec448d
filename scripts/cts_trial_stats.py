"""Arrival spread of a cts_trial.tcl output: percentiles of the core registers' clock arrivals (ps)."""
import sys,collections
for f in sys.argv[1:]:
    rows=[l.split() for l in open(f)]
    regs=[(float(r[2]),float(r[3]),r[0]) for r in rows if not r[1].startswith('ICG') and float(r[2])>150]
    a=sorted(x[0] for x in regs); s=max(x[1] for x in regs)
    n=len(a); p=lambda q:a[int(q*(n-1))]
    print(f"{f}: clk regs {n} arrival min {a[0]:.0f} p1 {p(.01):.0f} med {p(.5):.0f} p99 {p(.99):.0f} max {a[-1]:.0f} spread {a[-1]-a[0]:.0f}; worst reg clk slew {s:.0f}")
