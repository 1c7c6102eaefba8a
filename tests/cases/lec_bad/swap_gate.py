#!/usr/bin/env python3
# ============================================================================
# swap_gate.py : netlist copy with one sequencer AND made an OR
# ============================================================================
"""Usage: swap_gate.py NETLIST.v OUT.v [INSTANCE]

Copies the netlist and turns the two-input AND cell INSTANCE (by default the
first AND2 of u_sequencer in the file) into the OR2 of the same drive and
threshold. The equivalence check must find a difference in the copy.
"""
import re
import sys

CELL = re.compile(r"^(\s*)AND2(x\w+_ASAP7_75t_(?:R|L|SL))(\s+)(\\?(\S+))(\s)", re.M)


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__)
        return 2
    source, target = argv[1], argv[2]
    wanted = argv[3] if len(argv) == 4 else None
    text = open(source).read()

    for match in CELL.finditer(text):
        name = match.group(5)
        if wanted is None and name.startswith("u_sequencer.") or name == wanted:
            break
    else:
        print(f"swap_gate: no AND2 cell {wanted or 'in u_sequencer'} in {source}")
        return 1

    indent, flavour, gap, instance, _, after = match.groups()
    text = text[:match.start()] + f"{indent}OR2{flavour}{gap}{instance}{after}" + text[match.end():]
    open(target, "w").write(text)
    print(f"swap_gate: {name} AND2{flavour} -> OR2{flavour} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
