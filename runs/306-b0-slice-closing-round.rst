306 B0 slice, fourth attempt: a closing round of Vt swaps on the sign-off's extraction
=====================================================================================

The slice's third attempt (runs/304) left 16 signal pins at 100.0 to 101.8 ps at SS. Each of its rounds timed the nets
that it changed on placement estimates and then rerouted them, and the sign-off's extraction read those nets up to 8%
slower. This attempt keeps the four routed rounds of runs/304 and adds a closing round (``eco/b0_closing.tcl``) that
changes masters only, each to its Vt twin, and is timed on the sign-off's own extraction of the routed slice
(``signoff run ... --only parasitics``, which ``eco/b0.mk`` runs into ``build/signoff/csb_slice_b0.routed``).

Vt twins
--------

``scripts/probes/vt_twins.tcl`` reads the platform's three cell LEFs and compares every RVT master with its LVT and SLVT
twins by size, site, pin shapes and obstructions::

   vt_twins: 424 twins of RVT masters: 424 alike, 0 different, 0 missing
   vt_twins: RVT implant obstructions RVTN, RVTP
   vt_twins: LVT implant obstructions LVTN, LVTP
   vt_twins: SLVT implant obstructions SLVTN, SLVTP

Only the implant layers differ, so a swap moves no pin and no wire, and the round's session times exactly what the
sign-off extracts. The round checks each swap's twin the same way before it makes it. It loads the SLVT libraries and
LEF (flow variant ``b0`` with ``ASAP7_USE_VT="RVT LVT SLVT"``); A0's flow is unchanged.

The round
---------

Each signal net over 99 ps at SS gets its driver swapped to LVT, then SLVT, until every pin is under 99 ps. A swap is
kept only if the hold slack through the cell at FF with 10 ps of uncertainty stays at 6 ps (or no worse than it was),
the nets into the cell stay under 100 ps, and, on a setup path, its endpoint gains. The session leaves ``scan_en``
free, so each hold check covers ``func`` and ``shift``. Setup is worked to 3 ps, which the slice already had. Upsizing
was not needed and is not done. The round then checks that it added, moved and removed nothing and that every net's
wire is as the routed slice had it (``FLW-0993``), and ``eco/b0_closing_check.tcl`` compares the nets beside each
swapped cell with the sign-off's extraction of the result.

.. list-table::
   :header-rows: 1

   * - instance
     - from
     - to
     - net, worst pin at SS before and after
     - hold through the cell at FF, before and after
   * - ``_37085_``
     - AO21x2 R
     - AO21x2 L
     - ``_10058_``, 101.8 to 83.4 ps
     - +109.6 to +104.5 ps
   * - ``place7337``
     - BUFx2 R
     - BUFx2 L
     - ``net7330``, 100.2 to 83.0 ps
     - +35.8 to +31.5 ps
   * - ``g_context[48].u_context.is_open`` flop
     - SDFHx1 R
     - SDFHx1 L
     - ``_00795_``, 100.1 to 81.2 ps
     - +34.9 to +24.9 ps
   * - ``_27320_``
     - OR2x6 L
     - OR2x6 SL
     - ``_15116_``, 100.1 to 92.3 ps
     - +212.5 to +209.3 ps
   * - ``g_context[42].u_context.place_count[5]`` flop
     - SDFHx1 R
     - SDFHx1 L
     - ``_00836_``, 99.1 to 80.1 ps
     - +29.8 to +19.9 ps

The session started at setup +5.5 ps and hold +5.7 ps, the sign-off's figures of runs/304 to the tenth, and ended
there. The check after the round::

   b0 closing check: 5 Vt swaps, no cell moved, no wire changed, sign-off extraction equal to the routed level's,
   17 nets within 0.00 ps of the round's session

The two extractions differ only in the cell names of the five swapped instances' connection entries. Given a copy of
the round's net list with one figure raised by 2 ps, the check stopped with ``FLW-0979`` (``_10057_ reads 19.46 ps on
the sign-off's extraction, 21.46 ps in the round``), as it should.

The whole B0 ECO of the slice (``B0_RESUME=closing eco/b0.sh csb_slice eco``, from the routed rounds of runs/304) took
9 min 48 s, and a second run gave the same final database (SHA-256 ``b4f0a743...``).

Sign-off
--------

``signoff run signoff/csb_slice_b0.toml -j 4 --record --out build/signoff/csb_slice_b0`` at commit ``7de1b11`` (the
slice's ECO scripts of ``0eb862b``), 12:44 to 13:44 UTC: **SIGNOFF OPEN csb_slice_b0, 28 passed; open: electrical**, on its pending row.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/304
     - this run
   * - setup WNS at SS (``func``)
     - +5.5 ps
     - +5.5 ps
   * - hold WNS at FF, 10 ps (``func`` and ``shift``)
     - +5.7 ps
     - +5.7 ps
   * - signal pins over 100 ps at SS
     - 16, up to 101.8 ps
     - 0
   * - clock pins over 100 ps at SS (``tool:`` row)
     - 291, up to 151.8 ps
     - 290, up to 151.8 ps (``clkbuf_gate_303/A``)
   * - changes, as the frozen check counts them
     - 827 (581 added, 158 resized, 88 moved)
     - 832 (581 added, 163 resized, 88 moved), 3.15% of 26,407
   * - distinct changed cells (``checks/eco_targets.tcl``)
     - 739
     - 744 (14 Vt swaps), of which 88 resized cells also moved
   * - SLVT cells
     - 0
     - 1
   * - IR drop, power, port skew
     - 0.54%, 40.84 mW, 33.0 ps
     - 0.54% (3.77 mV), 40.84 mW, 33.0 ps
   * - DRC, LVS, router markers
     - 0, pass, 0
     - 0, pass, 0

Every pin over 100 ps in the sign-off's slew report is a clock pin of the gated context clocks (``clkbuf_gate_*/A``)
or a clock gate's output. The record check wrote the run's figures to ``runs/signoff.csv``.

Still open
----------

Two clock pins, ``clkbuf_gate_303/A`` (151.8 ps) and ``clkbuf_gate_302/A`` (151.2 ps), lie over A0's 150 ps, both on
``g_context[39].u_context.fields_clk`` (148.1 and 147.5 ps in A0). The probes in ``scripts/probes/clock_wires``
compare the clock nets' wires and the net's parasitics between A0 and B0. B0's rounds changed the wires of 61 clock
nets with unchanged pins (54 after round 1), and this net is not among them: its wire is A0's. Its load rose by 0.71 fF,
its coupling from 14.08 to 15.08 fF, because round 1's slew buffers and repeaters were routed on the next track beside
it (``net9708`` from ``load_slew9715`` 0.60 fF, ``net9988`` from ``wire9995`` 0.43 fF, and five smaller ones; in all
62 neighbours rose by 2.73 fF and 86 fell by 1.73 fF). Restoring A0's wires on the 61 clock nets that B0's router moved, in a copy with a scratch script that is not
committed, left those two pins at 151.7 and 151.0 ps and added 774 violations of the router's own check against B0's
signal wires, so it was not taken further. The
pins stay in the ``tool:`` row, whose stand-in, flat timing with clock pins held to 150 ps, fails on them (runs/307).
Keeping the new wires one track away from frozen clock trunks would need the routed rounds to run again, and was not
done in this attempt.
