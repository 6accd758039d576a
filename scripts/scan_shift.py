#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : trace scan chains, write the shift testbench
# ============================================================================

import argparse
import os
import re
import sys

CHAINS = 9
HCLK_CHAIN = 8
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
KIT_MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}
        self.connections = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_netlist(path, modules):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    tokens = TOKEN.findall(text)
    position = 0
    module = None

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            width = int(token.split("'")[0])
            return [token] if width == 1 else [token] * width
        name = token[1:] if token.startswith("\\") else token
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        return module.bits(name)

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            bits = None
            if words and words[0] == "[":
                bits = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = word[1:] if word.startswith("\\") else word
                if bits:
                    module.ranges[name] = bits
                if token != "wire":
                    module.ports.append(name)
                    module.directions[name] = token
            position = end + 1
        elif token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            for target, source in zip(left, right):
                module.assigns[target] = source
        else:
            cell = token
            name = tokens[position + 1]
            name = name[1:] if name.startswith("\\") else name
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                pins[pin] = expression()
                position += 1
            position += 2
            module.instances[name] = (cell, pins)
    return modules


def index_connections(module, modules):
    """Lists for each net the (instance, pin bit, is output) of its pins."""
    for name, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        for pin, nets in pins.items():
            if child is not None:
                bits = child.bits(pin)
                output = child.directions.get(pin) == "output"
            else:
                bits = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                output = pin in CELL_OUTPUTS
            for bit, net in zip(bits, nets):
                module.connections.setdefault(net, []).append((name, bit, output))


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def driver(module, net):
    for instance, pin, output in module.connections.get(net, []):
        if output:
            return instance, pin
    if net in module.assigns:
        return None, module.assigns[net]
    return None, None


def clock_root(module, net):
    """Port that feeds a clock pin, through clock gates and buffers."""
    inversions = 0
    for _ in range(256):
        if module.directions.get(net.split("[")[0]) == "input":
            return net, inversions % 2
        instance, pin = driver(module, net)
        if instance is None:
            if pin is None:
                return None, 0
            net = pin
            continue
        cell, pins = module.instances[instance]
        if cell.startswith("ICG"):
            net = pins["CLK"][0]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"][0]
        elif cell.startswith("INV"):
            net = pins["A"][0]
            inversions += 1
        else:
            return None, 0
    return None, 0


def trace_chain(module, chain, partitions):
    """Walks a chain from scan_out back to scan_in. Returns its flops at this
    level, its length in cycles and its count of inversions modulo 2."""
    expected_clock = "hclk" if chain == HCLK_CHAIN else "core_clk"
    net = f"scan_out[{chain}]"
    flops = []
    cycles = 0
    parity = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            raise ChainError(f"chain {chain}: loop at net {net}")
        seen.add(net)
        instance, pin = driver(module, net)
        if instance is None:
            if pin is None:
                raise ChainError(f"chain {chain}: net {net} has no driver")
            net = pin
            continue
        cell, pins = module.instances[instance]
        if cell.startswith("SDFH") and pin == "QN":
            root = clock_root(module, pins["CLK"][0])
            if root != (expected_clock, 0):
                raise ChainError(f"chain {chain}: {instance} is clocked from {root[0]}, not {expected_clock}")
            flops.append(instance)
            cycles += 1
            parity ^= 1
            net = pins["SI"][0]
        elif cell.startswith("DLL") and pin == "Q":
            root = clock_root(module, pins["CLK"][0])
            if root != (expected_clock, 0):
                raise ChainError(f"chain {chain}: lockup latch {instance} is clocked from {root[0]}, not {expected_clock}")
            net = pins["D"][0]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"][0]
        elif cell.startswith("INV"):
            parity ^= 1
            net = pins["A"][0]
        elif cell in partitions and pin == f"scan_out[{chain}]":
            child, child_chains = partitions[cell]
            length, inner_parity = child_chains[chain]
            cycles += length
            parity ^= inner_parity
            bits = child.bits("scan_in")
            net = pins["scan_in"][bits.index(f"scan_in[{chain}]")]
        else:
            raise ChainError(f"chain {chain}: net {net} is driven by {cell} {instance}/{pin}")
    flops.reverse()
    return flops, cycles, parity


def trace_module(module, partitions):
    chains = []
    for chain in range(CHAINS):
        chains.append(trace_chain(module, chain, partitions))
    on_chain = {}
    for chain, (flops, _, _) in enumerate(chains):
        for flop in flops:
            if flop in on_chain:
                raise ChainError(f"{flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
    scan_flops = [name for name, (cell, _) in module.instances.items() if cell.startswith("SDFH")]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        raise ChainError(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return chains


# ----------------------------------------------------------------------------
# Fault insertion
# ----------------------------------------------------------------------------
def read_fault(path):
    fault = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in ("chain", "flop", "si"):
                raise ChainError(f"{path}: cannot read line '{line.strip()}'")
            fault[words[0]] = words[1]
    if set(fault) != {"chain", "flop", "si"}:
        raise ChainError(f"{path}: needs chain, flop and si")
    return fault


def break_link(netlist, out_path, flop_name, value):
    """Copies the netlist with one flop's SI pin on a constant."""
    with open(netlist) as handle:
        text = handle.read()
    if re.fullmatch(r"[A-Za-z_]\w*", flop_name):
        written = flop_name
    else:
        written = "\\" + flop_name
    found = re.search(r"(?m)^\s*\S+\s+" + re.escape(written) + r"\s+\(", text)
    if found is None:
        raise ChainError(f"no instance {flop_name} in {netlist}")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.SI\([^()]*\)", f".SI({value})", statement)
    if count != 1:
        raise ChainError(f"{flop_name} has no single SI pin")
    with open(out_path, "w") as handle:
        handle.write(text[:start] + changed + text[end:])


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def write_cell_models(kit_dir, project_models, out_path):
    """The kit's RVT models, copied under the LVT and SLVT names as well."""
    defined = set()
    for path in project_models:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    unit = re.compile(r"(`celldefine\s*)?\b(module|primitive)\s+(\w+).*?\bend\2\b(\s*`endcelldefine)?", re.S)
    with open(out_path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for name in KIT_MODEL_FILES:
            with open(os.path.join(kit_dir, name)) as handle:
                text = COMMENT.sub(" ", handle.read())
            for match in unit.finditer(text):
                kind, module = match.group(2), match.group(3)
                body = match.group(0)
                names = [module]
                if kind == "module" and module.endswith("_ASAP7_75t_R"):
                    names += [module.replace("_ASAP7_75t_R", suffix) for suffix in VT_SUFFIXES]

                # a project model replaces one flavour, and the kit's serves the rest
                for name in names:
                    if name in defined:
                        continue
                    defined.add(name)
                    out.write(body.replace(module, name) + "\n")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_dut(module, chains, out_path):
    driven = {"core_clk", "hclk", "scan_en", "scan_mode", "scan_in"}
    lines = []
    for port in module.ports:
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        if module.directions[port] == "input":
            if port in driven:
                lines.append(f"logic {width}{port};")
            else:
                lines.append(f"logic {width}{port} = '1;" if port.endswith("_n") or port == "hresetn" else f"logic {width}{port} = '0;")
        else:
            lines.append(f"wire  {width}{port};")
    lines.append("")
    lines.append(f"localparam int CHAIN_CYCLES [{CHAINS}] = '{{{', '.join(str(c[1]) for c in chains)}}};")
    lines.append(f"localparam bit CHAIN_PARITY [{CHAINS}] = '{{{', '.join(str(c[2]) for c in chains)}}};")
    lines.append("")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines.append(");")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--fault")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    partition_modules = {}
    partitions = {}
    try:
        if args.partition_netlist:
            read_netlist(args.partition_netlist, partition_modules)
            for name, child in partition_modules.items():
                index_connections(child, partition_modules)
                traced = trace_module(child, {})
                partitions[name] = (child, [(cycles, parity) for _, cycles, parity in traced])
                for chain, (flops, cycles, parity) in enumerate(traced):
                    print(f"{name} chain {chain}: {cycles} flops")
        modules = read_netlist(args.netlist, {})
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in {args.netlist}")
        top = modules[args.top]
        index_connections(top, {**modules, **partition_modules})
        chains = trace_module(top, partitions)
    except ChainError as error:
        print(f"SCAN FAIL {error}")
        return 1
    for chain, (flops, cycles, parity) in enumerate(chains):
        print(f"{args.top} chain {chain}: {len(flops)} flops at this level, shifts in {cycles} cycles")

    netlist = os.path.abspath(args.netlist)
    if args.fault:
        try:
            fault = read_fault(args.fault)
            flops = chains[int(fault["chain"])][0]
            victim = flops[int(fault["flop"])]
            netlist = os.path.abspath(os.path.join(args.out, "faulted.v"))
            break_link(args.netlist, netlist, victim, fault["si"])
        except (ChainError, IndexError, ValueError) as error:
            print(f"SCAN FAIL fault case: {error}")
            return 1
        print(f"fault: SI of {victim} (chain {fault['chain']}, flop {fault['flop']}) on {fault['si']}")

    cells = os.path.join(args.out, "cells.v")
    write_cell_models(args.kit_models, args.models, cells)
    write_dut(top, chains, os.path.join(args.out, "scan_shift_dut.svh"))
    sources = [os.path.abspath(m) for m in args.models] + [netlist]
    if args.partition_netlist:
        sources.append(os.path.abspath(args.partition_netlist))
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write(f"-v {os.path.abspath(cells)}\n")
        out.write("\n".join(sources) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
