103 Top clock tree on views with the slice's insertion delay
============================================================

The slice views were written again from the slice flow's clock-tree database (``4_cts.odb`` of 04:31, before the slice's
later rerun of that stage) by ``VIEWS_FROM=cts scripts/stage.sh csb_slice views``, and the top ran from synthesis
through placement and its clock tree on them, at four threads. Synthesis took 40 s, the floorplan 1 min, placement
6 min and the clock tree with its repair 2 min 17 s.

.. list-table::
   :header-rows: 1

   * - slice view, SS
     - ``clk``
     - ``ring_clk``
   * - mean register clock arrival in the slice
     - 262.1 ps (TT 196.0, FF 159.4)
     - 134.9 ps (TT 101.1, FF 81.8)
   * - clock tree path in the view, shortest to longest
     - 222.5 to 307.8 ps
     - 131.5 to 138.3 ps

Placement
---------

The first placement on these views read -335.0 ps at SS on ideal clocks (TNS -15,064 ps). The worst path is the
poison merge's, from slice 7's input skid at (421, 109) through round-robin gates spread from x = 252 to 370 um to the
output register at the east edge, with 20 repeaters on the way. ``make top-place`` stops at detailed placement, so the
ORFS ``place_repair_timing`` step of run 102 did not run.

That was first taken for the timing-driven placer chasing slice output paths, and the top's registers got the slices'
insertion delay as ideal latency through the placement. That was wrong. OpenSTA already times an ideal clock at a
block's own registers, and subtracts the view's clock tree path at the block pin:

.. code-block:: text

   1076.00 ^ u_slice4/clk (csb_slice)
   -222.49  853.51   macro clock tree delay
   -186.39  667.12   library setup time
                     -286.10   slack (VIOLATED)

The extra latency therefore counted twice, and the reset synchronizer's paths to the slices' ``poison_ready`` and
``cmpl_ready`` pins read -286 ps. The hook is gone again, but the placement used below came from that run. Timed with the
committed SDC alone it reads WNS -117.9 ps and TNS -747.9 ps at SS (poison merge paths, -118 ps, and the
``cmpl0`` output skid's ready flop), and a hold slack of 54.3 ps. A rerun from the committed scripts places differently.

Clock tree
----------

TritonCTS puts the eight slices on a macro tree and the top's 3,961 ``clk`` registers on a register tree, and its
latency balancer added four delay buffers ahead of the register tree to meet the views' clock tree paths. That left
the top's registers 35.9 ps later than the slices' own at SS (estimated from placement, M5 clock wires). The macro tree
also reached the slices 70 ps apart (299 to 368 ps in a trial), so ``cts.tcl`` hangs delay buffers (BUFx4, LVT) in front
of each slice's clock pin that is early. With 15 of them every slice's registers are within 6 ps of the top's:

.. code-block:: text

   cts built: clk at the slices' registers 620.7 ps, at the top's 656.6 ps (top +35.9 ps)
   cts: u_slice0 clk -5.7 ps against the top's registers
   cts: u_slice5 clk +5.1 ps against the top's registers
   cts repair: clk at the slices' registers 655.5 ps, at the top's 656.6 ps (top +1.1 ps)

``ring_clk`` slices that are late cannot be moved this way. They stay up to 58.7 ps after the top's 65 ring registers,
which the 10 ns period covers, and the hold repair takes the rest.

After the tree the SDC is read again, so the port budgets count from the register nearest the mean arrival, and timing
is repaired with ``HOLD_SLACK_MARGIN = 12``. The earlier setting of 0.010 meant 0.01 ps, since the flow's unit is the ps.
Setup repair reached +0.4 ps on 45 endpoints. Hold repair stopped with 13 buffers short of the margin (RSZ-0064, worst
6.9 ps), and detailed placement then cost 63 ps of setup.

.. list-table::
   :header-rows: 1

   * - stage, session
     - WNS / TNS at SS, ps
     - hold at FF, ps
     - cells, area
   * - placed, committed SDC, SS alone
     - -117.9 / -747.9
     - 54.3 (SS)
     - 32,077 with taps, 3,442 um²
   * - tree built, flow session (both corners)
     - -62.6 / -946.3
     - 8.8
     - 
   * - tree built, SS alone and FF alone
     - -44.8 / -243.8
     - -0.4
     - 32,772 with taps, 3,565 um²

Port registers and S3
---------------------

``report_timing.tcl`` now takes a corner and lists each port group's registers against the mean ``clk`` arrival of
all 3,961 top registers, which is what sign-off measures. On the built tree, from placement (SS, then FF):

.. list-table::
   :header-rows: 1

   * - port registers
     - count
     - off the mean at SS, ps
     - off the mean at FF, ps
   * - ``verify*`` inputs
     - 240
     - -10.5 to +36.7
     - -6.2 to +35.4
   * - ``open_*`` inputs
     - 100
     - -10.3 to +1.5
     - -6.3 to +1.5
   * - ``place*`` inputs
     - 208
     - +0.9 to +23.6
     - +3.9 to +23.4
   * - ``place*_ready``
     - 5
     - +5.0 to +21.0
     - +8.6 to +21.1
   * - ``cmpl*``, ``poison_*``
     - 273
     - -9.3 to +10.8
     - -7.2 to +9.1

The mean is 653.7 ps at SS and 380.0 ps at FF. The north registers are later than the rest, but all within 30 ps of the
mean; three verify input registers are 35 to 37 ps late, inside 5% of the period (55.6 ps) but outside 30 ps. With the
platform's clock wire figure (51 ohm/um) instead of M5's, the same tree read the north registers 12 to 51 ps late.

What does eat the north budget is the derate on a long tree. The reference register's clock arrives late (x1.05) for
the input delay and the capturing register's early (x0.95), and no reconvergence credit applies between them:

.. code-block:: text

   694.11 ^ u_cmpl1_merge.g_input[3].u_skid.out_data[9]$_DFFE_PP_/CLK
   722.00 1416.11 ^ input external delay
   ...
   1744.14 ^ u_place_steer.g_stream[1].u_north_skid/spare_data[5]$_DFF_P_/CLK
   -44.81   slack (VIOLATED)

Both registers are about 660 ps from the clock port, so 61 ps of the 354 ps are lost at SS, and about 38 ps the other way
for hold at FF. The hold repair then put four buffers (about 200 ps at SS) on ``place1_data[5]``, which is the worst
setup path above. S3 therefore stands in a new form: the skew window holds, but a 650 ps insertion delay under 5%
derates leaves the acks about 60 ps less than the plan's 354 ps. A shorter top tree would help, for example a root at the
spine centre and fewer levels.

Routed slice
------------

The slice's ``6_final.odb`` appeared at 06:00, after its clock tree had been rebuilt at 05:10. Views written from it
by ``slice_views.tcl`` into a separate folder (``build/top/slice_views_final``, slow and fast only; the top was not
rerun on them) give a mean register arrival of 207.1 ps at SS and 125.0 ps at FF, against the 262.1 and 159.4 ps that
this tree was balanced to, and a clock tree path of 178.8 to 285.6 ps at SS. ``slice_views.tcl`` now reads the SPEF
that lies beside a routed database (``6_final.spef``); from placement parasitics the same database read 215.3 and
136.6 ps. On the final views the top's registers would be about 55 ps late at SS and 34 ps late at FF against the
slices' own, which costs setup on paths into the slices and hold on paths out of them. The top must be balanced
again on the final views before sign-off.

Not run or not checked: routing and extraction (run 104), the shift mode, and the top on the routed slice's views.
