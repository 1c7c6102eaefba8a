#!/usr/bin/env python3
# ============================================================================
# check_vt.py : SLVT share of the standard cells
# ============================================================================
"""Usage: check_vt.py NETLIST.v|LAYOUT.def [--limit PCT]

Counts ASAP7 standard cells by threshold flavour (suffix _R, _L, _SL) and
fails when SLVT cells exceed the limit (28% by default). Fill and tap cells
are left out, as they carry no logic. tests/cases/vt_bad/slvt_heavy.v is a
netlist that must fail.
"""
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
SKIP = ("FILLER", "TAPCELL", "DECAP")


def main(argv):
    if not argv or argv[0].startswith("-"):
        print(__doc__)
        return 2
    path = argv[0]
    limit = 28.0
    if "--limit" in argv:
        limit = float(argv[argv.index("--limit") + 1])

    counts = {"R": 0, "L": 0, "SL": 0}
    try:
        with open(path) as handle:
            for line in handle:
                for master, flavour in CELL.findall(line):
                    if not master.startswith(SKIP):
                        counts[flavour] += 1
    except OSError as error:
        print(f"check_vt: FAIL, can't read {path}: {error}")
        return 2

    total = sum(counts.values())
    if total == 0:
        print(f"check_vt: FAIL, no standard cells found in {path}")
        return 2
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"check_vt: {verdict}, SLVT {counts['SL']} of {total} cells ({share:.1f}%), "
          f"limit {limit:.0f}%; LVT {counts['L']}, RVT {counts['R']}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
