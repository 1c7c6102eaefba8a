#!/usr/bin/env python3
# ============================================================================
# compare_lef.py : outline and pins of two tile LEFs
# ============================================================================
"""Usage: compare_lef.py REFERENCE.lef CANDIDATE.lef

Fails unless the candidate's macro has the reference's size, and the same
pins with the same direction, use, layers and shapes. Obstruction shapes may
differ, since they follow the routing, and are counted by layer: shapes of
the reference only, of the candidate only, and of both.
"""
import collections
import re
import sys


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[pin] = (direction.group(1) if direction else None,
                     use.group(1) if use else None,
                     tuple(shapes(pin_body)))
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = collections.Counter(shapes(obstruction.group(1)) if obstruction else [])
    return name, (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(text):
    layer = None
    found = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        elif words[:1] == ["POLYGON"]:
            found.append((layer, tuple(round(float(value), 4) for value in words[1:-1])))
    return sorted(found)


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    reference = read_lef(argv[0])
    candidate = read_lef(argv[1])
    problems = []

    if reference[0] != candidate[0]:
        problems.append(f"macro {candidate[0]}, reference {reference[0]}")
    if reference[1] != candidate[1]:
        problems.append(f"size {candidate[1][0]} x {candidate[1][1]} um, "
                        f"reference {reference[1][0]} x {reference[1][1]} um")

    # Pins
    reference_pins, candidate_pins = reference[2], candidate[2]
    for pin in sorted(set(reference_pins) - set(candidate_pins)):
        problems.append(f"pin {pin} missing")
    for pin in sorted(set(candidate_pins) - set(reference_pins)):
        problems.append(f"pin {pin} added")
    differing = [pin for pin in sorted(set(reference_pins) & set(candidate_pins))
                 if reference_pins[pin] != candidate_pins[pin]]
    for pin in differing:
        problems.append(f"pin {pin} differs: {candidate_pins[pin]} against {reference_pins[pin]}")

    # Obstructions
    print(f"macro {candidate[0]}, size {candidate[1][0]} x {candidate[1][1]} um, "
          f"{len(candidate_pins)} pins, {len(reference_pins) - len(differing)} alike")
    print(f"{'layer':8} {'both':>8} {'reference only':>15} {'candidate only':>15}")
    layers = sorted({layer for layer, _ in reference[3]} | {layer for layer, _ in candidate[3]})
    for layer in layers:
        ref = collections.Counter({shape: n for shape, n in reference[3].items() if shape[0] == layer})
        new = collections.Counter({shape: n for shape, n in candidate[3].items() if shape[0] == layer})
        both = sum((ref & new).values())
        print(f"{layer:8} {both:8d} {sum((ref - new).values()):15d} {sum((new - ref).values()):15d}")

    for problem in problems[:20]:
        print(problem)
    if problems:
        print(f"compare_lef: FAIL, {len(problems)} differences in outline or pins")
        return 1
    print("compare_lef: PASS, same size, pins and pin shapes; obstructions as counted above")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
