104 Top global routing: the centre channel's north end
======================================================

The clock-tree database of run 103 went to global routing (``scripts/stage.sh csb_top grt``, four threads). It did
not get past global routing in the time available, so there is no detailed route, fill, final database or GDS of the
top yet, and sign-off timing was not run.

First pass
----------

With the platform's 25% capacity reduction on M2 to M7, FastRoute stopped after its 30 extra iterations with 381
overflowed gcells and GRT-0116 (14 min):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1551464        329954           21.27%             1 /  0 / 14
   M4             1509614        185467           12.29%             2 /  0 / 23
   M6              936432         40439            4.32%             5 /  0 / 328
   M7              962210          6557            0.68%             0 /  1 / 14
   Total          8384017        813493            9.70%             8 /  2 / 381

Of the 120 overflow regions in the final report, 94 lie at x = 220 to 280 um, y = 240 to 252 um, which is the north
margin above slices 1 and 2 and the mouth of the centre channel, and 25 further down that channel. Their nets are the
``place*`` inputs, the north skid registers and the ``u_centre_skid`` inputs that run down to the spine. The whole die
uses under a tenth of its tracks.

The ack path crowds this corner. The 104 ``place*`` pins sit on 30 um of the north edge, 20 um of which lies over the
slices, so two thirds of them reach their registers through the 4.5 um margin. The two-entry skid registers (208 flops)
are fenced in the channel's top 25 um (380 um² free after the slices, 775 cells, 125 um² of cells), and about 100
stream wires run from them down the 10 um channel.

Second pass
-----------

The capacity reduction went to 15% in ``route_layers.tcl`` (``PRE_GLOBAL_ROUTE_TCL``; the platform's ``FASTROUTE_TCL``
is read only at the floorplan, so the first attempt through it changed nothing and was stopped), with 15 extra iterations
and ``-allow_congestion`` so that the detailed router could show whether the overflow is real:

.. code-block:: text

   Total          9423417        624536            6.63%            10 / 14 / 1786
   [INFO GRT-0018] Total wirelength: 398656 um

The overflow count rose to 1,786 (M3 646, M5 533, M6 304, M7 193), almost all of it vertical and in the channel at
y = 220 to 240 um, while the wirelength fell from 517,047 to 398,656 um. Fewer iterations left more of it.

Most of it is not track demand. Of the 963 regions in that report, 536 have no capacity at all (``capacity:0 usage:1``
to ``usage:3``), and they lie 2 to 8 um inside slices 1 and 2 beside the channel (x = 241 to 247 and 258 to 266 um),
where only M7 should run upright. The slice abstract obstructs M1 to M6 and not M7, so why the router counts no
vertical track there is still open; the north skid nets, the ``u_centre_skid`` inputs and the ``place*`` wires are the
ones that use those gcells.

Repair with global-route parasitics then found 830 slew violations (the flow aims at 100 ps, ``SLEW_MARGIN = 33``)
and mended them in 8 min. The incremental reroute after that repair had not ended after 14 minutes and was stopped, so no
``5_1_grt.odb`` was written and the best database of the top is still ``4_cts.odb`` of run 103.

Next run
--------

First, find what closes the upright tracks 2 to 8 um inside the slices beside the channel (``check_floorplan.tcl``'s
layer items and the gcell grid at the slice edges). Each of these then lowers the demand at the channel's north end:

- the ack pins straddle the channel's own 10 um rather than 30 um, over M3, M5 and M7, so no ack wire crosses the margin
  above a slice;
- the north fence reaches further down the channel (the registers then sit below the pins rather than beside them);
- the channel between slices 1 and 2 widens from 10 to the plan's 12 um limit.

Global routing is where this is judged, at one run each, before any detailed routing.

Not run: detailed routing, fill, the final report, GDS, DRC, the top's picture from a routed layout (the picture in the
documentation shows the placed top), the sign-off timing run, and views from the routed slice.
