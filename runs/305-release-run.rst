305 Release 1.0: both revisions of both levels from a clean clone, under the release bars
=========================================================================================

This is the release run that *Hand-off views, integration notes and release 1.0* asks for. ``make -k -j3 signoff
SIGNOFF_ARGS=--release`` and then ``make handoff-views`` ran once, from one script, on a clean clone of commit
``2724cdc`` in ``/work/rel`` beside the main checkout, with ``build/`` a link to an empty folder under
``/var/cache``. The clone's parent holds the specification's lock, so the sign-off's lock check compared it. The run
started at 23:19:16 UTC on 2026-12-24. The flow stages ran with their pinned thread counts (slice six, top eight) and
each sign-off with ``-j`` 6 (slice) or 8 (top).

A first start, at 22:33 UTC on a clean clone of the same commit, passed ``--release --record``. The sign-off refuses
that pair (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the
slice's A0 sign-off ended at once with exit 2, the slice's B0 stopped for want of its parasitics, and that start was
stopped 46 minutes in, with the top's A0 in placement. Nothing of it is used here. The release run's sign-offs
compare their figures with ``runs/signoff.csv`` as committed in ``2724cdc`` (A0 from run 302, B0 from run 304) and
record none.

The slice's A0 final database came out identical to run 302's (SHA-256 ``6952209f...``).

Times below are when each stage's stamp or each sign-off's exit file was written (UTC, 2026-12-25).

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - slice A0, synthesis to final
     - 23:58 (24th)
     - final database identical to run 302's
   * - slice A0 sign-off
     - 00:34
     - SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, levels and faults not applicable)
   * - top A0, synthesis to final
     - 00:59
     - final database identical to run 302's (SHA-256 ``f5d041f2...``)
   * - slice B0 (four ECO rounds, final, GDS)
     - 01:21
     - final database identical to run 304's (SHA-256 ``efa51a77...``)
   * - top A0 sign-off
     - 01:55
     - SIGNOFF PASS, 30 passed (frozen, antenna, rebuilt and faults not applicable)
   * - slice B0 sign-off
     - 01:59
     - SIGNOFF FAIL under the release bars: electrical, its pending row; 29 passed
   * - slice B0 views, top B0 (four ECO rounds)
     - 03:32 (GDS 03:38)
     - final database identical to run 304's (SHA-256 ``928ce02c...``), and so were its three
       earlier rounds
   * - ``make checks`` (A0)
     - 02:56
     - exit 2: four-state (RTL and both netlists), scan shift (slice 4 chains of 1,329, top 8 chains of 5,815 to
       5,817 elements) and targets (hold buffers 1.91% and 1.87%, no SLVT) pass; flat timing fails on one pin
       (below)
   * - top B0 sign-off
     - 04:34
     - SIGNOFF FAIL under the release bars: slack, electrical, levels (pending rows); 28 passed
   * - ``make checks-b0``
     - 05:31
     - exit 2: four-state (both B0 netlists), scan shift (slice 4 chains, top 8 chains) and
       ``checks/eco_targets.tcl`` pass at both levels; flat timing fails (below)
   * - ``make handoff-views``
     - 05:37
     - exit 0, both hand-off folders PASS (13 files a level with their manifests; B0's manifests
       carry the FAIL verdicts)

A0
--

Both A0 levels signed off under the release bars with the figures recorded in run 302: slice setup +19.9 ps at SS and
hold +8.5 ps at FF, 40.81 mW, IR 0.54% (3.77 mV), port skew 32.3 ps, 0 pins over 150 ps (worst ``clkbuf_gate_303/A``
148.1 ps); top setup +9.1 ps and hold +9.3 ps, 336.66 mW, IR 0.83% (5.82 mV), port skew 43.5 ps against 55.6 ps, 0
pins over 150 ps (worst ``_11676_/A2`` 148.2 ps). DRC 0, LVS pass and 0 router markers at both levels. The release bars'
record check compared these figures with ``runs/signoff.csv`` and passed.

``make checks`` on the same databases: flat timing (both netlists and sign-off parasitics, OpenSTA) reads setup +5.0
ps at SS and hold +3.9 ps at FF in ``func`` and ``shift``, and fails on one pin, ``place16005/A`` at 159.5 ps against
150 ps at SS (the ``flat_timing_a0_slew`` row), as in runs/208 and runs/302.

B0, slice
---------

The slice's B0 is run 304's third attempt, byte for byte. Its sign-off under the release bars fails only on
electrical, whose items stand on the pending list: 307 pins over 100 ps at SS, 291 of them clock pins and clock-gate
outputs of the frozen gated clock nets (worst ``clkbuf_gate_303/A`` 151.8 ps) and 16 signal pins at 100.0 to 101.8 ps.
Setup +5.5 ps at SS with TNS 0, hold +5.7 ps at FF with 10 ps in both modes, 827 changes (581 added, 158 resized, 88
moved, 0 removed) of the 1,320 allowed, DRC 0, LVS pass, IR 0.54%, 40.84 mW, port skew 33.0 ps.

The probe behind the ``tool:`` part of that row (``scripts/probes/slew_limit_paths.tcl``) was run again in this session
with the installed OpenSTA: ``r1/CLK`` (a clock pin) is held to 100.00 ps at 117.47 ps and ``r1/QN`` (a data pin) to
100.00 ps, with the design limit at 150 ps, ``-data_path 100`` and ``-clock_path 150``. The row stands.

B0, top
-------

The top's B0 rebuilt run 304's third attempt byte for byte, round by round. The layout picture in the README
(``doc/images/csb_top_b0.png``) is drawn from this run's top B0 GDS with ``scripts/layout_image.py`` at 640 pixels.

Its sign-off under the release bars ended at 04:34 with SIGNOFF FAIL, 28 passed, and failed on slack, electrical and
levels, each on its pending row, with run 304's figures: setup -16.5 ps at SS (``place0_data[20]`` into
``u_place_steer.g_stream[0].u_north_skid``, 5 of 8,934 endpoints, TNS -52.9 ps), hold +8.4 ps at FF with 10 ps in
both modes, 50 pins over 100 ps at SS (worst ``b0_fourth_last_port_723639/A`` and ``place0_data[12]`` at 109.2 ps),
1,252 changes (832 added, 261 resized, 159 moved, 0 removed; 4.87% of 25,710, against 1,285), DRC 0, LVS pass, 0
router markers, IR 0.83% (5.83 mV), 337.02 mW, port skew 45.1 ps. The levels item reads the slice's B0 report, which
says FAIL. The sign-off took 56 minutes (03:38 to 04:34), of which its coverage and gate-level simulation items were
the longest (1,837 s and 1,929 s).

``make checks-b0`` on the same databases: ``checks/eco_targets.tcl`` passes at both levels (slice 739 changes, 2.80%,
hold buffers 2.01% of cell area; top 1,093 changes, 4.25%, hold buffers 1.97%; no SLVT; grid, clock nets and macros as
in A0; it counts no moved cell, where the frozen check counts the legalizer's moves), the four-state check and the
scan shift simulation pass on both levels, and flat timing fails as in run 304: setup -21.9 ps at SS in ``func`` (TNS
-86.5 ps), hold +4.1 ps at FF in both modes, 186 signal pins over 100 ps (worst 109.2 ps) and 16 clock pins over A0's
150 ps (151.8 ps).

``make port-slack`` on the release run's sign-off folders (after the run's sign-offs, in the clone) gives the tables of
the README and of *Slice port budgets*; A0's are run 302's and B0's run 304's, figure for figure.

``make signoff`` ended at 05:31 UTC after 372 min 1 s and exited 2, and ``make handoff-views`` took
6 min 17 s; the whole run took 378 min 18 s.
