004 Floorplan and scan check
============================

``flow/check_floorplan.tcl`` holds the placed slice and the flow's settings to the floorplan and scan targets: 52%
starting utilization (within 2 points, from the floorplan database after the scan swap), an outline near 3:2, every
instance placed, five register files upright in R0, flush with the north core edge, in data-flow order and each with a
clear pin channel of at least 5 um, a soft blockage for hold buffers below each channel, every signal pin on the south
edge on M4 to M6 with the input streams west and the output streams east, supply pins on M6, routing layers M2 to M6,
and each scan chain walked through the netlist from ``scan_in`` to ``scan_out``, with a lockup latch wherever the clock
tree changes and at the end, matching the chain file, with every scan flop on a chain.

On the placed database of 003 it passes in 3 s (``make slice-check``):

.. code-block:: text

   check: ok   starting utilization 52.0% (3736 um2 of cells in 7181 um2 of core less macros)
   check: ok   register files upright, flush with the north edge, in data-flow order, 5 um channels clear
   check: ok   chain 3: 1330 elements, ends on a lockup latch, matches the chain file
   check: 0 misses

To see it fail, a copy of that database was written under ``build/slice/badcopy`` with the placement bitmap
(``u_place.u_bitmap.g_128x64.u_macro``) turned to MY, and the check ran on it with ``CHECK_ODB`` pointing at the copy.
OpenROAD exited 1 and make stopped with an error:

.. code-block:: text

   check: MISS register file orientations MY R0
   check: MISS u_place.u_bitmap.g_128x64.u_macro has a -2.272 um pin channel
   check: 2 misses
   make: *** [flow/csb_slice/Makefile.inc:42: slice-check] Error 2

The check does not look at routing or at the grid's connections, which sign-off judges. It reads the chain order and
clocks from the placed netlist only, so a chain is simulated separately (the scan shift simulation).
