001 First synthesis of the slice
================================

The first synthesis of ``csb_slice`` ran on the landed RTL with ``CONTEXTS`` = 128, the package default, through the
project's slice flow (``make slice-synth``: ORFS with slang, hierarchical synthesis, ``-noabc`` in the generic pass,
no adder map, RVT and LVT, slow corner). It took 1 min 50 s.

.. code-block:: text

   === design hierarchy ===
       39658 6.58E+03 csb_slice
   Chip area for top module '\csb_slice': 6580.229020
        of which used for sequential elements: 2371.057920 (36.03%)

The netlist holds 8,126 ``DFFHQNx1`` (8,120 of them scan candidates, 6 in the three ``csb_sync`` instances), 4
``DFFASRHQNx1`` in the two reset synchronizers, 640 ``ICGx1`` from ``csb_clock_gate``, 1,745 buffers and 16 tie cells.
15,686 cells are LVT and 23,967 RVT. The five register files account for 1,183 um2 of the Liberty area.

At 39,658 cells the slice is 53% over the plan's 26,000, so ``CONTEXTS`` has to come down. To find the value, the same
RTL was synthesized again with build copies of ``csb_pkg`` at three other values (only ``CONTEXTS`` changed,
``VERILOG_FILES`` given on the command line):

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - cells
     - area (um2, macros included)
     - plain flops
   * - 64
     - 25,285
     - 4,636
     - 5,182
   * - 67
     - 26,054
     - 4,730
     - 5,320
   * - 96
     - 32,593
     - 5,622
     - 6,654
   * - 128
     - 39,658
     - 6,580
     - 8,126

Each context costs about 225 cells and 30 um2. 67 is the value nearest 26,000 (66 would give about 25,830), and 64 is the
nearest power of two. The proposal is 67, and the slice outline is sized for it; 64 fits the same outline at 50.6% starting
utilization.

Outline
-------

The starting area counts the cells after the scan swap (``DFFHQNx1`` to ``SDFHx1`` adds 0.0729 um2 a flop) without taps.
At ``CONTEXTS`` = 67 that is 3,546 + 5,314 x 0.0729 = 3,934 um2. At 52% this needs 7,565 um2 of core less macros, and
with the five register files (1,226 um2 by their LEFs) 8,790 um2 of core. The core is 114.642 x 76.68 um (2,123 sites by
284 rows) inside a 1.08 um margin, so the die is 116.802 x 78.84 um (aspect 1.48). The row count is chosen so that the
north core edge, and the register files flush with it, sit on the 48 nm M4 track grid of their pins.

Not checked here: timing, which needs placement (see the later records).

Decision
--------

``CONTEXTS`` is 67. The flow later moved to flat synthesis (run 002), which maps the same RTL into fewer cells: 22,297
at 67 on the final RTL (run 005), so about 85 would now bring the synthesized count nearest 26,000. 67 was kept, since
the specification's 26,000 counts placed instances (about 220,000 for the block) and the slice at 67 holds 25,085
instances after placement and 28,378 after its clock tree and hold repair, while 85 would add about 4,000 more.
