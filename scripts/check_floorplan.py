import argparse
import re
import sys
import tomllib

import odb

UTILIZATION = (47.0, 53.0)      # percent at the floorplan, target 50
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
CHAINS = 16
CHAIN_SPREAD = 0.05
FENCED_FLOPS = 544

NORTH = ("cn_", "rtt_", "txr_", "reg_", "clk", "rst_n")
SOUTH = ("grant_", "test_", "scan_", "mbist_")
BANKS = {"rate": ("fakeram_256x64", 4), "flow": ("fakeram7_256x32", 4), "bucket": ("fakeram7_256x32", 2)}
NORTH_ORDER = ["rate0", "rate1", "rate2", "rate3"]
SOUTH_ORDER = ["flow0", "flow1", "bucket0", "bucket1", "flow2", "flow3"]
PAIRS = [("rate0", "rate1"), ("rate2", "rate3"), ("flow0", "flow1"), ("bucket0", "bucket1"), ("flow2", "flow3")]
# The macros' pins lie on their west edge, so these orientations put them on the east edge.
PINS_EAST = {"MY", "R180"}

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def cell_area(block, insts):
    return sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight()) for i in insts)


# FLOORPLAN
def check_floorplan(block):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (2:1, west and east the short edges)")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = cell_area(block, block.getInsts())
    utilization = 100.0 * used / core_area
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"utilization at the floorplan {utilization:.1f}% of {core_area:.0f} um2 "
          f"(cells, taps and macros, {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%)")


# MACROS
def find_banks(block):
    banks = {}
    for inst in block.getInsts():
        for role, (master, _) in BANKS.items():
            match = re.search(role + r"_bank\D{0,2}(\d+)", inst.getName())
            if inst.getMaster().getName() == master and match:
                banks[role + match.group(1)] = inst
    return banks


def check_macros(block, keepout):
    core = box_um(block, block.getCoreArea())
    banks = find_banks(block)
    for role, (master, count) in BANKS.items():
        found = sorted(name for name in banks if name.startswith(role))
        check(len(found) == count, f"{count} {role} banks of {master} found by name and master ({len(found)})")
    macros = [i for i in block.getInsts() if is_macro(i)]
    check(len(macros) == len(banks) == 10, f"ten macros, all of them banks ({len(macros)} macros)")
    if len(banks) != 10:
        return

    boxes = {name: box_um(block, inst.getBBox()) for name, inst in banks.items()}
    for row, edge, order in (("north", 3, NORTH_ORDER), ("south", 1, SOUTH_ORDER)):
        flush = all(abs(boxes[name][edge] - core[edge]) < 1e-3 for name in order)
        check(flush, f"{' '.join(order)} flush with the {row} core edge")
        xs = [boxes[name][0] for name in order]
        check(xs == sorted(xs), f"{row} row in the order {' '.join(order)} from west to east")

    for west, east in PAIRS:
        west_orient = banks[west].getOrient()
        east_orient = banks[east].getOrient()
        facing = west_orient in PINS_EAST and east_orient not in PINS_EAST
        check(facing, f"{west} ({west_orient}) and {east} ({east_orient}) mirrored, pin edges facing each other")

    loose = [name for name, inst in sorted(banks.items()) if not inst.isFixed()]
    check(not loose, "every macro placed and fixed" + (f" (not: {', '.join(loose)})" if loose else ""))

    # Keep-out: no row within the keep-out distance of a macro.
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    crowded = []
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        zone = (x0 - keepout + 1e-3, y0 - keepout + 1e-3, x1 + keepout - 1e-3, y1 + keepout - 1e-3)
        if any(r[0] < zone[2] and r[2] > zone[0] and r[1] < zone[3] and r[3] > zone[1] for r in rows):
            crowded.append(name)
    check(not crowded, f"no row within the {keepout} um keep-out of a macro"
          + (f" (rows at {', '.join(crowded)})" if crowded else ""))


def note_keepouts_placed(block, keepout):
    # Global placement is not legal yet, so cells may still stand on macros or in keep-outs. The
    # rows there are cut, so legalisation moves them out, and only the count is shown here.
    macros = [box_um(block, i.getBBox()) for i in block.getInsts() if is_macro(i)]
    on_macro = 0
    in_keepout = 0
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        if any(m[0] < cx < m[2] and m[1] < cy < m[3] for m in macros):
            on_macro += 1
        elif any(m[0] - keepout < cx < m[2] + keepout and m[1] - keepout < cy < m[3] + keepout for m in macros):
            in_keepout += 1
    print(f"note  global placement leaves {on_macro} cells on macros and {in_keepout} in keep-outs for legalisation")


# PINS
def pin_box(block, bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box_um(block, box), box.getTechLayer()
    return None, None


def pin_edge(block, bterm):
    die = box_um(block, block.getDieArea())
    box, _ = pin_box(block, bterm)
    if box is None:
        return "none"
    if abs(box[3] - die[3]) < 1e-3:
        return "north"
    if abs(box[1] - die[1]) < 1e-3:
        return "south"
    if abs(box[0] - die[0]) < 1e-3:
        return "west"
    if abs(box[2] - die[2]) < 1e-3:
        return "east"
    return "inside"


def check_pins(block, top_layer):
    tech_layers = block.getDataBase().getTech()
    top = tech_layers.findLayer(top_layer).getRoutingLevel()
    wrong = []
    too_high = []
    counts = {"north": 0, "south": 0, "west": 0, "east": 0}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if name.startswith("tx_payload_in"):
            want = "west"
        elif name.startswith("tx_payload_out"):
            want = "east"
        elif name.startswith(NORTH):
            want = "north"
        elif name.startswith(SOUTH):
            want = "south"
        else:
            want = "unplanned"
        edge = pin_edge(block, bterm)
        if edge != want:
            wrong.append(f"{name} on {edge}, wants {want}")
        else:
            counts[edge] += 1
        _, layer = pin_box(block, bterm)
        if layer is not None and layer.getRoutingLevel() > top:
            too_high.append(name)
    check(not wrong, "every port on its edge (north %(north)d, south %(south)d, west %(west)d, east %(east)d)"
          % counts + ("" if not wrong else ": " + ", ".join(wrong[:8])))
    check(not too_high, f"no signal pin above {top_layer}" + ("" if not too_high else ": " + ", ".join(too_high[:8])))

    heights = []
    for bit in range(544):
        pins = [block.findBTerm(f"tx_payload_{side}[{bit}]") for side in ("in", "out")]
        if None in pins:
            heights.append(None)
            continue
        boxes = [pin_box(block, p)[0] for p in pins]
        if None in boxes:
            heights.append(None)
            continue
        west, east = [(b[1] + b[3]) / 2 for b in boxes]
        heights.append(west if abs(west - east) < 1e-3 else None)
    same = all(h is not None for h in heights)
    check(same, "tx_payload_in[i] and tx_payload_out[i] at the same height for all 544 bits")
    if same:
        check(all(a < b for a, b in zip(heights, heights[1:])),
              f"payload bits rise from bit 0 at the south end ({heights[0]:.3f} to {heights[-1]:.3f} um)")


# FENCES
def check_fences(block):
    die = box_um(block, block.getDieArea())
    regions = {r.getName(): r for r in block.getRegions()}
    # Synthesis names the east stage after the output that it drives.
    for name, stage, side in (("S1", "stage_west", 0), ("S2", "stage_east|payload_out", 2)):
        region = regions.get(name)
        check(region is not None, f"fence {name} exists")
        if region is None:
            continue
        check(region.getRegionType() == "EXCLUSIVE", f"fence {name} is exclusive ({region.getRegionType()})")
        boxes = [box_um(block, b) for b in region.getBoundaries()]
        near = all(abs(b[side] - die[side]) < 0.25 * (die[2] - die[0]) / 2 for b in boxes)
        edge = "west" if side == 0 else "east"
        check(bool(boxes) and near, f"fence {name} is a strip along the {edge} edge "
              + ", ".join(f"{b[0]:.2f}..{b[2]:.2f} x {b[1]:.2f}..{b[3]:.2f}" for b in boxes))
        members = [i for g in region.getGroups() for i in g.getInsts()]
        flops = [i for i in members if re.search(r"u_crossing[./](%s)\\?\[" % stage, i.getName())]
        check(len(flops) == FENCED_FLOPS, f"fence {name} holds {len(flops)} flops of {stage} "
              f"({FENCED_FLOPS} wanted, {len(members)} members)")
        outside = 0
        for inst in members:
            x0, y0, x1, y1 = box_um(block, inst.getBBox())
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                outside += 1
        check(outside == 0, f"fence {name} members placed inside it ({outside} outside)")


# ROUTING LAYERS
def check_layers(block, settings, top_layer, supply_layer):
    check(settings.get("MAX_ROUTING_LAYER") == top_layer,
          f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (signal routing up to {top_layer})")
    top = block.getDataBase().getTech().findLayer(top_layer).getRoutingLevel()
    mesh = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if not shape.isVia() and layer.getRoutingLevel() > top:
                    mesh.add(layer.getName())
    check(supply_layer in mesh, f"power mesh above {top_layer} up to {supply_layer} ({', '.join(sorted(mesh))})")


# POWER SOURCES
def check_sources(block, sources_path):
    with open(sources_path, "rb") as handle:
        sources = tomllib.load(handle).get("sources", {})
    for net_name in ("VDD", "VSS"):
        points = sources.get(net_name, [])
        net = block.findNet(net_name)
        shapes = []
        if net is not None:
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia() and shape.getTechLayer().getName() == "M9":
                        shapes.append(box_um(block, shape))
        off = [p for p in points if not any(s[0] <= p[1] <= s[2] and s[1] <= p[2] <= s[3] for s in shapes)]
        check(bool(points) and not off,
              f"{len(points)} {net_name} sources of {sources_path} lie on {net_name} M9 straps ({len(off)} off)")


# SCAN CHAINS
def trace_chain(block, index):
    # Walks back from scan_out through each flop's SI, across buffers and inverters, to scan_in.
    out_port = block.findBTerm(f"scan_out[{index}]")
    net = out_port.getNet() if out_port is not None else None
    length = 0
    while net is not None:
        if any(b.getName() == f"scan_in[{index}]" for b in net.getBTerms()):
            return length
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        scan_input = inst.findITerm("SI")
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        if scan_input is not None:
            length += 1
            net = scan_input.getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return None
    return None


def check_scan(block):
    lengths = []
    for index in range(CHAINS):
        lengths.append(trace_chain(block, index))
    broken = [i for i, n in enumerate(lengths) if not n]
    check(not broken, f"{CHAINS} chains from scan_in to scan_out" + ("" if not broken else f" (broken: {broken})"))
    if not broken:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)} flops, "
              f"spread {100 * spread:.1f}% (at most {100 * CHAIN_SPREAD:.0f}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database of the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after global placement")
    parser.add_argument("--limits", required=True, help="the block's locked limits")
    parser.add_argument("--sources", help="power.sources fragment to hold against the grid")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE of the flow")
    parser.add_argument("--scan", action="store_true", help="judge the scan chains")
    args = parser.parse_args()

    settings = dict(s.split("=", 1) for s in args.setting)
    with open(args.limits, "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    keepout = float(settings["MACRO_ROWS_HALO_X"])

    print(f"floorplan: {args.floorplan}")
    floorplan = load(args.floorplan)
    check_floorplan(floorplan)
    if args.sources:
        check_sources(floorplan, args.sources)

    print(f"placed: {args.placed}")
    placed = load(args.placed)
    check_macros(placed, keepout)
    note_keepouts_placed(placed, keepout)
    check_pins(placed, routing["top_layer"])
    check_fences(placed)
    check_layers(placed, settings, routing["top_layer"], routing["top_supply_layer"])
    if args.scan:
        check_scan(placed)
    else:
        print("note  scan chains not judged (no --scan)")

    print(f"{len(failures)} failed" if failures else "floorplan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
