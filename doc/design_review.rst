Lyndon-CSB design review
========================

The plan (*Lyndon-CSB design specification*) was reviewed twice before design work, each time by reviewers who had no
part in it and were given only *Lyndon-CSB implementation specification* and the plan. They worked concrete cases
through it by reading, and no tool was run. Rows R1 to R11 come from the first review and S1 to S5 from the second. The
plan and *Lyndon-CSB interface* carry every adopted fix. The last column says what the named tests and runs showed so
far; the statuses are those of release 1.0 (commit ``2724cdc``, release run 305) unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - row
     - failing case
     - severity
     - fix, or why none
     - covered by
     - status
   * - R1
     - Two back-to-back commits on one connection. The second reads the connection table before the first one's write,
       so a good message after a poisoned one leaves as a completion, and a second commit after reset reads an
       unwritten word as valid.
     - high
     - Per-connection ``poison`` and ``valid`` flops, read and updated by every commit. The table keeps the sequence
       check and counters, with one forwarded write.
     - bench ``b2b`` (poisoned then good, poisoned then ``restart`` then good, two commits on a new connection after
       reset)
     - covered: bench ``b2b`` passes; the pipeline model fails without the poison and valid flops
   * - R2
     - A duplicate ack, accepted just before its context's record leaves, loses arbitration and reaches the slice after
       the context is reopened, where it counts down the new message.
     - high
     - Reopen guard in the contract, derived from the top's longest event residence. Verify results are checked
       against ``msg_tag``, and the first result of a packet decides.
     - bench ``reuse`` (duplicate in the last cycle under full contention, reopen at exactly the guard), the bench's
       guard assertion, message model
     - covered: bench ``reuse`` passes; the message model fails without the guard
   * - R3
     - The first two events of a reused context back to back. The second reads the old all-ones word, and ORing the
       forwarded word into it marks a packet as seen, so the connection stalls.
     - medium
     - The forwarded word replaces the SRAM word.
     - bench ``reuse`` (both pipelines, old word all ones)
     - covered: bench ``reuse`` passes; the pipeline model fails with the word ORed in
   * - R4
     - Out-of-contract traffic completes a message without all its packets (``pkt`` past ``last_pkt``), or a duplicate
       open links a context behind itself.
     - medium
     - Per-context ``open``, ``conn``, ``last_pkt`` and ``msg_tag`` flops. Offending events and opens are dropped and
       counted.
     - bench ``errors`` (one case per error, counters read over the ring)
     - covered: bench ``errors`` passes
   * - R5
     - A frame sent in the first ring cycle after ``ring_rst_n`` is dropped, a ring read of a core register hangs during
       a core reset, and a ready stays high in the cycle in which reset asserts.
     - medium
     - ``ring_in_ready``, ring reset passed hop by hop, ``CORE_RESET`` answers, and every ready forced low by its
       level's reset synchronizer.
     - bench ``reset_core`` and ``reset_ring`` (each reset alone in mid-traffic, an access in the first cycle after it
       ends, a ring read during a core reset)
     - covered: bench ``reset_core`` and ``reset_ring`` pass
   * - R6
     - Idle traffic during reset keeps clock gates closed, so gated flops keep random values and a never-opened context
       commits.
     - medium
     - Every clock-gate enable includes the synchronous reset.
     - sign-off gate-level runs from random and all-ones starts, four-state simulation after reset
     - closed: gatesim passes from every start once the bench drops the resets after time 0 (runs/007); the four-state check passes on the RTL of both levels and on both levels' A0 and B0 sign-off netlists (runs/201, and release run 305 for both revisions' netlists)
   * - R7
     - A poisoned message waits at the poison merge while a later completion of its connection leaves first.
     - low
     - Order is kept per connection within each port only, and every record carries ``msg_seq``.
     - bench ``poison`` (scoreboard per port, poison port held not ready)
     - covered: bench ``poison`` passes
   * - R8
     - ``place*_ready`` at the north edge would launch about 360 ps late once the top is balanced to the slices.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers, which stay within the sign-off skew window.
     - top sign-off timing in ``func``, port items for ``place*``
     - covered in A0: the top's sign-off (runs/112, again in release run 305) passes the port items, with port skew 43.5 ps at SS against the 55.6 ps window and the ``place*`` inputs at setup +9.1 ps at worst (``place2_valid``). In B0 the top's sign-off of its fourth attempt (runs/307) passes the port items, with port skew 45.5 ps and setup +8.6 ps at worst
   * - R9
     - A0 nets between 100 and 150 ps, one in twenty in a slice, spend B0's 1,300 changes before any hold buffer.
     - high
     - A0's repair aims at 100 ps where that costs little, and its limit stays 150 ps. B0's candidates are counted from
       A0's reports first.
     - run record of A0's transition spread and hold endpoints at 10 ps, per level, before B0
     - covered: both levels are counted, the slice on its routed A0 (runs/207) and the top on the routed top of runs/107; the top was not counted again on run 112
   * - R10
     - The commit loop through the 128-way round robin comes to about 1,113 ps at SS in RVT before wires.
     - medium
     - Chained commits from a registered ``next`` pointer, the round robin only restarts chains, ``conn`` in flops,
       LVT or SLVT within the 25% cap.
     - placed slice timing at SS, bench ``workload`` with one-packet messages on one connection
     - covered at placement and after the slice's tree (runs/003, runs/005); bench ``workload`` gives one commit per cycle
   * - R11
     - A top chain shifts from ``ring_clk`` flops into a slice's ``clk`` flops with no lockup latch.
     - low
     - A lockup latch at every change of clock tree, and the top's ``ring_clk`` flops at the end of their chain.
     - scan shift simulation through every chain, sign-off hold in ``shift`` at the fast corner
     - covered: the chains of both levels shift correctly on the final netlists of A0 and B0 (release run 305), and sign-off hold in ``shift`` at FF is +8.5 ps in the slice and +9.3 ps at the top in A0, and +5.7 ps and +8.6 ps in B0 with 10 ps of uncertainty (runs/306 and 307); the scan shift simulation passes again on B0's fourth attempt
   * - S1
     - After ``rst_n`` alone, with a one-packet message of connection 3 in context 5, the upstream reopens context 5 and
       the old ack (conn 3, ctx 5, pkt 0) completes the new message before its payload is placed.
     - high
     - The contract's reset rule (*Lyndon-CSB interface*, "The upstream contract", rule 4).
     - bench ``reset_core`` keeps the rule and checks the outcome, message model shows the case without the rule
     - covered: bench ``reset_core`` passes; the message model fails without the rule
   * - S2
     - One busy connection chains commits for good while another connection's head is ready and ``cmpl`` is ready every
       second cycle.
     - medium
     - After 8 successive chained commits while another head is ready, the round robin picks.
     - bench ``fairness``
     - covered: bench ``fairness`` passes; the message model fails without the limit
   * - S3
     - The balanced top tree leaves too little of the 354 ps for ``place*_ready`` if timed from the clock port, and
       inputs with 0 ps minimum delay need hold delay for the latency.
     - medium
     - Budgets count from the mean clock arrival (R8). The north registers must stay in the skew window and meet hold
       at the fast corner, which is open until the top's tree is built.
     - top sign-off timing in ``func``, port items for ``place*``, both corners
     - covered in A0: the top's sign-off (runs/112, again in release run 305) reads the ``place*`` inputs at setup +9.1 ps at SS and hold +11.0 ps at FF, and flat timing, whose budgets count from the mean over the slices' registers too, reads their hold at +3.9 ps. Covered in B0 by its fourth attempt (runs/307): the top's sign-off passes slack and transition, the ``place*`` inputs read setup +8.6 ps at SS and their port nets stay under 100 ps, and flat timing reads setup +6.4 ps and hold +4.1 ps with 10 ps of uncertainty. The north skid registers' clock lies 49 to 51 ps before the budget's reference at SS (``scripts/probes/north_paths.tcl``)
   * - S4
     - A0 repaired to 0 to 5 ps of hold slack, with 7,000 scan flops a slice, needs more than the 1,300 changes that B0
       allows.
     - high
     - A0 is timed with 10 ps hold uncertainty and 100 ps transition before the freeze and repaired until the expected
       B0 changes fit in 5% per level with margin.
     - run record of A0's counts per level before the freeze
     - covered except for one tool row: B0 fits the budget with the sign-off's count of the slice at 835 (3.16%,
       fifth attempt, runs/309) and the top at 1,214 (4.72%, sixth attempt, runs/310), meets setup and hold at both
       levels and in flat timing, and holds every signal pin under 100 ps in both levels' sign-offs and in flat
       timing. Hold buffers stay under 2.1% of cell area. The slice's sign-off stays open on its frozen gated clock
       pins (a ``tool:`` row in ``signoff/pending``; its stand-in reads every clock pin at most 145.9 ps against A0's
       150 ps), and the top's levels check follows from it
   * - S5
     - The top's IR analysis leaves out the slices' current, 8 x (4 x 2.0 + 0.8) = 70.4 mW of SRAM power and about
       208,000 slice cells.
     - medium
     - Each slice's total power, SRAMs included, from the sustained workload, applied at its M6 supply pins and recorded
       in the top's power settings.
     - ``ir`` item of the top's sign-off run
     - covered: the top's sign-off takes each slice's own workload power (326.5 of 336.7 mW) and reads 0.83% (5.82 mV)
       against the top's 1.5% share (runs/112, again in release run 305; B0 0.83%), after the slice grid's halo was cut (runs/108; 10.06% in runs/107)
