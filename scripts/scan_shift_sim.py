#!/usr/bin/env python3
# Scan shift simulation

import argparse
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import traceback
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests/scan/scan_shift_tb.sv"
STAGES = ["1_synth.v", "2_floorplan.odb", "3_1_gplace.odb", "3_place.odb", "4_cts.odb", "5_route.odb", "6_final.odb"]
NETLIST_STAGES = ["3_place.odb", "4_cts.odb", "5_route.odb", "6_final.odb"]
TILE = "rast_tile"
LEVELS = {"rast_tile": {"chains": 4}, "rast_top": {"chains": 16}}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
THREADS = 4
FAULTS = ("si-reconnect", "scan-enable-low")


class Failure(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


# Show paths relative to the checkout
def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# Netlist choice

# Pick the last up-to-date stage
def newest_database(block, report=say):
    folder = ROOT / "build" / block
    chosen = None
    previous = 0.0
    before = None
    for stage in STAGES:
        path = folder / stage
        if not path.exists():
            break
        mtime = path.stat().st_mtime
        if mtime < previous:
            report(f"{block}: {stage} is older than {before}, so it and later stages are not used")
            break
        previous = mtime
        before = stage
        if stage in NETLIST_STAGES:
            chosen = path
    return chosen


# Find or write a block netlist
def block_netlist(block, work, database=None):
    if database is None:
        database = newest_database(block)
        if database is None:
            raise Failure(f"{block}: no placed database in build/{block} (3_place.odb or later)")
    else:
        database = pathlib.Path(database)
        if not database.is_file():
            raise Failure(f"{block}: no database {database}")
    beside = database.with_suffix(".v")
    if beside.exists() and beside.stat().st_mtime >= database.stat().st_mtime:
        say(f"{block}: using {shown(beside)}, written with {shown(database)}")
        return beside
    netlist = work / f"{block}.v"
    script = work / f"{block}_write.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    say(f"{block}: writing the netlist of {shown(database)}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        raise Failure(f"{block}: write_verilog failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return netlist


# Netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []


def tokens(path):
    text = pathlib.Path(path).read_text()
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            end = text.find("\n", position)
            raise Failure(f"{path}:{line}: unparsed text: {text[position:end if end > 0 else None].strip()[:80]}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


# Split modules into statements
def statements(path):
    current = []
    for kind, value, line in tokens(path):
        if not current and kind == "name" and value == "endmodule":
            yield [(kind, value, line)]
            continue
        current.append((kind, value, line))
        if value == ";" and kind == "symbol":
            yield current
            current = []
    if current:
        raise Failure(f"{path}:{current[0][2]}: statement without an end")


def constant_bits(text):
    width, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        if not all(c in "0123456789abcdef" for c in digits):
            raise Failure(f"constant {text} with unknown digits")
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        digits = format(number, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(path):
        values = [value for _, value, _ in statement]
        line = statement[0][2]
        where = f"{path}:{line}"
        try:
            if values[0] == "module":
                module = Module(values[1])
                modules[module.name] = module
                if values[2] == "(":
                    module.ports = [value for value in values[3:-2] if value != ","]
            elif module is None:
                raise Failure("statement outside a module")
            elif values[0] == "endmodule":
                module = None
            elif values[0] in ("input", "output", "inout", "wire"):
                declare(module, values)
            elif values[0] == "assign":
                equal = values.index("=")
                module.assigns.append((values[1:equal], values[equal + 1:-1]))
            elif len(values) >= 4 and statement[0][0] == "name" and statement[1][0] == "name" and values[2] == "(":
                module.instances.append((values[0], values[1], pin_list(values[3:-2]), line))
            else:
                raise Failure("not a declaration, assignment or instance")
        except (Failure, IndexError, ValueError) as error:
            raise Failure(f"{where}: unparsed statement ({error}): {' '.join(values)[:100]}")
    if module is not None:
        raise Failure(f"{path}: module {module.name} has no endmodule")
    return modules


def declare(module, values):
    kind = values[0]
    rest = values[1:-1]
    span = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        span = (int(rest[1]), int(rest[3]))
        rest = rest[close + 1:]
    for name in rest:
        if name == ",":
            continue
        if name in ("[", "]", ":"):
            raise Failure(f"declaration of {name}")
        if span:
            module.range[name] = span
        if kind != "wire":
            module.direction[name] = kind


# Read named connections
def pin_list(values):
    pins = {}
    index = 0
    while index < len(values):
        if values[index] != "." or values[index + 2] != "(":
            raise Failure("connection not by name")
        pin = values[index + 1]
        depth = 0
        start = index + 3
        index += 2
        while True:
            if values[index] == "(":
                depth += 1
            elif values[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = values[start:index]
        index += 1
        if index < len(values):
            if values[index] != ",":
                raise Failure("connections not separated by commas")
            index += 1
    return pins


# Expand to bits, MSB first
def bits(module, expression):
    if not expression:
        return []
    if expression[0] == "{":
        if expression[-1] != "}":
            raise Failure("open concatenation")
        result = []
        depth = 0
        part = []
        for value in expression[1:-1]:
            if value == "{":
                depth += 1
            elif value == "}":
                depth -= 1
            if value == "," and depth == 0:
                result += bits(module, part)
                part = []
            else:
                part.append(value)
        return result + bits(module, part)
    if "'" in expression[0]:
        if len(expression) != 1:
            raise Failure(f"constant {' '.join(expression)}")
        return constant_bits(expression[0])
    name = expression[0]
    if len(expression) == 1:
        if name in module.range:
            high, low = module.range[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return [f"{name}[{int(expression[2])}]"]
    if len(expression) == 6 and expression[1] == "[" and expression[3] == ":" and expression[5] == "]":
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    raise Failure(f"expression {' '.join(expression)}")


def port_bits(module, port):
    if port in module.range:
        return bits(module, [port])
    return [port]


# Net drivers and loads
class Connectivity:

    def __init__(self, module, pins, modules):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            left_bits = bits(module, left)
            right_bits = bits(module, right)
            if len(left_bits) != len(right_bits):
                raise Failure(f"{module.name}: assignment of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                self.alias[target] = source
        self.driver = {}
        self.pins = {}
        self.outputs = {}
        self.loads = defaultdict(list)
        self.ports = defaultdict(list)
        for cell, name, connections, line in module.instances:
            if cell in pins:
                directions = pins[cell]
                pin_width = {pin: 1 for pin in directions}
            elif cell in modules:
                child = modules[cell]
                directions = child.direction
                pin_width = {pin: len(port_bits(child, pin)) for pin in child.ports}
            else:
                raise Failure(f"{module.name}: cell {cell} of {name} has no model")
            connected = {}
            outputs = {}
            for pin, expression in connections.items():
                if pin not in directions:
                    raise Failure(f"{module.name}:{line}: {cell} has no pin {pin}")
                nets = bits(module, expression)
                if nets and len(nets) != pin_width[pin]:
                    raise Failure(f"{module.name}:{line}: pin {pin} of {name} gets {len(nets)} bits")
                if pin_width[pin] == 1:
                    pin_nets = {pin: nets[0]} if nets else {}
                else:
                    child_bits = port_bits(modules[cell], pin)
                    pin_nets = dict(zip(child_bits, nets))
                for pin_bit, net in pin_nets.items():
                    connected[pin_bit] = net
                    if directions[pin] == "output":
                        self.drive(net, (cell, name, pin_bit))
                        outputs[pin_bit] = self.net(net)
                    else:
                        self.loads[self.net(net)].append((cell, name, pin_bit))
            self.pins[name] = (cell, connected)
            self.outputs[name] = outputs
        for port in module.ports:
            if module.direction.get(port) == "input":
                for net in port_bits(module, port):
                    self.drive(net, ("port", None, net))
            elif module.direction.get(port) == "output":
                for net in port_bits(module, port):
                    self.ports[self.net(net)].append(net)

    def drive(self, net, driver):
        net = self.net(net)
        if net in self.driver:
            raise Failure(f"{self.module.name}: net {net} has two drivers, {self.driver[net][1]} and {driver[1]}")
        self.driver[net] = driver

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


# Chain tracing

# Find scan loads through buffers
def scan_loads(connectivity, net, scan_cells):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in connectivity.ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", None, port, parity))
        for cell, name, pin in connectivity.loads.get(net, []):
            if cell in scan_cells and pin == "SI":
                found.append(("flop", name, pin, parity))
            elif cell == TILE and pin.startswith("scan_in["):
                found.append(("tile", name, pin, parity))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                outputs = list(connectivity.outputs[name].values())
                if len(outputs) != 1:
                    raise Failure(f"{name} ({cell}) has {len(outputs)} outputs")
                pending.append((outputs[0], parity ^ bool(INVERTER.match(cell))))
    return found


def load_name(load):
    kind, name, pin, _ = load
    return pin if kind == "port" else f"{name}/{pin}"


# Trace each chain to scan_out
def trace_chains(module, connectivity, chains, tile_chains, scan_cells):
    results = []
    errors = []
    owner = {}
    for chain in range(chains):
        segments = []
        parity = 0
        last = f"scan_in[{chain}]"
        sources = [(connectivity.net(last), 0)]
        try:
            while True:
                loads = []
                for net, inversion in sources:
                    loads += [(kind, name, pin, path ^ inversion)
                              for kind, name, pin, path in scan_loads(connectivity, net, scan_cells)]
                if not loads:
                    raise Failure("reaches no scan flop, tile scan input or scan output")
                if len(loads) > 1:
                    names = ", ".join(load_name(load) for load in loads[:4])
                    raise Failure(f"forks to {len(loads)} scan loads ({names})")
                kind, name, pin, inversion = loads[0]
                parity ^= inversion
                if kind == "port":
                    if pin != f"scan_out[{chain}]":
                        raise Failure(f"ends at {pin}")
                    break
                key = name if kind == "flop" else f"{name}/{pin}"
                if key in owner:
                    raise Failure(f"reaches {key}, which is already on chain {owner[key]}")
                owner[key] = chain
                last = key
                if kind == "flop":
                    if segments and segments[-1][0] == "flops":
                        segments[-1][1] += 1
                    else:
                        segments.append(["flops", 1])
                    sources = [(net, int(out == "QN")) for out, net in connectivity.outputs[name].items()]
                else:
                    index = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
                    if tile_chains is None:
                        raise Failure(f"reaches {key} with no tile chains traced")
                    length, tile_parity = tile_chains[index]
                    segments.append([f"{name} chain {index}", length])
                    tile_output = connectivity.pins[name][1].get(f"scan_out[{index}]")
                    if tile_output is None:
                        raise Failure(f"{name}/scan_out[{index}] is not connected")
                    sources = [(connectivity.net(tile_output), tile_parity)]
            length = sum(count for _, count in segments)
            results.append({"chain": chain, "length": length, "parity": parity, "segments": segments})
        except Failure as error:
            reason = f"{error}, after {last}"
            errors.append(f"chain {chain}: {reason}")
            results.append({"chain": chain, "length": None, "parity": None, "segments": segments, "reason": reason})
    on_chain = {name for name in owner if "/" not in name}
    return results, errors, on_chain


def describe(result):
    if result["length"] is None:
        return f"broken, {result['reason']}"
    parts = []
    for label, count in result["segments"]:
        parts.append(f"{count} flops" if label == "flops" else f"{label} ({count})")
    parity = "inverted" if result["parity"] else "true"
    return f"{result['length']} flops, output {parity}: " + " + ".join(parts)


# Fault injection

# Find a statement's text span
def statement_span(text, line):
    start = 0
    for _ in range(line - 1):
        start = text.index("\n", start) + 1
    return start, text.index(";", start)


# Break one flop of chain 0
def inject_fault(fault, block, netlist, tile_netlist, work, pins):
    modules = {}
    for path in [tile_netlist, netlist] if tile_netlist else [netlist]:
        modules.update(read_netlist(path))
    module = modules[block]
    connectivity = Connectivity(module, pins, modules)
    scan_cells = {cell for cell, directions in pins.items() if "SI" in directions and "SE" in directions}
    lines = {name: line for _, name, _, line in module.instances}

    # Walk chain 0 to its first tile
    order = []
    net = connectivity.net("scan_in[0]")
    while True:
        loads = scan_loads(connectivity, net, scan_cells)
        if len(loads) != 1 or loads[0][0] != "flop" or loads[0][1] in order:
            break
        order.append(loads[0][1])
        net = next(iter(connectivity.outputs[loads[0][1]].values()))
    if len(order) < 3:
        raise Failure(f"fault {fault}: chain 0 of {block} starts with {len(order)} flops of its own, too few to break")
    victim = order[len(order) // 2]
    before = order[len(order) // 2 - 1]

    # Rewrite one pin of the chosen flop
    text = pathlib.Path(netlist).read_text()
    start, end = statement_span(text, lines[victim])
    if fault == "si-reconnect":
        before_start, before_end = statement_span(text, lines[before])
        source = re.search(r"\.SI\s*\([^()]*\)", text[before_start:before_end])
        if source is None:
            raise Failure(f"fault {fault}: no SI connection of {before} in {netlist}")
        changed, count = re.subn(r"\.SI\s*\([^()]*\)", lambda _: source.group(0), text[start:end])
        note = f"SI of {victim} is reconnected to the SI net of {before}, so the chain forks there"
    else:
        changed, count = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", text[start:end])
        note = f"SE of {victim} is tied low, so it captures D during the shift"
    if count != 1:
        raise Failure(f"fault {fault}: no single pin to change on {victim} in {netlist}")
    faulty = work / f"{block}_{fault}.v"
    faulty.write_text(text[:start] + changed + text[end:])
    say(f"{block}: fault {fault} in {shown(faulty)}: {note}")
    return faulty


# Simulation

def build_verilator(block, tag, chains, netlists, models, work):
    obj = work / f"obj_{tag}"
    binary = obj / "Vscan_shift_tb"
    sources = [TESTBENCH] + [pathlib.Path(n) for n in netlists] + [models]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", f"+define+DUT={block}", f"-GCHAINS={chains}",
               "--threads", "1", "--build-jobs", str(THREADS), "--verilate-jobs", str(THREADS),
               "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2", "--Mdir", str(obj)]

    # Verilate the tile once as a hierarchical block for the die. Flattening the eight tiles keeps
    # Verilator busy for about 17 minutes, while the whole build takes about 3 minutes this way.
    if block != TILE:
        config = work / "tile_block.vlt"
        config.write_text(f'`verilator_config\nhier_block -module "{TILE}"\n')
        command.append("--hierarchical")
        sources.insert(0, config)
    command += [str(source) for source in sources]

    # Build again only when a source or the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    stamp = obj / "sources.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say(f"{block}: Verilator build in {shown(obj)} is up to date")
        return binary
    if obj.exists():
        shutil.rmtree(obj)
    say(f"{block}: building with Verilator ({' '.join(pathlib.Path(n).name for n in netlists)})")
    start = time.time()
    log = work / f"{tag}_build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        raise Failure(f"{block}: Verilator build failed, see {shown(log)}")
    stamp.write_text(digest.hexdigest())
    say(f"{block}: built in {time.time() - start:.0f} s")
    return binary


def build_icarus(block, tag, chains, netlists, models, work):
    binary = work / f"{tag}_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", f"-DDUT={block}",
               f"-Pscan_shift_tb.CHAINS={chains}", str(TESTBENCH)] + [str(n) for n in netlists] + [str(models)]
    say(f"{block}: compiling with Icarus ({' '.join(pathlib.Path(n).name for n in netlists)})")
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    (work / f"{tag}_compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"{block}: Icarus compile failed\n{(result.stdout + result.stderr)[-2000:]}")
    say(f"{block}: compiled in {time.time() - start:.0f} s")
    return binary


def simulate(block, tag, chains, netlists, models, work, longest, simulator):
    flush = longest + 8
    random_cycles = longest + 64
    if simulator == "verilator":
        binary = build_verilator(block, tag, chains, netlists, models, work)
        command = [str(binary), "+verilator+quiet", "+verilator+seed+1", "+verilator+rand+reset+2"]
    else:
        binary = build_icarus(block, tag, chains, netlists, models, work)
        command = ["vvp", "-n", str(binary)]
    say(f"{block}: shifting {3 * flush + random_cycles} cycles")
    log = work / f"{tag}_shift.log"
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command + [f"+flush={flush}", f"+random={random_cycles}"],
                                stdout=output, stderr=subprocess.STDOUT, text=True)
    say(f"{block}: simulated in {time.time() - start:.1f} s ({shown(log)})")
    if result.returncode != 0:
        raise Failure(f"{block}: simulation failed, see {log}")
    return read_shift_log(log, chains)


def read_shift_log(log, chains):
    inputs = []
    outputs = []
    done = False
    for number, line in enumerate(log.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "shift" and len(fields[2]) == chains and len(fields[3]) == chains:
            inputs.append(fields[2][::-1])
            outputs.append(fields[3][::-1])
        elif line.startswith("scan_tb: "):
            done |= line == "scan_tb: done"
        elif re.fullmatch(r"- \S+:\d+: Verilog \$finish", line):
            continue
        else:
            raise Failure(f"{log}:{number}: unparsed line: {line[:100]}")
    if not done or not inputs:
        raise Failure(f"{log}: the simulation did not finish")
    return inputs, outputs


# Measure and compare one chain
# Length and inversion come from the step between the 0 and 1 flushes.
def measure(chain, inputs, outputs):
    stream_in = [cycle[chain] for cycle in inputs]
    stream_out = [cycle[chain] for cycle in outputs]
    if "1" not in stream_in:
        raise Failure("the pattern has no 1")
    step = stream_in.index("1")
    settled = stream_out[step]
    if settled not in "01":
        raise Failure(f"output is {settled} after a flush of {step} cycles, so the chain does not shift")
    length = next((t - step for t in range(step, len(stream_out)) if stream_out[t] != settled), None)
    if length is None:
        raise Failure(f"output stays {settled}, so the chain does not shift")
    parity = int(settled)
    compared = 0
    differing = []
    for t in range(length, len(stream_out)):
        expected = str(int(stream_in[t - length]) ^ parity)
        compared += 1
        if stream_out[t] != expected:
            differing.append(t)
    return {"length": length, "parity": parity, "compared": compared, "differing": differing}


# Level check

def check_level(block, tag, netlists, tile_netlist, work, models, pins, simulator):
    chains = LEVELS[block]["chains"]
    failures = []

    # Read the netlists
    modules = {}
    for netlist in [tile_netlist, netlists[0]] if tile_netlist else netlists:
        say(f"reading {shown(netlist)}")
        modules.update(read_netlist(netlist))
    if block not in modules:
        raise Failure(f"{netlists[0]} holds no module {block}")
    scan_cells = {cell for cell, directions in pins.items() if "SI" in directions and "SE" in directions}
    flop_cells = {cell for cell in pins if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", cell)}

    # Trace the tile chains first when the level holds tiles
    tile_chains = None
    if block != TILE:
        tile = modules.get(TILE)
        if tile is None:
            raise Failure(f"no module {TILE} in {tile_netlist}")
        tile_results, tile_errors, _ = trace_chains(tile, Connectivity(tile, pins, modules), 4, None, scan_cells)
        if tile_errors:
            raise Failure(f"{TILE} netlist: " + "; ".join(tile_errors))
        tile_chains = {r["chain"]: (r["length"], r["parity"]) for r in tile_results}
        say(f"{TILE} chains: " + ", ".join(f"{r['length']}" for r in tile_results))

    # Trace this level's chains
    module = modules[block]
    connectivity = Connectivity(module, pins, modules)
    results, errors, on_chain = trace_chains(module, connectivity, chains, tile_chains, scan_cells)
    failures += errors
    for result in results:
        say(f"{block} chain {result['chain']}: traced {describe(result)}")

    # Check every flop is chained
    flops = [(cell, name) for cell, name, _, _ in module.instances if cell in flop_cells]
    plain = [name for cell, name in flops if cell not in scan_cells]
    loose = [name for cell, name in flops if cell in scan_cells and name not in on_chain]
    say(f"{block}: {len(flops)} flops of its own, {len(flops) - len(plain)} scan flops, {len(on_chain)} on chains")
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops (first {plain[0]})")
    if loose:
        failures.append(f"{len(loose)} scan flops are on no chain (first {loose[0]})")

    # Check each die chain's tile chains
    if block != TILE:
        for result in results:
            chain = result["chain"]
            tile = f"u_tile{chain // 2}"
            expected = [f"{tile} chain {2 * (chain % 2)}", f"{tile} chain {2 * (chain % 2) + 1}"]
            labels = [label for label, _ in result["segments"] if label != "flops"]
            if result["length"] is not None and labels != expected:
                failures.append(f"chain {chain} runs through {' + '.join(labels) or 'no tile'}, not {' + '.join(expected)}")

    # Stop on an unstitched level
    if flops and len(plain) == len(flops):
        failures.append("no flop of the level is a scan flop, so its chains are not stitched")
        return failures, {}

    # Simulate the shift
    known = [r["length"] for r in results if r["length"] is not None]
    longest = max(known) if known else max(len(on_chain), 64)
    inputs, outputs = simulate(block, tag, chains, netlists + ([tile_netlist] if tile_netlist else []), models, work,
                               longest, simulator)
    say(f"{block}: {len(inputs)} cycles shifted through {chains} chains")

    # Compare outputs with delayed inputs
    measured = {}
    for result in results:
        chain = result["chain"]
        try:
            shift = measure(chain, inputs, outputs)
        except Failure as error:
            failures.append(f"chain {chain} in simulation: {error}")
            say(f"{block} chain {chain}: FAIL, does not shift ({error})")
            continue
        length = shift["length"]
        inverted = "inverted" if shift["parity"] else "true"
        faults = []
        if result["length"] is None:
            faults.append("not traced")
        elif (length, shift["parity"]) != (result["length"], result["parity"]):
            faults.append(f"traced as {result['length']} flops, output {'inverted' if result['parity'] else 'true'}")
        if shift["differing"]:
            faults.append(f"{len(shift['differing'])} of {shift['compared']} bits differ, first at cycle {shift['differing'][0]}")
        counts = f"{length} flops, output {inverted}, {shift['compared']} bits compared"
        if faults:
            failures.append(f"chain {chain} shifts in {length} cycles ({inverted}): " + "; ".join(faults))
            say(f"{block} chain {chain}: FAIL, {counts}, " + "; ".join(faults))
        else:
            measured[chain] = length
            say(f"{block} chain {chain}: pass, {counts}, none differ, as traced")

    # Check the balance
    if len(measured) == chains:
        fewest, most = min(measured.values()), max(measured.values())
        if block == TILE:
            balanced = most - fewest <= 1
            rule = "within one flop"
        else:
            balanced = most - fewest <= 0.01 * most
            rule = "within 1%"
        say(f"{block}: chains of {fewest} to {most} flops, {'' if balanced else 'not '}{rule}")
        if not balanced:
            failures.append(f"chains of {fewest} to {most} flops are not {rule} of each other")
    return failures, measured


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a block's netlist")
    parser.add_argument("--block", default=TILE, choices=sorted(LEVELS))
    parser.add_argument("--database", help="database of the block (default: its newest stage in build/)")
    parser.add_argument("--tile-database", help="database of rast_tile for the die (default: its newest stage in build/)")
    parser.add_argument("--netlist", help="gate netlist of the block, in place of a database")
    parser.add_argument("--tile-netlist", help="gate netlist of rast_tile for the die, in place of a database")
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"],
                        help="verilator (two-state, fast) or icarus (four-state, hours on the die)")
    parser.add_argument("--fault", choices=FAULTS,
                        help="break one flop of chain 0 in a copy of the block's netlist (the check must then fail)")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan"), help="folder for generated files")
    args = parser.parse_args()
    work = pathlib.Path(args.work) / args.block
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        # Write the cell models
        cycle = args.simulator == "verilator"
        models = work.parent / ("asap7_cells_cycle.v" if cycle else "asap7_cells.v")
        count = cell_models.build(models, cycle)
        say(f"{count} cell models in {shown(models)}")
        pins = cell_models.cell_pins(models)

        # Find the netlists
        if args.netlist and args.database:
            raise Failure("give either --netlist or --database")
        if args.netlist:
            netlist = pathlib.Path(args.netlist)
            if not netlist.exists():
                raise Failure(f"no netlist {netlist}")
        else:
            netlist = block_netlist(args.block, work, args.database)
        tile_netlist = None
        if args.block != TILE:
            if args.tile_netlist and args.tile_database:
                raise Failure("give either --tile-netlist or --tile-database")
            if args.tile_netlist:
                tile_netlist = pathlib.Path(args.tile_netlist)
                if not tile_netlist.exists():
                    raise Failure(f"no netlist {tile_netlist}")
            else:
                tile_netlist = block_netlist(TILE, work, args.tile_database)
        if args.fault:
            netlist = inject_fault(args.fault, args.block, netlist, tile_netlist, work, pins)

        tag = f"{args.block}_{args.fault}" if args.fault else args.block
        failures, measured = check_level(args.block, tag, [netlist], tile_netlist, work, models, pins, args.simulator)
    except Failure as error:
        failures = [str(error)]
        measured = {}
    except Exception:
        traceback.print_exc()
        failures = ["the check stopped on an error"]
        measured = {}

    elapsed = time.time() - started
    if failures:
        for failure in failures:
            print(f"scan: {args.block}: {failure}")
        print(f"scan: FAIL {args.block} ({len(failures)} faults, {elapsed:.0f} s)")
        return 1
    lengths = sorted(measured.values())
    print(f"scan: PASS {args.block}: {len(lengths)} chains of {lengths[0]} to {lengths[-1]} flops "
          f"({sum(lengths)} in all) shift as traced ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
