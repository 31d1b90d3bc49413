Runs
====

Each row is a run that decided something; its record is the file named in the first column. Setup is at SS and hold at
FF. Placement-stage figures use ideal clocks and placement parasitics. Every figure through a register file rests on its
typical-only Liberty with a 10% derate, so it is an estimate. A dash is a figure that the run did not produce.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - 001
     - slice
     - synthesis, ``CONTEXTS`` 64 to 128 (hierarchical)
     - -
     - -
     - -
     - -
     - -
     - 39,658 cells and 6,580 um2 at 128; 26,054 cells at 67
   * - 002
     - slice
     - detailed placement, hierarchical against flat synthesis
     - -166.2 / -69.1 ps
     - -2,328.7 / -1,045.6 ps
     - -
     - -
     - -
     - 26,054 / 22,580 cells
   * - 003
     - slice
     - detailed placement, three RTL versions
     - +38.3 ps
     - 0
     - +1.7 ps (unrepaired)
     - -
     - -
     - 52.0% starting utilization
   * - 004
     - slice
     - floorplan check on a good and a damaged database
     - -
     - -
     - -
     - -
     - -
     - -
   * - 005
     - slice
     - clock tree, five tree structures (005e kept)
     - -1.3 ps (005e)
     - -1.7 ps
     - +9.7 ps
     - -
     - -
     - 4,157 um2, 25,931 cells, 1,525 hold buffers
   * - 006
     - slice
     - global route (stock tree: overflow not removed), detailed route, GDS
     - -20.1 ps (006c, signed off), +29.6 ps (006d, global routes)
     - -97.2 ps (006c)
     - met (006c)
     - 0
     - 0 router markers (006c)
     - 4,204 um2, 26,363 cells, 1,639 hold buffers (006d)
   * - 007
     - slice
     - full sign-off of the routed slice, gatesim fix, rebuild from ``ed037f7``
     - +19.9 ps
     - 0
     - +8.5 ps
     - 0
     - 0 (DRC and router)
     - 4,301 um2, 26,407 cells, 66.1%
   * - 101
     - top
     - floorplan on stand-in and real slice views
     - -
     - -
     - -
     - -
     - -
     - 505.864 x 252.360 um
   * - 102
     - top
     - detailed placement on the slice's placed views
     - -0.7 ps
     - -0.7 ps
     - -
     - -
     - -
     - 12,946 cells, 3,220 um2
   * - 103
     - top
     - clock tree on the slice's clock-tree views
     - -117.9 ps (placed)
     - -747.9 ps
     - +54.3 ps (placed)
     - -
     - -
     - -
   * - 104
     - top
     - global route, two attempts, not converged
     - -44.8 ps (after the tree)
     - -243.8 ps
     - -0.4 ps
     - 1,786 gcells
     - -
     - 32,772 cells, 3,565 um2
   * - 105
     - both
     - detailed placement from a clean clone, commit ``8558511``
     - slice +3.1 ps, top -2.3 ps
     - top -2.3 ps
     - top +59.5 ps
     - -
     - -
     - -
   * - 106
     - top
     - 10 um north margin, own clock branch for the north port registers, global route
     - -1.9 ps (after the tree)
     - -4.3 ps
     - +10.0 ps (tree repair)
     - 0
     - -
     - -
   * - 107
     - top
     - full sign-off of the routed top, rebuilt from ``1bd5110``; IR fix probed after the tree
     - -62.7 ps
     - -534.5 ps
     - -2.5 ps
     - 0
     - 0 (266 windows)
     - 25,467 cells, 3,534 um2, IR 10.06%
   * - 108
     - top
     - rebuilt with the slice-centre grid, slice-first scan and port buffers, full sign-off; ECO trials outside the chain
     - -48.7 ps
     - -662.6 ps
     - -3.1 ps
     - 0
     - 0 (266 windows)
     - 3,567 um2, IR 0.83%
   * - 109
     - top
     - rebuilt on a new machine: place_taken on the north branch, repairs at global routing, clock inner nets on M4 to M7; sign-off 109a; three ECO trials that did not route clean
     - +12.8 ps
     - 0
     - -0.23 ps
     - 0
     - 0 (266 windows)
     - 3,517 um2, IR 0.83%; 3 slew pins on one net
   * - 110
     - top
     - slew and input-path hold mended at global routing; SIGNOFF PASS, recorded
     - +9.7 ps
     - 0
     - +2.1 ps
     - 0
     - 0 (266 windows)
     - 3,528 um2, IR 0.83%
   * - 111
     - top
     - flat-timing gaps found; slice setup checks derated for the repair, input-path hold margin 28 ps; SIGNOFF PASS
     - +10.9 ps (flat +7.9 ps)
     - 0
     - +4.1 ps (flat -3.0 ps)
     - 0
     - 0 (266 windows)
     - 3,547 um2, IR 0.83%
   * - 112
     - top
     - input-path hold buffers with a 20 ps setup guard; SIGNOFF PASS, recorded; flat timing passes
     - +9.1 ps (flat +5.0 ps)
     - 0
     - +9.3 ps (flat +3.9 ps)
     - 0
     - 0 (266 windows)
     - 3,550 um2, IR 0.83%
   * - 201 to 204
     - both
     - the project's own checks (four-state simulation, scan shift, targets, flat timing)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 207
     - slice
     - B0 precount on the routed A0 slice
     - -
     - -
     - 15 endpoints under 10 ps, none failing at 10 ps uncertainty
     - -
     - -
     - 292 nets over 100 ps, 22% of the 5% budget
   * - 208
     - both
     - B0 own checks on A0 and damaged copies (eco targets, flat timing with overlays and slew)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 301
     - slice
     - B0 ECO, eight attempts, two rounds; SIGNOFF FAIL on slew only (288 clock pins, 22 signal pins at up to 103 ps)
     - +5.7 ps
     - 0
     - +0.96 ps (10 ps uncertainty)
     - -
     - 0 (3 of 3 items)
     - 4,348 um2, 664 changes (2.51%)
   * - 302
     - both
     - Both revisions from a clean clone of ``6a6ed85`` (``make -k -j2 signoff``): A0 SIGNOFF PASS at both levels as
       before; slice B0 second attempt (second round to 95 ps) SIGNOFF FAIL on slack (slew open); top B0 first
       attempt SIGNOFF FAIL on slack, slew and levels (port buffers pushed out of the port fences)
     - slice -9.7 ps, top -57.2 ps
     - slice -77.5 ps (13 endpoints), top -477.5 ps (56)
     - slice -3.2 ps, top +6.8 ps (10 ps uncertainty)
     - -
     - 0 (3 of 3 items), both
     - slice 1,268 changes (4.80%), top 1,186 (4.61%)
   * - 303
     - top
     - B0 second attempt: new cells inside a port fence join it; SIGNOFF FAIL on record (not recorded), slew open (31
       pins at up to 107.5 ps), levels open
     - +4.3 ps
     - 0
     - +6.8 ps (10 ps uncertainty)
     - -
     - 0 (3 of 3 items)
     - 3,624 um2, 1,000 changes (3.89%)
   * - 304
     - both
     - B0 third attempt, four ECO rounds each on the last one's extraction: slice SIGNOFF OPEN (electrical: 16 signal
       pins at up to 101.8 ps and the frozen clock pins); top SIGNOFF OPEN, its slack, slew and levels misses all pending (north input ports)
     - slice +5.5 ps, top -16.5 ps
     - slice 0, top -52.9 ps (5 endpoints)
     - slice +5.7 ps, top +8.4 ps (10 ps uncertainty)
     - -
     - 0 (3 of 3 items), both
     - slice 827 changes (3.13%), top 1,252 (4.87%)
   * - 305
     - both
     - Release 1.0: both revisions from a clean clone of ``2724cdc`` (``make -k -j3 signoff SIGNOFF_ARGS=--release``);
       every final database identical to runs/302 (A0) and runs/304 (B0). A0 SIGNOFF PASS at both levels under the
       release bars; slice B0 SIGNOFF FAIL on electrical (pending row); top B0 SIGNOFF FAIL on slack, electrical and levels (pending rows), database identical to runs/304's
     - A0 slice +19.9 ps, top +9.1 ps; B0 slice +5.5 ps, top -16.5 ps
     - A0 0; B0 slice 0, top -52.9 ps (5 endpoints)
     - A0 slice +8.5 ps, top +9.3 ps (5 ps); B0 slice +5.7 ps, top +8.4 ps (10 ps)
     - -
     - 0 (3 of 3 items) at all four
     - B0: slice 827 changes (3.13%), top 1,252 (4.87%)
   * - 306
     - slice
     - B0 fourth attempt: the routed rounds of 304 and a closing round of Vt swaps on the sign-off's extraction;
       SIGNOFF OPEN on the clock-pin ``tool:`` row alone (no signal pin over 100 ps)
     - +5.5 ps
     - 0
     - +5.7 ps (10 ps uncertainty)
     - -
     - 0 (3 of 3 items)
     - 832 changes (3.15%), 744 distinct
   * - 307
     - top
     - B0 fourth attempt: two routed rounds, the port round and the closing round; SIGNOFF OPEN on levels alone; flat timing
       B0 fails only on 16 clock pins at 151.8 ps
     - +8.6 ps (flat +6.4 ps)
     - 0
     - +8.6 ps (flat +4.1 ps)
     - -
     - 0 (3 of 3 items)
     - 1,140 changes (4.43%), 1,057 distinct
   * - 308
     - both
     - Slice views against flat timing at FF: three causes of the views' better hold (output load kept, longest
       arrival only, no OCV on hold checks), probes in ``scripts/probes/view_hold`` on runs/304's copies
     - -
     - -
     - -
     - -
     - -
     - -
   * - 309
     - both
     - B0 fifth attempt: the slice's clock-neighbour round (signal nets beside slow clock nets rerouted at double
       spacing), the top again against the new views; slice SIGNOFF OPEN on the clock-pin ``tool:`` row alone (worst
       clock pin 145.9 ps), top SIGNOFF OPEN on levels alone; flat timing B0 fails on one top pin at 100.3 ps
     - slice +3.4 ps, top +9.7 ps (flat +3.9 ps)
     - 0
     - slice +5.4 ps, top +8.6 ps (flat +5.3 ps)
     - -
     - 0
     - slice 835 changes (3.16%), top 1,139 changes (4.43%)
   * - 310
     - top
     - B0 sixth attempt at the top: a buffer at each slice pin whose net the view reads over 65 ps (76 nets), since
       flat timing reads up to 1.39 times the view where the slice's output buffer stands far from its pin; top SIGNOFF
       OPEN on levels alone; flat timing B0 passes
     - +8.6 ps (flat +5.5 ps)
     - 0
     - +6.4 ps (flat +4.1 ps)
     - -
     - 0
     - 1,214 changes (4.72%), 1,131 distinct
