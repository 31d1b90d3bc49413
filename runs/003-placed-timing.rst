003 Placed timing of the slice
==============================

This run took the slice (``CONTEXTS`` = 67, flat synthesis) through detailed placement with ``make slice-place`` in
``build/slice``, and judged the result with ``signoff run --early`` and ``make slice-check``. Timing was read at the slow
corner on the detailed placement with placement parasitics, ideal clocks, the 5% derates, 10% on the register files, 35
ps of setup uncertainty and the slice's port budgets, in the flow mode (``scan_en`` free). The register files have a
typical Liberty only, so every figure that passes through them is an estimate.

Floorplan
---------

The flat netlist holds 3,347 um2 of cells and 5,314 scan candidates. With the scan swap that is 3,736 um2 at the start,
so the outline shrank to 114.966 x 76.68 um (core 112.806 x 74.52 um, 2,089 sites by 276 rows), which gives 52.0% of
the core less the register files. The five register files stand in R0 along the north core edge, west to east the
verify bitmap, the placement bitmap, the descriptors, the connection table and the FIFO, each with a 6.048 um channel on
its pin side. Chains 0 to 2 hold 1,329 flops each and chain 3 holds 1,327, of which 60 are ``ring_clk`` flops between
two extra lockup latches. Every chain ends on a lockup latch.

Commit loop
-----------

On the RTL of the first placements the commit loop failed. The worst path ran from ``u_commit.commit_valid`` through the
mask of the context in commit, the ready vector, the round robin and the grant encoder to the descriptor read address,
13 logic cells and 9 buffers. Four repeaters on the last 60 um to the descriptor macro's pins cost 140 ps of it.

.. code-block:: text

   Startpoint: u_commit.commit_valid$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_descriptors.g_128x64.u_macro (rising edge-triggered flip-flop clocked by clk)
                               1102.6   data arrival time
                                -76.6   slack (VIOLATED)

The stock flow repairs setup only after the clock tree, so the flow gained ``repair_timing`` on the legal placement
(``flow/csb_slice/place_repair.tcl``, a POST_DETAIL_PLACE hook), followed by another legalization. Since then the
commit engine's ready vector no longer masks the context in commit, which removed the decoder from the loop, and the
latest run met setup before any repair.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - violating endpoints
     - repair at placement
   * - first RTL, before repair
     - -76.6 ps
     - -707.8 ps
     - 38
     -
   * - first RTL, after repair
     - +0.3 ps
     - 0
     - 0
     - 52 resized (41 to LVT), 2 buffers in, 5 out, 1 clone
   * - later RTL, before repair
     - -57.7 ps
     - -295.0 ps
     - 19
     -
   * - later RTL, after repair
     - +3.8 ps
     - 0
     - 0
     - 85 resized (81 to LVT), 6 buffers in, 1 out, 1 clone
   * - current RTL
     - +38.3 ps
     - 0
     - 0
     - nothing to repair

Current figures
---------------

.. list-table::
   :header-rows: 1

   * - path
     - worst slack at SS
   * - count loop (count flops, S3 select and decrement, back to the count flops)
     - +125.2 ps
   * - bitmap loop (forwarded word, bit set, back to ``s2_word``)
     - +764.5 ps
   * - commit loop (commit flops to commit flops and the table)
     - +58.6 ps
   * - commit pick (``u_order.head[61]`` through the round robin to the descriptor read address)
     - +38.3 ps
   * - poison loop (``u_order`` poison flops through the commit decision and back)
     - +306.9 ps
   * - data inputs, 500 ps outside
     - +388.6 ps
   * - ``cmpl_ready``, 400 ps outside, to the FIFO read pointer
     - +118.4 ps
   * - outputs, 500 ps outside
     - +266.7 ps
   * - hold, fast corner, ideal clocks
     - +1.7 ps

No pin exceeds the 150 ps transition limit. 97 pins exceed 100 ps, up to 134.9 ps on ``cmpl_data`` outputs driving their
10 fF; these count for the B0 cap. Of 24,036 cells (taps and macros aside) 12.2% are LVT and none are SLVT.

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 37 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_in_n, rst_n, slice_id[0], slice_id[1], slice_id[2]
   PASS  sdc          23 of 23 items passed, 37 s
   SIGNOFF PARTIAL csb_slice (not signed off): 5 passed; not run: ...

The run took 7 min 43 s on 6 threads: synthesis 1:06, floorplan with the scan swap, macros, taps and grid 0:53, global
placement 3:03 (both passes and pin placement), repair of slews and capacitances 1:13, detailed placement with the setup
repair 1:14.

Not run: clock tree, routing and extraction. Hold is repaired after the tree, so the +1.7 ps above says nothing yet.
The four loops have margin at placement, but the commit pick keeps only 38 ps for the tree's skew and the routed wires.
