#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ==========================================================================
"""Hold a placed DEF of leu_tile to its floorplan and scan targets.

Usage: check_floorplan.py [--require-chains] [--settings FILE] [--lef FILE]... DEF

Exits 1 on any miss and 2 when an input cannot be read. With --require-chains
every scan flop must lie on exactly one chain from scan_in[i] to scan_out[i],
traced through SI and QN, and each chain must keep to one clock. The bad cases
under tests/cases/ must fail:

    python3 tests/check_floorplan.py tests/cases/floorplan_bad/2_place.def
    python3 tests/check_floorplan.py --require-chains tests/cases/chain_bad/2_place.def
"""

import argparse
import glob
import os
import re
import sys

UTILIZATION_TARGET = 56.0
UTILIZATION_BAND = 4.0
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
ALLOWED_SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

PIN_SIDES = [
    ("ld_", "top"),
    ("sync_", "top"),
    ("trace_", "top"),
    ("clk", "top"),
    ("rst_n", "top"),
    ("reg_", "left"),
    ("hclk", "left"),
    ("hrst_n", "left"),
    ("scan_", "right"),
]

CLOCK_PATH_CELLS = ("BUF", "INV", "CKINV", "HB", "ICG")
BUFFER_CELLS = ("BUF", "INV", "HB")
SCAN_CHAINS = 17
HCLK_CHAIN = 16


class InputError(Exception):
    pass


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_settings(path):
    values = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read settings {path}: {error}")
    for match in re.finditer(r"^set\s+(\w+)\s+([^\s\[\]{}]+)\s*$", text, re.M):
        values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": (kind.group(1), kind.group(2) or "") if kind else ("CORE", ""),
                "pins": pins,
            }
    return macros


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {
        "scale": scale,
        "die": [int(value) / scale for value in die.groups()],
        "components": {},
        "pins": {},
        "nets": {},
        "wire_layers": set(),
    }

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x) / scale, int(y) / scale, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                layout["components"][match.group(1)] = (match.group(2), None, None, None)

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layout["pins"][name.group(1)] = (
                layer.group(1) if layer else None,
                (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            )

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            layout["nets"][name.group(1)] = terms
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                layout["wire_layers"].add(layer)
    return layout


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_utilization(layout, macros, settings, misses):
    margin = float(settings["core_margin"])
    die = layout["die"]
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    used = 0.0
    for name, (master, *_rest) in layout["components"].items():
        if master not in macros:
            misses.append(f"component {name}: master {master} is in no LEF")
            continue
        if re.match(r"(FILLER|DECAP)", master):
            continue
        used += macros[master]["width"] * macros[master]["height"]
    percent = 100.0 * used / core_area
    low, high = UTILIZATION_TARGET - UTILIZATION_BAND, UTILIZATION_TARGET + UTILIZATION_BAND
    print(f"utilization: {percent:.2f} % of a {core_area:.0f} um2 core (band {low:.0f} to {high:.0f} %)")
    if not low <= percent <= high:
        misses.append(f"utilization {percent:.2f} % is outside {low:.0f} to {high:.0f} %")


def component_box(layout, macros, name):
    master, x, y, orient = layout["components"][name]
    width, height = macros[master]["width"], macros[master]["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_macros(layout, macros, settings, misses):
    blocks = [name for name, (master, *_rest) in layout["components"].items()
              if macros.get(master, {}).get("class", ("",))[0] == "BLOCK"]
    print(f"macros: {len(blocks)}")
    for name in blocks:
        master, x, y, orient = layout["components"][name]
        if x is None:
            misses.append(f"macro {name} is not placed")
        elif orient not in MACRO_ORIENTATIONS:
            misses.append(f"macro {name} is in orientation {orient}, not R0 or MY")

    phy = [name for name in blocks if layout["components"][name][0] == "link_phy"]
    if len(phy) != 1:
        misses.append(f"expected one link_phy, found {len(phy)}")
        return
    phy_box = component_box(layout, macros, phy[0])
    margin = float(settings["core_margin"])
    bottom = layout["die"][1]
    print(f"PHY {phy[0]}: ({phy_box[0]:.3f}, {phy_box[1]:.3f}) to ({phy_box[2]:.3f}, {phy_box[3]:.3f})")
    if phy_box[1] - bottom > margin + 0.001:
        misses.append(f"PHY lower edge at {phy_box[1]:.3f} um is not on the bottom edge of the core")

    halo = float(settings["phy_halo"])
    keepout = (phy_box[0] - halo, phy_box[1] - halo, phy_box[2] + halo, phy_box[3] + halo)
    inside = []
    for name, (master, x, y, orient) in layout["components"].items():
        if x is None or macros[master]["class"][0] == "BLOCK":
            continue
        box = component_box(layout, macros, name)
        if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
            inside.append(name)
    print(f"cells in the PHY halo: {len(inside)}")
    if inside:
        misses.append(f"{len(inside)} cells in the PHY halo, first {inside[0]}")


def pin_side(layout, location):
    x, y = location
    left, bottom, right, top = layout["die"]
    if abs(y - top) < 1.0:
        return "top"
    if abs(y - bottom) < 1.0:
        return "bottom"
    if abs(x - left) < 1.0:
        return "left"
    if abs(x - right) < 1.0:
        return "right"
    return "inside"


def check_pins(layout, misses):
    counts = {}
    for name, (layer, location) in layout["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        port = name.split("[")[0]
        wanted = next((side for prefix, side in PIN_SIDES
                       if port == prefix or (prefix.endswith("_") and port.startswith(prefix))), None)
        if wanted is None:
            misses.append(f"pin {name} has no side in the floorplan")
            continue
        if location is None:
            misses.append(f"pin {name} is not placed")
            continue
        side = pin_side(layout, location)
        counts[side] = counts.get(side, 0) + 1
        if side != wanted:
            misses.append(f"pin {name} is on the {side} edge, not the {wanted}")
        if layer not in ALLOWED_SIGNAL_LAYERS:
            misses.append(f"pin {name} is on {layer}, outside M2 to M7")
    print("pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def check_layers(layout, settings, misses):
    low, high = settings.get("min_routing_layer"), settings.get("max_routing_layer")
    print(f"routing layers in the settings: {low} to {high}")
    if (low, high) != (ALLOWED_SIGNAL_LAYERS[0], ALLOWED_SIGNAL_LAYERS[-1]):
        misses.append(f"signal layers {low} to {high} in the settings, not M2 to M7")
    for layer in ("pin_layer_horizontal", "pin_layer_vertical"):
        if settings.get(layer) not in ALLOWED_SIGNAL_LAYERS:
            misses.append(f"{layer} is {settings.get(layer)}, outside M2 to M7")
    stray = sorted(layout["wire_layers"] - set(ALLOWED_SIGNAL_LAYERS) - {"M1"})
    if stray:
        misses.append(f"signal wires on {', '.join(stray)}")


def check_scan(layout, macros, require_chains, misses):
    components = layout["components"]
    scan = [name for name, (master, *_rest) in components.items() if master.startswith("SDFH")]
    plain = [name for name, (master, *_rest) in components.items() if master.startswith("DFFHQN")]
    print(f"scan flops: {len(scan)}, plain flops: {len(plain)}")
    for name in plain:
        if "stage1_q" not in name:
            misses.append(f"flop {name} was not swapped for a scan flop")
    for name in scan:
        if "stage1_q" in name:
            misses.append(f"synchronizer first stage {name} is a scan flop")

    driver = {}
    sinks = {}
    for net, terms in layout["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                driver.setdefault(net, ("PIN", pin))
                continue
            master = components.get(instance, (None,))[0]
            direction = macros.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            sinks.setdefault((instance, pin), net)

    def source_of(net, through):
        for _ in range(64):
            if net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return ("port", pin)
            master = components[instance][0]
            if not master.startswith(through):
                return (instance, pin)
            inputs = [p for p, d in macros[master]["pins"].items()
                      if d == "INPUT" and p not in ("ENA", "SE")]
            if not inputs:
                return (instance, pin)
            net = sinks.get((instance, inputs[0]))
        return None

    def domain(flop):
        net = sinks.get((flop, "CLK"))
        found = source_of(net, CLOCK_PATH_CELLS) if net else None
        return found[1] if found and found[0] == "port" else None

    stitched = 0
    for name in scan:
        net = sinks.get((name, "SI"))
        if net is None:
            continue
        stitched += 1
        previous = source_of(net, ("BUF", "INV", "HB"))
        if previous is None or previous[0] == "port" or not components[previous[0]][0].startswith("SDFH"):
            continue
        here, there = domain(name), domain(previous[0])
        if here is None or here != there:
            misses.append(f"chain link {previous[0]} -> {name} crosses clocks ({there} to {here})")
    print(f"scan flops with SI connected: {stitched} of {len(scan)}")
    if stitched == 0:
        if require_chains:
            misses.append("no scan chain is stitched")
        else:
            print("chains: not stitched yet, the clock domain check waits for stitching")
        return
    if stitched < len(scan):
        misses.append(f"{len(scan) - stitched} scan flops have SI open")
    if require_chains:
        check_chains(layout, macros, scan, domain, misses)


def check_chains(layout, macros, scan, domain, misses):
    components = layout["components"]
    members = layout["nets"]
    net_of = {}
    for net, terms in members.items():
        for term in terms:
            net_of[term] = net

    def reached(net):
        """Scan inputs and output ports that a net reaches through buffers."""
        inputs, ports, pending, seen = [], [], [net], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in members.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                    continue
                master = components.get(instance, ("",))[0]
                if master.startswith("SDFH") and pin == "SI":
                    inputs.append(instance)
                elif master.startswith(BUFFER_CELLS):
                    direction = macros.get(master, {}).get("pins", {}).get(pin)
                    if direction == "INPUT":
                        outputs = [name for name, kind in macros[master]["pins"].items() if kind == "OUTPUT"]
                        pending.extend(net_of[(instance, name)] for name in outputs
                                       if (instance, name) in net_of)
        return inputs, ports

    chains = sorted(int(re.search(r"\[(\d+)\]", name).group(1))
                    for name in layout["pins"] if name.startswith("scan_in["))
    if len(chains) != SCAN_CHAINS:
        misses.append(f"{len(chains)} scan inputs in the ports, not {SCAN_CHAINS}")

    chain_of = {}
    for chain in chains:
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            misses.append(f"chain {chain}: port scan_in[{chain}] drives no net")
            continue
        flops, net, ending = [], start, None
        while True:
            inputs, ports = reached(net)
            if len(inputs) > 1:
                misses.append(f"chain {chain}: forks after {flops[-1] if flops else 'scan_in'} "
                              f"into {len(inputs)} scan inputs")
                break
            if not inputs:
                ending = ports
                break
            flop = inputs[0]
            if flop in chain_of:
                misses.append(f"chain {chain}: {flop} is already on chain {chain_of[flop]}")
                break
            chain_of[flop] = chain
            flops.append(flop)
            if ports:
                misses.append(f"chain {chain}: reaches {ports[0]} before its last flop")
            net = net_of.get((flop, "QN"))
            if net is None:
                misses.append(f"chain {chain}: {flop} has no QN net")
                break
        if ending is not None and ending != [f"scan_out[{chain}]"]:
            where = ", ".join(ending) if ending else "no scan output"
            misses.append(f"chain {chain}: ends after {flops[-1] if flops else 'scan_in'} at {where}")
        domains = sorted({str(domain(flop)) for flop in flops})
        wanted = "hclk" if chain == HCLK_CHAIN else "clk"
        if domains != [wanted]:
            misses.append(f"chain {chain}: clocks {', '.join(domains) or 'none'}, not {wanted} alone")
        print(f"chain {chain:2d}: {len(flops):4d} flops on {', '.join(domains) or 'no clock'}")

    lost = [name for name in scan if name not in chain_of]
    if lost:
        misses.append(f"{len(lost)} scan flops are on no chain from scan_in to scan_out, first {lost[0]}")
    print(f"scan flops on chains: {len(chain_of)} of {len(scan)}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(root, "flow", "settings.tcl"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--require-chains", action="store_true")
    arguments = parser.parse_args()

    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(platform, name + ".lef")
                 for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
        phy_lef = os.environ.get("LEU_PHY_LEF") or os.path.join(root, "views", "link_phy.lef")
        lefs += [phy_lef] + arguments.lef
        settings = read_settings(arguments.settings)
        for key in ("core_margin", "phy_halo", "min_routing_layer", "max_routing_layer"):
            if key not in settings:
                raise InputError(f"{arguments.settings} sets no {key}")
        macros = read_lefs(lefs)
        layout = read_def(arguments.def_file)
    except (InputError, KeyError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    misses = []
    check_utilization(layout, macros, settings, misses)
    check_macros(layout, macros, settings, misses)
    check_pins(layout, misses)
    check_layers(layout, settings, misses)
    check_scan(layout, macros, arguments.require_chains, misses)

    for miss in misses[:40]:
        print(f"MISS {miss}")
    if len(misses) > 40:
        print(f"... and {len(misses) - 40} more")
    print(f"check_floorplan: {'FAIL' if misses else 'PASS'} ({len(misses)} misses) {arguments.def_file}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
