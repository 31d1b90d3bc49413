002 Flat synthesis for the commit loop
======================================

With ``CONTEXTS`` = 67 the slice went through the flow to detailed placement twice, once with hierarchical synthesis
(``SYNTH_HIERARCHICAL`` = 1, ``SYNTH_MINIMUM_KEEP_SIZE`` = 0, every module kept) and once flat, on the same floorplan
(116.802 x 78.84 um) and the same scripts. Timing was read at the slow corner on the detailed placement, with ideal
clocks, the 5% derates, 10% on the register files and 35 ps of setup uncertainty.

The hierarchical run missed by 166 ps, all of it in the commit loop. Its worst path ran from ``u_commit`` 's
``commit_valid`` flop through the commit decoder (the mask of the context in commit), the ready vector, the round robin's
two prefix ORs, the grant's connection select and the pick multiplexer into the connection table's read address: 18
logic cells and 5 buffers, arriving at 1,192 ps against 1,026 ps.

.. code-block:: text

   Startpoint: u_commit/commit_valid$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_commit/u_table/g_128x64.u_macro (rising edge-triggered flip-flop clocked by clk)
                               1192.2   data arrival time
                               -166.2   slack (VIOLATED)

Every stage of that path sits in a small module of its own (``csb_decoder``, ``csb_prefix_or``, ``csb_round_robin``,
``csb_onehot_select``), and hierarchical synthesis maps each one without the others' timing. Flat synthesis let ABC
restructure across them:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area (um2, macros included)
     - placed WNS
     - placed TNS
     - violating endpoints
   * - hierarchical
     - 26,054
     - 4,730
     - -166.2 ps
     - -2,328.7 ps
     - 32
   * - flat
     - 22,580
     - 4,530
     - -69.1 ps
     - -1,045.6 ps
     - 51

The flat run's worst paths were still the commit loop (from ``commit_ctx`` to the table and descriptor read addresses).
The two runs used port budgets of 400 and 500 ps, which touch no register-to-register path. The flow now synthesizes
flat (``flow/csb_slice/config.mk``). The scan swap finds the synchronizer flops by their source file in the netlist, so
it does not need the hierarchy.

Flat synthesis also changes the cell count on which ``CONTEXTS`` was chosen (see 001). With flat synthesis, 67 contexts
give 22,580 cells, 96 give 28,295 and 128 give 34,050, about 197 cells a context, so 84 would be the value nearest
26,000. ``CONTEXTS`` stays at 67 in the package for now, and the outline was resized for the flat netlist in 003.

Not run: a partly hierarchical synthesis (a keep size that flattens only the small helper modules).
