#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the patched copy
# ============================================================================
"""Usage: design_json.py PATCHED_DESIGN_JSON COPY_DIR > DESIGN_JSON

Writes the design description of the patched copy with the paths of its RTL,
testbench, cases and model under COPY_DIR, and gives each bench run the
folder of the copy's cases. Paths outside the copy (constraints, the
specification, the Makefile) stay as they are.
"""
import json
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/cases")


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(COPIED) else path


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    design = json.load(open(argv[0]))
    copy = argv[1].rstrip("/")
    design["files"] = [moved(path, copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, copy) for path in bench["files"]]
    bench["data"] = [moved(path, copy) for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"], copy)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main(sys.argv[1:])
