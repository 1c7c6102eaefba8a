#!/usr/bin/env python3
# ============================================================================
# check_phy_views.py : holds the link PHY views to the hand-off figures
# ============================================================================
"""Check the link PHY LEF, Liberty views and model against the hand-off sheet.

usage: python3 tests/check_phy_views.py views/
       python3 tests/check_phy_views.py views/ --lef tests/cases/phy_bad/link_phy.lef

The second command must fail: its LEF places tx_data[0] on the bottom edge.
"""

import argparse
import pathlib
import re
import sys

# ----------------------------------------------------------------------------
# Hand-off figures (um, ns)
# ----------------------------------------------------------------------------

WIDTH            = 90.0
HEIGHT           = 45.0
GRID             = 0.001
SIGNAL_LAYERS    = {"M2", "M3", "M4", "M5", "M6", "M7"}
OBS_LAYERS       = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER     = "M8"
PIN_DEPTH        = 1.0
POCKET_MARGIN    = 0.2
SUPPLY_DEPTH     = 10.0
SUPPLY_SPAN      = 0.8
TX_SETUP_SS      = 0.440
RX_DELAY_SS      = 0.440
TOLERANCE        = 0.0005

# corner: (voltage, temperature) of the kit's own libraries
CORNERS = {
    "ss": (0.63, 100.0),
    "tt": (0.70, 25.0),
    "ff": (0.77, 0.0),
}

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Misses(list):
    def add(self, text):
        self.append(text)


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------

def read_lef(path):
    tokens = []
    for line in path.read_text().splitlines():
        tokens += line.split("#", 1)[0].replace(";", " ; ").split()

    macro = {"pins": {}, "obs": {}, "size": None, "class": None}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def shapes(stop, into):
        nonlocal position
        layer = None
        while tokens[position] != stop:
            word = tokens[position]
            if word == "LAYER":
                layer = statement()[1]
            elif word == "RECT":
                values = [float(value) for value in statement()[1:5]]
                into.setdefault(layer, []).append(values)
            elif word == "POLYGON":
                raise ValueError("POLYGON shapes are not read")
            else:
                statement()
        position += 1

    while position < len(tokens) and tokens[position:position + 2] != ["MACRO", "link_phy"]:
        position += 1
    if position >= len(tokens):
        raise ValueError("no MACRO link_phy")
    position += 2

    while tokens[position] != "END":
        word = tokens[position]
        if word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
            while tokens[position:position + 2] != ["END", name]:
                if tokens[position] == "PORT":
                    position += 1
                    shapes("END", pin["shapes"])
                else:
                    fields = statement()
                    if fields[0] == "DIRECTION":
                        pin["direction"] = fields[1]
                    elif fields[0] == "USE":
                        pin["use"] = fields[1]
            position += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            position += 1
            shapes("END", macro["obs"])
        else:
            fields = statement()
            if fields[0] == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "CLASS":
                macro["class"] = fields[1]
    return macro


def uncovered_cells(rects):
    """Cells of the outline, on a grid cut at every rectangle edge, that no
    rectangle covers."""
    xs = sorted({0.0, WIDTH} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({0.0, HEIGHT} | {r[1] for r in rects} | {r[3] for r in rects})
    xs = [x for x in xs if 0.0 <= x <= WIDTH]
    ys = [y for y in ys if 0.0 <= y <= HEIGHT]
    cells = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx = (x1 + x2) / 2
            cy = (y1 + y2) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                cells.append((x1, y1, x2, y2))
    return cells


def check_lef(macro, misses):
    if macro["class"] != "BLOCK":
        misses.add(f"LEF class {macro['class']}, not BLOCK")
    size = macro["size"]
    if size is None or abs(size[0] - WIDTH) > TOLERANCE or abs(size[1] - HEIGHT) > TOLERANCE:
        misses.add(f"LEF size {size}, not {WIDTH} x {HEIGHT}")

    signal_shapes = {}
    for name, pin in macro["pins"].items():
        if name in SUPPLIES:
            continue
        if not pin["shapes"]:
            misses.add(f"{name} has no shape")
        for layer, rects in pin["shapes"].items():
            for x1, y1, x2, y2 in rects:
                signal_shapes.setdefault(layer, []).append((x1, x2))
                if layer not in SIGNAL_LAYERS:
                    misses.add(f"{name} on {layer}, not M2 to M7")
                if abs(y2 - HEIGHT) > TOLERANCE or y1 < HEIGHT - PIN_DEPTH or x1 < 0 or x2 > WIDTH:
                    misses.add(f"{name} not on the top edge ({x1} {y1} {x2} {y2})")
                for value in (x1, y1, x2, y2):
                    if abs(value / GRID - round(value / GRID)) > 1e-6:
                        misses.add(f"{name} off the manufacturing grid ({value})")

    # Only pockets at the top edge, around a pin on the same layer, may be open.
    for layer in OBS_LAYERS:
        rects = macro["obs"].get(layer, [])
        for x1, y1, x2, y2 in uncovered_cells(rects):
            near_pin = any(x1 < right + POCKET_MARGIN and x2 > left - POCKET_MARGIN
                           for left, right in signal_shapes.get(layer, []))
            if y1 < HEIGHT - PIN_DEPTH or not near_pin:
                misses.add(f"OBS on {layer} leaves {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} open")
                break

    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            misses.add(f"LEF has no {name}")
            continue
        if pin["use"] != use:
            misses.add(f"{name} is USE {pin['use']}, not {use}")
        layers = set(pin["shapes"])
        if layers != {SUPPLY_LAYER}:
            misses.add(f"{name} on {sorted(layers)}, not {SUPPLY_LAYER} alone")
        for x1, y1, x2, y2 in pin["shapes"].get(SUPPLY_LAYER, []):
            if y2 > HEIGHT or y1 < HEIGHT - SUPPLY_DEPTH or x2 - x1 < SUPPLY_SPAN * WIDTH:
                misses.add(f"{name} shape {x1} {y1} {x2} {y2} not along the top edge")


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, [default])[0]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                group.attributes.setdefault(name, []).append(tokens[position].strip('"'))
                position += 1
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, []).append(values)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        position += 1

    root = Group("file", [])
    tokens.append("}")
    body(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("expected one library group")
    return libraries[0]


def numbers(values):
    result = []
    for row in values:
        result += [float(item) for item in row.replace(",", " ").split()]
    return result


def liberty_pins(library):
    widths = {}
    for bus_type in library.find("type"):
        widths[bus_type.names[0]] = (int(bus_type.value("bit_from")), int(bus_type.value("bit_to")))
    cells = [cell for cell in library.find("cell") if cell.names == ["link_phy"]]
    if not cells:
        raise ValueError("no cell link_phy")
    cell = cells[0]
    pins = {}
    groups = {}
    for pin in cell.find("pin"):
        pins[pin.names[0]] = pin.value("direction")
        groups[pin.names[0]] = pin
    for bus in cell.find("bus"):
        first, last = widths[bus.value("bus_type")]
        for bit in range(min(first, last), max(first, last) + 1):
            pins[f"{bus.names[0]}[{bit}]"] = bus.value("direction")
        groups[bus.names[0]] = bus
    return pins, groups


def arc_values(pin, kind):
    values = []
    for timing in pin.find("timing"):
        if timing.value("timing_type") != kind or timing.value("related_pin") != "clk":
            continue
        for table in timing.groups:
            if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                for row in table.attributes.get("values", []):
                    values += numbers(row)
    return values


def check_liberty(tag, library, groups, misses):
    # The figures below are in ns and pF, the units of the kit's SRAM views
    unit = library.value("time_unit")
    load_unit = library.attributes.get("capacitive_load_unit", [[]])[0]
    if unit != "1ns" or [item.lower() for item in load_unit] != ["1", "pf"]:
        misses.add(f"{tag}: units {unit} and {load_unit}, not 1ns and 1 pf")
        return

    volts, degrees = CORNERS[tag]
    conditions = library.find("operating_conditions")
    if not any(abs(float(c.value("voltage", -1)) - volts) < 1e-6
               and abs(float(c.value("temperature", -999)) - degrees) < 1e-6 for c in conditions):
        misses.add(f"{tag}: no operating conditions at {volts} V, {degrees} C")

    clock = groups.get("clk")
    if clock is None or clock.value("clock") != "true":
        misses.add(f"{tag}: clk is not a clock pin")

    for name in ("tx_valid", "tx_data"):
        pin = groups.get(name)
        if pin is None:
            continue
        setup = arc_values(pin, "setup_rising")
        hold = arc_values(pin, "hold_rising")
        if not setup or not hold:
            misses.add(f"{tag}: {name} lacks a setup or hold arc from clk")
            continue
        wrong = [value for value in setup if abs(value - TX_SETUP_SS) > TOLERANCE]
        if tag == "ss" and wrong:
            misses.add(f"{tag}: {name} setup {wrong[0]:.3f} ns, not {TX_SETUP_SS:.3f}")
        if max(setup) > TX_SETUP_SS + TOLERANCE:
            misses.add(f"{tag}: {name} setup above the SS figure")
        if min(hold) <= 0:
            misses.add(f"{tag}: {name} hold not positive")

    for name in ("rx_valid", "rx_data"):
        pin = groups.get(name)
        if pin is None:
            continue
        delay = arc_values(pin, "rising_edge")
        if not delay:
            misses.add(f"{tag}: {name} lacks a clock-to-output arc from clk")
            continue
        wrong = [value for value in delay if abs(value - RX_DELAY_SS) > TOLERANCE]
        if tag == "ss" and wrong:
            misses.add(f"{tag}: {name} clock-to-output {wrong[0]:.3f} ns, not {RX_DELAY_SS:.3f}")
        if max(delay) > RX_DELAY_SS + TOLERANCE or min(delay) <= 0:
            misses.add(f"{tag}: {name} clock-to-output outside 0 to the SS figure")


# ----------------------------------------------------------------------------
# Model ports
# ----------------------------------------------------------------------------

def model_pins(path):
    text = re.sub(r"//.*", "", path.read_text())
    header = re.search(r"module\s+link_phy\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError("no module link_phy")
    pins = {}
    for port in header.group(1).split(","):
        match = re.match(r"\s*(input|output)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$", port)
        if match is None:
            raise ValueError(f"port not read: {port.strip()}")
        direction, high, low, name = match.groups()
        if high is None:
            pins[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                pins[f"{name}[{bit}]"] = direction
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--lef", type=pathlib.Path, help="LEF in place of FOLDER/link_phy.lef")
    options = parser.parse_args()

    misses = Misses()
    views = {}

    lef_path = options.lef or options.folder / "link_phy.lef"
    try:
        macro = read_lef(lef_path)
        check_lef(macro, misses)
        views[lef_path.name] = {name: pin["direction"].lower() for name, pin in macro["pins"].items()
                                if name not in SUPPLIES and pin["direction"]}
    except (OSError, ValueError, IndexError) as error:
        misses.add(f"{lef_path}: {error}")

    for tag in CORNERS:
        path = options.folder / f"link_phy_{tag}.lib"
        try:
            library = read_liberty(path)
            pins, groups = liberty_pins(library)
            check_liberty(tag, library, groups, misses)
            views[path.name] = pins
        except (OSError, ValueError, IndexError, KeyError) as error:
            misses.add(f"{path}: {error}")

    model_path = options.folder / "link_phy_model.sv"
    try:
        views[model_path.name] = model_pins(model_path)
    except (OSError, ValueError) as error:
        misses.add(f"{model_path}: {error}")

    # Pins and directions must agree across every view
    names = sorted(views)
    for name in names[1:]:
        first = views[names[0]]
        other = views[name]
        for pin in sorted(set(first) ^ set(other)):
            misses.add(f"{pin} not in both {names[0]} and {name}")
        for pin in sorted(set(first) & set(other)):
            if first[pin] != other[pin]:
                misses.add(f"{pin} is {first[pin]} in {names[0]}, {other[pin]} in {name}")

    if misses:
        shown = "; ".join(misses[:4])
        more = f" (+{len(misses) - 4} more)" if len(misses) > 4 else ""
        noun = "miss" if len(misses) == 1 else "misses"
        print(f"check_phy_views: FAIL, {len(misses)} {noun}: {shown}{more}")
        return 1
    signal_count = len(views.get("link_phy.lef", views.get(lef_path.name, {})))
    print(f"check_phy_views: PASS, {signal_count} signal pins in LEF, 3 Liberty corners and the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
