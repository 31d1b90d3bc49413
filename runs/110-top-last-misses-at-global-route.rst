110 Top: the last slew and hold misses mended at global routing
================================================================

The closing ECO trials of run 109 stopped in detailed routing, so the two misses that run 109's sign-off left (hold
-0.23 ps at FF on a ``place3_valid`` path and one net at 176.1 ps of slew) are mended before detailed routing instead,
in ``flow/csb_top/route_repair.tcl``. The top was rebuilt from global routing on; the slice and the top's stages up to
the clock tree are those of run 109. Eight threads.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - script
     - change and its reason
   * - ``flow/csb_top/route_repair.tcl``
     - After the repairs of run 109, each net with a pin over 120 ps on global-routing parasitics gets a BUFx6f beside
       its driver, in the driver's fence if it has one (the 176.1 ps net was an SDFHx1 in the north fence driving two
       buffers outside it, read at 160 ps here). Then each endpoint of a path from an input port with hold under 18 ps
       gets a BUFx2 at its pin, in its fence, where its setup has 30 ps to spare: a flow session with both corners
       read the ``place3_valid`` path 5.5 ps better at FF than the sign-off's one-corner sessions, on top of the
       12 ps hold margin. The first run of this version crashed in ``dbGroup::addInst``: ``insert_buffer`` appends a
       number to the name it is given, so the new buffers are now found as the drivers of the pins they serve. The
       north branch's delay buffers, none of which has been needed yet, had the same fault and are found the same way.

Build
-----

- Global routing: 1 net got a buffer beside its driver, 152 input-path endpoints got hold buffers. The stage ended at
  setup +0.2 ps, TNS 0, hold +12.1 ps, no slew or capacitance violator; 92 hold buffers right behind ``place*``
  inputs, as before.
- Detailed routing: 14 min 56 s, 0 markers. Final report: setup -1.6 ps (1 endpoint), hold +6.7 ps, no slew,
  capacitance or fanout violator.

Sign-off
--------

A first run (``-j 10``) was stopped after 12 minutes, once slack and electrical showed nothing failing under the
four pending rows for hold and slew. Those rows and the record row were removed, and the run was started again with
``--record``:

``signoff run signoff/csb_top.toml -j 10 --record --out build/signoff/csb_top``:
**SIGNOFF PASS csb_top: 29 passed**; not applicable: frozen, antenna, rebuilt, faults, record. Its 18 figures are
written to ``runs/signoff.csv``. The run took 28 min (drc ended at 1,666 s).

.. list-table::
   :header-rows: 1

   * - item
     - run 109a
     - run 110
   * - setup, func SS
     - +12.8 ps
     - +9.7 ps (``place2_valid`` to ``place_taken[2]``)
   * - hold, FF (func and shift)
     - -0.23 ps, 1 endpoint
     - +2.1 ps (``place1_data[8]`` to the north skid 1's ``spare_data[8]``)
   * - slew, SS
     - 3 pins over, worst 176.1 ps
     - 0 over, worst 148.1 ps
   * - capacitance, SS
     - pass
     - pass, worst 7.2 fF against 23.04
   * - port skew, SS
     - 44.0 ps
     - 42.6 ps, 0 of 691 port registers over
   * - clock pin slew, TT
     - 22.6 ps
     - 22.6 ps
   * - IR drop
     - 0.83%
     - 0.83% (5.82 mV VDD, 5.81 mV VSS)
   * - DRC, LVS, routing, gatesim, equiv, rtl, mutants, bench, coverage
     - pass
     - pass (DRC on 266 of 1,326 windows, 258 rules)
   * - power, wire, cell area
     - 336.6 mW
     - 336.64 mW, 371,054 um, 3,527.9 um2

Own checks on run 110
---------------------

- Four-state simulation on the top's sign-off netlist with the slice's: PASS, 14 control outputs known.
- Flat timing (``make check-flat-timing``, sign-off folders of this run and of the slice): FAIL. func slow setup
  -1.4 ps on ``g_spine[0].g_outbound.u_cmpl_stage.ready_flop`` to ``u_slice0``'s ``u_cmpl_fifo.out_record[0]`` (through
  ``cmpl_ready``); func fast hold -5.2 ps (TNS -38.3 ps) and shift fast hold -12.3 ps (TNS -201.6 ps), each hold miss
  from a ``place*`` input to a north skid register (``place1_data[8]``, ``place2_data[6]``, ``place2_data[9]``).
  The top's sign-off, which times the slice by its views, passes these paths; flat timing sees each slice
  register's own clock arrival, which moves both the mean that the port budgets count from and the cross-boundary
  paths. No slice-internal path fails. It stays under ``flat_timing`` in ``signoff/pending``.
- Scan shift (``make check-scan``) on the final databases: PASS at both levels, 4 slice chains of 1,329 and 8 top
  chains of 5,815 to 5,817 elements.
- Targets (``make check-targets``): PASS at both levels; SLVT 0 of 25,409 top cells. It counts 458 hold buffers
  (0.95% of the top's cell area) by the repair's ``hold*`` names, and so leaves out the 152 ``route_hold*`` buffers
  that ``route_repair.tcl`` adds; with them, by their BUFx2 area, the share is about 1.3%, still under 8%. The check
  is not yet changed to count them.

The routed picture ``doc/images/csb_top_routed.png`` is made again from this run's GDS.
