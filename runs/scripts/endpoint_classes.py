#!/usr/bin/env python3
"""Group the failing endpoints of one sign-off timing table by register class.

usage: endpoint_classes.py build/signoff/NAME/timing/MODE/CORNER/sta.tsv [max|min] [rows]
"""
import collections
import re
import sys

if len(sys.argv) < 2:
    sys.exit(__doc__)
table = sys.argv[1]
kind = sys.argv[2] if len(sys.argv) > 2 else "max"
rows = int(sys.argv[3]) if len(sys.argv) > 3 else 30

classes = collections.defaultdict(list)
slack_rows = 0
with open(table) as lines:
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        slack_rows += 1
        if len(fields) < 7:
            sys.exit(f"unparsed slack row: {line.strip()}")
        if fields[1] != kind:
            continue
        slack = float(fields[4])
        if slack >= 0:
            continue
        endpoint = re.sub(r"\[\d+\]", "[]", fields[5])
        start = re.sub(r"\[\d+\]", "[]", fields[6])
        endpoint = re.sub(r"\.q\[\]\$\w+/\w+$", ".q", endpoint)
        classes[(endpoint, start.split("/")[0])].append(slack)

if slack_rows == 0:
    sys.exit(f"no slack rows in {table}")
total = sum(len(values) for values in classes.values())
print(f"{total} failing {kind} endpoints in {len(classes)} classes")
for (endpoint, start), values in sorted(classes.items(), key=lambda item: min(item[1]))[:rows]:
    print(f"{len(values):6d} {1000 * min(values):8.1f} ps  {endpoint}  <-  {start}")
