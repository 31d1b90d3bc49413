#!/usr/bin/env python3
"""Flat against view transitions of the slice-driven top nets (the SLEW lines of flat_slews.tcl and view_slews.tcl).

usage: compare.py FLAT VIEW [--over PS]
Prints, for each slice output port (bus bits merged), how many loads both runs read and the least and greatest ratio
of flat to view among loads that the view reads over 50 ps; then every load that flat timing reads over PS (90 unless
given), with its view figure. Exits 1 if a load of one run is missing from the other or a file holds no SLEW line.
"""
import re
import sys


def read(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("SLEW "):
                _, pin, load, ps = line.split()
                found[(pin, load)] = float(ps)
    if not found:
        sys.exit(f"compare.py: no SLEW line in {path}")
    return found


def main():
    args = sys.argv[1:]
    over = 90.0
    if "--over" in args:
        index = args.index("--over")
        over = float(args[index + 1])
        del args[index:index + 2]
    if len(args) != 2:
        sys.exit(__doc__)
    flat, view = read(args[0]), read(args[1])
    missing = sorted(set(flat) ^ set(view))
    families = {}
    for key in sorted(set(flat) & set(view)):
        port = re.sub(r"\[\d+\]", "", key[0].split("/", 1)[1])
        entry = families.setdefault(port, [0, []])
        entry[0] += 1
        if view[key] > 50.0:
            entry[1].append(flat[key] / view[key])
    print(f"{'port':<16} {'loads':>5} {'ratio min':>9} {'ratio max':>9}")
    for port, (count, ratios) in sorted(families.items()):
        low = f"{min(ratios):9.2f}" if ratios else f"{'-':>9}"
        high = f"{max(ratios):9.2f}" if ratios else f"{'-':>9}"
        print(f"{port:<16} {count:5d} {low} {high}")
    worst = sorted(((flat[k], view.get(k), k) for k in flat if flat[k] > over), reverse=True)
    print(f"loads over {over:.0f} ps flat: {len(worst)}")
    for ps, view_ps, (pin, load) in worst:
        shown = f"{view_ps:6.2f}" if view_ps is not None else "  none"
        print(f"  {ps:6.2f} flat {shown} view  {pin} -> {load}")
    for pin, load in missing:
        print(f"compare.py: {pin} -> {load} is in one run only")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
