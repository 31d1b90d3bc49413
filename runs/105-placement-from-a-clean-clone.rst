105 Both levels placed from a clean clone
=========================================

A fresh clone of commit ``8558511`` ran ``.ci/run`` (the slice through detailed placement, views of the placed slice)
and then ``make VIEWS_FROM=place top-place``, which took 6 min 17 s at four threads. The top now repairs setup on
the legal placement with the slice's hook (``place_repair.tcl``); before that hook the same run read -86.2 ps.
Figures are from the flow's logs and ``flow/csb_top/report_timing.tcl`` at SS, ideal clocks, placement parasitics.

.. code-block:: text

   slice  repair_timing  final  WNS 3.061 ps, 0 violating endpoints (u_commit.reasons_q[0])
   top    repair_timing  -86.246 ps, 36 endpoints (u_cmpl0_merge.u_output/out_data[18]) -> final 0.068 ps
   top    after legalization  wns max -2.33, tns max -2.33, worst slack min 59.51
   top    worst input slack place*: 63.16   worst output slack place*: 61.75
   top    worst input slack open_*: 352.96  worst output slack open_*: 331.21

Both levels are within 5% of the period at placement (no worse than -56 ps). Legalization after the repair costs the
top 2.4 ps, which the clock tree's repair takes up. Not run here: the clock tree and routing of this placement.
