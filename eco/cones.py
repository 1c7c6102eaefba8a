#!/usr/bin/env python3
# ============================================================================
# cones.py : fan-in cones of changed registers, as Tcl data
# ============================================================================
"""Usage: cones.py NEW_NETLIST OLD_NETLIST START_NETLIST REGISTERS OUT_TCL OUT_REPORT

NEW_NETLIST is the synthesized netlist of the patched RTL, OLD_NETLIST that of
the unchanged RTL and START_NETLIST the netlist of the start database.
REGISTERS names the registers whose next state the patch changes, one RTL
name a line (a vector's name stands for all its bits), and marks a register that the patch adds with 'new'. For each of
them the combinational fan-in cone of its D pin is taken from the new netlist
down to register outputs, macro outputs and input ports, which must all exist
in the start netlist under the same names. OUT_TCL holds the cone cells with
new names and their leaves by name, for the netlist stage of the ECO.
OUT_REPORT lists the cones and compares every register's cone between the two
synthesized netlists by structure. A listed register whose cone did not
change, or a leaf that the start netlist lacks, fails.
"""
import gzip
import os
import re
import sys

PREFIX = "eco1"
REPAIR_ALLOWANCE = 20
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef",
             "fakeram_256x64.lef", "fakeregfile_128x64.lef")
PHY_LEF = "views/link_phy.lef"
FLAVOUR = re.compile(r"x\w*?_ASAP7_75t_(R|L|SL)$")


class ConeError(Exception):
    pass


# ============================================================================
# Netlists and pin directions
# ============================================================================

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def read_directions(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        bits = [""]
        if width:
            high, low = (int(v) for v in width[1:-1].split(":"))
            bits = [f"[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        for name in names.split(","):
            for bit in bits:
                (inputs if direction == "input" else outputs).add(plain(name) + bit)
    cells = {}
    for master, name, body in re.findall(
            r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)", body):
            if net.strip():
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    if "assign" in text.split():
        raise ConeError(f"{path} has assign statements, which this reader does not take")
    return inputs, outputs, cells


def is_register(master):
    return master.startswith(("DFF", "SDFH"))


def register_key(name):
    """RTL register name of a netlist flop (the part before '$')."""
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path, directions):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise ConeError(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if pin in directions[master]:
                    self.driver[net] = (name, pin)
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if is_register(master):
                self.registers.setdefault(register_key(name), name)


# ============================================================================
# Cones
# ============================================================================

def cone(netlist, directions, register, macros):
    """Gates of the D cone of a register, and its leaves."""
    master, pins = netlist.cells[netlist.registers[register]]
    gates = []
    leaves = set()
    seen = set()
    stack = [pins["D"]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.inputs:
            leaves.add(("port", net))
            continue
        if net not in netlist.driver:
            raise ConeError(f"net {net} in the cone of {register} has no driver")
        name, pin = netlist.driver[net]
        cell_master = netlist.cells[name][0]
        if is_register(cell_master) or cell_master in macros:
            leaves.add(("inst", name, pin))
            continue
        if name in gates:
            continue
        gates.append(name)
        for input_pin, input_net in netlist.cells[name][1].items():
            if input_pin not in directions[cell_master]:
                stack.append(input_net)
    return gates, leaves


def signature(netlist, directions, net, memo, macros):
    """Structure of a net's cone, with drive and threshold voltage left out."""
    if net in memo:
        return memo[net]
    memo[net] = "loop"
    if net in netlist.inputs:
        result = "port " + net
    elif net not in netlist.driver:
        result = "open"
    else:
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        if is_register(master):
            result = "reg " + register_key(name)
        elif master in macros:
            result = f"macro {name}/{pin}"
        else:
            function = FLAVOUR.sub("", master)
            parts = [signature(netlist, directions, pins[p], memo, macros)
                     for p in sorted(pins) if p not in directions[master]]
            result = function + "(" + ",".join(parts) + ")"
            result = str(hash(result))
    memo[net] = result
    return result


def tcl_word(text):
    return "{" + text + "}"


def main(argv):
    if len(argv) != 6:
        raise ConeError(__doc__)
    new_path, old_path, start_path, register_path, tcl_path, report_path = argv
    lefs = [os.path.join(LEF_DIR, name) for name in CELL_LEFS] + [PHY_LEF]
    for path in lefs:
        if not os.path.isfile(path):
            raise ConeError(f"missing LEF {path}")
    directions = read_directions(lefs)
    macros = {"fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "link_phy"}

    new = Netlist(new_path, directions)
    old = Netlist(old_path, directions)
    start = Netlist(start_path, directions)

    changed = []
    added = set()
    for line in open(register_path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        changed.append(words[0])
        if words[1:] == ["new"]:
            added.add(words[0])
        elif words[1:]:
            raise ConeError(f"cannot read register line: {line.strip()}")
    if not changed:
        raise ConeError(f"no registers in {register_path}")
    expanded = []
    for register in changed:
        if register in new.registers:
            expanded.append(register)
            continue
        bits = sorted(r for r in new.registers if r.startswith(register + "["))
        if not bits:
            raise ConeError(f"register {register} is not in {new_path}")
        expanded += bits
        if register in added:
            added |= set(bits)
    changed = expanded
    for register in changed:
        if (register in old.registers) == (register in added):
            state = "is" if register in old.registers else "is not"
            raise ConeError(f"register {register} {state} in {old_path}")

    # Structural comparison of every register's cone
    new_memo, old_memo = {}, {}
    differing = []
    for register in sorted(new.registers):
        new_net = new.cells[new.registers[register]][1]["D"]
        if register not in old.registers:
            differing.append(register)
            continue
        old_name = old.registers[register]
        old_net = old.cells[old_name][1].get("D")
        if signature(new, directions, new_net, new_memo, macros) != \
           signature(old, directions, old_net, old_memo, macros):
            differing.append(register)
    unchanged = [r for r in changed if r not in differing]
    if unchanged:
        raise ConeError("listed registers whose cones did not change: " + ", ".join(unchanged))

    # Cone cells, named anew
    gates = []
    leaves = set()
    for register in changed:
        register_gates, register_leaves = cone(new, directions, register, macros)
        gates += [g for g in register_gates if g not in gates]
        leaves |= register_leaves
    new_registers = {new.registers[r]: r for r in added}
    for leaf in leaves:
        if leaf[0] == "port" and leaf[1] not in start.inputs:
            raise ConeError(f"input {leaf[1]} is not in {start_path}")
        if leaf[0] == "inst" and leaf[1] not in start.cells and leaf[1] not in new_registers:
            raise ConeError(f"leaf {leaf[1]} is not in {start_path}")

    net_names = {}

    def net_ref(net):
        if net in new.inputs:
            return f"port {tcl_word(net)}"
        name, pin = new.driver[net]
        if name in new_registers:
            return f"added {tcl_word(name)} {pin}"
        if name in gates:
            if net not in net_names:
                net_names[net] = f"{PREFIX}_net_{len(net_names) + 1}"
            return f"new {net_names[net]}"
        return f"inst {tcl_word(name)} {pin}"

    cell_names = {gate: f"{PREFIX}_cell_{index + 1}" for index, gate in enumerate(gates)}
    lines = ["# Generated by eco/cones.py from the patched RTL's synthesized netlist.",
             "", "set eco_cells {"]
    for gate in gates:
        master, pins = new.cells[gate]
        connections = " ".join(f"{pin} {{{net_ref(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{cell_names[gate]} {master} {{{connections}}}}}")
    lines += ["}", "", "set eco_registers {"]
    for register in changed:
        name = new.registers[register]
        master, pins = new.cells[name]
        kind = "added" if register in added else "changed"
        lines.append(f"  {{{kind} {tcl_word(name)} {master} {{{net_ref(pins['D'])}}}}}")
    lines += ["}", ""]
    open(tcl_path, "w").write("\n".join(lines))

    # Bounds for the frozen check, from the patch alone. The sweep can remove
    # no more than the start cones. Cells are added for the cones, the added
    # registers, at most one buffer a leaf and the repair's allowance. Nets of
    # the new and start cones, their leaves and leaf buffers, the added
    # registers' clock, enable and chain nets and the repair's are rerouted,
    # and the router may move a tenth as many neighbours to clear its own
    # violations.
    start_gates = set()
    start_nets = set()
    for register in changed:
        if register in added:
            continue
        if register not in start.registers:
            raise ConeError(f"register {register} is not in {start_path}")
        gates_of, leaves_of = cone(start, directions, register, macros)
        start_gates |= set(gates_of)
        start_nets.add(start.cells[start.registers[register]][1]["D"])
        for gate in gates_of:
            start_nets |= set(start.cells[gate][1].values())
    new_nets = set(net_names)
    leaf_nets = {leaf[1] if leaf[0] == "port" else start.cells[leaf[1]][1][leaf[2]]
                 for leaf in leaves if not (leaf[0] == "inst" and leaf[1] in new_registers)}
    sibling_nets = 4 * len(added)
    patch_nets = (len(new_nets | start_nets | leaf_nets) + len(added) + sibling_nets
                  + len(leaves) + REPAIR_ALLOWANCE)
    report_bounds = [
        f"bound cells_added          {len(gates) + len(added) + len(leaves) + REPAIR_ALLOWANCE}",
        f"bound cells_removed        {len(start_gates)}",
        f"bound nets_rerouted        {patch_nets + (patch_nets + 9) // 10}",
    ]

    report = [f"new netlist    {new_path}", f"old netlist    {old_path}",
              f"start netlist  {start_path}", "",
              f"registers listed           {len(changed)} ({len(added)} added)",
              f"cone cells copied          {len(gates)}",
              f"cone nets named anew       {len(net_names)}",
              f"cone leaves                {len(leaves)}",
              f"registers whose cone differs by structure  {len(differing)}"]
    report += report_bounds + [""]
    report += [f"  listed    {r}" for r in differing if r in changed]
    report += [f"  unlisted  {r}" for r in differing if r not in changed]
    report += ["", "cone cells by master"]
    masters = {}
    for gate in gates:
        masters[new.cells[gate][0]] = masters.get(new.cells[gate][0], 0) + 1
    report += [f"  {m:32s} {c}" for m, c in sorted(masters.items())]
    open(report_path, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:13]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (ConeError, OSError, KeyError) as error:
        print(f"cones: FAIL {error}")
        sys.exit(1)
