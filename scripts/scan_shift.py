#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace and shift simulation
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

KIT_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
HERE = os.path.dirname(os.path.abspath(__file__))

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\S")
MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)


class Failure(Exception):
    pass


# ---------------------------------------------------------------- netlist
class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}


def parse_connection(tokens, module, width):
    if not tokens:
        return []
    if tokens[0] == "{":
        return [token for token in tokens[1:-1] if token != ","]
    name = tokens[0]
    if name in module.widths and width > 1:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def parse_instance(statement, module, library):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 3 or tokens[2] != "(":
        raise Failure(f"unparsed statement in {module.name}: {statement[:80]}")
    cell = tokens[0]
    instance = tokens[1]
    pins = {}
    position = 3
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        depth = 0
        start = position + 3
        end = start
        while tokens[end] != ")" or depth:
            depth += {"{": 1, "}": -1}.get(tokens[end], 0)
            end += 1
        width = library.get(cell, {}).get(pin, 1)
        bits = parse_connection(tokens[start:end], module, width)
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for index, net in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = net
        position = end + 1
        if tokens[position] == ",":
            position += 1
    module.cells[instance] = cell
    module.pins[instance] = pins
    for pin, net in pins.items():
        base = pin.split("[")[0]
        direction = library.get(cell, {}).get("@" + base)
        if direction == "output" or (direction is None and base in OUTPUT_PINS):
            module.drivers[net] = (instance, pin)


def parse_netlist(path, library):
    if not os.path.isfile(path):
        raise Failure(f"missing netlist {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    for match in MODULE.finditer(text):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        module.directions[name] = kind
                continue
            if statement.startswith("assign "):
                left, right = statement[7:].split("=")
                module.aliases[left.strip()] = right.strip()
                continue
            parse_instance(statement, module, library)
        modules[module.name] = module
    if not modules:
        raise Failure(f"no module in {path}")
    return modules


def port_library(module):
    entry = {}
    for name, direction in module.directions.items():
        entry["@" + name] = direction
        if name in module.widths:
            high, low = module.widths[name]
            entry[name] = abs(high - low) + 1
    return entry


# ---------------------------------------------------------------- chain trace
# Whether a net is a port, or a buffered copy of it.
def from_port(module, net, port):
    seen = set()
    while net and net not in seen:
        seen.add(net)
        if net == port:
            return True
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if net not in module.drivers:
            return False
        instance, pin = module.drivers[net]
        if not (re.match(r"BUF|HB", module.cells[instance]) and pin == "Y"):
            return False
        net = module.pins[instance].get("A", "")
    return False


# Walk back from scan_out[k] through flops (QN to SI), buffers, inverters and
# the output gates that hold it low outside shift, and through a tile
# instance by its own traced chain, to scan_in[k].
def trace_chain(module, chain, tile_chains):
    net = f"scan_out[{chain}]"
    net = module.aliases.get(net, net)
    length = 0
    parity = 0
    flops = []
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            return length, parity, flops, None
        if net.startswith("scan_in["):
            return length, parity, flops, f"reaches {net}"
        if net in seen:
            return length, parity, flops, f"loops at {net}"
        seen.add(net)
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if net not in module.drivers:
            return length, parity, flops, f"net {net} has no driver"
        instance, pin = module.drivers[net]
        cell = module.cells[instance]
        pins = module.pins[instance]
        if cell.startswith("SDFH") and pin == "QN":
            length += 1
            parity ^= 1
            flops.append(instance)
            net = pins.get("SI", "")
        elif re.match(r"(CK)?INV", cell) and pin == "Y":
            parity ^= 1
            net = pins.get("A", "")
        elif re.match(r"BUF|HB", cell) and pin == "Y":
            net = pins.get("A", "")
        elif re.match(r"AND2", cell) and pin == "Y" and from_port(module, pins.get("B", ""), "scan_en"):
            net = pins.get("A", "")
        elif re.match(r"AND2", cell) and pin == "Y" and from_port(module, pins.get("A", ""), "scan_en"):
            net = pins.get("B", "")
        elif cell in tile_chains and pin.startswith("scan_out["):
            inner = int(pin[9:-1])
            inner_length, inner_parity, _, fault = tile_chains[cell][inner]
            if fault:
                return length, parity, flops, f"{instance} chain {inner} {fault}"
            length += inner_length
            parity ^= inner_parity
            flops.append(f"{instance}/chain{inner}")
            net = pins.get(f"scan_in[{inner}]", "")
        else:
            return length, parity, flops, f"net {net} driven by {cell} {instance}.{pin}"
        if not net or "'" in net:
            return length, parity, flops, f"{flops[-1] if flops else instance} shifts from constant {net or 'open'}"


def trace_module(module, tile_chains):
    if "scan_out" not in module.widths:
        raise Failure(f"{module.name} has no scan_out bus")
    high, low = module.widths["scan_out"]
    count = abs(high - low) + 1
    return [trace_chain(module, chain, tile_chains) for chain in range(count)]


# ---------------------------------------------------------------- cell models
def cell_models(work):
    models = os.path.join(work, "cells.v")
    if os.path.isfile(models):
        return models
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{KIT_LIBERTY}/asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                raise Failure(f"no {group} {flavour} Liberty in {KIT_LIBERTY}")
            files.append(found[0])
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(files)}; write_verilog -noattr {models}.part"
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))
    os.replace(models + ".part", models)
    return models


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))


# Cells that have no Liberty function get an empty model when every
# instance of them is unconnected (taps, fill and decaps).
def physical_models(modules, known, path):
    used = {}
    for module in modules:
        for instance, cell in module.cells.items():
            used.setdefault(cell, 0)
            used[cell] += len(module.pins[instance])
    missing = sorted(cell for cell in used if cell not in known)
    connected = [cell for cell in missing if used[cell]]
    if connected:
        raise Failure(f"no model for {', '.join(connected)}")
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: empty physical cells\n")
        for cell in missing:
            handle.write(f"module {cell};\nendmodule\n")


# ---------------------------------------------------------------- simulation
def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        raise Failure(f"{command[0]} failed, see {log}")


def simulate(arguments, sources, chains, cycles, work):
    defines = [f"-DSCAN_TOP={arguments.top}", f"-DSCAN_CHAINS={chains}", f"-DSCAN_CYCLES={cycles}"]
    bench = os.path.join(HERE, "scan_shift_tb.sv")
    trace = os.path.join(work, "shift.txt")
    if arguments.simulator == "icarus":
        binary = os.path.join(work, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", *defines, *sources, bench],
            os.path.join(work, "compile.log"))
        command = ["vvp", "-n", binary]
    else:
        # Verilator is two-state, so every flop starts at a random value.
        objects = os.path.join(work, "obj")
        run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--top-module", "scan_shift_tb",
             "--Mdir", objects, *defines, os.path.join(HERE, "scan_shift.vlt"), *sources, bench], os.path.join(work, "compile.log"))
        command = [os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    run([*command, f"+seed={arguments.seed}", f"+trace={trace}"], os.path.join(work, "simulate.log"))
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    with open(trace) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
                raise Failure(f"unparsed simulation line: {line.strip()}")
            for chain in range(chains):
                inputs[chain].append(fields[0][chains - 1 - chain])
                outputs[chain].append(fields[1][chains - 1 - chain].lower())
    if len(inputs[0]) != cycles:
        raise Failure(f"simulation gave {len(inputs[0])} of {cycles} cycles")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


# A latency d and parity p fit when every output from cycle d on equals the
# input d cycles earlier, inverted when p is 1. At least 64 cycles must fit.
def measured_shift(stimulus, response):
    inverted = stimulus.translate(str.maketrans("01", "10"))
    fits = []
    for delay in range(len(stimulus) - 64):
        if response[delay:] == stimulus[:len(stimulus) - delay]:
            fits.append((delay, 0))
        if response[delay:] == inverted[:len(stimulus) - delay]:
            fits.append((delay, 1))
    return fits


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--models-only", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        models = cell_models(os.path.dirname(os.path.abspath(arguments.work)))
        own_models = os.path.join(HERE, "scan_shift_cells.v")
        known = module_names(models) | module_names(own_models)

        library = {}
        modules = []
        tile_chains = {}
        sources = [models, own_models]
        if arguments.tile_netlist:
            tile = parse_netlist(arguments.tile_netlist, library)["zcull_tile"]
            tile_chains["zcull_tile"] = trace_module(tile, {})
            library["zcull_tile"] = port_library(tile)
            modules.append(tile)
            sources.append(arguments.tile_netlist)
        parsed = parse_netlist(arguments.netlist, library)
        if arguments.top not in parsed:
            raise Failure(f"no module {arguments.top} in {arguments.netlist}")
        top = parsed[arguments.top]
        modules.append(top)
        sources.append(arguments.netlist)
        known |= set(tile_chains)

        physical = os.path.join(arguments.work, "physical.v")
        physical_models(modules, known, physical)
        sources.append(physical)
        if arguments.models_only:
            print(" ".join(sources))
            return 0

        # ---------------------------------------------------------------- trace
        traced = trace_module(top, tile_chains)
        chains = len(traced)
        if chains == 0:
            raise Failure("no scan chain found")
        scan_flops = sum(1 for cell in top.cells.values() if cell.startswith("SDFH"))
        on_chains = sum(1 for chain in traced for flop in chain[2] if "/" not in flop)
        longest = max(chain[0] for chain in traced)

        # ---------------------------------------------------------------- shift
        cycles = 2 * longest + 256
        stimulus, response = simulate(arguments, sources, chains, cycles, arguments.work)
    except Failure as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    # ---------------------------------------------------------------- verdict
    failures = 0
    print(f"{'chain':<12} {'length':>7} {'parity':>7} {'shift':>7}  result")
    for chain, (length, parity, _, fault) in enumerate(traced):
        fits = measured_shift(stimulus[chain], response[chain])
        shift = ",".join(f"{delay}{'i' if inverted else ''}" for delay, inverted in fits) or "none"
        ok = fault is None and fits == [(length, parity)]
        failures += not ok
        note = "" if ok else f"  ({fault or 'simulated shift differs from trace'})"
        print(f"scan_in[{chain}]".ljust(12) + f" {length:>7} {parity:>7} {shift:>7}  {'PASS' if ok else 'FAIL'}{note}")
    print(f"scan flops on chains {on_chains} of {scan_flops} in {arguments.top}")
    if on_chains != scan_flops:
        failures += 1
    print(f"pattern of {cycles} bits, longest chain {longest}")
    print("SCAN SHIFT PASS" if failures == 0 else "SCAN SHIFT FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
