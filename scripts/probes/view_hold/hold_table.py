#!/usr/bin/env python3
# Worst hold slack per boundary class, view against flat, with each cause's share: hold_table.py [OUT]
import os
import sys

out = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("VIEW_HOLD_OUT", "build/checks/view_hold")
classes = {
    "verify_in": ["verify_in"],
    "place_in": ["place_in"],
    "open_in": ["open_in"],
    "ready_in": ["ready_in"],
    "cmpl_out": ["cmpl_out"],
    "poison_out": ["poison_out"],
    "ready_out": ["ready_out"],
    "ring": ["ring_in", "ring_out"],
    "scan_in": ["scan_in"],
    "scan_out": ["scan_out"],
}


def worst(view):
    slacks = {}
    with open(os.path.join(out, f"hold_{view}.txt")) as stream:
        for line in stream:
            name, slack = line.split()[:2]
            slacks[name] = min(float(slack), slacks.get(name, float("inf")))
    return {label: min(slacks[name] for name in names) for label, names in classes.items()}


views = {view: worst(view) for view in ("b0", "va_noload", "vb_min", "ve_full", "flat")}
columns = ("class", "view", "flat", "difference", "output load", "max arrival", "no OCV", "left")
print("".join(f"{column:>12}" for column in columns))
for label in classes:
    view, load, arrival, full, flat = (views[name][label] for name in ("b0", "va_noload", "vb_min", "ve_full", "flat"))
    figures = (view, flat, view - flat, view - load, load - arrival, arrival - full, full - flat)
    print(f"{label:>12}" + "".join(f"{figure:>+12.2f}" for figure in figures))
