207 B0 precount of the slice
============================

Before any ECO work, ``scripts/eco_precount.tcl`` counted what B0's tighter limits would touch on the routed A0 slice
(the final database of run 007, with the SS and FF parasitics of sign-off run 014, both corners loaded one SPEF each):

.. code-block:: text

   precount: 26407 instances without fill, taps and macros, 5% budget 1320
   precount: transition at SS above 150 ps: 0 pins on 0 nets
   precount: transition at SS above 100 ps: 1982 pins on 292 nets
   precount: nets between 100 and 150 ps: 292, 22.1% of the budget
   precount: hold endpoints under 10 ps of slack with 5 ps uncertainty: 15 (worst 8.490624 ps)
   precount: hold endpoints failing with 10 ps uncertainty: 0 (worst  ps), 0.0% of the budget
   precount: slew nets and failing hold endpoints together: 22.1% of the budget

If every net over 100 ps takes one buffer or one resize, the slice's B0 needs about 22% of its 5% allowance, and its
hold repair to a 12 ps margin already covers the 10 ps uncertainty. The count takes the flow's SDC, in which
``scan_en`` is free, so one hold count covers the functional and the shift paths. The top has not been counted, since it
is not routed (``b0_precount`` stays in the pending list).
