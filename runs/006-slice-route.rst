006 Global and detailed routing of the slice
============================================

Global routing was judged before each detailed route, on overflow and on timing with global-route parasitics
(``scripts/stage_figures.tcl``). Detailed routing, fill cells and the final stage (database, DEF, GDS) followed once
the global routes had no overflow and timing was met. All runs used 6 threads.

Overflow
--------

The first global route (on the stock tree of run 005b) did not converge. Its congestion reports showed 330 to 460 full
cells, most of them horizontal, in the strip along the south edge (x 60 to 90 um and 10 to 40 um, y 0 to 20 um) and
west of the verify bitmap (x 0 to 30 um, y 50 to 70 um). The register files' pin channels were not among them. A
third of the nets through the full cells were clock nets, and the router kept taking the tree's non-default rule off
them:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_order.g_conn\[35\].tail_clk

It was stopped after 35 minutes, and the tree was built with ``-apply_ndr none`` (run 006b). That routed with no overflow
in 24 s, but setup missed by 63 ps on the clock gates' enables, as described in run 005. With the tree of run 005e,
global routing took 6 min 9 s in all (2 min 28 s of it pin access), with no overflow and 53% of M2 used.

Setup after detailed routing
----------------------------

Run 006c met setup on the global routes (+0.4 ps) and routed clean, but sign-off found setup at -20.1 ps on the
extracted layout, on 19 endpoints, and one 11-load net at 153 ps of transition:

.. code-block:: text

   fail setup/func/SS: -0.020051 ns (at least 0), verify_ctx_q[2]$_DFF_P_/QN to u_verify.drop_tag$_SDFF_PN0_/D;
        19 of 11368 endpoints miss, by 0.09718 ns in all
   fail slew/func/SS: 12 pins over; worst _32863_/A2 0.153 ns (at most 0.15)

The global route's repair therefore works to 30 ps of setup slack (``route_margins.tcl``), and slews are repaired once
more after the setup and hold repair (``route_slew.tcl``), whose buffers and sizes the flow does not check again
(run 006d).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (SS)
     - setup TNS
     - hold WNS (FF)
     - overflow
     - router markers
     - cell area
     - hold buffers
   * - 006a
     - global route, stock tree
     - not reached
     -
     -
     - not removed in 35 min
     -
     -
     -
   * - 006b
     - global route, tree without rule
     - -62.8 ps
     - -2,216 ps
     - -6.4 ps
     - 0
     -
     - 4,436 um2
     - 1,990
   * - 006c
     - global route
     - +0.4 ps
     - 0
     - +12.0 ps
     - 0
     -
     - 4,201 um2
     - 1,639
   * - 006c
     - detailed route, sign-off
     - -20.1 ps
     - -97.2 ps
     - met
     -
     - 0
     -
     -
   * - 006d
     - global route, 30 ps margin
     - +29.6 ps
     - 0
     - +12.0 ps
     - 0
     -
     - 4,204 um2
     - 1,639

Detailed routing of 006c took 17 min 38 s. Its markers went from 16,050 after the first pass to 3,567, 3,311, 151, 10
and 0 after the fifth, with 219,814 um of wire and 353,912 vias. Fill cells took 10 s, and the final stage with the GDS
merge 2 min 20 s. Timing with global-route parasitics leaves out the routed detours, so figures on global routes are
estimates; the sign-off figures of the final database are in run 007.

Not done: antenna repair, which has nothing to do on ASAP7 (the kit has no antenna rules, and ``check_antennas`` found
0 net violations), and metal fill, which the kit's flow deck does not ask for.
