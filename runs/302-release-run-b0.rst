302 Both revisions from a clean clone: A0 again, the slice's second B0 attempt, the top's first
==============================================================================================

The build machine was replaced again before this run, with ``build/`` empty. ``make -k -j2 signoff
SIGNOFF_ARGS=--record`` ran once on a clean clone of commit ``6a6ed85`` with its own empty ``build/``, started at
09:37 UTC on 2026-12-24. It built A0 of both levels from the sources, ran the four sign-offs with ``--record``, and
then ``make checks`` and ``make checks-b0``. The flow stages ran with their pinned thread counts (slice six, top
eight). ``make port-slack`` and ``scripts/hold_classes.tcl`` ran on the same run's sign-off folders afterwards.
Times below are when each stage's stamp or each sign-off's exit file was written.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - result
   * - slice, synthesis to final
     - 10:13
     - final database identical to run 111's (SHA-256 ``6952209f...``)
   * - slice A0 sign-off
     - 10:45
     - SIGNOFF PASS, 27 passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable; the clean
       clone has no lock to compare, and ``--record`` writes the record)
   * - top, synthesis to final
     - 11:08
     - 
   * - slice B0 (two ECO rounds, final, GDS)
     - 11:25
     - 1,268 changes by the frozen check
   * - top A0 sign-off
     - 12:02
     - SIGNOFF PASS, 28 passed
   * - slice B0 sign-off
     - 12:02
     - SIGNOFF FAIL: slack failed, electrical open (pending row)
   * - slice B0 views, top B0 (two rounds)
     - 12:56
     - 1,186 changes by the frozen check
   * - top B0 sign-off
     - 13:42
     - SIGNOFF FAIL: slack, electrical, levels
   * - ``make checks`` (A0)
     - after 13:42
     - four-state, scan, targets pass; flat timing fails on one pin's transition (below)

A0 came out as signed off before: the records of ``csb_slice`` and ``csb_top`` in ``runs/signoff.csv`` are unchanged
by this run's ``--record`` (setup +19.9 and +9.1 ps at SS, hold +8.5 and +9.3 ps at FF, IR 0.54% and 0.83%, power
40.81 and 336.66 mW).

Slice B0, second attempt
------------------------

Attempt 1 is run 301 (scripts of ``63d8e7c``). Its sign-off failed only on 22 signal pins at 100.0 to 103.0 ps, which
the second round had repaired on placement estimates. Attempt 2 (commit ``100621c``) lets the second round repair to
95 ps (``ECO_SLEW_LIMIT``), sizing drivers to 90 ps.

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
     - 43 clock nets
     - 427, 112
   * - round 1, its extraction
     - +2.4 ps
     - +0.8 ps
     - 64
     - -
   * - round 2, in the session (to 95 ps)
     - +12.8 ps
     - +6.0 ps
     - 305 over 95 ps before, 47 over 100 after (clock nets)
     - 442, 159
   * - B0 sign-off
     - -9.7 ps (13 endpoints, TNS -77.5 ps)
     - -3.2 ps (5 endpoints, both modes)
     - 323 pins: 302 clock pins, 21 signal pins at up to 108.0 ps
     - 869, 264 (and 135 moved)

The frozen check counts 1,268 changes (4.80% of 26,407, against 1,320); all of its other items, clock tree, logic,
pins and outline, pass. The worst setup path runs from ``g_context[9].u_context.verify_count[6]`` to
``u_commit.commit_next[0]``, the worst hold path is a scan path (``g_context[46].u_context.conn[3]`` to
``g_context[8].u_context.conn[5]/SI``). The second round's 95 ps target touched 305 nets, where attempt 1's second
round touched 64, and all of its own changes were timed on estimates: it ended further from its sign-off than attempt
1 (setup 22.5 ps, hold 9.2 ps, against 9.1 and 5.0). Attempt 1 stays the best slice B0 (runs/301: setup +5.7 ps,
hold +0.96 ps, 22 signal pins over 100 ps). A third round on the second round's own extraction, changing only what
that extraction shows, is the next attempt; it was not run in this session.

Top B0, first attempt
---------------------

The top's ECO (``eco/csb_top_b0.tcl`` of ``6a6ed85``) started from this run's A0 top, A0's sign-off parasitics and the
slice B0 views above.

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
     - 1
     - 684, 142 (95 port and centre buffers)
   * - round 1, its extraction
     - -17.9 ps (TNS -149.5 ps)
     - +6.7 ps
     - 171
     - -
   * - round 2, in the session
     - -27.9 ps (TNS -128.9 ps)
     - +10.1 ps
     - 16
     - 192, 64 (61 port and centre buffers)
   * - B0 sign-off
     - -57.2 ps (56 endpoints, TNS -477.5 ps)
     - +6.8 ps
     - 313 pins, worst ``wire23572/A`` 150.5 ps and the port ``place1_data[21]`` 149.1 ps
     - 876, 199 (and 111 moved)

The frozen check counts 1,186 changes (4.61% of 25,710, against 1,285); clock tree, logic, pins and outline pass.
The worst setup path is ``place1_data[19]`` to ``u_place_steer.g_stream[1].u_north_skid/out_data[19]``.

Cause. The ECO puts a buffer at each input port whose net is over the limit (the SDC drives ports with a BUFx2).
The ports lie inside the three exclusive port fences (north 223.8 to 283.8 um by 233.0 to 257.9 um, west and east
15 um deep), and a new cell joins no group, so the legalizer moved every port buffer out of its fence. An OpenROAD
session on the B0 database measured the port buffers 17 to 32 um from their pins (``b0_second_port_2``, for
``place1_data[19]``, 31.6 um); the port net then carries that wire from the BUFx2, and the buffer's timing in the
session was that of a buffer at the pin. The same holds for repeaters that repair put inside a fence. The rounds'
own figures agree: each round read setup 28 to 29 ps better than its extraction.

Attempt 2 (``eco/csb_top_b0.tcl`` after ``6a6ed85``): every new cell whose location after repair lies inside a port
fence joins that fence, so the legalizer keeps it there; round 1 put 139 cells in fences. It was started from this
run's A0 top, slice B0 views and sign-off parasitics (copied into the working build) at 14:16 UTC. Its figures are
in the README when it has finished; if they are not, it had not finished when this record was written.

Hold endpoints by class
-----------------------

``scripts/hold_classes.tcl`` at FF with 10 ps of hold uncertainty (``eco/b0.sdc`` after the level's SDC, and
``eco/csb_top_b0.sdc`` at the top's B0), on this run's sign-off databases and FF parasitics, each mode:

.. list-table::
   :header-rows: 1

   * - level, revision
     - ring hop
     - scan path
     - SRAM output
     - input port
     - other
     - worst hold
   * - slice A0
     - 0
     - 0
     - 0
     - 0
     - 0
     - +3.5 ps
   * - slice B0 (attempt 2)
     - 0
     - 5
     - 0
     - 0
     - 0
     - -3.2 ps
   * - top A0
     - 0
     - 0
     - 0
     - 0
     - 0
     - +4.3 ps
   * - top B0 (attempt 1)
     - 0
     - 0
     - 0
     - 0
     - 0
     - +6.8 ps

The counts are the same in func and shift. At the top, the views time each slice as a block; flat timing of B0
(``make check-flat-timing-b0``) times hold across the boundary.

Port slack per interface
------------------------

``make port-slack`` on this run's top sign-off databases, worst setup and hold slack at the top's ports in func at
SS (setup) and FF (hold):

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - A0 in
     - A0 out
     - B0 (attempt 1) in
     - B0 (attempt 1) out
   * - verify
     - 445 ps
     - +166.8 / +32.3
     - +386.6 / +69.9
     - +166.5 / +29.5
     - +401.5 / +64.8
   * - message open
     - 500 ps
     - +156.5 / +34.6
     - +340.3 / +71.9
     - +82.2 / +29.6
     - +355.3 / +61.5
   * - placement acks
     - 722 ps
     - +9.1 / +11.0
     - +33.5 / +111.9
     - -57.2 / +12.3
     - +39.3 / +106.0
   * - completions
     - 555 ps
     - +41.5 / +33.3
     - +238.7 / +69.7
     - +9.7 / +35.0
     - +250.7 / +60.4
   * - poison
     - 555 ps
     - +64.7 / +31.5
     - +238.2 / +80.7
     - +65.0 / +26.3
     - +237.9 / +74.1
   * - ring
     - 4 ns
     - +5229.3 / +93.1
     - +5181.8 / +192.7
     - +5203.1 / +88.9
     - +5174.8 / +188.9
   * - scan (shift)
     - 4 ns
     - +5369.6 / +139.5
     - +5464.3 / +151.8
     - +5383.6 / +132.2
     - +5466.6 / +146.5

The script fails B0 on the placement inputs (-57.2 ps, ``place1_data[19]``), the same path as the sign-off's.

Own checks on A0
----------------

``make checks`` on this run: four-state PASS on the top's RTL and on both sign-off netlists; scan shift PASS
(slice 4 chains of 1,329; top 8 chains of 5,815 to 5,817 elements with 7 lockup latches each); targets PASS at both levels (SLVT 0, hold buffers 1.91% and 1.87% of cell area);
flat timing FAIL on one pin, as listed in ``signoff/pending`` since run 208: ``place16005/A`` at 159.5 ps against
150 ps at SS (setup +5.0 ps, hold +3.9 ps at FF in both modes, as in run 112). ``make checks-b0`` was still running when this record was written; its results are in the README only once
seen.

Own checks on B0
----------------

``make checks-b0`` on this run (slice attempt 2, top attempt 1):

- four-state PASS on the slice's B0 sign-off netlist and on the top's with the slice's (14 control outputs known).
- scan shift PASS on the slice's B0 database (4 chains of 1,329, inverted as in A0).
- ``checks/eco_targets.tcl`` PASS at both levels. Slice: 1,133 changes (4.29%; added 869, resized 264 of which 19
  Vt swaps, none moved that kept its master), hold buffers 1,201 (2.00% of cell area), SLVT 0, the power grid's
  21,993 wires and vias as in A0, no clock net, clock driver or macro changed, 81 clock nets rerouted. Top: 1,075
  changes (4.18%; added 876, resized 199 of which 39 Vt swaps), hold buffers 962 (1.93%), SLVT 0, grid's 179,282
  wires and vias as in A0, clock nets unchanged, 49 rerouted. The frozen check counts more (1,268 and 1,186) since
  it also counts resized cells that the legalizer moved.
- flat timing (``make check-flat-timing-b0``: B0 netlists and sign-off parasitics of both levels, the B0 overlays,
  signal pins judged at 100 ps and clock pins at A0's 150 ps) FAIL: setup -61.8 ps at SS (TNS -987.7 ps), hold
  -3.2 ps at FF (TNS -57.9 ps, the slice's scan paths), 483 signal pins over 100 ps (worst 150.5 ps) and 32 clock
  pins over 150 ps, in func and shift alike. A0's clock pins were all under 150 ps in flat timing (run 112 and above);
  the slice's B0 reroutes 81 clock nets whose pins changed, and its gated clock nets now reach 153.6 ps
  (``clkbuf_gate_303/A``). That is a B0 regression on the frozen clock nets, not looked into further in this run.

End of the run
--------------

The top's scan shift simulation passed on the B0 database too (8 chains of 5,815 to 5,817 elements, 7 lockup
latches each). ``make signoff`` ended at 15:36 UTC after 358 min 44 s, printing each verdict (``make
signoff-verdicts``): csb_slice PASS, csb_top PASS, csb_slice_b0 FAIL, csb_top_b0 FAIL, ``make checks`` exit 2 (flat
timing's one A0 pin), ``make checks-b0`` exit 2 (flat timing), and exited 2. Most of the time after 13:42 went to
the two top-level scan shift simulations, about 40 minutes each on one core. ``make handoff-views`` then built
``build/handoff/A0`` and ``B0`` in 6 min 19 s (13 files a level, each with its manifest); the B0 folders carry this
run's failing B0 databases and say so in their manifests. This is not the release run that issue 13 asks for, since
B0 has not signed off.

