# ==============================================================================
# scan_shift.py  Scan chain trace and shift simulation of a database
# ==============================================================================

# Run from the repository root as:
#   python3 scripts/scan_shift/scan_shift.py --odb D.odb --figure build/checks/scan_shift.txt

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE           = os.path.dirname(os.path.abspath(__file__))
ROOT           = os.path.dirname(os.path.dirname(HERE))
BENCH          = os.path.join(HERE, "scan_shift_tb.sv")
SCAN_CELLS     = os.path.join(HERE, "scan_cells.v")
NETLIST_TCL    = os.path.join(HERE, "write_netlist.tcl")
ICG_MODEL      = os.path.join(ROOT, "tb/wds_icg_model.sv")
FIFO_MODEL     = os.path.join(ROOT, "rtl/models/fakeregfile_128x64.v")
KIT_MODELS     = ["asap7sc7p5t_AO_RVT_TT_201020.v",
                  "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                  "asap7sc7p5t_OA_RVT_TT_201020.v",
                  "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

CHAINS         = 16
CHAIN_CLOCKS   = ["core_clk"] * 15 + ["cfg_clk"]
EXTRA_CYCLES   = 128         # shifted past the longest chain
TRACE_DEPTH    = 256         # cells behind one pin at most
NETLIST_LIMIT  = 900         # seconds
COMPILE_LIMIT  = 900         # seconds
SIMULATE_LIMIT = 1800        # seconds


class Failure(Exception):
    pass


def run(command, log, seconds, environment=None):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds,
                                env=environment)
    except subprocess.TimeoutExpired:
        raise Failure(f"{os.path.basename(command[0])} ran past {seconds} s")
    except OSError as error:
        raise Failure(f"{command[0]}: {error}")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")
    return result.stdout + result.stderr, time.time() - started

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Only RVT models exist, and the clock gate model covers one size, so every
# cell is simulated with the RVT model of its function.

def model_name(cell):
    name = re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_R", cell)
    return re.sub(r"^ICG\w*?_ASAP7_75t_R$", "ICGx1_ASAP7_75t_R", name)


DIRECTION = re.compile(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*"
                       r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")


def read_model_ports(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    ports = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        directions = {}
        for declaration in DIRECTION.finditer(match.group(2)):
            for name in re.split(r"\s*,\s*", declaration.group(2).strip()):
                directions[name] = declaration.group(1)
        ports[match.group(1)] = directions
    return ports


def cell_kind(cell):
    for prefix, kind in (("SDFH", "flop"), ("SDFL", "flop"), ("DFF", "storage"), ("DHL", "storage"),
                         ("DLL", "storage"), ("ICG", "clock_gate"), ("CKINV", "inverter"),
                         ("INV", "inverter"), ("BUF", "buffer"), ("HB", "buffer"), ("AND2", "and")):
        if cell.startswith(prefix):
            return kind
    return "logic"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

STATEMENT = re.compile(r"(?:[^;\\]++|\\\S+\s)*+;")
INSTANCE  = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*\Z", re.S)
PIN       = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET       = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*\])?|(\d*'[bB][01xXzZ]+))\s*\Z")
ITEM      = re.compile(r"\\\S+|[A-Za-z_][\w$]*\s*(?:\[\s*\d+\s*\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+")
RANGE     = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


def net_name(text, where):
    match = NET.match(text)
    if not match:
        raise Failure(f"{where()}: cannot read the connection '{text.strip()}'")
    escaped, name, bit, constant = match.groups()
    if escaped:
        return escaped
    if constant:
        return "const:" + constant[-1].lower()
    return f"{name}[{bit}]" if bit is not None else name


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.ports = {}
        self.alias = {}
        self.parse()

    def where(self, offset):
        while offset < len(self.text) and self.text[offset].isspace():
            offset += 1
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def parse(self):
        position = 0
        module_seen = False
        for match in STATEMENT.finditer(self.text):
            statement = match.group()
            if self.text[position:match.start()].strip():
                raise Failure(f"{self.where(position)}: unreadable text before a statement")
            position = match.end()
            keyword = re.match(r"\s*(\w+)", statement)
            word = keyword.group(1) if keyword else ""
            if word == "endmodule":
                raise Failure(f"{self.where(match.start())}: more than one module")
            if word == "module":
                if module_seen:
                    raise Failure(f"{self.where(match.start())}: more than one module")
                module_seen = True
            elif word in ("input", "output", "inout"):
                self.declare_ports(word, statement[keyword.end():], match.start())
            elif word in ("wire", "supply0", "supply1", "tri"):
                pass
            elif word == "assign":
                sides = statement[keyword.end():].rstrip().rstrip(";").split("=")
                if len(sides) != 2:
                    raise Failure(f"{self.where(match.start())}: cannot read the assignment")
                where = lambda: self.where(match.start())
                self.alias[net_name(sides[0], where)] = net_name(sides[1], where)
            else:
                self.add_instance(statement, match.start())
        if self.text[position:].strip() != "endmodule" or not module_seen:
            raise Failure(f"{self.where(position)}: the netlist does not end with one endmodule")

    def declare_ports(self, direction, text, offset):
        text = text.rstrip().rstrip(";")
        bounds = RANGE.match(text.strip())
        names = RANGE.sub("", text).split(",")
        for name in (name.strip() for name in names):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Failure(f"{self.where(offset)}: cannot read the port '{name}'")
            if bounds:
                high, low = int(bounds.group(1)), int(bounds.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def add_instance(self, statement, offset):
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"{self.where(offset)}: cannot read the statement")
        cell, name, body = match.groups()
        name = name.strip()
        pins = {}
        for pin in PIN.finditer(body):
            expression = pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                pins[pin.group(1)] = [item.replace(" ", "") for item in ITEM.findall(expression)]
            else:
                pins[pin.group(1)] = net_name(expression, lambda: self.where(offset))
        if not re.fullmatch(r"\s*(?:@\s*(?:,\s*@\s*)*)?", PIN.sub("@", body)):
            raise Failure(f"{self.where(offset)}: cannot read the pins of {name}")
        if name in self.cells:
            raise Failure(f"{self.where(offset)}: instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name] = pins
        self.spans[name] = (offset, offset + len(statement))

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, model_ports):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        self.unmodelled = set()
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.root(port), []).append(("port", port))
        for name, cell in netlist.cells.items():
            directions = model_ports.get(model_name(cell))
            if directions is None:
                if netlist.pins[name]:
                    self.unmodelled.add(cell)
                continue
            for pin, net in netlist.pins[name].items():
                if isinstance(net, list):
                    continue
                net = self.root(net)
                if directions.get(pin) == "output":
                    self.drivers.setdefault(net, []).append(("pin", name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def root(self, net):
        for _ in range(TRACE_DEPTH):
            if net not in self.netlist.alias:
                return net
            net = self.netlist.alias[net]
        raise Failure(f"assignments around {net} form a loop")

    def driver(self, net):
        net = self.root(net)
        if net.startswith("const:"):
            return ("const", net[6:])
        sources = self.drivers.get(net, [])
        if len(sources) != 1:
            return ("none", len(sources))
        return sources[0]

    def pin_net(self, instance, pin):
        return self.netlist.pins[instance].get(pin)

    # Port behind a pin, through buffers, inverters and clock gates
    def source_port(self, net, through_gates):
        inverted = False
        for _ in range(TRACE_DEPTH):
            if net is None:
                return None, inverted
            source = self.driver(net)
            if source[0] == "port":
                return source[1], inverted
            if source[0] != "pin":
                return None, inverted
            _, instance, pin = source
            kind = cell_kind(self.netlist.cells[instance])
            if kind in ("buffer", "inverter") and pin == "Y":
                inverted ^= kind == "inverter"
                net = self.pin_net(instance, "A")
            elif kind == "clock_gate" and through_gates and pin == "GCLK":
                net = self.pin_net(instance, "CLK")
            else:
                return None, inverted
        return None, inverted

    # Scan inputs reached from a net, through buffers and inverters
    def scan_loads(self, net):
        found = []
        frontier = [self.root(net)]
        visited = set()
        while frontier:
            net = frontier.pop()
            if net in visited or len(visited) > TRACE_DEPTH:
                continue
            visited.add(net)
            for instance, pin in self.loads.get(net, []):
                kind = cell_kind(self.netlist.cells[instance])
                if kind == "flop" and pin == "SI":
                    found.append(instance)
                elif kind in ("buffer", "inverter") and pin == "A" and self.pin_net(instance, "Y"):
                    frontier.append(self.root(self.pin_net(instance, "Y")))
        return found

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.members = []
        self.inversions = 0
        self.clock = None
        self.problems = []
        self.complete = False
        self.result = "fail"
        self.detail = "not simulated"


def trace_chain(graph, index):
    chain = Chain(index)
    netlist = graph.netlist
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
        chain.problems.append(f"no ports {scan_in} and {scan_out}")
        return chain

    # Backwards from the output, where every net has one driver
    members = []
    inversions = 0
    gated = False
    net = scan_out
    seen = set()
    while True:
        if net is None:
            problem = "unconnected"
            break
        root = graph.root(net)
        if root in seen:
            problem = f"on a loop through net {root}"
            break
        seen.add(root)
        source = graph.driver(net)
        if source[0] == "port":
            problem = None if source[1] == scan_in else f"driven from port {source[1]}"
            break
        if source[0] == "const":
            problem = f"tied to {source[1]}"
            break
        if source[0] == "none":
            problem = f"on net {root}, which has {source[1]} drivers"
            break
        _, instance, pin = source
        cell = netlist.cells[instance]
        kind = cell_kind(cell)
        if kind == "flop" and pin == "QN":
            members.append(instance)
            inversions += 1
            net = graph.pin_net(instance, "SI")
        elif kind in ("buffer", "inverter") and pin == "Y":
            inversions += kind == "inverter"
            net = graph.pin_net(instance, "A")
        elif kind == "and" and not members and not gated:
            inputs = [graph.pin_net(instance, "A"), graph.pin_net(instance, "B")]
            enables = [graph.source_port(item, False) == ("scan_en", False) for item in inputs]
            if enables.count(True) != 1:
                problem = f"driven by {instance} ({cell}), which scan_en does not gate"
                break
            gated = True
            net = inputs[enables.index(False)]
        else:
            problem = f"driven by {instance} ({cell}) pin {pin}"
            break

    if problem is None and gated:
        chain.members = members[::-1]
        chain.inversions = inversions
        chain.complete = True
        return chain
    if problem is None:
        chain.problems.append(f"{scan_out} is not gated by scan_en")
        return chain

    # Forwards from the input, to place the break
    forward = []
    net = scan_in
    while net is not None and len(forward) <= len(netlist.cells):
        loads = graph.scan_loads(net)
        if len(loads) != 1 or loads[0] in forward:
            break
        forward.append(loads[0])
        net = graph.pin_net(loads[0], "QN")
    if members:
        place = f"the scan input of {members[-1]}, {len(members)} flops back from {scan_out},"
    else:
        place = scan_out
    chain.problems.append(f"{place} is {problem}")
    ending = f", up to {forward[-1]}" if forward else ""
    chain.problems.append(f"{len(forward)} flops follow {scan_in}{ending}")
    chain.members = forward + [member for member in members[::-1] if member not in set(forward)]
    return chain


def check_chains(graph):
    netlist = graph.netlist
    chains = [trace_chain(graph, index) for index in range(CHAINS)]

    # Membership
    owner = {}
    shared = {}
    for chain in chains:
        for position, instance in enumerate(chain.members):
            if instance in owner:
                other, other_position = owner[instance]
                shared.setdefault((other, chain), []).append((instance, other_position, position))
            else:
                owner[instance] = (chain, position)
    for (first, second), instances in shared.items():
        instance, first_position, second_position = instances[0]
        problem = (f"{len(instances)} flops are in chains {first.index} and {second.index}, the first "
                   f"{instance} at positions {first_position} and {second_position}")
        first.problems.append(problem)
        second.problems.append(problem)
    storage = [name for name, cell in netlist.cells.items() if cell_kind(cell) in ("flop", "storage")]
    outside = sorted(name for name in storage if name not in owner)

    # Clocks
    for chain in chains:
        clocks = {}
        for instance in chain.members:
            port, inverted = graph.source_port(graph.pin_net(instance, "CLK"), True)
            clock = f"{'inverted ' if inverted else ''}{port}" if port else "unknown"
            clocks.setdefault(clock, []).append(instance)
        if len(clocks) > 1:
            counts = ", ".join(f"{len(members)} on {clock} (first {members[0]})"
                               for clock, members in clocks.items())
            chain.problems.append(f"mixes clocks: {counts}")
        if clocks:
            chain.clock = "+".join(sorted(clocks))
            if chain.clock != CHAIN_CLOCKS[chain.index]:
                chain.problems.append(f"clocked by {chain.clock}, {CHAIN_CLOCKS[chain.index]} expected")
    return chains, storage, outside

# ------------------------------------------------------------------------------
# Faults for the failing run
# ------------------------------------------------------------------------------

# A cut ties the scan input of the middle flop of a chain low. A lost enable
# ties its scan enable low, which only the simulation can see.

def insert_fault(netlist, graph, index, pin, out):
    chain = trace_chain(graph, index)
    if not chain.complete:
        raise Failure(f"chain {index} is broken already, no fault inserted")
    victim = chain.members[len(chain.members) // 2]
    start, end = netlist.spans[victim]
    statement = netlist.text[start:end]
    statement, count = re.subn(r"\.%s\s*\((?:\\\S+\s|[^()\\])*\)" % pin, f".{pin}(1'b0)", statement)
    if count != 1:
        raise Failure(f"{victim} has no {pin} pin to tie")
    path = os.path.join(out, "netlist_fault.v")
    with open(path, "w") as handle:
        handle.write(netlist.text[:start] + statement + netlist.text[end:])
    print(f"scan_shift: fault inserted, {victim} (position {len(chain.members) // 2} of chain {index}) "
          f"has {pin} tied low")
    return path

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def write_simulation_netlist(netlist, model_ports, out):
    # Physical-only cells have no model and no pins
    text = netlist.text
    dropped = {cell for name, cell in netlist.cells.items()
               if not netlist.pins[name] and model_name(cell) not in model_ports}
    for cell in dropped:
        text = re.sub(r"(?m)^\s*%s\s+(?:\\\S+\s|[\w$]+)\s*\([^;]*\)\s*;\n" % re.escape(cell), "", text)

    text = re.sub(r"(?m)^(\s*)([A-Za-z_]\w*_ASAP7_75t_(?:SL|L|R))(?=\s)",
                  lambda match: match.group(1) + model_name(match.group(2)), text)
    path = os.path.join(out, "netlist_simulation.v")
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift/scan_shift.py from " + netlist.path + "\n")
        handle.write("// with every cell renamed to the RVT model of its function.\n")
        handle.write(text)
    return path, sorted(dropped)


def simulate(netlist_path, kit, chains, seed, out):
    cycles = max(len(chain.members) for chain in chains) + EXTRA_CYCLES
    generator = random.Random(seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_path = os.path.join(out, "pattern.txt")
    trace_path = os.path.join(out, "trace.txt")
    with open(pattern_path, "w") as handle:
        handle.write("".join(f"{word:0{CHAINS}b}\n" for word in pattern))
    if os.path.exists(trace_path):
        os.remove(trace_path)

    sources = [SCAN_CELLS, ICG_MODEL, FIFO_MODEL] + [os.path.join(kit, name) for name in KIT_MODELS]
    sources += [netlist_path, BENCH]
    image = os.path.join(out, "scan_shift.vvp")
    text, compile_time = run(["iverilog", "-g2012", "-s", "scan_shift_tb", f"-Pscan_shift_tb.CYCLES={cycles}",
                              "-o", image] + sources, os.path.join(out, "compile.log"), COMPILE_LIMIT)
    warnings = [line for line in text.splitlines() if "warning" in line.lower()]
    if warnings:
        print(f"scan_shift: {len(warnings)} Icarus warnings, first: {warnings[0]}")

    log = os.path.join(out, "simulation.log")
    text, simulate_time = run(["vvp", "-n", image, f"+pattern={pattern_path}", f"+trace={trace_path}"],
                              log, SIMULATE_LIMIT)
    if f"SCAN_SHIFT done {cycles} cycles" not in text:
        raise Failure(f"the bench did not finish, see {log}")
    with open(trace_path) as handle:
        samples = handle.read().split()
    if len(samples) != cycles or any(not re.fullmatch(r"[01xz]{%d}" % CHAINS, line) for line in samples):
        raise Failure(f"{trace_path}: {len(samples)} lines, {cycles} expected, or unreadable samples")
    return pattern, samples, compile_time, simulate_time


def compare(chain, pattern, samples):
    length = len(chain.members)
    polarity = chain.inversions % 2
    bit = CHAINS - 1 - chain.index
    observed = [line[bit] for line in samples]
    sent = [(word >> chain.index) & 1 for word in pattern]
    expected = [str(sent[cycle - length] ^ polarity) for cycle in range(length, len(samples))]
    mismatches = [cycle for cycle in range(length, len(samples)) if observed[cycle] != expected[cycle - length]]
    if not mismatches:
        return True, f"{len(expected)} bits back after {length} cycles"

    # The lag and polarity that the output does follow, if any
    followed = "at no lag"
    for lag in range(0, len(samples) - 32):
        for flip in (0, 1):
            if all(observed[cycle] == str(sent[cycle - lag] ^ flip) for cycle in range(lag, len(samples))):
                followed = f"{lag} cycles late with {'inverted' if flip else 'true'} polarity"
                break
        else:
            continue
        break
    unknown = sum(observed[cycle] in "xz" for cycle in range(length, len(samples)))
    return False, (f"{len(mismatches)} of {len(expected)} bits wrong ({unknown} unknown), first at cycle "
                   f"{mismatches[0]}, and the output follows the input {followed}")

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--netlist", help="netlist written from a database before")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--figure", default="build/checks/scan_shift.txt")
    parser.add_argument("--seed", type=int, default=1)
    fault = parser.add_mutually_exclusive_group()
    fault.add_argument("--break-chain", type=int, metavar="N", help="tie the middle scan input of chain N low")
    fault.add_argument("--break-enable", type=int, metavar="N", help="tie the middle scan enable of chain N low")
    args = parser.parse_args()

    started = time.time()
    if os.path.exists(args.figure):
        os.remove(args.figure)
    os.makedirs(args.out, exist_ok=True)
    if os.path.dirname(args.figure):
        os.makedirs(os.path.dirname(args.figure), exist_ok=True)
    times = {}

    try:
        for tool in ("openroad", "iverilog", "vvp") if args.odb else ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
        for path in [BENCH, SCAN_CELLS, ICG_MODEL, FIFO_MODEL, NETLIST_TCL] + \
                [os.path.join(kit, name) for name in KIT_MODELS]:
            if not os.path.isfile(path):
                raise Failure(f"{path}: no such file")

        # Netlist
        if args.odb:
            if not os.path.isfile(args.odb):
                raise Failure(f"{args.odb}: no such file")
            netlist_path = os.path.join(args.out, "netlist.v")
            if os.path.exists(netlist_path):
                os.remove(netlist_path)
            environment = dict(os.environ, SCAN_SHIFT_ODB=args.odb, SCAN_SHIFT_NETLIST=netlist_path)
            _, times["netlist"] = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", NETLIST_TCL],
                                      os.path.join(args.out, "netlist.log"), NETLIST_LIMIT, environment)
        else:
            netlist_path = args.netlist
        if not os.path.isfile(netlist_path):
            raise Failure(f"{netlist_path}: no such file")

        # Models and trace
        mark = time.time()
        model_ports = {}
        for path in [SCAN_CELLS, ICG_MODEL, FIFO_MODEL] + [os.path.join(kit, name) for name in KIT_MODELS]:
            model_ports.update(read_model_ports(path))
        netlist = Netlist(netlist_path)
        graph = Graph(netlist, model_ports)
        if args.break_chain is not None or args.break_enable is not None:
            index = args.break_chain if args.break_chain is not None else args.break_enable
            if not 0 <= index < CHAINS:
                raise Failure(f"no chain {index}")
            pin = "SI" if args.break_chain is not None else "SE"
            netlist = Netlist(insert_fault(netlist, graph, index, pin, args.out))
            graph = Graph(netlist, model_ports)
        if graph.unmodelled:
            raise Failure(f"no simulation model for {', '.join(sorted(graph.unmodelled))}")
        chains, storage, outside = check_chains(graph)
        times["trace"] = time.time() - mark
        print(f"scan_shift: {len(netlist.cells)} instances, {len(storage)} flops, "
              f"{len(storage) - len(outside)} of them in chains")

        # Simulation of the chains that trace whole
        traced = [chain for chain in chains if chain.complete]
        if traced:
            simulation_netlist, dropped = write_simulation_netlist(netlist, model_ports, args.out)
            if dropped:
                print(f"scan_shift: physical-only cells left out of the simulation: {', '.join(dropped)}")
            pattern, samples, times["compile"], times["simulation"] = simulate(
                simulation_netlist, kit, traced, args.seed, args.out)
            for chain in traced:
                passed, chain.detail = compare(chain, pattern, samples)
                chain.result = "pass" if passed and not chain.problems else "fail"
    except (Failure, OSError, ValueError) as error:
        print(f"scan_shift: FAIL  {error}")
        return 1

    # Figures
    lines = []
    for chain in chains:
        length = len(chain.members) if chain.complete else "-"
        lines.append(f"scan_shift_chain_{chain.index:02d} {chain.result} length {length} "
                     f"clock {chain.clock or '-'}")
        print(f"scan_shift: chain {chain.index:2d}  {chain.result:4s}  length {length:>4}  "
              f"inversions {chain.inversions if chain.complete else '-':>4}  {chain.clock or '-'}  {chain.detail}")
        for problem in chain.problems:
            print(f"scan_shift: chain {chain.index:2d}  {problem}")
    passed = sum(chain.result == "pass" for chain in chains)
    if outside:
        print(f"scan_shift: {len(outside)} flops in no chain, first {', '.join(outside[:5])}")
    lines.append(f"scan_shift_flops_outside_chains {len(outside)}")
    lines.append(f"scan_shift_chains_passed {passed} of {CHAINS}")
    with open(args.figure, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    times["total"] = time.time() - started
    print("scan_shift: times " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times.items()))
    verdict = passed == CHAINS and not outside
    print(f"scan_shift: {'PASS' if verdict else 'FAIL'}  {passed} of {CHAINS} chains pass, "
          f"{len(outside)} flops in no chain")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
