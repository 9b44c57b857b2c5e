import argparse
import collections
import os
import re
import sys

import openroad

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_PS = 30.0
BALANCE = 1.05
GROUPS = 4

# LIBRARIES
# Cell families as the platform names them, for the two Vt flavours that the flow uses. The SRAMs have only a
# typical view, which serves every corner.
FAMILIES = [
    "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
]
FLAVOURS = ["LVT", "SLVT"]
MACRO_LIBS = ["fakeram_256x64.lib", "fakeram7_256x32.lib"]


class CannotMeasure(Exception):
    pass


parser = argparse.ArgumentParser(description="Clock arrival of the four register groups in func mode")
parser.add_argument("odb")
parser.add_argument("--corner", choices=["SS", "TT", "FF"], default="SS")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--spef", help="extracted parasitics of the database")
source.add_argument("--estimate", action="store_true", help="parasitics estimated from the placement")
parser.add_argument("--sdc", default=os.path.join(PROJECT_ROOT, "constraints", "psch_func.sdc"))
parser.add_argument("--chains", help="scan chain hand-off file; default: scan_chains.txt beside the database")
parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest spread of group means in ps")
parser.add_argument("--report")
args = parser.parse_args()

tech = openroad.Tech()
design = openroad.Design(tech)
lines = []
failures = []


def say(text=""):
    print(text)
    lines.append(text)


def fail(text):
    failures.append(text)


def tcl(command):
    status = design.evalTclString("catch {%s} ::group_skew_result" % command)
    result = design.evalTclString("set ::group_skew_result")
    if status != "0":
        raise CannotMeasure(f"{command.split()[0]}: {result}")
    return result


def plain(name):
    return name.replace("\\", "")


def need(path, what):
    if not path or not os.path.isfile(path):
        raise CannotMeasure(f"{what} {path} not found")
    return path


# CLOCK TREE QUERIES
def repeater(inst):
    master = inst.getMaster()
    return design.isBuffer(master) or design.isInverter(master)


def clock_input(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK":
            return iterm
    return None


def clock_gate(inst):
    master = inst.getMaster()
    return not master.isBlock() and not design.isSequential(master) and clock_input(inst) is not None


def signal_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if len(inputs) != 1:
        raise CannotMeasure(f"{plain(inst.getName())} has {len(inputs)} inputs, not one")
    return inputs[0]


# The net at the top of a tree: up through buffers and inverters, and through clock gates when asked.
def root(net, through_gates=False):
    nets = [net]
    for _ in range(64):
        driver = net.getFirstOutput()
        if driver is None:
            return net, nets
        inst = driver.getInst()
        if repeater(inst):
            upper = signal_input(inst)
        elif through_gates and clock_gate(inst):
            upper = clock_input(inst)
        else:
            return net, nets
        net = upper.getNet()
        if net is None:
            raise CannotMeasure(f"{plain(upper.getInst().getName())}/{upper.getMTerm().getName()} is unconnected")
        nets.append(net)
    raise CannotMeasure(f"no tree root within 64 levels above {plain(nets[0].getName())}")


# Cells reached from a net through buffers and inverters, with the pin that each is reached on.
def reach(net):
    found = {}
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            output = inst.getFirstOutput()
            if repeater(inst) and output is not None and output.getNet() is not None:
                frontier.append(output.getNet())
            else:
                found[inst.getName()] = iterm
    return found


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        raise CannotMeasure(f"no port {name}")
    return bterm.getNet()


def measure():
    # LOAD
    if not os.environ.get("FLOW_HOME"):
        raise CannotMeasure("FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    libraries = [os.path.join(platform, "lib", "NLDM", family.format(vt=vt, corner=args.corner))
                 for vt in FLAVOURS for family in FAMILIES]
    libraries += [os.path.join(platform, "lib", "NLDM", name) for name in MACRO_LIBS]
    for path in libraries + [args.odb, args.sdc]:
        need(path, "file")
    if args.spef:
        need(args.spef, "SPEF")
    chains_path = args.chains or os.path.join(os.path.dirname(os.path.abspath(args.odb)), "scan_chains.txt")
    need(chains_path, "scan chain file")

    tcl("suppress_message STA 1212")
    for path in libraries:
        tcl(f"read_liberty {{{path}}}")
    tcl(f"read_db {{{args.odb}}}")
    block = design.getBlock()
    if block is None:
        raise CannotMeasure(f"{args.odb} holds no block")

    # PARASITICS
    if args.spef:
        divider = None
        with open(args.spef) as spef:
            for _ in range(200):
                match = re.match(r"\*DIVIDER\s+(\S)", spef.readline())
                if match:
                    divider = match.group(1)
                    break
        if divider is None:
            raise CannotMeasure(f"{args.spef} has no *DIVIDER in its header")
        tcl(f"sta::set_path_divider {divider}")
        tcl(f"read_spef {{{args.spef}}}")
        tcl("sta::set_path_divider /")
        parasitics = f"from {args.spef}"
    else:
        tcl(f"source {{{os.path.join(platform, 'setRC.tcl')}}}")
        tcl("set_wire_rc -clock -layer M5")
        tcl("estimate_parasitics -placement")
        parasitics = "estimated from the placement"

    # CONSTRAINTS
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {{{args.sdc}}}")

    # GROUP ROOTS
    # Group g's mux is the one cell that both clk and shift_clkg reach, the register port's the one that both
    # reg_clk and shift_clk0 reach. Its output is the root of the tree.
    gates = {}
    for inst in block.getInsts():
        match = re.match(r"u_shift_clocks\.gen_gate\\?\[(\d+)\\?\]", inst.getName())
        if match and clock_gate(inst):
            gates[int(match.group(1))] = inst.getFirstOutput().getNet()
    if sorted(gates) != list(range(GROUPS)):
        raise CannotMeasure(f"shift clock gates found for groups {sorted(gates)}")
    functional = reach(port_net(block, "clk"))
    register_port = reach(port_net(block, "reg_clk"))
    roots = {}
    upstream = []
    for group in range(GROUPS):
        shift = reach(gates[group])
        muxes = [name for name in shift if name in functional]
        if len(muxes) != 1:
            raise CannotMeasure(f"clk and shift_clk{group} meet in {len(muxes)} cells, not one")
        mux = functional[muxes[0]].getInst()
        roots[mux.getFirstOutput().getNet().getName()] = group
        upstream += root(functional[muxes[0]].getNet())[1]
    muxes = [name for name in reach(gates[0]) if name in register_port]
    if len(muxes) != 1:
        raise CannotMeasure(f"reg_clk and shift_clk0 meet in {len(muxes)} cells, not one")
    roots[register_port[muxes[0]].getInst().getFirstOutput().getNet().getName()] = "port"
    upstream += root(register_port[muxes[0]].getNet())[1]

    # REGISTERS ON EACH TREE
    # Only the shift clock generator may stand outside the trees, on test_clk.
    members = {group: [] for group in list(range(GROUPS)) + ["port"]}
    tree_nets = {net.getName(): net for net in upstream}
    test_clock = port_net(block, "test_clk").getName()
    outside = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not design.isSequential(master):
            continue
        clock = clock_input(inst)
        if clock is None or clock.getNet() is None:
            raise CannotMeasure(f"register {plain(inst.getName())} has no clock")
        top, nets = root(clock.getNet())
        if top.getName() == test_clock:
            outside += 1
            continue
        if top.getName() not in roots:
            fail(f"register {plain(inst.getName())} is clocked from {plain(top.getName())}, which is no tree root")
            continue
        members[roots[top.getName()]].append(plain(inst.getName()))
        tree_nets.update((net.getName(), net) for net in nets)

    # SRAM CLOCK PINS
    macros = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        clock = clock_input(inst)
        if clock is None or clock.getNet() is None:
            raise CannotMeasure(f"SRAM {plain(inst.getName())} has no clock")
        top, nets = root(clock.getNet(), through_gates=True)
        if top.getName() not in roots or roots[top.getName()] == "port":
            raise CannotMeasure(f"SRAM {plain(inst.getName())} is clocked from {plain(top.getName())}, "
                                f"which is no group root")
        macros.append((plain(inst.getName()), roots[top.getName()]))
        tree_nets.update((net.getName(), net) for net in nets)

    # ANNOTATION
    # Dummy loads that CTS adds drive nothing, so only the drivers of the traced nets count.
    report = tcl("with_output_to_variable text { report_parasitic_annotation -report_unannotated }; set text")
    unannotated = {plain(line.strip()) for line in report.splitlines() if line.startswith(" ")}
    for net in tree_nets.values():
        driver = net.getFirstOutput()
        if driver is None:
            continue
        pin = plain(f"{driver.getInst().getName()}/{driver.getMTerm().getName()}")
        if pin in unannotated:
            raise CannotMeasure(f"clock net {plain(net.getName())} has no parasitics")

    # ARRIVALS
    # Each register's latency is its active edge midway between early and late, as the port budgets count it.
    tcl("source /opt/signoff/sdc.tcl")
    text = tcl(r"""
        set found {}
        dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
            dict for {pin corners} $pins {
                dict for {corner seconds} $corners {
                    lappend found [join [list [[sta::sta_to_db_inst [$pin instance]] getName] $clock $corner $seconds] \t]
                }
            }
        }
        foreach pin [sta::all_registers -clock_pins] {
            if {[[[$pin instance] cell] name] ni [::clock_arrival::macros]} continue
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
                dict for {corner seconds} $corners {
                    lappend found [join [list [[sta::sta_to_db_inst [$pin instance]] getName] $clock $corner $seconds] \t]
                }
            }
        }
        join $found \n
    """)
    arrivals = {}
    corners = set()
    for line in text.splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise CannotMeasure(f"unreadable latency line '{line}'")
        name, clock, corner, seconds = fields
        corners.add(corner)
        arrivals[(plain(name), clock)] = float(seconds) * 1e12
    if len(corners) != 1:
        raise CannotMeasure(f"latencies at corners {sorted(corners)}, not one")

    def latency(name, clock):
        if (name, clock) not in arrivals:
            raise CannotMeasure(f"no {clock} arrival at {name}")
        return arrivals[(name, clock)]

    # HAND-OFF GROUPS
    chained = {}
    with open(chains_path) as chains:
        group = None
        for number, line in enumerate(chains, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("chain "):
                match = re.match(r"chain \d+ group (\d+) ", line)
                if not match or int(match.group(1)) not in range(GROUPS):
                    raise CannotMeasure(f"{chains_path}:{number}: unreadable chain header")
                group = int(match.group(1))
            elif group is None:
                raise CannotMeasure(f"{chains_path}:{number}: register before the first chain")
            else:
                chained[line] = group
    # The register-port front end shifts with group 0.
    placement = {name: group for group, names in members.items() for name in names}
    astray = []
    for name, group in chained.items():
        tree = placement.get(name)
        if tree != group and not (tree == "port" and group == 0):
            where = "no" if tree is None else "the register-port" if tree == "port" else f"the group {tree}"
            astray.append(f"{name} (group {group} chain, {where} tree)")
    if astray:
        fail(f"{len(astray)} chained registers are not on their group's tree, such as {', '.join(astray[:3])}")

    # TABLE
    say(f"Group clock arrival in func mode at {args.corner}, parasitics {parasitics}")
    say(f"database {args.odb}")
    say()
    say(f"{'group':>5} {'registers':>9} {'in chains':>9} {'mean ps':>8} {'min ps':>7} {'max ps':>7}")
    means = {}
    counted = collections.Counter(chained.values())
    sizes = {group: counted[group] for group in range(GROUPS)}
    for group in range(GROUPS):
        times = [latency(name, "clk") for name in members[group]]
        if not times:
            fail(f"group {group} has no registers")
            say(f"{group:>5} {0:>9} {sizes[group]:>9}")
            continue
        means[group] = sum(times) / len(times)
        say(f"{group:>5} {len(times):>9} {sizes[group]:>9} {means[group]:>8.1f} {min(times):>7.1f} {max(times):>7.1f}")
    spread = max(means.values()) - min(means.values()) if means else 0.0
    say()
    say(f"spread of group means {spread:.1f} ps, limit {args.limit:.1f} ps")
    if spread > args.limit:
        fail(f"group means spread over {spread:.1f} ps, more than {args.limit:.1f} ps")

    # Balance is judged on the chains, which add the register-port front end to group 0.
    if min(sizes.values()) == 0 or max(sizes.values()) > BALANCE * min(sizes.values()):
        fail(f"chained group sizes {list(sizes.values())} differ by more than {100 * (BALANCE - 1):.0f}%")

    times = [latency(name, "reg_clk") for name in members["port"]]
    if not times:
        raise CannotMeasure("no registers on the register-port tree")
    say(f"register-port tree: {len(times)} registers, mean {sum(times) / len(times):.1f} ps, "
        f"min {min(times):.1f} ps, max {max(times):.1f} ps")
    say(f"shift clock generator registers on test_clk: {outside}")

    say()
    say(f"{'SRAM':<42} {'group':>5} {'arrival ps':>10} {'to mean ps':>10}")
    for name, group in sorted(macros):
        arrival = latency(name, "clk")
        offset = f"{arrival - means[group]:>+10.1f}" if group in means else f"{'':>10}"
        say(f"{name:<42} {group:>5} {arrival:>10.1f} {offset}")


try:
    measure()
except CannotMeasure as error:
    fail(f"cannot measure: {error}")

if lines:
    say()
for text in failures:
    say(f"FAIL {text}")
say("group skew: " + ("FAIL" if failures else "PASS"))
if args.report:
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
