304 B0, third attempt at both levels: four rounds, each on the last one's extraction
===================================================================================

Every earlier B0 round repaired the nets it changed on placement estimates, and their extraction then read them worse:
setup 17 to 28 ps, hold up to 9 ps and transition up to 8% (runs/301 to 303). The second round of runs/301 met setup and
hold but left 22 signal pins at up to 103 ps; repairing that round to 95 ps (runs/302) touched 305 nets on estimates and
came out worse on every figure. This attempt goes the other way: more rounds, each on the previous round's own
extraction, so that each one changes less and its estimate errors fall on fewer nets.

- ``eco/b0.mk`` runs four rounds at both levels. Rounds 2 to 4 start from the round before and its extraction
  (``eco/extract.tcl``). ``B0_RESUME=N`` restarts at round N from the rounds before it.
- After the last setup repair of each round, transition is mended again and setup repaired once more. In a trial of the
  top's first round, a buffer put in for one net that hold repair had loaded past the limit took setup from +10.3 to
  -12.4 ps; the extra setup repair took it back to +10.3 ps.
- The last round (``ECO_LAST=1``) repairs setup by sizing alone, to a 15 ps margin, and takes the nets over 98 ps.

Both levels ran in the main checkout on six (slice) and eight (top) threads, from the A0 databases and A0 sign-off
parasitics of run 302. The session that ran them also lost two rounds to editing a script while OpenROAD was reading it:
OpenROAD reads a script as it runs, so the edit cut the first round of both levels at its last lines (``invalid command
name "LW"``). Both were started again from the beginning.

The slice
---------

The slice ran three rounds first (commit ``bcf274f``), and its sign-off read setup -12.6 ps on one endpoint
(``verify_ctx_q[4]`` to ``u_verify.drop_tag``, on A0's cells and wires: the third round had read it at +11.8 ps), hold
met and 7 signal pins at 100.2 to 101.0 ps. The fourth round was then added (``4911da0``, with the 98 ps selection of
``8186fff`` after one try that stopped with ``[ERROR EST-0104] inconsistent parasitics state`` where a driver sized by
``replace_cell`` came ahead of ``repair_timing``, fixed in ``d9a986f``) and run on the third round's database and extraction with
``B0_RESUME=4``.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at FF, 10 ps
     - nets over the limit at SS
     - cells added, resized
   * - A0 (sign-off parasitics)
     - +19.9 ps
     - +3.5 ps
     - 292 (43 of them clock nets)
     - -
   * - round 1, in the session
     - +11.4 ps
     - +6.0 ps
     - 43 (clock)
     - 427, 112
   * - round 1, its extraction
     - +2.4 ps
     - +0.8 ps
     - 64 (17 signal)
     - -
   * - round 2, in the session
     - +14.8 ps
     - +6.0 ps
     - 47 (clock)
     - 47, 10
   * - round 2, its extraction
     - +5.7 ps
     - +1.0 ps
     - 52 (5 signal)
     - -
   * - round 3, in the session
     - +11.8 ps
     - +6.0 ps
     - 47 (clock)
     - 10, 6
   * - round 3, its extraction
     - -12.6 ps
     - +6.0 ps
     - 48 over 100 ps (1 signal), 109 over 98 ps
     - -
   * - round 4, in the session
     - +15.7 ps
     - +6.0 ps
     - 47 (clock)
     - 97, 30
   * - B0 sign-off
     - +5.5 ps (func, SS)
     - +5.7 ps (FF, func and shift)
     - 16 signal pins at 100.0 to 101.8 ps, 291 clock pins
     - -

``make check-targets-b0`` on the slice (``checks/eco_targets.tcl``): 739 changes of 26,407 (2.80%; 581 added, 158
resized of which 9 Vt swaps, 0 moved, 0 removed), 1,200 hold buffers of 2.01% of cell area, no SLVT cell, the power grid
as in A0, no clock net or clock driver changed, 61 clock nets rerouted by the router. The scan shift simulation passes
on the four chains of 1,329 flops.

The slice's sign-off (``signoff run signoff/csb_slice_b0.toml -j 6 --record``, commit ``8186fff`` with the pending
row for slack removed, ended 19:33 UTC): SIGNOFF OPEN csb_slice_b0, 28 checks passed, electrical open on its pending
row. Setup +5.5 ps at SS, hold +5.7 ps at FF with 10 ps in both modes, DRC 0, LVS, IR 0.54% (3.77 mV), 40.84 mW. The
frozen check counts 827 changes (581 added, 158 resized, 88 moved, 0 removed; 3.13% of 26,407, against 1,320), where
``checks/eco_targets.tcl``, which leaves fill, decaps and taps out, counts no moved cell. Over 100 ps at SS are 291
clock pins of the gated clock nets (the ``tool:`` row) and 16 signal pins at 100.0 to 101.8 ps (worst
``_37470_/B1``), on nets that the fourth round changed on placement estimates. The record check wrote the run's 19
figures to ``runs/signoff.csv``.

The four-state check passes on the B0 slice's sign-off netlist (8 control outputs known after reset). The slice's
port slack per group at this sign-off is in *Slice port budgets*, "Measured slack" (``make slice-port-slack``): every
input's hold fell by exactly the 5 ps of extra uncertainty, to +8.6 ps at worst (``place_data[4]``).

The top
-------

The top ran four rounds against the views of the B0 slice above (``eco/b0.sh csb_top eco``, commit ``2596532``), on
eight threads. Its fourth round, run that way (a 98 ps selection and setup by sizing alone), put 94 nets into its
transition step and ended its session at setup -9.8 ps, so it was stopped in its routing and run again with the
100 ps selection and every setup move at a 15 ps margin (``fafbf4f``, ``B0_RESUME=4``). That gave the same -9.8 ps
(``[WARNING RSZ-0062] Unable to repair all setup violations``), and a try with a 10 ps margin, in a copy, gave it
too: the transition step's 3 buffers on 17 nets took setup to -47.6 ps and repair could not bring back the last
endpoints. The run with the 15 ps margin went on to GDS and is this attempt's top.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at FF, 10 ps
     - nets over 100 ps at SS
     - cells added, resized
   * - A0 (sign-off parasitics)
     - +8.8 ps
     - +4.3 ps
     - 402
     - -
   * - round 1, in the session
     - +10.3 ps
     - +10.1 ps
     - 0
     - 698, 141; 139 new cells joined a fence
   * - round 1, its extraction
     - -11.8 ps
     - +6.5 ps
     - 57
     - -
   * - round 2, in the session
     - +10.1 ps
     - +10.0 ps
     - 0
     - 81, 55; 40 joined a fence
   * - round 2, its extraction
     - +1.6 ps
     - +6.6 ps
     - 17
     - -
   * - round 3, in the session
     - +10.0 ps
     - +10.0 ps
     - 0
     - 24, 57; 2 joined a fence
   * - round 3, its extraction
     - -4.1 ps (one endpoint)
     - +8.6 ps
     - 17
     - -
   * - round 4, in the session
     - -9.8 ps (TNS -29.7 ps)
     - +10.0 ps
     - 0
     - 29, 120
   * - B0 sign-off
     - -16.5 ps (``place0_data[20]`` into the north skid of stream 0; 5 endpoints, TNS -52.9 ps)
     - +8.4 ps (func and shift)
     - 50 pins, worst 109.2 ps (``b0_fourth_last_port_723639/A`` and ``place0_data[12]``)
     - -

The rounds converge at the slice but not at the top. Every top round read 10 ps of setup in its session and 8 to
22 ps less on its extraction (the extractions' worst paths were not read round by round). At sign-off, as in runs/303,
every miss is at the ``place0_data`` and ``place3_data`` input ports of the north edge, whose nets the SDC's ``BUFx2``
drives into port buffers inside the north port fence, and whose paths A0 left at +9.1 ps. These pins lie within about
3 um of each other. The fourth round's port buffers landed 3.5 to 9.6 um from their pins inside the fence, and one
(for ``place0_data[19]``) 20.1 um away outside it (read from the final database with a scratch OpenROAD session), and
the routed port nets then read up to 109.2 ps at the pins and at the buffers' inputs. ``checks/eco_targets.tcl`` counts 1,093 changes (4.25%; 832 added, 261
resized of which 36 Vt swaps), hold buffers 1.97% of cell area, no SLVT cell, the grid as in A0, and no clock net or
clock driver changed (52 clock nets rerouted by the router).

The top's sign-off (``signoff run signoff/csb_top_b0.toml -j 8 --record``, commit ``fafbf4f`` with the pending rows
for slack and the record updated, 20:47 to 21:46 UTC): SIGNOFF OPEN csb_top_b0, 27 passed; open: slack, electrical
and levels, each on its pending row. Setup -16.5 ps at SS (5 endpoints, TNS -52.9 ps), hold +8.4 ps at FF with 10 ps
in func and shift, DRC 0 (3 of 3 items), LVS, IR 0.83% (5.83 mV), 337.02 mW, port skew 45.1 ps. The frozen check counts
1,252 changes (832 added, 261 resized, 159 moved, 0 removed; 4.87% of 25,710, against 1,285): the 159 moved cells are
ones that ``checks/eco_targets.tcl`` does not count, as in the slice. The record check wrote the run's 19 figures to
``runs/signoff.csv``. Attempt 2 (runs/303) stays the best top: setup +4.3 ps and 31 pins over 100 ps, though against
the slice's second attempt.

Flat timing and the project's checks
------------------------------------

``make check-flat-timing-b0`` on both B0 sign-off netlists and parasitics (FAIL)::

   flat_timing: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS slew over worst slew
   flat_timing: func   slow     -21.9 ps      -86.5 ps     29.8 ps        0.0 ps       186   109.2 ps
   flat_timing: func   fast     158.3 ps        0.0 ps      4.1 ps        0.0 ps         0     0.0 ps
   flat_timing: shift  slow     485.5 ps        0.0 ps     29.8 ps        0.0 ps       186   109.2 ps
   flat_timing: shift  fast     783.2 ps        0.0 ps      4.1 ps        0.0 ps         0     0.0 ps
   flat_timing: FAIL: func slow: 16 clock pins over the clock slew limit

Hold across the hierarchy is met with 10 ps, where runs/302 read -3.2 ps. Setup fails on the top's north port paths
(-16.5 ps at the top's sign-off, 5.4 ps worse flat by the mean-arrival shift above). Of the 186 signal pins, 50 are the
top's and 128 the slice's 16 in each of the eight copies, plus 8 more inside the slices that the top's loads push over.
The 16 clock pins are ``clkbuf_gate_303/A`` and one other gated clock pin in each slice, at 151.8 ps against A0's
150 ps: the router moved wires of these frozen nets beside the changed ones (``checks/eco_targets.tcl``: 61 clock nets
rerouted in the slice, none of them changed in its pins or drivers).

Failing hold endpoints at FF with 10 ps by class (``scripts/hold_classes.tcl`` on each level's B0 sign-off, func and
shift): none in any class (ring hop, scan path, SRAM output, input port, other) at either level, worst +5.7 ps in the
slice and +8.4 ps at the top. Before the ECO, on A0 with 10 ps, there were none either (slice +3.5 ps, top +4.3 ps,
runs/302), and runs/302's B0 slice had 5 failing scan paths.

The four-state check passes on the B0 top's sign-off netlist with the slice's (``checks/four_state.sh``, 14 control
outputs known after reset). The scan shift simulation passes through all eight top chains (5,815 to 5,817 elements, 7 lockup latches each) on the B0 top's database with the B0 slice's netlist.

View against flat timing at the slices' boundary
------------------------------------------------

``make boundary-classes`` times the top twice per mode and corner: as the top's sign-off does, with the slices' timing
views (``scripts/port_slack.tcl`` in OpenROAD on the sign-off's database), and flat, with the slice's sign-off netlist
and parasitics under each of the eight instances (``PORT_SLACK_FLAT=1``, in OpenSTA).
``scripts/boundary_classes.py`` compares the two tables. Given a flat table whose sessions had stopped, it failed on
every row ("no figure"), as it should.

A0, on run 302's sign-offs (ps; diff is views minus flat; slew rows give the worst load slew at SS on the nets that
the slices drive, and flat over views)::

   mode  at     group   dir                 setup SS ps                 hold FF ps
                               views     flat     diff    views     flat     diff
   func  top    verify  in     +166.8   +162.7     +4.1    +32.3    +25.2     +7.1
   func  top    verify  out    +386.6   +390.8     -4.2    +69.9    +77.0     -7.1
   func  top    open    in     +156.5   +152.4     +4.1    +34.6    +27.5     +7.1
   func  top    open    out    +340.3   +344.4     -4.1    +71.9    +79.0     -7.1
   func  top    place   in       +9.1     +5.0     +4.1    +11.0     +3.9     +7.1
   func  top    place   out     +33.5    +37.7     -4.2   +111.9   +119.0     -7.1
   func  top    cmpl    in      +41.5    +37.4     +4.1    +33.3    +26.2     +7.1
   func  top    cmpl    out    +238.7   +242.9     -4.2    +69.7    +76.8     -7.1
   func  top    poison  in      +64.7    +60.6     +4.1    +31.5    +24.4     +7.1
   func  top    poison  out    +238.2   +242.3     -4.1    +80.7    +87.8     -7.1
   func  top    ring    in    +5229.3  +5229.1     +0.2    +93.1    +87.3     +5.8
   func  top    ring    out   +5181.8  +5205.6    -23.8   +192.7   +198.5     -5.8
   func  slices verify  in     +295.9   +284.7    +11.2    +53.0    +42.9    +10.1
   func  slices place   in     +388.3   +365.9    +22.4    +57.5    +50.6     +6.9
   func  slices open    in     +199.8   +180.8    +19.0    +44.3    +37.6     +6.7
   func  slices ready   in     +103.7    +62.8    +40.9   +102.8    +93.8     +9.0
   func  slices ready   out    +242.4   +264.4    -22.0    +91.0    +33.9    +57.1
   func  slices cmpl    out    +194.3   +200.3     -6.0    +56.5    +40.0    +16.5
   func  slices poison  out    +341.0   +362.2    -21.2    +34.3    +18.2    +16.1
   func  slices ring    in    +8494.5  +8484.7     +9.8   +119.6    +98.1    +21.5
   func  slices ring    out   +5181.8  +5205.6    -23.8   +119.6    +92.4    +27.2
   shift top    ring    in    +5229.3  +5229.1     +0.2    +93.1    +87.3     +5.8
   shift top    ring    out   +5181.8  +5205.6    -23.8   +192.7   +198.5     -5.8
   shift top    scan    in    +5369.6  +5352.8    +16.8   +139.5   +124.1    +15.4
   shift top    scan    out   +5464.3  +5464.6     -0.3   +151.8   +157.6     -5.8
   shift slices ring    in    +8494.5  +8484.7     +9.8   +119.6    +98.1    +21.5
   shift slices ring    out   +5181.8  +5205.6    -23.8   +119.6    +92.4    +27.2
   shift slices scan    in    +4545.3  +4562.2    -16.9   +139.5   +124.1    +15.4
   shift slices scan    out   +4545.3  +4562.2    -16.9  +4992.4  +4975.0    +17.4
   func  slew   ready   out     +85.9    +89.7      +4%
   func  slew   cmpl    out    +124.8   +159.5     +28%
   func  slew   poison  out    +103.1   +105.4      +2%
   func  slew   ring    out    +105.3    +88.3     -16%
   shift slew   ring    out    +105.3    +88.3     -16%
   shift slew   scan    out     +63.5    +64.7      +2%

B0, on this run's sign-offs, with the top's B0 overlay (its 1.15 late check derate on the slices) in both::

   mode  at     group   dir                 setup SS ps                 hold FF ps
                               views     flat     diff    views     flat     diff
   func  top    verify  in     +167.9   +162.6     +5.3    +29.4    +23.2     +6.2
   func  top    verify  out    +401.2   +406.6     -5.4    +65.1    +71.3     -6.2
   func  top    open    in     +124.1   +118.7     +5.4    +29.3    +23.1     +6.2
   func  top    open    out    +357.8   +363.1     -5.3    +60.8    +67.0     -6.2
   func  top    place   in      -16.5    -21.9     +5.4    +10.3     +4.1     +6.2
   func  top    place   out     +35.9    +41.2     -5.3   +106.3   +112.5     -6.2
   func  top    cmpl    in      +26.2    +20.9     +5.3    +35.2    +29.0     +6.2
   func  top    cmpl    out    +251.4   +256.7     -5.3    +60.2    +66.4     -6.2
   func  top    poison  in      +64.8    +59.5     +5.3    +25.9    +19.7     +6.2
   func  top    poison  out    +238.1   +243.5     -5.4    +74.5    +80.7     -6.2
   func  top    ring    in    +5193.6  +5198.0     -4.4    +88.3    +80.0     +8.3
   func  top    ring    out   +5179.1  +5198.3    -19.2   +189.0   +197.2     -8.2
   func  slices verify  in     +310.5   +287.4    +23.1    +48.3    +38.1    +10.2
   func  slices place   in     +400.8   +366.6    +34.2    +51.7    +44.7     +7.0
   func  slices open    in     +202.1   +182.3    +19.8    +39.2    +32.4     +6.8
   func  slices ready   in      +60.5    +67.9     -7.4    +99.2    +90.0     +9.2
   func  slices ready   out    +240.8   +262.5    -21.7    +85.8    +28.4    +57.4
   func  slices cmpl    out    +207.2   +206.9     +0.3    +51.6    +35.0    +16.6
   func  slices poison  out    +335.2   +355.9    -20.7    +29.5    +13.4    +16.1
   func  slices ring    in    +8440.3  +8473.8    -33.5   +117.1    +92.2    +24.9
   func  slices ring    out   +5179.1  +5198.3    -19.2   +117.1    +92.2    +24.9
   shift top    ring    in    +5193.6  +5198.0     -4.4    +88.3    +80.0     +8.3
   shift top    ring    out   +5179.1  +5198.3    -19.2   +189.0   +197.2     -8.2
   shift top    scan    in    +5382.5  +5353.3    +29.2   +131.9   +117.3    +14.6
   shift top    scan    out   +5466.6  +5462.3     +4.3   +146.4   +154.6     -8.2
   shift slices ring    in    +8440.3  +8473.8    -33.5   +117.1    +92.2    +24.9
   shift slices ring    out   +5179.1  +5198.3    -19.2   +117.1    +92.2    +24.9
   shift slices scan    in    +4557.6  +4562.2     -4.6   +131.9   +117.3    +14.6
   shift slices scan    out   +4557.6  +4562.2     -4.6  +4987.8  +4970.4    +17.4
   func  slew   ready   out     +72.5    +74.5      +3%
   func  slew   cmpl    out     +77.8    +99.1     +27%
   func  slew   poison  out     +73.0    +88.6     +21%
   func  slew   ring    out     +74.1    +79.9      +8%
   shift slew   ring    out     +74.1    +79.9      +8%
   shift slew   scan    out     +61.8    +58.2      -6%

By class, the remaining differences are these. At the top's own ports every figure moves by the same 5.3 ps of setup
and 6.2 ps of hold (A0: 4.1 and 7.1 ps), because the port budgets count from the mean clock arrival, and flat timing
takes that mean over the slices' registers too. Setup into the slices' ``cmpl_ready`` and ``poison_ready``, the
tightest slice input, now reads 7.4 ps worse through the views than flat, where A0's views without the derate read 40.9 ps
better; the other slice inputs still read 20 to 34 ps better through the views, with over 180 ps of slack. Hold reads
better through the views on every slice group: 7 to 10 ps on inputs, 16 ps on the completion and poison outputs, 25 ps
on the ring and 57 ps on the readys out of the slices (``verify_ready``, ``place_ready``, ``open_ready``, +28.4 ps flat).
The views carry no early derate on their hold checks and clock-to-output arcs beyond the top's 5% on the arc itself,
and this was not traced further; flat timing, which passes hold at +4.1 ps, is the check for these paths. The slews
that the views give the slices' output nets read 21% and 27% under flat on the poison and completion nets (A0: 28% on
``cmpl_data``); the top's transition step repairs those nets to 75 ps for that reason, and none is over 100 ps flat.
