#!/usr/bin/env python3
# ============================================================================
# invert_term.py : netlist copy with one lane term inverted
# ============================================================================
"""Usage: invert_term.py NETLIST.v OUT.v [LANE]

Copies the netlist and makes one inverter in the sum of products of lane
LANE (0 by default) a buffer. The inverter is the one nearest the lane's
result register, searching its input cone gate by gate, that drives a
single load and is not the gate in front of the register. The register's
input then differs from the RTL's for some terms and operands, between the
same registers, and the equivalence check must find that difference.
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
INVERTER = re.compile(r"INVx\w+_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "assign")


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__)
        return 2
    source, target = argv[1], argv[2]
    lane = int(argv[3]) if len(argv) == 4 else 0
    text = open(source).read()

    # Cells, drivers and loads
    cells = {}
    driver = {}
    loads = collections.Counter()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in DECLARATIONS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (cell, pins, match)
        for pin, net in pins.items():
            if pin == "Y":
                driver[net] = name.lstrip("\\")
            else:
                loads[net] += 1

    # Registers and macros drive no Y pin, so the search ends at them.
    def source_gate(net):
        # Buffers that the layout added are stepped through.
        name = driver.get(net)
        while name and cells[name][0].startswith("BUF"):
            net = cells[name][1]["A"]
            name = driver.get(net)
        return name, net

    register = f"g_lane[{lane}].u_lane.result$_DFF_P_"
    if register not in cells:
        print(f"invert_term: no register {register} in {source}")
        return 1
    final, _ = source_gate(cells[register][1]["D"])
    if final is None:
        print(f"invert_term: no gate drives {register}")
        return 1

    # Nearest inverter with a single load
    queue = collections.deque([final])
    seen = {final}
    name = None
    while queue:
        gate = queue.popleft()
        for pin, net in sorted(cells[gate][1].items()):
            if pin == "Y":
                continue
            candidate, net = source_gate(net)
            if candidate is None or candidate in seen:
                continue
            if INVERTER.match(cells[candidate][0]) and loads[net] == 1:
                name = candidate
                break
            seen.add(candidate)
            queue.append(candidate)
        if name:
            break
    if name is None:
        print(f"invert_term: no inverter with a single load in front of {register}")
        return 1

    cell, _, match = cells[name]
    flavour = INVERTER.match(cell).group(1)
    buffer = f"BUFx2_ASAP7_75t_{flavour}"
    start = match.start(1)
    text = text[:start] + buffer + text[start + len(cell):]
    open(target, "w").write(text)
    print(f"invert_term: {name} {cell} -> {buffer}, input {pin} of {gate} "
          f"({cells[gate][0]}), in front of {register}, in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
