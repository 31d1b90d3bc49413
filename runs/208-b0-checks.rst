208 The project's own checks for B0, tried on A0
================================================

B0 re-closes each routed A0 level to 10 ps of hold uncertainty and 100 ps of transition, and the specification
limits what it may touch. Three of its targets are measured by no sign-off check: the change count against 5% of the
level's instances, the hold-buffer share of cell area, and the frozen power grid, clock trees and macros. This run added
``checks/eco_targets.tcl`` for them and for the SLVT share, gave ``checks/flat_timing.tcl`` a list of overlay SDC
files and a slew count, and added B0 targets to the Makefile beside the A0 ones. B0 itself is not built yet, so every
run below is on the A0 databases, netlists and parasitics of run 112, or on damaged copies of them.

ECO targets
-----------

``checks/eco_targets.tcl`` reads the A0 database (``ECO_START``) and the B0 database (``ECO_FINAL``) of one level in
one OpenROAD session and matches instances by name. Taps, fillers, decaps and macros are left out as in
``checks/targets.tcl``. A cell with the same name and another master is resized, and it is also a Vt swap when the
two masters differ only in their ``_R``, ``_L`` or ``_SL`` ending. A cell with the same master and another location
or orientation is moved. Every box of every special net (net, layer or via, shape, wire type and rectangle) must be
found in both databases as often in one as in the other. The clock nets must keep their pins, and the cells that
drive them and the macros must keep their masters, locations and orientations. A clock net whose routing differs is
counted but not judged, because the leaf routing changes whenever a register on it is moved.

A0 against itself, through ``make check-targets-b0`` with the B0 paths pointed at A0's (see below):

.. code-block:: text

   eco_targets: csb_slice, A0 build/slice/results/asap7/csb_slice/base/6_final.odb, B0 build/slice/results/asap7/csb_slice/base/6_final.odb
   eco_targets: ok   changes 0 of 26407 A0 cells, 0.00% (limit 5%, 1320 cells)
   eco_targets:      added 0, removed 0, resized 0 (0 of them Vt swaps), moved 0
   eco_targets: ok   hold buffers 1126 (hold<N>, b0_hold_<N>), 82.1 of 4300.6 um2, 1.91% of cell area (limit 8%)
   eco_targets: ok   SLVT cells 0 of 26407, 0.00% (limit 25%)
   eco_targets: ok   power grid as in A0, 2 special nets with 21993 wires and vias
   eco_targets: ok   clock nets 1720 (0 changed), their 1718 driving cells (0 changed), macros 5 (0 changed); 0 clock nets rerouted
   eco_targets: PASS

.. list-table::
   :header-rows: 1

   * - level
     - A0 cells
     - allowance
     - hold buffers
     - grid boxes
     - clock nets, drivers, macros
     - result
   * - slice
     - 26,407
     - 1,320
     - 1,126, 1.91% of 4,300.6 um²
     - 21,993
     - 1,720, 1,718, 5
     - PASS (6 s)
   * - top
     - 25,710
     - 1,285
     - 911, 1.87% of 3,549.8 um²
     - 179,282
     - 530, 528, 8
     - PASS (11 s)

The hold-buffer counts are those of ``make check-targets`` in runs 111 and 112. On B0 they will hold A0's buffers and
B0's together.

Damaged copies
~~~~~~~~~~~~~~

The first damaged copy was written by this OpenROAD session on the A0 slice. It moves one power via by 0.1 um and
adds 1,400 unconnected BUFx16f cells named as ECO hold buffers, 80 more than the slice's allowance:

.. code-block:: tcl

   read_db build/slice/results/asap7/csb_slice/base/6_final.odb
   set block [ord::get_db_block]
   set units [$block getDbUnitsPerMicron]

   # first VIA45 of VDD, 0.1 um to the east
   set swire [lindex [[$block findNet VDD] getSWires] 0]
   foreach box [$swire getWires] {
       if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match VIA45* [[$box getBlockVia] getName]]} {
           break
       }
   }
   set via [$box getBlockVia]
   lassign [$box getViaXY] x y
   set shape [$box getWireShapeType]
   odb::dbSBox_destroy $box
   odb::dbSBox_create $swire $via [expr {$x + $units / 10}] $y $shape

   # 1,400 unconnected buffers named as ECO hold buffers
   set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
   for {set i 0} {$i < 1400} {incr i} {
       set inst [odb::dbInst_create $block $master b0_hold_$i]
       $inst setLocation [expr {20 * $units}] [expr {20 * $units}]
       $inst setPlacementStatus PLACED
   }
   write_db /tmp/eco_damaged/slice_grid_buffers.odb

.. code-block:: text

   ECO_START=build/slice/results/asap7/csb_slice/base/6_final.odb ECO_FINAL=/tmp/eco_damaged/slice_grid_buffers.odb \
       HOLD_PREFIXES=b0_hold_ openroad -exit -no_init -threads 3 checks/eco_targets.tcl
   eco_targets: MISS changes 1400 of 26407 A0 cells, 5.30% (limit 5%, 1320 cells)
   eco_targets:      added 1400, removed 0, resized 0 (0 of them Vt swaps), moved 0
   eco_targets: MISS hold buffers 2526 (hold<N>, b0_hold_<N>), 531.2 of 4749.6 um2, 11.18% of cell area (limit 8%)
   eco_targets: ok   SLVT cells 0 of 27807, 0.00% (limit 25%)
   eco_targets: MISS power grid: 1 shapes of A0 missing, 1 new in B0
   eco_targets:      A0 only: VDD via VIA45_1_2_58_58 STRIPE ROUTED (113.5920 75.0010) (113.7120 75.0470) um
   eco_targets:      B0 only: VDD via VIA45_1_2_58_58 STRIPE ROUTED (113.6920 75.0010) (113.8120 75.0470) um
   eco_targets: ok   clock nets 1720 (0 changed), their 1718 driving cells (0 changed), macros 5 (0 changed); 0 clock nets rerouted
   eco_targets: FAIL 3 targets missed

A second session (the SLVT LEF read into the A0 slice, then ``swapMaster``, ``setLocation`` and ``dbInst_destroy``)
swapped every second logic cell other than buffers and clock gates to its ``_SL`` twin, gave five ``hold`` buffers
the next drive strength, moved ten cells and the clock buffer ``clkbuf_leaf_56_clk`` one site east, removed two
cells and moved the register file ``u_cmpl_fifo.u_store.g_32x46.u_macro`` 1 um west:

.. code-block:: text

   eco_targets: MISS changes 8612 of 26407 A0 cells, 32.61% (limit 5%, 1320 cells)
   eco_targets:      added 0, removed 2, resized 8599 (8594 of them Vt swaps), moved 11
   eco_targets: MISS SLVT cells 8594 of 26405, 32.55% (limit 25%)
   eco_targets: ok   power grid as in A0, 2 special nets with 21993 wires and vias
   eco_targets: MISS clock nets 1720 (0 changed), their 1718 driving cells (1 changed), macros 5 (1 changed); 0 clock nets rerouted
   eco_targets:      clkbuf_leaf_56_clk changed
   eco_targets:      u_cmpl_fifo.u_store.g_32x46.u_macro changed
   eco_targets: FAIL 3 targets missed

The script also fails, with exit 1, on a B0 path that does not exist (``eco_targets: FAIL no database: set
ECO_FINAL to an existing .odb``), on a slice database cut off after 1 MB (``eco_targets: FAIL cannot read
/tmp/eco_damaged/truncated.odb: odb file /tmp/eco_damaged/truncated.odb is invalid``) and on the top's database
given as the slice's B0 (``eco_targets: FAIL the databases hold different blocks, csb_slice and csb_top``).

Flat timing with slews
----------------------

Each flat session now reads the files of ``FLAT_OVERLAY`` after ``constraints/csb_top.sdc`` and counts the pins over
their maximum transition, which is the SDC's or the Liberty's, whichever is tighter. The slew at the pin of least
slack is printed as the worst slew, the violators are written to ``MODE.CORNER.slew.rpt``, and any violator fails
the check. Without an overlay the sessions are as before. A0 ran again with ``FLAT_OUT=build/checks/flat_timing_a0_slew
make check-flat-timing`` (19 min 20 s, four sessions one after another, beside other runs):

.. code-block:: text

   flat_timing: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS slew over worst slew
   flat_timing: func   slow       5.0 ps        0.0 ps     31.7 ps        0.0 ps         1   159.5 ps
   flat_timing: func   fast     179.4 ps        0.0 ps      3.9 ps        0.0 ps         0   106.8 ps
   flat_timing: shift  slow     487.9 ps        0.0 ps     31.7 ps        0.0 ps         1   159.5 ps
   flat_timing: shift  fast     784.8 ps        0.0 ps      3.9 ps        0.0 ps         0   106.8 ps
   flat_timing: FAIL: func slow: 1 pins over their slew limit, worst 159.5 ps against 150.0 ps (see build/checks/flat_timing_a0_slew/func.slow.slew.rpt)
   flat_timing: FAIL: shift slow: 1 pins over their slew limit, worst 159.5 ps against 150.0 ps (see build/checks/flat_timing_a0_slew/shift.slow.slew.rpt)

Setup and hold are those of run 112 to the tenth of a picosecond. The slew count finds one pin over the A0 limit at
SS, ``place16005/A`` at 159.5 ps, so A0's flat timing no longer passes. The pin is the first top repeater on
``u_slice0``'s ``cmpl_data[4]``, which the slice drives from ``output526`` (BUFx3) through 6.5 fF of its own wire and
then 15.6 fF of the top's (the nets' totals in the two SS SPEF files, with coupling). The top's sign-off times that
net against the slice's Liberty view and read its worst pin as ``_11676_/A2`` at 148.2 ps, so the slew that the
whole net gives is seen only flat. It is not mended here. B0's 100 ps limit covers the same net.

A first try of this rerun printed the worst slew 10\ :sup:`12` times too large, because the slew limit and its
slack come back from OpenSTA in ps while the path slacks come back in seconds. It was stopped after two sessions
and the script was mended before the run above.

B0 targets
----------

The B0 targets read their paths from make variables (``SLICE_RESULTS_B0``, ``TOP_RESULTS_B0``,
``SLICE_SIGNOFF_B0``, ``TOP_SIGNOFF_B0``, ``OVERLAY_B0`` and ``CHECKS_OUT_B0``), so each was tried on A0's files:

.. code-block:: text

   make SLICE_RESULTS_B0=build/slice/results/asap7/csb_slice/base TOP_RESULTS_B0=build/top/results/asap7/csb_top/base \
       SLICE_SIGNOFF_B0=build/signoff/csb_slice TOP_SIGNOFF_B0=build/signoff/csb_top CHECKS_OUT_B0=/tmp/b0_trial TARGET

.. list-table::
   :header-rows: 1

   * - target
     - result on A0's files
   * - ``check-targets-b0``
     - PASS at both levels, A0 against itself as above (16 s)
   * - ``check-four-state-b0``
     - PASS on the slice's and the top's sign-off netlists, 8 and 14 control outputs known after reset (2 min 9 s)
   * - ``check-scan-b0``
     - PASS, slice 4 chains of 1,329 flops, top 8 chains of 5,815 to 5,817 with 7 lockup latches each (68 min 48 s)
   * - ``check-flat-timing-b0``
     - FAIL, as A0 does not meet B0's limits (``OVERLAY_B0`` a scratch copy of the two B0 lines, 19 min 44 s)

The B0 flat run read A0 against the 10 ps hold uncertainty and the 100 ps transition limit:

.. code-block:: text

   flat_timing: constraints constraints/csb_top.sdc, then /tmp/b0_overlay/b0.sdc
   flat_timing: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS slew over worst slew
   flat_timing: func   slow       5.0 ps        0.0 ps     26.7 ps        0.0 ps     16690   159.5 ps
   flat_timing: func   fast     179.4 ps        0.0 ps     -1.1 ps       -1.5 ps       105   106.8 ps
   flat_timing: shift  slow     487.9 ps        0.0 ps     26.7 ps        0.0 ps     16690   159.5 ps
   flat_timing: shift  fast     784.8 ps        0.0 ps     -1.1 ps       -1.5 ps       105   106.8 ps
   flat_timing: FAIL: func fast: hold WNS -1.1 ps

The worst hold path runs from ``place0_valid`` to ``u_place_steer.place_taken[0]``. Of the 16,690 pins over 100 ps
at SS, 1,101 are the top's and 15,589 are inside the slices (1,945 to 1,954 a slice, near the 1,982 pins of the
slice's own precount in run 207). With the B0 files missing, each B0 target stops at its first missing input and
exits non-zero, for example ``flat_timing: FAIL: missing build/signoff/csb_top_b0/layout/final.v``, and an overlay
that does not exist fails in the same way.

Not run
-------

None of the B0 targets has run on B0, which is not built. ``eco/csb_top_b0.sdc`` did not exist when the flat target
was tried, so only the two lines of the common B0 overlay were read. ``check-four-state-b0`` leaves out the RTL run
of ``check-four-state``, because B0 changes no RTL. The flat slew at ``place16005/A`` has no row in the pending list
yet.
