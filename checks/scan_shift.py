#!/usr/bin/env python3
"""Scan shift simulation of every chain of a netlist, in Icarus with the kit's cell models.

  checks/scan_shift.py --top csb_slice --odb build/slice/results/asap7/csb_slice/base/4_cts.odb \
      --chains build/slice/results/asap7/csb_slice/base/scan_chains.txt
  checks/scan_shift.py --top csb_top --odb TOP.odb --chains TOP/scan_chains.txt \
      --netlist SLICE.v --block csb_slice=SLICE/scan_chains.txt
"""
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PATTERN_BITS = 256
PERIOD_NS = 10.0


def fail(text):
    print(f"scan_shift: FAIL: {text}")
    sys.exit(1)


# A chain's delay is its number of flops. A lockup latch is open while its clock is low, so it delays by half a cycle
# and adds no whole one. Every SDFH inverts.
def read_chains(path, blocks):
    """Flops, latches and inversion of each chain; a row of a hardened block stands for all of its chains in series."""
    if not Path(path).is_file():
        fail(f"missing chain file {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: expected 6 tab-separated fields, found {len(fields)}")
        chain, master = int(fields[0]), fields[3]
        entry = chains.setdefault(chain, {"flops": 0, "latches": 0, "inverting": 0, "blocks": 0})
        if master.startswith(("SDFH", "SDFL")):
            entry["flops"] += 1
            entry["inverting"] += 1
        elif master.startswith(("DLL", "DHL")):
            entry["latches"] += 1
        elif master in blocks:
            for block_chain in blocks[master].values():
                entry["flops"] += block_chain["flops"]
                entry["latches"] += block_chain["latches"]
                entry["inverting"] += block_chain["inverting"]
            entry["blocks"] += 1
        else:
            fail(f"{path}:{number}: unknown chain element master {master} (give --block for a hardened block)")
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def top_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(r"^module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {top} not found in {netlist}")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*(\S+?)\s*;",
                                              match.group(2), re.M):
        ports[name] = (direction, width or "")
    return ports


def bench(top, ports, chains, cycles, pattern_file, samples_file):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    chain_count = max(chains) + 1
    lines += [
        f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer samples;",
        f"  {top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    samples = $fopen(\"{samples_file}\", \"w\");",
    ]
    # hold every other input at 0, resets inactive, output ports ready
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        if name in ("rst_n", "ring_rst_n", "ring_rst_in_n") or name.endswith("_ready"):
            lines.append(f"    {name} = '1;")
        else:
            lines.append(f"    {name} = '0;")
    lines += [
        "    scan_en = 1'b1;",
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        f"      scan_in = pattern[cycle];",
        f"      #{PERIOD_NS / 2 - 1:.3f};",
        "      $fdisplay(samples, \"%b\", scan_out);",
        "      if (cycle % 1000 == 999) begin",
        "        $display(\"SCAN SHIFT cycle %0d\", cycle + 1);",
        "        $fflush();",
        "      end",
        "      #1.0;",
        "      clk = 1'b1;",
    ]
    if "ring_clk" in ports:
        lines.append("      ring_clk = 1'b1;")
    lines += [f"      #{PERIOD_NS / 2:.3f};", "      clk = 1'b0;"]
    if "ring_clk" in ports:
        lines.append("      ring_clk = 1'b0;")
    lines += ["    end", "    $fclose(samples);", "    $display(\"SCAN SHIFT DONE\");", "    $finish;", "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--odb", help="database whose netlist is written with openroad first")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist (repeatable)")
    parser.add_argument("--chains", required=True, help="the level's chain file from the flow")
    parser.add_argument("--block", action="append", default=[], help="MODULE=CHAIN_FILE of a hardened block")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the simulation")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    cells = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    kit_seq = cells / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    kit = sorted(cells.glob("asap7sc7p5t_*.v")) + [cells / "empty.v"]
    macros = [Path("models/fakeregfile_128x64.v"), Path("models/fakeregfile_32x46.v")]
    for path in kit + macros:
        if not path.is_file():
            fail(f"missing {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    blocks = {}
    for item in args.block:
        module, _, path = item.partition("=")
        blocks[module] = read_chains(path, {})
    chains = read_chains(args.chains, blocks)

    # netlist of the database
    netlists = list(args.netlist)
    if args.odb:
        if not Path(args.odb).is_file():
            fail(f"missing database {args.odb}")
        written = out / f"{args.top}.v"
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {args.odb}\nwrite_verilog {written}\n")
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                                capture_output=True, text=True, timeout=1200)
        if result.returncode != 0 or not written.is_file():
            fail(f"openroad could not write the netlist of {args.odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        netlists.insert(0, str(written))
    if not netlists:
        fail("no netlist: give --odb or --netlist")
    for path in netlists:
        if not Path(path).is_file():
            fail(f"missing netlist {path}")

    prepared = out / "netlist.v"
    wrappers = out / "delayed_cells.v"
    result = subprocess.run([sys.executable, "checks/netlist_prep.py", "--kit-seq", str(kit_seq), "--out", str(prepared),
                             "--wrappers", str(wrappers)] + netlists, capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(result.stderr.strip() or "netlist_prep failed")

    ports = top_ports(prepared, args.top)
    for name in ("scan_en", "scan_in", "scan_out", "clk"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    width = ports["scan_in"][1]
    chain_count = int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 1
    if sorted(chains) != list(range(chain_count)):
        fail(f"the chain file lists chains {sorted(chains)}, the netlist has {chain_count} scan inputs")

    # pattern and bench
    longest = max(chain["flops"] for chain in chains.values())
    cycles = longest + PATTERN_BITS + 8
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
    pattern_file = out / "pattern.txt"
    pattern_file.write_text("".join("".join(str(row[c]) for c in reversed(range(chain_count))) + "\n"
                                    for row in pattern))
    samples_file = out / "samples.txt"
    if samples_file.exists():
        samples_file.unlink()
    bench_file = out / "scan_shift_tb.v"
    bench_file.write_text(bench(args.top, ports, chains, cycles, pattern_file, samples_file))

    compile_log = out / "compile.log"
    with open(compile_log, "w") as log:
        status = subprocess.call(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(out / "scan_shift.vvp"),
                                  str(bench_file), str(prepared), str(wrappers)] + [str(p) for p in macros + kit],
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"iverilog stopped (exit {status}); see {compile_log}")
    run_log = out / "run.log"
    with open(run_log, "w") as log:
        try:
            status = subprocess.call(["vvp", "-n", str(out / "scan_shift.vvp")], stdout=log, stderr=subprocess.STDOUT,
                                     timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {args.timeout} s; see {run_log}")
    if status != 0 or "SCAN SHIFT DONE" not in run_log.read_text():
        fail(f"vvp ended with exit {status}; see {run_log}")
    rows = samples_file.read_text().split()
    if len(rows) != cycles:
        fail(f"{len(rows)} samples for {cycles} cycles")

    # delay at which each chain returns the pattern
    misses = 0
    print(f"scan_shift: {args.top}, {chain_count} chains, {cycles} shift cycles at {PERIOD_NS:.0f} ns")
    print("scan_shift:      chain  flops  latches  expected           measured")
    for chain in range(chain_count):
        expected = chains[chain]
        inverted = expected["inverting"] % 2
        seen = [row[chain_count - 1 - chain] for row in rows]
        found = []
        for delay in range(0, longest + 8):
            window = range(delay, delay + PATTERN_BITS)
            for inversion in (0, 1):
                if all(seen[t] == str(pattern[t - delay][chain] ^ inversion) for t in window):
                    found.append((delay, inversion))
        measured = ",".join(f"{d}{' inverted' if i else ''}" for d, i in found) or "none"
        verdict = "ok" if found == [(expected["flops"], inverted)] else "MISS"
        if verdict != "ok":
            misses += 1
            first = seen[expected["flops"]:expected["flops"] + 32]
            print(f"scan_shift:   chain {chain} scan_out from cycle {expected['flops']}: {''.join(first)}")
        print(f"scan_shift: {verdict:4} {chain:2} {expected['flops']:6} {expected['latches']:8} {expected['flops']:9}"
              f"{' inverted' if inverted else '         '}  {measured}")
    if misses:
        fail(f"{misses} of {chain_count} chains did not shift the pattern through as the chain file says")
    print(f"scan_shift: PASS {args.top}")


if __name__ == "__main__":
    main()
