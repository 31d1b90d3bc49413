301 B0 of the slice: the ECO script and its rounds
==================================================

B0 re-closes the routed A0 slice to 10 ps of hold uncertainty and a 100 ps transition limit by script
(``eco/csb_slice_b0.tcl``, run by ``eco/b0.sh csb_slice eco`` as flow variant ``b0``). It starts from A0's final
database of run 111 and the SS and FF parasitics of A0's sign-off, and repairs in the order slew at SS, setup at SS,
hold at FF, setup again. Unchanged cells are locked around legalization, the nets whose pins changed or moved lose their
wires, and incremental global routing and detailed routing follow. Every attempt below ran on six threads.

What the attempts showed
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - attempt
     - what happened
   * - 1
     - ``repair_design -slew_margin 15`` found its nets by the sign-off parasitics, took every net over 85 ps (1,463)
       and added 2,052 buffers and 292 sizes, beyond the 5% budget of 1,320 alone. Stopped.
   * - 2
     - Only the 292 nets over 100 ps are repaired, every other signal net held (``setDoNotTouch``). 56 nets stayed over:
       40 are the gated clock nets behind the context clock gates (``fields_clk``), the rest mostly scan flops' ``QN``
       nets, which repair never sizes since the flow bars ``SDF*`` cells. Detailed routing stopped in its third pass with
       ``[ERROR DRT-1231] Pin g_context\[8\].u_context.place_count\[2\]$_DFF_P_/SE does not have access point``.
   * - 3, 4
     - Drivers left over the limit are sized up within their family, and a net still over gets a buffer at the centre of
       its loads. A stop at a pin without access point costs that pin's net its wire, and routing starts again
       (``eco_detailed_route``). One round routed clean with 406 cells added and 127 resized. The round had read setup
       +16.0 ps and hold +6.0 ps; its sign-off read setup -0.8 ps, hold -6.4 ps and 123 signal pins over 100 ps.
   * - 5, 6
     - A second round on the first round's own extraction (``eco/extract.tcl``) read the first round exactly as the
       sign-off had. Its own result read setup -6.0 ps and hold -2.8 ps at sign-off against +10.6 and +6.1 ps in the
       session. Two mistakes were found. Held nets were matched by the timer's names, whose hierarchical brackets the
       database escapes, so 15% of the nets were held by mistake. And with routed parasitics read alone, a net that
       repair splits keeps the parasitics of its whole old route, while each new net has none.
   * - 7
     - The routed parasitics are read over placement estimates, so that repair estimates each net that it changes.
       ``repair_design`` then stopped with ``[ERROR EST-0104] inconsistent parasitics state``, as the fill was removed
       and incremental routing started after the estimates.
   * - 8
     - The fill goes and incremental routing starts ahead of the estimates. This is the B0 slice.

Attempt 8
---------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at FF, 10 ps
     - nets over 100 ps at SS
     - cells added, resized
   * - A0 (sign-off parasitics)
     - +19.9 ps
     - +3.5 ps
     - 292 (40 of them clock nets)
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
   * - round 2, in the session
     - +14.8 ps
     - +6.0 ps
     - 47 clock nets
     - 47, 10
   * - B0 sign-off
     - +5.7 ps
     - +0.96 ps
     - 288 clock pins and 22 signal pins
     - 474, 122

Round 1 stopped once at a pin without access point (the same ``place_count[2]`` scan enable pin as in attempt 2), and
its routing started again after net ``net7814`` lost its wire. Each round's detailed routing took 12 to 13 minutes and
ended with 0 markers. The estimates now read 9 ps of setup and 5 ps of hold better than the extraction, where they had
read 17 and 9 ps better.

Sign-off
--------

``signoff run signoff/csb_slice_b0.toml -j 5 --record --out build/signoff/csb_slice_b0`` (scripts of ``63d8e7c``)::

   FAIL  electrical   7 of 13 items passed, 154 s
           fail slew/func/SS: 311 pins over; worst clkbuf_gate_303/A 0.1516 ns (at most 0.1), ...
           fail slew/func/TT: 8 pins over; worst clkbuf_gate_303/A 0.1159 ns (at most 0.1), ...
           fail slew/func/FF: 1 pins over; worst clkbuf_gate_303/A 0.101 ns (at most 0.1)
   PASS  slack        42 of 42 items passed, 154 s
   PASS  frozen       5 of 5 items passed, 60 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL csb_slice_b0 (not signed off): 28 passed; failed: electrical

Every other check passed: design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, placement, grid,
routing, LVS, DRC (3 of 3), power (40.84 mW), IR (0.54%, 3.77 mV), clocks, sdc, constrained and exceptions. The
frozen check counts 474 cells added, 122 resized, 68 moved and 0 removed, 664 in all (2.51% of A0's 26,407 cells
against 5%), and 1,590 nets rerouted. ``checks/eco_targets.tcl`` counts 596: it counts each cell once and found no
cell moved that kept its master, so the 68 are most likely resized cells that the legalizer also moved (not looked
into further). 2 of the 122 resized cells are Vt swaps.

An OpenSTA session on the sign-off's netlist and SS parasitics (the scratch script behind the pending row, not
committed) split the 311 pins at SS: 288 are clock pins of the gated clock nets, frozen with the clock trees, and 22
are signal pins at 100.0 to 103.0 ps (worst ``_29448_/B``). The second round repaired those nets on placement
estimates, which read up to 3% under the routed extraction. Both stand in ``signoff/pending``.

The project's own checks on this database, each run here:

- ``checks/eco_targets.tcl``: PASS. 596 changes (2.26%), hold buffers 1,194 (2.00% of cell area), SLVT 0, the power
  grid's 21,993 wires and vias as in A0, no clock-net driver or macro changed; 59 clock nets were rerouted by
  detailed routing.
- ``checks/scan_shift.py``: PASS, 4 chains of 1,329, inverted as in A0.
- ``checks/four_state.sh --netlist`` on the sign-off netlist: PASS, 8 control outputs known after reset.
- ``scripts/hold_classes.tcl`` at FF with 10 ps: no failing endpoint in either mode, before (A0) or after (B0);
  worst hold +3.5 ps in A0 and +1.0 ps in B0.

What is open
------------

- The 22 signal pins over 100 ps. A third round, or a slew margin in the second, is the next attempt. Either changes the
  slice views, and the top's B0 would start again.
- The clock pins over 100 ps, which the specification's freeze keeps and the check cannot set apart (pending row).
- Hold at FF is +0.96 ps at the slice's own sign-off, and flat timing reads hold inside a slice 4 to 6 ps worse.
