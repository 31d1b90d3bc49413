109 Top: repairs at global routing, place_taken on the north branch, clock inner nets on M4 to M7
=====================================================================================================

This run rebuilt both levels from an empty build folder on a new machine, signed off the routed top (109a), and
tried a closing endpoint ECO three times (109b), none of which routed clean. The slice was rebuilt first; its final
report read the same setup slack as run 107 (+19.91 ps), and its full sign-off passed again (below). The build and
sign-off 109a used the scripts of commit ``847121f``. The top ran with eight threads (``NUM_CORES = 8``).

What changed, and why
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - script
     - change and its reason
   * - ``flow/csb_top/floorplan.tcl``
     - The four ``place_taken`` registers join the north port fence. In run 108 they hung on leaves of the main tree,
       104 ps after the mean at FF, and the hold buffers that this put on the shared ``place*_valid`` nets cost the
       north skid paths their setup. In the fence they come onto the north branch that ``cts.tcl`` builds for the
       fence's registers (210 registers now, 206 before).
   * - ``flow/csb_top/route_repair.tcl`` (new), ``config.mk``
     - The flow's repairs at global routing now run in this hook (``SKIP_INCREMENTAL_REPAIR = 1``,
       ``POST_GLOBAL_ROUTE_TCL``). It first moves the north branch to the mean on global-routing parasitics (delay
       buffers ahead of its root while it is more than 8 ps early; it read +18.6 ps here, so none were added), reads
       the constraints again, then repairs slew and capacitance, setup and hold, slew once more (the buffers and sizes
       of timing repair were not checked again in run 108, which ended its global routing with 27 slew pins) and
       setup once more without hold repair. Setup repair runs without buffer removal (below).
   * - ``flow/csb_top/route_layers.tcl``
     - ``set_routing_layers -clock M4-M7``: the tree's inner nets run on M4 to M7 (20 ohm/um and less), as the tree is
       built and balanced with M5's figures. In the routed top, 3,997 of the 4,101 um of inner clock wire lie on M4 to M6 and
       104 um on M2 and M3 (pin access); leaf nets kept the signal layers (read from this run's DEF).
   * - ``flow/csb_top/clock_procs.tcl`` (new), ``cts.tcl``, ``scripts/stage.sh``
     - The procedures that ``cts.tcl`` and ``route_repair.tcl`` share. The cts and grt stages hash this file too.
       ``stage.sh`` is an input of every stage, so this change rebuilt the slice as well.
   * - ``flow/csb_top/eco_endpoints.tcl`` (new, 109b, outside the stage chain)
     - A closing ECO trial, run between the fill and the final report on parasitics extracted in a session of their
       own (``final_extract.tcl``). It touches only the pins that miss: a BUFx6f beside the driver of
       each net over 150 ps, and a BUFx2 at the D or SI pin of each hold endpoint under 3 ps (9 ps for paths from an
       input port) whose setup has 30 ps to spare. Other cells are locked while the new ones are legalized.

Build
-----

- Slice: ``make slice-final`` on the empty build folder, then again after the ``stage.sh`` change; each final report
  read +19.91 ps setup, as in run 107. ``signoff run signoff/csb_slice.toml -j 6``: SIGNOFF PASS, 28 checks passed
  (setup +19.9 ps, hold +8.5 ps, 40.81 mW), run once more after the slice's rebuild with the same result.
- Top clock tree: 210 north port registers on 16 leaves, 5 delay buffers on the register branches, 24 at the slices'
  clock pins, and the north branch at +20.1 ps against the mean on placement parasitics.
- Global routing, first trial of ``route_repair.tcl`` (with buffer removal): setup repair reached -13.6 ps after
  removing 32 buffers; hold repair added 69 buffers; the slew repair after it found 389 nets over and rebuilt the
  long ones as chains of small buffers; the stage ended at -95.2 ps (TNS -675.3 ps). The worst path ran from the
  spine's ``g_spine[0].g_outbound.u_cmpl_stage.ready_flop`` at x = 306 um to ``u_slice0/cmpl_ready`` at x = 82 um
  through 11 buffers, and the slice's own setup time at that pin is 294 ps.
- Global routing, second trial (committed, ``847121f``): 0 overflow, setup +0.2 ps, TNS 0, hold +8.4 ps, one net
  over the slew limit at 160 ps, 92 hold buffers right behind ``place*`` inputs (92 in run 108 too). The north
  branch read +18.6 ps on global-routing parasitics, so no delay was added.
- Detailed routing: 15 min 52 s at eight threads, 0 markers. Final report: setup +1.4 ps, TNS 0, hold +5.1 ps, 3 slew
  pins on one net (176.1 ps).

Sign-off 109a, the routed top without an ECO
--------------------------------------------

``signoff run signoff/csb_top.toml -j 8 --out build/signoff/csb_top`` on the database above (``6_final.odb`` sha256
``c9ab0cec...``): SIGNOFF FAIL, 26 checks passed; failed slack, clocks, electrical; open record. The whole run took
29 min (drc ended at 1,758 s).

.. list-table::
   :header-rows: 1

   * - item
     - run 108
     - run 109a
   * - setup, func SS
     - -48.7 ps, 42 endpoints
     - pass, +12.8 ps (``place2_valid`` to ``place_taken[2]``); TT +119.0 ps, FF +175.7 ps
   * - hold, FF (func and shift)
     - -3.1 ps, 2 endpoints
     - -0.23 ps, 1 endpoint (``place3_valid`` to the north skid 3's ``out_valid``); SS +21.3 ps, TT +5.5 ps
   * - slew over 150 ps, SS
     - 14 pins, worst 234.7 ps
     - 3 pins on one net, worst 176.1 ps (the north skid 3's ``spare_valid`` QN, an SDFHx1); TT and FF pass
   * - capacitance
     - pass
     - pass (worst 6.8 fF against 23.04 at SS)
   * - port skew, SS
     - 64.5 ps against 55.6
     - pass, 44.0 ps (``u_ingress.g_verify[2].u_skid`` ``out_valid``), 0 of 691 port registers over
   * - clock pin slew, TT
     - 32.6 ps
     - 22.6 ps
   * - IR drop
     - 0.83% (5.82 mV)
     - 0.83% (5.82 mV on VDD at ``u_slice4``, 5.81 mV on VSS)
   * - DRC, LVS, routing, gatesim, equiv, rtl
     - pass
     - pass: DRC 3 of 3 on 266 of 1,326 windows, LVS, routing, gatesim 24 of 24, equiv, rtl
   * - power, wire
     - 336.7 mW
     - 336.6 mW, 370,876 um of wire
   * - bench, coverage, mutants
     - pass
     - pass (mutant survivors 99 and 100 in control, as before)

The pending rows under which nothing failed any more are removed: setup at SS, slew at TT and FF, and the port skew.

Closing ECO trials (109b, not signed off)
-----------------------------------------

``flow/csb_top/eco_endpoints.tcl`` ran three times on the routed top above, first on a copy of the build folder,
then in the final stage as ``final_eco.tcl``, then on a copy again. It is not in the stage chain now, and the
routed database signed off in 109a is the one in the build (the final stage was run again without it, and gave the
same ``6_final.odb``).

1. Buffers half-way from the driver to each load over the slew limit, parasitics read once without a corner: the
   ECO's own session read hold +5.1 ps and found no hold endpoint to mend. Detailed routing ended at 0 markers, and
   the final report read the slew net at 186.8 ps, worse than before (the driver's own wire stayed).
2. A BUFx6f beside the driver of the slew net, parasitics read for each corner, and hold buffers at 13 endpoints
   (paths from input ports held to 9 ps, since this two-corner session read +5.3 ps on the ``place3_valid`` path that
   the sign-off found at -0.23 ps). Detailed routing stopped at its second pass with DRT-1231 (no access point at
   ``u_place_steer.g_stream[0].u_north_skid/spare_data[4]`` D, a pin of no touched net). The script then destroyed that
   instance's wires and routed again: 136 markers were left and setup fell to -91.5 ps in the final report.
3. The same with one free site on each side of every new cell during legalization, and no retry: it stopped with
   DRT-1231 at the same pin.

The hold and slew misses of 109a stay open in ``signoff/pending``.

Own checks on 109a
------------------

- Four-state simulation (``checks/four_state.sh``): PASS on the top's RTL (14 control outputs known in 575 ``clk`` and
  64 ``ring_clk`` cycles after reset), on the slice's sign-off netlist (8 outputs) and on the top's 109a sign-off
  netlist with the slice's (14 outputs).
- Flat timing (``checks/flat_timing.tcl`` with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_PARASITICS`` on 109a's sign-off
  folder): FAIL. func slow setup +1.1 ps, hold +23.0 ps; func fast hold -7.1 ps (TNS -93.9 ps); shift slow hold
  +2.2 ps; shift fast hold -14.0 ps (TNS -470.6 ps). Every failing path runs from a ``place*`` input to a north skid
  register (``place3_valid`` to ``out_valid``, ``place2_data[10]`` to ``spare_data[10]``, and so on); no
  slice-internal path fails.

- Scan shift (``make check-scan``) on the final databases: PASS at both levels, 4 slice chains of 1,329 and 8 top
  chains of 5,815 to 5,817 elements.
- Targets (``make check-targets``): PASS at both levels; SLVT 0 of 26,407 slice cells and 0 of 25,256 top cells; hold
  buffers 1.91% of the slice's cell area and 0.95% of the top's.

The routed picture ``doc/images/csb_top_routed.png`` is made again by ``scripts/layout_image.py`` from this run's GDS.

CI: ``.ci/run`` on a clean clone of ``847121f`` with ``HOME`` unset passed in 647 s ("ci: 4 passed, 0 failed"), beside
the top's detailed routing.
