107 Top: first sign-off of the routed top
=========================================

The machine was replaced, so both levels were rebuilt from the committed scripts (``make slice-final``, 70 min at six
threads, then ``make VIEWS_FROM=final top-final``, 136 min at four). The slice's final database came out identical
byte for byte to the one of run 007 (SHA-256 ``20619e03...``), and the top routed as in run 106: 0 router markers,
368,875 um of wire. The slice's sign-off passed again on it (``signoff run signoff/csb_slice.toml -j 4``, out folder
``build/signoff/csb_slice``, SIGNOFF PASS with 28 checks), so the top's ``levels`` check had a passing slice.

The top's full sign-off then ran, ``signoff run signoff/csb_top.toml -j 8 --out build/signoff/csb_top``
(scripts of commit ``1bd5110``, 1 h 56 min):

.. code-block:: text

   SIGNOFF FAIL csb_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, ir,
   slack, clocks, electrical, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

DRC (3 of 3 items, the deck on 266 of 1,326 windows), LVS, levels, the grid, placement, power (336.5 mW with the slices'
workload power, 326.5 mW of it in the slices) and every constraint check passed. The failures, their causes and what
has been done:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - check
     - figure
     - cause and state
   * - slack
     - setup -62.7 ps at SS (39 endpoints, TNS -534.5 ps); hold -2.5 ps at FF in both modes
     - The ``place*`` and ``ring_in`` input paths. ``place1_valid`` reaches the north skid register through its input
       buffer, an AND3x1, a 70 ps hold buffer and an OA21, and the register is clocked 83 ps ahead of the budget's
       mean arrival at SS. The hold miss is ``place_taken[1]``, whose leaf is 86 ps after the mean at FF. Global
       routing had left +0.1 ps and +1.0 ps. Open.
   * - electrical
     - 16 pins over 150 ps at SS
     - ``ring_in_ready`` (485 ps) and ``scan_out[*]`` (179 to 355 ps) are driven from 100 to 140 um inside the die to
       the south edge, and slice 0's ``cmpl_ready`` from a BUFx2 190 um away. The ``ring_clk`` input net also feeds
       the tree root at the centre (257 ps), and one slice-clock net drives its balancing buffers 110 um away on the
       thin layers (208 ps). The placement estimates did not show any of these. Open.
   * - clocks
     - clock slew 87.4 ps at TT against 60 ps
     - The scan stitch hung ``scan_lockup_top_5`` on a leaf buffer 100 um away. Open.
   * - ir
     - 10.06% on VDD and 9.54% on VSS, against the top's 1.5% share
     - See below. Fixed in the scripts and not yet signed off.
   * - equiv, rtl
     - 8 of 1,096 slice inputs differ
     - Top chain k enters slice k's ``scan_in[0]`` through the top's flops, and the RTL ties that pin to
       ``scan_in[k]``. ``[[inserted]]`` takes only ports, as a trial configuration showed (``matches no port of the
       final netlist``). The stitch must put the top's flops after the slice. Open.
   * - gatesim
     - 0 of 24
     - Fixed in the bench, see below.
   * - structure, crossings
     - lockup latches not listed, 79 crossings with no entry
     - Fixed in ``signoff/csb_top.toml``. ``--only crossings,structure`` then passed (8 of 8 and 7 of 7,
       ``build/signoff/top_cross``). The reset into each slice is listed as scheme ``other``, because the top's check
       stops at the macro pin and the slice's own sign-off checks its synchronizer.
   * - routing
     - router violations 0
     - Only the stale pending row failed. It is removed.
   * - mutants
     - 25 of 30 (bench of ``1bd5110``)
     - The new bench tests catch 30 of 30 (control 18 of 20), ``signoff run signoff/csb_top.toml --only mutants -j 4``
       at ``8d4f1c5`` (``build/signoff/csb_top.mutants``).
   * - record
     - no row for the top
     - Written at the first passing run.

Supply drop
-----------

The worst cells sit on the row at y = 169.83 um, right under the north slices, all along the spine, and in the rows of
the channels next to the slices:

.. code-block:: text

   clkbuf_leaf_60_clk_regs,VDD,M1,195.4260,169.8300,0.629558
   M5 190.512 83.407 190.632 168.773      (top M5 strap, ends 2.4 um short of slice 1 at y = 171.18)

The slices' macro grid in ``flow/csb_top/pdn.tcl`` had a halo of 2 um, in which pdngen drops the top's straps. The
rows in it got no M2-to-M5 vias and were fed along the thin M1 and M2 rails from the channel ends. The halo is now
0.5 um. With the flow's own ``analyze_power_grid`` on the top's cells after the clock tree (placement parasitics,
the same script on both databases), the worst drop went from 11.74% to 0.36%. The top was then
rebuilt from the floorplan with the new halo (same scripts otherwise, four threads, in a build folder of its own). It
routed with 0 router markers and 369,691 um of wire. The flow's final report, which counts the top's own cells only,
read a worst drop of 0.57% (3.6 mV), where the build with the 2 um halo read 17.78%. The sign-off's IR check alone on
that build (``signoff run signoff/csb_top.toml --only ir -j 4``, slices' workload power in) read 2.45% on VDD (17.2 mV
at slice 6) and 3.39% on VSS (23.7 mV at a tree buffer at y = 170.64 um, again by a north slice), better than 10.06%
and 9.54% but still over the top's 1.5% share. The rest of that build has not been signed off.

Gate-level simulation
---------------------

Every run stopped at the first ``ring_clk`` edge on ``a_request_frame`` in slice 3's ring node. A slice's ring reset
comes from the synchronizer of the hop before it, which starts at a random value. When it starts low, the slice sees
no falling edge and takes its reset only at that first ``ring_clk`` edge, and the assertion samples the state from
before it. The bench now keeps the design's assertions off for the first 30 ns, while both resets are held and both
clocks run. ``signoff run signoff/csb_top.toml --only gatesim -j 3`` then passed 24 of 24 (``build/signoff/top_gatesim``).

Closing ECO trial
-----------------

``flow/csb_top/eco.tcl`` repairs the routed top between the fill copy and the final report: slew and capacitance,
setup with a 15 ps margin, hold with an 8 ps margin and a buffer at each endpoint that is left, the lockup latch moved
to its nearest leaf, and the clock nets over the limit rerouted on M5 to M7. Its first trial on the routed top read
-55.3 ps of setup and -7.1 ps of hold with OpenRCX parasitics, resized 327 cells, added 3 slew buffers and 4 hold
buffers, and reached +0.0 ps of setup in repair. Detailed routing then climbed to 422,266 markers at 40% of its first
pass, with 250 nets of changed cells rerouted, and was stopped. The trial had also limited clock nets to M5 to M7 with
``set_routing_layers -clock``, which binds every leaf net too, so that line was dropped. A second trial without it went
the same way (316,305 markers at 30%, 422,291 at 40%) and was stopped, while a reroute of the same database with no
change at all (``remove_fillers``, incremental global routing, ``detailed_route``) stood at 71 markers at 30%. The
cause lies in one of the ECO's edits and has not been found. The script is not in the stage chain.

Flat timing and scan shift
--------------------------

``make check-flat-timing`` read both final netlists from the sign-off runs, with each level's SS and FF parasitics
and the slice's on all eight copies, one mode and corner a session. The script expected parasitics named
``slow.spef`` and ``fast.spef`` and now reads the sign-off's ``SS.spef`` and ``FF.spef``.

.. code-block:: text

   flat_timing: func   slow     -70.5 ps     -953.4 ps     34.0 ps        0.0 ps
   flat_timing: func   fast     153.7 ps        0.0 ps     -2.5 ps       -2.5 ps
   flat_timing: shift  slow     452.1 ps        0.0 ps     38.6 ps        0.0 ps
   flat_timing: shift  fast     767.9 ps        0.0 ps    -11.4 ps      -22.4 ps

Every failing path is a ``place*`` input path of the top. The worst are the same as in the top's own run
(``place1_valid`` to the north skid register at SS, to ``place_taken[1]`` at FF). Flat timing is 7.8 ps worse in
setup and, in ``shift``, 8.9 ps worse in hold. No path inside a slice is among the five worst of any group.

The scan shift simulation (``checks/scan_shift.py``) on the final netlists of both levels passed: 8 top chains of
5,815 to 5,817 flops through their slices, with 7 lockup latches each, and 4 slice chains of 1,329 flops. The
four-state simulation passed on the final netlists, 8 control outputs of the slice and 14 of the top (with the
slice's netlist in it) known after reset.

B0 precount of the top
----------------------

``scripts/eco_precount.tcl`` on the routed top with the SS and FF parasitics of this sign-off (flow SDC, ``scan_en``
free):

.. code-block:: text

   precount: 25475 instances without fill, taps and macros, 5% budget 1273
   precount: transition at SS above 150 ps: 16 pins on 13 nets
   precount: transition at SS above 100 ps: 996 pins on 413 nets
   precount: nets between 100 and 150 ps: 400, 31.4% of the budget
   precount: hold endpoints under 10 ps of slack with 5 ps uncertainty: 9 (worst -6.971063 ps)
   precount: hold endpoints failing with 10 ps uncertainty: 5 (worst -11.971063 ps), 0.4% of the budget

The 13 nets over 150 ps are A0's own misses above. The 400 nets between 100 and 150 ps take about a third of B0's
allowance if each gets one buffer or resize.
