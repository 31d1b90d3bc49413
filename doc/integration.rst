Lyndon-CSB integration notes
============================

``csb_top`` is the receive-side commit scoreboard of one 400 Gb/s receive pipeline, and a NIC with two pipelines
instantiates it twice. It is a hardened block of 507.664 x 257.86 um in ASAP7, routed on M1 to M7, and it
holds eight copies of the hardened slice ``csb_slice`` (114.966 x 76.68 um, runs/003, routed on M1 to M6) with 40
register-file macros. Each slice has 128 connections and ``CONTEXTS`` = 67 contexts (``ctx`` 0 to 66); the upstream that
allocates contexts must be sized to 67, since an open of ``ctx`` 67 to 127 is dropped. What is seen at its ports is
specified in *Lyndon-CSB interface*. These notes are for the engineer
who places ``csb_top`` in a chip, as of release 1.0 (commit ``2724cdc``). Unless a figure names another run, it comes
from the release run (runs/305), which built both revisions from a clean clone of that commit and ran their sign-offs
under the release bars. A0 passes the sign-off command at both levels and is not signed off, because flat timing across
the hierarchy fails on one pin (``place16005/A``, 159.5 ps against 150 ps at SS); B0 is not signed off (below).

Delivery
--------

Both revisions are delivered, each in a hand-off folder of its own (``build/handoff/A0`` and ``build/handoff/B0``; B0's
manifests carry its sign-off verdict, which is not PASS). Each folder has one subfolder per level, ``csb_top`` and ``csb_slice``, and a ``logs`` folder with
the sessions that wrote the views. A level's subfolder contains:

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use
   * - ``LEVEL.odb``, ``LEVEL.gds``
     - the routed database and its GDS, exactly as the sign-off read them
     - final merge. ``csb_top.gds`` contains the slices' routed layout
   * - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions
     - chip floorplan and routing
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF, written without port drivers and without derates
     - chip timing with the block as one cell, derated once by the chip's own settings
   * - ``LEVEL.v``
     - routed netlist. ``csb_top.v`` instantiates ``csb_slice`` as a cell
     - chip timing through the block's netlist, equivalence, gate-level simulation
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the sign-off's extracted parasitics
     - with the netlist
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, as the sign-off read them
     - with the netlist and parasitics
   * - ``LEVEL_scan_chains.txt``
     - order, clock and inversion of every chain element
     - pattern generation
   * - ``MANIFEST.tsv``
     - SHA-256, size and source of every file, the commit, any uncommitted path and the sign-off verdict
     - checking a delivery

The slice's LEF and Liberty views are the very files that the top was built against and that its sign-off read, so a chip that times
``csb_top`` through its netlist must read these slice views and no others. The top's views are written from its routed
database with the sign-off's parasitics and those slice views. ASAP7 has one RC set, so the three SPEF files of a level
are identical, and the corners differ only in their cell libraries. The constraint files are written by ``write_sdc``
after the level's SDC has been read against the routed database, so the port budgets' reference registers appear as
plain ``-reference_pin`` options and the files need nothing from the sign-off's Tcl.

The abstract of ``csb_top`` obstructs M1 to M7 over the whole block, so the chip can route across it only on M8 and M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``clk``
     - 1.111 ns (900 MHz at SS, 0.63 V, 100 C)
     - 10 ns
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Each slice builds its own ``clk`` and ``ring_clk`` trees below its clock pins. The top's ``clk`` tree starts at the
spine centre, and the top's registers are delayed to the slices' own mean arrival, so that a path across a slice
boundary sees both ends clocked together. Flat timing of both levels (runs/111) put the slices' registers within 0.6 ps
of the top's at SS and 7.6 ps earlier at FF.

The mean register clock arrival is the figure that the chip needs. The table gives it for the top's registers (A0
sign-off of runs/305, ``build/signoff/csb_top``, figures ``clock_arrival_*``, with the sign-off's BUFx2 driving the
clock port), for the same registers in the top's hand-off views (logs of ``build/handoff/A0``, no port driver) and for
the slice's registers from its clock pin (slice views of runs/305, logs in ``build/top/slice_views_run``). B0 keeps
A0's clock trees; its new cells load them a little. The B0 rows are those of its fourth attempt (sign-offs of runs/306
and 307, hand-off views assembled from them, slice views in ``build/top/slice_views_b0_run``).

.. list-table::
   :header-rows: 1

   * - revision
     - clock
     - corner
     - top, sign-off
     - top, hand-off view
     - slice, from its pin
   * - A0
     - ``clk``
     - SS
     - 643.1 ps
     - 586.3 ps
     - 213.9 ps
   * - A0
     - ``clk``
     - FF
     - 376.9 ps
     - 353.5 ps
     - 127.4 ps
   * - A0
     - ``ring_clk``
     - SS
     - 539.6 ps
     - 475.2 ps
     - 141.4 ps
   * - A0
     - ``ring_clk``
     - FF
     - 314.2 ps
     - 287.5 ps
     - 83.6 ps
   * - B0
     - ``clk``
     - SS
     - 646.6 ps
     - 589.7 ps
     - 214.8 ps
   * - B0
     - ``clk``
     - FF
     - 378.5 ps
     - 355.2 ps
     - 127.9 ps
   * - B0
     - ``ring_clk``
     - SS
     - 542.5 ps
     - 478.2 ps
     - 141.5 ps
   * - B0
     - ``ring_clk``
     - FF
     - 316.2 ps
     - 289.6 ps
     - 83.7 ps

The port budgets count from the mean register clock arrival of the level, not from the clock port, so the block's
insertion delay is not spent from them (*Lyndon-CSB design specification*, section "Clocking"). The SDC asks for it with
``at_mean_arrival``, which names the register nearest the mean at every corner as the reference (in A0,
``u_poison_merge.g_input[7].u_skid.out_data[7]`` for ``clk`` and ``u_ring_node.slot_data[28]`` for ``ring_clk``). The
chip's registers that talk to ``csb_top`` should therefore be clocked at that arrival. Every port register lies within
43.5 ps of the mean at SS, against the sign-off's 55.6 ps (runs/305). Note that the clock tree path arcs in the top's
timing views do not give the mean arrival (``clk`` 350.4 to 380.2 ps in ``csb_top_slow.lib`` of A0), so the chip's tree
should be balanced to the table above and not to those arcs.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring. Both are active low and asserted asynchronously. The
top releases ``rst_n`` through four two-flop synchronizers (core and one per port edge) and each slice through its own.
``ring_rst_n`` is released at the top's ring node and then travels from node to node with the ring. Every other flop
resets synchronously, because the kit's scan flops have no reset pin, so a domain's clock must run while its reset is
held (*Lyndon-CSB design specification*, section "Clocks, resets and modes"). Neither pin has a port budget. The SDC
bounds each by one core period from the pin and does not time hold on them.

The behaviour at the ports is that of *Lyndon-CSB interface*, section "Resets":

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - first access after it
   * - ``rst_n`` alone
     - contexts, connections, FIFOs and core counters are cleared, and messages in flight are lost without a record.
       Every ``clk`` port's ``ready`` and ``valid`` is 0 from assertion until each level has released the reset. The
       ring keeps working, and core registers answer ``CORE_RESET``
     - every ``ready`` has risen by the eighth ``clk`` edge after ``rst_n`` rises. ``open_ready`` stays low until
       every slice is out of reset. Core registers may answer ``CORE_RESET`` until ``CORE_STATUS`` bit 0 rises, at most
       100 ns after ``rst_n`` rises
   * - ``ring_rst_n`` alone
     - every ring node, ``SCRATCH`` and the frame state are cleared, and flits in flight are lost. ``CORE_STATUS`` is
       not cleared: it follows the core, and core accesses after the ring reset are answered as before it. Events,
       opens, records and core counters are not affected. A core write under way may or may not take effect
     - ``ring_in_ready`` is 0 until the first node is out of reset, and the next flit is a header. ``ring_out_valid`` is
       0 from the assertion until the last node is out of reset

The interface gives no separate rule for both resets together, and each domain then behaves as in its own row. Every
bench run starts that way, with both resets falling at 0.1 ns (*Lyndon-CSB testbench*, section "Stimulus"). A request
presented in the first cycle after a reset ends is accepted once ``ready`` rises. After a core reset the upstream must
treat every open message as lost and keep the reopen guard of *Lyndon-CSB interface*, section "The upstream contract",
rule 4, because placement acks carry no tag.

Scan
----

Scan is full, with SDFHx1 flops whose only output is inverted, so a chain may invert its data. The ports are
``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, all on the south edge. Top chain k runs from ``scan_in[k]`` through
slice k's four chains, then through the top's own ``clk`` flops, a lockup latch and the top's ``ring_clk`` flops to
``scan_out[k]``. A lockup latch (DLLx1, open while its clock is low) sits wherever a chain passes from one clock tree to
another. Reset and crossing synchronizers are on no chain. The counts below are from the A0 chain files, and the shift
simulation passed through every chain on the final netlists of both revisions (``make check-scan``, ``make
check-scan-b0``, runs/305).

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops a chain
     - lockup latches a chain
   * - top
     - 8
     - 5,815 to 5,817 (the slice's 5,316, then 492 or 493 on ``clk`` and 7 or 8 on ``ring_clk``)
     - 7 (6 in the slice, 1 in the top)
   * - slice
     - 4
     - 1,329
     - 1 in chains 0 to 2, 3 in chain 3, which passes through the slice's 59 ``ring_clk`` flops

The chain files give each element's position, clock and its inversions counted from ``scan_in``. In the top's file one
row stands for the slice, whose four chains in series are listed in the slice's file.

For shift, ``scan_en`` is held at 1, which opens every clock gate (``csb_clock_gate``, an ICGx1 with its test enable on
``scan_en``), and both clocks run at 100 MHz. The shift simulation drives ``clk`` and ``ring_clk`` in phase from one 10
ns waveform with both resets inactive, and these are the only conditions that have been simulated. ``scan_out`` is
launched by a ``ring_clk`` flop. ``scan_en`` is held by case analysis in both signed-off modes, so its own paths are
timed in neither. The flow bounds them by one 10 ns shift period, so ``scan_en`` should change at least one shift period
ahead of the clock edge that first uses it. Only ``func`` and ``shift`` are constrained and signed off, and a capture
cycle (``scan_en`` at 0) is covered by ``func``.

Power
-----

Each level has its own grid, and the chip feeds the top's M7 straps.

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - rails
     - M1 and M2, on every row
     - M1 and M2, where the top has rows
   * - straps
     - M5 and M6, 5.4 um pitch
     - M5 and M6 in the spine, channels and margins. M7 across the die at 10.8 um pitch per net, and four more M7
       straps over each slice column's centre
   * - supply pins (``VDD``, ``VSS``)
     - the M6 straps
     - the M7 straps, over the full height of the block
   * - top routing layer
     - M6
     - M7
   * - IR share of the 2.5% limit
     - 1.0%
     - 1.5%
   * - static IR drop at the workload
     - A0 0.54% (3.77 mV), B0 0.54% (3.77 mV, runs/306)
     - A0 0.83% (5.82 mV), B0 0.83% (5.82 mV, runs/307)
   * - power at the sustained workload
     - A0 40.81 mW, B0 40.84 mW (runs/306)
     - A0 336.66 mW with the eight slices, B0 337.02 mW (runs/307)

The top's M7 straps are joined to the slices' M6 supply pins by vias (``flow/csb_top/pdn.tcl``, runs/108). The sign-off
feeds each supply net over the block's pins on their highest layer, so the 0.83% assumes that the chip holds every M7
strap of ``csb_top`` at the supply along its whole length. Any drop in the chip's own grid adds to it.

Pins and port budgets
---------------------

Pins stand on all four edges of the top, grouped by interface (``flow/csb_top/io_pins.tcl``). The counts, layers and
spans are read from the A0 hand-off abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span along the edge
   * - west
     - ``verify0_*`` to ``verify3_*``, ``open_*``
     - 170
     - M4
     - y = 116.9 to 170.4 um, level with the spine
   * - north
     - ``place0_*`` to ``place3_*``
     - 104
     - M5
     - x = 238.9 to 262.8 um, at the mouth of the centre channel
   * - east
     - ``cmpl0_*``, ``cmpl1_*``, ``poison_*``
     - 134
     - M4
     - y = 81.5 to 170.7 um, level with the spine
   * - south
     - ``ring_in_*``, ``ring_out_*``, ``scan_*``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 56
     - M5
     - x = 223.9 to 283.8 um, at the south centre channel

A budget is the time used outside the block, counted from the mean register clock arrival, and both directions of a
stream share it. The minimum delay is 0 ps both ways, so the block meets hold for an input that changes at the reference
edge, and its outputs change no earlier than that edge. The sign-off drives every input with a BUFx2 and loads every
port with 10 fF. The slack below is the worst of each group at the top's ports, setup at SS and hold at FF, from ``make
port-slack`` on the A0 top's sign-off of runs/305 (``build/checks/port_slack/A0-openroad``), with B0 in the README. Scan pins are read in
``shift`` and all others in ``func``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget, ``func``
     - budget, ``shift``
     - setup, in and out
     - hold, in and out
   * - ``verify0_*`` to ``verify3_*``
     - ``clk``
     - 445 ps
     - 4 ns
     - +166.8 ps, +386.6 ps
     - +32.3 ps, +69.9 ps
   * - ``open_*``
     - ``clk``
     - 500 ps
     - 4 ns
     - +156.5 ps, +340.3 ps
     - +34.6 ps, +71.9 ps
   * - ``place0_*`` to ``place3_*``
     - ``clk``
     - 722 ps
     - 4 ns
     - +9.1 ps, +33.5 ps
     - +11.0 ps, +111.9 ps
   * - ``cmpl0_*``, ``cmpl1_*``
     - ``clk``
     - 555 ps
     - 4 ns
     - +41.5 ps, +238.7 ps
     - +33.3 ps, +69.7 ps
   * - ``poison_*``
     - ``clk``
     - 555 ps
     - 4 ns
     - +64.7 ps, +238.2 ps
     - +31.5 ps, +80.7 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
     - +5,229.3 ps, +5,181.8 ps
     - +93.1 ps, +192.7 ps
   * - ``scan_en``, ``scan_in[7:0]``
     - ``clk``
     - 400 ps
     - 4 ns
     - +5,369.6 ps (shift)
     - +139.5 ps (shift)
   * - ``scan_out[7:0]``
     - ``ring_clk``
     - 4 ns
     - 4 ns
     - +5,464.3 ps (shift)
     - +151.8 ps (shift)

The placement acks are the tight interface. They get 722 ps outside for the far DMA, which leaves 354 ps inside, and
their worst input path (``place2_valid`` to ``place_taken[2]``) is also the top's worst setup path. The specification
budgets the scan pins in ``shift`` only. Their ``func`` budgets are the SDC's own, and their ``func`` slack is not in
the table. The slices' pins have budgets of their own, given in *Slice port budgets*.

Estimates from the register files
---------------------------------

The kit's Liberty of ``fakeregfile_128x64`` and ``fakeregfile_32x46`` is typical only (218 ps clock to output, 50 ps
setup and hold). The slice's SDC derates it by 10%, and the same view stands in at SS and FF, in the slice's sign-off
and in its hand-off views. What rests on it is an estimate:

- Every timing figure of a slice path that starts or ends at a register file, at every corner. The slice's worst setup
  (+19.9 ps) and hold (+8.5 ps) paths touch none (sign-off reports of ``build/signoff/csb_slice``, runs/305).
- The slice view's setup arc at ``cmpl_ready``, which reaches the completion FIFO's read address without a register.
  Every other slice port is registered, so the other arcs of the slice views do not pass through a register file.
- The power of both levels. The slice's 40.81 mW includes 33.67 mW in its five register files, the specification's
  8.8 mW among it, and the top's 336.66 mW contains eight of those slices (runs/305).
- Both IR drops, which are taken at that power.

The behaviour of the macros in simulation comes from the project's own models (``models/``), with old data on a read and
a write of one address in the same cycle.

Rebuilding and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make slice-final``
     - the A0 slice from synthesis to GDS, in ``build/slice/results/asap7/csb_slice/base``
   * - ``make top-final``
     - the slice if needed and its views (``make slice-views``), then the A0 top from synthesis to GDS
   * - ``make signoff-csb_slice``, ``make signoff-csb_top``
     - A0 sign-off of one level, into ``build/signoff/csb_slice`` or ``csb_top``
   * - ``make slice-b0``, ``make slice-b0-views``, ``make top-b0``
     - the B0 ECO of the slice, the slice's B0 views (``build/top/slice_views_b0``), the B0 ECO of the top
   * - ``make signoff-csb_slice_b0``, ``make signoff-csb_top_b0``
     - the B0 ECO and B0 sign-off of one level, after A0's sign-off (and, for the top, after the slice's B0)
   * - ``make signoff``
     - both revisions of both levels from a clean checkout, the four sign-offs and the project's own checks
   * - ``make handoff``
     - ``make signoff``, then both hand-off folders
   * - ``make handoff-views``
     - both hand-off folders from what is already built and through its sign-off, building nothing (``HANDOFF_REVISIONS=A0``
       for one)
   * - ``make port-slack``
     - the port slack table above, for each revision

B0's ECO starts from A0's final database and from the SS and FF parasitics of A0's sign-off, so A0's sign-off must
have run before ``make slice-b0`` or ``make top-b0``. ``scripts/handoff.sh`` assembles one revision. It stops with FAIL when a
file is missing, or when the sign-off run did not judge exactly the databases, GDS, slice views and constraints that it
copies (by SHA-256 against the run's ``report.json``). A verdict other than PASS is recorded in the manifest and does
not stop it.

Revision B0
-----------

B0 re-closes each routed A0 level by ECO, after sister-part silicon raised the fast-corner hold margin and the library
group capped slews. Its constraints are A0's with ``eco/b0.sdc`` read after them, which raises the hold uncertainty from
5 ps to 10 ps (binding at FF) and lowers the maximum transition on signal nets from 150 ps to 100 ps. The top also reads
``eco/csb_top_b0.sdc``, which derates the slices' setup checks by 1.15 (late), because the slices' views carry no derate
on those checks (runs/111). The ECO is a script on each routed A0 database with no RTL change (``eco/``). Clock trees,
register-file and pin placement, outlines and the power grid are frozen, at most 5% of each level's instances may be
added, resized, Vt-swapped or moved (1,320 in the slice and 1,285 in the top, as the B0 sign-off configurations count
them), and hold buffers of A0 and B0 together may take at most 8% of each level's cell area. B0 has its own sign-off
configurations with the same limits and a frozen table.

For the chip, B0 keeps A0's outline, pins, supply pins and scan chains, to which its sign-off's frozen check and
``checks/eco_targets.tcl`` hold it. Its netlists, parasitics, timing views and constraints are new, and its top is built
and its sign-off run against the B0 slice views, so the files of one revision must not be mixed with the other's. B0's figures
are in the README. B0 is not signed off. The slice's fifth attempt (runs/309) and the top's sixth (runs/310) meet
setup and hold at both levels and in flat timing, and hold every signal pin under 100 ps in both levels' sign-offs and
in flat timing. The slice's sign-off stays open on its frozen gated clock pins, which the sign-off's timer holds to the
signal limit (a ``tool:`` row in the pending list), and the top's levels check follows from it; in flat timing every
clock pin reads at most 145.9 ps against A0's 150 ps. B0 uses LVT and SLVT cells (18 SLVT cells at the top, two in the slice), so a chip that times ``csb_top`` B0
from its netlist must load the SLVT libraries too. Integration should treat the north placement-ack inputs as the
block's tightest boundary in either revision: in B0 the ``place*`` inputs have 8.6 ps of setup at SS (runs/310), and the north
skid registers are clocked about 50 ps before the budget's reference.

Slice views against flat timing
-------------------------------

The top's sign-off reads the slices through their timing views, and those views read hold at FF better than flat
timing does on every boundary class: by 7 to 10 ps on the slice inputs, 16 ps on the completion and poison outputs,
25 ps on the ring and 57 ps on the readys that leave the slices (``make boundary-classes`` on runs/304). The
extraction is not the reason, since the views and the sign-off read the same parasitics. Three properties of the views
account for the difference, as the probes in ``scripts/probes/view_hold`` show. The table is from B0's fourth attempt
(the sign-offs and views of runs/306 and 307); on the databases of runs/304 every difference and every cause's share
came out within 0.6 ps of it (runs/308).

- The view constraints keep the slice's ``set_load 10`` on every output, so each clock-to-output table already holds
  10 fF before the top adds its own load.
- ``write_timing_model`` writes one table per clock-to-output arc, from the longest arrival, and the top's hold check
  uses it too. The readys are a NOR of ``ready_q`` and the reset synchronizer, and the ``ready_q`` branch is 48 ps
  longer at FF. On the other outputs the difference comes from the Liberty pin capacitance ranges.
- ``write_timing_model`` sets the session's derates aside, so the views' hold checks carry none of the 5% that flat
  timing puts on the slice's capture clock tree and input logic.

.. list-table:: Hold at FF in ``func`` with 10 ps of uncertainty, worst path per class, views against flat (ps)
   :header-rows: 1

   * - class
     - views
     - flat
     - difference
     - output load
     - longest arrival
     - no OCV on checks
     - left
   * - slice inputs, verify
     - +50.49
     - +40.24
     - +10.25
     - 0
     - 0
     - 7.75
     - +2.50
   * - slice inputs, place
     - +51.30
     - +44.27
     - +7.03
     - 0
     - 0
     - 7.41
     - -0.38
   * - slice inputs, open
     - +41.35
     - +34.62
     - +6.73
     - 0
     - 0
     - 7.16
     - -0.43
   * - slice inputs, completion and poison readys
     - +99.58
     - +90.36
     - +9.22
     - 0
     - 0
     - 8.31
     - +0.91
   * - completions out
     - +51.34
     - +34.72
     - +16.62
     - 10.81
     - 8.10
     - 0
     - -2.29
   * - poison out
     - +29.97
     - +13.87
     - +16.10
     - 12.95
     - 6.66
     - 0
     - -3.51
   * - readys out
     - +86.37
     - +28.99
     - +57.38
     - 13.17
     - 46.44
     - 0
     - -2.23
   * - ring, in and out
     - +117.10
     - +92.21
     - +24.89
     - 12.95
     - 5.55
     - 7.94
     - -1.55
   * - scan in
     - +131.60
     - +116.92
     - +14.68
     - 0
     - 0
     - 8.10
     - +6.58
   * - scan out
     - +543.08
     - +525.70
     - +17.38
     - 13.28
     - 6.61
     - 0
     - -2.51

Each cause's column is the change in the class's worst slack when that cause is taken out of a rewritten fast view,
one after the other. What is left comes from the ideal slews at the slice's pins while the view is written, and on scan
in from the top's input budget, whose mean clock arrival moves by about 6 ps when the slices' registers are counted
flat.
A view written without the output load, with each clock-to-output table shifted to the shortest arrival and each hold
check to its derated margin reads within -3.5 to +2.5 ps of flat on every class, but it reads setup at FF 5 to 46 ps
optimistic on the slice outputs, and the views in the hand-off are written as they are for A0, whose flow scripts stay
as released. Hold across the hierarchy is therefore judged by flat timing (``make check-flat-timing-b0``), and a chip
that times ``csb_top`` with the slice views should allow the differences above.

The views also read the transition of a slice output at the top's loads better than flat timing does: flat timing
reads up to 1.39 times the view on ``cmpl_data``, ``cmpl_valid`` and ``ring_in_ready``, whose output buffers stand up to
41.5 um inside the slice from their pins, 1.22 times on ``poison_data`` (up to 31.3 um), and 1.05 times or less on the
other ports, whose buffers stand within 13 um of their pins (``scripts/probes/slice_outputs`` on the sign-offs of
runs/309). The view gives the transition at the pin for a lumped load there, while flat timing reads the slice's
buffer driving its inner wire and the top's wire as one network. A0's ``place16005/A`` (159.5 ps flat, on
``cmpl_data[4]``, whose buffer stands 34.7 um from its pin in A0's slice) and the fifth B0 attempt's ``place16092/A``
(100.3 ps flat, 74.7 ps by the view) are such loads. B0's top therefore puts a
buffer at each slice pin whose net the view reads over 65 ps (76 nets in runs/310), and flat timing then reads every
top load of a slice-driven net at 88.1 ps or less. A chip that loads the views should allow that ratio on slice outputs
that drive long wires.
