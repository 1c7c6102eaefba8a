#!/usr/bin/env python3
# ============================================================================
# skip_flop.py : netlist copy with one scan flop bypassed
# ============================================================================
"""Usage: skip_flop.py CHAIN_LIST NETLIST.v OUT.v [CHAIN [STAGE]]

Copies the netlist and reconnects the SI pin of the flop after STAGE of
CHAIN (chain 5, stage 200 by default) to the SI net of the flop at STAGE, so
the chain is one flop shorter than listed. tests/scan_shift.sh must fail on
the copy (SCAN_NETLIST=OUT.v).
"""
import re
import sys


def chain_flops(path, wanted):
    flops = []
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif current == wanted and line.strip():
                flops.append(line.strip().replace("\\", ""))
    return flops


def statement_span(text, flop):
    start = text.find(f"\\{flop} ")
    if start < 0:
        match = re.search(rf"\s{re.escape(flop)}\s*\(", text)
        start = match.start() + 1 if match else -1
    if start < 0:
        sys.exit(f"skip_flop: {flop} not found")
    return start, text.index(";", start)


def main(argv):
    if len(argv) not in (3, 4, 5):
        print(__doc__)
        return 2
    chain = int(argv[3]) if len(argv) > 3 else 5
    stage = int(argv[4]) if len(argv) > 4 else 200
    flops = chain_flops(argv[0], chain)
    if stage + 1 >= len(flops):
        sys.exit(f"skip_flop: chain {chain} has only {len(flops)} flops")

    with open(argv[1]) as handle:
        text = handle.read()
    start, end = statement_span(text, flops[stage])
    bypassed_net = re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)
    start, end = statement_span(text, flops[stage + 1])
    statement = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({bypassed_net})", text[start:end], count=1)
    with open(argv[2], "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"skip_flop: chain {chain} bypasses {flops[stage]}, "
          f"{flops[stage + 1]} now takes SI from {bypassed_net.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
