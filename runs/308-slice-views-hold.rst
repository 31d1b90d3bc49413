308 Slice views against flat timing: why the views read hold better
====================================================================

The slice's timing views read hold at FF 7 to 10 ps better than flat timing on the slice inputs and up to 57 ps better
on the readys that leave the slices (runs/304, ``make boundary-classes``). The probes in ``scripts/probes/view_hold``
(OpenSTA 3.1.0, one corner a session) were run on copies of runs/304's B0 sign-off folders and views, and reproduce
runs/304's B0 view and flat figures to the hundredth of a ps. They time the top in ``func`` on the views as written,
flat, and on three rewritten fast views, each with one more cause taken out.

The extraction is not a cause: the ORFS report's ``6_final.spef`` that the views read and the sign-off's ``FF.spef``
differ only in their date line, and a view rewritten from the sign-off's extraction equals the B0 view in every arc.
Three properties of the views are:

- the view constraints keep the slice SDC's ``set_load 10`` on every output, so each clock-to-output table already
  holds 10 fF (``verify_ready`` rise at 1.44 fF: 294.56 ps with it, 279.30 ps without);
- ``write_timing_model`` writes one clock-to-output table per arc from the longest arrival, which the top's hold check
  uses too; the readys are a NOR of ``ready_q`` and the reset synchronizer, and at FF the ``ready_q`` branch arrives
  48.3 ps (``place_ready``) and 49.0 ps (``verify_ready``) after the synchronizer's;
- ``write_timing_model`` sets the session's derates aside, so the hold checks of the view carry none of flat timing's
  5% on the slice's capture clock tree and input logic (7.2 to 8.3 ps per input).

The table by class is in *Lyndon-CSB integration notes*, "Slice views against flat timing". What is left after all
three is -3.5 to +2.5 ps, from the ideal pin slews while a view is written, and 6.0 ps on scan in, of which 5.7 ps is
the top's input budget reference moving when the slices' registers are counted flat. Keeping ``set_driving_cell``
while writing the view is no answer: it also lands on ``clk`` and adds 18.7 ps to every clock-to-output arc.

A fast view written without the output load, with each clock-to-output table shifted to the shortest arrival and each
hold check to its derated margin, read within -3.5 to +2.5 ps of flat on every class and met hold everywhere at 10 ps,
but it read setup at FF 5 to 46 ps optimistic on the slice outputs. The views were not changed: they are written by A0's
flow script, which stays as released, and flat timing is the check of hold across the hierarchy. The slow and typical
views, setup at SS, A0 and a view written in OpenROAD were not probed.

The same probes were run again on the fourth attempt's sign-offs and views (runs/306 and 307, inputs linked from
``build/``, 4 min 33 s): every class's difference and each cause's share came out within 0.6 ps of runs/304's (scan in
+14.68 ps against +14.13 ps, the rest within 0.01 ps), and the integration notes give that table.
