#!/usr/bin/env python3
import argparse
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
OUTPUT_PINS = {"Y", "QN", "L", "H", "GCLK", "CON", "SN", "rd_out"}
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


# NETLIST STRUCTURE
def read_netlist(path):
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
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
            pins[pin] = net.strip().lstrip("\\").strip()
            if pin in OUTPUT_PINS and not net.startswith("{"):
                drivers[pins[pin]] = name
        instances[name] = (cell, pins)
    return inputs, instances, drivers


# Follows a net back through buffers and inverters to a port, a tie cell or a flop output.
def trace(net, inputs, instances, drivers):
    inverted = 0
    for _ in range(64):
        if net in inputs:
            return ("port", net, inverted)
        if net not in drivers:
            return None
        name = drivers[net]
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
        elif cell.startswith("SDFH"):
            return ("flop", name, inverted)
        else:
            return None
    return None


# The capture clock of a flop: its clock pin traced back through the clock tree and the functional input (B1) of
# the clock mux that it meets.
def capture_clock(pins, inputs, instances, drivers):
    net = pins["CLK"]
    for _ in range(64):
        if net in inputs:
            return net
        if net not in drivers:
            return None
        cell, driver_pins = instances[drivers[net]]
        if cell.startswith("BUF"):
            net = driver_pins["A"]
        elif cell.startswith("AO22"):
            net = driver_pins["B1"]
        else:
            return None
    return None


# EXPECTED CAPTURE
# A flop on clk whose D is a port, a tie or another scan flop through buffers and inverters is predicted, a flop on
# reg_clk holds its load. Every other flop is left unknown.
def predict_capture(chains, loaded, port_values, inputs, instances, drivers):
    position = {}
    for chain in chains:
        for index, flop in enumerate(chain["flops"]):
            position[flop] = (chain["index"], index)

    captured = {chain["index"]: [None] * chain["length"] for chain in chains}
    counts = {"hold": 0, "port": 0, "flop": 0, "constant": 0, "unknown": 0}
    for flop, (chain, index) in position.items():
        cell, pins = instances[flop]
        clock = capture_clock(pins, inputs, instances, drivers)
        if clock == "reg_clk":
            captured[chain][index] = loaded[chain][index]
            counts["hold"] += 1
            continue
        if clock != "clk":
            counts["unknown"] += 1
            continue
        source = trace(pins["D"], inputs, instances, drivers)
        if source is None:
            counts["unknown"] += 1
            continue
        kind, where, inverted = source
        if kind == "port":
            value = port_values.get(where)
        elif kind == "constant":
            value = where
        elif where in position:
            source_chain, source_index = position[where]
            value = loaded[source_chain][source_index]
        else:
            value = None
        if value is None:
            counts["unknown"] += 1
            continue
        captured[chain][index] = 1 - (value ^ inverted)
        counts[kind] += 1
    return captured, counts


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

    inputs, instances, drivers = read_netlist(netlist)
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
    listed = {flop for chain in chains for flop in chain["flops"]}
    if listed - scan_flops:
        fail(f"{len(listed - scan_flops)} listed flops are not scan flops of the netlist, "
             f"for example {sorted(listed - scan_flops)[0]}")
    if scan_flops - listed:
        fail(f"{len(scan_flops - listed)} scan flops of the netlist are in no chain, "
             f"for example {sorted(scan_flops - listed)[0]}")
    lengths = [chain["length"] for chain in chains]
    print(f"scansim: {len(scan_flops)} scan flops in 16 chains of {min(lengths)} to {max(lengths)}")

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

    port_values = {name: 0 for name in inputs}
    port_values.update({"test_mode": 1, "rst_n": 1, "reg_rst_n": 1})
    for bit in range(PAYLOAD_BITS):
        port_values[f"tx_payload_in[{bit}]"] = (payload >> bit) & 1

    loaded = {}
    predicted = {}
    counts = None
    unknown_strobes = 0
    for chain in range(16):
        length = chains[chain]["length"]
        expected, loaded[chain] = shift_model([None] * length, bits[0][chain])
        compare(0, chain, expected, "load")
    captured, counts = predict_capture(chains, loaded, port_values, inputs, instances, drivers)
    for chain in range(16):
        expected, state = shift_model(captured[chain], bits[1][chain])
        compare(1, chain, expected, "capture unload")
        unknown_strobes += sum(1 for value in strobes[1][chain] if value not in "01")
        expected, _ = shift_model(state, bits[2][chain])
        if None in expected:
            fail(f"chain {chain}: model left an unknown bit after a full load")
        compare(2, chain, expected, "flush unload")

    print(f"scansim: capture predicted {counts['port']} flops from ports, {counts['flop']} from flops, "
          f"{counts['constant']} from ties, {counts['hold']} holding on reg_clk, {counts['unknown']} not predicted "
          f"({unknown_strobes} unknown strobes in that unload)")
    print(f"scansim: {time.time() - started:.0f} s in all, log in {out}")
    if misses:
        for miss in misses[:20]:
            print(f"scansim: {miss}")
        fail(f"{len(misses)} strobes differ from the chain model")
    print("SCANSIM PASS")


if __name__ == "__main__":
    main()
