202 Scan shift simulation
=========================

``checks/scan_shift.py`` writes a level's netlist from its database with OpenROAD (``read_db``, ``write_verilog``), builds
a bench for the level's ports and simulates it in Icarus with the kit's cell models, read in place, and the project's
register-file models. With ``scan_en`` at 1, resets inactive and ``clk`` and ``ring_clk`` at 100 MHz in phase, a random
pattern enters every ``scan_in`` at once, and ``scan_out`` is sampled 1 ns before each rising edge. The expected delay of a
chain is its number of flops in the flow's chain file (``scan_chains.txt``: chain, position, instance, master, clock
and inversions so far, one row per element). A lockup latch is open while its clock is low, so it delays by half a cycle
and adds no whole cycle. Every SDFH inverts, so a chain with an odd number of flops inverts. The script searches every
delay and both polarities, and a chain passes only when the pattern comes out at exactly the expected delay, with the
expected polarity, and nowhere else. For the top, a chain row whose master is ``csb_slice`` stands for the slice's four
chains in series, whose lengths come from the slice's chain file (``--block csb_slice=FILE``).

``checks/netlist_prep.py`` maps LVT and SLVT cells to their RVT twins for simulation and gives every flop and latch a
10 ps output delay through a wrapper. Without it a zero-delay clock tree reaches some flops a few delta cycles after
others, and Icarus can then let a bit shoot through a flop. On this netlist a run without the wrappers gave the same
result, so the wrappers are a precaution.

Slice, ``4_cts.odb`` (scan stitched, clock tree built, 28,378 cells)
--------------------------------------------------------------------

.. code-block:: text

   python3 checks/scan_shift.py --top csb_slice --odb build/slice/results/asap7/csb_slice/base/4_cts.odb \
       --chains build/slice/results/asap7/csb_slice/base/scan_chains.txt --out build/checks/scan_shift_slice_cts

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - expected
     - measured
   * - 0
     - 1,329
     - 1
     - 1,329, inverted
     - 1,329, inverted
   * - 1
     - 1,329
     - 1
     - 1,329, inverted
     - 1,329, inverted
   * - 2
     - 1,329
     - 1
     - 1,329, inverted
     - 1,329, inverted
   * - 3
     - 1,329
     - 3
     - 1,329, inverted
     - 1,329, inverted

The run shifted 1,593 cycles in 1 min 39 s, writing the netlist included, and passed. Chain 3 holds the ring flops between two lockup latches, and
every chain ends on one.

To see it fail, one row (chain 2, position 700) was removed from a copy of the chain file under
``build/checks/damaged`` and the script ran on the same netlist. It exited 1:

.. code-block:: text

   scan_shift:   chain 2 scan_out from cycle 1328: x0001110010101010011001001110110
   scan_shift: MISS  2   1328        1      1328           1329 inverted
   scan_shift: FAIL: 1 of 4 chains did not shift the pattern through as the chain file says

Top, ``3_place.odb`` with eight slices of ``4_cts.odb``
------------------------------------------------------

.. code-block:: text

   python3 checks/scan_shift.py --top csb_top --odb build/top/results/asap7/csb_top/base/3_place.odb \
       --chains build/top/results/asap7/csb_top/base/scan_chains.txt --netlist SLICE_4_CTS.v \
       --block csb_slice=build/slice/results/asap7/csb_slice/base/scan_chains.txt --out build/checks/scan_shift_top

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - expected and measured
   * - 0, 1, 6, 7
     - 5,815, 5,817, 5,817, 5,817
     - 7
     - equal, inverted
   * - 2, 3, 4, 5
     - 5,816 each
     - 7
     - equal, not inverted

Each top chain runs through its own top flops, one lockup latch, the four chains of its slice (5,316 flops and 6
latches) and the top's ring flops. The run took 61 min for 6,081 cycles on one core and passed. The top's flow was
being run again when it started, so the chain file it read may be a few minutes newer than the database. Every chain
matched, so the two agree at least in chain lengths and inversion. A second run on the top's newer ``4_cts.odb`` (clock tree
built), with a copy of its chain file taken at the start, gave the same table and passed in 60 min.

Not run: the routed and final databases of both levels.
