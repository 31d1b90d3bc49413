204 Flat timing across the hierarchy
====================================

Sign-off times the top with the slice's Liberty view, so paths inside the slices and the balance of the top's tree
against the slices' latency are seen only in a flat run. ``checks/flat_timing.tcl`` runs OpenSTA once for each mode
(``func``, ``shift``) and corner (slow, fast) in a session of its own. Each session reads the kit's Liberty of every
cell group in RVT, LVT and SLVT (SS or FF) and the typical register-file Liberty, reads the slice's and the top's
netlists, links ``csb_top``, reads the top's SPEF and the slice's SPEF once for each of ``u_slice0`` to ``u_slice7``
(``read_spef -path``), and sources ``constraints/csb_top.sdc`` with ``SIGNOFF_MODE`` set and the clocks propagated. The
register files also get the 10% derate that the slice's SDC gives them. It prints setup and hold WNS and TNS per
mode and corner, writes the five worst paths of each group, and fails on missing parasitics or any negative slack.

The inputs default to the sign-off run folders (``layout/final.v`` and ``parasitics/slow.spef`` and ``fast.spef`` of
``build/signoff/csb_top`` and ``build/signoff/csb_slice``). Neither level has been routed and extracted yet, so the
check cannot pass now. With no run folders it stops at once:

.. code-block:: text

   flat_timing: FAIL: missing build/signoff/csb_top/layout/final.v

To see how far it runs, it was given the netlists written from the top's ``3_place.odb`` and the slice's ``4_cts.odb``
and no parasitics. All four sessions ran (9 min 19 s in all, one core) and the script exited 1:

.. code-block:: text

   flat_timing: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   flat_timing: func   slow   -3631.7 ps -96943716.9 ps  -2776.4 ps -92125134.0 ps
   flat_timing: func   fast    -829.5 ps -7009286.0 ps   -986.1 ps -32533760.5 ps
   flat_timing: shift  slow   -1061.2 ps   -18772.6 ps  -2558.4 ps -28558914.0 ps
   flat_timing: shift  fast     564.2 ps        0.0 ps   -902.9 ps -9716513.9 ps
   flat_timing: FAIL: func slow: parasitics missing (build/top/none/slow.spef,build/slice/none/slow.spef), figures are without wires

These figures say nothing about the design. The placed top has no clock tree yet, so its ``clk`` port drives every top
flop and every slice's tree directly, and the propagated clock reaches the top's flops 4 to 6 ns late with a slew to
match. The worst hold path, for example, runs from ``verify0_data[0]`` into ``u_ingress.g_verify[0].u_skid`` with a
1,458 ps library hold time from that slew.

Not run: flat timing on the routed, extracted levels, which is the check itself. Note also that the port budgets of
``csb_top.sdc`` count from the mean clock arrival at the port registers, and in this flat session the input delay of
``verify0_data[0]`` was referred to a slice register's clock pin (``u_slice0/u_order.g_context[10].next_q[0]``). A
flat run may therefore time the ports against other pins than the top's own sign-off does, and its port paths must be
read with that in mind.
