"""Set the hold endpoints that the flow's repair sees beside those that sign-off times in one mode.

The first table is written by flow/hold_endpoints.tcl with the flow's constraints at the fast
corner; the second is sign-off's table of facts for a mode and corner (its 'slack min hold' rows,
times in ns). Every endpoint that sign-off times for hold must be in the flow's table, with a slack
no better than sign-off's by more than the tolerance: else the flow's hold repair does not see that
path as sign-off times it. Exits 1 on such an endpoint, 2 on an input it cannot read.

usage: python3 scripts/compare_hold.py FLOW.tsv SIGNOFF_STA.tsv [TOLERANCE_PS]
"""
import sys

EXAMPLES = 8


def bad(message):
    print(f"FAIL {message}")
    sys.exit(2)


def read_flow(path):
    ends = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        bad(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["endpoint", "startpoint", "launch", "capture", "slack_ps"]:
        bad(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            end, start, launch, capture, slack = fields
            ends[end] = (float(slack), start, launch, capture)
        except ValueError:
            bad(f"{path}:{number}: cannot parse '{line}'")
    if not ends:
        bad(f"{path}: no endpoint")
    return ends


def read_signoff(path):
    ends = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        bad(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[:3] != ["slack", "min", "hold"]:
            continue
        try:
            _, _, _, _, slack, end, start = fields
            ends[end] = (float(slack) * 1000.0, start)
        except ValueError:
            bad(f"{path}:{number}: cannot parse '{line}'")
    if not ends:
        bad(f"{path}: no 'slack min hold' row")
    return ends


def main():
    if len(sys.argv) not in (3, 4):
        bad("usage: python3 scripts/compare_hold.py FLOW.tsv SIGNOFF_STA.tsv [TOLERANCE_PS]")
    flow = read_flow(sys.argv[1])
    signoff = read_signoff(sys.argv[2])
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 1.0
    missing = sorted(end for end in signoff if end not in flow)
    better = sorted((flow[end][0] - signoff[end][0], end) for end in signoff
                    if end in flow and flow[end][0] > signoff[end][0] + tolerance)
    equal = sum(1 for end in signoff if end in flow and abs(flow[end][0] - signoff[end][0]) <= tolerance)
    worse = len(signoff) - len(missing) - len(better) - equal
    print(f"sign-off hold endpoints {len(signoff)}, in the flow's table {len(signoff) - len(missing)} "
          f"(of its {len(flow)}): {equal} within {tolerance:g} ps, {worse} worse in the flow, "
          f"{len(better)} better in the flow, {len(missing)} missing")
    crossings = sorted((signoff[end][0], end) for end in signoff
                       if end in flow and flow[end][2] != flow[end][3])
    print(f"endpoints whose worst hold path in the flow runs between two clocks: {len(crossings)}; "
          f"worst five, sign-off and flow slack in ps:")
    for slack, end in crossings[:5]:
        print(f"  {slack:8.2f} {flow[end][0]:8.2f}  {flow[end][2]}->{flow[end][3]}  {end}")
    for end in missing[:EXAMPLES]:
        print(f"FAIL missing from the flow's table: {end} (sign-off {signoff[end][0]:.2f} ps)")
    for difference, end in better[-EXAMPLES:]:
        print(f"FAIL the flow reads {end} {difference:.2f} ps better than sign-off")
    ok = not missing and not better
    print("compare-hold: " + ("PASS" if ok else "FAIL"))
    sys.exit(0 if ok else 1)


main()
