#!/usr/bin/env python3
"""Port margins for the top, from the hand-off read-back and the early clock-to-output tables.

Reads the report of scripts/handoff_readback.py and the early-to-late tables that scripts/handoff.sh writes
(work/early_ss.txt, work/early_ff.txt) and prints, for each interface, the worst setup slack at SS and the worst
hold slack at FF of the sampled ports, timed at their budgets from the netlist with its SPEF; then the range of the
early-to-late clock-to-output difference of the ready ports and of the other outputs at SS and FF. These are the
rows of the integration notes' Margins for the top. Fails on a missing file, a missing corner, port or group, and on
any line of a table that it cannot read."""

import argparse
import os
import re
import sys

READY = ("cn_ready", "rtt_ready", "txr_ready")

# Interface groups by port name, in the order of the integration notes' table.
GROUPS = [
    ("event inputs (cn_*, rtt_*, txr_*, grant_ready), 500 ps budget",
     "input", re.compile(r"^(cn_valid|cn_data\[|rtt_valid|rtt_data\[|txr_valid|txr_data\[|grant_ready$)")),
    ("payload inputs, 625 ps budget", "input", re.compile(r"^tx_payload_in\[")),
    ("register port inputs, 2 ns budget", "input", re.compile(r"^reg_(req|addr\[|wdata\[)")),
    ("outputs on clk (ready, grant and BIST ports), 500 ps budget",
     "output", re.compile(r"^(cn_ready|rtt_ready|txr_ready|grant_valid|grant_data\[|mbist_done$)")),
    ("payload outputs, 625 ps budget", "output", re.compile(r"^tx_payload_out\[")),
    ("register port outputs, 2 ns budget", "output", re.compile(r"^reg_(ack|rdata\[)")),
]
ROW = re.compile(r"^(\S+)\s+(setup|hold|max|min)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)( \*)?$")
EARLY = re.compile(r"^(\S+) (rise|fall) (-?\d+\.\d+)$")


class MarginError(Exception):
    pass


def read_readback(path):
    """Netlist slack of each (corner, port, check) in the read-back report."""
    if not os.path.isfile(path):
        raise MarginError(f"no read-back report at {path}")
    slacks = {}
    corner = None
    in_table = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            heading = re.match(r"^(SS|FF): ", line)
            if heading:
                corner, in_table = heading.group(1), False
                continue
            if line.startswith("port ") and "netlist ps" in line:
                if corner is None:
                    raise MarginError(f"{path}:{number}: table before any corner heading")
                in_table = True
                continue
            if not in_table:
                continue
            if not line.strip() or line.startswith("worst difference"):
                in_table = False
                continue
            row = ROW.match(line)
            if not row:
                raise MarginError(f"{path}:{number}: can't read table line: {line!r}")
            slacks[(corner, row.group(1), row.group(2))] = float(row.group(4))
    if "HANDOFFREADBACK PASS" not in open(path).read():
        raise MarginError(f"{path} does not end with HANDOFFREADBACK PASS")
    for corner in ("SS", "FF"):
        if not any(key[0] == corner for key in slacks):
            raise MarginError(f"{path} has no table for {corner}")
    return slacks


def read_early(path):
    """Early-to-late clock-to-output difference of each (port, edge)."""
    if not os.path.isfile(path):
        raise MarginError(f"no early clock-to-output table at {path}")
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            row = EARLY.match(line)
            if not row:
                raise MarginError(f"{path}:{number}: can't read line: {line!r}")
            table[(row.group(1), row.group(2))] = float(row.group(3))
    if not table:
        raise MarginError(f"{path} is empty")
    return table


def margins(slacks):
    rows = []
    for name, kind, pattern in GROUPS:
        late_check, early_check = ("setup", "hold") if kind == "input" else ("max", "min")
        setup = [(value, port) for (corner, port, check), value in slacks.items()
                 if corner == "SS" and check == late_check and pattern.match(port)]
        hold = [(value, port) for (corner, port, check), value in slacks.items()
                if corner == "FF" and check == early_check and pattern.match(port)]
        if not setup or not hold:
            raise MarginError(f"no sampled port of the group '{name}' at SS and FF")
        rows.append((name, min(setup), min(hold)))
    return rows


def difference_range(table, ready):
    values = [value for (port, _), value in table.items() if (port in READY) == ready]
    if not values:
        raise MarginError("no " + ("ready" if ready else "other") + " outputs in the early table")
    return min(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--readback", required=True, help="report.txt of scripts/handoff_readback.py")
    parser.add_argument("--early-dir", required=True, help="folder with early_ss.txt and early_ff.txt")
    parser.add_argument("--report", required=True, help="where to write the table")
    args = parser.parse_args()

    try:
        slacks = read_readback(args.readback)
        early = {corner: read_early(os.path.join(args.early_dir, f"early_{corner}.txt")) for corner in ("ss", "ff")}
        rows = margins(slacks)
        lines = [f"Port margins from {args.readback} and {args.early_dir}", "",
                 f"{'where':<64}{'setup at SS ps':>16}  {'port':<20}{'hold at FF ps':>15}  port"]
        for name, (setup, setup_port), (hold, hold_port) in rows:
            lines.append(f"{name:<64}{setup:>16.2f}  {setup_port:<20}{hold:>15.2f}  {hold_port}")
        lines.append("")
        lines.append("early clock-to-output shorter than late, ps")
        for corner in ("ss", "ff"):
            ready_low, ready_high = difference_range(early[corner], True)
            other_low, other_high = difference_range(early[corner], False)
            ready_hold = min(slacks[("FF", port, "min")] for port in READY) if corner == "ff" else None
            line = (f"{corner.upper()}: ready ports {ready_low:.1f} to {ready_high:.1f}, "
                    f"other outputs {other_low:.1f} to {other_high:.1f}")
            if ready_hold is not None:
                line += f"; ready ports' hold at FF at the 0 ps minimum budget {ready_hold:.2f}"
            lines.append(line)
    except (MarginError, KeyError, OSError) as error:
        print(f"portmargins: FAIL: {error}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
