# Lyndon-CSB

Lyndon-CSB is the receive-side commit scoreboard of one 400 Gb/s receive pipeline of an RDMA SmartNIC. Payload lands in
host memory before its authentication tag is checked, so the block holds each message's completion until every packet
of it has been both verified and placed, and releases completions in connection order. A failed tag turns the message
and the connection's later messages into poison notices. It is built in ASAP7 at 900 MHz as one top level (`csb_top`)
and eight copies of a hardened slice (`csb_slice`), with 40 register-file macros.

![routed slice](doc/images/csb_slice.png)

**Status: not signed off.** No level has a SIGNOFF PASS yet. The trial netlist is complete: the specification, the
protocol models, the full RTL (eight slices of 67 contexts, 128 connections and five register files each, 40 macros in
all), the testbench, the constraints and both levels placed on designed floorplans. The slice is routed to GDS, with
setup still 20 ps short at SS. The top has a clock tree but is not routed: global routing overflows at the north end of
the centre channel. The RTL is not frozen yet, coverage has not been run, and the ECO B0 has not started. Every open
item stands in `signoff/pending` or in the review table (`doc/design_review.rst`).

Figures below come from the commits named in the table; the RTL is that of commit `0bf918c` throughout, and the flow
records are in `runs/`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, slice | 1.111 ns, setup WNS >= 0 | +3.1 ps placed (clean clone); -1.3 ps after the tree; -20.1 ps routed at sign-off | runs/105, runs/005, runs/006, `4415478` |
| core clock at SS, top | 1.111 ns | -2.3 ps placed from a clean clone on placed-slice views; -44.8 ps after the tree on an earlier placement (`place1_data[5]`) | runs/105 `8558511`, runs/103 `2cc36e7` |
| hold at FF, slice | >= 0 with 5 ps uncertainty | +9.7 ps after the tree (repaired to a 12 ps margin) | runs/005 |
| one slice, minimum-size packets | >= 400 Gb/s | 604.9 Gb/s (one message per cycle on one connection) | bench `workload`, signoff bench check, `72f2f5b` |
| last event to completion, uncontended | <= 14 cycles | 11 cycles | bench `latency`, `72f2f5b` |
| slice shape and starting utilization | near 3:2, 52% | 114.966 x 76.68 um (1.50), 52.0% | runs/003, `b2ccfba` |
| register files | one long edge, one orientation | all five on the north edge in R0, 6.048 um pin channels | `make slice-check`, runs/004 |
| top shape, slice channels | near 2:1, <= 12 um | 505.864 x 252.360 um (2.005), 9.882 um | runs/102, `96d89a4` |
| SLVT share | <= 25% per level | slice 0 of 27,334 cells, top 0 of 22,964 (0%) | runs/203 |
| scan | full scan, chains shift | slice 4 chains of 1,329 flops, top 8 chains of 5,815 to 5,817 elements; shift simulation passes at both levels | runs/202 |
| routing layers | slice M1 to M6, top M1 to M7 | set in the flow and held by the floorplan checks; not yet judged by sign-off | runs/004, runs/101 |
| static IR drop | 2.5% (1.0% slice, 1.5% top) | slice 2.32% on VSS at the FIFO (fails its share); top not run | slice sign-off on run 006c |
| slice sign-off | SIGNOFF PASS | FAIL: gatesim, ir, slack (-20.1 ps), electrical (12 pins to 153 ps), record; coverage 100% lines and branches, slice mutants 90% and 95%, equivalence, crossings, DRC, LVS, routing pass; 40.7 mW | `signoff run signoff/csb_slice.toml` on run 006c |
| hold buffers after the ECO | <= 8% of cell area | B0 not started; A0 slice 2.91% after the tree | runs/203 |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%), control passes | `make mutants`, `4415478` |
| cells per slice, top | about 26,000 and 12,000 | 22,297 synthesized and 28,378 after the tree; top 12,946 placed | runs/005, runs/102 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `csb_pkg.sv` holds sizes and the register map |
| `models/` | simulation models of the register-file macros |
| `tb/` | the self-checking top-level testbench and the reference model |
| `model/` | Murphi models of the message protocol and of the slice pipeline (`make model`) |
| `constraints/` | SDC per level, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks per level: floorplan, pins, power grid, scan, clock tree, repair |
| `signoff/` | sign-off configuration per level, the locked limits and the pending list |
| `designs/` | the design description that the sign-off reads |
| `doc/` | specification, interface, review table, testbench, models, budgets (reStructuredText) |
| `runs/` | the runs table and a record of each run that decided something |

## Building

Tools needed, as installed on the build machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, KLayout, Rumur (for `make model` only), and the `signoff` command, which is the
project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels, mutants, the slice through global placement, the early sign-off of both levels and the floorplan check |
| `make slice-place`, `make top-place`, ... | one flow stage of one level; a stage runs again only when the content of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off of the slice and the top |
| `make model` | the protocol models |

On a clean clone of commit `aa7341f` with `HOME` unset, `.ci/run` (which calls `make ci`) passed in 17 min 48 s, with
24.6 s of bench simulation. `build/` is made on first use. It may be a link to a folder elsewhere.

The protocol models need Rumur (`apt-get install rumur`). Icarus Verilog 13 cannot read the packed two-dimensional
parameter in `csb_slice_regs`, so the project's four-state check does not run on the RTL yet (runs/201).
