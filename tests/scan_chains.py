#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain list against the final netlist
# ============================================================================
"""Usage: scan_chains.py CHAIN_LIST NETLIST.v OUT_DIR

Fails unless every scan flop (SDFH*) of the netlist is in exactly one listed
chain, every listed flop is in the netlist, and each chain runs from
scan_in[N] through its flops in the listed order to scan_out[N] over buffers
and inverter pairs. Writes the chain package for tests/scan_shift_tb.sv and
the LVT and SLVT cells as their RVT models, which the kit lacks, whenever the
chain list can be read.
"""
import os
import re
import sys

CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "link_phy")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def plain(name):
    """Netlist and database names compared without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

def read_chain_list(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 4 or fields[2] not in ("clk", "hclk"):
                    raise CheckError(f"{path}:{number}: bad chain line: {line.strip()}")
                if int(fields[1]) != len(chains):
                    raise CheckError(f"{path}:{number}: chain {fields[1]} out of order")
                chains.append({"clock": fields[2], "count": int(fields[3]), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(plain(line))
            else:
                raise CheckError(f"{path}:{number}: unexpected line: {line.rstrip()}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["count"] or chain["count"] == 0:
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops, "
                             f"header says {chain['count']}")
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flat module, found {len(modules)}")

    ports = {}
    instances = {}
    aliases = {}
    body = text.split(";", 1)[1]
    for statement in body.split(";"):
        if statement.strip() in ("", "endmodule"):
            continue
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) not in ("wire", "input", "output", "module"):
            master, name, pins = instance.groups()
            connections = {pin: plain(net) for pin, net in PIN.findall(pins) if net}
            instances[plain(name)] = (master, connections)
    return ports, instances, aliases


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def read_cell_models():
    """Port directions of every kit cell, by module name."""
    cells = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
    for file in CELL_FILES:
        path = os.path.join(CELL_DIR, file)
        with open(path) as handle:
            text = handle.read()
        for name, port_list, body in header.findall(text):
            order = [port.strip() for port in port_list.split(",") if port.strip()]
            direction = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
                for port in names.split(","):
                    direction[port.strip()] = kind
            cells[name] = (order, direction)
    if not cells:
        raise CheckError(f"no cell models read from {CELL_DIR}")
    return cells


def flavour_rvt(master):
    match = FLAVOUR.match(master)
    return f"{match.group(1)}_ASAP7_75t_R" if match else master


def flavour_modules(masters, cells):
    """Each LVT or SLVT cell as its RVT model, which has the same function."""
    lines = []
    for master in sorted(masters):
        if master in cells or master in MACROS:
            continue
        rvt = flavour_rvt(master)
        if rvt not in cells:
            raise CheckError(f"no model for cell {master}")
        order, direction = cells[rvt]
        lines.append(f"module {master} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {direction[port]} {port};")
        pins = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {rvt} model ({pins});")
        lines.append("endmodule")
        lines.append("")
    return lines


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def build_drivers(instances, cells):
    drivers = {}
    for name, (master, connections) in instances.items():
        model = cells.get(flavour_rvt(master))
        if model is None:
            continue
        for pin, net in connections.items():
            if model[1].get(pin) == "output":
                drivers[net] = name
    return drivers


def trace_back(net, ports, instances, drivers, aliases):
    """Source of a net through buffers and inverters, and the inversions."""
    inversions = 0
    for _ in range(64):
        net = aliases.get(net, net)
        if ports.get(net) == "input":
            return f"port {net}", inversions
        driver = drivers.get(net)
        if driver is None:
            return f"undriven net {net}", inversions
        master, connections = instances[driver]
        if master.startswith("SDFH"):
            return driver, inversions
        if master.startswith(("BUF", "HB", "INV", "CKINV")) and "A" in connections:
            if master.startswith(("INV", "CKINV")):
                inversions += 1
            net = connections["A"]
            continue
        return f"{master} {driver}", inversions
    return f"a loop at net {net}", inversions


def check_chains(chains, ports, instances, aliases, cells):
    errors = []
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    listed = {}
    for index, chain in enumerate(chains):
        for flop in chain["flops"]:
            if flop in listed:
                errors.append(f"{flop} listed in chain {listed[flop]} and chain {index}")
            listed[flop] = index
    for flop in sorted(set(listed) - scan_flops):
        errors.append(f"listed flop {flop} is not a scan flop of the netlist")
    for flop in sorted(scan_flops - set(listed)):
        errors.append(f"scan flop {flop} is in no chain")

    for index in range(len(chains)):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in ports:
                errors.append(f"netlist has no port {port}")
    if f"scan_in[{len(chains)}]" in ports:
        errors.append(f"netlist has more scan inputs than the {len(chains)} listed chains")
    if errors:
        return errors

    drivers = build_drivers(instances, cells)
    for index, chain in enumerate(chains):
        expected = f"port scan_in[{index}]"
        stages = [(flop, instances[flop][1].get("SI", "")) for flop in chain["flops"]]
        stages.append((f"scan_out[{index}]", f"scan_out[{index}]"))
        for position, (stage, net) in enumerate(stages):
            source, inversions = trace_back(net, ports, instances, drivers, aliases)
            if source != expected or inversions % 2:
                found = source + (" through an odd number of inverters" if inversions % 2 else "")
                errors.append(f"chain {index} stage {position}: {stage} is fed by {found}, "
                              f"expected {expected}")
                break
            expected = chain["flops"][position] if position < len(chain["flops"]) else None
    return errors


# ----------------------------------------------------------------------------
# Testbench parameters
# ----------------------------------------------------------------------------

def write_package(chains, path):
    lengths = ", ".join(str(chain["count"]) for chain in chains)
    on_hclk = ", ".join("1'b1" if chain["clock"] == "hclk" else "1'b0" for chain in chains)
    inverted = ", ".join(f"1'b{chain['count'] % 2}" for chain in chains)
    with open(path, "w") as handle:
        handle.write("package leu_scan_chains_pkg;\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit ON_HCLK [CHAINS] = '{{{on_hclk}}};\n")
        handle.write(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        handle.write("endpackage\n")


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    chain_path, netlist_path, out_dir = argv

    try:
        chains = read_chain_list(chain_path)
        ports, instances, aliases = read_netlist(netlist_path)
        cells = read_cell_models()
        masters = {master for master, _ in instances.values()}
        shims = flavour_modules(masters, cells)
    except (OSError, CheckError) as error:
        print(f"scan-chains: FAIL, {error}")
        return 1

    os.makedirs(out_dir, exist_ok=True)
    write_package(chains, os.path.join(out_dir, "scan_chains_pkg.sv"))
    with open(os.path.join(out_dir, "cell_flavours.v"), "w") as handle:
        handle.write("\n".join(shims))

    errors = check_chains(chains, ports, instances, aliases, cells)
    for error in errors[:20]:
        print(f"  {error}")
    if len(errors) > 20:
        print(f"  and {len(errors) - 20} more")
    flops = sum(chain["count"] for chain in chains)
    if errors:
        faults = "1 fault" if len(errors) == 1 else f"{len(errors)} faults"
        print(f"scan-chains: FAIL, {faults} in {len(chains)} chains of {flops} flops")
        return 1
    print(f"scan-chains: PASS, {len(chains)} chains of {flops} flops, "
          f"each traced from scan_in to scan_out")
    return 0

if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
