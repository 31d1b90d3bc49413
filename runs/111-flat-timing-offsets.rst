111 Top: the gaps between flat timing and the top's sign-off, found and mended at global routing
==============================================================================================

The build machine was replaced before this run, so both levels were first rebuilt from the committed files of
``2a55fdd`` (``make slice-final``, 31 min at six threads; ``make VIEWS_FROM=final top-final``, eight threads) and
signed off again:

- ``signoff run signoff/csb_slice.toml -j 6 --out build/signoff/csb_slice``: **SIGNOFF PASS csb_slice, 28 passed**,
  with the figures of run 007 (setup +19.9 ps at SS, hold +8.5 ps at FF, 40.81 mW, IR 0.54%). The final slice
  database is not identical byte for byte to the one of the earlier machine (SHA-256 ``6952209f...``), but every
  sign-off figure is.
- ``signoff run signoff/csb_top.toml -j 10 --out build/signoff/csb_top`` (kept as ``build/signoff/csb_top.110``):
  **SIGNOFF PASS csb_top, 30 passed**, with every figure of run 110 (setup +9.7 ps, hold +2.1 ps, 336.64 mW,
  IR 0.83%, 371,054 um of wire, 0 router markers).

Flat timing on that rebuilt top
-------------------------------

``checks/flat_timing.tcl`` on the two sign-off folders gave the figures of run 110: setup -1.4 ps (func SS), hold
-5.2 ps (func FF) and -12.3 ps (shift FF). Sessions of OpenSTA on the same netlists and parasitics
(``flat_diag.tcl``, a scratch script outside the repository, not committed) found three causes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - gap
     - what the sessions showed
   * - setup into the slices
     - The failing path runs from ``g_spine[0].g_outbound.u_cmpl_stage.ready_flop`` through ``cmpl_ready`` to
       ``u_slice0``'s ``u_cmpl_fifo.out_record[0]``. The top's sign-off reads it at +41.4 ps against the slice view,
       whose setup check there is 294.1 ps. Flat timing derates the slice's own data path (about 507 ps) late and its
       clock path (about 197 ps) early by 5%, which the view's check arcs do not carry. With
       ``set_timing_derate -late -cell_check 1.15`` on the slices, the view read -2.7 ps, near the flat -1.4 ps; at
       1.10 no slice input was under 0.
   * - the port budgets' mean at FF
     - Flat timing counts the port budgets from the mean over every ``clk`` register, 46,129 of them, of which
       3,961 are the top's own. At SS the top's registers and the slices' are within 0.6 ps of each other (643.6 and
       644.2 ps); at FF the slices' are 7.6 ps earlier (369.6 against 377.2 ps), as their trees have less wire than
       the top's. The top's sign-off counts from its own registers only (the slices are macros there), so the
       ``place*`` hold paths that it read at +2.1 ps read -5.2 ps flat.
   * - shift mode
     - With ``scan_en`` held at 1, OpenSTA passes no rising edge through the ASAP7 clock gates ('signoff help
       closing', asap7), so the flat shift session timed 18,593 of the 46,129 registers, and its mean moved 15 ps
       earlier still (hold -12.3 ps). With each gate's SE held at 0 instead, all 46,129 were timed and shift hold
       read as func's, -5.2 ps.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - change
   * - ``flow/csb_top/route_repair.tcl``
     - After the north branch is placed at the mean, ``set_timing_derate -late -cell_check 1.20`` on the slice
       instances, so that the repairs at global routing see the slices' setup checks as flat timing does (1.15
       measured, 1.20 with a margin). It is a flow setting only: sign-off reads the committed SDC, and flat timing
       times these paths through the slices' cells. The input-path hold margin goes from 18 ps to 28 ps, to cover
       the 7.6 ps between the two means at FF, in up to three passes, so that an endpoint that one BUFx2 leaves short
       gets another. The guard of 30 ps of setup stays.
   * - ``checks/flat_timing.tcl``
     - In shift, each clock gate's SE is held at 0 before the SDC is read (3,168 gates), so the gated registers are
       timed and counted in the mean. Each session prints how many registers the budgets count from, how many are
       the top's own, and their mean arrival.
   * - ``Makefile``
     - ``check-targets`` counts the ``route_hold_`` buffers of ``route_repair.tcl`` with the repair's ``hold*`` ones.

Flat timing with the corrected shift session, on the rebuilt run-110 top (``FLAT_OUT=build/checks/flat_timing_110``):
setup -1.4 ps (func SS, TNS -1.4 ps), hold -5.2 ps in func and in shift FF (TNS -38.3 ps each), shift SS and func
FF setup positive.

Build
-----

The top was rebuilt from global routing on (scripts of ``bfdebf3``); the stages before it are those of run 110.

- Global routing (18 min 15 s): the north branch read +18.6 ps after the mean at SS, and no delay was added. The
  hold passes found 383, 177 and 85 input-path endpoints under 28 ps and added 326, 92 and 0 buffers (418 in all;
  the 85 left had under 30 ps of setup). The stage ended at setup +0.25 ps (with the 1.20 check derate on the
  slices), hold +12.1 ps, no slew or capacitance violator.
- Detailed routing: 0 markers after 7 iterations (8,640 at the first), 371,221 um of wire, 40 min (part of it
  beside the sign-off of the rebuilt run-110 top). The flow's final report, with the check derate still in its
  SDC, read setup -2.33 ps.

Sign-off
--------

``signoff run signoff/csb_top.toml -j 12 --out build/signoff/csb_top``: **SIGNOFF PASS csb_top: 30 passed**; not
applicable: frozen, antenna, rebuilt, faults. The run took 35 min (drc ended at 2,079 s, beside the next build).
It was not run with ``--record``; its figures lie within 2% of run 110's in ``runs/signoff.csv`` (the record check
passed).

.. list-table::
   :header-rows: 1

   * - item
     - run 110, rebuilt here
     - run 111
   * - setup, func SS
     - +9.7 ps
     - +10.9 ps (``place2_valid`` to ``place_taken[2]``)
   * - hold, FF (func and shift)
     - +2.1 ps
     - +4.1 ps (``place2_data[9]`` to the north skid 2's ``spare_data[9]``)
   * - slew, capacitance, SS
     - 0 over, worst 148.1 ps
     - 0 over, worst 147.7 ps; capacitance 6.8 fF against 23.04
   * - port skew, clock pin slew
     - 42.6 ps, 22.6 ps
     - 42.6 ps, 22.9 ps
   * - IR drop, power
     - 0.83%, 336.64 mW
     - 0.83% (5.82 mV), 336.66 mW
   * - wire, cell area, utilization
     - 371,054 um, 3,527.9 um2
     - 371,221 um, 3,547.3 um2, 57.5%
   * - DRC, LVS, routing, gatesim, equiv, rtl, mutants, bench, coverage, ir, crossings
     - pass
     - pass (DRC 0 on 266 of 1,326 windows)

Own checks on run 111
---------------------

- Flat timing (``make check-flat-timing``, sign-off folders of this run and of the slice): FAIL. Setup +7.9 ps
  (func SS; the ``cmpl_ready`` path into ``u_slice0`` now passes), hold -3.0 ps at FF in func and in shift (TNS
  -8.1 ps each), on four ``place*`` input paths into north skid registers: ``place2_data[9]``, ``[8]`` and ``[13]``
  to the north skid 2's ``spare_data`` (-3.0, -1.9, -1.8 ps) and ``place3_valid`` to the north skid 3's
  ``spare_valid`` (-1.4 ps). Shift SS setup +486.6 ps, func FF setup +181.8 ps, SS hold +25.0 ps. Each session counted
  46,129 ``clk`` registers (3,961 of the top's own), mean arrival 645.6 ps at SS and 371.1 ps at FF.
- Why those four were left: this stage read them at hold 13.3 to 21.9 ps and setup 24.7 to 29.7 ps, under the 30 ps
  guard, so they got no buffer. The sign-off read their setup at 51.5 to 77.5 ps and their hold at 4.1 to 5.8 ps.
  Over all 91 input-path endpoints that this stage left under 28 ps of hold, the sign-off read setup 4.3 ps better
  at least (22.5 ps median) and hold 16.6 ps worse at most (6.0 ps median): the routed north branch is later than
  its global-routing estimate. (A scratch session on ``5_1_grt.odb``, not committed, against the sign-off's
  ``sta.tsv``.)
- Scan shift (``make check-scan``): PASS at both levels, 4 slice chains of 1,329 and 8 top chains of 5,815 to 5,817
  elements, 7 lockup latches in each top chain.
- Four-state (``make check-four-state``): PASS on the top's RTL (14 control outputs known), the slice's final
  netlist (8) and the top's final netlist with the slice's (14).
- Targets (``make check-targets``, now counting ``route_hold_`` buffers): PASS at both levels. SLVT 0 of 26,407
  slice cells and 0 of 25,675 top cells; hold buffers 1,126 in the slice (1.91% of its cell area) and 876 in the top
  (1.80%).
