Lyndon-CSB protocol models
==========================

The ordering and replay rules of the block were model-checked before ``csb_order`` and ``csb_commit`` were written,
in two small Murphi models. ``model/csb_messages.m`` follows whole messages between the upstream, the top and one
slice, and ``model/csb_pipeline.m`` follows one slice edge by edge with every flop and SRAM that the rules touch.
``model/run.sh`` (``make model``) builds both with Rumur, runs them into ``build/model/``, and also runs deliberately
broken variants, each of which must stop on its own error. The models run outside CI.

Message model
-------------

The upstream allocates contexts, opens messages and presents verify results and placement acks. It may present any
event of an open message at any time, with either status and as many duplicates as it likes, until the message's record
has left its port. The top is a buffer in which one event can wait for any length of time, so an event accepted before a
record leaves can reach the slice after a reopen. An open takes the fixed-latency path and reaches the slice at once. The
slice keeps its contexts, the connection lists, the connection ``poison`` flops and the commit, and the two output ports
are FIFOs. A core reset clears the slice, the top and the ports. The messages that were open become lost, and the upstream
may still present their events until it withdraws them.

Each event carries the generation of its message on its context as a label, which the slice never reads. When an event
of another message sets a bit of a context, the context is marked, so the data check does not rest on the slice's own
bookkeeping. The ``msg_tag`` check is left open: a verify result of another message of the same connection may pass it
or be dropped, and both are explored. The reopen guard therefore has to protect verify results as well as acks.

The size is 2 connections, 2 contexts and one packet per message, with at most one core reset in a trace. The run that
checks the commit pick uses 3 contexts, because a connection needs two messages in flight to keep a chain going while
another connection's head waits. Constants select the contract rules (``GUARD_RULE`` for the guard of rule 1,
``RESET_RULE`` for rule 4 of *Lyndon-CSB interface*, "The upstream contract"), the chain limit (``LIMIT_CHAINS``) and the
pick. With ``PICK_RULE`` at 0 a commit may take any ready head, which covers every arbitration for the safety and
deadlock checks. At 1 it takes the registered successor first, then the round robin, with the chain limit of 8.

The model leaves out the connection table (sequence check and counters), the drop counters, the packet range check (one
packet), the depth of the FIFOs (a port holds a record of every context) and the merges in the top (a port is one FIFO).
It has no clock, so a chain survives idle periods, which allows more chaining than the slice does.

Pipeline model
--------------

The model is one slice, one rule firing per clock edge. It holds the context flops (``open``, ``conn``, ``last_pkt``,
both counts, both ``fresh``, one ``poisoned`` flop per pipeline for reason bits 0 and 1, ``head``, ``has_next`` and
``next``), the connection flops (``tail``, ``busy``, ``poison``, ``valid``), the two bitmap SRAMs, the descriptor SRAM and
the connection table, S1 to S3 of both event pipelines, the commit pick with its registered successor and round-robin
pointer, and the decision stage after the pick, in which the descriptor and the table word arrive. Every SRAM returns the
old word when it is read and written at one address in one cycle.

The bypasses are those of *Lyndon-CSB design specification*, "Event pipeline" and "Four one-cycle loops", and no
others:

- S2 takes the word of the event in S3 when both are on one context, else zero while ``fresh`` is set, else the SRAM word.
- S3 decrements the count flop, and the commit pick reads it at the next edge.
- The pick takes the registered successor of the last commit if it is ready, else the round robin picks.
- A link and an unlink of one connection in one cycle make the new context head at once.
- The decision stage reads and writes the connection's ``poison`` and ``valid`` flops, with ``restart`` clearing
  ``poison`` before the decision, and takes the table word written at the last edge when it is for the same connection.

The only stall is a ring capture of ``CONN_SELECT``, which takes the table's read port for one cycle, in which no commit
is picked. The captured table word arrives in the next cycle and takes the same forward as a commit, and the
connection's flops are read in that cycle too.

SRAM words after reset are left undefined, and Rumur stops on any read of one, so the specified design is shown never to
use a word that it has not written. The broken variants start from all-ones bitmap words and from every table word
instead. A cycle carries one open, or up to one event for each pipeline, or a ring capture. An open is applied at the
edge that accepts it, so an event in S1 in that cycle is checked against the context as it was before the open. The
upstream stops presenting events of a message when its record leaves, at the edge after the decision stage, and reopens
a context once none of its events is in S2 or S3. That is what the reopen guard gives the slice.

Every run uses 2 contexts. The whole traffic mix at once does not finish within five minutes, so ``model/run.sh`` checks
four cuts:

.. list-table::
   :header-rows: 1

   * - run
     - connections
     - packets
     - placement pipeline
     - traffic
   * - ``pipeline-events``
     - 1
     - 2 in every message
     - as the verify pipeline
     - duplicate verify results, one pipeline per cycle
   * - ``pipeline-results``
     - 1
     - 1
     - an ack counts down at once
     - duplicate and failed verify results, failed acks, ``restart``
   * - ``pipeline-commit``
     - 2
     - 1
     - an ack counts down at once
     - failed verify results, ``restart``, ring captures of connection 0
   * - ``pipeline-sequence``
     - 1
     - 1
     - an ack counts down at once
     - as ``pipeline-commit``, with sequence gaps

Together they contain back-to-back events on one context in both pipelines, a link and an unlink of one connection in
one cycle, and back-to-back commits on one connection, each with its neighbours. The model leaves out the ``conn`` and
``msg_tag`` checks of S1 (the message model has them), the output register, completion FIFO, poison queue and port
back-pressure (a record leaves at the edge after the decision stage), the chain limit (it needs a third context, and the
message model has it) and ``msg_seq`` beyond its low bit. A cycle never carries a verify result and an ack together:
the two pipelines share no flop and each has its own ``poisoned`` flop, and allowing both in ``pipeline-results`` took
88 s, which would take the pipeline runs past five minutes.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - ownership
     - An open context belongs to the message that the upstream holds on it. An open never names an open context. A
       record at a port belongs to the message that the upstream holds on its context.
     - An open context belongs to the upstream's message. An open never names an open context or one with events in
       S2 or S3.
   * - data
     - No count is taken down by an event of another message. The connection ``poison`` equals a reference that applies
       poison and ``restart`` in commit order.
     - Checked against a reference that records the packets seen per message and pipeline, first result deciding: a
       record leaves only when every packet has been verified and placed, reason bits 0 and 1 are the first results,
       bit 2 is the reference connection poison after ``restart``, and ``seq_gap`` equals the reference. A ring capture
       shows every commit picked before it. No count goes below zero, and no unwritten SRAM word is read.
   * - order
     - Each commit is the oldest open message of its connection, by a relation kept apart from the lists. A busy
       connection has one head.
     - The same.
   * - deadlock
     - From every reachable state, a state with no open context can be reached (Rumur ``liveness``). With the specified
       pick, a ready head is passed over by at most 8 + ``CONTEXTS`` - 1 commits of the other connection.
     - A head whose events have all been accepted is picked at most 4 edges after its last event entered S1, not
       counting cycles in which another context commits or a ring capture takes the port.

Runs
----

The figures come from one run of ``model/run.sh`` with Rumur 2025.02.02 on a shared 15-core machine. Rumur's C output is
built with ``cc -O2 -mcx16`` and runs on 2 threads. A broken variant runs on one thread, so that the breadth-first search
gives its shortest trace, and it passes when it stops on the error named. The constants are overrides of the committed
files, in which every rule is as specified and all traffic is on.

.. list-table::
   :header-rows: 1

   * - run
     - constants
     - states
     - rules fired
     - seconds
     - result
   * - ``messages-main``
     - ``CONTEXTS=2 PICK_RULE=0``
     - 703,568
     - 2,134,416
     - 10
     - no error
   * - ``messages-chains``
     - ``FAILURES=0 DUPLICATES=0 RESTARTS=0 MAX_RESETS=0``
     - 1,529,688
     - 3,780,768
     - 30
     - no error
   * - ``messages-no-guard``
     - main, ``MAX_RESETS=0 GUARD_RULE=0``
     - 42,823
     - 82,910
     - 0
     - stops as expected
   * - ``messages-no-reset-rule``
     - main, ``RESET_RULE=0``
     - 48,458
     - 86,617
     - 1
     - stops as expected
   * - ``messages-unlimited-chains``
     - chains, ``LIMIT_CHAINS=0``
     - 1,407,346
     - 3,445,507
     - 25
     - stops as expected
   * - ``pipeline-events``
     - events cut
     - 915,731
     - 6,115,921
     - 34
     - no error
   * - ``pipeline-results``
     - results cut
     - 1,019,221
     - 6,184,977
     - 32
     - no error
   * - ``pipeline-commit``
     - commit cut
     - 1,376,606
     - 4,771,676
     - 25
     - no error
   * - ``pipeline-sequence``
     - sequence cut
     - 285,098
     - 1,002,532
     - 5
     - no error
   * - ``pipeline-bitmap-or``
     - events cut, ``PLACE_PIPELINE=0 BROKEN=1``
     - 455,658
     - 1,529,928
     - 16
     - stops as expected
   * - ``pipeline-bitmap-no-forward``
     - events cut, ``PLACE_PIPELINE=0 BROKEN=2``
     - 216,332
     - 495,876
     - 5
     - stops as expected
   * - ``pipeline-poison-in-table``
     - commit cut, ``BROKEN=3 UNWRITTEN_VALID=0 RING_CAPTURES=0``
     - 67,534
     - 128,238
     - 1
     - stops as expected
   * - ``pipeline-unwritten-table``
     - commit cut, ``BROKEN=3 RING_CAPTURES=0``
     - 93,512
     - 157,288
     - 2
     - stops as expected
   * - ``pipeline-table-no-forward``
     - commit cut, ``BROKEN=4``
     - 207,504
     - 569,760
     - 6
     - stops as expected
   * - ``pipeline-link-no-bypass``
     - events cut, ``PLACE_PIPELINE=0 BROKEN=5``
     - 55,093
     - 116,346
     - 1
     - stops as expected
   * - ``pipeline-capture-no-forward``
     - sequence cut, ``BROKEN=6``
     - 184,481
     - 507,913
     - 5
     - stops as expected

The message model's runs took 92 s and the pipeline model's 239 s, builds included, with the machine's load average
near 8. The exact constants of each cut are in ``model/run.sh``.

What the models found
---------------------

With the rules as specified, both models pass every check. Each broken variant stops on its error with a trace that
repeats a finding of the design review, so the models would have found them:

.. list-table::
   :header-rows: 1

   * - variant
     - error
     - shortest trace
     - review
   * - ``messages-no-guard`` (reopen at once)
     - a count taken down by another message
     - A duplicate ack waits in the top while the message completes and its record leaves. The context is reopened on
       the same connection, the old ack counts the new message's packet as placed, and the new message completes after
       its own verify result alone.
     - R2
   * - ``messages-no-reset-rule`` (contract rules 1 to 3 only)
     - a count taken down by another message
     - A message is open when ``rst_n`` is asserted. Its context is reopened right after the reset for the same
       connection. An old ack and an old verify result of the lost message (same ``msg_tag``) reach the new message,
       which completes with no event of its own.
     - S1
   * - ``messages-unlimited-chains`` (no chain limit)
     - bounded wait
     - Connection 0 alternates two contexts, each reopened and completed before its predecessor commits, while the head
       of connection 1 is ready. Eleven commits of connection 0 pass it over.
     - S2
   * - ``pipeline-bitmap-or`` (forward ORed into the SRAM word)
     - deadlock
     - The first two verify results of a two-packet message arrive back to back after reset, with the old word all ones.
       Packet 1 reads the old word, the OR marks it as seen, and the verify count stays at 1.
     - R3
   * - ``pipeline-bitmap-no-forward``
     - count below zero
     - Packet 1 and a duplicate of it arrive back to back. The duplicate reads the word without packet 1's bit and
       counts again.
     - R3
   * - ``pipeline-poison-in-table`` (poison and valid in the table word)
     - connection poison differs
     - Two one-packet messages of one connection, the first with a failed tag, become ready together and commit back to
       back. The second reads the table before the first one's write and leaves as a completion.
     - R1
   * - ``pipeline-unwritten-table`` (as above, any word after reset)
     - connection poison differs
     - The first commit after reset reads an unwritten word that claims to be valid and poisoned, and a good message
       leaves as a poison notice.
     - R1
   * - ``pipeline-table-no-forward``
     - ``seq_gap`` differs
     - Messages 0 and 1 of one connection commit back to back. The second reads the expected ``msg_seq`` from before
       the first one's write and flags a gap.
     - R1
   * - ``pipeline-link-no-bypass`` (link behind a committing tail)
     - one head per busy connection
     - An open joins connection 0 in the cycle in which its only message commits. The new context is linked behind the
       leaving one and never becomes head.
     - none
   * - ``pipeline-capture-no-forward``
     - a capture misses a commit
     - A commit is picked in the cycle before a ``CONN_SELECT`` capture of its connection. The capture reads the table
       at the edge at which that commit writes it and shows the connection without it.
     - none

Writing the models also showed these gaps in the specification, reported for *Lyndon-CSB interface*:

- Rule 1 of the contract calls a context free when it has not been opened since the last core reset. On its own that
  allows the reset trace above. Rule 4 holds, and the interface should say that it overrides rule 1 for a context of a
  lost message.
- "Where requests meet" drops an event for a context "in the cycle in which it commits, or later" as not open. In the
  planned pipeline, S1 checks the flops as they are before the pick's edge, so an event whose S1 falls in the pick cycle,
  or which passed S1 earlier, counts as a duplicate. Only ``DUPLICATES`` and ``DROP_NOT_OPEN`` differ, and the testbench
  already accepts either. The interface should name the stage.
- The interface counts 8 successive commits of one connection, and *Lyndon-CSB design specification* 8 successive
  chained commits, which is one more commit. The model follows the interface.
- The interface promises a bounded wait without the bound. With two connections the model gives 8 + ``CONTEXTS`` - 1
  commits of the other connection, and 9 fails at 3 contexts. With more connections each round-robin pick can start a
  new run of 8, and that case is not checked.
- Reason bit 0 reads "a verify result of this message had ``tag_ok`` = 0". Since the first result decides, a failed
  duplicate after a good result sets nothing, and the table should say "the first verify result of a packet". The same
  holds for bit 1.

Decisions
---------

Each of these choices was needed to write the models, and each is a rule that the specification must state.

1. The reopen guard covers verify results as well as acks. The ``msg_tag`` check is a second line only, because a
   stale result can carry a matching tag (4 bits wrap every 16 messages, and a message reopened after a reset can keep
   its ``msg_seq``).
2. The reset rule applies per context, as rule 4 states it. No hold on all reopens is needed, because a stale event can
   only reach its own context.
3. A core reset clears every connection's ``poison`` and ``valid``, so the first message of a connection after a reset
   inherits no poison and has no ``seq_gap``.
4. ``poisoned`` is one flop per pipeline (reason bits 0 and 1), so a failed tag and a failed placement in one cycle need
   no shared write.
5. The decision is taken in the stage after the pick, where the descriptor's ``restart`` and the table word arrive.
   That stage reads and writes the connection's ``poison`` and ``valid`` flops, one commit per cycle, so back-to-back
   commits of one connection see each other without a forward. The table forward compares the connection and carries
   only the word written at the last edge.
6. The bitmap forward comes only from the event in S3 on the same context, and it replaces the SRAM word. The zero of
   ``fresh`` applies only without a hit. Every event that passes S1 writes its word back, duplicates included.
7. S1 checks an event against the flops as they are before the edge, so an open or a commit pick in the same cycle does
   not affect it.
8. In the slice, the reopen guard means that a reopened context has no event left in S2 or S3 when its open arrives. An
   event still in S1 in that cycle is dropped as not open.
9. A head whose last event entered S1 at edge k is picked at edge k + 4 when no other commit or ring capture takes a
   cycle, so the slice spends 4 of the specification's 14 cycles on it.
10. The chain limit counts the commits of one connection, the round-robin pick that starts the run included, while a
    head of another connection is ready. The count restarts when a commit finds no other head ready or another
    connection commits. The round-robin pointer moves past each context that it picks and does not move on chained
    commits.
11. The registered successor is valid only in the cycle after its predecessor's commit. An idle cycle or a ring capture
    ends the chain, and the round robin restarts it.
12. A ring capture takes the table word with the same forward as a commit and reads the connection's flops in the cycle
    in which that word arrives. That is how "the captured state includes every commit picked before it" holds for a
    commit picked in the cycle just before the capture.

Cases for the bench
-------------------

Each counterexample above becomes a directed case. Connection and context numbers are examples in slice 0, and
``REOPEN_GUARD`` is 16. Streams named are otherwise idle unless the case asks for contention.

1. Duplicate against a reopen (run ``reuse``, R2). Open (conn 5, ctx 3, ``last_pkt`` 0, ``msg_seq`` 10). Send its ack on
   ``place0`` and its verify result (``tag_ok`` 1, ``msg_tag`` 10) on ``verify0``. Hold ``place1`` to ``place3`` busy
   with acks of other contexts of slice 0 and present a duplicate ack (5, 3, 0) on ``place1`` so that it is accepted in
   the cycle before the completion leaves. Reopen (5, 3, 0, ``msg_seq`` 11) exactly 16 cycles after the completion's
   transfer and send only its verify result. Expect no completion for ``msg_seq`` 11 until its own ack is sent, then
   one completion, and ``DROP_NOT_OPEN`` one higher.
2. Ack of a lost message (run ``reset_core``, S1). Open (conn 3, ctx 5, ``last_pkt`` 0, ``msg_seq`` 7) and have its
   verify result accepted. Present its ack on ``place0`` and keep it valid while ``rst_n`` is asserted for a few cycles.
   After the reset the ack is accepted. Reopen (3, 5, 0, ``msg_seq`` 7) 16 cycles after that acceptance, then send its
   verify result and ack. Expect ``DROP_NOT_OPEN`` to count the old ack, no record before the new ack, and exactly one
   completion (3, 5, ``msg_seq`` 7). The bench's contract check must flag a reopen any earlier.
3. Chain against a waiting head (run ``fairness``, S2). Open A1 to A11 on conn 5 in contexts 0 and 2 to 11 (one
   packet each) and B1 on conn 6 in context 1. Complete every event of A2 to A11, then A1's, and B1's in the cycle after
   A1's. Keep ``cmpl0`` ready. Expect A1, then at most 8 successive completions of conn 5 while B1 is ready, then B1
   (the round robin starts after context 0), then the rest of conn 5. A second pass has ``cmpl0`` ready every second
   cycle.
4. First two events back to back (run ``reuse``, R3). Let conn 5, ctx 9 carry a 64-packet message, then reopen it with
   ``last_pkt`` 1. Send verify results for packets 0 and 1 on ``verify0`` in consecutive cycles, then the two acks on
   ``place0`` in consecutive cycles. Expect the completion within 14 cycles of the last ack. Repeat with the acks first,
   and as the first message after reset in the gate-level runs from an all-ones start.
5. Duplicate right behind its packet (run ``b2b``, R3). Open (5, 9, ``last_pkt`` 1). Send verify results for packet 1
   and a duplicate of it in consecutive cycles, then both acks. Expect no completion until packet 0's verify result is
   sent, ``VERIFY_NEW`` 2 and ``DUPLICATES`` 1 once it is. Repeat in the placement pipeline.
6. Poisoned then good (run ``b2b``, R1). Open (5, 0, 0, ``msg_seq`` 0) and (5, 1, 0, ``msg_seq`` 1). Send the verify
   result of ctx 0 with ``tag_ok`` 0 and of ctx 1 with ``tag_ok`` 1, then the acks of ctx 0 and ctx 1 in consecutive
   cycles so that both commit back to back. Expect a poison notice for ``msg_seq`` 0 with reason ``3'b001`` and one for
   ``msg_seq`` 1 with reason ``3'b100``, and no completion. Repeat with a third message, ctx 1 opened with
   ``restart``: expect the poison notice for 0, then completions for 1 (flag ``restart``) and 2.
7. Two commits on a new connection after reset (run ``b2b`` and ``reset_core``, R1). Right after ``rst_n`` rises, open
   (5, 0, 0, ``msg_seq`` 1) without ``restart`` and (5, 1, 0, ``msg_seq`` 2), and complete both so that they commit back
   to back. Expect ``seq_gap`` 0 on both, and ``CONN_STATE`` valid with ``CONN_EXPECTED`` 3 afterwards.
8. Sequence check back to back (run ``b2b``, R1). On conn 5, ``msg_seq`` 0 and 1 commit back to back: expect
   ``seq_gap`` 0 on the second. Then ``msg_seq`` 5 and 6: expect ``seq_gap`` 1 on 5 and 0 on 6. Then commits of conn 5,
   conn 6 and conn 5 in consecutive cycles: expect each connection's own sequence.
9. Link in the cycle of the tail's commit (run ``b2b``). Conn 5 has one message in ctx 0. After its last ack, open
   (5, 1, 0) at each offset from 2 cycles before to 8 cycles after that ack, one case each, so that one offset meets
   ctx 0's commit in the slice. Then send ctx 1's events. Expect ctx 1's completion in every case within 14 cycles of
   its last event.
10. Capture right behind a commit (run ``ring``). Keep one-packet messages of conn 5 committing back to back in slice 0,
    and write ``CONN_SELECT`` = 5 at a range of offsets, so that one capture falls in the cycle after a commit pick.
    Expect ``CONN_COMPLETIONS`` and ``CONN_EXPECTED`` to match a prefix of conn 5's records that holds every record
    which left before the write was sent and none which left after it was answered, and no record lost or reordered by
    the cycle that the capture takes.
