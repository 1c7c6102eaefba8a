#!/usr/bin/env python3
# ============================================================================
# phy_drop.py : static drop at the PHY supply pins from sign-off
# ============================================================================
"""Usage: phy_drop.py IR_DIR [LIMIT_PCT]

Reads the node voltages that the sign-off drop analysis writes for each rail
(IR_DIR/VDD.voltage.csv and IR_DIR/VSS.voltage.csv) and prints the worst
drop at the supply pins of the PHY instance u_phy, beside the worst drop of
the rail. Exits 1 if a file, a column or the PHY is missing, or if a drop at
the PHY passes LIMIT_PCT (2 by default) of the 0.63 V supply.
"""
import csv
import os
import sys

SUPPLY_V = 0.63
PHY = "u_phy"
NOMINAL = {"VDD": SUPPLY_V, "VSS": 0.0}


def worst_drops(path, nominal):
    rail = 0.0
    phy = None
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for column in ("Instance", "Voltage"):
            if column not in (reader.fieldnames or []):
                raise ValueError(f"{path} has no {column} column")
        for row in reader:
            drop = abs(float(row["Voltage"]) - nominal)
            rail = max(rail, drop)
            if row["Instance"] == PHY:
                phy = drop if phy is None else max(phy, drop)
    return rail, phy


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__)
        return 2
    folder = argv[1]
    limit_pct = float(argv[2]) if len(argv) == 3 else 2.0
    failed = False
    for net, nominal in NOMINAL.items():
        path = os.path.join(folder, f"{net}.voltage.csv")
        try:
            rail, phy = worst_drops(path, nominal)
        except (OSError, ValueError) as error:
            print(f"phy-drop: FAIL, {error}")
            return 1
        if phy is None:
            print(f"phy-drop: FAIL, no pin of {PHY} in {path}")
            return 1
        phy_pct = 100.0 * phy / SUPPLY_V
        verdict = "met" if phy_pct <= limit_pct else "MISSED"
        failed |= phy_pct > limit_pct
        print(f"{net}: PHY pins {1000 * phy:6.2f} mV ({phy_pct:.2f} %), "
              f"rail worst {1000 * rail:6.2f} mV ({100 * rail / SUPPLY_V:.2f} %), "
              f"limit {limit_pct:g} %, {verdict}")
    print("phy-drop: FAIL" if failed else "phy-drop: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
