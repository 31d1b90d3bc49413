108 Top: slice-centre grid, slice-first scan, port buffers, rebuilt and signed off again
==========================================================================================

This run rebuilt the top from synthesis with the fixes for the items that run 107's sign-off left open. It then ran
the top's full sign-off again. The slice was not rebuilt: its stamps were up to date and its sign-off of run 107
stands. Scripts are those of commit ``b950e9e``. ``make VIEWS_FROM=final top-final`` ran with eight threads
(``NUM_CORES = 8`` in ``flow/csb_top/config.mk``, four before).

What changed, and why
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - script
     - change and its reason
   * - ``flow/csb_top/pdn.tcl``
     - The sign-off's drop analysis feeds the whole current of a hardened block into the middle of each of its supply
       pins. The slice's M6 pins are 14 per net across its width, and the top's M7 straps are 10.8 um apart per net.
       That middle lay up to 5.4 um along a 0.288 um M6 pin from the nearest M7 strap, so slice 6 read 17.2 mV (2.45%)
       in run 107. Four extra M7 straps of 0.544 um (M7's widest width in its table) now run over each slice
       column's centre, VDD and VSS alternating 0.4 um apart. Each column's straps are placed where the nearest strap
       of either net comes closest to the centre, 0.2 um in three columns and 0.563 um in one. pdngen drops a strap
       that overlaps another of its net, or that lies 0.112 um from another strap, as two trials showed, so none comes within 0.3 um
       of a regular strap. The slice grid's halo is now 0.2 um. With 0.5 um, the row rail 0.54 um from each north
       slice still got no vias, and it read 23.7 mV on VSS.
   * - ``flow/csb_top/place_scan_stitch.tcl``
     - Chain k now enters slice k straight from ``scan_in[k]``, as the RTL ties them. It then runs through the
       top's ``clk`` flops, a lockup latch placed beside the last of them on that flop's leaf clock, and the top's
       ``ring_clk`` flops, to ``scan_out[k]``. This fixes the equiv and rtl macros items of run 107.
   * - ``flow/csb_top/route_port_buffers.tcl``
     - Each signal port whose cells lie more than 30 um away gets a BUFx4 at its pin, ahead of global routing, so
       that the long wire becomes an inner net that repair_design buffers. It gave 14 buffers: ``ring_in_ready``,
       ``scan_out[0..7]`` and five ``place1_data`` inputs.
   * - ``flow/csb_top/cts.tcl``
     - ``repair_clock_nets -max_wire_length 50`` on the clock port wires. A half-way buffer for tree loads more than
       60 um from their driver was added, and found none in this tree. The slice delay buffers now go half-way from
       their driver. The north branch is moved to within 10 ps of the mean arrival; it was at +25.0 ps with placement
       parasitics, so no delay was added.
   * - ``flow/csb_top/final_extract.tcl``, ``eco_closing.tcl``
     - The closing ECO was first put into the final stage, then taken out again (below).

The project's drop probe
------------------

Before the rebuild, the variants of the grid were judged with a probe of the project's own, ``/work/probe/ir_probe.tcl``, which
was not committed. On the routed top of run 107 it removed the supply wires, rebuilt the grid with a variant script,
set the layer resistances and the instance powers that the sign-off's ir check had used (slices at 40.8 mW each), and
solved each net. On the unchanged grid it read 2.45% on VDD and 3.39% on VSS, the same as the sign-off's ir check.

.. list-table::
   :header-rows: 1

   * - grid variant
     - VDD
     - VSS
   * - run 107's grid (halo 0.5 um)
     - 2.45%
     - 3.39%
   * - halo 0.2 um
     - 2.45%
     - 2.35%
   * - halo 0.2 um, one 1.2 um pair over each column centre (one pair dropped by pdngen)
     - 1.57%
     - 1.21%
   * - the same with no overlaps (1.2 um widths break M7's width table)
     - 0.60%
     - 1.21%
   * - one 0.544 um strap of each net beside the centre
     - 0.88%
     - 1.21%
   * - four 0.544 um straps over each centre, 0.4 um apart (committed)
     - 0.83%
     - 0.83%

The flow's own final report on the rebuilt top reads 0.61%, but it counts only the top's own cells.

Build
-----

- Synthesis, floorplan and placement ran as before. The stitch gave chains of 492 or 493 ``clk`` flops, the slice,
  and 7 or 8 ``ring_clk`` flops.
- Clock tree: the first two attempts stopped on the project's own script. ``repair_clock_nets`` needs parasitics estimated
  first (EST-0104), and the tree builder does not mark its nets as clock nets, so they are now found by name. The
  tree then had 206 north port registers on 16 leaves, 4 delay buffers on ``ring_clk``'s register branches, and 25 at
  the slices' clock pins.
- Global routing: repair_design found 978 slew violations and inserted 1,054 buffers. Repair timing left setup at
  +0.2 ps and then inserted 54 hold buffers (RSZ-0064). The stage ended at -52.5 ps setup (TNS -934.3 ps) with 27
  slew pins. The worst path is ``place2_valid`` to a north skid's ``out_valid``. The skid register is clocked 54 ps
  before the budget's mean arrival at SS. Two hold buffers of 53 ps each sit on the path, one of them on the
  ``place2_valid`` net that all of that port's loads share. They were put there for ``place_taken[*]``, whose leaves
  are 104 ps after the mean at FF.
- Detailed routing: 57 min 38 s at eight threads, 9,388 markers after the first pass, 0 at the end, 376,819 um of
  wire and 260,273 vias.
- Final report (no ECO): setup -54.6 ps (TNS -931.0 ps), hold -3.2 ps (1 endpoint), 14 slew pins, the worst
  ``u_slice4/cmpl_ready`` at 234.7 ps, utilization 57.6%.

Closing ECO
-----------

Three trials of ``flow/csb_top/eco_closing.tcl``:

1. On run 107's rebuilt top, in its own build folder, with parasitics read from the final report's SPEF and not
   extracted in the session. The first pass of detailed routing ended at 623 markers, and the second stood at 224 at
   80% when it was stopped. Run 107's two trials, which extracted in the same session, had reached 422,000 markers at
   40% of the first pass. ``extract_parasitics`` drops the router's patches from the database, so extraction now runs
   in a session of its own (``final_extract.tcl``).
2. In the final stage of this build. Before the ECO: setup -54.6 ps, TNS -931.0 ps, hold -3.2 ps. It moved
   ``place_taken[0..3]`` onto the nearest north leaves. repair_design inserted 17 buffers on 16 nets. Setup repair
   resized 896 cells, 794 of them up, to +25.1 ps on its own estimate. One hold buffer was added, and 506 nets were
   rerouted. Detailed routing closed at 0 markers, but the flow's final report then read setup -1,514 ps (TNS
   -51,531 ps). The cause: 42 nets of the north margin, mostly ``place*`` port nets, had 40 to 83 fF after
   rerouting, where no net had over 30 fF before. The worst input, ``place3_data[6]``, carried 89.7 fF and a 723 ps
   slew. Sizing on a routed database estimates the nets it changes by wire load only (EST-0027), so it could not see
   this. The ECO was taken out of the stage chain, and the final stage ran again without it. That routed database is
   the one signed off below.
3. Outside the chain, on a copy of this build's routed database. Before incremental routing it moves the
   ``place_taken`` registers and removes the 92 hold buffers right behind the ``place*`` inputs.
   ``remove_buffers`` refuses once incremental routing has started (GRT-0703). It then repairs slew, repairs setup
   by VT and pin swaps only, and gives each endpoint still under 8 ps of hold a buffer at its D pin (40 buffers).
   On its own estimate it read +25.0 ps setup and +8.1 ps hold. Its detailed routing closed at 0 markers, 201 nets rerouted. The extraction
   after it read setup -138.6 ps (TNS -9,634.5 ps) and hold +4.9 ps: removing the port hold buffers and rerouting
   the port nets whole made the place* paths slower, not faster, on routed parasitics. That database was not signed
   off. The ECO stays outside the stage chain, and the setup miss is open.

Sign-off
--------

``signoff run signoff/csb_top.toml -j 8 --out build/signoff/csb_top`` on the routed top without an ECO:

.. code-block:: text

   SIGNOFF FAIL csb_top (not signed off): 23 passed; failed: equiv, rtl, ir, clocks; open: slack, electrical, record;
   not applicable: frozen, antenna, rebuilt, faults

The drc check, the last to end, ended 5,324 s after the run started, with ECO trial 3 running beside it. Three of its four fails
are pending rows under which nothing fails any more. Those rows are removed: ``equiv`` and ``rtl`` macros (the
slice-first scan order), and ``ir`` on VDD and VSS (0.83%, 5.82 mV, against the top's 1.5% share; it was 10.06% in run
107). The fourth is new: ``clocks`` port skew in ``func`` at SS, where ``place_taken[1]`` is clocked 64.5 ps after the
mean, against 55.6 ps. It is listed as pending now. The clock-pin slew rows of run 107 also passed (worst clock slew
32.6 ps) and are removed.

.. list-table::
   :header-rows: 1

   * - item
     - run 107
     - run 108
   * - setup, func SS
     - -62.7 ps, 39 endpoints
     - -48.7 ps, 42 endpoints, TNS -662.6 ps (``place1_data[15]`` to a north skid)
   * - hold, FF
     - -2.5 ps (``place_taken[1]``)
     - -3.1 ps, 2 endpoints (a scan path inside a poison-merge skid)
   * - slew over 150 ps, SS
     - 16 pins, worst 485 ps
     - 14 pins, worst 234.7 ps (``u_slice4/cmpl_ready``)
   * - clock pin slew, TT
     - 87.4 ps at a lockup latch
     - pass, worst 32.6 ps
   * - port skew, SS
     - pass
     - 64.5 ps against 55.6 ps
   * - IR drop
     - 10.06% VDD, 9.54% VSS
     - 0.83% (5.82 mV)
   * - equiv, rtl
     - 8 slice ``scan_in[0]`` pins
     - pass
   * - DRC, LVS, routing, gatesim
     - pass
     - pass: DRC 3 of 3 on 266 of 1,326 windows, LVS, 0 router markers, gatesim 24 of 24
   * - power
     - 336.5 mW
     - 336.7 mW (326.5 mW in the slices)

The project's scan shift check on the final netlists (``make check-scan``) passed at both levels: 8 top chains of 5,815
to 5,817 elements, and 4 slice chains of 1,329. Flat timing and the four-state simulation were not rerun on this top.
The routed picture is ``doc/images/csb_top_routed.png``, made by ``scripts/layout_image.py`` from this run's GDS.
