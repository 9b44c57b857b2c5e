#!/usr/bin/env python3
"""The hold paths behind each class of hold buffer, taken apart.

Reads the chains and classes that scripts/hold_buffers.py wrote for a final database (HOLDBUFFERS/func_FF.tsv),
and runs scripts/hold_causes.tcl on that database at FF, once with the func SDC and once with the shift SDC, each in
an OpenROAD session of its own with sign-off's FF extraction. For each chain it keeps the worst hold path through
the chain's first buffer: in func for every class but shift, in shift for the scan-shift class and for chains that
func does not time (scan_in ports). The report gives, for each class, the medians (and the 10th and 90th
percentiles) of:
  hold     the capturing register's (or SRAM pin's) library hold time
  unc      the hold uncertainty of the SDC
  skew     the capture clock's arrival less the launch clock's: the launching register's, or for a port the
           reference register of the mean arrival that the port budget counts from; the timer's derates included
  offset   for a path from an input port (no common clock path), the skew without the derates:
           capture / 1.05 - launch / 0.95, the SDCs' late and early derates on every clock cell and net
  derate   skew - offset, what the derates add there
  crpr     the common clock path's credit (none for a port, whose launch clock is a budget)
  need     hold + unc + skew + crpr: what the path must delay to meet hold at 0 ps
  own      the path's delay without its hold buffers' cells
  step     the delay of one hold buffer on the path
  buffers  hold buffers on the path
  slack    the path's hold slack with them
Usage: hold_causes.py --odb 6_final.odb --spef build/signoff/psch/parasitics/FF.spef \
           --holdbuffers build/holdbuffers --out build/holdcauses
Any session that fails, or a chain that neither mode times, fails the script.
"""
import argparse
import csv
import os
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402  (the Liberty set of a corner, as sign-off reads it)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLASSES = hold_buffers.CLASSES


def session(args, mode, libs, chains):
    out = os.path.join(args.out, f"{mode}_FF.tsv")
    log = os.path.join(args.out, f"{mode}_FF.log")
    env = dict(os.environ,
               PSCH_HC_ODB=os.path.abspath(args.odb),
               PSCH_HC_SPEF=os.path.abspath(args.spef),
               PSCH_HC_SDC=os.path.join(ROOT, "constraints", f"psch_{mode}.sdc"),
               PSCH_HC_LIBS=" ".join(libs),
               PSCH_HC_CHAINS=chains,
               PSCH_HC_OUT=out)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                                 os.path.join(ROOT, "scripts", "hold_causes.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0 or not os.path.exists(out):
        sys.exit(f"hold_causes: the {mode} session failed (exit {result.returncode}), see {log}")
    with open(log) as handle:
        if "hold_causes: " not in handle.read():
            sys.exit(f"hold_causes: the {mode} session did not finish, see {log}")
    with open(out) as handle:
        return {row["head"]: row for row in csv.DictReader(handle, delimiter="\t")}


# The SDCs' OCV derates on clock cells and nets, late and early.
LATE, EARLY = 1.05, 0.95


def from_port(row):
    return row["mode"] == "func" and float(row["crpr_ps"]) == 0.0 and float(row["external_ps"]) == 0.0 \
        and row["start"] == "port"


def offset(row):
    return float(row["capture_ps"]) / LATE - float(row["launch_ps"]) / EARLY


def spread(values):
    values = sorted(values)
    low = values[len(values) // 10]
    high = values[(9 * len(values)) // 10]
    return f"{statistics.median(values):.1f} ({low:.1f} to {high:.1f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="sign-off's FF extraction")
    parser.add_argument("--holdbuffers", required=True, help="scripts/hold_buffers.py's output folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    heads = {}
    with open(os.path.join(args.holdbuffers, "func_FF.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["name"] == row["chain"]:
                heads[row["name"]] = row["class"]
    if not heads:
        sys.exit("hold_causes: no hold-buffer chain in the hold-buffer table")
    chains = os.path.join(args.out, "chains.txt")
    with open(chains, "w") as handle:
        for head, kind in heads.items():
            handle.write(f"{head} {kind}\n")

    libs = hold_buffers.liberty("FF", args.out)
    import concurrent.futures
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {mode: pool.submit(session, args, mode, libs, chains) for mode in ["func", "shift"]}
        timed = {mode: future.result() for mode, future in futures.items()}

    rows = {kind: [] for kind in CLASSES}
    modes = {kind: {"func": 0, "shift": 0} for kind in CLASSES}
    for head, kind in heads.items():
        order = ["shift", "func"] if kind == "shift" else ["func", "shift"]
        chosen = None
        for mode in order:
            row = timed[mode].get(head)
            if row is None:
                sys.exit(f"hold_causes: chain {head} is missing from the {mode} session")
            if row["endpoint"] != "none":
                chosen = dict(row, mode=mode)
                modes[kind][mode] += 1
                break
        if chosen is None:
            sys.exit(f"hold_causes: no hold path through chain {head} in func or shift")
        rows[kind].append(chosen)

    lines = [f"hold paths behind the hold buffers of {args.odb}",
             f"FF, sign-off's extraction {args.spef}; the worst hold path through each chain's first buffer",
             "need = hold + unc + skew + crpr; own = the path without its hold buffers' cells; step = one buffer",
             ""]
    fields = ["hold", "unc", "skew", "offset", "derate", "crpr", "need", "own", "step", "buffers", "slack"]
    lines.append("\t".join(["class", "chains", "timed in"] + fields))
    for kind in CLASSES:
        found = rows[kind]
        if not found:
            lines.append("\t".join([kind, "0", "-"] + ["-"] * len(fields)))
            continue
        value = {
            "hold": [float(r["hold_ps"]) for r in found],
            "unc": [float(r["uncertainty_ps"]) for r in found],
            "skew": [float(r["skew_ps"]) for r in found],
            "offset": [offset(r) for r in found if from_port(r)],
            "derate": [float(r["skew_ps"]) - offset(r) for r in found if from_port(r)],
            "crpr": [float(r["crpr_ps"]) for r in found],
            "need": [float(r["hold_ps"]) + float(r["uncertainty_ps"]) + float(r["skew_ps"]) + float(r["crpr_ps"])
                     for r in found],
            "own": [float(r["own_ps"]) for r in found],
            "step": [float(r["buffer_ps"]) / int(r["buffers"]) for r in found if int(r["buffers"]) > 0],
            "buffers": [int(r["buffers"]) for r in found],
            "slack": [float(r["slack_ps"]) for r in found],
        }
        where = ", ".join(f"{mode} {count}" for mode, count in modes[kind].items() if count)
        lines.append("\t".join([kind, str(len(found)), where] +
                               [spread(value[field]) if value[field] else "-" for field in fields]))
    report = os.path.join(args.out, "report.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"hold_causes: report written to {report}")


if __name__ == "__main__":
    main()
