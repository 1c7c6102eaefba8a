#!/usr/bin/env python3
# ============================================================================
# check_keepout.py : PHY halo and routing keep-out on a routed DEF
# ============================================================================
import argparse
import os
import sys

HALO = 10.0
INSTANCE = "u_phy"
KEEPOUT_LAYERS = [f"M{level}" for level in range(1, 8)]
PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef",
]
# Blocks that hold no layer, via or macro, and whether they are named
OTHER_LEF_BLOCKS = {"PROPERTYDEFINITIONS": False, "UNITS": False, "SPACING": False,
                    "VIARULE": True, "SITE": True, "NONDEFAULTRULE": True}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 10


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------------

def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(pieces, cut):
    """Pieces of a list of rectangles that lie outside cut."""
    left = []
    for piece in pieces:
        if not overlap(piece, cut):
            left.append(piece)
            continue
        x0, y0, x1, y1 = piece
        if y0 < cut[1]:
            left.append((x0, y0, x1, cut[1]))
        if cut[3] < y1:
            left.append((x0, cut[3], x1, y1))
        low, high = max(y0, cut[1]), min(y1, cut[3])
        if x0 < cut[0]:
            left.append((x0, low, cut[0], high))
        if cut[2] < x1:
            left.append((cut[2], low, x1, high))
    return left


def place(rect, origin, orient, size):
    """A macro-relative rectangle placed at origin in a DEF orientation."""
    x, y = origin
    width, height = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise InputError(f"{INSTANCE} in orientation {orient} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def plain_text(line, quoted):
    """A LEF line without comments and quoted strings, which may span lines
    and hold keywords."""
    kept = []
    for character in line:
        if quoted:
            quoted = character != '"'
        elif character == '"':
            quoted = True
        elif character == "#":
            break
        else:
            kept.append(character)
    return "".join(kept), quoted


def read_lef(path, library):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error.strerror}")

    block = None
    quoted = False
    for number, raw in enumerate(text.splitlines(), 1):
        line, quoted = plain_text(raw, quoted)
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        try:
            if block is None:
                if head in OTHER_LEF_BLOCKS:
                    block = ("skip", words[1] if OTHER_LEF_BLOCKS[head] else head, {})
                elif head == "LAYER" and len(words) >= 2:
                    block = ("layer", words[1], {})
                elif head == "VIA" and len(words) >= 2:
                    block = ("via", words[1], {"layer": None})
                    library["vias"][words[1]] = {}
                elif head == "MACRO" and len(words) >= 2:
                    block = ("macro", words[1], {"section": None, "layer": None, "pin": None})
                    library["macros"][words[1]] = {"size": None, "pins": {}, "obstructions": {}}
                continue
            kind, name, state = block
            if head == "END" and len(words) >= 2 and words[1] == name:
                block = None
                continue
            if kind == "skip":
                continue
            if kind == "layer":
                if head == "TYPE":
                    state["type"] = words[1]
                elif head == "WIDTH" and words[2:] == [";"] and state.get("type") == "ROUTING":
                    library["widths"][name] = float(words[1])
            elif kind == "via":
                if head == "LAYER":
                    state["layer"] = words[1]
                elif head == "RECT" and state["layer"]:
                    rect = tuple(float(value) for value in words[1:5])
                    library["vias"][name].setdefault(state["layer"], []).append(rect)
            else:
                macro = library["macros"][name]
                if head == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif head == "PIN":
                    state["section"], state["pin"], state["layer"] = "pin", words[1], None
                    macro["pins"][words[1]] = []
                elif head == "OBS":
                    state["section"], state["layer"] = "obs", None
                elif head == "END" and state["section"] == "pin" and len(words) >= 2 and words[1] == state["pin"]:
                    state["section"] = None
                elif head == "LAYER":
                    state["layer"] = words[1]
                elif head == "RECT" and state["layer"] and state["section"]:
                    rect = tuple(float(value) for value in words[1:5])
                    if state["section"] == "pin":
                        macro["pins"][state["pin"]].append((state["layer"], rect))
                    else:
                        macro["obstructions"].setdefault(state["layer"], []).append(rect)
        except (IndexError, ValueError):
            raise InputError(f"{path} line {number} unparsable: {raw.strip()!r}")
    if block is not None:
        raise InputError(f"{path} ends inside {block[0]} {block[1]}")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
            "FILLS", "SCANCHAINS", "NONDEFAULTRULES", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS"}


def statements(handle, path):
    """Yields (section, tokens, line) for every statement of the DEF, streamed."""
    section = None
    pending = []
    for number, raw in enumerate(handle, 1):
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if not pending:
            if words[0] == "END" and len(words) == 2:
                if words[1] == "DESIGN":
                    return
                if words[1] == section:
                    section = None
                    continue
            if section is None and words[0] in SECTIONS:
                section = words[0]
                continue
        pending.extend(words)
        if pending[-1] == ";":
            yield section, pending, number
            pending = []
    raise InputError(f"{path} ends before END DESIGN")


def read_point(tokens, index, last, path, number):
    if tokens[index] != "(":
        raise InputError(f"{path} line {number}: expected a point, found {tokens[index]!r}")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise InputError(f"{path} line {number}: point with {len(values)} values")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def via_from_rule(tokens, scale, path, number):
    fields = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            index += 2
            values = []
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            fields[key] = values
        else:
            index += 1
    try:
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        bottom, _cut, top = fields["LAYERS"]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise InputError(f"{path} line {number}: via rule unparsable")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = {}
    for layer, enclose_x, enclose_y, shift_x, shift_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
            (top, top_x, top_y, offsets[2], offsets[3])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.setdefault(layer, []).append(tuple(value / scale for value in (
            x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y)))
    return shapes


def via_from_rects(tokens, scale, path, number):
    shapes = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            layer = tokens[index + 1]
            first, index = read_point(tokens, index + 2, (0, 0), path, number)
            second, index = read_point(tokens, index, first, path, number)
            shapes.setdefault(layer, []).append(
                (min(first[0], second[0]) / scale, min(first[1], second[1]) / scale,
                 max(first[0], second[0]) / scale, max(first[1], second[1]) / scale))
        elif tokens[index] == "POLYGON":
            layer = tokens[index + 1]
            index += 2
            points = []
            last = (0, 0)
            while index < len(tokens) and tokens[index] == "(":
                last, index = read_point(tokens, index, last, path, number)
                points.append(last)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            shapes.setdefault(layer, []).append((min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
        else:
            index += 1
    return shapes


def wiring(tokens, special, scale, widths, vias, path, number):
    """Yields (layer, rectangle) for every wire, patch and via of a net."""
    index = 0
    while index < len(tokens):
        token = tokens[index]
        plus = index > 0 and tokens[index - 1] == "+"
        if token == "SHIELD" and plus:
            index += 2
        elif token == "NEW" or (token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and plus):
            index += 1
        elif token in ("RECT", "POLYGON") and plus:
            end = next((i for i in range(index + 1, len(tokens)) if tokens[i] in ("+", ";")), len(tokens))
            for layer, rects in via_from_rects(tokens[index:end], scale, path, number).items():
                for rect in rects:
                    yield layer, rect
            index = end
            continue
        elif token == "VIA" and plus:
            raise InputError(f"{path} line {number}: a net-level VIA is not handled")
        else:
            index += 1
            continue
        yield from segment(tokens, index, special, scale, widths, vias, path, number)
        index += 1
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            index += 1


def segment(tokens, index, special, scale, widths, vias, path, number):
    layer = tokens[index]
    index += 1
    if special:
        try:
            width = int(tokens[index])
        except ValueError:
            raise InputError(f"{path} line {number}: special wire on {layer} without a width")
        index += 1
    else:
        if layer not in widths:
            raise InputError(f"{path} line {number}: layer {layer} has no width in the LEF")
        width = round(widths[layer] * scale)
    while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
        index += 3
    if tokens[index] in ("TAPERRULE", "NONDEFAULTRULE", "STYLE"):
        raise InputError(f"{path} line {number}: {tokens[index]} is not handled")
    if tokens[index] == "TAPER":
        index += 1

    # Regular wires extend half their width past each point, special wires
    # end flush.
    half = width / 2
    reach = 0 if special else half
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            point, index = read_point(tokens, index, last or (0, 0), path, number)
            if last is not None:
                x0, x1 = sorted((last[0], point[0]))
                y0, y1 = sorted((last[1], point[1]))
                along_x = reach if y0 == y1 else half
                along_y = reach if x0 == x1 else half
                if x0 == x1 and y0 == y1:
                    along_x = along_y = half
                yield layer, ((x0 - along_x) / scale, (y0 - along_y) / scale,
                              (x1 + along_x) / scale, (y1 + along_y) / scale)
            last = point
        elif token == "RECT":
            if last is None:
                raise InputError(f"{path} line {number}: RECT without a point")
            try:
                offsets = [int(value) for value in tokens[index + 2:index + 6]]
            except ValueError:
                raise InputError(f"{path} line {number}: RECT unparsable")
            yield layer, ((last[0] + offsets[0]) / scale, (last[1] + offsets[1]) / scale,
                          (last[0] + offsets[2]) / scale, (last[1] + offsets[3]) / scale)
            index += 7
        elif token == "VIRTUAL":
            last, index = read_point(tokens, index + 1, last or (0, 0), path, number)
        elif token == "MASK":
            index += 2
        elif token in ("NEW", "+", ";"):
            return
        else:
            if token not in vias:
                raise InputError(f"{path} line {number}: via {token} is in no LEF or VIAS section")
            if last is None:
                raise InputError(f"{path} line {number}: via {token} without a point")
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                if tokens[index] != "N":
                    raise InputError(f"{path} line {number}: via {token} in {tokens[index]} is not handled")
                index += 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if index < len(tokens) and tokens[index] == "DO":
                try:
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {number}: via array unparsable")
                index += 7
            for column in range(columns):
                for row in range(rows):
                    x = (last[0] + column * step_x) / scale
                    y = (last[1] + row * step_y) / scale
                    for via_layer, rects in vias[token].items():
                        for rect in rects:
                            yield via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def free_pockets(macro, outline_box, origin, orient):
    """Per layer, the parts of the outline that the obstructions leave open,
    each with the pins that lie in it."""
    pockets = {}
    for layer in KEEPOUT_LAYERS:
        open_parts = [outline_box]
        for rect in macro["obstructions"].get(layer, []):
            open_parts = subtract(open_parts, place(rect, origin, orient, macro["size"]))
        entries = []
        for part in open_parts:
            pins = {name for name, shapes in macro["pins"].items()
                    for pin_layer, rect in shapes
                    if pin_layer == layer and overlap(part, place(rect, origin, orient, macro["size"]))}
            entries.append((part, pins))
        pockets[layer] = entries
    return pockets


def check(def_path, library, halo):
    cells = []
    wires = []
    counts = {"components": 0, "nets": 0, "shapes": 0, "pocket": 0}
    vias = dict(library["vias"])
    components = []
    phy = None
    keepout = None
    scale = None
    header = set()

    try:
        handle = open(def_path)
    except OSError as error:
        raise InputError(f"cannot read DEF {def_path}: {error.strerror}")
    with handle:
        for section, tokens, number in statements(handle, def_path):
            if section is None:
                header.add(tokens[0])
                if tokens[0] == "UNITS":
                    try:
                        scale = float(tokens[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{def_path} line {number}: UNITS unparsable")
                continue
            if scale is None:
                raise InputError(f"{def_path} has no UNITS before {section}")

            if section == "VIAS":
                if tokens[0] != "-":
                    raise InputError(f"{def_path} line {number}: via definition unparsable")
                if "VIARULE" in tokens:
                    vias[tokens[1]] = via_from_rule(tokens, scale, def_path, number)
                else:
                    vias[tokens[1]] = via_from_rects(tokens, scale, def_path, number)

            elif section == "COMPONENTS":
                if tokens[0] != "-" or len(tokens) < 4:
                    raise InputError(f"{def_path} line {number}: component unparsable")
                name, master = tokens[1], tokens[2]
                where = next((i for i, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")), None)
                if where is None:
                    raise InputError(f"{def_path} line {number}: component {name} is not placed")
                try:
                    x, y = int(tokens[where + 2]) / scale, int(tokens[where + 3]) / scale
                    orient = tokens[where + 5]
                except (IndexError, ValueError):
                    raise InputError(f"{def_path} line {number}: placement of {name} unparsable")
                counts["components"] += 1
                if name == INSTANCE:
                    phy = (master, x, y, orient)
                else:
                    components.append((name, master, x, y, orient))

            elif section in ("NETS", "SPECIALNETS"):
                if tokens[0] != "-" or len(tokens) < 3:
                    raise InputError(f"{def_path} line {number}: net unparsable")
                if keepout is None:
                    if phy is None:
                        raise InputError(f"{def_path} has no component {INSTANCE} before its nets")
                    keepout = phy_keepout(phy, library, halo)
                    check_cells(components, library, keepout, cells)
                counts["nets"] += 1
                check_net(tokens, section == "SPECIALNETS", scale, library, vias, keepout,
                          wires, counts, def_path, number)

    if scale is None or "DIEAREA" not in header:
        raise InputError(f"{def_path} has no UNITS or DIEAREA")
    if phy is None:
        raise InputError(f"{def_path} has no component {INSTANCE}")
    if counts["nets"] == 0:
        raise InputError(f"{def_path} has no nets")
    return keepout, cells, wires, counts


def phy_keepout(phy, library, halo):
    master, x, y, orient = phy
    macro = library["macros"].get(master)
    if macro is None or macro["size"] is None:
        raise InputError(f"{INSTANCE} master {master} is in no LEF with a SIZE")
    width, height = macro["size"]
    if orient in ("E", "W", "FE", "FW"):
        raise InputError(f"{INSTANCE} in orientation {orient} is not handled")
    outline_box = (x, y, x + width, y + height)
    return {
        "master": master,
        "outline": outline_box,
        "halo": (x - halo, y - halo, x + width + halo, y + height + halo),
        "pockets": free_pockets(macro, outline_box, (x, y), orient),
    }


def check_cells(components, library, keepout, cells):
    for name, master, x, y, orient in components:
        macro = library["macros"].get(master)
        if macro is None or macro["size"] is None:
            raise InputError(f"component {name}: master {master} is in no LEF with a SIZE")
        width, height = macro["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if overlap(box, keepout["halo"]):
            cells.append((name, master, box))
    components.clear()


def check_net(tokens, special, scale, library, vias, keepout, wires, counts, path, number):
    name = tokens[1]
    phy_pins = set()
    index = 2
    while index + 3 < len(tokens) and tokens[index] == "(":
        if tokens[index + 1] == INSTANCE:
            phy_pins.add(tokens[index + 2])
        index = tokens.index(")", index) + 1
    routing = tokens[index:]
    if not any(token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for token in routing):
        return
    outline_box = keepout["outline"]
    for layer, rect in wiring(routing, special, scale, library["widths"], vias, path, number):
        counts["shapes"] += 1
        if layer not in KEEPOUT_LAYERS or not overlap(rect, outline_box):
            continue
        inside = [intersection(rect, outline_box)]
        for part, pins in keepout["pockets"][layer]:
            if pins & phy_pins:
                inside = subtract(inside, part)
        if inside:
            kind = "special" if special else "signal"
            wires.append((name, kind, layer, rect))
        else:
            counts["pocket"] += 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def default_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise InputError("FLOW_HOME is not set and no --lef is given")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    return [os.path.join(folder, name) for name in PLATFORM_LEFS]


def main(argv):
    parser = argparse.ArgumentParser(description="PHY halo and M1 to M7 keep-out of a routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--phy-lef", default="views/link_phy.lef")
    parser.add_argument("--lef", action="append", default=None,
                        help="technology and cell LEF, repeated (default: the ASAP7 platform's)")
    parser.add_argument("--halo", type=float, default=HALO)
    options = parser.parse_args(argv)

    library = {"widths": {}, "vias": {}, "macros": {}}
    try:
        for path in (options.lef or default_lefs()) + [options.phy_lef]:
            read_lef(path, library)
        if not library["widths"]:
            raise InputError("no routing layer widths in the LEF files")
        keepout, cells, wires, counts = check(options.def_file, library, options.halo)
    except InputError as error:
        print(f"check_keepout: FAIL, {error}")
        return 2

    outline = keepout["outline"]
    halo = keepout["halo"]
    print(f"{INSTANCE} ({keepout['master']}): ({outline[0]:.3f}, {outline[1]:.3f}) to "
          f"({outline[2]:.3f}, {outline[3]:.3f}), halo ({halo[0]:.3f}, {halo[1]:.3f}) to "
          f"({halo[2]:.3f}, {halo[3]:.3f})")
    print(f"read {counts['components']} components, {counts['nets']} nets, {counts['shapes']} shapes")
    print(f"shapes in the pin pockets of their own net: {counts['pocket']}")
    print(f"cells in the halo: {len(cells)}")
    for name, master, box in cells[:SHOWN]:
        print(f"  {name} ({master}) at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
    print(f"wires and vias over the outline on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]}: {len(wires)}")
    for name, kind, layer, rect in wires[:SHOWN]:
        print(f"  {kind} net {name} on {layer} at ({rect[0]:.3f}, {rect[1]:.3f}) to ({rect[2]:.3f}, {rect[3]:.3f})")
    if cells or wires:
        print(f"check_keepout: FAIL, {len(cells)} cells in the halo, {len(wires)} shapes over {INSTANCE}")
        return 1
    print(f"check_keepout: PASS, no cell in the {options.halo:g} um halo, no wire or via over {INSTANCE}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
