#!/usr/bin/env python3

import argparse
import glob
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

UTILIZATION = 0.50
ASPECT = 2.0                    # width over height, west and east being the short edges
ROW = 0.27
# Rows, sites and the M4 tracks that the macro pins sit on (0.048 um) all meet every 2.16 um, so
# the core edges, and the macros flush with them, stay on that grid.
GRID = 2.16
MARGIN = GRID
TAP_DISTANCE = 25.0             # the platform's tapcell distance
TAP_AREA = 0.108 * ROW
MACRO_ENDCAPS = 3000            # two a row beside each of the nine macro blocks, over their 46 um

BUMP_PITCH = 50.0
PAD = 16.0                      # bump pad on M9
M9_WIDTH = 1.6
M9_PITCH = 10.0                 # one VDD and one VSS strap, a divisor of the bump pitch
SOURCE_STEP = 4.0


def lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(LEF_DIR, "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def scan_twin(cell):
    # Every flop becomes its scan twin at the floorplan, so the die is sized for the scan flops.
    match = re.match(r"DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$", cell)
    return f"SDF{match.group(1)}x{match.group(2)}{match.group(3)}" if match else cell


def read_cells(stat_path, sizes):
    counts = {}
    with open(stat_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[-1] in sizes and re.fullmatch(r"\d+", words[0]):
                counts[words[-1]] = counts.get(words[-1], 0) + int(words[0])
    if not counts:
        sys.exit(f"floorplan: no cells found in {stat_path}")
    return counts


def core_size(area):
    # Die height h and width 2h, the core a margin inside: (2h - 2m)(h - 2m) = area.
    m = MARGIN
    height = (6 * m + math.sqrt(36 * m * m - 8 * (4 * m * m - area))) / 4.0
    core_h = math.ceil((height - 2 * m) / GRID) * GRID
    die_h = core_h + 2 * m
    return ASPECT * die_h - 2 * m, core_h


def bumps(die_w, die_h):
    columns = int(die_w // BUMP_PITCH)
    rows = int(die_h // BUMP_PITCH)
    x0 = (die_w - (columns - 1) * BUMP_PITCH) / 2.0
    y0 = (die_h - (rows - 1) * BUMP_PITCH) / 2.0
    found = []
    for j in range(rows):
        for i in range(columns):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            found.append((net, x0 + i * BUMP_PITCH, y0 + j * BUMP_PITCH))
    return found, x0


def m9_straps(die_w, bump_x0):
    # VDD straps 2.5 um west and VSS straps 2.5 um east of each bump column, every 10 um, so two
    # straps of each net pass under every pad. The first VDD strap lies wholly inside the core.
    first = (bump_x0 - M9_PITCH / 4.0) % M9_PITCH
    while first - M9_WIDTH / 2.0 < MARGIN:
        first += M9_PITCH
    straps = []
    x = first
    while x + M9_PITCH / 2.0 + M9_WIDTH / 2.0 < die_w - MARGIN:
        straps.append(("VDD", x))
        straps.append(("VSS", x + M9_PITCH / 2.0))
        x += M9_PITCH
    return first, straps


def sources(bump_list, straps):
    points = {"VDD": [], "VSS": []}
    steps = int(PAD // SOURCE_STEP)
    for net, bx, by in bump_list:
        for strap_net, x in straps:
            if strap_net != net or abs(x - bx) > PAD / 2.0:
                continue
            for k in range(steps + 1):
                y = by - PAD / 2.0 + k * SOURCE_STEP
                points[net].append((round(x, 3), round(y, 3)))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="the flow's results folder of this variant")
    parser.add_argument("--sources", help="write the bumps as power.sources entries to this file")
    args = parser.parse_args()

    reports = args.results.replace("/results/", "/reports/")
    stat_path = os.path.join(reports, "synth_stat.txt")
    sizes = lef_sizes()
    counts = read_cells(stat_path, sizes)

    macro_area = sum(n * sizes[c] for c, n in counts.items() if c.startswith("fakeram"))
    logic_area = sum(n * sizes[c] for c, n in counts.items() if not c.startswith("fakeram"))
    scan_area = sum(n * sizes[scan_twin(c)] for c, n in counts.items() if not c.startswith("fakeram"))
    cells = sum(n for c, n in counts.items() if not c.startswith("fakeram"))
    macros = sum(n for c, n in counts.items() if c.startswith("fakeram"))

    # Taps depend on the core, so the size is found by a few rounds.
    tap_area = 0.0
    for _ in range(4):
        core_w, core_h = core_size((scan_area + tap_area + macro_area) / UTILIZATION)
        rows = core_h / ROW
        taps = rows * (math.floor(core_w / TAP_DISTANCE) + 2) + MACRO_ENDCAPS
        tap_area = taps * TAP_AREA
    die_w = core_w + 2 * MARGIN
    die_h = core_h + 2 * MARGIN
    utilization = (scan_area + tap_area + macro_area) / (core_w * core_h)

    bump_list, bump_x0 = bumps(die_w, die_h)
    m9_first, straps = m9_straps(die_w, bump_x0)

    print(f"floorplan: {cells} cells of {logic_area:.0f} um2 ({scan_area:.0f} um2 with scan flops), "
          f"{macros} macros of {macro_area:.0f} um2, about {tap_area:.0f} um2 of taps")
    print(f"floorplan: die {die_w:.2f} x {die_h:.2f} um, core {core_w:.2f} x {core_h:.2f} um, "
          f"utilization {100 * utilization:.1f}%")
    print("floorplan: bumps " + ", ".join(f"{net} at {x:.1f} {y:.1f}" for net, x, y in bump_list))

    with open(os.path.join(args.results, "psch_floorplan.mk"), "w") as handle:
        handle.write(f"export DIE_AREA  = 0 0 {die_w:.3f} {die_h:.3f}\n")
        handle.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {die_w - MARGIN:.3f} {die_h - MARGIN:.3f}\n")
        handle.write(f"export PSCH_M9_FIRST = {m9_first:.3f}\n")
        handle.write(f"export PSCH_M9_PITCH = {M9_PITCH}\n")
        handle.write(f"export PSCH_M9_WIDTH = {M9_WIDTH}\n")
        handle.write(f"export PSCH_M9_COUNT = {len(straps) // 2}\n")

    if args.sources:
        points = sources(bump_list, straps)
        with open(args.sources, "w") as handle:
            for net in ("VDD", "VSS"):
                entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
                handle.write(f"sources.{net} = [{entries}]\n")
        print(f"floorplan: {sum(len(p) for p in points.values())} power sources written to {args.sources}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
