303 B0 of the top, second attempt: new cells keep to the port fences
====================================================================

Run 302's top B0 failed setup by 57.2 ps because the legalizer moved the new port buffers out of the exclusive port
fences, 17 to 32 um from their pins. In this attempt every new cell whose location after repair lies inside a port
fence joins that fence before legalization (``eco/csb_top_b0.tcl``, message FLW-0987), so the legalizer keeps it
there. Everything else is as in run 302.

It ran in the main checkout from copies of run 302's A0 top (database and sign-off parasitics) and slice B0 (the
second slice attempt, whose views the top reads), started at 14:16 UTC: ``eco/b0.sh csb_top eco``, then
``signoff run signoff/csb_top_b0.toml -j 8 --out build/signoff/csb_top_b0`` (without ``--record``). The script is
that of commit ``9874549``.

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
     - 684, 142; 139 new cells joined a fence
   * - round 1, its extraction
     - -7.6 ps (TNS -48.2 ps; run 302: -17.9)
     - +6.7 ps
     - 58 (run 302: 171)
     - -
   * - round 2, in the session
     - +10.2 ps
     - +10.0 ps
     - 6
     - 73, 36; 39 joined a fence
   * - B0 sign-off, timing and electrical items
     - +4.3 ps (``place3_data[4]`` into the north skid of stream 3)
     - +6.8 ps (``u_ingress.u_switch.slice_data[52]`` to ``[53]``), func and shift
     - 31 pins, 100.6 to 107.5 ps
     - -

Round 1 now reads 17.9 ps better than its extraction, where run 302's read 28.2 ps better. The sign-off's slack check
passes every item at every corner and mode; its only complaint was the stale pending row for slack, which is removed.
The 31 pins over 100 ps are the input ports ``place0_data[*]`` and ``place3_data[*]`` with the A0 repeaters beside
them (``wire23532/A`` 107.5 ps, ``place0_data[21]`` 107.4 ps), ``cmpl0_data[0]``, ``output392/Y`` and
``wire18954/A``. The second round's session ended with 6 nets over, which its setup and hold repair put there after
the transition step.

Sign-off (ended 16:04 UTC): SIGNOFF FAIL csb_top_b0, 27 passed. DRC 0 (3 of 3 items), LVS, power (337.14 mW),
IR (0.83%), frozen and goals pass: the frozen check counts 1,000 changes (757 added, 174 resized, 69 moved, 0
removed; 3.89% of 25,710, against 1,285) and 1,794 nets rerouted; 0 router markers; port skew 43.4 ps. Electrical is
open on the 31 pins above, levels open on the slice's B0. Slack failed only on its pending row, under which nothing
failed any more; the row was removed from ``signoff/pending`` after this run. Record failed, since this run's setup
(+4.3 ps) and change count (1,000) differ from run 302's recorded figures: this run was not made with ``--record``,
and ``runs/signoff.csv`` still holds run 302's top B0.

The sign-off's summary lines, as printed (cut at 110 characters)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  parasitics   3 of 3 items passed, 70 s
   OPEN  electrical   11 of 13 items passed, 73 s
   FAIL  slack        36 of 37 items passed, 74 s
   PASS  crossings    8 of 8 items passed, 81 s
   PASS  corners      11 of 11 items passed, 85 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  frozen       5 of 5 items passed, 106 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  clocks       16 of 16 items passed, 188 s
   PASS  constrained  19 of 19 items passed, 188 s
   PASS  exceptions   3 of 3 items passed, 188 s
   PASS  sdc          23 of 23 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 500 s
   PASS  macros       7 of 7 items passed, 537 s
   PASS  rtl          6 of 6 items passed, 593 s
   PASS  power        4 of 4 items passed, 1554 s
   PASS  bench        16 of 16 items passed, 1555 s
   PASS  coverage     3 of 3 items passed, 1651 s
   PASS  routing      5 of 5 items passed, 1773 s
   PASS  gatesim      24 of 24 items passed, 1784 s
   PASS  ir           2 of 2 items passed, 1963 s
   PASS  mutants      2 of 2 items passed, 2862 s
   PASS  drc          3 of 3 items passed, 3303 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       19 of 21 items passed, 0 s
   SIGNOFF FAIL csb_top_b0 (not signed off): 27 passed; failed: slack, record; open: electrical, levels; not appl

The picture ``doc/images/csb_top_b0.png`` is this run's top B0 GDS (``scripts/layout_image.py``, M2 to M6).
