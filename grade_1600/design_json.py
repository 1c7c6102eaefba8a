#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the 1600 MHz grade
# ============================================================================
"""Usage: design_json.py COPY_DIR CASES_DIR PERIOD_NS SDC HCLK_NS > DESIGN_JSON

Writes the design description of the grade's copy (release 1.2's patched
copy with the grade's bench patches) with its RTL, testbench and model under
COPY_DIR, every bench run reading its cases from CASES_DIR, the main clock at
PERIOD_NS, the given function SDC, and the bench's hclk at HCLK_NS (the
cases are generated for it). Paths outside the copy stay as they are.
"""
import json
import sys

COPIED = ("rtl/", "tb/", "model/")


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(COPIED) else path


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    copy, cases, period, sdc = argv[0].rstrip("/"), argv[1].rstrip("/"), float(argv[2]), argv[3]
    hclk = float(argv[4])
    design = json.load(open(f"{copy}/design.json"))
    design["files"] = [moved(path, copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, copy) for path in bench["files"]]
    bench["data"] = [cases]
    bench["plusargs"] = [f"{entry} +cases={cases} +hclk_ns={hclk:g}" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"], copy)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{copy}/design.json: no single clock named clk")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    design["flow"]["sdc"] = [sdc]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main(sys.argv[1:])
