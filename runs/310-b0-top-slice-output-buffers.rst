310 B0, sixth attempt at the top: buffers at the slices' outputs
================================================================

The fifth attempt (runs/309) failed flat timing on one signal pin of the top, ``place16092/A`` at 100.32 ps at SS, the
first top repeater on ``u_slice0/cmpl_data[22]``, which the top's sign-off read through the slice's view at 74.68 ps.
This attempt keeps the slice of runs/309 (its B0 database, sign-off and views are unchanged) and changes only the top's
port round.

Cause
-----

``scripts/probes/slice_outputs`` read, on runs/309's B0 sign-off folders, the transition at SS at every top load of
the 798 nets that a slice output drives, flat (both netlists and both extractions) and through the slice's view (the
top's database and extraction, as its sign-off reads them). Flat timing read up to 1.39 times the view's figure on
``cmpl_data``, 1.38 on ``cmpl_valid`` and ``ring_in_ready``, 1.22 on ``poison_data`` and 1.05 or less on every other
port. ``driver_distance.tcl`` on the slice's B0 database gives the reason: the ports with high ratios are those whose
output buffers stand far inside the slice from their pins (``cmpl_data`` up to 39.4 um, ``cmpl_valid`` 35.8 um,
``ring_in_ready`` 41.5 um, ``ring_out_data`` at most 5.3 um). ``output500``, which drives ``cmpl_data[22]``, stands
31.7 um from its pin, and the top's wire ran 47.6 um on from the pin to ``place16092``; flat timing read 22.9 ps of
wire delay from ``output500/Y`` to ``place16092/A``, the view session 8.3 ps from the pin. Four loads read over 90 ps
flat, at 66.9 to 75.6 ps through the view. The slice's pins are frozen, and its output buffers belong to the slice's
B0, which the top does not change.

Change
------

``eco/csb_top_b0_ports.tcl`` (commit ``79029a4``) now also takes each net driven by a slice output whose view
transition at SS exceeds 65 ps (90 ps flat at the worst ratio), and puts a ``BUFx8_ASAP7_75t_R`` (0.80 fF input) at
the legal site nearest the slice's pin, with every top load behind it; the slice's buffer then drives its inner wire
and that input alone, and the long top wire is driven by a top cell that flat timing and the views time alike. A
buffer may take a free site up to 5 um from its pin before cells are moved aside (2.5 um for the input ports, as
before). The paths through these nets had 313.9 ps of setup slack or more. A placement-only copy of the round on round
2's database (1 min 9 s, not kept) found 76 such nets, each with a free site within 4.6 um, and no cell moved aside for
them.

Top
---

``B0_RESUME=3 eco/b0.sh csb_top eco`` at ``79029a4``, 08:42 to 09:23 UTC on eight threads, from round 2's database and
extraction of runs/309 (the scripts of rounds 1 and 2 are unchanged):

.. list-table::
   :header-rows: 1

   * - step
     - this run
     - runs/309
   * - port round, from round 2's extraction (setup +2.6 ps)
     - 134 added (58 first buffers at input ports, 76 at slice pins), 15 resized, 43 moved, 33 removed; 407 nets
       rerouted, 0 violations after detailed routing
     - 58 added, 15 resized, 43 moved, 33 removed
   * - closing round, from the port round's sign-off extraction
     - from setup -9.3 ps (TNS -29.6 ps), hold +6.4 ps, 5 nets over 100 ps: 44 Vt swaps; setup +8.1 ps, hold +6.4 ps,
       no net over 100 ps in the session
     - 47 Vt swaps; setup +9.0 ps, hold +8.6 ps
   * - closing check
     - passed: 44 Vt swaps, no cell moved, no wire changed, 109 nets within 0.00 ps of the session
     - passed, 115 nets

The slice buffers sit 0.77 to 4.56 um from their pins (median 1.13 um). The closing round's summary after its
transition step read setup -2,043.4 ps again, as in runs/307 and 309, and its next summary +8.1 ps; it is still not
traced. The final database is ``a4042465...``.

``checks/eco_targets.tcl`` on it: PASS; 1,214 changes as the sign-off counts (886 added, 211 resized of which 55 Vt
swaps, 28 moved, 6 removed; 83 resized cells also moved), 1,131 distinct, 4.40% of 25,710 against 1,285; hold buffers
1.91% of cell area; 18 SLVT cells; grid, clock nets and drivers and macros as in A0; 50 clock nets rerouted.

Top sign-off
------------

``signoff run signoff/csb_top_b0.toml -j 8 --record --out build/signoff/csb_top_b0`` at ``7f400a8`` (the top's scripts
as in ``79029a4``), 09:25 to 10:20 UTC: **SIGNOFF OPEN csb_top_b0, 29 passed; open: levels**, on its pending row,
which follows from the slice's (runs/309). The record check wrote the run's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/309 (fifth attempt)
     - this run
   * - setup WNS at SS
     - +9.7 ps (``place2_data[9]``)
     - +8.6 ps (``place2_data[18]`` into the north skid of stream 2), TNS 0
   * - hold WNS at FF, 10 ps (``func`` and ``shift``)
     - +8.6 ps
     - +6.4 ps (``u_ingress.u_switch.slice_data[52]`` to ``slice_data[53]/SI``)
   * - pins over 100 ps at SS
     - 0 (worst 99.8 ps, ``cmpl1_data[42]``)
     - 0 (worst 99.8 ps, ``cmpl1_data[42]``)
   * - changes, as the frozen check counts them
     - 1,139 (810 added, 212 resized, 111 moved, 6 removed)
     - 1,214 (886 added, 211 resized, 111 moved, 6 removed), 4.72% of 25,710 against 1,285
   * - nets rerouted, as the sign-off counts them
     - -
     - 2,140
   * - SLVT cells
     - 19
     - 18
   * - IR drop, power, port skew
     - 0.83% (5.83 mV), 337.02 mW, 45.5 ps
     - 0.83% (5.82 mV), 337.02 mW, 43.5 ps
   * - DRC, LVS, routing
     - 0, pass, pass
     - 0, pass, pass

The sign-off took 55 minutes, of which DRC 3,281 s and the mutants 2,995 s ran side by side.

Flat timing
-----------

``make check-flat-timing-b0``, run once the top's sign-off had written its netlist and parasitics (15 min):

.. code-block:: text

   flat_timing: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS slew over worst slew
   flat_timing: func   slow       5.5 ps        0.0 ps     29.8 ps        0.0 ps         0     0.0 ps
   flat_timing: func   fast     168.5 ps        0.0 ps      4.1 ps        0.0 ps         0     0.0 ps
   flat_timing: shift  slow     485.3 ps        0.0 ps     29.8 ps        0.0 ps         0     0.0 ps
   flat_timing: shift  fast     783.1 ps        0.0 ps      4.1 ps        0.0 ps         0     0.0 ps
   flat_timing: PASS

No signal pin is over 100 ps and no clock pin over A0's 150 ps; the slices' clock pins are runs/309's (at most 145.9
ps). Hold fell from +5.3 to +4.1 ps flat, as at the top's own sign-off (+8.6 to +6.4 ps). ``flat_timing_b0`` leaves
the pending list.

``scripts/probes/slice_outputs`` on this run's sign-off folders: no top load of a slice-driven net over 90 ps flat; the
worst is ``place15623/A`` on ``u_slice4/cmpl_data[22]`` at 88.07 ps (77.02 ps in runs/309; its view figure of 57.8 ps
was under 65, so it got no buffer, and the port round's rerouting changed its wire). The new buffers' inputs read at
most 51.18 ps flat.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state, top B0 netlist with the slice's (``checks/four_state.sh``, as ``make check-four-state-b0``)
     - PASS: 14 control outputs known in 575 ``clk`` and 64 ``ring_clk`` cycles after reset
   * - scan shift, top B0 database (``checks/scan_shift.py``, as ``make check-scan-b0``), 09:26 to 10:19 UTC
     - PASS: 8 chains of 5,815 to 5,817 elements with 7 lockup latches each, 6,081 shift cycles
   * - ``checks/eco_targets.tcl``, top
     - PASS (figures above)
   * - ``make port-slack HANDOFF_REVISIONS=B0``
     - PASS; the B0 columns of the README's port budgets and of *Slice port budgets*
   * - ``make handoff-views HANDOFF_REVISIONS=B0``
     - PASS, 13 files a level, both manifests carrying the verdict OPEN

The slice's own B0 checks (its sign-off, four-state, scan shift and targets) are runs/309's, since its database and
views did not change. The README's picture (``doc/images/csb_top_b0.png``) is drawn from this run's top B0 GDS with
``scripts/layout_image.py`` at 640 pixels.

Repeat
------

Commit ``12a7d3f`` rewrote the new comment of ``eco/csb_top_b0_ports.tcl`` (many ``cmpl_data`` buffers and the
``cmpl_valid`` and ``ring_in_ready`` ones stand 30 to 41.5 um from their pins, not every ``cmpl_data`` one), which
changes the round's content stamp. ``B0_RESUME=3 eco/b0.sh csb_top eco`` ran again, 10:26 to 11:08 UTC: its 508
summary and check lines (``FLW`` messages and the closing check's) are the first run's, and the final database (``a4042465...``),
netlist (``e33e213c...``) and round 3 database (``38f7f81f...``) are byte for byte the first run's. The merged GDS
differs only in the date fields of its library and structure headers (``47968ebd...`` against ``14f42dfd...``; the
same SHA-256 with those fields blanked, by a short Python reader that was not kept). The top's sign-off was run again on
it (below).

The closing round's transient reading
-------------------------------------

The closing round's summary after its transition step reads setup -2,043.4 ps and TNS -802,174 ps, and its next summary
+8.1 ps (runs/307, 309 and this run). A probe session (a copy of ``eco/b0_closing.tcl`` up to that summary, run in the
flow's environment on the routed database and its sign-off extraction; not kept) then searched every endpoint with
``find_timing_paths -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.1``: 6 endpoints, all
``u_place_steer.g_stream[0].u_north_skid`` inputs, worst -9.3 ps, the same as at the round's start, while
``sta::worst_slack_cmd`` and ``total_negative_slack_cmd`` in the same session still read -2,043.4 ps and -802,174 ps.
The figure is therefore not a timed path; it comes from the timer's running worst-slack figures after the transition
step's ``replace_cell`` swaps and undos. The round's decisions use path searches and pin slacks, and its check compares
the swapped nets with the sign-off's extraction.

The top's sign-off on the repeated database, ``signoff run signoff/csb_top_b0.toml -j 8 --record --out
build/signoff/csb_top_b0`` at ``5e2ab0d``, 11:08 to 12:05 UTC: **SIGNOFF OPEN csb_top_b0, 29 passed; open: levels**,
with every figure of the table above; its record left ``runs/signoff.csv`` unchanged. ``make check-flat-timing-b0`` on
its files printed the same five lines as above (PASS, 15 min 46 s). The hand-off folders were assembled again from it.
