307 B0 top, fourth attempt: two rounds, a port round and a closing round
=======================================================================

Attempt 3 (runs/304) failed setup by 16.5 ps at the ``place0_data`` inputs and left 50 pins at up to 109.2 ps at the
north input ports, with 1,252 of the 1,285 changes spent. ``scripts/probes/north_paths.tcl`` on that database
showed why. Each round had put a BUFx4 at every port whose net was over the limit, setup repair had then sized it to
BUFx12f, whose 2.26 fF input loaded the port net again, and the next round had stacked another buffer in front of it.
The ``place0_data[20]`` path ran through four such buffers, an A0 repeater, the A0 input buffer and three hold
buffers; its hold slack at FF was 56 ps. The port nets read 103 to 109 ps at the first buffer's input, 7 to 20 um from
the pin, where the SDC's BUFx2 and 10 fF leave about 3.4 fF for the net's own wire and pins::

   north_paths: endpoint_of          slack port_net buffers    hold   logic   wires clock_off
   north_paths: place0_data[20]      -16.5    39.4   134.1    58.3    58.7     9.6    48.6
   north_paths: place0_data[16]      -10.7    35.9   131.2    60.2    59.5     7.3    48.8
   north_paths: port net place0_data[12]    109.2 ps, first load b0_fourth_last_port_723639/A (BUFx12f_ASAP7_75t_L) 8.5 um from the pin

The probe also reads each such port net from the routed database. The worst, ``place0_data[12]``, has one load, the
fourth round's BUFx12f 8.5 um away (input 1.69 to 2.26 fF), 9.12 um of wire (M5 5.30 um, M4 1.90 um, M2 0.97 um, M6
0.58 um, M3 0.37 um) and 1.79 fF of wire capacitance, so 13.5 to 14.1 fF with the SDC's 10 fF. ``place0_data[19]``
runs 20.47 um, 17.59 um of it on M4, to a BUFx6f (2.64 fF of wire). Of the 24 nets, 23 drive a single port buffer of an
earlier round and one an A0 hold buffer.

The last column is how far the north skid register's clock, at its early derate, lies before the reference that the
722 ps budget counts from: 48.6 ps. That offset is frozen with the clock tree, and it alone is three times the miss.

Method
------

This attempt starts from attempt 2's method, two routed rounds, and not from attempt 3's four: attempt 2 had used
1,000 of the 1,285 changes and met setup (runs/303), attempt 3 left 33. The two rounds are those of
``eco/csb_top_b0.tcl``, with attempt 3's extra transition and setup step at the end of each, against the slice views of
runs/306. Then come two new rounds.

- The port round (``eco/csb_top_b0_ports.tcl``, routed) takes each input whose port net reads over 97 ps at SS on the
  last extraction, and each with stacked port buffers and under 20 ps of setup. It follows the chain of single-load
  buffers from the pin. A chain that starts with an earlier round's port buffer keeps that buffer as the first one,
  resized to BUFx12 (1.16 fF); other ports get a new BUFx12. The other stacked buffers go where the hold slack at the
  chain's end at FF stays at 10 ps without their delays, and so do hold buffers on paths under the setup target whose
  removal leaves 10 ps. Each first buffer goes to the free site nearest its pin within 2.5 um, in its port fence,
  or else to the nearest site that only movable cells cover, whose cells the legalizer moves aside (clock-tree cells
  are never moved). Every net that changed is rerouted.
- The closing round (``eco/b0_closing.tcl``) swaps Vt only, timed on the sign-off's own extraction of the routed top,
  as in the slice (runs/306), with setup worked to 8 ps and a hold floor of 8 ps, since flat timing reads the top's
  input paths about 5 ps worse than the top's sign-off.

The first run of the port round moved one clock buffer (``clkbuf_north_3``, 1.08 um) aside for a first buffer, which
``checks/eco_targets.tcl`` failed as a changed clock driver. Clock-tree cells are now never moved, and the port round
and closing round were run again (``B0_RESUME=3``).

Rounds
------

The top's rounds ran in the main checkout on eight threads. The two routed rounds (``eco/b0.sh csb_top eco``,
12:33 to 13:19 UTC) read exactly as the first two rounds of runs/304, against the new slice views:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at FF, 10 ps
     - nets over 100 ps at SS
     - changes
   * - A0 (sign-off parasitics)
     - +8.8 ps
     - +4.3 ps
     - 402
     - -
   * - round 1, its extraction
     - -11.8 ps
     - +6.5 ps
     - 57
     - 698 added, 141 resized
   * - round 2, its extraction
     - +1.6 ps
     - +6.6 ps
     - 17
     - 81 added, 55 resized
   * - port round, the sign-off's extraction
     - -14.4 ps (``place3_valid``)
     - +8.6 ps
     - 4 signal nets, none at a port
     - 59 added, 15 resized, 46 moved, 31 removed
   * - closing round, in the session and on the sign-off's extraction
     - +8.5 ps
     - +8.6 ps
     - 0
     - 45 Vt swaps (26 to LVT, 19 to SLVT)

The port round took 74 inputs (``FLW-0971``): 15 kept an earlier round's port buffer as their first buffer and 59
got a new one, 26 stacked port buffers and 5 A0 hold buffers on failing paths went, and 55 cells were moved aside.
The sites chosen for the first buffers lay 1.2 to 3.1 um from their pins (median 1.7 um). The run stopped once at
its start because ``eco/b0.mk`` did not pass the setup target to the routed rounds (fixed in ``f4beaa5``), and once
on a clock buffer moved aside (above). The round's own summary after its edits read setup -1,679 ps, a figure of
the estimator for cells placed at their pins before legalization; no timing is read after the edits in that round,
and its extraction gives the row above.

The closing round took the 27 signal nets over 99 ps and worked setup to 8 ps on 19 endpoints, all north skid
inputs (``build/top/reports/asap7/csb_top/b0/b0_closing_swaps.txt``). Its summary after the transition step read
setup -2,046.3 ps and TNS -803,010 ps, which the path search of the next step did not find and the next summary, the
closing check and the sign-off do not show; it was not traced. The check after the round::

   b0 closing check: 45 Vt swaps, no cell moved, no wire changed, sign-off extraction equal to the routed level's,
   113 nets within 0.00 ps of the round's session

Five ``cmpl1_data`` output nets read 97.5 to 98.9 ps at their ports and were not swapped, since the round reads the
pins of cells and not the ports; they are under 100 ps.

The north inputs before and after
---------------------------------

``scripts/probes/north_paths.tcl`` on runs/304's database and on this attempt's, each with its sign-off's extraction
(ps; port and net is the SDC's BUFx2 and the port net, clock offset as above)::

   runs/304       endpoint_of       slack port_net buffers   hold  logic  wires clock_off
                  place0_data[20]   -16.5    39.4   134.1    58.3   58.7    9.6   48.6
                  place0_data[16]   -10.7    35.9   131.2    60.2   59.5    7.3   48.8
                  place0_data[18]   -10.1    38.4   130.2    58.9   59.0    6.9   48.8
   port round     place3_valid      -14.4    40.3   104.9    34.7   96.1    6.6   50.7
                  place0_data[11]    -8.4    44.0    97.8    99.8   32.8    4.1   48.9
   closing round  place2_data[9]      8.6    40.6    59.7   126.4   30.6    3.4   49.8
                  place3_data[7]      8.7    41.8    88.7    93.4   32.2    4.4   50.1
                  place1_data[20]     8.7    42.7    70.7   106.9   33.7    5.5   50.8

Runs/304 had 24 input ports whose nets read over 100 ps; the port round left none. After the port round the
``place0_data`` paths read -8.4 ps at worst, where they had read -16.5 ps, but ``place3_valid``, whose chain had no
earlier buffer to reuse, got a new first buffer and read -14.4 ps. The closing round then swapped cells of those paths
to LVT and SLVT. The
north skid registers' clock lies 49 to 51 ps before the budget's reference in every row, more than the 16.5 ps that
runs/304 missed by; it is frozen with the tree.

``doc/images/csb_top_b0_north_304.png`` and ``csb_top_b0_north_307.png`` (``scripts/north_edge_dump.tcl`` and
``scripts/north_edge_picture.py``) show the north pins (red), the loads of their nets (green) with a line from each
pin to them, B0's other new cells (blue), resized A0 cells (orange) and the rest of A0's cells (grey outlines).

Sign-off
--------

The first sign-off of this attempt was stopped after ``checks/eco_targets.tcl`` had failed the moved clock buffer; a
second one, on the rerun with clock-tree cells held, failed the macros check (``lef/csb_slice: 2 differences from the
LEF that the layout was made with: the obstructions on SLVTN, the obstructions on SLVTP``). The top's database held
A0's abstract of the slice, and the B0 slice's abstract has SLVT implant obstructions since its closing round put one
SLVT cell in it. The closing round now gives the top's copy of the slice's master the obstructions of the B0 view
(``FLW-0959``, two boxes), and was run again with ``B0_RESUME=closing`` (12 min 20 s, the same 45 swaps).

``signoff run signoff/csb_top_b0.toml -j 8 --record --out build/signoff/csb_top_b0`` at commit ``3bc791d``, 15:14 to
16:10 UTC: **SIGNOFF OPEN csb_top_b0, 29 passed; open: levels**, on its pending row, which follows from the slice's
``tool:`` row (runs/306).

.. list-table::
   :header-rows: 1

   * - figure
     - runs/304
     - this run
   * - setup WNS at SS (``func``)
     - -16.5 ps, TNS -52.9 ps
     - +8.6 ps (``place2_data[9]``), TNS 0
   * - hold WNS at FF, 10 ps (``func`` and ``shift``)
     - +8.4 ps
     - +8.6 ps
   * - pins over 100 ps at SS
     - 50, up to 109.2 ps
     - 0, worst 99.8 ps (the ``cmpl1_data[42]`` port)
   * - changes, as the frozen check counts them
     - 1,252 (832 added, 261 resized, 159 moved)
     - 1,140 (812 added, 213 resized, 110 moved, 5 removed), 4.43% of 25,710
   * - distinct changed cells (``checks/eco_targets.tcl``)
     - 1,093
     - 1,057 (57 Vt swaps), of which 83 resized cells also moved
   * - hold buffers, SLVT cells
     - 1.97%, 0
     - 1.92%, 19 (0.07%)
   * - port skew, IR drop, power
     - 45.1 ps, 0.83%, 337.02 mW
     - 45.5 ps, 0.83% (5.82 mV), 337.02 mW
   * - DRC, LVS, router markers
     - 0, pass, 0
     - 0, pass, 0

``checks/eco_targets.tcl`` passes: no clock net or clock driver changed (52 clock nets rerouted by the router), the
grid as in A0. The record check wrote the run's figures to ``runs/signoff.csv``. ``make port-slack`` on this sign-off
gives the ``place*`` inputs +8.6 ps of setup and +10.8 ps of hold, and the other interfaces as in the README.

Checks on the same databases
----------------------------

- ``make check-flat-timing-b0`` (FAIL on clock pins only)::

     flat_timing: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS slew over worst slew
     flat_timing: func   slow       6.4 ps        0.0 ps     29.8 ps        0.0 ps         0     0.0 ps
     flat_timing: func   fast     168.6 ps        0.0 ps      4.1 ps        0.0 ps         0     0.0 ps
     flat_timing: shift  slow     485.1 ps        0.0 ps     29.8 ps        0.0 ps         0     0.0 ps
     flat_timing: shift  fast     782.9 ps        0.0 ps      4.1 ps        0.0 ps         0     0.0 ps
     flat_timing: FAIL: func slow: 16 clock pins over the clock slew limit
     flat_timing: FAIL: shift slow: 16 clock pins over the clock slew limit

  The 16 clock pins are ``clkbuf_gate_303/A`` (151.8 ps) and ``clkbuf_gate_302/A`` (151.2 ps) in each slice
  (runs/306). No signal pin is over 100 ps, where runs/304 had 186.
- ``scripts/hold_classes.tcl``: no failing hold endpoint in any class at either level, worst +5.7 ps in the slice and
  +8.6 ps at the top, in ``func`` and ``shift``.
- The four-state check passes on both B0 sign-off netlists (8 control outputs of the slice, 14 of the top).
- The scan shift simulation passes through the slice's four chains and the top's eight (5,815 to 5,817 elements, 7
  lockup latches each). The top's ran on its database before the obstruction fix, whose netlist is the same.
- ``make handoff-views HANDOFF_REVISIONS=B0`` at ``6f3338f`` assembled both B0 hand-off folders from these
  sign-offs (``handoff: B0: PASS``, 13 files a level, the manifests carrying OPEN).
- CI (``.ci/run`` on a clean clone of ``3bc791d``, ``env -i`` with only ``PATH`` and an empty ``HOME``) passed in
  17 min 33 s, beside this sign-off.

Not done
--------

The port round's nets are routed in the same incremental routing as the other nets that the round changed, and not
in a pass of their own before them; their routes came out short (no port net over 100 ps). Hold buffers on the failing
paths were taken out where hold allowed, and not moved onto the branch of a hold-critical load: no path had one.
Upsizing in the closing round was not needed and is not implemented. The transient -2,046 ps in the closing round's
summary was not traced. The slice's two gated clock pins over 150 ps stay (runs/306). No release run was made of this
attempt.
