#!/usr/bin/env python3
# Shift a slice view's arcs by the slice-alone margins: adjust_view.py IN.lib OUT.lib PLAIN.txt DERATED.txt [outputs] [checks]
import re
import sys


def read_margins(path):
    inputs, outputs = {}, {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "in":
                inputs[(fields[1], fields[2])] = float(fields[3])
            else:
                outputs[(fields[1], fields[2], fields[3])] = float(fields[4])
    return inputs, outputs


def main():
    source, target, plain_path, derated_path = sys.argv[1:5]
    steps = set(sys.argv[5:])
    plain_in, plain_out = read_margins(plain_path)
    derated_in, _ = read_margins(derated_path)
    pin = timing_type = table = None
    lines = []
    changed = 0
    with open(source) as stream:
        for line in stream:
            found = re.match(r'\s*pin\("([^"]+)"\)', line)
            if found:
                pin = found.group(1)
            found = re.match(r"\s*timing_type : (\w+);", line)
            if found:
                timing_type = found.group(1)
            found = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line)
            if found:
                table = found.group(1)
            found = re.match(r'(\s*values\(")([^"]*)("\);.*)', line, re.S)
            if found and table:
                edge = "rise" if "rise" in table else "fall"
                shift = None

                # clock to output from the shortest arrival, latch arcs of scan_out included
                if "outputs" in steps and timing_type in ("rising_edge", "falling_edge") and table.startswith("cell_"):
                    low = plain_out.get((pin, "min", edge))
                    high = plain_out.get((pin, "max", edge))
                    if low is not None and high is not None:
                        shift = low - high

                # hold checks with the slice's derates
                if "checks" in steps and timing_type == "hold_rising":
                    if (pin, edge) in plain_in and (pin, edge) in derated_in:
                        shift = derated_in[(pin, edge)] - plain_in[(pin, edge)]

                if shift is not None:
                    values = [float(value) + shift for value in found.group(2).split(",")]
                    line = found.group(1) + ",".join(f"{value:.5f}" for value in values) + found.group(3)
                    changed += 1
                table = None
            lines.append(line)
    with open(target, "w") as stream:
        stream.writelines(lines)
    print(f"adjust_view: {changed} tables shifted ({', '.join(sorted(steps)) or 'none'})")


if __name__ == "__main__":
    main()
