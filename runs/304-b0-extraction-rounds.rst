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

(TO BE FILLED)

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
