007 Slice sign-off on the routed database
=========================================

The slice was taken through routing again with the register files' M5 straps, the 45 ps global-route margin and the
clock gates' flops split into groups of at most 24 um, each behind its own BUFx12 (commit ``cd95217``). The full
sign-off of that database (``signoff run signoff/csb_slice.toml -j 6``, output ``build/signoff/csb_slice.014``, 38 min)
passed every check but two:

.. code-block:: text

   SIGNOFF FAIL csb_slice (not signed off): 23 passed; failed: ir, slack, electrical; open: gatesim, record
   figures: setup_slack_ns=0.019908 hold_slack_ns=0.008491 power_mw=40.808 cell_area_um2=4300.6 wire_length_um=2.2579e+05

ir, slack and electrical failed only because their pending rows had nothing left to hold, so the rows were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006c
     - run 014
   * - setup WNS at SS
     - -20.1 ps
     - +19.9 ps
   * - hold WNS at FF
     - met
     - +8.5 ps
   * - static IR drop
     - 2.32%
     - 0.54% (3.8 mV)
   * - clock slew at TT (limit 60 ps)
     - 76.2 ps
     - 44.5 ps
   * - placed cells, cell area, utilization
     - 26,316, 4,197 um2
     - 26,407, 4,301 um2, 66.1%
   * - power (workload)
     - 40.7 mW
     - 40.8 mW

Gate-level simulation
---------------------

Every gatesim run failed at 1 ns on the top's skid-buffer assertion, from random and all-ones starts. The bench held
both resets low from time 0, which gives Verilator no falling edge, so the top's reset synchronizers kept their random
start values until the first clock edge and the assertion saw a full skid buffer there. The bench now starts both
resets high and drops them at 0.1 ns (commit ``f392149``). A gatesim run of its own on the same database
(``build/signoff/gs_slice``, 18 min) then passed all 24 items, the synthesized and the final netlist in every run.

Rebuild
-------

The RTL change of ``ed037f7`` (the counter addresses as one vector) made every slice stage run again from synthesis
(``make slice-final``, 56 min at six threads). The final database came out identical byte for byte to the one of run
014 (SHA-256 ``20619e03...``), with 225,791 um of wire and 0 router violations after detailed routing (21 min 30 s).

A full recording run on the rebuilt slice (``signoff run signoff/csb_slice.toml -j 4 --record``, output
``build/signoff/csb_slice.015``, started at commit ``8b4dabf``, 58 min with the top's routing beside it) signed the
slice off and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   figures: ... cell_area_um2=4300.6 wire_length_um=2.2579e+05 power_mw=40.808 period_ns=1.111
            setup_slack_ns=0.019908 hold_slack_ns=0.008491 timed_endpoints=22964 exceptions=11
   SIGNOFF PASS csb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not applicable there: frozen and rebuilt (judged at a release), antenna (the kit has no antenna rules), levels (the
slice holds no hardened block), goals (the slice's configuration names none) and record (this run writes it).
