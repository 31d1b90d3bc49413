201 Four-state simulation after reset
====================================

``checks/four_state.sh`` builds a small bench of its own (``checks/four_state_tb.sv``) in Icarus 13 with
``iverilog -g2012``, holds every input at an idle value, applies ``rst_n`` and ``ring_rst_n`` together for 8 ``ring_clk``
cycles (72 ``clk`` cycles), releases both and then idles for 64 ``ring_clk`` cycles. Every ``*_valid`` and ``*_ready``
output of the level, ``ring_in_ready`` and ``ring_out_valid`` (and ``ring_rst_out_n`` of the slice) is sampled at each
falling edge of its clock from the release on, and any x or z fails the run. On the RTL the sources are the ``files``
list of the level's design file, the project's register-file models and the kit's sequential Verilog for the ICG cell, read in
place. With ``--netlist`` the same bench runs on gate-level netlists with the kit's cell models, after
``checks/netlist_prep.py`` has mapped LVT and SLVT cells to their RVT twins (the kit ships Verilog for RVT only).

RTL of csb_top
--------------

The check cannot run on the RTL as it stands (of either level), so it fails:

.. code-block:: text

   rtl/csb_slice_regs.sv:46: sorry: packed array parameters are not supported yet.
   four_state: FAIL: iverilog stopped (exit 1); see build/checks/four_state/csb_top.rtl.compile.log

Icarus 13 reads no packed two-dimensional parameter, and ``COUNTER_ADDRESS`` is one. Nothing else in the RTL stops it.
To see what the check would say, a copy of that one file was compiled under ``build/checks/try`` with the constant
declared as ``logic [COUNTERS*8-1:0]`` and indexed ``[i*8 +: 8]``. That run is a diagnosis and not the check's result:

.. code-block:: text

   FOUR-STATE NOTE u_ring_node: node_number 0 id_value 5c00
   FOUR-STATE NOTE u_slice0: slice_id 0, u_ring_node: node_number x id_value xxxx
   FOUR-STATE NOTE u_slice7: slice_id 7, u_ring_node: node_number x id_value xxxx
   FOUR-STATE outputs ready 1111 1 1111 ring_in 1, valid 0 0 0 ring_out 0
   FOUR-STATE PASS csb_top: 14 control outputs known in 575 clk and 64 ring_clk cycles after reset

Every control output is known after reset. The top's ring node gets its constants through nets and sees them. In the two
slices probed (``u_slice0`` and ``u_slice7``, built from the same RTL as the other six) Icarus leaves the ring node's
``node_number`` and ``id_value`` ports unknown, although ``slice_id`` is known. They
are driven by the expressions ``{1'b0, slice_id} + FIRST_SLICE_NODE`` and ``SLICE_ID_BASE + 16'(slice_id)`` right in
the port list of ``u_ring_node`` in ``csb_slice``. A ring frame addressed to a slice would then see an unknown header
match in Icarus. The bench prints these ports and does not judge them, since the ring is idle here.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - top
     - netlists
     - cells
     - result
     - time
   * - ``csb_slice``
     - ``1_2_yosys.v`` (synthesized)
     - 22,292
     - PASS, 8 control outputs known in 575 ``clk`` cycles
     - 8 s
   * - ``csb_slice``
     - ``4_cts.odb``, written with ``write_verilog`` (scan stitched, clock tree built)
     - 28,378
     - PASS, 8 control outputs known in 575 ``clk`` cycles
     - 14 s
   * - ``csb_top``
     - the top's ``3_place.odb`` and the slice's ``4_cts.odb``, both written with ``write_verilog``
     - 61,362 (32,984 in the top's file, 28,378 in the slice's, which stands eight times)
     - PASS, 14 control outputs known in 575 ``clk`` cycles
     - 2 min 1 s

To see it fail, a copy of the synthesized netlist was made under ``build/checks/damaged`` in which the AND3 gate that
drives ``ring_out_valid`` drives a new, unused net instead, so the port has no driver. The script exited 1:

.. code-block:: text

   FOUR-STATE MISS 80.000 ns ring_out_valid = z
   FOUR-STATE outputs ready 1 1 1 ring_in 1, valid 0 0 ring_out z, ring_rst_out_n 1
   FOUR-STATE FAIL csb_slice: 64 unknown samples of control outputs in 575 clk cycles after reset
   four_state: FAIL: csb_slice has unknown control outputs after reset, or the bench did not finish

Not run: the final netlists of either level, which do not exist yet. The run on the top's netlist takes ``--netlist``
once for the top's file and once for the slice's.
