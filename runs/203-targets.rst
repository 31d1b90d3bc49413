203 SLVT and hold-buffer shares
===============================

Two targets of the specification are measured neither by sign-off nor by the floorplan checks: at most 25% of each
level's cells may be SLVT, and after the ECO hold buffers may take at most 8% of each level's cell area.
``checks/targets.tcl`` reads one database in OpenROAD and counts the level's own standard cells, leaving out macros,
hardened blocks, taps, fillers and decaps. A cell is SLVT when its master ends in ``_SL``. A hold buffer is a cell
whose instance name is ``hold`` and a number, which is how this OpenROAD's ``repair_timing -hold`` names the buffers
and delay cells it adds (the slice's ``4_cts.odb`` holds 1,741 of them, all ``hold<N>``). ``HOLD_PREFIXES`` adds the
prefixes of buffers that an ECO script inserts under names of its own. The hold limit is judged only with
``TARGETS_ECO=1``, on a B0 database, and is printed for information otherwise.

.. code-block:: text

   TARGETS_ODB=build/slice/results/asap7/csb_slice/base/4_cts.odb openroad -exit -no_init checks/targets.tcl
   targets: csb_slice, 27334 standard cells, 4358.5 um2
   targets: ok   SLVT cells 0 of 27334, 0.00% (limit 25% per level)
   targets: info hold buffers 1741, 126.9 um2, 2.91% of cell area (limit 8% per level after the ECO)

.. list-table::
   :header-rows: 1

   * - database
     - cells
     - SLVT
     - hold buffers
     - result
   * - slice ``4_cts.odb``
     - 27,334
     - 0.00%
     - 1,741, 2.91% of 4,358.5 um²
     - PASS (with ``TARGETS_ECO=1`` too)
   * - top ``3_place.odb``
     - 22,964
     - 0.00%
     - none yet (no hold repair before the tree)
     - PASS
   * - damaged slice copy, every third logic cell swapped to its ``_SL`` twin
     - 27,334
     - 33.33%
     - 1,741, 2.91%
     - FAIL, exit 1
   * - damaged slice copy, every hold buffer swapped to BUFx16f, ``TARGETS_ECO=1``
     - 27,334
     - 0.00%
     - 1,741, 11.66% of 4,790.1 um²
     - FAIL, exit 1

The damaged copies were written under ``build/checks/damaged`` by two short OpenROAD scripts (``swapMaster`` on the
slice's ``4_cts.odb``). The SLVT one printed:

.. code-block:: text

   targets: MISS SLVT cells 9111 of 27334, 33.33% (limit 25% per level)
   targets: FAIL 1 targets missed

With ``TARGETS_ODB`` naming a file that does not exist, the script prints ``targets: FAIL no database`` and exits 1.

Figures on the routed and final databases, and on the B0 databases, are not measured yet. The hold-buffer count
leaves out any buffer that an ECO inserts without a ``hold`` name unless its prefix is given.
