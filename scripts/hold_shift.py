#!/usr/bin/env python3
"""Hold slack shift from global route to extraction, per endpoint at the fast corner."""
import csv
import os
import statistics
import sys


def read(path):
    slacks = {}
    if not os.path.isfile(path):
        sys.exit(f"hold_shift: {path} is missing")
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["endpoint", "slack_ps"]:
            sys.exit(f"hold_shift: {path} has no endpoint,slack_ps header")
        for number, row in enumerate(rows, start=2):
            try:
                endpoint, slack = row
                slacks[endpoint] = float(slack)
            except ValueError:
                sys.exit(f"hold_shift: {path} line {number} unparsed: {row}")
    if not slacks:
        sys.exit(f"hold_shift: {path} has no endpoints")
    return slacks


if len(sys.argv) != 3:
    sys.exit("usage: hold_shift.py 5_1_grt_hold.csv 6_final_hold.csv")
routed = read(sys.argv[1])
extracted = read(sys.argv[2])
common = sorted(set(routed) & set(extracted))
if not common:
    sys.exit("hold_shift: no endpoint in both files")
shifts = sorted((extracted[name] - routed[name], name) for name in common)
values = [shift for shift, _ in shifts]
print(f"endpoints in both: {len(common)} (global route {len(routed)}, extraction {len(extracted)})")
print(f"shift, extraction minus global route (ps): mean {statistics.mean(values):+.1f}, "
      f"median {statistics.median(values):+.1f}, worst {values[0]:+.1f}, best {values[-1]:+.1f}")
for shift, name in shifts[:5]:
    print(f"  {shift:+6.1f}  {name}  {routed[name]:.1f} -> {extracted[name]:.1f}")
