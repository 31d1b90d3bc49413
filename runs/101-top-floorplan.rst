101 Top floorplan, grid and floorplan check
===========================================

The first floorplan of ``csb_top`` ran before the slice had a placed database, so the slice was represented by a
provisional abstract of 115.236 x 78.84 um: 245 signal pins on M5 along its south edge, VDD and VSS straps on M6 as
supply pins, obstructions on M1 to M5 and a Liberty view with fixed arcs. The top netlist was at first a provisional
one of about 11,000 cells with the port list of ``csb_top``, and then the project's RTL once it had landed. The runs
used the committed scripts (``flow/csb_top/config.mk``, ``floorplan.tcl``, ``pdn.tcl``, ``io_pins.tcl``,
``place_scan_stitch.tcl`` and the shared ``scan_swap.tcl``) through ORFS at four threads, with ``SLICE_VIEWS`` (and
``TOP_RTL`` for the first netlist) pointed at the provisional files. With the first netlist, synthesis took 32 s, the
floorplan 49 s and placement 9 min 21 s, of which 8 min were the second global placement. With the RTL, floorplan and
placement took 12 min 7 s.

The die follows from the slice: four slices and three 10 um channels across with an 8 um margin each side, and two
slice rows, the 90 um spine and a 4.5 um margin each side up. ``floorplan.tcl`` places the slices on the 0.432 um grid
that both the site (0.054 um) and the M5 pitch (0.048 um) divide, and on whole row pairs:

.. code-block:: text

   g_slice\[0\].u_slice     R0     8.208  173.340  123.444  252.180
   g_slice\[3\].u_slice     R0   383.616  173.340  498.852  252.180
   g_slice\[4\].u_slice     MX     8.208    4.320  123.444   83.160
   g_slice\[7\].u_slice     MX   383.616    4.320  498.852   83.160

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 506.944 x 256.680 um (1.975:1)
   * - channels
     - 9.612, 10.044 and 10.044 um in each row
   * - spine
     - 90.18 um
   * - grid
     - ``check_power_grid`` finds every VDD and VSS shape connected, slice pins included
   * - ports
     - all 464 placed on their edges by ``io_pins.tcl``

``flow/csb_top/check_floorplan.tcl`` holds a database to these targets. On the placed RTL it passed everything but the
M6 item of each slice, and that was a real fault of the provisional abstract: its M6 carried only the supply
straps, so 44% to 48% of each outline was blocked on M6 and the top's router could have crossed the slices there.

.. code-block:: text

   PASS channel/north/3: 10.044 um (above 0, at most 12)
   FAIL layers/0/M6: u_slice0 blocked over 44.3% of its outline on M6
   check_floorplan: 8 failed

To see the check fail on purpose, a copy of the placed database had its slices released from ``FIRM``, slice 5 turned
to R0, slice 3 moved 4 um east and ``place0_valid`` moved to the west edge. Run the way the project runs it (``make -f
flow/stage.mk LEVEL=csb_top do-run RUN_SCRIPT=flow/csb_top/check_floorplan.tcl TOP_ODB=...``), the check exited with
status 2 from make and 20 failures, the eight M6 items of that abstract among them:

.. code-block:: text

   FAIL fixed/0: g_slice\[0\].u_slice PLACED
   FAIL orientation/5: g_slice\[5\].u_slice R0, wanted MX
   FAIL channel/north/3: 14.044 um (above 0, at most 12)
   FAIL row/south: 4 slices on one line
   FAIL pins/sides: 464 placed ports, 1 on the wrong side {place0_valid on west, wanted north}
   check_floorplan: 20 failed

The abstracts that ``write_abstract_lef -bloat_occupied_layers`` writes from a slice database obstruct M1 to M6 over the
slice's core only, which leaves the 1.08 um core margin open. ``pdn_blockages.tcl`` (after the grid) therefore blocks M1 to
M6 over each whole outline except a 1 um strip along the pin edge, and the check now counts the abstract's obstructions
and pins together with the top's blockages. With the views written from the slice's placed database every item passes
(run 102).

Not checked here: routing, the V6 cut spacing of the M6 to M7 connections (``-cut_pitch {0.34 0.08}``, meant to keep the
cuts 45 nm apart, not yet seen by DRC), and IR drop. All figures rest on provisional slice views.
