#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SEQUENTIAL_MODELS = ROOT / "tb" / "scan" / "asap7_seq_cells.v"
TESTBENCH = ROOT / "tb" / "scan" / "scan_flush_tb.sv"

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_[A-Z]+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_[A-Z]+$")
THRESHOLD = re.compile(r"_ASAP7_75t_([A-Z]+)\b")
CLOCK_OUTPUTS = {"Y": "A", "GCLK": "CLK"}

# Leading bits of every pattern, before the chain number, a walking one, a
# walking zero and pseudo-random bits.
PATTERN_HEAD = [0, 0, 1, 1, 0, 1, 0, 1]
PATTERN_MARGIN = 64
EXTRA_CLOCKS = 16


class NetlistError(Exception):
    pass


class TraceError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},.;:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup != "skip":
            tokens.append(match.group())
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {repr(expected) if expected else 'more text'}, found {token!r} "
                               f"after {' '.join(self.tokens[max(0, self.index - 6):self.index])}")
        self.index += 1
        return token

    def modules(self):
        found = []
        while self.peek() is not None:
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() != ")":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in DECLARATIONS:
                self.declaration(module)
            elif keyword == "assign":
                self.assignment(module)
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found {token!r}")
        return int(token)

    def declaration(self, module):
        kind = self.take()
        bit_range = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bit_range = (high, low)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bit_range:
                module.ranges[name] = bit_range
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.aliases.append((left, right))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {cell} are not supported")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # An expression becomes a list of terms, most significant first, and is
    # expanded to bits once every declaration of the module is known.
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            terms = []
            while True:
                if self.peek() is not None and self.peek().isdigit() and self.tokens[self.index + 1] == "{":
                    count = self.number()
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    terms += inner * count
                else:
                    terms += self.expression()
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return terms
        token = self.take()
        if "'" in token or token.isdigit():
            return [("constant", token)]
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return [("slice", token, high, low)]
        return [("net", token)]


def constant_bits(token):
    if "'" not in token:
        return [f"const{int(token) & 1}"]
    width, value = token.split("'")
    base = value[0].lower() if value[0].lower() != "s" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width) if width else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        binary = bin(int(digits))[2:]
    else:
        binary = "".join(format(int(digit, 16), f"0{per_digit}b") if digit not in "xz?" else digit * per_digit
                         for digit in digits)
    binary = binary.rjust(width, "0")[-width:]
    return [f"const{digit}" for digit in binary]


def expand(module, terms):
    bits = []
    for term in terms:
        if term[0] == "constant":
            bits += constant_bits(term[1])
        elif term[0] == "net":
            bits += module.bits(term[1])
        else:
            _, name, high, low = term
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


# CONNECTIVITY
class Connections:
    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        self.pins = []
        for cell, name, connections in module.instances:
            child = modules.get(cell)
            pin_bits = {}
            for pin, terms in connections.items():
                nets = expand(module, terms)
                if child is not None:
                    names = child.bits(pin)
                    if pin not in child.directions:
                        raise NetlistError(f"{module.name}: {name} connects {pin}, which {cell} does not have")
                    if len(names) != len(nets):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(nets)} bits, {cell} "
                                           f"declares {len(names)}")
                elif len(nets) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{index}]" for index in reversed(range(len(nets)))]
                pin_bits.update(zip(names, nets))
            self.pins.append((cell, name, pin_bits))
        for left, right in module.aliases:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for left_bit, right_bit in zip(left_bits, right_bits):
                if not right_bit.startswith("const"):
                    self.join(left_bit, right_bit)
        self.instance_pins = {name: pin_bits for _, name, pin_bits in self.pins}
        self.loads = {}
        self.outputs = {}
        self.drivers = {}
        for cell, name, pin_bits in self.pins:
            for pin, net in pin_bits.items():
                self.loads.setdefault(self.find(net), []).append((cell, name, pin))
                if pin in CLOCK_OUTPUTS:
                    self.drivers[self.find(net)] = (cell, name, pin)
        for bit in module.port_bits("output"):
            self.outputs.setdefault(self.find(bit), []).append(bit)
        self.inputs = {self.find(bit): bit for bit in module.port_bits("input")}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.connections = {}
        self.segments = {}

    def connect(self, name):
        if name not in self.connections:
            self.connections[name] = Connections(self.modules[name], self.modules)
        return self.connections[name]

    # Loads of a net through buffers and inverters, keeping only those that
    # can carry a chain on: scan inputs of flops and of child modules, and the
    # module's own scan outputs.
    def scan_loads(self, module_name, net, inverted, seen):
        connections = self.connect(module_name)
        net = connections.find(net)
        if net in seen:
            raise TraceError(f"{module_name}: buffers on {net} form a loop")
        seen.add(net)
        found = []
        for bit in connections.outputs.get(net, []):
            if bit.split("[")[0] == self.scan_out:
                found.append(("output", bit, inverted))
        for cell, name, pin in connections.loads.get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inverted))
            elif cell in self.modules and pin.split("[")[0] == self.scan_in:
                found.append(("child", (cell, name, pin), inverted))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = connections.instance_pins[name].get("Y")
                if output is not None:
                    found += self.scan_loads(module_name, output, inverted ^ bool(INVERTER.match(cell)), seen)
        return found

    # The port that clocks a net, back through buffers, inverters and clock
    # gates. A clock made inside the module is named by its net.
    def clock_source(self, module_name, net):
        connections = self.connect(module_name)
        net = connections.find(net)
        for _ in range(64):
            if net in connections.inputs:
                return connections.inputs[net]
            cell, name, pin = connections.drivers.get(net, (None, None, None))
            if cell is None or not (BUFFER.match(cell) or INVERTER.match(cell) or CLOCK_GATE.match(cell)):
                break
            source = connections.instance_pins[name].get(CLOCK_OUTPUTS[pin])
            if source is None:
                break
            net = connections.find(source)
        return f"net {net}"

    # One stretch of a chain inside a module, from a scan input bit to the
    # scan output bit that it reaches. Child modules are traced once and
    # reused for every instance.
    def segment(self, module_name, start):
        key = (module_name, start)
        if key in self.segments:
            return self.segments[key]
        instance_pins = self.connect(module_name).instance_pins
        flops = 0
        inverted = False
        route = []
        clocks = set()
        net = start
        visited = set()
        while True:
            loads = self.scan_loads(module_name, net, inverted, set())
            if not loads:
                raise TraceError(f"{module_name}: chain from {start} stops at net {net} after {flops} flops")
            if len(loads) > 1:
                targets = ", ".join(str(load[1][1] if load[0] == "child" else load[1]) for load in loads[:4])
                raise TraceError(f"{module_name}: chain from {start} forks at net {net} to {targets}")
            kind, target, inverted = loads[0]
            if kind == "output":
                result = (flops, inverted, target, route, clocks)
                self.segments[key] = result
                return result
            if kind == "flop":
                if target in visited:
                    raise TraceError(f"{module_name}: chain from {start} loops back to {target}")
                visited.add(target)
                flops += 1
                inverted = not inverted
                clocks.add(self.clock_source(module_name, instance_pins[target].get("CLK", "unconnected")))
                net = instance_pins[target].get("QN")
                if net is None:
                    raise TraceError(f"{module_name}: scan flop {target} has no QN connection")
                continue
            cell, name, pin = target
            if name in visited:
                raise TraceError(f"{module_name}: chain from {start} enters {name} twice")
            visited.add(name)
            child_flops, child_inverted, child_end, _, child_clocks = self.segment(cell, pin)
            flops += child_flops
            inverted ^= child_inverted
            for clock in child_clocks:
                clock_net = instance_pins[name].get(clock)
                clocks.add(self.clock_source(module_name, clock_net) if clock_net else f"{name}/{clock}")
            instance = name.lstrip("\\")
            route.append(f"{instance} {pin}..{child_end}")
            net = instance_pins[name].get(child_end)
            if net is None:
                raise TraceError(f"{module_name}: {name}.{child_end} is not connected")

    def count_flops(self, module_name):
        total = 0
        for cell, _, _ in self.modules[module_name].instances:
            if SCAN_FLOP.match(cell):
                total += 1
            elif cell in self.modules:
                total += self.count_flops(cell)
        return total


# CELL MODELS
def kit_model_files(kit_dir, simulator):
    files = sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [kit_dir / "empty.v"]
    if simulator == "verilator":
        files = [path for path in files if "_SEQ_" not in path.name] + [SEQUENTIAL_MODELS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise NetlistError(f"missing cell models {' '.join(missing)}")
    return files


# The kit ships Verilog for RVT only. The other thresholds have the same
# functions and pins, so their models are renamed copies in the work folder.
def threshold_models(files, thresholds, work):
    written = []
    for threshold in sorted(thresholds - {"R"}):
        for path in files:
            text = path.read_text(errors="replace")
            copy = work / "models" / f"{path.stem}_{threshold}.v"
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            written.append(copy)
    return written


def defined_modules(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.MULTILINE))
    return names


# PATTERN
def chain_pattern(chain, length):
    bits = list(PATTERN_HEAD)
    bits += [(chain >> shift) & 1 for shift in reversed(range(8))]
    bits += [0] * 7 + [1] + [0] * 8
    bits += [1] * 7 + [0] + [1] * 8
    state = 0xACE1 ^ (chain * 0x9E37 & 0xFFFF) or 1
    while len(bits) < length:
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits[:length]


def first_mismatch(observed, pattern, delay, inverted):
    for index, bit in enumerate(pattern):
        seen = observed[index + delay] if index + delay < len(observed) else "-"
        if seen != str(bit ^ inverted):
            return index
    return None


def best_delay(observed, pattern):
    for delay in range(len(observed) - len(pattern) + 1):
        for inverted in (0, 1):
            if first_mismatch(observed, pattern, delay, inverted) is None:
                return delay, inverted
    return None


# PLAN
# The partitions' chains come first in port order, each partition's in turn,
# then the level's own chains.
def plan_fault(arguments, chain, route, clock):
    own_start = arguments.partitions * arguments.partition_chains
    if chain < own_start:
        index, local = divmod(chain, arguments.partition_chains)
        instance = arguments.partition_instance.format(index=index)
        wanted = f"{instance} scan_in[{local}]..scan_out[{local}]"
        if len(route) != 1 or not (route[0] == wanted or route[0].endswith("." + wanted)):
            return f"runs through {', '.join(route) or 'no partition'}, planned {wanted}"
        wanted_clock = arguments.partition_clock
    elif chain - own_start < len(arguments.own_clocks):
        if route:
            return f"runs through {', '.join(route)}, planned as one of the level's own chains"
        wanted_clock = arguments.own_clocks[chain - own_start]
    else:
        return "beyond the planned chains"
    if clock != wanted_clock:
        return f"shifts on {clock}, planned {wanted_clock}"
    return None


# SIMULATION
def write_harness(module, chains, clocks, held_high, path):
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        direction = module.directions.get(port)
        if port == "scan_in":
            connections.append(f".{port}(chain_in)")
        elif port == "scan_out":
            connections.append(f".{port}(chain_out)")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in held_high:
            connections.append(f".{port}({{{width}{{1'b1}}}})")
        else:
            connections.append(f".{port}({width}'d0)")
    lines = [
        "module scan_flush_dut (",
        "  input clock,",
        f"  input [{chains - 1}:0] chain_in,",
        f"  output [{chains - 1}:0] chain_out",
        ");",
        f"  {module.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def run(command, log, deadline):
    program = Path(str(command[0])).name
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise TimeoutError(f"no time left for {program}")
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(str(word) for word in command) + "\n")
        stream.flush()
        process = subprocess.Popen([str(word) for word in command], stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            # Verilator leaves its C++ build to make, so the whole group is stopped.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise TimeoutError(f"{program} passed the time limit, see {log}")
    if status != 0:
        raise NetlistError(f"{program} failed with status {status}, see {log}")


def simulate(arguments, sources, chains, cycles, work, deadline):
    log = work / "simulation.log"
    log.write_text("")
    pattern_file = work / "pattern.mem"
    trace_file = work / "scan_out.mem"
    if trace_file.exists():
        trace_file.unlink()
    plusargs = [f"+pattern={pattern_file}", f"+trace={trace_file}"]
    if arguments.simulator == "verilator":
        build = work / "obj"
        shutil.rmtree(build, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-j", arguments.jobs, "--top-module", "scan_flush_tb",
             "--timescale", "1ns/1ps", f"-GCHAINS={chains}", f"-GCYCLES={cycles}",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--Mdir", build, "-o", "scan_flush", *sources], log, deadline)
        run([build / "scan_flush", *plusargs], log, deadline)
    else:
        image = work / "scan_flush.vvp"
        run(["iverilog", "-g2012", "-s", "scan_flush_tb", f"-Pscan_flush_tb.CHAINS={chains}",
             f"-Pscan_flush_tb.CYCLES={cycles}", "-o", image, *sources], log, deadline)
        run(["vvp", "-n", image, *plusargs], log, deadline)
    if not trace_file.is_file():
        raise NetlistError(f"simulation wrote no {trace_file.name}, see {log}")
    lines = trace_file.read_text().split()
    if len(lines) != cycles:
        raise NetlistError(f"simulation wrote {len(lines)} of {cycles} clocks, see {log}")
    return ["".join(line[chains - 1 - chain] for line in lines) for chain in range(chains)]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="+", type=Path, help="the level's netlist, then any child netlists")
    parser.add_argument("--top", help="top module (default: the one that no other module instantiates)")
    parser.add_argument("--work", type=Path, help="work folder (default build/scan_flush/TOP)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--kit-verilog", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
                        / "verilog" / "stdcell")
    parser.add_argument("--sram-models", type=Path, nargs="*",
                        default=sorted((ROOT / "tb" / "sram").glob("*.sv")))
    parser.add_argument("--clocks", nargs="*", default=["clk", "hclk"])
    parser.add_argument("--high", nargs="*", default=["rst_n", "hresetn"],
                        help="inputs held at 1 besides scan_en")
    parser.add_argument("--partitions", type=int,
                        help="planned partition instances, whose chains come first; without it no plan is checked")
    parser.add_argument("--partition-chains", type=int, default=4)
    parser.add_argument("--partition-instance", default="partition[{index}].part",
                        help="instance name of partition {index}, also matched after a hierarchy prefix")
    parser.add_argument("--partition-clock", default="clk")
    parser.add_argument("--own-clocks", nargs="*", default=[],
                        help="planned clock of each of the level's own chains, in port order")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for build and simulation")
    arguments = parser.parse_args()
    deadline = time.monotonic() + arguments.timeout

    # NETLISTS AND MODELS
    try:
        missing = [str(path) for path in arguments.netlists + arguments.sram_models + [TESTBENCH]
                   if not path.is_file()]
        if missing:
            raise NetlistError(f"missing {' '.join(missing)}")
        modules = read_netlists(arguments.netlists)
        children = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in children]
        top_name = arguments.top or (tops[0] if len(tops) == 1 else None)
        if top_name not in modules:
            raise NetlistError(f"top module {top_name or 'unclear, give --top'} not in the netlists "
                               f"({', '.join(sorted(modules))})")
        top = modules[top_name]
        for name in ("scan_in", "scan_out", "scan_en"):
            if name not in top.directions:
                raise NetlistError(f"{top_name} has no port {name}")
        chains = len(top.bits("scan_in"))
        if len(top.bits("scan_out")) != chains:
            raise NetlistError(f"{top_name} has {chains} scan inputs and {len(top.bits('scan_out'))} scan outputs")
        for name in ("scan_in", "scan_out"):
            if chains > 1 and top.ranges[name] != (chains - 1, 0):
                raise NetlistError(f"{top_name} declares {name}{list(top.ranges[name])}, not [{chains - 1}:0]")
        scan_in_bits = list(reversed(top.bits("scan_in")))
        scan_out_bits = list(reversed(top.bits("scan_out")))
        clock_ports = [port for port in arguments.clocks if top.directions.get(port) == "input"]
        if not clock_ports:
            raise NetlistError(f"{top_name} has none of the clocks {' '.join(arguments.clocks)}")

        thresholds = set()
        for module in modules.values():
            for cell, _, _ in module.instances:
                thresholds.update(THRESHOLD.findall(cell))
        work = arguments.work or ROOT / "build" / "scan_flush" / top_name
        work.mkdir(parents=True, exist_ok=True)
        kit_files = kit_model_files(arguments.kit_verilog, arguments.simulator)
        model_files = kit_files + threshold_models(kit_files, thresholds, work) + list(arguments.sram_models)
        known = defined_modules(model_files) | set(modules)
        unknown = sorted({cell for module in modules.values() for cell, _, _ in module.instances} - known)
        if unknown:
            raise NetlistError(f"no model or netlist for {', '.join(unknown[:6])}")
    except (NetlistError, OSError) as error:
        print(f"FAIL setup: {error}")
        print("0 passed, 1 failed")
        return 1

    # TRACE
    tracer = Tracer(modules, "scan_in", "scan_out")
    traced = {}
    verdicts = {}
    for chain, start in enumerate(scan_in_bits):
        try:
            flops, inverted, end, route, clocks = tracer.segment(top_name, start)
            expected_end = scan_out_bits[chain]
            if end != expected_end:
                raise TraceError(f"{start} reaches {end}, not {expected_end}")
            if len(clocks) != 1:
                raise TraceError(f"{start} has flops on {', '.join(sorted(clocks)) or 'no clock'}")
            traced[chain] = (flops, inverted, route, next(iter(clocks)))
        except (TraceError, NetlistError) as error:
            verdicts[chain] = f"trace: {error}"
    on_chains = sum(flops for flops, _, _, _ in traced.values())
    all_flops = tracer.count_flops(top_name)

    # SHIFT
    if traced:
        longest = max(flops for flops, _, _, _ in traced.values())
        length = longest + PATTERN_MARGIN
        cycles = length + longest + EXTRA_CLOCKS
        patterns = [chain_pattern(chain, length) for chain in range(chains)]
        rows = []
        for cycle in range(cycles):
            row = "".join(str(patterns[chain][cycle]) if cycle < length else "0" for chain in reversed(range(chains)))
            rows.append(row)
        (work / "pattern.mem").write_text("\n".join(rows) + "\n")
        write_harness(top, chains, clock_ports, {"scan_en", *arguments.high}, work / "scan_flush_dut.v")
        sources = [TESTBENCH, work / "scan_flush_dut.v", *arguments.netlists, *model_files]
        observed = {}
        try:
            observed = dict(enumerate(simulate(arguments, sources, chains, cycles, work, deadline)))
        except (NetlistError, TimeoutError, OSError) as error:
            for chain in traced:
                verdicts[chain] = f"simulation: {error}"
        for chain, (flops, inverted, _, _) in traced.items():
            if chain in verdicts:
                continue
            bad_bit = first_mismatch(observed[chain], patterns[chain], flops, int(inverted))
            if bad_bit is not None:
                seen = best_delay(observed[chain], patterns[chain])
                detail = (f"pattern seen after {seen[0]} clocks{', inverted' if seen[1] else ''}" if seen
                          else "pattern never seen whole")
                verdicts[chain] = (f"simulation: scan_out[{chain}] differs from pattern bit {bad_bit} "
                                   f"(clock {bad_bit + flops}), {detail}")

    if arguments.partitions is not None:
        for chain, (_, _, route, clock) in traced.items():
            fault = None if chain in verdicts else plan_fault(arguments, chain, route, clock)
            if fault:
                verdicts[chain] = f"plan: {fault}"

    # REPORT
    passed = failed = 0
    width = len(str(chains - 1))
    for chain in range(chains):
        label = f"chain {chain:>{width}}"
        if chain in traced:
            flops, inverted, route, clock = traced[chain]
            path = " -> ".join([scan_in_bits[chain], *route, scan_out_bits[chain]])
            label += f"  {path}  {flops} flops on {clock}{', inverting' if inverted else ''}"
        if chain in verdicts:
            print(f"{label}  FAIL  {verdicts[chain]}")
            failed += 1
        else:
            print(f"{label}  PASS")
            passed += 1
    if arguments.partitions is not None:
        planned = arguments.partitions * arguments.partition_chains + len(arguments.own_clocks)
        plan = (f"chain plan  {chains} chains, planned {planned}: {arguments.partitions} partitions of "
                f"{arguments.partition_chains}, then {' '.join(arguments.own_clocks) or 'none'}")
        if chains == planned:
            print(f"{plan}  PASS")
            passed += 1
        else:
            print(f"{plan}  FAIL")
            failed += 1
    coverage = f"scan flops  {on_chains} of {all_flops} on a chain"
    if on_chains == all_flops:
        print(f"{coverage}  PASS")
        passed += 1
    else:
        print(f"{coverage}  FAIL")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
