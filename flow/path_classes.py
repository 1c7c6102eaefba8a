#!/usr/bin/env python3
# ============================================================================
# path_classes.py : failing endpoints grouped by class of path
# ============================================================================
"""Usage: path_classes.py ENDPOINTS.tsv [LIMIT_PS]

Reads the endpoint table of timing_report.tcl and groups the endpoints below
LIMIT_PS (0 by default) by start and end register, with bit and instance
numbers folded, so that one line stands for a class such as every relay
register into every operand register.
"""
import collections
import re
import sys


def fold(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\d+", "#", name)
    return re.sub(r"\$_\w+", "", name)


def main(argv):
    if len(argv) not in (1, 2):
        sys.exit(__doc__)
    limit = float(argv[1]) if len(argv) == 2 else 0.0
    lines = open(argv[0]).read().splitlines()
    if not lines or lines[0].split("\t") != ["slack", "startpoint", "endpoint"]:
        sys.exit(f"{argv[0]}: not an endpoint table")
    classes = collections.defaultdict(list)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"{argv[0]}: unreadable line '{line}'")
        slack = float(fields[0])
        if slack < limit:
            classes[(fold(fields[1]), fold(fields[2]))].append(slack)
    print(f"{'count':>6} {'worst':>8} {'sum':>9}  class (below {limit:g} ps)")
    for (start, end), slacks in sorted(classes.items(), key=lambda item: min(item[1])):
        print(f"{len(slacks):6d} {min(slacks):8.1f} {sum(slacks):9.1f}  {start} -> {end}")


if __name__ == "__main__":
    main(sys.argv[1:])
