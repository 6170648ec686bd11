#!/usr/bin/env python3
"""Frozen list of the functional ECO

Writes the cells that the ECO removed from the signed-off top into the [frozen] except list of the ECO's sign-off
configuration, between its marker lines.
"""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--removed", required=True, help="cells that the ECO's sweep removed, one a line")
parser.add_argument("--config", required=True)
args = parser.parse_args()

names = sorted(line.strip() for line in open(args.removed) if line.strip())
text = open(args.config).read()
start = "# except: written by flow/bary_top/frozen_except.py from the ECO's list of removed and moved cells\n"
end = "# end of the written except list\n"
if start not in text or end not in text:
    raise SystemExit(f"frozen_except: no marker lines in {args.config}")
rows = ["except = ["] + [f"    '{name}'," for name in names] + ["]"]
head, rest = text.split(start, 1)
_, tail = rest.split(end, 1)
open(args.config, "w").write(head + start + "\n".join(rows) + "\n" + end + tail)
print(f"frozen_except: {len(names)} removed cells listed in {args.config}")
