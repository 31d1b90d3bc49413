# Lyndon-CSB

Lyndon-CSB is the receive-side commit scoreboard of one 400 Gb/s receive pipeline of an RDMA SmartNIC. Payload lands in
host memory before its authentication tag is checked, so the block holds each message's completion until every packet
of it has been both verified and placed, and releases completions in connection order. A failed tag turns the message
and the connection's later messages into poison notices. It is built in ASAP7 at 900 MHz as one top level (`csb_top`)
and eight copies of a hardened slice (`csb_slice`), with 40 register-file macros.

![routed slice](doc/images/csb_slice.png)

**Status: the slice is signed off, the top is not.** `signoff run signoff/csb_slice.toml --record` on the slice
rebuilt from commit `ed037f7` ended in SIGNOFF PASS (run 007, output `build/signoff/csb_slice.015`). The top has been
placed, given its clock tree and globally routed without overflow on the final slice's views (runs/106); it was then
detail-routed with 0 router markers and written to GDS at the end of the session (runs/106), but has no sign-off run. RTL freeze is declared at commit `ed037f7` (below). The ECO B0 has not started; its precount is taken
for the slice only. Every open item stands in `signoff/pending` or in the review table (`doc/design_review.rst`).

Figures below name their run and commit. The RTL is that of commit `ed037f7`, whose only change after `0bf918c` is
the counter addresses of `csb_slice_regs` written as one vector; the slice rebuilt from it gave a final database
identical byte for byte to the one signed off in run 014. Flow records are in `runs/`.

## RTL freeze

The RTL is frozen at commit `ed037f7`. Any later RTL change needs a reason from a report, a review or a failing test.
Coverage at that RTL is 100% of lines and 100% of branches (sign-off coverage check, run 014).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, slice | 1.111 ns, setup WNS >= 0 | +19.9 ps routed at sign-off, TNS 0 | runs/007 (sign-off run 014), `cd95217` |
| core clock at SS, top | 1.111 ns | -1.9 ps after the tree (placement parasitics); global route 0 overflow; not routed | runs/106, `8b4dabf` |
| hold at FF, slice | >= 0 with 5 ps uncertainty | +8.5 ps routed at sign-off (FF, both modes) | runs/007 (sign-off run 014) |
| one slice, minimum-size packets | >= 400 Gb/s | 604.9 Gb/s (one message per cycle on one connection) | bench `workload`, signoff bench check, `72f2f5b` |
| last event to completion, uncontended | <= 14 cycles | 11 cycles | bench `latency`, `72f2f5b` |
| slice shape and starting utilization | near 3:2, 52% | 114.966 x 76.68 um (1.50), 52.0% | runs/003, `b2ccfba` |
| register files | one long edge, one orientation | all five on the north edge in R0, 6.048 um pin channels | `make slice-check`, runs/004 |
| top shape, slice channels | near 2:1, <= 12 um | 507.7 x 257.9 um (1.97), channels 9.882 and 11.610 um | runs/106, `8b4dabf` |
| SLVT share | <= 25% per level | slice 0 of 27,334 cells, top 0 of 22,964 (0%) | runs/203 |
| scan | full scan, chains shift | slice 4 chains of 1,329 flops, top 8 chains of 5,815 to 5,817 elements; shift simulation passes at both levels | runs/202 |
| routing layers | slice M1 to M6, top M1 to M7 | set in the flow and held by the floorplan checks; not yet judged by sign-off | runs/004, runs/101 |
| static IR drop | 2.5% (1.0% slice, 1.5% top) | slice 0.54% at sign-off (3.8 mV), passes its share; top not run | runs/007 (sign-off run 014) |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; 40.8 mW, DRC 0, LVS pass, coverage 100%/100%, slice mutants 90% and 95% | runs/007 (run 015), `8b4dabf` |
| hold buffers after the ECO | <= 8% of cell area | B0 not started; A0 slice: 15 hold endpoints under 10 ps, none failing with 10 ps uncertainty; 292 nets over 100 ps at SS (22% of the 5% budget) | runs/207 |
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
| `make ci` | the test command: lock, design and bench checks of both levels, coverage, mutants, the slice through global placement, the early sign-off of both levels and the floorplan check |
| `make slice-place`, `make top-place`, ... | one flow stage of one level; a stage runs again only when the content of its inputs changes |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off of the slice and the top |
| `make model` | the protocol models |

On a clean clone of commit `ddb287c` with `HOME` unset, `.ci/run` (which calls `make ci`) passed in 17 min 29 s, with
the top's detailed routing and a slice sign-off running beside it. `build/` is made on first use. It may be a link to a folder elsewhere.

The protocol models need Rumur (`apt-get install rumur`). The project's four-state check
(`checks/four_state.sh`, Icarus) passes on the RTL of both levels at `ed037f7`.
