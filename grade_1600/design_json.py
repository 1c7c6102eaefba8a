#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the 1600 MHz grade
# ============================================================================
"""Usage: design_json.py RELEASE_DESIGN_JSON PERIOD_NS SDC > DESIGN_JSON

Writes release 1.2's design description with the main clock at PERIOD_NS
and the grade's function SDC. Everything else, the patched RTL, testbench
and cases included, stays as release 1.2 has it.
"""
import json
import sys


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    design = json.load(open(argv[0]))
    period = float(argv[1])
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{argv[0]}: no single clock named clk")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    design["flow"]["sdc"] = [argv[2]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main(sys.argv[1:])
