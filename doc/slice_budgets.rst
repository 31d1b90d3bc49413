Slice port budgets
==================

``csb_slice`` is hardened once and placed eight times, so its port budgets are a contract between the slice and the top.
Each ``clk`` path across the boundary runs from a register on one side to a register on the other, and its cycle is
split at the slice pin. The slice's constraints (``constraints/csb_slice.sdc``) write the top's share as the port delay,
and the top must deliver its paths within that share. Both shares count from the mean clock arrival at the port
registers of their own level (``at_mean_arrival`` in the SDC), so clock insertion delay is spent from neither.

Where the paths go
------------------

The top's floorplan puts the slices in two rows of four on a 90 um spine, with 10 um channels, and every slice faces the
spine with its south edge. *Top latency and reopen guard* places exactly one spine register on each slice path: east
slices get it on the way in and west slices on the way out. A slice port therefore sees one of two wires:

- near: a spine register beside the slice, about a channel and half the spine away (55 um);
- far: the per-slice arbiter register at the spine's west end or centre for inputs of a west slice, or the row merge
  register at the east end for outputs of an east slice, up to about 250 um away.

We timed a register, a chain of repeaters and a register in OpenSTA at the slow corner with the 5% derate, with each
repeater loaded by the platform's wire capacitance (0.173 fF/um) and 0.5 RC added for the wire resistance (32 ohm/um).
BUFx12f repeaters every 100 um cost about 69 ps per 100 um (41 ps of cell and 28 ps of wire). A flop with a light load
takes about 60 ps from clock to output and its setup is about 28 ps. These are estimates from an unplaced chain.

.. list-table::
   :header-rows: 1

   * - top's part of the path
     - near (55 um)
     - far (250 um)
   * - into the slice: clock to output, repeaters, wire to the pin
     - 130 ps
     - 265 ps
   * - out of the slice: wire from the pin, repeaters, setup
     - 70 ps
     - 200 ps

We give the top 500 ps each way, which leaves it 235 ps at the far input. The slice keeps 611 ps, less 35 ps of setup
uncertainty, for its input buffer, the wire to its input register and the setup (or for clock to output and the wire
to the pin), which needs well under half of that. The two readys of the output streams are the exception: inside the
slice they advance the completion FIFO's read pointer through a 5-bit increment and enable 46 output flops, which
takes about 500 ps of the slice's share after placement. They get 400 ps outside, still 135 ps more than the far case.

Budgets
-------

The budgets below hold in the functional mode (``func``). In ``shift`` both clocks run at 10 ns and every port gets
4 ns each way. Minimum delays are 0 ps throughout, so hold at the slice's input registers is met with the top's data
arriving at the mean clock arrival, and the top meets the hold of its own capture registers within its own wire.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - top's part (max, min)
     - inside the slice
   * - ``verify_valid``, ``verify_data``, ``place_valid``, ``place_data``, ``open_valid``, ``open_data``
     - in
     - ``clk``
     - 500 ps, 0
     - input register
   * - ``cmpl_ready``, ``poison_ready``
     - in
     - ``clk``
     - 400 ps, 0
     - not registered: the FIFO's read pointer increment and the output register enables
   * - ``verify_ready``, ``place_ready``, ``open_ready``
     - out
     - ``clk``
     - 500 ps, 0
     - a flop, forced low by the core reset synchronizer
   * - ``cmpl_valid``, ``cmpl_data``, ``poison_valid``, ``poison_data``
     - out
     - ``clk``
     - 500 ps, 0
     - output register
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - in
     - ``ring_clk``
     - 4 ns, 0
     - ring hop registers
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``, ``ring_rst_out_n``
     - out
     - ``ring_clk``
     - 4 ns, 0
     - flops, forced low by the ring reset synchronizer
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk``
     - 200 ps, 0 (``shift``: 4 ns)
     - first flop of each chain, scan enables
   * - ``scan_out``
     - out
     - ``clk``
     - 200 ps, 0 (``shift``: 4 ns)
     - lockup latch at each chain end

Every input is driven by a BUFx2 and every output drives 10 fF, as at the top's own ports.

Ports without a clock
---------------------

``rst_n`` and ``ring_rst_in_n`` assert asynchronously and go to the two reset synchronizers, whose clear also pulls the
boundary readys low at once. They have no port delay. A maximum delay of one period of the domain that each resets
(1.111 ns and 10 ns) bounds them, so a ready that falls with the reset still meets its output budget.

``slice_id`` is tied at the top and never toggles. Both domains read it, so it has no clock, and a maximum delay of
10 ns bounds its wires.

``clk`` and ``ring_clk`` come from the top's trees. The slice builds its own trees below them.
