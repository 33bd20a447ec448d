#!/usr/bin/env python3
"""Hold slack of the flow's estimate against the extraction, endpoint by endpoint, at one corner.

Reads two dumps of scripts/parasitics_timing.tcl (DUMP.hold: one 'pin slack' line per register data
pin, slack in ps), the estimate's and the extraction's, and prints over the endpoints whose extracted
hold slack is under --limit ps the mean and percentiles of (estimate - extraction). Then, for each
repair margin M and ECO margin E given, it counts how many of the endpoints that the estimate left
within 2 ps above its own worst pile (the repaired endpoints) would, moved to M with their error kept,
lie under E on the extraction: the endpoints that the ECO would have to repair.

Exits 1 on an unreadable dump, on a pin that lies in one dump only, or on no endpoint to compare.

usage: compare_hold_estimate.py ESTIMATE.hold EXTRACTED.hold [--limit 20] [--pile 10]
"""
import argparse
import sys


def load(path):
    values = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rsplit(" ", 1)
                if len(fields) != 2:
                    sys.exit(f"FAIL {path}:{number}: unparsed line")
                try:
                    values[fields[0]] = float(fields[1])
                except ValueError:
                    sys.exit(f"FAIL {path}:{number}: no slack in {line.strip()!r}")
    except OSError as error:
        sys.exit(f"FAIL {error}")
    if not values:
        sys.exit(f"FAIL {path}: no endpoints")
    return values


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--limit", type=float, default=20.0)
    parser.add_argument("--pile", type=float, default=10.0, help="the margin that the estimate was repaired to")
    parser.add_argument("--margins", default="4,5,6,7,8,10")
    parser.add_argument("--eco", default="0,2,5")
    args = parser.parse_args()
    estimate = load(args.estimate)
    extracted = load(args.extracted)
    if set(estimate) != set(extracted):
        only = sorted(set(estimate) ^ set(extracted))
        sys.exit(f"FAIL {len(only)} pins lie in one dump only, such as {only[0]}")
    errors = sorted(estimate[pin] - extracted[pin] for pin in extracted if extracted[pin] < args.limit)
    if not errors:
        sys.exit(f"FAIL no endpoint under {args.limit} ps on the extraction")
    mean = sum(errors) / len(errors)
    print(f"hold estimate - extraction over {len(errors)} endpoints under {args.limit:g} ps extracted: "
          f"mean {mean:+.1f}, p10 {percentile(errors, 0.1):+.1f}, p50 {percentile(errors, 0.5):+.1f}, "
          f"p90 {percentile(errors, 0.9):+.1f}, p99 {percentile(errors, 0.99):+.1f}, worst {errors[-1]:+.1f} ps")
    print(f"extracted under 0 ps: {sum(1 for value in extracted.values() if value < 0)}")
    pile = [pin for pin in estimate if args.pile <= estimate[pin] < args.pile + 2]
    if not pile:
        sys.exit(f"FAIL no endpoint of the estimate within 2 ps above {args.pile:g} ps")
    for margin in (float(value) for value in args.margins.split(",")):
        for eco in (float(value) for value in args.eco.split(",")):
            count = sum(1 for pin in pile if margin - (estimate[pin] - extracted[pin]) < eco)
            print(f"repair margin {margin:g}, ECO margin {eco:g}: {count} of {len(pile)} repaired endpoints to the ECO")


if __name__ == "__main__":
    main()
