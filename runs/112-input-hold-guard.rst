112 Top: input-path hold buffers with a 20 ps setup guard; flat timing passes
===========================================================================

Run 111 left four ``place*`` input paths at -3.0 to -1.4 ps of hold in flat timing. At global routing they had read
13.3 to 21.9 ps of hold, under the 28 ps margin, but 24.7 to 29.7 ps of setup, under the 30 ps guard, so they got no
buffer. The sign-off then read their setup at 51.5 to 77.5 ps. Over all 91 input-path endpoints that run 111 left
under 28 ps at global routing, the sign-off read setup 4.3 ps better at least (22.5 ps median) and hold 16.6 ps worse
at most (6.0 ps median): the routed north branch arrives later than its global-routing estimate (runs/111).

What changed
------------

``flow/csb_top/route_repair.tcl``: the setup guard of the input-path hold buffers goes from 30 ps to 20 ps. Nothing
else changed. The top was rebuilt from global routing on, the stages before it being those of run 111, in a second
work tree with its own build folder, so that run 111's sign-off and checks went on undisturbed; the work tree's
``build`` was copied from run 111's. Eight threads.

Build
-----

- Global routing: the hold passes added 355, 98 and 0 buffers (453 in all, 418 in run 111); 52 endpoints under 28 ps
  were left with under 20 ps of setup. The stage ended at setup -8.71 ps (TNS -105.25 ps, with the 1.20 check derate
  on the slices in its SDC) and hold +12.1 ps.
- Detailed routing: 0 markers, 27 min 48 s. The flow's final report read setup -1.74 ps.

Sign-off
--------

In the second work tree (scripts as committed here, build folder of this run):
``signoff run signoff/csb_top.toml -j 10 --record --out build/signoff/csb_top``: **SIGNOFF PASS csb_top: 28
passed**; not applicable: lock, frozen, antenna, rebuilt, faults, record. The work tree lay outside the project's
folder, where the lock of the limits is not found, so the lock check did not run there; ``signoff/*.limits.toml`` are
unchanged from the main checkout, where lock passed in run 111. Its figures are in ``runs/signoff.csv``. The run took
50 min (drc ended at 2,985 s, beside the scan and four-state checks and a CI run). A second full run from the main
checkout on the same database, once this run was adopted (``signoff run signoff/csb_top.toml -j 12 --record --out
build/signoff/csb_top``), gave **SIGNOFF PASS csb_top: 29 passed**, lock included; not applicable: frozen, antenna,
rebuilt, faults, record. It wrote the same figures to ``runs/signoff.csv``. It took 36 min.

.. list-table::
   :header-rows: 1

   * - item
     - run 111
     - run 112
   * - setup, func SS
     - +10.9 ps
     - +9.1 ps (``place2_valid`` to ``place_taken[2]``), TNS 0; shift SS +530.5 ps
   * - hold, FF (func and shift)
     - +4.1 ps
     - +9.3 ps (a scan path inside the centre skid of stream 3); input paths +11.0 ps at worst (``place0_valid``
       to ``place_taken[0]``); SS hold +38.9 ps
   * - slew, capacitance, SS
     - 0 over, worst 147.7 ps
     - 0 over, worst 148.2 ps; capacitance 7.1 fF against 23.04
   * - port skew, clock pin slew
     - 42.6 ps, 22.9 ps
     - 43.5 ps, 23.5 ps
   * - IR drop, power
     - 0.83%, 336.66 mW
     - 0.83% (5.82 mV), 336.66 mW
   * - wire, cell area, utilization
     - 371,221 um, 3,547.3 um2
     - 371,287 um, 3,549.8 um2, 57.5%, die 507.7 x 257.9 um
   * - DRC, LVS, routing, gatesim, equiv, rtl, mutants, bench, coverage, ir, crossings
     - pass
     - pass (DRC 0 on 266 of 1,326 windows)

Own checks on run 112
---------------------

- Flat timing (``checks/flat_timing.tcl`` on this run's sign-off folder and the slice's): **PASS**. Setup +5.0 ps
  (func SS), hold +3.9 ps at FF in func and in shift, TNS 0 everywhere; shift SS setup +487.9 ps, func FF setup
  +179.4 ps, SS hold +31.7 ps.
- Four-state (``make check-four-state``): PASS on the top's RTL (14 control outputs known), the slice's final netlist
  (8) and the top's final netlist with the slice's (14).
- Targets (``make check-targets``): PASS. SLVT 0 of 25,710 top cells; 911 hold buffers in the top, 1.87% of its cell
  area.
- Scan shift (``make check-scan``): PASS at both levels, 4 slice chains of 1,329 and 8 top chains of 5,815 to 5,817
  elements, 7 lockup latches in each top chain.

The routed picture ``doc/images/csb_top_routed.png`` is made again from this run's GDS (``scripts/layout_image.py``, width 1200).
