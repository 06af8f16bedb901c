#!/usr/bin/env python3
"""Scan shift simulation of a netlist after scan insertion."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TEMPLATE = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tb" / "scan" / "sg13g2_slgcp_1.v"

CELL_LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = "sg13g2_sram/verilog"

PERIOD_NS = 50
DOMAINS = ["clk", "pclk", "tck"]

# Chains 0 to 31 of the top are the partitions', 32 to 37 its own
TOP_CHAIN_CLOCKS = ["clk"] * 36 + ["pclk", "tck"]

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])\w+$")


class TraceError(Exception):
    pass


# Structural Verilog as OpenROAD writes it

TOKEN = re.compile(r"\s*(?:(\\\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S))")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        escaped, constant, name, number, symbol = match.groups()
        if escaped:
            yield escaped
        elif constant:
            yield constant
        elif name:
            yield name
        elif number:
            yield number
        else:
            yield symbol


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.drivers = {}


class Netlist:
    """Modules of one or more netlists, with the port directions of every cell."""

    def __init__(self, cell_ports):
        self.modules = {}
        self.cell_ports = cell_ports

    def read(self, path):
        text = Path(path).read_text()
        stream = list(tokens(text))
        index = 0
        while index < len(stream):
            if stream[index] == "module":
                index = self.read_module(stream, index + 1)
            else:
                index += 1

    def read_module(self, stream, index):
        module = Module(stream[index])
        self.modules[module.name] = module
        while stream[index] != ";":
            index += 1
        index += 1

        while stream[index] != "endmodule":
            word = stream[index]
            end = stream.index(";", index)
            statement = stream[index:end]
            if word in ("input", "output", "inout"):
                width, names = None, statement[1:]
                if names[0] == "[":
                    width = abs(int(names[1]) - int(names[3])) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        module.ports[name] = word
                        module.widths[name] = width
            elif word == "assign":
                module.alias[net_name(statement[1:statement.index("=")])] = \
                    net_name(statement[statement.index("=") + 1:])
            elif word not in ("wire", "supply0", "supply1", "tri"):
                self.read_instance(module, statement)
            index = end + 1
        return index + 1

    def read_instance(self, module, statement):
        cell, name = statement[0], statement[1]
        if name == "#":
            raise TraceError(f"parameters on {cell} are not supported")
        connections = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise TraceError(f"unexpected {statement[position]} in instance {name}")
            pin = statement[position + 1]
            depth, close = 0, position + 2
            while True:
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            connections[pin] = expression_bits(statement[position + 3:close])
            position = close + 1
        module.instances[name] = (cell, connections)

    def link(self):
        """Pins by bit, and the driver of every net, from the cells' and modules' ports."""
        for module in self.modules.values():
            for name, (cell, expressions) in module.instances.items():
                directions = self.directions(cell)
                widths = self.modules[cell].widths if cell in self.modules else {}
                connections = {}
                for pin, bits in expressions.items():
                    if len(bits) == 1 and widths.get(pin) is None:
                        connections[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                module.instances[name] = (cell, connections)
                for pin, net in connections.items():
                    base = pin.split("[")[0]
                    if base not in directions:
                        raise TraceError(f"{cell} has no pin {base} ({name} in {module.name})")
                    if directions[base] == "output" and not net.startswith("1'b"):
                        if net in module.drivers:
                            raise TraceError(f"{net} in {module.name} has two drivers")
                        module.drivers[net] = (name, pin)

    def directions(self, cell):
        if cell in self.modules:
            return self.modules[cell].ports
        if cell in self.cell_ports:
            return self.cell_ports[cell]
        raise TraceError(f"no model of {cell}")


def net_name(parts):
    if len(parts) == 4 and parts[1] == "[":
        return f"{parts[0]}[{parts[2]}]"
    if len(parts) == 1:
        return parts[0]
    raise TraceError(f"cannot read net {''.join(parts)}")


def expression_bits(parts):
    if not parts:
        return []
    if parts[0] == "{":
        bits, item = [], []
        for part in parts[1:-1] + [","]:
            if part == ",":
                bits += expression_bits(item)
                item = []
            else:
                item.append(part)
        return bits
    if "'" in parts[0]:
        return constant_bits(parts[0])
    if len(parts) == 6 and parts[1] == "[" and parts[3] == ":":
        high, low = int(parts[2]), int(parts[4])
        step = -1 if high >= low else 1
        return [f"{parts[0]}[{bit}]" for bit in range(high, low + step, step)]
    return [net_name(parts)]


def model_ports(paths):
    """Port directions of the cell and memory models, from their declarations."""
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]*);")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            directions = ports.setdefault(match.group(1), {})
            for item in declaration.finditer(match.group(2)):
                for name in item.group(2).split(","):
                    directions[name.strip()] = item.group(1)
    return ports


# Chains and clocks

def pin_net(module, name, pin):
    net = module.instances[name][1].get(pin)
    if net is None:
        raise TraceError(f"{pin} of {name} in {module.name} is open")
    return net


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.start = None
        self.clocks = set()
        self.parts = []
        self.problems = []


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cache = {}

    def source(self, module, net, through_gates=False):
        """Walk back from a net through buffers and inverters (and clock gates)."""
        inversions = 0
        for _ in range(1000):
            while net in module.alias:
                net = module.alias[net]
            if net.startswith("1'b"):
                return ("constant", net, inversions)
            if module.ports.get(net.split("[")[0]) == "input":
                return ("port", net, inversions)
            if net not in module.drivers:
                return ("undriven", net, inversions)
            name, pin = module.drivers[net]
            cell = module.instances[name][0]
            if BUFFER.match(cell):
                net = pin_net(module, name, "A")
            elif INVERTER.match(cell):
                net = pin_net(module, name, "A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                net = pin_net(module, name, "CLK")
            else:
                return ("pin", (name, pin), inversions)
        return ("loop", net, inversions)

    def chain(self, module, index, prefix="", chain=None):
        """Chain from scan_out[index] of a module back to its scan input."""
        chain = chain or Chain(index)
        net = f"scan_out[{index}]"
        reader = f"{prefix}{net}"
        seen = set()
        while True:
            kind, where, inversions = self.source(module, net)
            chain.inversions += inversions
            if kind == "port":
                chain.start = where
                break
            if kind != "pin":
                raise TraceError(f"{reader} is {kind} ({where}), {len(chain.flops)} flops from the scan output")
            name, pin = where
            cell = module.instances[name][0]
            if name in seen:
                raise TraceError(f"{prefix}{name} is reached twice")
            seen.add(name)
            if cell in self.netlist.modules:
                child = self.netlist.modules[cell]
                inner_index = int(pin.split("[")[1].rstrip("]")) if pin.startswith("scan_out[") else -1
                if inner_index < 0:
                    raise TraceError(f"{net} is driven by {prefix}{name}.{pin}, not a scan output")
                chain.parts.append(f"{name} {pin}")
                start = self.chain(child, inner_index, f"{prefix}{name}.", chain).start
                if start != f"scan_in[{inner_index}]":
                    raise TraceError(f"{name}.{pin} leads to {start}")
                net = pin_net(module, name, start)
                reader = f"{prefix}{name}.{start}"
            elif SCAN_FLOP.match(cell) and pin == "Q":
                chain.flops.append((module, prefix, name))
                net = pin_net(module, name, "SCD")
                reader = f"SCD of {prefix}{name}"
            else:
                raise TraceError(f"{net} is driven by {cell} {prefix}{name}.{pin}, not a scan flop")
        return chain

    def clock(self, module, net, path):
        """Top-level clock port behind a net, given the instances above the module."""
        key = (id(module), net, tuple(name for _, name in path))
        if key in self.clock_cache:
            return self.clock_cache[key]
        kind, where, _ = self.source(module, net, through_gates=True)
        if kind == "port" and path:
            parent, name = path[-1]
            result = self.clock(parent, pin_net(parent, name, where), path[:-1])
        elif kind == "port":
            result = where
        else:
            result = f"{kind} {where}"
        self.clock_cache[key] = result
        return result


def instance_paths(netlist, module, path=()):
    """Each module under the top, with the (parent, instance) pairs above it."""
    for name, (cell, _) in module.instances.items():
        if cell in netlist.modules:
            yield from instance_paths(netlist, netlist.modules[cell], path + ((module, name),))
    yield module, path


def sequential_cells(netlist, top):
    scan, other = [], []
    for module, path in instance_paths(netlist, top):
        prefix = "".join(name + "." for _, name in path)
        for name, (cell, _) in module.instances.items():
            if SCAN_FLOP.match(cell):
                scan.append(prefix + name)
            elif SEQUENTIAL.match(cell):
                other.append(prefix + name)
    return scan, other


def module_path(netlist, top, prefix):
    path, module = [], top
    for name in [part for part in prefix.split(".") if part]:
        path.append((module, name))
        module = netlist.modules[module.instances[name][0]]
    return path


def trace_chains(netlist, top, count, expected_clocks, partitions):
    tracer = Tracer(netlist)
    chains = []
    for index in range(count):
        chain = Chain(index)
        try:
            tracer.chain(top, index, chain=chain)
        except TraceError as error:
            chain.problems.append(f"cannot be traced: {error}")
            chains.append(chain)
            continue
        if chain.start != f"scan_in[{index}]":
            chain.problems.append(f"starts at {chain.start}")
        if not chain.flops:
            chain.problems.append("holds no flop")
        paths = {}
        for module, prefix, name in chain.flops:
            if prefix not in paths:
                paths[prefix] = module_path(netlist, top, prefix)
            clock = tracer.clock(module, pin_net(module, name, "CLK"), paths[prefix])
            chain.clocks.add(clock)
        partition = f"u_ant{index // 8} scan_out[{index % 8}]"
        if partitions and index < 32 and chain.parts != [partition]:
            chain.problems.append(f"does not pass through {partition}")
        elif chain.parts and not (partitions and index < 32):
            chain.problems.append(f"passes through {', '.join(chain.parts)}")
        if len(chain.clocks) > 1:
            chain.problems.append(f"mixes clocks {', '.join(sorted(chain.clocks))}")
        elif chain.clocks and chain.clocks != {expected_clocks[index]}:
            chain.problems.append(f"runs on {next(iter(chain.clocks))}, not {expected_clocks[index]}")
        chains.append(chain)
    return chains


# Bad inputs

def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, flags=re.M)
    if not match:
        raise TraceError(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.end())


def verilog_net(net):
    return net + " " if net.startswith("\\") else net


def rewire(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + re.escape(pin) + r"\s*\((?:\\\S+\s|[^()\\])*\)",
                          lambda _: f".{pin}({verilog_net(net)})", text[start:end], count=1)
    if count != 1:
        raise TraceError(f"{name} has no pin {pin}")
    return text[:start] + body + text[end:]


def break_netlist(text, netlist, top, mode):
    """A copy of the netlist with one chain or the reset bypass broken."""
    if mode == "reset":
        stages = [name for name, (cell, _) in top.instances.items()
                  if SCAN_FLOP.match(cell) and name.startswith("\\u_reset_pipeline.")]
        partitions = [name for name, (cell, _) in top.instances.items() if cell in netlist.modules]
        if not partitions:
            raise TraceError("no partition to break")
        moved = []
        for name in partitions:
            # Each partition's own last stage, or the one shared by all four
            antenna = re.search(r"(\d+)$", name).group(1)
            own = [stage for stage in stages if f".g_partition[{antenna}].released" in stage]
            shared = [stage for stage in stages if stage.startswith("\\u_reset_pipeline.stage2")]
            stage = own or shared
            if len(stage) != 1:
                raise TraceError(f"no last reset stage for {name}")
            text = rewire(text, name, "rst_n", pin_net(top, stage[0], "Q"))
            moved.append(f"{name} from {stage[0]}")
        return text, "rst_n of " + ", ".join(moved)

    # The first chain with flops of the netlist's own level
    tracer = Tracer(netlist)
    for index in range(top.widths["scan_out"]):
        chain = tracer.chain(top, index)
        own = [(name, top.instances[name][1]) for module, _, name in chain.flops if module is top]
        if len(own) >= 3:
            break
    else:
        raise TraceError("no chain with flops of its own level to break")
    first, second = own[len(own) // 3], own[2 * len(own) // 3]
    if mode == "swap":
        text = rewire(text, first[0], "SCD", second[1]["SCD"])
        text = rewire(text, second[0], "SCD", first[1]["SCD"])
        return text, f"SCD of {first[0]} and {second[0]} swapped in chain {index}"
    if mode == "tie":
        return rewire(text, first[0], "SCD", "1'b0"), f"SCD of {first[0]} tied low in chain {index}"
    if mode == "enable":
        return rewire(text, first[0], "SCE", "1'b0"), f"SCE of {first[0]} tied low in chain {index}"
    raise TraceError(f"unknown break {mode}")


# Patterns and bench

def patterns(count, segment):
    """Runs of zeros and ones, 0101, 0011 and a pseudo-random stretch per chain."""
    streams = []
    for index in range(count):
        generator = random.Random(index + 1)
        segments = [
            [0] * segment,
            [1] * segment,
            [bit % 2 for bit in range(segment)],
            [(bit // 2) % 2 for bit in range(segment)],
            [generator.getrandbits(1) for _ in range(segment)],
        ]
        # Each chain starts at another segment, so some partitions hold ones
        # while the top's reset stages shift zeros.
        order = [(index + step) % len(segments) for step in range(len(segments))]
        streams.append([bit for part in order for bit in segments[part]])
    return streams


def write_bench(top, out, chains, domains, cycles):
    connections = []
    for port in top.ports:
        direction = top.ports[port]
        if port in ("scan_in", "scan_out") or (port in DOMAINS and direction == "input"):
            connections.append(f".{port}({port})")
        elif port in ("rst_n", "presetn", "trst_n", "test_mode", "scan_en"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    text = TEMPLATE.read_text()
    for key, value in (("@MODULE@", top.name), ("@CHAINS@", str(chains)), ("@CYCLES@", str(cycles)),
                       ("@CONNECTIONS@", ",\n    ".join(connections))):
        text = text.replace(key, value)
    (out / "scan_shift_tb.sv").write_text(text)
    with open(out / "domains.mem", "w") as handle:
        for index in range(chains):
            handle.write(f"{domains[index]}\n")


def write_stimulus(out, streams, cycles):
    with open(out / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stream[cycle]) if cycle < len(stream) else "0"
                                 for stream in reversed(streams)) + "\n")


def read_log(path, chains):
    observed = {}
    for line in open(path):
        domain, cycle, value = line.split()
        if len(value) != chains:
            raise TraceError(f"unreadable line in {path}: {line.strip()}")
        observed[(int(domain), int(cycle))] = value[::-1]
    return observed


def compare(chain, stream, observed, domain, cycles):
    """Stream at scan_out after exactly the chain's length in cycles."""
    length = len(chain.flops)
    flip = chain.inversions % 2

    def read(cycle):
        return observed.get((domain, cycle), "x" * (chain.index + 1))[chain.index]

    def delivered(delay):
        return all(read(position + delay) == str(bit ^ flip) for position, bit in enumerate(stream))

    wrong = [position for position, bit in enumerate(stream) if read(position + length) != str(bit ^ flip)]
    if not wrong:
        return None
    first = wrong[0]
    detail = (f"{len(wrong)} of {len(stream)} bits wrong, the first at cycle {first + length} "
              f"(read {read(first + length)}, expected {stream[first] ^ flip})")
    found = [delay for delay in range(cycles - len(stream)) if delay != length and delivered(delay)]
    if found:
        detail += f", the pattern arrives after {found[0]} cycles"
    return detail


def run(command, log, cwd=None, timeout=1800):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise TraceError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise TraceError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-15:]
        raise TraceError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist after scan insertion")
    parser.add_argument("--partition", help="rxfe_antenna netlist for the top's macros")
    parser.add_argument("--top", required=True, choices=["rxfe_antenna", "rxfe_top"])
    parser.add_argument("--out", required=True, help="run folder, emptied first")
    parser.add_argument("--break", dest="broken", choices=["swap", "tie", "enable", "reset"],
                        help="simulate a copy of the netlist with this fault")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    started = time.time()

    # Results go to the terminal and to scan.log in the run folder
    log = open(out / "scan.log", "w")

    def say(line):
        print(line, flush=True)
        log.write(line + "\n")
        log.flush()

    try:
        if not os.environ.get("PDK_ROOT"):
            raise TraceError("PDK_ROOT is not set")
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        netlists = [Path(args.netlist)] + ([Path(args.partition)] if args.top == "rxfe_top" else [])
        if args.top == "rxfe_top" and not args.partition:
            raise TraceError("the top needs --partition")
        for path in netlists + [kit / CELL_LIBERTY, TEMPLATE, CLOCK_GATE_MODEL]:
            if not path.is_file():
                raise TraceError(f"{path} not found")

        # Cell models from Liberty, plus the clock gate that it leaves out
        cells = out / "sg13g2_cells.v"
        script = f"read_liberty -ignore_miss_func {kit / CELL_LIBERTY}; write_verilog -noattr {cells}"
        run(["yosys", "-q", "-p", script], out / "cells.log")

        # Netlists, with the bad copy in place of the named netlist
        text = netlists[0].read_text()
        sources = "".join(path.read_text() for path in netlists)
        memories = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", sources, flags=re.M)))
        models = [cells, CLOCK_GATE_MODEL] + [kit / SRAM_MODELS / f"{name}.v" for name in memories]
        if memories:
            models.append(kit / SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        for path in models:
            if not path.is_file():
                raise TraceError(f"{path} not found")
        netlist = Netlist(model_ports(models))
        for path in netlists:
            netlist.read(path)
        netlist.link()
        if args.top not in netlist.modules:
            raise TraceError(f"no module {args.top} in {args.netlist}")
        top = netlist.modules[args.top]

        if args.broken:
            if args.broken == "reset" and args.top != "rxfe_top":
                raise TraceError("the reset break needs the top")
            text, what = break_netlist(text, netlist, top, args.broken)
            say(f"broken copy: {what}")
            netlists[0] = out / f"{args.top}_broken.v"
            netlists[0].write_text(text)
            netlist = Netlist(netlist.cell_ports)
            for path in netlists:
                netlist.read(path)
            netlist.link()
            top = netlist.modules[args.top]

        count = top.widths.get("scan_out")
        if not count or top.widths.get("scan_in") != count:
            raise TraceError("scan_in and scan_out must be buses of one width")
        expected = TOP_CHAIN_CLOCKS if args.top == "rxfe_top" else ["clk"] * count
        if len(expected) != count:
            raise TraceError(f"{count} chains, the design has {len(expected)}")
        chains = trace_chains(netlist, top, count, expected, args.top == "rxfe_top")
        scan, other = sequential_cells(netlist, top)
        traced = time.time()
    except (TraceError, ValueError, IndexError, KeyError) as error:
        say(f"FAIL {error}")
        say("scan: 0 passed, 1 failed")
        return 1

    say(f"{args.top}: {len(scan)} scan flops, {count} chains, traced in {traced - started:.1f} s")
    longest = max([len(chain.flops) for chain in chains] + [1])
    segment = (longest // 4 + 9) * 4
    streams = patterns(count, segment)
    cycles = len(streams[0]) + longest + 2
    domains = []
    for chain in chains:
        clock = next(iter(chain.clocks)) if len(chain.clocks) == 1 else expected[chain.index]
        domains.append(DOMAINS.index(clock) if clock in DOMAINS else DOMAINS.index(expected[chain.index]))

    # Build and run the bench
    try:
        write_bench(top, out, count, domains, cycles)
        write_stimulus(out, streams, cycles)
        # Verilator's scoped DFG pass takes minutes on the flat top, and the
        # model runs in well under a second, so that pass is off and the C++
        # is compiled with little optimization.
        command = ["verilator", "--binary", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
                   "-fno-dfg-scoped", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "scan_shift_tb", "--Mdir", str(out / "obj"),
                   str(out / "scan_shift_tb.sv")] + [str(path) for path in netlists + models]
        run(command, out / "build.log")
        built = time.time()
        run([str(out / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
            out / "sim.log", cwd=out)
        simulated = time.time()
        observed = read_log(out / "scan_out.log", count)
    except TraceError as error:
        say(f"FAIL {error}")
        say(f"scan: 0 passed, {count} failed")
        return 1
    say(f"patterns of {len(streams[0])} bits over {cycles} cycles at {PERIOD_NS} ns, "
          f"build {built - traced:.0f} s, simulation {simulated - built:.1f} s")

    # One line a chain
    passed = failed = 0
    for chain in chains:
        problems = list(chain.problems)
        if not any(problem.startswith("cannot") for problem in problems):
            miss = compare(chain, streams[chain.index], observed, domains[chain.index], cycles)
            if miss:
                problems.append(miss)
        clock = ",".join(sorted(chain.clocks)) or "-"
        through = f" via {chain.parts[0]}" if chain.parts else ""
        inverted = f", {chain.inversions} inversions" if chain.inversions else ""
        result = "FAIL" if problems else "PASS"
        length = f"{len(chain.flops):4}" if chain.start else "   -"
        say(f"chain {chain.index:2}  {clock:4}  {length} flops{through}{inverted}  {result}"
              + (f"  {'; '.join(problems)}" if problems else ""))
        if problems:
            failed += 1
        else:
            passed += 1

    # Every flop on exactly one chain
    on_chains = [prefix + name for chain in chains for _, prefix, name in chain.flops]
    unchained = sorted(set(scan) - set(on_chains))
    repeated = len(on_chains) - len(set(on_chains))
    problems = []
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain (first {unchained[0]})")
    if repeated:
        problems.append(f"{repeated} flops on two chains")
    if other:
        problems.append(f"{len(other)} flops without scan (first {other[0]})")
    say(f"coverage  {len(set(on_chains))} of {len(scan)} scan flops on the chains  "
          + ("FAIL  " + "; ".join(problems) if problems else "PASS"))
    if problems:
        failed += 1
    else:
        passed += 1

    say(f"scan: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
