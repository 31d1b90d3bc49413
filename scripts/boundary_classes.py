#!/usr/bin/env python3
"""Slack and slew at the slices' boundary as the top's sign-off reads them (slice views) against flat timing.

usage: scripts/boundary_classes.py VIEWS/port_slack.txt FLAT/port_slack.txt
Both tables come from scripts/port_slack.tcl, the second with PORT_SLACK_FLAT=1.
"""
import sys


def read_table(path):
    rows = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        sys.exit(f"boundary_classes: FAIL: {path} has no header line")
    for line in lines[2:]:
        fields = line.split()
        if len(fields) < 6:
            sys.exit(f"boundary_classes: FAIL: unparsed line in {path}: {line}")
        mode, at, group, direction, setup, hold = fields[:6]
        rows[(mode, at, group, direction)] = (setup, hold)
    return lines[0], rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    views_header, views = read_table(sys.argv[1])
    flat_header, flat = read_table(sys.argv[2])
    print(f"views: {views_header[2:]}")
    print(f"flat:  {flat_header[2:]}")
    print(f"{'mode':5} {'at':6} {'group':7} {'dir':4} {'setup SS ps':>26} {'hold FF ps':>26}")
    print(f"{'':24} {'views':>8} {'flat':>8} {'diff':>8} {'views':>8} {'flat':>8} {'diff':>8}")
    failures = []
    for key in views:
        if key not in flat:
            failures.append(f"{' '.join(key)}: not in the flat table")
            continue
        cells = []
        for view_text, flat_text in zip(views[key], flat[key]):
            view_value, flat_value = number(view_text), number(flat_text)
            if key[1] == "slew" and view_text == "-":
                continue
            if view_value is None or flat_value is None:
                cells += [view_text, flat_text, "-"]
                failures.append(f"{' '.join(key)}: no figure ({view_text}, {flat_text})")
                continue
            cells += [f"{view_value:+.1f}", f"{flat_value:+.1f}", f"{view_value - flat_value:+.1f}"]
            if key[1] == "slew":
                cells[-1] = f"{100 * (flat_value / view_value - 1):+.0f}%" if view_value else "-"
        print(f"{key[0]:5} {key[1]:6} {key[2]:7} {key[3]:4} " + " ".join(f"{cell:>8}" for cell in cells))
    for key in flat:
        if key not in views:
            failures.append(f"{' '.join(key)}: not in the views table")
    print("diff: views minus flat, in ps; slew rows give the worst load slew at SS and flat over views in %")
    for failure in failures:
        print(f"boundary_classes: FAIL: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
