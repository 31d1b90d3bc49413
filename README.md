# Lyndon-CSB

Lyndon-CSB is the receive-side commit scoreboard of one 400 Gb/s receive pipeline of an RDMA SmartNIC. Payload lands in
host memory before its authentication tag is checked, so the block holds each message's completion until every packet
of it has been both verified and placed, and releases completions in connection order. A failed tag turns the message
and the connection's later messages into poison notices. It is built in ASAP7 at 900 MHz as one top level (`csb_top`)
and eight copies of a hardened slice (`csb_slice`), with 40 register-file macros.

![routed slice](doc/images/csb_slice.png)

**Status (A0 figures of runs/302; B0 figures of runs/303 and runs/304, as named): A0 is signed off at both levels; B0
is not signed off at either.**
On a clean clone of commit `6a6ed85` with `build/` empty, `make -k -j2 signoff SIGNOFF_ARGS=--record` rebuilt both
levels of A0 from the sources (runs/302). A0 got SIGNOFF PASS at both levels with the same recorded figures as runs/111
and runs/112 (slice: setup +19.9 ps, hold +8.5 ps; top: setup +9.1 ps, hold +9.3 ps, port skew 43.5 ps, IR 0.83%).
B0 has had three attempts at each level, each within its change budget:

- Slice B0, best and current: the third attempt (runs/304, four ECO rounds, each on the last one's extraction;
  scripts of `8186fff`) gives SIGNOFF OPEN: setup +5.5 ps at SS, hold +5.7 ps at FF with 10 ps uncertainty in both
  modes, 827 changes (3.13%), DRC 0, LVS, IR 0.54%. Electrical stays open on 16 signal pins at 100.0 to 101.8 ps and
  on the frozen clock pins behind the context clock gates (below). Attempts 1 and 2 (runs/301, runs/302) left 22 pins
  at up to 103 ps and 21 at up to 108 ps, and attempt 2 missed setup and hold.
- Top B0: the best is the second attempt (runs/303: setup +4.3 ps, hold +6.8 ps, 31 pins at up to 107.5 ps, 1,000
  changes), built against the slice's second attempt. The third (runs/304, four rounds against the current slice)
  ends SIGNOFF OPEN (1,252 changes, 4.87%; DRC 0, LVS, IR 0.83%, hold +8.4 ps) but misses setup by 16.5 ps and
  leaves 50 pins at up to 109.2 ps, all at the `place0_data` and `place3_data` input
  ports of the north edge and the port buffers beside them. Each top round read 10 ps of setup in its session and 8
  to 22 ps less on its extraction, on those port paths, which A0 left at +9.1 ps.
- The frozen clock pins behind the context clock gates stay over 100 ps, and the sign-off's timer can't hold signal
  and clock pins to different limits (a `tool:` row; `scripts/probes/slew_limit_paths.tcl`, seen again with signoff
  1.6d). Neither B0 level can therefore reach SIGNOFF PASS, and the top's levels check waits on the slice's.
- Flat timing on runs/304's B0 (`make check-flat-timing-b0`) fails: setup -21.9 ps at SS on the top's north port
  paths, 186 signal pins over 100 ps (the top's 50 and the slice's 16 in each copy) and 16 clock pins at 151.8 ps,
  while hold is met at +4.1 ps with 10 ps in both modes (runs/302: -3.2 ps).
  On the same databases the four-state check, the scan shift simulation through every chain and
  `checks/eco_targets.tcl` (changes, hold buffers 2.01% and 1.97% of cell area, no SLVT, grid and clock nets as in A0)
  pass at both levels, and no hold endpoint fails at 10 ps in any class.

Every miss stands in `signoff/pending` with its attempts. `make handoff` and release 1.0 wait for B0. The review table
is `doc/design_review.rst`.

![routed top](doc/images/csb_top_routed.png)

![top B0, runs/303](doc/images/csb_top_b0.png)

The top's B0 second attempt (runs/303), routed, M2 to M6 (`scripts/layout_image.py`).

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
| core clock at SS, top | 1.111 ns | +9.1 ps at sign-off, TNS 0 (`place2_valid` to `place_taken[2]`); flat timing +5.0 ps | runs/112, `a7fc20e` |
| hold at FF, slice | >= 0 with 5 ps uncertainty | +8.5 ps routed at sign-off (FF, both modes) | runs/007 (sign-off run 014) |
| hold at FF, top | >= 0 with 5 ps uncertainty | +9.3 ps at sign-off (a scan path inside the centre skid of stream 3), +11.0 ps on input paths; flat timing +3.9 ps in func and shift | runs/112, `a7fc20e` |
| DRC and LVS, top | clean | DRC 0 on 266 of 1,326 windows (3 of 3 items), LVS pass, 0 router markers | runs/112, `a7fc20e` |
| slew, top | <= 150 ps | 0 pins over, worst 148.2 ps at SS | runs/112, `a7fc20e` |
| port skew, top | 5% of the period (55.6 ps) | 43.5 ps at SS | runs/112, `a7fc20e` |
| one slice, minimum-size packets | >= 400 Gb/s | 604.9 Gb/s (one message per cycle on one connection) | bench `workload`, signoff bench check, `72f2f5b` |
| last event to completion, uncontended | <= 14 cycles | 11 cycles | bench `latency`, `72f2f5b` |
| slice shape and starting utilization | near 3:2, 52% | 114.966 x 76.68 um (1.50), 52.0% | runs/003, `b2ccfba` |
| register files | one long edge, one orientation | all five on the north edge in R0, 6.048 um pin channels | `make slice-check`, runs/004 |
| top shape, slice channels | near 2:1, <= 12 um | 507.7 x 257.9 um (1.97), channels 9.882 and 11.610 um | runs/106, `8b4dabf` |
| SLVT share | <= 25% per level | slice 0 of 26,407 cells, top 0 of 25,710 (0%) | runs/111, runs/112 (`make check-targets`) |
| scan | full scan, chains shift | slice 4 chains of 1,329 flops, top 8 chains of 5,815 to 5,817 elements with 7 lockup latches each, each entering its slice first; shift simulation passes at both levels on the final netlists | runs/111, runs/112 (`make check-scan`) |
| routing layers | slice M1 to M6, top M1 to M7 | held by the floorplan checks; the top's routing check passes at sign-off with M7 as top layer | runs/004, runs/101, runs/107 |
| static IR drop | 2.5% (1.0% slice, 1.5% top) | slice 0.54% at sign-off (3.8 mV); top 0.83% (5.82 mV) at sign-off with the slices' power, after M7 straps over each slice column's centre and a 0.2 um slice halo (10.06% in runs/107) | runs/007 and runs/111 (slice), runs/112 (top) |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; 40.8 mW, DRC 0, LVS pass, coverage 100%/100%, slice mutants 90% and 95% | runs/007, rerun in runs/107, `1bd5110` |
| hold buffers after the ECO | <= 8% of cell area | A0: slice 1,126 (1.91%), top 911 (1.87%). B0 (`checks/eco_targets.tcl`, A0 and B0 buffers together): slice 1,200 (2.01%), top 962 (1.97%) in runs/304 | runs/304 |
| B0 hold at FF, slice | >= 0 with 10 ps uncertainty | +5.7 ps in func and shift (attempt 3); attempt 1 +0.96 ps, attempt 2 -3.2 ps (5 scan paths) | runs/304 `8186fff`; runs/301; runs/302 |
| B0 hold at FF, top | >= 0 with 10 ps uncertainty | +8.4 ps in func and shift (attempt 3); +6.8 ps in attempts 1 and 2 (A0: +4.3 ps) | runs/304 `fafbf4f`; runs/302; runs/303 |
| B0 transition, slice | <= 100 ps on signal nets | attempt 3: 16 signal pins at 100.0 to 101.8 ps; attempt 1: 22 at up to 103.0 ps; attempt 2: 21 at up to 108.0 ps; and 288 to 302 frozen clock pins each time | runs/304; runs/301; runs/302 |
| B0 transition, top | <= 100 ps on signal nets | attempt 2: 31 pins, worst 107.5 ps; attempt 3: 50 pins, worst 109.2 ps; attempt 1: 313 pins, worst 150.5 ps | runs/303 `9874549`; runs/304; runs/302 |
| B0 setup at SS | WNS >= 0, TNS 0 | slice attempt 3 +5.5 ps, TNS 0 (attempt 1 +5.7 ps, attempt 2 -9.7 ps); top attempt 2 +4.3 ps, TNS 0, attempt 3 -16.5 ps (TNS -52.9 ps, 5 endpoints at the `place0_data` ports), attempt 1 -57.2 ps | runs/304; runs/301; runs/302; runs/303 |
| B0 changes | <= 5% of A0's instances | frozen check: slice 827 (3.13%) in attempt 3, 664 and 1,268 before, of 1,320; top 1,252 (4.87%) in attempt 3, 1,000 (3.89%) in attempt 2, 1,186 in attempt 1, of 1,285 | runs/304, runs/303, runs/301, runs/302 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 (100%), control 18 of 20 (90%); survivors 99 and 100 listed in doc/testbench.rst | `signoff run --only mutants` (out `build/signoff/csb_top.mutants`), `8d4f1c5` |
| cells per slice, top | about 26,000 and 12,000 | 22,297 synthesized and 28,378 after the tree; top 12,946 placed | runs/005, runs/102 |

### Port budgets at the top

Worst slack at the top's ports per interface, setup at SS and hold at FF in func (scan in shift), from
`make port-slack` on runs/302's A0 top sign-off (`6a6ed85`) and on runs/304's B0 top sign-off (the third attempt, which
misses setup at the `place0_data` ports).

| interface | budget | A0 in (setup / hold) | A0 out | B0 in | B0 out |
|---|---|---|---|---|---|
| verify | 445 ps | +166.8 / +32.3 ps | +386.6 / +69.9 ps | +167.9 / +29.4 ps | +401.2 / +65.1 ps |
| message open | 500 ps | +156.5 / +34.6 ps | +340.3 / +71.9 ps | +124.1 / +29.3 ps | +357.8 / +60.8 ps |
| placement acks | 722 ps | +9.1 / +11.0 ps | +33.5 / +111.9 ps | -16.5 / +10.3 ps | +35.9 / +106.3 ps |
| completions | 555 ps | +41.5 / +33.3 ps | +238.7 / +69.7 ps | +26.2 / +35.2 ps | +251.4 / +60.2 ps |
| poison | 555 ps | +64.7 / +31.5 ps | +238.2 / +80.7 ps | +64.8 / +25.9 ps | +238.1 / +74.5 ps |
| ring | 4 ns | +5229.3 / +93.1 ps | +5181.8 / +192.7 ps | +5193.6 / +88.3 ps | +5179.1 / +189.0 ps |
| scan (shift) | 4 ns | +5369.6 / +139.5 ps | +5464.3 / +151.8 ps | +5382.5 / +131.9 ps | +5466.6 / +146.4 ps |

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
| `make slice-b0`, `make top-b0` | revision B0: the ECO script of each level (`eco/`) on its routed A0 database and A0 sign-off parasitics, as flow variant `b0` |
| `make signoff` | both revisions of every level from a clean checkout to GDS, the four sign-offs (`-j3` runs the slice's sign-offs beside the top's builds, the top's ECO beside the slice's B0 sign-off, and A0's checks beside B0), `make checks` and `make checks-b0`, and each verdict; a miss stops neither the other levels nor the checks (exit 1 at the end). Run once on a clean clone in runs/302 (`make -k -j2 signoff`): 358 min 44 s, then `make handoff-views` 6 min 19 s |
| `make handoff`, `make handoff-views` | hand-off folders `build/handoff/A0` and `B0` (database, GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC per mode, manifest); `handoff-views` assembles from what is built |
| `make port-slack`, `make slice-port-slack` | worst slack per interface at the top's ports and per port group of the slice, from the sign-offs of each revision |
| `make boundary-classes` | slack per slice port group and the slew on nets that the slices drive, the top's sign-off (slice views) against flat timing |
| `make model` | the protocol models |

On a clean clone of commit `c100728`, started with `env -i` (only `PATH` kept) and an empty `HOME`, `.ci/run` (which calls `make ci`) passed in 17 min 20 s, alone; on `ac4cd1a` it had passed in 15 min 33 s. On `3a8bbdf` with `HOME` unset it had passed in 20 min 41 s,
with a top sign-off running beside it (`make ci` no longer prints a summary line of its own since then); on `917091e` it had passed in 14 min 36 s alone. `build/` is made on first use. It may be a link to a folder elsewhere.

The protocol models need Rumur (`apt-get install rumur`). The project's four-state check
(`checks/four_state.sh`, Icarus) passes on the top's RTL, on the slice's sign-off netlist and on the top's sign-off
netlist of runs/112 with the slice's. Flat timing (`make check-flat-timing`, OpenSTA) passes setup and hold on the
sign-off netlists and parasitics of runs/112 and runs/302. Since it also counts pins over the transition limit (runs/208), it fails
A0 on one pin: `place16005/A`, the first top repeater on `u_slice0/cmpl_data[4]`, at 159.5 ps against 150 ps at SS,
which the top's sign-off reads through the slice's view at under 148.2 ps.
