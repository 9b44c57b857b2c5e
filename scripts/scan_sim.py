#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/psch/base"
KIT_LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
BENCH = ROOT / "tests/scan"
SEQUENTIAL_MODELS = [
    BENCH / "SDFHx1_ASAP7_75t_L.v",
    BENCH / "DFFHQNx1_ASAP7_75t_L.v",
    ROOT / "tests/fourstate/ICGx1_ASAP7_75t_L.v",
    BENCH / "ICGx4_ASAP7_75t_L.v",
]
MACRO_MODELS = [ROOT / "tb/models/fakeram_256x64.v", ROOT / "tb/models/fakeram7_256x32.v"]
PAYLOAD_BITS = 544


def fail(message):
    print(f"SCANSIM FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {status}, see {log}")


# NETLIST FROM THE DATABASE
# Taps, fillers and decaps have no function, so they are removed before the netlist is written.
def write_netlist(odb, out):
    netlist = out / "psch.v"
    script = out / "write_netlist.tcl"
    script.write_text(
        f"read_db {odb}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {\n"
        "    odb::dbInst_destroy $inst\n"
        "  }\n"
        "}\n"
        f"write_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(script)], out / "write_netlist.log")
    return netlist


# COMBINATIONAL CELL MODELS
# yosys turns each Liberty function into a module of assigns. The sequential cells have hand models.
def write_cell_models(out):
    libraries = []
    for threshold in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(KIT_LIBERTY.glob(f"asap7sc7p5t_{family}_{threshold}_TT_*.lib*"))
            if not found:
                fail(f"no {family} {threshold} TT Liberty in {KIT_LIBERTY}")
            libraries.append(found[0])
    script = out / "cells.ys"
    models = out / "cells.v"
    script.write_text("".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
                      + f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", str(script)], out / "cells.log")
    return models


# CHAIN ORDER
def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        header = re.match(r"chain (\d+) group (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$", line)
        if header:
            index, group, clock, port_in, port_out, length = header.groups()
            chains.append({"index": int(index), "group": int(group), "clock": clock, "in": port_in,
                           "out": port_out, "length": int(length), "flops": []})
        elif chains:
            chains[-1]["flops"].append(line.strip())
        else:
            fail(f"{path}: flop listed before any chain header")

    if [chain["index"] for chain in chains] != list(range(16)):
        fail(f"{path}: chains {[chain['index'] for chain in chains]}, expected 0 to 15 in order")
    for chain in chains:
        index = chain["index"]
        group = index // 4
        expected = (group, f"shift_clk{group}", f"scan_in[{index}]", f"scan_out[{index}]")
        if (chain["group"], chain["clock"], chain["in"], chain["out"]) != expected:
            fail(f"{path}: chain {index} header does not match group {group} and its ports")
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops against length {chain['length']}")
    names = [flop for chain in chains for flop in chain["flops"]]
    if len(set(names)) != len(names):
        fail(f"{path}: a flop appears twice in the chains")
    return chains


# CELL FUNCTIONS
# Every kit cell that can appear in the netlist, with its pins and the Liberty function of each output. The macros
# are read for their pin directions only.
LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(direction|function)\s*:\s*(.*?)\s*$")
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'*&+|^()]))")


def liberty_files():
    files = []
    for threshold in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(KIT_LIBERTY.glob(f"asap7sc7p5t_{family}_{threshold}_TT_*.lib*"))
            if not found:
                fail(f"no {family} {threshold} TT Liberty in {KIT_LIBERTY}")
            files.append(found[0])
    for macro in ("fakeram_256x64", "fakeram7_256x32"):
        found = KIT_LIBERTY / f"{macro}.lib"
        if not found.is_file():
            fail(f"no Liberty for {macro} in {KIT_LIBERTY}")
        files.append(found)
    return files


def parse_function(text, where):
    tokens = []
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{where}: cannot parse function \"{text}\" at \"{text[position:]}\"")
            break
        tokens.append(match.group(match.lastindex))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    # Liberty binds ' and ! tightest, then ^, then & * and a space, then + and |
    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"{where}: unbalanced parentheses in function \"{text}\"")
            return node
        if token in ("0", "1"):
            return ("constant", int(token))
        if token is not None and (token[0].isalpha() or token[0] == "_"):
            return ("pin", token)
        fail(f"{where}: unexpected \"{token}\" in function \"{text}\"")

    tree = disjunction()
    if peek() is not None:
        fail(f"{where}: trailing \"{peek()}\" in function \"{text}\"")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    if tree[0] == "not":
        return function_pins(tree[1])
    return set().union(*(function_pins(term) for term in tree[1]))


# Three-valued evaluation, None standing for unknown.
def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return 0 if 0 in results else (None if None in results else 1)
    if kind == "or":
        return 1 if 1 in results else (None if None in results else 0)
    if None in results:
        return None
    return sum(results) % 2


def read_liberty(files):
    library = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        depth = 0
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                if depth in (1, 2, 3):
                    group = LIBERTY_GROUP.match(line)
                    if group and depth == 1 and group.group(1) == "cell":
                        cell = library.setdefault(group.group(2), {"inputs": set(), "outputs": {}})
                    elif group and depth == 2 and cell is not None and group.group(1) in ("pin", "bus"):
                        pin = group.group(2)
                    elif depth == 3 and pin is not None:
                        attribute = LIBERTY_ATTRIBUTE.match(line)
                        if attribute and attribute.group(1) == "direction":
                            direction = attribute.group(2).rstrip(";").strip()
                            if direction == "output":
                                cell["outputs"].setdefault(pin, None)
                            elif direction == "input":
                                cell["inputs"].add(pin)
                            elif direction != "internal":
                                fail(f"{path.name}: pin {pin} has direction {direction}")
                        elif attribute:
                            quoted = re.fullmatch(r"\"([^\"]*)\"\s*;", attribute.group(2))
                            if not quoted:
                                fail(f"{path.name}: unparsed function line \"{line.strip()}\"")
                            cell["outputs"][pin] = parse_function(quoted.group(1), f"{path.name} {pin}")
                depth += opened - closed
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
        if depth != 0:
            fail(f"{path.name}: unbalanced braces")
    return library


# Cells are sorted by what the capture does with them. Scan flops, other flops, clock gates and macros are
# recognized by name. Every other cell must have a Liberty function on each output.
def cell_kind(cell):
    if cell.startswith("SDFH"):
        return "scan"
    if cell.startswith("DFFHQN"):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("fakeram"):
        return "macro"
    return "logic"


# NETLIST STRUCTURE
def read_netlist(path, library):
    text = path.read_text()
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.add(name)

    instances = {}
    drivers = {}
    unknown_cells = {}

    def drive(net, source):
        if net in drivers or net in inputs:
            fail(f"{path.name}: net {net} has more than one driver")
        drivers[net] = source

    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
            if net.startswith("{"):
                pins[pin] = [bit.strip().lstrip("\\").strip() for bit in net[1:-1].split(",")]
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, pins)
        if cell not in library:
            for net in pins.values():
                for bit in (net if isinstance(net, list) else [net]):
                    unknown_cells[bit] = name
            continue
        for pin in library[cell]["outputs"]:
            for bit in (pins[pin] if isinstance(pins.get(pin), list) else [pins.get(pin)]):
                if bit is not None:
                    drive(bit, ("cell", name, pin))

    for target, source in re.findall(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", text, re.M):
        drive(target.lstrip("\\"), ("assign", source.lstrip("\\")))
    return inputs, instances, drivers, unknown_cells


# Follows a net back through buffers and inverters to a port, a tie cell or a flop output.
def trace(net, inputs, instances, drivers):
    inverted = 0
    for _ in range(64):
        if net in inputs:
            return ("port", net, inverted)
        if net not in drivers or drivers[net][0] != "cell":
            return None
        name = drivers[net][1]
        cell, pins = instances[name]
        if cell.startswith("BUF"):
            net = pins["A"]
        elif cell.startswith("INV"):
            inverted ^= 1
            net = pins["A"]
        elif cell.startswith("TIELO"):
            return ("constant", 0, inverted)
        elif cell.startswith("TIEHI"):
            return ("constant", 1, inverted)
        elif cell.startswith(("SDFH", "DFFHQN")):
            return ("flop", name, inverted)
        else:
            return None
    return None


# NET VALUES BEFORE THE CAPTURE EDGE
# Nets take 0, 1 or None (unknown) from the ports, the tie cells and the loaded chain flops, found by name. Macro
# outputs and the flops outside the chains are unknown, and every unknown net keeps the set of sources that made it
# so.
class Netlist:
    def __init__(self, library, inputs, instances, drivers, unknown_cells, port_values, state):
        self.library = library
        self.inputs = inputs
        self.instances = instances
        self.drivers = drivers
        self.unknown_cells = unknown_cells
        self.port_values = port_values
        self.state = state
        self.values = {}
        self.unknown_sources = {}

    def sources(self, net):
        if net in self.inputs or net in ("1'b0", "1'b1"):
            return []
        if net not in self.drivers:
            if net in self.unknown_cells:
                cell = self.instances[self.unknown_cells[net]][0]
                fail(f"net {net} is connected to {self.unknown_cells[net]}, a {cell} with no Liberty view")
            fail(f"net {net} has no driver")
        source = self.drivers[net]
        if source[0] == "assign":
            return [source[1]]
        _, name, pin = source
        cell, pins = self.instances[name]
        kind = cell_kind(cell)
        if kind in ("scan", "flop", "macro"):
            return []
        if kind == "gate":
            needed = ["CLK", "ENA", "SE"]
        else:
            function = self.library[cell]["outputs"][pin]
            if function is None or not function_pins(function) <= self.library[cell]["inputs"]:
                fail(f"{name} is a {cell}, whose {pin} has no Liberty function of its inputs")
            needed = sorted(function_pins(function))
        for input_pin in needed:
            if input_pin not in pins:
                fail(f"pin {input_pin} of {name} ({cell}) is not connected")
        return [pins[input_pin] for input_pin in needed]

    def compute(self, net, fanin, values):
        if net in self.inputs:
            return self.port_values[net], None
        if net in ("1'b0", "1'b1"):
            return int(net[-1]), None
        source = self.drivers[net]
        if source[0] == "assign":
            return values[0], self.unknown_sources.get(source[1])
        _, name, pin = source
        cell = self.instances[name][0]
        kind = cell_kind(cell)
        if kind in ("scan", "flop"):
            if name in self.state:
                return self.state[name], None
            return None, frozenset(["unscanned flops"])
        if kind == "macro":
            return None, frozenset(["macro outputs"])
        if kind == "gate":
            function = ("and", [("pin", "CLK"), ("or", [("pin", "ENA"), ("pin", "SE")])])
            named = dict(zip(("CLK", "ENA", "SE"), values))
        else:
            function = self.library[cell]["outputs"][pin]
            named = dict(zip(sorted(function_pins(function)), values))
        value = evaluate(function, named)
        if value is not None:
            return value, None
        return None, frozenset().union(*(self.unknown_sources.get(driver, frozenset()) for driver in fanin))

    # Depth first, without recursion, since cones run through hundreds of gates.
    def value(self, root):
        if root in self.values:
            return self.values[root]
        stack = [root]
        active = set()
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            fanin = self.sources(net)
            missing = [driver for driver in fanin if driver not in self.values]
            if missing and net not in active:
                active.add(net)
                for driver in missing:
                    if driver in active:
                        fail(f"combinational loop through net {driver}")
                    stack.append(driver)
                continue
            if missing:
                fail(f"combinational loop through net {missing[0]}")
            value, unknown = self.compute(net, fanin, [self.values[driver] for driver in fanin])
            self.values[net] = value
            if value is None:
                self.unknown_sources[net] = unknown or frozenset()
            active.discard(net)
            stack.pop()
        return self.values[root]

    # The clock pin is followed back to its source. At a clock gate the enable decides, at any other cell the one
    # input that the output follows while the others keep their values.
    def clock_source(self, net):
        inverted = 0
        for _ in range(256):
            if net in self.inputs:
                return ("port", net, inverted)
            if net in ("1'b0", "1'b1"):
                return ("closed", net, inverted)
            if net not in self.drivers:
                self.sources(net)
            source = self.drivers[net]
            if source[0] == "assign":
                net = source[1]
                continue
            _, name, pin = source
            cell, pins = self.instances[name]
            kind = cell_kind(cell)
            if kind == "gate":
                enable = evaluate(("or", [("pin", "ENA"), ("pin", "SE")]),
                                  {"ENA": self.value(pins["ENA"]), "SE": self.value(pins["SE"])})
                if enable is None:
                    return ("unknown", "an unknown clock gate enable", name)
                if enable == 0:
                    return ("closed", name, inverted)
                net = pins["CLK"]
                continue
            if kind != "logic":
                return ("unknown", "a clock from a flop or macro", name)
            function = self.library[cell]["outputs"][pin]
            named = dict(zip(sorted(function_pins(function)), map(self.value, self.sources(net))))
            followed = []
            for input_pin in named:
                low = evaluate(function, dict(named, **{input_pin: 0}))
                high = evaluate(function, dict(named, **{input_pin: 1}))
                if low is None or high is None:
                    return ("unknown", "a clock path with an unknown side input", name)
                if low != high:
                    followed.append((input_pin, low))
            if not followed:
                return ("closed", name, inverted)
            if len(followed) > 1:
                return ("unknown", "a clock path joining two inputs", name)
            net = pins[followed[0][0]]
            inverted ^= followed[0][1]
        fail(f"clock path from {net} longer than 256 cells")


# EXPECTED CAPTURE
# A scan flop whose clock pin sees the rising edge of clk captures SE ? SI : D, evaluated from the loaded state, and a
# flop of a netlist before scan insertion captures D. One on a closed clock gate or on a port that the bench holds low
# (reg_clk) keeps its load.
def capture_value(netlist, pins):
    select = netlist.value(pins["SE"]) if "SE" in pins else 0
    data = netlist.value(pins["D"])
    shifted = netlist.value(pins["SI"]) if select != 0 else None
    value = {0: data, 1: shifted}.get(select, data if data == shifted else None)
    sources = set()
    if value is None:
        for pin in {0: ["D"], 1: ["SI"]}.get(select, ["SE", "D", "SI"]):
            sources |= netlist.unknown_sources.get(pins[pin], frozenset())
    return value, select, " and ".join(sorted(sources)) or "unknown nets"


# The data cones are evaluated a second time with clk high. A flop whose D follows clk would race its own clock
# edge in the zero-delay simulation, so it is not predicted.
def predict_capture(chains, loaded, before, during):
    position = {}
    state = {}
    for chain in chains:
        for index, flop in enumerate(chain["flops"]):
            position[flop] = (chain["index"], index)
            state[flop] = loaded[chain["index"]][index]
    before.state = state
    during.state = state

    captured = {chain["index"]: [None] * chain["length"] for chain in chains}
    counts = {"port": 0, "flop": 0, "constant": 0, "logic": 0, "a closed gate": 0}
    unknown = {}
    unpredicted = []
    for flop, (chain, index) in position.items():
        pins = before.instances[flop][1]
        clock = before.clock_source(pins["CLK"])
        if clock[0] == "unknown":
            unknown[clock[1]] = unknown.get(clock[1], 0) + 1
            unpredicted.append((flop, clock[1]))
            continue
        if clock[0] == "port" and clock[1] == "clk" and clock[2] == 1:
            unknown["a falling clk edge"] = unknown.get("a falling clk edge", 0) + 1
            unpredicted.append((flop, "a falling clk edge"))
            continue
        if clock[0] == "closed" or clock[1] != "clk":
            captured[chain][index] = state[flop]
            held = "a closed gate" if clock[0] == "closed" else clock[1]
            counts[held] = counts.get(held, 0) + 1
            continue

        value, select, reason = capture_value(before, pins)
        if value is not None and capture_value(during, pins)[0] != value:
            reason = "data that follows clk"
            value = None
        if value is None:
            unknown[reason] = unknown.get(reason, 0) + 1
            unpredicted.append((flop, reason))
            continue
        captured[chain][index] = 1 - value

        structure = trace(pins["D"], before.inputs, before.instances, before.drivers) if select == 0 else None
        counts[structure[0] if structure else "logic"] += 1
    return captured, counts, unknown, unpredicted


# REGISTERS BY NAME
# The DFT stage rebuilds each flop as a scan flop under its own name, so a chain flop and its register in the
# synthesised netlist share a name. The shift clock generator and the reset synchronisers are never scanned.
UNSCANNED = ("u_shift_clocks.", "u_core_reset.", "u_reg_reset.")


def match_registers(path, instances, listed):
    registers = {name for name, (cell, _) in instances.items() if cell_kind(cell) in ("scan", "flop")}
    missing = sorted(listed - registers)
    extra = sorted(name for name in registers - listed if not name.startswith(UNSCANNED))
    for name in missing[:10]:
        print(f"scansim: chain flop {name} has no register of that name in {path.name}")
    for name in extra[:10]:
        print(f"scansim: register {name} of {path.name} is in no chain")
    if missing or extra:
        fail(f"{path.name} does not match the chains by name ({len(missing)} chain flops without a register, "
             f"{len(extra)} registers in no chain and outside the shift clock generator and reset synchronisers)")
    return len(registers) - len(listed)


# CHAIN MODEL
# Returns the scan_out strobes before every pulse of a pass and the state after it. QN of flop 0 takes the inverse
# of scan_in, QN of flop k the inverse of QN of flop k - 1.
def shift_model(state, bits):
    strobes = []
    state = list(state)
    for bit in bits:
        strobes.append(state[-1])
        state = [1 - bit] + [None if value is None else 1 - value for value in state[:-1]]
    return strobes, state


def main():
    parser = argparse.ArgumentParser(description="Scan load, capture and unload simulation of the psch netlist.")
    parser.add_argument("--odb", default=str(RESULTS / "6_final.odb"), help="database to write the netlist from")
    parser.add_argument("--netlist", help="simulate this Verilog netlist instead of writing one from --odb")
    parser.add_argument("--reference", help="predict the capture from this netlist instead of the simulated one, "
                        "such as the flow's synthesised netlist 1_2_yosys.v")
    parser.add_argument("--chains", default=str(RESULTS / "scan_chains.txt"))
    parser.add_argument("--out", default=str(ROOT / "build/scansim"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    started = time.time()
    out = pathlib.Path(arguments.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    chains_path = pathlib.Path(arguments.chains)
    if not chains_path.is_file():
        fail(f"no chain order at {chains_path}")
    chains = read_chains(chains_path)
    if arguments.reference and not pathlib.Path(arguments.reference).is_file():
        fail(f"no reference netlist at {arguments.reference}")

    # NETLIST AND MODELS
    if arguments.netlist:
        netlist = pathlib.Path(arguments.netlist).absolute()
        if not netlist.is_file():
            fail(f"no netlist at {netlist}")
    else:
        odb = pathlib.Path(arguments.odb).absolute()
        if not odb.is_file():
            fail(f"no database at {odb}")
        netlist = write_netlist(odb, out)
    cells = write_cell_models(out)
    for model in SEQUENTIAL_MODELS + MACRO_MODELS:
        if not model.is_file():
            fail(f"no model at {model}")

    library = read_liberty(liberty_files())
    inputs, instances, drivers, unknown_cells = read_netlist(netlist, library)
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
    listed = {flop for chain in chains for flop in chain["flops"]}
    if listed - scan_flops:
        fail(f"{len(listed - scan_flops)} listed flops are not scan flops of the netlist, "
             f"for example {sorted(listed - scan_flops)[0]}")
    if scan_flops - listed:
        fail(f"{len(scan_flops - listed)} scan flops of the netlist are in no chain, "
             f"for example {sorted(scan_flops - listed)[0]}")
    unscanned = match_registers(netlist, instances, listed)
    lengths = [chain["length"] for chain in chains]
    print(f"scansim: {len(scan_flops)} scan flops in 16 chains of {min(lengths)} to {max(lengths)}, "
          f"{unscanned} flops outside them")

    # PATTERNS
    # Three passes of random bits: load, unload after capture, unload after a scan_en toggle without capture.
    shifts = max(lengths)
    generator = random.Random(arguments.seed)
    bits = [[[generator.randrange(2) for _ in range(shifts)] for _ in range(16)] for _ in range(3)]
    payload = generator.getrandbits(PAYLOAD_BITS)
    with open(out / "load.mem", "w") as handle:
        for sequence in bits:
            for bit in range(shifts):
                handle.write("".join(str(sequence[chain][bit]) for chain in reversed(range(16))) + "\n")
    (out / "payload.mem").write_text(f"{payload:0{PAYLOAD_BITS // 4}x}\n")

    # EXPECTED LOAD AND CAPTURE
    # The bench holds every other input low in the capture, clk included until its one pulse.
    loaded = {}
    for chain in range(16):
        _, loaded[chain] = shift_model([None] * chains[chain]["length"], bits[0][chain])

    reference = netlist
    if arguments.reference:
        reference = pathlib.Path(arguments.reference).absolute()
        simulated_inputs = inputs
        inputs, instances, drivers, unknown_cells = read_netlist(reference, library)
        if inputs != simulated_inputs:
            fail(f"{reference.name} and {netlist.name} differ in {len(inputs ^ simulated_inputs)} input bits, "
                 f"for example {sorted(inputs ^ simulated_inputs)[0]}")
        unscanned = match_registers(reference, instances, listed)
        kinds = {}
        for flop in listed:
            kinds[instances[flop][0]] = kinds.get(instances[flop][0], 0) + 1
        print(f"scansim: reference {reference.name} holds the chain flops as "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items()))
              + f", and {unscanned} flops outside the chains")

    port_values = {name: 0 for name in inputs}
    port_values.update({"test_mode": 1, "rst_n": 1, "reg_rst_n": 1})
    for bit in range(PAYLOAD_BITS):
        port_values[f"tx_payload_in[{bit}]"] = (payload >> bit) & 1
    predicting = time.time()
    before = Netlist(library, inputs, instances, drivers, unknown_cells, port_values, {})
    during = Netlist(library, inputs, instances, drivers, unknown_cells, dict(port_values, clk=1), {})
    captured, counts, unknown, unpredicted = predict_capture(chains, loaded, before, during)
    (out / "not_predicted.txt").write_text("".join(f"{flop}\t{reason}\n" for flop, reason in sorted(unpredicted)))
    print(f"scansim: capture evaluated on {reference.name} in {time.time() - predicting:.0f} s")

    # SIMULATION
    sources = [BENCH / "psch_scan_tb.sv", *SEQUENTIAL_MODELS, *MACRO_MODELS, cells, netlist]
    run(["iverilog", "-g2012", "-s", "psch_scan_tb", f"-Ppsch_scan_tb.SHIFTS={shifts}",
         "-o", str(out / "psch_scan.vvp"), *map(str, sources)], out / "compile.log")
    simulated = time.time()
    run(["vvp", "-n", str(out / "psch_scan.vvp")], out / "run.log", cwd=out)
    print(f"scansim: simulation took {time.time() - simulated:.0f} s")
    words = [line.strip() for line in (out / "unload.mem").read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    if len(words) != 3 * shifts:
        fail(f"bench wrote {len(words)} strobes, expected {3 * shifts}")
    strobes = [[[words[pass_index * shifts + bit][15 - chain] for bit in range(shifts)] for chain in range(16)]
               for pass_index in range(3)]

    # CHECKS
    misses = []

    def compare(pass_index, chain, expected, label):
        length = chains[chain]["length"]
        for bit, value in enumerate(expected):
            seen = strobes[pass_index][chain][bit]
            if value is None:
                continue
            if seen != str(value):
                flop = chains[chain]["flops"][length - 1 - bit] if bit < length else f"scan_in bit {bit - length}"
                misses.append(f"{label}, chain {chain}, strobe {bit} ({flop}): expected {value}, got {seen}")

    unknown_strobes = 0
    for chain in range(16):
        expected, _ = shift_model([None] * chains[chain]["length"], bits[0][chain])
        compare(0, chain, expected, "load")
    for chain in range(16):
        expected, state = shift_model(captured[chain], bits[1][chain])
        compare(1, chain, expected, "capture unload")
        unknown_strobes += sum(1 for value in strobes[1][chain] if value not in "01")
        expected, _ = shift_model(state, bits[2][chain])
        if None in expected:
            fail(f"chain {chain}: model left an unknown bit after a full load")
        compare(2, chain, expected, "flush unload")

    # COUNTS
    held = {kind: count for kind, count in counts.items() if kind not in ("port", "flop", "constant", "logic")}
    print(f"scansim: capture predicted {sum(counts.values())} of {len(listed)} flops: {counts['port']} from ports, "
          f"{counts['flop']} from flops, {counts['constant']} from ties, {counts['logic']} from logic, "
          + ", ".join(f"{count} holding on {kind}" for kind, count in sorted(held.items())))
    print(f"scansim: {sum(unknown.values())} not predicted: "
          + (", ".join(f"{count} on {reason}" for reason, count in sorted(unknown.items())) or "none")
          + f", {unknown_strobes} unknown strobes in that unload")
    print(f"scansim: {time.time() - started:.0f} s in all, log in {out}")
    if misses:
        for miss in misses[:20]:
            print(f"scansim: {miss}")
        fail(f"{len(misses)} strobes differ from the chain model")
    print("SCANSIM PASS")


if __name__ == "__main__":
    main()
