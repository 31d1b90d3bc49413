#!/usr/bin/env python3
"""Run-time copy of gate-level netlists for Icarus with the kit's RVT cell models.

Every cell is mapped to its RVT twin, whose function is the same, since the kit ships Verilog for RVT only. Flops and
latches get a wrapper that delays their output by 10 ps. Without it a zero-delay clock tree (buffers, clock gates)
reaches some flops a few delta cycles after others, and Icarus then lets data shoot through a flop in one edge.
"""
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)(\s)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;")
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);")


def kit_headers(kit_file):
    headers = {}
    name = None
    for line in Path(kit_file).read_text().splitlines():
        match = MODULE.match(line)
        if match:
            name = match.group(1)
            headers[name] = {"order": [p.strip() for p in match.group(2).split(",")], "input": [], "output": []}
            continue
        match = DIRECTION.match(line)
        if name and match:
            headers[name][match.group(1)] += [p.strip() for p in match.group(2).split(",")]
        if line.startswith("endmodule"):
            name = None
    return headers


def wrapper(name, header):
    ports = ", ".join(header["order"])
    lines = [f"module {name}_delayed ({ports});"]
    lines += [f"  input {p};" for p in header["input"]]
    lines += [f"  output {p};" for p in header["output"]]
    lines += [f"  wire {p}_cell;" for p in header["output"]]
    connections = [f".{p}({p}_cell)" if p in header["output"] else f".{p}({p})" for p in header["order"]]
    lines.append(f"  {name} u_cell ({', '.join(connections)});")
    lines += [f"  assign #0.01 {p} = {p}_cell;" for p in header["output"]]
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-seq", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrappers", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    headers = kit_headers(args.kit_seq)
    used = set()
    cells = 0
    with open(args.out, "w") as out:
        out.write("// Written by checks/netlist_prep.py from " + " ".join(args.netlists) + "\n")
        for netlist in args.netlists:
            for line in Path(netlist).read_text().splitlines():
                match = CELL.match(line)
                if match:
                    cells += 1
                    base = match.group(2)
                    name = f"{base}_ASAP7_75t_R"
                    if SEQUENTIAL.match(base):
                        if name not in headers:
                            sys.exit(f"netlist_prep: no kit model for sequential cell {name}")
                        used.add(name)
                        name += "_delayed"
                    line = match.group(1) + name + match.group(4) + line[match.end():]
                out.write(line + "\n")
    with open(args.wrappers, "w") as out:
        out.write("// Written by checks/netlist_prep.py: kit flops and latches with a 10 ps output delay\n")
        out.write("`timescale 1ns/10ps\n")
        for name in sorted(used):
            out.write(wrapper(name, headers[name]) + "\n\n")
    if cells == 0:
        sys.exit("netlist_prep: no kit cell found in " + " ".join(args.netlists))
    print(f"netlist_prep: {cells} cells, sequential masters {' '.join(sorted(used))}")


if __name__ == "__main__":
    main()
