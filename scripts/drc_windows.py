#!/usr/bin/env python3
import argparse
import pathlib
import sys

import klayout.db as db


def fail(message):
    print(f"DRCWINDOWS FAIL: {message}")
    sys.exit(1)


# WINDOW KEYS
# Each window's GDS holds the shapes that touch its box, so the same window gives the same outline on every layer
# in every draw, and two windows never do.
def window_keys(run):
    files = sorted(pathlib.Path(run, "drc").glob("window*.gds"))
    if not files:
        fail(f"no window GDS in {run}/drc")
    keys = set()
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        outlines = []
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if not box.empty():
                info = layout.get_info(layer)
                outlines.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                                 round(box.right, 3), round(box.top, 3)))
        if not outlines:
            fail(f"{path} holds no shapes")
        keys.add(tuple(sorted(outlines)))
    if len(keys) != len(files):
        fail(f"{run}: {len(files)} windows but {len(keys)} distinct outlines")
    return keys


def main():
    parser = argparse.ArgumentParser(description="Distinct DRC windows reached by sign-off runs of one GDS.")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    parser.add_argument("--windows", type=int, default=242, help="windows on the die")
    arguments = parser.parse_args()

    reached = set()
    for run in arguments.runs:
        keys = window_keys(run)
        reached |= keys
        print(f"{run}: {len(keys)} windows, {len(reached)} distinct so far")
    print(f"drc windows: {len(reached)} of {arguments.windows} reached")


if __name__ == "__main__":
    main()
