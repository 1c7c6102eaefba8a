#!/usr/bin/env python3
# ============================================================================
# check_route.py : routed layout against the pending list
# ============================================================================
"""Usage: check_route.py SUMMARY [PENDING]

Fails on an unrouted net, and on router violations, negative slack or
electrical violations that the pending list does not name.
"""
import math
import sys

KEYS = ("unrouted_nets", "router_violations", "setup_wns_ps", "hold_wns_ps",
        "slew_violations", "cap_violations")


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in KEYS:
                raise ValueError(f"{path}:{number}: unparsable line: {line.strip()}")
            value = float(fields[1])
            if math.isnan(value):
                raise ValueError(f"{path}:{number}: {fields[0]} is not a number")
            figures[fields[0]] = value
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return figures


def read_pending(path):
    rows = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                rows.add(fields[0].split(":")[1] if ":" in fields[0] else fields[0])
    return rows


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 1
    try:
        figures = read_summary(sys.argv[1])
        pending = read_pending(sys.argv[2] if len(sys.argv) == 3 else "signoff/pending")
    except (OSError, ValueError) as error:
        print(f"route-check: FAIL, {error}")
        return 1

    # Each failure and the pending row that may hold it
    failures = []
    opened = []
    checks = (
        ("unrouted nets", figures["unrouted_nets"] > 0, None),
        ("router violations", figures["router_violations"] > 0, "routing"),
        ("setup slack", figures["setup_wns_ps"] < 0, "slack"),
        ("hold slack", figures["hold_wns_ps"] < 0, "slack"),
        ("slew violations", figures["slew_violations"] > 0, "electrical"),
        ("capacitance violations", figures["cap_violations"] > 0, "electrical"),
    )
    for name, failed, row in checks:
        if not failed:
            continue
        if row is not None and row in pending:
            opened.append(name)
        else:
            failures.append(name)

    for key in KEYS:
        print(f"{key:20s} {figures[key]:10.1f}")
    if failures:
        print(f"route-check: FAIL, {', '.join(failures)}")
        return 1
    if opened:
        print(f"route-check: PASS, with pending {', '.join(opened)}")
    else:
        print("route-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
