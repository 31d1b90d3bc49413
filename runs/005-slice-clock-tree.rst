005 Clock tree of the slice
===========================

The slice was rebuilt from the current RTL (``CONTEXTS`` = 67) through placement with ``scripts/stage.sh``, and then
taken through the clock tree five times. Every figure below comes from ``scripts/stage_figures.tcl`` on the stage's
database, with both corners loaded, placement parasitics and clock wires at M5's resistance. The register files have a
typical Liberty only, so paths through them are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - synthesis
     - 1 min 4 s
     - 22,297 cells, 5,322 flops, 396 ``ICGx1``
   * - floorplan
     - 1 min 5 s
     -
   * - placement
     - 5 min 22 s
     - setup -30.2 ps before the repair in ``place_repair.tcl``, +3.1 ps after it (two cells resized)
   * - clock tree
     - 3 to 4 min
     - see below

What the tree needed
--------------------

*The register files.* The tree builder puts macro clock pins on a tree of their own. ``cts_prepare.tcl`` therefore
takes the ten ``rclk`` and ``wclk`` pins off ``clk`` before the tree is built, and ``cts_repair.tcl`` hangs them on the
register tree afterwards. Hung on the nearest leaf net, 24 to 39 um away, each pair added 50 fF (0.025 pF a pin) to a
leaf, so the bitmaps saw a 226 ps clock transition and arrived 80 ps after the flops that write them:

.. code-block:: text

   Clock clk
    146.76 source latency open_seq_q[14]$_DFF_P_/CLK ^
   -226.80 target latency u_descriptors.g_128x64.u_macro/wclk ^
   -102.84 hold skew

Each register file now has a ``BUFx12`` of its own at the mouth of its pin channel, fed from the net that feeds the
nearest leaf buffer. The pins' transition is then normal, but the buffer drives 50 fF at the end of a 33 um wire, so
the register files still see the clock about 50 ps after the flops around them (below).

*The clock gates.* The stock tree treats the 396 gates as macro sinks. It put them at two depths, 40 to 120 ps ahead of
the flops, and hung three ``BUFx12`` and a dummy load under each gate for its 7 to 17 flops, 2,042 clock cells in all.
The gated flops then spread over 70 ps at SS (264 to 339 ps against 264 to 277 ps for the free flops), and at global
route the gates' enables missed setup by 63 ps (run 006). The obsolete ``-balance_levels``, tried first, changed
nothing. Now the tree is built on ``clk`` and ``ring_clk`` alone (``-clk_nets``), each gate is an ``ICGx4``, and
``cts_repair.tcl`` puts one ``BUFx12`` at the middle of each gate's flops. A gate that drove its flops directly gave
183 ps of clock transition at SS on the 17-flop field registers. A first try buffered the long gated nets with
``repair_clock_nets -max_wire_length 40``, which strung up to four buffers in a row and clocked 41 flops 120 ps late.
The limit is now 80 um, which catches the 100 um ``ring_clk`` wire from its west pin to the ring node at the east end
and leaves the gated nets alone.

*Hold.* ``HOLD_SLACK_MARGIN`` is 12 ps on top of the SDC's 5 ps, which covers the ECO's extra 5 ps and the 4 to 6 ps by
which hold inside a block reads worse in flat timing.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - setup WNS (SS)
     - hold WNS (FF)
     - hold buffers
     - clock cells
     - cell area
   * - 005a
     - stock; register files on leaf nets
     - +0.5 ps
     - +11.7 ps
     - 1,606
     - 2,037
     - 4,347 um2
   * - 005b
     - stock; register files on own buffers
     - -5.9 ps
     - +11.6 ps
     - 1,741
     - 2,042
     - 4,359 um2
   * - 005c
     - no gate trees, chained repair buffers
     - +3.9 ps
     - +11.1 ps
     - 1,971
     - 461
     - 4,125 um2
   * - 005d
     - no gate trees, ``ICGx4``
     - +1.8 ps
     - +11.6 ps
     - 1,468
     - 461
     - 4,060 um2
   * - 005e
     - as 005d, one buffer per gate
     - -1.3 ps
     - +9.7 ps
     - 1,525
     - 857
     - 4,157 um2

Hold buffers are the instances named ``hold*`` (the repair's own message counts only its last pass). In 005d, 163
clock pins were above 150 ps at SS. In 005e none is above 150 ps and 50 signal pins are above 100 ps. Its latencies at
SS (maximum arrival, with the 5% derate):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - latency
   * - free flops
     - 1,820
     - 253 to 268 ps
   * - gated flops
     - 3,446
     - 253 to 356 ps, mean 284 ps
   * - clock gates
     - 396
     - 191 to 213 ps
   * - register files
     - 5
     - 301 to 322 ps
   * - ``ring_clk`` flops
     - 66
     - 172 to 173 ps

The 61 gated flops above 300 ps sit behind the repair buffers of the few gated nets that still run past 80 um. The
register files are clocked about 50 ps after the flops around them. That helps the commit pick into the descriptor and
table addresses, the tightest path, and costs hold buffers at the register-file inputs.

Not done: a tree that balances the gated flops exactly with the free ones, and a check of the clock-pin transition at
the typical corner, which sign-off does (run 007).
