Lyndon-CSB design specification
===============================

Lyndon-CSB is the receive-side commit scoreboard of one 400 Gb/s receive pipeline of an RDMA SmartNIC, and the NIC
carries two of them. Payload is written to host memory before its authentication tag has been checked, so a message
may complete only when every one of its packets has been both verified and placed. The upstream opens each message in a
context. The block then counts the message's verify results and placement acks down, and releases one record for it, a
completion or a poison notice, in the order in which the messages of its connection were opened. A failed tag or
placement poisons its message and every later message of the connection, until a message opened with ``restart``
commits.

For example, connection 0x183 lives in slice 3 as local connection 3 (``conn[9:7]`` picks the slice). The upstream opens
message 12 of it in context 5 with ``last_pkt`` 2, and the slice sets both of the context's counts to 3. Verify results
and acks for packets 0, 1 and 2 then arrive in any order, and a duplicate changes nothing. When both counts are zero and
context 5 holds the oldest open message of connection 3, it commits, and a completion with ``msg_seq`` 12 leaves on
``cmpl0``.

The block is one top level and eight copies of one hardened slice. Ports, records, the upstream contract, the registers
and everything else seen from outside are specified in *Lyndon-CSB interface*. This document covers how the block is
built. It is written before any RTL, synthesis or layout has run, so every figure here is derived by hand from the
targets, the kit's views and the cell estimates.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - own cells (estimate)
     - cell ceiling
     - outline (starting estimate)
   * - top
     - ``csb_top``
     - 1
     - 12,000
     - 24,000
     - 506 x 253 um
   * - slice
     - ``csb_slice``
     - 8 (``u_slice0`` to ``u_slice7``)
     - 26,000
     - 52,000
     - 115 x 77 um

Each slice owns 128 connections and ``CONTEXTS`` contexts of up to 64 packets, and holds five SRAM macros, so the block
has about 220,000 placed instances and 40 SRAMs. ``CONTEXTS`` may be 64 to 128; it is 67, set after the
first synthesis to bring the slice nearest 26,000 cells. Connections per slice, packets per context and every SRAM keep their
full size whatever ``CONTEXTS`` is.

Most of the slice is per-context state, not SRAM. A context keeps about 45 flops: ``open``, ``conn`` (7), ``last_pkt``
(6), ``msg_tag`` (4), two counts (7 each), two ``fresh`` flops, ``next`` (7), ``has_next``, ``head``, ``done`` and two
poison reason bits. A connection keeps 10: ``tail`` (7), ``busy``, ``poison`` and ``valid``. At 128 contexts this is
5,760 + 1,280, about 7,000 flops a slice, and ``CONTEXTS`` is the knob that moves it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``clk``
     - 1.111 ns (900 MHz at SS, 0.63 V, 100 C)
     - every event, open, commit and output path
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - the register ring and its ring-side registers

Each clock has its own active-low reset (``rst_n``, ``ring_rst_n``). It is asserted asynchronously and released through a
two-flop ``csb_reset_sync`` at each level. Every other flop resets synchronously, because the kit's scan flops have no
reset pin. The ring reset travels from node to node with the ring (``ring_rst_in_n`` to ``ring_rst_out_n``), so no flit
reaches a node that is still in reset. Every clock-gate enable includes the synchronous reset, so gated flops see their
reset even when the logic is idle. What a reset of one domain alone does at the ports is given in *Lyndon-CSB
interface*, section "Resets". A core reset alone drops the messages in flight without a record, and acks carry no
tag, so an old ack could count down a new message in a reopened context. The upstream contract's reset rule prevents it
(*Lyndon-CSB interface*, section "The upstream contract", rule 4, and *Lyndon-CSB design review*, S1).

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en`` is 1 and both clock ports run at 100 MHz.
Scan is full, and clock gates (``csb_clock_gate``, an ICGx1 with its test enable on ``scan_en``) stay open in ``shift``.

Interfaces
----------

The top has the verify streams and the open stream on its west edge, the placement acks on the north edge, the
completion and poison ports on the east edge, and the ring, scan, clocks and resets on the south edge. Every ready at a
port and at a slice boundary is a flop output, forced low by its level's reset synchronizer. The slice sees one verify
stream, one ack stream and one open stream, takes one of each per cycle and drops ready only in reset.

The port budgets below are the time that the outside uses. What is left inside is the period less the budget and the
35 ps setup uncertainty. Budgets count from the mean clock arrival at the port registers, not from the clock port, so
the tree's insertion delay is not spent from them (review R8).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside, both ways
     - left inside
   * - ``verify0_*`` to ``verify3_*``
     - west
     - ``clk``
     - 445 ps
     - 1111 - 445 - 35 = 631 ps
   * - ``open_*``
     - west
     - ``clk``
     - 500 ps
     - 576 ps
   * - ``place0_*`` to ``place3_*``
     - north
     - ``clk``
     - 722 ps
     - 1111 - 722 - 35 = 354 ps
   * - ``cmpl0_*``, ``cmpl1_*``, ``poison_*``
     - east
     - ``clk``
     - 555 ps
     - 521 ps
   * - ``ring_*``
     - south
     - ``ring_clk``
     - 4 ns
     - 5.965 ns
   * - ``scan_*`` (``shift``)
     - south
     - both
     - 4 ns
     - 5.965 ns

The placement acks are the tight case. Their 354 ps, about a third of the cycle, must hold the pin-to-register wire at
the north edge and the register's own setup, and ``place*_ready`` must reach the pin from its flop in the same 354 ps.
Their registers therefore sit right at the north pins. The slice's own port budgets follow from these and the spine
stages, and are handed over with the slice.

Slice
-----

The slice takes opens, verify results and placement acks, one of each per cycle, and commits one message per cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``csb_open``
     - takes one open per cycle, drops it if the context is open or ``ctx`` is at or above ``CONTEXTS``, writes the
       descriptor, sets the context flops (``open``, ``conn``, ``last_pkt``, ``msg_tag``, both counts, both ``fresh``)
       and asks ``csb_order`` to link the context behind its connection's tail
   * - ``csb_event_pipe`` (``u_verify``, ``u_place``)
     - one event per cycle each. S1 checks the event against the context flops and reads the bitmap, S2 sets the
       packet's bit and writes the word back, S3 counts down and sets ``done``. A failed tag or placement marks the
       context poisoned
   * - ``csb_order``
     - the per-connection lists in flops (``tail``, ``busy``, ``poison``, ``valid`` per connection, ``next``,
       ``has_next``, ``head`` per context), with one link and one unlink per cycle
   * - ``csb_commit``
     - commits one ready context per cycle, decides completion or poison notice from the flops, reads the descriptor
       and updates the connection table (sequence check and counters)
   * - ``csb_cmpl_fifo``
     - 32-entry completion FIFO in a 32x46 SRAM, with a bypass into the output register when empty
   * - ``csb_poison_queue``
     - three-entry queue in flops ahead of ``poison_*``. A notice can wait at the port while two more commits are under
       way, so poison notices also commit one per cycle. Commits stop while it is full
   * - ``csb_ring_node``
     - one ring hop, a four-phase request and acknowledge crossing into ``clk``, and the slice's registers
   * - wrappers
     - ``csb_sram_1r1w`` (fakeregfile_128x64, fakeregfile_32x46), ``csb_clock_gate``, ``csb_sync``,
       ``csb_reset_sync``

Event pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S1
     - ``ctx`` goes to the bitmap SRAM as the read address. The event is checked against ``open``, ``conn``,
       ``last_pkt`` and (verify only) ``msg_tag``, and a failing event is dropped and counted
   * - S2
     - the SRAM word arrives. If the event one stage ahead hit the same context, the word it is writing replaces the
       SRAM word. Otherwise the word is taken as zero while the context's ``fresh`` flop is set. Bit ``pkt`` is tested
       and the word is written back with the bit set
   * - S3
     - if the bit was new, the context's count is decremented and ``done`` is set when it reaches zero

The SRAM returns the old word on a read and a write of one address in the same cycle, so exactly one write, the one in
S2 of the event ahead, has to be forwarded. The forwarded word replaces the SRAM word and is never ORed into it, because
the SRAM may still hold the last message's word (review R3).

Four one-cycle loops
~~~~~~~~~~~~~~~~~~~~

Back-to-back events on one context and one connection carrying all the traffic allow no stall, so four loops must close
in one cycle at SS.

.. list-table::
   :header-rows: 1

   * - loop
     - path
   * - count
     - S3 reads the context's count flops, decrements, tests for zero and writes back
   * - bitmap
     - S2 forwards the word being written into the next event's S2. With the SRAM's 218 ps clock to output derated by
       10% to 240 ps and its 50 ps setup to 55 ps, 1111 - 35 - 240 - 55 = 781 ps remain for the forward mux, the bit set
       and the wires (estimate)
   * - commit
     - when the committed context's successor is ready, it commits in the next cycle from the registered ``next``
       pointer, without the round robin. The round robin works from registered ready flags and only restarts a chain
   * - poison
     - each commit reads and updates its connection's ``poison`` and ``valid`` flops
       (review R1)

Before the commit loop was split, flop, ready gate, 128-way round robin, ``next`` gather, decode and ``head`` mux came to
about 1,113 ps at SS in RVT (review R10). Each context's ``conn`` is in flops, so the connection table address does not
wait for an SRAM read. The loop's cells may use LVT or SLVT within the 25% cap.

Order and poison
~~~~~~~~~~~~~~~~

A context is ready when it is open, is its connection's head and both counts are zero. Poison is applied in commit
order. A message opened with ``restart`` clears its connection's ``poison`` flop when it commits, before its own
decision. The record is then a poison notice if the context was marked poisoned or the connection's ``poison`` flop is
set, and a poison notice sets that flop, so every later message of the connection follows. A poisoned message still
waits for all of its events. The connection table holds the expected ``msg_seq`` and the counters, with one forwarded
write for back-to-back commits on one connection. The flops, not the table, decide poison, because a table read in the
cycle after a commit would return the old word (review R1).

A chain may not hold the commit port for good. After 8 successive chained commits of one connection while another
connection's head is ready, the round robin picks the next commit (review S2). A link and an unlink of one connection in
one cycle are resolved inside ``csb_order``, so a message linked behind a tail that commits in that cycle becomes head
at once. A ring access to ``CONN_SELECT`` takes the connection table's read port for one cycle, in which no commit is
picked.

SRAM contents are never trusted after reset. Descriptors are written before they are read, bitmaps start from the
``fresh`` flops, and the ``valid`` flop marks a connection table entry that has not been written yet. The exact outcome of
every request that can meet another is listed in *Lyndon-CSB interface*, sections "Where requests meet" and "Output
order". The order, reopen and reset rules are also checked in two small Murphi models, one of the messages and one of
the slice pipeline cycle by cycle, and each counterexample becomes a bench run.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - word
   * - verify bitmap
     - fakeregfile_128x64
     - one bit per packet of a context
   * - placement bitmap
     - fakeregfile_128x64
     - one bit per packet of a context
   * - descriptors
     - fakeregfile_128x64
     - ``msg_seq``, ``flags`` and ``last_pkt`` of a context, for its record
   * - connection table
     - fakeregfile_128x64
     - expected ``msg_seq``, completion and poison counts (48 bits) of a connection
   * - completion FIFO
     - fakeregfile_32x46
     - one completion record

That is 4 + 1 macros a slice and 40 in the block. The kit's Liberty for them is typical only (218 ps clock to output,
50 ps setup and hold), so it is derated by 10%, and every timing figure that rests on it is an estimate. The project
writes its own simulation models with old data on a same-address read and write.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ingress (``csb_ingress``)
     - west skid buffers of two entries per stream, and a round robin per slice over the four verify streams. Opens pass
       on a fixed-latency path, and ``open_ready`` is low unless every slice is out of reset, so an open always reaches
       its slice ahead of any later event
   * - placement steering
     - registers the four ack streams at the north end of the centre channel, carries them down the channel to the spine
       centre and arbitrates them per slice there
   * - spine
     - registered stages that carry each slice's events and opens to it and its records back
   * - merges (``csb_merge``)
     - slices 0 to 3 into ``cmpl0``, slices 4 to 7 into ``cmpl1``, all eight into ``poison``. Each merge keeps a slice's
       order, so one connection's records stay in order within each port
   * - ring (``csb_ring_node``)
     - node 0 of the ring, with the top's counters, and the start of the hop-by-hop ring reset

Reopen guard
~~~~~~~~~~~~

A context may be reopened only once ``REOPEN_GUARD`` (16) cycles have passed since the later of its record's transfer
and the acceptance of its message's last event, duplicates included (*Lyndon-CSB interface*, section "The upstream
contract", rule 1). The guard must let every stale event reach its slice no later than the reopen. An event and an open
that reach the slice in the same cycle are safe, since the event is checked against the context as it was before the
open. *Top latency and reopen guard*, section "Reopen guard", derives the bound from the skid buffers as built: the
guard needs 13 cycles, and 16 leaves 3. Each further entry queued between a port and the arbiters adds up to four
cycles, and the guard must then be derived again.

Latency and throughput
----------------------

A minimum-size packet is 84 bytes on the wire (a 64-byte frame, 8 bytes of preamble and a 12-byte gap), or 672 bits.
At 400 Gb/s that is 595.2 Mpps, which is 0.661 events per cycle at 900 MHz. A one-packet message then brings an open, a
verify result, an ack and a commit per packet, and the slice takes each at one per cycle, so it runs at 66% of its
capacity at full rate. One slice must sustain all of it, because one connection lives in one slice and may carry the
whole 400 Gb/s.

The specification's limit from the acceptance of a message's last event to its completion at the port is 14 cycles
without contention.

.. list-table::
   :header-rows: 1

   * - edge after acceptance
     - verify result
     - placement ack
   * - 0
     - top input register (west)
     - top input register (north)
   * - 1
     - per-slice arbiter register
     - north register, carried down the centre channel
   * - 2
     - slice input register
     - per-slice arbiter register at the spine centre
   * - 3
     - S1, bitmap address captured
     - slice input register
   * - 4
     - S2, word written, new bit registered
     - S1
   * - 5
     - S3, count written, ``done`` set
     - S2
   * - 6
     - commit pick, descriptor and table addresses captured
     - S3
   * - 7
     - slice output register
     - commit pick
   * - 8
     - top row merge register
     - slice output register
   * - 9
     - east output register, ``cmpl`` valid
     - top row merge register
   * - 10
     -
     - east output register, ``cmpl`` valid

The ack path is the longer one, so four cycles remain for spine stages into and out of the slices, and the top's
floorplan must place its stages within them.

Floorplan
---------

Slice
~~~~~

The slice starts at about 115 x 77 um (3:2) for 52% utilization, counted as standard-cell area over core area less
macros. Its signal pins are on the south edge, inputs to the west and outputs to the east, and its supply pins are on M6.
The five SRAMs stand upright (R0, 8.36 x 33.6 um and 6.08 x 16.8 um) along the north long edge, all in the one
orientation. The bitmaps sit above the event pipelines, the descriptors and connection table above the commit engine,
and the FIFO above the outputs. The macros' pins are on their west edges, so each gets a channel of at least 5 um there,
with room for the hold buffers that the SRAM inputs need. The five macros and channels take about 65 um of the 115 um
edge.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - outline, 115 x 77 um
     - 8,855 um²
   * - four 128x64 and one 32x46 macro
     - 1,226 um²
   * - left for cells
     - 7,629 um²
   * - cells at 52%
     - 3,967 um²
   * - 7,000 scan flops (SDFHx1, 0.365 um²)
     - 2,552 um²
   * - other 19,000 cells
     - 1,415 um², 0.074 um² each

The margin is thin, since a NAND2xp5 alone is 0.058 um². The outline is set again from the first synthesis's cell area.
If it needs more room, either the slice grows at 3:2 and the top grows with it, or ``CONTEXTS`` is lowered toward 64,
which removes about 2,900 flops.

Top
~~~

The top is about 506 x 253 um (2:1). Slices 0 to 3 form the north row in R0 and slices 4 to 7 the south row in MX,
so every slice faces the spine with its pins and has its SRAMs on the die's outer edge. Four slices and three channels
of 10 um take 490 um of the width, and two rows and the 90 um spine take 244 um of the height. Channels are at most
12 um. The spine holds the ingress at its west end, the merges at its east end, and the placement steering, the ``clk``
root and the top's ring node at its centre. The ack pins sit on the north edge around the channel between slices 1 and
2, which carries the acks down to the spine.

Slices route M1 to M6 and the top M1 to M7, so the top crosses a slice only on M7.

Clocking
--------

Each slice builds its own ``clk`` and ``ring_clk`` trees. Clock gates are per context and per connection bank, and the
SRAMs' clock pins are balanced with the flops around them. The top builds its ``clk`` tree from the spine centre and
balances its own flops to the slices' internal latency, taken from the routed slices' timing views, so a path across a
slice boundary sees both ends clocked together. A flat timing run over both levels' netlists and parasitics checks it.

Port budgets count from the mean clock arrival at the port registers (review R8). The top's port registers must stay
within the sign-off skew window of one another, and inputs timed with 0 ps minimum delay need hold at the fast corner.
The north registers for ``place*`` are the critical ones and stay open until the top's tree is built (review S3).

Scan
----

Scan uses SDFHx1 flops, whose only output is inverted, so a chain may invert its data. Each slice has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``) and the top eight. Top chain k runs from ``scan_in[k]`` into slice k's four
chains, as the RTL ties them, then through the top's own ``clk`` flops of that chain and any of the top's ``ring_clk``
flops, so one top chain is about one slice long. A
lockup latch (DLLx1) sits wherever a chain passes from one clock tree to another, between domains or between levels
(review R11). Reset and crossing synchronizers are not on a chain. ``scan_out`` carries the last flop of its chain and
has no meaning in ``func``. The flow writes each chain's order and inversion for the shift simulation.

Power
-----

Each level has its own grid. The slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top has
the same and adds M7 straps, joined to the slices' M6 pins, and is fed at its M7.

The drops of the two levels add, so the specification's 2.5% IR limit is shared out as 1.0% in the slice and 1.5% in
the top. At the typical corner's 0.7 V these are 7.0 mV and 10.5 mV. The specification's macro power is 2.0 mW per
128x64 and 0.8 mW per 32x46 macro, so a slice's SRAMs draw 4 x 2.0 + 0.8 = 8.8 mW and the block's 70.4 mW.

The top's IR analysis must also carry all the current that the slices draw, or about 70.4 mW of SRAM power and the power
of about 208,000 slice cells would be missing from it (review S5). Each slice's total power, SRAMs included, is taken from
the sustained workload and applied at the slice's M6 supply pins, and the top's power settings record it.

Targets
-------

These are the targets of *Lyndon-CSB implementation specification*, sections "Targets" and "ECO".

.. list-table::
   :header-rows: 1

   * - target
     - A0
     - B0
   * - ``clk``
     - 1.111 ns at SS, 0.63 V, 100 C
     - same
   * - ``ring_clk``, scan shift
     - 10 ns
     - same
   * - setup uncertainty
     - 35 ps
     - 35 ps
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - signal-net max transition
     - 150 ps
     - 100 ps
   * - port budgets
     - as in Interfaces
     - same
   * - last event to completion
     - 14 cycles
     - same
   * - one slice's throughput
     - 400 Gb/s of minimum-size packets
     - same
   * - shapes
     - top near 2:1, slice near 3:2 at 52% start, channels at most 12 um
     - frozen
   * - routing layers
     - slice M1 to M6, top M1 to M7
     - same
   * - SLVT cells
     - at most 25% per level
     - same
   * - static IR drop
     - 1.0% slice, 1.5% top (2.5% together)
     - same
   * - hold-buffer area
     -
     - at most 8% of cell area per level
   * - ECO changes
     -
     - at most 5% of instances per level
   * - setup at SS
     - met
     - met, zero TNS

ECO B0
------

A0 is the base revision, and B0 is a script on each routed A0 database with no RTL change. It tightens hold uncertainty
to 10 ps and maximum transition to 100 ps. Clock trees, SRAM and pin placement, outlines and the grid stay frozen, and
at most 5% of each level's instances may be added, resized, Vt-swapped or moved, which is 1,300 in the slice and 600 at
the top. B0 has its own sign-off configuration with the same limits and a frozen table.

At SS a small gate reaches 100 ps at about 2 fF, so many nets that are legal in A0 would fail B0. If one slice net in
twenty lies between 100 and 150 ps, the slice's 1,300 changes are spent on slews before any hold buffer, and top
repeater segments sized for 150 ps (about 230 um on BUFx4) would have to be split for 100 ps (about 150 um). A0's repair
therefore aims at 100 ps where that costs little, while A0's own limit stays 150 ps (review R9).

Hold needs the same treatment (review S4). Repair leaves endpoints at 0 to 5 ps of slack, and with about 7,000 scan flops
a slice, the added 5 ps of uncertainty could touch far more than 1,300 instances. Before A0 is frozen it is therefore
timed with 10 ps hold uncertainty and 100 ps transition and repaired further, until the expected B0 changes fit in 5%
per level with margin. The counts per level are kept in a run record before the freeze. The floorplan keeps room for
hold buffers at the SRAM inputs, the ring hops and the scan paths, which turn hold-critical as new repeaters load long
top nets.
