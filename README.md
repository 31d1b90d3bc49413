# Lyndon-CSB

Lyndon-CSB is the receive-side commit scoreboard of one 400 Gb/s receive pipeline of an RDMA SmartNIC. Payload lands in
host memory before its authentication tag is checked, so the block holds each message's completion until every packet
of it has been both verified and placed, and releases completions in connection order. A failed tag turns the message
and the connection's later messages into poison notices. It is built in ASAP7 at 900 MHz as one top level (`csb_top`)
and eight copies of a hardened slice (`csb_slice`), with 40 register-file macros.

![csb_top, revision B0, routed](doc/images/csb_top_b0.png)

The top's B0 of the sixth attempt (runs/310), M2 to M6 (`scripts/layout_image.py`): eight slices in two rows on the spine, the
port groups on all four edges.

## Status

A0 passes the sign-off command at both levels (release 1.0, below) and is not signed off, because flat timing across
the hierarchy fails on one pin (`place16005/A`, 159.5 ps against 150 ps). B0 is not signed off: the slice's fifth
attempt (runs/309, the ECO scripts of commit `3957664`) and the top's sixth (runs/310: the top's port round of commit
`79029a4`, run again at `12a7d3f` with the same database byte for byte, and signed off at `5e2ab0d`) leave open only
the slice's transition check on its frozen gated clock pins, a `tool:` row, and the top's levels check, which follows
from it. Flat timing of B0 passes: setup and hold met, no signal pin over 100 ps and every clock pin under A0's 150 ps
(worst 145.9 ps). Release 1.1 has not been run, so the B0 figures below come from the sign-off runs of runs/309
(slice) and 310 (top), not from a release run; `make signoff` builds this attempt from a clean checkout. `make
handoff-views HANDOFF_REVISIONS=B0` assembled B0's hand-off folders from these sign-offs (PASS, 13 files a level, the
manifests carrying OPEN).

| level | B0 sign-off |
|---|---|
| `csb_slice` | fifth attempt (runs/309): SIGNOFF OPEN, 28 checks passed; open: electrical, whose only pins over 100 ps are 291 clock pins of the gated context clocks, at most 145.9 ps (`tool:` row) |
| `csb_top` | sixth attempt (runs/310): SIGNOFF OPEN, 29 checks passed; open: levels alone, which follows from the slice's row |

The fourth attempt (runs/306 and 307) added to each level a closing round that only swaps cells to their LVT or SLVT
twins, which have the same size and pin shapes (`scripts/probes/vt_twins.tcl`), timed on the sign-off's own
extraction, so that the round's session and the sign-off read the changed nets alike (within 0.00 ps on every such
net). The top runs two routed rounds, then a port round that takes out the port buffers which earlier rounds had
stacked at the north inputs and puts one buffer with a small input at the legal site nearest each such pin, and then
the closing round. The north edge before and after is drawn in `doc/images/csb_top_b0_north_304.png` and
`doc/images/csb_top_b0_north_307.png` (runs/307). The fifth attempt adds to the slice, ahead of its closing round, a
clock-neighbour round (`eco/b0_clock_neighbours.tcl`): the signal nets whose coupling to a clock net with a pin over
148 ps had risen from A0's extraction are rerouted at double spacing on M4 to M7. It took the slice's worst clock pin
from 151.8 to 145.9 ps; the top ran again against the slice's new views. The sixth attempt changes only the top's port
round: it puts a buffer at each slice output pin whose net the slice's view reads over 65 ps (76 nets). Flat timing
reads up to 1.39 times the view's transition on slice outputs whose buffers stand far inside the slice from their pins
(`scripts/probes/slice_outputs`), and the fifth attempt's `place16092/A` had read 100.3 ps flat against 74.7 ps by
the view; with the buffers, no top load of a slice-driven net reads over 88.1 ps flat.

**Closed.** A0's sign-off command at both levels: SIGNOFF PASS under the release bars (runs/305); A0 is not signed
off while its flat timing fails (below). In B0 (slice runs/309, top runs/310) both levels meet setup at SS with TNS 0 and hold at FF with
10 ps of uncertainty in both modes, hold every signal pin under 100 ps in their own sign-offs, keep their outlines,
pins, clock trees and grids, fit the change budget, and pass DRC, LVS, IR, the scan shift simulation, the
four-state check and the project's targets check. Flat timing of B0 passes: setup +5.5 ps, hold +4.1 ps, no signal pin
over 100 ps and every clock pin under A0's 150 ps (runs/310).

**Open** (each in `signoff/pending` with its attempts and best figure):

- B0 transition on the slice's gated clock pins: the sign-off's timer holds clock pins to the signal limit of 100 ps
  (a `tool:` row: `scripts/probes/slew_limit_paths.tcl`, run again on 2026-12-26 with OpenSTA 3.1.0 under signoff
  1.6d, still holds a clock pin to 100 ps). Its stand-in, flat timing with signal pins held to 100 ps and clock pins
  to A0's 150 ps, reads every clock pin of the slices at most 145.9 ps (`clkbuf_gate_303/A`, 148.1 ps in A0) and no
  signal pin over 100 ps (runs/310).
- The top's B0 levels check, which passes only once the slice's B0 sign-off passes.
- Flat timing A0: one pin's transition (`place16005/A`, 159.5 ps against 150 ps).

## Release 1.0

Release 1.0 is commit `2724cdc`. Every figure in this section, and A0's in the targets table, comes from the release
run, runs/305: on a clean clone of `2724cdc` with `build/` empty, `make -k -j3 signoff
SIGNOFF_ARGS=--release` and then `make handoff-views` ran once, from 23:19 UTC on 2026-12-24 to 05:37 UTC on 2026-12-25 (378 min 18 s). It built
A0 and B0 of both levels from the sources, ran the four sign-offs under the release bars, the project's own checks on
both revisions, and the hand-off folders. CI (`.ci/run`, which calls `make ci`) passed on `2724cdc` in 16 min 35 s, on
a clean clone started with `env -i` (only `PATH` kept) and an empty `HOME`, beside the release run's first start.

| level | A0 | B0 |
|---|---|---|
| `csb_slice` | SIGNOFF PASS, 29 checks passed | SIGNOFF FAIL under the release bars: electrical (transition), on its pending row; 29 checks passed |
| `csb_top` | SIGNOFF PASS, 30 checks passed | SIGNOFF FAIL under the release bars: slack (setup -16.5 ps), electrical (transition) and levels, each on its pending row; 28 checks passed |

Under `--release` an item on the pending list fails, so B0's open items read FAIL here where a plain sign-off reads
SIGNOFF OPEN (runs/304).

On the build machine every final database of the release run is byte for byte that of an earlier run: A0's of runs/302
and B0's of runs/304 (slice `efa51a77...`, top `928ce02c...`), so its sign-off figures equal those runs' records. A
rebuild of `2724cdc` on a second machine (the same two commands, 320 min 6 s and 4 min 3 s) repeated every verdict and
every figure that release 1.0 gave for both revisions, and the top's final databases byte for byte, but not the
slice's bytes. Its hand-off manifests give the slice's netlist (A0 `e8d2e241...`, B0 `e5d8895a...`) and LEF
(`6ed72af2...`) as runs/305's, and other databases (A0 `20619e03...`, which is runs/007's, B0 `3a90b311...`) and GDS
(A0 `7ba56706...` against `74b67658...`, B0 `a3038a4a...` against `12fb1775...`). What repeats across machines is
therefore the netlists, views and figures; the slice's database and GDS can come out in either of two byte states
(runs/007 and 107 had `20619e03...`, runs/111, 302 and 305 `6952209f...`).

The review table is `doc/design_review.rst`, and the notes for the chip's integrator are `doc/integration.rst`.

## RTL freeze

The RTL is frozen at commit `ed037f7`. Any later RTL change needs a reason from a report, a review or a failing test.
Coverage at that RTL is 100% of lines and 100% of branches (sign-off coverage check, run 014).

## Targets and results

A0's figures come from the release run on `2724cdc` (runs/305), B0's slice figures from its fifth attempt (runs/309,
ECO scripts of `3957664`) and B0's top figures from its sixth (runs/310, the top's port round of `79029a4` and
`12a7d3f`, whose comment change left the database byte for byte the same; sign-off at `5e2ab0d`), unless a row names
another run. A0 is timed with 5 ps of hold uncertainty and a 150 ps transition limit, B0 with 10 ps and 100 ps on
signal nets.

| target | specification | A0 | B0 | run, commit |
|---|---|---|---|---|
| core clock at SS, slice | 1.111 ns, setup WNS >= 0, TNS 0 | +19.9 ps, TNS 0 | +3.4 ps, TNS 0 | runs/305, 309 |
| core clock at SS, top | 1.111 ns, setup WNS >= 0, TNS 0 | +9.1 ps, TNS 0 (`place2_valid` to `place_taken[2]`) | +8.6 ps, TNS 0 (`place2_data[18]` into the north skid of stream 2) | runs/305, 310 |
| hold at FF, slice | >= 0 | +8.5 ps in `func` and `shift` | +5.4 ps in `func` and `shift` | runs/305, 309 |
| hold at FF, top | >= 0 | +9.3 ps in `func` and `shift` | +6.4 ps in `func` and `shift` | runs/305, 310 |
| flat timing across the hierarchy | setup and hold >= 0, transition limit | FAIL on one pin: setup +5.0 ps, hold +3.9 ps in `func` and `shift`, but `place16005/A` (the first top repeater on `u_slice0/cmpl_data[4]`) at 159.5 ps against 150 ps, which the top's sign-off reads through the slice's view at under 148.2 ps | PASS: setup +5.5 ps at SS, hold +4.1 ps in `func` and `shift`, no signal pin over 100 ps, every clock pin under A0's 150 ps (worst 145.9 ps) | runs/305 (`make checks`), runs/310 (`make check-flat-timing-b0`) |
| transition at SS, slice | A0 150 ps; B0 100 ps on signal nets | 0 pins over, worst 148.1 ps | no signal pin over 100 ps (worst 99.5 ps); 291 frozen clock pins at up to 145.9 ps | runs/305, 309 |
| transition at SS, top | A0 150 ps; B0 100 ps on signal nets | 0 pins over, worst 148.2 ps | no pin over 100 ps, worst 99.8 ps at the `cmpl1_data[42]` output port | runs/305, 310 |
| DRC, LVS, router markers | clean | 0, pass, 0 at both levels | 0, pass, 0 at both levels | runs/305, 309, 310 |
| port skew at SS | 5% of the period (55.6 ps) | slice 32.3 ps, top 43.5 ps | slice 33.0 ps, top 43.5 ps | runs/305, 309, 310 |
| static IR drop | 2.5% (slice 1.0%, top 1.5%) | slice 0.54% (3.77 mV), top 0.83% (5.82 mV) with the slices' power | slice 0.54% (3.77 mV), top 0.83% (5.82 mV) | runs/305, 309, 310 |
| power at the sustained workload | (reported) | slice 40.81 mW, top 336.66 mW with the eight slices | slice 40.84 mW, top 337.02 mW | runs/305, 309, 310 |
| outline | frozen at RTL freeze: slice 8,816 um2, top 130,910 um2 | 8,815.6 and 130,906.2 um2 | the same | runs/305, `2724cdc` |
| ECO changes | B0: at most 5% of A0's instances (slice 1,320, top 1,285) | - | as the sign-off counts: slice 835 (3.16%: 581 added, 166 resized, 88 moved), top 1,214 (4.72%: 886 added, 211 resized, 111 moved, 6 removed); distinct changed cells (`checks/eco_targets.tcl`): slice 747, top 1,131, where the sign-off counts a resized cell that also moved twice | runs/309, 310 |
| hold buffers | at most 8% of cell area per level | slice 1.91%, top 1.87% | A0 and B0 together: slice 2.01%, top 1.91% | runs/305 (`make check-targets`), runs/309, 310 (`checks/eco_targets.tcl`) |
| SLVT share | at most 25% per level | 0% at both levels | slice 2 cells, top 18 cells (0.07%) | runs/305, 309, 310 |
| scan | full scan, every chain shifts | slice 4 chains of 1,329 flops; top 8 chains of 5,815 to 5,817 elements with 7 lockup latches each; shift simulation passes | the same chains; shift simulation passes at both levels | runs/305 (`make check-scan`), runs/309, 310 |
| four-state after reset | no X at the ports | pass on the top's RTL and on both levels' sign-off netlists | pass on both levels' sign-off netlists | runs/305 (`make check-four-state`), runs/309, 310 |
| one slice, minimum-size packets | >= 400 Gb/s | 604.9 Gb/s (one message per cycle on one connection) | same RTL | runs/305 (sign-off bench), `2724cdc` |
| last event to completion, uncontended | <= 14 cycles | 11 cycles | same RTL | runs/305 (sign-off bench), `2724cdc` |
| coverage and mutants | 100% lines and branches at freeze; 85% of 30, 70% of 20 in control | 100% and 100%; slice 90% and 95%, top 30 of 30 and 18 of 20 (survivors 99 and 100 in `doc/testbench.rst`) | same RTL | runs/305, `2724cdc` |
| slice shape and starting utilization | near 3:2, 52% | 114.966 x 76.68 um (1.50), 52.0% | frozen | runs/003, `b2ccfba` |
| register files | one long edge, one orientation | all five on the north edge in R0, 6.048 um pin channels | frozen | `make slice-check`, runs/004 |
| top shape, slice channels | near 2:1, <= 12 um | 507.7 x 257.9 um (1.97), channels 9.882 and 11.610 um | frozen | runs/106, `8b4dabf` |
| routing layers | slice M1 to M6, top M1 to M7 | held by the floorplan checks and the sign-off's routing check | the same | runs/305, `2724cdc` |
| contexts per slice (`CONTEXTS`) | 128; 64 to 128 accepted | 67, set after the first synthesis | same RTL | runs/305, `2724cdc` |
| cells per slice, top | about 26,000 and 12,000 | slice 22,292 synthesized, 26,407 placed; top 15,646 synthesized, 25,710 placed | slice 26,988, top 26,590 placed | runs/305, 309, 310 |

### Port budgets at the top

Worst slack at the top's ports per interface, setup at SS and hold at FF in func (scan in shift), from
`make port-slack` on the A0 top sign-off of the release run (runs/305) and on the B0 top sign-off of its sixth attempt
(runs/310).

| interface | budget | A0 in (setup / hold) | A0 out | B0 in | B0 out |
|---|---|---|---|---|---|
| verify | 445 ps | +166.8 / +32.3 ps | +386.6 / +69.9 ps | +166.9 / +30.5 ps | +401.3 / +65.2 ps |
| message open | 500 ps | +156.5 / +34.6 ps | +340.3 / +71.9 ps | +123.3 / +29.2 ps | +358.0 / +60.8 ps |
| placement acks | 722 ps | +9.1 / +11.0 ps | +33.5 / +111.9 ps | +8.6 / +10.9 ps | +38.1 / +106.6 ps |
| completions | 555 ps | +41.5 / +33.3 ps | +238.7 / +69.7 ps | +28.5 / +34.5 ps | +250.4 / +60.7 ps |
| poison | 555 ps | +64.7 / +31.5 ps | +238.2 / +80.7 ps | +64.8 / +26.2 ps | +238.2 / +74.1 ps |
| ring | 4 ns | +5229.3 / +93.1 ps | +5181.8 / +192.7 ps | +5196.4 / +86.8 ps | +5176.5 / +188.1 ps |
| scan (shift) | 4 ns | +5369.6 / +139.5 ps | +5464.3 / +151.8 ps | +5352.9 / +131.8 ps | +5473.3 / +149.0 ps |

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

## Building and hand-off

Tools needed, as installed on the build machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module, Python 3, Rumur (for
`make model` only), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels, coverage, mutants, the slice through global placement, the early sign-off of both levels and the floorplan check |
| `make slice-place`, `make top-place`, ... | one flow stage of one level; a stage runs again only when the content of its inputs changes |
| `make slice-b0`, `make top-b0` | revision B0, as flow variant `b0` (`eco/b0.mk`): routed ECO rounds on each level's routed A0 database and A0 sign-off parasitics (four in the slice, two and then the port round at the top), then a closing round of Vt swaps timed on the sign-off's own extraction of the routed level (`signoff run --only parasitics`) and its check |
| `make signoff` | both revisions of every level from a clean checkout to GDS, the four sign-offs (`-j3` runs the slice's sign-offs beside the top's builds, the top's ECO beside the slice's B0 sign-off, and A0's checks beside B0), `make checks` and `make checks-b0`, and each verdict; a miss stops neither the other levels nor the checks (exit 1 at the end). `SIGNOFF_ARGS=--release` applies the release bars. The release run (runs/305, `make -k -j3 signoff SIGNOFF_ARGS=--release`): 372 min 1 s, exit 2 (B0's sign-offs and flat timing) |
| `make handoff`, `make handoff-views` | hand-off folders `build/handoff/A0` and `B0` (database, GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC per mode, scan chains, manifest); `handoff-views` assembles them from what is built and through its sign-off. The release run: 6 min 17 s, exit 0, both hand-off folders PASS (13 files a level with their manifests; B0's manifests carry the FAIL verdicts) |
| `make port-slack`, `make slice-port-slack` | worst slack per interface at the top's ports and per port group of the slice, from the sign-offs of each revision |
| `make boundary-classes` | slack per slice port group and the slew on nets that the slices drive, the top's sign-off (slice views) against flat timing |
| `make model` | the protocol models |

To rebuild release 1.0: clone the repository, check out `2724cdc`, and run `make -k -j3 signoff SIGNOFF_ARGS=--release`
and then `make handoff-views` (or `make handoff`, which stops before the hand-off when a sign-off fails). What goes to
chip integration is `build/handoff/A0` and `build/handoff/B0`, each with a `MANIFEST.tsv` of checksums and the commit;
none of it is committed. `doc/integration.rst` describes the files, clocks, resets, scan, power, pins and budgets, and
`doc/slice_budgets.rst` the slice's port budgets.

CI: `.ci/run` installs what it uses and calls `make ci`. On a clean clone of `4e4c8fd` (after the sixth attempt and the
probe clean-up), started with `env -i` (only `PATH` kept) and an empty `HOME`, it passed in 15 min 21 s. It had passed
on `1d59119` in 16 min 29 s, on `f2bce80` in 17 min 50 s, on `667ea66` in 15 min 45 s, on `3bc791d` in
17 min 33 s and on the release commit `2724cdc` in 16 min 35 s. `build/` is made on first use. It may be a link to a folder
elsewhere.

The protocol models need Rumur (`apt-get install rumur`).
