Slice port budgets
==================

``csb_slice`` is hardened once and placed eight times, so its port budgets are a contract between the slice and the top.
Each ``clk`` path across the boundary runs from a register on one side to a register on the other, and its cycle is
split at the slice pin. The slice's constraints (``constraints/csb_slice.sdc``) write the top's share as the port delay,
and the top must deliver its paths within that share. Both shares count from the mean clock arrival at the port
registers of their own level (``at_mean_arrival`` in the SDC), so clock insertion delay is spent from neither.

Where the top spends its share
------------------------------

The slices stand in two rows of four on a 90 um spine, with 10 um channels, and every slice faces the spine with its
south edge. Every slice path crosses exactly one spine register (*Top latency and reopen guard*). Slices 2, 3, 6 and
7, the east half, get it on the way in, and slices 0, 1, 4 and 5, the west half, on the way out. A slice pin therefore
sees one of two wires:

- near: a spine register beside the slice, about a channel and half the spine away (55 um);
- far: the per-slice arbiter register at the spine's west end or centre for inputs of a west slice, or the row merge
  register at the east end for outputs of an east slice, up to about 250 um away.

The budgets were chosen before placement from a register, a chain of repeaters and a register timed in OpenSTA at the
slow corner with the 5% derate, with each repeater loaded by the platform's wire capacitance (0.173 fF/um) and 0.5 RC
added for the wire resistance (32 ohm/um). BUFx12f repeaters every 100 um cost about 69 ps per 100 um (41 ps of cell
and 28 ps of wire). A flop with a light load takes about 60 ps from clock to output and its setup is about 28 ps.
These are estimates from an unplaced chain.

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

The top gets 500 ps each way, which leaves it 235 ps at the far input. The slice keeps 611 ps, less 35 ps of setup
uncertainty, for its input buffer, the wire to its input register and the setup (or for clock to output and the wire
to the pin). The two readys of the output streams are the exception. Inside the slice they advance the completion
FIFO's read pointer through a 5-bit increment and enable 46 output flops, so they get 400 ps outside, still 135 ps
more than the far case. In A0 they are the slice's tightest inputs (see below).

Budgets
-------

In ``func`` the core clock runs at 1.111 ns. In ``shift`` both clocks run at 10 ns and every port gets 4 ns each way.
Minimum delays are 0 ps throughout, so hold at the slice's input registers is met with the top's data arriving at the
mean clock arrival, and the top meets the hold of its own capture registers within its own wire. Every input is driven
by a BUFx2 and every output drives 10 fF, as at the top's own ports.

.. list-table::
   :header-rows: 1

   * - ports
     - direction, clock
     - top's part, ``func`` (max, min)
     - top's part, ``shift``
     - register on the top's side
     - inside the slice
   * - ``verify_valid``, ``verify_data``, ``open_valid``, ``open_data``
     - in, ``clk``
     - 500 ps, 0
     - 4 ns, 0
     - the per-slice arbiter register (``u_ingress``) for west slices, the inbound spine register
       (``g_spine[k].g_inbound``, ``u_open_stage``) for east slices
     - input register
   * - ``place_valid``, ``place_data``
     - in, ``clk``
     - 500 ps, 0
     - 4 ns, 0
     - the per-slice arbiter register at the spine centre (``u_place_steer``), for both halves
     - input register
   * - ``cmpl_ready``, ``poison_ready``
     - in, ``clk``
     - 400 ps, 0
     - 4 ns, 0
     - the ready flop of the outbound spine stage for west slices, that of the row merge's input skid buffer for
       east slices
     - not registered: the FIFO's read pointer increment and the output register enables
   * - ``verify_ready``, ``place_ready``, ``open_ready``
     - out, ``clk``
     - 500 ps, 0
     - 4 ns, 0
     - the ``slice_up`` flops of ``u_ingress`` and ``u_place_steer``
     - a flop, forced low by the core reset synchronizer
   * - ``cmpl_valid``, ``cmpl_data``, ``poison_valid``, ``poison_data``
     - out, ``clk``
     - 500 ps, 0
     - 4 ns, 0
     - the outbound spine stage (``g_spine[k].g_outbound``) for west slices, the row merge's input skid buffer for
       east slices
     - output register
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - in, ``ring_clk``
     - 4 ns, 0
     - 4 ns, 0
     - the previous ring hop (the top's ring node or the slice before)
     - ring hop registers
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``, ``ring_rst_out_n``
     - out, ``ring_clk``
     - 4 ns, 0
     - 4 ns, 0
     - the next ring hop (the slice after, or the ``ring_out`` ports)
     - flops, forced low by the ring reset synchronizer
   * - ``scan_en``, ``scan_in``
     - in, ``clk``
     - 200 ps, 0
     - 4 ns, 0
     - the top chain's own segment ahead of the slice (chain 0), or the slice's previous chain (chains 1 to 3)
     - first flop of each chain, scan enables
   * - ``scan_out``
     - out, ``clk``
     - 200 ps, 0
     - 4 ns, 0
     - the slice's next chain, or the top chain's segment after it
     - lockup latch at each chain end

Measured slack
--------------

The slice's own sign-off times each port against its budget, with the top's share as the port delay. The figures below
are the worst slack of each port group at the A0 slice sign-off of release 1.0 (release run 305, the same as runs 111
and 302, ``build/signoff/csb_slice``), setup at SS and hold at FF with 5 ps of hold uncertainty. The B0 column gives
setup and hold of the B0 slice's sign-off of runs/309 (its fifth attempt, ``build/signoff/csb_slice_b0``), with 10 ps
of hold uncertainty. Both columns
come from ``make slice-port-slack`` (``scripts/slice_port_slack.tcl``), which reads ``scan_out`` in ``shift`` 0.4 ps under
the sign-off, since it holds each clock gate's SE at 0 where the sign-off uses a Liberty copy of its own.

.. list-table::
   :header-rows: 1

   * - ports
     - A0 ``func`` setup
     - A0 ``func`` hold
     - A0 ``shift`` setup
     - A0 ``shift`` hold
     - B0
   * - ``verify_valid``, ``verify_data``
     - +333.4 ps
     - +17.6 ps
     - +5,722.4 ps
     - +17.6 ps
     - ``func`` +332.7 / +12.9 ps, ``shift`` +5,721.7 / +12.9 ps
   * - ``place_valid``, ``place_data``
     - +354.5 ps
     - +13.5 ps
     - +5,743.5 ps
     - +13.5 ps
     - ``func`` +354.3 / +9.0 ps, ``shift`` +5,743.3 / +9.0 ps
   * - ``open_valid``, ``open_data``
     - +259.5 ps
     - +17.9 ps
     - +5,648.5 ps
     - +17.9 ps
     - ``func`` +260.6 / +12.9 ps, ``shift`` +5,649.6 / +12.9 ps
   * - ``cmpl_ready``, ``poison_ready``
     - +71.9 ps
     - +45.2 ps
     - +5,360.9 ps
     - +45.2 ps
     - ``func`` +73.4 / +40.8 ps, ``shift`` +5,362.4 / +40.8 ps
   * - ``verify_ready``, ``place_ready``, ``open_ready``
     - +216.0 ps
     - +92.2 ps
     - +5,605.0 ps
     - +92.2 ps
     - ``func`` +214.5 / +86.9 ps, ``shift`` +5,603.5 / +86.9 ps
   * - ``cmpl_valid``, ``cmpl_data``
     - +238.3 ps
     - +76.2 ps
     - +5,627.3 ps
     - +76.2 ps
     - ``func`` +240.2 / +70.9 ps, ``shift`` +5,629.2 / +70.9 ps
   * - ``poison_valid``, ``poison_data``
     - +314.0 ps
     - +67.9 ps
     - +5,703.0 ps
     - +67.9 ps
     - ``func`` +313.6 / +62.7 ps, ``shift`` +5,702.6 / +62.7 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - +5,285.3 ps
     - +36.6 ps
     - +5,285.3 ps
     - +36.6 ps
     - ``func`` +5,285.4 / +31.6 ps, ``shift`` +5,285.4 / +31.6 ps
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``, ``ring_rst_out_n``
     - +5,554.1 ps
     - +65.0 ps
     - +5,554.1 ps
     - +65.0 ps
     - ``func`` +5,526.0 / +60.0 ps, ``shift`` +5,526.0 / +60.0 ps
   * - ``scan_en``, ``scan_in``
     - +689.9 ps
     - +15.9 ps
     - +5,778.9 ps
     - +15.9 ps
     - ``func`` +689.8 / +10.5 ps, ``shift`` +5,778.8 / +10.5 ps
   * - ``scan_out``
     - +105.1 ps
     - +594.9 ps
     - +749.6 ps
     - +5,039.4 ps
     - ``func`` +105.9 / +589.9 ps, ``shift`` +750.4 / +5,034.4 ps

The tightest input is ``cmpl_ready`` into ``u_cmpl_fifo.out_record[0]``, as expected from the unregistered readys. The
tightest hold is on the placement inputs (``place_data[4]`` into ``place_pkt_q[3]``, +13.5 ps), and ``scan_in``
follows at +15.9 ps. These are the slice's input paths that B0's extra 5 ps of hold uncertainty comes closest to; B0 reads +9.0 ps and
+10.5 ps there.
Note that ``scan_out`` in ``shift`` leaves only about 750 ps of setup against its 4 ns budget. The lockup latch at each chain
end opens while ``clk`` is low, so its data leaves half a period late.

The top's sign-off times the same paths whole, from the top's register through the slice's timing view to the slice's
register, so its slack belongs to the full cycle rather than to either share. ``scripts/port_slack.tcl`` (``make
port-slack``, run in OpenROAD on the A0 top's sign-off of release run 305, the same as run 112's,
``build/signoff/csb_top``) gives the worst of each
group over all eight slices. Setup is at SS and hold at FF, in ``func`` except for the scan pins, which are read in
``shift``. The B0 column is the same script on the B0 top's sign-off of its sixth attempt (runs/310), with 10 ps of hold
uncertainty and the slice's B0 views.

.. list-table::
   :header-rows: 1

   * - slice pins
     - A0 setup
     - A0 hold
     - worst path (setup)
     - B0 setup / hold
   * - ``verify_valid``, ``verify_data``
     - +295.9 ps
     - +53.0 ps
     - inbound spine register to ``u_slice3``
     - +307.7 / +49.9 ps
   * - ``place_valid``, ``place_data``
     - +388.3 ps
     - +57.5 ps
     - arbiter register to ``u_slice4``
     - +397.1 / +52.2 ps
   * - ``open_valid``, ``open_data``
     - +199.8 ps
     - +44.3 ps
     - ``u_open_stage`` to ``u_slice7``
     - +201.2 / +40.5 ps
   * - ``cmpl_ready``, ``poison_ready``
     - +103.7 ps
     - +102.8 ps
     - outbound stage's ready flop to ``u_slice0``
     - +59.5 / +99.6 ps
   * - ``verify_ready``, ``place_ready``, ``open_ready``
     - +242.4 ps
     - +91.0 ps
     - ``u_slice7`` to ``u_ingress.slice_up[7]``
     - +239.9 / +86.2 ps
   * - ``cmpl_valid``, ``cmpl_data``
     - +194.3 ps
     - +56.5 ps
     - ``u_slice0`` to the outbound stage's ready flop
     - +209.2 / +51.1 ps
   * - ``poison_valid``, ``poison_data``
     - +341.0 ps
     - +34.3 ps
     - ``u_slice4`` to the outbound stage's ready flop
     - +339.3 / +28.2 ps
   * - ring pins, in and out
     - +5,181.8 ps
     - +119.6 ps
     - ``u_slice7`` to the ``ring_out_valid`` port
     - +5,176.5 / +118.3 ps (in +8,440.2 ps)
   * - ``scan_in``, ``scan_out`` (``shift``)
     - +4,545.3 ps
     - +139.5 ps
     - ``u_slice2`` chain 0 to its chain 1
     - +4,557.9 / +131.8 ps

Ports without a clock
---------------------

``rst_n`` and ``ring_rst_in_n`` assert asynchronously and go to the two reset synchronizers, whose clear also pulls the
boundary readys low at once. They have no port delay. A maximum delay of one period of the domain that each resets
(1.111 ns and 10 ns) bounds them, so a ready that falls with the reset still meets its output budget. At the A0 slice
sign-off the recovery check of ``rst_n`` at the core reset synchronizer had +1,104.6 ps in ``func`` at SS.

``slice_id`` is tied at the top and never toggles. Both domains read it, so it has no clock, and a maximum delay of
10 ns bounds its wires. Its paths had more than 9 ns of slack at the A0 sign-off.

``clk`` and ``ring_clk`` come from the top's trees. The slice builds its own trees below them.
