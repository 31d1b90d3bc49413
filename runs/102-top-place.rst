102 Top placement with the slice's views
========================================

The top's RTL went through synthesis, floorplan and placement with views of the slice written from the slice flow's
placed database (``build/slice/.../3_place.odb``, ``CONTEXTS`` = 67) by ``flow/csb_top/slice_views.tcl``, one session
a corner. That database has no clock tree, so the views carry no insertion delay, and every figure below is an
estimate on ideal clocks and placement parasitics. The three views took 10 to 13 s each. The top took 6 min 23 s from
RTL to placement at four threads, and ORFS's optional ``place_repair_timing`` step 1 min 3 s more.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - slice outline (LEF)
     - 114.966 x 76.68 um
   * - die
     - 505.864 x 252.360 um (2.005:1)
   * - slices
     - north row y 171.18 to 247.86 um in R0, south row y 4.32 to 81.00 um in MX, x from 8.208 um
   * - channels, spine
     - 9.882 um in both rows, 90.18 um
   * - top cells after placement
     - 12,946 without 10,020 taps and end caps, 3,220 um2
   * - flops and lockup latches
     - 4,018 (4,002 of them SDFH on eight chains), 8 DLLx1
   * - utilization
     - 5.8% of the core less the slices, 58.6% with them
   * - grid
     - every VDD and VSS shape connected; 140 to 154 V6 arrays a net join each slice's M6 pins to the M7 straps

What the runs taught
--------------------

*Global placement did not converge.* With an abstract that blocks M1 to M6, only vertical M7 is left over the slices,
and the placer's congestion estimate spread the demand of every long net over them:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 633.9812
   [INFO GPL-0042] Number of overflowed tiles: 233647 (49.02%)
   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

It was still inflating after 3,850 iterations and 17 minutes. The top's cells fill about 6% of the free area, so
``GPL_ROUTABILITY_DRIVEN = 0``, and the second global placement then took about 2 minutes. Whether the spine and the
channels really carry the top's nets is for global routing to show.

*The port registers drifted to the spine.* The north skid buffers ended at the bottom of the centre channel, 93 um from
their pins, and the ack inputs failed by 19 ps before repair. ``floorplan.tcl`` now fences each edge's port registers
and its reset synchronizer copy right inside the pins. An ``INCLUSIVE`` region alone was ignored (270 of 342 west cells
outside it); a ``dbGroup`` in an ``EXCLUSIVE`` region is kept, once the region is cut to whole sites and rows
(``DPL-0008 Region placement check failed (113)`` before that). Flat synthesis names only the flops, so the fenced
modules are kept whole (``SYNTH_KEEP_MODULES``); without that the fences held 825 cells and the gates between pin and
flop stayed outside, with 3,158 held afterwards.

*Synthesis merged the reset synchronizer copies.* ``u_core_reset_sync``, ``u_west_reset_sync`` and
``u_north_reset_sync`` had become ``u_east_reset_sync``, which the RTL says must not happen. Keeping their modules whole
keeps all four.

*scan_en failed in the flow mode.* Its input feeds the slices' ``scan_en`` pins, which the views relate to ``ring_clk``,
so the clock crossing bound of 1111 ps applied to it (-188 ps). Both signed-off modes hold ``scan_en`` by case
analysis, so the flow mode now bounds its paths by the 10 ns shift period.

*Views written under the slice's derates were faster, not slower.* The first views came from the slice's SDC with its
derates. Their clock to ``cmpl_data`` at SS read 202.6 ps in the first table entry, against 222.1 ps from the same SDC
without derates, and slice 7's ``ring_out_valid`` came out 347 ps against 480 ps. The views are now written without
``set_timing_derate`` and the top's own 5% applies to their arcs. The first two rows below used the derated views.

Placed timing at SS
-------------------

``flow/csb_top/report_timing.tcl`` loads the slow corner alone and reads
``constraints/csb_top.sdc`` in the given mode. Slacks in ps.

.. list-table::
   :header-rows: 1

   * - run, mode
     - WNS
     - TNS
     - worst hold
     - ``place*`` in / out
     - ``cmpl*`` in / out
     - ``poison_*`` in / out
   * - fences on flops only, derated views, ``func``
     - -75.2
     - -269.8
     - 56.2
     - -75.2 / 13.5
     - 154.3 / 247.0
     - -12.9 / 296.1
   * - modules kept, derated views, ``func``
     - -26.2
     - -70.2
     - 56.1
     - 55.1 / 77.6
     - 103.6 / 270.6
     - 164.8 / 270.2
   * - views without derates, ``func``
     - -59.0
     - -1,357.0
     - 55.6
     - 54.4 / 70.9
     - 150.0 / 274.4
     - 136.8 / 266.1
   * - after ``place_repair_timing``, ``func``
     - -0.7
     - -0.7
     - 55.6
     - 53.1 / 70.6
     - 149.0 / 272.2
     - 135.7 / 265.8
   * - after ``place_repair_timing``, ``shift``
     - +404.7
     - 0
     - 55.6
     - 5,664.1 / 5,681.6
     - 5,593.0 / 5,716.2
     - 5,579.7 / 5,709.8

Before repair the worst paths ran from the row merges' input skids through their round robin to the east output
registers (70 endpoints). ``place_repair_timing`` resized 18 cells (14 of them to LVT) and left one endpoint, the
poison output skid's ready flop driving its own load enables:

.. code-block:: text

   Startpoint: u_poison_merge.u_output/ready_flop$_SDFF_PN0_
   Endpoint: u_poison_merge.u_output/out_data[33]$_DFFE_PP_
                                     -0.67   slack (VIOLATED)

The verify and open ports keep 331 to 411 ps, the ring ports over 900 ps. ``signoff run --early`` on the repaired
database passed lock, placement, exceptions, constrained and sdc (``SIGNOFF PARTIAL``, 40 s), with a draft
configuration that adds ``func`` budgets for the scan ports; without them ``sdc`` fails:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

A trial of the clock tree step on these views was stopped during repair: each slice's clock pin shows 2.3 pF in a view
from a placed database (its whole untreed clock net), and the repair after the tree saw a WNS of -9.58 ns on 1,782
endpoints. The top's tree needs views written from the slice's ``4_cts`` database or later.

Not run or not checked: the clock tree, routing, extraction, the fast corner in these reports, hold on a built tree,
and the slice's insertion delay. ``check_floorplan.tcl`` passed all 88 items on the repaired database.
